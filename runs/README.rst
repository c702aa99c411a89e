Runs
====

One row for each run that decided something. Slack figures are in ps at the
slow corner (SS 0.63 V 100 C, 5% OCV, the SDC's uncertainty); placement runs
have ideal clocks, so their hold figures are not a sign-off figure. "-" means
that the run did not measure the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane trial synthesis, depths 8/16/24
     - smc_lane
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1,724 / 1,985 / 2,249
     - ``lane_synthesis_depth.rst``
   * - lane placement, RTL of 16:28
     - smc_lane
     - placement
     - -426.3 (crossing bound)
     - -13,275
     - -
     - -
     - -
     - 2,071 (synthesis)
     - ``lane_place_crc_crossing.rst``
   * - lane placement, depth 24
     - smc_lane
     - placement
     - +161.2 (crossing bound), +289.3 (tx_clk)
     - 0
     - -
     - -
     - -
     - 2,531 cells, 4,221 core
     - ``lane_place.rst``
   * - top placement
     - smc_top
     - placement
     - -494.7 (reset to HREADYOUT), +144.4 (clk_core)
     - -494.7
     - -8.6 (ideal clocks)
     - 0 (trial global route)
     - -
     - 6,803 top cells, 64,090 core
     - ``top_place.rst``
   * - lane route and sign-off
     - smc_lane
     - GDS, whole sign-off run (open: 3 items)
     - +160.6 (crossing bound), +199.2 (tx_clk)
     - 0
     - -0.024 (shift, rx_data); -7e-06 (func, FF)
     - 0
     - 0 routing, 0 KLayout beyond stock
     - 2,729 cells, 4,221 core
     - ``lane_route_signoff.rst``
   * - top clock tree
     - smc_top
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_cts.rst``
   * - top global route
     - smc_top
     - global route
     - -74.3 (clk_core), -469 (reset to HREADYOUT)
     - -138 (clk_core)
     - -5.6 (fast)
     - 0
     - -
     - 46,144 cells
     - ``top_route.rst``
   * - top mutants
     - smc_top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_mutants.rst``
   * - 40,000-cycle run
     - smc_top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``long_run.rst``
   * - review cases D1 to D4, before and after
     - smc_top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``review_cases.rst``
   * - lane to sign-off pass, RTL of d20cdb1
     - smc_lane
     - GDS, SIGNOFF PASS
     - +158.1
     - 0
     - +0.6 (FF, after the RVT-swap ECO)
     - 0
     - 0 routing, DRC pass
     - 2,787 cells, 4,199 core
     - ``lane_signoff_pass.rst``
   * - top second pass, RTL of d20cdb1
     - smc_top
     - global route
     - +33.9 (clk_core)
     - 0
     - +2.0 (fast)
     - 0 (5,323 on the old floorplan)
     - -
     - 49,721 cells
     - ``top_second_pass.rst``
   * - top detailed route, hold ECO, GDS and sign-off run
     - smc_top
     - GDS, SIGNOFF OPEN (5 checks open on listed rows)
     - +25.4 (clk_core, sign-off)
     - 0
     - -10.6 (func, FF); -83.4 (shift, rx_data)
     - 0
     - 0 routing, DRC pass
     - 49,705 cells, 8,208 um2 of cells
     - ``top_second_pass.rst``
   * - hand-off views and their read-back, on the databases of the sign-off runs
     - both
     - views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC); LEF and Liberty checks pass
     - -
     - -
     - -
     - -
     - -
     - -
     - ``handoff_views.rst``
   * - lane routed again for the shift-mode SerDes budgets, sign-off
     - smc_lane
     - GDS, SIGNOFF PASS (27 checks)
     - +153.2
     - 0
     - +1.1 (FF)
     - 0
     - 0 routing, DRC pass
     - 2,774 um2 of cells, 4,221 die
     - ``closure_top_third_pass.rst``
   * - flat timing: cause of the disagreement with sign-off
     - both
     - sign-off netlists and parasitics of 1d712dd
     - -67.4 before the fix, +28.5 after
     - -
     - -220.5 before, -11.8 after (FF)
     - -
     - -
     - -
     - ``closure_flat_timing.rst``
   * - top port-buffer trial (every port buffered)
     - smc_top
     - global route, stopped on overflow
     - -
     - -
     - -
     - 15,647, all over the lanes
     - -
     - -
     - ``closure_top_third_pass.rst``
   * - top third pass: placement to GDS and sign-off
     - smc_top
     - GDS, SIGNOFF FAIL on stale pending rows and port_buffers only
     - +12.9 (clk_core, sign-off)
     - 0
     - +1.9 (FF, both modes)
     - 0
     - 0 routing, DRC pass
     - 49,461 cells, 8,107 um2 of cells
     - ``closure_top_third_pass.rst``
   * - top mutants with the new bench runs
     - smc_top
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_mutants.rst``
   * - top delay buffers after lane outputs, whole top routed again (withdrawn)
     - smc_top
     - final stage and RVT-swap ECO
     - +7.3 (clk_core, flow)
     - 0
     - -3.4 (FF, 2 scan connections, flow)
     - 0
     - 0 routing
     - 176 buffers added
     - ``closure_flat_timing.rst``
   * - top third pass, second whole sign-off run after the stale rows were removed
     - smc_top
     - GDS, SIGNOFF OPEN (only the ``tool:`` row of port_buffers)
     - +12.9 (clk_core, sign-off)
     - 0
     - +1.9 (FF, both modes)
     - 0
     - 0 routing, DRC pass
     - 49,461 cells
     - ``closure_top_third_pass.rst``
   * - make signoff from a clean checkout, both levels (commit bf90517)
     - smc_lane, smc_top
     - GDS, both sign-off runs, own checks; lane SIGNOFF PASS, top no verdict (sign-off run not ended at the commit; 24 checks passed, electrical open on the tool row)
     - +153.2 (lane), +6.8 (top clk_core, sign-off)
     - 0
     - +1.1 (lane FF), +1.9 (top FF); flat -2.3 (FF, one endpoint)
     - 0
     - 0 routing at both levels
     - 17,471 / 49,406 cells
     - ``signoff_run_bf90517.rst``
   * - make signoff at the release commit 5e59405 (v1.0), both levels; lanes' scan ports buffered at the top
     - smc_lane, smc_top
     - GDS, both sign-off runs, every own check; lane SIGNOFF PASS, top SIGNOFF OPEN (only the ``tool:`` row of port_buffers); flat timing PASS at SS, TT and FF
     - +153.2 (lane), +24.5 (top clk_core, sign-off and flat)
     - 0
     - +1.1 (lane FF), +2.0 (top FF); flat +1.3 (FF)
     - 0
     - 0 routing at both levels, DRC pass
     - 17,471 / 49,441 cells
     - ``release_signoff.rst``
   * - TX reset ECO on the released lane, first route: wires of the untouched nets kept (stopped)
     - smc_lane (ECO)
     - detailed routing, second pass at 80%
     - -
     - -
     - -
     - -
     - 405 after the first pass (18.6 minutes a pass)
     - 82 cells added, 42 removed
     - ``eco_tx_reset.rst``
   * - TX reset ECO, every signal wire removed, routed from the global routes (fourth routing run)
     - smc_lane (ECO)
     - GDS, views, whole sign-off run: SIGNOFF PASS (28 checks)
     - +159.6 (sign-off)
     - 0
     - +1.1 (FF)
     - -
     - 5,969 after the first pass, then 645, 482, 14, 5, 5, 0; DRC pass
     - 17,511 cells (82 added, 42 removed)
     - ``eco_tx_reset.rst``
   * - the released top with the ECO lanes
     - smc_top (ECO)
     - GDS, whole sign-off run: 28 passed, failed the tool row and levels (configuration, mended)
     - +24.5 (sign-off and flat)
     - 0
     - +2.0 (FF); flat +2.0 (FF)
     - -
     - 0 routing, DRC pass
     - 49,441 cells, frozen
     - ``eco_tx_reset.rst``
   * - make signoff on 80013f8, all four sign-off runs (release 1.1)
     - smc_lane, smc_top, both ECO levels
     - GDS, four sign-off runs, every own check: both lanes SIGNOFF PASS, both tops SIGNOFF OPEN (only the ``tool:`` row); 30 of 32 summary lines
     - +159.6 (ECO lane), +24.5 (top)
     - 0
     - +1.1 (lane FF), +2.0 (top FF)
     - -
     - 0 routing at both levels, DRC pass
     - 17,511 / 49,441 cells
     - ``eco_tx_reset.rst``
   * - make signoff on f55d714, from a build folder filled from empty (release 1.1)
     - smc_lane, smc_top, both ECO levels
     - GDS, four sign-off runs, every own check: the same verdicts and figures as on 80013f8; top database identical to release 1.0's; 30 of 32 summary lines
     - +159.6 (ECO lane), +24.5 (top)
     - 0
     - +1.1 (lane FF), +2.0 (top FF)
     - -
     - 0 routing at both levels, DRC pass
     - 17,511 / 49,441 cells
     - ``eco_tx_reset.rst``
   * - release 1.2 lane: threshold voltage by slack on release 1.1's lane
     - smc_lane (release 1.2)
     - GDS, views, whole sign-off run: SIGNOFF PASS (27 checks), 6.81 mW
     - +131.2 (sign-off)
     - 0
     - +1.1 (FF)
     - -
     - 0 routing, DRC pass
     - 17,511 cells, 13,894 resized, none moved
     - ``power_recovery.rst``
   * - release 1.2 top, SRAM clocks gated, built again (make signoff on cf36f40, stopped)
     - smc_top (release 1.2)
     - whole sign-off run stopped after electrical failed: one net at 333 ps of slew against 320; flow report core skew 100.5
     - +18.6 (flow, SS)
     - 0
     - +2.0 (flow, FF)
     - 0
     - 0 routing
     - 50,217 cells
     - ``power_recovery.rst``
   * - release 1.2 top after its clock, slew and hold ECO (make signoff on c3a4906)
     - smc_top (release 1.2)
     - GDS, whole sign-off run: SIGNOFF OPEN, 28 passed, only the ``tool:`` row open; 112.22 mW; flat timing PASS in six sessions
     - +7.6 (sign-off and flat)
     - 0
     - +2.0 (FF); flat +0.7 (FF)
     - 0
     - 0 routing, DRC pass
     - 50,217 cells
     - ``power_recovery.rst``
   * - release 1.3 top, built again on release 1.2's lanes with release 1.2's clock and hold ECO (runs one by one on 82b91b9's files)
     - smc_top (release 1.3)
     - GDS, whole sign-off run: SIGNOFF FAIL on ``clocks`` only (slew 72.2 ps at TT against 60 at 21 clock pins), ``tool:`` row open; flat timing PASS in six sessions
     - +40.2 (sign-off)
     - 0
     - +2.0 (FF); flat +1.2 (FF)
     - 0
     - 0 routing, DRC pass
     - 50,472 cells
     - ``restart_repairs.rst``
   * - release 1.3 top with the clock slew ECO (runs one by one on 2380408's files, build folder filled from empty)
     - smc_top (release 1.3)
     - GDS, whole sign-off run: SIGNOFF OPEN, 29 passed, only the ``tool:`` row open; clock-pin slew 45.6 ps at TT; 112.29 mW; flat timing PASS in six sessions
     - +40.3 (sign-off), +40.6 (flat)
     - 0
     - +2.0 (FF); flat +1.2 (FF)
     - 0
     - 0 routing, DRC pass
     - 50,474 cells
     - ``restart_repairs.rst``
   * - release 1.4 top, built again on release 1.2's lanes with release 1.2's clock and hold ECO (``make signoff`` on 999730d's files)
     - smc_top (release 1.4)
     - GDS, whole sign-off run: SIGNOFF OPEN, 29 passed, only the ``tool:`` row open; flat timing FAIL at FF in both modes (-2.1 ps on ``scan_in[29]``'s first register)
     - +22.3 (sign-off); +11.5 at global route
     - 0
     - +2.1 (FF); flat -2.1 (FF)
     - 0
     - 0 routing, DRC pass
     - 50,369 cells
     - ``restart_number.rst``
   * - release 1.4 top with the port hold ECO (``make signoff`` on 52eea1d's files)
     - smc_top (release 1.4)
     - GDS, whole sign-off run: SIGNOFF OPEN, 29 passed, only the ``tool:`` row open; 112.43 mW; flat timing PASS in six sessions
     - +22.3 (sign-off), +26.5 (flat)
     - 0
     - +2.1 (FF); flat +2.1 (FF)
     - 0
     - 0 routing, DRC pass
     - 50,369 cells
     - ``restart_number.rst``
   * - release 1.5 top, built again on release 1.2's lanes with release 1.2's clock and hold ECO (steps of ``make signoff`` on 66a7936's files)
     - smc_top (release 1.5)
     - GDS; sign-off run stopped after ``ir``: FAIL on ``slack`` (one setup and one hold endpoint), ``electrical`` open only on the ``tool:`` row, every other check run passed
     - -17.3 (sign-off); +12.7 at global route after its repair
     - -17.3
     - -2.7 (FF)
     - 0
     - 0 routing
     - 50,574 cells
     - ``restart_adopt.rst``
   * - release 1.5 top with the slack ECO (steps of ``make signoff`` on f65a556's files)
     - smc_top (release 1.5)
     - GDS, whole sign-off run: SIGNOFF OPEN, 29 passed, only the ``tool:`` row open; 112.41 mW; flat timing FAIL in four of six sessions (core clock skew 101.5 ps at SS, hold -2.1 ps at FF)
     - +3.8 (sign-off), +3.8 (flat)
     - 0
     - +1.5 (FF); flat -2.1 (FF)
     - 0
     - 0 routing, DRC pass
     - 50,574 cells
     - ``restart_adopt.rst``
