Bitterroot-QRD integration
==========================

``qrd_top`` is placed in the radio SoC as one hard block of 492.48 x
261.36 um. It takes the channel estimator's stream on its west edge and
gives the detected layers to the soft demapper on its east edge. Its
configuration and status registers are reached over the register ring,
whose host sits outside the block. The block routes on M1 to M7 and has its
supply pins on M7. Ports, stream protocol and registers are specified in
Bitterroot-QRD interface.

Both revisions are signed off at every level (runs w15, commit
``ccaf67d``): ``qrd_lane``, ``qrd_staging`` and ``qrd_top`` in the base, and
the lane and the top in the ECO revision. The open items, each with its
figure, are listed in ``signoff/pending``. Release 1.0 is commit
``ccaf67d``.

Instances on the chip
---------------------

The chip carries four instances of ``qrd_top``, one for each 100 MHz
carrier. The instances share no logic. Each has its own streams, ring ports,
resets and scan ports, and a reset of one instance has no effect on the
others. The stop numbers of the ring are fixed inside the block (0 to 5), so
two instances cannot be placed on one ring. Each instance needs a ring of its
own, or a host port of its own. Each instance also needs its own seed-table
load after power-up (see `Boot sequence`_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Used by
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - streams, datapath, registers
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - register ring stops

The two clocks are asynchronous, and no phase relation is assumed between
them. The ring stops rely on ``ring_clk`` being no faster than ``clk``, which
holds in both modes. Both clocks must run whenever a reset is asserted or
released, because every reset is synchronized and then registered twice
before it acts.

The block was timed with every input, the clock inputs included, driven by
``BUFx2_ASAP7_75t_R``. The chip's clock driver at ``clk`` and ``ring_clk``
must give an edge no slower than that cell. Inside the block, the clock is
carried from the ports at the middle of the north edge to the partitions'
clock pins by buffer chains along the channels, and every register of the
hierarchy is balanced to one arrival. In run r15 the top's own ``clk``
registers are clocked 704 ps after the ``clk`` port at SS and 395 ps at FF,
and its ``ring_clk`` registers 467 ps and 256 ps after ``ring_clk``. The
partitions' clock pins are reached 350 ps after the ports at SS on average,
and a lane's registers 354 ps after its pin, so the lanes' registers sit
within a few ps of the top's (``make clock-report``).

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, can be asserted at any time and for any length,
and can be released in either order. A pulse shorter than a clock period
still resets its domain fully. At power-up both must be low until both
clocks run.

The table counts edges of the domain's own clock, with the reset falling
between edges n and n+1 and rising between edges m and m+1.

.. list-table::
   :header-rows: 1

   * - Edges
     - Effect
   * - n+2 on
     - no flit is taken from ``ring_in`` (``ring_rst_n`` only)
   * - n+3 on
     - logic in reset, no transfer on any port of the domain
   * - m+5
     - first edge out of reset, a transfer can happen

A ``clk`` reset returns the registers, lanes, regions and results to their
reset state but keeps the seed tables. After it the lanes are disabled, and
in the ECO revision the floor field is 0, so the host must write ``CTRL``
again. A ``ring_clk`` reset clears only the ring stops, so the datapath and
the registers run on.

Pins
----

Ports stand on M4 on the west and east edges and on M5 on the north and
south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - west
     - ``est_*``
     - in the channel between ``u_lane0`` (north) and ``u_lane1`` (south)
   * - east
     - ``dm_*``
     - in the channel between ``u_lane2`` (north) and ``u_lane3`` (south)
   * - north
     - ``clk``, ``ring_clk``
     - at the middle of the edge, above ``u_staging``, 3.84 um apart
   * - north
     - ``rst_n``, ``ring_rst_n``, ``ring_*``
     - along the edge
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - the lanes' chains at the foot of the channel beside their column, staging's (bits 8 and 9) at the foot of the east channel, the others on the same edge

The pin order of every level is committed in ``flow/pins/qrd_top.pins``,
``flow/pins/qrd_lane.pins`` and ``flow/pins/qrd_staging.pins``, one pin a
line with its side, layer, centre and size in um, ordered by side and
position. The flow's pin stage places the pins from these files, so the
top's pins face its neighbours as listed there, and the partitions' pins
face the top's channels. The files were written by ``make pin-order`` from
the pin stages of run r8. A lane's pins on its
north edge stand two M5 tracks (96 nm) apart.

Port budgets
------------

The budgets are the locked limits of ``qrd_top``. They count from the mean
clock arrival at the block's registers, so the chip's clock tree must clock
the neighbours' registers in step with the block's registers, not with its
``clk`` pin. Minimum delays are 0 at every port, so a neighbour's output must
not change before that clock arrival. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output loads 10 fF. The last column gives
what is left inside the block after the 35 ps setup uncertainty in ``func``,
for an input to its first register and for an output from its last register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in / out
     - ``shift`` in / out
     - Left in ``func``
   * - ``est_*``
     - ``clk``
     - 810 / 810 ps
     - 5,000 / 5,000 ps
     - 405 ps
   * - ``dm_*``
     - ``clk``
     - 560 / 560 ps
     - 5,000 / 5,000 ps
     - 655 ps
   * - ``ring_*``
     - ``ring_clk``
     - 5,000 / 5,000 ps
     - 5,000 / 5,000 ps
     - 4,965 ps
   * - ``scan_en``, even bits of ``scan_in`` and ``scan_out``
     - ``clk``
     - 625 / 625 ps
     - 5,000 / 5,000 ps
     - 590 ps
   * - odd bits of ``scan_in`` and ``scan_out``
     - ``ring_clk``
     - 5,000 / 5,000 ps
     - 5,000 / 5,000 ps
     - 4,965 ps

The estimator budget assumes that the estimator drives ``est_valid``,
``est_data``, ``est_sop``, ``est_last`` and ``est_exp`` from its last
interpolation adder, unregistered, across a neighbouring block, and that it
takes ``est_ready`` into its registers within 810 ps. Of the 405 ps left, the
channel from the west pins to the staging partition takes about 165 ps. The
demapper must drive ``dm_ready`` and take ``dm_valid``, ``dm_data``,
``dm_exp`` and ``dm_flags`` within 560 ps. The ring host and the scan source
get half a period. ``rst_n`` and ``ring_rst_n`` have no budget, because they
are asserted asynchronously. Their paths to the reset synchronizers are
bounded by 1,250 ps inside the block.

In run w15 the routed block meets every budget at every corner. The worst
``func`` setup slack at SS is +25.4 ps, from ``est_data[42]`` into the
staging partition, as the top's own run reads it with the partitions'
views. Flat timing of the hierarchy reads +26.1 ps at SS (run r15), and that
figure stands. Hold at FF is met with +6.2 ps in flat timing.

Power and IR drop
-----------------

The block has one supply, ``VDD`` with its return ``VSS``. Its supply pins
are the M7 straps (0.544 um wide at a pitch of 2.176 um), 224 pin shapes on each net (run w15). The
chip's grid connects to them from M8.

Power is that of the testbench's workload run at the TT corner (0.70 V,
25 C), with the activity of a run without cell delays, so glitch power is
left out. The SRAMs' power comes only from their typical-only Liberty views
and the figures per macro of the sign-off configurations (5 mW for each
``fakeregfile_128x64``, 3 mW for each ``fakeram7_256x32`` and 6 mW for each
``fakeram_256x64``), so every figure in this section is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - IR drop, ``VDD``
     - IR drop, ``VSS``
     - Limit
     - Run
   * - ``qrd_lane``, each of four
     - 51.1 mW
     - 0.83% (5.80 mV)
     - 1.19% (8.32 mV)
     - 1.5%
     - w15
   * - ``qrd_staging``
     - 135.9 mW
     - 0.48% (3.36 mV)
     - 0.48% (3.38 mV)
     - 1.5%
     - w15
   * - ``qrd_top``, partitions included
     - 341.1 mW
     - 0.88% (6.14 mV)
     - 0.90% (6.33 mV)
     - 1.5%
     - w15
   * - lane and top summed
     -
     - 1.71%
     - 2.09%
     - 3%
     - w15
   * - ECO lane, each of four
     - 51.2 mW
     - 0.83% (5.80 mV)
     - 1.19% (8.32 mV)
     - 1.5%
     - w15

One instance draws 341.1 mW (341.3 mW in the ECO revision), about 490 mA
on each rail at 0.70 V, and the four instances 1,365 mW. The drops are static, with ideal supplies at each
level's own pins, and are given as a share of the 0.70 V supply of the
analysis. The top's drop is analysed with every partition drawing its own
power at its M6 pins. The drops of the levels add, so the limit of 3% on
each rail is shared as 1.5% to the partitions and 1.5% to the top. The
chip's grid must therefore deliver the supply at the block's M7 pins and
leave the full 3% on each rail to the block. The drop of the chip's own grid
up to those pins is outside the block's share.

Register ring
-------------

The host must keep these rules:

- A message is sent only while ``ring_in_ready`` is high and no other message
  is outstanding. Its three flits go in three consecutive ``ring_clk`` cycles.
- A message is outstanding until a flit with ``sop`` and the two flits after
  it have left ``ring_out``.
- When ``ring_in_ready`` falls with a message outstanding, its response is
  lost. A write may or may not have been applied, so the host reads the
  register back or writes it again once ``ring_in_ready`` is high.
- A response with op 3 to an access that the map allows was refused because
  the ``clk`` domain was in reset. Such refusals end within 10 ring cycles
  after ``rst_n`` rises. The access can be sent again. A seed-table word is
  the exception, because the seed tables keep their contents, and a seed
  load that meets a ``clk`` reset is started again at step 4 of
  `Boot sequence`_.
- A broadcast (stop 7) is applied by every lane, but its response carries the
  status of lane 3 only. A lane other than lane 3 drops a broadcast that
  meets its ``clk`` reset without any error. After every ``clk`` reset the
  host therefore reads ``STATUS`` at stops 2 to 5 until each answers with op
  2 before it sends a broadcast.
- A message for stop 6 returns unchanged, which serves as a loop test of the
  ring.

A ``clk`` reset of any length reaches the ring side of every stop, because
the stop holds it until its ring side has echoed it back. Neither side starts
an access before both have cleared their handshake, so a reset never repeats
or invents a register access.

With the clocks of ``func``, the ring answers within these times, counted
from the ``ring_clk`` edge that takes flit 0 of the request to the edge at
which the host can take flit 0 of the answer.

.. list-table::
   :header-rows: 1

   * - Message
     - Ring cycles
   * - stop 6, or a response passing through
     - 6
   * - access refused during a ``clk`` reset
     - 9
   * - register access
     - 11, or 12 when a synchronizer resolves an edge late

A host that sends each message as soon as the previous one has left spends
14 ring cycles (140 ns) on a register access.

Boot sequence
-------------

After power-up the lanes are idle and disabled, and ``est_ready`` stays low
until the lane of the first batch is enabled. The host:

1. waits until ``ring_in_ready`` is high,
2. reads ``ID`` at stop 0 until it answers with op 2, and checks 0x51D0_0100,
3. reads ``STATUS`` at stops 2 to 5 until each answers with op 2,
4. writes ``SEED_ADDR`` = 0 with stop 7,
5. writes the 256 seed-table words to ``SEED_DATA`` with stop 7, in table
   order (the words are printed by ``model/seed_table.py``),
6. reads ``SEED_ADDR`` and ``ERROR`` at stops 2 to 5, and checks that
   ``SEED_ADDR`` has returned to 0 and ``SEED_REFUSED`` is clear,
7. writes ``CTRL`` with stop 7, with bit 0 set to enable all lanes and, in
   the ECO revision, the floor in bits 13:8.

The 271 accesses take about 38 us. The estimator stream can start at any
time, because it waits on ``est_ready``.

To reload the seed tables in operation, the host clears the enable of
``CTRL``, waits until ``STATUS`` of every lane shows idle, repeats steps 4
to 7, and then enables the lanes again. A seed write to a lane that is not
idle is refused with op 3 and sets ``SEED_REFUSED``.

Scan
----

``scan_en`` selects shift for every chain of both clocks, and it must be held
at 0 in functional operation. In ``shift`` both clocks run at 10 ns, and each
chain stays in one clock domain. ``scan_in`` and ``scan_out`` carry twelve
chains.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chain
     - Clock
   * - 0, 2, 4, 6
     - ``u_lane0`` to ``u_lane3``
     - ``clk``
   * - 1, 3, 5, 7
     - ``u_lane0`` to ``u_lane3``
     - ``ring_clk``
   * - 8
     - ``u_staging``
     - ``clk``
   * - 9
     - ``u_staging``
     - ``ring_clk``
   * - 10
     - the top's own logic
     - ``clk``
   * - 11
     - the top's own logic
     - ``ring_clk``

Every flop is a mux-scan ``SDFH`` except the synchronizer stages and the
reset synchronizers, which are in no chain. Each flop's scan input takes the
``QN`` of the one before, so every chain inverts at each stage. Clock gates
take ``scan_en`` as their test enable. The chains are stitched by location
after placement, so ``scan_out`` of the partitions and bits 10 and 11 of the
top are tied low in the RTL and connected in the netlists and layouts. Each
lane's chains reach its ports at the foot of the channel through buffer
chains along the channel. ``make scan-sim`` shifted a pattern through every
chain of every level, the top's lane chains through those port chains (run
r15, 19 checks), and ``make scan-sim-eco`` through the ECO lane's chains,
with the floor's 18 flops in them, alone and in the top (16 checks).

Hand-off views
--------------

``make handoff`` builds the hand-off views from the routed databases.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout, streamed from the final DEF with the cells merged as instances. The SRAMs of the kit have no layout and stay empty cells.
   * - LEF
     - an abstract with the outline, the pins and the obstructions of every occupied layer
   * - Liberty
     - a timing model at slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C), each with a min view for the earliest clock-to-output
   * - netlist
     - the routed Verilog netlist, scan chains included
   * - SPEF
     - parasitics extracted from the routed layout with the kit's extraction rules
   * - SDC
     - the block's constraints in ``func`` and ``shift``

Each Liberty view is written in a session with its one corner loaded,
because with several corners loaded every view takes the slow
clock-to-output. The SDC read in that session leaves out ``set_load`` and
``set_driving_cell``, because the model would otherwise add the clock port's
driver to every arc and the 10 fF output load to every output arc, on top of
the load that indexes its tables, and the derates, which the reading level
applies itself. Every timing arc through an SRAM rests on the typical-only
SRAM views at all three corners and is an estimate.

OpenSTA's ``write_timing_model`` gives each output one clock-to-output table,
from the max arrival at the port, and it leaves out the delay that the port's
own wire adds under load. So each output's table is timed again in the same
session at every load point of its index, with the port's load set to that
point less the pin's own capacitance (``flow/pnr/view_outputs.tcl``), and
written twice (``flow/pnr/view_outputs.py``): the max arrivals into
``NAME_CORNER.lib``, and the min arrivals into ``NAME_CORNER_min.lib``, the
same view with its library named ``NAME_CORNER_min``. OpenSTA takes one arc
from a clock pin to an output, so the two sides are two libraries. Read them
as the max and the min library of the corner, as the top's own flow does::

    read_liberty -corner fast -max qrd_lane_fast.lib
    read_liberty -corner fast -min qrd_lane_fast_min.lib

Read with only ``NAME_CORNER.lib``, hold at a register that an output feeds
is judged with the output's latest change as its earliest: in the views of
run r14, written before the min views, that was up to 183 ps late on the
lane's ring outputs at FF and 373 ps on the top's. The setup and hold
arcs of the inputs are the worst margins over every path from the input, for
both sides, as ``write_timing_model`` writes them.

What was run and what was not:

- ``make handoff`` ran at the end of run r15 (commit ``ccaf67d``) and wrote
  the views of both revisions: ``qrd_lane``, ``qrd_staging`` and ``qrd_top``
  under ``build/handoff/base``, and the ECO lane and the ECO top under
  ``build/handoff/eco``. Staging is one database in both revisions.
- The ECO top is the base top's database with the ECO lanes in it. Its GDS
  is the base top's DEF streamed with the ECO lane's layout, and its netlist
  and parasitics are the base top's, because the top's own cells, wires,
  tree and pins are unchanged. Its Liberty views are written from that
  database with the ECO lane's views inside.
- ``make check-views`` and ``check-views-eco`` compared the views of r15
  with the routed layouts in the flow's constraints, each level at each
  corner, the top timed flat with its partitions' netlists and parasitics.
  The LEF of every level holds exactly the routed pins, on the layers and
  at the places of its pin order file, and its size is the die. At the
  lanes and staging every setup, hold and clock-to-output arc agrees within
  0.01 ps, since the tables were timed on the same layout. At the top the
  setup and hold arcs agree within 2.7 ps, and the clock-to-output arcs
  within 3.7 ps at typical and 2.5 ps at fast, but 36 max arcs of the ring
  outputs at slow read up to 6.2 ps early (``ring_out_valid``), against the
  check's 5 ps. Those tables come from a session that reads the partitions
  by their views, whose clock-to-output tables are indexed by load alone,
  while in the top the partitions' ring clock pins see a transition of 24
  to 29 ps. Allow 7 ps on the top's ring outputs at SS, or take them from
  flat timing. Six inputs of the lane (bits of ``rd_data`` that no logic
  reads) have no arc, and no path in the layout either.
  The ECO lane's views agree as the base lane's do, and the ECO top's as
  the base top's (36 ring-output max arcs at slow, up to 6.2 ps early).
- The block has not been timed, analysed for IR drop or checked for DRC and
  LVS in a chip context. Its own DRC and LVS treat the SRAMs as black boxes.
