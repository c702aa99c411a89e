Lane placement: the TX FIFO crossing and the lane CRC
======================================================

First placement of ``smc_lane`` (RTL of 16:28, ``DESKEW_DEPTH`` 16), SS corner,
5% OCV, ideal clocks. Every clock group met timing, but the 600 ps bound on
the clk_core to tx_clk crossing did not::

   path delay     endpoints    253  WNS   -426.3  TNS -13275.4
   -426.3  27  u_tx_fifo.g_entry[5].stored[1]$_DFF_P_/QN  ->  u_transmitter.crc[7]$_SDFFE_PP1P_/D

Diagnosis: the TX FIFO entries are written on clk_core and read on tx_clk, so
every path from an entry to a tx_clk register is a crossing held to 600 ps.
The transmitter updated the lane CRC-32 straight from the entry read mux:
about six levels of mux and twenty of XOR, 1,000 ps. At the same time the
shared CRC update was written bit-serially, which synthesis kept as a deep
chain (854 ps at 64 bits).

Fix, in the RTL: the transmitter updates the CRC from a registered copy of the
word it read, one tx_clk cycle later (the CRC is needed only in the diagnostic
word after the next marker), and ``smc_crc32_update`` is written as one XOR
reduction per output bit. No latency was added to the data path.

.. list-table::
   :header-rows: 1

   * - placement
     - crossing bound WNS (ps)
     - TNS (ps)
     - worst path depth
   * - RTL of 16:28
     - -426.3
     - -13,275.4
     - 27
   * - RTL of 18:11 (depth 24)
     - +161.2
     - 0
     - 8
