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
RTL freeze), with one change since: the collector's pop is restructured so
that `dm_ready` selects last, proved equal to the previous collector. Every
level is routed to GDS by `make` from the committed files. Both partitions
were rebuilt in runs r8 and r9 (record `runs/r8-partition-rebuild.rst`); the
top was last routed and signed off in runs r7 and w7, on the r3 partitions
(record `runs/r5-top-rework.rst`), and has not been rebuilt on the r9
partitions. The last whole `signoff run` of each level is recorded in
`runs/signoff.csv` and in the table below: staging in run w10, which
ends in **SIGNOFF PASS**, the lane in run w10, which ends OPEN on its RTL comparison alone (28 checks passed), and the top in run w7. Each miss stands in `signoff/pending` with its
figure. The pictures of the lane and staging are `doc/images/qrd_lane.png`
and `doc/images/qrd_staging.png` (layout r9).

## Targets

The partitions' figures come from layout r9, built by the flow of commit
`3d46e13` on the RTL of commit `4c35d67`, and its sign-off runs w9 and w10
(commit `3d46e13`, and `signoff/pending` as committed with this table). The
top's figures come from layout r7 and run w7 (commit `88b02a3`), whose
partitions were those of run r3. Figures marked as estimates rest on the
typical-only SRAM views.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, steady state | at most 90 cycles a record | 87.281 | w9, bench `test=workload` |
| Throughput, whole run from reset | | 92.090 | w9, bench `test=workload` |
| Port traces | cycle-exact against the model | 8 of 8 runs pass | w9 bench |
| Coverage | 90% lines and branches | lines / branches: lane 100% / 100%, staging 99.0% / 99.4%, top 99.7% / 99.8% | w9, w7 top, also in CI |
| Mutants, lane / staging / top | 85% of 30, 70% of 20 | all / control: lane 90% / 90%, staging 86.7% / 90%, top 96.7% (29 of 30) / 95% (19 of 20) | w9, w7 top |
| Gate-level runs, seeds 1 to 3 and all-ones | cycle-exact | pass at every level, synthesized and routed netlists | w9, w7 top |
| Setup / hold at SS, TT, FF, func and shift | met | lane +38.9 / +8.4 ps; staging +4.5 / +5.1 ps; top -6.4 ps setup on one estimator port / +10.1 ps hold | w9, w7 top |
| Flat timing across the hierarchy | met | on layout r7: func setup -0.3 ps at SS on one estimator port into the staging writer, met at TT and FF; hold met at every corner (+1.6 ps worst, FF, inside a lane); shift met. Not run on r9 | r7, `make flat-timing` |
| Clock-pin slew at TT | at most 60 ps | lane 38.8 ps, staging 44.7 ps, top 16.3 ps | w9, w7 top |
| Port-register skew | 5% of the period (62.5 ps) | lane 26.5 ps, staging 24.4 ps at SS; top passes | w9, w7 top |
| Slew, capacitance, fanout | limits of the libraries, slew 320 ps | pass at every level (worst at SS: lane 280 ps, staging 296 ps, top 197 ps) | w9, w7 top |
| Static IR drop | 1.5% each level, 3% summed | lane 0.83% VDD / 1.19% VSS, staging 0.49% / 0.48%, top 0.88% / 0.90% with every partition's own power at its pins; lane and top summed 1.71% VDD and 2.09% VSS (estimates: typical SRAM views) | w9, w7 top |
| Power, workload | | lane 50.8 mW, staging 136.0 mW, top with its partitions 341.0 mW on the r3 partitions (estimates: typical SRAM views) | w9, w7 top |
| SLVT share | at most 28% each level | lane 1.1%, staging 0.8%, top 0.5% | r9 (`scripts/slvt_share.py`), r7 top |
| Utilization (cells and SRAMs over the core) | lane 55%, staging 52% at floorplan | lane 60.2%, staging 56.4% routed | w9 |
| Outline | lane 18,100, staging 25,700, top 128,800 um2 | 18,084, 25,672, 128,715 um2 | w9, w7 top |
| Routing layers | M1 to M6 partitions, M1 to M7 top | 0 router violations in the partitions; 1 V4 cut-spacing marker at the top (r7), none after stage 10 of the top's r8 layout, which no sign-off has judged | w9, r7, r8 |
| DRC and LVS | clean | pass at every level (DRC on the sampled windows of each die, no marker of a rule beyond the stock blocks') | w9, w7 top |
| Normalize stage slack (ECO reserve) | at least 80 ps | +551 ps | p2, `scripts/loop_slack.tcl` |
| Scan chains shifted | every chain | every chain of every level on layout r7, the top's lane chains through its port chains (19 checks pass); not run on r9 | r7, `make scan-sim` |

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
the full RTL (frozen), the self-checking testbench, synthesis with register
names that follow the RTL, constraints by mode, the fixed outlines,
floorplan, power grid, placement, scan chains, clock trees, routing, the
routed-database ECO stage in two rounds, fill and GDS of every level, the
partitions' views for the top (one corner a session, without the flow's port
drivers and loads), and the project's own floorplan, scan shift, four-state,
flat timing, clock tree, SLVT, cell-count, utilization and loop-slack
checks. Coverage and mutants run in CI. The staging partition is signed
off: its whole run w10 ends in SIGNOFF PASS (29 checks passed, the rest not
applicable), after w9 had failed only the record of its figures. Since run w7 the rebuild closed staging's setup
(`dm_ready` now selects last in the collector), its slew (a second ECO round
on its own extracted wires) and its port-register skew (the SRAM clocks
measured and hung again at the tree), and the GDS now matches the database
where the router leaves 3 nm end segments. The interface and integration
notes cover the register map of both revisions and the chip's view of the
block. `make handoff` builds the views of every level.

Open, each in `signoff/pending` with its figure:

- the lane's RTL comparison, where every difference comes through two
  register bits that synthesis removed and a four-flop copy of
  `u_presenter.fetch_slot` under private names;
- the top, which has not been rebuilt on the r9 partitions: its setup on
  one estimator port (-6.4 ps at SS in w7; +3.8 ps in the flow on layout r8,
  whose ECO stage stopped), its V4 router marker (none after stage 10 of r8)
  and the partitions that are not signed off;
- flat timing, -0.3 ps of setup at SS on the same estimator port (r7);
- `make grid-drc-top`, which failed on the top's unplaced cells and now
  streams the grid without them (not run since).

The ECO revision (the regularization floor) has its specification, RTL and
model patches in `eco/`, its directed cases pass on the patched RTL against
the patched model (`make eco-bench`), and its layout stage
(`make eco-layout-lane`) and sign-off configuration
(`signoff/qrd_lane_eco.toml`) exist. On the r8 lane, unrouted, the stage
added 180 cells and moved none, and equivalence, placement, the frozen
table and the 300-cell goal passed. Its routed run, the ECO top, the
release and the pin order files are not done. The pin stage reads
`flow/pins/LEVEL.pins` once such a file is committed (`make pin-order`).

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
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and each mode's SDC of every level under `build/handoff/base` |
| `make pin-order` | writes the pin order files that the pin stage reads from each level's pin stage |
| `make report-routed` | routed cell counts, utilization and SLVT share |
| `make flat-timing`, `make clock-report` | flat timing of the routed top with the partitions' netlists and parasitics; insertion delay and skew of every level |
| `make scan-sim` | shifts a pattern through every chain of the routed levels, the top with its partitions |
| `make grid-drc-top` | the top's power grid with the partitions, streamed before placement without the top's own cells and run through the DRC of `signoff` (about 3.5 hours) |
| `make eco-bench`, `eco-lint` | the ECO revision's RTL and model patched onto copies, its regression with the directed cases, and its lint |
| `make eco-layout-lane`, `eco-synth-lane`, `eco-designs` | the ECO revision laid onto the base's routed lane, the patched RTL synthesized, and its design file for `signoff/qrd_lane_eco.toml` |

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
