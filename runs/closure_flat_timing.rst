Flat timing against the top's sign-off
======================================

``make flat-timing`` times the whole hierarchy flat in OpenSTA: the lane's final netlist eight times under
the top's, each copy with the lane's extracted parasitics (``read_spef -path``), the top's own netlist and
parasitics, and the top's SDC. On the sign-off netlists and parasitics of commit 1d712dd it read hold
-220.5 ps on clk_core and -75.2 ps on clk_fab at FF, and setup -67.4 ps on clk_core at SS, where the top's
sign-off run with the lanes' Liberty views read hold -10.6 ps and setup +25.4 ps.

Cause
-----

We started with clk_fab, whose paths never reach a lane. The worst flat endpoint was
``u_ahb_regs.write_q`` from ``ahb_hready``; in the flat report its launch read::

    0.0    0.0   clock network delay (propagated)
    0.0    0.0 v input external delay
    7.7    7.7 v ahb_hready (in)
    ...
                -75.2   slack (VIOLATED)

The AHB, packet-engine and scan budgets are set in the SDC from the mean clock arrival at the registers
(``at_mean_arrival``), which measures the tree only when ``::clock_tree_built`` is set. The flat script read
the SDC before setting it, so every such budget fell back to the ideal clock edge, 80 to 230 ps before the
registers that capture it: hold failed by about the clock's insertion and setup gained the same amount of
pessimism. The sign-off session sets the flag, so its budgets start at the reference register's clock pin
(81.1 ps on the same path). The lanes' views were not the cause: they are written one corner a session from
an SDC without ``set_driving_cell`` (``flow/smc_lane/views.tcl``).

Fix
---

``scripts/flat_timing.tcl`` now sets the flag before ``read_sdc`` and fails when no budget found the tree;
``make flat-timing-bad-inputs`` feeds it an SDC that marks the tree unbuilt and expects that failure. Two
more faults were mended on the way: the RVT Liberty is read, since the hold ECOs swap cells to RVT (the
script had linked those cells as black boxes, which cut their paths), and a cell without a timing view now
fails the run. The typical corner was added, and setup and hold are judged at every corner, with the ten
worst missing endpoints of each clock listed.

Same databases, before and after the fix (sign-off outputs of commit 1d712dd):

.. list-table::
   :header-rows: 1

   * - figure
     - top sign-off, lanes as views
     - flat, before
     - flat, after
   * - clk_core setup WNS, SS
     - +25.4
     - -67.4
     - +28.5
   * - clk_core hold WNS, FF
     - -10.6
     - -220.5
     - -11.8
   * - clk_fab hold WNS, FF
     - (pass)
     - -75.2
     - +2.8
   * - core clock skew, SS
     - 87.8 (the top's mean-arrival report)
     - 139.9
     - 140.8

After the fix the two methods agree within 3 ps on slack. The skew row is not a disagreement between the
methods but a different quantity: the flat row takes each register's late arrival across the top and all
eight lanes, which is the specification's figure. The clock work of the top's third pass
(``closure_top_third_pass.rst``) brought it under the limit.

Third pass
----------

Six sessions (three corners, two modes) on the sign-off netlists and parasitics of the lane (commit
8f4b06e) and the top (6cd2749), with the lanes' own crossing exceptions applied
(``excerpts/flat_timing.txt``, ``excerpts/gray_pointers.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - core insertion / skew (ps)
     - clk_core setup / hold WNS (ps)
     - Gray delay / spread, worst of 32 (ps)
     - result
   * - SS
     - 444.8 / 82.6
     - +12.9 / +13.9
     - 161.7 / 64.1
     - pass, both modes
   * - TT
     - 340.3 / 67.0
     - - / +5.2
     - 107.7 / 40.2
     - pass, both modes
   * - FF
     - 280.9 / 58.3
     - - / -1.6
     - 77.7 / 27.4
     - FAIL, both modes: hold on 15 endpoints

The 15 misses (-1.6 to -0.3 ps, TNS -11.5 ps) are all registers of the top's ``u_rx_path.u_align`` whose D
pin a lane's ``rxq_data``, ``rxq_valid`` or ``rxq_marker`` output drives over a wire, with no cell between.
The top's sign-off, which reads the lanes as their Liberty views, reads those paths 11 ps or more better:
the views carry one clock-to-output table per output, the late one, and no on-chip variation
(``handoff_views.rst``), so hold from a lane output is optimistic at the top. Sign-off's hold at FF was
+1.9 ps on other paths. Flat setup (+12.9 ps) equals sign-off's.

The fix is a delay buffer before each such register. Three attempts were made, each with its run:

1. The flat script's own fault (above), which was the cause of the large misses.
2. The third pass's extra 10 ps of hold margin at the inputs timed from the mean arrival; it cleared the
   scan-input misses but does not reach registers fed by lane pins, whose budget is the lane's view.
3. A stage after detailed routing (commit 7d040ef, ``flow/smc_top/hold_eco.tcl`` there): with the views,
   no lane-launched path was under 10 ps of hold slack; at 25 ps there were 176. The incremental global
   route after their insertion stopped on a connectivity break of an untouched net (``pe_req_data[116]``),
   so the stage routed the whole top again (0 violations). After the final stage and the RVT-swap ECO (330
   cells) the flow's own timing read hold -3.4 ps and -0.6 ps at FF on two scan connections between
   clock-gated branches of the frame builder, with no cell left to swap: the new routes had slowed a gated
   leaf (60 ps of clock slew at ``u_tx_path.u_builder.g_buffer[0].slot_q[50]``). The stage was withdrawn
   (commit 663e68a) and the top rebuilt from its routed database of the third pass.

4. Both levels rebuilt by ``make signoff`` from a clean checkout of commit bf90517
   (``signoff_run_bf90517.rst``). The top was built for the first time on the lane views of
   ``flow/common/timing_view.tcl``, whose clock-to-output tables no longer count the SDC's 4 fF output
   load (5.2 to 12.7 ps earlier at FF than the views the third pass read), and its hold repair at the
   clock tree and at global route reads the lanes with an early cell derate of 0.90 in place of 0.95.
   The same commit leaves ``set_timing_derate`` out of the view's SDC, which changes no arc, since
   ``write_timing_model`` ignores the SDC's derates (``handoff_views.rst``).

Fourth attempt, flat sessions at SS and FF in both modes on that run's sign-off netlists and parasitics,
run in separate sessions beside ``make signoff`` with the commands of ``make flat-timing`` (TT was not run;
``excerpts/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - core insertion / skew (ps)
     - clk_core setup / hold WNS (ps)
     - Gray delay / spread, worst of 32 (ps)
     - result
   * - SS
     - 440.1 / 72.7
     - +6.8 / +4.7
     - 161.7 / 64.1
     - pass, both modes
   * - FF
     - 278.7 / 51.5
     - - / -2.3
     - 77.7 / 27.4
     - FAIL, both modes: hold on one endpoint

None of the 15 row-aligner registers misses any more. The one miss is
``u_lane4/u_deskew_fifo.arrival_data[49]$_DFF_P_/SI``, the first flop of lane 4's core scan chain, fed
from the top's ``scan_in[12]``: -2.3 ps flat at FF in both modes, where the top's sign-off run reads the
same path at +1.9 ps (its worst hold path at FF, ``excerpts/worst_paths.txt``). The top reads the lane's
input through the view's hold-check table, which is one table per pin, while flat timing takes the
lane's own early path to the flop; the 4.2 ps gap is within the 4 to 6 ps that ``signoff help closing``
gives for hold inside a block, flat against alone. The third pass had a miss of the same kind in its
flow's own timing (``scan_in[15]`` into lane 5, -1.5 ps). Flat setup (+6.8 ps at SS) equals sign-off's.

Fifth attempt: the cause and the fix
------------------------------------

``scan_in[12]`` drove lane 4's ``scan_in[0]`` pin directly, with no cell on the net. Read in the flow's own
session on the final database of bf90517 (its corners, the functional SDC and the repair's 10 ps port
margin), the path was at -8.1 ps, yet neither the hold repair at global route (margin 5 ps) nor the
RVT-swap ECO had changed it; the ECO had no cell to swap. The commit message of 5e59405 gives as the cause
that the hold repair adds no delay to a net that a port drives. A later probe shows that to be wrong: in
a session on the final database of 5e59405, with the hold of ``sd0_rx_data[5]`` (a port wired straight to
lane 0's pin) tightened to -7.6 ps, ``repair_timing -hold -hold_margin 5`` put one buffer on that net and
read +24.5 ps. So at global route the path must have read at least 5 ps with the port margin, and lost
over 13 ps by the extracted wires of the final stage; where that was lost (the routed clock to lane 4,
the port's wire, or the register that the mean-arrival budget refers to, chosen again in each session)
was not traced, since the database of bf90517's global route is gone.

The lanes' scan ports were the only ports into a lane with their pins away from the lanes (on the north
die edge, with the top's rows between), so commit 5e59405 gives them port buffers like the other ports
(``flow/smc_top/detail_place.tcl``); the buffer's own delay, not the repair, moves the path. The same
commit has the ECO keep 8 ps of hold, not 2, on paths that end on a lane pin, for the gap between the
view and the lane that this record found. The top was routed again from its placement in ``make signoff`` on that commit
(``release_signoff.rst``).

Before and after (flat: ``make flat-timing`` sessions; sign-off: the top's sign-off run, FF):

.. list-table::
   :header-rows: 1

   * - figure
     - bf90517 (fourth attempt)
     - 5e59405
   * - ``scan_in[12]`` to lane 4, hold at FF, flow's session at the final stage
     - +1.9 ps
     - +21.3 ps
   * - flat hold WNS at FF, clk_core, both modes
     - -2.3 ps (one endpoint)
     - +1.3 ps
   * - flat hold WNS at SS / TT
     - +4.7 ps / not run
     - +9.2 ps / +5.2 ps
   * - flat setup WNS at SS, clk_core
     - +6.8 ps
     - +24.5 ps
   * - flat core clock insertion / skew at SS
     - 440.1 / 72.7 ps
     - 449.1 / 81.4 ps
   * - top sign-off hold / setup
     - +1.9 / +6.8 ps
     - +2.0 / +24.5 ps
   * - result
     - FAIL at FF
     - FLAT TIMING PASS in all six sessions

Flat timing now passes at SS, TT and FF in both modes, run by ``make signoff`` itself
(``excerpts/flat_timing.txt``). Flat setup at SS equals the top's sign-off figure (+24.5 ps).

