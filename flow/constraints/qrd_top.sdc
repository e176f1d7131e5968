# numbers are in ps and fF whichever library was read first.
set_cmd_units -time ps -capacitance fF

# clocks
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode
if {$mode eq "func"} {
    # scan_en is held low in func, so shift paths are left to the shift mode
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # scan_en is held high in shift, so capture paths are left to the func mode
    set_case_analysis 1 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# estimator stream, west edge
if {$mode eq "shift"} {
    set estimator [expr {$clk_period / 2}]
} else {
    set estimator 810
}
set estimator_inputs [get_ports {est_valid est_data* est_sop est_last est_exp*}]
set_input_delay {*}$clk_edge -max $estimator $estimator_inputs
set_input_delay {*}$clk_edge -min 0 $estimator_inputs
set_output_delay {*}$clk_edge -max $estimator [get_ports est_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports est_ready]

# demapper stream, east edge
if {$mode eq "shift"} {
    set demapper [expr {$clk_period / 2}]
} else {
    set demapper 560
}
set demapper_outputs [get_ports {dm_valid dm_data* dm_exp* dm_flags*}]
set_input_delay {*}$clk_edge -max $demapper [get_ports dm_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports dm_ready]
set_output_delay {*}$clk_edge -max $demapper $demapper_outputs
set_output_delay {*}$clk_edge -min 0 $demapper_outputs

# ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data*}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_sop ring_out_data*}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan, even chains on clk and odd chains on ring_clk
set clk_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set ring_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]
set ring_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11]}]
set_input_delay {*}$clk_edge -max [expr {$clk_period / 2}] [concat $clk_scan_in [get_ports scan_en]]
set_input_delay {*}$clk_edge -min 0 [concat $clk_scan_in [get_ports scan_en]]
set_input_delay {*}$ring_edge -max 5000 $ring_scan_in
set_input_delay {*}$ring_edge -min 0 $ring_scan_in
set_output_delay {*}$clk_edge -max [expr {$clk_period / 2}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_output_delay {*}$ring_edge -max 5000 $ring_scan_out
set_output_delay {*}$ring_edge -min 0 $ring_scan_out

# scan enable in the flow
if {$mode eq "flow"} {
    # scan_en switches only between shift cycles of 10 ns on both clocks, so its paths get one
    # shift period here instead of the flow period or the 1250 ps ring crossing bound. This also
    # covers the ring_clk scan flops, and the hold checks to clk registers stay in place.
    set_max_delay 10000 -from [get_ports scan_en]
}

# resets
# rst_n and ring_rst_n are asserted asynchronously and released through the two-flop
# synchronizers, so they carry a bound instead of a port budget and have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# asynchronous reset inputs, see above
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring stop crossings
# the request and acknowledge toggles pass two-flop synchronizers and the address and data they
# qualify are held by the sender, so each crossing is bounded to one clk period and not hold-checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# held read data and the acknowledge toggle, bounded as above
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
