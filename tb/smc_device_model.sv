module smc_device_model (
  input  logic        out_clk [8],    // device transmit clocks (the controller's RX clocks)
  output logic [63:0] out_word [8],
  output logic [63:0] out_error [8],  // bits the channel inverts, for injected errors
  input  logic        in_clk [8],     // the controller's TX clocks
  input  logic [63:0] in_word [8]
);

  timeunit 1ns;
  timeprecision 1ps;

  import smc_tb_pkg::*;

  // SETTINGS (the bench writes these before the controller leaves reset)
  int token_period = 60;                 // device cycles between metaframe-start tokens
  int response_cycles = 8;               // memory access time
  int response_jitter = 4;               // extra random cycles, so that responses return out of order
  int response_odd_cycles = 0;           // extra cycles for odd tags, so that even tags return together
  bit hold_responses = 1'b0;             // send no new response frame
  int controller_queue_depth = 8;        // entries of the controller's arrival queue for each reorder-buffer bank
  int replay_timeout = 256;              // device cycles without acknowledgement progress
  int train_header_cycles = 16;          // header spacing while the link is not up
  bit dense_frames = 1'b0;               // a null frame whenever the lanes have room and nothing else is due
  int queue_limit = 2;                   // lane queue depth below which a frame may be written
  bit hold_receive = 1'b0;               // leave received frames unprocessed
  longint steady_from_ps = 0;            // protocol checks that need an undisturbed link start here
  bit check_timers = 1'b1;               // acknowledgement and header spacing checks
  int marker_spread_words = 6;           // markers of one token launch this close together on all lanes
  int debug_frames = 0;                  // print this many received frames

  // Device-to-controller errors
  int send_corrupt_every = 0;            // every Nth sequenced frame
  int send_corrupt_any_every = 0;        // every Nth frame of any kind
  bit send_corrupt_next_nak = 1'b0;      // the next frame that carries a NAK
  bit send_corrupt_last = 1'b0;          // the next sequenced frame that empties the response queue
  int send_corrupt_lane = -1;            // lane of the word that an injected error hits; -1 a random lane
  bit send_corrupt_next_null = 1'b0;     // the next null frame sent while device frames are unacknowledged
  bit send_corrupt_no_echo = 1'b0;       // every frame without the restart echo
  int send_marker_error_lane = -1;       // the next marker on this lane, three bits inverted
  int send_diag_error_lane = -1;         // the next diagnostic header on this lane, three bits inverted
  int near_error_every = 0;              // every Nth marker, diagnostic header or skip word, one or two bits
                                         // inverted, which the controller must still recognize

  // Controller-to-device errors
  int receive_corrupt_every = 0;         // every Nth sequenced frame
  int receive_corrupt_any_every = 0;     // every Nth frame of any kind
  int receive_corrupt_tag = -1;          // the first frame that carries this tag
  int receive_drop_tag = -1;             // the first frame that carries this tag is lost without a trace
  bit receive_corrupt_next_nak = 1'b0;   // the next frame that carries a NAK
  bit receive_corrupt_next_null = 1'b0;  // the next null frame
  bit receive_corrupt_down = 1'b0;       // every frame with link state DOWN
  bit receive_corrupt_final_ack = 1'b0;  // every frame whose ack covers all unacknowledged device frames
  int receive_burst_lane = -1;           // data words on this lane get one inverted bit ...
  longint receive_burst_until_ps = 0;    // ... until this time
  int response_hold_tag = -1;            // the response to this tag is not sent while set

  // RESULTS FOR THE BENCH
  logic [63:0] memory [logic [35:0]];
  longint tag_launch_ps [256];           // first launch of each tag's slot on the controller's pins
  bit tag_launch_valid [256];
  bit tag_after_marker [256];             // that slot's words followed a marker and diagnostic word
  int restart_count = 0;
  int frames_received = 0;
  int frames_bad = 0;
  int frames_sent = 0;
  int frames_corrupted = 0;              // sent with an injected error
  int frames_spoiled = 0;                // received and then treated as bad
  int frames_dropped = 0;
  int down_corrupted = 0;
  bit down_missed = 1'b0;                // a DOWN header was corrupted and no good one has arrived since
  int left_down_unseen = 0;              // good headers that left DOWN while down_missed was set
  int final_ack_corrupted = 0;
  int burst_words = 0;
  int duplicates_received = 0;
  int frames_resent = 0;
  int sequenced_received = 0;
  int replays_nak = 0;
  int one_parity_frames = 0;             // sequenced frames of three responses of one tag parity
  int one_parity_run_longest = 0;        // most of them back to back with the same parity
  int replays_timer = 0;
  int replays_link = 0;
  int realigns = 0;
  int link_drops = 0;
  int executed = 0;
  int last_corrupt_lane = -1;
  longint drop_replay_delay_ps = -1;     // from a dropped frame to its replay
  longint nak_repeat_delay_ps = -1;      // from a lost NAK frame to the next NAK header
  bit receiver_aligned = 1'b0;
  bit link_up = 1'b0;
  logic [1:0] peer_state = LINK_DOWN;
  bit restart_echo = 1'b0;               // header bit 27: the last good controller header said DOWN

  // FRAME LAYER STATE
  typedef struct packed {
    logic [7:0]  tag;
    logic [3:0]  opcode;
    logic [63:0] result;
    longint      ready_ps;
  } response_t;

  response_t responses [$];

  typedef struct packed {
    logic [7:0]   seq;
    logic [2:0]   slot_valid;
    logic [383:0] slots;
    longint       sent_ps;
  } sent_frame_t;

  typedef struct packed {
    logic        token;
    logic [63:0] data;
    logic [63:0] error;
  } out_entry_t;

  sent_frame_t unacked [$];
  out_entry_t  out_queue [8][$];
  logic [7:0]  next_seq = 8'd0;
  bit          replaying = 1'b0;
  int          replay_index = 0;
  bit          nak_replayed = 1'b0;
  int          ack_idle_cycles = 0;
  int          cycles_since_header = 0;
  int          cycles_since_token = 0;
  logic [7:0]  last_sent_ack = 8'd0;
  bit          last_sent_nak = 1'b0;
  logic [1:0]  last_sent_state = LINK_DOWN;
  bit          last_sent_echo = 1'b0;
  bit          duplicate_owed = 1'b0;
  bit          was_up = 1'b0;
  int          sequenced_sent = 0;
  int          one_parity_run = 0;
  logic        one_parity_last = 1'b0;
  int          bank_fill [2] = '{0, 0};
  longint      bank_fill_ps = 0;
  longint      room_short_ps = -1000000000;

  logic [7:0]   expected_seq = 8'd0;
  bit           nak_state = 1'b0;
  bit           loss_pending = 1'b0;   // an injected loss may leave the controller's frames ahead
  bit           seen_valid [256];
  logic [383:0] seen_slots [256];
  logic [2:0]   seen_slot_valid [256];
  longint       last_receive_ps = 0;
  longint       last_sequenced_ps = 0;
  int           drop_seq = -1;
  longint       drop_ps = 0;
  bit           nak_dropped = 1'b0;
  longint       nak_drop_ps = 0;
  int           replays_since_nak_drop = 0;
  longint       receive_injected_ps = -1000000000;
  longint       send_injected_ps = -1000000000;

  initial begin
    for (int seq = 0; seq < 256; seq++) begin
      seen_valid[seq] = 1'b0;
      seen_slots[seq] = '0;
      seen_slot_valid[seq] = '0;
    end
  end

  // DEVICE CLOCK
  logic clk_device = 1'b0;
  initial begin
    #0.37;
    forever #0.625 clk_device = ~clk_device;
  end

  longint unsigned random_state = 64'h0123_4567_89AB_CDEF;

  function automatic bit steady();
    return now_ps() >= steady_from_ps;
  endfunction

  // Outside the steady window a finding is only counted (and shown with debug_findings set)
  int suppressed_findings = 0;
  bit debug_findings = 1'b0;

  function automatic void check(bit condition, string reason);
    if (!condition && steady())
      fail(reason);
    if (!condition && !steady()) begin
      suppressed_findings++;
      if (debug_findings)
        $display("%0d ps: device finding outside the steady window: %s", now_ps(), reason);
    end
  endfunction

  // ======================================================================
  // RECEIVE LANES (controller to device)
  // ======================================================================
  typedef struct packed {
    logic        marker;
    logic [3:0]  count;          // a marker's metaframe count, from its diagnostic word
    logic        after_marker;   // first word after a marker and diagnostic word
    logic [63:0] data;
    longint      launch_ps;
  } lane_entry_t;

  lane_entry_t in_queue [8][$];
  bit          in_locked [8];
  bit          in_expect_diag [8];
  bit          in_previous_complete [8];
  logic [57:0] in_history [8];
  logic [31:0] in_crc [8];
  logic [31:0] in_previous_crc [8];
  int          in_words_since_marker [8];
  longint      in_last_marker_ps [8];
  longint      in_marker_launch_ps [8];
  longint      in_edge_ps [8];
  bit          lanes_disturbed = 1'b0;

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      in_locked[lane] = 1'b0;
      in_expect_diag[lane] = 1'b0;
      in_previous_complete[lane] = 1'b0;
      in_history[lane] = '1;
      in_crc[lane] = '1;
      in_previous_crc[lane] = '0;
      in_words_since_marker[lane] = 0;
      in_last_marker_ps[lane] = 0;
      in_marker_launch_ps[lane] = 0;
      in_edge_ps[lane] = 0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      tag_launch_ps[tag] = 0;
      tag_launch_valid[tag] = 1'b0;
      tag_after_marker[tag] = 1'b0;
    end
  end

  // Replay bursts on the controller's lanes, seen in lane 0's words (each carries a frame header).
  // A replayed frame is a sequenced frame behind the next new sequence number, and a burst is a run
  // of replayed frames with consecutive sequence numbers. Bursts count only while the bench measures.
  bit         burst_measure = 1'b0;
  logic [7:0] header_next_new = 8'd0;
  int         burst_frames = 0;
  logic [7:0] burst_last_seq = 8'd0;
  longint     burst_first_ps = 0;
  longint     burst_last_ps = 0;
  int         burst_count = 0;                // bursts of at least burst_min_frames frames
  int         burst_min_frames = 32;
  int         burst_slowest_ps = 0;           // largest mean launch spacing of those bursts
  int         burst_slowest_frames = 0;

  function automatic void close_burst();
    int spacing_ps;
    if (burst_measure && burst_frames >= burst_min_frames) begin
      spacing_ps = int'((burst_last_ps - burst_first_ps) / (burst_frames - 1));
      burst_count++;
      if (spacing_ps > burst_slowest_ps) begin
        burst_slowest_ps = spacing_ps;
        burst_slowest_frames = burst_frames;
      end
      if (debug_findings)
        $display("%0d ps: replay burst of %0d frames, %0d ps apart", now_ps(), burst_frames, spacing_ps);
    end
    burst_frames = 0;
  endfunction

  function automatic void note_header(logic [63:0] header, longint launch_ps);
    logic [7:0] seq;
    logic [7:0] behind;
    seq = header[15:8];
    behind = header_next_new - seq;
    if (header[26:25] == LINK_DOWN) begin
      close_burst();
      header_next_new = 8'd0;
      return;
    end
    if (!header[0])
      return;
    if (seq == header_next_new) begin
      close_burst();
      header_next_new++;
      return;
    end
    if (behind == 0 || behind > 64) begin
      close_burst();
      return;
    end
    if (burst_frames > 0 && seq == burst_last_seq + 8'd1) begin
      burst_frames++;
    end else begin
      close_burst();
      burst_frames = 1;
      burst_first_ps = launch_ps;
    end
    burst_last_seq = seq;
    burst_last_ps = launch_ps;
  endfunction

  task automatic receive_word(int lane, logic [63:0] word, longint launch_ps);
    lane_entry_t entry;
    bit is_marker;
    logic [57:0] history;
    in_words_since_marker[lane]++;
    is_marker = in_locked[lane] ? near(word, MARKER) : (word == MARKER);

    if (is_marker) begin
      if (in_locked[lane]) begin
        in_previous_crc[lane] = ~in_crc[lane];
        check(now_ps() - in_last_marker_ps[lane] <= 64 * CORE_PS + 12 * LANE_PS,
              $sformatf("lane %0d: markers %0d ps apart", lane, now_ps() - in_last_marker_ps[lane]));
        check(!in_expect_diag[lane], $sformatf("lane %0d: marker where the diagnostic word belongs", lane));
      end
      in_previous_complete[lane] = in_locked[lane];
      in_locked[lane] = 1'b1;
      in_last_marker_ps[lane] = now_ps();
      in_crc[lane] = '1;
      in_history[lane] = '1;
      in_expect_diag[lane] = 1'b1;
      in_words_since_marker[lane] = 0;
      in_marker_launch_ps[lane] = launch_ps;
    end else if (!in_locked[lane]) begin
      in_words_since_marker[lane] = 0;
    end else if (in_expect_diag[lane]) begin
      in_expect_diag[lane] = near(word, SKIP);
      check(!in_expect_diag[lane], $sformatf("lane %0d: TX underrun, skip word between marker and diagnostic word", lane));
      if (!in_expect_diag[lane]) begin
        check($countones(word[63:36] ^ DIAG_HEADER) <= 2, $sformatf("lane %0d: bad diagnostic header %h", lane, word));
        if (in_previous_complete[lane])
          check(word[31:0] == in_previous_crc[lane],
                $sformatf("lane %0d: lane CRC %h, expected %h", lane, word[31:0], in_previous_crc[lane]));
        // The marker entry goes in with its diagnostic word, which carries the metaframe count
        entry.marker = 1'b1;
        entry.count = word[35:32];
        entry.after_marker = 1'b0;
        entry.data = 64'd0;
        entry.launch_ps = in_marker_launch_ps[lane];
        in_queue[lane].push_back(entry);
      end
    end else if (!near(word, SKIP)) begin
      if (lane == receive_burst_lane && now_ps() < receive_burst_until_ps) begin
        word = word ^ (64'd1 << random_below(random_state, 64));
        burst_words++;
        receive_injected_ps = now_ps();
        loss_pending = 1'b1;
      end
      entry.marker = 1'b0;
      entry.count = 4'd0;
      entry.after_marker = in_words_since_marker[lane] == 2;
      history = in_history[lane];
      entry.data = descramble(word, history);
      in_history[lane] = history;
      entry.launch_ps = launch_ps;
      in_crc[lane] = crc32_word(in_crc[lane], entry.data);
      in_queue[lane].push_back(entry);
      if (lane == 0)
        note_header(entry.data, launch_ps);
    end

    // Lock is lost after 160 words without a marker
    if (in_words_since_marker[lane] > 160 && in_locked[lane]) begin
      in_locked[lane] = 1'b0;
      in_queue[lane].delete();
      lanes_disturbed = 1'b1;
    end
  endtask

  for (genvar lane = 0; lane < 8; lane++) begin : g_in
    always @(posedge in_clk[lane]) begin
      receive_word(lane, in_word[lane], in_edge_ps[lane]);
      in_edge_ps[lane] = now_ps();
    end
  end

  // ======================================================================
  // FRAME ASSEMBLY
  // ======================================================================
  bit marker_aligned = 1'b0;

  function automatic bit all_lanes_waiting();
    for (int lane = 0; lane < 8; lane++)
      if (in_queue[lane].size() == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic assemble();
    int markers;
    bit dropped;
    bit ahead;
    bit behind;
    bit far;
    logic [3:0] difference;
    logic [3:0] newest;
    longint first_ps;
    longint last_ps;
    logic [511:0] frame;
    longint launch_ps [8];
    bit after_marker [8];
    lane_entry_t entry;

    if (lanes_disturbed) begin
      marker_aligned = 1'b0;
      lanes_disturbed = 1'b0;
    end

    while (all_lanes_waiting()) begin
      markers = 0;
      first_ps = in_queue[0][0].launch_ps;
      last_ps = first_ps;
      for (int lane = 0; lane < 8; lane++) begin
        if (in_queue[lane][0].marker)
          markers++;
        if (in_queue[lane][0].launch_ps < first_ps)
          first_ps = in_queue[lane][0].launch_ps;
        if (in_queue[lane][0].launch_ps > last_ps)
          last_ps = in_queue[lane][0].launch_ps;
      end

      if (!marker_aligned) begin
        // Realign: drop words up to a marker on every lane, then pair markers of equal metaframe
        // count. Lanes with a count one behind the newest drop that marker and seek the next one.
        dropped = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          if (!in_queue[lane][0].marker) begin
            void'(in_queue[lane].pop_front());
            dropped = 1'b1;
          end
        end
        if (!dropped) begin
          ahead = 1'b0;
          behind = 1'b0;
          far = 1'b0;
          for (int lane = 0; lane < 8; lane++) begin
            difference = in_queue[lane][0].count - in_queue[0][0].count;
            if (difference == 4'd1)
              ahead = 1'b1;
            else if (difference == 4'd15)
              behind = 1'b1;
            else if (difference != 4'd0)
              far = 1'b1;
          end
          newest = in_queue[0][0].count + (ahead ? 4'd1 : 4'd0);
          if (far || (ahead && behind)) begin
            check(1'b0, "marker counts more than one apart");
            for (int lane = 0; lane < 8; lane++)
              void'(in_queue[lane].pop_front());
          end else if (!ahead && !behind) begin
            check(last_ps - first_ps <= marker_spread_words * LANE_PS, $sformatf("markers of count %0d launched %0d ps apart", newest, last_ps - first_ps));
            for (int lane = 0; lane < 8; lane++)
              void'(in_queue[lane].pop_front());
            marker_aligned = 1'b1;
            realigns++;
          end else begin
            for (int lane = 0; lane < 8; lane++)
              if (in_queue[lane][0].count != newest)
                void'(in_queue[lane].pop_front());
          end
        end
      end else if (markers == 8) begin
        check(last_ps - first_ps <= marker_spread_words * LANE_PS, $sformatf("markers of one token launched %0d ps apart", last_ps - first_ps));
        for (int lane = 1; lane < 8; lane++)
          check(in_queue[lane][0].count == in_queue[0][0].count, $sformatf("marker counts %0d on lane 0 and %0d on lane %0d", in_queue[0][0].count, in_queue[lane][0].count, lane));
        for (int lane = 0; lane < 8; lane++)
          void'(in_queue[lane].pop_front());
      end else if (markers == 0) begin
        for (int lane = 0; lane < 8; lane++) begin
          entry = in_queue[lane].pop_front();
          frame[64*lane +: 64] = entry.data;
          launch_ps[lane] = entry.launch_ps;
          after_marker[lane] = entry.after_marker;
        end
        receive_frame(frame, launch_ps, after_marker);
      end else begin
        check(1'b0, $sformatf("tokens not in the same frame position on all lanes (%0d of 8 lanes at a marker)", markers));
        marker_aligned = 1'b0;
      end
    end

    receiver_aligned = marker_aligned;
    for (int lane = 0; lane < 8; lane++)
      if (!in_locked[lane])
        receiver_aligned = 1'b0;
  endtask

  // ======================================================================
  // RECEIVE FRAMES
  // ======================================================================
  function automatic bit frame_has_tag(logic [511:0] frame, int tag);
    for (int slot = 0; slot < 3; slot++)
      if (frame[28 + slot] && frame[64 + 128*slot + 108 +: 8] == tag[7:0])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic receive_frame(logic [511:0] frame, longint launch_ps [8], bit after_marker [8]);
    logic [63:0] header;
    bit good;
    bit sequenced;
    logic [7:0] seq;
    logic [7:0] ack;
    logic [7:0] ahead;
    logic [7:0] behind;

    frames_received++;
    header = frame[63:0];
    sequenced = header[0];
    seq = header[15:8];
    good = frame[511:480] == frame_crc(frame);
    if (debug_frames > 0) begin
      debug_frames--;
      $display("device received frame %h (crc %h)", frame, frame_crc(frame));
    end
    check(good, $sformatf("frame CRC error on a controller frame with no injected error (header %h)", header));
    last_receive_ps = now_ps();

    // Injected losses
    if (good && receive_drop_tag >= 0 && sequenced && frame_has_tag(frame, receive_drop_tag)) begin
      receive_drop_tag = -1;
      frames_dropped++;
      drop_seq = seq;
      drop_ps = now_ps();
      receive_injected_ps = now_ps();
      loss_pending = 1'b1;
      return;
    end
    if (good && receive_corrupt_down && header[26:25] == LINK_DOWN) begin
      down_corrupted++;
      down_missed = 1'b1;
    end
    if (good && receive_corrupt_final_ack && unacked.size() != 0 && header[23:16] == next_seq)
      final_ack_corrupted++;
    if (good && (receive_corrupt_any_every > 0 && frames_received % receive_corrupt_any_every == 0
                 || receive_corrupt_every > 0 && sequenced && (sequenced_received + 1) % receive_corrupt_every == 0
                 || receive_corrupt_tag >= 0 && sequenced && frame_has_tag(frame, receive_corrupt_tag)
                 || receive_corrupt_next_nak && header[24]
                 || receive_corrupt_next_null && !sequenced
                 || receive_corrupt_down && header[26:25] == LINK_DOWN
                 || receive_corrupt_final_ack && unacked.size() != 0 && header[23:16] == next_seq)) begin
      if (sequenced && frame_has_tag(frame, receive_corrupt_tag))
        receive_corrupt_tag = -1;
      if (!sequenced)
        receive_corrupt_next_null = 1'b0;
      if (receive_corrupt_next_nak && header[24]) begin
        receive_corrupt_next_nak = 1'b0;
        nak_dropped = 1'b1;
        nak_drop_ps = now_ps();
        replays_since_nak_drop = 0;
      end
      if (sequenced)
        sequenced_received++;
      good = 1'b0;
      frames_spoiled++;
      receive_injected_ps = now_ps();
      loss_pending = 1'b1;
    end

    if (!good) begin
      frames_bad++;
      nak_state = 1'b1;
      return;
    end

    // Header fields
    check(header[7:1] == 0 && header[27] == 1'b0 && header[63:31] == 0 && frame[479:448] == 0,
          $sformatf("reserved header or frame bits set (header %h)", header));
    check(header[26:25] != 2'd3, "link state 3 in a header");
    check(sequenced == (header[30:28] != 0), $sformatf("sequenced bit does not match the slot bits (header %h)", header));
    ack = header[23:16];

    // A controller whose link is DOWN (core reset or link disabled) restarts its numbering, and so does the
    // device; a DOWN header carries no acknowledgement. The device echoes the restart (header bit 27) only
    // after it has discarded every old command, response and sequence number, and only while the last good
    // controller header said DOWN; lane retraining (TRAIN) never sets it.
    // The controller leaves DOWN only after this device has seen that DOWN and echoed its restart
    if (header[26:25] != LINK_DOWN && down_missed)
      left_down_unseen++;
    down_missed = 1'b0;
    peer_state = header[26:25];
    if (peer_state == LINK_DOWN) begin
      check(!sequenced, "sequenced frame with link state DOWN");
      if (next_seq != 0 || expected_seq != 0 || unacked.size() != 0 || responses.size() != 0)
        restart();
      restart_echo = 1'b1;
      return;
    end
    restart_echo = 1'b0;

    // NAK held until the expected frame arrives
    if (nak_dropped) begin
      nak_dropped = 1'b0;
      if (replays_since_nak_drop == 0) begin
        check(header[24], "the controller dropped its NAK before the expected frame arrived");
        nak_repeat_delay_ps = now_ps() - nak_drop_ps;
      end
    end

    check(!header[24] || now_ps() - send_injected_ps < 1000 * CORE_PS || now_ps() - room_short_ps < 1000 * CORE_PS,
          "the controller sent a NAK although no device frame was corrupted or short of room");
    receive_ack(ack);
    if (header[24] && !nak_replayed) begin
      nak_replayed = 1'b1;
      if (unacked.size() != 0) begin
        start_replay();
        replays_nak++;
      end
    end
    if (!header[24])
      nak_replayed = 1'b0;

    if (!sequenced)
      return;

    sequenced_received++;
    last_sequenced_ps = now_ps();
    ahead = seq - expected_seq;
    behind = expected_seq - seq;
    if (drop_seq == seq) begin
      drop_replay_delay_ps = now_ps() - drop_ps;
      drop_seq = -1;
    end

    if (seq == expected_seq) begin
      seen_valid[seq] = 1'b1;
      seen_slots[seq] = frame[447:64];
      seen_slot_valid[seq] = header[30:28];
      seen_valid[seq - 8'd128] = 1'b0;
      for (int slot = 0; slot < 3; slot++)
        if (header[28 + slot])
          execute(frame[64 + 128*slot +: 128], launch_ps[1 + 2*slot] < launch_ps[2 + 2*slot] ?
                  launch_ps[1 + 2*slot] : launch_ps[2 + 2*slot], after_marker[1 + 2*slot] || after_marker[2 + 2*slot]);
      expected_seq++;
      nak_state = 1'b0;
      loss_pending = 1'b0;
    end else if (behind >= 1 && behind <= 64) begin
      // A duplicate is dropped without NAK and answered with a header that carries the current ack
      duplicates_received++;
      duplicate_owed = 1'b1;
      if (seen_valid[seq])
        check(seen_slots[seq] == frame[447:64] && seen_slot_valid[seq] == header[30:28],
              $sformatf("replayed frame %0d differs from its first copy", seq));
    end else begin
      check(loss_pending, $sformatf("sequence gap: frame %0d while %0d is expected", seq, expected_seq));
      check(ahead <= 64, $sformatf("frame %0d is %0d ahead of the expected one", seq, ahead));
      nak_state = 1'b1;
    end
  endtask

  // ======================================================================
  // MEMORY
  // ======================================================================
  function automatic logic [63:0] read_word(logic [35:0] address);
    if (memory.exists(address))
      return memory[address];
    return memory_initial(address);
  endfunction

  task automatic execute(logic [127:0] slot, longint launch_ps, bit after_marker);
    logic [3:0] opcode;
    logic [35:0] address;
    logic [63:0] old;
    logic [7:0] tag;
    response_t response;
    executed++;
    opcode = slot[119:116];
    address = slot[99:64];
    tag = slot[115:108];
    check(slot[127:120] == 0, $sformatf("request slot bits 127:120 set (%h)", slot));
    check(opcode <= OP_CAS, $sformatf("illegal opcode %0d in a request slot", opcode));
    old = read_word(address);
    memory[address] = apply_operation(opcode, old, slot[63:0], slot[107:100]);
    tag_launch_ps[tag] = launch_ps;
    tag_launch_valid[tag] = 1'b1;
    tag_after_marker[tag] = after_marker;
    response.tag = tag;
    response.opcode = opcode;
    response.result = old;
    response.ready_ps = now_ps() + CORE_PS * (response_cycles + random_below(random_state, response_jitter + 1)
                                              + (tag[0] ? response_odd_cycles : 0));
    responses.push_back(response);
  endtask

  // ======================================================================
  // SEND FRAMES (device to controller)
  // ======================================================================
  task automatic restart();
    restart_count++;
    next_seq = 8'd0;
    expected_seq = 8'd0;
    unacked.delete();
    responses.delete();
    replaying = 1'b0;
    nak_state = 1'b0;
    nak_replayed = 1'b0;
    loss_pending = 1'b0;
    drop_seq = -1;
    duplicate_owed = 1'b0;
    for (int seq = 0; seq < 256; seq++)
      seen_valid[seq] = 1'b0;
  endtask

  task automatic receive_ack(logic [7:0] ack);
    logic [7:0] oldest;
    logic [7:0] moved;
    oldest = (unacked.size() != 0) ? unacked[0].seq : next_seq;
    moved = ack - oldest;
    if (moved > unacked.size()) begin
      check(1'b0, $sformatf("acknowledgement %0d outside the window %0d to %0d", ack, oldest, next_seq));
      return;
    end
    if (moved != 0)
      ack_idle_cycles = 0;
    for (int index = 0; index < moved; index++)
      void'(unacked.pop_front());
    replay_index = (replay_index > moved) ? replay_index - moved : 0;
  endtask

  task automatic start_replay();
    replaying = 1'b1;
    replay_index = 0;
    replays_since_nak_drop++;
  endtask

  function automatic bit queues_have_room();
    for (int lane = 0; lane < 8; lane++)
      if (out_queue[lane].size() > queue_limit)
        return 1'b0;
    return 1'b1;
  endfunction

  // A token's data bits 3:0 carry its metaframe count and bits 63:36 the diagnostic header's error bits
  logic [3:0] token_count = 4'd0;

  task automatic write_token();
    out_entry_t entry;
    for (int lane = 0; lane < 8; lane++) begin
      entry.token = 1'b1;
      entry.data = {60'd0, token_count};
      entry.error = 64'd0;
      if (send_marker_error_lane == lane) begin
        entry.error = 64'h0000_0100_0040_0001;
        send_marker_error_lane = -1;
        send_injected_ps = now_ps();
      end
      if (send_diag_error_lane == lane) begin
        entry.data |= 64'h0000_0070_0000_0000;
        send_diag_error_lane = -1;
        send_injected_ps = now_ps();
      end
      out_queue[lane].push_back(entry);
    end
    token_count++;
  endtask

  // The controller writes one response a core cycle into each bank and rejects a frame whose responses do not
  // fit its bank's arrival queue. Frames reach the controller about as far apart as they leave here, give or take
  // the lane timing, so a fill within two of the depth may already be short of room there.
  task automatic note_bank_fill(logic [2:0] slot_valid, logic [383:0] slots);
    int drained;
    int count [2];
    drained = int'((now_ps() - bank_fill_ps) / CORE_PS);
    bank_fill_ps = now_ps();
    count[0] = 0;
    count[1] = 0;
    for (int slot = 0; slot < 3; slot++)
      if (slot_valid[slot])
        count[slots[128*slot + 108]]++;
    for (int bank = 0; bank < 2; bank++) begin
      bank_fill[bank] = (bank_fill[bank] > drained) ? bank_fill[bank] - drained : 0;
      bank_fill[bank] += count[bank];
    end
    if (bank_fill[0] > controller_queue_depth - 2 || bank_fill[1] > controller_queue_depth - 2)
      room_short_ps = now_ps();
  endtask

  task automatic send_frame(logic [7:0] seq, logic [2:0] slot_valid, logic [383:0] slots, bit corrupt);
    logic [511:0] frame;
    out_entry_t entry;
    int lane;
    note_bank_fill(slot_valid, slots);
    frame = '0;
    frame[0] = slot_valid != 0;
    frame[15:8] = seq;
    frame[23:16] = expected_seq;
    frame[24] = nak_state;
    frame[26:25] = receiver_aligned ? LINK_UP : LINK_TRAIN;
    frame[27] = restart_echo;
    frame[30:28] = slot_valid;
    frame[447:64] = slots;
    frame[511:480] = frame_crc(frame);
    frames_sent++;
    if (send_corrupt_any_every > 0 && frames_sent % send_corrupt_any_every == 0)
      corrupt = 1'b1;
    if (send_corrupt_next_nak && nak_state) begin
      send_corrupt_next_nak = 1'b0;
      corrupt = 1'b1;
    end
    if (send_corrupt_no_echo && !restart_echo)
      corrupt = 1'b1;
    if (send_corrupt_next_null && slot_valid == 0 && unacked.size() != 0) begin
      send_corrupt_next_null = 1'b0;
      corrupt = 1'b1;
    end
    lane = random_below(random_state, 8);
    if (send_corrupt_lane >= 0)
      lane = send_corrupt_lane;
    for (int index = 0; index < 8; index++) begin
      entry.token = 1'b0;
      entry.data = frame[64*index +: 64];
      entry.error = (corrupt && index == lane) ? (64'd1 << random_below(random_state, 6)) : 64'd0;
      out_queue[index].push_back(entry);
    end
    if (corrupt) begin
      frames_corrupted++;
      last_corrupt_lane = lane;
      send_injected_ps = now_ps();
    end
    last_sent_ack = expected_seq;
    last_sent_nak = nak_state;
    last_sent_state = frame[26:25];
    last_sent_echo = restart_echo;
    duplicate_owed = 1'b0;
    cycles_since_header = 0;
  endtask

  function automatic bit response_ready();
    for (int index = 0; index < responses.size(); index++)
      if (responses[index].ready_ps <= now_ps() && responses[index].tag != response_hold_tag)
        return 1'b1;
    return 1'b0;
  endfunction

  // Ready responses in arrival order, up to three, whatever their tag parity
  function automatic int pick_responses(output int picked [3]);
    int count;
    count = 0;
    for (int index = 0; index < responses.size() && count < 3; index++) begin
      if (responses[index].ready_ps <= now_ps() && responses[index].tag != response_hold_tag) begin
        picked[count] = index;
        count++;
      end
    end
    return count;
  endfunction

  task automatic build_frame();
    sent_frame_t sent;
    int picked [3];
    int count;
    int slot_order [3];
    int other;
    int swap;
    int even_count;
    bit corrupt;

    count = pick_responses(picked);
    sent.seq = next_seq;
    sent.slot_valid = '0;
    sent.slots = '0;
    sent.sent_ps = now_ps();

    // Responses in varying slots
    for (int slot = 0; slot < 3; slot++)
      slot_order[slot] = slot;
    for (int slot = 2; slot > 0; slot--) begin
      other = random_below(random_state, slot + 1);
      swap = slot_order[slot];
      slot_order[slot] = slot_order[other];
      slot_order[other] = swap;
    end
    even_count = 0;
    for (int index = 0; index < count; index++) begin
      sent.slots[128*slot_order[index] +: 128] = {8'd0, responses[picked[index]].opcode, responses[picked[index]].tag,
                                                  44'd0, responses[picked[index]].result};
      sent.slot_valid[slot_order[index]] = 1'b1;
      if (!responses[picked[index]].tag[0])
        even_count++;
    end
    for (int index = count - 1; index >= 0; index--)
      responses.delete(picked[index]);

    // Frames of three responses of one tag parity, and the longest run of them back to back
    if (count == 3 && (even_count == 0 || even_count == 3)) begin
      one_parity_frames++;
      one_parity_run = (one_parity_run > 0 && one_parity_last == (even_count == 0)) ? one_parity_run + 1 : 1;
      one_parity_last = even_count == 0;
      if (one_parity_run > one_parity_run_longest)
        one_parity_run_longest = one_parity_run;
    end else begin
      one_parity_run = 0;
    end

    sequenced_sent++;
    corrupt = send_corrupt_every > 0 && sequenced_sent % send_corrupt_every == 0;
    if (send_corrupt_last && responses.size() == 0) begin
      send_corrupt_last = 1'b0;
      corrupt = 1'b1;
    end
    unacked.push_back(sent);
    next_seq++;
    send_frame(sent.seq, sent.slot_valid, sent.slots, corrupt);
  endtask

  task automatic transmit_cycle();
    bit header_owed;
    sent_frame_t sent;

    // Link state
    link_up = receiver_aligned && peer_state == LINK_UP;
    if (!link_up && was_up)
      link_drops++;
    if (link_up && !was_up && unacked.size() != 0) begin
      start_replay();
      replays_link++;
    end
    was_up = link_up;

    // Replay timer
    if (unacked.size() != 0)
      ack_idle_cycles++;
    else
      ack_idle_cycles = 0;
    if (ack_idle_cycles >= replay_timeout && link_up) begin
      ack_idle_cycles = 0;
      start_replay();
      replays_timer++;
    end

    // Timer checks against the controller
    if (check_timers && link_up && unacked.size() != 0 && !replaying && now_ps() - receive_injected_ps > 600 * CORE_PS) begin
      check(now_ps() - unacked[0].sent_ps <= 240 * CORE_PS,
            $sformatf("device frame %0d not acknowledged %0d ps after it was sent", unacked[0].seq,
                      now_ps() - unacked[0].sent_ps));
      if (now_ps() - unacked[0].sent_ps > 60 * CORE_PS)
        check(now_ps() - last_receive_ps <= 32 * CORE_PS + 16 * LANE_PS,
              $sformatf("no controller header for %0d ps while frames are unacknowledged", now_ps() - last_receive_ps));
    end

    // Metaframe-start token
    cycles_since_token++;
    if (cycles_since_token >= token_period) begin
      cycles_since_token = 0;
      write_token();
    end

    cycles_since_header++;
    if (!queues_have_room())
      return;

    if (replaying && !link_up)
      replaying = 1'b0;
    if (replaying && replay_index >= unacked.size())
      replaying = 1'b0;

    if (replaying) begin
      unacked[replay_index].sent_ps = now_ps();
      sent = unacked[replay_index];
      replay_index++;
      frames_resent++;
      send_frame(sent.seq, sent.slot_valid, sent.slots, 1'b0);
      return;
    end

    if (link_up && unacked.size() < 64 && !hold_responses && response_ready()) begin
      build_frame();
      return;
    end

    header_owed = expected_seq != last_sent_ack || nak_state != last_sent_nak
                  || (receiver_aligned ? LINK_UP : LINK_TRAIN) != last_sent_state
                  || restart_echo != last_sent_echo || duplicate_owed
                  || cycles_since_header >= 28 && (unacked.size() != 0 || nak_state
                                                   || now_ps() - last_sequenced_ps < 400 * CORE_PS)
                  || cycles_since_header >= train_header_cycles && !link_up;
    if (header_owed || dense_frames)
      send_frame(next_seq, 3'b000, '0, 1'b0);
  endtask

  always @(posedge clk_device) begin
    if (!hold_receive)
      assemble();
    transmit_cycle();
  end

  // ======================================================================
  // SEND LANES
  // ======================================================================
  int          out_control_words [8];
  bit          out_diag_pending [8];
  logic [27:0] out_diag_error [8];
  logic [3:0]  out_diag_count [8];
  logic [57:0] out_history [8];
  logic [31:0] out_crc [8];
  logic [31:0] out_previous_crc [8];

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      out_diag_pending[lane] = 1'b0;
      out_diag_error[lane] = '0;
      out_diag_count[lane] = '0;
      out_history[lane] = '1;
      out_crc[lane] = '1;
      out_previous_crc[lane] = '0;
      out_control_words[lane] = 0;
    end
  end

  function automatic bit entry_is_control(logic [63:0] word);
    return word == MARKER || word == SKIP || word[63:36] == DIAG_HEADER;
  endfunction

  // One or two inverted bits, in the 28 header bits only for a diagnostic word
  function automatic logic [63:0] near_error(bit diagnostic);
    logic [63:0] error;
    int first;
    int second;
    first = random_below(random_state, diagnostic ? 28 : 64) + (diagnostic ? 36 : 0);
    second = random_below(random_state, diagnostic ? 28 : 64) + (diagnostic ? 36 : 0);
    error = 64'd1 << first;
    if (random_below(random_state, 4) != 0)
      error |= 64'd1 << second;
    return error;
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_out
    always @(negedge out_clk[lane]) begin
      out_entry_t entry;
      logic [63:0] word;
      logic [63:0] error;
      logic [57:0] history;
      error = 64'd0;
      if (out_diag_pending[lane]) begin
        out_diag_pending[lane] = 1'b0;
        word = {DIAG_HEADER ^ out_diag_error[lane], out_diag_count[lane], out_previous_crc[lane]};
      end else if (out_queue[lane].size() != 0) begin
        entry = out_queue[lane].pop_front();
        error = entry.error;
        if (entry.token) begin
          word = MARKER;
          out_previous_crc[lane] = ~out_crc[lane];
          out_crc[lane] = '1;
          out_history[lane] = '1;
          out_diag_pending[lane] = 1'b1;
          out_diag_error[lane] = entry.data[63:36];
          out_diag_count[lane] = entry.data[3:0];
        end else begin
          history = out_history[lane];
          word = scramble(entry.data, history);
          out_history[lane] = history;
          out_crc[lane] = crc32_word(out_crc[lane], entry.data);
        end
      end else begin
        word = SKIP;
      end
      if (near_error_every > 0 && error == 0 && entry_is_control(word)) begin
        out_control_words[lane]++;
        if (out_control_words[lane] % near_error_every == 0)
          error = near_error(word[63:36] == DIAG_HEADER);
      end
      out_word[lane] <= word;
      out_error[lane] <= error;
    end
  end

endmodule
