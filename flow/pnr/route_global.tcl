source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# M2 is the most crowded layer beside the rails
set top $::env(PNR_TOP_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$top 0.25

set rpt $out/reports/groute.rpt
file delete $rpt
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}

# repair on routed parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -max_passes 10
# the ECO stage repairs what is left on extracted wires, so a repair that
# reaches its buffer limit (RSZ-0060) does not stop the stage
if {[catch {repair_timing -hold -hold_margin 6 -max_buffer_percent 30} message]} {
  puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_timing.rpt

# ASAP7 has no antenna rules, so both normally find nothing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $out/reports/groute_antennas.rpt

write_db $out/9_groute.odb

estimate_parasitics -global_routing
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}
tee -append -file $rpt {report_tns -digits 1}
tee -append -file $rpt {report_design_area}
tee -append -file $rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $rpt {report_checks -path_delay max -group_path_count 1 -format end}
tee -append -file $rpt {report_checks -path_delay min -group_path_count 1 -format end}
