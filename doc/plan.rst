Kiens-SMC specification
=======================

Kiens-SMC is an eight-lane serial memory controller for ASAP7 at an 800 MHz core
clock. It takes reads, read-modify-writes, fetch-and-adds and compare-and-swaps
from the packet engines on 128-bit valid/ready links, sends them in 512-bit
frames over eight 50 Gb/s SerDes lanes to a memory device, and returns the
device's responses in request order. A go-back-N replay protects every frame,
and a 16-entry in-flight table folds same-address fetch-and-adds so that a
fetch-and-add behind one under replay joins it instead of racing it.

The design has two levels:

* ``smc_lane``, the lane partition, hardened once and placed eight times
  (``u_lane0`` to ``u_lane7``). It holds the SerDes word interface, word lock,
  scrambling, the lane CRC, the elastic buffer, the deskew FIFO and the TX
  FIFO.
* ``smc_top``, the top level. It holds the request path, the frame builder,
  the replay buffer, the frame checker, the tag store, the reorder buffer,
  in-order retirement and the AHB-Lite registers.

The ports, register map and ordering rules seen from outside are in the
interface specification. The hand-off views and what the chip must provide are
in the integration notes. The requirements and the architecture plan are the
background for this document. Where this document departs from the plan, it
says why.

Figures marked *plan* are estimates that no run has measured yet. Measured
figures are in the README and the run records.

Clocks and throughput
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - clock
     - period
     - use
   * - ``clk_core``
     - 1.25 ns
     - request and response paths, frame layer, lane FIFO core sides
   * - ``clk_fab``
     - 2.5 ns
     - AHB-Lite registers
   * - ``sdN_rx_clk``
     - 1.279872 ns
     - recovered RX clock of lane N, 781.25 MHz + 100 ppm (the fast end)
   * - ``sdN_tx_clk``
     - 1.28 ns
     - SerDes TX clock of lane N

All clocks are asynchronous to each other. Crossings use two-flop synchronizers
only (``smc_sync2``): Gray-pointer FIFOs for word streams, and levels or
toggles with held data for status and configuration.

One request and one response can pass each core cycle (800 M transactions/s).
A frame carries up to three slots, and the eight lanes carry one frame every
1.28 ns, so the link offers about 2.8 slots a core cycle after markers and
diagnostic words, against the one needed. The two reorder-buffer banks take
two responses a cycle, so a long run of full response frames is held back by
NAK (section Arrival queues); the sustained rate needs one. The credit loop of
the TX FIFO (8 entries) was planned at about 10 core cycles, 0.8 frames a core
cycle. As built it is about 14 cycles: a replay of
the full window leaves at 2,133 to 2,173 ps a frame, 0.58 frames a core cycle
or 1.7 slots, still well above the one slot needed (top bench, atomics run).

Lane words and metaframes
-------------------------

Each lane carries 64-bit words, bit 0 first in time.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - word
     - content
   * - marker
     - ``64'h4B1E_D3A7_96C5_0F2D``, not scrambled
   * - diagnostic word
     - ``{28'hD1A6_C0D, count[3:0], lane_crc[31:0]}``: fixed header in bits
       63:36, metaframe count in bits 35:32, not scrambled
   * - skip
     - ``64'h1E0F_87C3_E1F0_783C``, not scrambled
   * - data
     - one 64-bit slice of a frame, scrambled

A metaframe is a marker, its diagnostic word, then zero or more data words up
to the next marker. Skip words may stand anywhere except between a marker and
its diagnostic word, and receivers drop them.

* Scrambler: self-synchronous, s[n] = d[n] ^ s[n-39] ^ s[n-58], with bit
  n = 64w + i. Only data words advance it. Its state (the last 58 scrambled
  bits) is set to all ones at every marker, at both ends.
* Lane CRC: the diagnostic word carries the IEEE 802.3 CRC-32 of the previous
  metaframe's unscrambled data words, each word taken as 8 bytes little-endian
  (as ``zlib.crc32``). An empty metaframe gives 0. A receiver checks the
  diagnostic word only when it received the whole previous metaframe while
  locked. A diagnostic header (bits 63:36) more than two bits away from
  ``D1A6_C0D`` counts as a lane CRC error. The count bits are not part of
  this check, so a wrong count is no CRC error.
* Metaframe count: 4 bits, carried by the token in its data bits 3:0 and sent
  in the diagnostic word. The top's frame builder adds one per token, modulo
  16, so all eight lanes send the same count for one token. The receiver
  pairs markers by this count (see Deskew and alignment below).
* Recognition: after lock, a word within two bits (Hamming distance) of the
  marker is a marker, and within two bits of the skip word is a skip. The word
  after a marker is its diagnostic word, whatever it looks like.
* Hunting: the aligner looks for an exact marker at any of 64 bit offsets in
  the 128-bit window ``{current, previous}``.
* Lock: 4 markers in a row at the same offset, each within 160 words of the
  previous one. Lock is lost when 160 words pass without a marker at the
  locked offset.

The top decides where metaframes start. It writes a metaframe-start token into
all eight TX FIFOs in one core cycle, at least every 64 core cycles and also on
an idle link (the builder makes a token due after 48 cycles and urgent after
56). Tokens are at least 48 core cycles (60 ns) apart; the 8-entry TX FIFO can
bring two markers at most 8 words closer on the line, so markers on one lane
are at least about 50 ns apart. Each lane sends its marker and diagnostic word when it reads the token, so
on every lane the same frame follows a marker. A lane sends a skip word
whenever its TX FIFO is empty, at any position, so an idle link carries only
markers, diagnostic words and skips.

Frame format
------------

A frame is 512 bits. Lane k carries bits 64k+63 to 64k, and one frame is
written into all eight TX FIFOs in the same core cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 0
     - sequenced: 1 when any slot is valid. A frame with no slot is a null
       frame. It takes no sequence number and is never replayed.
   * - 7:1
     - restart number, 1 to 127, or 0 while the controller has none (after
       both resets, until it has taken one). The controller sends its
       current restart number in every header. The device returns the
       restart number of the last good controller header other than 0 that
       it acted on (0 before the first), so that its echo names the restart
       that it answers (section Link states)
   * - 15:8
     - seq, the sequence number of a sequenced frame (0 in a null frame)
   * - 23:16
     - ack, the sequence number of the next frame the sender expects
       (cumulative)
   * - 24
     - NAK
   * - 26:25
     - link state of the sender: 0 DOWN, 1 TRAIN, 2 UP
   * - 27
     - restart echo, sent by the device only (the controller sends 0): 1
       while the last good controller header that the device acted on had
       link state DOWN, and only after the device has discarded every old
       command, response and sequence number (section Link states)
   * - 30:28
     - slot valid bits, bit 28 for slot 0
   * - 191:64
     - slot 0
   * - 319:192
     - slot 1
   * - 447:320
     - slot 2
   * - 479:448
     - zero
   * - 511:480
     - CRC-32 of bits 479:0 as 60 bytes little-endian (``zlib.crc32``)

All other header bits are 0.

Slots and operations
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - slot
     - fields
   * - request slot
     - [63:0] operand, [99:64] 36-bit word address, [107:100] byte mask,
       [115:108] tag, [119:116] opcode, [127:120] 0
   * - response slot
     - [63:0] result, [115:108] tag, [119:116] opcode, all other bits 0

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - opcode
     - name
     - effect (a = address, m = mem[a] before)
   * - 0
     - READ
     - result = m
   * - 1
     - RMW
     - mem[a] = (m & ~M) | (operand & M), M the byte mask expanded to bits;
       result = m
   * - 2
     - FAA
     - mem[a] = m + operand (64 bits, wraps); result = m
   * - 3
     - CAS
     - if m[31:0] = operand[31:0] then mem[a][31:0] = operand[63:32], bits
       63:32 unchanged; result = m
   * - 4 to 15
     - illegal
     - sent to the device as READ; the response carries the request's own
       opcode

A response frame carries up to three response slots, in any slot positions and
of any tag parity: three responses to one reorder-buffer bank in one frame are
legal. The controller accepts such a frame when its responses fit the arrival
queues, and otherwise rejects it with NAK (section Arrival queues).

Request path
------------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - stage
     - register
     - work
   * - 1
     - input register (``smc_top_request``)
     - ``pe_req_ready`` is a flop; a skid register takes the request
       accepted while the input register waits. The address is compared
       with the table entries one cycle ahead.
   * - 2
     - allocate stage
     - tag allocation, fold or new table entry, tag-store record, command
       into the in-flight table (``smc_top_inflight``); an empty table
       passes the command straight to the builder
   * - 3
     - frame register (``smc_top_builder``)
     - slot buffer of three, packing, header, null frames, tokens, replayed
       frames with a current header
   * - 4
     - CRC register (``smc_top_frame_crc``)
     - frame CRC-32; a new sequenced frame is written into the replay
       buffer from the frame register in the same cycle
   * - 5
     - transport register (``smc_top_transport``)
     - at the middle of the row, drives ``txq_*`` of all eight lanes
   * - 6
     - TX FIFO entry in each lane
     - written at the sixth edge, read on ``tx_clk``

A frame leaves with fewer than three slots only when no further command is on
its way, so a lone request does not wait for company. A frame goes out only
for commands, a replay, a token or an owed header, so the TX FIFOs are empty on
an idle link and a new request never queues behind padding.

Lane transmit path:

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - clock
     - register
     - work
   * - core
     - TX FIFO entry (8 entries, one clock gate each)
     - written from ``txq_*``; ``txq_credit`` counts free entries
   * - ``tx_clk``
     - two synchronizer stages
     - Gray write pointer from the core side
   * - ``tx_clk``
     - read, select and scramble (``smc_lane_transmitter``)
     - token gives marker then diagnostic word; data entry gives a
       scrambled data word; empty FIFO gives a skip word; lane CRC one cycle
       behind the read
   * - ``tx_clk``
     - output register at the pins
     - drives ``tx_data`` on a short clock branch

Response path
-------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - register, in order
     - work
   * - ``rxq_*`` outputs of each lane
     - deskew FIFO heads, popped on all eight lanes together, or on one lane
       alone while it catches up
   * - transport register (``smc_rx_align``)
     - the marker counts of lanes 1 to 7 compared with lane 0's on the way
       in; row alignment: a marker on one lane needs markers on all eight
       with equal counts, otherwise the top catches up or realigns
   * - frame check stage 1 (``smc_rx_frame_check``)
     - frame CRC-32, the three slots' tags and results, the number of
       responses for each bank
   * - frame check stage 2
     - sequence check, room check, ack and NAK state, peer header fields,
       pushes into the arrival queues
   * - arrival queues (``smc_ret_arrival_queue``, 8 entries a bank)
     - entry 0 is written into its reorder-buffer bank, by tag, in every
       cycle it is valid
   * - retirement (``smc_ret_issue``, ``smc_ret_result``)
     - issue in tag order, macro read, registered macro outputs, bank select
       and head value, sum for a folded request
   * - output queue (6 entries)
     - ``pe_rsp_*``; a tag is free again only when its response has left

Arrival queues
~~~~~~~~~~~~~~

Each reorder-buffer bank (tag bit 0) is one register file with one write port,
and a frame may bring it three responses. Accepted responses therefore wait in
an arrival queue of 8 entries per bank, which shifts toward its bank: entry 0
drives the macro's write pins from a flop and is written in every cycle it is
valid.

* Depth: frames reach the frame checker at most one a core cycle and a bank
  drains one a cycle, so a frame of three to one bank adds two. With 8
  entries a bank takes three such frames back to back and the fourth is
  rejected; frames of three of mixed parity (two and one) fill it only at
  the fifteenth frame back to back, after 42 responses. The sustained rate
  is one response a cycle, half a bank's drain, so the queues fill only when
  the device sends a backlog in full frames: after a replay, a stall or an
  outage. A deeper queue would only move the point at which a backlog is
  held back. The two queues add 1,152 flops and about 4,000 cells in all,
  less about 300 that the frame checker no longer needs (*plan*, counted from
  the RTL's structure, not synthesized).
* Room: frame check stage 2 accepts the expected frame only when every bank
  has room for all of the frame's responses to it, after the write of this
  cycle. The check reads registered state only: the stage-1 counts and the
  queues' valid flags (room for two while entry 7 is free, for three while
  entry 6 is free; one always fits).
* A frame without room is rejected whole, before any of its responses is
  taken. It sets NAK exactly as a frame with a bad CRC does, does not advance
  ack, and the device replays it (section Replay). Its header fields are
  taken, because its CRC is good. It is not a CRC error: FRAME_CRC_ERRORS and
  IRQ_STATUS do not count it.
* A rejected frame always fits when it is replayed: the queues empty within
  8 cycles, well inside the NAK round trip, and one frame needs at most three
  entries. So each replay makes progress.
* Completion: a tag counts as arrived in the cycle its entry is written into
  the bank, as before: the head lookup of ``smc_ret_issue`` sees the write
  in that cycle, and the retirement read of the tag follows at a later edge,
  so it reads the written data. A response still in a queue is not complete.
* The responses of one frame enter a queue in slot order. Order between
  responses does not matter: the reorder buffer is addressed by tag.

Lane receive path:

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - clock
     - register
     - work
   * - ``rx_clk``
     - input register at the pins
     - ``rx_data`` straight into a flop
   * - ``rx_clk``
     - aligner stages A and B (``smc_lane_rx_aligner``)
     - exact marker at each of 64 offsets, word at the locked offset, offset
       of the match
   * - ``rx_clk``
     - lock stages B to D (``smc_lane_rx_lock``)
     - pattern checks within two bits, lock state machine, word kind,
       descrambler, output register
   * - ``rx_clk``
     - parser (``smc_lane_rx_parser``)
     - drops skips, checks the lane CRC, writes a marker entry when the
       diagnostic word arrives (metaframe count in data bits 4:1, restart
       request in bit 0, other bits 0) and data entries
   * - ``rx_clk`` to core
     - elastic buffer (8 entries, Gray pointers)
     - read every cycle an entry is there; never held back
   * - core
     - deskew FIFO (``DESKEW_DEPTH`` entries)
     - seeks a marker after reset, lock, overflow and ``rxq_realign``, then
       holds words until the top pops them
   * - core
     - ``rxq_*`` output registers
     - popped head entry and ``rxq_level``

Link states
-----------

* DOWN: the core domain is in reset or ``LINK_ENABLE`` is 0. The link stays
  DOWN for at least 512 core cycles after either ends, so the peer can lock
  and see DOWN headers, and leaves DOWN only when the device has echoed this
  restart (below). In-flight state is flushed while DOWN, and received
  frames are read only for the restart echo and its restart number.
* TRAIN: markers, tokens and null frames with link state TRAIN. No sequenced
  frame goes out, and received sequenced frames are dropped; only their
  header fields are read.
* UP: all eight RX lanes are locked and marker-aligned, the peer's last good
  header said UP with the restart echo clear and our restart number, no
  realignment is pending and every lane's TX FIFO returns credit.

Any lane loss, a realignment, a peer header without UP, with the echo set or
with another restart number, or a lane whose TX FIFO has returned no credit
for eight cycles (its TX side is in reset) takes the link from UP to TRAIN.
The first cycle of UP starts a replay of every unacknowledged frame.

Restart handshake. A lane retrain and a core reset look alike to the device:
in both it keeps lock and then sees null frames with link state TRAIN. After
a lane retrain it must keep its sequence numbers and commands; after a core
reset it must drop them, or it rejects our new frame 0 as a duplicate and
returns old results to reused tags. The DOWN headers tell it which, and the
restart number tells us which of our restarts its headers answer:

* Device: it acts on the frames it receives in arrival order, after any
  delay. On a good header with link state DOWN it discards every command,
  response and sequence number it holds (its next sequence number and the
  expected one become 0), then sets the restart echo (header bit 27) in every
  header it sends until it acts on a good header with another link state. In
  header bits 7:1 it returns the restart number of the last good header with
  a number other than 0 that it acted on (0 until the first); a header with
  number 0 leaves it. When the echo or that number changes it sends a header at once,
  and while the last good header it acted on had link state DOWN or TRAIN it
  sends one at least every 64 core cycles (80 ns), so that one lost header
  cannot hold the restart. It sends link state UP whenever its receiver is
  aligned, whatever link state it last received, and TRAIN while it is not.
* Controller: restart numbers run from 1 to 127 (after 127 comes 1), and 0
  means that it has none. It keeps its number across core resets and
  ``LINK_ENABLE`` and sends it in every header. At the start of each DOWN it
  moves to the next number if a restart has left DOWN with the current one,
  and otherwise keeps it. ``rst_core_n`` and ``ahb_hresetn`` asserted
  together, as at power-up, set it to 0 (both low in one ``clk_core`` cycle,
  ``ahb_hresetn`` as the core domain's synchronized copy, which stays low for
  two cycles after the pin rises, so a core reset that falls in those cycles
  counts too). With number 0 it takes, in DOWN, the number after the one
  returned by the first good device header that arrives after the first 256
  cycles of DOWN (after 0 comes 1). DOWN ends when the hold of 512 cycles has
  passed and the latest good device header that arrived after the first 256
  cycles of DOWN carries the echo and our number, never 0. If every DOWN
  header is lost, the link stays DOWN and keeps sending DOWN headers every 32
  cycles until one arrives. TRAIN goes to UP only on a good device header
  with link state UP, the echo clear and our number.
* Lane retraining (UP to TRAIN) keeps the number and does not look at the
  echo, and the device clears the echo on the first TRAIN or UP header, so a
  retrain never restarts.

Why the number is enough:

* The numbers that we send never go back. A restart keeps its number or
  moves to the next, and after both resets we send 0, which leaves the
  device's number as it was, until we take the number after the one that
  the device returns; we move on only after the device has echoed our
  number, so it returns the number that we last sent or the one before.
* Only the number that the device returns and the one after it can still be
  on their way to the device. We move on only after the device has echoed
  the current number, and it acts in arrival order, so by then it has acted
  on every header of the numbers before. Seven bits give more distance than
  this needs.
* Only DOWN headers carry a number that two restarts share. TRAIN, UP and
  sequenced headers carry a number only after a restart has left DOWN with
  it, which the device echoed first. The next DOWN then moves on, and after
  both resets the header that we take the number from was sent after the
  reset, so it returns that number or a later one, and we take the one
  after. A restart that never left DOWN sent no command.
* The link leaves DOWN only once the device has acted on a DOWN header with
  our number: one of this restart's, or of an earlier restart with the same
  number, which sent no command. The device acted on every frame we sent
  before that header first, and discarded what they left. Its answers to
  them were sent before that echo, so they arrived while we were DOWN and
  were not read.
* TRAIN goes UP only once the device has acted on a TRAIN or UP header with
  our number, which only this restart sent, after all its DOWN headers. By
  then the device has acted on every frame we sent before them, holds no old
  command or sequence number, and restarted its numbering at our DOWN.
  Sequenced frames go out only in UP, so the device takes our new frame 0 as
  its first.
* An older restart's echoes carry an older number, so they neither end our
  DOWN nor take us UP, however late the device acts. No bound on its
  reaction time is needed, and none on the time between resets: each reset
  may come at any phase, alone or with the other.

The third bullet needs the 256 cycles at the start of DOWN in which device
headers are not read: by then every frame either side sent before DOWN began
has arrived, so the header that the number is taken from was sent after the
reset. It bounds the link's latency, not the device's reaction time. The
restart model checks the rule with four restarts of either kind after
power-up and a device that acts late (section Model checking).

Reset of each clock domain alone
--------------------------------

Every domain has its own reset port, synchronized inside the level that owns
the domain (asynchronous assert, synchronous release). Only the synchronizer
flops have asynchronous resets. The top passes its raw ``rst_core_n`` to every
lane, which synchronizes it again, so a lane's core domain may leave reset one
cycle apart from the top's.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_core_n``
     - Every transaction in flight is dropped and gets no response.
       ``pe_req_ready`` and ``pe_rsp_valid`` are 0. The link goes DOWN, then
       TRAIN. Sequence numbers restart at 0 on both sides: the link leaves
       DOWN only after the device has echoed a DOWN header with this
       restart's number, and goes UP only once the device has acted on one
       of this restart's TRAIN headers (section Link states), so the device
       holds no old command, response or sequence number, even when DOWN
       headers were lost. The restart number is kept; with ``ahb_hresetn``
       low in the same cycle it becomes 0, and the controller takes the
       number after the one that the device returns (section Link states).
       Device memory keeps its contents. The core copy of the configuration returns to reset values
       and reads as not loaded until it has taken both fields from the
       fabric side, which sends both for as long as it reads that, so a
       pulse of any width brings back the values last written.
   * - ``sdN_rx_rst_n``
     - Lane N's receiver unlocks, the link leaves UP for TRAIN. When UP again
       both sides replay every unacknowledged frame, and sequence numbers
       continue. No transaction is lost or duplicated.
   * - ``sdN_tx_rst_n``
     - Lane N's TX FIFO flushes and returns no credit. The lane also takes
       the TX reset into its core domain, where it holds the credit at 0 for
       at least 9 cycles whatever the pulse length (section TX reset ECO).
       After eight cycles without credit the link leaves UP, and the rest is
       as for an RX reset.
   * - ``ahb_hresetn``
     - IRQ status and mask and the AHB state return to reset values. The
       fabric copies of CTRL and REPLAY_TIMEOUT keep the values last written
       (they take reset values only while the core has not loaded its
       configuration since its own reset, as at power-up), and both fields
       are sent again. The core keeps its configuration, because the held
       data of the four-phase handshake is never reset. The reset clears
       both requests, and neither handshake starts again until 8 ``clk_fab``
       cycles after the synchronized release, by when any acknowledgement
       of a request from before the reset has come and gone. AHB reads
       return the core's copy. Alone it leaves the link as it is; see
       ``rst_core_n`` for both together.

Each FIFO side learns through a synchronized level that the other side is in
reset and flushes. No port accepts a transfer while the logic behind it is in
reset.

Replay
------

Rules, for each direction:

* Receiver: a frame with a bad CRC, a sequenced frame ahead of the expected
  one, or the expected frame when an arrival queue lacks room for its
  responses, sets NAK. A sequenced frame 1 to 64 behind is dropped without
  NAK. The expected frame, when its responses fit, is accepted, advances ack
  and clears NAK. NAK stays set in every header until the expected frame is
  accepted.
* Duplicates, on both sides: a sequenced frame 1 to 64 behind with a good CRC
  is a duplicate. It is dropped, it neither sets nor clears NAK, and it is
  always answered by a header that carries the current ack (in a null frame
  if nothing else goes out). A NAK on a duplicate would make a replay of
  frames still in flight produce new duplicates and new NAKs, so that one CRC
  error under steady traffic replays without end. Without the header, a
  sender whose acks were all lost replays its full window on every timeout
  while the receiver, with nothing of its own outstanding, stays silent.
* Header fields (ack, NAK, link state) are taken from every frame with a good
  CRC, sequenced or not, in order or not, and also from an expected frame
  rejected for lack of room.
* An ack is taken only when it lies between the oldest unacknowledged frame
  and the next sequence number. The model shows that no other ack occurs.
* Sender: at most 64 frames unacknowledged (replay buffer index seq[5:0]).
  Go-back-N from the first unacknowledged frame on a NAK header when it has
  not replayed for this NAK, when the ack has not moved for ``REPLAY_TIMEOUT``
  core cycles (default 256) while frames are unacknowledged, and at the first
  cycle of UP. New frames wait during a replay, while requests keep queuing
  and folding.
* NAK episode: a replay started by NAK is not restarted by further NAK headers
  until a header without NAK is seen. A NAK while nothing is unacknowledged
  starts nothing and leaves the next NAK free to start a replay.
* A replayed frame keeps its sequence number and slots and carries the current
  ack, NAK and link state, with a new CRC. The replay buffer stores bits 479:0
  of the frame, and the header fields are replaced on the way out.
* Headers: a header goes out (in a null frame if no command waits) whenever the
  ack, NAK or link state to send changes, and every 32 core cycles while
  frames are unacknowledged in either direction. The RTL counts a direction as
  unacknowledged while it has frames out, tags outstanding, or sent a new ack
  in the last 128 cycles. Outside UP, headers repeat every 32 cycles.
* ``REPLAY_TIMEOUT`` = 0 turns the replay timer off. Then a lost last frame is
  recovered only by a later NAK, so 0 is for tests only.

Model checking
~~~~~~~~~~~~~~

Three Murphi models check the replay, ordering and restart rules with Rumur
(``make model``). Each explores every state at the smallest size at which
requests collide and must finish within five minutes.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - model
     - size and abstraction
     - checks
   * - link
     - Message level. Sequence numbers modulo 8, a window of 2 frames, 2
       request tags, channels of 2 frames each way, one message a frame.
       Any frame can arrive with a bad CRC. The link can retrain at any
       time, which loses every frame in flight and replays from the oldest
       unacknowledged frame. As in the RTL, a replay runs on from where it
       started, so frames acknowledged during it are sent again. The replay
       timer can fire at any time while frames are unacknowledged, which
       covers every timeout value. The controller can go quiet (offer no
       more requests) at any time.
     - Every request and response is delivered exactly once and in order;
       no ack outside the window; no sequence number outside the window;
       requests are conserved; the window never overruns; once quiet, the
       link always drains (no deadlock, no livelock).
   * - fold
     - One rule firing per core cycle: input register, allocate stage,
       in-flight table (the command queue, as in the RTL), frame builder, tag
       store, reorder buffer and kept head values. Two table entries,
       two addresses, 2-bit values that wrap, 3 tags; FAA +1, CAS (1, 3),
       READ. The device executes in the order the builder takes commands.
       Retirement in tag order, at any later time.
     - Every result equals request-order execution; memory equals
       request-order execution when idle; every queued command holds its own
       entry; every request retires.
   * - restart
     - Message level. Two tags with at most one request each per restart,
       four restarts after power-up, at any time, each a core reset or
       ``LINK_ENABLE`` write of 0 (number kept) or both resets together
       (number cleared to 0), and restart numbers 1 to 3. The device acts on our frames
       in arrival order as late as it likes: frames on their way to it and
       frames not yet acted on form one queue of 16. A restart drops the
       device frames on their way back (the 256 cycles in which DOWN reads
       no header); every later device header is read. Any null header can be
       lost either way. DOWN may end at any moment at which the latest header
       read qualifies. The device keeps its answers until a DOWN header and
       may send them again.
     - Every response taken answers the current request of its tag; no
       sequence number runs ahead of the expected one; only two restart
       numbers in a row are in use (also checked with numbers 1 to 5); the
       device's queue never fills; from every state the link can still come
       UP and answer every request. With the restart number switched off
       (``RESTART_NUMBER`` false, the rule of release 1.3) it finds a
       response taken for a request of an earlier restart after two
       restarts, and with release 1.4's rule after both resets
       (``ADOPT_NUMBER`` false: number 0 is an ordinary number) after a
       core reset and two restarts of both resets.

Measured with 4 threads on a shared machine: the link model explores
4,985,876 states in 2 to 3 minutes, the fold model 994,398 states in under
2 minutes and the restart model 59,324 states in about a second.

What the models leave out:

* A window of 3 and sequence numbers of 8 bits: the window of 3 takes longer
  than the five minutes allowed. The link model takes a frame up to the
  window behind as a duplicate and less than the window ahead as ahead, and
  any other sequence number is an error. The RTL takes every frame that is
  not 1 to 64 behind as ahead.
* Frames lost alone while UP: in this design frames vanish only when the link
  retrains, and the retrain rule loses every frame in flight.
* In the link and fold models, core reset and the DOWN state with its
  restart handshake; in all three, lanes and markers, RMW, byte masks, the
  replay buffer's memory timing, and the output queue.
* In the restart model, loss of sequenced frames, the controller's replay,
  lane retraining (the device always sends UP), a second request on one tag
  within a restart, and cycle counts: the link model covers the first
  three. Numbers run 1 to 3, the fewest at which the number taken after both
  resets can differ from two numbers in use; the RTL's 127 numbers only add
  distance, since no more than two can be in use. The 256 cycles at the start
  of DOWN are taken as enough for every device frame sent before the DOWN to
  arrive: the model drops those frames at the restart.
* Timing: the replay timer and the periodic header may fire at any time, so
  the models show that the rules are safe and can always make progress, not
  how fast they recover.

Decisions the models fixed (each holds in the RTL unless noted):

#. A replayed frame carries the current header and a new CRC. The link model
   with stored headers found no safety error at its size (its liveness check
   did not finish in 10 minutes). We still send the current header: a stored
   ack can lie any distance behind the current one, and with 8-bit numbers
   and a 64-frame window an ack 192 or more behind falls inside the window.
   Stored NAK bits would also start needless replays.
#. A NAK with nothing unacknowledged does not start or use up a NAK episode.
#. Every decision of the allocate stage reads the state at the start of the
   cycle. The one same-cycle path is a fold into the entry that the builder
   takes in that cycle, whose sum is forwarded to the builder.
#. An entry that the builder frees in a cycle is not reused in that cycle.
#. A head's returned value is kept (by entry index) when the head retires, not
   when its response arrives. An entry is reused only after the builder took
   its command, so every request folded into it has a lower tag than the next
   user of the entry, and retirement in tag order reads the right value.
#. A duplicate frame (behind the expected one) makes a header owed.
   Without this the link does not drain: if the controller's last ack header
   is corrupted and the controller then goes quiet, the device replays its
   unacknowledged response frames every timeout, and the controller drops
   each as a duplicate without sending a header. The frame checker flags a
   duplicate sequenced frame and the frame builder owes a header for it, on
   top of repeating a new ack every 32 cycles for 128 cycles.

Counterexamples found and the bench cases that repeat them:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - model
     - counterexample
     - bench case
   * - fold, builder takes the operand before the fold
     - Cycle 1: FAA(A,+1) enters the input register. Cycle 2: it takes
       entry 0 (sum 1) while a second FAA(A,+1) enters. Cycle 3: the second
       FAA folds (sum 2) while the builder takes entry 0 and sends +1. Both
       retire with 0 and 1, memory ends at 1 instead of 2.
     - ``smc_top bench run test=atomics``, back-to-back FAAs at every offset
       to the frame build
   * - fold, a READ does not close the entry
     - FAA(A,+1), READ(A), FAA(A,+1) on consecutive cycles with the builder
       stalled. The second FAA folds into the first entry (sum 2), and the
       builder sends FAA +2 then READ. The READ returns 2 instead of 1.
     - ``smc_top bench run test=atomics``, FAA, CAS, FAA to one word
   * - link, a duplicate owes no header
     - The controller sends requests 0 and 1, the device answers both, and
       the controller accepts both responses. The null frame that carries
       the controller's new ack is corrupted, and the controller has no more
       requests. The device replays responses 0 and 1 on every timeout, and
       the controller drops them as duplicates and stays silent. The link never
       drains.
     - ``smc_top bench run test=rx_replay`` (idle ack case): every header
       that carries the controller's last ack is corrupted until the
       controller has gone quiet; the device's frames must all be
       acknowledged within 1,500 cycles, with at most one further replay

In-flight table and folding
---------------------------

The in-flight table is the command queue between the allocate stage and the
frame builder (``smc_top_inflight``). It has 16 entries. Every request that
does not fold takes an entry, from the allocate stage until the frame builder
takes its command. This departs from the plan, in which only atomics took an
entry: one queue for all commands keeps the order of commands and the table in
one structure, and the 16 entries still cover a full round of frame building.
Only a fetch-and-add entry is open to folds.

* Every request compares its address with the open entries, one cycle ahead
  of the allocate stage, with the entry written at the same edge forwarded.
* A fetch-and-add that matches an open entry folds into it: a one-hot select
  of the matched entry and a 64-bit add of its operand into the entry's
  operand, in one cycle. Back-to-back folds work. The request keeps its own
  tag. Its record has folded = 1, the entry index and the entry's operand
  before this fold (the sum ahead of it). It sends no command.
* Any other request to the address of an open entry closes that entry to
  folds, so no fold passes another request to its address.
* The builder takes commands from the head of the queue. The entry closes in
  the cycle the builder takes it, and the builder takes the operand after that
  cycle's fold.
* A head (a fetch-and-add that took an entry) has ``head`` = 1 in its record.
  When it retires, its returned value is kept by entry index. A folded request
  retires with result = kept value + its sum ahead. It has no response of its
  own and is complete as soon as its record is written.
* When the table is full, the next request that needs an entry holds the
  allocate stage, ``pe_req_ready`` falls, and nothing passes it. A
  fetch-and-add that folds needs no entry and passes a full table.
* When all 256 tags are in use, the allocate stage holds in the same way.

The fold loop is the one path with a 64-bit add and other logic in one cycle:
the operand of the matched entry is selected a cycle ahead, so the loop is the
add, the write back and the forward of the sum to the next request.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - function
     - macro (wrapper)
     - count
     - organization
   * - replay buffer
     - ``fakeram7_64x256`` (``smc_ram_64x256``)
     - 2
     - 64 frames x 480 bits, frame bits 255:0 west, 479:256 east; write on
       send, read on replay
   * - tag store
     - ``fakeregfile_128x64`` (``smc_regfile_128x64``)
     - 4
     - 256 tags x 128 bits; bank by tag bit 0, half by bit position; write at
       allocation, read at retirement
   * - reorder buffer
     - ``fakeregfile_128x64`` (``smc_regfile_128x64``)
     - 2
     - 256 tags x 64 bits of result; bank by tag bit 0; written from the
       bank's arrival queue, read at retirement

Both ports of the register files run on ``clk_core``. The access time is about
220 ps, so every macro output is registered before further logic. Clock gates
(``smc_clock_gate``, SE pin on ``scan_en``) serve wide storage with one gate
per entry or field group. Synchronizers are ``smc_sync2`` and
``smc_reset_sync``.

Floorplan
---------

Lane partition:

* Width 40.5 um, fixed by the row. The height is set from the cell area after
  the scan swap at 58% utilization, in pairs of rows, plus one empty row at the
  north and south edges for the outer supply rails. The first plan was about
  108 um for about 2,500 um2 of cells. The flow sets the height from the
  synthesized area.
* SerDes pins on the south edge, RX on the west half, TX on the east half.
  ``rxq_*``, ``txq_*``, ``ln_*``, ``clk_core``, resets and scan on the north
  edge. TX output flops stand in a row at the south edge, RX input flops at
  their pins.
* Routing on M1 to M6.

Row and top region:

* Eight lanes along the south edge, west to east, flush with the south core
  edge, 8 um channels (limit 10 um): 8 x 40.5 + 7 x 8 = 380 um. Lane origins
  are on a 0.432 um grid so that every copy's pins are on the same tracks. The
  channels carry routing and buffers only.
* Replay macros side by side at the centre, on a transport strip just north of
  the row, pins facing each other across a 30.24 um gap that holds the frame
  builder, the frame CRC and the clock trunk.
* Tag-store and reorder-buffer macros flush with the north core edge, beside
  the replay macros: tag store west (request side), reorder buffer east
  (response side), 2.16 um halos.
* ``pe_req_*`` on the north edge west of the tag store, ``pe_rsp_*`` east of
  the reorder buffer, ``clk_core`` and ``rst_core_n`` at the north edge
  centre, AHB and ``clk_fab`` on the west edge above the row, scan pins above
  their chains.
* Each top SerDes port is on the south die edge straight below the lane pin it
  connects to.
* Top routing on M1 to M7, while M8 and M9 carry power. Plan die about 385 x 175 um.

Clocking
--------

``clk_core`` enters at the north edge centre. A buffered trunk runs down the gap
between the replay macros to the row, and a spine runs along the lanes' north
edges, tapping each lane's ``clk_core`` pin and the top's clusters. Both
corridors are reserved during placement.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - tree
     - limit
     - plan
     - split
   * - ``clk_core`` insertion
     - 595 ps
     - 550 ps
     - partition tree about 150 ps; top trunk and spine to the partition
       pins about 400 ps; the top's own clusters balanced to the partitions'
       latency from their timing views
   * - ``clk_core`` skew
     - 100 ps
     - 80 ps
     - across the top and all eight partitions
   * - lane clock insertion
     - 350 ps
     - 300 ps
     - from the partition pin; TX output flops on a short branch (target
       200 ps)
   * - lane clock skew
     - 80 ps
     - 60 ps
     - within a partition

Budgets hold at SS, 0.63 V and 100 C with 5% OCV, a setup uncertainty of 3% of
the period and a hold uncertainty of 10 ps:

* TX launch: the data must leave 832 ps before the next edge at the pin, so
  1280 - 832 - 38.4 (3%) = 409.6 ps, about 410 ps, remain for clock insertion,
  clock-to-output and the output wire. Plan: 200 ps insertion, about 60 ps
  clock-to-output, the rest for the wire from a flop at the pin.
* RX capture: data arrives 832 ps after the clock at the pin, so
  1279.872 - 832 - 38.4 = 409.5 ps remain for the input wire and setup, plus
  the capture flop's clock insertion. Hold allows any insertion below about
  800 ps.
* Packet-engine inputs: 1250 - 560 - 37.5 = 652.5 ps from the pin to the input
  register, against the mean clock arrival at the registers.
* Packet-engine outputs: 1250 - 625 - 37.5 = 587.5 ps from the output
  register's clock to the pin, against the same mean arrival.
* AHB: 2500 - 1000 - 75 = 1425 ps each way.
* Lane to top: the ``rxq_*`` and ``txq_credit`` outputs are flops, captured by
  the top's transport register at the row's middle. The farthest lane is
  about 190 um away, which fits in one cycle after 100 ps of skew (*plan*).
* Crossings: ``set_max_delay -ignore_clock_latency`` of 600 ps and
  ``set_false_path -hold`` on every crossing. Gray-pointer bits land within
  150 ps of each other.

Power
-----

* Partition: followpin rails, M5 and M6 straps, supply pins on M6, nothing
  above M6.
* Top: M7 straps joining the partitions' M6 pins, and an M8 and M9 mesh. The
  top's supply pins are its M9 straps.
* Static IR budget 3% per rail, shared because the drops add: 1% inside a
  partition (6.3 mV at 0.63 V) and 2% at the top (12.6 mV).
* Macro power: 8 mW per ``fakeram7_64x256``, 3 mW per ``fakeregfile_128x64``.

Power recovery
--------------

Release 1.1 signs off at 139.24 mW for the hierarchy (functional mode, typical
corner, the top bench's ``test=workload``). The power table of its sign-off
runs (``runs/power_release11.rst``) splits it as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - part
     - mW
     - note
   * - SRAM Liberty power
     - 31.22
     - 30.13 of it on the 14 port clock pins: 1.345 pJ on each edge,
       enabled or not, so 2.152 mW a pin at 800 MHz
   * - SRAM fixed figures (specification)
     - 34.00
     - added to each macro by the sign-off configuration, not reducible
   * - eight lanes (their own runs)
     - 58.40
     - 7.30 mW each: combinational logic 3.24, register clock pins 1.10,
       other register pins 1.69, clock buffers 1.25, clock gates 0.02
   * - top cells
     - 15.50
     - clock buffers 4.60, clock gates 0.03, register clock pins 4.08,
       other register pins 2.46, combinational logic 4.33

The parts add up to 139.12 mW. The instance table that they come from reads
0.12 mW less for the top than the top's run.

The SRAMs' enables are low most of the time. On the workload each register
file's read enable is high in 28% of the cycles and its write enable in 21%
(the enables of each macro, measured at its pins), and each replay buffer's
enable in 14%. Registers that hold their value through an enable on a
free-running clock draw little (0.26 mW of clock-pin power in a lane, 0.59 mW
at the top), and most of them load in most cycles. The levers, with the gain
predicted from the table:

* SRAM clock gating (RTL). Each register-file port clock and each replay
  buffer clock gets its own ``smc_clock_gate``, enabled by the macro's own
  enable for that port, SE on ``scan_en``. The macro acts only on an enabled
  edge, so the function is unchanged cycle for cycle. Predicted gain: the
  clock pins' power in the cycles whose enable is low, 2.152 mW x (6 x (0.72
  + 0.79) + 2 x 0.86) = 23.2 mW.
* Threshold-voltage recovery in the lane (ECO). On release 1.1's routed
  lane, every LVT or SLVT cell off the clock trees, the port cones and the
  Gray pointers' paths steps up to LVT or RVT while setup keeps 40 ps at the
  slow corner. Twins share footprint and pins, so no cell moves and no wire
  changes. Predicted gain 0.39 mW a lane, 3.1 mW for eight.
* Not taken: clock gating of the enable-held registers (under 0.5 mW at best,
  since their enables are high in most cycles), a lane clock tree of smaller
  buffers (at most 0.3 mW a lane, and a new tree moves the lane's insertion
  delay that the top is balanced against), and downsizing of logic (no gain
  in a trial that resized every cell).

Together the levers predict about 113 mW, 19% below release 1.1. The top is
built again from the patched RTL with its own flow; the lane keeps its
layout. Both keep release 1.1's ports, pins, pin order and outline.

Each SRAM clock pin now hangs on its own clock gate, which the tree builder
places as a sink of the register tree. The release 1.1 flow fed each SRAM
clock pin from a buffer beside the macro, above the nearest register leaf, so
that it arrived with the registers. That step finds no SRAM pin on
``clk_core`` any more, and the gates drive the macro pins from where placement
put them: at the slow corner the SRAM clock pins arrive 469 to 497 ps after
the clock port against a register mean of 383 ps (the placed tree). Reads
keep their slack, but every register-to-SRAM path needs more hold delay, and
the hold repair after the tree added 2,860 buffers against release 1.1's
2,270. Their power is in the sign-off figure.

The routed top then gets a scripted ECO before its own hold ECO. Every clock
cell that feeds only ``clk_core`` sinks arriving after 455 ps at SS, and none
before 425 ps, becomes its SLVT twin (the SRAM clock gates and the late gated
branches of the even arrival queue), so that the core skew keeps the 100 ps
limit against the lanes' earliest registers (about 367 ps). Any driver within
10 ps of the 320 ps slew limit becomes its SLVT twin as well. The top's hold
ECO follows and swaps data cells short of hold to RVT. No cell moves and no
wire changes.

Vt policy
---------

LVT first: flops and clock buffers are LVT. SLVT is used for the fast logic
where timing needs it, capped at 25% of cells. RVT serves only the hold ECOs
after routing: a cell on a path short of hold becomes its RVT twin, with the
same footprint (49 cells in each lane and 119 at the top in the release
run). From release 1.2 the lane's threshold-voltage recovery
also steps cells with setup slack up to LVT or RVT, flops among them (section
Power recovery).

Scan
----

* Shift mode: every clock port carries a 10 ns clock, ``scan_en`` = 1,
  ``test_mode`` = 1.
* One chain per clock domain per partition: lane N uses ``scan_in`` bits 3N to
  3N+2 (core, RX, TX). Bits 24 to 30 are the top's core-domain chains and bit
  31 the fabric chain.
* Chains never mix clock domains, so no lockup latches are needed. Flops are
  swapped to scan flops and chains are stitched after placement by location.
  No chain ends on a synchronizer's first stage.
* In RTL, ``scan_out`` is 0 and ``scan_in`` is unread.

Deskew and alignment
--------------------

Each deskew FIFO keeps the first marker entry after it starts seeking. Markers
are identical words, so when the lanes start seeking after a marker reached a
leading lane and before the same token's marker reached a lagging lane, the
leading lane keeps the next token's marker. On an idle link the FIFOs then
hold only markers and identical null frames, every check passes, and the
first responses fail. The metaframe count tells the two markers apart.
``smc_rx_align`` works as follows.

* Compare: on the way into the transport register, each lane's count
  (``rxq_data[4:1]``) is compared with lane 0's: equal, one ahead, one behind.
  The row checks then use these three registered bits a lane.
* Aligned: a marker row with equal counts on all eight lanes is the only
  thing that sets alignment.
* Bound: the rated skew (26.88 ns) is well under the least marker spacing
  (about 50 ns, see Lane words and metaframes), so a marker row holds markers
  of one token or of two consecutive tokens, and its counts differ by one at
  most. A row with counts further apart, or with lanes both ahead of and
  behind lane 0, means a lost word: the top realigns.
* Catch-up: a marker row whose counts differ by one clears alignment (the link
  leaves UP if it was UP) and pops the lanes with the older count alone, on
  their own ``rxq_pop``, up to and including their next marker, while the
  other lanes wait. A popped word is seen two cycles after its pop, so a lane
  may take only one lone pop more than the words it has returned since its
  older marker (a 2-bit credit a lane); joint pops still in flight at the
  start count as returned words. While the next marker's position is unknown
  a lagging lane is popped once every three cycles. When every lane has
  popped a marker with the newest count and owes no lone pop, joint pops
  resume; the rows up to the next marker row are dropped, and that row, with
  equal counts, sets alignment. A marker with another count, or a second
  marker on a lane that has caught up, realigns.
* Pop loop: joint pops keep the two-cycle loop from a push to its pop. The
  count compare is registered, and the catch-up start adds one AND term of
  registered bits to the pop decision.
* Limit: the lagging lanes hold only a marker and a few words when the
  mispairing arises, since it needs a metaframe that fits in the deskew FIFO
  while the leading lane waits for its next marker. On a loaded link a
  catch-up at one word every three cycles may not keep up; the FIFO then
  overflows and the top realigns, as on any overflow.

The device model's receiver pairs markers by the same rule.

Deskew tolerance
----------------

The rated lane-to-lane skew tolerance is

  tolerance = (``DESKEW_DEPTH`` - J) x 1.28 ns

where J is the number of deskew FIFO entries taken by other causes than skew:
skip words on one lane and not another, elastic-buffer bubbles, and the pop
loop through the registered ``rxq_*`` interface (two cycles from a push to its
pop).

* J = 3 words. Two come from the pop loop: an entry counted in ``rxq_level``
  after edge x is popped at edge x+2, so every lane holds two entries beyond
  the skew while the top waits for the slowest lane. One more covers the
  elastic buffer's synchronizer, which can resolve a pointer one core cycle
  late, and a skip word taken out on one lane and not on another at opposing
  100 ppm.
* ``DESKEW_DEPTH`` = 24 (range 8 to 24). Trial synthesis gave 12,122, 13,856
  and 15,680 cells a lane at depths 8, 16 and 24, and 35,638 cells at the top,
  so the whole design has 132,614, 146,486 and 161,078 instances. A depth of
  24 is nearest to the 187,000 of the requirements. Throughput does not depend
  on the depth.
* Rated tolerance: (24 - 3) x 1.28 ns = 26.88 ns (21 words). The requirements'
  20 ns at 16 words was the planning figure; at 16 words this rule gives
  16.64 ns.
* The top bench's ``test=skew_ppm +skew=20`` and the 40,000-cycle run put
  20.9 to 21.0 words of skew at the RX pins (the bench's phase offsets add up
  to one word to the requested skew). The sweep ``tests/deskew_sweep.py``
  (20 seeds, opposing 100 ppm, the device sending frames at full density)
  held the link on every seed at ``+skew=20`` and ``+skew=21`` (up to 21.96
  words at the pins), on 10 of 20 at ``+skew=22`` and on none at ``+skew=23``
  and ``+skew=24``. So the link fails to align on every seed two words beyond
  the rating, not one: the design review's "rating plus one word must fail"
  is not met as written. At the bench's default frame density the link held
  at ``+skew=24`` on 7 of 20 seeds, so the sweep uses full density. The
  bench's ``test=skew_ppm +skew=24 +expect_no_align`` shows the loss of
  alignment beyond the rating.

Latency
-------

A request passes from ``pe_req_*`` to the TX lane pins in at most 13 cycles,
core and lane cycles alike. On an idle link:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - clock
     - stage
   * - 1
     - core
     - input register
   * - 2
     - core
     - allocate and match
   * - 3
     - core
     - frame register
   * - 4
     - core
     - CRC register and replay-buffer write
   * - 5
     - core
     - transport register
   * - 6
     - core
     - TX FIFO write
   * - 7
     - lane
     - first synchronizer stage of the write pointer
   * - 8
     - lane
     - second synchronizer stage
   * - 9
     - lane
     - read, select and scramble
   * - 10
     - lane
     - output register at the pins

Worst case, with a marker and a diagnostic word ahead of the first data word:
5 x 1.25 (core edges after the accepting one) + 0.6 (write pointer to the
first synchronizer stage) + 1.28 (phase to the next ``tx_clk`` edge) + 3 x 1.28
(two synchronizer stages and the read stage) + 2 x 1.28 (marker and
diagnostic word) = 14.5 ns = 12 lane cycles (*plan*). The bench reports the
measured figure as ``tx_latency_cycles``. Waiting behind a replay, a full
window or a full TX FIFO is queueing, not latency.

TX reset ECO
------------

Release 1.0 learned of a TX reset on the core side only through the TX FIFO's
flush handshake. A pulse shorter than about 8 core cycles flushed the FIFO
while the credit stayed up for fewer than 8 cycles, so the top kept writing
words that were lost and the link left UP after only some pulses (3 of 8 in
``test=reset_tx_short``). Release 1.1 changes the lane alone, as an ECO on the
released lane's routed database, and keeps its pins, outline and pin order,
so that the top's layout is unchanged.

The lane now catches ``tx_rst_n`` in the core domain with a reset
synchronizer (``u_tx_core_reset``, asynchronous assertion). Its output falls
asynchronously while the core logic runs, so a two-flop synchronizer
(``u_tx_core_sync``) follows it, and only that output reaches the credit
logic. The credit register is 0 while the synchronized reset is low and for
a hold-off of ``HOLD_OFF`` = 8 cycles after it rises (``u_tx_credit.hold_off``,
four bits, reloaded while the reset is low, so a second pulse starts it
again). The shortest credit-0 run comes from a pulse that falls inside the
setup window of the first core edge: the two-flop synchronizer then shows it
low at one edge only, and the run is ``HOLD_OFF`` + 1 = 9 cycles, one more than
the top's stalled-lane rule of 8. A hold-off of 7 would leave that case at
exactly 8. The edges at the port are given in the interface specification,
section Resets.

The ECO follows the release's own flow. The patched RTL is synthesized with
the lane's settings, the fan-in cones of the changed register
(``u_tx_credit.txq_credit``) and of the eight new registers are copied from
that netlist into the released database, the old cone is swept, only the new
cells are placed (every released cell is locked meanwhile), the touched nets
are routed again globally and every signal net is routed again in detail
along those routes, and the lane's own scan hold ECO and final stage write
fill, GDS and views. The same cones applied to the released synthesis netlist
give the netlist that the equivalence check compares with the layout. The
new flip-flops without an asynchronous reset are scan flops, stitched into
the core chain after ``u_tx_credit.txq_credit[0]``. The two flops of
``u_tx_core_reset`` have an asynchronous reset and no scan twin in the kit,
like the lane's other reset synchronizers, so they stay off the chains.

