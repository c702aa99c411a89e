Top global route
================

Run: ``make top-cts top-route`` on the placed top (netlist synthesised at 18:23, before the duplicate-frame
header change of commit 2bf3ac5) with its stitched chains
(bits 24 to 31 now stitched: chains 24 to 30 hold 1,270 to 1,276 flops,
chain 31 316), the lanes' routed timing views of 20:36, signals on M2 to M7.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup, slow
     - clk_core hold, slow / fast
     - insertion / skew, top and lanes
   * - placement (ideal clocks)
     - +144.0
     - -8.5 / -
     - -
   * - clock tree
     - +88.8
     - +5.5 / -1.7 (1 endpoint)
     - 391.0 / 95.4
   * - global route, before repair
     - +22.0
     - -17.6 / -37.2 (436 endpoints)
     - -
   * - global route, after repair
     - -74.3 (4 endpoints, TNS -138)
     - +15.3 / -5.6 (14 endpoints, TNS -39)
     - 431.1 / 102.2

Global route overflow 0 on every layer (19 extra iterations), wire length
581,534 um. The reset path from ``ahb_hresetn`` to ``ahb_hreadyout`` still
misses its bound (-469 ps slow).

Diagnosis:

* Hold repair after global route added buffers on four setup-critical paths,
  which cost 74 ps of setup; another setup and hold round is needed before
  detailed routing.
* 7,294 of the top's 46,144 cells are hold buffers, most on scan connections
  between flops on different clock leaves, which takes the top over the
  38,000 cells of its limits. A chain order that keeps neighbours on one
  clock leaf would remove most of them.
* The clock skew across the top and the lanes is 2 ps over the 100 ps limit
  at global route. The top's own spread (82 ps) comes from late ungated leaves
  of the tree builder; moving them up the tree made it worse.

Detailed routing was stopped after two iterations (violations 14,930, then
1,499, falling) at the end of the session's time, so no routed database, GDS
or sign-off run of the top exists yet.

.. image:: smc_top_grt.png
