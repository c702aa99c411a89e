Gray-coded pointers, flat
=========================

Run: ``make flat-timing`` (``scripts/flat_timing.tcl``) in ``make signoff`` on the release commit 5e59405
(``release_signoff.rst``), on the sign-off netlists and extracted parasitics of both levels of that run
(the lane's layout is the same as commit 8f4b06e's), three corners and both modes. The figures equal those
of the third pass (lane 8f4b06e, top 6cd2749): the pointers and their synchronizers lie inside the lanes,
whose layout did not change. Each pointer bit is found from its synchronizer's first stage; the delay runs from
the source flop's clock pin to the first stage's D pin, and the spread is the difference between a
pointer's latest and earliest bit. There are 32 pointers: in each of the eight lanes, the elastic buffer's
and the TX FIFO's write and read pointers. Every row passes; ``excerpts/gray_pointers.txt`` holds the
tool's line for every pointer.

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - pointers
     - worst delay (ps, limit 600)
     - worst spread (ps, limit 150)
     - pointer with the worst delay
   * - SS
     - func
     - 32
     - 161.7
     - 64.1
     - ``u_lane0/u_tx_fifo.g_gray_sync.u_sync_read_gray``
   * - SS
     - shift
     - 32
     - 161.7
     - 64.1
     - ``u_lane0/u_tx_fifo.g_gray_sync.u_sync_read_gray``
   * - TT
     - func
     - 32
     - 107.7
     - 40.2
     - ``u_lane0/u_tx_fifo.g_gray_sync.u_sync_read_gray``
   * - TT
     - shift
     - 32
     - 107.7
     - 40.2
     - ``u_lane0/u_tx_fifo.g_gray_sync.u_sync_read_gray``
   * - FF
     - func
     - 32
     - 77.7
     - 27.4
     - ``u_lane0/u_tx_fifo.g_gray_sync.u_sync_read_gray``
   * - FF
     - shift
     - 32
     - 77.7
     - 27.4
     - ``u_lane0/u_tx_fifo.g_gray_sync.u_sync_read_gray``
