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
# the SRAM views are typical-only, so they take 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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

# estimator stream, through the top from its west edge
if {$mode eq "shift"} {
    set estimator_in [expr {$clk_period / 2}]
    set estimator_out [expr {$clk_period / 2}]
} else {
    set estimator_in 1000
    set estimator_out 980
}
set estimator_inputs [get_ports {est_valid est_data* est_sop est_last est_exp*}]
set_input_delay {*}$clk_edge -max $estimator_in $estimator_inputs
# The top's route to these pins runs through a repeater chain of at least
# 90 ps at FF, so 40 ps of it is counted here in both modes. Otherwise the
# partition pads every estimator input for hold, which leaves 6 to 11 ps
# between its setup and hold limits. The top checks the rest of the hold
# against this partition's view.
set_input_delay {*}$clk_edge -min 40 $estimator_inputs
set_output_delay {*}$clk_edge -max $estimator_out [get_ports est_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports est_ready]

# demapper stream, through the top to its east edge
if {$mode eq "shift"} {
    set demapper_in [expr {$clk_period / 2}]
    set demapper_out [expr {$clk_period / 2}]
} else {
    set demapper_in 740
    set demapper_out 740
}
set demapper_outputs [get_ports {dm_valid dm_data* dm_exp* dm_flags*}]
set_input_delay {*}$clk_edge -max $demapper_in [get_ports dm_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports dm_ready]
set_output_delay {*}$clk_edge -max $demapper_out $demapper_outputs
set_output_delay {*}$clk_edge -min 0 $demapper_outputs

# clk ports facing the lane channels (constraints document, Channels between
# lanes and staging). Staging's registers come 35 ps before to 60 ps after a
# lane's, so in every mode staging takes data at its channel inputs up to
# 10 ps before its clock, and holds its channel outputs 45 ps past it.
if {$mode eq "shift"} {
    set channel_in [expr {$clk_period / 2}]
    set channel_out [expr {$clk_period / 2}]
} else {
    set channel_in 485
    set channel_out 910
}
set channel_in_min -10
set channel_out_min -45
set channel_inputs [get_ports {lane_enabled* lane_rd_valid* lane_rd_bank* lane_rd_record* lane_rd_word* lane_res_valid* lane_res_last* lane_res_data* lane_res_exp* lane_res_flags*}]
set channel_outputs [get_ports {lane_rd_data* lane_res_ready*}]
set_input_delay {*}$clk_edge -max $channel_in $channel_inputs
set_input_delay {*}$clk_edge -min $channel_in_min $channel_inputs
set_output_delay {*}$clk_edge -max $channel_out $channel_outputs
set_output_delay {*}$clk_edge -min $channel_out_min $channel_outputs

# clk ports facing the top strip
if {$mode eq "shift"} {
    set strip_in [expr {$clk_period / 2}]
    set strip_out [expr {$clk_period / 2}]
} else {
    set strip_in 600
    set strip_out 700
}
set strip_inputs [get_ports {core_rst start*}]
set strip_outputs [get_ports {batch_ready batch_count*}]
set_input_delay {*}$clk_edge -max $strip_in $strip_inputs
set_input_delay {*}$clk_edge -min 0 $strip_inputs
set_output_delay {*}$clk_edge -max $strip_out $strip_outputs
set_output_delay {*}$clk_edge -min 0 $strip_outputs

# ring
set ring_inputs [get_ports {ring_rst ring_in_valid ring_in_sop ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data*}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 6000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan, one chain for each clock
set_input_delay {*}$clk_edge -max [expr {$clk_period / 2}] [get_ports {scan_in[0] scan_en}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[0] scan_en}]
set_input_delay {*}$ring_edge -max 5000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$clk_edge -max [expr {$clk_period / 2}] [get_ports {scan_out[0]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[1]}]

# scan enable in the flow
if {$mode eq "flow"} {
    # scan_en switches only between shift cycles of 10 ns on both clocks, so its paths get one
    # shift period here instead of the flow period or the 1250 ps ring crossing bound. This also
    # covers the ring_clk scan flops, and the hold checks to clk registers stay in place.
    set_max_delay 10000 -from [get_ports scan_en]
}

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
