Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Every fault that could be shown with a
failing case is listed below with the fix now in the specification and the
test or run that covers it. A second reading of the plan against the
requirements added the cases R1 to R5. No requirement was eased.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A rotated element is two complex products and their sum, so a width-2 array gives one element a cycle, not a pair. A model written to the pair rate cannot be matched by eight multipliers.
     - serious
     - Rates restated at one element a cycle (20 array passes a row, 320 a record). The generator forms r beside c and s.
     - model assertion on products per slot; ``slots_per_record`` in the workload run; multiplier count in the first synthesis
   * - O2
     - The width rule could choose width 1, which takes about 520 cycles a record (130 at the block) and misses 90.
     - serious
     - Only widths 2 and 3 are allowed.
     - workload run printing ``cycles_per_matrix``
   * - O3
     - Lanes started at fixed quarters of a 5,760-cycle round: the first batch after reset missed its quarter, 1,024 records gave 100 cycles a record, and a 60-cycle source gap cost a round.
     - serious
     - A lane starts when its batch is complete, its previous batch is done and a quarter batch (Q = 1,396 cycles) has passed since the previous start. L = 5,584 leaves 3.1% under 5,760.
     - workload run (steady-state and whole-run figures); bursts run with pauses
   * - O4
     - R00 of a full-scale record reaches sqrt(32) x 32,767, 2.5 bits over the word, and every normalized random channel overflowed.
     - serious
     - Rounded 3-bit right shift on entry, exponent raised by 3.
     - numeric run (full scale, normalized random channels) bit-exact against the model with no saturation flag
   * - O5
     - A write deferred by one cycle is lost when a lane reads one bank at t and t+2 while two words of that row arrive at t and t+1.
     - serious
     - A lane's reads of one bank are four cycles apart and each bank has a one-entry write buffer.
     - banks run; assertions in the bank wrapper on a read and a write together and on buffer overflow
   * - O6
     - Stage 1 had no path for the incoming element, and the in-flight rows had no stated home.
     - minor
     - Stage 1 selects the row buffer, and the rows travel in the loop's stage registers.
     - lane unit bench

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A port without an end marker cannot tell a pause from the end of a burst: 70 records left 6 that never came out.
     - serious
     - ``est_last`` closes the open batch, whose empty slots run idle. The next burst goes to the next lane.
     - bursts run (1, 15, 16, 17, 63, 65, 70 records, with and without pauses)
   * - E2
     - With column 0 zero, c and s were both zero and every row was erased. A floor on every generator operation made rotations non-unitary.
     - serious
     - The zero flag forces c = 1 and s = 0. A reciprocal of zero saturates with a flag. The floor acts only on back-substitution reciprocals.
     - numeric run (zero matrix, zero column, h00 = 0, equal columns)
   * - E3
     - A ring reset alone made the request toggle differ from the acknowledge, so the core saw an access nobody sent. A core reset alone replayed the last write.
     - serious
     - Registers in the ``clk`` domain behind each stop. Both toggles and their synchronizers clear on either reset (see R1).
     - resets run; ring unit bench with a scoreboard of accepted accesses
   * - E4
     - ``est_ready`` stayed high for two edges after ``rst_n`` fell, so a beat was taken into logic already in reset.
     - serious
     - Port signals are gated by a copy of the partition's reset register, and the reset starts at the edge where that register is high.
     - resets run with ``rst_n`` at eight phases; testbench port monitor
   * - E5
     - A lane disabled in mid-batch dropped early seed writes and then took a new table under the old batch, while staging filled a region that the lane never took.
     - serious
     - Lane states enabled, draining and idle. Seed writes only when idle, otherwise refused with a sticky error. Staging stops at the first record of a disabled lane.
     - lanes run

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - At 102 x 68 um the two stacked factor buffers take 67.2 um of 68, with no room for halos, and a seed table in a second column blocks their pin edges.
     - serious
     - The lane is at least 72 um tall, with the seed table in its own column about 10 um inboard.
     - floorplan check; ``signoff run --early`` on the placed lane; lane global route
   * - B2
     - At width 1 a batch of 8,320 cycles overran the round, and a batch one cycle over a fixed round lost a whole round.
     - serious
     - As O2 and O3.
     - as O2 and O3
   * - B3
     - The ``cells`` limits are twice the estimates, so the size check alone does not hold the 132,000-cell target.
     - minor
     - None to the limits, which are a ceiling. The project's own placed-cell count is held against 132,000 and sets the width.
     - cell-count script on the first placement
   * - B4
     - The stage budget assumed 70 ps of flop overhead where an ``SDFH`` flop takes 114 to 139 ps.
     - minor
     - A stage has about 1.03 ns of logic. The 80 ps reserve in stage 4 comes on top.
     - slow-corner slack of each loop stage after placement
   * - B5
     - The staging outline's ratio was given as 1.35.
     - minor
     - Corrected to the measured outline.
     - floorplan check

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With both toggles at 0, a write sets the request, the core applies it and sets the acknowledge, and a ring reset then loads the request from a stale acknowledge copy. The core takes the difference as a new access and repeats the write while the reset lasts. At power-up each side only copies the other.
     - serious
     - Either domain's reset is synchronized into the other and clears both toggles and all four synchronizer stages. Neither side starts an access until both are released, and the stop answers with an error meanwhile.
     - resets run; ring unit bench (reset of each domain at each handshake phase)
   * - R2
     - The top's IR-drop run sees only its own cells, although its M7 straps feed the five partitions, whose SRAMs alone take 148 mW.
     - serious
     - The top's drop analysis takes each partition's total power from its own workload run, drawn at its M6 pins.
     - top IR-drop run (not yet run)
   * - R3
     - R33 = 3,072 and z3 = 2,500: the product of the rounded reciprocal gives 26,666 where the correctly rounded layer is 26,667.
     - serious
     - A correction pass after each layer forms the exact remainder and moves the layer by one LSB where needed (four passes of the sixteen of back-substitution).
     - numeric run; the model checks every layer against the exact quotient
   * - R4
     - ``ring_in_valid`` had no ready, so flits sent while the stops were still in reset were lost, and a stop leaving reset in mid-message took a data flit as a header.
     - serious
     - ``ring_in_ready``, low while any stop is in reset, and ``sop`` on the first flit. Stops discard flits until a flit with ``sop``.
     - resets run (ring access in the first cycle after each reset)
   * - R5
     - The floor could be compared with the exponent of R[j][j] instead of its square: R33 = 1,000 against a field of 12 would be floored.
     - serious
     - The field is compared with the exponent of R[j][j] squared, and the substituted value is defined on that scale.
     - the ECO's numeric run (not yet built)

Power recovery
--------------

The plan for recovering the lane's power under sustained traffic was
reviewed against the budgets in the same way. Run m1 is release 1.0.1's
layout built again from commit ``96a0dd0`` and measured in the new window,
run r17 the first whole build with the context store, and m2 the lane with
the store and the held generator operands (run record, Power recovery).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Power was judged over the whole workload run: about 28,900 cycles of seed load before the reset pulse and a quarter of the run in which lane 0 has no batch. Gating that acts only while a lane is idle lowers that figure and saves nothing under traffic.
     - serious
     - Power is judged between the 256th and the 1,024th result, the window of ``cycles_per_matrix``, which the cycle-exact trace fixes (70,325.625 to 154,115.625 ns), in every configuration. The whole-run figure is reported beside it.
     - ``[power]`` window in each configuration; m1 against w16 for the whole run
   * - P2
     - A measure judged on the synthesized netlist misses the clock tree and the hold buffers, which come after placement and are exactly what a measure that moves registers behind gates or removes a hop's inverter changes.
     - serious
     - Each measure is judged after the clock tree stage and its hold repair, with the workload's activity on estimated wires, calibrated against sign-off's routed figure, and its hold buffers are counted there.
     - ``make power-estimate-lane`` on m1's clock tree stage and routed lane against m1's sign-off run (within 0.2%), and on m2's clock tree stage: 44.69 mW against 44.85 mW in sign-off of r18's routed lane, the same design (within 0.4%)
   * - P3
     - The context store's entries sit behind clock gates, whose branches the tree builder clocked 4 to 33 ps ahead of the ungated leaves, and the store's write hop and the scan chains through its interleaved entries have no logic. Chained by place, the clock tree stage added 5,350 hold buffers, against 2,052 in 1.0.1, and level with ``ctx[1]`` the write hop alone took 1,585.
     - serious
     - The entries hold the complement, so no inverter sits on the hop in either direction. The lane's chains take each gate's flops as a serpentine of their own, and the store's gates hang from one tree net aimed 10 ps ahead of ``ctx[1]``.
     - ``reports/store_gates.rpt`` and the hold buffers of the clock tree stage (1,238 with the store, 665 with the held operands, 2,052 in 1.0.1); routed, 2,646 in r17's lane and 1,710 in r18's against 3,558
   * - P4
     - ``eco_floor.tcl`` finds the normalize, reset, register block and ring stop registers by name and reads some by QN as their complement, and the lane's crossings name the ring stop's registers. A measure that renamed, inverted or held one of them would break the ECO stage only at the end.
     - serious
     - The store renames and inverts only loop context registers, which nothing in the ECO stage or the crossings names. ``eco/rtl.patch`` applies to the new base without offset, and the ECO lane is laid onto the new base lane in the same build.
     - ECO lane function sign-off on the new RTL (27 of 30, 18 of 20), ``make eco-bench``; in r18 the ECO stage on the new lane added 179 cells and moved none, with the normalize stage at +391.2 ps, and the ECO lane's flat timing, scan shift and loop slack passed; its sign-off run in r18 was stopped by the kernel for memory and is still to run
   * - P5
     - A power-saving enable stuck at 1 changes no output, and the locked bench cannot be given a better test in this work, so such a measure would leave ``mutants`` failing.
     - serious
     - The store's turn bits are its only enables and choose what is read, so a turn bit stuck at either level corrupts the context. Function sign-off runs on each measure's RTL before placement.
     - ``--only coverage,mutants`` on each measure's RTL for ``qrd_lane``, ``qrd_lane_eco`` and ``qrd_top``: the store adds no survivor; the held operands add one in the top's draw, their load condition stuck at 1, which no port shows and whose proof stopped undecided (verification document, Power measures)
