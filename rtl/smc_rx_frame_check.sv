// Received frame check: CRC-32, sequence number, acknowledgement state and reorder-buffer write selection.
module smc_rx_frame_check (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // ALIGNED ROWS
  input  logic         row_frame,
  input  logic [511:0] row_data,
  input  logic         rx_aligned,

  // LINK CONTROL
  input  logic [1:0]   link_state,
  input  logic         core_flush,

  // HEADER STATE
  output logic         peer_up,
  output logic         peer_hdr_valid,
  output logic [7:0]   peer_ack,
  output logic         peer_nak,
  output logic [7:0]   local_ack,
  output logic         local_nak,
  output logic         frame_crc_error,
  output logic         duplicate_frame,
  output logic         peer_header_good,  // a good frame arrived, also while the link is DOWN
  output logic         peer_restart_echo, // its restart echo bit

  // REORDER-BUFFER WRITES
  output logic         even_write,
  output logic [6:0]   even_address,
  output logic [63:0]  even_data,
  output logic         odd_write,
  output logic [6:0]   odd_address,
  output logic [63:0]  odd_data
);

  import smc_pkg::*;

  localparam int SLOT_BASE = 64;
  localparam int SLOT_BITS = 128;

  // STAGE 1: CRC AND SLOT SELECTION
  logic [31:0] crc_update;
  logic [2:0]  slot_valid;
  logic [2:0]  slot_odd;
  logic [2:0]  even_hit;
  logic [2:0]  odd_hit;
  logic        even_found;
  logic        odd_found;
  logic        even_conflict;
  logic        odd_conflict;
  logic [63:0] slot_result [3];
  logic [6:0]  slot_address [3];
  logic [63:0] even_result;
  logic [63:0] odd_result;
  logic [6:0]  even_tag_address;
  logic [6:0]  odd_tag_address;

  logic [31:0] crc_register;

  smc_crc32_update #(
    .WIDTH(FRAME_CRC_LSB)
  ) u_frame_crc (
    .crc_in(32'hFFFF_FFFF),
    .data(row_data[FRAME_CRC_LSB-1:0]),
    .crc_out(crc_register)
  );

  assign crc_update = ~crc_register;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_valid[slot] = row_data[HDR_SLOTS_LSB + slot];
      slot_odd[slot] = row_data[SLOT_BASE + SLOT_BITS * slot + ID_LSB];
      slot_address[slot] = row_data[SLOT_BASE + SLOT_BITS * slot + ID_LSB + 1 +: 7];
      slot_result[slot] = row_data[SLOT_BASE + SLOT_BITS * slot +: 64];
    end
  end

  assign even_hit = slot_valid & ~slot_odd;
  assign odd_hit = slot_valid & slot_odd;
  assign even_found = |even_hit;
  assign odd_found = |odd_hit;

  // Lowest valid slot of each tag parity; a second one breaks the device's rule
  assign even_conflict = (even_hit[0] & even_hit[1]) | (even_hit[0] & even_hit[2]) | (even_hit[1] & even_hit[2]);
  assign odd_conflict = (odd_hit[0] & odd_hit[1]) | (odd_hit[0] & odd_hit[2]) | (odd_hit[1] & odd_hit[2]);
  assign even_result = even_hit[0] ? slot_result[0] : (even_hit[1] ? slot_result[1] : slot_result[2]);
  assign odd_result = odd_hit[0] ? slot_result[0] : (odd_hit[1] ? slot_result[1] : slot_result[2]);
  assign even_tag_address = even_hit[0] ? slot_address[0] : (even_hit[1] ? slot_address[1] : slot_address[2]);
  assign odd_tag_address = odd_hit[0] ? slot_address[0] : (odd_hit[1] ? slot_address[1] : slot_address[2]);

  logic        frame_q;
  logic        any_frame_q;
  logic        echo_q;
  logic [31:0] crc_calc_q;
  logic [31:0] crc_received_q;
  logic        sequenced_q;
  logic [7:0]  seq_q;
  logic [7:0]  ack_q;
  logic        nak_q;
  logic [1:0]  link_q;
  logic        even_found_q;
  logic        odd_found_q;
  logic        conflict_q;
  logic        slot_parity_error;
  logic [6:0]  even_address_q;
  logic [6:0]  odd_address_q;
  logic [63:0] even_data_q;
  logic [63:0] odd_data_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      frame_q <= 1'b0;
      any_frame_q <= 1'b0;
    end else begin
      frame_q <= row_frame & !core_flush;
      any_frame_q <= row_frame;
    end
  end

  always_ff @(posedge clk_core) begin
    crc_calc_q <= crc_update;
    crc_received_q <= row_data[FRAME_CRC_LSB +: 32];
    sequenced_q <= row_data[HDR_SEQUENCED];
    seq_q <= row_data[HDR_SEQ_LSB +: 8];
    ack_q <= row_data[HDR_ACK_LSB +: 8];
    nak_q <= row_data[HDR_NAK];
    link_q <= row_data[HDR_LINK_LSB +: 2];
    echo_q <= row_data[HDR_RESTART_ECHO];
    even_found_q <= even_found;
    odd_found_q <= odd_found;
    conflict_q <= even_conflict | odd_conflict;
    even_address_q <= even_tag_address;
    odd_address_q <= odd_tag_address;
    even_data_q <= even_result;
    odd_data_q <= odd_result;
  end

  // STAGE 2: CHECK AND STATE UPDATE
  logic [7:0] expected_q;
  logic       local_nak_q;
  logic       crc_good;
  logic       frame_good;
  logic       frame_bad;
  logic       link_up;
  logic       sequenced;
  logic [7:0] distance;
  logic       seq_expected;
  logic       seq_behind;
  logic       accept;
  logic       seq_ahead;

  assign crc_good = (crc_calc_q == crc_received_q);
  assign frame_good = frame_q & crc_good;
  assign frame_bad = frame_q & !crc_good;
  assign link_up = (link_state == LINK_UP);

  // Sequenced frames count only while the link is up; the link-up replay resends the others
  assign sequenced = frame_good & sequenced_q & link_up;
  assign distance = expected_q - seq_q;
  assign seq_expected = (distance == 8'd0);
  assign seq_behind = (distance != 8'd0) & (distance <= 8'd64);
  assign accept = sequenced & seq_expected;
  assign seq_ahead = sequenced & !seq_expected & !seq_behind;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      expected_q <= 8'd0;
      local_nak_q <= 1'b0;
      peer_hdr_valid <= 1'b0;
      peer_ack <= 8'd0;
      peer_nak <= 1'b0;
      frame_crc_error <= 1'b0;
      duplicate_frame <= 1'b0;
      slot_parity_error <= 1'b0;
      even_write <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      if (accept)
        expected_q <= expected_q + 8'd1;

      if (accept)
        local_nak_q <= 1'b0;
      else if (frame_bad | seq_ahead)
        local_nak_q <= 1'b1;

      peer_hdr_valid <= frame_good;
      if (frame_good) begin
        peer_ack <= ack_q;
        peer_nak <= nak_q;
      end

      frame_crc_error <= frame_bad;
      duplicate_frame <= sequenced & seq_behind;
      slot_parity_error <= accept & conflict_q;
      even_write <= accept & even_found_q;
      odd_write <= accept & odd_found_q;
    end
  end

  // The restart echo is read while DOWN too, when every other header field is ignored
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      peer_header_good <= 1'b0;
    else
      peer_header_good <= any_frame_q & crc_good;
  end

  always_ff @(posedge clk_core) begin
    peer_restart_echo <= echo_q;
  end

  // Peer link state is forgotten whenever the receiver is not aligned
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush || !rx_aligned)
      peer_up <= 1'b0;
    else if (frame_good)
      peer_up <= (link_q == LINK_UP);
  end

  always_ff @(posedge clk_core) begin
    even_address <= even_address_q;
    odd_address <= odd_address_q;
    even_data <= even_data_q;
    odd_data <= odd_data_q;
  end

  // OUTPUTS
  assign local_ack = expected_q;
  assign local_nak = local_nak_q;

  // The device sends at most one even-tag and one odd-tag response a frame
  always_ff @(posedge clk_core) begin
    if (rst_core_n)
      slot_parity_rule : assert (!slot_parity_error);
  end

endmodule
