// Lane partition testbench: a far-end lane transmitter and a model of the top drive every port and check it.
module smc_lane_tb;

  // LANE FORMAT
  localparam logic [63:0] MARKER = 64'h4B1E_D3A7_96C5_0F2D;
  localparam logic [63:0] SKIP = 64'h1E0F_87C3_E1F0_783C;
  localparam logic [27:0] DIAG_HEADER = 28'hD1A6_C0D;      // diagnostic word bits 63:36; 35:32 hold the count
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [57:0] SCRAMBLER_SEED = {58{1'b1}};
  localparam int LOCK_TIMEOUT_WORDS = 160;
  localparam int LOCK_LOSS_MARGIN_WORDS = 24;

  // LANE SIZES
  localparam int DESKEW_DEPTH = 24;
  localparam int TX_FIFO_ENTRIES = 8;
  localparam int HISTORY = 4096;
  localparam int HISTORY_MASK = HISTORY - 1;

  // WORD KINDS AT THE FAR-END TRANSMITTER
  // An error aimed at KIND_DIAG hits the 28 header bits, one aimed at KIND_DIAG_CRC the CRC field of a diag word.
  localparam int KIND_NONE = 0;
  localparam int KIND_MARKER = 1;
  localparam int KIND_DIAG = 2;
  localparam int KIND_DIAG_CRC = 3;
  localparam int KIND_SKIP = 4;
  localparam int KIND_DATA = 5;

  // RECEIVE CHECKER STATES
  localparam int CHECK_WAIT_MARKER = 0;
  localparam int CHECK_PENDING = 1;
  localparam int CHECK_SYNCED = 2;
  localparam int CHECK_IGNORE = 3;

  // CLOCKS AND RESETS
  logic clk_core;
  logic rx_clk;
  logic tx_clk;
  logic rst_core_n;
  logic rx_rst_n;
  logic tx_rst_n;
  logic tx_clock_enable;
  logic always_enabled;

  // DUT PORTS
  logic [63:0] rx_data;
  logic [63:0] tx_data;
  logic        rxq_pop;
  logic        rxq_realign;
  logic        rxq_valid;
  logic        rxq_marker;
  logic [63:0] rxq_data;
  logic [4:0]  rxq_level;
  logic        txq_valid;
  logic        txq_token;
  logic [63:0] txq_data;
  logic [3:0]  txq_credit;
  logic        ln_rx_locked;
  logic        ln_crc_error;
  logic        ln_rx_overflow;
  logic        scan_en;
  logic        test_mode;
  logic [2:0]  scan_in;
  logic [2:0]  scan_out;

  smc_lane dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .tx_data(tx_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid),
    .rxq_marker(rxq_marker),
    .rxq_data(rxq_data),
    .rxq_level(rxq_level),
    .txq_valid(txq_valid),
    .txq_token(txq_token),
    .txq_data(txq_data),
    .txq_credit(txq_credit),
    .ln_rx_locked(ln_rx_locked),
    .ln_crc_error(ln_crc_error),
    .ln_rx_overflow(ln_rx_overflow),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  int rx_ppm;
  int tx_ppm;
  real core_period_ns;
  longint core_period_fs;
  longint rx_period_fs;
  longint tx_period_fs;
  int error_count;
  logic checks_enabled;
  logic verbose;

  // GENERATED VECTORS
  logic [63:0] scrambler_vectors [0:32];
  logic [63:0] stream_vectors [0:511];
  logic [64:0] entry_vectors [0:255];
  logic [31:0] count_vectors [0:3];

  // FUNCTIONS OF THE LANE FORMAT
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] value;
    value = crc;
    for (int index = 0; index < 64; index++) begin
      if (value[0] ^ word[index])
        value = (value >> 1) ^ CRC_POLYNOMIAL;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  // Returns {next state, word}; state bit 57 is the newest line bit
  function automatic logic [121:0] scramble_word(input logic [57:0] state, input logic [63:0] word,
                                                 input logic descramble);
    logic [57:0] history;
    logic [63:0] result;
    history = state;
    for (int index = 0; index < 64; index++) begin
      result[index] = word[index] ^ history[19] ^ history[0];
      history = {descramble ? word[index] : result[index], history[57:1]};
    end
    return {history, result};
  endfunction

  function automatic int ones(input logic [63:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 64; index++)
      count += int'(value[index]);
    return count;
  endfunction

  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic int below(input logic [63:0] random, input int limit);
    return int'(random[40:10] % limit);
  endfunction

  // Distinct random bit positions in [lsb, lsb + width)
  function automatic logic [63:0] error_bits(input logic [63:0] random, input int count, input int lsb,
                                             input int width);
    logic [63:0] mask;
    logic [63:0] value;
    int placed;
    int position;
    mask = '0;
    value = random;
    placed = 0;
    while (placed < count) begin
      value = next_random(value);
      position = lsb + below(value, width);
      if (!mask[position]) begin
        mask[position] = 1'b1;
        placed++;
      end
    end
    return mask;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] result;
    result = value * 32'h9E37_79B1;
    result = result ^ (result >> 15);
    result = result * 32'h85EB_CA6B;
    return result ^ (result >> 13);
  endfunction

  // Data words carry their serial number multiplied by an odd constant, so every bit toggles
  localparam logic [31:0] SERIAL_FACTOR = 32'h9E37_79B1;
  localparam logic [31:0] SERIAL_INVERSE = 32'h0E8B_2F51;

  function automatic logic [63:0] rx_payload(input int unsigned serial);
    return {mix(serial), serial * SERIAL_FACTOR};
  endfunction

  function automatic int unsigned rx_serial_of(input logic [63:0] data);
    return data[31:0] * SERIAL_INVERSE;
  endfunction

  function automatic logic [63:0] tx_payload(input int unsigned serial);
    return {mix(serial ^ 32'h5A5A_5A5A), (serial ^ 32'hA5A5_A5A5) * SERIAL_FACTOR};
  endfunction

  // Line stream delayed by offset bits, as the pins see it; a change of offset is a bit slip
  function automatic logic [63:0] at_pins(input logic [63:0] word, input logic [63:0] previous, input int offset);
    if (offset == 0)
      return word;
    return (word << offset) | (previous >> (64 - offset));
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // CLOCK GENERATORS
  // Edge times are kept in femtoseconds and rounded to the 1 ps step, so the mean frequency is exact. The period
  // may change while the clock runs.
  task automatic drive_clock(ref logic clock, ref logic enable, ref longint period_fs, input longint phase_fs);
    longint edge_fs;
    longint now_ps;
    longint target_ps;
    clock = 1'b0;
    now_ps = 0;
    edge_fs = phase_fs;
    forever begin
      target_ps = edge_fs / 1000;
      #(real'(target_ps - now_ps) / 1000.0);
      now_ps = target_ps;
      if (enable || clock)
        clock = ~clock;
      edge_fs += period_fs / 2;
    end
  endtask

  // FAR-END TRANSMITTER CONTROL
  logic        rx_markers_enable;
  logic        rx_use_vectors;
  logic        rx_marker_sweep;
  logic        rx_decoys;
  int          rx_skip_percent;
  int          rx_max_data;
  int          rx_offset;
  int          rx_offset_next;
  int          rx_error_kind;
  int          rx_error_count;
  logic [63:0] rx_error_mask;
  logic        rx_error_pending;

  // FAR-END TRANSMITTER STATE
  logic [63:0] rx_random;
  logic        rx_send_diag;
  int          rx_words_left;
  int unsigned rx_serial;
  logic [31:0] rx_crc;
  logic [31:0] rx_crc_last;
  logic [3:0]  rx_count;
  logic [57:0] rx_scrambler;
  logic [63:0] rx_previous;
  int          rx_words_since_marker;
  int          rx_markers_sent;
  int          rx_vector_delay;
  int          rx_vector_index;
  int          rx_slips;
  int          rx_decoys_sent;

  // RECEIVER REFERENCE STATE
  // The reference classifies each line word as the specification says, so it also covers words that errors move
  // out of the two-bit tolerance.
  logic        reference_expect_diag;
  logic [31:0] reference_crc;
  logic [31:0] reference_crc_last;
  logic [57:0] reference_descrambler;
  int unsigned reference_entries;
  int          rx_expected_crc_errors;
  logic        rx_expected_marker [0:HISTORY-1];
  logic [63:0] rx_expected_data [0:HISTORY-1];
  int unsigned entry_of_serial [0:HISTORY-1];

  task automatic reference_receive(input logic [63:0] word, input logic genuine_data, input int unsigned serial);
    logic [121:0] descrambled;
    if (reference_expect_diag) begin
      reference_expect_diag = 1'b0;
      if (ones({36'h0, word[63:36] ^ DIAG_HEADER}) > 2 || word[31:0] != reference_crc_last)
        rx_expected_crc_errors++;
      // The marker entry goes in with the diagnostic word, whose bits 35:32 are its count
      rx_expected_marker[reference_entries & HISTORY_MASK] = 1'b1;
      rx_expected_data[reference_entries & HISTORY_MASK] = {59'd0, word[35:32], 1'b0};
      reference_entries++;
    end else if (ones(word ^ MARKER) <= 2) begin
      reference_crc_last = ~reference_crc;
      reference_crc = '1;
      reference_descrambler = SCRAMBLER_SEED;
      reference_expect_diag = 1'b1;
    end else if (ones(word ^ SKIP) > 2) begin
      descrambled = scramble_word(reference_descrambler, word, 1'b1);
      reference_descrambler = descrambled[121:64];
      reference_crc = crc32_word(reference_crc, descrambled[63:0]);
      rx_expected_marker[reference_entries & HISTORY_MASK] = 1'b0;
      rx_expected_data[reference_entries & HISTORY_MASK] = descrambled[63:0];
      if (genuine_data)
        entry_of_serial[serial & HISTORY_MASK] = reference_entries;
      reference_entries++;
    end
  endtask

  // FAR-END TRANSMITTER
  always @(posedge rx_clk) begin : far_end_transmitter
    logic [63:0] word;
    logic [63:0] flips;
    logic [63:0] data;
    logic [121:0] scrambled;
    logic hit;
    int kind;
    if (rx_use_vectors) begin
      // The word before the last is a whole skip word at the offset, so it is held at the end
      if (!rx_rst_n || rx_vector_delay > 0) begin
        rx_data <= stream_vectors[int'(count_vectors[0]) - 2];
        if (rx_rst_n)
          rx_vector_delay--;
      end else begin
        rx_data <= stream_vectors[rx_vector_index];
        if (rx_vector_index < int'(count_vectors[0]) - 2)
          rx_vector_index++;
      end
    end else if (rx_decoys) begin
      // Markers with one wrong bit, outside the lane stream, for the hunting check at every offset
      word = MARKER ^ (64'h1 << (rx_decoys_sent % 64));
      rx_decoys_sent++;
      rx_data <= at_pins(word, rx_previous, rx_offset);
      rx_previous = word;
      rx_offset = rx_offset_next;
    end else begin
      rx_random = next_random(rx_random);
      flips = '0;
      data = '0;
      if (rx_send_diag) begin
        word = {DIAG_HEADER, rx_count, rx_crc_last};
        rx_count++;
        kind = KIND_DIAG;
        rx_send_diag = 1'b0;
      end else if (below(rx_random, 100) < rx_skip_percent) begin
        word = SKIP;
        kind = KIND_SKIP;
      end else if (rx_words_left == 0 && rx_markers_enable) begin
        word = MARKER;
        kind = KIND_MARKER;
        rx_crc_last = ~rx_crc;
        rx_crc = '1;
        rx_scrambler = SCRAMBLER_SEED;
        rx_send_diag = 1'b1;
        rx_words_left = 1 + below(next_random(rx_random), rx_max_data);
      end else begin
        data = rx_payload(rx_serial);
        rx_crc = crc32_word(rx_crc, data);
        scrambled = scramble_word(rx_scrambler, data, 1'b0);
        rx_scrambler = scrambled[121:64];
        word = scrambled[63:0];
        kind = KIND_DATA;
        if (rx_words_left > 0)
          rx_words_left--;
      end

      // Injected errors
      hit = rx_error_pending && (kind == rx_error_kind || (kind == KIND_DIAG && rx_error_kind == KIND_DIAG_CRC));
      if (kind == KIND_MARKER && rx_marker_sweep)
        flips[rx_markers_sent % 64] = 1'b1;
      if (hit && rx_error_mask != 0)
        flips = rx_error_mask;
      else if (hit && rx_error_kind == KIND_DIAG)
        flips = error_bits(rx_random, rx_error_count, 36, 28);
      else if (hit && rx_error_kind == KIND_DIAG_CRC)
        flips = error_bits(rx_random, rx_error_count, 0, 32);
      else if (hit)
        flips = error_bits(rx_random, rx_error_count, 0, 64);
      if (hit)
        rx_error_pending = 1'b0;
      word = word ^ flips;
      reference_receive(word, kind == KIND_DATA && flips == 0, rx_serial);
      if (kind == KIND_DATA)
        rx_serial++;

      // Line position
      if (kind == KIND_MARKER) begin
        rx_words_since_marker = 0;
        rx_markers_sent++;
      end else begin
        rx_words_since_marker++;
      end

      rx_data <= at_pins(word, rx_previous, rx_offset);
      rx_previous = word;
      rx_offset = rx_offset_next;
    end
  end

  // RECEIVE CHECKER STATE
  logic        rx_pop_enable;
  logic        rx_pop_force;
  logic        rx_threshold_vary;
  logic        rx_threshold_full;
  int          rx_pop_threshold;
  logic        rxq_pop_safe;
  logic        rxq_pop_previous;
  logic        rxq_pop_safe_previous;
  logic        overflow_before_pop;
  int          rx_check_state;
  int unsigned rx_check_next;
  int unsigned rx_check_last;
  int          rx_popped;
  int          rx_resyncs;
  int          vector_start;
  int          vector_next;
  int          underflow_window;
  int          overflow_window;
  int          overflow_pulses;
  int          crc_error_pulses;
  int          lock_rises;
  int          lock_falls;
  logic        lock_must_hold;
  logic        lock_previous;
  int          underflows_seen;
  int          ignore_falls;
  logic        rx_restart_allowed;
  logic [63:0] rx_random_core;

  task automatic restart_rx_check();
    rx_check_state = CHECK_WAIT_MARKER;
  endtask

  task automatic check_vector_entry(input logic marker, input logic [63:0] data);
    if (rx_check_state == CHECK_WAIT_MARKER) begin
      if (!marker)
        fail($sformatf("vectors: first entry is data %h, not a marker", data));
      else
        rx_check_state = CHECK_PENDING;
    end else if (rx_check_state == CHECK_PENDING) begin
      if (!marker) begin
        vector_start = -1;
        for (int index = 1; index < int'(count_vectors[1]); index++)
          if (entry_vectors[index] == {1'b0, data} && entry_vectors[index - 1][64])
            vector_start = index;
        if (vector_start < 0) begin
          fail($sformatf("vectors: data %h is not the first word of any metaframe", data));
        end else begin
          rx_check_state = CHECK_SYNCED;
          vector_next = vector_start + 1;
          rx_resyncs++;
        end
      end
    end else begin
      if (vector_next >= int'(count_vectors[1]))
        fail($sformatf("vectors: entry {%b, %h} after the last expected one", marker, data));
      else if (entry_vectors[vector_next] != {marker, data})
        fail($sformatf("vectors: entry %0d is {%b, %h}, expected %h", vector_next, marker, data,
                       entry_vectors[vector_next]));
      vector_next++;
    end
  endtask

  // Entries are checked in order against the receiver reference. After a restart the first entry must be a
  // marker, and the data entry after it must begin a metaframe later than the last entry checked. While words
  // are being lost in the elastic buffer, any marker may start such a restart.
  task automatic check_rx_entry(input logic marker, input logic [63:0] data);
    int unsigned entry;
    rx_popped++;
    if (marker && (data[63:5] != 0 || data[0]))
      fail($sformatf("marker entry carries data %h besides its count", data));
    if (rx_use_vectors) begin
      check_vector_entry(marker, data);
    end else if (rx_check_state == CHECK_IGNORE) begin
      if (marker && ln_rx_locked && lock_falls > ignore_falls)
        rx_check_state = CHECK_PENDING;
    end else if (rx_check_state == CHECK_WAIT_MARKER) begin
      if (!marker)
        fail($sformatf("first entry after a restart is data %h, not a marker", data));
      else
        rx_check_state = CHECK_PENDING;
    end else if (rx_check_state == CHECK_PENDING) begin
      if (!marker) begin
        entry = entry_of_serial[rx_serial_of(data) & HISTORY_MASK];
        if (rx_expected_data[entry & HISTORY_MASK] != data || !rx_expected_marker[(entry - 1) & HISTORY_MASK])
          fail($sformatf("data %h after a marker is not the first word of a metaframe", data));
        else if (rx_resyncs > 0 && entry <= rx_check_last)
          fail($sformatf("entry %0d came again after a restart (last checked %0d)", entry, rx_check_last));
        rx_check_state = CHECK_SYNCED;
        rx_check_next = entry + 1;
        rx_check_last = entry;
        rx_resyncs++;
      end
    end else if (marker && rx_restart_allowed) begin
      rx_check_state = CHECK_PENDING;
    end else begin
      if (rx_expected_marker[rx_check_next & HISTORY_MASK] != marker)
        fail($sformatf("entry %0d: marker flag %b, expected %b", rx_check_next, marker,
                       rx_expected_marker[rx_check_next & HISTORY_MASK]));
      else if (rx_expected_data[rx_check_next & HISTORY_MASK] != data)
        fail($sformatf("entry %0d: data %h, expected %h", rx_check_next, data,
                       rx_expected_data[rx_check_next & HISTORY_MASK]));
      rx_check_last = rx_check_next;
      rx_check_next++;
    end
  endtask

  // RECEIVE WORD INTERFACE
  // A pop is issued only when the level seen, less the pop already on the port, is above zero. A threshold keeps
  // entries waiting, as skew between lanes does at the top. A full FIFO can overflow at the edge before the pop
  // arrives, and the pop then finds it empty. An overflow pulse that is not an underflow restarts the check.
  always @(posedge clk_core) begin : receive_consumer
    int available;
    logic pop;
    if (checks_enabled) begin
      if (rxq_valid && !rxq_pop_previous)
        fail("rxq_valid without a pop at the previous edge");
      if (rxq_pop_previous && rxq_pop_safe_previous && !rxq_valid && flush_window == 0 && !overflow_before_pop)
        fail("a pop of a non-empty deskew FIFO returned no entry");
      if (rxq_pop_previous && !rxq_pop_safe_previous && !rxq_valid)
        underflows_seen++;
      if (ln_rx_overflow && !(rxq_pop_previous && !rxq_valid) && !rx_restart_allowed)
        restart_rx_check();
      if (rxq_valid)
        check_rx_entry(rxq_marker, rxq_data);
      if (rxq_level > DESKEW_DEPTH)
        fail($sformatf("rxq_level %0d above the depth", rxq_level));
    end
    rxq_pop_previous <= rxq_pop;
    rxq_pop_safe_previous <= rxq_pop_safe;
    overflow_before_pop <= ln_rx_overflow;
    rx_random_core = next_random(rx_random_core);
    available = int'(rxq_level) - int'(rxq_pop);
    pop = rx_pop_enable && available > 0 && available >= rx_pop_threshold;
    if (rx_threshold_full && below(rx_random_core, 100) < 30)
      pop = 1'b0;
    rxq_pop <= rx_pop_force || pop;
    rxq_pop_safe <= available > 0;
    if (rx_threshold_full)
      rx_pop_threshold = DESKEW_DEPTH - 1;
    else if (!rx_threshold_vary)
      rx_pop_threshold = 0;
    else if (below(rx_random_core, 256) == 0)
      rx_pop_threshold = below(next_random(rx_random_core), DESKEW_DEPTH - 3);
    if (rx_pop_force && int'(rxq_level) <= int'(rxq_pop))
      underflow_window = 6;
  end

  // LANE STATUS MONITOR
  always @(posedge clk_core) begin : status_monitor
    if (verbose && (ln_crc_error || ln_rx_overflow || ln_rx_locked != lock_previous))
      $display("at %0.3f ns: crc_error %b, overflow %b, locked %b", $realtime, ln_crc_error, ln_rx_overflow,
               ln_rx_locked);
    if (checks_enabled) begin
      if (ln_crc_error)
        crc_error_pulses++;
      if (ln_rx_overflow) begin
        overflow_pulses++;
        if (overflow_window == 0 && underflow_window == 0 && flush_window == 0)
          fail("ln_rx_overflow pulse with no overflow or underflow");
      end
      if (ln_rx_locked && !lock_previous)
        lock_rises++;
      if (!ln_rx_locked && lock_previous) begin
        lock_falls++;
        if (lock_must_hold)
          fail("lock lost while markers arrive at the locked offset");
      end
    end
    if (underflow_window > 0)
      underflow_window--;
    lock_previous <= ln_rx_locked;
  end

  // TRANSMIT WRITER CONTROL AND STATE
  logic        tx_write_enable;
  int          tx_write_percent;
  logic        tx_token_hold;
  logic        tx_first_write_due;
  logic        tx_flush_pending;
  logic        tx_flush_seen;
  int          tx_first_writes;
  int          tx_token_gap;
  int          tx_cycles_since_token;
  logic [63:0] tx_random;
  int unsigned tx_written;
  int unsigned tx_floor;
  logic        tx_expected_token [0:HISTORY-1];
  logic [63:0] tx_expected_data [0:HISTORY-1];
  int          tx_writes_counted;
  int          tx_returned_last;
  int unsigned tx_observed;
  int unsigned tx_observed_base;
  logic        tx_credit_exact;
  int          tx_credit_previous;
  logic        tx_valid_previous;

  // TRANSMIT WORD INTERFACE
  // A write is issued only when the credit seen, less the write already on the port, is above zero. After a
  // core or TX reset the credit must fall to 0 for the flush and come back; the first write after that is a token.
  always @(posedge clk_core) begin : transmit_writer
    logic write;
    logic token;
    logic [63:0] token_data;
    int returned;
    tx_random = next_random(tx_random);

    // End of a flush
    if (tx_flush_pending && rst_core_n && txq_credit == 0)
      tx_flush_seen = 1'b1;
    if (tx_flush_pending && rst_core_n && tx_flush_seen && txq_credit != 0) begin
      tx_flush_pending = 1'b0;
      tx_first_write_due = 1'b1;
      tx_observed_base = tx_observed;
      tx_writes_counted = 0;
      tx_returned_last = -TX_FIFO_ENTRIES;
      tx_token_hold = 1'b0;
    end

    // Credit accounting
    if (checks_enabled && !tx_flush_pending && rst_core_n && tx_rst_n) begin
      if (txq_credit > TX_FIFO_ENTRIES)
        fail($sformatf("txq_credit %0d above the FIFO size", txq_credit));
      returned = int'(txq_credit) + tx_writes_counted - TX_FIFO_ENTRIES;
      if (returned < tx_returned_last)
        fail($sformatf("credit went back: %0d entries returned, %0d before", returned, tx_returned_last));
      if (returned > int'(tx_observed - tx_observed_base) + 2)
        fail($sformatf("%0d entries returned but only %0d seen at tx_data", returned,
                       tx_observed - tx_observed_base));
      if (tx_credit_exact && int'(txq_credit) != tx_credit_previous - int'(tx_valid_previous))
        fail($sformatf("txq_credit %0d after a write count of %0d from %0d", txq_credit,
                       int'(tx_valid_previous), tx_credit_previous));
      if (txq_valid && txq_credit == 0)
        fail("a write was issued with no credit");
      tx_returned_last = returned;
    end
    tx_credit_previous = int'(txq_credit);
    tx_valid_previous = txq_valid;
    tx_writes_counted += int'(txq_valid);

    // Next write
    write = tx_write_enable && rst_core_n && (int'(txq_credit) > int'(txq_valid));
    write = write && !(tx_flush_pending && tx_flush_seen);
    write = write && (tx_first_write_due || below(tx_random, 100) < tx_write_percent);
    token = tx_first_write_due || (!tx_token_hold && tx_cycles_since_token >= tx_token_gap);
    token_data = next_random(tx_random);
    if (write) begin
      // A token's data bits 3:0 are its metaframe count; the other bits are random and ignored
      tx_expected_token[tx_written & HISTORY_MASK] = token;
      tx_expected_data[tx_written & HISTORY_MASK] = token ? {60'd0, token_data[3:0]} : tx_payload(tx_written);
      if (tx_first_write_due) begin
        tx_floor = tx_written;
        tx_first_writes++;
      end
      tx_first_write_due = 1'b0;
      txq_valid <= 1'b1;
      txq_token <= token;
      txq_data <= token ? token_data : tx_payload(tx_written);
      tx_written++;
      if (token) begin
        tx_cycles_since_token = 0;
        tx_token_gap = 16 + below(next_random(tx_random), 44);
      end
    end else begin
      txq_valid <= 1'b0;
      txq_token <= 1'b0;
      txq_data <= next_random(tx_random);
    end
    tx_cycles_since_token++;
  end

  // TRANSMIT CHECKER STATE
  int unsigned tx_read;
  logic        tx_expect_diag;
  logic [3:0]  tx_expected_count;
  logic        tx_seen_marker;
  logic        tx_after_tx_reset;
  int          tx_ignore_words;
  logic [31:0] tx_crc;
  logic [31:0] tx_crc_expected;
  logic        tx_crc_known;
  logic [57:0] tx_descrambler;
  int          tx_markers_seen;
  int          tx_data_seen;
  logic        tx_reset_request;

  // TRANSMIT WORDS AT THE PINS
  always @(posedge tx_clk) begin : transmit_checker
    logic [121:0] descrambled;
    logic [63:0] data;
    if (!tx_rst_n || tx_reset_request) begin
      tx_reset_request = 1'b0;
      tx_ignore_words = 6;
      tx_after_tx_reset = 1'b1;
      tx_seen_marker = 1'b0;
      tx_expect_diag = 1'b0;
    end else if (tx_ignore_words > 0) begin
      tx_ignore_words--;
    end else if (checks_enabled) begin
      if (tx_expect_diag) begin
        tx_expect_diag = 1'b0;
        if (tx_data[63:36] != DIAG_HEADER)
          fail($sformatf("diag word %h has a bad header", tx_data));
        else if (tx_data[35:32] != tx_expected_count)
          fail($sformatf("diag word %h, expected metaframe count %h", tx_data, tx_expected_count));
        else if (tx_crc_known && tx_data[31:0] != tx_crc_expected)
          fail($sformatf("diag word %h, expected lane CRC %h", tx_data, tx_crc_expected));
      end else if (tx_data == MARKER) begin
        if (tx_read < tx_floor)
          tx_read = tx_floor;
        if (tx_read >= tx_written)
          fail("marker with no token written");
        else if (!tx_expected_token[tx_read & HISTORY_MASK])
          fail($sformatf("marker where data entry %0d was expected", tx_read));
        tx_expected_count = tx_expected_data[tx_read & HISTORY_MASK][3:0];
        tx_read++;
        tx_observed++;
        tx_markers_seen++;
        tx_crc_expected = ~tx_crc;
        tx_crc_known = tx_seen_marker;
        tx_crc = '1;
        tx_descrambler = SCRAMBLER_SEED;
        tx_expect_diag = 1'b1;
        tx_seen_marker = 1'b1;
        tx_after_tx_reset = 1'b0;
      end else if (tx_data != SKIP) begin
        descrambled = scramble_word(tx_descrambler, tx_data, 1'b1);
        tx_descrambler = descrambled[121:64];
        data = descrambled[63:0];
        tx_crc = crc32_word(tx_crc, data);
        tx_data_seen++;
        if (tx_after_tx_reset)
          fail($sformatf("word %h before the first marker after a TX reset", tx_data));
        else if (tx_read >= tx_written)
          fail($sformatf("data %h with no entry written", data));
        else if (tx_expected_token[tx_read & HISTORY_MASK] || tx_expected_data[tx_read & HISTORY_MASK] != data)
          fail($sformatf("tx entry %0d: data %h, expected %h (token %b)", tx_read, data,
                         tx_expected_data[tx_read & HISTORY_MASK], tx_expected_token[tx_read & HISTORY_MASK]));
        tx_read++;
        tx_observed++;
      end
    end
  end

  // RESET MONITOR
  // Ports are checked from the second edge of a core reset until it ends. A lane reset reaches the core side
  // through synchronizers, so its checks start later.
  int core_reset_edges;
  int rx_reset_edges;
  int tx_reset_edges;
  int flush_window;
  logic rx_reset_request;

  always @(posedge clk_core) begin : reset_monitor
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    rx_reset_edges = rx_rst_n ? 0 : rx_reset_edges + 1;
    tx_reset_edges = tx_rst_n ? 0 : tx_reset_edges + 1;
    if (rx_reset_request || !rx_rst_n) begin
      rx_reset_request = 1'b0;
      flush_window = 16;
    end else if (!rst_core_n) begin
      flush_window = 4;
    end else if (flush_window > 0) begin
      flush_window--;
    end
    if (checks_enabled && core_reset_edges >= 2) begin
      if (txq_credit != 0 || rxq_level != 0 || rxq_valid)
        fail($sformatf("core reset: credit %0d, level %0d, valid %b", txq_credit, rxq_level, rxq_valid));
      if (ln_rx_locked || ln_crc_error || ln_rx_overflow)
        fail("core reset: a lane status output is set");
    end
    if (checks_enabled && rx_reset_edges >= 8) begin
      if (rxq_level != 0 || rxq_valid || ln_rx_locked)
        fail($sformatf("RX reset: level %0d, valid %b, locked %b", rxq_level, rxq_valid, ln_rx_locked));
    end
    if (checks_enabled && tx_reset_edges >= 8 && txq_credit != 0)
      fail($sformatf("TX reset: credit %0d", txq_credit));
  end

  // SEQUENCE HELPERS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_lock(input int cycles, input string where);
    int waited;
    waited = 0;
    while (!ln_rx_locked && waited < cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (!ln_rx_locked)
      fail($sformatf("%s: no lock within %0d core cycles", where, cycles));
  endtask

  task automatic quiet_tokens();
    tx_token_hold = 1'b1;
    wait_core(40);
  endtask

  task automatic expect_idle_credit(input string where);
    tx_write_enable = 1'b0;
    wait_core(60);
    if (txq_credit != TX_FIFO_ENTRIES)
      fail($sformatf("%s: credit %0d when idle, expected %0d", where, txq_credit, TX_FIFO_ENTRIES));
    if (tx_read != tx_written)
      fail($sformatf("%s: %0d entries written, %0d seen at tx_data", where, tx_written, tx_read));
    tx_write_enable = 1'b1;
  endtask

  task automatic inject(input int kind, input int count, input int settle);
    rx_error_kind = kind;
    rx_error_count = count;
    rx_error_pending = 1'b1;
    while (rx_error_pending)
      @(posedge rx_clk);
    wait_core(settle);
  endtask

  task automatic inject_mask(input int kind, input logic [63:0] mask, input int settle);
    rx_error_mask = mask;
    inject(kind, 0, settle);
    rx_error_mask = '0;
  endtask

  // Three wrong bits in one of three arrangements: side by side, a pair and one far away, spread evenly
  function automatic logic [63:0] three_bits(input int round);
    logic [63:0] mask;
    int first;
    first = round % 64;
    mask = '0;
    mask[first] = 1'b1;
    case (round % 3)
      0: begin
        mask[(first + 1) % 64] = 1'b1;
        mask[(first + 2) % 64] = 1'b1;
      end
      1: begin
        mask[(first + 1) % 64] = 1'b1;
        mask[(first + 33) % 64] = 1'b1;
      end
      default: begin
        mask[(first + 21) % 64] = 1'b1;
        mask[(first + 42) % 64] = 1'b1;
      end
    endcase
    return mask;
  endfunction

  function automatic real random_fraction_ns();
    tx_random = next_random(tx_random);
    return real'(below(tx_random, 1000)) / 1000.0;
  endfunction

  // Resets are asserted and released between clock edges, at a random point
  task automatic reset_core(input int cycles);
    quiet_tokens();
    #(random_fraction_ns());
    rst_core_n = 1'b0;
    rx_pop_enable = 1'b0;
    rx_threshold_vary = 1'b0;
    lock_must_hold = 1'b0;
    tx_flush_pending = 1'b1;
    tx_flush_seen = 1'b0;
    wait_core(cycles);
    #(random_fraction_ns());
    rst_core_n = 1'b1;
    restart_rx_check();
    rx_pop_enable = 1'b1;
  endtask

  task automatic reset_rx(input int cycles);
    int waited;
    rx_threshold_vary = 1'b0;
    #(random_fraction_ns());
    lock_must_hold = 1'b0;
    rx_rst_n = 1'b0;
    rx_reset_request = 1'b1;
    wait_core(cycles);
    #(random_fraction_ns());
    rx_rst_n = 1'b1;
    waited = 0;
    while (ln_rx_locked && waited < 20) begin
      @(posedge clk_core);
      waited++;
    end
    if (ln_rx_locked)
      fail("ln_rx_locked did not fall for an RX reset");
    wait_core(8);
    restart_rx_check();
  endtask

  task automatic reset_tx(input int cycles);
    quiet_tokens();
    #(random_fraction_ns());
    tx_rst_n = 1'b0;
    tx_reset_request = 1'b1;
    tx_flush_pending = 1'b1;
    tx_flush_seen = 1'b0;
    wait_core(cycles);
    #(random_fraction_ns());
    tx_rst_n = 1'b1;
  endtask

  // First transfers after a reset: the write or pop goes out at the first edge that shows credit or level
  task automatic first_write_after_reset(input string where, input int first_writes);
    int waited;
    waited = 0;
    while (tx_first_writes == first_writes && waited < 300) begin
      @(posedge clk_core);
      waited++;
    end
    if (tx_first_writes == first_writes)
      fail($sformatf("%s: credit did not fall to 0 for the flush and come back", where));
  endtask

  task automatic first_pop_after_reset(input string where);
    int waited;
    waited = 0;
    while (rxq_level == 0 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (rxq_level == 0)
      fail($sformatf("%s: no receive entry after the reset", where));
    @(posedge clk_core);
    if (!rxq_pop)
      fail($sformatf("%s: the first entry was not popped at once", where));
    rx_threshold_vary = 1'b1;
  endtask

  // Reset lengths in core cycles, from a single short pulse upwards
  function automatic int reset_cycles(input int round);
    case (round % 6)
      0: return 1;
      1: return 20;
      2: return 2;
      3: return 45;
      4: return 4;
      default: return 9;
    endcase
  endfunction

  // TESTS
  task automatic test_traffic(input int cycles);
    rx_threshold_vary = 1'b1;
    wait_core(cycles / 2);
    expect_idle_credit("traffic");
    wait_core(cycles / 2);
  endtask

  // Hunting needs an exact marker: a wrong bit in each of the 64 places must not give lock
  task automatic hunt_through_bad_markers(input string where);
    int sweep_start;
    sweep_start = rx_markers_sent;
    while (rx_markers_sent < sweep_start + 66)
      @(posedge rx_clk);
    if (ln_rx_locked)
      fail($sformatf("%s: locked on markers with a bit error while hunting", where));
    rx_marker_sweep = 1'b0;
    wait_lock(1500, where);
    wait_core(300);
    lock_must_hold = 1'b1;
  endtask

  task automatic test_errors();
    int markers;
    // Every marker from the start of the run has one wrong bit
    lock_must_hold = 1'b0;
    rx_rst_n = 1'b1;
    hunt_through_bad_markers("first hunt");
    rx_threshold_vary = 1'b1;

    // Two wrong bits on a marker, skip or diag header are tolerated
    for (int round = 0; round < 40; round++) begin
      inject(KIND_MARKER, 1 + round % 2, 40);
      inject(KIND_SKIP, 1 + round % 2, 0);
      inject(KIND_DIAG, 1 + round % 2, 0);
    end
    wait_core(150);
    if (crc_error_pulses != 0)
      fail($sformatf("%0d lane CRC errors from tolerated bit errors", crc_error_pulses));

    // While hunting, 67 markers with one wrong bit in turn at each of the 64 offsets must not give lock. They
    // start during an RX reset, so that no exact marker comes just before them.
    lock_must_hold = 1'b0;
    rx_threshold_vary = 1'b0;
    rx_rst_n = 1'b0;
    rx_reset_request = 1'b1;
    rx_decoys = 1'b1;
    wait_core(20);
    restart_rx_check();
    rx_rst_n = 1'b1;
    for (int offset = 0; offset < 64; offset++) begin
      rx_offset_next = offset;
      repeat (67) @(posedge rx_clk);
    end
    rx_decoys = 1'b0;
    wait_core(20);
    if (ln_rx_locked || lock_rises != 1)
      fail("locked on markers with a bit error while hunting");
    wait_lock(1500, "lock after the hunting check");
    wait_core(300);
    lock_must_hold = 1'b1;
    rx_threshold_vary = 1'b1;

    // A third wrong bit, and any error in the data or the CRC field, is reported once per metaframe
    for (int round = 0; round < 40; round++) begin
      inject(KIND_MARKER, 3, 100);
      inject(KIND_SKIP, 3 + round % 2, 0);
      inject(KIND_DIAG, 3 + round % 4, 0);
      inject(KIND_DIAG_CRC, 1 + round % 3, 0);
      inject(KIND_DATA, 1 + round % 3, 0);
    end
    // Every missed marker is followed by a good one, so that lock holds
    for (int round = 0; round < 64; round++) begin
      inject_mask(KIND_MARKER, three_bits(round), 0);
      markers = rx_markers_sent;
      while (rx_markers_sent == markers)
        @(posedge rx_clk);
    end
    inject(KIND_DIAG, 28, 150);
  endtask

  task automatic test_lock();
    int words;
    int left;
    int waited;
    // Markers stop: lock holds for 160 words and is then lost. Popping stops shortly before, and the entries
    // left in the deskew FIFO must be dropped when the first marker after the new lock arrives.
    lock_must_hold = 1'b0;
    rx_markers_enable = 1'b0;
    @(posedge rx_clk);
    while (ln_rx_locked && rx_words_since_marker < LOCK_TIMEOUT_WORDS + 200) begin
      if (rx_words_since_marker >= LOCK_TIMEOUT_WORDS - 4)
        rx_pop_enable = 1'b0;
      @(posedge clk_core);
    end
    words = rx_words_since_marker;
    if (ln_rx_locked)
      fail("lock held with no marker for 360 words");
    else if (words < LOCK_TIMEOUT_WORDS)
      fail($sformatf("lock lost after only %0d words without a marker", words));
    else if (words > LOCK_TIMEOUT_WORDS + LOCK_LOSS_MARGIN_WORDS)
      fail($sformatf("lock held for %0d words without a marker", words));
    wait_core(3);
    left = rxq_level;
    if (left < 2)
      fail($sformatf("%0d entries left in the deskew FIFO when lock was lost", left));
    rx_markers_enable = 1'b1;
    wait_lock(1200, "lock after markers return");
    waited = 0;
    while (int'(rxq_level) >= left && waited < 300) begin
      @(posedge clk_core);
      waited++;
    end
    if (int'(rxq_level) >= left)
      fail("entries from before the loss of lock were not dropped");
    restart_rx_check();
    rx_pop_enable = 1'b1;
    rx_threshold_vary = 1'b1;
    wait_core(600);
    lock_must_hold = 1'b1;
    wait_core(600);

    // Bit slip: the offset moves, lock is lost and found again at the new offset
    for (int slip = 0; slip < 3; slip++) begin
      lock_must_hold = 1'b0;
      ignore_falls = lock_falls;
      rx_check_state = CHECK_IGNORE;
      rx_offset_next = (rx_offset + 1 + below(next_random(rx_random), 62)) % 64;
      rx_slips++;
      while (ln_rx_locked)
        @(posedge clk_core);
      wait_lock(1500, "lock after a bit slip");
      wait_core(700);
      lock_must_hold = 1'b1;
      wait_core(300);
    end
  endtask

  task automatic test_overflow();
    int pulses;
    int resyncs;
    longint normal_period_fs;
    int underflows;
    int waited;
    // Popping stops until the deskew FIFO overflows, and starts again a random time later
    for (int round = 0; round < 16; round++) begin
      pulses = overflow_pulses;
      overflow_window = 1;
      rx_pop_enable = 1'b0;
      waited = 0;
      while (overflow_pulses == pulses && waited < 300) begin
        @(posedge clk_core);
        waited++;
      end
      if (overflow_pulses == pulses)
        fail("no ln_rx_overflow pulse when the deskew FIFO overflowed");

      // Odd rounds start popping when the FIFO is full again, so the first pop may meet a second overflow
      if (round % 2 == 1) begin
        waited = 0;
        while (rxq_level != DESKEW_DEPTH && waited < 300) begin
          @(posedge clk_core);
          waited++;
        end
      end else begin
        wait_core(3 + below(next_random(tx_random), 50));
      end
      restart_rx_check();
      rx_pop_enable = 1'b1;
      wait_core(20);
      overflow_window = 0;
      wait_core(100 + below(next_random(tx_random), 200));
    end

    normal_period_fs = core_period_fs;

    // Pops at every edge until some find the FIFO empty; each of those pulses ln_rx_overflow
    pulses = overflow_pulses;
    underflows = underflows_seen;
    rx_pop_force = 1'b1;
    wait_core(300);
    rx_pop_force = 1'b0;
    wait_core(8);
    if (overflow_pulses - pulses != underflows_seen - underflows)
      fail($sformatf("%0d ln_rx_overflow pulses for %0d pops of an empty FIFO", overflow_pulses - pulses,
                     underflows_seen - underflows));
    wait_core(200);
    if (underflows_seen == 0)
      fail("no pop of an empty FIFO took place");

    // Popping only at 15 or 16 entries, and then not every time, keeps the FIFO full much of the time, where
    // a pop and a push meet or the FIFO overflows
    overflow_window = 1;
    rx_threshold_full = 1'b1;
    wait_core(3000);
    rx_threshold_full = 1'b0;
    wait_core(20);
    overflow_window = 0;
    wait_core(100);

    // The core clock runs 30% slow for a while, so the elastic buffer overflows. Every lost word is reported,
    // and the deskew FIFO restarts at a marker after it.
    pulses = overflow_pulses;
    resyncs = rx_resyncs;
    overflow_window = 1;
    rx_restart_allowed = 1'b1;
    core_period_fs = normal_period_fs * 130 / 100;
    core_period_fs = core_period_fs - core_period_fs % 2;
    wait_core(400);
    core_period_fs = normal_period_fs;
    wait_core(300);
    overflow_window = 0;
    rx_restart_allowed = 1'b0;
    if (overflow_pulses == pulses)
      fail("no ln_rx_overflow pulse when the elastic buffer overflowed");
    if (rx_resyncs == resyncs)
      fail("no restart at a marker after words were lost in the elastic buffer");
    wait_core(200);

    // Realignment drops the FIFO and restarts at the next marker
    rx_threshold_vary = 1'b1;
    for (int round = 0; round < 8; round++) begin
      wait_core(below(next_random(tx_random), 300));
      rx_pop_enable = 1'b0;
      wait_core(2);
      rxq_realign <= 1'b1;
      restart_rx_check();
      @(posedge clk_core);
      rxq_realign <= 1'b0;
      wait_core(1 + below(next_random(tx_random), 4));
      rx_pop_enable = 1'b1;
      wait_core(300);
    end
  endtask

  task automatic test_credit();
    // With tx_clk stopped every write takes one credit at the edge after it
    for (int round = 0; round < 3; round++) begin
      expect_idle_credit("credit");
      tx_write_enable = 1'b0;
      tx_clock_enable = 1'b0;
      wait_core(20);
      tx_credit_exact = 1'b1;
      tx_write_percent = 100 - 30 * round;
      tx_write_enable = 1'b1;
      wait_core(60);
      if (txq_credit != 0)
        fail($sformatf("credit %0d after filling the FIFO with tx_clk stopped", txq_credit));
      tx_credit_exact = 1'b0;
      tx_clock_enable = 1'b1;
      wait_core(100);
    end
    tx_write_percent = 100;
    wait_core(2000);
  endtask

  task automatic test_vectors();
    wait_core(int'(count_vectors[0]) * 2 + 1500);
    if (rx_check_state != CHECK_SYNCED)
      fail("vectors: the receive entries never lined up with the expected ones");
    else if (vector_start > int'(count_vectors[3]))
      fail($sformatf("vectors: output began at entry %0d, after entry %0d", vector_start, count_vectors[3]));
    else if (vector_next != int'(count_vectors[1]))
      fail($sformatf("vectors: %0d of %0d entries came out", vector_next, count_vectors[1]));
    if (crc_error_pulses != int'(count_vectors[2]))
      fail($sformatf("vectors: %0d lane CRC errors, expected %0d", crc_error_pulses, count_vectors[2]));
  endtask

  // SELF-CHECK OF THE BENCH FUNCTIONS AGAINST THE GENERATED VECTORS
  task automatic check_format_functions();
    logic [57:0] state;
    logic [57:0] back;
    logic [121:0] result;
    logic [31:0] crc;
    state = SCRAMBLER_SEED;
    back = SCRAMBLER_SEED;
    crc = '1;
    for (int index = 0; index < 16; index++) begin
      result = scramble_word(state, scrambler_vectors[index], 1'b0);
      state = result[121:64];
      if (result[63:0] !== scrambler_vectors[16 + index])
        fail($sformatf("bench scrambler word %0d: %h, expected %h", index, result[63:0],
                       scrambler_vectors[16 + index]));
      result = scramble_word(back, scrambler_vectors[16 + index], 1'b1);
      back = result[121:64];
      if (result[63:0] !== scrambler_vectors[index])
        fail($sformatf("bench descrambler word %0d: %h", index, result[63:0]));
      crc = crc32_word(crc, scrambler_vectors[index]);
    end
    if (~crc !== scrambler_vectors[32][31:0])
      fail($sformatf("bench lane CRC %h, expected %h", ~crc, scrambler_vectors[32][31:0]));
  endtask

  // WATCHDOG
  initial begin : watchdog
    #200000;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN SEQUENCE
  initial begin : main_sequence
    int markers_before;
    int first_writes;
    longint core_phase_fs;
    longint rx_phase_fs;
    longint tx_phase_fs;
    error_count = 0;
    checks_enabled = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rx_ppm=%d", rx_ppm))
      rx_ppm = 100;
    if (!$value$plusargs("tx_ppm=%d", tx_ppm))
      tx_ppm = -100;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.25;
    core_period_fs = longint'(core_period_ns * 1.0e6);
    core_period_fs = core_period_fs - core_period_fs % 2;
    // A positive offset in ppm is a faster clock
    rx_period_fs = longint'(1280000) - longint'(128 * rx_ppm / 100);
    tx_period_fs = longint'(1280000) - longint'(128 * tx_ppm / 100);
    $readmemh("tests/cases/lane_scrambler.hex", scrambler_vectors);
    $readmemh("tests/cases/lane_rx_stream.hex", stream_vectors);
    $readmemh("tests/cases/lane_rx_entries.hex", entry_vectors);
    $readmemh("tests/cases/lane_rx_counts.hex", count_vectors);
    $display("smc_lane_tb: test %s, seed %0d, clk_core %0d fs, rx_clk %0d fs, tx_clk %0d fs", test_name, seed,
             core_period_fs, rx_period_fs, tx_period_fs);
    check_format_functions();

    // Initial state of every bench process
    rst_core_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    tx_clock_enable = 1'b1;
    always_enabled = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_data = '0;
    rxq_pop = 1'b0;
    rxq_pop_safe = 1'b1;
    rxq_pop_previous = 1'b0;
    rxq_pop_safe_previous = 1'b1;
    overflow_before_pop = 1'b0;
    rxq_realign = 1'b0;
    txq_valid = 1'b0;
    txq_token = 1'b0;
    txq_data = '0;
    rx_random = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(seed);
    tx_random = next_random(rx_random ^ 64'hC2B2_AE3D_27D4_EB4F);
    rx_markers_enable = 1'b1;
    rx_use_vectors = test_name == "vectors";
    if (!$value$plusargs("skip_percent=%d", rx_skip_percent))
      rx_skip_percent = 3 + below(rx_random, 8);
    rx_max_data = 40 + below(next_random(rx_random), 19);
    rx_offset = below(next_random(next_random(rx_random)), 64);
    rx_offset_next = rx_offset;
    rx_marker_sweep = test_name == "errors";
    rx_error_kind = KIND_NONE;
    rx_error_count = 0;
    rx_error_mask = '0;
    rx_error_pending = 1'b0;
    rx_send_diag = 1'b0;
    rx_words_left = 0;
    rx_serial = 0;
    rx_crc = '1;
    rx_crc_last = '0;
    rx_count = '0;
    rx_scrambler = SCRAMBLER_SEED;
    rx_previous = '0;
    rx_words_since_marker = 0;
    rx_markers_sent = 0;
    rx_vector_delay = 8;
    rx_vector_index = 0;
    rx_expected_crc_errors = 0;
    reference_expect_diag = 1'b0;
    reference_crc = '1;
    reference_crc_last = '0;
    reference_descrambler = SCRAMBLER_SEED;
    reference_entries = 0;
    rx_random_core = next_random(rx_random ^ 64'h1234_5678_9ABC_DEF1);
    rx_threshold_vary = 1'b0;
    rx_threshold_full = 1'b0;
    rx_pop_threshold = 0;
    rx_slips = 0;
    rx_decoys = 1'b0;
    rx_decoys_sent = 0;
    for (int index = 0; index < HISTORY; index++) begin
      rx_expected_marker[index] = 1'b0;
      rx_expected_data[index] = '0;
      tx_expected_token[index] = 1'b0;
      tx_expected_data[index] = '0;
      entry_of_serial[index] = '0;
    end
    rx_pop_enable = 1'b1;
    rx_pop_force = 1'b0;
    rx_check_state = CHECK_WAIT_MARKER;
    rx_check_next = 0;
    rx_check_last = 0;
    rx_popped = 0;
    rx_resyncs = 0;
    vector_start = 0;
    vector_next = 0;
    underflow_window = 0;
    overflow_window = 0;
    overflow_pulses = 0;
    crc_error_pulses = 0;
    lock_rises = 0;
    lock_falls = 0;
    lock_must_hold = 1'b0;
    lock_previous = 1'b0;
    underflows_seen = 0;
    ignore_falls = 0;
    rx_restart_allowed = 1'b0;
    tx_write_enable = 1'b1;
    tx_write_percent = 60 + below(tx_random, 41);
    tx_token_hold = 1'b0;
    tx_first_write_due = 1'b1;
    tx_token_gap = 20;
    tx_cycles_since_token = 0;
    tx_written = 0;
    tx_floor = 0;
    tx_writes_counted = 0;
    tx_returned_last = -TX_FIFO_ENTRIES;
    tx_observed = 0;
    tx_observed_base = 0;
    tx_credit_exact = 1'b0;
    tx_credit_previous = 0;
    tx_valid_previous = 1'b0;
    tx_read = 0;
    tx_expect_diag = 1'b0;
    tx_expected_count = '0;
    tx_seen_marker = 1'b0;
    tx_after_tx_reset = 1'b1;
    tx_ignore_words = 6;
    tx_crc = '1;
    tx_crc_expected = '0;
    tx_crc_known = 1'b0;
    tx_descrambler = SCRAMBLER_SEED;
    tx_markers_seen = 0;
    tx_data_seen = 0;
    core_reset_edges = 0;
    rx_reset_edges = 0;
    tx_reset_edges = 0;
    flush_window = 0;
    rx_reset_request = 1'b0;
    tx_reset_request = 1'b0;
    tx_flush_pending = 1'b0;
    tx_flush_seen = 1'b0;
    tx_first_writes = 0;

    // Clocks start at unrelated phases
    core_phase_fs = 64'd1000000 + 1000 * longint'(below(next_random(tx_random), 700));
    rx_phase_fs = 64'd1000000 + 1000 * longint'(below(next_random(rx_random), 700));
    tx_phase_fs = 64'd1000000 + 1000 * longint'(below(next_random(next_random(rx_random)), 700));
    fork
      drive_clock(clk_core, always_enabled, core_period_fs, core_phase_fs);
      drive_clock(rx_clk, always_enabled, rx_period_fs, rx_phase_fs);
      drive_clock(tx_clk, tx_clock_enable, tx_period_fs, tx_phase_fs);
    join_none

    // Resets end one after another
    wait_core(6);
    checks_enabled = 1'b1;
    rst_core_n = 1'b1;
    wait_core(3 + below(next_random(rx_random), 5));
    tx_rst_n = 1'b1;
    wait_core(3 + below(next_random(tx_random), 5));

    // A marker at the pins in the last cycles before the release may still reach the lock logic
    markers_before = rx_markers_sent;
    repeat (8) @(posedge rx_clk);
    if (test_name != "errors")
      rx_rst_n = 1'b1;

    // First lock
    if (test_name != "errors" && test_name != "vectors") begin
      wait_lock(1500, "first lock");
      if (rx_markers_sent - markers_before < 4)
        fail($sformatf("locked after %0d markers", rx_markers_sent - markers_before));
      wait_core(300);
      lock_must_hold = 1'b1;
    end

    case (test_name)
      "traffic": test_traffic(9000);
      "errors": test_errors();
      "lock": test_lock();
      "overflow": test_overflow();
      "credit": test_credit();
      "vectors": test_vectors();
      "reset_core": begin
        rx_threshold_vary = 1'b1;
        for (int round = 0; round < 12; round++) begin
          tx_write_percent = 5 + below(next_random(tx_random), 90);
          wait_core(300 + below(next_random(tx_random), 400));
          first_writes = tx_first_writes;
          reset_core(reset_cycles(round));
          first_write_after_reset("core reset", first_writes);
          first_pop_after_reset("core reset");
          wait_lock(400, "lock after a core reset");
          wait_core(300);
          lock_must_hold = 1'b1;
        end
        wait_core(1000);
      end
      "reset_rx": begin
        for (int round = 0; round < 12; round++) begin
          rx_threshold_vary = 1'b1;
          wait_core(300 + below(next_random(tx_random), 400));
          reset_rx(reset_cycles(round));
          wait_lock(1500, "lock after an RX reset");
          first_pop_after_reset("RX reset");
          wait_core(300);
          lock_must_hold = 1'b1;
        end
        wait_core(1000);
      end
      "reset_tx": begin
        rx_threshold_vary = 1'b1;
        for (int round = 0; round < 12; round++) begin
          wait_core(300 + below(next_random(tx_random), 400));
          first_writes = tx_first_writes;
          reset_tx(reset_cycles(round));
          first_write_after_reset("TX reset", first_writes);
        end
        wait_core(1000);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain and final counts
    if (test_name != "vectors") begin
      expect_idle_credit("end of run");
      wait_core(200);
      // A slip just after a marker garbles its diag word, which the receiver may report
      if (crc_error_pulses < rx_expected_crc_errors || crc_error_pulses > rx_expected_crc_errors + rx_slips)
        fail($sformatf("%0d lane CRC error pulses, %0d metaframes sent with errors, %0d bit slips", crc_error_pulses,
                       rx_expected_crc_errors, rx_slips));
      if (rx_check_state != CHECK_SYNCED)
        fail("receive entries are not lined up at the end of the run");
      if (rx_popped < 1000)
        fail($sformatf("only %0d receive entries checked", rx_popped));
    end
    if (tx_markers_seen < 10 || tx_data_seen < 500)
      fail($sformatf("only %0d markers and %0d data words seen at tx_data", tx_markers_seen, tx_data_seen));
    $display("smc_lane_tb: %0d rx entries, %0d tx markers, %0d tx data words, %0d lane CRC errors,", rx_popped,
             tx_markers_seen, tx_data_seen, crc_error_pulses);
    $display("smc_lane_tb: %0d overflow pulses, %0d lock gains, %0d lock losses", overflow_pulses, lock_rises,
             lock_falls);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
