Kiens-SMC integration notes
===========================

Kiens-SMC is handed to chip integration as one hard block, ``smc_top``, which
contains eight placed copies of the hard lane partition ``smc_lane``. The chip
places two blocks, one for each memory device. These notes give how the block
is placed against its neighbours, its clocks with their insertion delay at
each corner, its resets, its supply, the constraints of both modes, the
hand-off views and what each was checked against, and what was not run. The
ports and registers are specified in the interface specification, and the
floorplan and clocking in the specification, sections Floorplan and Clocking.

Every figure names its run. Figures that rest on an abstract or on the
typical-only SRAM models are marked *estimate*. The tables of figures are
written so that a later run on new databases can replace them row for row,
with the command given above each table.

Placement against the SerDes and the packet engines
---------------------------------------------------

The block is 383.508 um wide and 189.27 um high (its LEF abstract). Its pin
order is in two generated tables, ``doc/pins_smc_top.csv`` and
``doc/pins_smc_lane.csv`` (``make pin-order``, from the final databases): each
pin's side, layer, position from the die's lower left corner, and the SDC
clock of its worst functional path.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - neighbour and pins
   * - south
     - The SerDes hard macro abuts this edge. The eight lane partitions stand
       in a row along it, west to east, and lane N's SerDes pins
       (``sdN_*``) lie under lane N: its RX pins (``sdN_rx_clk``,
       ``sdN_rx_rst_n``, ``sdN_rx_data[63:0]``) under the west half of the
       lane, its TX pins (``sdN_tx_clk``, ``sdN_tx_rst_n``,
       ``sdN_tx_data[63:0]``) under the east half. Each top pin stands
       straight below the lane pin it connects to, and the lane's RX input
       flops and TX output flops sit at their pins. The SerDes macro's lane
       N interface should therefore sit under lane N, pin against pin.
   * - north
     - The packet engines sit north. ``pe_req_*`` west of centre (request
       side); ``clk_core``, ``rst_core_n``, ``scan_en`` and ``test_mode`` at
       the centre; ``pe_rsp_*`` east of centre (response side). The request
       engine's outputs should therefore face the west half and the response
       engine's inputs the east half. Scan pins of the top's chains stand
       above their chains.
   * - west
     - AHB-Lite slave with ``clk_fab`` in the middle of the group,
       ``ahb_hresetn``, ``ahb_irq`` and the fabric scan chain (bit 31), above
       the lane row.
   * - east
     - none

The pin groups' extent, from the top's pin table (um from the die's lower left
corner; x along the north and south edges, y along the west edge). Lane N's
groups repeat at a pitch of 48.384 um, each of 66 pins (clock, reset and 64
data bits) over 19 um:

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14

   * - group
     - edge
     - from
     - to
   * - ``sd0_rx_*``
     - south
     - x 2.844
     - x 21.804
   * - ``sd0_tx_*``
     - south
     - x 23.052
     - x 42.060
   * - ``sdN_rx_*``, ``sdN_tx_*``
     - south
     - lane 0 + N x 48.384
     - lane 0 + N x 48.384
   * - ``sd7_tx_*``
     - south
     - x 361.740
     - x 380.748
   * - ``pe_req_*``
     - north
     - x 43.692
     - x 80.892
   * - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``
     - north
     - x 191.532
     - x 193.692
   * - ``pe_rsp_*``
     - north
     - x 271.932
     - x 309.132
   * - ``scan_in``, ``scan_out`` (bits 0 to 30)
     - north
     - x 22.716
     - x 362.892
   * - AHB, ``clk_fab``, scan bit 31
     - west
     - y 141.516
     - y 184.716

Signal pins of the top are on M4 (west edge) and M5 (north and south
edges); the supply pins are described under Supply. Every signal port that
meets the top's own logic, and every scan port of the lanes, has a BUFx4
beside its pin (372 ports); the SerDes data ports, the lanes' RX and TX
resets and the other ports that run straight to lane pins (1,041 ports,
``make port-buffers`` in the release run) meet no top cell, and the lane
buffers or registers each at its own boundary. Every layer the block
uses, M1 to M9 and the threshold-voltage implant layers, is blocked over the
whole outline in its abstract, so the chip routes nothing across the block.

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

Every clock pin must see a plain clock: the block has its own clock gates, and
no port is on a divided clock. The limits inside the block, at the slow
corner, are: ``clk_core`` at most 595 ps from the pin to any flop across the
top and all eight lanes, skew at most 100 ps; lane clocks at most 350 ps from
the partition pin, skew at most 80 ps.

Insertion delay for chip-level balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only ``clk_core`` and ``clk_fab`` need balancing against the chip's tree: the
packet-engine and AHB budgets are set against the mean arrival at the block's
registers. The SerDes clocks need none, because each comes from the SerDes
with its data and the 832 ps budgets hold at the pin.

What the chip's timing tools read is the clock tree path of the hand-off
Liberty views (rise, in ps). It is written without the SDC's 5% derates,
which ``write_timing_model`` leaves out; the SRAM macros enter it from their
typical-only models, so the ``clk_core`` figures of ``smc_top`` are
*estimates*. A lane register's latency is its lane pin's plus the lane's own
tree, which the ``smc_lane`` rows give; likewise for the lane clocks, whose
path in the top's view ends at the lane's pin. The views below were made by
``make handoff`` (inside ``make handoff-check``) in ``make signoff`` on the
release commit 5e59405, from its final databases, then
``python3 scripts/clock_insertion.py --views build/handoff/smc_top/smc_top_{SS,TT,FF}.lib
build/handoff/smc_lane/smc_lane_{SS,TT,FF}.lib``. At SS the top's
``clk_core`` path runs from 329.2 to 418.8 ps; in the same run the top's own
registers span 343.8 to 417.4 ps (sign-off, a mean of early and late with the
derates, below) and the lanes' ``clk_core`` pins 187.1 to 202.0 ps (the flow's
final report, mean of early and late). Which sinks the view's minimum and
maximum stand for was traced on the views of the second pass only (then the
earliest lane pin and a tag-store SRAM's write clock, 170.7 and 475.8 ps), not
on these.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 14 14

   * - view
     - clock pin
     - corner
     - min
     - max
   * - smc_top
     - clk_core
     - SS
     - 329.2
     - 418.8
   * - smc_top
     - clk_core
     - TT
     - 250.4
     - 316.4
   * - smc_top
     - clk_core
     - FF
     - 205.5
     - 260.1
   * - smc_top
     - clk_fab
     - SS
     - 110.5
     - 134.2
   * - smc_top
     - clk_fab
     - TT
     - 82.5
     - 100.8
   * - smc_top
     - clk_fab
     - FF
     - 66.6
     - 82.4
   * - smc_top
     - sdN_rx_clk (each N)
     - SS, TT, FF
     - 0.3
     - 0.3
   * - smc_top
     - sdN_tx_clk (each N)
     - SS, TT, FF
     - 0.1
     - 0.1
   * - smc_lane
     - clk_core
     - SS
     - 153.8
     - 193.0
   * - smc_lane
     - clk_core
     - TT
     - 114.4
     - 143.0
   * - smc_lane
     - clk_core
     - FF
     - 92.3
     - 116.4
   * - smc_lane
     - rx_clk
     - SS
     - 112.0
     - 133.8
   * - smc_lane
     - rx_clk
     - TT
     - 85.1
     - 100.8
   * - smc_lane
     - rx_clk
     - FF
     - 69.6
     - 82.6
   * - smc_lane
     - tx_clk
     - SS
     - 71.7
     - 82.1
   * - smc_lane
     - tx_clk
     - TT
     - 54.3
     - 62.4
   * - smc_lane
     - tx_clk
     - FF
     - 44.5
     - 51.3

The sign-off runs give the latency of every register clock pin on the
extracted wires with the 5% derates (the mean of early and late, in ps). For
``smc_top`` these are the top's own registers, with the lanes and SRAMs timed
from their views (the SRAM clock pins are not counted); for ``smc_lane``, the
lane alone from its pins. From both sign-off runs of ``make signoff`` on
the release commit 5e59405, by
``python3 scripts/clock_insertion.py --signoff
build/signoff/smc_top build/signoff/smc_lane``:

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 12 10 10 10 10

   * - level
     - clock
     - corner
     - registers
     - least
     - mean
     - most
     - spread
   * - smc_top
     - clk_core
     - SS
     - 10103
     - 343.8
     - 381.2
     - 417.4
     - 73.6
   * - smc_top
     - clk_fab
     - SS
     - 319
     - 132.2
     - 140.5
     - 148.7
     - 16.5
   * - smc_top
     - clk_core
     - TT
     - 10103
     - 260.4
     - 290.1
     - 315.5
     - 55.1
   * - smc_top
     - clk_fab
     - TT
     - 319
     - 96.8
     - 103.5
     - 110.7
     - 13.9
   * - smc_top
     - clk_core
     - FF
     - 10103
     - 213.0
     - 238.7
     - 259.2
     - 46.2
   * - smc_top
     - clk_fab
     - FF
     - 319
     - 76.7
     - 82.5
     - 89.2
     - 12.5
   * - smc_lane
     - clk_core
     - SS
     - 2291
     - 177.7
     - 194.7
     - 204.2
     - 26.5
   * - smc_lane
     - rx_clk
     - SS
     - 1187
     - 137.4
     - 143.4
     - 148.4
     - 11.1
   * - smc_lane
     - tx_clk
     - SS
     - 312
     - 86.8
     - 89.8
     - 92.2
     - 5.4
   * - smc_lane
     - clk_core
     - TT
     - 2291
     - 130.7
     - 143.4
     - 150.9
     - 20.2
   * - smc_lane
     - rx_clk
     - TT
     - 1187
     - 101.3
     - 105.7
     - 110.3
     - 9.0
   * - smc_lane
     - tx_clk
     - TT
     - 312
     - 64.4
     - 66.9
     - 68.9
     - 4.5
   * - smc_lane
     - clk_core
     - FF
     - 2291
     - 103.8
     - 114.3
     - 121.7
     - 18.0
   * - smc_lane
     - rx_clk
     - FF
     - 1187
     - 80.5
     - 84.6
     - 88.9
     - 8.4
   * - smc_lane
     - tx_clk
     - FF
     - 312
     - 51.4
     - 53.7
     - 55.6
     - 4.2

The ``clk_core`` registers inside the lanes, counted from the top's pin, are
not in either table. Flat timing of both levels on the same sign-off netlists
and parasitics (``make flat-timing`` in the same run) puts the latest of all
``clk_core`` registers, the top's and the lanes', at 449.1 ps (SS), 338.6 ps
(TT) and 277.9 ps (FF), with a skew of 81.4, 60.5 and 50.7 ps; that flat
figure is the one the specification's limits of 595 ps and 100 ps bind.

Resets
------

Every clock domain has its own reset port, asserted asynchronously and
released through a reset synchronizer in its own domain. Each reset may be
asserted and released alone, in any order and at any phase; it resets its own
domain only, and the other domains go on.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset port
     - what one reset alone does
   * - ``rst_core_n``
     - The core domain of the top and of all eight lanes (each lane
       synchronizes it again, so a lane may leave reset one cycle apart
       from the top). Every transaction in flight is dropped and gets no
       response; ``pe_req_ready`` and ``pe_rsp_valid`` stay 0 until the link
       leaves DOWN (at least 512 core cycles after release, and not before
       the device has echoed a DOWN header with this restart's number). The
       restart number is kept; with ``ahb_hresetn`` low in the same cycle it
       becomes 0 (no number), and the controller takes the next number from
       the device's headers. Device memory keeps its contents.
   * - ``ahb_hresetn``
     - The fabric registers and the AHB state. ``ahb_hreadyout`` = 1 and no
       transfer is taken while low. The core keeps its configuration, and
       packet-engine traffic does not notice.
   * - ``sdN_rx_rst_n``
     - Lane N's receiver. The link leaves UP for TRAIN, both sides replay
       every unacknowledged frame when UP again, and no transaction is lost
       or duplicated.
   * - ``sdN_tx_rst_n``
     - Lane N's TX FIFO, which flushes and returns no credit. From release
       1.1 the lane also holds its credit at 0 for at least 9 core cycles
       for a pulse of any length of at least 300 ps, so the link leaves UP
       and recovers as for an RX reset. With the lanes of release 1.0 a
       pulse shorter than 8 core cycles could flush the lane without the
       link leaving UP; the NAK replay still recovered every transaction.

No port takes a transfer while the logic behind it is in reset. A pulse of any
width resets its domain while the domain's clock runs, because the
synchronizer holds its output low for two cycles after the release. The
release need not be synchronous to any clock: the SDC bounds each reset
port's path to its synchronizers to 600 ps (``set_max_delay
-ignore_clock_latency``) and does not check removal
(``set_false_path -hold``). The chip must keep each domain's clock running
for two cycles after the release.

At power-up, ``rst_core_n`` and ``ahb_hresetn`` must be low together for at
least four ``clk_fab`` cycles with both clocks running. The fabric copies of
CTRL and REPLAY_TIMEOUT take their reset values only while the core domain
has not loaded its configuration since its own reset, so a fabric reset alone
keeps the values last written. In operation each reset may be asserted and
released alone or with the other, in any order and at any phase, whatever
frames the device still holds: both low together set the link's restart
number to 0, and the controller then takes the number after the one that the
device returns (specification, section Link states).

Supply
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - level
     - supply pins and grid
   * - smc_top
     - ``VDD`` and ``VSS`` are the top's M9 straps (its pin table gives their
       layers and shape count). Below them an M8 and M9 mesh, M7 straps
       joining the lanes' M6 pins, and the standard-cell rails.
   * - smc_lane
     - ``VDD`` and ``VSS`` on M6 straps, with the followpin rails on M1 and
       M2; nothing above M6.

The static IR budget is 3% of the supply per rail, shared because the drops
add: 2% at the top level and 1% inside each lane. The chip grid's drop to the
block's M9 pins adds to those, so the chip must keep its own share under what
is left of the 3% once the block's measured drop is counted.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - level
     - budget
     - measured
     - run
   * - smc_top
     - 2%
     - 1.14% (VDD), 1.42% (VSS)
     - top sign-off run of ``make signoff`` on the release commit 5e59405 (its ir check passed)
   * - smc_lane
     - 1%
     - 0.23% (worse rail)
     - lane sign-off run of ``make signoff`` on the release commit 5e59405 (same layout and figures as commit 8f4b06e)

The top's figure is for the power of its workload at 0.7 V (139.1 mW in the release run), which
includes the SRAM macros, whose models are typical-only: *estimate*. The drop
inside each lane adds to it.

Constraints by mode
-------------------

Both modes' SDC are handed off unchanged for each level
(``smc_top.func.sdc``, ``smc_top.shift.sdc``, ``smc_lane.func.sdc``,
``smc_lane.shift.sdc``). They source the sign-off's ``sdc.tcl`` for the port
budgets against the mean clock arrival at the registers
(``/opt/signoff/sdc.tcl``, named in the SDC), so they read in OpenSTA or
OpenROAD with that file present.

``func``:

* Clocks as above, all asynchronous to each other. Setup uncertainty 3% of the
  period, hold uncertainty 10 ps, 5% OCV on cells and nets. The SRAM macros
  take 10% each way, since they have a typical view only.
* SerDes: RX data arrives 832 ps after ``sdN_rx_clk`` at the pin (min and
  max); TX data must leave 832 ps before the ``sdN_tx_clk`` edge at the pin.
  Each lane is timed against its own clock at the pin.
* Packet engines: input delay 560 ps, output delay 625 ps, against the mean
  ``clk_core`` arrival at the block's registers.
* AHB: 1.0 ns each way against the mean ``clk_fab`` arrival.
* Scan ports: 40% of their chain's period each way.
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

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/smc_lane`` and ``build/handoff/smc_top`` from the final
databases and GDS (``HANDOFF_LANE_BUILD`` and ``HANDOFF_TOP_BUILD`` name their
folders, ``build/smc_lane`` and ``build/smc_top`` by default).
``make handoff-check`` reads them back in fresh sessions.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - how it is made
     - what it was checked against
   * - GDS
     - the final GDS of each level; the top's holds the eight lane layouts
     - DRC and LVS of the sign-off runs, which read these files
   * - LEF
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database;
       each obstruction widened to the die, since the tool blocks the extent
       of the shapes, which at the top stops 2.16 um short of the east edge
     - the routed database: outline, every pin's name, direction, use and
       shapes, and an obstruction over the outline on every layer that the
       level occupies and on no other (``flow/handoff/check_lef.tcl``)
   * - Liberty
     - ``write_timing_model`` at SS, TT and FF, one OpenROAD session a
       corner, on the extracted parasitics, from the func SDC less its
       ``set_driving_cell`` and ``set_load`` lines: the tool counts a clock
       port's driving cell into every arc and a port's load into every load
       of its tables. The top's views time the lanes with the lane's views of
       the same corner
     - the routed level's own port timing at the same corner under the func
       SDC less its driving cells, for every scalar port and three bits of
       every bus: setup and hold
       within 1 ps, clock to output within 5 ps (``port_timing.tcl`` and
       ``check_liberty.tcl``)
   * - netlist
     - ``write_verilog`` of the final database, without taps and fillers
     - the sign-off's LVS and equivalence read the same final database
   * - SPEF
     - one extraction of the final database with the kit's rules; the rules
       hold one model, so the SPEF serves SS, TT and FF alike, as in the
       flows' final stages and the sign-off's parasitics step
     - equal, but for its date line, to the SPEF that the sign-off run
       extracted from the same database
   * - SDC
     - the func and shift SDC of each level, copied
     - the sign-off runs' timing, which read them

What the Liberty views leave out, found by the read-back (run record: hand-off
views, figures at SS):

* They hold no OCV: ``write_timing_model`` ignores the SDC's timing derates.
  Against the routed level with its 5% derates, the views' setup is up to
  21 ps (lane) and 41 ps (top) optimistic, and their hold up to 16 ps and
  27 ps. The level above derates the views' delay arcs, not their setup and
  hold, so the top's own timing of paths into its lanes, which reads the
  lanes' views, misses the OCV inside the lanes.
* Each output has one clock-to-output table, the late one. A hold check
  against it reads the output later than it can change: by up to 21 ps at
  the lane's outputs, and at the top's by 145.6 ps (``pe_req_ready``),
  108.9 ps (``ahb_hreadyout``) and 56.7 ps (``pe_rsp_valid``), whose
  earliest paths are much shorter than their latest. The chip must check
  hold at these pins with that margin, or on the block's netlist and SPEF.
* Their clock to output reads up to 3.7 ps (top, FF) earlier than the routed
  level on outputs behind long wires, also at a load of the tables' own.
* The views of ``smc_lane`` that the top was built and signed off with were
  written with the SDC's 4 fF output load counted into every load of their
  tables: their clock to output is 10 to 27 ps (SS) and 5 to 13 ps (FF) later
  than the routed lane's, so the top's hold from the lane outputs reads up to
  that much better in the top's flow and sign-off than the routed lane gives.
  The lane's flow now writes its views as the hand-off does.

SerDes view
~~~~~~~~~~~

``views/serdes/smc_serdes_lane.v`` and ``views/serdes/smc_serdes_lane.lib``
model one SerDes lane's parallel side, the ports that face the block:
``rx_clk``, ``rx_data[63:0]`` and ``tx_clk`` (outputs), ``tx_data[63:0]``
(input). The Liberty view carries the specification's budgets, not
characterised delays: ``rx_data`` 832 ps after the rising edge of ``rx_clk``,
and ``tx_data`` with an 832 ps setup (0 ps hold) against ``tx_clk``, at every
corner and without derate. OpenSTA reads it with warning 1214 ("timing group
from output port") for each arc whose clock pin is an output, and builds the
arcs. ``make serdes-check`` joins eight such views to the top's SS view under
the top's constraints for these ports and checks that each lane shows RX data
at the top's pins 832 ps after the clock and TX data required at the SerDes
pins 409.6 ps after the launching edge; the run record gives the slacks.

What the integrator provides
----------------------------

* The clocks above with the stated periods, and the chip tree's latency to
  the ``clk_core`` and ``clk_fab`` pins balanced to the block's Liberty
  view.
* The SerDes parallel interface meeting the 832 ps budgets at the block's
  pins, abutting the south edge.
* Supply on the block's M9 straps, with the chip grid's drop within what the
  3% budget leaves.
* No chip routing over the block.
* Scan: ``scan_en``, ``test_mode`` and the 32 chains to the chip's test
  controller. The chains are split by clock domain, not balanced by length.
* AHB-Lite master on ``clk_fab``, which must drive IDLE while ``ahb_hresetn``
  is low. Reads take one wait state.
* The device on the far side of the lanes, which must keep the device
  obligations of the interface specification: up to three response slots in
  a frame, of any tag parity; replay as specified, with duplicates answered by
  a header and a frame that the controller rejected for lack of room in an
  arrival queue sent again; DOWN headers (never TRAIN headers) answered by a
  restart and its echo in header bit 27; and in header bits 7:1 the restart
  number of the last controller header acted on.

Release 1.1: what the TX reset ECO changes
------------------------------------------

Release 1.1 changes the inside of ``smc_lane`` only (specification, section
TX reset ECO). For the chip:

* Ports, pins, pin order and outline of both levels are those of release 1.0.
  The lane's abstract from the ECO's final database is the released one byte
  for byte, and both ECO sign-off runs keep ports, pins, pin order and outline
  in their ``[frozen]`` tables; the top's also keeps every top cell, wire and
  fill shape (``signoff/smc_top_tx_reset.toml``).
* Behaviour: a TX reset of any length of at least 300 ps at a pin takes a
  link that is UP to TRAIN with IRQ_STATUS[0] set, and the lane accepts no TX
  word from the fifth core edge after the fall (interface specification,
  section Resets). Release 1.0 could leave the link UP after a pulse shorter
  than 8 core cycles.
* New views: the lane's GDS, netlist, SPEF and Liberty at SS, TT and FF, and
  the top's GDS (which holds the lane layouts) and Liberty. The top's
  database, netlist, SPEF and abstract are those of release 1.0. ``make
  eco-tx-reset-handoff-check`` writes the release 1.1 views into
  ``build/eco/tx_reset/handoff`` and reads them back as for release 1.0.
* Scan: the lane's core chain (chain 0 of each lane, ``scan_in[0]``) has 6
  more flops, 2,295 in all; the RX and TX chains are unchanged (1,185 and
  310). The two new reset-synchronizer flops have an asynchronous reset and
  are on no chain.
* Timing at the lane's ports: the credit outputs ``txq_credit`` leave up to
  40 ps later at SS and 19 ps later at FF than in release 1.0, since each now
  also feeds the new cone; ``txq_valid``'s setup at FF is 21.6 ps smaller. The
  other port arcs moved by less (the lane's views of both releases, read back
  by ``make handoff-check`` and ``make eco-tx-reset-handoff-check``). The top's
  sign-off run with the new lane views kept its slack (setup +24.5 ps at SS,
  hold +2.0 ps at FF) and, in ``make signoff`` on commit 80013f8, was open
  only on the ``tool:`` row of ``port_buffers``, as release 1.0's top is; the
  ECO lane's run gave SIGNOFF PASS (run record: TX reset ECO).

Release 1.2: what power recovery changes
----------------------------------------

Release 1.2 lowers the block's power on the workload from 139.24 mW to
112.22 mW (specification, section Power recovery; run record: power
recovery). For the chip:

* Ports, pins, pin order and outline of both levels are those of release 1.1.
  The lane keeps every cell's place and every wire (its sign-off run's
  ``[frozen]`` table against release 1.1's lane database, 18 items), so its
  abstract is release 1.1's. The top is placed and routed again; its sign-off
  run compares ports, pin shapes, pin order and outline with release 1.1's
  final top (``views/release11/smc_top_pins.def``).
* Behaviour at the ports is unchanged. Inside the top, each SRAM port clock
  is gated by that port's enable; scan shift holds every gate open.
* Clocks: the top's clock tree is a new one, with the same structure. At
  the block's ``clk_core`` pin, flat timing gives the registers' insertion
  and skew as 459.7 and 88.7 ps at SS, 349.2 and 66.7 ps at TT, 288.2 and
  56.0 ps at FF (``make power-flat-timing`` in ``make signoff`` on c3a4906),
  against 449.1 and 81.4 ps at SS in release 1.1. The SerDes clocks' trees
  are the lanes' own and unchanged. The tables of clock insertion above are
  release 1.0's and release 1.1's; the top's views of release 1.2 carry its
  own.
* Lane views: the lane's boundary cells kept their threshold voltage, so its
  port arcs moved little: no figure of the flow's views differs from release
  1.1's by more than 3.0 ps at SS, 1.4 ps at TT and 0.6 ps at FF. The
  hand-off views of both levels were read back by ``make power-handoff-check``
  in ``make signoff`` on c3a4906 (each level's Liberty against its routed
  port timing, 132 figures a corner for the lane and 312 for the top, no
  failure; the abstracts against the databases). The views still carry no
  on-chip variation
  of their own: the reading level's SDC derates their arcs, and flat timing
  times the lanes' cells with the sign-off derates.
* Supply: one supply, ``VDD``. Power on the workload, from the sign-off runs
  at TT (0.7 V): 112.22 mW for the block, of which each lane 6.81 mW, the
  SRAMs 41.95 mW (7.95 mW of Liberty power and the specification's fixed
  34 mW) and the top's cells 15.64 mW. With the same activity at SS (0.63 V)
  a lane reads 5.56 mW and the top's cells and SRAM Liberty 21.49 mW; at FF
  9.01 and 28.48 mW (*estimate*, ``runs/power_recovery.rst``). Static drop
  at TT: the top 0.94% on ``VDD`` and 1.13% on ``VSS`` (budget 2%), a lane
  0.21% and 0.23% (budget 1%).
* New views: both levels' GDS, netlist, SPEF and Liberty at SS, TT and FF,
  and the top's abstract, from ``make power-handoff-check`` into
  ``build/eco/power/handoff``.

Release 1.4: what the restart number changes
---------------------------------------------

Release 1.4 changes the restart handshake so that a device that acts late
can never hand a new request the result of a dropped one (specification,
section Link states; run record: restart number). For the chip:

* Ports, pins, pin order and outline are those of release 1.3, and the lane
  is release 1.2's. The top is placed and routed again; its sign-off run
  compares ports, pin shapes, pin order and outline with release 1.3's final
  top.
* The device must return in header bits 7:1 the restart number of the last
  controller header that it acted on, send a header at least every 64 core
  cycles while the last controller header it acted on said DOWN or TRAIN,
  and send link state UP whenever its receiver is aligned (interface
  specification, section Device obligations).
* Clocks: the top's clock tree is a new one, with the same structure. At
  the block's ``clk_core`` pin, flat timing gives the registers' insertion
  and skew as 459.7 and 87.2 ps at SS, 343.4 and 60.8 ps at TT, 284.3 and
  53.6 ps at FF (``make number-flat-timing`` in ``make signoff`` on
  52eea1d's files).
* Supply: power on the workload 112.43 mW at TT; static drop at TT on the
  top 0.99% on ``VDD`` and 1.27% on ``VSS`` (budget 2%), a lane 0.21% and
  0.23% (budget 1%), from the same run.
* New views: both levels' GDS, netlist, SPEF and Liberty at SS, TT and FF,
  and the top's abstract, from ``make number-handoff-check`` into
  ``build/eco/number/handoff``.

Release 1.5: the restart number after both resets
--------------------------------------------------

Release 1.5 changes what the controller does when ``rst_core_n`` and
``ahb_hresetn`` are low together, so that a device that acts late can never
hand a new request the result of a dropped one after any mix of resets
(specification, section Link states; run record: restart number after both
resets). For the chip:

* Ports, pins, pin order and outline are those of release 1.4, and the lane
  is release 1.2's. The top is placed and routed again; its sign-off run
  compares ports, pin shapes, pin order and outline with release 1.4's final
  top, which kept release 1.1's.
* Restart numbers run from 1 to 127, and the controller sends number 0 from
  both resets until it has taken a number from the device's headers. The
  device must leave the number that it returns unchanged on a header with
  number 0 (interface specification, section Device obligations); its
  other duties are release 1.4's.
* Release 1.4's limit on overlapping resets is gone: the resets may overlap
  in operation at any phase (section Resets).
* Clocks: the top's clock tree is a new one, with the same structure. At
  the block's ``clk_core`` pin, flat timing gives the registers' insertion
  and skew as 474.4 and 101.5 ps at SS, 358.3 and 73.5 ps at TT, 294.0 and
  59.4 ps at FF (``make adopt-flat-timing`` on f65a556's files); the skew at
  SS is over the specification's 100 ps, and flat timing fails (run record:
  restart number after both resets).
* Supply: power on the workload 112.41 mW at TT; static drop at TT on the
  top 1.18% on ``VDD`` and 1.61% on ``VSS`` (budget 2%), a lane 0.21% and
  0.23% (budget 1%), from the same steps.
* New views: both levels' GDS, netlist, SPEF and Liberty at SS, TT and FF,
  and the top's abstract, from ``make adopt-handoff-check`` into
  ``build/eco/adopt/handoff``.

What was not run
----------------

* The hand-off views were made and read back by ``make handoff-check`` in
  ``make signoff`` on the release commit 5e59405, from its final databases
  (run record: hand-off views); ``smc_top`` is not signed off (its one open
  item is the ``tool:`` row of ``port_buffers``), so its views come from a
  database with SIGNOFF OPEN.
* No chip-level run: the SerDes check joins views only, with no wire between
  them, and the packet-engine and AHB sides have no view of their
  neighbours.
* The read-back compares the Liberty views with the routed block's port
  timing; it does not compare the top's views against flat timing of both
  levels.
* The LEF and GDS were not run through a chip-level DRC with a neighbour
  abutted.
* No power view (Liberty power tables) is handed off; ``write_timing_model``
  writes timing only.
