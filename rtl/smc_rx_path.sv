// Receive path: lane pop and alignment, frame check, arrival queues, reorder buffer and in-order retirement.
module smc_rx_path (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // LANES
  output logic [7:0]   rxq_pop,
  output logic         rxq_realign,
  input  logic [7:0]   rxq_valid,
  input  logic [7:0]   rxq_marker,
  input  logic [511:0] rxq_data,
  input  logic [39:0]  rxq_level,
  input  logic [7:0]   ln_rx_locked,
  input  logic [7:0]   ln_crc_error,
  input  logic [7:0]   ln_rx_overflow,

  // PACKET-ENGINE RESPONSES
  output logic         pe_rsp_valid,
  input  logic         pe_rsp_ready,
  output logic [127:0] pe_rsp_data,

  // TO THE TRANSMIT SIDE
  output logic         rx_aligned,
  output logic         peer_up,
  output logic         peer_hdr_valid,
  output logic [7:0]   peer_ack,
  output logic         peer_nak,
  output logic [7:0]   local_ack,
  output logic         local_nak,
  output logic         link_train_req,
  output logic         frame_crc_error,
  output logic         duplicate_frame,
  output logic         peer_header_good,
  output logic         peer_restart_echo,
  output logic [8:0]   retire_ptr,

  // FROM THE TRANSMIT SIDE
  input  logic [1:0]   link_state,
  input  logic         core_flush,
  input  logic [8:0]   alloc_ptr,
  input  logic         ts_wr_en,
  input  logic [7:0]   ts_wr_tag,
  input  logic [127:0] ts_wr_data
);

  // ALIGNMENT
  logic         row_frame;
  logic [511:0] row_data;

  smc_rx_align u_align (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid),
    .rxq_marker(rxq_marker),
    .rxq_data(rxq_data),
    .rxq_level(rxq_level),
    .ln_rx_locked(ln_rx_locked),
    .ln_rx_overflow(ln_rx_overflow),
    .row_frame(row_frame),
    .row_data(row_data),
    .rx_aligned(rx_aligned),
    .link_train_req(link_train_req)
  );

  // FRAME CHECK
  logic            even_room_two;
  logic            even_room_three;
  logic            odd_room_two;
  logic            odd_room_three;
  logic [2:0]      even_push;
  logic [2:0]      odd_push;
  logic [2:0][6:0]  slot_address;
  logic [2:0][63:0] slot_data;

  smc_rx_frame_check u_frame_check (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .row_frame(row_frame),
    .row_data(row_data),
    .rx_aligned(rx_aligned),
    .link_state(link_state),
    .core_flush(core_flush),
    .peer_up(peer_up),
    .peer_hdr_valid(peer_hdr_valid),
    .peer_ack(peer_ack),
    .peer_nak(peer_nak),
    .local_ack(local_ack),
    .local_nak(local_nak),
    .frame_crc_error(frame_crc_error),
    .duplicate_frame(duplicate_frame),
    .peer_header_good(peer_header_good),
    .peer_restart_echo(peer_restart_echo),
    .even_room_two(even_room_two),
    .even_room_three(even_room_three),
    .odd_room_two(odd_room_two),
    .odd_room_three(odd_room_three),
    .even_push(even_push),
    .odd_push(odd_push),
    .slot_address(slot_address),
    .slot_data(slot_data)
  );

  // ARRIVAL QUEUES
  // A frame may bring three responses to one bank, whose macro takes one write a cycle
  localparam int ARRIVAL_DEPTH = 8;

  logic        even_write;
  logic [6:0]  even_address;
  logic [63:0] even_data;
  logic        odd_write;
  logic [6:0]  odd_address;
  logic [63:0] odd_data;

  smc_ret_arrival_queue #(
    .DEPTH(ARRIVAL_DEPTH)
  ) u_even_queue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .push(even_push),
    .slot_address(slot_address),
    .slot_data(slot_data),
    .room_two(even_room_two),
    .room_three(even_room_three),
    .write(even_write),
    .write_address(even_address),
    .write_data(even_data)
  );

  smc_ret_arrival_queue #(
    .DEPTH(ARRIVAL_DEPTH)
  ) u_odd_queue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .push(odd_push),
    .slot_address(slot_address),
    .slot_data(slot_data),
    .room_two(odd_room_two),
    .room_three(odd_room_three),
    .write(odd_write),
    .write_address(odd_address),
    .write_data(odd_data)
  );

  // RETIREMENT ISSUE
  logic       folded_write;
  logic [7:0] folded_tag;
  logic       delivered;
  logic       read_enable;
  logic [7:0] read_tag;
  logic       issued;
  logic       issued_odd;

  smc_ret_issue u_issue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .alloc_ptr(alloc_ptr),
    .even_write(even_write),
    .even_address(even_address),
    .odd_write(odd_write),
    .odd_address(odd_address),
    .folded_write(folded_write),
    .folded_tag(folded_tag),
    .delivered(delivered),
    .read_enable(read_enable),
    .read_tag(read_tag),
    .issued(issued),
    .issued_odd(issued_odd),
    .retire_ptr(retire_ptr)
  );

  // MEMORIES
  logic [63:0]  even_value;
  logic [63:0]  odd_value;
  logic [127:0] even_record;
  logic [127:0] odd_record;

  smc_ret_reorder_buffer u_reorder_buffer (
    .clk_core(clk_core),
    .even_write(even_write),
    .even_address(even_address),
    .even_data(even_data),
    .odd_write(odd_write),
    .odd_address(odd_address),
    .odd_data(odd_data),
    .read_enable(read_enable),
    .read_tag(read_tag),
    .even_read_data(even_value),
    .odd_read_data(odd_value)
  );

  smc_ret_tag_store u_tag_store (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .ts_wr_en(ts_wr_en),
    .ts_wr_tag(ts_wr_tag),
    .ts_wr_data(ts_wr_data),
    .folded_write(folded_write),
    .folded_tag(folded_tag),
    .read_enable(read_enable),
    .read_tag(read_tag),
    .even_record(even_record),
    .odd_record(odd_record)
  );

  // RESULT
  logic        response_valid;
  logic [63:0] response_result;
  logic [35:0] response_address;
  logic [7:0]  response_requester;
  logic [3:0]  response_opcode;

  smc_ret_result u_result (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .issued(issued),
    .issued_odd(issued_odd),
    .even_record(even_record),
    .odd_record(odd_record),
    .even_value(even_value),
    .odd_value(odd_value),
    .response_valid(response_valid),
    .response_result(response_result),
    .response_address(response_address),
    .response_requester(response_requester),
    .response_opcode(response_opcode)
  );

  // OUTPUT QUEUE
  smc_ret_output_queue u_output_queue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .push(response_valid),
    .push_result(response_result),
    .push_address(response_address),
    .push_requester(response_requester),
    .push_opcode(response_opcode),
    .pe_rsp_valid(pe_rsp_valid),
    .pe_rsp_ready(pe_rsp_ready),
    .pe_rsp_data(pe_rsp_data),
    .delivered(delivered)
  );

endmodule
