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

Run r18
-------

Run r18 is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a fresh clone at
``f114097`` (the context store and the held generator operands) with an
empty build folder, started at 01:14; sign-off runs w18. Its lane is m2's:
the placed and tree databases have the same checksums.

.. list-table:: step times of r18 (``build/signoff.log``)
   :header-rows: 1

   * - Step
     - Start
     - End
   * - synthesis, lane floorplan
     - 01:14
     - 01:18
   * - staging to GDS and its views
     - 01:19
     - 02:21
   * - lane to GDS and its views
     - 01:18
     - 03:10
   * - top to GDS; ECO lane to GDS
     - 03:10
     - 03:48; 04:03
   * - sign-off runs: staging; lane; ECO lane
     - 03:10; 03:10; 04:03
     - 03:37; 04:03; 04:32 (stopped, see below)
   * - own checks of both revisions
     - 03:48
     - 04:46
   * - both tops' sign-off runs, side by side
     - 04:46
     - 06:59 (``qrd_top``); 07:00 (``qrd_top_eco``)

The lane took 1 hour 52 minutes to GDS against r16's 48: detailed routing
31 minutes, and the ECO stage's routing about 50 minutes beside staging's
layout. Two release runs were started outside ``make signoff``, beside r18, to gain time:
``signoff run --release`` of staging (release run v4), which ended in
SIGNOFF PASS, and of the lane, which was stopped after 27 minutes. At
04:31 the machine ran out of memory with the ECO lane's sign-off run,
flat timing's two sessions, the lane's release run and a leakage stage
trial side by side, and the kernel stopped the ECO lane's sign-off run
(``signoff qrd_lane_eco FAILED``, its log ending after three lines). That
failure is this record's and not the design's; the run is therefore not a
clean ``make signoff``.

Results of w18 at the lane (``signoff run``, SIGNOFF PASS, 27 passed):
power in the window 44.85 mW, **19.6% below m1's 55.79 mW**, setup +41.0
ps at SS and hold +6.1 ps at FF, IR drop 0.83 / 1.19%, leakage 0.473 mW.
Staging: SIGNOFF PASS, 136.21 mW, the same as m1 (its layout is m1's cell
for cell).

``qrd_top``: SIGNOFF PASS (28 passed), setup +29.0 ps at SS and hold
+10.1 ps at FF with the partitions by their views, IR drop 0.91%, and
**316.35 mW with its partitions** in the window (the run counts each lane
with the 44.85 mW of the lane's own run; its own cells draw 0.749 mW),
against m1's 360.11 mW summed from the level runs, 12.2% less.
``qrd_top_eco``: SIGNOFF FAIL, 26 passed and ``power``, ``ir`` and
``levels`` in error, each with "there is no file
build/signoff/qrd_lane_eco/report.json": they read the ECO lane's sign-off
report, which the stopped run never wrote. The step ``worst paths`` failed
for the same missing report. The ECO lane's
sign-off run was not repeated in r18.

Before and after
----------------

Before is m1 (release 1.0.1 built again, its sign-off runs in the window);
after is r18. Power is at TT in the window, from each run's
``power/instances.tsv`` by ``make power-table``; the SRAM rows rest on the
typical-only views and ``macro_mw``, so every power figure is an estimate.

.. list-table:: lane power by signoff's groups (mW)
   :header-rows: 1

   * - Group
     - m1
     - r18
     - Change
   * - clock
     - 6.483
     - 5.260
     - -18.9%
   * - sequential
     - 10.306
     - 6.815
     - -33.9%
   * - combinational
     - 14.829
     - 8.604
     - -42.0%
   * - macro
     - 24.171
     - 24.170
     - 0.0%
   * - internal
     - 29.978
     - 23.495
     - -21.6%
   * - switching
     - 12.344
     - 7.881
     - -36.2%
   * - leakage
     - 0.468
     - 0.473
     - +1.1%
   * - total
     - 55.789
     - 44.849
     - -19.6%

.. list-table:: lane power by unit, flops and other cells (mW)
   :header-rows: 1

   * - Unit
     - m1
     - r18
   * - ``u_loop`` outside the generator and the array (context, store, control)
     - 8.062
     - 5.187
   * - ``u_loop.u_rotgen`` (the generator)
     - 9.708
     - 3.288
   * - ``u_loop.u_array``
     - 6.173
     - 5.888
   * - clock buffers
     - 6.472
     - 5.242
   * - SRAMs
     - 24.171
     - 24.170
   * - top level of the lane
     - 0.478
     - 0.381
   * - row buffer
     - 0.312
     - 0.305
   * - presenter, factor RAMs, registers, ring stop, schedule, ports, clock gates
     - 0.413
     - 0.388

.. list-table:: lane cells by class
   :header-rows: 1

   * - Class
     - m1 cells
     - m1 mW
     - r18 cells
     - r18 mW
   * - flops
     - 9,201
     - 10.307
     - 9,211
     - 6.815
   * - clock gates
     - 44
     - 0.012
     - 55
     - 0.018
   * - clock buffers
     - 2,096
     - 6.472
     - 2,416
     - 5.242
   * - inverters on a flop's QN
     - 6,689
     - 0.661
     - 4,733
     - 0.285
   * - hold buffers
     - 3,558
     - 0.322
     - 1,710
     - 0.252
   * - repair buffers
     - 5,027
     - 2.514
     - 5,317
     - 1.830
   * - port buffers
     - 265
     - 0.010
     - 265
     - 0.009
   * - logic of the generator (of it multipliers)
     - 23,406 (19,317)
     - 5.821 (4.927)
     - 23,395 (19,296)
     - 1.128 (0.965)
   * - logic of the array (of it multipliers)
     - 16,341 (12,858)
     - 4.268 (3.526)
     - 15,565 (12,178)
     - 4.080 (3.359)
   * - other logic (ports, lane top level, ``u_loop`` outside both, presenter, factor RAMs, registers, ring stop, row buffer, schedule)
     - 8,061
     - 1.232
     - 8,833
     - 1.019

.. list-table:: the lane's layout and timing
   :header-rows: 1

   * - Figure
     - m1 (release 1.0.1)
     - r18
     - Source
   * - routed cells (SRAMs apart)
     - 74,697
     - 71,509
     - ``make report-routed``
   * - cell area, routed
     - 9,679.8 um2
     - 9,600.7 um2
     - sign-off ``cell_area_um2``
   * - utilization at floorplan / routed
     - 55.4% / 60.9%
     - 55.4% / 60.5%
     - ``make report-floor``
   * - SLVT share, routed
     - 1.0%
     - 1.4%
     - ``make report-routed``
   * - setup at SS / hold at FF, sign-off
     - +43.2 / +6.4 ps
     - +41.0 / +6.1 ps
     - sign-off ``slack``
   * - worst loop stage; normalize stage (generator stage 4)
     - +43.2 ps (array); +509.6 ps
     - +41.0 ps (loop control); +461.5 ps
     - ``make loop-slack``
   * - IR drop VDD / VSS
     - 0.83 / 1.19%
     - 0.83 / 1.19%
     - sign-off ``ir``
   * - leakage at TT
     - 0.468 mW
     - 0.473 mW
     - sign-off ``leakage_power_mw``
   * - ECO lane: cells added and moved; normalize stage
     - 179 and 0; +447.7 ps
     - 179 and 0; +391.2 ps
     - ``eco_floor.rpt``, ``make loop-slack-eco``
   * - flat timing, ``func`` setup at SS / hold at FF; ``shift`` hold at FF
     - +26.1 / +6.2 ps; +8.8 ps
     - +21.6 / +6.1 ps; +9.2 ps
     - ``make flat-timing``
   * - flat timing of the ECO revision
     - +25.7 / +6.2 ps; +7.3 ps
     - +24.9 / +6.2 ps; +9.3 ps
     - ``make flat-timing-eco``

The lane's power fell in every group but leakage. The sequential group
gave 3.5 mW, the generator's logic 4.7 mW (its operands no longer move in
slots that do not use it), the clock tree 1.2 mW though it has 320 more
buffers (the store's entries are clocked one in ten cycles), and the QN
inverters and hold buffers 0.45 mW between them. Leakage rose by 0.005 mW:
the clock tree's extra buffers add 0.0024 mW, the flops 0.0008 mW (the same
count, in other states), and the logic 0.0014 mW, with SLVT cells at 3,966
against 2,709 (fill included). That misses the target of no more leakage
than 1.0.1 by 1.1%.

Leakage recovery
----------------

``flow/pnr/vt_recover.tcl`` (stage ``13_vt``, ``0472320``) takes RVT
masters, which share footprint and pins with LVT and SLVT, for routed logic
cells whose paths keep at least 300 ps and then 200 ps of setup slack at
SS, where every cell that drives them or that they drive keeps 120 ps,
and drivers keep 20 ps of hold; clock tree cells, clock gates and flops
keep their masters. The first trial on r18's ``12_eco.odb`` checked only
the cells' own slack and took the worst setup slack from +41.0 to +38.1 ps
through a path that passes no swapped cell: a cell's output edge is the
worst of all its inputs' edges, so a slower neighbour slows a path through
another input. With the neighbours' rule the stage swapped 7,940 cells with
setup and hold unchanged at +41.0 / +6.1 ps (``reports/vt.rpt``). A third
pass at 150 ps swapped 7,233 more but undid 8,581 in its first round, 6,592
in all, so the stage stops at 200 ps. The swapped cells drew 0.0066 mW of
leakage in r18's sign-off run; as RVT they are expected to draw about
0.0008 mW, which would put the lane at about 0.467 mW against 1.0.1's
0.468 mW. That is a reading of r18's instance file, not a sign-off run of
the recovered lane.

Trial t1 ran the stage (``0472320``) on a copy of r18's build: ``make
final-lane abstract-lane`` reran only stages 13 and final and the views,
and ``signoff run`` of the lane then drew **44.81 mW with 0.4668 mW of
leakage** (from its ``power/instances.tsv`` plus ``macro_mw``), 0.2% below
1.0.1's 0.4679 mW, with the flow's routed setup and hold unchanged at
+41.0 / +6.1 ps. That run ended in SIGNOFF FAIL on ``lvs`` (``gds/wires``:
15 M2 wires of the database missing from the GDS), ``routing`` (4,884
corner-spacing findings on M2 to M5 and 5 on one M3 net) and ``drc``: the
stage extracted the wires again before writing its database, and the
database came out with its wires changed, the detailed router's patches
lost and the NETS section of its DEF different from stage 12's (the second
repair round writes its database before extracting for that reason). ``5146db0`` reads stage 12's SPEF instead; run
on r18's ``12_eco.odb`` it swapped the same 7,940 cells, and the NETS
section of a DEF written from its database has the same checksum as
``12_eco.odb``'s and r18's final DEF. That fixed stage has not been through
``signoff run``. The stage's own check was seen to fail once: the trial
without the neighbours' rule ended with setup at +38.1 ps against +41.0 ps
before it, and the stage exited with an error and wrote no database.

Not run
-------

- No whole ``make signoff`` with the leakage stage, and no ``make release``
  on the new design: release 1.1 is not out. Staging's release run (v4)
  passed; the lane's was stopped.
- The ECO lane's sign-off run of r18 was stopped by the kernel and not run
  again; its power in the window is therefore not measured. Its flow
  figures, flat timing, scan shift and loop slack are above.
- r18's ``runs/signoff.csv`` figures were recorded in its clone and are not
  committed, since r18 is not the release run; the file still holds 1.0.1's.
- The estimate was not run on r17's clock tree stage, and r17's figure is
  the sum of its instance file, read before the run wrote its report.
