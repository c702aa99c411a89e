Kiens-SMC interface specification
=================================

This document gives what is seen at the ports and registers of ``smc_top`` and
``smc_lane``: every port, the request and response words, the register map,
and the outcome wherever requests meet on one address or resource. A testbench
can be written from it alone. The lane and frame formats that pass between the
controller and the device are in the specification, sections Lane words and
metaframes, Frame format, Slots and operations, Arrival queues and Replay.
What the device must do is listed in section Device obligations below.

The device may send up to three response slots in a frame, of any tag parity.
The controller accepts the expected frame only when its responses fit the
arrival queue of each reorder-buffer bank (8 entries a bank, one written a core
cycle); otherwise it rejects the whole frame with NAK, as after a CRC error,
and the device replays it. Frames with at most one response to each bank always
fit.

Every port listed is a plain wire. Unless a row says otherwise, inputs are
sampled and outputs change at the rising edge of the port's clock.

smc_top ports
-------------

Packet engines (north edge):

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - 1
     - in
     - --
     - core clock, 1.25 ns
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low, asynchronous assert
   * - ``pe_req_valid``
     - 1
     - in
     - ``clk_core``
     - a request is offered
   * - ``pe_req_ready``
     - 1
     - out
     - ``clk_core``
     - the controller takes a request offered in this cycle (a flop)
   * - ``pe_req_data``
     - 128
     - in
     - ``clk_core``
     - request word
   * - ``pe_rsp_valid``
     - 1
     - out
     - ``clk_core``
     - a response is offered; it and its data stay until taken
   * - ``pe_rsp_ready``
     - 1
     - in
     - ``clk_core``
     - the packet engine takes the response offered in this cycle
   * - ``pe_rsp_data``
     - 128
     - out
     - ``clk_core``
     - response word

AHB-Lite slave (west edge):

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk_fab``
     - 1
     - in
     - --
     - fabric clock, 2.5 ns
   * - ``ahb_hresetn``
     - 1
     - in
     - async
     - fabric reset, active low, asynchronous assert
   * - ``ahb_hsel``
     - 1
     - in
     - ``clk_fab``
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``clk_fab``
     - byte address; bits 11:2 select the register
   * - ``ahb_htrans``
     - 2
     - in
     - ``clk_fab``
     - NONSEQ and SEQ start a transfer; IDLE and BUSY do not
   * - ``ahb_hwrite``
     - 1
     - in
     - ``clk_fab``
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - ``clk_fab``
     - byte, halfword or word
   * - ``ahb_hwdata``
     - 32
     - in
     - ``clk_fab``
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - ``clk_fab``
     - the previous transfer on the bus has completed
   * - ``ahb_hrdata``
     - 32
     - out
     - ``clk_fab``
     - read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``clk_fab``
     - 0 during the one wait state of a read; driven from flops, with no
       logic path from any input port
   * - ``ahb_hresp``
     - 1
     - out
     - ``clk_fab``
     - always 0 (OKAY)
   * - ``ahb_irq``
     - 1
     - out
     - ``clk_fab``
     - OR of (IRQ_STATUS & IRQ_MASK), a flop

SerDes lane N, N = 0 to 7 (south edge):

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``sdN_rx_clk``
     - 1
     - in
     - --
     - recovered RX clock, 781.25 MHz +- 100 ppm
   * - ``sdN_rx_rst_n``
     - 1
     - in
     - async
     - RX reset of lane N, active low
   * - ``sdN_rx_data``
     - 64
     - in
     - ``sdN_rx_clk``
     - received word, bit 0 first in time; valid 832 ps after the clock at
       the pin
   * - ``sdN_tx_clk``
     - 1
     - in
     - --
     - TX clock, 781.25 MHz
   * - ``sdN_tx_rst_n``
     - 1
     - in
     - async
     - TX reset of lane N, active low
   * - ``sdN_tx_data``
     - 64
     - out
     - ``sdN_tx_clk``
     - transmitted word, a flop output; leaves 832 ps before the next edge

Test:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``scan_en``
     - 1
     - in
     - --
     - scan shift enable; also the SE pin of every clock gate
   * - ``test_mode``
     - 1
     - in
     - --
     - 1 in scan shift mode; unused in RTL
   * - ``scan_in``
     - 32
     - in
     - chain clock
     - chain inputs: bits 3N to 3N+2 lane N (core, RX, TX), 24 to 30 top
       core chains, 31 fabric chain; unread in RTL
   * - ``scan_out``
     - 32
     - out
     - chain clock
     - chain outputs, same order; 0 in RTL

smc_lane ports
--------------

The lane has one parameter, ``DESKEW_DEPTH`` (default 24, range 8 to 24). The
top uses the default and has no lane-specific logic. It drives each lane's
``rxq_pop`` on its own: all eight together, except while lanes catch up to the
newest metaframe count (see the specification, Deskew and alignment).

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``rx_clk``
     - 1
     - in
     - --
     - recovered RX clock
   * - ``rx_rst_n``
     - 1
     - in
     - async
     - RX reset, synchronized inside
   * - ``rx_data``
     - 64
     - in
     - ``rx_clk``
     - received word, straight into a flop
   * - ``tx_clk``
     - 1
     - in
     - --
     - TX clock
   * - ``tx_rst_n``
     - 1
     - in
     - async
     - TX reset, synchronized inside
   * - ``tx_data``
     - 64
     - out
     - ``tx_clk``
     - transmitted word, a flop output
   * - ``clk_core``
     - 1
     - in
     - --
     - core clock
   * - ``rst_core_n``
     - 1
     - in
     - async
     - the top's raw core reset, synchronized again inside
   * - ``rxq_pop``
     - 1
     - in
     - ``clk_core``
     - pop one entry from the deskew FIFO head
   * - ``rxq_realign``
     - 1
     - in
     - ``clk_core``
     - one-cycle pulse: flush the deskew FIFO and restart at the next marker
   * - ``rxq_valid``
     - 1
     - out
     - ``clk_core``
     - an entry was popped at the previous edge
   * - ``rxq_marker``
     - 1
     - out
     - ``clk_core``
     - that entry is a marker entry (``rxq_data`` then holds the marker's
       metaframe count in bits 4:1 and 0 in every other bit)
   * - ``rxq_data``
     - 64
     - out
     - ``clk_core``
     - that entry's descrambled data word
   * - ``rxq_level``
     - 5
     - out
     - ``clk_core``
     - deskew FIFO entries after this edge's push and pop
   * - ``txq_valid``
     - 1
     - in
     - ``clk_core``
     - write one entry into the TX FIFO
   * - ``txq_token``
     - 1
     - in
     - ``clk_core``
     - with ``txq_valid``: the entry is a metaframe-start token
   * - ``txq_data``
     - 64
     - in
     - ``clk_core``
     - data word of the entry; for a token, bits 3:0 are the metaframe count
       sent in its diagnostic word and the other bits are ignored
   * - ``txq_credit``
     - 4
     - out
     - ``clk_core``
     - free TX FIFO entries, 0 to 8, a flop
   * - ``ln_rx_locked``
     - 1
     - out
     - ``clk_core``
     - the word aligner is locked (synchronized level)
   * - ``ln_crc_error``
     - 1
     - out
     - ``clk_core``
     - one-cycle pulse per metaframe with a bad lane CRC or diagnostic header
   * - ``ln_rx_overflow``
     - 1
     - out
     - ``clk_core``
     - one-cycle pulse when a word was lost (elastic buffer or deskew FIFO
       full, or a pop of an empty FIFO)
   * - ``scan_en``
     - 1
     - in
     - --
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - --
     - unused in RTL
   * - ``scan_in``
     - 3
     - in
     - chain clock
     - core, RX and TX chain inputs; unread in RTL
   * - ``scan_out``
     - 3
     - out
     - chain clock
     - chain outputs; 0 in RTL

Lane word interface rules:

* ``rxq_*``: when ``rxq_pop`` is 1 at edge t, ``rxq_data`` and ``rxq_marker``
  load the FIFO head at that edge and ``rxq_valid`` becomes 1. A pop of an
  empty FIFO gives ``rxq_valid`` = 0 and an ``ln_rx_overflow`` pulse.
  ``rxq_level`` after edge t counts that pop.
* ``rxq_level`` is 0 while any of the lane's domains is in reset and while
  the FIFO seeks a marker. After reset, lock, an overflow and
  ``rxq_realign`` the FIFO drops entries up to a marker entry, which it keeps
  as its first entry.
* ``txq_*``: the writer writes only with credit. A write at edge t is counted
  in ``txq_credit`` after edge t. Freed entries return through the Gray
  pointer synchronizer, so credit comes back some cycles after the lane read
  them. ``txq_credit`` is 0 while the TX domain is in reset or the TX FIFO
  flushes, and through the TX reset's hold-off in the core domain (section
  Resets).
* TX words: a token gives a marker and then the diagnostic word
  ``{28'hD1A6_C0D, count[3:0], lane_crc[31:0]}``, with the count from the
  token's ``txq_data[3:0]``; a data entry gives a scrambled data word; an
  empty FIFO gives a skip word.
* RX entries: the marker entry enters the deskew FIFO when its diagnostic word
  arrives, with the count from diagnostic word bits 35:32, whatever the header
  bits hold. A diagnostic word within two bits of the header whose count bits
  were hit on the line gives a marker entry with that wrong count and no lane
  CRC error; the top's count checks then catch up or realign.

Request and response words
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bits
     - ``pe_req_data``
     - ``pe_rsp_data``
   * - 63:0
     - operand
     - result
   * - 99:64
     - 36-bit address of a 64-bit word
     - the request's address
   * - 107:100
     - byte mask (RMW only)
     - 0
   * - 115:108
     - requester (returned, not interpreted)
     - the request's requester
   * - 119:116
     - opcode
     - the request's opcode
   * - 127:120
     - must be 0 (ignored)
     - 0

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - opcode
     - name
     - result and memory effect (m = mem[a] before)
   * - 0
     - READ
     - result = m
   * - 1
     - RMW
     - mem[a] = (m & ~M) | (operand & M), M = byte mask expanded to bits;
       result = m
   * - 2
     - FAA
     - mem[a] = m + operand, 64 bits, wraps; result = m
   * - 3
     - CAS
     - if m[31:0] = operand[31:0] then mem[a][31:0] = operand[63:32] (bits
       63:32 unchanged); result = m
   * - 4 to 15
     - illegal
     - executed as READ: result = m, memory unchanged; the response carries
       the request's opcode

Transfer rules
--------------

* A request is transferred at every ``clk_core`` edge where ``pe_req_valid``
  and ``pe_req_ready`` are both 1. ``pe_req_ready`` is a flop: it falls one
  cycle after the controller starts to hold, and the request offered in that
  cycle is still taken.
* A response is transferred at every edge where ``pe_rsp_valid`` and
  ``pe_rsp_ready`` are both 1. While ``pe_rsp_valid`` is 1 and
  ``pe_rsp_ready`` is 0, ``pe_rsp_data`` does not change.
* Every request gets exactly one response, except requests dropped by a core
  reset or by ``LINK_ENABLE`` = 0 (see Resets).
* Responses leave in request order, whatever the requester or address.
* Throughput: one request and one response a cycle while the link is UP,
  ``pe_rsp_ready`` is 1 and no replay runs.
* Latency on an idle link: at most 13 cycles (core and lane cycles alike) from
  the accepting edge to the ``sdN_tx_clk`` edge that launches the request's
  first word. Waiting behind a replay, a full window or a full FIFO is not
  counted.

Where requests meet
-------------------

The controller is the only client of its device. All results and the final
memory contents are those of executing the accepted requests one at a time in
the order ``pe_req_*`` accepted them. The cases below list how that holds where
requests meet on one address or one resource.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - requests to different addresses
     - Executed in request order; their results do not depend on each other.
       The order of memory effects between different addresses is not
       visible at the ports.
   * - FAA after FAA to one address, both queued
     - The second folds into the first when the first's entry is still
       open: it sends no command. Results: first = m, second = m + first
       operand; memory = m + both operands. Back-to-back folds and a fold
       in the cycle the builder takes the entry give the same outcome.
       Folding is not visible at the ports except in timing.
   * - CAS, READ or RMW after FAA to one address
     - The later request closes the FAA's entry to folds and sees the FAA's
       effect. A FAA after it starts a new entry and sees the later
       request's effect. Example: FAA(A,+1), CAS(A,1,10), FAA(A,+1) from
       m = 0 give 0, 1, 10 and mem[A] = 11.
   * - READ after an atomic to one address
     - Returns the value after the atomic, even when the atomic waits for a
       replay or a full window.
   * - full in-flight table (16 queued commands)
     - The next request that needs an entry holds the allocate stage;
       ``pe_req_ready`` falls and nothing passes it. A FAA that folds into an
       open entry needs no entry and passes the full table. Order is kept.
       The frame builder also holds up to three commands of one frame
       outside the table, and up to three requests wait in the input stages.
   * - full tag space (256 tags)
     - A tag is free again when its response has left on ``pe_rsp_*``. With
       256 outstanding, ``pe_req_ready`` falls until a response leaves. The
       OUTSTANDING register reads 256. Up to three requests taken before
       ``pe_req_ready`` falls wait in the input stages for a tag.
   * - response backpressure
     - ``pe_rsp_ready`` = 0 holds responses in a 6-entry output queue, then
       retirement stops, then tags fill, then ``pe_req_ready`` falls. No
       response is lost or reordered.
   * - replay (CRC error, lost frame, NAK, timeout)
     - Not visible at the ports except in timing and in REPLAY_COUNT and
       IRQ_STATUS. No request is executed twice and none is lost.
   * - responses that meet in one reorder-buffer bank (tags of one parity in
       one frame or in frames back to back)
     - Every response is delivered once, in request order, with its result.
       A frame that does not fit the bank's arrival queue is rejected with
       NAK and replayed by the device; this is visible only in timing. It is
       not a frame CRC error: FRAME_CRC_ERRORS and IRQ_STATUS[2] do not
       count it, and REPLAY_COUNT counts only the controller's own replays.
   * - link leaves UP (lane loss, realignment, lane reset)
     - Requests keep being accepted and queued until the table or the tags
       are full. When UP again both sides replay every unacknowledged frame
       and nothing is lost or duplicated. Sequence numbers continue; the
       device does not restart.
   * - new tags after a core reset, old ones still pending at the device
     - A request whose tag was in use before ``rst_core_n`` gets its own
       result, never the old request's, after any number of core resets or
       ``LINK_ENABLE`` toggles, with or without ``ahb_hresetn`` at the same
       time, and whatever the device's reaction time: the link leaves DOWN
       only after the device has echoed a DOWN header with this restart's
       number, and goes UP only on a device header with the echo clear and
       this restart's number, which the device sent after acting on one of
       this restart's TRAIN headers. By then it has discarded every old
       command and response. After both resets together the number is the
       one after the number that the device returns, which no earlier
       restart that left DOWN can share (specification, section Link
       states).
   * - duplicate frame (a replay of frames the receiver already has)
     - Dropped on either side without NAK and answered by a header with the
       current ack. One CRC error starts one replay; replays stop once the
       acks arrive, also on an idle link.
   * - two requesters
     - The requester field is only returned. Order between requesters is
       the acceptance order.
   * - AHB write and packet-engine traffic
     - The order is free. The core applies a new CTRL or REPLAY_TIMEOUT
       value after the four-phase handshake; requests around the write may
       see either value. A read returns the new value once the core's copy
       has come back; until then it returns the previous one.
   * - counters, status and interrupts
     - The order between an event, its counter, its IRQ_STATUS bit and
       ``ahb_irq`` is free within the status handshake time. Counters count
       in the core domain, so none misses an event while that domain runs.

Register map
------------

AHB-Lite on ``clk_fab``, 32-bit registers at word offsets. ``ahb_hresp`` is
always OKAY. A read takes one wait state, a write none. Byte and halfword
writes write their byte lanes; every writable bit is in bytes 0 and 1. Writes
to read-only and unmapped offsets are ignored, and unmapped reads return 0.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - RW
     - [0] LINK_ENABLE, reset 1. Reads return the core's copy.
   * - 0x004
     - REPLAY_TIMEOUT
     - RW
     - [15:0] replay timeout in core cycles, reset 256; 0 turns the replay
       timer off. Reads return the core's copy.
   * - 0x008
     - STATUS
     - RO
     - [1:0] link state (0 DOWN, 1 TRAIN, 2 UP), [15:8] RX lanes locked
       (bit 8 + N for lane N), [16] RX aligned, [17] peer up (the last good
       device header said UP with the restart echo clear and the current
       restart number)
   * - 0x00C
     - OUTSTANDING
     - RO
     - [8:0] tags allocated and not yet delivered on ``pe_rsp_*``
   * - 0x010
     - REPLAY_COUNT
     - RO
     - [31:0] replays started, wraps
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - [0] link left UP, [1] lane CRC error, [2] frame CRC error, [3] replay
       started; a new event wins over a clear in the same cycle
   * - 0x018
     - IRQ_MASK
     - RW
     - [3:0], reset 0
   * - 0x020 + 4k, k = 0 to 7
     - LANE_CRC_ERRORS_k
     - RO
     - [15:0] metaframes of lane k with a bad lane CRC or diagnostic header,
       saturating
   * - 0x040
     - FRAME_CRC_ERRORS
     - RO
     - [15:0] received frames with a bad frame CRC, saturating

``ahb_irq`` = OR of (IRQ_STATUS & IRQ_MASK), registered. Status and counters
cross from the core as held data with a handshake, so a read shows a value at
most one handshake old. A handshake takes at most 12 ``clk_fab`` cycles, so an
event reaches its counter and its IRQ_STATUS bit at most 17 ``clk_fab`` cycles
after it happens, and ``ahb_irq`` one cycle later. While the core domain is in
reset, and until the first handshake after it, reads show the values from
before the reset.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - what the ports show
   * - ``rst_core_n``
     - ``pe_rsp_valid`` = 0 from the fall. From the first ``clk_core`` edge
       after ``rst_core_n`` falls, ``pe_req_ready`` = 0; a request
       transferred at that edge is dropped like every request accepted
       before the reset, and none of them gets a response. Both stay 0 until
       the link leaves DOWN (at least 512 core cycles after release, and not
       before the device has echoed a DOWN header with this restart's
       number). A request held on
       ``pe_req_*`` from the first cycle after release is accepted when
       ``pe_req_ready`` rises and is executed normally. Device memory keeps
       its contents. LANE_CRC_ERRORS_k, FRAME_CRC_ERRORS and REPLAY_COUNT
       return to 0, OUTSTANDING reads 0 from the first status handshake after
       the release, and CTRL and REPLAY_TIMEOUT return to the values last
       written, for a pulse of any width. With ``ahb_hresetn`` low as well
       (in one ``clk_core`` cycle, the synchronized copy of
       ``ahb_hresetn`` counting), the same holds at these ports; the
       controller's headers carry restart number 0 until it has taken the
       number after the one that the device returns, and CTRL and
       REPLAY_TIMEOUT may return to their reset values, as at power-up.
   * - ``LINK_ENABLE`` = 0
     - Same as a core reset for the packet-engine ports: the link goes DOWN,
       transactions in flight are dropped, ``pe_req_ready`` = 0. Writing 1
       starts the 512-cycle DOWN hold and training.
   * - ``sdN_rx_rst_n``
     - Lane N stops, STATUS shows the link in TRAIN and lane N unlocked,
       IRQ_STATUS[0] sets. Requests are still accepted while tags and table
       entries last. After the link is UP again every transaction completes
       once, in order.
   * - ``sdN_tx_rst_n``
     - The lane's core side takes the TX reset through its own reset
       synchronizer and a two-flop synchronizer, and then holds
       ``txq_credit`` at 0 for a hold-off of eight more core cycles. Edges
       below are rising ``clk_core`` edges counted from the pin's fall (E1 is
       the first) and from its rise (F1 is the first). ``txq_credit`` is 0
       after edge E4 at the latest, so no TX word is accepted from E5 on. It
       stays 0 up to and including edge F12 (F13 when the release resolves
       late), and longer while the TX FIFO's flush handshake runs, so every
       pulse shows credit 0 for at least 9 cycles. The top therefore sees a
       stalled lane (credit 0 for 8 cycles): a link that is UP goes to TRAIN
       and IRQ_STATUS[0] sets, for a pulse of any length of at least 300 ps
       at the pin. Words accepted at edges E1 to E4 are lost with the TX FIFO
       and belong to frames that the top replays. Requests are still accepted
       while tags and table entries last. After the link is UP again every
       transaction completes once, in order.
   * - ``ahb_hresetn``
     - ``ahb_hreadyout`` = 1 and no transfer is taken while low (it rises
       through the reset synchronizer as ``ahb_hresetn`` falls; at power-up,
       from the first ``clk_fab`` edge in reset). IRQ_STATUS,
       IRQ_MASK and ``ahb_irq`` return to 0. The core keeps its
       configuration, so CTRL and REPLAY_TIMEOUT read the values last
       written, and a byte or halfword write merges with them. A CTRL or
       REPLAY_TIMEOUT write whose data phase ends in the ``clk_fab`` cycle
       in which ``ahb_hresetn`` falls may be lost; reads then show the
       previous value. An event in the core up to 8 ns after
       ``ahb_hresetn`` falls may be missing from IRQ_STATUS; the counters
       keep it. A transfer whose address phase falls after release but
       before the synchronized reset ends waits in its data phase and then
       completes normally. Packet-engine traffic does not notice, unless
       ``rst_core_n`` is low as well (see that row).

No port accepts a transfer while the logic behind it is in reset. A reset that
reaches a port through a synchronizer takes effect there at the edge given
above; a transfer accepted before that edge belongs to the reset's outcome
(for the TX reset, frames that the top replays).

Device obligations
------------------

The controller works only with a device that keeps these rules. The bench's
device model keeps them.

* Frames and lanes as in the specification, sections Lane words and
  metaframes and Frame format. Up to three response slots in a frame, of any
  tag parity.
* Act on received frames in the order they arrive, after any delay.
* Execute the commands of accepted frames in sequence order, and within a
  frame in slot order.
* Send link state UP while the receiver is aligned, whatever link state it
  last received, and TRAIN while it is not.
* Replay as in the specification, section Replay, with a window of at most 64
  frames. A frame that the controller rejected with NAK for lack of room in an
  arrival queue is replayed like any other. A duplicate (a sequenced frame 1 to 64 behind the expected one,
  good CRC) is dropped without NAK and answered by a header with the current
  ack.
* Restart: on a good header with link state DOWN, discard every command,
  response and sequence number (both sequence numbers return to 0), then set
  the restart echo (header bit 27) in every header until acting on a good
  header with another link state. Return in header bits 7:1 of every header
  the restart number (bits 7:1) of the last good controller header with a
  number other than 0 acted on, 0 before the first; a header with number 0
  leaves it. Send a header at once when the echo or that number
  changes, and at least every 64 core cycles (80 ns) while the last good
  controller header acted on had link state DOWN or TRAIN. After the first
  header with the echo set, send no response to a command that arrived
  before the DOWN header. A header
  with link state TRAIN or UP (a lane retrain) never restarts the device; it
  keeps its sequence numbers and replays its unacknowledged frames when UP
  again.
* Memory keeps its contents across every reset of the controller.
