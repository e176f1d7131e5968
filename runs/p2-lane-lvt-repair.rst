Lane placement with LVT logic and setup repair
==============================================

The lane was resynthesized with logic in LVT at a 950 ps ABC target and
placed with ``repair_timing -setup`` after legalization (``5a72283``, RTL as
of ``fa83720``). The flow SDC still had the ``scan_en`` delay of run p1, so
the flow figures and the ``func`` figures are given apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p1
     - Run p2
   * - Worst setup slack, ``func``
     - -456.5 ps
     - +11.0 ps
   * - TNS, ``func``
     - -112,759 ps
     - 0
   * - Hold (placement, before the tree)
     - -6.1 ps
     - +11.8 ps
   * - Placed cells
     - 64,729
     - 68,208
   * - SLVT share
     - 2.1%
     - 0.9%
   * - Utilization after repair
     - 61%
     - 59%

``scripts/loop_slack.tcl`` on the placed database gives every loop stage at
+11 ps or better and the normalize stage at +551 ps, above the 80 ps kept for
the ECO::

    array, stages 14 and 15                      11.9 ps
    generator outputs, stage 13                  15.0 ps
    generator stage 4                           551.2 ps
    generator stage 6                            11.0 ps
    loop control, operands and write-back        19.0 ps

Repair added 3,479 cells and took the utilization from 55% at the floorplan
to 59%. Clock trees and routing were not run, so the margin that the tree and
the extracted wires take is not known yet.
