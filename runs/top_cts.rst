Top clock tree
==============

Run: ``make top-cts`` (flow/smc_top/cts.tcl) on the placed top with the
stitched scan chains, balanced to the lanes' routed timing views of 20:36.
clk_core runs from the north-edge pin down the centre gap to a spine along the
lanes' north edges; the SRAM clock pins hang on the register tree.

From ``build/smc_top/reports/4_1_tree.txt`` (slow corner)::

   clk_core   slow  registers  8918  mean  341.7  min  314.5  max  390.4  skew   75.9
   CLK_CORE AT THE LANES, SLOW CORNER (ps; lane tree 107.85049 to 167.21274 ps)
   u_lane0  pin  189.2  registers  297.0 to  356.4
   u_lane7  pin  188.1  registers  295.9 to  355.3
   clk_core slow, top and lanes: insertion 390.4 ps, skew 94.5 ps

So the core clock reaches every register of the top and all eight lanes
within 390.4 ps, with 94.5 ps of skew, against 595 and 100 ps (plan 550 and
80). The figure combines the top's tree with the lanes' internal latency from
their timing views; the flat check on routed parasitics of both levels is not
done yet. The skew is 14.5 ps over the plan's 80 ps: the earliest registers are
inside the lanes (295.9 ps) and the latest in the top (390.4 ps), whose own
spread is 75.9 ps.
