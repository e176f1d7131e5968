Bitterroot-QRD floorplan
========================

The detector is placed as three levels. The lane partition (``qrd_lane``) is
hardened once and placed four times, the staging partition (``qrd_staging``)
once, and the top (``qrd_top``) places both as blocks beside its own logic.
The outlines of every level were derived from the synthesized cell area at
RTL freeze and are fixed since then.

Flow
----

Each level runs the same stage scripts in ``flow/pnr/``, and each stage reads
the checkpoint of the stage before it from ``build/LEVEL/pnr/`` and writes its
own. ``make place-lane``, ``place-staging`` and ``place-top`` run a level to
detailed placement, and ``floorplan-lane`` and ``gpl-lane`` (likewise for the
other levels) stop after the grid and after global placement. A stage reruns only when the checksum of its
inputs (scripts, the previous checkpoint, netlist, SDC and the settings in
``flow/pnr.mk``) changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - Work
   * - 1
     - ``floorplan.tcl``
     - ``1_floorplan.odb``
     - netlist, scan flop swap, outline, rows and tracks
   * - 2
     - ``macros.tcl``
     - ``2_macros.odb``
     - SRAMs or partitions placed by rule, status FIRM
   * - 3
     - ``pins.tcl``
     - ``3_pins.odb``
     - ports on their edges
   * - 4
     - ``pdn.tcl``
     - ``4_pdn.odb``
     - tap cells, supply connections, power grid
   * - 5
     - ``global_place.tcl``
     - ``5_global_place.odb``
     - timing-driven global placement with the flow SDC
   * - 6
     - ``scan.tcl``
     - ``6_scan.odb``
     - scan chains stitched by location
   * - 7
     - ``detail_place.tcl``
     - ``7_place.odb``
     - ``repair_design``, detailed placement, placed timing at SS

``views.tcl`` then writes a routed partition's LEF abstract and its timing
models for the top (``make abstract-lane``, ``abstract-staging``), and
``make pnr-images`` draws the pictures in ``doc/images/``. Every run uses four
threads. Timing is read with the SS Liberty of all three threshold flavours
and the typical SRAM views, with the flow SDC (``LEVEL_flow.sdc``), which
leaves ``scan_en`` free.

Outlines
--------

The outlines were derived at RTL freeze as follows, and ``floorplan.tcl`` now
holds them as fixed core sizes in sites (0.432 um) and rows (0.54 um). It
stops when a netlist no longer fits them: when the SRAMs do not fit by the
placement rules below, or when a partition's cells and SRAMs fill more than
its utilization target plus 2 points.

A partition's core area was its cell area after the scan swap plus its SRAM
area, divided by the target utilization, in the shape nearest the target
aspect that still held the SRAMs. The die is the core plus a margin of
1.08 um on each side (4.32 um at the top).

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization target
     - Core, sites x rows
     - Core
     - Die
     - Die area
   * - ``qrd_lane``
     - 55%
     - 375 x 200
     - 162.00 x 108.00 um
     - 164.16 x 110.16 um
     - 18,084 um2
   * - ``qrd_staging``
     - 52%
     - 299 x 358
     - 129.17 x 193.32 um
     - 131.33 x 195.48 um
     - 25,672 um2
   * - ``qrd_top``
     - set by the partitions
     - 1,120 x 468
     - 483.84 x 252.72 um
     - 492.48 x 261.36 um
     - 128,715 um2

The smallest cores that hold the SRAMs are 2 x 33.6 + 3 x 2 = 73.2 um high
for the lane (two factor buffers and three halos) and 4 x 16.72 + 6 x 10 =
126.9 um wide and 4 x 42 + 5 x 2 = 178 um high for staging, which therefore
stands upright. At the netlists of run r16 the lane's cells and SRAMs fill
55.4% of its core and staging's 51.9%.

The top's die is two lane widths, the staging width and two 12 um channels
across. Its height is the larger of the staging height and two lane heights
with one channel and a 20 um strip for the top's own logic above them.

Macro placement
---------------

The SRAMs are found by their master names and placed by rule. Every SRAM has
all its signal pins on its west edge on M4, so an SRAM placed R0 has its pins
facing west and one placed MY has them facing east. Only R0 and MY are used.
Each SRAM keeps a 2 um halo free of cells and other macros, and a channel of
10 um in front of its pin edge is kept free of other macros. Origins snap to
the 48 nm M4 and M5 pitch, which keeps the SRAM pins on their tracks.

Lane (drawn R0, as placed for ``u_lane2`` and ``u_lane3``):

- The two factor buffers (``fakeregfile_128x64``) stand stacked on the east
  edge, one halo inside the core, with origins 35.616 um apart (33.6 um and
  a halo, snapped up), and centred in height.
  Their pins face the array to the west.
- The seed table (``fakeram7_256x32``) stands in its own column one channel
  west of the factor buffers' pin edge, centred in height, with its pins
  facing the generator to the west.
- The lane's data ports are on its west edge, towards staging.

Staging:

- The sixteen banks (``fakeram_256x64``) stand in four columns of four,
  banks 0 to 3 in the outer west column, 4 to 7 in the inner west column, and
  so on eastwards.
- The west columns are MY and the east columns R0, so every pin edge faces
  the central spine. The outer columns keep one channel to the die edge for
  the port logic and one channel in front of their pins.
- The spine between the inner columns holds the write path, crossbar and
  collector.

Top:

- ``u_lane0`` (north) and ``u_lane1`` (south) are MY on the west, ``u_lane2``
  (north) and ``u_lane3`` (south) R0 on the east, so every lane's data edge
  faces staging.
- ``u_staging`` stands in the middle, 12 um from the lane columns, on the
  lower core edge with the southern lanes.
- The two lanes of a column are 12 um apart. That channel carries ``est_*``
  on the west and ``dm_*`` on the east.
- Origins snap down to the 48 nm pitch, so a channel may come out up to
  48 nm narrower than 12 um. The mirrored lanes move a further 24 nm east,
  which puts their north pins on the top's M5 tracks.
- The top's own logic (ring stop, scheduler, synchronizers) is fenced into
  the strip north of the lanes for global placement. The fence is removed
  before detailed placement, because the detailed placer treats every region
  as exclusive and would find no row for the tie cells and buffers that
  repair adds beside the lanes' north pins. Repair buffers may use the
  channels.

Pins
----

Ports are placed on M4 on the west and east edges and on M5 on the north and
south edges.

.. list-table::
   :header-rows: 1

   * - Level
     - West
     - East
     - North
     - South
   * - ``qrd_lane``
     - ``rd_*``, ``res_*``, ``lane_enabled``
     -
     - clocks, resets, ``ring_*``, ``start``, ``start_count``, ``lane_ready``, ``scan_*``
     -
   * - ``qrd_staging``
     - lane 1 slices, ``est_*`` and lane 0 slices, from south to north
     - lane 3 slices, ``dm_*`` and lane 2 slices, at the same heights
     - clocks, resets, ``ring_*``, scheduler ports, ``scan_*``
     -
   * - ``qrd_top``
     - ``est_*``, in the channel between lanes 0 and 1
     - ``dm_*``, in the channel between lanes 2 and 3
     - ``clk`` and ``ring_clk`` above the middle of staging, resets, ``ring_*``
     - ``scan_*``, the lanes' at the foot of the channel beside their lanes

A lane bus of staging (``lane_rd_data``, ``lane_res_data`` and the others)
carries lane l in slice l, and each slice is placed on the edge that faces
its lane. Staging and the two southern lanes stand on the top's lower core
edge, so the bands on staging's edges are taken from the lane's die height
H: the southern lane's slices between 2 um and H - 2 um, the stream between
H and H + 12 um (the channel), and the northern lane's slices from
H + 14 um up. The staging pin stage therefore reads the lane's floorplan.

Power grid
----------

Both partitions and the top share one grid pattern. Supplies are ``VDD`` and
``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Offset
     - Use
   * - M1, M2
     - 0.018 um
     - row
     -
     - rails on every row
   * - M5
     - 0.12 um
     - 5.4 um
     - 0.3 um
     - straps, and vias down to the SRAMs' M4 supply pins
   * - M6
     - 0.288 um
     - 5.4 um
     - 0.513 um
     - straps, and the partitions' supply pins
   * - M7
     - 0.544 um
     - 2.176 um
     - 1.0 um
     - top only: straps over the partitions, and the top's supply pins

A partition's supply pins are its M6 straps, so the partition routes on M1
to M6 and keeps M7 free for the top. The SRAMs have their own macro grid,
which connects their M4 supply pins to the M5 straps that cross them. At the
top, a macro grid on each partition connects the top's M7 straps to the
partition's M6 pins. Every M6 to M7 connection uses a cut pitch of
0.34 x 0.08 um, because the default V6 arrays put cuts 34 nm apart where the
rules want 45 nm.

The top's M7 straps carry the partitions' whole current (four lanes and
staging, about 340 mW at SS) down to their M6 pins. M7 may be at most
0.64 um wide (rule M7.W.2), and its width must be an odd multiple of 32 nm
(M7.W.3), so the straps stay at 0.544 um and are placed five times as densely
as in the first grid, which gives five times the V6 connections into each
partition. ``make grid-drc-top`` streams the grid stage with the partitions'
GDS and runs the sign-off DRC on it before anything is placed on the grid.
On the grid of run r13 it passed (run g1: no marker beyond the stock blocks'
rules in 270 of the 1,350 windows, 4,418 s at ``-j 4``).

Tap cells (``TAPCELL_ASAP7_75t_R``) are placed every 25 um along each row and
as end caps at both ends of every row segment, including the short rows
beside macros. Rows are cut 2 um around every macro. Every cell is then
within 30 um of a tap along both its wells.

Placement and scan
------------------

The synthesized netlist maps every flop to ``DFFHQN``. The floorplan stage
rebuilds each one as the ``SDFH`` flop of the same drive and flavour, with
``SE`` on ``scan_en``. Synchronizer stages (instance names matching
``*sync*``) stay plain flops and are in no chain, as do the reset
synchronizer's flops, which have an asynchronous reset and no ``DFFHQN``
form. Clock gates must have their test enable on ``scan_en`` as well, and
the swap moves any that are not.

Synthesis keeps the names of the first stages, and a second stage is found
as the flop that a first stage feeds through at most two gates, so both stay
out of the chains. The floorplan check finds them the same way.

Global placement is timing-driven in the partitions, with a target density
of 0.62 in the lane and 0.60 in staging, and one site of padding on each side
of a cell. The top (density 0.50) is placed without timing, because the
timing-driven mode diverges (GPL-0305) on its few fenced cells.

After global placement, the chains are stitched by location: one chain for
each clock domain, found with ``all_registers -clock``, walked as a
serpentine over 5 um bands, starting at the edge nearer its ``scan_in``. ``SI`` of
each flop takes ``QN`` of the one before, so every chain inverts at each
stage. The chain's old ``scan_out`` driver (a tie cell) is removed.

In the lane, the flops behind one clock gate are chained as a serpentine of their own,
entered where the main serpentine reaches their centre. A hop between a
gated branch and another branch is a hold path with the skew of the two
branches and no logic. Chained by place alone, the lane's context store,
whose ten entries lie interleaved bit by bit, took 1,694 hold buffers on its
entries' scan inputs at the clock tree stage, and the stage as a whole 5,350,
against 2,052 in release 1.0.1's lane. Chained by gate, the stage took 1,238.
Staging and the top keep the chains of release 1.0.1, since their layouts are
not reopened by the context store.

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk`` chain
     - ``ring_clk`` chain
   * - ``qrd_lane``
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``scan_in[1]`` to ``scan_out[1]``
   * - ``qrd_staging``
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``scan_in[1]`` to ``scan_out[1]``
   * - ``qrd_top``
     - ``scan_in[10]`` to ``scan_out[10]``
     - ``scan_in[11]`` to ``scan_out[11]``

Timing-driven global placement strings ``scan_en`` through a chain of slew
buffers, about 1.7 ns long across a lane. The last stage removes those
buffers and lets ``repair_design`` rebuild the net as a tree with a fanout
limit of 16. It also buffers every port (``buffer_ports``), gives every tie
cell load its own tie cell (``repair_tie_fanout``), fixes slew, capacitance
and fanout (the chain nets included), and detailed placement legalizes.

Partition views for the top
---------------------------

``write_abstract_lef -bloat_occupied_layers`` gives each routed partition's
outline, pins and obstructions. ``write_timing_model`` gives its timing at
each corner, in a session with that one corner, because with several corners loaded
every view takes the slow clock-to-output. ``set_driving_cell`` and
``set_load`` are ignored in that session, because the model would otherwise
count the clock port's driver into every arc and the flow's 10 fF output load
into every output arc, on top of the load that indexes its table. With the
load read, one staging output (``lane_rd_data[215]``) came out 13.8 ps too
slow at FF, which hid hold misses at the top.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed level and its flow settings
to the targets above. ``make check-floorplan-lane`` (and ``-staging``,
``-top``) runs it and writes ``build/LEVEL/pnr/reports/check_floorplan.rpt``.
Each item prints PASS or FAIL, and the run fails on any FAIL or on an error
that stops the check.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``settings/*``
     - halo 2 um, channel 10 um, top routing layer M6 (partitions) or M7 (top), utilization 55% or 52%, chains as in the table above, top channel 12 um
   * - ``outline/utilization``
     - cells and SRAMs of the floorplan checkpoint within 1 point of the target
   * - ``outline/aspect``
     - within 10% of the shape, or height set by the SRAM stack
   * - ``macros/*``
     - R0 or MY only, inside the core, no cell or macro inside a halo, 9.5 um clear in front of every pin edge
   * - ``arrangement/*``
     - the level's macro arrangement, the top's channels between 11.5 and 12 um, and every netlist cell of the top north of the lanes
   * - ``pins/sides``
     - every port on its edge, and the top's streams inside their channels
   * - ``layers/top``
     - no supply wire or pin above the level's top layer
   * - ``grid/*``
     - supply pins on M6 (M7 at the top), every macro supply pin on its net, ``check_power_grid`` clean on both nets
   * - ``taps/reach``
     - every cell within 30 um of a tap in its row or in the row that shares the well
   * - ``placement/*``
     - ``check_placement`` clean, nothing unplaced
   * - ``scan/*``
     - no plain flop but the synchronizer stages, every ``SE`` on ``scan_en`` (through repair buffers), each chain unbroken from its ``scan_in`` to its ``scan_out`` and on one clock, no synchronizer stage in a chain, every scan flop in a chain

Utilization and channels
------------------------

Utilization is the area of the standard cells and the SRAMs over the core
area, the measure from which the outlines were derived. Tap and tie cells count
as cells, because they take row sites, and fill is left out. The cells over
the core less the SRAMs are given beside it. That figure reads low in staging,
where the SRAMs take 45% of the core.

``make report-floor`` writes both figures to ``build/floor/floor.rpt`` for the
lane and staging at the floorplan checkpoint and at the routed database, and
measures the channels of the routed top. A channel is the gap between two
partition instances whose placed outlines overlap along one axis, with no
other partition between them, and it must be at most 12 um
(``FLOOR_CHANNEL_MAX``). ``FLOOR_DB_LEVEL_STAGE`` and ``FLOOR_TOP_DB`` select
other databases. The run fails on a wider channel, on a missing database, on a
top with fewer than two partition instances or no channel, and on an instance
of a class that it does not know. ``make report-floor-bad`` shows it failing
on a limit below the widths, on a copy of the top with ``u_lane0`` moved 2.4 um
north, on a missing database and on a lane given as the top.

On the databases of run r16 it gives the figures below (cells over the core
less the SRAMs in parentheses).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qrd_lane``
     - ``qrd_staging``
   * - Core
     - 17,496.0 um2
     - 24,970.8 um2
   * - SRAMs
     - 912.9 um2
     - 11,235.8 um2
   * - Cells at floorplan, routed
     - 8,785.5 um2, 9,744.7 um2
     - 1,733.2 um2, 2,712.8 um2
   * - Taps, routed
     - 64.9 um2
     - 200.1 um2
   * - Utilization at floorplan
     - 55.4% (53.0%)
     - 51.9% (12.6%)
   * - Utilization, routed
     - 60.9% (58.8%)
     - 55.9% (19.8%)

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
   * - ``u_lane0`` to ``u_lane1``, ``u_lane2`` to ``u_lane3``
     - 12.000 um
   * - ``u_lane0`` and ``u_lane1`` to ``u_staging``
     - 11.976 um
   * - ``u_lane2`` and ``u_lane3`` to ``u_staging``
     - 12.000 um

The two lane columns stand 155.3 um apart with staging between them, so that
gap is not a channel.

Results
-------

The placed figures come from ``build/LEVEL/pnr/reports/place.rpt``,
``floorplan.rpt`` and ``scan.rpt`` of run r16, read at SS with ideal clocks and
placement parasitics after setup repair. Setup slack is the same with
``scan_en`` held at 0 as in ``func``. The utilization at floorplan counts the
synthesized cells and the SRAMs (the partitions at the top) over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qrd_lane``
     - ``qrd_staging``
     - ``qrd_top``
   * - Die (um)
     - 164.2 x 110.2
     - 131.3 x 195.5
     - 492.5 x 261.4
   * - Utilization at floorplan
     - 55.4%
     - 51.9%
     - 80.3% (partitions included)
   * - Placed cells (no taps)
     - 69,046
     - 13,818
     - 1,332
   * - Tap cells
     - 2,225
     - 6,862
     - 4,598
   * - Macros
     - 3
     - 16
     - 5
   * - Setup WNS
     - +11.8 ps
     - +16.4 ps
     - +14.7 ps
   * - Hold WNS (no clock tree)
     - +20.1 ps
     - +12.3 ps
     - +23.6 ps
   * - Scan flops (chains ``clk`` and ``ring_clk``)
     - 9,191
     - 2,327
     - 195

The top is placed with the slow views that ``views.tcl`` writes from the
routed partitions.

The pictures show each level's routed database of run r31 (M1 and M2
hidden), drawn by ``make pnr-images``.

.. figure:: images/qrd_lane.png

   ``qrd_lane``, R0: factor buffers on the east edge, the seed table one
   channel inboard, data pins on the west edge.

.. figure:: images/qrd_staging.png

   ``qrd_staging``: four bank columns facing the central spine.

.. figure:: images/qrd_top.png

   ``qrd_top``: lanes 0 and 1 (MY) on the west, staging in the middle, lanes
   2 and 3 (R0) on the east, M7 straps over the partitions.

Clock tree and routing
----------------------

The partitions continue from the placed checkpoint through six more stages, the lane through seven.
Each stage reads both corners: SS for setup and FF for hold, with the
typical SRAM views in both. A partition's own views for the top are read from
``NAME_slow.lib`` and ``NAME_fast.lib`` where they exist. ``make cts-lane``,
``groute-lane``, ``route-lane``, ``eco-lane`` and ``final-lane`` (likewise for
the other levels) stop after each stage, and ``final-LEVEL`` ends with the GDS.
``PNR_THREADS`` sets the thread count of these stages (4 unless given).

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - Work
   * - 8
     - ``cts.tcl``
     - ``8_cts.odb``
     - clock trees, setup and hold repair
   * - 9
     - ``route_global.tcl``
     - ``9_groute.odb``
     - global route, repair on routed parasitics, antenna check
   * - 10
     - ``route_detail.tcl``
     - ``10_route.odb``
     - detailed route
   * - 11
     - ``eco.tcl``
     - ``11_eco.odb``
     - repair on extracted parasitics, then the whole block routed again
   * - 12
     - ``eco_round2.tcl``
     - ``12_eco.odb``
     - the repairs again on the wires extracted after stage 11, where they find work
   * - 13, the lane only
     - ``vt_recover.tcl``
     - ``13_vt.odb``
     - RVT masters for logic cells with setup slack to spare, for leakage
   * - final
     - ``finish.tcl``
     - ``final.odb``
     - filler, DEF and netlist, extraction and routed timing

The trees of ``clk`` and ``ring_clk`` are built with a ``BUFx12`` root and
``BUFx4`` to ``BUFx12`` buffers in LVT, the flavour of the flops. Clock wires
are estimated with the M5 resistance (19 ohm/um) instead of the platform's
clock figure of 51 ohm/um. No non-default rule is applied, because repair
after the tree stops on the tree's rules.

The SRAM clock pins (``clk``, ``wclk`` and ``rclk``) are disconnected before
the tree is built. Left on the net, they would get a tree of their own,
clocked well ahead of the registers, and every SRAM input would need about
50 ps of hold buffering. After the tree, each pin gets a ``BUFx12`` of its own.
It is fed from the net of the same tree whose arrival, plus about 25 ps for
that buffer, is closest to the mean clock arrival of the registers that
write the SRAM, with 0.2 ps added for each micron to the net's driver. An SRAM
clock pin loads 25 fF, about four times the flops of a leaf together, so
hanging it on a register leaf (as in run r2) slowed that leaf's edge to 72 ps
at TT against the limit of 60 ps.

The lane's context store (specification, Context store) is written straight
from the ungated ``ctx[1]`` flops with no logic between ``QN`` and ``D``, and is
read into ``ctx[12]`` through its select. The entries should therefore be
clocked a little ahead of ``ctx[1]``, by about 10 ps, which the select's delay
covers on the read side. With the entries level with ``ctx[1]`` the write hop
took 1,585 hold buffers. After the SRAM clock pins, the store's ten gates are
hung together from the tree net that should bring their entries 10 ps ahead,
and hung again while any gate is more than 5 ps off, keeping the best of
three placements. The tree builder's own placement, with the entries 1 to
11 ps ahead, has so far come out best, and is kept. The stage writes each
pass to ``reports/store_gates.rpt``.

The ECO stage works on the routed database with parasitics extracted at
both corners. A register clock pin whose edge is slower than 60 ps at SS
(the limit applies at TT, so this leaves margin) gets a leaf buffer of its own
beside the nearest register leaf of its tree. ``repair_design``, hold repair
with a margin of 10 ps and setup repair follow. The cells that were placed
before are locked during legalization, so only new and resized cells move.
The stage extracts the routed block at its start, and extraction drops the
detailed router's patches from the wires in that session. Removing only the
wires of the touched nets then left 882,227 violations after the first pass
on the staging partition. The global router therefore guides the touched
nets (it routes only those while the old wires are present), every signal
wire is then removed, the other nets keep the guides of stage 9 (their cells
did not move), and the block is routed again in full. Stage 12 reads the
SPEF that stage 11 wrote after its database, and routes only the nets that
its repairs touch.

The ECO revision's lane is laid onto the base's routed database by
``eco_floor.tcl`` (``make eco-layout-lane``). It adds the floor's cells, hangs
the new flops on existing register leaves of the ``clk`` tree and in the scan
chain beside their neighbours, buffers hold on the pins of new cells only,
and legalizes with every base cell locked, so no base cell moves. It then
routes only the nets whose pins the change alters and the base nets that a
new cell would short, among the base's other wires, which stay as they are,
the clock trees' included (``eco_special.tcl``).

The detailed router rips up and moves wires of nets that it finds routed,
whatever their wire type, so the route runs in a scratch session
(``eco_scratch.tcl``) from a DEF of the stage's database. There every other
net is made special and loses its wire, whose shapes (segments, vias and the
router's patches) become routing obstructions, which neither router moves
and the detailed router keeps clear of; the touched nets are routed globally
and in detail, and the stage rebuilds their wires in its own database, op by
op. Held as special wires instead, the shapes did not stop the detailed
router, which put vias and wires on them and reported no violation (the
first ECO lane of run r32). A base net that a new cell would short is routed with the
touched nets: its M1 wires or vias over the cell, or its M2 within 40 nm of
the cell's own M2 shapes. So is a net whose shapes lie in a violation of a
scratch route, after which the scratch route runs again, four times at
most. A scratch route stops after 20 iterations, since a violation against
an obstruction stays through all of them. In run r32 the stage routed 423
nets again: 296 touched by the change, 113 that new cells short, and 14
named by the first two of three scratch routes. Nine of them belong to the
clock trees (integration notes, Clocks), besides the leaves that the new
flops join.

.. figure:: images/qrd_lane_eco.png

   ``qrd_lane`` of the ECO revision, routed by run r32 (commit ``fa79f22``).

The lane's leakage stage (``PNR_VT_LEVELS``) reads the routed block on
extracted wires and gives a logic cell in LVT or SLVT the RVT master of the
same function and size, which has the same footprint and pins, so no wire
changes. It swaps in two passes, at 300 and at 200 ps of setup slack at SS
through the cell, and only where every cell that drives it or that it drives
keeps 120 ps, and each driver 20 ps of hold: a driver sees the new cell's
input capacitance, and a load's output edge is the worst of all its
inputs', so a slower cell also slows paths that only pass its neighbours.
Swaps that no longer fit are undone in rounds. Clock tree cells, clock gates
and flops keep their masters. The stage fails if the worst setup or hold
slack or the slew and capacitance violations come out worse than before it
(``reports/vt.rpt``; the swapped cells in ``reports/vt_cells.txt``). The
floor of 100 ps lies above the 80 ps that the normalize stage reserves for
the ECO revision.

After the tree, ``clock_tree_built`` is set and the flow SDC is read again,
so that port delays count from the mean register arrival, and clocks are
propagated. Setup is repaired with a margin of 10 ps after the tree and 5 ps
after global route, and hold with a margin of 6 ps at both corners. The hold
margin covers the 4 to 6 ps by which hold inside a block reads worse in flat
timing of the top than in the block alone. ``scan_en`` stays free, so the
scan chains get their hold repair here.

Global routing uses M2 to M6 for signals and clocks, with 45% of M2 and 25% of
M3 to M6 held back for the detailed router. ASAP7 has no antenna rules, so
``repair_antennas`` and ``check_antennas`` find nothing. Detailed routing may
use M1 for pin access. Filler cells of all three flavours fill every row.
Timing at the final stage uses parasitics extracted with the platform's
``rcx_patterns.rules``.

``make final-lane`` streams ``final.gds`` with KLayout from the final DEF. A
run-time copy of the platform's technology file is written to
``build/LEVEL/pnr/klayout.lyt``, with LEF paths relative to that folder,
because KLayout resolves them from the DEF's folder and drops the vias
without an error when it cannot. The cell layouts are merged as instances.
The fake SRAMs have no layout and stay empty cells (``GDS_ALLOW_EMPTY``).

``make abstract-lane`` (and ``abstract-staging``) writes the views of the
routed partition for the top: ``NAME_slow.lib``, ``NAME_typical.lib`` and
``NAME_fast.lib``, each in a session with that one corner loaded, and the LEF
abstract ``NAME.lef``. The SS view is also written as ``NAME.lib`` for the
top's earlier stages. As for the placed views, ``set_driving_cell`` is ignored
in these sessions.

The routed partitions of run r3 give the figures below. Timing is the flow
SDC on extracted parasitics, the worst over both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qrd_lane``
     - ``qrd_staging``
   * - Hold buffers, tree / global route / ECO
     - 2,121 / 317 / 629
     - 58 / 469 / 322
   * - ``clk`` setup skew after the ECO
     - 239 ps
     - 215 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup WNS, global route
     - +5.2 ps
     - -116.7 ps
   * - Setup / hold WNS, routed
     - +35.8 / -2.1 ps
     - -98.2 / -5.3 ps
   * - Setup / hold WNS after the ECO
     - +36.9 / +7.3 ps
     - -14.2 / +0.2 ps
   * - Detailed route violations after the ECO
     - 0
     - 0
   * - Cell and SRAM area, utilization of the core
     - 10,586 um2, 60.5%
     - 14,003 um2, 56.1%

The top's router never takes a top net over a partition on M7, so a long
top net to a partition pin has to run along the channels. At the top the
partition clock pins are taken off the clock nets before the tree is built,
and the tree builder clocks only the top's own registers. ``block_clocks.tcl``
then feeds each partition pin from its clock port by a chain of ``BUFx12``
every 60 um along the shortest path through the channels (a grid of 2 um
squares outside every partition). The clock ports stand at the middle of the
north edge, above staging, so that the longest chains (to the southern lanes,
about 370 um) are as short as the channels allow.

Every register of the hierarchy should then see the same clock, because the
port budgets count from the mean clock arrival of the registers timed, and a
flat analysis takes that mean over the whole hierarchy. Each partition's
view session at the slow corner writes the mean register clock arrival
behind its clock ports (``qrd_lane_clock.txt``; in run r30, 353.1 ps of
``clk`` in the lane and 302.1 ps in staging). The stage adds it to each pin's arrival, takes
the latest result as the target, and pads the top's own tree at its root and
each early chain at its head with ``BUFx4`` stages until its registers are
within half a stage of the target.

Staging's ``clk`` pin is padded 50 ps past the common target. The registers
that take the estimator stream are clocked about 60 ps ahead of staging's
mean, and the estimator ports missed setup by 52 ps at the staging pins
without the offset (run r6). In run r30 the clock stage put staging's
registers at 780.7 ps and the lanes' at 731.5 to 741.0 ps on estimated wires
at SS, 39.7 to 49.2 ps apart. On the routed top the lanes' own mean arrivals
differ by up to 57 ps, the southern lanes' (1 and 3, with the longest chains)
latest: flat timing of r30 put staging 3.2 ps before to 53.4 ps after the
lanes at SS and 29.8 ps before to 21.6 ps after them at FF. The channel
budgets hold staging from 35 ps before to 60 ps after each lane with at least
10 ps to spare (constraints document, Channels between lanes and staging), and
flat timing reports the offsets of each run.

Each lane's two ``scan_in`` and two ``scan_out`` ports stand at the foot of
the channel beside its column. ``ports.tcl`` replaces the buffers that
placement put on those nets by a chain of ``BUFx12f`` every 60 um along the
channel to the lane's north pins, and does the same for each estimator and
demapper port and its staging pin with a ``BUFx12f`` every 50 um, because
the lower metals' resistance makes a single 180 um wire too slow. The chains
are marked ``dont_touch`` so that repair keeps them, except the net into a
partition input, which hold repair may delay. Every chain ends with a buffer
4 um before its load.

Any other load whose two L-shaped routes from its driver would both cross a
partition (90 in all: the ring hops between the lanes, the batch count into
the southern lanes) gets a chain of ``BUFx6f`` along the channels, since the
router would take its wire round the partition at about twice the length
that repair had buffered for. The stage then repairs long wires to at most
100 um and slew to 240 ps (the limit is 320 ps).

A clock gate whose enable is tied high (the present lane has one,
``_107101_``, in front of 208 loop context registers) is replaced by a wire
before the tree is built. OpenSTA passes no rising edge through such a gate,
so the flow would leave its registers untimed while sign-off times them. In
the routed lane above, which was built before this step was added, the tree
builder put 17 delay buffers ahead of that gate, the registers behind it were
clocked about 735 ps after the root against 280 ps for their neighbours in
the scan chain, and their scan inputs missed hold by up to 386 ps at SS in
sign-off.
