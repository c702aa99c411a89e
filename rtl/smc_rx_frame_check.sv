// Received frame check: CRC-32, sequence number, acknowledgement state, arrival-queue room and response pushes.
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

  // ARRIVAL QUEUES
  input  logic         even_room_two,
  input  logic         even_room_three,
  input  logic         odd_room_two,
  input  logic         odd_room_three,
  output logic [2:0]   even_push,
  output logic [2:0]   odd_push,
  output logic [2:0][6:0]  slot_address,
  output logic [2:0][63:0] slot_data
);

  import smc_pkg::*;

  localparam int SLOT_BASE = 64;
  localparam int SLOT_BITS = 128;

  // STAGE 1: CRC AND SLOT BANKS
  logic [31:0] crc_update;
  logic [2:0]  slot_valid;
  logic [2:0]  slot_odd;
  logic [2:0]  even_hit;
  logic [2:0]  odd_hit;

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
    end
  end

  assign even_hit = slot_valid & ~slot_odd;
  assign odd_hit = slot_valid & slot_odd;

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
  logic [2:0]  even_hit_q;
  logic [2:0]  odd_hit_q;
  logic        even_two_q;
  logic        even_three_q;
  logic        odd_two_q;
  logic        odd_three_q;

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
    even_hit_q <= even_hit;
    odd_hit_q <= odd_hit;
    even_two_q <= (even_hit == 3'b011) | (even_hit == 3'b101) | (even_hit == 3'b110);
    even_three_q <= (even_hit == 3'b111);
    odd_two_q <= (odd_hit == 3'b011) | (odd_hit == 3'b101) | (odd_hit == 3'b110);
    odd_three_q <= (odd_hit == 3'b111);
  end

  // Slot fields go straight to the arrival queues, which load them at the next edge
  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_address[slot] <= row_data[SLOT_BASE + SLOT_BITS * slot + ID_LSB + 1 +: 7];
      slot_data[slot] <= row_data[SLOT_BASE + SLOT_BITS * slot +: 64];
    end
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
  logic       even_room;
  logic       odd_room;
  logic       room;
  logic       accept;
  logic       reject;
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

  // Room is decided from registered queue state before any slot of the frame is taken. A frame
  // without room for all its responses is rejected whole, with NAK, as a frame with a bad CRC.
  assign even_room = (!even_two_q | even_room_two) & (!even_three_q | even_room_three);
  assign odd_room = (!odd_two_q | odd_room_two) & (!odd_three_q | odd_room_three);
  assign room = even_room & odd_room;
  assign accept = sequenced & seq_expected & room;
  assign reject = sequenced & seq_expected & !room;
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
    end else begin
      if (accept)
        expected_q <= expected_q + 8'd1;

      if (accept)
        local_nak_q <= 1'b0;
      else if (frame_bad | seq_ahead | reject)
        local_nak_q <= 1'b1;

      peer_hdr_valid <= frame_good;
      if (frame_good) begin
        peer_ack <= ack_q;
        peer_nak <= nak_q;
      end

      frame_crc_error <= frame_bad;
      duplicate_frame <= sequenced & seq_behind;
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

  // OUTPUTS
  assign local_ack = expected_q;
  assign local_nak = local_nak_q;
  assign even_push = {3{accept}} & even_hit_q;
  assign odd_push = {3{accept}} & odd_hit_q;

endmodule
