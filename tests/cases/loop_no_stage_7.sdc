source flow/constraints/qrd_lane_func.sdc
set_false_path -to [get_cells u_loop.u_rotgen.s7_*]
