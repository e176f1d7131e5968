Whole sign-off runs of the routed levels
========================================

``signoff run signoff/LEVEL.toml --record`` was run whole on each level of
run r3, in both modes at SS, TT and FF. The partitions were run first, since
the top reads their reports; their figures are in ``runs/signoff.csv``. The
first runs of the partitions failed mostly on rows of ``signoff/pending``
under which nothing failed any more; the rows were rewritten from those runs
and the partitions were run again (below).

.. list-table::
   :header-rows: 1

   * - Check
     - ``qrd_lane``
     - ``qrd_staging``
   * - lock, design, bench, coverage, mutants, size
     - pass
     - pass
   * - structure
     - pass (six unread ``rd_data`` bits listed)
     - pass
   * - equiv, crossings
     - pass
     - pass
   * - rtl
     - open: 638 array registers not matched by name
     - pass
   * - gatesim
     - open: assertion before the first ring reset, seeds 2 and 3
     - open: the same, seed 2, synthesized netlist only
   * - placement, grid, macros, routing, parasitics, corners
     - pass
     - pass
   * - slack
     - pass (+36.9 / +7.3 ps)
     - open: setup -13.7 ps at SS in func
   * - electrical
     - pass
     - open: slew up to 467 ps on 19 pins at SS
   * - clocks
     - pass (clock-pin slew 46.1 ps at TT)
     - open: port-register skew 65.2 ps against 62.5 ps
   * - exceptions, constrained, sdc
     - pass
     - pass
   * - power, IR drop
     - 51.1 mW, 1.19%
     - 135.9 mW, 0.50%
   * - DRC, LVS
     - pass
     - pass
   * - verdict
     - OPEN
     - OPEN

Power and IR drop are estimates, because the SRAM views are typical only.
The DRC deck ran on a sample of windows (41 of the lane's 204), as
``signoff`` does for blocks of this size. LVS traced metal and vias to the
cells' pins, since the kit has no LVS deck.

Worst paths of each mode, from the timing reports of these runs::

    qrd_lane     func  SS setup    +36.9 ps  u_loop.rotation_13$_SDFF_PN0_ -> u_loop.u_array.ka_im_14[25]$_DFF_P_
    qrd_lane     func  TT setup   +123.1 ps  lane_enabled$_SDFFCE_PP0P_ -> lane_enabled
    qrd_lane     func  FF hold      +7.3 ps  row_head[117]$_DFF_P_ -> u_loop.ctx[0][325]$_DFF_P_
    qrd_lane     func  SS hold     +17.1 ps  ring_in_data[10] -> reg_wdata[10]$_DFF_P_
    qrd_lane     shift SS setup   +744.7 ps  reg_write$_DFF_P_ -> u_regs.seed_pointer[6]$_SDFF_PP0_
    qrd_lane     shift TT setup   +895.9 ps  reg_write$_DFF_P_ -> u_regs.seed_pointer[5]$_SDFF_PP0_
    qrd_lane     shift FF hold      +7.3 ps  row_head[117]$_DFF_P_ -> u_loop.ctx[0][325]$_DFF_P_
    qrd_lane     shift SS hold     +17.1 ps  ring_in_data[10] -> reg_wdata[10]$_DFF_P_
    qrd_staging  func  SS setup    -13.7 ps  dm_ready -> dm_flags[3]$_SDFF_PN0_
    qrd_staging  func  TT setup    +48.0 ps  est_last -> u_writer.est_ready_q$_DFF_P_
    qrd_staging  func  FF hold      +0.2 ps  g_bank[14].u_buffer.held_data[7]$_DFF_P_ -> g_bank[14].u_ram.u_ram
    qrd_staging  func  SS hold     +19.5 ps  u_crossbar.g_bank_side[7].hit[1]$_SDFF_PP0_ -> g_bank[6].u_buffer.held_data[52]$_DFF_P_
    qrd_staging  shift SS setup   +804.8 ps  reg_addr[1]$_DFF_P_ -> u_ring_stop.read_data_held[0]$_SDFF_PP0_
    qrd_staging  shift TT setup   +940.9 ps  reg_addr[1]$_DFF_P_ -> u_ring_stop.read_data_held[0]$_SDFF_PP0_
    qrd_staging  shift FF hold      +0.2 ps  g_bank[14].u_buffer.held_data[7]$_DFF_P_ -> g_bank[14].u_ram.u_ram
    qrd_staging  shift SS hold     +19.5 ps  u_crossbar.g_bank_side[7].hit[1]$_SDFF_PP0_ -> g_bank[6].u_buffer.held_data[52]$_DFF_P_

The gate-level runs that stop do so at 3 ns on the ring stop's protocol
assertion in the RTL part of the bench, before any ring reset has reached it:
its disable term ``ring_rst_q`` is itself an unreset register. Every run from
the other start states passes cycle-exact, and so does every run of the
routed staging netlist. Adding a reset-seen term to the assertion changed the
synthesized staging netlist in a trial (ABC took another path through a dead
register), so the fix waits for the next netlist change, as does keeping flop
names through synthesis for the lane's RTL comparison.

The top
-------

The top was run after both partitions, with their reports giving each
partition instance its own run's power (51.1 mW a lane, 135.9 mW staging) in
the top's power and IR drop. Its checks passed except those below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open: setup -54.9 ps at SS in func on ``est_data`` into the staging pins (20 endpoints), -81.4 ps from ``u_lane2/scan_out[0]`` to ``scan_out[4]``
   * - electrical
     - open: slew up to 359 ps on 6 pins at SS
   * - routing
     - open: one V4 cut-spacing marker between two ring data nets
   * - IR drop
     - open: 2.02% on VDD, 2.42% on VSS, against 1.5%
   * - gatesim
     - open: assertions before reset from seeds 1 to 3; all-ones passes every run
   * - levels
     - open: the partitions are OPEN, not signed off
   * - DRC, LVS
     - not finished: the run was still in DRC and LVS 40 minutes after IR drop, when this record was written, and was stopped
   * - verdict
     - none, since the run did not end; the checks above and the passes are from its log

Worst paths of each mode at the top::

    qrd_top      func  SS setup    -81.4 ps  u_lane2 -> scan_out[4]
    qrd_top      func  TT setup    +27.3 ps  u_lane2 -> scan_out[4]
    qrd_top      func  FF hold     +10.1 ps  reg_wdata[7]$_DFF_P_ -> u_ring_stop.out_data[7]$_SDFF_PP0_
    qrd_top      func  SS hold     +30.7 ps  u_ring_stop.read_data_held[29]$_SDFF_PN0_ -> u_regs.scratch[27]$_SDFF_PP0_
    qrd_top      shift SS setup   +853.4 ps  reg_write$_DFF_P_ -> _1409_
    qrd_top      shift TT setup   +973.9 ps  reg_write$_DFF_P_ -> _1409_
    qrd_top      shift FF hold     +10.1 ps  reg_wdata[7]$_DFF_P_ -> u_ring_stop.out_data[7]$_SDFF_PP0_
    qrd_top      shift SS hold     +30.7 ps  u_ring_stop.read_data_held[29]$_SDFF_PN0_ -> u_regs.scratch[27]$_SDFF_PP0_

``make flat-timing`` read the routed netlists and parasitics of all three
levels (2.18 million leaf instances with fill) and failed func: setup
-191.3 ps at SS and -89.7 ps at TT, all on ``est_data`` into
``u_staging/u_writer.in_data``, and hold met at every corner (+2.5 ps at FF).
Shift met at every corner. The flat figure is worse than the top's -54.9 ps
because the port budget counts from the mean clock arrival of all flat
registers, which the lanes pull later than the top's own. ``make scan-sim``
passed all 19 chain and coverage checks of the three routed levels, the top's
chains through the partitions included, and ``make clock-report`` gave the
insertion delays in ``build/clock``: the top's ``clk`` registers at 718 ps
mean and the partition pins at 406 ps at SS.
