Rebuild r12 and sign-off runs w12
=================================

The build folder was empty at the start of this run: the machine that held
the r10 build had been replaced. Every stage of both partitions was built by
``make`` from the committed files (synthesis, ``make floorplan-lane``,
``make final-lane abstract-lane`` and ``make route-staging``, then
``make final-staging abstract-staging``, all at ``PNR_THREADS=7``) at commit
``645d951``; ``make signoff`` with ``SIGNOFF_RECORD=1`` was then started at
commit ``ae614d5`` (``signoff/pending`` cleared of the partitions' rows and
the top's ``levels`` row). It found both partitions' stages current, built
the top at ``PNR_THREADS=8``, and ran the sign-off runs w12 and the project's
own checks. The inputs against layout r10 differ in two places: staging's
estimator inputs count 40 ps of minimum input delay (``3572d59``), and the
second ECO round repairs setup without buffer removal (``645d951``).

Staging's second ECO round
--------------------------

Run r11 (staging on ``3572d59``) had stopped in the second ECO round right
after ``RSZ-0074`` (driver pin not found in global route grid points); its
log was lost with the machine. In OpenROAD 26Q2 the buffer tree of a routed
net is built from its routes and is missing for a driver that the
incremental router does not list among the net's pins; the buffer-removal
move of ``repair_timing`` passes the missing tree on and stops the session
(a defect fixed upstream after 26Q2). Round two now runs setup repair with
``-skip_buffer_removal``. In r12 the first round still warned once
(``RSZ-0075`` on ``_09897_/Y``) and went on; round two ran to its end.

.. list-table:: staging, ECO stage reports (``reports/eco.rpt``, ``eco2.rpt``)
   :header-rows: 1

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Slew / cap violations
   * - global route, after repairs (``groute.rpt``)
     - -21.9 (``est_ready`` output)
     - +4.2
     - 11 slew pins
   * - round one, before repair
     - -19.6 (TNS -310.4)
     - -3.0
     -
   * - round one, after routing (307 cells added)
     - -3.5
     - -4.0
     - 12 / 0
   * - round two, after routing (33 cells added, 74 nets routed again)
     - +6.5
     - +6.2
     - 0 / 0

At global route the worst path was ``u_writer.est_open`` to the output
``est_ready`` through a NOR2, a BUFx5 with three loads and a BUFx2 output
buffer, 232 ps from the register's clock against a budget of 235 ps from the
mean arrival, with the register's clock 25 ps after that mean. The estimator
input paths that failed in w11 no longer appear among the worst.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - w12 verdict
     - Setup / hold (ps)
     - Other figures
   * - ``qrd_lane``
     - SIGNOFF PASS, 28 passed (``record`` N/A: figures written)
     - +43.2 / +6.4
     - wire 311,440 um, power 51.1 mW (estimate), 65,512 synthesized cells
   * - ``qrd_staging``
     - SIGNOFF PASS, 28 passed (``record`` N/A: figures written)
     - +4.3 / +6.2
     - wire 270,881 um, power 135.9 mW (estimate)
   * - ``qrd_top``
     - SIGNOFF PASS, 29 passed (``record`` N/A: figures written)
     - slack 36 of 36 items pass
     - LVS, DRC (6,271 s), IR, routing, rtl, gatesim, mutants, levels, goals pass

The lane's LVS and DRC pass, so the GDS step's corrected DEF filter
(``fddff5e``) keeps the M2 wire that w11 found missing.

Own checks of the same run: ``make flat-timing`` passes in both modes at
every corner (``func``: setup +23.4 ps at SS, hold +6.2 ps at FF; ``shift``:
hold +8.8 ps at FF); ``make scan-sim`` 19 of 19; four-state simulation passes.

ECO lane
--------

``make eco-layout-lane`` ran beside the top's build and sign-off at four
threads and was killed by the kernel's out-of-memory killer at 15:03 (12.2 GB
resident in its detailed route, when the top's sign-off started beside the
lane's sign-off, flat timing and the scan simulation). It is the second time
(run r10 too). The ECO lane, its sign-off and the ECO top were not run in w12;
``make handoff`` was started after the ECO steps and stopped unfinished.
``scripts/signoff_all.sh`` now lays the ECO lane out after the base's
sign-off runs, at the top's thread count, not beside them.
