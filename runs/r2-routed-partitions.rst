Routed partitions from the final placement
==========================================

``make final-lane`` and ``make final-staging`` took the placements of run p3
(commit ``a7373b3``) through the clock tree, routing, fill and GDS with the
stage scripts of ``ab1ce92``, which replace a clock gate tied on by synthesis
with a wire before the tree is built. Slack is from the flow SDC over the SS
and FF corners with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qrd_lane`` r1
     - ``qrd_lane`` r2
     - ``qrd_staging`` r1
     - ``qrd_staging`` r2
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0
   * - Router violations after the last pass
     - 0
     - 0
     - 0
     - 0
   * - Routed setup WNS
     - +29.5 ps
     - +23.9 ps
     - -44 ps
     - +9.3 ps
   * - Routed hold WNS
     - -3.8 ps
     - -0.8 ps
     - -5.4 ps
     - -11.0 ps
   * - Setup skew, ``clk``
     - 234 ps
     - 228 ps
     -
     - 260 ps

The lane's global route used M2 at 58% and M3 at 34%, with no overflow on any
layer, and CTS added 2,299 hold buffers. The staging partition's ``est_ready``
miss of run r1 is gone with the flop-driven port. Hold still misses by a few
ps at the end of both flows, because no hold repair runs after routing.

``signoff run signoff/qrd_lane.toml --only timing,layout`` on the routed lane
(``build/signoff/lane_r2``) passed placement, grid, macros, electrical,
parasitics, corners, routing, exceptions, constrained and sdc. Two checks
stayed open::

    OPEN  slack   34 of 36 items passed
      fail hold/func/FF: -0.000769 ns, loop_wr_addr[4]$_DFF_P_/QN to
      u_factor0.u_macro/waddr_in[4]; 1 of 18733 endpoints miss
    OPEN  clocks  14 of 16 items passed
      fail slew/func/TT: 72.148 ps (at most 60),
      u_loop.u_array.u_correct_re.remainder[25]$_DFF_P_/CLK; 19 of 9207 pins over

Against run r1 the hold miss fell from -386 ps on 360 endpoints to -0.8 ps on
one SRAM pin, which a hold repair after routing would mend. The clock slew at
TT grew from 69.9 to 72.1 ps and needs a stronger or split last tree level.
Power and IR drop had not finished when this record was written, and
DRC, LVS, gate-level simulation and equivalence were not run. The staging
layout was not put through ``signoff``.
