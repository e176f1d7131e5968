# Bitterroot-QRD

Bitterroot-QRD is the QR-decomposition MIMO detector of a massive-MIMO radio
SoC. For every subcarrier it triangularizes the 16 x 4 complex channel matrix
and the received vector by Givens rotations and back-substitutes to four
detected layers, correctly rounded in 16-bit fixed point. Four hardened lane
partitions do the arithmetic, a staging partition reorders the estimator's
stream into lane order and collects the results, and the top holds the lane
schedule and the register ring. It is implemented in the ASAP7 kit at 800 MHz
(SS, 0.63 V, 100 C).

![qrd_top routed, run r12](doc/images/qrd_top.png)

Both partitions are **signed off**: the whole runs w12 of `qrd_lane` and
`qrd_staging` end in SIGNOFF PASS (28 checks passed each). The top's whole run w12 ends in SIGNOFF PASS too (29 checks passed, `levels` among them), so the base revision is signed off at every level. The
RTL is frozen (see the specification, RTL freeze), with one change since: the
collector's pop is restructured so that `dm_ready` selects last, proved equal
to the previous collector. Every level was built by `make` into an empty
build folder (layout r12: the partitions at commit `645d951`, then
`make signoff` at commit `ae614d5`, which built the top and ran the sign-off
runs w12; record `runs/r12-closing-rebuild.rst`). Flat timing across the
hierarchy, the scan shift and four-state simulations pass on r12. The ECO
revision is not signed off: its lane layout was killed for memory beside the
top's sign-off. The pictures of the three levels are those of layout r12.

## Targets

The figures come from layout r12 and its sign-off runs w12 (commit
`ae614d5`), with `make flat-timing`, `make scan-sim` and
`tests/fourstate/run.sh` of the same `make signoff`. Figures marked as
estimates rest on the typical-only SRAM views.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, steady state | at most 90 cycles a record | 87.281 | w12, bench `test=workload` |
| Throughput, whole run from reset | | 92.090 | w12, bench `test=workload` |
| Port traces | cycle-exact against the model | 12 of 12 bench items pass at every level | w12 bench |
| Coverage | 90% lines and branches | pass at every level | w12, also in CI |
| Mutants | 85% of 30, 70% of 20 | pass at every level | w12 |
| Gate-level runs, seeds 1 to 3 and all-ones | cycle-exact | pass at every level (16 of 16 items at the top) | w12 |
| RTL comparison | every register | pass at every level, the lane with 9,201 registers paired | w12 |
| Setup / hold at SS, TT, FF, func and shift | met | lane +43.2 / +6.4 ps; staging +4.3 / +6.2 ps; top passes (36 of 36 items) | w12 |
| Flat timing across the hierarchy | met | func: setup +23.4 ps at SS, hold +6.2 ps at FF; shift: hold +8.8 ps at FF; met at every corner | r12, `make flat-timing` |
| Clock-pin slew, port-register skew | 60 ps at TT; 62.5 ps | pass at every level (`clocks`) | w12 |
| Slew, capacitance, fanout | limits of the libraries, slew 320 ps | pass at every level | w12 |
| Static IR drop | 1.5% each level, 3% summed | pass at every level (estimates: typical SRAM views) | w12 |
| Power, workload | | lane 51.1 mW, staging 135.9 mW (estimates: typical SRAM views) | w12 |
| SLVT share | at most 28% each level | 0% after synthesis at every level; routed share not measured on r12 | CI, `scripts/slvt_share.py` |
| Outline | lane 18,100, staging 25,700, top 128,800 um2 | 18,084, 25,672; the top's `size` passes | w12 |
| Routing layers | M1 to M6 partitions, M1 to M7 top | `routing` passes at every level | w12 |
| DRC and LVS | clean | lane and staging pass both; top passes both | w12 |
| Normalize stage slack (ECO reserve) | at least 80 ps | +551 ps | p2, `scripts/loop_slack.tcl` |
| Scan chains shifted | every chain | every chain of every level, the top's lane chains through its port chains (19 checks pass) | r12, `make scan-sim` |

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
in CI. Both partitions are signed off on layout r12 (runs w12). The interface and
integration notes cover the register map of both revisions and the chip's
view of the block.

Open:

- the hand-off views (`make handoff`), stopped unfinished to land this record;
- `make grid-drc-top`, which failed on the top's unplaced cells and now
  streams the grid without them (not run since; in `signoff/pending`);
- the ECO revision (below).

The ECO revision (the regularization floor) has its specification, RTL and
model patches in `eco/`, its directed cases pass on the patched RTL against
the patched model (`make eco-bench`), and its layout stage
(`make eco-layout-lane`) and sign-off configurations
(`signoff/qrd_lane_eco.toml`, `signoff/qrd_top_eco.toml`, the top being the
base top's database with the ECO lanes) exist, with `make eco-top`,
`make handoff` for both revisions, and the own checks on the ECO revision
(`make fourstate-eco`, which passes, `scan-sim-eco`, `flat-timing-eco`). In
r10 and again in r12 the ECO layout was killed by the kernel for memory
(12.2 GB in its detailed route, beside the top's sign-off), so no routed ECO
lane, ECO top, hand-off views of the ECO revision or release exist. It needs
a run of its own, after the base's sign-off rather than beside it. The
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
