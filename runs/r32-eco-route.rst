Run r32: the ECO stage routes only the touched nets
==================================================

This record covers the ECO stage's route of only the nets that the change
touches, among the base lane's wires, and the layout and sign-off of both
revisions that went with it. Run r31 (``runs/r31-channel-budgets.rst``) and
r30 give the figures before. Times are those of ``build/signoff.log`` and
of the steps run again, in UTC.

Changes
-------

- ``2dc0738``: the comment above the lanes' channel ports in
  ``flow/constraints/qrd_lane.sdc`` states the budgets as they stand; no
  value changes. It lays the lane out again.
- ``e989bc7``: the ECO stage (``eco_floor.tcl``) no longer removes every
  signal wire and routes the lane again. It writes a DEF of its database,
  and a scratch session (``eco_scratch.tcl``) reads it, makes every net but
  the touched ones special, routes the touched nets globally and in detail,
  and writes their wires op by op; the stage rebuilds them
  (``eco_special.tcl``). Base nets with M1 wires or M1 vias over a new cell,
  and nets that a scratch route names in a violation, are routed too. In
  this first form the held nets' shapes were special wires.
- ``0ca48c2``: ``signoff/pending``, whose one row was the ECO lane's
  ``nets_rerouted`` goal, is removed.
- ``251183d`` and ``fa79f22``: in the scratch session the held nets' shapes
  are routing obstructions instead of special wires, the router's patches
  (RECT) included, which the path iterator leaves out; held M2 within 40 nm
  of a new cell's own M2 shapes is freed as well; a violation names the held
  nets whose shapes lie within 50 nm of it; at most four scratch routes.
  The ECO lane's GDS and netlist copy depend on its database as well as on
  its DEF.

Trials
------

On run r31's base lane, in a scratch folder, at 4 threads:

- x32a (``e989bc7``'s form, with the detailed route at 64 iterations): 4
  violations from the 6th iteration to the 46th, each between a new net's
  pin access and a held wire; stopped. Hence the stop at 20 iterations.
- x32b (``e989bc7``): 53 nets freed over new cells, 349 routed, 4
  violations; the 4 held nets they named freed, 353 routed, 0 violations;
  20 minutes for the stage; setup +38.6 ps, hold +7.9 ps, normalize stage
  +262.2 ps.
- x32c (``fa79f22``): 113 nets freed, 409 routed, 22 violations; 13 freed,
  422 routed, 1 violation; 1 freed, 423 routed, 0 violations; setup
  +37.9 ps, hold +8.0 ps, normalize stage +267.5 ps. After ``finish.tcl``,
  ``signoff run signoff/qrd_lane_eco.toml --only routing`` passed (6 of 6).

Run r32
-------

Before the run, the lane was laid out again at ``2dc0738`` by hand in a
clone whose build folder is a copy of r31's (``make`` of the lane's GDS and
its views at three corners, from 05:57, ended before 07:04). Stages 1, 5 to
9 and 11 to 13 and the final stage ran again (stage 10 did not, its input
being unchanged), and ``final.odb``, ``final.def``, ``final.v``,
``qrd_lane.lef`` and every view equal r31's, byte for byte.

Run r32 is ``make signoff`` with ``SIGNOFF_RECORD=1`` and ``FLAT_JOBS=2``
(two flat timing sessions at a time, against the kernel's memory stops of
r31) in that clone at ``0ca48c2``, started at 07:04.

.. list-table:: r32, ``make signoff`` at ``0ca48c2``
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, lane floorplan, lane to GDS, staging to GDS, top to GDS
     - passed, 07:04 to 07:07; staging's and the top's ``final.odb`` equal
       r31's, byte for byte
   * - ``signoff qrd_lane``
     - SIGNOFF PASS at 07:30: r31's figures (44.848 mW, setup +39.0 ps,
       hold +6.9 ps, 71,973 placed cells)
   * - ``signoff qrd_staging``
     - SIGNOFF PASS at 07:19: r31's figures (136.22 mW, +3.1 / +10.0 ps,
       21,836 placed cells)
   * - ``signoff qrd_top``
     - SIGNOFF PASS at 08:37: r31's figures (316.36 mW with its partitions,
       estimate; +41.6 / +10.1 ps)
   * - flat timing, scan shift, four-state, clock tree report, routed cells
       and SLVT share, utilization and channels, rotation loop slack, hand-off
       views and the base's against the layout
     - passed; flat timing equals r31's (``func`` setup +19.8 ps at SS,
       hold +7.8 ps at FF; staging -4.9 to +51.6 ps after the lanes at SS,
       -31.6 to +19.7 ps at FF)
   * - ECO lane to GDS
     - passed, 07:05 to 07:24: 296 touched nets, 53 freed over new cells and
       4 named by the first scratch route's violations, 353 routed, 0
       violations in the second scratch route
   * - ``signoff qrd_lane_eco``
     - SIGNOFF FAIL at 07:51 on ``routing``, ``drc`` and ``lvs`` (row
       r32a of ``runs/runs.csv``): see below
   * - ``signoff qrd_top_eco``
     - stopped at 08:29, as the ECO lane was to be laid out again

``make signoff`` ended at 09:15 with three steps failed: the two ECO
sign-off runs and the worst path report, which lacked the ECO top's report.

The ECO lane's failures had two causes. ``routing`` found 158 violations
(30 shorts, and corner, end-of-line and metal spacing on M2, M3 and M5):
121 between a routed net and a held one, where the detailed router, with the
held shapes as special wires, had put vias and wires on them and reported
none, and 37 between held wires and the new flops' own M2 shapes. ``drc``
and ``lvs`` compared a GDS that was r31's: the ECO lane's GDS depended on
its DEF only, and the first make, which wrote the DEF, kept the older GDS
(466,923 database shapes missing from it); the GDS was written again at
07:28 while the sign-off run read it. ``251183d`` and ``fa79f22`` mend both.

ECO part again at ``fa79f22``
-----------------------------

The clone was brought to ``fa79f22`` and the ECO half of
``scripts/signoff_all.sh`` was run again by hand from 08:57, in the same
order (``make eco-layout-lane eco-synth-lane eco-designs``, the ECO lane's
and the ECO top's sign-off, ``make eco-abstract-lane eco-top``,
``fourstate-eco``, ``scan-sim-eco``, ``flat-timing-eco``,
``loop-slack-eco``, ``handoff``, ``check-views-eco``). The ECO top's
sign-off run was started before the ECO lane's had written its report, so
its ``power`` and ``ir`` could not read the lane's figures; it was stopped
at 10:05 and started again on its own at ``-j 12``.

.. list-table:: r32, ECO part at ``fa79f22``
   :header-rows: 1

   * - Step
     - Result
   * - ECO lane to GDS
     - passed, 08:57 to 09:29: 296 touched nets, 113 freed that new cells
       short, 13 and then 1 named by violations, 423 routed, 0 violations
       in the third scratch route; the GDS written at 09:29 from the
       database of 09:27
   * - ``signoff qrd_lane_eco``
     - SIGNOFF PASS at 10:00: ``nets_rerouted`` 417 (at most 450), 179
       cells added, 0 moved, 0 removed, 72,152 placed cells, 44.883 mW,
       setup +37.9 ps, hold +6.7 ps; ``frozen``, ``routing``, ``drc`` and
       ``lvs`` pass
   * - ECO top views and GDS; four-state, scan shift and flat timing, ECO;
       rotation loop slack, ECO
     - passed
   * - ``signoff qrd_top_eco``
     - SIGNOFF PASS at 10:55 (started 10:05): 316.50 mW with its
       partitions (estimate), setup +41.6 ps, hold +10.1 ps, 0 cells added
       or moved, ``frozen``, ``levels``, ``drc`` and ``lvs`` pass
   * - hand-off views, and against the layout, ECO
     - passed, 10:05 to 10:27

Before and after
----------------

.. list-table:: ECO lane against the base lane
   :header-rows: 1

   * - Figure
     - r30 (ECO stage routes every net)
     - r32
   * - ``nets_rerouted`` (sign-off)
     - 29,661
     - 417
   * - nets routed again by the stage
     - every signal net
     - 423 (296 touched, 127 freed), 9 of the freed on the clock trees
   * - setup / hold, ECO lane sign-off
     - +37.7 / +8.3 ps
     - +37.9 / +6.7 ps
   * - power, workload at TT (estimate)
     - 44.883 mW
     - 44.883 mW
   * - mean ``clk`` insertion at SS / TT / FF, ECO less base
     - +0.1 / 0.0 / 0.0 ps
     - +0.8 / +0.7 / +0.5 ps
   * - ``clk`` skew at SS, base 62.2 ps
     - 63.4 ps
     - 63.9 ps
   * - mean ``ring_clk`` insertion at SS / TT / FF, ECO less base
     - -1.7 / -1.0 / -0.7 ps
     - +0.3 / +0.2 / +0.1 ps

The clock figures are those of ``make clock-report`` on each ECO lane
(integration notes, Clocks, for r32's table).

.. list-table:: channel paths (ps), r31 and r32's base are the same databases
   :header-rows: 1

   * - Path
     - Base (r31 = r32)
     - ECO, r32
   * - lane channel outputs, partition, setup at SS / hold at FF
     - +99.8 / +9.4
     - +90.9 / +9.3
   * - lane channel inputs, partition, setup at SS / hold at FF
     - +168.4 / +11.7
     - +168.1 / +11.8
   * - lanes to staging, flat, setup at SS / hold at FF
     - +274.3 / +68.2
     - +273.7 / +68.8
   * - staging to lanes, flat, setup at SS / hold at FF
     - +226.6 / +35.0
     - +227.2 / +34.6
   * - staging after the lanes, flat, SS / FF
     - -4.9 to +51.6 / -31.6 to +19.7
     - -5.8 to +50.8 / -32.2 to +19.1

Partition figures are ``make channel-slack`` on each lane's routed database
and flow SPEF (the ECO lane's by hand, ``CHANNEL_BUILD=build/eco``); flat
figures are ``make flat-timing`` and ``flat-timing-eco``.

The worst path report (``make worst-paths``), which failed in the first
start for want of the ECO top's report, passed when run again at 10:56 (84
excerpts). ``runs/signoff.csv`` holds the figures recorded by r32's
sign-off runs. A CI dry run of ``4569cbf`` in a clean clone with an empty
HOME, at low priority beside the ECO top's sign-off run, passed 17 of 17 in
26 minutes (10:09 to 10:35).

Open
----

- Nine clock tree nets of the ECO lane are routed again (four ``clk``
  leaves, one ``ring_clk`` leaf, four nets of gated branches), because new
  cells stand under or beside their wires; the stage places the new cells
  without regard to the base's wires.
- The ECO lane's 423 rerouted nets leave 27 under the bound of 450
  (sign-off counts 417).
