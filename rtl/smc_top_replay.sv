// Acknowledgement tracking, go-back-N replay control and the 64-frame replay buffer.
module smc_top_replay (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_flush,

  // LINK AND PEER HEADERS
  input  logic         link_up,
  input  logic         up_entry,          // first cycle of UP
  input  logic         peer_hdr_valid,
  input  logic [7:0]   peer_ack,
  input  logic         peer_nak,
  input  logic [15:0]  cfg_replay_timeout,

  // FRAME BUILDER
  input  logic [7:0]   next_seq,
  input  logic         replay_read,
  input  logic         frame_new,
  input  logic [479:0] frame_data,
  output logic [7:0]   ack_ptr,
  output logic         replay_active,
  output logic         replay_pending,
  output logic         read_in_flight,    // a buffer read is in the macro this cycle
  output logic         replay_frame_valid,
  output logic [7:0]   replay_seq,
  output logic [2:0]   replay_slots,
  output logic [415:0] replay_body,
  output logic         replay_start
);

  import smc_pkg::HDR_SEQ_LSB;
  import smc_pkg::HDR_SLOTS_LSB;

  // ACKNOWLEDGEMENT
  logic [7:0]   ack_q;
  logic [7:0]   ack_advance;
  logic [7:0]   unacknowledged;
  logic         ack_moves;

  // REPLAY STATE
  logic [7:0]   replay_ptr;
  logic         active_q;
  logic         nak_armed;
  logic         nak_seen;
  logic         start_request;
  logic         start;
  logic [15:0]  timer;
  logic         timer_expired;
  logic         start_pulse_q;

  // BUFFER
  logic         ram_enable;
  logic [5:0]   ram_address;
  logic [255:0] ram_low;
  logic [255:0] ram_high;
  logic         read_stage1;
  logic         read_stage2;
  logic [7:0]   seq_q;
  logic [2:0]   slots_q;
  logic [415:0] body_q;
  logic [31:0]  unused_high_bits;
  logic [52:0]  unused_header_bits;

  // ACKNOWLEDGEMENT
  // A cumulative acknowledgement is taken only when it lies within the frames sent.
  assign unacknowledged = next_seq - ack_q;
  assign ack_advance = peer_ack - ack_q;
  assign ack_moves = peer_hdr_valid & (ack_advance != 8'd0) & (ack_advance <= unacknowledged);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush)
      ack_q <= '0;
    else if (ack_moves)
      ack_q <= peer_ack;
  end

  assign ack_ptr = ack_q;

  // NAK EPISODES
  // One replay per NAK: a header without NAK arms the next one; a NAK with nothing to replay re-arms.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      nak_armed <= 1'b1;
      nak_seen <= 1'b0;
    end else begin
      nak_seen <= peer_hdr_valid & peer_nak & nak_armed & link_up;
      if (peer_hdr_valid && !peer_nak)
        nak_armed <= 1'b1;
      else if (peer_hdr_valid && peer_nak && link_up)
        nak_armed <= 1'b0;
      else if (nak_seen && (unacknowledged == 8'd0))
        nak_armed <= 1'b1;
    end
  end

  // REPLAY TIMER
  // The timer runs while frames are unacknowledged in UP; a timeout of 0 turns it off.
  assign timer_expired = (cfg_replay_timeout != 16'd0) & (timer >= cfg_replay_timeout);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush)
      timer <= '0;
    else if (!link_up || ack_moves || start || (unacknowledged == 8'd0) || timer_expired)
      timer <= '0;
    else
      timer <= timer + 16'd1;
  end

  // REPLAY START
  // Requests are registered so that the replay starts from the acknowledgement of the same header.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush)
      start_request <= 1'b0;
    else
      start_request <= up_entry | (link_up & timer_expired);
  end

  assign start = link_up & (start_request | nak_seen) & (unacknowledged != 8'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      replay_ptr <= '0;
      active_q <= 1'b0;
      start_pulse_q <= 1'b0;
    end else begin
      start_pulse_q <= start;
      if (start) begin
        replay_ptr <= ack_q;
        active_q <= 1'b1;
      end else begin
        if (replay_read)
          replay_ptr <= replay_ptr + 8'd1;
        if (active_q && !replay_pending && !read_stage1 && !read_stage2)
          active_q <= 1'b0;
      end
    end
  end

  assign replay_active = active_q;
  assign replay_pending = (replay_ptr != next_seq);
  assign replay_start = start_pulse_q;

  // REPLAY BUFFER
  // Index seq[5:0]; the builder never reads in a cycle that writes a new frame.
  assign ram_enable = replay_read | frame_new;
  assign ram_address = frame_new ? frame_data[HDR_SEQ_LSB +: 6] : replay_ptr[5:0];

  smc_ram_64x256 u_buffer_low (
    .clk(clk_core),
    .enable(ram_enable),
    .write(frame_new),
    .address(ram_address),
    .write_data(frame_data[255:0]),
    .read_data(ram_low)
  );

  smc_ram_64x256 u_buffer_high (
    .clk(clk_core),
    .enable(ram_enable),
    .write(frame_new),
    .address(ram_address),
    .write_data({32'd0, frame_data[479:256]}),
    .read_data(ram_high)
  );

  // READ PIPELINE
  // The macro output is registered before any further logic.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= replay_read;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk_core) begin
    seq_q <= ram_low[HDR_SEQ_LSB +: 8];
    slots_q <= ram_low[HDR_SLOTS_LSB +: 3];
    body_q <= {ram_high[223:0], ram_low[255:64]};
  end

  // Stored acknowledgement, NAK and link fields are replaced by current ones
  assign unused_header_bits = {ram_low[63:31], ram_low[27:16], ram_low[7:0]};
  assign unused_high_bits = ram_high[255:224];
  assign read_in_flight = read_stage1;
  assign replay_frame_valid = read_stage2;
  assign replay_seq = seq_q;
  assign replay_slots = slots_q;
  assign replay_body = body_q;

endmodule
