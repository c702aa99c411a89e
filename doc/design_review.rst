Kiens-SMC design review
=======================

The architecture plan was reviewed before any RTL, against the requirements
alone, by working concrete cases through it: normal operation, limits and
errors, and the budgets. Each finding below came with a failing case, and the
plan was fixed for every one of them. No requirement was eased. The model
checking of the link and of the in-flight pipeline added one finding (M1).

Each finding names the bench run or model that covers it. A bench run is
written ``smc_top bench run test=NAME`` (the ``+test=NAME`` plusarg of the top
testbench); extra plusargs follow the name.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each lane counted its metaframe on its own TX clock. After a TX reset
       of one lane, at first training with TX resets released at unrelated
       phases, or once a skip word took a data slot at opposing 100 ppm, one
       lane's marker preceded a different frame than the others'. Every
       frame and every replay then failed its CRC.
     - high
     - The top writes a metaframe-start token into all eight TX FIFOs in one
       core cycle; lanes send a marker and diagnostic word only at the
       token. Skip words are never counted as data. At each marker the
       receiver checks that all eight heads are markers and realigns if not.
     - ``smc_top bench run test=reset_lanes`` (first training with staggered
       lane resets, TX reset of one lane in mid-traffic);
       ``test=reset_tx_short`` (TX resets of 0.3 to 8.7 ns, shorter than 8
       core cycles, on one lane at a time in mid-traffic: every transaction
       once, in order); ``test=skew_ppm``; ``test=long``
   * - R2
     - The TX FIFO (8 words) was shallower than its credit loop (about 10
       cycles), so a streaming lane ran dry in mid-metaframe where the
       format had no legal word. Padding with null frames instead made every
       request queue behind them.
     - high
     - A lane sends a skip word whenever its FIFO is empty, at any position.
       The top sends frames only for commands, replays, tokens and owed
       headers.
     - ``smc_top bench run test=workload`` (the device model checks every
       lane word; ``FIGURE req_per_kcycle``, ``FIGURE tx_latency_cycles``)
   * - R3
     - Request-to-pin latency was 14 to 15 cycles: 6 core stages, the
       crossing, 6 lane stages and a marker and diagnostic word ahead of the
       first data word gave 17.1 to 18.4 ns against 16.64 ns.
     - medium
     - FIFO read, word select and scrambling in one lane stage; skip only
       when the FIFO is empty. Worst case 14.5 ns, 12 lane cycles.
     - ``smc_top bench run test=workload`` (``FIGURE tx_latency_cycles`` at
       every phase to the metaframe start, goal at most 13)
   * - R4
     - A lost NAK was never replaced: the last request frame failed at the
       device, the device's NAK frame then failed here, and only null frames
       followed. The frame was never replayed, retirement stopped and all
       256 tags ran out.
     - high
     - NAK stays set in every header until the expected frame arrives;
       headers repeat every 32 core cycles while anything is
       unacknowledged; a replay timer (default 256 core cycles) replays when
       the ack stops moving.
     - ``smc_top bench run test=tx_replay`` (last request frame and the
       device's NAK frame both corrupted; last frame lost; the controller's
       NAK frame lost); ``test=rx_replay``; link model
   * - R5
     - With the in-flight table full, FAA(X,+1) stalled while the read of X
       behind it went first and returned the old value. Entries held for the
       whole round trip capped atomics at 160 to 280 M/s.
     - high
     - Entries live only until the frame builder takes the command. When the
       table is full the next request that needs an entry holds
       ``pe_req_ready`` low and nothing passes it.
     - ``smc_top bench run test=atomics`` (stalled builder fills the table,
       then an atomic and a read to one word; atomic-heavy stream at one a
       cycle); fold model
   * - R6
     - A fold could pass other requests to its address: FAA(A,+1),
       CAS(A,1,10), FAA(A,+1) gave 0, 2, 1 and A = 2 instead of 0, 1, 10 and
       A = 11.
     - high
     - Any request other than FAA to an address closes its open entry to
       folds; the one-hot select covers open entries only.
     - ``smc_top bench run test=atomics`` (FAA, CAS, FAA to one word; any
       mix back to back on one word); fold model counterexample (READ
       between two FAAs)
   * - R7
     - A back-to-back fold could miss the frame: the builder read the
       operand (+1) in the cycle a second FAA folded +1 in, and memory ended
       at V+1 with two FAAs answered.
     - high
     - An entry closes in the cycle the builder takes it, and the builder
       takes the operand after that cycle's fold.
     - ``smc_top bench run test=atomics`` (back-to-back FAAs at every offset
       to the frame build; a fold in the cycle the resumed builder takes the
       entry); fold model counterexample
   * - R8
     - Sixteen deskew words held less than 20 ns: 20.48 ns less skip
       jitter, elastic-buffer bubbles and the pop loop left 15.4 to 16.6 ns,
       so the 40,000-cycle run at a 20 ns rating would overflow.
     - medium
     - Rated tolerance = (``DESKEW_DEPTH`` - J) x 1.28 ns with J = 3 from
       the RTL: 21 words (26.88 ns) at the chosen depth of 24. The long run
       and ``test=skew_ppm`` use it.
     - ``make long-run`` and ``smc_top bench run test=skew_ppm +skew=20`` at
       the rated skew; ``test=skew_ppm +skew=24 +expect_no_align`` loses
       alignment. ``python3 tests/deskew_sweep.py --seeds 20 --probe 21 22
       23`` runs ``test=skew_ppm +dense_frames`` (a device frame whenever the
       lanes have room) on seeds 1 to 20: at ``+skew=20`` (19.31 to 20.96
       words measured, at or below the rating) all 20 align and keep the
       link up; at ``+skew=24`` (the FIFO's depth) all 20 lose alignment;
       ``+skew=21`` holds on 20, ``+skew=22`` on 10, ``+skew=23`` on none.
       "Rated skew plus one word must fail" is not met: the link fails on
       every seed only two words over the rating
   * - R9
     - The response credit round trip (58 to 98 ns) needed 46 to 78 entries
       of staging, 10,000 to 17,000 cells. With the reorder buffer banked by
       tag bit 7, consecutive tags shared one macro.
     - high
     - Both tables are banked by tag bit 0. No response credit. The first
       fix also limited a response frame to one even-tag and one odd-tag
       response; D2 withdrew that limit and added an 8-entry arrival queue
       per bank.
     - ``smc_top bench run test=workload`` (response frames of up to three
       responses of any parity, ``FIGURE rsp_per_kcycle``)
   * - R10
     - An AHB reset alone rewrote the core configuration: the fabric toggle
       returned to 0, the core saw a change and loaded held data that the
       same reset had cleared.
     - medium
     - Four-phase request and acknowledge handshake; the held data is never
       reset and a fabric reset clears only the request. AHB reads return
       the core's copy.
     - ``smc_top bench run test=ahb`` (fabric reset alone in mid-traffic,
       then a read in the first cycle after it)
   * - M1
     - Link model: the controller's last ack header is corrupted and the
       controller goes quiet. The device replays its unacknowledged response
       frames on every timeout, and the controller drops each as a duplicate
       without sending a header. The link never drains.
     - low
     - A sequenced frame that arrives behind the expected one makes a header
       owed (``smc_rx_frame_check`` flags the duplicate, ``smc_top_builder``
       owes the header).
     - link model; ``smc_top bench run test=rx_replay`` (idle ack case:
       every header that carries the controller's last ack corrupted until
       the controller is quiet; the device's replays must stop)
   * - D1
     - Markers are identical and up to 64 core cycles apart. With lane 0
       20 ns ahead of lane 7, alignment that starts after a marker passed
       lane 0 and before it reached lane 7 pairs marker k+1 on lane 0 with
       marker k on lane 7. On an idle link the deskew FIFOs hold only
       markers and identical null frames, so every check passes and the link
       goes UP. The first responses then fail their frame CRC, and each
       realignment falls just after the leading lane's marker again.
     - high
     - The token and the diagnostic word carry a 4-bit metaframe count, and
       the marker entry carries it into the deskew FIFO. Only a marker row
       with equal counts sets alignment. A row whose counts differ by one
       pops the lanes with the older count alone up to their next marker;
       counts further apart realign.
     - ``smc_top bench run test=skew_ppm +skew=20`` (lanes start seeking
       between one marker's arrival on lanes 0 and 7, at the first alignment
       and at a realignment on an idle link, then traffic with no further
       realignment); ``test=catch_up +skew=20`` (lane 0 20 words ahead of the
       other seven, a null frame every 8 cycles: catch-up aligns at the next
       marker row, where a realignment would pair the lanes wrongly again)
   * - D2
     - The plan obliged the device to send at most one even-tag and one
       odd-tag response a frame, which the requirements do not: they allow
       three response slots. With reads 4, 6 and 8 outstanding, a device
       that returns all three in one valid frame sends them to the even
       bank's single write port, and two results were lost. The frame
       passed its CRC and was acknowledged, so it was never replayed, and
       in-order retirement stopped for good at the first missing tag. The
       bench's device model kept the plan's rule, so no run showed it.
     - high
     - A frame may carry three responses of any parity. Accepted responses
       wait in an arrival queue of 8 entries per bank, whose entry 0 is
       written into the bank every cycle. Frame check stage 2 checks room
       from registered queue state before it accepts the expected frame; a
       frame that does not fit is rejected whole with NAK, as a frame with a
       bad CRC, and is replayed. A tag is complete only when its bank write
       happens.
     - ``smc_top bench run test=rx_replay`` (12 reads, then 48 reads, whose
       even tags return three to a frame back to back: the first fits, the
       second fills the even queue and must see a NAK replay; every response
       once, in order, with its data); the device model packs up to three
       ready responses of any parity in every run (``test=workload``,
       ``FIGURE rsp_per_kcycle``)
   * - D3
     - After frames 0 to 36 and with the read of tag 5 still pending at the
       device, ``rst_core_n`` alone was pulsed and every DOWN header was
       lost. The device kept lock and saw only TRAIN headers, which also
       follow a lane retrain, so it kept its state. It then took our new
       frame 0 as a duplicate and sent old responses with old sequence
       numbers (the bench failed on an unexpected NAK before any new
       request returned).
     - high
     - Restart handshake: the device echoes a restart in header bit 27 while
       the last good header it received said DOWN, after discarding every
       old command, response and sequence number. The controller leaves DOWN
       only after its 512-cycle hold and when the latest good device header
       that arrived after the first 256 cycles of DOWN carries the echo, so
       an echo from an earlier restart still in flight is ignored. A lane
       retrain never involves it.
     - ``smc_top bench run test=reset_core`` (frames 0 to 36 accepted, read
       of tag 5 held, every DOWN header corrupted for 800 cycles, then new
       tags 0 to 39 checked, one device restart; last, a second DOWN from
       LINK_ENABLE just after the link left the first, with the device's
       echoes of the first still in flight and every DOWN header and
       echo-less device frame lost for 800 cycles: the link leaves DOWN only
       after the device saw that DOWN)
   * - D4
     - Duplicate frames had a rule only in the RTL. If a duplicate raised
       NAK, a replay of frames still in flight made new duplicates and new
       NAKs, and one CRC error under steady traffic replayed without end. If
       it was dropped silently, a device whose acks were all lost and whose
       window was full replayed on every timeout while an idle controller
       stayed silent.
     - medium
     - Written for both sides and kept by the device model: a duplicate with
       a good CRC is dropped, does not raise NAK, and is answered by a
       header with the current ack. The RTL already kept it.
     - ``smc_top bench run test=rx_replay`` (steady replay case: one error
       on a null frame each way, at most one replay each; burst case: a
       burst on TX lane 3 with 200 reads due fills the device's 64-frame
       window, every read returns; idle ack case, as M1)

Checked and found sound: frame slot capacity (over 2 slots a core cycle
against 1 needed); a 64-frame replay window holding 192 requests (240 ns of
acknowledgement round trip); 256 tags; TX launch (about 320 of 410 ps,
*plan*); core clock insertion (about 400 of 595 ps, *plan*); north-edge pin
count; partition area.

TX reset ECO
------------

The change of release 1.1 (specification, section TX reset ECO) was reviewed
before its RTL was placed, against the requirements, the interface
specification's section Resets and the change alone. The review worked the
cases below edge by edge and in a model of the credit logic, the TX FIFO, its
handshake, the synchronizers and the top's stalled-lane rule, with
synchronizers that resolve either way. The first proposal had the
synchronized reset catcher drive the credit logic directly and a hold-off of
7 cycles; rows E1 and E5 changed that.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The TX reset falls just before a core edge. The catcher's output
       falls asynchronously into the D inputs of ``txq_credit`` and the
       hold-off count, in a domain that is not in reset: the credit can go
       metastable and reach the TX FIFO's write pointer and the top's credit
       check in the same cycle.
     - medium
     - A two-flop synchronizer (``u_tx_core_sync``) after the catcher; only
       its output reaches the credit logic.
     - sign-off crossings check of the ECO lane; lane bench
       ``test=reset_tx_pulse`` (falls at random phase)
   * - E2
     - The interface still let the lane accept a word while the TX logic
       was in reset (at the first edges after the fall), against "no port
       accepts a transfer while the logic behind it is in reset".
     - medium
     - The interface states the edge at which a reset through a
       synchronizer takes effect at a port (E5 for the TX reset), and that
       words accepted before it are replayed by the top.
     - lane bench ``test=reset_tx_pulse`` (no word accepted from E5 on);
       ``smc_top bench run test=reset_tx_short`` (every transaction once, in
       order)
   * - E3
     - "TRAIN for any pulse" holds only while the link is UP: in DOWN the
       link ignores a stalled lane, and after a short pulse TRAIN can last
       two core cycles, which a STATUS poll can miss.
     - low
     - The interface says a link that is UP goes to TRAIN and names
       IRQ_STATUS[0] as the record of the event.
     - ``smc_top bench run test=reset_tx_short`` (IRQ_STATUS[0] after every
       pulse)
   * - E4
     - The first proposal's edge numbers were bounds on mixed references, and
       gave no bound for a release that resolves late.
     - low
     - One reference (edges counted from the pin's fall and rise), the late
       release named (F13), and the handshake named as what can make the
       credit-0 run longer.
     - lane bench ``test=reset_tx_pulse`` (first and last credit-0 edges
       against the interface)
   * - E5
     - Two synchronizers now take the same pin, so a runt pulse could clear
       one and not the other. With the two-flop synchronizer added, a pulse
       inside the first edge's setup window shows low at one edge only, and a
       hold-off of 7 then gives exactly 8 cycles of credit 0, the top's limit.
     - low
     - A minimum pulse of 300 ps at the pin in the interface (the kit's
       reset flops need about 30 ps at SS); a hold-off of 8 cycles.
     - lane bench ``test=reset_tx_pulse`` (0.3 ns pulses; the shortest
       credit-0 run is printed)

Checked and found sound: a pulse overlapping a core reset, released in
either order; a TX reset while the credit is already 0 (FIFO full); a second
pulse inside the hold-off (the count reloads, one run of credit 0) and just
after it (a second run and a second stall); RX and TX reset of one lane
together; a flush handshake that outlasts the hold-off; scan shift and the
four-state start.

Release 1.2, power recovery
---------------------------

The plan's section Power recovery (SRAM port clocks gated by their enables,
and the lane's threshold-voltage recovery) was reviewed against the
requirements, the plan's sections Clocking, Power, Vt policy and Scan, and the
interface's section Resets, with the RTL patch and the recovery scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Each SRAM clock pin now hangs on its own ICGx1 wherever placement put
       it, and the release 1.1 step that fed the SRAM clocks from beside the
       macro finds no SRAM pin on ``clk_core``. The gate drives the 25 fF pin
       itself: at SS the SRAM clocks arrive 469 to 497 ps after the port,
       against a register mean of 383 ps, with a 234 ps slew, so every
       register-to-SRAM input needs more hold delay.
     - high
     - Partly fixed in release 1.2: the top's clock ECO turns the late SRAM
       gates and the other late clock branches into SLVT twins, which brings
       the latest ``clk_core`` sink from 494.5 to 459.6 ps at SS and keeps
       the core skew at 88.7 ps in flat timing. The hold repair still adds
       the delay on the SRAM inputs (2,860 hold buffers after the tree
       against 2,270 in release 1.1, their power in the sign-off figure). A
       larger gate beside each macro, fed from above the nearest register
       leaf, is left for a later release.
     - top sign-off run ``smc_top_lp`` (slack at SS and FF in both modes,
       electrical); flat timing of the release 1.2 hierarchy
   * - P2
     - The recovery script judges a flop by the setup slack at its output
       alone. At FF an RVT capture flop needs more hold (SDFHx1 SI 2.3 to
       4.2 ps, SE up to 11 ps more), so a swapped flop behind an unswapped
       one can lose hold, and the script never times hold. Its comment that
       hold can only improve was wrong.
     - medium
     - The comment is corrected. Hold is left to the lane's sign-off run,
       which times it at FF in both modes; the script gets no hold check in
       this release.
     - lane sign-off run ``smc_lane_lp`` (hold +1.1 ps at FF, the same worst
       path as release 1.1)
   * - P3
     - The plan's arithmetic: 2.152 mW on 14 clock pins is 30.13 mW, not the
       31.22 mW of the macros' whole Liberty power, the predicted gain was
       23.4 mW where the stated duties give 23.2 mW, and the split did not
       add up to its total.
     - low
     - The plan states the clock pins' share, the rule of the prediction and
       the 0.12 mW by which the instance table reads under the top's run.
     - plan, section Power recovery; ``runs/power_release11.rst``

Checked and found sound: a gated SRAM under scan shift (``scan_en`` holds
every gate open, so each macro sees every shift edge as before, and no chain
reads a macro); the change from shift to capture and a macro written with
arbitrary data during shift (every entry is written before it is read); a
gate enable one cycle late (the gate's enable and the macro's own enable pin
are one net, in the cycle of the address and data, in reset and flush cycles
too; the review compared gated and ungated wrappers over 200,000 random
cycles with ``scan_en`` toggling, in a simulation outside the repository, with
no mismatch); gates or swaps on a synchronizer or a Gray pointer's source
(the patch adds gates only inside the SRAM wrappers, and the recovery keeps
every cell on the pointers' maximum-delay paths); the lane's static drop at
its lower power (the same layout). The top's drop is judged again by its own
sign-off run.


Release 1.4, restart number
---------------------------

The restart number (specification, section Link states) was reviewed against
the requirements and the plan alone, after the RTL change was written and
before the top was signed off. The review worked the cases below by hand and
in a step model outside the repository (one step of 32 core cycles, the
device acting in arrival order after any delay), which found release 1.3's
fault in 211 to 259 of 500 random seeds with the number taken out. Row N1 is the fault that led
to the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Release 1.3, three core resets with a device that acts 700 cycles
       late: the second DOWN ends on the first DOWN's echoes and TRAIN goes UP
       on the device's clear echo for the first TRAIN; the commands sent in
       that UP are dropped by a third reset, the device later executes them
       after its restart for the second DOWN and answers with sequence
       numbers 0 to 2, and new requests of the same tags take those results.
       The same with ``LINK_ENABLE`` toggles.
     - high
     - Header bits 7:1 carry a restart number that the controller keeps
       across core resets and ``LINK_ENABLE``; the device returns the number
       of the last header it acted on, and DOWN and TRAIN end only on
       headers with the current number. The number moves on at a DOWN once a
       restart has left DOWN with it.
     - restart model (counterexample with ``RESTART_NUMBER`` false);
       ``make number-bench``, cases ``nested_restart`` (three and four
       resets, device delays of 700 and 3,000 cycles, ``LINK_ENABLE``
       toggles), each failing on release 1.3 and passing on release 1.4
   * - N2
     - Both resets asserted together set the number to 0. Twice in a row
       with a device that is not reset and acts late (700 or 3,000 cycles),
       the third restart reuses number 0 while the device is still working
       through the second restart's DOWN and TRAIN headers of number 0: it
       goes UP on them, and a new request takes a dropped request's result.
       The same when each core reset falls within two ``clk_core`` cycles of
       a fabric reset's release, since the core domain's copy of
       ``ahb_hresetn`` is still low then. Release 1.4's integration notes
       forbade both inputs, which the rule that each reset may be asserted
       alone, in any order and at any phase, allows.
     - high
     - Release 1.5: the number needs a defined value from power-up, and the
       ports give no power-on reset, so both resets together still clear
       it, but to 0, which now means no number (numbers run 1 to 127). The
       controller then takes the number after the one returned by the
       first device header read after the first 256 cycles of DOWN, which
       the device sent after the reset; the device leaves the number that
       it returns unchanged on a header with number 0. No earlier restart
       that left DOWN can share the number taken (specification, section
       Link states).
     - restart model (both resets at any time; counterexample with
       ``ADOPT_NUMBER`` false, and with a device that takes number 0);
       ``make adopt-bench``, cases ``nested_both`` and
       ``nested_after_fabric`` at device delays of 700 and 3,000 cycles,
       each failing on release 1.4 and passing on release 1.5
   * - N3
     - Outside DOWN the device owed a header only when its echo, number, ack,
       NAK or link state changed. If its one UP header with the echo clear
       is lost, or the controller drops to TRAIN on an idle link after an RX
       lane reset, no header ever comes and the link stays in TRAIN. A device
       that never sends UP was also allowed.
     - high
     - Device obligations: a header at least every 64 core cycles while the
       last controller header acted on had link state DOWN or TRAIN, and
       link state UP whenever the receiver is aligned. The bench's device
       model already did both.
     - ``make number-bench``, case ``restart_header_loss``; restart model
       (liveness with lost null headers)
   * - N4
     - The device obligations left open whether a command already inside the
       device's pipeline may still be answered after a DOWN header, gave a
       period in core cycles only, and the plan did not say what the
       controller does with sequenced frames outside UP.
     - low
     - The obligations forbid any response to a command that arrived before
       the DOWN header once the echo has been sent, and give 80 ns; the plan
       says that sequenced frames outside UP are dropped and only their
       header fields are read, as the RTL does.
     - interface specification, section Device obligations; plan, section
       Link states

Checked and found sound: any number of core resets alone mixed with
``LINK_ENABLE`` toggles during the hold, just after DOWN, in TRAIN and just
after UP, with lane retrains and up to 10% of headers lost either way and a
device stalled for up to about 4,800 cycles (8 configurations of 500 seeds,
no stale result, also with the number taken modulo 2); wrap of the number
(only two numbers can be in use); one both-resets clear alone after power-up
with a device that was not reset; the end of DOWN (the device repeats its
echo every 64 cycles and the controller its DOWN header every 32); a fabric
reset alone, which does not touch the number; a lane retrain, which keeps
it. The 256 cycles in which DOWN reads no device header are not needed for
safety with core resets alone; after both resets together (row N2, from
release 1.5) the number is taken from a header read after them, which was
sent after the reset.
