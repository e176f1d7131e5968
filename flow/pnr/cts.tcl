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
