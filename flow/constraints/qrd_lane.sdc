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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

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

# clk ports facing the staging channel (constraints document, Channels
# between lanes and staging). Staging's registers come 35 ps before to 60 ps
# after a lane's, so in every mode a channel output holds its data 60 ps past
# the lane's clock, and a channel input takes data that changes no earlier than
# the lane's clock, as staging holds its channel outputs 45 ps past its own.
if {$mode eq "shift"} {
    set channel_in [expr {$clk_period / 2}]
    set channel_out [expr {$clk_period / 2}]
} else {
    set channel_in 390
    set channel_out 900
}
set channel_out_min -60
set channel_inputs [get_ports {rd_data* res_ready}]
set channel_outputs [get_ports {lane_enabled rd_valid rd_bank* rd_record* rd_word* res_valid res_last res_data* res_exp* res_flags*}]
set_input_delay {*}$clk_edge -max $channel_in $channel_inputs
set_input_delay {*}$clk_edge -min 0 $channel_inputs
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
set strip_inputs [get_ports {core_rst start start_count*}]
set_input_delay {*}$clk_edge -max $strip_in $strip_inputs
set_input_delay {*}$clk_edge -min 0 $strip_inputs
set_output_delay {*}$clk_edge -max $strip_out [get_ports lane_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports lane_ready]

# ring
set ring_inputs [get_ports {ring_rst ring_id* ring_in_valid ring_in_sop ring_in_data*}]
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
