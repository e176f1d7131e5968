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
     - the run ends after ``clk`` cycle n

Beat lines come first, in order. The other lines are sorted by their cycle or
time within each letter. A message is outstanding from its first flit until a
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
three minutes. ``python3 model/qrd_model.py NAME.stim`` prints the trace of one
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

For a message whose header reaches its stop at ring edge m:

.. list-table::
   :header-rows: 1

   * - Event
     - Time
   * - request toggles, with flit 2
     - ring edge m+2
   * - second request stage takes the new toggle
     - ``clk`` edge k
   * - register request high
     - ``clk`` cycle k
   * - access applied, acknowledge toggles
     - ``clk`` edge k+1
   * - second acknowledge stage takes the new toggle
     - ring edge r
   * - flit 0 of the response leaves the stop
     - ring cycle r+1
   * - flit 0 of an error answer while the ``clk`` side is held
     - ring cycle m+3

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

A transfer "in cycle t" of the lane boundary timing means that ``res_valid``
and ``res_ready`` are both high in cycle t. It happens at edge t+1, and the
next result of the lane is shown from cycle t+3.

``lane_ready`` after edge e combines the ``CTRL`` enable as it was before e
with the batch and factor buffer state after e. A buffer whose last result is
transferred at e counts as free.

A lane round therefore takes L+2 cycles. ``lane_ready`` rises in batch cycle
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
leave the bit set. A beat 0 without ``est_sop`` is not an error, and
``est_exp`` is always taken from beat 0.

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
     - 66,804
     - 192
     - random ``est_valid`` gaps and ``dm_ready``, ``dm_ready`` low for 20,000 cycles, ``est_last`` after records 99 and 140
   * - ``resets``
     - 76,962
     - 585
     - six ring resets and nine ``clk`` resets in traffic, each at one phase of a register access, ``clk`` resets at eight phases of the period plus one of 3 ns, an access at the end of each reset
   * - ``bursts``
     - 71,899
     - 247
     - bursts of 1, 15, 16, 17, 63, 65 and 70 records, three 300-cycle gaps, 10,000-cycle pauses inside a record and between records
   * - ``numeric``
     - 39,525
     - 48
     - 19 corner records (full scale, zero matrix, zero columns, h00 = 0, equal columns, tiny values, exponents 127, 124, 125 and -128), then normalized random records
   * - ``lanes``
     - 55,934
     - 160
     - lane 2 disabled in traffic, refused seed writes, staging stopped at lane 2, partial seed reload, all lanes off and on
   * - ``banks``
     - 45,286
     - 96
     - ``est_valid`` duty cycles of 1/1 to 1/5 that move the row writes across the read bursts (319 writes land inside a read burst of their bank)
   * - ``ring``
     - 42,611
     - 20
     - every register, read-only writes, unmapped addresses and stops, broadcast reads and writes, stop 6, response headers from the host, a ``PROTOCOL`` error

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
   * - ``numeric``
     - Four records whose column 3 lies within 1 to 4 LSB (after the entry shift) of column 2 and whose y is large. Layers 2 and 3 then saturate in both directions and the correction pass clips.
   * - ``backpressure``
     - 400 more records and a second ``dm_ready`` stall of 13,000 cycles, placed while the collector serves lane 3. Lane 3 then holds results in both factor buffers while its next batch waits at the rotation pointer. The first stall does the same for lane 1.
   * - ``tb_smoke``
     - One ``ID`` read, written by the generator like the other cases.

The staging ``STATUS`` register reads 0x0000_0204 out of reset, not the 0 of
its reset column in the register map. Bits 2:0 count the free regions, the
writer takes one region at the first edge out of reset, and it then waits for
the enable of lane 0 (bit 9). The model and the RTL agree on this value.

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
     - 111,930
     - 1,274
     - 1.5 s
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
     - 58,499
     - 20
     - 0.7 s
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
     - 857 of 860 (99.7%)
     - 90%
   * - branches
     - 428 of 429 (99.8%)
     - 90%

The saturating records of ``numeric`` reached the four saturation arms of
``qrd_array_round`` and ``qrd_array_correct``, which no earlier case reached.
The one item left is the write of queue entry 4 in ``qrd_region_rotation``
(lines 94 to 96). Five complete batches can wait only if no lane has started
since reset. Batch 0 is filled only while lane 0 is enabled, and lane 0 then
starts it as soon as it is complete, so at most four complete batches ever
wait and the entry is unreachable. No exclusion is needed at this level.

Mutants
~~~~~~~

The mutant check reads the RTL through Yosys and simulates the netlist that
Yosys writes back. The write ``active_region[3 * start_lane +: 3] <=
queue_region[0]`` in ``qrd_region_rotation`` comes back as a part-select with
a negative base, which Verilator evaluates as out of range. The fields of
lanes 1 to 3 are then never written, and every run fails with no mutant on
(``workload`` first at cycle 36,664, on ``dm_data``). Until that write is
split into four writes of fixed fields, the check ends in an error. The
figures below were taken with a copy of the module written that way, which
has the same RTL function, through a configuration that differs from
``signoff/qrd_top.toml`` only in that file.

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
