First routed partitions
=======================

The lane and the staging partition were taken from their placements through
the clock tree, global and detailed routing, fill and GDS with the new stage
scripts (``ab1ce92``, run by hand before the make rules existed). The lane
came from the placement of run p2 and staging from its placement of run p1,
so neither layout matches the present RTL. Slack below is from the flow SDC
over the SS and FF corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qrd_lane``
     - ``qrd_staging``
   * - CTS, global route, detailed route (s)
     - 375, 948, 1,599
     - 104, 313, 1,217
   * - Global route overflow
     - 0
     - 0
   * - Setup WNS at global route, before and after repair
     - -56 ps, -4.4 ps
     - -51 ps
   * - Routed setup WNS
     - +29.5 ps
     - -44 ps (``est_ready`` budget)
   * - Routed hold WNS
     - -3.8 ps
     - -5.4 ps
   * - Router violations after the last pass
     - 0 (10,545 on the first)
     - 0
   * - Hold buffers from CTS
     - 1,763
     -

``signoff run signoff/qrd_lane.toml --only timing,layout`` on the routed lane
gave SIGNOFF FAIL. Setup passed at every corner (func SS +19.4 ps, TT
+141 ps, FF +183 ps). Hold failed in both modes (SS -386 ps) on 360
endpoints, and the clock slew at TT was 69.9 ps against 60 ps on 17 pins. IR
drop read 0.78% and power 50.3 mW.

The hold misses came from one clock gate whose enable synthesis had tied
high. OpenSTA passes no rising edge through such a gate, so the flow never
timed its 208 ``u_loop.ctx`` registers, and the tree builder put 17 delay
buffers ahead of it, clocking them about 735 ps after the root against about
280 ps for their scan-chain neighbours. ``cts.tcl`` now replaces a tied-on
gate by a wire before the tree is built. A trial of that fix at CTS gave
setup +10.1 ps and hold +5.9 ps. Equivalence of the changed netlist was not
checked, and the clock slew at TT was not addressed.
