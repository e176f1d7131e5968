# Bitterroot-QRD staging partition (qrd_staging), placed once in qrd_top

kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.25

[power]
macro_mw = { fakeram_256x64 = 6.0 }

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

# outline fixed at RTL freeze: 131.3 x 195.5 um, the core holding the
# scan-swapped cells and SRAMs at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 25700
