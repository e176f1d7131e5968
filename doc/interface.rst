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
transfer. The pin sides and timing budgets of these ports are given in
Bitterroot-QRD integration, sections Pins and Port budgets.

Stream protocol
---------------

A record is 40 beats. The writer counts beats itself. ``est_sop`` on a beat
other than beat 0, or ``est_last`` on a beat other than beat 39, sets the
staging partition's ``PROTOCOL`` error bit and is otherwise ignored. A beat 0
without ``est_sop`` is not an error, and ``est_exp`` is always taken from
beat 0.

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
3, the same stop and address, and the data given below. A message with stop 7
is applied by every lane stop. Lanes 0 to 2 forward it unchanged, and lane 3
takes it off and responds with stop 7 and the address as sent, with the op and
data of its own access. A message for stop 6, and a message that already
carries op 2 or 3, pass every stop unchanged.

The host sends a message only when ``ring_in_ready`` is high and no earlier
message is outstanding, that is, after the response (or the unchanged message)
to the previous one has left on ``ring_out``. A stop therefore never has to
merge its response with passing flits, and two ring accesses never meet on
one register. After reset each stop discards flits until it sees a flit with
``sop``.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Op
     - Data flits
   * - read, applied
     - 2
     - the register as at the ``clk`` edge that applies the access
   * - write, applied
     - 2
     - the data written
   * - read of an unmapped address or of ``SEED_DATA``
     - 3
     - zero
   * - write to an unmapped address or a read-only register, or a refused seed write
     - 3
     - the data written
   * - any access while the ``clk`` domain of the stop is in reset
     - 3
     - zero for a read, the data written for a write

A refused access changes no register, except that a refused seed write sets
``SEED_REFUSED``. Because a write response echoes the data sent,
it never shows which bits were stored. Only a read back shows that.

An access refused because the ``clk`` domain was in reset is not applied
after the reset ends. It may have been applied just before the reset reached
the stop, and the reset then returned the register to its reset value (a
seed-table word stays written). Lanes
0 to 2 give no response to a broadcast, so a broadcast that meets the reset
of one of them is dropped there without an error status and without setting
``SEED_REFUSED``, while lane 3 may still answer with op 2.

Register map
~~~~~~~~~~~~

Every register is 32 bits wide at an 11-bit address and lives in the ``clk``
domain behind its stop. Bits that a register does not list read as zero, and
a write to them is ignored. Reset values are those after a ``clk`` reset. A
``ring_clk`` reset changes no register. The base and ECO revisions differ
only in bits 13:8 of each lane's ``CTRL``.

Top (stop 0)

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Effect
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x51D0_0100
     - block identifier, the same in both revisions
   * - 0x001
     - ``SCRATCH``
     - 31:0
     - RW
     - 0
     - holds the value written, with no effect on the design
   * - 0x002
     - ``STARTS``
     - 31:0
     - RO
     - 0
     - lane starts of all lanes since the ``clk`` reset, modulo 2^32

Staging (stop 1)

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Effect
   * - 0x000
     - ``STATUS``
     - 9:8, 2:0
     - RO
     - 0x204
     - writer state (below)
   * - 0x001
     - ``RECORDS_IN``
     - 31:0
     - RO
     - 0
     - records accepted, modulo 2^32
   * - 0x002
     - ``RECORDS_OUT``
     - 31:0
     - RO
     - 0
     - results sent on ``dm_*``, modulo 2^32
   * - 0x003
     - ``ERROR``
     - 0
     - RW1C
     - 0
     - bit 0 ``PROTOCOL``, set by ``est_sop`` on a beat other than beat 0 or ``est_last`` on a beat other than beat 39

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bits
     - Meaning
   * - 2:0
     - number of free regions
   * - 8
     - the writer holds no region and none is free
   * - 9
     - the writer holds a region without an accepted beat, and the lane of its batch is not enabled

The reset value 0x204 is what a read returns after a ``clk`` reset while lane
0 is disabled, because the writer has then taken region 0, four regions are
free, and the writer waits for the enable of lane 0. With lane 0 enabled and
no traffic the register reads 0x004.

Lane (stops 2 to 5, or 7 for all lanes)

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Effect
   * - 0x000
     - ``CTRL``
     - 0 (base), 13:8 and 0 (ECO)
     - RW
     - 0
     - bit 0 ``ENABLE``, bits 13:8 ``FLOOR`` (below)
   * - 0x001
     - ``STATUS``
     - 31:16, 1:0
     - RO
     - 0
     - bits 1:0 lane state (below), bits 31:16 batches finished since the ``clk`` reset, modulo 2^16
   * - 0x002
     - ``SEED_ADDR``
     - 7:0
     - RW
     - 0
     - seed-table address of the next ``SEED_DATA`` write
   * - 0x003
     - ``SEED_DATA``
     - 31:0
     - WO
     - none
     - a write while the lane is idle writes the word to the seed table at ``SEED_ADDR`` and increments ``SEED_ADDR`` (255 wraps to 0). Otherwise the write is refused.
   * - 0x004
     - ``ERROR``
     - 0
     - RW1C
     - 0
     - bit 0 ``SEED_REFUSED``, set by every refused ``SEED_DATA`` write

.. list-table::
   :header-rows: 1

   * - ``CTRL`` bits
     - Base revision
     - ECO revision
   * - 0
     - ``ENABLE``, set to let the lane start batches, cleared to let it drain and go idle
     - as in the base revision
   * - 13:8
     - read as zero, and a write to them is ignored with op 2
     - ``FLOOR``, the regularization floor F, read back as written

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bits 1:0
     - State
     - Condition
   * - 0
     - idle
     - ``ENABLE`` clear, no batch running and no result waiting
   * - 1
     - enabled
     - ``ENABLE`` set, whether or not a batch runs
   * - 2
     - draining
     - ``ENABLE`` clear, and a batch running or a result not yet taken

State 3 is never shown. The seed tables keep their contents through both
resets. Their contents after power-up are undefined, so every table must be
loaded before its lane is enabled. A ``clk`` reset returns ``SEED_ADDR`` to 0.

Floor field
~~~~~~~~~~~

In the ECO revision ``FLOOR`` sets the regularization floor of the lane's
back-substitution reciprocals. Rotations never see it. With F the batch's
copy of the field and F nonzero, a reciprocal whose sum of squares
S = R[j][j]^2 is below 2^F (S = 0 included) is formed as though S were 2^G,
with G = min(F, 31). The reciprocal in use is then that of
max(R[j][j], 2^(G/2)), and a zero diagonal no longer saturates.

At F = 0 the floor never applies and the lane is bit-exact with the base
revision, so a zero diagonal saturates and raises its flag. At the largest
value, 63, every diagonal is floored with G = 31 (``out_rho`` 46,341,
``out_rho_shift`` 19), as for every F from 31 up. F = 30 already floors every
diagonal, because S stays below 2^30. The substitution, the flags and worked
values are given in the specification, section ECO revision.

A batch takes the field once, at its start. At the edge e0 that samples
``start``, the lane copies ``FLOOR`` as it was before that edge and keeps the
copy through the batch's back-substitution. A ``CTRL`` write applied at
``clk`` edge k is therefore used by every batch of that lane whose e0 is k+1
or later, and by no batch that started at edge k or earlier. ``FLOOR`` and
its copy are cleared by a ``clk`` reset, and ``FLOOR`` keeps its value
through a ``ring_clk`` reset.

``ENABLE`` and ``FLOOR`` share ``CTRL``, so every write to ``CTRL`` sets both.
A host that changes the floor writes the enable that it wants in the same
word (0x1401 enables the lane with F = 20). A broadcast write sets the same
field in every lane. Because ``ID`` is the same in both revisions, a host
tells them apart by writing a nonzero field and reading ``CTRL`` back.

Accesses in traffic
~~~~~~~~~~~~~~~~~~~

A register access is applied at one ``clk`` edge k, and its read data is
taken at that edge. The table gives the outcome wherever an access meets the
datapath on one register or resource. The edges follow from `Register side
effects`_.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - ``CTRL`` write that clears ``ENABLE`` while the lane runs
     - The running batch, its back-substitution and its read-out finish. ``STATUS`` shows draining until the last result of the lane has been taken, and then idle.
   * - ``CTRL`` write that clears ``ENABLE`` just before a start
     - ``lane_ready`` follows the enable one edge later, and the scheduler's start register adds one more, so a batch can still start at e0 = k+1 or k+2. That batch runs to its end, and the lane drains. No batch starts from k+3 on.
   * - ``CTRL`` write that clears ``ENABLE``, seen by staging
     - The writer does not start a batch for this lane (``est_ready`` stays low before its first beat), and a complete batch of this lane is not started. Batches go to the lanes in strict rotation, so the whole block stops there once the other lanes have finished. Setting ``ENABLE`` again resumes it with nothing lost.
   * - ``CTRL`` write that sets ``ENABLE``
     - ``lane_ready`` can rise in cycle k+1, so the first start of the lane is at e0 = k+3 or later.
   * - ``CTRL`` write that changes ``FLOOR`` (ECO revision)
     - A running batch keeps its copy. The new value is used from the next start with e0 of k+1 or later. A write applied at the start edge itself is not used by that batch.
   * - ``SEED_DATA`` write while the lane is enabled, running or has a result waiting
     - Refused with op 3. ``SEED_REFUSED`` is set, and neither the table nor ``SEED_ADDR`` changes, so the same word can be written again at the same address once the lane is idle.
   * - ``SEED_DATA`` write while the lane is idle
     - Accepted. The table word is written at edge k+1, and ``SEED_ADDR`` is incremented at edge k.
   * - ``SEED_DATA`` write applied at the edge that samples a start
     - Idle is judged before edge k, so a lane that was idle then accepts the write, and the batch uses the new word. A start can reach an idle lane only in the two edges after ``ENABLE`` was cleared, as above.
   * - ``SEED_ADDR`` write while the lane runs
     - Accepted at any time. It affects only the next ``SEED_DATA`` write.
   * - Broadcast ``SEED_DATA`` write while some lanes are not idle
     - Each lane that is not idle refuses the word and sets its own ``SEED_REFUSED``, while the others take it, so the lanes' ``SEED_ADDR`` values then differ. The response shows lane 3 only.
   * - Staging ``ERROR`` write of 1 while beats arrive
     - ``PROTOCOL`` is cleared, including the error of a beat accepted before edge k. The error of a beat accepted at edge k itself is kept.
   * - Lane ``ERROR`` write of 1
     - Clears ``SEED_REFUSED``. A refusal cannot meet the clear, because both are ring accesses.
   * - Read of ``STATUS``, ``STARTS``, ``RECORDS_IN`` or ``RECORDS_OUT`` in traffic
     - Returns the value after every event before edge k. The registers are read by separate messages, so two of them are never read at one edge.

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
result is shown from cycle L+3. A transfer in cycle t has ``res_valid`` and
``res_ready`` both high in cycle t and happens at edge t+1, and the next
result of the lane is shown from cycle t+3. A batch's results are shown only
after the previous batch's last result has been taken. ``lane_ready`` after
edge e combines the ``CTRL`` enable as it was before e with the batch and
factor buffer state after e, and a buffer whose last result is transferred at
e counts as free.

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
then toggles its request after that edge. The ``clk`` side's second
synchronizer stage takes the new toggle at ``clk`` edge k, the one-cycle
register request is high in cycle k, and the access is applied (and read data
taken) at edge k+1, where the acknowledge toggles. The ring side's second
acknowledge stage takes the new toggle at ring edge r, and flit 0 of the
response leaves the stop in ring cycle r+1, flits 1 and 2 in the next two.

While the stop's ring side sees the ``clk`` domain in reset (through its
two-stage synchronizer) it answers at once with an error response whose flit
0 leaves in cycle m+3. ``ring_in_ready`` is low in every ring cycle in which
the top's ring reset register or a copy of the partitions' ring reset
registers is high.

Register side effects
~~~~~~~~~~~~~~~~~~~~~

A register write applied at ``clk`` edge k is visible in cycle k.
``lane_enabled`` is the ``CTRL`` enable bit itself. ``lane_ready`` is
registered and, in cycle k+1 and later, reflects the enable written at k; it
combines that enable with the batch and buffer state as the lane boundary
timing in `Partition ports`_ gives.
A lane is idle when its enable is clear, no batch is running and none of its
results is waiting, each as before the edge that applies an access. A result
stops waiting when the collector takes it from the lane, even while it is
still in the output queue.
``STATUS`` counts a finished batch at the edge that ends batch cycle L-1.
``RECORDS_IN`` counts at the edge that accepts beat 39, ``RECORDS_OUT`` at
each ``dm_*`` transfer, and ``STARTS`` at each edge that sets a start
register. ``PROTOCOL`` is set by the beat accepted at an edge as though it
were set at that edge. Read data is taken at the edge where the access is
applied.
