set mode func
source flow/constraints/qrd_top.sdc

# 900 ps of setup uncertainty leaves 350 ps of the clk period, which no register stage meets
set_clock_uncertainty -setup 900 [get_clocks clk]
