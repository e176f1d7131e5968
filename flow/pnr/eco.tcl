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

# each net's pins and places, so that only the nets the repair touched lose their wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set before([$net getName]) [net_pins $net]
}
set cells_before [llength [$block getInsts]]

# the unchanged cells keep their places; only new and resized cells move
# A resized cell must stay free, or its wider master overlaps a neighbour that
# legalization cannot move (DPL-0033 at fill on the staging partition).
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [list [$inst getName] [[$inst getMaster] getName]]
  }
}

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

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
repair_timing -setup -setup_margin 0 -max_passes 5
set locked {}
foreach entry $placed {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_pins $net]} {
    incr touched
  }
}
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

write_db $out/11_eco.odb
