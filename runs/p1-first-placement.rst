First placement of every level
==============================

The netlists of the first synthesis (``d80858f``, LVT, RVT and SLVT mapped
by ABC at 1,250 ps) were placed through ``flow/pnr`` with ``repair_design``
and no timing repair. Slack is at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Worst slack, flow SDC
     - Worst slack, ``scan_en`` held at 0
     - Hold
   * - ``qrd_lane``
     - 64,729
     - -4,486.6 ps
     - -456.5 ps
     - -6.1 ps
   * - ``qrd_staging``
     - 12,735
     - -4,356.5 ps
     - -187.2 ps
     - -6.0 ps
   * - ``qrd_top``
     - 1,135
     - -5,276.9 ps
     - -66.6 ps
     - +12.8 ps

Two causes were read from the paths. In the flow SDC ``scan_en`` carried an
input delay of 5 ns on ``ring_clk`` besides its ``clk`` delay, so the 1.25 ns
bound on ``ring_clk`` to ``clk`` crossings also applied from ``scan_en`` to
every ``SE`` pin::

    Startpoint: scan_en (input port clocked by ring_clk)
    Endpoint: u_loop.op_b_13[21]$_DFF_P_
    5000.00 5000.00 ^ input external delay
    ...
     -4486.57   slack (VIOLATED)

With ``scan_en`` held low the lane missed by 456 ps, in the rotation
generator's stages 6 to 13 and in the array (stage 12, ``s12_increment``
-456 ps; stage 13, the products of s, -448 ps; array ``sb`` -440 ps). Most
of these cells were RVT. The staging partition missed on ``est_ready``, which
was formed after the flops from the captured beat, and the top on the route
from ``dm_ready`` to the staging pin.

Fixes that followed: logic mapped to LVT at a 950 ps ABC target
(``d5c1928``), setup repair after legalization (``5a72283``), the
``scan_en`` delay and the partition budgets (run p2), ``est_ready`` from a
flop, and a restructured generator.
