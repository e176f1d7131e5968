set kit $::env(KIT_LIB)
set out $::env(TIMING_OUT)

foreach lib [glob $kit/asap7sc7p5t_*_SS_*.lib] {
    read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
read_verilog $out/qrd_rotgen.v
link_design qrd_rotgen

# ideal clock, no wire load
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_timing_derate -late 1.05 -cell_delay

# stage-1 flops of the caller and the lane's loads
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $out/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/paths.rpt
report_worst_slack -max
