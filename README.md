# Bitterroot-QRD

Bitterroot-QRD is the QR-decomposition MIMO detector of a massive-MIMO radio
SoC. For every subcarrier it triangularizes the 16 x 4 complex channel matrix
and the received vector by Givens rotations and back-substitutes to four
detected layers, correctly rounded in 16-bit fixed point. Four hardened lane
partitions do the arithmetic, a staging partition reorders the estimator's
stream into lane order and collects the results, and the top holds the lane
schedule and the register ring. It is implemented in the ASAP7 kit at 800 MHz
(SS, 0.63 V, 100 C), in two revisions: the base, and the ECO revision, which
adds a regularization floor to each lane's back-substitution reciprocals.

![qrd_top routed, run r14](doc/images/qrd_top.png)

The base revision is **signed off at every level** from one `make signoff`
in a fresh clone with an empty build folder (run r14 and its sign-off runs
w14, commit `6a6658f`): `qrd_lane`, `qrd_staging` and `qrd_top` end in
SIGNOFF PASS, and flat timing, the scan shift and four-state simulations,
the clock tree report and the routed-cell and SLVT checks pass. In the same
run the ECO lane ends in SIGNOFF PASS. The ECO top passes 28 checks but is
**not signed off**: signoff stops its `frozen` check because the top's
database is the base's unchanged, and the goal on cells added and moved
reads that check (two `tool:` rows in `signoff/pending`). The RTL is frozen
(see the specification, RTL freeze). The hand-off views are built for both
revisions, but their clock-to-output arcs disagree with timing of the
layout. Release 1.0 is commit `6a6658f`: the release runs pass at every
configuration but the ECO top (Closed and open).

## Targets

The figures come from the clean run r14 and its sign-off runs w14 (commit
`6a6658f`): `make signoff` in a fresh clone with an empty build folder,
which built both revisions to GDS, ran `signoff run` on each configuration
and ran the own checks. Figures marked as estimates rest on the
typical-only SRAM views.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, steady state | at most 90 cycles a record | 87.281 in both revisions | w14, bench `test=workload` |
| Throughput, whole run from reset | | 92.090 in both revisions | w14, bench `test=workload` |
| Rotation loop | 16 cycles | 16 in both revisions (the ECO adds no stage; the port traces are cycle-exact) | w14 bench |
| Port traces | cycle-exact against the model | every bench run passes at every level: 8 runs in the base, the same 8 against the ECO model's traces and 4 of the floor's directed cases in the ECO revision | w14 bench |
| Coverage | 90% lines and branches | pass at every level of both revisions | w14, also in CI |
| Mutants | 85% of 30, 70% of 20 | pass at every level of both revisions | w14 |
| Gate-level runs, seeds 1 to 3 and all-ones | cycle-exact | pass at every level of both revisions | w14 |
| RTL comparison and equivalence | every register | pass at every level, the ECO levels against the patched RTL | w14 |
| Setup / hold at SS, TT, FF, `func` and `shift` | met | lane +43.2 / +6.4 ps; staging +4.3 / +6.2 ps; top +29.6 / +9.7 ps; ECO lane +40.6 / +7.2 ps; ECO top +29.6 / +9.7 ps | w14 |
| Flat timing across the hierarchy | met | base: `func` setup +23.4 ps at SS, hold +6.2 ps at FF, `shift` hold +8.8 ps at FF; ECO: +27.0, +6.2 and +7.3 ps; met at every corner | r14, `make flat-timing`, `flat-timing-eco` |
| Clock-pin slew, port-register skew | 60 ps at TT; 62.5 ps | pass at every level (`clocks`), port skew 32.7 ps in the lane and 22.3 ps in staging at SS | w14 |
| Slew, capacitance, fanout | limits of the libraries, slew 320 ps | pass at every level | w14 |
| Static IR drop, VDD / VSS | 1.5% each level, 3% summed | lane 0.83 / 1.19%, staging 0.48 / 0.48%, top 0.88 / 0.90%; lane and top summed 1.71 / 2.09% (estimates) | w14 |
| Power, workload at TT | | lane 51.1 mW (ECO 51.2 mW), staging 135.9 mW, top 341.1 mW with its partitions (ECO 341.3 mW) (estimates) | w14 |
| SLVT share, routed | at most 28% each level | lane 1.0%, staging 0.4%, top 0.4% | r14, `make report-routed` |
| Outline | lane 18,100, staging 25,700, top 128,800 um2 | 18,084, 25,672, 128,715 | w14 |
| Routing layers | M1 to M6 partitions, M1 to M7 top | `routing` passes at every level | w14 |
| DRC and LVS | clean | pass at every level of both revisions; the top's grid before routing passes DRC too | w14, g1 |
| ECO cells | at most 300 added or moved a lane | 179 added, 0 moved | w14 `goals`, r14 `eco_floor.rpt` |
| ECO frozen layout | floorplan, macros, grid, tree and pins unchanged | `frozen` passes: 0 changes of ports, pins, pin order, outline, placement and clock tree in the lane; in the top, signoff does not run `frozen` on a database equal to its start (`tool:` row), and `make eco-top-frozen` finds the lane abstracts, the top's DEF and its database equal in both revisions | w14 |
| Normalize stage slack after the ECO | at least the 80 ps reserved | +478.7 ps at SS (+447.7 ps in the ECO stage's report) | r14, `scripts/loop_slack.tcl` by hand, `eco_floor.rpt` |
| Scan chains shifted | every chain | every chain of every level, the top's lane chains through its port chains (19 checks); ECO lane and top (16 checks) | r14, `make scan-sim`, `scan-sim-eco` |
| Hand-off views | built for both revisions, checked against the layout | built; pins and setup and hold arcs agree, clock-to-output arcs do not (Closed and open) | r14 `make handoff`, r13 `make check-views` |

The requirements estimate the design at about 132,000 cells. With
`ARRAY_WIDTH` at 2, the smallest width that meets 90 cycles a record, it
measures more, and the plan is corrected to the measured size rather than
padded or cut (specification, Size).

| Level | Estimate | Corrected plan, synthesized | Synthesized, w14 | Routed, r14 |
|---|---|---|---|---|
| `qrd_lane`, each | 26,000 | 64,944 | 65,512 | 74,697 |
| `qrd_lane`, four instances | 104,000 | 259,776 | 262,048 | 298,788 |
| `qrd_staging` | 19,000 | 11,662 | 11,636 | 21,190 |
| `qrd_top`, own logic | 9,000 | 831 | 831 | 2,812 |
| Total | 132,000 | 272,269 | 274,515 | 322,790 |

The routed counts are those of `make report-routed` in r14, with the 28
SRAMs counted apart.

## The two revisions

The ECO revision adds a 6-bit regularization floor field (bits 13:8 of each
lane's `CTRL`) and, in the normalize stage, substitutes the floor for the
sum of squares of a back-substitution diagonal whose exponent lies below it
(specification, ECO revision). The frozen RTL, model and scripts build the
base; `eco/` holds the patches of the RTL, the model and the testbench, which
`make` applies to copies. The ECO lane is a scripted stage on the base's
routed lane database: new scan flops on existing clock leaves, stitched into
the lane's chain next to their neighbours, incremental placement and
routing, and hold, slew and capacitance repair. The ECO top is the base
top's database with the ECO lanes in it, and staging is one database in both.

| Lane, run r14 / w14 | Base | ECO |
|---|---|---|
| Cells synthesized | 65,512 | 65,294 (the patched RTL) |
| Cells routed | 74,697 | the base's with 179 added, 0 moved, 0 removed |
| Cell area | 9,679.8 um2 | 9,701.7 um2 |
| Wire length | 311,440 um | 314,040 um |
| Setup / hold, worst | +43.2 / +6.4 ps | +40.6 / +7.2 ps |
| Normalize stage setup slack at SS, `scripts/loop_slack.tcl` | +532.9 ps | +478.7 ps (+447.7 ps in the ECO stage's report) |
| Worst rotation-loop stage | +42.3 ps (array) | +42.3 ps |
| Power, workload at TT (estimate) | 51.14 mW | 51.18 mW |
| Flat timing of the top, `func` setup at SS / hold at FF | +23.4 / +6.2 ps | +27.0 / +6.2 ps |

The run record `runs/r13-clean-signoff.rst` gives the ECO stage's report and
the comparison.

## Closed and open

Closed: the specification (`doc/`), the bit- and cycle-exact reference
model, the full RTL (frozen) and the ECO revision's patches, the
self-checking testbench with the floor's directed cases, synthesis with every
register named after the RTL, constraints by mode, the fixed outlines,
floorplan, power grid (its DRC before routing passes, run g1), placement,
scan chains, clock trees, routing, the routed-database ECO stage, fill and
GDS of every level, and the ECO stage on the routed lane. Every level of the
base and the ECO lane are signed off (w14). The own floorplan, scan shift, four-state,
flat timing, clock tree, SLVT, cell-count and utilization checks pass in
r14; the loop-slack script, run by hand on r14's lanes afterwards, reads
positive slack at every stage of the loop (worst +42.3 ps). The pin order files (`flow/pins/`), the ring register map of both
revisions (`doc/interface.rst`) and the integration notes
(`doc/integration.rst`) are written. `make handoff` builds GDS, LEF,
Liberty at three corners, netlist, SPEF and the SDC of each mode for every
level of both revisions.

Open:

- `qrd_top_eco:frozen` and `qrd_top_eco:goals` in `signoff/pending`, both
  `tool:`: signoff ends the ECO top's `frozen` check with "frozen.start is
  the final layout itself", because the ECO top's database equals the base
  top's (the ECO lanes keep the base lane's abstract), and the goal
  `eco_cells` reads that check's figures. Every other check of the ECO top
  passes (w14). `make eco-top-frozen` stands in: it compares the ECO lane's
  abstract, the top's DEF and its database with the base's, and
  `make eco-top-frozen-bad` shows it failing on an abstract with one pin
  moved.
- `views` in `signoff/pending`: `make check-views` finds the LEF pins and
  the setup and hold arcs of every level's views in agreement with the routed
  layout, but not the clock-to-output arcs. OpenSTA's `write_timing_model`
  gives each output one table, from max arrivals, so the earliest change of
  an output is up to 453 ps (the top's ring outputs) before the view's time,
  and the top's output max arcs read up to 15.1 ps early at a 46 fF load.
  The integration notes say how to allow for it. The ECO lane's views
  compare as the base lane's; the ECO top's were not compared.
- Release 1.0 is commit `6a6658f`, the commit of run r14, with the ECO top
  not signed off. `signoff run --release` on the layouts of r14 ends in
  SIGNOFF PASS at `qrd_lane`, `qrd_staging`, `qrd_top` and the ECO lane. It
  was not run on the ECO top, whose `frozen` and `goals` rows keep it open.
- Three of the floor's seven directed cases (`eco_zero_column`,
  `eco_floor_zero`, `eco_resets`) run only on the patched RTL
  (`make eco-bench`), because sign-off takes at most twelve bench runs.
- CI aims at 20 minutes; its last dry run (commit `1db756b`, on a clean clone with an empty HOME, at low priority beside two sign-off runs) passed 16 of 16 in 27 minutes.

## Using it

The tools come with the machine: `signoff` (the project's sign-off command,
which the project needs and never wraps), Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make test` | the test command: quotient and four-state checks, function sign-off of every level with coverage and mutants, lane to placement, floorplan and scan check, early sign-off of every level, SLVT share |
| `make signoff` | both revisions from the committed files to GDS, `signoff run` on every configuration, the own checks and the hand-off views, with a log in `build/signoff.log`; the partitions are built side by side at `PART_THREADS` threads each (7 by default), the top at `PNR_THREADS` (8), and `SIGNOFF_RECORD=1` records the figures of a run after a change (`signoff run --record`); about four hours, so `make signoff-background` starts it with `nohup` |
| `make bench` | the testbench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth` | synthesis of every level |
| `make place-lane`, `cts-lane`, `groute-lane`, `route-lane`, `eco-lane`, `final-lane` | the lane to each stage, `final-lane` ending in GDS (likewise `-staging` and `-top`) |
| `make abstract-lane`, `abstract-staging` | a routed partition's LEF and its Liberty view at each corner |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and each mode's SDC of every level under `build/handoff/base`, and of the ECO lane and top under `build/handoff/eco` |
| `make check-views`, `check-views-eco`, `check-views-bad` | each level's LEF against its routed pins and the pin order file, and its Liberty views at each corner against timing of the routed layout (the top flat, with its partitions' netlists and parasitics); the bad cases show the check failing |
| `make pin-order` | writes the pin order files that the pin stage reads from each level's pin stage |
| `make report-routed` | routed cell counts, utilization and SLVT share |
| `make flat-timing`, `make clock-report` | flat timing of the routed top with the partitions' netlists and parasitics; insertion delay and skew of every level |
| `make scan-sim` | shifts a pattern through every chain of the routed levels, the top with its partitions |
| `make grid-drc-top` | the top's power grid with the partitions, streamed before placement without the top's own cells and run through the DRC of `signoff` (about 75 minutes at `-j 4`) |
| `make eco-bench`, `eco-lint` | the ECO revision's RTL and model patched onto copies, its regression with the directed cases, and its lint |
| `make eco-layout-lane`, `eco-synth-lane`, `eco-designs` | the ECO revision laid onto the base's routed lane, the patched RTL synthesized, and the design files of the ECO lane and top with the patched testbench and the ECO model's traces |
| `make eco-abstract-lane`, `eco-top`, `eco-images` | the ECO lane's views, the ECO top's GDS (the base top's DEF with the ECO lane's layout), and the ECO lane's picture |
| `make fourstate-eco`, `scan-sim-eco`, `flat-timing-eco` | the own checks on the ECO revision |
| `make eco-top-frozen`, `eco-top-frozen-bad` | the ECO top's lane abstract, DEF and database against the base's, standing in for `frozen`, and its failing case |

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
| `eco/` | the ECO revision's patches of the RTL, the model and the testbench |
| `flow/` | synthesis, constraints, pin orders, place and route, own checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records and the sign-off figures |
