Routed levels with the ECO stage
================================

Every level was built by ``make`` from the partitions' placements of run p3
(the lane placed again from its unchanged netlist) through the clock tree,
routing, the ECO stage, fill and GDS. The flow scripts are those of commit
``c6ed188``; the RTL differs from p3 only in assertions, and the synthesized
netlists of the partitions are byte for byte those of p3. Against run r2 the
SRAM clock pins get their own leaf buffers, a routed-database ECO repairs hold
and setup on extracted parasitics, and the top buffers every port. Slack is
the flow SDC over SS and FF with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qrd_lane`` r2
     - ``qrd_lane`` r3
     - ``qrd_staging`` r2
     - ``qrd_staging`` r3
   * - Hold buffers, tree / global route / ECO
     - 2,299 / not recorded / none
     - 2,121 / 317 / 629
     - not recorded / not recorded / none
     - 58 / 469 / 322
   * - Setup WNS after global route
     - not recorded
     - +5.2 ps
     - not recorded
     - -116.7 ps
   * - Setup / hold WNS, routed (stage 10)
     - +23.9 / -0.8 ps
     - +35.8 / -2.1 ps
     - +9.3 / -11.0 ps
     - -98.2 / -5.3 ps
   * - Setup / hold WNS after the ECO
     - no ECO stage
     - +36.9 / +7.3 ps
     - no ECO stage
     - -14.2 / +0.2 ps (TNS -705 ps)
   * - Router violations, last pass
     - 0
     - 0
     - 0
     - 0
   * - Cell area, utilization
     - not recorded
     - 10,651 um2, 61%
     - not recorded
     - 14,203 um2, 57%

Routed setup slack of the staging partition fell from +9.3 to -98.2 ps.
Its worst paths leave the banks for the lanes (``lane_rd_data``, output budget
0.9 ns), and each bank's clock pin now hangs at the mean arrival of the
registers that write it, later than the leaf of r2. The ECO recovered
84 ps of it. The remaining 14.2 ps are on ``dm_flags[3]``, an output flop fed
from the collector.

The ECO stage took four attempts, each recorded here because it decided the
script:

* Removing the wires of only the touched nets and routing again left 882,227
  violations after the first pass: this OpenROAD routes every net that has a
  guide and treats the old wires of untouched nets as obstacles. The stage
  now removes every signal wire, so each ECO is a full detailed route
  (24 minutes on eight threads for the lane).
* ``eco.tcl`` was edited while the lane's ECO was running. OpenROAD reads its
  script in pieces of 4 KB, so the end of the old file was joined to the new
  one and ``write_db`` lost its argument after 23 minutes of routing. Scripts
  are not edited while a stage that reads them runs.
* Resized cells were locked with the untouched ones, and a wider master then
  overlapped a fixed neighbour (DPL-0033 at fill, staging). Only cells that
  keep their master are locked now. The lane's ECO came out byte for byte the
  same under both rules, so its database was kept.

``signoff run`` on the lane before the top was built (``build/signoff/qrd_lane``,
the run recorded in ``runs/signoff.csv``) passed placement, grid, macros,
routing, parasitics, corners, electrical, slack, clocks, exceptions,
constrained, sdc, power (51.1 mW), IR drop, equivalence, crossings, DRC and
LVS. It failed structure on six unread ``rd_data`` bits (listed since under
``[[allow]]``: the row buffer's rounding never reads the two low bits of an
element), and left gate-level simulation and the RTL comparison open, as in
``signoff/pending``.

The top
-------

The top was built last, from the partitions' routed views of this run (one
corner a session), with the flow of commit ``c6ed188``. Its die grew to
492.5 x 261.4 um from 476.9 x 250.6 um in p3, since the outline follows the
partitions' abstracts and channels.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold WNS
     - Hold buffers
     - Worst setup endpoint
   * - Clock tree, after repair
     - -27.1 / +6.1 ps
     - 190
     - 
   * - Global route, after repair
     - -200.6 / -4.4 ps
     - 856
     - ``scan_out[4]``
   * - Routed (stage 10)
     - -84.6 / -8.8 ps
     - 
     - ``scan_out[4]``
   * - After the ECO
     - -81.4 / +10.1 ps (TNS -597 ps)
     - 47
     - ``scan_out[4]``

The worst paths run from a partition's last scan flop to the top's
``scan_out`` port, which the func and flow SDCs budget at half the 1.25 ns
period like every other port without a budget of its own. The lane's own
clock insertion and the route to the south edge leave about 80 ps short. In
func the chains hold and nothing samples ``scan_out``, so the next revision
of the top's SDC should give the scan ports a func budget of their own with
that reason; this run was not repeated for it.

The detailed router left one violation after 64 passes in both stage 10 and
the ECO (a V4 cut-spacing marker between two ring data nets). Global routing
needed 856 hold buffers and a single-threaded repair of about 30 minutes,
mostly on the scan inputs of the partitions, whose views ask for about 250 ps
of hold at their ``scan_in`` pins.
