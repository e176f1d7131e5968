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
