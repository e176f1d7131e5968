Bitterroot-QRD interface
========================

This page gives what is seen at the ports and registers of ``qrd_top`` and of
its two hardened partitions. Timing is counted in rising edges of the port's
clock. "At edge e" means sampled by the flops at that edge, and "in cycle e"
means between edge e and edge e+1.

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ``ring_clk`` domain reset, active low
   * - ``est_valid``
     - in
     - 1
     - ``clk``
     - estimator beat valid
   * - ``est_ready``
     - out
     - 1
     - ``clk``
     - beat accepted at an edge where both are high
   * - ``est_data``
     - in
     - 64
     - ``clk``
     - two elements
   * - ``est_sop``
     - in
     - 1
     - ``clk``
     - first beat of a record
   * - ``est_last``
     - in
     - 1
     - ``clk``
     - final beat of a burst, closes the batch
   * - ``est_exp``
     - in
     - 8
     - ``clk``
     - record exponent, valid with ``est_sop``
   * - ``dm_valid``
     - out
     - 1
     - ``clk``
     - result valid
   * - ``dm_ready``
     - in
     - 1
     - ``clk``
     - result taken at an edge where both are high
   * - ``dm_data``
     - out
     - 128
     - ``clk``
     - four layers, Q3.12
   * - ``dm_exp``
     - out
     - 8
     - ``clk``
     - exponent of R and z (``est_exp`` + 3, saturated)
   * - ``dm_flags``
     - out
     - 4
     - ``clk``
     - layer j saturated or its pivot zero
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - flit valid
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - low while any ring stop is in reset
   * - ``ring_in_sop``
     - in
     - 1
     - ``ring_clk``
     - first flit of a message
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - flit valid
   * - ``ring_out_sop``
     - out
     - 1
     - ``ring_clk``
     - first flit of a message
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - flit
   * - ``scan_en``
     - in
     - 1
     - both
     - shift enable
   * - ``scan_in``
     - in
     - 12
     - both
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - chain outputs

The estimator and demapper streams are valid/ready streams: a transfer
happens at every edge at which valid and ready are both high. ``dm_valid``
and ``dm_data`` hold until the transfer. ``est_ready`` may fall without a
transfer.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Input delay
     - Output delay
   * - ``est_*``
     - west
     - 810 ps
     - 810 ps
   * - ``dm_*``
     - east
     - 560 ps
     - 560 ps
   * - ``ring_*``
     - north
     - 5 ns
     - 5 ns
   * - ``scan_*``
     - south
     - 50% of the period
     - 50% of the period

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loads 10 fF. Budgets count
from the mean clock arrival at the registers.

Stream protocol
---------------

A record is 40 beats. The writer counts beats itself. ``est_sop`` on a beat
other than beat 0, or ``est_last`` on a beat other than beat 39, sets the
staging partition's ``PROTOCOL`` error bit and is otherwise ignored.

``est_ready`` is low when the writer has no region to fill, when the next beat
is the first beat of a batch whose lane is not enabled, and while the staging
partition is in reset. It is registered before the reset gate.

Results leave in record order. A batch of n records gives exactly n results.

Register ring
-------------

The ring is a unidirectional 16-bit flit ring without back-pressure through
six ring stops, in order: top (stop 0), staging (stop 1), lanes 0 to 3 (stops
2 to 5). It runs on ``ring_clk``. Each stop forwards a flit that is not for it
in the next cycle.

A message is exactly three flits, with ``sop`` on the first.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Field
   * - 0
     - 15:14
     - op: 0 read, 1 write, 2 response ok, 3 response error
   * - 0
     - 13:11
     - stop: 0 top, 1 staging, 2 to 5 lanes 0 to 3, 7 all lanes
   * - 0
     - 10:0
     - register address
   * - 1
     - 15:0
     - data bits 15:0
   * - 2
     - 15:0
     - data bits 31:16

A stop that sees a read or write header with its own stop number takes the
message off the ring, performs the access, and sends a response with op 2 or
3, the same stop and address, and the read data (for a write, the data
written). A message with stop 7 is applied by every lane stop: lanes 0 to 2
forward it unchanged, and lane 3 takes it off and responds with its own
status. A message for stop 6 leaves the ring unchanged.

The host sends a message only when ``ring_in_ready`` is high and no earlier
message is outstanding, that is, after the response (or the unchanged message)
to the previous one has left on ``ring_out``. A stop therefore never has to
merge its response with passing flits. After reset each stop discards flits
until it sees a flit with ``sop``.

A response has op 3 when the address is not mapped, when the register is read
only and the access is a write, when the ``clk`` domain of the stop is in
reset, and for a refused seed write.

Register map
~~~~~~~~~~~~

All registers are 32 bits. Unlisted bits read as zero and ignore writes.

Top (stop 0)

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x51D0_0100
     - block identifier and revision
   * - 0x001
     - ``SCRATCH``
     - RW
     - 0
     - free for the host
   * - 0x002
     - ``STARTS``
     - RO
     - 0
     - lane starts since reset, modulo 2^32

Staging (stop 1)

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``STATUS``
     - RO
     - 0x204
     - bits 2:0 free regions, bit 8 writer waiting for a region, bit 9 writer waiting for a lane enable
   * - 0x001
     - ``RECORDS_IN``
     - RO
     - 0
     - records accepted, modulo 2^32
   * - 0x002
     - ``RECORDS_OUT``
     - RO
     - 0
     - results sent, modulo 2^32
   * - 0x003
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``PROTOCOL``

Lane (stops 2 to 5, or 7 for all lanes)

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 enable, bits 13:8 ``FLOOR`` (below)
   * - 0x000
     - ``CTRL.FLOOR``
     - RW, ECO revision only
     - 0
     - bits 13:8, regularization floor of the back-substitution reciprocals, taken by each batch at its start. The base revision reads zero and ignores writes.
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - bits 1:0 state (0 idle, 1 enabled, 2 draining), bits 31:16 batches finished
   * - 0x002
     - ``SEED_ADDR``
     - RW
     - 0
     - bits 7:0 seed-table address
   * - 0x003
     - ``SEED_DATA``
     - WO
     - none
     - writes the seed table at ``SEED_ADDR`` and increments ``SEED_ADDR``
   * - 0x004
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``SEED_REFUSED``

A read of ``SEED_DATA`` returns an error response. A write to ``CTRL`` takes
effect in the ``clk`` cycle after the access is applied, and a lane samples
its enable at a batch boundary. ``FLOOR`` and the edge from which a batch uses
a new value are specified under ECO revision in the specification. Two
accesses to one register can never meet, since the host has one message
outstanding.

Partition ports
---------------

``qrd_lane``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``core_rst``, ``ring_rst``
     - in
     - 1
     - registered resets from the top, active high
   * - ``ring_id``
     - in
     - 3
     - stop number, tied in the top
   * - ``start``
     - in
     - 1
     - one-cycle start of a batch
   * - ``start_count``
     - in
     - 5
     - records in the batch, 1 to 16
   * - ``lane_ready``
     - out
     - 1
     - enabled, not running, other factor buffer free (registered)
   * - ``lane_enabled``
     - out
     - 1
     - ``CTRL`` enable bit (registered)
   * - ``rd_valid``, ``rd_bank``, ``rd_record``, ``rd_word``
     - out
     - 1, 4, 4, 2
     - bank read request (registered)
   * - ``rd_data``
     - in
     - 64
     - read data, in the third cycle after the request
   * - ``res_valid``, ``res_last``
     - out
     - 1, 1
     - result valid, last result of the batch (registered)
   * - ``res_data``, ``res_exp``, ``res_flags``
     - out
     - 128, 8, 4
     - result
   * - ``res_ready``
     - in
     - 1
     - result taken at an edge where both are high
   * - ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data``
     - in
     - 1, 1, 16
     - ring input
   * - ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data``
     - out
     - 1, 1, 16
     - ring output (registered)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan, bit 0 ``clk`` chain, bit 1 ``ring_clk`` chain

Lane boundary timing. The start is sampled at edge e0, and batch cycle c is
cycle e0 + c. ``lane_ready`` is low from cycle 0 to cycle L-1 and is high from
cycle L on while the lane is enabled and at most one factor buffer holds
results not yet taken. Reads follow `Lane schedule` in the specification, and
the data of a request made in cycle c arrives in cycle c+3. A batch's first
result is shown from cycle L+3, and after a transfer in cycle t the next
result of the lane is shown from cycle t+3. A batch's results are shown only
after the previous batch's last result has been taken.

``qrd_staging``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``ring_clk``, ``core_rst``, ``ring_rst``
     - in
     - 1
     - clocks and registered resets
   * - ``est_*``, ``dm_*``
     - as top
     -
     - the streams
   * - ``batch_ready``
     - out
     - 1
     - a complete batch waits for the lane at the rotation pointer (registered)
   * - ``start``
     - in
     - 4
     - one-hot lane start from the scheduler
   * - ``lane_enabled``
     - in
     - 4
     - lanes' enable bits
   * - ``batch_count``
     - out
     - 5
     - records in the waiting batch
   * - ``lane_rd_valid``, ``lane_rd_bank``, ``lane_rd_record``, ``lane_rd_word``
     - in
     - 4, 16, 16, 8
     - the four lanes' read requests, lane l in slice l
   * - ``lane_rd_data``
     - out
     - 256
     - read data to the lanes (registered)
   * - ``lane_res_valid``, ``lane_res_last``, ``lane_res_data``, ``lane_res_exp``, ``lane_res_flags``
     - in
     - 4, 4, 512, 32, 16
     - the lanes' results
   * - ``lane_res_ready``
     - out
     - 4
     - result taken (registered queue space)
   * - ``ring_in_*``, ``ring_out_*``
     -
     -
     - ring stop 1
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

Cycle rules
-----------

These rules fix every port-visible cycle of the design. The reference model
follows them, and the RTL matches the model.

Writer
~~~~~~

``est_ready`` at the port is the registered ``est_ready_q`` gated by the
staging partition's core reset register. A beat is accepted at edge e when
``est_valid`` and the gated ``est_ready`` are both high before e.

The writer holds at most one filling region. When a batch closes at edge e
(beat 39 of its 16th record, or a beat with ``est_last``), its region becomes
complete at e and the writer holds no region after e. At an edge at which the
writer holds no region and a free region exists (both as before the edge), it
takes the free region with the lowest number. After every edge,
``est_ready_q`` is high when the writer holds a region and, if that region has
no accepted beat yet, the lane of its batch had ``lane_enabled`` high before
the edge. Every batch boundary therefore costs at least one cycle without
``est_ready``.

Scheduler
~~~~~~~~~

``batch_ready`` and ``batch_count`` are registered in the staging partition
and describe, after each edge, the complete batch of the lane at the rotation
pointer, if there is one. The scheduler in the top sets its one-cycle
``start`` register for lane l (the rotation pointer) at edge e when, before e,
``batch_ready`` is high, ``lane_ready`` of lane l is high and at least Q
cycles have passed since the previous start register was set (the previous
start set at edge e - Q or earlier, or none since reset). The pointer then
moves to the next lane. The lane and the staging partition sample ``start``
at edge e+1 = e0, so batch cycle 0 is cycle e+1. At e0 the staging partition
makes the complete region active for lane l and frees the region that lane l
held before, which the writer can take from edge e0+1.

Collector
~~~~~~~~~

The collector serves lanes 0, 1, 2, 3, 0, ... one batch at a time, starting
at lane 0 after reset. Its queue holds up to two results, and its occupancy
after an edge is the occupancy before it, plus one for a push, minus one for a
pop. ``lane_res_ready`` of the served lane is registered and is high after an
edge when the occupancy after that edge is at most one. A push happens at edge
e when the served lane's ``res_valid`` and its ``lane_res_ready`` are high
before e. A pop happens when ``dm_valid`` and ``dm_ready`` are high before e.
``dm_valid`` is high while the occupancy is at least one and the staging
partition is not in reset, and ``dm_*`` show the oldest result. A push of a
result with ``res_last`` moves service to the next lane after that edge.

Ring stops
~~~~~~~~~~

A stop's output flops are loaded at each ring edge and gated by its ring reset
register. A forwarded flit sampled at ring edge m leaves the stop in cycle m.
A stop that takes a message off the ring has its three flits at edge m+2. It
then toggles its request after that edge. At the ``clk`` edge at which the
second synchronizer stage shows the new request, the ``clk`` side raises its
one-cycle register request, and the access is applied (and read data taken)
at the next ``clk`` edge, where the acknowledge toggles. The ring side
launches the response in the ring cycle after the edge at which its second
acknowledge stage shows the new toggle: flit 0 in that cycle and flits 1 and
2 in the next two.

While the stop's ring side sees the ``clk`` domain in reset (through its
two-stage synchronizer) it answers at once with an error response whose flit
0 leaves in cycle m+3. ``ring_in_ready`` is low in every ring cycle in which
the top's ring reset register or a copy of the partitions' ring reset
registers is high.

Register side effects
~~~~~~~~~~~~~~~~~~~~~

A register write applied at ``clk`` edge k is visible in cycle k.
``lane_enabled`` is the ``CTRL`` enable bit itself. ``lane_ready`` is
registered and, in cycle k+1 and later, reflects the enable written at k.
A lane is idle when its enable is clear, no batch is running and none of its
results is waiting, and a seed write applied at an edge where the lane is not
idle is refused. ``STATUS`` counts a finished batch at the edge that ends
batch cycle L-1. ``RECORDS_IN`` counts at the edge that accepts beat 39,
``RECORDS_OUT`` at each ``dm_*`` transfer, and ``STARTS`` at each edge that
sets a start register. Read data is taken at the edge where the access is
applied.
