Lane to sign-off pass
=====================

Run: ``make lane-views`` from synthesis on the merged RTL (commit d20cdb1,
metaframe count in the lane), then ``signoff run signoff/smc_lane.toml
--record`` (recorded in commit 21659f4; the two-session ECO that built it is
committed in c0e72d2). Verdict: **SIGNOFF PASS smc_lane: 26 passed**
(lines in ``runs/excerpts/smc_lane_signoff.txt``).

The first whole run of the lane (previous record, ``lane_route_signoff.rst``)
left three items open. Each had its cause in the flow, and the fixes went in
before this run:

.. list-table::
   :header-rows: 1

   * - open item before
     - cause
     - fix
     - after
   * - electrical port_buffers on ``scan_out[0..2]``
     - stitching after placement wired the last flop's QN straight to the port
     - the stitch script puts a BUFx2 at each scan output
     - 13 of 13 electrical items pass
   * - shift-mode hold on 64 ``rx_data`` inputs, -24 ps
     - the repair read only the functional minimum input delay (832 ps at the
       pin), where shift mode has 0 from the mean clock arrival
     - the repair stages add the shift-mode minimum beside the functional one
     - hold_slack_shift_FF +0.6 ps
   * - one scan connection, -7e-06 ns at FF
     - a 0 ps hold margin on QN to SI connections, whose slack is 0 to 8 ps
     - 3 ps margin at global route; then the ECO below
     - see below

The first run of this pass still had one scan connection at -0.465 ps
(``u_deskew_fifo.g_entry[14].stored[8]`` to ``g_entry[11].stored[8]`` SI, fast
corner, both modes), plus a crossing list that the RTL change had moved (the
transmitter's metaframe count, loaded from TX FIFO entries, and a pointer bit
no longer merged with the Gray pointer) and a stale open-items row.

ECO (``make lane-eco``): ``flow/smc_lane/eco_find.tcl`` extracts the routed
wires, times hold at the fast corner and lists every scan connection with
under 2 ps of slack (36); ``flow/smc_lane/eco.tcl`` swaps each launching flop
to its RVT twin on the routed database (same footprint, no wire touched). The
first version of the ECO wrote the database after extraction, which drops the
router's patches: the next run failed routing (7,126 Min_Area markers on M2
and more) and lvs (5 wires missing from the GDS). Finding and swapping now run
in separate sessions.

Figures of the passing run (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack
     - +158.1 ps
   * - hold slack, FF (both modes)
     - +0.6 ps
   * - clk_core insertion / skew
     - 193.6 ps mean arrival / 27.7 ps (leaf trim: 52.0 ps before, on the
       placed lane)
   * - rx_clk / tx_clk mean arrival
     - 143.6 ps / 89.9 ps (limit 350 ps)
   * - cells placed, utilization
     - 17,641; 66.9% of the core (58.0% at the floorplan)
   * - power, static IR drop
     - 7.34 mW; 0.26% (limit 1%)
   * - coverage, mutants
     - 100% lines and branches; 96.7% and 85% control
   * - DRC, LVS, routing
     - pass (0 router violations)

Not checked by this run: the lane inside the top (the flat timing of
``make flat-timing`` covers it) and the scan shift of the lane's chains,
which ``make scan-flush`` simulates.
