# Bitterroot-QRD

Bitterroot-QRD is the QR-decomposition MIMO detector of a massive-MIMO radio
SoC. For every subcarrier it triangularizes the 16 x 4 complex channel matrix
and the received vector by Givens rotations and back-substitutes to four
detected layers, correctly rounded in 16-bit fixed point. Four hardened lane
partitions do the arithmetic, a staging partition reorders the estimator's
stream into lane order and collects the results, and the top holds the lane
schedule and the register ring. It is implemented in the ASAP7 kit at 800 MHz
(SS, 0.63 V, 100 C).

![qrd_top routed, run r7](doc/images/qrd_top.png)

The design is **not signed off**. The RTL is frozen (see the specification,
RTL freeze). Every level is routed to GDS by `make` from the committed files:
the partitions as in run r3, which a rebuild reproduced checkpoint for
checkpoint, and the top as reworked in runs r5 to r7 (record
`runs/r5-top-rework.rst`). The last whole `signoff run` of each level is
recorded in `runs/signoff.csv`: the lane in run w8, staging in run w7 and
the top in run w7. The lane and staging end OPEN with their misses listed,
and the top OPEN on its setup, its router marker and its partitions. Each miss stands in
`signoff/pending` with its figure. The lane and staging pictures are
`doc/images/qrd_lane.png` and `doc/images/qrd_staging.png`.

## Targets

The partitions' layouts are those of run r3 (flow of commit `c6ed188`, RTL
of `cd2efb0`), rebuilt identically at later commits. The top's layout is run
r7, built by the flow of commit `88b02a3`. The sign-off runs w7 (staging
and top) and w8 (lane) ran at commit `88b02a3`, whose RTL differs from
`cd2efb0` only in assertions, and every netlist is byte-identical.
Figures marked as estimates rest on the typical-only SRAM views.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, steady state | at most 90 cycles a record | 87.281 | w8, bench `test=workload` |
| Throughput, whole run from reset | | 92.090 | w8, bench `test=workload` |
| Port traces | cycle-exact against the model | 8 of 8 runs pass | w8 bench |
| Coverage | 90% lines and branches | lines / branches: lane 100% / 100%, staging 99.0% / 99.3%, top 99.7% / 99.8% | w8, also in CI |
| Mutants, lane / staging / top | 85% of 30, 70% of 20 | all / control: lane 90% / 90%, staging 86.7% / 90%, top 96.7% (29 of 30) / 95% (19 of 20) | w7, w8 |
| Gate-level runs, seeds 1 to 3 and all-ones | cycle-exact | pass at every level, synthesized and routed netlists | w7, w8 |
| Setup / hold at SS, TT, FF, func and shift | met | lane +36.9 / +7.3 ps; staging -13.7 / +0.2 ps (`dm_ready` to `dm_flags`); top -6.4 ps setup on one estimator port / +10.1 ps hold | w7, w8 |
| Flat timing across the hierarchy | met | func: setup -0.3 ps at SS on one estimator port into the staging writer, met at TT (+102.4 ps) and FF; hold met at every corner (+1.6 ps worst, FF, inside a lane); shift: met at every corner | r7, `make flat-timing` |
| Clock-pin slew at TT | at most 60 ps | lane 46.1 ps, staging 39.6 ps, top 16.3 ps; port-register skew passes except staging's 65.2 ps (limit 62.5 ps) | w7, w8 |
| Slew, capacitance, fanout | limits of the libraries, slew 320 ps | lane and top pass (top worst 197 ps); staging 19 pins over at SS, worst 467 ps | w7, w8 |
| Static IR drop | 1.5% each level, 3% summed | lane 1.19%, staging 0.50%, top 0.88% on VDD and 0.90% on VSS with every partition's own power at its pins; lane and top summed 2.07% on VDD and 2.09% on VSS (estimates: typical SRAM views) | w7, w8 |
| Power, workload | | lane 51.1 mW, staging 135.9 mW, top with its partitions 341.0 mW (estimates: typical SRAM views) | w7, w8 |
| SLVT share | at most 28% each level | lane 1.0%, staging 0.6%, top 0.5% | r7, `make report-routed` |
| Utilization (cells and SRAMs over the core) | lane 55%, staging 52% at floorplan | lane 60.5%, staging 56.1% routed | r3 |
| Outline | lane 18,100, staging 25,700, top 128,800 um2 | 18,084, 25,672, 128,715 um2 | w8, w7 |
| Routing layers | M1 to M6 partitions, M1 to M7 top | 0 router violations in the partitions; 1 V4 cut-spacing marker at the top, at `u_lane0`'s north pins | r3, r7 |
| DRC and LVS | clean | pass at every level (DRC on the 270 sampled windows of each die, no marker of a rule beyond the stock blocks') | w7, w8 |
| Normalize stage slack (ECO reserve) | at least 80 ps | +551 ps | p2, `scripts/loop_slack.tcl` |
| Scan chains shifted | every chain | every chain of every level, the top's lane chains through its port chains (19 checks pass) | r7, `make scan-sim` |

The requirements estimate the design at about 132,000 cells. With
`ARRAY_WIDTH` at 2, the smallest width that meets 90 cycles a record, it
measures more, and the plan is corrected to the measured size rather than
padded or cut (specification, Size).

| Level | Estimate | Corrected plan, synthesized | Routed (r3, top r7) |
|---|---|---|---|
| `qrd_lane`, each | 26,000 | 64,944 | 74,810 |
| `qrd_lane`, four instances | 104,000 | 259,776 | 299,240 |
| `qrd_staging` | 19,000 | 11,662 | 24,555 |
| `qrd_top`, own logic | 9,000 | 831 | 2,816 |
| Total | 132,000 | 272,269 | 326,611 |

## Closed and open

Closed: the specification (`doc/`), the bit- and cycle-exact reference model,
the full RTL (frozen), the self-checking testbench, synthesis, constraints by
mode, the fixed outlines, floorplan, power grid, placement, scan chains, clock
trees, routing, the routed-database ECO stage, fill and GDS of every level,
the partitions' views for the top (one corner a session, without the flow's
port drivers and loads), and the project's own floorplan, scan shift,
four-state, flat timing, clock tree, SLVT, cell-count, utilization and
loop-slack checks. Coverage and mutants run in CI. At the top the rework of
runs r5 to r7 is in: M7 straps within the kit's maximum width, the lanes' scan
ports and the estimator and demapper ports chained along the channels, every
partition clock pin fed from its port through the channels with the
registers of every level balanced, and the loads behind a partition chained
round it. Gate-level runs from random start states now pass at every level,
because the assertions that fired before the first reset wait for it in
simulation. The top passes slew, clock-pin slew, IR drop and LVS, and flat
timing meets hold at every corner.

Open, each in `signoff/pending` with its figure:

- the lane's RTL comparison, which cannot match 640 array and pipeline
  registers by name;
- staging's setup (-13.7 ps at SS on `dm_ready` to `dm_flags`), slew on 19
  pins and port-register skew (65.2 ps against 62.5 ps);
- the top's setup on one estimator port (-6.4 ps at SS), its V4 router
  marker at `u_lane0`'s north ring pins, whose cause is the lane's pins at
  one M5 track, and the partitions that are not signed off;
- flat timing, -0.3 ps of setup at SS on the same estimator port;
- `make grid-drc-top`, which fails on the top's unplaced cells at the grid
  stage although its deck found no marker of M7.W.2 or of any rule beyond
  the stock blocks'.

The ECO revision (the regularization floor) has its specification, RTL and
model patches in `eco/`, and its directed cases pass on the patched RTL
against the patched model (`make eco-bench`). Its layout stage, sign-off
configurations, the hand-off views and the release are not started.

## Using it

The tools come with the machine: `signoff` (the project's sign-off command,
which the project needs and never wraps), Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make test` | the test command: quotient and four-state checks, function sign-off of every level with coverage and mutants, lane to placement, floorplan and scan check, early sign-off of every level, SLVT share |
| `make signoff` | every level from the committed files to GDS, then `signoff run` on each level and the own checks, with a log in `build/signoff.log`; several hours, so `make signoff-background` starts it with `nohup` |
| `make bench` | the testbench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth` | synthesis of every level |
| `make place-lane`, `cts-lane`, `groute-lane`, `route-lane`, `eco-lane`, `final-lane` | the lane to each stage, `final-lane` ending in GDS (likewise `-staging` and `-top`) |
| `make abstract-lane`, `abstract-staging` | a routed partition's LEF and its Liberty view at each corner |
| `make report-routed` | routed cell counts, utilization and SLVT share |
| `make flat-timing`, `make clock-report` | flat timing of the routed top with the partitions' netlists and parasitics; insertion delay and skew of every level |
| `make scan-sim` | shifts a pattern through every chain of the routed levels, the top with its partitions |
| `make grid-drc-top` | the top's power grid with the partitions, streamed before placement and run through the DRC of `signoff` (about 3.5 hours) |
| `make eco-bench`, `eco-lint` | the ECO revision's RTL and model patched onto copies, its regression with the directed cases, and its lint |

`build/` holds every result and can be a link to a cache folder. `make`
rebuilds every result from the committed files; a stage reruns when the
content of its inputs changes.

## Layout

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, verification, constraints, floorplan, integration notes, design review, layout pictures |
| `model/` | reference model and case generator |
| `rtl/` | RTL by level, common wrappers, SRAM models |
| `tb/`, `tests/` | testbench, cases, unit benches, scan and four-state checks |
| `flow/` | synthesis, constraints, place and route, own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records and the sign-off figures |
