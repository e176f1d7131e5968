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

The flow mode leaves ``scan_en`` free and times it as an input of both clocks.
OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so
with ``scan_en`` held the registers behind clock gates would be untimed in
shift and would get no hold repair. With ``scan_en`` free the shift paths are
timed at the 1,250 ps period of ``clk``, which is pessimistic for setup and
exact for hold.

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
   * - ``scan_in``, ``scan_out`` odd bits, ``scan_en``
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
outline and one channel, about 110 um. The same holds for ``dm_*`` on the east
side. With the kit's signal wire RC (32 ohm/um, 0.173 fF/um) and a
``BUFx4_ASAP7_75t_R`` at the port and one repeater halfway, the SS corner
gives about 118 ps of buffer delay and 17 ps of wire delay, so 150 ps is
allowed for each top route. Staging then gets the top's budget plus that
allowance:

.. list-table::
   :header-rows: 1

   * - Staging ports
     - Top budget
     - Top route
     - Staging budget, in and out
   * - ``est_*``
     - 810
     - 150
     - 960
   * - ``dm_*``
     - 560
     - 150
     - 710

This leaves staging 1,215 - 960 = 255 ps between an estimator pin and its
register, so the stream's input and ready registers must stand at the west
pins.

Channels between lanes and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane data pins face staging across a channel of at most 12 um, and every
output on either side of it is registered. The driving side keeps 315 ps for
clock-to-output and its own route to the pin, and its output delay is
therefore 1,215 - 315 = 900 ps. The channel allowance is 35 ps: the 12 um wire
takes about 1 ps, and the rest covers a difference of up to 30 ps between the
mean clock arrivals of the two partitions, which the top's clock tree must
hold. The receiving side's input delay is 315 + 35 = 350 ps, which leaves it
865 ps (crossbar to the bank address pins in staging, result queue in the
lane).

Top strip
~~~~~~~~~

The scheduler and the registered resets stand in the top strips, up to about
200 um of wire from a partition pin. Inputs from the strip (``start``,
``start_count``, ``core_rst``) have 600 ps, which leaves the partition 615 ps
to its first register. Outputs to the strip (``lane_ready``, ``batch_ready``,
``batch_count``) have 700 ps, which leaves the partition 515 ps from its
register and the top 700 ps for route, scheduler logic and setup.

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
``clk`` and bit 1 to ``ring_clk``. ``scan_en`` is timed against both clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - In
     - Out
   * - ``qrd_lane``
     - ``rd_data``, ``res_ready``
     - 350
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
     - 960
     - 960
   * - ``qrd_staging``
     - ``dm_*``
     - 710
     - 710
   * - ``qrd_staging``
     - ``lane_*`` inputs
     - 350
     -
   * - ``qrd_staging``
     - ``lane_rd_data``, ``lane_res_ready``
     -
     - 900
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

The sign-off configurations of the partitions hold these budgets as their
``[[timing.port]]`` entries. The split is a plan, and it can only be confirmed
by flat timing of the placed levels.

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
with a delay-driven ABC script over the LVT, RVT and SLVT libraries with a
1,250 ps target. Flops are ``DFFHQN`` (``DFFHQx4`` has no scan twin), and the
flow swaps them to ``SDFH`` after floorplan. Flops keep their RTL names with a
suffix for the inferred type.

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
