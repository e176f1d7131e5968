# Bitterroot-QRD top level (qrd_top), with four qrd_lane and one qrd_staging hardened

kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# any other clock, such as a virtual one
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# estimator stream, west edge
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

# demapper stream, east edge
[[timing.port]]
name = ["dm_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# register ring, north edge
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports, and the streams while shifting
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_matrix"
max = 90

# outline fixed at RTL freeze: 492.5 x 261.4 um, two lane columns and the
# staging column with 12 um channels, and the north strip
[[goal]]
figure = "die_area_um2"
max = 128800
