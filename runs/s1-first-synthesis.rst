First synthesis of every level
==============================

The first full-size RTL was synthesized with ``flow/synth/synth.tcl`` at the
SS corner (no adder map, Kogge-Stone carries, ABC delay mapping over LVT, RVT
and SLVT at a 1,250 ps target) from commit ``d80858f``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
   * - ``qrd_lane``
     - 60,917
     - 8,672
     - 44
     - 4.0%
   * - ``qrd_staging``
     - 11,212
     - 2,338
     - 31
     - 15.6%
   * - ``qrd_top`` (own logic)
     - 827
     - 209
     - 6
     - 4.8%

Summed over the levels (four lanes) this is 255,707 cells and 28 SRAMs,
against about 132,000 planned. ``ARRAY_WIDTH`` stays at 2, the smallest width
that meets 90 cycles a record (width 3 would only add cells). The lane is 2.3
times its estimate. The rotation generator alone maps to about 19,000 cells,
most of it the residual check and the Newton step that give the correctly
rounded reciprocal square root, and about 9,000 cells are inverters behind the
QN-only flops of ASAP7. The row buffer and the loop context hold about 5,600
of the lane's flops.

ABC took 49,619 of the lane's cells from RVT, because it judges a stage
without wires, flop overhead or uncertainty. The next synthesis
(``d5c1928``) maps logic to LVT alone at a 950 ps ABC target and leaves SLVT
to repair after placement. On the same RTL the lane's worst unplaced register
path in the loop moved from -796 ps to -586 ps (OpenSTA, ideal clocks, SS),
and all but three loop stages showed positive slack before placement.
