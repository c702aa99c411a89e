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
