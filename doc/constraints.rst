Bitterroot-QRD constraints
==========================

Each level (``qrd_top``, ``qrd_lane`` and ``qrd_staging``) has one body of
constraints in ``flow/constraints/LEVEL.sdc`` and three small files that
select the mode and read it: ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` for
sign-off, and ``LEVEL_flow.sdc`` for placement and repair. Times are in ps and
loads in fF. The constraints are read from the project root.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - Used by
   * - ``func``
     - 1,250 ps
     - 10,000 ps
     - held at 0
     - sign-off
   * - ``shift``
     - 10,000 ps
     - 10,000 ps
     - held at 1
     - sign-off
   * - ``flow``
     - 1,250 ps
     - 10,000 ps
     - free
     - floorplan, placement, clock tree and repair

Every clock has 35 ps of setup and 8 ps of hold uncertainty. Cell and net
delays are derated by 5% early and late. The SRAM views are typical-only, so
their cell delays take 10% instead, and every figure through an SRAM is an
estimate. Every input is driven by ``BUFx2_ASAP7_75t_R`` (the clock inputs
too), and every output loads 10 fF.

Port delays count from the mean clock arrival at the level's own registers
(``at_mean_arrival`` of the sign-off kit). Before the clock tree is built this
is the ideal clock edge, and from the tree on the register nearest the mean
serves as reference pin. The flow must therefore read the constraints again
after clock tree synthesis, with ``clock_tree_built`` set, before timing
repair.

The flow mode leaves ``scan_en`` free. OpenSTA passes no clock edge through an
ICG whose test enable is held at 1, so with ``scan_en`` held the registers
behind clock gates would be untimed in shift and would get no hold repair.
With ``scan_en`` free the shift paths are timed at the 1,250 ps period of
``clk``, which is pessimistic for setup and exact for hold.

Sign-off times the registers behind clock gates in ``shift`` as well. On the
routed partitions of release 1.0.1 (run m1, the layouts of commit ``96a0dd0``
built again), ``signoff run --only slack,clocks,constrained`` gave every
register clock pin a clock arrival in both modes (9,204 in the lane, 2,353 in
staging). The registers reached from an ``ICGx1_ASAP7_75t_R`` output through
clock buffers were traced on the same databases (2,830 in the lane, 1,636 in
staging), and 5,628 and 3,271 of the run's ``shift`` hold endpoints are on
them. The worst of those endpoints has 6.4 ps of slack in the lane and 9.9 ps
in staging, both at FF. A plain OpenSTA session with the kit's Liberty and the
``shift`` constraints leaves every one of these registers without a clock
arrival, although ``check_setup -no_clock`` reports none, so a ``shift``
result from outside sign-off does not cover them.

``scan_en`` has one input delay, on ``clk``, of half the ``clk`` period in
every mode (625 ps in ``func`` and ``flow``, 5,000 ps in ``shift``). Both
sign-off modes hold it by case analysis, so only the flow times its paths.
There the enable would otherwise get one 1,250 ps cycle to reach every scan
flop and clock gate, and its paths to ``ring_clk`` registers would fall under
the 1,250 ps bound of the crossings. Both are too short for the top, where
``scan_en`` crosses the die before it enters a lane. The enable switches only
between shift cycles, which are 10,000 ps on both clocks, so the flow mode
bounds every path from ``scan_en`` by 10,000 ps with ``set_max_delay``. The
hold checks to ``clk`` registers stay in place. A second input delay on
``ring_clk`` must not be added, because the ``ring_clk`` to ``clk`` bound
would then apply to a path that starts 5,000 ps into the ring cycle and fail
every ``clk`` scan flop by about 4.5 ns.

Top port budgets
----------------

The budgets of ``qrd_top`` are the locked limits. Minimum delays are 0 at
every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in / out
     - ``shift`` in / out
   * - ``est_*``
     - ``clk``
     - 810 / 810
     - 5,000 / 5,000
   * - ``dm_*``
     - ``clk``
     - 560 / 560
     - 5,000 / 5,000
   * - ``ring_*``
     - ``ring_clk``
     - 5,000 / 5,000
     - 5,000 / 5,000
   * - ``scan_in``, ``scan_out`` even bits, ``scan_en``
     - ``clk``
     - 625 / 625
     - 5,000 / 5,000
   * - ``scan_in``, ``scan_out`` odd bits
     - ``ring_clk``
     - 5,000 / 5,000
     - 5,000 / 5,000
   * - ``rst_n``, ``ring_rst_n``
     - none
     - bounded, see `Exceptions`_
     - bounded

Partition port budgets
----------------------

A partition port budget is the share of a path that the other side leaves to
the partition. Every boundary path of the design starts and ends at a
register, so the two sides of a path together must fit in one period less the
setup uncertainty, 1,250 - 35 = 1,215 ps. Where a path runs through the top,
the top's wiring takes a share of its own.

Top routes
~~~~~~~~~~

The estimator pins of the top lie on its west edge between lanes 0 and 1, and
those of staging on its west edge, so each ``est_*`` wire crosses a lane
outline and one channel. The same holds for ``dm_*`` on the east side. Each
top route is measured on the placed top with the partitions' views, at SS with
placement parasitics and the ``func`` constraints, by ``report_checks
-through`` every staging pin. For an input it is the arrival at the staging
pin less the top's input delay, so it includes the port driver and the
buffers that the top inserts. For an output it is the arrival at the top's
port less that at the staging pin. The allowance of each group covers the
largest route with at least 10 ps to spare, and staging gets the top's budget
plus the allowance. The routes below are those of the placement described in
`Placed check`_.

.. list-table::
   :header-rows: 1

   * - Staging ports
     - Top budget
     - Largest route
     - Allowance
     - Staging budget
     - Left to staging
   * - ``est_*`` inputs
     - 810
     - 171
     - 190
     - 1,000
     - 215
   * - ``est_ready``
     - 810
     - 153
     - 170
     - 980
     - 235
   * - ``dm_ready``
     - 560
     - 166
     - 180
     - 740
     - 475
   * - ``dm_*`` outputs
     - 560
     - 160
     - 180
     - 740
     - 475

Of staging's ports facing the top, only the estimator inputs have a minimum
delay other than 0. Their top route runs through a chain of four repeaters,
which takes 91 to 96 ps at FF on the placed top (run r10, at its global
route, with placement parasitics). Staging counts 40 ps of it as the minimum
input delay in both modes. With staging clocked 50 ps after the top's
registers, which the top's clock stage aims at (26.2 ps at SS and 36.2 ps at
FF on the routed top of run r30), 41 ps of the chain's 91 remain past
staging's clock, 1 ps more than counted; the top's own sign-off checks hold at the staging pins against
the partition's view, so the route is checked there. With
a minimum of 0, staging padded every estimator input with four or five hold
buffers, which left only 6 to 11 ps between the setup and hold limits of
these paths after layout (run r10), and its setup missed by 17.9 ps.

The 215 ps left at the estimator inputs holds only the input buffer and one
level of logic, so the stream's input flops stand at the west pins, and
``est_valid`` and ``est_last`` reach the ``est_ready_q`` register only as its
last selects. ``est_ready`` leaves that register through the reset gate alone.
On the demapper side, ``dm_ready`` decides the pop of the result queue and
fans out to every bit of its head, which takes most of the 475 ps.

Channels between lanes and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane data pins face staging across a channel of at most 12 um, and every
output on either side of it is registered. The pins of a bus are spread along
both outlines, so the top's wires run along the channel and are longer than
its width, and none of them is buffered.

The offset below is staging's mean register clock arrival less a lane's. The
top's clock stage aims at 50 ps on estimated wires (Bitterroot-QRD floorplan,
section Clock tree and routing), but on the routed top the lanes' own mean
arrivals differ by up to 57 ps, and flat timing of run r30 put staging 3.2 ps
before to 53.4 ps after the lanes at SS and 29.8 ps before to 21.6 ps after
them at FF. The channel budgets hold any offset from -35 to +60 ps with at
least 10 ps to spare on each of the four checks, so that each partition's own
sign-off covers its channel paths as the top clocks them. Flat timing reports
the offsets of each run (``clk mean register arrival``) beside the channel
paths each way, as the cross-check.

For setup, the driver keeps a share of the 1,215 ps for clock-to-output and
its own route to the pin, the top's wire and the offset against the path take
theirs, and the receiver's input delay is the rest less the spare:

.. list-table::
   :header-rows: 1

   * - Direction
     - Driver keeps (output delay)
     - Largest wire delay
     - Offset against setup
     - Spare
     - Receiver input delay
     - Left to receiver
   * - lane to staging
     - 315 (900)
     - 122
     - 35, staging early
     - 13
     - 485
     - 730
   * - staging to lane
     - 305 (910)
     - 15
     - 60, staging late
     - 10
     - 390
     - 825

For hold, the minimum delays count no wire. The driver holds its outputs past
its own clock (a negative minimum output delay), the receiver takes data
before its own (a negative minimum input delay), and together they cover the
offset against the path and the spare:

.. list-table::
   :header-rows: 1

   * - Direction
     - Driver holds (minimum output delay)
     - Receiver takes early (minimum input delay)
     - Offset against hold
     - Spare
   * - lane to staging
     - 60 (-60, lane)
     - 10 (-10, staging)
     - 60, staging late
     - 10
   * - staging to lane
     - 45 (-45, staging)
     - 0 (0, lane)
     - 35, staging early
     - 10

The minimum delays apply in every mode. Lane to staging, most of the hold is
the lane's, since each of its channel outputs leaves one register; staging
laid out with 20 ps at its channel inputs missed setup at global route, for a
cause not found (run r28), and takes 10 ps.

The longest channel wire carries ``lane_enabled`` (122 ps). It reaches staging
with a slew of about 430 ps, which the staging constraints, with their
``BUFx2_ASAP7_75t_R`` driver, do not model, so the spare in the receiver's
budget must cover it.

Top strip
~~~~~~~~~

The scheduler and the registered resets stand in the top strips, up to about
200 um of wire from a partition pin. Inputs from the strip (``start``,
``start_count``, ``core_rst``) have 600 ps, which leaves the partition 615 ps
to its first register. Outputs to the strip (``lane_ready``, ``batch_ready``,
``batch_count``) have 700 ps, which leaves the partition 515 ps from its
register and the top 700 ps for route, scheduler logic and setup.

Staging's budgets toward the top's own logic (estimator, demapper and strip
ports) count from staging's clock, which the top's clock stage aims 50 ps
after the top's registers (26.2 ps at SS and 36.2 ps at FF on the routed top
of run r30). On those paths the top therefore has up to 50 ps less than its
budget for setup from a staging output and more into a staging input, and
must hold its data up to 50 ps longer at staging's inputs. The top's sign-off times these
paths against staging's views with the offset.

Ring
~~~~

Each ring stop registers its output, and each hop runs between two stops on
``ring_clk`` (10 ns). Ring inputs have 5,000 ps and ring outputs 6,000 ps,
which leaves 3,965 ps to the driving stop, 1,035 ps for the longest hop
(lane 1 to lane 2, across staging) and 4,965 ps to the receiving stop. At the
top, lane 3's output delay of 6,000 ps covers the top's own 5,000 ps at
``ring_out``. ``ring_id`` is tied in the top and is timed as a ring input.

Scan and shift
~~~~~~~~~~~~~~

Scan ports and, in ``shift``, every ``clk`` port take half the period of the
chain's clock, as at the top. ``scan_in[0]`` and ``scan_out[0]`` belong to
``clk`` and bit 1 to ``ring_clk``. ``scan_en`` is timed against ``clk`` alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - In
     - Out
   * - ``qrd_lane``
     - ``rd_data``, ``res_ready``
     - 390
     -
   * - ``qrd_lane``
     - ``lane_enabled``, ``rd_*``, ``res_*`` outputs
     -
     - 900
   * - ``qrd_lane``
     - ``core_rst``, ``start``, ``start_count``
     - 600
     -
   * - ``qrd_lane``
     - ``lane_ready``
     -
     - 700
   * - ``qrd_staging``
     - ``est_*``
     - 1,000
     - 980
   * - ``qrd_staging``
     - ``dm_*``
     - 740
     - 740
   * - ``qrd_staging``
     - ``lane_*`` inputs
     - 485
     -
   * - ``qrd_staging``
     - ``lane_rd_data``, ``lane_res_ready``
     -
     - 910
   * - ``qrd_staging``
     - ``core_rst``, ``start``
     - 600
     -
   * - ``qrd_staging``
     - ``batch_ready``, ``batch_count``
     -
     - 700
   * - both
     - ``ring_*``
     - 5,000
     - 6,000

Minimum delays are 0 but at the channel ports (`Channels between lanes and
staging`_: -60 ps at the lanes' outputs, -10 ps at staging's inputs, -45 ps
at staging's outputs) and at staging's estimator inputs (40 ps, `Top
routes`_). The sign-off configurations of the partitions hold these budgets,
minimum and maximum, as their ``[[timing.port]]`` entries.

Placed check
~~~~~~~~~~~~

The budgets were checked on a placement of the three levels (``make
place-top``) without timing repair, at SS with placement parasitics, the
``func`` constraints and ideal clocks. The routes in the tables above come
from the same placement. A path between staging and a top port has an end-to-end
slack equal to the staging slack plus the part of the allowance that its
route leaves. A channel path has the slacks of both partitions plus the part
of the allowance that the wire and a 30 ps clock difference leave. The check
ran with the channel budgets of its time (a clock difference of 30 ps, lane
channel inputs at 385 ps, staging channel outputs at 900 ps and minimum
delays of 0) and was not run again with the present ones.

.. list-table::
   :header-rows: 1

   * - Path
     - Partition slack
     - Spare allowance
     - End-to-end slack
   * - ``est_*`` inputs
     - 15 (staging)
     - 19
     - 35
   * - ``est_ready``
     - 26 (staging)
     - 17
     - 43
   * - ``dm_ready``
     - 13 (staging)
     - 14
     - 27
   * - ``dm_*`` outputs
     - 293 (staging)
     - 20
     - 313
   * - lane to staging
     - 72 (lane) + 87 (staging)
     - 18
     - 177
   * - staging to lane
     - 88 (staging) + 269 (lane)
     - 25
     - 382

The partition views carry the delay of the partition's still unbuffered clock
net as a clock tree path, and with ideal clocks the top subtracts it from
every clock-to-output arc. Until the clock trees are built the top therefore
sees the outputs of staging about 0.4 ns and those of a lane about 2.6 ns too
early, and its own slack on those paths means nothing. The end-to-end slacks
above use the partitions' own clock-to-pin delays instead. The views' setup
arcs at the partition inputs come within about 40 ps of the partitions' own
paths.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Constraint
     - Levels
     - Reason
   * - ``set_case_analysis 0 scan_en`` in ``func``, ``1`` in ``shift``
     - all
     - selects capture or shift, each timed in its own mode
   * - ``set_max_delay 1250 -ignore_clock_latency`` between ``clk`` and ``ring_clk``, both ways
     - all
     - the ring stop's toggles pass two-flop synchronizers and the words that they qualify are held by the sender, so a one-period bound keeps the crossing short without a phase relation
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - all
     - asynchronous clocks have no hold relation
   * - ``set_max_delay 1250 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - top
     - the resets are asserted asynchronously and released through the reset synchronizers, so they carry a bound and no port budget
   * - ``set_max_delay 10000`` from ``scan_en``, in ``flow`` only
     - all
     - the enable switches only between shift cycles of 10,000 ps on both clocks, and sign-off never sees the bound because both sign-off modes hold ``scan_en``

No clock groups or full false paths are used, because they would remove the
bound on the crossings. The crossings are listed in the sign-off
configurations as ``synchroniser`` (toggles and the reset state passed between
domains), ``qualified`` (held access and response words) and, at the top,
``reset`` for ``rst_n`` and ``ring_rst_n`` in ``func``.

Synthesis
---------

``flow/synth/synth.tcl`` synthesizes one level at a time (``make synth-lane``,
``synth-staging``, ``synth-top``) at the SS corner. It reads the level's RTL
with ``read_slang`` and the SRAMs as black boxes from their Liberty. The top
reads the partitions' sources for their ports only and keeps them as black
boxes. Multipliers are built as radix-4 Booth arrays and every carry chain as
a Kogge-Stone prefix tree. Against the default ripple carries this cut the
lane's failing register endpoints (ideal clocks, before buffering) from 773
to 466 for 7% more cell area. The
script maps no full-adder cells, runs no early ABC pass, and maps logic once
with a delay-driven ABC script over the LVT libraries with a 950 ps target
(``SYNTH_VTS`` and ``SYNTH_ABC_PS`` in the Makefile), 300 ps inside the
1,250 ps period; SLVT is left to the repair after placement. Flops are
``DFFHQN`` (``DFFHQx4`` has no scan twin), and the flow swaps them to
``SDFH`` after floorplan. Flops keep their RTL names with a suffix for the
inferred type.

Clock gates (``ICGx1_ASAP7_75t_R``) are inferred for every enable shared by at
least eight flops. Synchronous resets are kept out of the flops until then,
because the gating pass skips any flop with a reset. The gate's test enable
``SE`` is connected to ``scan_en`` in the netlist.

The SLVT share is checked after every synthesis by ``scripts/slvt_share.py``
against the limit of 28% of the cells. ``scripts/cell_counts.py`` sums the
cells over the levels (four lanes, staging and the top's own), and
``scripts/utilization.tcl`` gives the utilization of a placed partition.

Design descriptions
-------------------

``designs/qrd_top.json``, ``designs/qrd_lane.json`` and
``designs/qrd_staging.json`` are generated by ``scripts/make_designs.py``
(``make designs``) from the RTL folders, and must be generated again when a
source file is added or removed. The partitions are tested where they stand,
by the top's testbench (instances ``dut.u_lane0`` and ``dut.u_staging``).
