# Bitterroot-QRD

Bitterroot-QRD is the QR-decomposition MIMO detector of a massive-MIMO radio
SoC. For every subcarrier it triangularizes the 16 x 4 complex channel matrix
and the received vector by Givens rotations and back-substitutes to four
detected layers, correctly rounded in 16-bit fixed point. Four hardened lane
partitions do the arithmetic, a staging partition reorders the estimator's
stream into lane order and collects the results, and the top holds the lane
schedule and the register ring. It is implemented in the ASAP7 kit at 800 MHz
(SS, 0.63 V, 100 C).

![qrd_top routed, run r10](doc/images/qrd_top.png)

The design is **not signed off**. The RTL is frozen (see the specification,
RTL freeze), with one change since: the collector's pop is restructured so
that `dm_ready` selects last, proved equal to the previous collector. Every
level was rebuilt from an empty build folder by `make signoff` at commit
`fc66853` (layout r10, sign-off runs w11, record
`runs/r10-clean-rebuild.rst`). The top passes every check of w11 that had
ended when this was written, and flat timing across the hierarchy passes;
the lane fails only one GDS wire in LVS and DRC, which the GDS step's DEF
filter dropped (fixed since, not judged again); staging misses setup by
17.9 ps on its estimator inputs, whose budget has been changed since and not
yet rebuilt through. Each miss stands in `signoff/pending` with its figure.
The pictures of the three levels are those of layout r10.

## Targets

The figures come from layout r10, built by `make signoff` from commit
`fc66853`, and its sign-off runs w11 (lane and staging whole; the top's
figures from the checks of w11 that had ended, and from `make flat-timing`,
`make scan-sim` and `tests/fourstate/run.sh` of the same run). Figures marked
as estimates rest on the typical-only SRAM views.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, steady state | at most 90 cycles a record | 87.281 | w11, bench `test=workload` |
| Throughput, whole run from reset | | 92.090 | w11, bench `test=workload` |
| Port traces | cycle-exact against the model | 12 of 12 bench items pass at every level | w11 bench |
| Coverage | 90% lines and branches | lines / branches: lane 100% / 100%, staging 99.0% / 99.4%; the top passes | w11, also in CI |
| Mutants | 85% of 30, 70% of 20 | all / control: lane 90% / 90%, staging 86.7% / 90%; the top passes | w11 |
| Gate-level runs, seeds 1 to 3 and all-ones | cycle-exact | pass at every level (16 of 16 items) | w11 |
| RTL comparison | every register | pass at every level, the lane with 9,201 registers paired | w11 |
| Setup / hold at SS, TT, FF, func and shift | met | lane +43.2 / +6.4 ps; staging **-17.9** / +0.7 ps (estimator inputs); top passes (36 of 36 items) | w11 |
| Flat timing across the hierarchy | met | func: setup +5.9 ps at SS, hold +6.4 ps at FF; shift: hold +8.8 ps at FF; met at every corner | r10, `make flat-timing` |
| Clock-pin slew at TT | at most 60 ps | lane 20.7 ps, staging 51.8 ps; the top passes | w11 |
| Port-register skew | 5% of the period (62.5 ps) | lane 32.7 ps, staging 28.3 ps at SS; the top passes | w11 |
| Slew, capacitance, fanout | limits of the libraries, slew 320 ps | pass at every level | w11 |
| Static IR drop | 1.5% each level, 3% summed | lane 1.19%, staging 0.48% (worst rail); the top passes (estimates: typical SRAM views) | w11 |
| Power, workload | | lane 51.1 mW, staging 136.0 mW (estimates: typical SRAM views) | w11 |
| SLVT share | at most 28% each level | 0% after synthesis at every level; routed share not measured on r10 | CI, `scripts/slvt_share.py` |
| Utilization (cells and SRAMs over the core) | lane 55%, staging 52% at floorplan | lane 60.9%, staging 55.9% routed | w11 |
| Outline | lane 18,100, staging 25,700, top 128,800 um2 | 18,084, 25,672, unchanged at the top | w11 |
| Routing layers | M1 to M6 partitions, M1 to M7 top | no router violation at any level; the top's V4 marker of r7 is gone | w11 |
| DRC and LVS | clean | staging and top LVS pass; the lane fails one M2 wire in LVS and DRC (GDS filter, fixed since, not judged again); top DRC had not ended | w11 |
| Normalize stage slack (ECO reserve) | at least 80 ps | +551 ps | p2, `scripts/loop_slack.tcl` |
| Scan chains shifted | every chain | every chain of every level, the top's lane chains through its port chains | r10, `make scan-sim` |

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
the full RTL (frozen), the self-checking testbench, synthesis with every
register named after the RTL (the lane's RTL comparison now passes),
constraints by mode, the fixed outlines, floorplan, power grid, placement,
scan chains, clock trees, routing, the routed-database ECO stage in two
rounds, fill and GDS of every level, the partitions' views for the top (one
corner a session, without the flow's port drivers and loads), and the
project's own floorplan, scan shift, four-state, flat timing, clock tree,
SLVT, cell-count, utilization and loop-slack checks. Coverage and mutants run
in CI. On layout r10 the top's setup on the estimator ports, its routing and
flat timing are met, and the top's V4 marker is gone. The interface and
integration notes cover the register map of both revisions and the chip's
view of the block.

Open, each in `signoff/pending` with its figure:

- staging's setup on its estimator inputs (-17.9 ps in w11). The inputs'
  budget now counts 40 ps of the top's repeater chain as their minimum delay
  (`3572d59`, derived in the constraints document); its staging rebuild
  stopped in the second ECO round with RSZ-0074 and has not been judged;
- the lane's one GDS wire in LVS and DRC, which the corrected DEF filter
  (`fddff5e`) keeps; the lane was not streamed and signed off again;
- the top's `levels` item, until both partitions pass, and the end of its
  w11 run (DRC, goals, record), which had not ended when its build folder
  was lost with the machine it ran on;
- `make grid-drc-top`, which failed on the top's unplaced cells and now
  streams the grid without them (not run since).

The ECO revision (the regularization floor) has its specification, RTL and
model patches in `eco/`, its directed cases pass on the patched RTL against
the patched model (`make eco-bench`), and its layout stage
(`make eco-layout-lane`) and sign-off configurations
(`signoff/qrd_lane_eco.toml`, `signoff/qrd_top_eco.toml`, the top being the
base top's database with the ECO lanes) exist, with `make eco-top`,
`make handoff` for both revisions, and the own checks on the ECO revision
(`make fourstate-eco`, which passes, `scan-sim-eco`, `flat-timing-eco`). In
r10 the ECO layout was killed by the kernel for memory and was not run
again, so no routed ECO lane, ECO top, hand-off views or release exist. The
pin stage reads the committed pin order files `flow/pins/LEVEL.pins`.

## Using it

The tools come with the machine: `signoff` (the project's sign-off command,
which the project needs and never wraps), Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make test` | the test command: quotient and four-state checks, function sign-off of every level with coverage and mutants, lane to placement, floorplan and scan check, early sign-off of every level, SLVT share |
| `make signoff` | every level from the committed files to GDS, then `signoff run` on each level and the own checks, with a log in `build/signoff.log`; the partitions are built side by side at `PART_THREADS` threads each (7 by default) and `SIGNOFF_RECORD=1` records the figures of a run after a change (`signoff run --record`); several hours, so `make signoff-background` starts it with `nohup` |
| `make bench` | the testbench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth` | synthesis of every level |
| `make place-lane`, `cts-lane`, `groute-lane`, `route-lane`, `eco-lane`, `final-lane` | the lane to each stage, `final-lane` ending in GDS (likewise `-staging` and `-top`) |
| `make abstract-lane`, `abstract-staging` | a routed partition's LEF and its Liberty view at each corner |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and each mode's SDC of every level under `build/handoff/base`, and of the ECO lane and top under `build/handoff/eco` |
| `make pin-order` | writes the pin order files that the pin stage reads from each level's pin stage |
| `make report-routed` | routed cell counts, utilization and SLVT share |
| `make flat-timing`, `make clock-report` | flat timing of the routed top with the partitions' netlists and parasitics; insertion delay and skew of every level |
| `make scan-sim` | shifts a pattern through every chain of the routed levels, the top with its partitions |
| `make grid-drc-top` | the top's power grid with the partitions, streamed before placement without the top's own cells and run through the DRC of `signoff` (about 3.5 hours) |
| `make eco-bench`, `eco-lint` | the ECO revision's RTL and model patched onto copies, its regression with the directed cases, and its lint |
| `make eco-layout-lane`, `eco-synth-lane`, `eco-designs` | the ECO revision laid onto the base's routed lane, the patched RTL synthesized, and the design files of the ECO lane and top |
| `make eco-abstract-lane`, `eco-top` | the ECO lane's views, and the ECO top's GDS (the base top's DEF with the ECO lane's layout) |
| `make fourstate-eco`, `scan-sim-eco`, `flat-timing-eco` | the own checks on the ECO revision |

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
