source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_nets.tcl

# round two on the extracted wires of the first
# The fresh route makes some nets longer than their estimate (slew up to 467 ps
# on the staging partition), so the repairs run again on the routed block, and
# only the nets that they touch are routed again.
set block [ord::get_db_block]
set hold_margin 10
if {[info exists ::env(PNR_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(PNR_ECO_HOLD_MARGIN)
}
read_spef -corner slow $out/11_eco.spef
read_spef -corner fast $out/11_eco.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
set rpt $out/reports/eco2.rpt
file delete $rpt
report_round $rpt "before round two"

set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$violations > 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  set snapshot [net_snapshot $block]
  set placed [placed_cells $block]
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
    puts "hold repair stopped: $message"
  }
  repair_timing -setup -setup_margin 0 -max_passes 5
  place_new_cells $block $placed
  set nets [touched_nets $block $snapshot]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco2.rpt
  set report [open $rpt a]
  puts $report "round two: cells added [expr {[llength [$block getInsts]] - $cells_before}], nets routed again [llength $nets]"
  close $report

  # a pin without access on an untouched net (DRT-1231) stops the router, and
  # the block is then routed again whole, as in round one
  if {[catch {
    detailed_route \
      -output_drc $out/reports/eco2_drc.rpt \
      -output_maze $out/logs/eco2_maze.log \
      -droute_end_iter 64 \
      -drc_report_iter_step 5 \
      -verbose 1
  } message]} {
    puts "eco: round two routing stopped: $message"
    global_route -congestion_report_file $out/reports/congestion_eco2.rpt -verbose
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route \
      -output_drc $out/reports/eco2_drc.rpt \
      -output_maze $out/logs/eco2_maze.log \
      -droute_end_iter 64 \
      -drc_report_iter_step 5 \
      -verbose 1
  }
  check_antennas -report_file $out/reports/eco2_antennas.rpt
}

# the database goes first, since extraction drops the router's patches
write_db $out/12_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/logs/12_eco.spef
read_spef -corner slow $out/logs/12_eco.spef
read_spef -corner fast $out/logs/12_eco.spef
report_round $rpt "after round two"
