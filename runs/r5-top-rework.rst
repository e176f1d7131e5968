Top rework on a legal grid
==========================

Runs r5, r6 and r7 rebuild the top on the partitions of run r3, which a rebuild
from the committed files reproduced stage for stage at ``PNR_THREADS=8``
(every checkpoint of both partitions byte-identical). The partitions'
views were written again without ``set_load``. The top's flow changes
against r3 are these:

- M7 straps of 0.544 um at a pitch of 2.176 um, in place of 10.8 um.
- The lanes' scan ports at the foot of the channel beside their column, each
  joined to its lane pin by a ``dont_touch`` chain of ``BUFx12f`` along the
  channel.
- The partition clock pins taken off the clock nets before the tree is
  built, and each fed from its port by a chain along the channels. Each
  partition's mean register latency is added to its pin, and the top's own
  tree and the early chains are padded up to the latest partition.
- The clock ports at the middle of the north edge.
- Every load that both L-shaped routes from its driver would cross a
  partition for (90 of them: the ring hops between lanes, the batch count
  into the southern lanes) gets a chain of ``BUFx6f`` along the channels.
- Long wires repaired to 100 um and slew to 240 ps in the ports stage.

The flow report is the flow SDC on extracted parasitics, the worst over SS
and FF.

Clock balance
-------------

The first tree (partition pins taken off, chains from the tree's first
nets, nothing padded) clocked the top's own registers about 81 ps from the
port and the partitions' registers about 700 ps from it, and the tree stage
ended at -479.8 ps (TNS -32,012 ps) on paths from the partitions into the
top. Padding the top's tree to the same target closed it:

.. code-block:: text

   clock clk: top registers at 244.3 ps, 20 pads to 711.7 ps (target 702.9 ps)
   clock pin u_lane1/clk: 368 um of channel, 6 buffers to 332.6 ps, 1 pads to 356.7 ps (goal 352.3 ps, registers at 707.3 ps)
   clock pin u_staging/clk: 86 um of channel, 1 buffers to 146.0 ps, 10 pads to 400.9 ps (goal 403.9 ps, registers at 699.9 ps)

With the clock ports at the middle of the north edge in place of the
north-east corner, the longest chain (to ``u_lane1/clk``) fell from 580 um to
368 um and the registers' common arrival from about 815 ps to about 705 ps at
SS.

Routes round the partitions
---------------------------

Run r5 first routed with slew over the 320 ps limit on 14 pins, worst
``wire714/A`` at 547 ps. The net ran from a repeater at (473.5, 124.2) um,
in the channel between the eastern lanes, to one at (407.4, 239.2) um in the
north strip. The router takes no top net over a partition, so the routed
wire went round ``u_lane2`` at about twice the length that repair had
buffered for. A search of the placed top for loads that both L-shaped routes
from their driver would cross a partition found 98, 94 of them on signal
nets. They are now chained along the channels before repair, and r5 ended
with no slew violation in the flow report.

Estimator ports
---------------

In r5 the worst setup path is ``est_data[10]`` into staging, -27.9 ps:

.. code-block:: text

     1   35.8    9.7   21.9 1587.8 v wire793/Y (BUFx12f_ASAP7_75t_SL)
               352.2  116.5 1704.3 v u_staging/est_data[10] (qrd_staging)
   ...
               105.4   30.4 1587.9 ^ u_staging/clk (qrd_staging)
                      123.5 1676.4   library setup time

The last wire to the staging pin is about 150 um with 352 ps of slew, and
the clock chain's one buffer stood 43 um from ``u_staging/clk``, 105 ps of
slew at SS against the 60 ps clock-pin limit at TT. Run r6 therefore ends
every chain with a buffer 4 um before its load and chains each stream port
to its staging pin with a ``BUFx12f`` every 50 um.

Run r6 ended with a buffer 4 um before every chain's load and chained the
stream ports with a ``BUFx12f`` every 50 um. The stage delays of 48 to 50 ps
showed that the 50 um wires are slow in themselves, and the estimator ports
missed by 52 ps at the routed stage, on every bit of the stream (TNS
-1,313 ps). The staging pin's clock slew fell from 105 ps to 34 ps. r6 was
stopped in its ECO stage.

Staging's clock
---------------

Against the lanes, the paths between staging and the lanes kept at least
295 ps of setup and 28 ps of hold at FF in r6, so run r7 clocks staging 50 ps
after the common target. Its first tree stage then missed only on
``scan_out[8]`` (-14.2 ps, staging's own chain, whose port takes half a
period in ``func``), and the routed top ended at -6.4 ps on one estimator
port.

.. code-block:: text

   clock pin u_staging/clk: 86 um of channel, 2 buffers to 131.8 ps, 13 pads to 461.8 ps (goal 458.1 ps, registers at 760.8 ps)
   u_staging/est_data[20] (qrd_staging) 1726.80 1733.19   -6.38 (VIOLATED)

Results
-------

r5 and r6 ran on scripts between commits, r7 on those of ``88b02a3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r5
     - r6
     - r7
   * - Setup WNS / TNS after the tree
     - not recorded
     - +10.1 ps / 0
     - -24.2 ps / -633 ps
     - -14.2 ps / -14 ps
   * - Setup WNS after global route
     - not recorded
     - -12.6 ps
     - -43.9 ps
     - -36.4 ps
   * - Setup / hold WNS, routed (stage 10)
     - not recorded
     - -49.4 / +6.3 ps
     - -52.1 / +5.4 ps
     - -6.3 / +5.8 ps
   * - Setup / hold WNS, final
     - -81.4 / +10.1 ps
     - -27.9 / +10.0 ps (TNS -67 ps)
     - stopped
     - -6.4 / +9.9 ps (TNS -6 ps)
   * - Slew violations, final flow report
     - 6 pins (sign-off, w1)
     - 0
     - stopped
     - 0
   * - Router markers
     - 1 (V4)
     - 1 (V4, same place)
     - 1 (V4, same place)
     - 1 (V4, same place)
   * - Global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - Cells of the top
     - 2,666
     - not counted
     - not counted
     - 2,816

Sign-off and flat timing of r7
------------------------------

The partitions were signed off again on their unchanged layouts with the
assertions that wait for the first reset. Lane run w7 passed every gate-level
run and so failed only on the pending row that still listed them. Lane run w8
(commit ``88b02a3``) is OPEN on the RTL comparison alone, 27 checks passed.
Staging run w7 (``88b02a3``) is OPEN on slack, slew and port-register skew,
with the figures of run w1, and passes its gate-level runs.

.. code-block:: text

   SIGNOFF OPEN qrd_lane (not signed off): 27 passed; open: rtl
   SIGNOFF OPEN qrd_staging (not signed off): 25 passed; open: slack, clocks, electrical

The whole ``signoff run`` of the top on r7 is run w7 (commit ``88b02a3``).
It reads the partitions' reports in their default folders, those of the
earlier runs on the same layouts, since w7 and w8 wrote theirs elsewhere.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.006384 ns (at least 0), est_data[20] to u_staging/est_data[20]; 1 of 1474 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 7257 s
   SIGNOFF OPEN qrd_top (not signed off): 26 passed; open: routing, slack, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - w2 (r3)
     - w7 (r7)
   * - Setup / hold WNS
     - -81.4 / +10.1 ps
     - -6.4 / +10.1 ps
   * - Slew over 320 ps
     - 6 pins
     - none (worst 197 ps)
   * - Clock-pin slew at TT
     - pass
     - 16.3 ps
   * - Static IR drop, VDD / VSS
     - 2.02% / 2.42%
     - 0.88% / 0.90% (estimates)
   * - DRC
     - pass
     - pass, no M7.W.2 marker
   * - LVS
     - pass
     - pass
   * - Gate-level runs
     - stop before reset
     - pass from seeds 1 to 3 and all-ones
   * - Power, top with partitions
     - 341.1 mW
     - 341.0 mW (estimate)

The levels check reads the partitions' earlier reports, which it finds older
than the assertion change, and keeps them open. The partitions' runs w7 and
w8 on the same layouts are OPEN as above.

``make flat-timing`` on r7 (partitions' netlists and parasitics of r3):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Worst hold across a boundary
   * - func SS
     - -0.3 ps (1 endpoint, ``est_data[20]`` into the staging writer)
     - +20.8 ps
     - +68.7 ps
   * - func TT
     - +102.4 ps
     - +12.3 ps
     - +35.4 ps
   * - func FF
     - +148.6 ps
     - +1.6 ps
     - +12.0 ps
   * - shift SS, TT, FF
     - +1,009.4 ps or more
     - +7.9 ps or more
     - +12.0 ps or more

Flat timing and the top's own run agree within 6.1 ps on the estimator path
(-0.3 ps against -6.4 ps), where the r3 top read -191.3 ps flat against
-54.9 ps in its own run, because its staging writer was clocked about 145 ps
before the lanes' registers, which set the flat mean. The worst flat hold
(+1.6 ps at FF) lies inside a lane, below the 6 ps that a block should keep
for flat analysis.

``make scan-sim`` shifts every chain of every level, the top's through the
new port chains: 19 checks pass.

Not done
--------

- ``make grid-drc-top`` on the r5 grid, which r7 shares, took 3.4 hours at
  ``-j 4``. Its deck found no marker of M7.W.2 and none of a rule beyond the
  stock blocks' in 270 of 1,350 windows, but the check fails on
  ``gds/cells``, because the top's 831 cells are not placed at the grid stage
  and so are missing from the GDS.
- The V4 marker needs the lane's north pins two tracks apart, which is a
  lane rebuild.
- The estimator chain is ``dont_touch`` and LVT, so the ECO stage could not
  swap it to SLVT for the last 6.4 ps.
