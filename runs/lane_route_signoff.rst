Lane clock trees, routing and the first whole sign-off run
==========================================================

Run: ``make lane-route lane-final lane-views`` on the placed lane of 19:58
(RTL of 18:14), then ``signoff run signoff/smc_lane.toml -j 8 --record``.

Per stage, setup WNS at the slow corner and hold WNS at the fast corner (ps;
setup TNS 0 at every stage), from ``build/smc_lane/reports``:

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core
     - rx_clk
     - tx_clk
   * - tree, before repair
     - 343.7 / -110.6
     - 409.1 / -48.6
     - 175.0 / -24.8
   * - tree, after repair
     - 223.8 / -1.3
     - 507.8 / 0.5
     - 175.1 / 6.4
   * - global route, after repair
     - 203.0 / 2.0
     - 511.9 / 2.0
     - 171.3 / 6.7
   * - final, extracted
     - 219.4 / -0.0
     - 495.0 / 1.0
     - 199.2 / 3.9

Clock arrival at the registers, final, slow corner (``6_final.txt``)::

   clk_core  slow  registers  2291  mean  171.9  min  128.7  max  178.4  skew   49.7
   rx_clk    slow  registers  1188  mean  143.6  min  107.7  max  149.3  skew   41.6
   tx_clk    slow  registers   308  mean   90.9  min   87.1  max   93.8  skew    6.7

Global route overflow 0 on every layer, detailed routing 0 violations. Hold
repair added 347 buffers after the tree and 545 at global route, most of them
on scan connections, whose QN-to-SI paths keep only 0 to 8 ps of hold slack
between clock-gated FIFO entries.

Sign-off (``build/signoff/smc_lane_record``)::

   PASS  drc          3 of 3 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 95 s
   PASS  rtl          6 of 6 items passed, 402 s
   OPEN  electrical   12 of 13 items passed, 66 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
   OPEN  slack        32 of 36 items passed, 69 s
           fail hold/shift/SS: -0.023688 ns (at least 0), rx_data[1] to u_rx_aligner.current[1]$_DFF_P_/D; 64 of 7578 endpoints miss

24 checks pass, among them equiv, rtl, crossings, clocks, routing, drc, lvs,
ir (0.25% against the lane's 1%) and power (7.29 mW on the workload). The
first run also failed structure on the unread ``test_mode`` input, now listed
under ``[[allow]]`` with its reason.

Diagnosis of the open items:

* The scan outputs: stitching after placement connects the last flop of each
  chain straight to ``scan_out``, after the port buffers were placed.
* Shift-mode hold on ``rx_data``: the shift SDC gives ``rx_data`` a minimum
  input delay of 0 from the mean clock arrival, while the functional SDC has
  832 ps from the clock at the pin, and the hold repair loaded only the
  functional SDC.
* One scan connection misses hold by 7e-06 ns after a 0 ps repair margin.

Fix tried: ``flow/smc_lane/eco.tcl`` adds the three scan-output buffers and
repairs hold with both modes loaded (198 buffers, about 190 on ``rx_data``).
``insert_buffer`` crashed (signal 11), so the script builds the buffers in the
database; incremental detailed routing then crashed ("checkConnectivity
break", exit 139). The ECO is not in the flow, and the three items stand in
``signoff/pending``. The next attempt is to buffer the scan outputs in the
stitch stage and load the shift SDC in the hold repair before routing.

.. image:: smc_lane_final.png
