Runs r30 and r31: channel budgets for staging's clock offset
============================================================

This record covers the layout of the channel budgets between the lanes and
staging derived for the clock offset that the top gives staging, and the
sign-off of both revisions that followed. Run r30 laid out the first
derivation (the lanes taking all of the offset), and its flat timing measured
the offsets on the routed top; run r31 laid out the second derivation, for
the measured offsets. The ECO stage's route and the ECO configuration's
``[frozen]`` exception are as at ``8bedd30`` (run record
``runs/r28-eco-route-channels.rst``). Run r20 (``d2275a3``) gives the figures
before. Times are those of ``build/signoff.log``.

Budgets
-------

The offset is staging's mean register clock arrival less a lane's. The
channel budgets of ``d2275a3`` held 30 ps either way with minimum delays of
0. ``d3491ec`` derived them for staging 10 to 50 ps after the lanes, the
lanes taking the hold (channel outputs held 60 ps, minimum output delay
-60 ps) and the lanes' channel inputs the setup (390 ps). ``6e00d49``
derived them again for the offsets that r30 measured, -35 to +60 ps: staging
takes channel input data 10 ps before its clock (-10 ps), holds its channel
outputs 45 ps (-45 ps) and keeps 305 ps to them (output delay 910 ps); the
lanes' budgets stay. ``513849c`` lets stage 12's incremental global route
allow congestion (see r31).

.. list-table:: channel budgets (ps)
   :header-rows: 1

   * - Commit
     - Lane outputs, min / max
     - Lane inputs, min / max
     - Staging inputs, min / max
     - Staging outputs, min / max
     - Offsets held
   * - ``d2275a3``
     - 0 / 900
     - 0 / 385
     - 0 / 485
     - 0 / 900
     - -30 to +30 (setup only)
   * - ``d3491ec``
     - -60 / 900
     - 0 / 390
     - 0 / 485
     - 0 / 900
     - +10 to +50
   * - ``6e00d49``
     - -60 / 900
     - 0 / 390
     - -10 / 485
     - -45 / 910
     - -35 to +60

At ``d2275a3`` the setup allowances held a difference of 30 ps either way,
and the minimum delays of 0 held none for hold.

Run r30
-------

Run r30 is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a fresh clone at
``d3491ec`` with an empty build folder, started at 23:25. At 23:28, before
the top's layout, the clone was brought to ``0f59231`` (a comment in the
top's clock stage). It was stopped at 02:30, with r31's first start, while
the two tops' sign-off runs were in their DRC; the tops' sign-off, the worst
paths and the hand-off views did not end.

.. list-table:: r30
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, lane floorplan
     - passed, 23:25 to 23:27
   * - staging to GDS
     - passed, 23:28 to 00:01; its ``final.odb`` equals r20's, byte for byte
   * - lane to GDS
     - passed, 23:27 to 00:32; the tree stage inserted 896 hold buffers
       (665 in r20), the global route stage 425 (421)
   * - ``signoff qrd_lane``
     - SIGNOFF PASS: 44.848 mW, setup +39.0 ps, hold +6.9 ps, 71,973
       placed cells (71,509 in r20), IR drop 1.19%
   * - ``signoff qrd_staging``
     - SIGNOFF PASS: r20's figures (136.208 mW, setup +4.3 ps, hold +6.2 ps)
   * - ``signoff qrd_lane_eco``
     - SIGNOFF OPEN on its pending row alone: ``nets_rerouted`` 29,661
       (at most 450); 179 cells added, 0 moved, 44.883 mW, setup +37.7 ps,
       hold +8.3 ps
   * - top to GDS, ECO lane to GDS, ECO top views and GDS
     - passed
   * - flat timing, base and ECO; scan shift, base and ECO; four-state,
       base and ECO; clock tree report; routed cells and SLVT share;
       utilization and channels; rotation loop slack, base and ECO
     - passed
   * - ``signoff qrd_top``, ``signoff qrd_top_eco``, worst paths, hand-off
       views
     - not ended (stopped)

The top's clock stage (``qrd_top/pnr/logs``) put staging's registers at
780.7 ps and the lanes' at 731.5 to 741.0 ps on estimated wires at SS,
39.7 to 49.2 ps apart. Flat timing with the mean arrival of each level's
``clk`` registers (``scripts/flat_timing.tcl`` of ``6e00d49``, run by hand on
r30's databases, ``func``) read:

.. list-table:: mean ``clk`` register arrival in flat timing of r30 (ps)
   :header-rows: 1

   * - Corner
     - Top
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Staging
     - Staging after the lanes
   * - SS
     - 713.8
     - 686.6
     - 743.2
     - 693.7
     - 715.1
     - 740.0
     - -3.2 to +53.4
   * - FF
     - 400.6
     - 415.2
     - 466.6
     - 422.0
     - 446.2
     - 436.8
     - -29.8 to +21.6

The lanes themselves spread by up to 57 ps, lanes 1 and 3 (the longest
chains, 358 and 360 um) latest, so staging comes before some lanes at FF and
more than 50 ps after lane 0 at SS. The budgets of ``d3491ec`` held +10 to
+50 ps, and were derived again for -35 to +60 ps (``6e00d49``). On r30's
routed staging, nothing repaired, the new staging bounds left 4.9 ps of hold
at the channel inputs and 7.8 ps at the channel outputs at FF, and no channel
output within 20 ps of setup.

Run r31
-------

Run r31 is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a clone at
``6e00d49`` whose build folder is a copy of r30's without its sign-off
results, so that stages whose inputs did not change were kept. The clone
was brought to ``199e4cd`` at 01:38, before the top's layout (the same
comment in the top's clock stage). Synthesis ran again, since the clone's
sources are newer than the copied netlists, and gave the same netlists, so
the lane's stages were kept; staging was laid out again from its floorplan.
Its stage 12 stopped at 02:15: round two found setup at +3.0 ps, under its
5 ps margin, added 9 hold buffers, and the incremental global route ended on
GRT-0116. ``513849c`` lets that route allow congestion, and at 02:30 the run
started again from the same build folder.

.. list-table:: r31, second start
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, lane floorplan, lane to GDS, ECO lane to GDS
     - passed, 02:31 to 02:34; only the lane's stage 12 ran again (its
       script changed) and wrote the same database, so the lane's
       ``final.odb`` and the ECO lane's equal r30's, byte for byte
   * - staging to GDS
     - passed, 02:32 to 02:41: stage 12 added 9 hold buffers, routed 18
       nets again, detailed route ended with 0 violations; setup +2.8 ps,
       hold +10.0 ps in the flow
   * - top to GDS
     - passed, 02:41 to 02:43: stages 1, 8 and 12 ran again and wrote
       r30's databases, so the top's ``final.odb`` equals r30's
   * - ``signoff qrd_lane``
     - SIGNOFF PASS, r30's figures
   * - ``signoff qrd_staging``
     - SIGNOFF PASS: 136.22 mW, setup +3.1 ps, hold +10.0 ps, 21,836 placed
       cells (21,190 in r30), IR drop 0.56%
   * - ``signoff qrd_lane_eco``
     - killed by the kernel for memory at 02:48, beside flat timing's four
       sessions and two other sign-off runs
   * - flat timing
     - the first ``flat_timing.tcl`` with arrivals (``6e00d49``) stopped in
       ``shift`` at TT and FF on a clock pin without a finite arrival, and
       the kernel killed ``shift`` at SS for memory; with the mend
       (``5b7cfde``, pins without an arrival left out and counted) it was
       run again by hand on r31's databases at 03:19 (two sessions at a
       time) and passed at every mode and corner
   * - ECO top views and GDS; scan shift, base and ECO; four-state, base
       and ECO; clock tree report; routed cells and SLVT share; utilization
       and channels; rotation loop slack, base and ECO; flat timing, ECO
       (with ``5b7cfde``)
     - passed
   * - ``signoff qrd_top``
     - SIGNOFF PASS at 04:31: 316.36 mW with its partitions (estimate),
       setup +41.6 ps, hold +10.1 ps
   * - ``signoff qrd_top_eco``
     - SIGNOFF FAIL at 04:31: ``power``, ``ir`` and ``levels`` could not
       read the ECO lane's ``report.json`` (its run had been killed); the
       other 26 checks passed, ``frozen`` among them
   * - ``signoff qrd_lane_eco``, again
     - run by hand from 03:38 (two threads): SIGNOFF OPEN at 04:43 on
       ``nets_rerouted`` alone, r30's figures
   * - ``signoff run --only power,ir,levels`` of ``qrd_top_eco``
     - by hand at 04:44, own ``--out``: ``power`` (316.5 mW) and ``ir``
       passed, ``levels`` open on the ECO lane's pending row (SIGNOFF
       PARTIAL)
   * - worst paths
     - failed at 04:31 on the missing ECO lane report; passed when run
       again by hand at 04:44 (84 excerpts)
   * - hand-off views
     - started 04:31; not ended when this record was written

Before and after
----------------

Channel paths at partition level, each partition timed alone on its routed
database and the flow's SPEF under its own ``func`` constraints
(``make channel-slack``, run by hand; worst setup at SS and hold at FF):

.. list-table:: channel paths at partition level (ps)
   :header-rows: 1

   * - Build and budgets
     - Lane inputs, setup / hold
     - Lane outputs, setup / hold
     - Staging inputs, setup / hold
     - Staging outputs, setup / hold
   * - r20, ``d2275a3``'s budgets
     - +174.9 / +15.3
     - +92.3 / +44.6
     - +16.5 / +14.9
     - +50.5 / +52.8
   * - r20's layouts, ``d3491ec``'s budgets
     - +169.9 / +15.3
     - +92.3 / -15.4
     - +16.5 / +14.9
     - +50.5 / +52.8
   * - r30, ``d3491ec``
     - +168.4 / +11.7
     - +99.8 / +9.4
     - +16.5 / +14.9
     - +50.5 / +52.8
   * - r31, ``6e00d49``
     - +168.4 / +11.7
     - +99.8 / +9.4
     - +57.2 / +12.6
     - +40.4 / +11.1

Channel paths and offsets in flat timing (``func``; the channel paths run
through staging's pins; r20's were run by hand with the script of
``f827c61``):

.. list-table:: flat timing (ps)
   :header-rows: 1

   * - Run
     - Lanes to staging, setup SS / hold FF
     - Staging to lanes, setup SS / hold FF
     - Staging after the lanes, SS
     - Staging after the lanes, FF
   * - r20
     - +263.6 / +47.7
     - +228.8 / +37.5
     - not measured
     - not measured
   * - r30
     - +233.4 / +61.4
     - +233.9 / +37.5
     - -3.2 to +53.4
     - -29.8 to +21.6
   * - r31
     - +274.3 / +68.2
     - +226.6 / +35.0
     - -4.9 to +51.6
     - -31.6 to +19.7

At TT r31 put staging 21.3 ps before to 32.5 ps after the lanes, and in
``shift`` 1.3 ps before to 55.2 ps after at SS and 22.0 ps before to 29.3 ps
after at FF, over the clock pins that have an arrival there (21,309 have
none in ``shift``). Every offset lies within the -35 to +60 ps that the
budgets hold. Flat timing of r31 gave ``func`` setup +19.8 ps at SS and hold
+7.8 ps at FF, ``shift`` hold +9.1 ps at FF; ECO +20.5, +8.3 and +8.9 ps.

The ECO stage, unchanged since ``d2275a3``, routed every lane net again in
r30 as in r20: ``nets_rerouted`` 29,660 in r20 and 29,661 in r30 against the
bound of 450, and r31 kept r30's ECO lane. Its clock insertion against the
base lane's (``make clock-report``, mean ``clk`` at SS / TT / FF, ps):

.. list-table:: ECO lane clock against the base lane's
   :header-rows: 1

   * - Run
     - Base lane ``clk`` mean
     - ECO lane ``clk`` mean
     - Base / ECO ``clk`` skew at SS
   * - r20
     - 347.1 / 262.6 / 214.9
     - 347.9 / 263.0 / 215.1
     - 62.8 / 62.8
   * - r30 (and r31)
     - 347.6 / 263.1 / 215.5
     - 347.7 / 263.1 / 215.5
     - 62.2 / 63.4
