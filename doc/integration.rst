Bitterroot-QRD integration
==========================

``qrd_top`` is placed in the radio SoC as one hard block with two clocks, two
resets, the estimator and demapper streams, the register ring and the scan
ports. Every configuration and status register is reached over the ring,
which the SoC's control processor drives as the ring host. The ports are
listed in Bitterroot-QRD interface, Ports of the top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Used by
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - streams, datapath, registers
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - register ring stops

The two clocks are asynchronous, and no phase relation is assumed between
them. The ring stops rely on ``ring_clk`` being no faster than ``clk``, which
holds in both modes. Both clocks must run whenever a reset is asserted or
released, because every reset is synchronized and then registered twice
before it acts.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, can be asserted at any time and for any length,
and can be released in either order. A pulse shorter than a clock period
still resets its domain fully. At power-up both must be low until both
clocks run.

Counted in edges of the domain's own clock, with the reset falling between
edges n and n+1 and rising between edges m and m+1:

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
reset state but keeps the seed tables. A ``ring_clk`` reset clears only the
ring stops, so the datapath and the registers run on.

Register ring
-------------

Messages and the register map are given in Bitterroot-QRD interface, Register
ring. The host must respect these rules:

- A message is sent only while ``ring_in_ready`` is high and no other message
  is outstanding. Its three flits go in three consecutive ``ring_clk`` cycles.
- A message is outstanding until a flit with ``sop`` and the two flits after
  it have left ``ring_out``.
- When ``ring_in_ready`` falls with a message outstanding, its response is
  lost. A write may or may not have been applied, so the host reads the
  register back or writes it again once ``ring_in_ready`` is high.
- A response with op 3 to an access that the map allows was refused because
  the ``clk`` domain was in reset. Such refusals end within 10 ring cycles
  after ``rst_n`` rises. The access was either not applied or applied just
  before the reset, which then returned the register to its reset value, so
  it can be sent again. A seed-table word is the exception, because the
  seed tables keep their contents. A seed load that meets a ``clk`` reset is
  therefore started again at step 3 of `Boot sequence`_.
- A broadcast (stop 7) is applied by every lane, but its response carries the
  status of lane 3 only. The host reads ``ERROR`` of stops 2 to 5 to check the
  other lanes.
- A message for stop 6 returns unchanged, which serves as a loop test of the
  ring.

A ``clk`` reset of any length reaches the ring side of every stop, because
the stop holds it until its ring side has echoed it back. Neither side starts
an access before both have cleared their handshake, so a reset never repeats
or invents a register access.

With the clocks of ``func``, the ring answers within these times, counted
from the ``ring_clk`` edge that takes flit 0 of the request to the edge at
which the host can take flit 0 of the answer:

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
2. reads ``ID`` at stop 0 and checks 0x51D0_0100,
3. writes ``SEED_ADDR`` = 0 with stop 7,
4. writes the 256 seed-table words to ``SEED_DATA`` with stop 7, in table
   order (the words are printed by ``model/seed_table.py``),
5. reads ``ERROR`` at stops 2 to 5 and checks that ``SEED_REFUSED`` is clear,
6. writes ``CTRL`` = 1 with stop 7 to enable all lanes.

The 258 writes take about 36 us. The estimator stream can start at any time,
because it waits on ``est_ready``.

To reload the seed tables in operation, the host clears the enable of
``CTRL``, waits until ``STATUS`` of every lane shows idle, repeats steps 3
to 6, and then enables the lanes again. A seed write to a lane that is not
idle is refused with op 3 and sets ``SEED_REFUSED``.

Port budgets
------------

The budgets of Bitterroot-QRD interface, Port budgets, count from the mean
clock arrival at the block's registers, so the SoC must account for the
block's clock insertion delay. After the 35 ps setup uncertainty they leave
this much time inside the block, for each input to its first register and for
each output from its last register:

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Period
     - Outside
     - Inside
   * - ``est_*``
     - west
     - 1.25 ns
     - 810 ps
     - 405 ps
   * - ``dm_*``
     - east
     - 1.25 ns
     - 560 ps
     - 655 ps
   * - ``ring_*``
     - north
     - 10 ns
     - 5 ns
     - 4.965 ns
   * - ``scan_*``
     - south
     - 10 ns
     - 5 ns
     - 4.965 ns

``rst_n`` and ``ring_rst_n`` are asynchronous and reach only the reset
synchronizers. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loads 10 fF.

Scan
----

``scan_en`` selects shift for all chains of both clocks. ``scan_in`` and
``scan_out`` carry twelve chains:

.. list-table::
   :header-rows: 1

   * - Bits
     - Chain
   * - 2l, 2l+1
     - lane l, ``clk`` and ``ring_clk``
   * - 8, 9
     - staging, ``clk`` and ``ring_clk``
   * - 10, 11
     - top, ``clk`` and ``ring_clk``

Bits 10 and 11 of ``scan_out`` are tied low in the RTL and are connected when
the top's chains are stitched. The synchronizer stages are not scanned.
