Top placement
=============

Run: ``make top-floorplan top-pdn top-place top-report top-check`` on the top
netlist of 18:23 and the lane's placement-stage views of 18:19, SS 0.63 V
100 C, 5% OCV, ideal clocks, placement parasitics.

Floorplan: die 383.508 x 173.340 um, core 379.188 x 169.020 um. Lanes
40.5 x 104.76 um flush with the south core edge at x = 2.16 + 48.384 N, seven
channels of 7.884 um (limit 10). Replay macros back to back at the centre
(pins facing the centre gap), tag store and reorder buffer register files
flush north between the ``pe_req_*`` and ``pe_rsp_*`` pins. Top cells with
taps 6,803 um2 on 22,967 um2 of top rows (29.6%); all instances over the core
71.1%.

From ``build/smc_top/reports/3_place_timing_func.rpt``::

   max  clk_core     WNS     144.4 ps  TNS         0.0 ps  failing endpoints 0
   max  clk_fab      WNS    1214.1 ps  TNS         0.0 ps  failing endpoints 0
   max  max delay    WNS    -494.7 ps  TNS      -494.7 ps  failing endpoints 1
   max  sd0_rx_clk   WNS     363.2 ps  TNS         0.0 ps  failing endpoints 0
   max  sd0_tx_clk   WNS     256.4 ps  TNS         0.0 ps  failing endpoints 0
   min  clk_core     WNS      -8.6 ps  TNS      -822.7 ps  failing endpoints 120

* Worst clk_core path: ``pe_rsp_ready`` to ``u_rx_path.u_issue.retire_ptr[8]``,
  +144 ps; worst register to register +285 ps.
* The one failing endpoint is the path from ``ahb_hresetn`` to
  ``ahb_hreadyout``. The AHB block holds HREADYOUT high while the fabric reset
  is asserted, combinationally from the pin, so the reset inputs' 600 ps bound
  less the 1.0 ns output budget cannot be met. Open: the fix is in the RTL
  (HREADYOUT from a register), not in the constraints.
* Hold at placement (ideal clocks): 120 ``pe_req`` skid flops miss by up to
  8.6 ps, for the hold repair after the clock tree.
* The flow's own static IR estimate (10% toggle rate, lanes at 16.6 mW each,
  SRAMs at 8 and 3 mW): 1.71% on VDD and 1.45% on VSS against the top's 2%
  share. This is an estimate, since the SRAM models are typical-only.
* A trial global route on M2 to M7 finished with no overflow.
* ``signoff run signoff/smc_top.toml --early build/smc_top/3_3_place.odb``:
  lock, placement (37,216 cells), constrained, exceptions and sdc pass.
* Not done at this stage: the top's own scan chains (bits 24 to 31) were not
  stitched, since the stitch script took the AHB copy registers for
  synchronizer first stages; ``make top-check`` fails on those bits.

.. image:: smc_top_place.png
