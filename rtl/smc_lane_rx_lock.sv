// Word lock state machine, word classification and descrambling of the receive lane.
module smc_lane_rx_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] aligned,
  input  logic        hunt_hit,
  input  logic [5:0]  hunt_offset,
  output logic [5:0]  offset,
  output logic        locked,
  output logic [1:0]  word_kind,
  output logic [63:0] word_data,
  output logic        word_header_near
);

  import smc_pkg::*;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_DIAG = 2'd2;
  localparam logic [1:0] KIND_SKIP = 2'd3;
  localparam logic [7:0] WORDS_WITHOUT_MARKER = 8'd160;

  logic [63:0] aligned_b;
  logic [63:0] aligned_c;
  logic        hunt_hit_c;
  logic [5:0]  hunt_offset_c;
  logic        marker_near;
  logic        skip_near;
  logic        header_near;
  logic        verifying;
  logic [1:0]  marker_count;
  logic [7:0]  word_count;
  logic [1:0]  settle;
  logic        after_marker;
  logic        marker_seen;
  logic        word_limit;
  logic        locked_next;
  logic [1:0]  kind;
  logic [57:0] descrambler_state;
  logic [57:0] descrambler_next;
  logic [63:0] descrambled;

  // STAGES B AND C: DELAY TO THE PATTERN CHECKS
  always_ff @(posedge clk) begin
    aligned_b <= aligned;
    aligned_c <= aligned_b;
    hunt_hit_c <= hunt_hit;
    hunt_offset_c <= hunt_offset;
  end

  smc_lane_near_pattern #(
    .WIDTH(64),
    .PATTERN(MARKER)
  ) u_marker_check (
    .clk(clk),
    .word(aligned),
    .near(marker_near)
  );

  smc_lane_near_pattern #(
    .WIDTH(64),
    .PATTERN(SKIP)
  ) u_skip_check (
    .clk(clk),
    .word(aligned),
    .near(skip_near)
  );

  // The check takes 32 bits; the four count bits are replaced by constant zeros, so a count never
  // counts as a header error
  smc_lane_near_pattern #(
    .WIDTH(32),
    .PATTERN({DIAG_HEADER, 4'h0})
  ) u_header_check (
    .clk(clk),
    .word({aligned[63:36], 4'h0}),
    .near(header_near)
  );

  // STAGE D: LOCK STATE MACHINE
  // The three words behind a new offset in stages A to C were shifted by the old one: settle skips them.
  // The word after a marker is its diagnostic word, whatever it looks like.
  assign marker_seen = marker_near && settle == 2'd0 && !after_marker;
  assign word_limit = word_count == WORDS_WITHOUT_MARKER - 8'd1;

  always_comb begin
    if (locked)
      locked_next = marker_seen || !word_limit;
    else
      locked_next = verifying && marker_seen && marker_count == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      verifying <= 1'b0;
      marker_count <= 2'd0;
      word_count <= 8'd0;
      settle <= 2'd0;
      offset <= 6'd0;
    end else begin
      locked <= locked_next;
      if (settle != 2'd0)
        settle <= settle - 2'd1;
      if (!locked && !verifying) begin
        if (hunt_hit_c) begin
          verifying <= 1'b1;
          offset <= hunt_offset_c;
          marker_count <= 2'd1;
          word_count <= 8'd0;
          settle <= 2'd3;
        end
      end else if (marker_seen) begin
        word_count <= 8'd0;
        if (verifying) begin
          marker_count <= marker_count + 2'd1;
          if (marker_count == 2'd3)
            verifying <= 1'b0;
        end
      end else if (word_limit) begin
        verifying <= 1'b0;
      end else begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  // STAGE D: WORD KIND
  always_comb begin
    if (after_marker)
      kind = KIND_DIAG;
    else if (marker_seen)
      kind = KIND_MARKER;
    else if (skip_near)
      kind = KIND_SKIP;
    else
      kind = KIND_DATA;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_marker <= 1'b0;
    else
      after_marker <= locked_next && kind == KIND_MARKER;
  end

  // STAGE D: DESCRAMBLER
  // Seeded with all ones at each marker; only data words advance it
  smc_lane_descrambler u_descrambler (
    .line(aligned_c),
    .state(descrambler_state),
    .data(descrambled),
    .next_state(descrambler_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      descrambler_state <= SCRAMBLER_SEED;
    else if (locked_next && kind == KIND_MARKER)
      descrambler_state <= SCRAMBLER_SEED;
    else if (locked_next && kind == KIND_DATA)
      descrambler_state <= descrambler_next;
  end

  // STAGE D: OUTPUT REGISTER
  // The diagnostic word keeps its line value; marker and skip words carry no data
  always_ff @(posedge clk) begin
    word_kind <= kind;
    word_header_near <= header_near;
    if (kind == KIND_DATA)
      word_data <= descrambled;
    else
      word_data <= aligned_c;
  end

endmodule
