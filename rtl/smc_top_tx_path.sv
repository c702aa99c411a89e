// Transmit path: request intake, in-flight table, frame builder, replay and frame CRC.
module smc_top_tx_path (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // PACKET-ENGINE REQUESTS
  input  logic         pe_req_valid,
  output logic         pe_req_ready,
  input  logic [127:0] pe_req_data,

  // FROM THE RECEIVE SIDE
  input  logic         rx_aligned,
  input  logic         peer_up,
  input  logic         peer_hdr_valid,
  input  logic [7:0]   peer_ack,
  input  logic         peer_nak,
  input  logic [7:0]   local_ack,
  input  logic         local_nak,
  input  logic         duplicate_frame,   // a frame already received came again
  input  logic         peer_header_good,
  input  logic         peer_restart_echo,
  input  logic         link_train_req,
  input  logic [8:0]   retire_ptr,

  // CONFIGURATION AND STATUS
  input  logic         cfg_link_enable,
  input  logic [15:0]  cfg_replay_timeout,
  output logic         replay_start,
  output logic [8:0]   outstanding,

  // TO THE RECEIVE SIDE
  output logic [1:0]   link_state,
  output logic         core_flush,
  output logic [8:0]   alloc_ptr,
  output logic         ts_wr_en,
  output logic [7:0]   ts_wr_tag,
  output logic [127:0] ts_wr_data,

  // TRANSPORT STAGE
  input  logic [31:0]  credit,
  input  logic         transport_valid,
  input  logic         written_valid,
  output logic         frame_valid,
  output logic         frame_token,
  output logic [511:0] frame_data
);

  // LINK
  logic         link_up;
  logic         lane_stalled;
  logic         up_entry;

  // REQUEST TO TABLE
  logic [35:0]  match_address;
  logic [15:0]  match_next;
  logic         alloc_valid;
  logic         alloc_is_faa;
  logic [15:0]  alloc_match;
  logic [119:0] alloc_command;
  logic         alloc_commit;
  logic         fold_hit;
  logic [63:0]  base_next;
  logic [63:0]  alloc_base;
  logic [3:0]   entry_index;
  logic         queue_full;
  logic         input_valid;

  // TABLE TO BUILDER
  logic         command_valid;
  logic [119:0] command;
  logic         command_take;
  logic [4:0]   queue_count;
  logic         command_in;

  // BUILDER AND REPLAY
  logic [7:0]   ack_ptr;
  logic         replay_active;
  logic         replay_pending;
  logic         read_in_flight;
  logic         replay_frame_valid;
  logic [7:0]   replay_seq;
  logic [2:0]   replay_slots;
  logic [415:0] replay_body;
  logic         replay_read;
  logic [7:0]   next_seq;
  logic         credit_ok;
  logic         issue;
  logic         built_valid;
  logic         built_token;
  logic         built_new;
  logic [479:0] built_data;
  logic [5:0]   in_flight;

  smc_top_link u_link (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .cfg_link_enable(cfg_link_enable),
    .rx_aligned(rx_aligned),
    .peer_up(peer_up),
    .peer_header_good(peer_header_good),
    .peer_restart_echo(peer_restart_echo),
    .link_train_req(link_train_req),
    .lane_stalled(lane_stalled),
    .link_state(link_state),
    .core_flush(core_flush),
    .link_up(link_up),
    .up_entry(up_entry)
  );

  smc_top_request u_request (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .pe_req_valid(pe_req_valid),
    .pe_req_ready(pe_req_ready),
    .pe_req_data(pe_req_data),
    .match_address(match_address),
    .match_next(match_next),
    .input_valid(input_valid),
    .alloc_valid(alloc_valid),
    .alloc_is_faa(alloc_is_faa),
    .alloc_match(alloc_match),
    .base_next(base_next),
    .alloc_base(alloc_base),
    .alloc_command(alloc_command),
    .alloc_commit(alloc_commit),
    .fold_hit(fold_hit),
    .entry_index(entry_index),
    .queue_full(queue_full),
    .retire_ptr(retire_ptr),
    .alloc_ptr(alloc_ptr),
    .outstanding(outstanding),
    .ts_wr_en(ts_wr_en),
    .ts_wr_tag(ts_wr_tag),
    .ts_wr_data(ts_wr_data)
  );

  smc_top_inflight u_inflight (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .match_address(match_address),
    .match_next(match_next),
    .base_next(base_next),
    .alloc_valid(alloc_valid),
    .alloc_is_faa(alloc_is_faa),
    .alloc_match(alloc_match),
    .alloc_base(alloc_base),
    .alloc_command(alloc_command),
    .alloc_commit(alloc_commit),
    .fold_hit(fold_hit),
    .entry_index(entry_index),
    .queue_full(queue_full),
    .command_valid(command_valid),
    .command(command),
    .command_take(command_take),
    .queue_count(queue_count),
    .command_in(command_in)
  );

  smc_top_builder u_builder (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command(command),
    .command_take(command_take),
    .queue_count(queue_count),
    .alloc_command(command_in),
    .input_valid(input_valid),
    .link_up(link_up),
    .link_field(link_state),
    .local_ack(local_ack),
    .local_nak(local_nak),
    .duplicate_frame(duplicate_frame),
    .tags_outstanding(outstanding),
    .ack_ptr(ack_ptr),
    .replay_active(replay_active),
    .replay_pending(replay_pending),
    .replay_frame_valid(replay_frame_valid),
    .replay_seq(replay_seq),
    .replay_slots(replay_slots),
    .replay_body(replay_body),
    .replay_read(replay_read),
    .next_seq(next_seq),
    .credit_ok(credit_ok),
    .issue(issue),
    .frame_valid(built_valid),
    .frame_token(built_token),
    .frame_new(built_new),
    .frame_data(built_data)
  );

  smc_top_replay u_replay (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_flush(core_flush),
    .link_up(link_up),
    .up_entry(up_entry),
    .peer_hdr_valid(peer_hdr_valid),
    .peer_ack(peer_ack),
    .peer_nak(peer_nak),
    .cfg_replay_timeout(cfg_replay_timeout),
    .next_seq(next_seq),
    .replay_read(replay_read),
    .frame_new(built_new),
    .frame_data(built_data),
    .ack_ptr(ack_ptr),
    .replay_active(replay_active),
    .replay_pending(replay_pending),
    .read_in_flight(read_in_flight),
    .replay_frame_valid(replay_frame_valid),
    .replay_seq(replay_seq),
    .replay_slots(replay_slots),
    .replay_body(replay_body),
    .replay_start(replay_start)
  );

  // CREDIT
  // Entries issued and not yet counted by the registered lane credits
  assign in_flight = {read_in_flight, replay_frame_valid, built_valid, frame_valid, transport_valid, written_valid};

  smc_top_credit u_credit (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .credit(credit),
    .in_flight(in_flight),
    .issue(issue),
    .credit_ok(credit_ok),
    .lane_stalled(lane_stalled)
  );

  smc_top_frame_crc u_frame_crc (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .frame_valid(built_valid),
    .frame_token(built_token),
    .frame_data(built_data),
    .crc_valid(frame_valid),
    .crc_token(frame_token),
    .crc_frame(frame_data)
  );

endmodule
