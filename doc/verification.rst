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
