Placement of the final RTL
==========================

The partitions were resynthesized and placed from commit ``a7373b3``, which
carries the generator restructured with carry-save products across its stage
boundaries, ``est_ready`` from one flop, the single ``scan_en`` delay and the
re-derived partition budgets. The top's figures come from its placement with
the same constraints and the partitions' placement views. Slack is at SS in
``func`` with placement parasitics, after setup repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qrd_lane``
     - ``qrd_staging``
     - ``qrd_top``
   * - Die (um)
     - 164.6 x 110.2
     - 131.3 x 195.5
     - 476.9 x 250.6
   * - Utilization at floorplan
     - 55.1%
     - 52.0%
     - 80.6% with the partitions
   * - Placed cells (no taps)
     - 69,130
     - 13,835
     - 1,197
   * - Worst setup slack
     - +10.8 ps
     - +14.8 ps
     - +55.2 ps
   * - TNS
     - 0
     - 0
     - 0
   * - Worst hold slack (no tree)
     - +13.1 ps
     - +12.2 ps
     - +23.8 ps
   * - SLVT share
     - 0.2%
     - 0.0%
     - 0.0%

The top was placed without setup repair (its run predates it), and its
partition views carry the unbuffered clock net of each partition as a clock
path, which the top subtracts. Partition outputs are therefore seen up to
2.6 ns early, and the top's slack is trustworthy only for paths into the
partitions. The routed views of the partitions replace these.

Against run p2 the lane grew from 68,208 to 69,130 cells with the new
generator and kept its slack (+11.0 to +10.8 ps).
