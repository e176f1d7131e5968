# Bitterroot-QRD

Bitterroot-QRD is the QR-decomposition MIMO detector of a massive-MIMO radio
SoC. For every subcarrier it triangularizes the 16 x 4 complex channel matrix
and the received vector by Givens rotations and back-substitutes to four
detected layers, correctly rounded in 16-bit fixed point. Four hardened lane
partitions do the arithmetic, a staging partition reorders the estimator's
stream into lane order and collects the results, and the top holds the lane
schedule and the register ring. It is implemented in the ASAP7 kit at 800 MHz
(SS, 0.63 V, 100 C).

![qrd_top after placement, run p1](doc/images/qrd_top.png)

The design is **not signed off**. Every level is synthesized and placed at
full size and meets 1.25 ns at placement. Both partitions are routed to GDS
with no router violations and positive setup slack (run r2); hold misses by a
few ps there, the top is not routed, and no whole `signoff run` has passed at
any level.

## Targets

Figures come from the runs in `runs/runs.csv`: placement p3 (commit `a7373b3`, the top at `357fc1c`), the bench and mutants in the CI dry run at `f3e5381`, and coverage at `12f0035`. Since p3 the RTL has changed only by the `seed_wdata` enable of `dc5967a`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, steady state | at most 90 cycles a record | 87.281 | bench `test=workload` |
| Throughput, whole run from reset | | 92.090 | bench `test=workload` |
| Rotation loop | 16 cycles | 16 (L = 5,584, 336 slots a record) | model, bench |
| Port traces | cycle-exact against the model | 9 of 9 runs pass | `make bench` |
| Coverage | 90% lines and branches | 99.65% / 99.77% | `signoff --only coverage` |
| Placed cells, all levels | about 132,000 | 293,552 (lane 69,130 x 4, staging 13,835, top 1,197) | p3 |
| Placed worst setup slack, SS, func | about -62 ps or better | lane +10.8 ps, staging +14.8 ps, top +55.2 ps | p3 |
| Normalize stage slack (ECO reserve) | at least 80 ps | +551 ps | p2, `scripts/loop_slack.tcl` |
| Routed setup / hold, flow SDC, SS and FF | met | lane +23.9 / -0.8 ps, staging +9.3 / -11.0 ps | r2 |
| SLVT share | at most 28% each level | lane 0.2%, staging 0.0%, top 0.0% | p3, `scripts/slvt_share.py` |
| Utilization | lane 55%, staging 52% | 55.1%, 52.0% at floorplan (57%, 53% after repair) | p3, floorplan check |
| Channels between partitions | at most 12 um | 12 um | floorplan check |
| Routing layers | M1 to M6 partitions, M1 to M7 top | partitions routed on M2 to M6, no overflow, 0 router violations | r2 |
| Setup / hold uncertainty | 35 / 8 ps | in every SDC | `signoff --early` |
| Port budgets | est 810 ps, dm 560 ps, ring 5 ns | in the top's SDC | `signoff --early` |
| Static IR drop | 3% per rail, shared 1.5% / 1.5% | lane 0.78% (estimate, typical SRAM views); top not run | r1 |

## Closed and open

Closed: the specification (`doc/`), the bit- and cycle-exact reference model,
the full RTL, the self-checking testbench (nine runs, about 8 s), synthesis,
constraints by mode, the floorplan, power grid, placement and scan chains of
every level, and the project's own floorplan, scan, SLVT, cell-count,
loop-slack, four-state and scan shift checks.

Open, each with its figure in `signoff/pending`: the total cell count (2.2
times the plan), hold on the routed partitions, the top's clock tree and routing, DRC and LVS,
gate-level simulation, equivalence, crossings on the final netlists, the
project's own flat-timing script, the scan shift at the top, a whole
sign-off run of every level, and the ECO. Timing figures through an SRAM are
estimates, because the SRAM views are typical only.

## Using it

The tools come with the machine: `signoff` (the project's sign-off command,
which the project needs and never wraps), Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make test` | the test command: quotient and four-state checks, function sign-off of every level with mutants, lane to placement, floorplan and scan check, early sign-off of every level, SLVT share |
| `make bench` | the testbench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth` | synthesis of every level |
| `make place-lane`, `place-staging`, `place-top` | a level to detailed placement |
| `make report-placed` | placed cell counts and utilization |
| `make scan-sim` | shifts a pattern through every chain of the placed partitions |
| `make final-lane`, `final-staging` | clock tree, routing, fill and GDS of a partition |

`build/` holds every result and can be a link to a cache folder. `make`
rebuilds every result from the committed files.

## Layout

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, verification, constraints, floorplan, integration notes, design review |
| `model/` | reference model and case generator |
| `rtl/` | RTL by level, common wrappers, SRAM models |
| `tb/`, `tests/` | testbench, cases, unit benches |
| `flow/` | synthesis, constraints, place and route |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and run records |
