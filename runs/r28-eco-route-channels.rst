Runs r20 and r28: the ECO stage's route and the channel budgets
===============================================================

This record covers three changes and the runs that tried them: the ECO
stage's route of only the nets that the change touches, the ECO
configuration's ``[frozen]`` exception, and the channel budgets between the
lanes and staging with staging clocked 50 ps after the lanes. Run r20 gives
the figures before them, and run r28 the layout that was to follow. Neither
run ended: both were stopped, and no configuration of the tops was signed
off in either. Times are those of ``build/signoff.log``.

Run r20, before
---------------

Run r20 is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a fresh clone at
commit ``d2275a3`` with an empty build folder, started at 17:59. It was
stopped at 20:30, while the two tops' sign-off runs were running, to free
the machine for r28; the tops' sign-off, the worst paths and the hand-off
views did not run, and its recorded figures were not committed.

.. list-table:: r20, the steps that ended
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, lane floorplan
     - passed, 17:59 to 18:01
   * - staging to GDS
     - passed, 18:02 to 18:37
   * - lane to GDS
     - passed, 18:01 to 19:07; the leakage stage swapped 7,940 cells, as on r18
   * - ``signoff qrd_lane``
     - SIGNOFF PASS: 44.806 mW in the workload window, leakage 0.4667 mW,
       setup +41.0 ps, hold +6.1 ps, 71,509 cells, IR drop 1.19%
   * - ``signoff qrd_staging``
     - SIGNOFF PASS: 136.208 mW, setup +4.3 ps, hold +6.2 ps, 21,190 cells
   * - ``signoff qrd_lane_eco``
     - SIGNOFF PASS: 44.840 mW, setup +39.9 ps, hold +7.3 ps, 179 cells
       added, 0 moved, ``nets_rerouted`` 29,660
   * - top to GDS, ECO top views and GDS
     - passed
   * - flat timing, base and ECO; scan shift, base and ECO; four-state,
       base and ECO; clock tree report; routed cells and SLVT share;
       utilization and channels; rotation loop slack, base and ECO
     - passed
   * - ``signoff qrd_top``, ``signoff qrd_top_eco``, worst paths, hand-off
       views and their checks
     - not run (stopped)

Flat timing of r20 gave the base ``func`` setup at SS +21.6 ps and hold at
FF +6.1 ps (ECO +24.9 and +6.2 ps, ``shift`` hold at FF +9.3 ps). The
channel paths, reported by ``scripts/flat_timing.tcl`` of ``f827c61`` run
by hand on r20's databases (``func``, SS and FF):

.. list-table:: channel paths in flat timing of r20, ``func``
   :header-rows: 1

   * - Direction
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - lanes to staging
     - +263.6
     - +47.7
   * - staging to lanes
     - +228.8
     - +37.5

The top's clock stage of r20 (``qrd_top/pnr/logs``) puts staging's
registers at 780.7 ps and the lanes' at 731.0 to 740.5 ps on estimated
wires at SS: 40.2 to 49.7 ps apart, against the 30 ps that the channel
budgets then allowed for.

ECO stage: only the touched nets
--------------------------------

The ECO stage of ``d2275a3`` removed every signal wire of the base lane and
routed the lane again from fresh guides; sign-off's ``frozen`` counted
29,660 nets rerouted in r20. Its ``clock_tree`` item passed, as it compares
the tree's cells, places and sinks and not its wires.

Three attempts at routing only the touched nets, each on r20's routed lane:

1. ``53c6f9f``: the global router follows the edits incrementally, the 296
   touched nets lose their wires, and the detailed router routes them among
   the base's wires. Trial x2 (4 threads, stopped once by the kernel for
   memory beside r20's sign-off runs and started again): 722 violations
   after the first pass, 127 after the second, then DRT-1231, a pin without
   an access point, on ``u_ring_stop.held_header[12]$_DFF_P_/SE``, a pin of
   an untouched net that the router had ripped up. A trial of the same
   incremental route in the base's stage 11 (trial x1, on r20's
   ``10_route.odb``, with the stage reading a SPEF written after stage 10)
   stopped on the same pin; that change was not kept.
2. The nets of the pins that DRT-1231 names lose their wires too, and the
   route runs again (``eco_route.tcl``). In x2 the second route freed the
   scan enable net ``net10683`` and ended, but with 127 violations through
   all 64 iterations: shorts and end-of-line spacing between wires of
   untouched nets and the new cells' pins (71 shorts, 33 end-of-line keep-out,
   9 end-of-line spacing, 9 metal spacing, 1 cut short, 4 rechecks). Its
   hold read -15.2 ps and the normalize stage +278.3 ps after extraction.
3. ``c909ff0``: the 103 signal nets that the violation report names lose
   their wires too, and the route runs again. In r28 this third and a fourth
   route ended with the same 127 violations, so the stage routed every signal
   net of the lane again (``reports/eco_floor.rpt``: "incremental route
   failed ... every signal net routed again").

So the ECO stage still routes every lane net again, clock tree nets
included. ``signoff/pending`` holds ``qrd_lane_eco:goals:nets_rerouted``
with that cause, and the ECO configuration's goal bounds ``nets_rerouted``
at 450. The same 127 violations after the nets were freed suggest that the
router does not reroute those nets at all in this mode; a cause was not
found. The ECO lane's clock insertion and skew beside the base lane's
(``make clock-report`` on r20's databases) stand in the integration notes,
Clocks: the ECO lane's mean ``clk`` insertion is within 0.8 ps of the
base's at SS, TT and FF, and its ``ring_clk`` mean within 2.9 ps.

The ECO configuration's ``[frozen]`` exception now names the six new flops
of the read-back, ``u_ring_stop.read_data_held[8]$_DFF_P_`` to ``[13]``,
beside ``u_regs.floor*``. ``signoff run ... --only frozen`` on r20's ECO
lane with the old exception narrowed to ``u_regs.floor*`` failed
``clock_tree`` on exactly those six names, and with the six names passed
(18 changes allowed).

Channel budgets
---------------

``e44e69a`` has staging take the clock difference: its channel inputs a
minimum input delay of -60 ps and its channel outputs an output delay of
905 ps (constraints document, Channels between lanes and staging). The
lanes' budgets do not change. On r20's routed staging, with the new
constraints and nothing repaired, 382 channel inputs missed the new hold
bound, the worst by 45.1 ps at FF; setup of the channel outputs stayed met.

Run r28
-------

Run r28 is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a clone at
``b2d1a6f``, with a build folder copied from r20's and its sign-off results
removed, so that stages whose inputs did not change were kept: the base lane
(its ``final.odb`` equal to r20's, byte for byte) and synthesis. A first
start at ``e44e69a`` (20:31) was stopped at 20:43 to add the third attempt
above. At 21:35, before the ECO lane's sign-off run, the clone was brought to
``86878ea`` (the pending row, comments and documents, and the channel lines
of flat timing); no layout script changed.

.. list-table:: r28
   :header-rows: 1

   * - Step
     - Result
   * - lane to GDS
     - passed, nothing to do
   * - ``signoff qrd_lane``
     - SIGNOFF PASS at 21:14, r20's figures
   * - ECO lane to GDS
     - the incremental route failed as above; the whole lane routed again;
       179 cells added, 0 moved, normalize stage +273.4 ps at SS
   * - staging to GDS
     - stage 9 did not end: after repairing hold at 939 endpoints (the
       tree stage had inserted 6,398 hold buffers against r20's 5,784), its
       last incremental global route ran for over an hour at one thread in
       the global router's maze routing (a stack trace of the running
       process showed ``FastRouteCore::mazeRouteMSMD`` under
       ``GlobalRouter::endIncremental``); r20's stage 9 took two minutes
   * - everything after
     - not reached; the run was stopped at 22:05

All 60 ps at staging were therefore not laid out. Why the global router
slows there was not found; the extra hold buffers at staging's channel
inputs are the change that the run points to, not a cause shown.

The 60 ps of hold into staging were then split between the two sides, after
timing r20's routed partitions with other bounds and nothing repaired
(``func`` flow constraints, FF):

.. list-table:: channel hold bounds on r20's routed partitions
   :header-rows: 1

   * - Bound
     - Ends short
     - Worst (ps)
   * - staging inputs, -60 ps
     - 382
     - -45.1
   * - staging inputs, -30 ps
     - 218
     - -15.1
   * - staging inputs, -20 ps
     - 39
     - -5.1
   * - lane outputs, -30 ps
     - 0
     -
   * - lane outputs, -40 ps
     - 0
     -

At ``0d7b997`` the lanes' channel outputs took -40 ps and staging's channel
inputs -20 ps. Staging was laid out with that split in r28's build folder
(``make final-staging``, 8 threads, from 22:05, after r28's own staging
step was stopped): stage 9 ended in minutes this time (5,987 hold buffers at
the tree stage, 15 at stage 9), but setup read -157.6 ps at global route
(``lane_rd_data[191]``, an output) and -101.4 ps entering stage 11, and stage
11's whole global route ended with congestion (GRT-0116) after its repairs
added 434 cells. The lane was not laid out with the split.

Both derivations are taken back on main (the constraints, the partitions'
configurations and the ECO stage are again those of ``d2275a3``), and the
constraints document states the gap between the 30 ps that the budgets hold
and the 50 ps of the top's clock stage.

ECO lane sign-off of r28
------------------------

``signoff run -j 4 signoff/qrd_lane_eco.toml`` on r28's ECO lane (the whole
route that the stage fell back to, at ``b2d1a6f``; configuration at
``86878ea``, then ``0d7b997`` from 22:05 while it ran) ended in SIGNOFF FAIL:
``goals`` was open on the pending row (``nets_rerouted`` 29,865 against 450),
``record`` failed on figures that differ from release 1.0.1's, as expected
without ``--record``, and ``exceptions`` read a reason at line 99 of the
lane's constraints, which had changed under the run. ``drc`` and ``lvs``
failed on ``gds/wires``: 462,635 wires, vias or pins of the database were
missing from the GDS. r20's ECO lane, routed whole by the stage of
``d2275a3``, passed both; the cause in r28's was not found, and the stage is
back in that form.
