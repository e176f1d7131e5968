Power recovery: baseline m1, the context store and the held operands
======================================================================

Run m1 is release 1.0.1's layout built again from commit ``96a0dd0`` in a
fresh clone (synthesis, both partitions, the top and the ECO lane with its
top), and measured in the steady-state window of ``test=workload``. Its
routed cell counts equal r16's (74,697 in the lane, 21,190 in staging and
2,810 in the top, ``scripts/cell_counts.py``). Each figure below names the
``signoff run`` that made it. Power and IR drop rest on the typical-only SRAM
views and are estimates.

The window
----------

The bench counts a result at the rising edge that opens a cycle, and counts
cycles at falling edges from a clock that starts low, so cycle n opens at
(n + 0.5) x 1.25 ns. A wrapper that reads the bench's own counters printed the
256th and the 1,024th result at cycles 56,260 and 123,292, which puts the
window at 70,325.625 to 154,115.625 ns, 67,032 cycles of the run's 123,493
(``cycles_per_matrix`` 87.281 from the same edges). Every configuration now
carries that window in its ``[power]`` table.

Baseline in the window
----------------------

.. list-table:: release 1.0.1 in the window (m1) and over the whole run (w16)
   :header-rows: 1

   * - Level
     - Window, m1
     - Whole run, w16
     - Run
   * - ``qrd_lane``
     - 55.79 mW
     - 51.14 mW
     - ``--only power``, build/signoff/qrd_lane
   * - ``qrd_lane_eco``
     - 55.84 mW
     - 51.18 mW
     - ``--only power``
   * - ``qrd_staging``
     - 136.21 mW
     - 135.90 mW
     - ``--only power``
   * - ``qrd_top``, own cells
     - 0.75 mW
     - 0.69 mW
     - ``--only power``
   * - ``qrd_top`` with its partitions
     - 360.11 mW (sum)
     - 341.14 mW
     - own cells plus four lanes and staging

A top run under ``--only power`` read the partitions' Liberty alone ("the
power of qrd_lane, qrd_staging is only what Liberty and power.macro_mw
state"), so the top's figure with its partitions is summed here from the
three runs, as w16's equals its own cells plus four lanes and staging. The
lane's steady state draws 9% more than its whole-run figure. The 10% target
of release 1.1 is therefore 50.21 mW or less in the lane. The SRAMs take
24.17 mW of it (13.0 mW of ``macro_mw`` and 11.17 mW from their Liberty), so
the logic's 31.62 mW has to give up 5.58 mW, 17.6%.

IR drop of the lane in the window (``--only ir``): VDD 0.83%, VSS 1.19%,
against 1.5%, the same as w16 to two places.

Where the lane's power goes
---------------------------

``scripts/power_table.py`` on m1's lane run (``make power-table``) takes
the 55.79 mW apart. The rows add up to ``power_mw``. Logic is attributed to
the unit of the registers it reaches first.

.. list-table:: lane power in the window, m1
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share
   * - SRAMs (Liberty 11.17, ``macro_mw`` 13.00)
     - 3
     - 24.17
     - 43.3%
   * - flops of ``u_loop`` outside the generator and the array (the context and control stages)
     - 3,909
     - 6.31
     - 11.3%
   * - clock buffers
     - 2,096
     - 6.47
     - 11.6%
   * - logic of the rotation generator (multipliers 4.93)
     - 23,406
     - 5.82
     - 10.4%
   * - logic of the array (multipliers 3.53)
     - 16,341
     - 4.27
     - 7.7%
   * - flops of the rotation generator
     - 1,827
     - 2.80
     - 5.0%
   * - repair buffers
     - 5,027
     - 2.51
     - 4.5%
   * - other logic of ``u_loop``
     - 5,096
     - 1.01
     - 1.8%
   * - inverters on a flop's QN
     - 6,689
     - 0.66
     - 1.2%
   * - flops of the array
     - 305
     - 0.56
     - 1.0%
   * - hold buffers
     - 3,558
     - 0.32
     - 0.6%
   * - row buffer flops and logic
     - 2,260
     - 0.27
     - 0.5%
   * - the rest (presenter, registers, ring stop, schedule, ports, clock gates)
     - 3,982
     - 0.60
     - 1.1%

By signoff's groups: clock 6.48, sequential 10.31, combinational 14.83,
macro 24.17 mW; internal 29.98, switching 12.34, leakage 0.47 mW.

The table decided the measures. The ten context stages ``ctx[2]`` to
``ctx[11]`` are 2,080 of the 3,909 loop flops, clocked every cycle with their
share of the tree, and the generator's logic is the largest logic row,
although the generator is used in 12,256 of the window's 67,033 cycles. The
row buffer, which the plan had named with the inverters on QN, is already
behind clock gates and draws 0.3 mW, so it was left as it is.

The estimate
------------

``make power-estimate-lane`` simulates the lane's netlist from a stage
database as lane 0 of the locked bench, counts each net's toggles in the
window, and runs ``report_power`` at TT on estimated wires. On m1:

.. list-table:: the estimate against sign-off, m1 lane (mW)
   :header-rows: 1

   * - Group
     - Sign-off, routed
     - Estimate, clock tree stage
     - Estimate, routed with its SPEF
   * - sequential
     - 10.306
     - 10.343
     - 10.305
   * - combinational
     - 14.829
     - 14.695
     - 14.815
   * - clock
     - 6.483
     - 6.531
     - 6.483
   * - macro
     - 24.171
     - 24.147
     - 24.147
   * - total
     - 55.789
     - 55.716
     - 55.751

The clock tree stage's estimate is within 0.2% of sign-off's routed figure,
so the measures are judged there. Activity propagated from the RTL's
registers alone read 206.8 mW, because OpenSTA takes toggles as independent
and arithmetic whose inputs all switch on one edge breaks that, so that mode
is not used for judging.

Measures
--------

Each measure was judged on function sign-off of its RTL first, then at the
clock tree stage, where its hold buffers are counted.

.. list-table:: the lane at the clock tree stage
   :header-rows: 1

   * - Lane
     - Commit
     - Synthesized area
     - Floorplan utilization
     - Hold buffers
     - Clock tree cells
     - Design area
     - Estimate in the window
   * - release 1.0.1 (m1)
     - ``96a0dd0``
     - 9,009.8 um2
     - 55.4%
     - 2,052
     - 2,079
     - 10,547 um2
     - 55.72 mW
   * - store, entries hold the value, chained by place
     - uncommitted
     - 9,114.7 um2
     - 56.0% (over the band)
     -
     -
     -
     -
   * - store, entries hold the complement, chained by place
     - uncommitted
     - 9,095.1 um2
     - 55.9%
     - 5,350
     - 2,462
     - 10,924 um2
     -
   * - the same, chained by gate (``c225da5``)
     - ``6ce5bc1`` RTL
     - 9,095.1 um2
     - 55.9%
     - 1,238
     - 2,452
     - 10,620 um2
     -
   * - store and held generator operands (m2)
     - ``a6731a8``
     - 9,011.3 um2
     - 55.4%
     - 665
     - 2,394
     - 10,501 um2
     - 44.69 mW (-19.8%)

The first store kept the true value in its entries, and the floorplan
check failed at 56.0% of the core: the select costs about 190 um2 against
91 um2 of hop inverters saved. With the entries holding the complement, an
entry's D takes ``ctx[1]``'s QN and its QN feeds the select, and the check
passed at 55.9%. The clock tree stage then added 5,350 hold buffers. The
tree builder had clocked the ten gated branches 4 to 33 ps ahead of the
ungated leaves, and the chains, stitched by place, hopped between entries of
different gates at almost every bit (1,694 buffers on the entries' scan
inputs and 1,585 on the write hop once the entries were level with
``ctx[1]``). Chaining each gate's flops together brought the stage to 1,238,
fewer than 1.0.1's 2,052, since the row buffer's gated columns gained as
well. Hanging the store's gates from chosen tree nets did not beat the
builder's own placement on that run, which the stage kept as the best of
three. On m2 it did: the gates hang from one net, with the entries 0 to 8 ps
ahead of ``ctx[1]`` where the builder had left them 10 ps behind to 18 ps
ahead (``reports/store_gates.rpt``).

Holding the generator's operands outside the slots that use it took the
synthesized area back to 1.0.1's and the hold buffers to 665, and the
estimate to 44.69 mW, of which sequential 6.85, combinational 8.41, clock
5.29 and SRAMs 24.15 mW. That is 19.8% below m1 at the same stage, and 11.0
mW less where the target needs 5.58.

Run r17
-------

Run r17 is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a fresh clone at
``3ebf835``, the store without the held operands, started at 21:21 beside
m1's measurements and m2's layout, so every step ran on a loaded machine.
Staging came out cell for cell as m1's (21,190 cells, the same design area
and final slack), since its chains and layout rules are unchanged. The lane
routed with 73,325 cells against 74,697, 2,646 hold buffers against 3,558,
and the flow's final slack at +34.4 ps setup and +4.7 ps hold (m1: +43.2 and
+6.4 ps). Its lane sign-off run had passed design, size, structure,
crossings, grid, equiv, coverage, lvs, placement, electrical, parasitics,
slack (36 of 36), corners, bench, rtl, exceptions, constrained, clocks, sdc
and power when this record was written, and the run had not ended. Its
``report.json`` was not yet written, so the lane's power is read here from the
run's ``power/instances.tsv``: 39.35 mW over 300,610 instances, plus 13.0 mW
of ``macro_mw``, 52.36 mW. The store alone is therefore 6.2% below m1's
55.79 mW, short of the 10% target, which is why the held generator operands
followed.

Not run
-------

- m2's lane was still in its ECO stage, so no sign-off run has measured a
  routed lane with both measures, and its figures are the clock tree stage's
  estimate.
- Nothing has run on the top with the new lane, nor the ECO stage on it, nor
  ``make release``.
- The estimate was not run on r17's clock tree stage, and r17's figure is
  the sum of its instance file, read before the run wrote its report.
