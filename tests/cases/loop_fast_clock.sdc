source flow/constraints/qrd_lane_func.sdc
create_clock -name clk -period [expr {$clk_period - 200}] [get_ports clk]
