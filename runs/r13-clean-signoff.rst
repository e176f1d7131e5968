Clean runs r13 and r14, sign-off runs w13 and w14
=================================================

Both runs are ``make signoff`` in a fresh clone of the repository with an
empty build folder. Run r13 (commit ``e03896a``) was the first whole run that
also laid out and signed off the ECO revision. It showed three faults of the
run itself, which ``6a6658f`` fixes, and run r14 (commit ``6a6658f``) is the
closing run of both revisions. The machine was not shared with another
layout run, so its stages took a fraction of the r12 times.

Run r13
-------

.. list-table:: step times of r13 (``build/signoff.log``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - synthesis, lane floorplan
     - 18:11
     - 18:13
   * - staging to GDS and views, 7 threads
     - 18:14
     - 18:43
   * - lane to GDS and views, 7 threads
     - 18:13
     - 19:01
   * - top to GDS, 8 threads
     - 19:01
     - 19:21
   * - ECO lane to GDS, 7 threads
     - 19:01
     - 19:25

``qrd_lane`` and ``qrd_staging`` end in SIGNOFF PASS (29 passed each), and
their ``record`` checks pass against the w12 figures (19 of 19 items each), so
the layouts of r12 were reproduced from the committed files. Flat timing, the
scan shift simulation (19 of 19) and the four-state simulation pass, and so
do the ECO revision's four-state, scan shift and flat timing checks.

Three things failed:

- ``signoff run`` of ``qrd_lane_eco`` failed ``bench``, ``coverage``,
  ``mutants`` and ``gatesim`` on one run::

      fail run/test=ring: BENCH FAIL ring cycle 4371 ring_out_data expected 0001 got 3f01

  The ECO configuration ran the testbench against ``tests/cases``, whose
  traces are the base model's. The ring case writes 0x3F01 to ``CTRL``, and
  the ECO revision keeps the field in bits 13:8, so only its read-back
  differs, as the specification gives. The ECO configurations now run a
  patched copy of the testbench that reads the ECO model's traces from
  ``build/eco/cases`` (``eco/tb.patch``), with four of the floor's directed
  cases added, since sign-off takes at most twelve runs. With that, the ECO
  lane's ``bench`` passes 16 of 16 items and ``coverage`` and ``mutants``
  pass (``signoff run --only`` at ``6a6658f``).
- The kernel's out-of-memory killer stopped both tops' sign-off runs::

      Out of memory: Killed process 23993 (python3) ... anon-rss:9167836kB
      Out of memory: Killed process 17706 (python3) ... anon-rss:8699892kB

  Both tops' runs (about 9 GB each) ran beside the ECO revision's flat timing
  (four OpenSTA sessions of the whole hierarchy), and beside the grid DRC and
  a release run of the lane started by hand in other folders.
  ``scripts/signoff_all.sh`` now runs the own checks of both revisions first
  and the two tops' sign-off runs side by side at the end, and no other run
  was started beside r14 in that phase.
- ``make handoff`` stopped on the ECO top's netlist
  (``cp: cannot stat 'build/eco/qrd_top/pnr/final.v'``): its hand-off named
  the netlist and parasitics without making them. They are prerequisites now.
  The base revision's views and the ECO lane's were written.

The ECO lane's layout stage (``reports/eco_floor.rpt`` of r13)::

    cells created 175, flops 18
    repair: 4 hold buffers
    nets touched by the change 300
    cells: base 76925, added 179, moved 0, removed 0
    normalize stage setup slack at SS: 447.7 ps (reserve 80 ps)
    worst slack max 40.6
    worst slack min 7.2
    slew: 0 pins over the limit, capacitance: 0

Grid DRC g1
-----------

``make grid-drc-top`` ran in a clone of its own on the top's grid stage of
r13 (``4_pdn.odb`` of r13, commit ``e03896a``; the grid's inputs are the same
at ``6a6658f``), with the 831 unplaced cells taken out of the grid's
database. ``drc`` passes 3 of 3 items in 4,418 s at ``-j 4``::

    gds/wires  0 wires, vias or pins of the database are missing from the GDS
    gds/cells  0 cells differ between the GDS and the database
    deck       ran 258 rules
    note: the deck ran on 270 of the die's 1350 windows; --seed draws others
    note: 91249 markers lie in 15 rules that stock blocks break too, and are not judged

So the top's grid, with its M7 straps, is clean before anything is routed on
it, and ``grid_drc`` leaves ``signoff/pending``.

Release run of the lane
-----------------------

``signoff run --release`` of ``qrd_lane`` on the lane of r13 ended in
SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults). It ran while ``signoff/pending`` still held the ``grid_drc`` row.

Run r14
-------

``make signoff`` at ``6a6658f`` in a fresh clone, started at 20:18 with an
empty build folder. No other run shared the machine after the partitions'
sign-off runs, except the view checks at two threads.

.. list-table:: step times of r14 (``build/signoff.log``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - synthesis, lane floorplan
     - 20:18
     - 20:20
   * - staging to GDS and views
     - 20:20
     - 20:55
   * - lane to GDS and views
     - 20:20
     - 21:16
   * - top to GDS; ECO lane to GDS
     - 21:16
     - 21:35; 21:39
   * - partitions' sign-off runs, ECO lane's
     - 21:16; 21:39
     - 21:41; 22:04
   * - own checks of both revisions
     - 21:35
     - 21:56
   * - both tops' sign-off runs, side by side
     - 22:04
     - 22:59
   * - hand-off views
     - 22:59
     - 23:01

Every step passed but one::

    -- 22:59:12 signoff qrd_top_eco FAILED (log build/signoff-steps/signoff_qrd_top_eco.log)
       ERROR goals        2 of 3 items passed, 0 s
               error eco_cells: this run measured no figure cells_added; ...
       SIGNOFF FAIL qrd_top_eco (not signed off): 28 passed; failed: frozen, goals
    -- 22:59:24 signoff qrd_top passed
    make signoff: 1 steps failed

.. list-table:: sign-off runs w14
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Other figures
   * - ``qrd_lane``
     - SIGNOFF PASS, 29 passed, ``record`` 19 of 19
     - +43.2 / +6.4
     - IR drop 0.83 / 1.19%, power 51.1 mW (estimate), wire 311,440 um
   * - ``qrd_staging``
     - SIGNOFF PASS, 29 passed, ``record`` 19 of 19
     - +4.3 / +6.2
     - IR drop 0.48 / 0.48%, power 135.9 mW (estimate), wire 270,880 um
   * - ``qrd_top``
     - SIGNOFF PASS, 30 passed (``levels`` and ``record`` among them)
     - +29.6 / +9.7
     - IR drop 0.88 / 0.90%, power 341.1 mW (estimate), outline 128,715 um2, DRC and LVS pass
   * - ``qrd_lane_eco``
     - SIGNOFF PASS, 29 passed (``record`` N/A: first run, figures written)
     - +40.6 / +7.2
     - ``frozen`` 0 changes, ``eco_cells`` 179 (at most 300), power 51.2 mW
   * - ``qrd_top_eco``
     - SIGNOFF FAIL, 28 passed; ``frozen`` and ``goals`` fail
     - +29.6 / +9.7
     - every other check passes, ``levels`` on the ECO lane's PASS; power 341.3 mW

The ECO top's ``frozen`` check stops before it compares anything::

    error run: frozen.start is the final layout itself

The ECO top's database is the base top's: the ECO lanes keep the base
lane's abstract (``make eco-top`` stops otherwise), so the top's own cells,
wires, tree and pins do not change, and the ECO shows only in the GDS, the
lanes' netlists and views and the RTL. A copy of the database under another
path gives the same error (``signoff run --only frozen``), so the command
compares content. The goal ``eco_cells`` reads the figures of that check and
fails with it. Both stay in ``signoff/pending`` as ``tool:`` rows, and
``make eco-top-frozen`` stands in: it compares the ECO lane's abstract, the
top's streamed DEF and the top's database with the base's, byte for byte.
On r14 all three are the same, and ``make eco-top-frozen-bad`` fails it
with one pin of the lane's abstract moved by 96 nm.

Own checks of r14: flat timing passes in both modes at every corner
(``func``: setup +23.4 ps at SS, hold +6.2 ps at FF; ``shift``: hold +8.8 ps
at FF), on the ECO revision too (+27.0, +6.2 and +7.3 ps); the scan shift
simulation passes 19 of 19 checks, and 16 of 16 on the ECO lane and top; the
four-state simulation passes on both revisions; the clock tree report and
the routed-cell and SLVT checks pass (SLVT 1.0% in the lane, 0.4% in staging
and in the top).

``make handoff`` wrote the views of both revisions in 80 s. ``make
check-views`` ran on the views of r13 (the same layouts, as the ``record``
checks show) and on the ECO lane's of r14. The LEF pins agree with the
routed pins and the pin order files at every level, and the setup and hold
arcs agree within 2.7 ps. The clock-to-output arcs do not::

    qrd_top flow slow: FAIL 326 arcs beyond 5 ps, worst output max dm_data[84] fall
      from clk rise: view 940.82 ps, flat 955.08 ps, difference -14.26 ps
    qrd_top flow typical: FAIL 624 arcs beyond 5 ps, worst output min ring_out_valid
      fall from ring_clk rise: view 854.73 ps, flat 402.11 ps, difference +452.62 ps

OpenSTA's ``write_timing_model`` builds each output's table from its max
arrival, so the min arrival at an output is not in the views; on the ring
outputs the two differ by hundreds of ps. At the top, the output table at
46 fF leaves out the added delay of the port wire under load, 14 to 15 ps.
This is the ``views`` row of ``signoff/pending``. All five bad inputs of
``make check-views-bad`` fail for their own reason (a swapped pin pair, a
setup arc 20 ps late, a setup arc removed, an unparsed line, a missing
view).

Release runs
------------

``signoff run --release`` on the r13 layouts: ``qrd_lane`` and
``qrd_staging`` end in SIGNOFF PASS. On r14, started at 23:19 on
``qrd_top``, ``qrd_lane``, ``qrd_staging`` and ``qrd_lane_eco`` side by side:
``qrd_staging`` SIGNOFF PASS (29 passed), ``qrd_lane`` SIGNOFF PASS (29
passed) and ``qrd_lane_eco`` SIGNOFF PASS (30 passed, ``record`` compared
with its w14 figures). ``qrd_top`` SIGNOFF PASS (30 passed, ``levels`` and ``record`` among them) at 00:15. The ECO top's release was not run,
since its ``frozen`` and ``goals`` checks cannot pass.

Comparison of the revisions
---------------------------

.. list-table:: lane, r14 and w14
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - cells synthesized
     - 65,512
     - 65,294
   * - cells added / moved / removed by the ECO stage
     -
     - 179 / 0 / 0 (18 flops, 157 logic cells, 4 hold buffers)
   * - cell area
     - 9,679.8 um2
     - 9,701.7 um2
   * - wire length
     - 311,440 um
     - 314,040 um
   * - setup / hold, worst of every mode and corner
     - +43.2 / +6.4 ps
     - +40.6 / +7.2 ps
   * - normalize stage setup slack at SS, ``scripts/loop_slack.tcl``
     - +532.9 ps
     - +478.7 ps, against the 80 ps reserved
   * - normalize stage setup slack at SS, ECO stage's report
     -
     - +447.7 ps (``eco_floor.rpt``, after the stage's repair)
   * - worst stage of the rotation loop, ``scripts/loop_slack.tcl``
     - +42.3 ps (array, stages 14 and 15)
     - +42.3 ps (the same)
   * - rotation loop
     - 16 cycles
     - 16 cycles (87.281 cycles a record in both)
   * - power, workload at TT (estimate)
     - 51.14 mW
     - 51.18 mW
   * - flat timing of the top, ``func`` setup at SS / hold at FF
     - +23.4 / +6.2 ps
     - +27.0 / +6.2 ps
   * - flat timing of the top, ``shift`` hold at FF
     - +8.8 ps
     - +7.3 ps

``scripts/loop_slack.tcl`` was run by hand on both routed lane databases of
r14 after ``make signoff`` ended (wires estimated from placement, as the
script does). The floor's comparison and multiplexers take 54 ps of the
normalize stage's slack, which keeps 478.7 ps against the 80 ps reserved;
every other stage of the loop is unchanged, the worst being the array's at
+42.3 ps, so the loop stays at 16 cycles. The 18 new flops sit on
six existing leaf buffers of the lane's ``clk`` tree (``frozen``:
``clock_tree`` 0 changes, with the flops listed under ``except``).
