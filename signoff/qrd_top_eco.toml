include = "signoff/qrd_top.limits.toml"
design = "build/eco/designs/qrd_top.json"

# The ECO revision of the top: the base top's routed database, unchanged, with
# the ECO lane in each of the four lane sites, judged against the patched RTL
# and model. Staging is one database in both revisions.

# the top's own netlist is the base's; its database is the base top's, copied
# under the ECO build, and its GDS the base's DEF streamed with the ECO lane's
# layout (make eco-top)
[files]
synth = "build/qrd_top/synth/qrd_top.v"
odb = "build/eco/qrd_top/pnr/final.odb"
gds = "build/eco/qrd_top/pnr/final.gds"

# The start is the base top's routed layout as the flow wrote it in DEF:
# signoff stops the check on a start database whose content equals the final
# one ('frozen.start is the final layout itself'), and the ECO top's database
# equals the base's by construction, since the ECO lane keeps the base lane's
# abstract.
[frozen]
start = "build/qrd_top/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO changes the lanes only: the top's own cells, clock tree, pins and outline are the base's"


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
lef = "build/eco/qrd_lane/pnr/qrd_lane.lef"
gds = "build/eco/qrd_lane/pnr/final.gds"
lib = { slow = "build/eco/qrd_lane/pnr/qrd_lane_slow.lib", typical = "build/eco/qrd_lane/pnr/qrd_lane_typical.lib", fast = "build/eco/qrd_lane/pnr/qrd_lane_fast.lib" }
report = "build/signoff/qrd_lane_eco/report.json"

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

# the top's own cells neither added nor moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 0
