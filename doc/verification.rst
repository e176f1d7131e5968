Bitterroot-QRD verification
===========================

The reference model in ``model/`` is bit-exact and cycle-exact at the ports
of ``qrd_top``. It generates every test case in ``tests/cases/``, each as a
stimulus file and an expected trace. The testbench ``tb/qrd_tb.sv`` plays the
stimulus into the design, compares every output in every cycle with the
trace, and checks the protocol rules of the interface on its own.

Clocks in simulation
--------------------

``clk`` has period P (``+period_ns``, 1.25 ns by default). It is low at time
0 and rises at P/2 + nP, which is ``clk`` edge n (n = 0, 1, ...).
``ring_clk`` has a period of 10 ns and rises at 3.3 ns + 10m ns, which is ring
edge m. The two clocks never have coinciding edges, so the model's order of
events across the crossings is exact.

Inputs of the ``clk`` domain change at the falling edge of ``clk`` and inputs
of the ``ring_clk`` domain at the falling edge of ``ring_clk``. Resets change
at the absolute times given in the stimulus. Both resets are low at time 0.

Stimulus file
-------------

``tests/cases/NAME.stim`` is read with ``$fscanf``. Each line starts with one
letter. Numbers are decimal unless stated.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``B sop last exp data``
     - the next estimator beat: ``sop`` and ``last`` 0 or 1, ``exp`` two hex digits, ``data`` 16 hex digits
   * - ``V n level``
     - from ``clk`` cycle n on, ``est_valid`` is ``level`` while beats remain
   * - ``D n level``
     - from ``clk`` cycle n on, ``dm_ready`` is ``level``
   * - ``R t level``
     - ``rst_n`` takes ``level`` at time t ps
   * - ``Q t level``
     - ``ring_rst_n`` takes ``level`` at time t ps
   * - ``M m f0 f1 f2``
     - a ring message (three hex flits), sent from the first ring cycle at or after m in which ``ring_in_ready`` is high and no message is outstanding
   * - ``E n``
     - the run, or one part of a joined case, ends after ``clk`` cycle n

Beat lines come first, in order. The other lines are sorted by their cycle or
time within each letter.

A joined case plays several parts in one run. Each part is a block of lines
closed by its own ``E`` line, with every cycle and time counted from the start
of the run, and the last ``E`` line ends the run. At each ``E`` line the
testbench makes the end-of-run checks on the parts so far: every message and
beat of those parts has been sent and accepted, none of a later part has, and
as many results as records have left since the last reset. A message is outstanding from its first flit until a
flit with ``sop`` has left ``ring_out`` and two more flits have followed it.
While ``est_valid`` is high, the beat shown is the next one not yet accepted.
While it is low, ``est_data`` and the side fields are zero.

Expected trace
--------------

``tests/cases/NAME.exp`` holds one line for each cycle in which an output of
its clock changes, and gives the outputs from that cycle until the next line
of the same letter.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``C n est_ready dm_valid dm_data dm_exp dm_flags``
     - ``clk`` cycle n; ``dm_data`` 32 hex digits, ``dm_exp`` 2, ``dm_flags`` 1; data fields are zero while ``dm_valid`` is low
   * - ``G m ring_in_ready ring_out_valid ring_out_sop ring_out_data``
     - ring cycle m; ``ring_out_data`` 4 hex digits, zero while ``ring_out_valid`` is low
   * - ``F name value``
     - a figure of the model, printed by the testbench as ``FIGURE name value``

The first ``C`` line is for cycle 0 and the first ``G`` line for ring cycle
0. Before reset has acted, outputs are not compared: a ``C`` or ``G`` line
with ``x`` in a field means that the field is not compared from that cycle on.

Throughput figure
-----------------

The workload run sends 1,024 records back to back from reset with
``dm_ready`` high. ``cycles_per_matrix`` is the number of ``clk`` cycles from
the transfer of result 256 to the transfer of result 1,024, divided by 768.
The window starts after every lane has finished four batches, so the start-up
of the first round is left out. ``cycles_per_matrix_whole`` is the cycle of
the last transfer, counted from the first edge out of reset, divided by
1,024. The model also prints ``slots_per_record`` (array slots used by one
record) and ``batch_cycles`` (L).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - 1,024 records back to back, figures
   * - ``test=backpressure``
     - random ``dm_ready`` and ``est_valid`` gaps, ``dm_ready`` low for 20,000 cycles
   * - ``test=resets``
     - each reset alone in mid-traffic at each handshake phase, an access in the first cycle after each reset ends, ``rst_n`` falling at eight phases of a ``clk`` period
   * - ``test=bursts``
     - bursts of 1, 15, 16, 17, 63, 65 and 70 records with and without 10,000-cycle pauses mid-record and mid-batch
   * - ``test=numeric``
     - full scale, normalized random channels, zero matrix, a zero column, h00 = 0, equal columns
   * - ``test=lanes``
     - lane disable and seed reload in traffic, staging stopping at a disabled lane
   * - ``test=banks``
     - an H-row write inside a lane's read burst on one bank
   * - ``test=ring``
     - the register map: every register, unmapped addresses, read-only writes, broadcast

Every run first loads the seed tables of all lanes over the ring with
broadcast writes, then enables the lanes.

Model decisions
---------------

The model is ``model/qrd_model.py``, with the ring stops and the host in
``model/ring_model.py``. It steps every ``clk`` and ``ring_clk`` edge in time
order, applies the resets at their absolute times, and calls
``process_batch`` of ``model/lane_math.py`` once for each batch, at its start,
with the seed table of the lane as it is at that edge. The seed tables of the
model hold zeros until the ring loads them.

``python3 model/cases.py`` writes every file in ``tests/cases/`` in about
a quarter of an hour, of which ``resets`` takes eight minutes, and
``python3 model/cases.py NAME ...`` writes only the runs named. ``python3 model/qrd_model.py NAME.stim`` prints the trace of one
stimulus, and ``python3 model/qrd_model.py --summary`` prints the batch length,
the array slots of one record and the steady-state figure. The summary fails
when a pass of the lane needs more complex products than ``--array-width``
(2 by default, one rotated element a cycle) provides.

The model checks itself as it runs. Every accepted record must give exactly
one result, in order, unless a ``clk`` reset drops it. No two lanes may read
one bank in the same cycle under the read schedule of the lane. ``est_ready``
may fall while the staging logic is out of reset only when the writer holds no
region, or holds one without an accepted beat whose lane is not enabled. A
message must never reach a ring stop that is still busy. Each check has been
seen to fail on a deliberately broken model or stimulus.

The decisions below fill what the other documents leave open. Where a cycle
rule could be read two ways, the model takes the reading that the RTL also
takes.

Files
~~~~~

Both files of a case begin with the comment line
``# generated by model/cases.py``, and the testbench skips every line that
begins with ``#``. Outputs are not compared in ``clk`` cycles 0 and 1 or in
ring cycles 0 and 1. A two-state simulator starts the reset synchronizers
released, and they assert only at the first edge. Figures have three
decimals.

Resets
~~~~~~

The top's own logic (scheduler, ``STARTS``, top registers and ring stop 0)
registers its reset twice, like the partitions, so the whole ``clk`` domain is
in reset at the same edges.

The ``clk`` side of every ring stop holds its reset towards the ring side in a
register until the ring side has echoed it back through a second two-flop
synchronizer. The acknowledge toggle is cleared only by that echo or by the
synchronized ring reset. Without the hold, a ``clk`` reset shorter than a ring
cycle would leave the request toggle set and replay the last access. The ring
side answers with an error while its synchronized copy of the hold is high,
and it takes that answer over an acknowledge seen at the same edge.

Ring timing
~~~~~~~~~~~

The edges of a ring access are those of Bitterroot-QRD interface, section
Cycle rules, Ring stops.

With the clock phases of this plan, the response to a message whose flit 0
the host drives in ring cycle c is on ``ring_out`` in ring cycles c+11 to c+13
for every stop, so one access takes 14 ring cycles (112 ``clk`` cycles).

An error answer to a read carries zero data. The response to a write always
carries the data written.

Host
~~~~

A message is outstanding up to and including the ring cycle in which the third
flit of its response is on ``ring_out``, and the next message can start in the
following cycle. A ring cycle with ``ring_in_ready`` low ends the outstanding
state, because a ring reset loses the response. A message that has started is
sent to its end.

Lanes and staging
~~~~~~~~~~~~~~~~~

A transfer, ``lane_ready`` and the buffer that counts as free are those of
Bitterroot-QRD interface, section Partition ports, lane boundary timing. A
lane round therefore takes L+2 cycles. ``lane_ready`` rises in batch cycle
L, the scheduler sets its start register at the next edge, and the lane
samples it one edge later. The steady state is 5,586 / 64 = 87.28 cycles per
record, not the 87.25 that L alone gives.

A refused ``SEED_DATA`` write leaves ``SEED_ADDR`` unchanged. A seed write
applied at the edge at which a lane samples its start is accepted, because the
lane is not running before that edge, and the batch uses the table with the
new word.

Staging ``STATUS`` bit 8 is set whenever the writer holds no region, which
includes the cycle after every batch closes. Bit 9 is set when the writer
holds a region without an accepted beat and the lane of its batch is not
enabled. A ``PROTOCOL`` error and a write of 1 to ``ERROR`` at the same edge
leave the bit set. Beat 0 without ``est_sop`` follows Bitterroot-QRD
interface, section Stream protocol.

Runs
~~~~

Every run releases both resets at 20 ns and then sends 257 broadcast writes
(``SEED_ADDR`` and the 256 words of ``seed_table()``) and a broadcast enable,
which take about 28,900 ``clk`` cycles. The workload run then pulses
``rst_n`` and enables the lanes again, so that its figures count from a reset
with the tables loaded. ``cycles_per_matrix_whole`` counts from the first edge
out of that reset to the edge of the last transfer, and ``cycles_per_matrix``
from the edge of transfer 256 to that of transfer 1,024.

The testbench cannot take back the beats of a record that a ``clk`` reset
cuts, so the resets run continues with whole records after every ``clk``
reset.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - Records accepted
     - Content after the seed load
   * - ``workload``
     - 123,492
     - 1,024
     - ``rst_n`` pulse, enable, 1,024 records back to back
   * - ``backpressure``
     - 107,864
     - 592
     - random ``est_valid`` gaps and ``dm_ready``, ``dm_ready`` low for 20,000 cycles, ``est_last`` after records 99 and 140
   * - ``resets``
     - 145,450
     - 1,690
     - six ring resets and nine ``clk`` resets in traffic, each at one phase of a register access, ``clk`` resets at eight phases of the period plus one of 3 ns, an access at the end of each reset, four ``rst_n`` pulses that end a lane's batch at its last cycle
   * - ``bursts``
     - 71,899
     - 247
     - bursts of 1, 15, 16, 17, 63, 65 and 70 records, three 300-cycle gaps, 10,000-cycle pauses inside a record and between records
   * - ``numeric``
     - 39,513
     - 48
     - 19 corner records (full scale, zero matrix, zero columns, h00 = 0, equal columns, tiny values, exponents 127, 124, 125 and -128), then normalized random records
   * - ``lanes``
     - 72,542
     - 320
     - lane 2 disabled in traffic, refused seed writes, staging stopped at lane 2, partial seed reload, all lanes off and on
   * - ``banks``
     - 45,286
     - 96
     - ``est_valid`` duty cycles of 1/1 to 1/5 that move the row writes across the read bursts (319 writes land inside a read burst of their bank)
   * - ``ring``
     - 62,923
     - 20
     - every register, read-only writes, unmapped addresses and stops, broadcast reads and writes, stop 6, response headers from the host to every stop, a ``PROTOCOL`` error with writes passing the staging stop, a second ``clk`` reset released one cycle later

Coverage and mutants
--------------------

Two function checks of ``signoff`` judge the runs as a whole. The coverage
check needs 90% of the RTL lines and 90% of its branches to be reached over
all runs. The mutant check draws 30 mutants over all modules and 20 more in
control logic from the RTL as Yosys reads it, and the runs must catch 26 and
14 of them. A mutant is caught when a run fails or hangs, so every mutant
that changes an output of ``qrd_top`` in any cycle of any run is caught by the
trace comparison. Both checks are run from the project root::

    signoff run signoff/qrd_top.toml --only lock,design,bench
    signoff run signoff/qrd_top.toml --only coverage
    signoff run signoff/qrd_top.toml --only mutants

Directed content
~~~~~~~~~~~~~~~~

The runs carry the following directed content besides the traffic given in
the run tables. Every timed item is placed with the model and checked by
``model/cases.py`` as it writes the case (for example, that a ``STATUS`` read
returns the batch count from before the end of the batch and the next read
the count after it), so a change of the model that moves an item stops the
generator instead of silently weakening the case.

.. list-table::
   :header-rows: 1

   * - Run
     - Added content
   * - ``resets``
     - Ten ``rst_n`` pulses of 0.9 to 9.9 ns around a ``SCRATCH`` write, falling between 3.9 ns before and 9.6 ns after the ``clk`` edge that applies the write. Each is followed by two ``SCRATCH`` reads from the first ring cycle after the pulse, an enable and a third read.
   * - ``resets``
     - A 50 ns ``rst_n`` pulse against a ``SEED_ADDR`` write on every lane stop, falling 3 ns before the applying edge so that the write is blocked while the stop waits for it, and one on lane 0 falling 2 ns before it, so that the write lands just ahead of the reset.
   * - ``resets``
     - Five overlaps of the two resets against a write: the ring reset outlasting the ``clk`` reset, the reverse, a ring reset inside a ``clk`` reset, a 5 ns ``clk`` pulse inside a ring reset, and a 9 ns ``clk`` pulse with a 30 ns ring reset starting 6 ns later.
   * - ``resets``
     - Four 20 ns ``rst_n`` pulses whose first edge in reset is the one that ends batch cycle 5,582 of a batch of lane 0, 1, 2 and 3 in turn. The schedule counters of that lane then stop on the last slot of the drain. Each pulse is followed by an enable and a ``STATUS`` read of the lane.
   * - ``bursts``
     - Record 5 without ``est_sop`` on beat 0 (no error), record 20 with ``est_sop`` on beat 7 and record 40 with ``est_last`` on beat 20. ``ERROR`` of the staging stop is read after each, written with 0 (the bit stays) and with 1 (the bit clears).
   * - ``lanes``
     - A seed write to lane 2 while it is enabled and again while it drains (error response, ``SEED_REFUSED`` set, ``SEED_ADDR`` unchanged), then the same write once it is idle (accepted, ``SEED_ADDR`` advances). The refused word differs from the table, and the table word is written back before the lane is enabled.
   * - ``lanes``
     - Two ``STATUS`` reads of each lane, the first applied 6 to 13 cycles before the lane finishes a batch. A seed write to lane 0 applied a few cycles before the lane turns idle, which must be refused.
   * - ``lanes``
     - All lanes off while the writer is inside a batch, with ``est_valid`` low for 340 cycles and two staging ``STATUS`` reads in that pause. Lane 2 off for 200 ring cycles while a batch of its own waits complete, which it must not start.
   * - ``ring``
     - Every register read before the seed load and again after a ``clk`` reset that follows the traffic. Reads of the addresses one bit away (bits 2 to 10) from ``SCRATCH``, the staging ``ERROR`` and ``SEED_ADDR``, and writes to those of ``SCRATCH`` and ``SEED_ADDR``, followed by reads of both registers.
   * - ``ring``
     - Response headers (op 2 and op 3) from the host to stops 1 to 5 and 7, which every stop must pass on unchanged.
   * - ``ring``
     - A ``SCRATCH`` write and a ``SEED_ADDR`` write to lane 3, both with odd data, between the write of 0 to the staging ``ERROR`` and the next reads of it, while ``PROTOCOL`` is set. A stop that replayed its own last write on passing traffic would clear the bit.
   * - ``ring``
     - A second ``clk`` reset, released one ``clk`` cycle later in the ring period than the first, and then a read of ``ERROR`` on every lane. Every access is applied at the same phase of the ring period, so a flag that toggled in every cycle since reset would read wrong after one of the two resets.
   * - ``numeric``
     - Four records whose column 3 lies within 1 to 4 LSB (after the entry shift) of column 2 and whose y is large. Layers 2 and 3 then saturate in both directions and the correction pass clips.
   * - ``backpressure``
     - 400 more records and a second ``dm_ready`` stall of 13,000 cycles, placed while the collector serves lane 3. Lane 3 then holds results in both factor buffers while its next batch waits at the rotation pointer. The first stall does the same for lane 1.
   * - ``tb_smoke``
     - One ``ID`` read, written by the generator like the other cases.

Run lengths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - Records accepted
     - Verilator time
   * - ``workload``
     - 123,492
     - 1,024
     - 1.4 s
   * - ``backpressure``
     - 107,864
     - 592
     - 1.4 s
   * - ``resets``
     - 145,450
     - 1,690
     - 4.4 s
   * - ``bursts``
     - 71,899
     - 247
     - 0.9 s
   * - ``numeric``
     - 39,513
     - 48
     - 0.5 s
   * - ``lanes``
     - 72,542
     - 320
     - 0.9 s
   * - ``banks``
     - 45,286
     - 96
     - 0.6 s
   * - ``ring``
     - 62,923
     - 20
     - 1.6 s
   * - ``tb_smoke``
     - 395
     - 0
     - 0.0 s

The records accepted by ``resets`` include those cut by a ``clk`` reset. The
eight listed runs take 19 s in the ``bench`` check, build included.

Coverage
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Reached
     - Bar
   * - lines
     - 893 of 896 (99.7%)
     - 90%
   * - branches
     - 448 of 449 (99.8%)
     - 90%

The saturating records of ``numeric`` reached the four saturation arms of
``qrd_array_round`` and ``qrd_array_correct``, which no earlier case reached.
The one item left is the write of queue entry 4 in ``qrd_region_rotation``
(lines 105 to 107). Five complete batches can wait only if no lane has started
since reset. Batch 0 is filled only while lane 0 is enabled, and lane 0 then
starts it as soon as it is complete, so at most four complete batches ever
wait and the entry is unreachable. No exclusion is needed at this level.

Mutants
~~~~~~~

The mutant check reads the RTL through Yosys and simulates the netlist that
Yosys writes back. A variable part-select such as ``active_region[3 *
start_lane +: 3]`` comes back from Yosys with a negative base, which
Verilator evaluates as out of range, so the fields of lanes 1 to 3 were never
written and every run failed with no mutant on. ``qrd_region_rotation`` now
writes the field of each lane as a fixed part-select. The top's draw was
first judged with a copy of the module written that way, and the RTL as it
stands gives the same counts and the same two survivors.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before the added content
     - Caught now
     - Bar
   * - all modules
     - 23 of 30
     - 29 of 30
     - 26
   * - control logic
     - 17 of 20
     - 19 of 20
     - 14

Each survivor of the first draw, and the content that catches it now:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``qrd_ring_stop`` line 149, ``core_down`` stuck at 0 in the launch of lane 0's response
     - ``resets``, ``rst_n`` pulse that blocks a lane 0 write
   * - ``qrd_staging_writer`` line 68, ``holds_now & empty_now`` stuck at 1 in ``waiting_enable``
     - ``lanes``, staging ``STATUS`` read during the ``est_valid`` pause with all lanes off
   * - ``qrd_result_presenter`` line 157, enable of ``shown_buffer`` stuck at 1 in lane 0
     - ``backpressure``, second stall
   * - ``qrd_lane`` line 254, ``lane_enabled`` stuck at 1 in ``lane_ready`` of lane 2
     - ``lanes``, lane 2 off while its batch waits
   * - ``qrd_top_regs`` line 24, ``SCRATCH`` address match stuck at 1
     - ``ring``, writes to addresses next to ``SCRATCH``
   * - ``qrd_ring_stop`` line 250, enable of ``error_held`` stuck at 1 in lane 0
     - ``lanes``, seed write to lane 0 just before it turns idle
   * - ``qrd_staging_writer`` line 72, ``take`` inverted in ``empty_next``
     - ``lanes``, ``est_valid`` pause inside a batch with all lanes off

Two mutants survive. Neither can be caught by a case at the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``qrd_lane_loop`` line 293, ``micro_1[M_ROTATION]`` stuck at 1 in ``generator_valid_1`` of lane 0
     - The valid bit only drives the chip enable of the seed table. The table is then also read in idle cycles whose data no stage uses, and a seed write takes the address first, so no output can change.
   * - ``qrd_lane_schedule`` line 92, ``start | row_burst`` stuck at 0 for ``read_gap`` of lane 1
     - The gap counter runs freely, so the second read of a burst follows the first after one to four cycles instead of four. The row buffer places the data by its record and word, and the burst ends long before the row is needed. The ports can only show it when writes to the bank of the burst meet those closer reads in the write buffer, which no case arranges.

The configurations of the two partitions run the same bench and draw their
mutants inside ``u_staging`` and ``u_lane0``:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Caught before the added content
     - Caught now
     - Bar
   * - ``qrd_staging``, all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - ``qrd_staging``, control logic
     - 17 of 20
     - 18 of 20
     - 14
   * - ``qrd_lane``, all modules
     - 25 of 30
     - 27 of 30
     - 26
   * - ``qrd_lane``, control logic
     - 17 of 20
     - 18 of 20
     - 14

Survivors of the partitions' draws that the added content catches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``qrd_ring_stop`` line 84, ``in_request`` stuck at 1, in the staging stop and in lane 0's
     - ``ring``, response headers from the host to stops 1 and 2
   * - ``qrd_ring_stop`` line 111, ``for_stop`` stuck at 1 in ``applying`` of the staging stop
     - ``ring``, ``SCRATCH`` write passing the staging stop while ``PROTOCOL`` is set
   * - ``qrd_lane_regs`` line 52, ``seed_refused`` inverted in lane 0
     - ``ring``, ``ERROR`` reads after the second ``clk`` reset
   * - ``qrd_lane_schedule`` line 35, ``running`` stuck at 1 in ``last_cycle`` of lane 0
     - ``resets``, ``rst_n`` pulse on the last edge but one of a lane 0 batch

The other survivors cannot change an output of ``qrd_top`` under any legal
stimulus:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``qrd_region_rotation`` line 105, ``close & (push_slot == 3'd4)`` stuck at 1
     - Queue entry 4 is then loaded in every cycle, but it is read only when five complete batches wait, which cannot happen (see `Coverage`_). A pop copies it into entry 3 only when entry 3 leaves the queue, and the next close overwrites it there.
   * - ``qrd_sync2`` line 12, ``clear`` stuck at 0 in the request synchronizer, in the staging stop and in lane 0's
     - The ring side keeps ``request_toggle`` cleared up to the ring edge at which the reset state that blocks the ``clk`` side ends, and can toggle it one ring cycle later at the earliest, while the ``clk`` side leaves the blocked state within three ``clk`` cycles of that edge. The stages therefore hold zero when the gate on ``reg_req`` opens, with or without the clear.
   * - ``qrd_write_buffer`` line 17, ``read | full`` stuck at 1 in ``hold`` of banks 5 and 15
     - Every write then also passes through the holding register, which delays the second of two writes in consecutive cycles by one cycle. A write would be lost only if a third one followed while a read met it, but a bank receives at most two writes in consecutive cycles, into a region that no lane reads.
   * - ``qrd_write_buffer`` line 27, ``full & read`` stuck at 0 in ``full`` of bank 1
     - ``full`` and ``read`` can both be high only after four writes to one bank in consecutive cycles, because reads of a bank are at least four cycles apart, and a bank receives at most two.
   * - ``qrd_ring_stop`` line 250, enable of ``error_held`` stuck at 1 in the staging stop
     - The staging registers' error status depends only on the held address and write bit, which stay fixed from a message's header until the next message for the stop. The value loaded in every cycle is therefore the one loaded at the access whenever a response is launched.
   * - ``qrd_factor_ram`` line 12, read enable of factor buffer 1 stuck at 1 in lane 0
     - The loop and the result presenter register the macro's output exactly one cycle after each read that they request, and use no other word, so the reads of the other cycles are never seen.
   * - ``qrd_rotgen`` line 457, bit 33 of ``total_up`` inverted in lane 0
     - The bit reaches r only without a normalizing shift, when S is at least 2^30. Then 2 sqrt(S) is at least 65,535 and r saturates to 32,767 with either value of the bit.
   * - ``qrd_lane_regs`` line 84, enable of ``seed_wdata`` inverted in lane 0
     - The register then takes ``reg_wdata`` from the cycle before the seed write instead of from the write's own cycle. The ring stop holds that word from the message's last flit until the next message, so both are the same.
   * - ``qrd_result_presenter`` line 118, reset of ``fetch1`` lost in lane 0
     - The partition's reset register is high for at least two ``clk`` edges, and ``full`` is cleared at the first, so ``fetch1`` is low after the second edge in either case.

Power measures
~~~~~~~~~~~~~~

The context store and the held generator operands (specification, Context
store and Generator operands) were judged with ``signoff run ... --only
design,bench,coverage,mutants`` on their RTL before placement, for
``qrd_lane``, ``qrd_top`` and ``qrd_lane_eco``, each with its own output
folder. The locked bench was not changed.

.. list-table::
   :header-rows: 1

   * - RTL and configuration
     - Mutants, all modules
     - Mutants, control logic
     - Lines
     - Branches
   * - store, ``qrd_lane``
     - 27 of 30
     - 18 of 20
     - 685 of 685
     - 338 of 338
   * - store, ``qrd_top``
     - 29 of 30
     - 19 of 20
     - 911 of 914
     - 466 of 467
   * - store, ``qrd_lane_eco``
     - 27 of 30
     - 18 of 20
     - 691 of 691
     - 350 of 350
   * - store and operands, ``qrd_lane``
     - 27 of 30
     - 18 of 20
     - 686 of 686
     - 339 of 340
   * - store and operands, ``qrd_top``
     - 30 of 30
     - 18 of 20
     - 912 of 915
     - 467 of 469
   * - store and operands, ``qrd_lane_eco``
     - 27 of 30
     - 18 of 20
     - 692 of 692
     - 352 of 352

The store's turn bits are its only enables and choose the entry that is
read, so a turn bit stuck at either level corrupts the context. The one
mutant drawn in the store (a bit of the select stuck at 0) was caught by
``numeric``, and a mutant on the operands' load condition inverted was
caught by ``numeric`` too. The survivors of the lane's and the ECO lane's
draws are those of release 1.0.1.

Two results are new and are listed as misses:

.. list-table::
   :header-rows: 1

   * - Miss
     - Why
   * - ``qrd_top`` mutant: ``qrd_lane_loop`` line 299, ``generator_used`` stuck at 1 as the load condition of ``generator_op_1`` in lane 0 (control draw)
     - Stuck at 1 is the old behaviour, in which the operands load in every cycle. The generator's outputs are read only in the slots that used it, so no port shows the difference, and the proof that would replace the mutant stopped undecided after its time limit. The draw no longer holds the survivor on ``generator_valid_1``, which is not thereby caught.
   * - ``qrd_lane`` and ``qrd_top`` branch: ``qrd_rotgen`` line 577, the saturation of the radius (``root_rounded[16]``)
     - Only the data of slots that do not use the generator reached it. No case of the locked bench drives a rotation whose radius saturates.

ECO cases
---------

The directed cases of the regularization floor are the ``eco_*`` cases of
``tests/cases/``. ``scripts/eco_cases.py`` writes them with the patched model
(``make eco-directed``), so their traces are those of the ECO revision, and
their files begin with ``# generated by scripts/eco_cases.py``. The base
``bench`` does not list them.

``make eco-bench`` runs them with every other case on the patched RTL, after
two checks that stop it on a mismatch:

- ``tests/unit/eco/check_floor.py`` compares the reciprocals and layers of the
  patched model with ``tests/unit/eco/floor_reference.py``, which computes
  them from the specification alone, and with the numbers stated under ECO
  revision in the specification (the reciprocal of every field value, the
  worked boundaries and the worked layer of 401).
- ``scripts/eco_cases.py --check`` runs the patched model on each case again
  and compares every layer and flag of every record with the reference at the
  field of its batch. It also checks the plan of the case (the field of every
  batch and the edges of the mid-traffic writes), that the committed trace is
  the patched model's, and that the trace of ``eco_floor_zero`` is the base
  model's.

Every case reads ``CTRL`` of each lane back after its writes. With
``ECO_CASES=tests/cases`` the ``eco_*`` cases run against their committed
traces, which are the same, so only ``ring`` fails there.

.. list-table::
   :header-rows: 1

   * - Case
     - Fields of lanes 0 to 3
     - ``clk`` cycles
     - Records
     - Content
   * - ``eco_rank``
     - 12, 17, 24, 31
     - 41,853
     - 40
     - ten rank-deficient channels in a batch of every lane: three pairs of equal columns, a column times j, times -1 and times 2, the sum of two columns, four equal columns, a copy within 8 LSB and a rank-one channel at 1/64 scale. Each has a diagonal that its field floors.
   * - ``eco_zero_column``
     - 1, 2, 13, 0
     - 41,896
     - 44
     - a zero column in each position, columns 0 and 1 and columns 2 and 3 zero, H = 0 with and without y, h00 = 0, a zero column 3 under a large y, and the diagonals 1, 1, 2 and 3
   * - ``eco_boundary``
     - 20, 21, 19, 0
     - 41,595
     - 16
     - the diagonals 1,023, 1,024, 1,448 and 1,449, then 1,000, 724, 725 and 1,000 with t = 100 on both layers of 1,000, each set once alone and once under off-diagonal terms
   * - ``eco_floor_zero``
     - 0
     - 41,681
     - 24
     - 63 written to every lane and 0 written back before the traffic, then records of the three cases above and random channels
   * - ``eco_floor_max``
     - 63, 63, 63, 32
     - 41,681
     - 24
     - the records of ``eco_floor_zero``
   * - ``eco_midwrite``
     - 0, with lane 1 written in traffic
     - 63,412
     - 56
     - 14 batches of 4 records, each released 2,000 cycles after the last. Lane 1 gets 24 at an edge of the back-substitution of its first batch, 12 at the start edge of its second and 40 at the edge before the start of its fourth, so its batches run with 0, 24, 12 and 40.
   * - ``eco_resets``
     - 20
     - 42,955
     - 16
     - a ``ring_clk`` reset after the field is written, ``CTRL`` read back and 16 records, then a ``clk`` reset and ``CTRL`` read back as 0

In ``eco_boundary`` the value t of every layer with a diagonal next to a
boundary is chosen so that the layer changes if the floor took the diagonal
on the other side. The diagonal 1,024 at F = 20 (S = 2^20) is the exception,
because the floor gives it its own reciprocal. In ``eco_midwrite`` every
batch of lane 1 holds an equal-column record and one with a column scaled to
1/24, so each of the four batches gives other results at the field of its
neighbour.

Each check has been seen to fail:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the base RTL against the ECO traces
     - every case but ``eco_floor_zero`` fails, first on the ``CTRL`` read-back
   * - the patched RTL against base model traces of the same stimulus
     - the same six cases fail, and ``eco_floor_zero`` passes
   * - the batch copy of the field loaded in every cycle
     - ``eco_midwrite`` fails, from the first result of the batch that the back-substitution write reaches
   * - ``exponent <= floor`` in the generator
     - every case but ``eco_floor_max`` fails, ``eco_floor_zero`` included, because a zero sum is then floored at F = 0
   * - bit 5 of the field ignored in G = min(F, 31)
     - ``eco_floor_max`` (F = 32) and ``eco_midwrite`` (F = 40) fail
   * - the field not cleared by a ``clk`` reset
     - ``eco_resets`` fails on the last read-back
   * - a model with G = min(F, 30)
     - ``check_floor.py`` fails 2,969 of 11,689 checks, and the layer check of ``eco_floor_max`` fails
   * - one layer of ``eco_boundary`` changed from 401 to 402 in its trace
     - ``scripts/eco_cases.py --check`` reports the trace as not the patched model's

The ECO revision's sign-off configurations run the testbench through a
patched copy (``eco/tb.patch``, applied by ``make`` to ``build/eco/tb``) that
reads its stimulus and traces from ``build/eco/cases``. There
``make eco-cases`` writes the patched model's traces for every stimulus of
``tests/cases``, so the base cases run against the ECO revision's traces
(``ring`` reads ``CTRL`` back with the field). Sign-off takes at most twelve
runs, so the regression of both ECO configurations is the eight base runs
with four that hold all seven directed cases: ``eco_midwrite`` and three
joined cases.

Joined cases
~~~~~~~~~~~~

``scripts/eco_cases.py`` writes the joined cases from the committed directed
cases, after them.

.. list-table::
   :header-rows: 1

   * - Joined case
     - Parts
     - ``clk`` cycles
     - Second part starts at cycle
   * - ``eco_rank_zero_column``
     - ``eco_rank``, ``eco_zero_column``
     - 83,752
     - 41,856
   * - ``eco_floor_max_zero``
     - ``eco_floor_max``, ``eco_floor_zero``
     - 83,369
     - 41,688
   * - ``eco_boundary_resets``
     - ``eco_boundary``, ``eco_resets``
     - 84,555
     - 41,600

The second part starts at the first multiple of 8 ``clk`` cycles after the
end of the first, so ``ring_clk`` keeps its phase to ``clk``, and every cycle,
time and ring cycle of its own case is moved by that start. Both resets fall
100 ps after the start, before the next ``clk`` edge, and rise where they rise
in the own case. ``est_valid`` of the first part is lowered at the edge that
takes its last beat, which does not change that part, so that no beat of the
second part is offered early.

A part can share a run because it begins from the state in which its own
case begins. From the third ``clk`` edge and the third ring edge of the part
until the release, the design is held in reset by both resets as it is from
time 0 in the own case, and the model clears its registers. The only state that the model
carries through a reset is the seed table of each lane, and every part loads
all 256 entries again before its first batch. The two cycles in which the own
case compares nothing (cycles 0 and 1 of each clock) are compared in the
joined case, against the outputs that the first part leaves. Resets in the
middle of a part (``eco_resets``) move with it, and its ``CTRL`` writes and
read-backs are messages of the part. The testbench's end-of-run checks are
made at the ``E`` line of each part.

``scripts/eco_cases.py --check`` checks each joined case as well: its
stimulus must be exactly the join of the committed parts, with an ``E`` line
closing each part, every layer and flag must match the reference, the trace
of each part's window must equal the part's own trace in every cycle but the
two uncompared ones, and the committed trace must be the patched model's.
``scripts/make_designs.py`` refuses ECO runs that leave a directed case out,
alone or as a part, or that make more than twelve runs.

Each of these checks has been seen to fail:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - one result of the ``eco_resets`` part changed in the trace of ``eco_boundary_resets`` (``make eco-bench-bad-trace``)
     - the bench fails on ``dm_data`` in cycle 79,001
   * - the first part of ``eco_boundary_resets`` closed at cycle 41,380, before its last four results (``make eco-bench-bad-part_end``)
     - the bench fails at that ``E`` line with 16 records in and 12 results out
   * - one result changed in the trace of ``eco_resets`` (``make eco-cases-bad-own_trace``)
     - ``--check`` reports the cycle of ``eco_boundary_resets`` that differs from the part's own trace
   * - the same ``E`` line moved in the stimulus (``make eco-cases-bad-part_end``)
     - ``--check`` reports that the ``E`` lines do not close the parts
   * - ECO runs without ``eco_midwrite``, and with ``eco_rank`` as a fifth run (``make eco-designs-bad``)
     - ``scripts/make_designs.py`` stops on the missing case and on 13 runs

The ECO lane's mutant draw (``signoff run --only coverage,mutants`` on the
patched RTL, at commit ``6a6658f``) passes with five survivors, the same
five as the base lane's draw: the request synchronizer's clear, the read
enable of factor buffer 1, bit 33 of ``total_up``, the enable of
``seed_wdata`` and the reset of ``fetch1``. The reasons given above for the
base apply unchanged, because the patch does not touch those lines. The
floor's own logic has no survivor in this draw, which does not show that
every mutant of it would be caught.

Flat timing
-----------

``make flat-timing`` times the routed top with the netlists of its
partitions in place of their views, so every path across a partition boundary
is timed on the cells and wires of both sides. ``scripts/flat_timing.sh``
starts one OpenSTA session (``scripts/flat_timing.tcl``) for each mode and
corner, at most four at a time and each on one thread, and judges the
results.

Each session reads the Liberty files of every Vt at its corner (SS, TT or
FF). The three SRAM views are typical-only, so they are read at every corner.
The routed netlists of the three levels are linked as ``qrd_top``. The SPEF of
the top is read first and then, with ``read_spef -path``, that of
``qrd_lane`` for each of ``u_lane0`` to ``u_lane3`` and that of
``qrd_staging`` for ``u_staging``. The order matters because OpenSTA
replaces the parasitics of a top net when the top's SPEF is read, but adds a
partition's part of the net to them. The top's ``func`` or ``shift``
constraints are then read with ``clock_tree_built`` set, and the clocks are
propagated, as at the end of the flow. The top's constraints name no SRAM,
so the session adds the 10% cell derate that the partitions' constraints give
their SRAMs.

The inputs are make variables and can point at any routed set:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_V``, ``FLAT_LANE_V``, ``FLAT_STAGING_V``
     - ``build/LEVEL/pnr/final.v``
   * - ``FLAT_TOP_SPEF``, ``FLAT_LANE_SPEF``, ``FLAT_STAGING_SPEF``
     - ``build/LEVEL/pnr/final.spef``
   * - ``FLAT_SDC``
     - ``flow/constraints/qrd_top_{mode}.sdc``
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift``, ``ss tt ff``
   * - ``FLAT_UNANNOTATED_MAX``
     - 10

``build/flat/MODE_CORNER.rpt`` gives the inputs, the link and annotation
counts, setup and hold WNS, TNS and violating endpoints, the ten worst
endpoints of each path group and the worst setup and hold paths in full. It
then gives the same for the paths through a pin of ``u_lane0`` to
``u_lane3`` or ``u_staging``, which are found in one search for both
checks.
``build/flat/summary.txt`` has one line for each mode and corner with these
fields and a verdict:

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``setup_wns``, ``hold_wns``
     - worst slack in ps
   * - ``setup_tns``, ``hold_tns``
     - total negative slack in ps
   * - ``setup_violations``, ``hold_violations``
     - endpoints with negative slack
   * - ``setup_crossing``, ``hold_crossing``
     - worst slack of a path through a partition pin, in ps
   * - ``unannotated``
     - drivers whose net has no parasitics or lacks some of its loads
   * - ``time``
     - run time of the session

A run passes when no judged slack is negative. Setup is judged at SS and TT,
and hold at every corner, in both modes. The FF setup figures are reported
only. A run also fails when it cannot give a real answer:

- an input file is missing,
- an instance links to neither a Liberty cell nor a netlist, other than the
  fillers and taps, which have no timing view,
- more than ``FLAT_UNANNOTATED_MAX`` drivers have a net without parasitics
  or with only part of its loads annotated (an output without a net, such as
  that of a dummy load of the clock tree, is not counted),
- OpenSTA stops on an error or reports one,
- no setup or hold path is found, or no path crosses a partition boundary,
- the summary line of the session cannot be parsed.

``make flat-timing-bad`` runs ``func`` at SS on these inputs and succeeds
only when each run fails for the expected reason:

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected failure
   * - ``flat-bad-tight``
     - ``tests/cases/flat_tight_func.sdc``, 900 ps of setup uncertainty on ``clk``
     - setup slack
   * - ``flat-bad-missing``
     - a lane SPEF that does not exist
     - missing input
   * - ``flat-bad-unannotated``
     - ``tests/cases/flat_clock_net_only.spef``, which annotates only ``clk``, as the top's SPEF
     - unannotated nets
   * - ``flat-bad-black_box``
     - no staging netlist
     - black-box instance
   * - ``flat-bad-broken``
     - ``tests/cases/flat_broken.v``, a lane netlist with a syntax error
     - OpenSTA error

Clock tree report
-----------------

``make clock-report`` describes the routed clock trees of every level at SS
and FF. ``scripts/clock_tree.sh`` starts one OpenROAD session
(``scripts/clock_tree.tcl``) for each level and corner, at most four at a
time. Each session reads ``final.odb`` and ``final.spef`` of the level, the
Liberty files of the corner and, for the top, the partitions' slow or fast
views. The level's ``func`` constraints are read with ``clock_tree_built``
set and the clocks propagated. The derates are then removed, so the figures
are nominal delays. Insertion delay is the arrival of the rising clock edge at
a sink, counted from the clock port.

For each clock (``clk`` and ``ring_clk``) the report gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
   * - register count
     - clock pins of the flops that the clock reaches
   * - insertion delay, minimum, mean and maximum
     - register clock pins, SRAM clock pins and, at the top, the clock pins of
       the partitions, each group on its own
   * - skew
     - maximum less minimum insertion delay among the registers

Clock gates are part of the tree and are not counted as sinks. The SRAMs are
left out of the register count and the skew. At the top, the figure for the
partitions is the arrival at their clock pins, and the insertion inside each
partition comes on top of it.

The report for a level is ``build/clock/LEVEL.rpt``, which ends with OpenSTA's
``report_clock_latency`` for each corner, and ``build/clock/summary.txt`` has
one line for each level, corner and clock. ``CLOCK_DB_LEVEL``,
``CLOCK_SPEF_LEVEL`` and ``CLOCK_BLOCK_LIBS_qrd_top`` point the report at
other inputs, and ``CLOCK_DB_LEVEL`` may also name a routed netlist, which is
then linked against the kit's LEF files. The report sets no limit on skew or
insertion. It fails when an input is missing, when a clock is not defined or
reaches no sink, when a register clock pin gets no arrival, or when OpenROAD
reports an error.

``make clock-report-bad`` runs the staging report at SS on a SPEF that does
not exist (``clock-bad-missing``) and on
``tests/cases/flat_clock_no_sinks.v``, whose clocks only drive buffers to
output ports (``clock-bad-no_sinks``). It succeeds only when both fail for
these reasons.

Worst paths
-----------

``make worst-paths`` condenses the timing reports that the sign-off runs and
flat timing have written, and times nothing itself.
``scripts/worst_paths.py`` reads ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the run of each configuration and ``MODE_CORNER.rpt`` of the
base and ECO flat timing, and writes one excerpt for each configuration,
mode, corner and check to ``build/paths/worst_paths.txt``.

A sign-off report holds the five worst paths of each path group, one group
after the other, so it is not ordered by slack across groups. The reader
takes the path of least slack over all groups. The clock network is expanded
stage by stage in these reports, and the arrival at the launching and
capturing register is read at its clock pin. A flat report gives the worst
path of each group in full, with the clock network as one ``clock network
delay (propagated)`` line, which is taken as the arrival. The worst flat path
must agree with the WNS line of its report within 0.1 ps.

The constraints set the delay of an input or output port from the clock pin
of a register, and the excerpt gives that pin's arrival, marked as the
reference where the report names the pin. A path of the ``path delay`` group has no clock edge, because it is
timed by ``set_max_delay`` from the register's clock pin at zero, so its
capture is the limit alone.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - first
     - configuration or flat set, mode, corner, check, slack, the path group and the groups found in the report
   * - ``start``, ``end``
     - startpoint and endpoint as the report names them
   * - ``launch``
     - clock, edge, arrival at the launching register's clock pin or the reference, latency and input delay
   * - ``capture``
     - clock, edge, arrival at the capturing register's clock pin or the reference, latency, and skew (capture latency less launch latency)
   * - ``arrival``, ``required``
     - data arrival and required time, with the uncertainty, reconvergence pessimism, library setup or hold time and output delay
   * - ``stage``
     - the three largest stage delays of the data path, each with its output pin and cell

Times are in ps. The sign-off reports are in ns and are scaled.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``PATHS_SIGNOFF``
     - ``build/signoff`` (``build/signoff-release`` for the release runs)
   * - ``PATHS_CONFIGS``
     - ``qrd_lane qrd_staging qrd_top qrd_lane_eco qrd_top_eco``
   * - ``PATHS_RUN_CONFIG``
     - ``$(PATHS_SIGNOFF)/CONFIG``, for a run started again with its own ``--out``
   * - ``PATHS_FLAT``, ``PATHS_FLAT_ECO``
     - ``build/flat``, ``build/flat-eco``
   * - ``PATHS_MODES``, ``PATHS_CORNERS``
     - ``func shift``, ``SS TT FF``
   * - ``PATHS_OUT``
     - ``build/paths``

The reader exits with an error, after writing every excerpt it could read,
when:

- a report is missing, or a run folder has no ``report.json``, which a run
  writes only at its end,
- a report has no path of its check, or ends inside a path,
- a line inside a path cannot be parsed, or, in a sign-off report, any line
  outside a path,
- the slack of a path does not follow from its arrival and required time, or
  the worst flat path does not match the WNS of its report.

``make worst-paths-bad`` copies ``report.json`` and the ``func`` SS reports
of the staging run, breaks one file in each case, and succeeds only when the
reader fails for the expected reason:

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected failure
   * - ``worst-paths-bad-truncated``
     - the setup report cut in its eighth path (``tests/cases/paths_truncated.awk``)
     - ends inside the path
   * - ``worst-paths-bad-missing``
     - no hold report
     - missing report
   * - ``worst-paths-bad-empty``
     - an empty hold report
     - no hold path
   * - ``worst-paths-bad-unparsed``
     - the first setup check of the setup report turned into a recovery check (``tests/cases/paths_recovery.awk``)
     - cannot parse
   * - ``worst-paths-bad-unfinished``
     - no ``report.json``
     - the run did not finish
