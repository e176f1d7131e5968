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

![qrd_top routed, run r31](doc/images/qrd_top.png)

Release 1.0.1 is **signed off at every level** from one `make signoff`
in a fresh clone with an empty build folder (run r16 and its sign-off runs
w16, commit `8092879`): `qrd_lane`, `qrd_staging` and `qrd_top` in the
base, and the lane and the top in the ECO revision, end in SIGNOFF PASS, and
every own check passes on both revisions: flat timing, the scan shift and
four-state simulations, the clock tree report, the routed-cell, SLVT,
utilization and channel checks, the rotation loop's stage slack, the worst
path report, and the hand-off views against the routed layouts. The RTL is
frozen (see the specification, RTL freeze).

Main's head is laid out by run r32 (commit `fa79f22`, see ECO route and
channel budgets): `qrd_lane`, `qrd_staging`, `qrd_top` and the ECO lane
end in SIGNOFF PASS, and so does the ECO top: every level of both revisions
of main's head is signed off.

Release 1.0.1 is commit `8092879`, run r16 (`runs/r16-release.rst`). It
changes no RTL and no routed database of release 1.0 (commit `ccaf67d`, run
r15, `runs/r15-release.rst`). Against 1.0, the top's hand-off views are timed
flat with its partitions' netlists and SPEFs, and agree with the layout at
every corner (1.0's were up to 6.2 ps early on 36 ring outputs at SS); the
ECO configurations' bench runs all seven of the floor's directed cases
(four in 1.0); the loop's stage slack is checked on the routed lanes inside
`make signoff`; and the records add the worst paths, utilization and channel
widths and the clock insertion delays. `make release` then ran whole on
r16's build (release runs v3): `signoff run --release` ended in SIGNOFF
PASS at all five configurations, with every `record` item equal to w16's.

## Work towards release 1.1

Release 1.1 recovers the lane's power under sustained traffic, to at least
10% below release 1.0.1 in the steady-state window of the workload, without
giving up margin: among its targets, routed cells not above 74,697 and
leakage not above 1.0.1's. **It is not released yet, and is on hold**: the
signed-off release is still 1.0.1 (`8092879`), and the target table below
is 1.0.1's.
Run record `runs/p1-power-recovery.rst` gives the figures and the before
and after tables.

- Power is judged between the 256th and the 1,024th result of
  `test=workload` (70,325.625 to 154,115.625 ns) in every configuration.
  Release 1.0.1 built again (run m1) draws 55.79 mW in the lane there
  (51.14 mW over the whole run, w16). The target is 50.21 mW.
- The lane's context waits in a store of ten entries behind clock gates
  instead of ten shift stages, and the generator's operands load only in
  the slots that use it (specification, Context store and Generator
  operands). The lane's scan chains take each clock gate's flops together,
  and the tree stage hangs the store's gates level with `ctx[1]`.
- Run r18, `make signoff` of `f114097` in a fresh clone (sign-off runs
  w18): the lane signs off (SIGNOFF PASS) at **44.85 mW, 19.6% below
  m1**, with 71,509 routed cells, setup +41.0 ps and hold +6.1 ps, IR drop
  0.83 / 1.19% and utilization 55.4% at floorplan. Staging signs off
  unchanged. The base top signs off (SIGNOFF PASS, setup +29.0 ps, hold
  +10.1 ps) at 316.35 mW with its partitions, against m1's 360.11 mW
  (summed from m1's level runs); power figures are estimates on the
  typical-only SRAM views.
- Run r20, `make signoff` of `d2275a3` in a fresh clone with the leakage
  stage (`flow/pnr/vt_recover.tcl`, 7,940 cells to RVT): the lane signs off
  at 44.81 mW with leakage 0.4667 mW, under 1.0.1's 0.4679 mW, setup +41.0 ps
  and hold +6.1 ps; staging and the ECO lane (44.84 mW) sign off too, and
  every own check that ran passed. The run was stopped before the two tops'
  sign-off runs, to free the machine for r28, so it is not a whole
  `make signoff`, and no `make release` ran (`runs/r28-eco-route-channels.rst`).
  r18's ECO lane sign-off run, which the kernel had stopped for memory, is
  thereby replaced.
- Sign-off times the registers behind clock gates in `shift` (constraints
  document), so no own shift check is added.

## ECO route and channel budgets

Main's head is laid out and signed off by run r32 (run record
`runs/r32-eco-route.rst`): `make signoff` with `SIGNOFF_RECORD=1` in a
clone at `0ca48c2` on a copy of r31's build, so that only the stages whose
inputs changed ran again, and its ECO half run again by hand at `fa79f22`
after the first ECO lane failed sign-off. The base lane, staging and the
base top were laid out again and came out byte for byte as in r31, so their
figures are r31's (`runs/r31-channel-budgets.rst`).

- The ECO stage routes only the nets whose pins the change alters, and the
  base nets that a new cell would short, among the base lane's wires, which
  stay as they are (floorplan document, Clock tree and routing): a scratch
  session from a DEF of the stage's database holds every other net's shapes
  as routing obstructions, routes those nets, and the stage rebuilds their
  wires. In r32 it routed 423 nets: 296 touched, 113 that new cells short
  and 14 named by violations of the first two of three scratch routes.
  Sign-off counts 417 nets rerouted, under the ECO configuration's bound of
  450 (29,661 in r30, when the stage routed every net again). Nine of them
  are clock tree nets whose wires lay over or beside new cells (integration
  notes, Clocks): the ECO lane's mean `clk` insertion is within 0.8 ps of
  the base's at SS, TT and FF, and its `ring_clk` within 0.3 ps.
- r32's sign-off runs: `qrd_lane` SIGNOFF PASS (44.848 mW, setup +39.0 ps,
  hold +6.9 ps), `qrd_staging` SIGNOFF PASS (136.22 mW, +3.1 / +10.0 ps),
  `qrd_top` SIGNOFF PASS (316.36 mW with its partitions, +41.6 / +10.1 ps),
  `qrd_lane_eco` SIGNOFF PASS (44.883 mW, +37.9 / +6.7 ps, 179 cells added,
  0 moved, 417 nets rerouted), `qrd_top_eco` SIGNOFF PASS (316.50 mW with
  its partitions, +41.6 / +10.1 ps, `frozen` 0 changes). Power figures are
  estimates on the typical-only SRAM views. Flat timing passes in both
  revisions at every mode and corner (base `func` setup +19.8 ps at SS, hold
  +7.8 ps at FF; ECO +22.2 and +8.0 ps), as do the other own checks of both
  revisions (run record).
- The channel budgets between the lanes and staging hold the clock offset
  that the top gives staging. The top's clock stage aims staging's
  registers 50 ps after the lanes' on estimated wires, but on the routed top
  the lanes' own mean arrivals spread by up to 57 ps, and flat timing
  measures staging 4.9 ps before to 51.6 ps after the lanes at SS and
  31.6 ps before to 19.7 ps after at FF (r32's base; r31 the same). The
  budgets hold -35 to +60 ps with 10 ps to spare on each check (constraints
  document, Channels between lanes and staging): the lanes hold their
  channel outputs 60 ps and take 390 ps at their channel inputs; staging
  takes input data 10 ps before its clock, holds its outputs 45 ps and keeps
  305 ps to them. Both partitions sign off against them, and flat timing
  fails when an offset leaves that range (`FLAT_STAGING_OFFSET`, with
  `flat-bad-offset`). Lane channel outputs hold +9.4 ps (ECO +9.3 ps) and
  staging's channel inputs +12.6 ps at FF (`make channel-slack`, flow SPEF);
  in flat timing the channel paths keep at least +226.6 ps of setup at SS
  and +34.6 ps of hold at FF in both revisions.
- The ECO configuration's `[frozen]` exception names the six new read-back
  flops instead of all 32.
- Stage 12 of the partitions' flow (`eco_round2.tcl`) lets its incremental
  global route allow congestion: with the new budgets staging's round two added 9
  hold buffers and the global router, which counts the routed block's own
  wires, stopped on GRT-0116; the detailed router then routed the 18 touched
  nets clean (r31).
- `flow/pnr/eco_route.tcl`, the earlier route of the touched nets among the
  base's wires in the stage's own session, stays in the tree outside the
  flow; the stage sourced it at `b2d1a6f` (run r28: 127 violations in three
  attempts).

## Targets

These are release 1.0.1's figures. They come from the clean run r16 and its sign-off runs w16 (commit
`8092879`): `make signoff` in a fresh clone with an empty build folder,
which built both revisions to GDS, ran `signoff run` on each configuration
and ran the own checks. Figures marked as estimates rest on the
typical-only SRAM views.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, steady state | at most 90 cycles a record | 87.281 in both revisions | w16, bench `test=workload` |
| Throughput, whole run from reset | | 92.090 in both revisions | w16, bench `test=workload` |
| Rotation loop | 16 cycles | 16 in both revisions (the ECO adds no stage; the port traces are cycle-exact) | w16 bench |
| Port traces | cycle-exact against the model | every bench run passes at every level: 8 runs in the base; in the ECO revision the same 8 against the ECO model's traces and 4 runs holding all 7 of the floor's directed cases | w16 bench |
| Coverage | 90% lines and branches | pass at every level of both revisions | w16, also in CI |
| Mutants | 85% of 30, 70% of 20 | pass at every level of both revisions | w16 |
| Gate-level runs, seeds 1 to 3 and all-ones | cycle-exact | pass at every level of both revisions | w16 |
| RTL comparison and equivalence | every register | pass at every level, the ECO levels against the patched RTL | w16 |
| Setup / hold at SS, TT, FF, `func` and `shift` | met | lane +43.2 / +6.4 ps; staging +4.3 / +6.2 ps; top +25.4 / +9.6 ps; ECO lane +40.6 / +7.2 ps; ECO top +25.4 / +9.6 ps | w16 |
| Flat timing across the hierarchy | met | base: `func` setup +26.1 ps at SS, hold +6.2 ps at FF, `shift` hold +8.8 ps at FF; ECO: +25.7, +6.2 and +7.3 ps; met at every corner | r16, `make flat-timing`, `flat-timing-eco` |
| Clock-pin slew, port-register skew | 60 ps at TT; 62.5 ps | pass at every level (`clocks`), port skew 32.7 ps in the lane and 22.3 ps in staging at SS | w16 |
| Slew, capacitance, fanout | limits of the libraries, slew 320 ps | pass at every level | w16 |
| Static IR drop, VDD / VSS | 1.5% each level, 3% summed | lane 0.83 / 1.19%, staging 0.48 / 0.48%, top 0.88 / 0.90%; lane and top summed 1.71 / 2.09% (estimates) | w16 |
| Power, workload at TT | | lane 51.1 mW (ECO 51.2 mW), staging 135.9 mW, top 341.1 mW with its partitions (ECO 341.3 mW) (estimates) | w16 |
| SLVT share, routed | at most 28% each level | lane 1.0%, staging 0.4%, top 0.4% | r16, `make report-routed` |
| Outline | lane 18,100, staging 25,700, top 128,800 um2 | 18,084, 25,672, 128,715 | w16 |
| Utilization, cells (taps and ties included, fill not) and SRAMs over the core | lane 55%, staging 52% | 55.4% and 51.9% at floorplan, 60.9% and 55.9% routed (cells over the core less the SRAMs: 53.0% and 12.6%, 58.8% and 19.8%) | r16, `make report-floor` |
| Channels between partitions | at most 12 um | 6 channels: lane to lane 12.000 um in both columns, lanes 0 and 1 to staging 11.976 um, lanes 2 and 3 to staging 12.000 um | r16, `make report-floor` |
| Routing layers | M1 to M6 partitions, M1 to M7 top | `routing` passes at every level | w16 |
| DRC and LVS | clean | pass at every level of both revisions; the top's grid before routing passes DRC too | w16, g1 |
| ECO cells | at most 300 added or moved a lane | 179 added, 0 moved in the lane; 0 in the top | w16 `goals`, r16 `eco_floor.rpt` |
| ECO frozen layout | floorplan, macros, grid, tree and pins unchanged | `frozen` passes in the lane and in the top: 0 changes of ports, pins, pin order, outline, placement and clock tree; `make eco-top-frozen` finds the lane abstracts, the top's DEF and its database equal in both revisions | w16 |
| Normalize stage slack after the ECO | at least the 80 ps reserved | +447.7 ps at SS on the routed ECO lane (+509.6 ps in the base); every loop stage positive, worst the array, +43.2 ps base and +40.6 ps ECO | r16, `make loop-slack`, `loop-slack-eco` |
| Scan chains shifted | every chain | every chain of every level, the top's lane chains through its port chains (19 checks); ECO lane and top (16 checks) | r16, `make scan-sim`, `scan-sim-eco` |
| Hand-off views | built for both revisions, checked against the layout | built, with a min view at each corner; pins, setup, hold and clock-to-output arcs agree within 5 ps at every level and corner of both revisions (within 0.01 ps; the top's views and its check time the same flat netlists and parasitics) | r16 `make handoff`, `make check-views`, `check-views-eco` |

The requirements estimate the design at about 132,000 cells. With
`ARRAY_WIDTH` at 2, the smallest width that meets 90 cycles a record, it
measures more, and the plan is corrected to the measured size rather than
padded or cut (specification, Size).

| Level | Estimate | Corrected plan, synthesized | Synthesized, w16 | Routed, r16 |
|---|---|---|---|---|
| `qrd_lane`, each | 26,000 | 64,944 | 65,512 | 74,697 |
| `qrd_lane`, four instances | 104,000 | 259,776 | 262,048 | 298,788 |
| `qrd_staging` | 19,000 | 11,662 | 11,636 | 21,190 |
| `qrd_top`, own logic | 9,000 | 831 | 831 | 2,810 |
| Total | 132,000 | 272,269 | 274,515 | 322,788 |

The routed counts are those of `make report-routed` in r16, with the 28
SRAMs counted apart.

## The two revisions

The ECO revision adds a 6-bit regularization floor field (bits 13:8 of each
lane's `CTRL`) and, in the normalize stage, substitutes the floor for the
sum of squares of a back-substitution diagonal whose exponent lies below it
(specification, ECO revision). The frozen RTL, model and scripts build the
base; `eco/` holds the patches of the RTL, the model and the testbench, which
`make` applies to copies. The ECO lane is a scripted stage on the base's
routed lane database: new scan flops on existing clock leaves, stitched into
the lane's chain next to their neighbours, incremental placement, and hold
buffers on the new cells' pins; it then routes only the touched nets, and
the base nets that a new cell would short, among the base's other wires
(floorplan document, Clock tree and routing). The ECO top is the base
top's database with the ECO lanes in it, and staging is one database in both.

| Run r16 / w16 | Base | ECO |
|---|---|---|
| Cells synthesized | 65,512 | 65,294 (the patched RTL) |
| Cells routed | 74,697 | the base's with 179 added, 0 moved, 0 removed |
| Cell area | 9,679.8 um2 | 9,701.7 um2 |
| Wire length | 311,440 um | 314,040 um |
| Setup / hold, worst | +43.2 / +6.4 ps | +40.6 / +7.2 ps |
| Normalize stage setup slack at SS, `make loop-slack` | +509.6 ps | +447.7 ps (+447.7 ps in the ECO stage's report) |
| Worst rotation-loop stage | +43.2 ps (array) | +40.6 ps (array) |
| Power, workload at TT (estimate) | 51.14 mW | 51.18 mW |
| Flat timing of the top, `func` setup at SS / hold at FF | +26.1 / +6.2 ps | +25.7 / +6.2 ps |
| Top: cells added and moved, `frozen` | | 0 and 0, 0 changes |
| Top: setup / hold, worst (partitions by their views) | +25.4 / +9.6 ps | +25.4 / +9.6 ps |
| Top: power with its partitions, workload at TT (estimate) | 341.14 mW | 341.33 mW |

The run records `runs/r13-clean-signoff.rst` (the ECO stage's report) and
`runs/r16-release.rst` give the comparison.

## Closed and open

Closed: the specification (`doc/`), the bit- and cycle-exact reference
model, the full RTL (frozen) and the ECO revision's patches, the
self-checking testbench with the floor's directed cases, synthesis with every
register named after the RTL, constraints by mode, the fixed outlines,
floorplan, power grid (its DRC before routing passes, run g1), placement,
scan chains, clock trees, routing, the routed-database ECO stage, fill and
GDS of every level, and the ECO stage on the routed lane. Every level of
both revisions is signed off (w16). The own floorplan, scan shift,
four-state, flat timing, clock tree, SLVT, cell-count, utilization, channel,
loop-slack, worst-path and hand-off view checks pass in r16. The ECO
configurations' bench holds all seven of the floor's directed cases in four
runs: `eco_midwrite` alone, and `eco_zero_column`, `eco_floor_zero` and
`eco_resets` each joined after another directed case in one run
(`eco_rank_zero_column`, `eco_floor_max_zero`, `eco_boundary_resets`), which
bench, gate simulation and mutants of w16 passed. The pin order files
(`flow/pins/`), the ring register map of both revisions
(`doc/interface.rst`) and the integration notes (`doc/integration.rst`) are
written. `make handoff` builds GDS, LEF, Liberty at three corners with a min
view at each, netlist, SPEF and the SDC of each mode for every level of both
revisions. `make release` ran whole on r16's build (release runs v3, partitions
side by side, then both tops): SIGNOFF PASS at all five configurations.
`make clock-report` runs at SS, TT and FF (`eb1fb76`); on r16's databases
it passed at all three, and the integration notes' table comes from it.
The channel budgets between the lanes and staging hold the clock offsets
that the routed top gives staging, which flat timing checks (r31, r32).
The ECO stage routes only the touched and shorted nets (r32), and
`signoff/pending` is empty and removed.

Open:

- The ECO stage routes again the base nets whose wires lie over or beside a
  new cell, nine clock tree nets among them in r32, since it places the new
  cells without regard to the base's wires; and its 423 rerouted nets leave
  27 under the bound of 450 (sign-off counts 417).
- The top's clock stage balances the partitions' clock pins on estimated
  wires; on the routed top the lanes' mean `clk` arrivals spread by up to
  57 ps (the southern lanes, with the longest chains, latest), and staging
  lands 31.6 ps before to 51.6 ps after the lanes instead of the 50 ps after
  that the stage aims at (r31, r32). The channel budgets hold that range with
  10 ps to spare and flat timing checks it, but the stage itself does not
  balance on extracted wires.
- Stage 11 of the base flow (`eco.tcl`) extracts the block before its
  repairs and routes the whole block again afterwards; an incremental route
  there stopped on the same pin-access error as the ECO stage's earlier
  route of the touched nets (trial x1, run r28).
- Release 1.1 (see Work towards release 1.1), on hold: main's RTL and lane
  flow have changed since 1.0.1. Run r20 signed off the lane, staging and
  the ECO lane of `d2275a3`, the lane's leakage under 1.0.1's; run r32
  signed off main's head as given in ECO route and channel budgets; no
  `make release` has run on the new design.
- The top's views and `make check-views` now time the same flat netlists
  and parasitics, so the check at the top shows that the views were written
  and read back without loss, not that two different analyses agree. The
  views of the partitions are still compared with their own layouts only.

CI aims at 20 minutes: `.ci/run` at `8913282` passed in 17 minutes. A dry
run at `8bedd30` in a clean clone with an empty HOME passed 17 of 17 in 18
minutes on an otherwise idle machine, one at `feaaa66` in 25 minutes, and
one at `4569cbf` in 26 minutes, each at low priority beside a top's sign-off
run.

## Using it

The tools come with the machine: `signoff` (the project's sign-off command,
which the project needs and never wraps), Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make test` | the test command: quotient and four-state checks, function sign-off of every level with coverage and mutants, lane to placement, floorplan and scan check, early sign-off of every level, SLVT share |
| `make signoff` | both revisions from the committed files to GDS, `signoff run` on every configuration, the own checks and the hand-off views, with a log in `build/signoff.log`; the partitions are built side by side at `PART_THREADS` threads each (7 by default), the top at `PNR_THREADS` (8), and `SIGNOFF_RECORD=1` records the figures of a run after a change (`signoff run --record`); about two hours and 52 minutes (r16), so `make signoff-background` starts it with `nohup` |
| `make release` | `signoff run --release` on every configuration of both revisions on what `make signoff` built: the partitions side by side, then the two tops (`RELEASE_CORES`, `RELEASE_TOP_CORES`) |
| `make bench` | the testbench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth` | synthesis of every level |
| `make place-lane`, `cts-lane`, `groute-lane`, `route-lane`, `eco-lane`, `final-lane` | the lane to each stage, `final-lane` ending in GDS (likewise `-staging` and `-top`) |
| `make abstract-lane`, `abstract-staging` | a routed partition's LEF and its Liberty view and min view at each corner |
| `make handoff` | GDS, LEF, Liberty and its min view at three corners, netlist, SPEF and each mode's SDC of every level under `build/handoff/base`, and of the ECO lane and top under `build/handoff/eco` |
| `make check-views`, `check-views-eco`, `check-views-bad` | each level's LEF against its routed pins and the pin order file, and its Liberty views at each corner against timing of the routed layout (the top flat, with its partitions' netlists and parasitics); the bad cases show the check failing |
| `make pin-order` | writes the pin order files that the pin stage reads from each level's pin stage |
| `make report-routed` | routed cell counts, utilization and SLVT share |
| `make report-floor`, `report-floor-bad` | utilization of the lane and staging at floorplan and routed, and the width of every channel between the routed top's partitions against 12 um; the bad cases show the check failing |
| `make flat-timing`, `make clock-report` | flat timing of the routed top with the partitions' netlists and parasitics; insertion delay and skew of every level |
| `make clock-table`, `clock-table-bad` | the clock tree report as the table of the integration notes, and its failing case |
| `make scan-sim` | shifts a pattern through every chain of the routed levels, the top with its partitions |
| `make grid-drc-top` | the top's power grid with the partitions, streamed before placement without the top's own cells and run through the DRC of `signoff` (about 75 minutes at `-j 4`) |
| `make eco-bench`, `eco-lint` | the ECO revision's RTL and model patched onto copies, its regression with the directed cases and the joined cases, and its lint |
| `make eco-bench-bad`, `eco-designs-bad` | a joined case with one edit failing the bench and the joined cases' own check, and ECO runs that leave a directed case out or pass twelve refused by `scripts/make_designs.py` |
| `make eco-layout-lane`, `eco-synth-lane`, `eco-designs` | the ECO revision laid onto the base's routed lane, the patched RTL synthesized, and the design files of the ECO lane and top with the patched testbench and the ECO model's traces |
| `make eco-abstract-lane`, `eco-top`, `eco-images` | the ECO lane's views, the ECO top's GDS (the base top's DEF with the ECO lane's layout), and the ECO lane's picture |
| `make fourstate-eco`, `scan-sim-eco`, `flat-timing-eco` | the own checks on the ECO revision |
| `make eco-top-frozen`, `eco-top-frozen-bad` | the ECO top's lane abstract, DEF and database against the base's, byte for byte, beside signoff's `frozen`, and its failing case |
| `make loop-slack`, `loop-slack-eco`, `loop-slack-bad` | worst setup slack of each rotation-loop stage of the routed lane at SS on its SPEF, base and ECO, failing on a stage that is negative or not found; the bad cases show it failing |
| `make power-table`, `power-table-bad` | a sign-off power run of the lane by signoff's groups, by unit and by cell class (`POWER_RUN`, `POWER_NETLIST`), and its failing case |
| `make power-estimate-lane`, `power-estimate-lane-bad` | the lane's power at TT in the workload window from a stage database (`ESTIMATE_DB`, the clock tree stage by default), simulated as lane 0 of the bench on estimated wires, and its failing cases |
| `make worst-paths`, `worst-paths-bad` | the worst setup and hold path of every mode and corner, read from the reports of the sign-off runs and of flat timing into `build/paths/worst_paths.txt` (`PATHS_SIGNOFF=build/signoff-release` for the release runs), which `scripts/worst_paths_rst.py` turns into a run record's table; the bad cases show the reader failing |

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
