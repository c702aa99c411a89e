Top second pass: new RTL, clock leaf order, taller region
=========================================================

Run: ``make top-synth`` on the merged RTL (commit d20cdb1), then the top flow
from the floorplan with the routed lane's views (commits ba327a0 and later),
8 to 10 threads. Slow corner SS 0.63 V 100 C unless named, 5% OCV.

Flow changes tried first on the old placed top (netlist of 18:23)
------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - chains stitched again by clock leaf after the tree; scan connections
       repaired apart with a 2 ps margin
     - 6,131 hold buffers at the tree stage
     - 3,506
   * - two setup and hold rounds at global route
     - clk_core -74.3 ps setup (4 endpoints), -5.6 ps hold (fast)
     - +17.2 ps setup, +0.8 ps hold (fast)

Global route overflow
---------------------

The new top netlist has 43,282 cells at synthesis (35,638 before: arrival
queues, three registered response slots, per-lane pops). On the old
floorplan (a 64.08 um region above the lanes) global routing ended with
overflow after 30 extra iterations::

   M2   711885  244230  34.31%   2 / 0 / 3551
   M4   737519  222627  30.19%   2 / 0 /  953
   M6   555680  132096  23.77%   2 / 0 /  801
   Total                          8 / 1 / 5323
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put the markers over lane 3 and the channel beside
it, where the top can route only on M7: nets of the frame builder (all pins
above y = 123 um) detoured over the lane because the horizontal layers
around the builder and the replay macros were full. M7, the one vertical
layer free over the lanes, stood at 2.8%.

Two changes, each justified by that report:

* A tenth of the tracks held back on M4 to M7 instead of a quarter. On the
  same placement this alone routed with no overflow.
* The region above the lanes sized at 30% of the rows beside the macros
  instead of half: 80.50 um, die 383.508 x 189.270 um. The lanes' new
  abstract (104.22 um tall, from the new lane run) needed a new floorplan in
  any case.

With both, global routing reached no overflow after 2 extra iterations
(total usage 15.5%).

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup
     - clk_core hold, slow / fast
     - insertion / skew, top and lanes
     - cells
   * - placement (ideal clocks)
     - +101.1
     - -8.9 / -
     - -
     - -
   * - clock tree (after repair)
     - +41.7
     - +2.7 / -4.7 (7 endpoints)
     - 448.5 / 104.4
     - -
   * - global route (after two rounds)
     - +33.9
     - +11.1 / +2.0
     - 436.2 / 89.4
     - 49,721 (3,917 hold buffers)

The tree stage put 516 delay buffers in front of early leaves, up to the lanes' mean arrival. Its
skew of 104.4 ps comes from late gated registers in the north-west
(``u_tx_path.u_request`` behind ``stage_clk``, 415 ps) and one tag-store
write-data leaf (``ts_wr_data``, up to 449 ps); the leaf trim only delays
early leaves. On global-route parasitics the same tree reads 89.4 ps. A
trial that placed each section's tap at its sinks' centre gave the same
figures and was dropped.

The reset path from ``ahb_hresetn`` to ``ahb_hreadyout`` now meets its bound
(max_delay group +217.2 ps at global route), after the RTL change that drives
HREADYOUT from flops.

Detailed route, final stage and hold ECO
----------------------------------------

Detailed routing (10 threads) went from 16,681 violations after the first
pass to 1,599 after the third and to 0. The final stage (fill, extraction)
then read, on the extracted wires::

   slow  setup clk_core     WNS      46.2 ps
   slow  hold  clk_core     WNS      -4.0 ps   failing 1
   fast  hold  clk_core     WNS     -15.4 ps   failing 18
   clk_core slow, top and lanes: insertion 421.2 ps, skew 87.8 ps

Of the 18 hold misses, three run from ``scan_in[28..30]`` through two hold
buffers into the first flop of their chains (clocked about 40 ps after the
mean arrival that the scan inputs' budget refers to), one from ``scan_in[15]``
straight into lane 5's pin, and the rest are scan connections and short
register paths that the final wires moved by a few ps. The hold ECO
(``flow/smc_top/eco.tcl``) swapped 85 cells to their RVT twins in two rounds
and left::

   slow  setup clk_core     WNS      27.0 ps
   slow  hold  clk_core     WNS      10.1 ps
   fast  hold  clk_core     WNS      -9.4 ps   failing 4

The four left have no cell to swap: the two buffers of each scan-input path
are RVT already, and ``scan_in[15]`` meets the lane's pin directly. They need
a delay cell, so a routing change.

The first version of the final stage stopped at its last line
(``report_cell_usage`` took no redirection); the database had been written,
and the stage was run again after the fix.

Whole sign-off run
------------------

``signoff run signoff/smc_top.toml --record -j 12`` on commit de472b5 (about
31 minutes). Verdict ``SIGNOFF FAIL smc_top: 24 passed; failed: ir, clocks;
open: mutants, slack, electrical`` (lines in
``runs/excerpts/smc_top_signoff.txt``, worst paths by clock and mode in
``runs/excerpts/worst_paths.txt``). Passed: drc, lvs, routing (no router
violation), crossings, equiv, rtl, gatesim, structure, placement, macros,
grid, power (141.15 mW), corners, parasitics, sdc, constrained, exceptions,
levels (the lane's passing run), goals, coverage, bench, design, size, lock.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
   * - slack
     - setup +25.4 ps; hold at FF -10.6 ps on 5 paths (func), -83.4 ps on
       512 paths (shift)
     - scan inputs into late first flops; the shift budget of
       ``sd*_rx_data`` refers to the ideal RX clock edge, since the top has
       no register on it
   * - electrical
     - 1,082 ports without a buffer; 24 to 28 pins over the 320 ps slew limit
     - no port-buffer stage at the top; one BUFx10 driving 62 loads
   * - clocks
     - 25 clock pins with up to 193 ps of slew (limit 60 ps)
     - one long leaf of the top's tree (``clkbuf_leaf_30``, tag-store write
       data)
   * - ir
     - 2.63% VDD, 2.68% VSS (limit 2%)
     - the region above the lanes, grown to 80.5 um, fed only from its own
       M8/M9 straps
   * - mutants
     - 25 of 30 (bar 26)
     - five survivors with no effect at the ports

Each stands in ``signoff/pending`` with its fix. The IR-drop and clock-slew
rows were written after this run, so it printed FAIL. A second whole run on
commit 1d712dd, with the same database and every row in place, printed
``SIGNOFF OPEN smc_top (not signed off): 24 passed; open: mutants, ir,
slack, clocks, electrical``; its lines are the ones kept in
``runs/excerpts/smc_top_signoff.txt``.
