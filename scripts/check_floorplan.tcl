set passed 0
set failed 0

proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS %-28s %s" $item $detail]
  } else {
    incr failed
    puts [format "FAIL %-28s %s" $item $detail]
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc corners {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc box {object} {
  return [corners [$object getBBox]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc grow {rect amount} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# targets
set targets {
  qrd_lane    {util 55 aspect 1.5 top_layer M6 pins M6 chains {clk 0 ring_clk 1}}
  qrd_staging {util 52 aspect 0.667 top_layer M6 pins M6 chains {clk 0 ring_clk 1}}
  qrd_top     {util {} aspect 2.0 top_layer M7 pins M7 chains {clk 10 ring_clk 11}}
}
set halo 2.0
set channel 10.0
set top_channel 12.0
set tap_reach 30.0

if {[catch {
  set level $::env(CHECK_LEVEL)
  set target [dict get $targets $level]

  # flow settings
  result [expr {abs($::env(PNR_HALO) - $halo) < 1e-6}] settings/halo "PNR_HALO $::env(PNR_HALO)"
  result [expr {abs($::env(PNR_CHANNEL) - $channel) < 1e-6}] settings/channel "PNR_CHANNEL $::env(PNR_CHANNEL)"
  result [expr {$::env(PNR_TOP_LAYER) eq [dict get $target top_layer]}] settings/top_layer \
    "PNR_TOP_LAYER $::env(PNR_TOP_LAYER)"
  result [expr {$::env(PNR_SCAN_CHAINS) eq [dict get $target chains]}] settings/scan_chains \
    "PNR_SCAN_CHAINS $::env(PNR_SCAN_CHAINS)"
  if {[dict get $target util] ne ""} {
    result [expr {abs($::env(PNR_UTIL) * 100 - [dict get $target util]) < 1e-6}] settings/utilization \
      "PNR_UTIL $::env(PNR_UTIL)"
  } else {
    result [expr {abs($::env(PNR_TOP_CHANNEL) - $top_channel) < 1e-6}] settings/top_channel \
      "PNR_TOP_CHANNEL $::env(PNR_TOP_CHANNEL)"
  }

  # utilization of the synthesized netlist, from the floorplan checkpoint
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
  set floorplan [[$floorplan_db getChip] getBlock]
  set micron [$floorplan getDbUnitsPerMicron]
  set used 0.0
  set netlist_cells {}
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      lappend netlist_cells [$inst getName]
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  set core [$floorplan getCoreArea]
  set core_width [expr {double([$core dx]) / $micron}]
  set core_height [expr {double([$core dy]) / $micron}]
  set util [expr {100 * $used / ($core_width * $core_height)}]
  if {[dict get $target util] ne ""} {
    result [expr {abs($util - [dict get $target util]) <= 1.0}] outline/utilization \
      [format "%.1f%% of the core from the synthesized netlist" $util]
  }
  odb::dbDatabase_destroy $floorplan_db

  source [file dirname [info script]]/../flow/pnr/setup.tcl
  read_db $::env(CHECK_PLACED)
  set block [ord::get_db_block]
  set core [corners [$block getCoreArea]]
  set die [corners [$block getDieArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  lassign $die die_x0 die_y0 die_x1 die_y1

  set macros {}
  set cells {}
  set taps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      lappend taps $inst
    } else {
      lappend cells $inst
    }
  }

  # outline
  set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
  set bound 0
  if {$level ne "qrd_top"} {
    lassign [dict get {qrd_lane {2 fakeregfile_128x64} qrd_staging {4 fakeram_256x64}} $level] count stacked
    set stack [expr {$count * [um [[[ord::get_db] findMaster $stacked] getHeight]] + ($count + 1) * $halo}]
    set bound [expr {$core_y1 - $core_y0 <= $stack + 1.08}]
  }
  result [expr {abs($aspect - [dict get $target aspect]) <= 0.1 * [dict get $target aspect] || $bound}] \
    outline/aspect [format "core %.2f x %.2f um, %.2f:1%s" [expr {$core_x1 - $core_x0}] \
    [expr {$core_y1 - $core_y0}] $aspect [expr {$bound ? ", height set by the SRAM stack" : ""}]]

  # macros: orientation, inside the core, halos and pin channels
  set bad_orient {}
  set outside {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    lassign [box $inst] x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
      lappend outside [$inst getName]
    }
  }
  result [expr {[llength $bad_orient] == 0}] macros/orientation \
    [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "[llength $macros] macros, all R0 or MY"}]
  result [expr {[llength $outside] == 0}] macros/inside_core [join $outside ", "]

  set crowded {}
  foreach inst $macros {
    set keepout [grow [box $inst] [expr {$level eq "qrd_top" ? 0.0 : $halo - 0.01}]]
    foreach other $macros {
      if {$other ne $inst && [overlaps $keepout [box $other]]} {
        lappend crowded "[$inst getName]/[$other getName]"
      }
    }
    foreach cell $cells {
      if {[overlaps $keepout [box $cell]]} {
        lappend crowded "[$inst getName]/[$cell getName]"
      }
    }
  }
  result [expr {[llength $crowded] == 0}] macros/halo \
    [expr {[llength $crowded] ? "[llength $crowded] intrusions: [lrange $crowded 0 4]" :
      $level eq "qrd_top" ? "no overlaps" : "$halo um clear"}]

  if {$level ne "qrd_top"} {
    set blocked {}
    foreach inst $macros {
      lassign [box $inst] x0 y0 x1 y1
      if {[$inst getOrient] eq "R0"} {
        set front [list [expr {$x0 - $channel + 0.5}] $y0 $x0 $y1]
      } else {
        set front [list $x1 $y0 [expr {$x1 + $channel - 0.5}] $y1]
      }
      if {[lindex $front 0] < $core_x0 - 1e-3 || [lindex $front 2] > $core_x1 + 1e-3} {
        lappend blocked "[$inst getName]/core edge"
      }
      foreach other $macros {
        if {$other ne $inst && [overlaps $front [box $other]]} {
          lappend blocked "[$inst getName]/[$other getName]"
        }
      }
    }
    result [expr {[llength $blocked] == 0}] macros/pin_channels \
      [expr {[llength $blocked] ? [join $blocked ", "] : "[expr {$channel - 0.5}] um clear in front of every pin edge"}]
  }

  # arrangement
  proc named {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend found $inst
      }
    }
    return $found
  }
  switch $level {
    qrd_lane {
      set factors [named fakeregfile_128x64]
      set seeds [named fakeram7_256x32]
      set ok [expr {[llength $factors] == 2 && [llength $seeds] == 1}]
      if {$ok} {
        lassign [box [lindex $factors 0]] fx0 fy0 fx1 fy1
        lassign [box [lindex $factors 1]] gx0 gy0 gx1 gy1
        lassign [box [lindex $seeds 0]] sx0 sy0 sx1 sy1
        set ok [expr {abs($fx0 - $gx0) < 1e-3 && $core_x1 - $fx1 <= $halo + 0.5
          && [lsort -unique [lmap inst [concat $factors $seeds] {$inst getOrient}]] eq "R0"
          && $fx0 - $sx1 >= $channel - 0.5 && $fx0 - $sx1 <= $channel + 2.0}]
      }
      result $ok arrangement/lane "factor buffers stacked on the east edge, seed table one channel inboard"
    }
    qrd_staging {
      set banks [named fakeram_256x64]
      set columns {}
      foreach inst $banks {
        dict lappend columns [format %.3f [lindex [box $inst] 0]] [$inst getOrient]
      }
      set middle [expr {($core_x0 + $core_x1) / 2}]
      set ok [expr {[llength $banks] == 16 && [dict size $columns] == 4}]
      dict for {x orients} $columns {
        set want [expr {$x < $middle ? "MY" : "R0"}]
        if {[llength $orients] != 4 || [lsort -unique $orients] ne $want} {
          set ok 0
        }
      }
      result $ok arrangement/staging "16 banks in four columns, pin edges towards the spine"
    }
    qrd_top {
      set ok 1
      foreach {name orient side} {u_lane0 MY west u_lane1 MY west u_lane2 R0 east u_lane3 R0 east u_staging R0 middle} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
          set ok 0
          continue
        }
        set where [expr {([lindex [box $inst] 0] + [lindex [box $inst] 2]) / 2}]
        set staging [box [$block findInst u_staging]]
        if {($side eq "west" && $where > [lindex $staging 0]) || ($side eq "east" && $where < [lindex $staging 2])} {
          set ok 0
        }
      }
      result $ok arrangement/top "lanes 0 and 1 MY on the west, 2 and 3 R0 on the east"
      set gaps {}
      foreach {a b axis} {u_lane0 u_staging x u_staging u_lane2 x u_lane1 u_lane0 y u_lane3 u_lane2 y} {
        set ba [box [$block findInst $a]]
        set bb [box [$block findInst $b]]
        lappend gaps [expr {$axis eq "x" ? [lindex $bb 0] - [lindex $ba 2] : [lindex $bb 1] - [lindex $ba 3]}]
      }
      result [expr {[tcl::mathfunc::max {*}$gaps] <= $top_channel + 0.05 && [tcl::mathfunc::min {*}$gaps] >= $top_channel - 0.5}] \
        arrangement/channels [join [lmap gap $gaps {format %.2f $gap}] " "]
      set strip [lindex [box [$block findInst u_lane0]] 3]
      set own 0
      set astray {}
      foreach name $netlist_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
          incr own
          if {[lindex [box $inst] 1] < $strip} {
            lappend astray $name
          }
        }
      }
      result [expr {[llength $astray] == 0}] arrangement/strips \
        [expr {[llength $astray] ? "[llength $astray] of $own netlist cells below the strips: [lrange $astray 0 4]" :
          "all $own netlist cells north of the lanes"}]
    }
  }

  # pin sides
  set lane_bottom 0
  set lane_top 0
  if {$level eq "qrd_top"} {
    set lane_bottom [lindex [box [$block findInst u_lane1]] 3]
    set lane_top [lindex [box [$block findInst u_lane0]] 1]
  }
  set widths {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
      dict lappend widths $bus $bit
    }
  }
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [box $bterm] x0 y0 x1 y1
    set side [expr {$x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" :
      $y1 >= $die_y1 - 1e-3 ? "north" : $y0 <= $die_y0 + 1e-3 ? "south" : "inside"}]
    set want north
    switch -glob $level/$name {
      qrd_lane/rd_* - qrd_lane/res_* - qrd_lane/lane_enabled { set want west }
      qrd_staging/est_* { set want west }
      qrd_staging/dm_* { set want east }
      qrd_staging/lane_r* {
        regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> bus bit
        set want [expr {$bit * 4 / [llength [dict get $widths $bus]] < 2 ? "west" : "east"}]
      }
      qrd_top/est_* { set want west }
      qrd_top/dm_* { set want east }
      qrd_top/scan_* { set want south }
    }
    if {$level eq "qrd_top" && $want in {west east} && ($y0 < $lane_bottom || $y1 > $lane_top)} {
      set side "$side outside the channel"
    }
    incr counted
    if {$side ne $want} {
      lappend misplaced "$name $side"
    }
  }
  result [expr {[llength $misplaced] == 0}] pins/sides \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [lrange $misplaced 0 5]" : "$counted pins"}]

  # layers
  set top_layer [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
  set high {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {[$wire isVia]} {
          continue
        }
        if {[$layer getRoutingLevel] > $top_layer} {
          lappend high "[$net getName] [$layer getName]"
          break
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
          lappend high "[$bterm getName] [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  result [expr {[llength $high] == 0}] layers/top [expr {[llength $high] ? [lrange $high 0 5] : "nothing above [dict get $target top_layer]"}]

  foreach name {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    result [expr {$layers eq [dict get $target pins]}] grid/pins_$name "on [expr {$layers eq "" ? "no layer" : $layers}]"
  }

  # supplies of every macro reach the grid
  set open {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [[$iterm getMTerm] getName]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result [expr {[llength $open] == 0}] grid/macro_supplies [expr {[llength $open] ? $open : "all connected"}]
  foreach name {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $name} message]}]
    result $ok grid/connected_$name [expr {$ok ? "check_power_grid clean" : [string range $message 0 120]}]
  }

  # taps within reach along both wells
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set tap_rows {}
  foreach tap $taps {
    lassign [box $tap] x0 y0 x1 y1
    dict lappend tap_rows [expr {round(($y0 - $core_y0) / $row_height)}] [expr {($x0 + $x1) / 2}]
  }
  dict for {row xs} $tap_rows {
    dict set tap_rows $row [lsort -real $xs]
  }
  proc nearest {xs x} {
    set low 0
    set high [expr {[llength $xs] - 1}]
    if {$high < 0} {
      return 1e9
    }
    while {$low < $high} {
      set mid [expr {($low + $high) / 2}]
      if {[lindex $xs $mid] < $x} {
        set low [expr {$mid + 1}]
      } else {
        set high $mid
      }
    }
    set best [expr {abs([lindex $xs $low] - $x)}]
    if {$low > 0} {
      set best [expr {min($best, abs([lindex $xs [expr {$low - 1}]] - $x))}]
    }
    return $best
  }
  set far {}
  foreach cell $cells {
    lassign [box $cell] x0 y0 x1 y1
    set row [expr {round(($y0 - $core_y0) / $row_height)}]
    set x [expr {($x0 + $x1) / 2}]
    set own [expr {[dict exists $tap_rows $row] ? [nearest [dict get $tap_rows $row] $x] : 1e9}]
    foreach neighbour [list [expr {$row - 1}] [expr {$row + 1}]] {
      set other [expr {[dict exists $tap_rows $neighbour] ? [nearest [dict get $tap_rows $neighbour] $x] : 1e9}]
      if {min($own, $other) > $tap_reach} {
        lappend far [$cell getName]
        break
      }
    }
  }
  result [expr {[llength $far] == 0}] taps/reach \
    [expr {[llength $far] ? "[llength $far] cells beyond $tap_reach um: [lrange $far 0 4]" : "[llength $taps] taps, every cell within $tap_reach um"}]

  # placement
  set ok [expr {![catch {check_placement} message]}]
  result $ok placement/legal [expr {$ok ? "check_placement clean" : [string range $message 0 120]}]
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  result [expr {$unplaced == 0}] placement/placed "$unplaced unplaced"

  # scan, with scan_en followed through repair buffers
  read_sdc $::env(CHECK_SDC)
  set scan_enable [$block findNet scan_en]
  set enable_nets [dict create $scan_enable 1]
  set frontier [list $scan_enable]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $enable_nets $output]} {
          dict set enable_nets $output 1
          lappend frontier $output
        }
      }
    }
  }
  # a synchronizer's second stage is a plain flop fed by a first stage (named
  # by the pattern) through a few gates or buffers
  proc driver_of {net} {
    if {$net eq "NULL"} {
      return NULL
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }
  proc fed_by_first_stage {inst} {
    set frontier [list [driver_of [[$inst findITerm D] getNet]]]
    for {set depth 0} {$depth < 5} {incr depth} {
      set next {}
      foreach source $frontier {
        if {$source eq "NULL"} {
          continue
        }
        if {[string match DFF* [[$source getMaster] getName]]} {
          if {[string match $::env(PNR_SYNC_PATTERN) [$source getName]]} {
            return 1
          }
          continue
        }
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next [driver_of [$iterm getNet]]
          }
        }
      }
      set frontier $next
    }
    return 0
  }
  set plain {}
  set loose_enable {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match $::env(PNR_SYNC_PATTERN) [$inst getName]] &&
        ![fed_by_first_stage $inst]} {
      lappend plain [$inst getName]
    }
    if {[string match SDFH* $master]} {
      dict set scan_flops [$inst getName] 0
      if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
        lappend loose_enable [$inst getName]
      }
    }
    if {[string match ICG* $master] && ![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      lappend loose_enable [$inst getName]
    }
  }
  result [expr {[llength $plain] == 0}] scan/all_flops_scan \
    [expr {[llength $plain] ? "[llength $plain] plain flops: [lrange $plain 0 4]" : "[dict size $scan_flops] SDFH flops"}]
  result [expr {[llength $loose_enable] == 0}] scan/enable \
    [expr {[llength $loose_enable] ? "[llength $loose_enable] not on scan_en: [lrange $loose_enable 0 4]" : "every SE on scan_en"}]

  proc through_buffers {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      }
    }
    return $nets
  }

  foreach {clock bit} [dict get $target chains] {
    set domain {}
    foreach register [all_registers -clock $clock -edge_triggered] {
      dict set domain [[sta::sta_to_db_inst $register] getName] 1
    }
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set length 0
    set problems {}
    set last ""
    while {$net ne "NULL"} {
      set next ""
      set reached 0
      foreach hop [through_buffers $net] {
        if {[lsearch [$hop getBTerms] $scan_out] >= 0} {
          set reached 1
        }
        foreach iterm [$hop getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set next [$iterm getInst]
          }
        }
      }
      if {$reached} {
        break
      }
      if {$next eq ""} {
        lappend problems "broken after [expr {$last eq "" ? "scan_in" : $last}]"
        break
      }
      set last [$next getName]
      if {[dict exists $scan_flops $last] && [dict get $scan_flops $last]} {
        lappend problems "loop at $last"
        break
      }
      dict set scan_flops $last 1
      if {![dict exists $domain $last]} {
        lappend problems "$last not on $clock"
      }
      if {[string match $::env(PNR_SYNC_PATTERN) $last]} {
        lappend problems "$last is a synchronizer stage"
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    result [expr {[llength $problems] == 0 && $length > 0}] scan/chain_$bit \
      [expr {[llength $problems] ? [lrange $problems 0 3] : "$clock, $length flops, scan_in\[$bit\] to scan_out\[$bit\]"}]
  }
  set orphans [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]
  result [expr {[llength $orphans] == 0}] scan/coverage \
    [expr {[llength $orphans] ? "[llength $orphans] scan flops in no chain: [lrange $orphans 0 4]" : "every scan flop in a chain"}]
} message]} {
  result 0 check/run $message
}

puts "check_floorplan $::env(CHECK_LEVEL): $passed passed, $failed failed"
exit [expr {$failed > 0}]
