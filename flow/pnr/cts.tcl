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
# buffer (about 25 ps), comes closest to the mean clock arrival of the
# registers that write it. A distant net costs 0.2 ps a micron on top, for the
# wire it adds to that net.
source [file dirname [info script]]/clock_leaves.tcl
set nets [clock_nets $block]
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
    set parent [leaf_parent $nets $iterm $root]
    hang_clock_pin $block $iterm $parent
    continue
  }
  set target [expr {$sum / $count - 25.0}]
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
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$best < 0 || $cost < $best} {
      set best $cost
      set parent $net
      set chosen $arrival
    }
  }
  puts [format "sram %s: registers at %.1f ps, tree net at %.1f ps" [$inst getName] [expr {$target + 25.0}] $chosen]
  hang_clock_pin $block $iterm $parent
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
repair_timing -hold -hold_margin 6 -max_buffer_percent 30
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
