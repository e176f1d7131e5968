include = "signoff/qrd_lane.limits.toml"
design = "build/eco/designs/qrd_lane.json"

# the patched RTL synthesized as the base was, and the layout of the ECO stage
[files]
synth = "build/eco/qrd_lane/synth/qrd_lane.v"
odb = "build/eco/qrd_lane/pnr/final.odb"
gds = "build/eco/qrd_lane/pnr/final.gds"

# The floor is laid onto the base's routed lane: new cells only, on the base's
# floorplan, grid, clock tree and pins. The new flops hang on the tree's leaves,
# and the base's fill gives way where a new cell stands.
[frozen]
start = "build/qrd_lane/pnr/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.floor*",
  "u_ring_stop.read_data_held[8]$_DFF_P_", "u_ring_stop.read_data_held[9]$_DFF_P_", "u_ring_stop.read_data_held[10]$_DFF_P_",
  "u_ring_stop.read_data_held[11]$_DFF_P_", "u_ring_stop.read_data_held[12]$_DFF_P_", "u_ring_stop.read_data_held[13]$_DFF_P_"]
reason = "the 12 flops of the floor field and its batch copy, and the 6 new bits 13:8 of the CTRL read-back, join existing clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# The ECO stage routes the nets whose pins the change alters (296,
# reports/eco_floor.rpt, "nets touched by the change") and the base nets that
# a new cell would short or that a scratch route names (127 in run r32),
# among the base's wires, which stay as they are (floorplan document, Clock
# tree and routing).
[[goal]]
figure = "nets_rerouted"
max = 450


# Power is judged over the steady state of test=workload, the window of the
# bench's cycles_per_matrix. The trace puts the 256th result transfer on the
# rising edge that opens cycle 56,260 and the 1,024th on the one that opens
# cycle 123,292. Cycle n opens at (n + 0.5) x 1.25 ns, since the clock starts
# low and the bench counts cycles at falling edges.
[power]
from_ns = 70325.625
to_ns = 154115.625

[[mode]]
name = "func"
sdc = ["flow/constraints/qrd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/qrd_lane_shift.sdc"]

# port budgets, derived from the top's in the constraints document

# ports facing the top strip
[[timing.port]]
name = ["core_rst", "start*", "lane_ready"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

# ports facing the staging channel
[[timing.port]]
name = ["rd_*", "res_*", "lane_enabled"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [-0.06, 0.9]

# ring, one stop to the next
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]

# scan ports, and every clk port while shifting
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[allow]]
what = "unread_input"
names = ["rd_data[0]", "rd_data[1]", "rd_data[16]", "rd_data[17]", "rd_data[48]", "rd_data[49]"]
reason = "the row buffer rounds each 16-bit element to 14 bits by adding 4 and dropping three bits, so the two low bits of an element never reach a result; bits 32 and 33 are also the exponent's and are read there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan, so the chains exist only in the layout"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*acknowledge_toggle"]
gated_by = ["*ring_rst_q", "*core_down", "*core_hold", "*core_down_echo"]
reason = "ring stop request and acknowledge toggles, each into a two-flop synchronizer that the reset state of either domain clears"

[[crossing]]
scheme = "synchroniser"
from = ["*core_hold", "*core_down", "*ring_rst_q"]
reason = "each domain's reset state is synchronized into the other domain, so a reset on either side clears both toggles"

[[crossing]]
scheme = "qualified"
from = ["*reg_addr", "*reg_wdata", "*reg_write", "*read_data_held", "*error_held"]
reason = "access and response words held by the sender until the toggle that qualifies them has passed its synchronizer"
