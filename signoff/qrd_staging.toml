include = "signoff/qrd_staging.limits.toml"
design = "designs/qrd_staging.json"

[files]
synth = "build/qrd_staging/synth/qrd_staging.v"
odb = "build/qrd_staging/pnr/final.odb"
gds = "build/qrd_staging/pnr/final.gds"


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
sdc = ["flow/constraints/qrd_staging_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/qrd_staging_shift.sdc"]

# port budgets, derived from the top's in the constraints document

# estimator stream, through the top from its west edge; the inputs' minimum
# is the part of the top's repeater chain that the partition counts on
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.04, 1.0]
output_ns = [0.0, 0.98]

[[timing.port]]
name = ["est_*"]
modes = ["shift"]
input_ns = [0.04, 5.0]
output_ns = [0.0, 5.0]

# demapper stream, through the top to its east edge
[[timing.port]]
name = ["dm_*"]
modes = ["func"]
input_ns = [0.0, 0.74]
output_ns = [0.0, 0.74]

# ports facing the top strip
[[timing.port]]
name = ["core_rst", "start*", "batch_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]

# ports facing the lane channels
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [-0.01, 0.485]
output_ns = [-0.045, 0.91]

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
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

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
