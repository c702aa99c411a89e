// Frame builder: slot packing, headers, null frames, metaframe tokens and the frame register.
module smc_top_builder (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_flush,
  input  logic         scan_en,

  // COMMANDS
  input  logic         command_valid,
  input  logic [119:0] command,
  output logic         command_take,
  input  logic [4:0]   queue_count,
  input  logic         alloc_command,     // the allocate stage passes a command this cycle
  input  logic         input_valid,

  // LINK AND HEADER FIELDS
  input  logic         link_up,
  input  logic [1:0]   link_field,        // link state, sent in every header
  input  logic [7:0]   local_ack,
  input  logic         local_nak,
  input  logic         duplicate_frame,
  input  logic [8:0]   tags_outstanding,

  // REPLAY
  input  logic [7:0]   ack_ptr,
  input  logic         replay_active,
  input  logic         replay_pending,    // frames of the replay are still to be read
  input  logic         replay_frame_valid,
  input  logic [7:0]   replay_seq,
  input  logic [2:0]   replay_slots,      // slot valid bits of the replayed frame
  input  logic [415:0] replay_body,       // frame bits 479:64
  output logic         replay_read,
  output logic [7:0]   next_seq,

  // CREDIT
  input  logic         credit_ok,
  output logic         issue,

  // FRAME REGISTER
  output logic         frame_valid,
  output logic         frame_token,
  output logic         frame_new,         // a new sequenced frame, written into the replay buffer
  output logic [479:0] frame_data
);

  import smc_pkg::HDR_SEQUENCED;
  import smc_pkg::HDR_SEQ_LSB;
  import smc_pkg::HDR_ACK_LSB;
  import smc_pkg::HDR_NAK;
  import smc_pkg::HDR_LINK_LSB;
  import smc_pkg::HDR_SLOTS_LSB;

  localparam logic [5:0] TOKEN_DUE = 6'd48;
  localparam logic [5:0] TOKEN_URGENT = 6'd56;
  localparam logic [4:0] HEADER_INTERVAL = 5'd31;
  localparam logic [6:0] ACK_HOLD = 7'd127;

  // SLOT BUFFER
  logic [1:0]   buffered;
  logic [119:0] buffer_slot [3];
  logic [2:0]   buffer_enable;
  logic [2:0]   buffer_clk;

  // SEQUENCE AND HEADER STATE
  logic [7:0]   seq_q;
  logic [7:0]   sent_ack;
  logic         sent_nak;
  logic [1:0]   sent_link;
  logic [4:0]   header_count;
  logic [6:0]   ack_hold_count;
  logic [5:0]   token_count;
  logic [3:0]   metaframe_count;
  logic         window_ok;

  // DECISION
  logic [7:0]   frames_out;
  logic [2:0]   slot_count;
  logic         more_coming;
  logic         partial_ok;
  logic         token_due;
  logic         token_urgent;
  logic         token_go;
  logic         new_ready;
  logic         frame_pending;
  logic         new_emit;
  logic         null_go;
  logic         replay_go;
  logic         header_owed;
  logic         duplicate_owed;
  logic         timer_active;
  logic         header_sent;

  // FRAME CONTENT
  logic [2:0]   slot_fill;
  logic [2:0]   slot_valid;
  logic [119:0] slot [3];
  logic [63:0]  header;
  logic [63:0]  replay_header;
  logic [479:0] built_frame;

  // FRAME REGISTER
  logic         frame_valid_q;
  logic         frame_token_q;
  logic         frame_new_q;
  logic [479:0] frame_next;
  logic [479:0] frame_data_q;

  // WINDOW
  // Sixty-four frames may be unacknowledged; the flag counts a frame issued this cycle.
  assign frames_out = seq_q - ack_ptr;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush)
      window_ok <= 1'b0;
    else if (new_emit)
      window_ok <= (frames_out < 8'd63);
    else
      window_ok <= (frames_out < 8'd64);
  end

  // PACKING POLICY
  // A frame leaves with fewer than three slots only when no further command is on its way.
  assign slot_count = {1'b0, buffered} + {2'b00, command_valid};
  assign more_coming = (queue_count >= 5'd2) | ((queue_count == 5'd1) & alloc_command) | ((queue_count == 5'd0) & alloc_command & input_valid);
  assign partial_ok = !more_coming;
  assign frame_pending = link_up & !replay_active & window_ok & (slot_count != 3'd0);
  assign new_ready = frame_pending & ((slot_count >= 3'd3) | partial_ok);

  // ARBITRATION
  // A replayed frame owns the frame register in the cycle it leaves the buffer; its credit was taken at the read.
  // A replayed frame that leaves the buffer after the link left UP is dropped.
  // A due token waits for a cycle without a new frame; an urgent one goes first.
  // An owed header waits for a pending frame instead of taking credit for a null frame.
  assign replay_go = replay_frame_valid & link_up;
  assign token_due = (token_count >= TOKEN_DUE);
  assign token_urgent = (token_count >= TOKEN_URGENT);
  assign token_go = !replay_frame_valid & credit_ok & (token_urgent | (token_due & !new_ready));
  assign new_emit = new_ready & credit_ok & !replay_frame_valid & !token_go;
  assign null_go = header_owed & credit_ok & !replay_frame_valid & !token_go & !replay_active & !frame_pending;
  assign replay_read = link_up & replay_active & replay_pending & credit_ok & !token_urgent & !token_go & !(frame_valid_q & frame_new_q);
  assign issue = token_go | new_emit | null_go | replay_read;
  assign command_take = command_valid & ((buffered != 2'd3) | new_emit);

  // SLOT BUFFER
  // Up to three commands wait here; a frame takes the oldest three of the buffer and the incoming command.
  assign buffer_enable[0] = command_take & (new_emit ? (buffered == 2'd3) : (buffered == 2'd0));
  assign buffer_enable[1] = command_take & !new_emit & (buffered == 2'd1);
  assign buffer_enable[2] = command_take & !new_emit & (buffered == 2'd2);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush)
      buffered <= 2'd0;
    else if (new_emit)
      buffered <= {1'b0, (buffered == 2'd3) & command_take};
    else if (command_take)
      buffered <= buffered + 2'd1;
  end

  for (genvar k = 0; k < 3; k++) begin : g_buffer
    smc_clock_gate u_gate (
      .clk(clk_core),
      .enable(buffer_enable[k]),
      .scan_en(scan_en),
      .gated_clk(buffer_clk[k])
    );

    logic [119:0] slot_q;

    always_ff @(posedge buffer_clk[k]) begin
      slot_q <= command;
    end

    assign buffer_slot[k] = slot_q;
  end

  // FRAME CONTENT
  // Slot data is cleared with the early pending flag, so the late emit decision only sets the valid bits.
  assign slot_fill[0] = frame_pending;
  assign slot_fill[1] = frame_pending & (slot_count >= 3'd2);
  assign slot_fill[2] = frame_pending & (slot_count >= 3'd3);
  assign slot_valid = slot_fill & {3{new_emit}};
  assign slot[0] = ((buffered == 2'd0) ? command : buffer_slot[0]) & {120{slot_fill[0]}};
  assign slot[1] = ((buffered == 2'd1) ? command : buffer_slot[1]) & {120{slot_fill[1]}};
  assign slot[2] = ((buffered == 2'd2) ? command : buffer_slot[2]) & {120{slot_fill[2]}};

  always_comb begin
    header = '0;
    header[HDR_SEQUENCED] = new_emit;
    header[HDR_SEQ_LSB +: 8] = seq_q & {8{new_emit}};
    header[HDR_ACK_LSB +: 8] = local_ack;
    header[HDR_NAK] = local_nak;
    header[HDR_LINK_LSB +: 2] = link_field;
    header[HDR_SLOTS_LSB +: 3] = slot_valid;
  end

  // A replayed frame keeps its sequence number and slots and carries the current acknowledgement
  always_comb begin
    replay_header = '0;
    replay_header[HDR_SEQUENCED] = 1'b1;
    replay_header[HDR_SEQ_LSB +: 8] = replay_seq;
    replay_header[HDR_ACK_LSB +: 8] = local_ack;
    replay_header[HDR_NAK] = local_nak;
    replay_header[HDR_LINK_LSB +: 2] = link_field;
    replay_header[HDR_SLOTS_LSB +: 3] = replay_slots;
  end

  assign built_frame = {32'd0, 8'd0, slot[2], 8'd0, slot[1], 8'd0, slot[0], header};

  // FRAME REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      frame_valid_q <= 1'b0;
      frame_token_q <= 1'b0;
      frame_new_q <= 1'b0;
    end else begin
      frame_valid_q <= replay_go | token_go | new_emit | null_go;
      frame_token_q <= token_go;
      frame_new_q <= new_emit;
    end
  end

  // A token's entry carries the metaframe count in bits 3:0 of every lane's word (frame bits 64k+3:64k)
  always_comb begin
    if (replay_frame_valid)
      frame_next = {replay_body, replay_header};
    else
      frame_next = built_frame;
    if (token_go) begin
      for (int lane = 0; lane < 8; lane++)
        frame_next[64 * lane +: 4] = metaframe_count;
    end
  end

  always_ff @(posedge clk_core) begin
    frame_data_q <= frame_next;
  end

  assign frame_valid = frame_valid_q;
  assign frame_token = frame_token_q;
  assign frame_new = frame_new_q;
  assign frame_data = frame_data_q;

  // SEQUENCE NUMBER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush)
      seq_q <= '0;
    else if (new_emit)
      seq_q <= seq_q + 8'd1;
  end

  assign next_seq = seq_q;

  // OWED HEADERS
  // Headers repeat every 32 cycles while anything may be unacknowledged, and always outside UP.
  assign header_sent = replay_go | new_emit | null_go;
  assign timer_active = !link_up | (frames_out != 8'd0) | (tags_outstanding != 9'd0) | (ack_hold_count != 7'd0);
  assign header_owed = (local_ack != sent_ack) | (local_nak != sent_nak) | (link_field != sent_link) | duplicate_owed | (timer_active & (header_count == HEADER_INTERVAL));

  // A duplicate means the peer missed our acknowledgement, so it gets a header of its own
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush)
      duplicate_owed <= 1'b0;
    else if (duplicate_frame)
      duplicate_owed <= 1'b1;
    else if (header_sent)
      duplicate_owed <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sent_ack <= '0;
      sent_nak <= 1'b0;
      sent_link <= 2'b00;
      header_count <= '0;
      ack_hold_count <= '0;
    end else begin
      if (header_sent) begin
        sent_ack <= local_ack;
        sent_nak <= local_nak;
        sent_link <= link_field;
        header_count <= '0;
      end else if (header_count != HEADER_INTERVAL) begin
        header_count <= header_count + 5'd1;
      end
      if (header_sent && (local_ack != sent_ack))
        ack_hold_count <= ACK_HOLD;
      else if (ack_hold_count != 7'd0)
        ack_hold_count <= ack_hold_count - 7'd1;
    end
  end

  // METAFRAME TOKEN
  // The counter starts due, so the first entry after reset is a token.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      token_count <= 6'd63;
    else if (token_go)
      token_count <= '0;
    else if (token_count != 6'd63)
      token_count <= token_count + 6'd1;
  end

  // The metaframe count goes up by one with every token, modulo 16
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      metaframe_count <= 4'd0;
    else if (token_go)
      metaframe_count <= metaframe_count + 4'd1;
  end

endmodule
