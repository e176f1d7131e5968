source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_nets.tcl
source [file dirname [info script]]/clock_leaves.tcl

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

# sign-off read staging's estimator inputs 0.1 ps worse than this session did
# at zero margin (run w9a), so setup is repaired to a small margin here
set setup_margin 5
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$violations > 0 || [sta::worst_slack_cmd max] < $setup_margin * 1e-12 || [sta::worst_slack_cmd min] < 0} {
  set snapshot [net_snapshot $block]
  set placed [placed_cells $block]
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
    puts "hold repair stopped: $message"
  }
  # Buffer removal is left out on the routed block. OpenROAD 26Q2 builds the
  # buffer tree of a routed net from its routes and gets none for a driver that
  # the incremental router does not list among the net's pins (RSZ-0074); its
  # buffer-removal move passes the missing tree on and stops the session, a
  # defect fixed upstream after 26Q2. The staging partition's round two after
  # 3572d59 stopped right after RSZ-0074 (its log was lost with the machine),
  # which is taken to be that defect. Sizing, buffering, cloning and pin swaps
  # still run, and a buffering move only warns (RSZ-0075) on such a net.
  repair_timing -setup -setup_margin $setup_margin -max_passes 5 -skip_buffer_removal

  # buffers that still drive a pin over the slew limit
  # repair_design estimates a routed net's wire anew and can pass over one
  # that the extraction puts over the limit (a BUFx2 driving 87 um at 344 ps on
  # staging), so such a buffer takes the strongest size of its flavour.
  set sized {}
  foreach cell [get_cells -filter "ref_name =~ BUFx*"] {
    set master [get_property $cell ref_name]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(\S+)$} $master -> flavour] || $master eq "BUFx12f_ASAP7_75t_$flavour"} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    # the libraries' max_transition
    if {$worst > 320.0} {
      replace_cell [get_full_name $cell] BUFx12f_ASAP7_75t_$flavour
      lappend sized [get_full_name $cell]
      puts [format "eco: %s from %s to BUFx12f_ASAP7_75t_%s, load slew %.1f ps" [get_full_name $cell] $master $flavour $worst]
    }
  }
  set report [open $rpt a]
  puts $report "round two: buffers sized up for slew on the extracted wires: [llength $sized]"
  close $report

  place_new_cells $block $placed
  set nets [touched_nets $block $snapshot]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The incremental route keeps the routed block's own wires, so the global
  # router counts congestion that the detailed router has already resolved:
  # staging's round two in run r31 stopped on GRT-0116 after 9 hold buffers.
  # Its guides go to the detailed router, whose violations the stage reports.
  global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_eco2.rpt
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
