Clean run r15, sign-off runs w15 and release runs v2
====================================================

Run r15 is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a fresh clone at
commit ``ccaf67d`` with an empty build folder, followed in the same command
by ``make release``. It is the first whole run in which every configuration
of both revisions, the ECO top included, ends in SIGNOFF PASS. Two changes
since r14 (``6a6658f``) made that run:

- The hand-off and partition views carry clock-to-output tables timed at
  every load point, and a min view for each corner (integration notes,
  Hand-off views). The top's flow reads the partitions' min views for its
  min analysis, so the top's layout differs from r14's; the partitions'
  layouts do not.
- The ECO top's ``frozen`` check starts from the base top's routed DEF, since
  signoff stops the check on a start database whose content equals the final
  one, which the ECO top's database does by construction (run w14).

``SIGNOFF_RECORD=1`` wrote each configuration's figures to
``runs/signoff.csv`` in place of comparing them, because the top's figures
move with its new layout, so ``record`` reads N/A in w15. The release runs
v2 compare against those figures.

Step times
----------

.. list-table:: step times of r15 (``build/signoff.log``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - synthesis, lane floorplan
     - 01:09
     - 01:11
   * - staging to GDS and its views, corners side by side
     - 01:12
     - 01:41
   * - lane to GDS and its views, corners side by side
     - 01:11
     - 02:01
   * - top to GDS; ECO lane to GDS
     - 02:01
     - 02:19; 02:23
   * - partitions' sign-off runs; the ECO lane's
     - 02:01; 02:23
     - 02:25; 02:46
   * - own checks of both revisions
     - 02:19
     - 02:40
   * - both tops' sign-off runs, side by side
     - 02:46
     - 03:34
   * - hand-off views, both revisions
     - 03:34
     - 03:35
   * - hand-off views against the layout, both revisions
     - 03:35
     - 04:17

Timing each output's table at seven loads adds about two minutes to each
corner's view of the lane and one to staging's; the three corners now run
side by side.

Layouts
-------

The lane, staging and the ECO lane are byte for byte those of r14
(``final.odb`` compared with ``cmp``), as are their sign-off figures. The
top's database differs: it has 2,810 cells against 2,812, 534.97 um2 of cell
area against 535.12, and 142,973 um of wire against 142,976.

Sign-off runs w15
-----------------

.. list-table:: sign-off runs w15, commit ``ccaf67d``
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
     - Other figures
   * - ``qrd_lane``
     - SIGNOFF PASS, 28 passed
     - +43.2 / +6.4
     - power 51.1 mW (estimate), wire 311,440 um
   * - ``qrd_staging``
     - SIGNOFF PASS, 28 passed
     - +4.3 / +6.2
     - power 135.9 mW (estimate), wire 270,880 um
   * - ``qrd_top``
     - SIGNOFF PASS, 29 passed
     - +25.4 / +9.6
     - IR drop 0.88 / 0.90% (estimate), power 341.1 mW (estimate), outline 128,715 um2
   * - ``qrd_lane_eco``
     - SIGNOFF PASS, 29 passed
     - +40.6 / +7.2
     - ``frozen`` 0 changes, ``eco_cells`` 179 (at most 300), power 51.2 mW (estimate)
   * - ``qrd_top_eco``
     - SIGNOFF PASS, 30 passed
     - +25.4 / +9.6
     - ``frozen`` 0 changes of ports, pins, pin order, outline, placement and clock tree; ``eco_cells`` 0 (at most 0); power 341.3 mW (estimate)

``record`` is N/A in every run (figures written). The top's setup slack
fell from +29.6 to +25.4 ps and its hold slack from +9.7 to +9.6 ps. Its
flow read the partitions' new views, whose min side is up to 183 ps earlier
on the ring outputs; which repair moved the worst setup path was not
traced. Flat timing of the top reads +26.1 ps at SS against +23.4 ps in
r14.

Own checks of r15
-----------------

- Flat timing, base: ``func`` setup +26.1 ps at SS and hold +6.2 ps at FF,
  ``shift`` hold +8.8 ps at FF, every corner met. ECO: +25.7, +6.2 and
  +7.3 ps.
- Scan shift simulation 19 of 19, and 16 of 16 on the ECO lane and top.
- Four-state simulation passes on both revisions.
- Clock tree report and the routed-cell and SLVT checks pass: 322,788
  placed cells and 28 SRAMs over all levels, SLVT 1.0% in the lane, 0.4% in
  staging and in the top.
- Loop-stage slack (``scripts/loop_slack.tcl``, run by hand on r15's two
  lane databases after the tops' sign-off runs; ``make loop-slack`` was
  added afterwards): the figures equal r14's, as the databases do. The
  normalize stage (generator stage 4) has +532.9 ps in the base and
  +478.7 ps in the ECO lane, and the worst loop stage is the array with
  +42.3 ps.

Hand-off views against the layout
---------------------------------

``make check-views`` and ``check-views-eco`` ran at the end of
``make signoff`` and fail, the only two failed steps of the run (``make
signoff: 2 steps failed``):

- LEF pins: pass at every level of both revisions.
- ``qrd_lane``, ``qrd_staging`` and the ECO lane: every setup, hold and
  clock-to-output arc (max and min view) within 0.01 ps at every corner.
- ``qrd_top``, base and ECO: setup and hold within 2.7 ps, output min within
  3.3 ps, output max within 3.7 ps at typical, but at slow::

      qrd_top flow slow: FAIL 36 arcs beyond 5 ps, worst output max ring_out_valid fall
        from ring_clk rise: view 1152.41 ps, flat 1158.64 ps, difference -6.24 ps

  (ECO top: 1176.52 against 1182.71 ps, -6.20 ps). The 36 arcs are the ring
  outputs. The top's views session reads the partitions by their views,
  whose clock-to-output tables are indexed by load alone, while the
  partitions' ring clock pins see a 24 to 29 ps transition in the top (read
  on r14's top with the new views). Writing the partitions' views with
  those transitions set at their clock ports, by hand on r14's layouts,
  left the top's output arcs 5.7 ps late and its setup arcs 9.9 ps off
  (``est_data[23]``), so it was not kept. Against the views of r14, the
  output min arcs were up to 453 ps late and the top's output max up to
  15.1 ps early; the ``views`` row of ``signoff/pending`` keeps the 6.2 ps.

The two new bad inputs fail as intended, on r14's layouts with views built
by the new scripts: ``views-bad-late_min_arc`` (a min table 20 ps late:
``worst output min ring_out_data[2] rise``) and ``views-bad-no_min_view``
(``missing file``), and so does ``views-bad-late_arc``. The other three bad
inputs were not run again.

Release runs v2
---------------

``make release`` started at 04:17 on the build of r15, after ``make
signoff``, with all five configurations side by side (partitions at
``-j 2``, tops at ``-j 5``). About 25 minutes in, the kernel's out-of-memory
killer stopped the base top's run::

    Out of memory: Killed process 3932 (python3) ... anon-rss:13149932kB

The other four ran on. ``qrd_top``'s release run was started again by hand
at 05:08 with its own ``--out`` (``build/signoff-release/qrd_top_rerun``),
at ``-j 8`` beside the ECO top's, once the partitions' runs had ended.
``make release`` now runs the partitions side by side and then the two tops
side by side (``b3f6738``), as ``make signoff`` does; that order was not run
in full.

.. list-table:: release runs v2 on the build of r15
   :header-rows: 1

   * - Configuration
     - Verdict
     - ``record`` against w15
     - Ended
   * - ``qrd_lane``
     - SIGNOFF PASS, 29 passed
     - 19 of 19
     - 05:06
   * - ``qrd_staging``
     - SIGNOFF PASS, 29 passed
     - 19 of 19
     - 04:41
   * - ``qrd_lane_eco``
     - SIGNOFF PASS, 30 passed
     - 20 of 20
     - 05:08
   * - ``qrd_top_eco``
     - SIGNOFF PASS, 31 passed
     - 20 of 20
     - 05:28
   * - ``qrd_top``
     - SIGNOFF PASS, 30 passed (rerun)
     - 19 of 19
     - 05:59

``signoff/pending`` held the ``views`` row during these runs; it names no
check of ``signoff``.
