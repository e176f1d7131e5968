source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]
set hold_margin 10
if {[info exists ::env(PNR_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(PNR_ECO_HOLD_MARGIN)
}

# extracted parasitics, one file read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/logs/eco_in.spef
read_spef -corner slow $out/logs/eco_in.spef
read_spef -corner fast $out/logs/eco_in.spef

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

set rpt $out/reports/eco.rpt
file delete $rpt
puts "eco: before repair"
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}
tee -append -file $rpt {report_tns -digits 1}

source [file dirname [info script]]/eco_nets.tcl

set snapshot [net_snapshot $block]
set cells_before [llength [$block getInsts]]
set placed [placed_cells $block]

# clock pins whose routed edge is slow
# The limit is 60 ps at TT, and this session has SS and FF only, so the pins
# are judged at SS with the same figure, which leaves some margin.
source [file dirname [info script]]/clock_leaves.tcl
set clock_slew 60
set nets [clock_nets $block]
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $clock_slew} {
    lappend slow_pins $iterm
  }
}
foreach iterm $slow_pins {
  hang_clock_pin $block $iterm [leaf_parent $nets $iterm [tree_root [$iterm getNet]]]
}
set report [open $rpt a]
puts $report "clock pins over $clock_slew ps at SS moved to their own leaf: [llength $slow_pins]"
close $report

# late gates of port registers, fed one buffer earlier
set gates [late_port_gates]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set leaf [net_driver [$clock_pin getNet]]
  if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
    set parent [[$leaf findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "clock gate [$gate getName] fed from [$parent getName]"
  }
}
set report [open $rpt a]
puts $report "clock gates of late port registers fed one buffer earlier: [llength $gates]"
close $report

repair_design -slew_margin 10 -cap_margin 10
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
  puts "hold repair stopped: $message"
}
repair_timing -setup -setup_margin 0 -max_passes 5
place_new_cells $block $placed

set touched [llength [touched_nets $block $snapshot]]
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $touched nets touched"
set report [open $rpt a]
puts $report "cells added [expr {[llength [$block getInsts]] - $cells_before}], nets touched $touched"
close $report

# a new global route, then every signal wire goes
# The detailed router treats guides of untouched nets as work to do and their
# old wires as obstacles (882,227 violations after the first pass on the
# staging partition), so the whole block is routed again from fresh guides.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(PNR_TOP_LAYER) 0.25
global_route -congestion_report_file $out/reports/congestion_eco.rpt -verbose
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route \
  -output_drc $out/reports/eco_drc.rpt \
  -output_maze $out/logs/eco_maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $out/reports/eco_antennas.rpt

# the database goes first, since extraction drops the router's patches
write_db $out/11_eco.odb

# routed wires for the second round
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/11_eco.spef
read_spef -corner slow $out/11_eco.spef
read_spef -corner fast $out/11_eco.spef
report_round $rpt "after routing"
