Rebuild r10 from an empty build folder
======================================

Run r10 is ``make signoff`` on a fresh clone of commit ``fc66853`` with an
empty ``build/``, started with ``SIGNOFF_RECORD=1``. It builds every level
from synthesis, the partitions side by side at ``PART_THREADS=7`` and the
top at ``PNR_THREADS=8``, and its sign-off runs are w11. The clone stood
outside the project's own checkout, where the locked limits are not found, so
``lock`` reads N/A in every w11 run. ``lock`` passes on the same
configurations in the checkout (``--early`` of staging after ``3572d59``).

Against layout r9 the inputs changed in synthesis only. The two constant low
bits of ``u_loop.u_rotgen.s12_residual_sum`` are kept under their own name,
and ``memory`` no longer merges read registers into ports, so no private
copy of ``u_presenter.fetch_slot`` is built. The lane has 9,201 flops, each
named after its RTL register, and 65,512 cells (64,944 before). Staging's
flops keep their names, and its netlist differs from r9's in private net
numbers only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - w11 verdict
     - Setup / hold at SS, FF (ps)
     - Failed
   * - ``qrd_lane``
     - FAIL, 25 passed
     - +43.2 / +6.4
     - ``lvs``, ``drc``: one M2 wire
   * - ``qrd_staging``
     - FAIL, 26 passed
     - -17.9 / +0.7
     - ``slack``
   * - ``qrd_top``
     - running when this was written
     - ``slack`` passes
     - ``levels`` must fail on the partitions

The lane's RTL comparison now passes (7 of 7, 9,201 registers paired), which
closes the lane's ``rtl`` item of run w10. Flat timing of the r10 top with
the r10 partitions passes in both modes at every corner (``func`` SS setup
+5.9 ps, FF hold +6.4 ps; ``shift`` FF hold +8.8 ps). The scan shift and
four-state simulations pass. At the top, every check of w11 that had ended
passes, among them ``slack`` (36 of 36), ``routing`` (no router violation,
so the V4 marker of r7 is gone), ``ir``, ``lvs`` and ``rtl``.

Lane GDS
--------

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 519 s
           fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 84.931 46.557 um

The DEF filter of the GDS step dropped a 3 nm end segment that stood alone in
its ``NEW`` statement:

.. code-block:: text

   NEW M2 ( 84681 46557 ) ( 84930 * 0 )
   NEW M2 ( 84930 46557 ) ( 84933 * 0 )

The segment before it ends on it without an extension, so the dropped 3 nm
were metal of their own. The filter now drops a short unextended end only
where it ends a path of two segments or more (``fddff5e``), and
``tests/unit/stream/check_short_ends.py`` checks both kinds. On the r10 lane
the old filter had dropped four such lone segments and the new one drops
none. The lane's GDS was not streamed and judged again in this run.

Staging estimator inputs
------------------------

.. code-block:: text

   fail setup/func/SS: -0.017856 ns (at least 0), est_valid to u_writer.est_ready_q$_DFF_P_/D; 8 of 5879 endpoints miss, by 0.05246 ns in all

Every failing endpoint is an estimator input register. Their inputs carried
four or five hold buffers each, because the budget's minimum input delay was
0, and the sum of setup and hold slack on these paths was only 6 to 11 ps.
The second ECO round repaired hold with a margin of 10 ps and added a 25 ps
buffer on ``est_valid`` ahead of its fan-out, which cost ``est_ready_q``
14 ps.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - After round 1, setup / hold
     - After round 2, setup / hold
   * - ``est_ready_q``
     - -3.9 / +22.2
     - -18.3 / +22.4
   * - ``in_data[21]``
     - -1.8 / +12.1
     - -12.4 / +21.8
   * - ``in_data[41]``
     - -6.5 / +12.4
     - -7.7 / +16.9
   * - ``in_valid``
     - +18.8 / +24.8
     - +1.0 / +34.4

A third pass of the second round's script on the round-two wires, run by
hand in a scratch folder, reached -4.6 / -0.4 ps and was not taken into the
flow. Two variants that estimate the changed nets' wires during the ECO
repairs (``estimate_parasitics -global_routing`` and ``-placement`` after
``global_route -start_incremental``) stopped with RSZ-0074 and GRT-0703.

The top's route to these pins runs through four repeaters. On the r10 top at
global route, with placement parasitics at FF, the arrival at the staging
pins is 91 to 96 ps after the top's input, and the top's hold slack there is
+67 to +94 ps against staging's r10 view. Staging now counts 40 ps of that
route as the minimum input delay in both modes (``3572d59``), and the top's
own sign-off checks the rest against the partition's view. The staging
rebuild on that budget (at ``PNR_THREADS=7``) reached global route at -0.3 ps
of setup, with ``est_ready`` the worst output at -21.9 ps, and stopped in
its second ECO round with RSZ-0074, so it has not been judged.

ECO lane
--------

The ECO layout of the lane ran beside the top at four threads and was killed
by the kernel for memory (12 GB resident, with the top's router, two
sign-off runs and the staging rebuild on the machine). It was not run again.

Not run
-------

The lane and staging were not signed off again after the fixes above, and the
top was not rebuilt on them. The top's w11 run had not ended (DRC, goals,
record) when its build folder was lost with the machine it ran on, so no
whole w11 verdict of the top is recorded. The ECO top, the hand-off views and
``make grid-drc-top`` were not run.
