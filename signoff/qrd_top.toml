include = "signoff/qrd_top.limits.toml"
design = "designs/qrd_top.json"

# the routed layout, or an earlier stage's for a partial run (-D stage=4_pdn)
[vars]
stage = "final"

[files]
synth = "build/qrd_top/synth/qrd_top.v"
odb = "build/qrd_top/pnr/$stage.odb"
gds = "build/qrd_top/pnr/$stage.gds"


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
sdc = ["flow/constraints/qrd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/qrd_top_shift.sdc"]

[[macro]]
name = "qrd_lane"
lef = "build/qrd_lane/pnr/qrd_lane.lef"
gds = "build/qrd_lane/pnr/final.gds"
lib = { slow = "build/qrd_lane/pnr/qrd_lane_slow.lib", typical = "build/qrd_lane/pnr/qrd_lane_typical.lib", fast = "build/qrd_lane/pnr/qrd_lane_fast.lib" }
report = "build/signoff/qrd_lane/report.json"

[[macro]]
name = "qrd_staging"
lef = "build/qrd_staging/pnr/qrd_staging.lef"
gds = "build/qrd_staging/pnr/final.gds"
lib = { slow = "build/qrd_staging/pnr/qrd_staging_slow.lib", typical = "build/qrd_staging/pnr/qrd_staging_typical.lib", fast = "build/qrd_staging/pnr/qrd_staging_fast.lib" }
report = "build/signoff/qrd_staging/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan, so the chains exist only in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted at any time and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are off the chains and the reset inputs are held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*acknowledge_toggle"]
gated_by = ["*ring_rst_q", "ring_rst_copy_q", "*core_down", "*core_hold", "*core_down_echo"]
reason = "ring stop request and acknowledge toggles, each into a two-flop synchronizer that the reset state of either domain clears"

# Synthesis merges the top ring stop's ring_rst_q with ring_rst_copy_q, which
# registers the same signal, and keeps the second name.
[[crossing]]
scheme = "synchroniser"
from = ["*core_hold", "*core_down", "ring_rst_copy_q"]
reason = "each domain's reset state is synchronized into the other domain, so a reset on either side clears both toggles"

[[crossing]]
scheme = "qualified"
from = ["*reg_addr", "*reg_wdata", "*reg_write", "*read_data_held", "*error_held"]
reason = "access and response words held by the sender until the toggle that qualifies them has passed its synchronizer"
