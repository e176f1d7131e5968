source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]

# clock gates with the enable tied high
# OpenSTA passes no rising edge through such a gate, so the flow would leave
# its registers untimed and the tree builder delays them. The gate is replaced
# by a wire, which is what it does.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tie ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  puts "clock gate [$inst getName] tied on, [llength $loads] loads moved to [$clock getName]"
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbNet_destroy $gated
  if {[llength [$enable getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $enable
  }
}

# sram clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is built
# and get a leaf buffer of their own afterwards.
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# partition clock pins off the tree
# The tree builder reaches a partition pin in a straight line over the lanes,
# and the router then takes the wire round them unbuffered. The pins come off
# before the tree is built and get chains along the channels afterwards.
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} {
    continue
  }
  foreach name {clk ring_clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend partition_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# timing of the bare tree, to place the SRAMs
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM hangs from the net of its tree whose arrival, plus the SRAM's own
# buffer and wire, comes closest to the mean clock arrival of the registers
# that write it. The buffer with the SRAM's 25 fF pin takes about 45 ps at SS
# and the wire about 0.4 ps a micron, but the load that the buffer adds to its
# net varies, so each SRAM's arrival is measured and an SRAM more than 15 ps
# off is hung again with its own error taken into account (on the staging
# partition a fixed estimate put the banks 30 to 85 ps off).
source [file dirname [info script]]/clock_leaves.tcl
set nets [clock_nets $block]
proc sram_net {nets iterm root target} {
  lassign [$iterm getAvgXY] found x y
  set best -1
  foreach candidate $nets {
    lassign $candidate net net_root leaf
    if {$net_root ne $root} {
      continue
    }
    set driver [net_driver $net]
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
    set cost [expr {abs($arrival + 45.0 + 0.4 * $distance - $target)}]
    if {$best < 0 || $cost < $best} {
      set best $cost
      set parent $net
    }
  }
  return $parent
}

proc sram_clock {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set srams {}
foreach entry $detached {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set sum 0.0
  set count 0
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    hang_clock_pin $block $iterm [leaf_parent $nets $iterm $root]
    continue
  }
  set mean [expr {$sum / $count}]
  set net [sram_net $nets $iterm $root $mean]
  hang_clock_pin $block $iterm $net
  lappend srams [list $iterm $root $mean $mean $net]
}

# the nets are a few buffers apart, so an SRAM can swing between two of them,
# and it ends on the one that came closest
set best {}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set next {}
  foreach entry $srams {
    lassign $entry iterm root mean target parent
    set name [[$iterm getInst] getName]
    set error [expr {[sram_clock $iterm] - $mean}]
    puts [format "sram %s pass %d: registers at %.1f ps, clock at %.1f ps" $name $pass $mean [expr {$mean + $error}]]
    if {![dict exists $best $name] || abs($error) < [lindex [dict get $best $name] 0]} {
      dict set best $name [list [expr {abs($error)}] $parent]
    }
    if {abs($error) <= 15.0} {
      continue
    }
    set net [$iterm getNet]
    set buffer [net_driver $net]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set target [expr {$target - $error}]
    if {$pass < 3} {
      set parent [sram_net $nets $iterm $root $target]
    } else {
      set parent [lindex [dict get $best $name] 1]
    }
    hang_clock_pin $block $iterm $parent
    lappend next [list $iterm $root $mean $target $parent]
  }
  set srams $next
}
estimate_parasitics -placement
foreach entry $srams {
  set iterm [lindex $entry 0]
  puts [format "sram %s: clock at %.1f ps" [[$iterm getInst] getName] [sram_clock $iterm]]
}

# context store gates
# The loop's context store is written straight from ctx[1], both flops with
# no logic between QN and D, and read into ctx[12] through its select. The
# tree builder clocked the gated branches 4 to 33 ps ahead of the ungated
# leaves, and with the entries level with ctx[1] the write hop took 1,585 hold
# buffers. The store's gates are therefore hung, as the SRAMs are, from the
# net of the tree that brings their entries 10 ps ahead of ctx[1], a lead that
# the select's delay covers on the read side, and hung again while any gate's
# entries are more than 5 ps off.
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc gate_net {nets root target} {
  set best -1
  foreach candidate $nets {
    lassign $candidate net net_root leaf
    if {$net_root ne $root} {
      continue
    }
    set arrival [get_property [get_pins [[net_driver $net] getName]/Y] arrival_max_rise]
    set cost [expr {abs($arrival - $target)}]
    if {$best < 0 || $cost < $best} {
      set best $cost
      set parent $net
    }
  }
  return $parent
}

set store_gates {}
set writers {}
foreach pin [get_pins */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set name [get_full_name $pin]
  if {[string match {u_loop.ctx_store*} $name]} {
    set gate [clock_gate_above [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} {
      error "context store register $name is not behind a clock gate"
    }
    dict lappend store_gates [$gate getName] $pin
  } elseif {[string match {u_loop.ctx\[1\]*} $name]} {
    lappend writers $pin
  }
}

# Gates hung one by one loaded their nets differently and landed up to 30 ps
# apart, while the chains hop between entries of every gate, so the gates
# share one net.
if {[dict size $store_gates] > 0} {
  if {[llength $writers] == 0} {
    error "no ctx\[1\] registers found beside the context store"
  }
  set nets [clock_nets $block]
  set entries [concat {*}[dict values $store_gates]]
  set first [[$block findInst [lindex [dict keys $store_gates] 0]] findITerm CLK]
  set root [tree_root [$first getNet]]
  set report [open $out/reports/store_gates.rpt w]
  set best {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set target [expr {[mean_arrival $writers] - 10.0}]
    set error [expr {[mean_arrival $entries] - $target}]
    set feed 0.0
    set feeds {}
    set earliest 1e9
    set latest -1e9
    dict for {name pins} $store_gates {
      set arrival [mean_arrival $pins]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      set gate_clock [get_property [get_pins $name/CLK] arrival_max_rise]
      set feed [expr {$feed + $gate_clock - ($arrival - $target)}]
      set clock_pin [[$block findInst $name] findITerm CLK]
      dict set feeds $name [$clock_pin getNet]
    }
    set feed [expr {$feed / [dict size $store_gates]}]
    puts $report [format "pass %d: entries at %.1f ps (gates %.1f to %.1f ps), ctx\[1\] at %.1f ps, gates fed from %s" \
      $pass [expr {$target + $error}] $earliest $latest [expr {$target + 10.0}] \
      [lsort -unique [lmap net [dict values $feeds] {$net getName}]]]
    set cost [expr {max(abs($earliest - $target), abs($latest - $target))}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $feeds]
    }
    if {$pass == 4 || $cost <= 5.0} {
      break
    }
    if {$pass < 3} {
      set parent [gate_net $nets $root $feed]
      set feeds {}
      foreach name [dict keys $store_gates] {
        dict set feeds $name $parent
      }
    } else {
      set feeds [lindex $best 1]
    }
    dict for {name net} $feeds {
      set clock_pin [[$block findInst $name] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    estimate_parasitics -placement
  }
  close $report
}

# partition clock pins
if {[llength $partition_pins] > 0} {
  source [file dirname [info script]]/block_clocks.tcl
}
global_connect

detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set rpt $out/reports/cts.rpt
file delete $rpt
tee -append -file $rpt {report_clock_skew -setup -digits 1}
tee -append -file $rpt {report_clock_skew -hold -digits 1}
tee -append -file $rpt {report_clock_latency -digits 1}
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}

# repair, hold at every corner
repair_timing -setup -setup_margin 10 -max_passes 20
# the ECO stage repairs what is left on extracted wires, so a repair that
# reaches its buffer limit (RSZ-0060) does not stop the stage
if {[catch {repair_timing -hold -hold_margin 6 -max_buffer_percent 30} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

write_db $out/8_cts.odb

estimate_parasitics -placement
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}
tee -append -file $rpt {report_tns -digits 1}
tee -append -file $rpt {report_design_area}
tee -append -file $rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $rpt {report_checks -path_delay max -group_path_count 1 -format end}
tee -append -file $rpt {report_checks -path_delay min -group_path_count 1 -format end}
