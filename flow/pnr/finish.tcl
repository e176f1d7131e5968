source [file dirname [info script]]/corners.tcl

# filler of each flavour, since each implant wants its own
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# routed timing with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

set rpt $out/reports/final.rpt
file delete $rpt
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}
tee -append -file $rpt {report_tns -digits 1}
tee -append -file $rpt {report_clock_skew -setup -digits 1}
tee -append -file $rpt {report_clock_skew -hold -digits 1}
tee -append -file $rpt {report_clock_latency -digits 1}
tee -append -file $rpt {report_design_area}
tee -append -file $rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $rpt {report_checks -path_delay max -group_path_count 1 -format end}
tee -append -file $rpt {report_checks -path_delay min -group_path_count 1 -format end}

# the same with scan_en held low, as in func
set_case_analysis 0 [get_ports scan_en]
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}
tee -append -file $rpt {report_checks -path_delay max -group_path_count 1 -format end}
