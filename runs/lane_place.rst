Lane placement at DESKEW_DEPTH 24
=================================

Run: ``make lane-synth lane-place`` (RTL of 18:11), SS 0.63 V 100 C, 5% OCV,
the SDC's uncertainty, ideal clocks and placement parasitics. Report
``build/smc_lane/reports/3_place_setup.txt``::

   clk_core       endpoints   4675  WNS    333.7  TNS        0.0
   rx_clk         endpoints   2376  WNS    359.5  TNS        0.0
   tx_clk         endpoints    672  WNS    289.3  TNS        0.0
   path delay     endpoints    286  WNS    161.2  TNS        0.0

Worst path of each group:

* clk_core: ``rxq_pop`` to ``u_deskew_fifo.rxq_data[57]``, 6 levels.
* rx_clk: ``rx_data[7]`` to ``u_rx_aligner.current[7]``, 1 level.
* tx_clk: ``u_transmitter.tx_data[63]`` to ``tx_data[63]``, 1 level. With the
  832 ps output budget this leaves 289 ps for TX clock insertion.
* crossing bound: ``u_tx_fifo.g_entry[1].stored[64]`` to
  ``u_transmitter.word[0]``, 8 levels.

Cells 15,134 (taps left out), SLVT 1,887 (12.5%), cell area 2,530.9 um2 with
taps, core 4,220.9 um2, utilization 60.0% after repair (58.0% at the
floorplan). Outline 40.5 x 104.76 um. Scan: three chains (clk_core 2,289
flops, rx_clk 1,186, tx_clk 306), none ending on a synchronizer's first stage.
``make check-floorplan-lane`` passed every row on this database.

.. image:: smc_lane_place.png

Colours: clk_core logic blue, rx_clk green, tx_clk orange, fixed port flops
along the south edge.
