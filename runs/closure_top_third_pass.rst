smc_top, third pass: closure of the second pass's misses
=========================================================

The second pass left ``smc_top`` SIGNOFF OPEN on five checks (whole run on commit 1d712dd). The lane was
routed again for the shift-mode budgets, and the top was placed, routed and signed off again from the
floorplan. Scripts: commit 2f0e5bd (flow) and e1cd288 (constraints). The top's placement stages read the
lane's views of its second pass, which differ from the final ones only in the clock-to-output tables of
the lane's outputs (see ``handoff_views.rst``); the tree and every later stage read the final views.

Whole sign-off run on commit 6cd2749 (``signoff run signoff/smc_top.toml --record -j 10``): every check
passed but ``electrical`` (port_buffers, below), and ``ir``, ``slack``, ``clocks`` and ``electrical`` also
printed "nothing fails under the pending row": the rows written for the second pass had nothing left
under them. They were removed (commit 605ee39) and the run repeated (below, "final run"); it printed
``SIGNOFF OPEN smc_top (not signed off): 28 passed; open: electrical``, with only the ``tool:`` row of
port_buffers open (``excerpts/smc_top_signoff.txt``). A later trial of delay buffers after the lane outputs
was withdrawn (``closure_flat_timing.rst``), and the final databases were rebuilt from the routed database
of this pass; the rebuilt netlist equals the one the sign-off run read, byte for byte.

Shift-mode SerDes budgets
-------------------------

The specification's limits now bind ``sd*_rx_data`` in at 832 ps and ``sd*_tx_data`` out at 832 ps, against
the pin, in shift mode too. Both levels' shift SDCs now carry the functional lines. The cause of the 512
misses (-83 ps) was the top's shift budget: with no register on ``sdN_rx_clk`` at the top, its
``at_mean_arrival`` fell back to the ideal edge, while the lane held ``rx_data`` from its own mean arrival.
No delay cell was placed for them; the lane's repair no longer adds the shift-mode RX minimum.

Clock slew and skew
-------------------

The second pass's slow leaf (193 ps of clock slew on 25 tag-store write-data registers) had two causes,
found on the new tree's arrivals (late arrival at SS, placement estimate):

* The SRAM clock pins were hung on the nearest register leaf, up to 24 um away: that leaf's 19 registers
  arrived at 549 ps, 100 ps after the rest. Each SRAM clock pin now has its own BUFx8 beside the macro,
  fed from the net above that leaf (14 buffers).
* The tree builder treats a clock gate as a leaf sink and builds the gate's own tree below it, so the
  registers of the largest gated branches (request stage, input and skid registers, frame builder
  buffers) arrived about 40 ps after the ungated ones. Gates with 120 registers or more now hang one level
  up the tree (8 gates).

Leaf clusters are also held to 16 sinks within 30 um. The top's own report (mean of early and late
arrival, SS):

.. list-table::
   :header-rows: 1

   * - stage
     - top registers, min to max (ps)
     - skew, top and lanes (ps)
   * - tree, before the gate and SRAM changes
     - 356.7 to 449.0
     - 104.7
   * - tree, after
     - 358.3 to 413.4
     - 66.3
   * - final database, extracted wires
     - 339.0 to 412.2
     - 80.6

Sign-off (final run): clock slew 35.5 ps at TT (limit 60), port-register skew 31.1 ps (clk_core, limit
62.5). The specification's skew figure is the flat one (``closure_flat_timing.rst``).

Static IR drop
--------------

The drop map of the second pass (``ir_smc_top_VDD_second_pass.png``) peaked at (79.3, 164.4) um, at the
west end of the rows that stop at the tag store's register files. There the M2 rails ran 10 um from the
last M5 strap to the macro's halo, under the request path's clock-gate root buffer and a cluster of hold
and trim buffers. The M8 and M9 mesh is not the cause: the average drop was 1.3 mV against 18.4 mV at the
peak, so the loss is in the rails. M5 straps now run at 5.4 um in the core grid (half the pitch of M6 to
M9), so that no rail end lies more than 5.4 um from a strap. M8 and M9 and the supply pins were left as
they were.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst at
   * - second pass, sign-off (1d712dd)
     - 2.63%
     - 2.68%
     - clock-gate root buffer, (79.3, 164.4) um
   * - flow estimate on the placed top, M5 at 10.8 um
     - 1.32%
     - 1.47%
     -
   * - flow estimate on the placed top, M5 at 5.4 um
     - 0.98%
     - 0.99%
     - tag store register file
   * - third pass, sign-off (6cd2749)
     - 1.14%
     - 1.57%
     - SRAM clock buffers at (79.1, 185) um

The limit is the top's share, 2%; each lane holds its 1% (0.23% in its own run). Maps (``make ir-maps``,
worst drop per 1 um bin, white 0% to black 3%): ``ir_smc_top_VDD_second_pass.png``,
``ir_smc_top_VSS_second_pass.png``, ``ir_smc_top_VDD_third_pass.png``, ``ir_smc_top_VSS_third_pass.png``.

Electrical
----------

Slew: the second pass's BUFx10 drove 62 gate inputs over a long wire. Placement now splits nets above 24
loads (1,637 buffers on 372 nets), and routing
repair keeps 20% slew margin. Sign-off: worst 312 ps at SS (limit 320), no pin over at any corner.

Port buffers: a ``buffer_ports`` stage now runs at placement for every port that meets the top's own logic
(167 inputs, 156 outputs). A first trial buffered every port: the 1,024 SerDes ports stand under the lanes,
where no row is free, so their buffers were legalized into the channels and the rows above, and global
routing overflowed by 15,647 (M2 7,262, M3 6,766), all of it over the lanes. Ports that run straight to
lane pins are therefore left to the lane's own boundary cells. Sign-off still counts those 1,071 ports,
since it reads each lane as its abstract and cannot see the lane's buffers; that item stays open as a
``tool:`` row, and ``make port-buffers`` checks both sides on the final databases::

    port buffers: 341 ports buffered at the top, 1072 run only to lane pins that the lane buffers or registers, 42 never switch
    port buffers: pass

It fails on the top's database from before the buffer stage (``make port-buffers-bad-input``).

Hold
----

The scan inputs' first flops missed hold at FF by up to 10.6 ps in the second pass. The inputs timed from
the mean clock arrival now get a second minimum 10 ps earlier in the repair sessions
(``add_port_hold_margin``), which also covers the few ps by which flat timing reads hold worse, and the top
chains start at a port buffer. The final stage read hold -12.2 ps on 55 endpoints at FF on the extracted
wires; the RVT-swap ECO (438 cells) took it to +1.9 ps.

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - second pass (1d712dd)
     - third pass (6cd2749)
   * - setup, func, SS
     - +25.4 ps
     - +12.9 ps
   * - hold, func, FF
     - -10.6 ps
     - +1.9 ps
   * - hold, shift, FF
     - -83 ps (sd*_rx_data)
     - +1.9 ps
   * - clock slew, TT
     - 193 ps
     - 35.5 ps
   * - signal slew, SS
     - 348 ps (24 pins over)
     - 312 ps
   * - IR drop VDD / VSS
     - 2.63% / 2.68%
     - 1.14% / 1.57%
   * - ports without a buffer
     - 1,082
     - 1,071 (all straight to lane pins)
   * - die area
     - 72,587 um2
     - 72,587 um2 (goal at most 72,600)

Routing: global route without overflow, detailed route 0 violations in 19.6 minutes at 10 threads.

Not run or not checked
----------------------

* The top was not rebuilt from a clean checkout by ``make signoff`` in this pass: its stages were run one
  by one with the committed scripts, and the placement stages read the lane's earlier views.
* The views' missing OCV and single clock-to-output table (``handoff_views.rst``) are not compensated at
  the top; flat timing covers those paths.
