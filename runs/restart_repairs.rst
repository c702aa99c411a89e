Release 1.3: restart echo and short-reset repairs
==================================================

Release 1.3 is release 1.2 with four faults at the top's ports mended. The
lane is release 1.2's, unchanged; the top is built again from release 1.2's
sources with ``eco/restart/rtl.patch`` and release 1.2's flow, clock ECO and
hold ECO (``flow/restart/restart.mk``). Ports, pins, pin order and outline are
release 1.2's.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - repair
   * - a second DOWN ends on the device's stale echo, and new requests get
       results of commands sent before it
     - ``peer_up`` came from the header's link state alone, so TRAIN went to
       UP while the device's headers still carried the echo of a restart
       that it had not yet acted past
     - ``smc_rx_frame_check`` takes ``peer_up`` only from a good header with
       link state UP and the echo clear; TRAIN to UP and UP to TRAIN both
       read it
   * - a core reset shorter than about one core cycle leaves the core at
       LINK_ENABLE 1 and REPLAY_TIMEOUT 256
     - the fabric learned of a core reset only by sampling the synchronized
       reset on ``clk_fab``, which a short pulse can fall between
     - the core's ``config_loaded`` is 0 from its reset until it has loaded
       both fields, and the fabric sends both while it reads 0
   * - after a fabric reset shorter than a ``clk_fab`` cycle the status
       handshake runs out of step and events are lost
     - a fabric reset cleared the request while an acknowledgement was on
       its way, and the next request took it as its own
     - neither handshake starts for 8 ``clk_fab`` cycles after the
       synchronized release, by when any acknowledgement from before the
       reset has come and gone (12.5 ns at most, against 22.5 ns)
   * - a byte write of REPLAY_TIMEOUT after a fabric reset changes the byte
       it does not write
     - the fabric reset returned the fabric copy to 256, and the write merged
       with that copy
     - the fabric copies keep the values last written across a fabric reset
       alone (they reset only while the core has not loaded, as at
       power-up); a fabric reset marks both fields to be sent again

Bench runs
----------

``make restart-bench`` builds the top bench with ``eco/restart/tb.patch`` on
release 1.2's RTL and on release 1.3's, runs each new case on both and checks
the verdicts. The device model acts on each frame 700 core cycles after it
arrives in the stale-echo cases (``+device_delay``) and sends UP whenever its
receiver is aligned, as the device obligations allow.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - run
     - release 1.2 (must fail): first failing line
     - release 1.3 (must pass)
   * - ``test=stale_echo``
     - request 2 (READ at 010000001): response ...cbe3a599, expected result
       ...cbe3a3b9
     - PASS; 6 core resets and 6 link disables, 3,914 requests
   * - ``test=reset_core_config``
     - pe_req_ready rose with LINK_ENABLE 0 (core reset pulse 0 of 311 ps,
       24 ps after a clk_fab edge)
     - PASS; 100 pulses of 300 to 1,193 ps over every tenth of the
       ``clk_fab`` period, CTRL 0 and REPLAY_TIMEOUT 0x1234 after each
   * - ``test=reset_fabric_status``
     - IRQ_STATUS 0 and ahb_irq 0 600 cycles after a second lane CRC error,
       after fabric reset pulse 24 of 958 ps
     - PASS; 150 pulses, 300 lane CRC errors, each counted, ``ahb_irq`` at
       most 46.3 ns after the error reached the RX pins
   * - ``test=reset_fabric_write``
     - REPLAY_TIMEOUT reads 00000156 after a fabric reset and a byte write of
       0x56 to byte 0, expected 1256
     - PASS; byte and halfword writes merge, values come back after a fabric
       and then a core reset; 32 writes before a fabric reset, 24 kept and 8
       lost, each in the cycle in which the reset fell
   * - ``test=stale_echo_nested`` (probe)
     - fails
     - PASS (second core reset 5 cycles after ``pe_req_ready`` rose)
   * - ``test=stale_echo_nested +second_reset_after=12`` (probe)
     - not run
     - **FAIL**: a READ of 010000012 got word 0x1F's data after the fifth
       nested reset; the same with 10 to 200 cycles, PASS with 8 and 400

The thirteen runs of release 1.2's bench pass on release 1.3 with the patched
bench. The sign-off configuration ``smc_top_restart`` runs shortened copies of
the four cases (``+pulses`` and ``+rounds``) as an extra bench beside
``test=reset_tx_short``, since sign-off wants all runs of a bench within 40
seconds.

Listed misses
-------------

* The nested stale echo (last row), mended in release 1.4 by a restart number
  (``runs/restart_number.rst``). A second DOWN that ends on the echo of
  the first lets the link go UP on device headers sent before the device
  acted on the second DOWN. That UP is harmless in itself, but commands sent
  in it are answered after the device's restart, and a third DOWN within that
  window may end on the second DOWN's stale echo and go UP on those answers.
  The controller keeps no state across a core reset and the one-bit echo does
  not name its DOWN, so no repair on the controller's side alone was found.
  The failing probe stays in ``make restart-bench``, printed, not required.
* A DOWN still ends on a stale echo: in ``test=stale_echo`` 6 of 12 DOWN
  periods ended 520 to 560 cycles after their reset, before the device had
  acted on them (about 700 cycles). Results were right in every one, since the
  link does not go UP until the echo clears, but a link that stays DOWN until
  the device has restarted for this DOWN was not reached. Release 1.4 ends
  DOWN only on an echo with the restart's own number.
* The stale-echo runs cannot bring the link up with a device delay above about
  1,200 cycles, the bench's bring-up limit of 4,000 cycles.

Release 1.2's lane views
------------------------

Release 1.2's ``make power-top`` passed ``LANE_VIEWS`` to the top's flow.
There the lane back end's view rules (``flow/lane_backend.mk``) take the
targets in that folder, and the stamps of the two sets of rules differ, so
the top's flow rewrote release 1.2's slow and fast lane views from release
1.0's lane database. Building release 1.3 with the same settings did that on
this machine: the views came out byte for byte as views written from release
1.0's lane in a scratch folder (239,211 and 240,287 bytes against 239,388 and
240,460 for release 1.2's own). Release 1.2's top flow and its ``smc_top_lp``
sign-off run therefore read release 1.0's lane at SS and FF. Per pin, the
largest table value differs by up to 8.8 ps at SS (``txq_valid``) and 21.3 ps
at FF (``txq_valid``; ``txq_credit[0]`` 245.8 against 263.4 ps). Flat timing,
which reads the lanes' own netlists and parasitics, passed in all six sessions
for release 1.2. Release 1.3 (and ``flow/power/power.mk``) now pass the LEF
and the two Liberty views one by one, and the views were written again from
release 1.2's lane before the top ran.

Clock slew ECO
--------------

On the files of commit 82b91b9, sign-off's ``clocks`` check failed on the
slew at 21 of 10,426 clock pins at TT (72.166 ps against 60). Those pins
hang on two leaf nets of the even arrival queue's gated entry clocks,
``clknet_3_7_0_u_rx_path.u_even_queue.g_entry[1].entry_clk`` and ``[0]``.
Each net has 15 flip-flops. Their ``BUFx12f`` drivers sat at
(250.8, 154.4) um, 30 to 40 um from the flip-flops at x 276 to 292 um and
y 138 to 149 um. The driver's output slew was 18.3 ps and its sinks saw
50 to 72 ps: the long leaf wire made the slew, not the load.

``flow/restart/clock_slew_eco.tcl`` (``make restart-top-slew``, a stage of
``make restart-top`` between the top's flow and release 1.2's clock and hold
ECO) works on the routed top:

- it reads the slew at TT at every clock pin of a cell, that is, the
  cells' pins of use CLOCK, without the SRAMs' and lanes' pins;
- each clock net over 54 ps gets a clone of its driver on the same input
  net;
- the sinks part into two groups by place, and the driver and the clone
  move to the middle of each group;
- only those cells are legalized, and only the nets whose pins changed are
  routed again;
- it then fills, writes and extracts as the final stage does.

``flow/restart/clock_slew_check.tcl`` then reads the written database and
SPEF in a session of its own and fails if any such pin is over 60 ps.

The stage's own figures on the top of the files of 82b91b9 matched
sign-off's: 72.2 ps at the same pin. Its first runs showed three faults,
each mended before the run below:

- The SRAMs' clock pins read about 150 ps behind their clock gates.
  Release 1.2's sign-off passed that, and sign-off does not count those
  pins, so the stage leaves them out.
- The detailed router stopped with DRT-1231 (no access point) on
  ``u_rx_path.u_result.u_fold_values.g_entry[3].value_q[34]`` pin D. That
  net was not touched, and the pin lies 20 um from the nearest moved cell.
  The stage now removes that net's wires and routes again; the second try
  routed to no violation.
- Read again in the ECO's own session, the new SPEF left every slew as it
  was before: 72.2 ps on the split nets, though the extracted capacitance of
  the worse net fell from 15.8 to 3.9 fF. Hence the check in a session of
  its own. Run on the top before the ECO, that check fails at 72.2 ps, as it
  must.

On the files of commit 2380408 it cloned two drivers, one for each net:
9 of 15 and 11 of 15 sinks went to the clones. The worst clock-pin slew at
TT went from 72.2 ps to 45.6 ps, on another net that the ECO did not touch.
Release 1.2's clock ECO then put 16 clock cells to SLVT; the latest
``clk_core`` sink stays at 446.9 ps at SS. Excerpt:
``runs/excerpts/release13_clock_slew_eco.txt``.

Sign-off
--------

On the files of commit 82b91b9, ``smc_top_restart`` failed ``clocks`` on
the clock slew (section Clock slew ECO). The runs below are on the files of
commit 2380408, on 2026-12-23, in a build folder filled from empty on this
machine. The stages ran one by one:

- release 1.0's lane, release 1.1's ECO, and release 1.2's lane ECO and
  views (19:10 to 20:20);
- the top's synthesis and flow;
- the clock slew ECO;
- release 1.2's clock and hold ECO. Its clock ECO put 16 clock cells to SLVT
  and the latest ``clk_core`` sink at 446.9 ps at SS.

Then both sign-off runs and the project's own checks ran. ``make signoff``
as a whole was not run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - ``smc_lane_lp``
     - SIGNOFF PASS, 28 checks: 6.81 mW, setup +131.2 ps, hold +1.1 ps
       (20:37 to 20:43)
   * - ``smc_top_restart``
     - SIGNOFF OPEN, 29 passed, open only on ``electrical`` (the
       ``port_buffers`` ``tool:`` row, 1,040 ports that run straight to
       lane pins, as in every earlier top), from 22:41 to 23:24. The other
       results:

       - ``clocks`` 16 of 16;
       - setup +40.3 ps (SS) and hold +2.0 ps (FF);
       - 112.29 mW against the 125.3 mW goal;
       - ``frozen`` 4 of 4;
       - coverage 99.8% of lines and 98.6% of branches;
       - mutants 86.7% and 95%;
       - drc, lvs, ir, crossings, equiv, rtl and gatesim pass.
   * - flat timing
     - FLAT TIMING PASS in all six sessions:

       - ``clk_core`` setup +40.6 ps (SS);
       - hold +8.2 / +6.8 / +1.2 ps (SS / TT / FF);
       - core insertion 446.9 ps and skew 69.5 ps (SS);
       - Gray pointers: worst delay 159.9 ps, worst spread 62.4 ps.
   * - own checks
     - All passed:

       - four-state check;
       - 40,000-cycle run (19:11 to 19:15);
       - scan shift through 3 lane and 32 top chains;
       - SLVT 3.15% of 190,562 cells (top 6.32%);
       - port buffers (372 buffered at the top, 1,041 to lane pins that
         the lane buffers or registers, 42 never switch);
       - both floorplan checks of the top;
       - IR maps: 0.94% VDD and 1.28% VSS at the top, 0.21% and 0.23% in
         the lane;
       - hand-off views of both levels written and read back
         (``make restart-handoff-check``).

Before the clock slew ECO, a first top run stopped on two configuration
faults that sign-off found:

- an unlisted crossing from the held field marks to ``config_loaded``;
- a shortened extra-bench run whose eight pulses cannot cover every tenth
  of the ``clk_fab`` period.

Both were mended in commit 82b91b9.

Commit 86789ca changed only a comment in a stamped script of the clock
slew ECO. The ECO and release 1.2's clock and hold ECO then ran again
(23:44 to 00:06), and their outputs were compared with the runs above:

- the ECO's DEF and netlist, and the final top's DEF and netlist, were the
  same byte for byte;
- the ECO's SPEF differed only in its date line;
- the final GDS differed in 2,264 bytes. Those bytes were not examined
  further, and the sign-off runs were not repeated.

Excerpts of the runs on 2380408's files:

- ``runs/excerpts/release13_clock_slew_eco.txt``;
- ``runs/excerpts/smc_top_restart_signoff.txt``;
- ``runs/excerpts/smc_lane_lp_signoff_release13.txt``;
- ``runs/excerpts/release13_flat_timing.txt``;
- ``runs/excerpts/smc_top_restart_worst_paths.txt``: the worst setup path
  at SS, +40.3 ps, from the port ``pe_rsp_ready`` to an output-queue clock
  gate, and the worst hold path at FF, +2.0 ps, between two output-queue
  registers;
- ``runs/excerpts/release13_top_grt.txt``: global route with no overflow
  and 15.7% usage, the same table as on 82b91b9's files but for the run
  time.

The layout picture ``runs/smc_top_release13_final.png``
(``make restart-picture``, from the final GDS) and the IR maps
``runs/ir_smc_top_VDD_release13.png`` and
``runs/ir_smc_top_VSS_release13.png`` come from the same runs. The bench
excerpt ``runs/excerpts/release13_bench.txt`` is from 82b91b9. CI on a clean
clone of 2380408 printed the same verdicts.
