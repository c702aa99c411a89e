Kiens-SMC integration notes
===========================

Kiens-SMC is handed to chip integration as one hard block, ``smc_top``, which
contains eight placed copies of the hard lane partition ``smc_lane``. The chip
places two blocks, one for each memory device. These notes list the views, the
pins, the constraints by mode, and what the chip must provide. The ports and
registers are specified in the interface specification, and the floorplan and
clocking in the specification, sections Floorplan and Clocking.

Views
-----

``make views`` builds the hand-off views of both levels from a clean checkout
(*planned target*). Both levels are delivered, because the top's timing model
depends on the lane's.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - ``smc_top`` with the eight lane copies and the eight SRAM macros
       merged; ``smc_lane`` alone
   * - LEF
     - abstract of each level: outline, pins, routing blockages M1 to M7
       (top) and M1 to M6 (lane), supply pins (top on M9, lane on M6)
   * - Liberty
     - timing model of each level at the slow (SS, 0.63 V, 100 C) and fast
       corners, functional mode, from the routed database with extracted
       parasitics
   * - netlist
     - Verilog netlist of each level after the ECO step, with scan chains
       stitched
   * - SPEF
     - extracted parasitics of each level, matching the netlist
   * - SDC
     - one file per level and mode: ``func`` and ``shift``

Figures that rest on the SRAM macros' typical-only timing are estimates, and
the constraints add a 10% derate each way on the macros for that reason.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - pins, in order
   * - south
     - SerDes lanes 0 to 7, west to east. Lane N's RX pins (``sdN_rx_clk``,
       ``sdN_rx_rst_n``, ``sdN_rx_data[63:0]``) on the west half of its lane
       partition, its TX pins (``sdN_tx_clk``, ``sdN_tx_rst_n``,
       ``sdN_tx_data[63:0]``) on the east half. Each pin stands straight below
       the lane pin it connects to.
   * - north
     - ``pe_req_*`` west of centre, ``clk_core``, ``rst_core_n``,
       ``scan_en`` and ``test_mode`` at the centre, ``pe_rsp_*`` east of
       centre; each link at 0.288 um a pin with its valid and ready in the
       middle of its data bits. Scan pins of each chain above that chain.
   * - west
     - AHB-Lite slave, ``clk_fab`` in the middle of the group,
       ``ahb_hresetn``, ``ahb_irq``, and the fabric scan chain (bit 31), above
       the lane row
   * - east
     - none

The SerDes hard macro should abut the south edge. The packet engines should
sit north, with the request engine's outputs west of centre.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - clock port
     - period (func)
     - source and relation
   * - ``clk_core``
     - 1.25 ns
     - chip PLL; asynchronous to all others
   * - ``clk_fab``
     - 2.5 ns
     - fabric clock; asynchronous
   * - ``sdN_rx_clk``
     - 1.279872 ns
     - SerDes recovered clock of lane N, 781.25 MHz +- 100 ppm; asynchronous
       to every other clock, including the other lanes
   * - ``sdN_tx_clk``
     - 1.28 ns
     - SerDes TX clock of lane N; asynchronous

Clock insertion inside the block (limits, at the slow corner): ``clk_core`` at
most 595 ps from the pin to any flop across the top and all eight lanes, skew
at most 100 ps; lane clocks at most 350 ps from the partition pin, skew at most
80 ps. The ``clk_core`` latency of the block's Liberty model is what the chip
tree must balance against. Every clock pin must see a plain clock: the block
has its own clock gates, and no port is on a divided clock.

Constraints by mode
-------------------

``func``:

* Clocks as above, all asynchronous to each other. Setup uncertainty 3% of the
  period, hold uncertainty 10 ps, 5% OCV on cells and nets.
* SerDes: RX data arrives 832 ps after ``sdN_rx_clk`` at the pin (min and
  max); TX data must leave 832 ps before the ``sdN_tx_clk`` edge at the pin.
  Each lane is timed against its own clock at the pin.
* Packet engines: input delay 560 ps, output delay 625 ps, against the mean
  ``clk_core`` arrival at the block's registers.
* AHB: 1.0 ns each way against the mean ``clk_fab`` arrival.
* ``scan_en`` = 0 and ``test_mode`` = 0.
* Every crossing and every reset port has a
  ``set_max_delay -ignore_clock_latency`` of 600 ps and a
  ``set_false_path -hold``, each with its written reason in the SDC.

``shift``:

* Every clock port carries a 10 ns shift clock; ``scan_en`` = 1 and
  ``test_mode`` = 1.
* 32 chains, none mixing clock domains: ``scan_in[3N+2:3N]`` and
  ``scan_out[3N+2:3N]`` for lane N (core, RX, TX chain), bits 24 to 30 for the
  top's core chains, bit 31 for the fabric chain. Each chain is clocked by the
  port of its domain.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset port
     - rule
   * - ``rst_core_n``
     - Active low, asynchronous assert; synchronized inside. The block drops
       every transaction in flight, and the link takes 512 core cycles in
       DOWN and then trains before ``pe_req_ready`` rises.
   * - ``ahb_hresetn``
     - Active low, asynchronous assert; synchronized inside. The core keeps
       its configuration through it.
   * - ``sdN_rx_rst_n``, ``sdN_tx_rst_n``
     - Active low, asynchronous assert; one per lane and direction, each
       synchronized inside the lane. They may be released in any order and
       at any phase. A lane reset alone loses no transaction.

Each reset may be asserted and released alone. No port takes a transfer while
the logic behind it is in reset. A pulse of any width resets its domain,
because the synchronizer holds its output low for two cycles after the
release, but the domain's clock must run. The release need not be synchronous
to any clock. The SDC bounds each reset port's path to its synchronizers to
600 ps and does not check removal.

What the integrator provides
----------------------------

* The clocks above with the stated periods and the chip tree's latency to the
  ``clk_core`` pin balanced to the block's Liberty model.
* The SerDes parallel interface meeting the 832 ps budgets at the block's
  pins, with its pins abutting the south edge.
* Supply on the block's M9 straps. The block uses 2% of the 3% static IR
  budget at its top level and 1% inside each lane, so the chip grid's drop
  to the block's M9 pins adds to those.
* No chip routing over the block: the top routes signals on M1 to M7, and M8
  and M9 carry its power mesh.
* Scan: ``scan_en``, ``test_mode`` and the 32 chains to the chip's test
  controller. The chains are split by clock domain, not balanced by length.
* AHB-Lite master on ``clk_fab``, which must drive IDLE while ``ahb_hresetn``
  is low. Reads take one wait state.
* The device on the far side of the lanes, which must keep the device
  obligations of the interface specification: up to three response slots in
  a frame, of any tag parity; replay as specified, with duplicates answered by
  a header and a frame that the controller rejected for lack of room in an
  arrival queue sent again; and DOWN headers (never TRAIN headers) answered
  by a restart and its echo in header bit 27.
