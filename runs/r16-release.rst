Clean run r16, sign-off runs w16 and release runs v3
====================================================

Run r16 is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a fresh clone at
commit ``8092879`` with an empty build folder, started at 12:30. It is the
run of release 1.0.1. No RTL changed since r15 (``ccaf67d``), and every
routed database is byte for byte r15's (``final.odb`` of the lane, staging,
the top and the ECO lane compared with ``cmp``). What changed:

- The top's Liberty views are timed flat, in a session that reads the
  routed top with its partitions' routed netlists and SPEFs
  (``flow/pnr/views_flat.tcl``), one corner a session (integration notes,
  Hand-off views).
- ``make loop-slack`` and ``loop-slack-eco`` read the routed SPEF with
  propagated clocks, fail on a loop stage that is negative or not found, and
  run inside ``make signoff``.
- The ECO configurations' bench holds all seven of the floor's directed
  cases in four runs: three pairs joined into one case each, and
  ``eco_midwrite`` alone (verification document, Joined cases).
- New reports in ``make signoff``: the worst paths of every sign-off run and
  of flat timing (``make worst-paths``), and utilization and channel widths
  (``make report-floor``).
- The view checks run three corners at a time.

``SIGNOFF_RECORD=1`` wrote the figures of each configuration to
``runs/signoff.csv``. The file came out unchanged, so every figure of w16
equals w15's, the ECO runs' bench figures included.

Step times
----------

.. list-table:: step times of r16 (``build/signoff.log``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - synthesis, lane floorplan
     - 12:30
     - 12:32
   * - staging to GDS and its views
     - 12:33
     - 13:01
   * - lane to GDS and its views
     - 12:32
     - 13:20
   * - top to GDS; ECO lane to GDS
     - 13:20
     - 13:37; 13:41
   * - partitions' sign-off runs; the ECO lane's
     - 13:20; 13:41
     - 13:43; 14:03
   * - own checks of both revisions
     - 13:37
     - 13:58
   * - both tops' sign-off runs, side by side
     - 14:03
     - 14:51
   * - worst paths, hand-off views of both revisions
     - 14:51
     - 15:09
   * - hand-off views against the layout, base; ECO
     - 15:09; 15:17
     - 15:17; 15:23

Each flat view session of the top took about 9 minutes and 7.0 GB (timed
on r15's layout), against under a minute for the session that read the
partitions by their views.

Sign-off runs w16
-----------------

Every configuration ends in SIGNOFF PASS with the figures of w15:

.. list-table:: sign-off runs w16, commit ``8092879``
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ps)
   * - ``qrd_lane``
     - SIGNOFF PASS, 28 passed
     - +43.2 / +6.4
   * - ``qrd_staging``
     - SIGNOFF PASS, 28 passed
     - +4.3 / +6.2
   * - ``qrd_top``
     - SIGNOFF PASS, 29 passed
     - +25.4 / +9.6
   * - ``qrd_lane_eco``
     - SIGNOFF PASS, 29 passed
     - +40.6 / +7.2
   * - ``qrd_top_eco``
     - SIGNOFF PASS, 30 passed
     - +25.4 / +9.6

The ECO runs' ``bench`` passed its twelve runs, among them the joined cases
``eco_boundary_resets``, ``eco_floor_max_zero`` and
``eco_rank_zero_column``, and ``gatesim`` and ``mutants`` passed on the new
run list.

Hand-off views against the layout
---------------------------------

In r15 the top's view session read its partitions by their views. Their
clock-to-output tables are indexed by load alone, at the clock transition
they were written with, while the partitions' ring clock pins see 24 to
29 ps in the top, so 36 ring-output max arcs at slow read up to 6.2 ps
early::

    qrd_top flow slow: FAIL 36 arcs beyond 5 ps, worst output max ring_out_valid fall
      from ring_clk rise: view 1152.41 ps, flat 1158.64 ps, difference -6.24 ps

The top's views are now timed with the partitions' netlists and SPEFs, as
flat timing and the check read them. The flat netlist has no supply ports,
so the supply pins of the top's LEF are added to the view (the first
session without them failed the check on ``supply pin VDD of the routed
database is not in the view``). The LEF is written from the routed
database by ``flow/pnr/abstract_lef.tcl`` and is byte for byte r15's.

.. list-table:: the top's views against its routed layout timed flat, worst difference (ps)
   :header-rows: 1

   * - Arcs of ``qrd_top``
     - r15, partitions by their views
     - r16, flat
   * - output max, slow (``ring_out_valid`` fall, view / flat)
     - -6.24 (1152.41 / 1158.64), 36 arcs beyond 5 ps
     - -0.00 (1158.64 / 1158.64)
   * - output max, typical
     - -3.72
     - -0.00
   * - output min, typical; fast
     - -3.31; -2.45
     - -0.00; +0.00
   * - setup, slow; typical
     - +2.46; +1.05
     - -0.00; -0.00
   * - hold, typical; fast
     - +2.68; +1.80
     - +0.00; +0.00
   * - verdict, base and ECO top
     - FAIL at slow
     - PASS at every corner

The top's arcs now agree exactly, as its views and the check time the same
netlists and parasitics, so the check at the top now shows that the views
were written and read back without loss rather than that two analyses
agree. The lanes and staging are unchanged, within 0.01 ps. ``make
signoff`` ended with no failed step: ``make signoff: 0 steps failed``.

Worst paths
-----------

``make worst-paths`` ran after the tops' sign-off runs and read every
``setup.rpt`` and ``hold.rpt`` of w16 and the flat reports of r16. The
excerpts are in ``build/paths/worst_paths.txt``; the worst path of each
level, mode, corner and check is tabled in ``runs/r16-worst-paths.rst``
(written by ``scripts/worst_paths_rst.py``). They equal those read from
w15's reports and from the release runs v2 and v3. The three thinnest margins:

Staging, ``func`` setup at SS, +4.3 ps::

    start    dm_ready (input port clocked by clk)
    end      dm_data[40]$_DFF_P_
    launch   clk edge 0.0, clock 373.6 at g_bank[9].u_buffer.held_data[21]$_DFF_P_/CLK (input delay reference), input delay 740.0
    capture  clk edge 1250.0, clock 1569.2 at dm_data[40]$_DFF_P_/CLK, latency 319.2, skew -54.4
    arrival 1503.3  required 1507.5  (uncertainty -35.0, pessimism +0.0, setup -26.6)
    stage    51.2  fanout3480/Y (BUFx2_ASAP7_75t_L)
    stage    48.2  fanout3479/Y (BUFx2_ASAP7_75t_SL)
    stage    47.0  place1409/Y (BUFx3_ASAP7_75t_L)

The path is the demapper's ready into the load enable of the ``dm_data``
output register bank, against the 740 ps input budget. Three buffers in
series (``place1409``, then ``fanout3480`` and ``fanout3479``, 16 loads
each) take 146 ps of its 390 ps, and a hold buffer (``hold10136``, 33 ps)
sits on it, because the port's minimum input delay is zero. The capture
register's clock arrives 54.4 ps before that of the input delay's
reference register, and an input path gets no pessimism credit. The first
thing to try is a shallower, stronger enable tree in staging's flow (one
buffer level less is worth about 50 ps). A later ``dm_data`` clock would
also help setup, but ``dm_data[40]`` has only +23.7 ps of hold at FF. In
the assembled top the same port is timed from the top's own path and every
``func`` path at SS has at least +26.1 ps (flat timing).

Flat ``func`` hold at FF, +6.2 ps::

    start    u_staging/g_bank[0].u_buffer.held_data[35]$_DFF_P_
    end      u_staging/g_bank[0].u_ram.u_ram/wd_in[35] (fakeram_256x64)
    launch   clk edge 0.0, clock 383.6 at u_staging/g_bank[0].u_buffer.held_data[35]$_DFF_P_/CLK
    capture  clk edge 0.0, clock 436.0 at u_staging/g_bank[0].u_ram.u_ram/clk, skew +52.4
    arrival 462.2  required 456.0  (uncertainty +8.0, pessimism -38.0, hold +50.0)
    stage    35.9  u_staging/g_bank[0].u_buffer.held_data[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    stage    19.1  u_staging/_13391_/Y (AO21x1_ASAP7_75t_L)
    stage    17.7  u_staging/hold8130/Y (BUFx2_ASAP7_75t_R)

It is staging's own worst hold path (+6.2 ps in ``qrd_staging`` too). The
SRAM view's fixed 50 ps hold time, typical-only and read at every corner,
and the 14.4 ps by which the SRAM's clock arrives late after pessimism
removal take up most of the 78.6 ps data path, which already holds the
hold buffer ``hold8130``. The first thing to try is one more delay cell
ahead of ``wd_in[35]``, which has +531 ps of setup at SS, in staging's
hold repair. The next margins of the flat top would then be the lanes'
``res_data[70]/SI`` scan paths at +6.4 ps.

Flat ``shift`` hold at FF, +8.8 ps: a one-inverter hop inside the loop
context (``u_lane1/u_loop.ctx[6][79]`` to ``ctx[7][79]``, 34.6 ps of data
path) against 13.0 ps of late capture clock after pessimism removal, 8 ps of
uncertainty and a 4.9 ps hold time, the same in all four lanes. The lane's
hold repair targets 10 ps on estimated wires and its second round only runs
on a negative hold slack, so this path kept +8.8 ps. A hold cell on
``ctx[7][79]/D``, which has over 1.1 ns of setup, would be tried first, but
it changes the base lane's layout and every configuration would then be
signed off again.

Rotation loop
-------------

``make loop-slack`` now times the routed lane on its SPEF with propagated
clocks, as signoff does, where r15's figures came from placement parasitics
and ideal clocks. Paths that end outside the loop are left out: the plain
session measures the port budgets from the ideal clock edge (``lane_enabled``
reads -292.3 ps), while the constraints place them at register clock
arrivals.

.. list-table:: worst setup slack of each loop stage at SS (ps), r16
   :header-rows: 1

   * - Stages
     - Base
     - ECO
     - r15, placement parasitics, base
   * - 1 and 16, loop control, operands and write-back
     - +67.3
     - +60.3
     - +81.4
   * - 2
     - +130.4
     - +129.9
     - +135.9
   * - 3
     - +173.2
     - +168.5
     - +178.4
   * - 4, normalize
     - +509.6
     - +447.7
     - +532.9
   * - 5
     - +663.3
     - +664.3
     - +683.6
   * - 6
     - +361.9
     - +360.8
     - +349.5
   * - 7
     - +148.2
     - +147.0
     - +152.5
   * - 8
     - +74.1
     - +73.3
     - +71.8
   * - 9
     - +78.6
     - +76.6
     - +114.0
   * - 10
     - +105.4
     - +105.0
     - +105.9
   * - 11
     - +60.1
     - +58.8
     - +72.5
   * - 12
     - +65.2
     - +65.7
     - +98.9
   * - 13, generator outputs
     - +80.9
     - +74.3
     - +105.2
   * - 14 and 15, array
     - +43.2
     - +40.6
     - +42.3

The array's figures equal the lanes' sign-off setup slack. The ECO's
normalize stage reads +447.7 ps, as in the ECO stage's own report.
``make loop-slack-bad`` fails as intended on a clock 200 ps faster
(``is negative``) and with stage 7 cut from timing (``no path ends in
generator stage 7``), on r15's lane.

Other own checks
----------------

Flat timing, scan shift, four-state simulation, clock tree report, routed
cells and SLVT share pass on both revisions with r15's figures. ``make
report-floor`` reads 55.4% and 51.9% utilization at floorplan (cells and
SRAMs over the core) and six channels of 11.976 to 12.000 um. At
``8092879``, ``make clock-report`` ran at SS and FF, and
``scripts/clock_tree.sh`` gave the top the slow partition views at every
corner other than FF. ``8913282`` gave it the typical views at TT, and
``eb1fb76`` made SS, TT and FF the report's default corners. ``make
clock-report`` at ``eb1fb76`` on r16's databases (``CLOCK_OUT`` of its
own) then passed at all three corners, with SS and FF figures equal to
r16's; the integration notes' table is generated from its summary.

Release runs v3
---------------

``make release`` ran once in r16's clone at ``8092879`` on r16's build,
from 16:01 to 17:17, with the order of the committed recipe: the three
partitions side by side at ``-j 4``, then the two tops side by side at
``-j 7``. It is the first time that order ran whole. Nothing was killed and
no run was started again; memory in use was 25 GB or less of the machine's 47 GB
at the three samples taken. ``signoff`` was version 1.6d. The checkout's
``signoff/pending`` still held the ``views`` row of r15, which ``8913282``
removed once r16's view checks had passed; the row names no check of
``signoff``.

.. list-table:: release runs v3 on the build of r16
   :header-rows: 1

   * - Configuration
     - Verdict
     - ``record`` against ``runs/signoff.csv`` (w16)
     - Ended
   * - ``qrd_staging``
     - SIGNOFF PASS, 29 passed
     - 19 of 19
     - 16:14
   * - ``qrd_lane``
     - SIGNOFF PASS, 29 passed
     - 19 of 19
     - 16:26
   * - ``qrd_lane_eco``
     - SIGNOFF PASS, 30 passed
     - 20 of 20
     - 16:28
   * - ``qrd_top``
     - SIGNOFF PASS, 30 passed
     - 19 of 19
     - 17:16
   * - ``qrd_top_eco``
     - SIGNOFF PASS, 31 passed
     - 20 of 20
     - 17:17

Setup and hold slack equal w16's in every configuration: lane +43.2 / +6.4
ps, staging +4.3 / +6.2, top +25.4 / +9.6, ECO lane +40.6 / +7.2, ECO top
+25.4 / +9.6. ``make worst-paths PATHS_SIGNOFF=build/signoff-release``
read the release runs' reports: its excerpts differ from w16's only in the
line that names each run's folder, and ``scripts/worst_paths_rst.py`` makes
the same rows from them as in ``runs/r16-worst-paths.rst``.
