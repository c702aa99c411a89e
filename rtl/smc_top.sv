// Kiens-SMC top level: frame layer, transaction tracking and eight lane partitions.
module smc_top (
  // PACKET ENGINES
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pe_req_valid,
  output logic         pe_req_ready,
  input  logic [127:0] pe_req_data,
  output logic         pe_rsp_valid,
  input  logic         pe_rsp_ready,
  output logic [127:0] pe_rsp_data,

  // AHB-LITE
  input  logic         clk_fab,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // SERDES
  input  logic        sd0_rx_clk,
  input  logic        sd0_rx_rst_n,
  input  logic [63:0] sd0_rx_data,
  input  logic        sd0_tx_clk,
  input  logic        sd0_tx_rst_n,
  output logic [63:0] sd0_tx_data,
  input  logic        sd1_rx_clk,
  input  logic        sd1_rx_rst_n,
  input  logic [63:0] sd1_rx_data,
  input  logic        sd1_tx_clk,
  input  logic        sd1_tx_rst_n,
  output logic [63:0] sd1_tx_data,
  input  logic        sd2_rx_clk,
  input  logic        sd2_rx_rst_n,
  input  logic [63:0] sd2_rx_data,
  input  logic        sd2_tx_clk,
  input  logic        sd2_tx_rst_n,
  output logic [63:0] sd2_tx_data,
  input  logic        sd3_rx_clk,
  input  logic        sd3_rx_rst_n,
  input  logic [63:0] sd3_rx_data,
  input  logic        sd3_tx_clk,
  input  logic        sd3_tx_rst_n,
  output logic [63:0] sd3_tx_data,
  input  logic        sd4_rx_clk,
  input  logic        sd4_rx_rst_n,
  input  logic [63:0] sd4_rx_data,
  input  logic        sd4_tx_clk,
  input  logic        sd4_tx_rst_n,
  output logic [63:0] sd4_tx_data,
  input  logic        sd5_rx_clk,
  input  logic        sd5_rx_rst_n,
  input  logic [63:0] sd5_rx_data,
  input  logic        sd5_tx_clk,
  input  logic        sd5_tx_rst_n,
  output logic [63:0] sd5_tx_data,
  input  logic        sd6_rx_clk,
  input  logic        sd6_rx_rst_n,
  input  logic [63:0] sd6_rx_data,
  input  logic        sd6_tx_clk,
  input  logic        sd6_tx_rst_n,
  output logic [63:0] sd6_tx_data,
  input  logic        sd7_rx_clk,
  input  logic        sd7_rx_rst_n,
  input  logic [63:0] sd7_rx_data,
  input  logic        sd7_tx_clk,
  input  logic        sd7_tx_rst_n,
  output logic [63:0] sd7_tx_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);


  // CORE RESET
  logic rst_core_n_sync;

  smc_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(rst_core_n_sync)
  );

  // LANE BUSES (lane k at bit k, [64k+63:64k], [5k+4:5k], [4k+3:4k])
  logic [7:0]   rxq_pop;
  logic         rxq_realign;
  logic [7:0]   rxq_valid;
  logic [7:0]   rxq_marker;
  logic [511:0] rxq_data;
  logic [39:0]  rxq_level;
  logic [7:0]   ln_rx_locked;
  logic [7:0]   ln_crc_error;
  logic [7:0]   ln_rx_overflow;
  logic [7:0]   txq_valid;
  logic [7:0]   txq_token;
  logic [511:0] txq_data;
  logic [31:0]  txq_credit;

  // RECEIVE SIDE TO TRANSMIT SIDE
  logic         rx_aligned;
  logic         peer_up;
  logic         peer_hdr_valid;
  logic [7:0]   peer_ack;
  logic         peer_nak;
  logic [7:0]   local_ack;
  logic         local_nak;
  logic         link_train_req;
  logic         frame_crc_error;
  logic         duplicate_frame;
  logic         peer_header_good;
  logic         peer_restart_echo;
  logic [8:0]   retire_ptr;

  // TRANSMIT SIDE TO RECEIVE SIDE
  logic [1:0]   link_state;
  logic         core_flush;
  logic [8:0]   alloc_ptr;
  logic         ts_wr_en;
  logic [7:0]   ts_wr_tag;
  logic [127:0] ts_wr_data;

  // CONFIGURATION AND STATUS
  logic         cfg_link_enable;
  logic [15:0]  cfg_replay_timeout;
  logic         replay_start;
  logic [8:0]   outstanding;

  // FRAME STREAM TO THE TRANSPORT STAGE
  logic         frame_valid;
  logic         frame_token;
  logic [511:0] frame_data;
  logic [31:0]  credit;
  logic         transport_valid;
  logic         written_valid;

  // TRANSMIT PATH
  smc_top_tx_path u_tx_path (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n_sync),
    .scan_en(scan_en),
    .pe_req_valid(pe_req_valid),
    .pe_req_ready(pe_req_ready),
    .pe_req_data(pe_req_data),
    .rx_aligned(rx_aligned),
    .peer_up(peer_up),
    .peer_hdr_valid(peer_hdr_valid),
    .peer_ack(peer_ack),
    .peer_nak(peer_nak),
    .local_ack(local_ack),
    .local_nak(local_nak),
    .duplicate_frame(duplicate_frame),
    .peer_header_good(peer_header_good),
    .peer_restart_echo(peer_restart_echo),
    .link_train_req(link_train_req),
    .retire_ptr(retire_ptr),
    .cfg_link_enable(cfg_link_enable),
    .cfg_replay_timeout(cfg_replay_timeout),
    .link_state(link_state),
    .core_flush(core_flush),
    .alloc_ptr(alloc_ptr),
    .ts_wr_en(ts_wr_en),
    .ts_wr_tag(ts_wr_tag),
    .ts_wr_data(ts_wr_data),
    .replay_start(replay_start),
    .outstanding(outstanding),
    .credit(credit),
    .transport_valid(transport_valid),
    .written_valid(written_valid),
    .frame_valid(frame_valid),
    .frame_token(frame_token),
    .frame_data(frame_data)
  );

  // TRANSPORT STAGE AT THE MIDDLE OF THE ROW
  smc_top_transport u_transport (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n_sync),
    .frame_valid(frame_valid),
    .frame_token(frame_token),
    .frame_data(frame_data),
    .transport_valid(transport_valid),
    .written_valid(written_valid),
    .txq_valid(txq_valid),
    .txq_token(txq_token),
    .txq_data(txq_data),
    .txq_credit(txq_credit),
    .credit(credit)
  );

  // RECEIVE PATH
  smc_rx_path u_rx_path (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n_sync),
    .scan_en(scan_en),
    .rxq_pop(rxq_pop),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid),
    .rxq_marker(rxq_marker),
    .rxq_data(rxq_data),
    .rxq_level(rxq_level),
    .ln_rx_locked(ln_rx_locked),
    .ln_crc_error(ln_crc_error),
    .ln_rx_overflow(ln_rx_overflow),
    .pe_rsp_valid(pe_rsp_valid),
    .pe_rsp_ready(pe_rsp_ready),
    .pe_rsp_data(pe_rsp_data),
    .rx_aligned(rx_aligned),
    .peer_up(peer_up),
    .peer_hdr_valid(peer_hdr_valid),
    .peer_ack(peer_ack),
    .peer_nak(peer_nak),
    .local_ack(local_ack),
    .local_nak(local_nak),
    .link_train_req(link_train_req),
    .frame_crc_error(frame_crc_error),
    .duplicate_frame(duplicate_frame),
    .peer_header_good(peer_header_good),
    .peer_restart_echo(peer_restart_echo),
    .retire_ptr(retire_ptr),
    .link_state(link_state),
    .core_flush(core_flush),
    .alloc_ptr(alloc_ptr),
    .ts_wr_en(ts_wr_en),
    .ts_wr_tag(ts_wr_tag),
    .ts_wr_data(ts_wr_data)
  );

  // AHB REGISTERS
  smc_ahb_regs u_ahb_regs (
    .clk_fab(clk_fab),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n_sync),
    .scan_en(scan_en),
    .cfg_link_enable(cfg_link_enable),
    .cfg_replay_timeout(cfg_replay_timeout),
    .link_state(link_state),
    .lanes_locked(ln_rx_locked),
    .rx_aligned(rx_aligned),
    .peer_up(peer_up),
    .outstanding(outstanding),
    .replay_start(replay_start),
    .lane_crc_error(ln_crc_error),
    .frame_crc_error(frame_crc_error)
  );

  // LANE PARTITIONS
  // Each lane synchronizes the raw core reset itself, so it is not taken from the top's synchronizer.
  smc_lane u_lane0 (
    .rx_clk(sd0_rx_clk),
    .rx_rst_n(sd0_rx_rst_n),
    .rx_data(sd0_rx_data),
    .tx_clk(sd0_tx_clk),
    .tx_rst_n(sd0_tx_rst_n),
    .tx_data(sd0_tx_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop[0]),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid[0]),
    .rxq_marker(rxq_marker[0]),
    .rxq_data(rxq_data[63:0]),
    .rxq_level(rxq_level[4:0]),
    .txq_valid(txq_valid[0]),
    .txq_token(txq_token[0]),
    .txq_data(txq_data[63:0]),
    .txq_credit(txq_credit[3:0]),
    .ln_rx_locked(ln_rx_locked[0]),
    .ln_crc_error(ln_crc_error[0]),
    .ln_rx_overflow(ln_rx_overflow[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2:0]),
    .scan_out(scan_out[2:0])
  );

  smc_lane u_lane1 (
    .rx_clk(sd1_rx_clk),
    .rx_rst_n(sd1_rx_rst_n),
    .rx_data(sd1_rx_data),
    .tx_clk(sd1_tx_clk),
    .tx_rst_n(sd1_tx_rst_n),
    .tx_data(sd1_tx_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop[1]),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid[1]),
    .rxq_marker(rxq_marker[1]),
    .rxq_data(rxq_data[127:64]),
    .rxq_level(rxq_level[9:5]),
    .txq_valid(txq_valid[1]),
    .txq_token(txq_token[1]),
    .txq_data(txq_data[127:64]),
    .txq_credit(txq_credit[7:4]),
    .ln_rx_locked(ln_rx_locked[1]),
    .ln_crc_error(ln_crc_error[1]),
    .ln_rx_overflow(ln_rx_overflow[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:3]),
    .scan_out(scan_out[5:3])
  );

  smc_lane u_lane2 (
    .rx_clk(sd2_rx_clk),
    .rx_rst_n(sd2_rx_rst_n),
    .rx_data(sd2_rx_data),
    .tx_clk(sd2_tx_clk),
    .tx_rst_n(sd2_tx_rst_n),
    .tx_data(sd2_tx_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop[2]),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid[2]),
    .rxq_marker(rxq_marker[2]),
    .rxq_data(rxq_data[191:128]),
    .rxq_level(rxq_level[14:10]),
    .txq_valid(txq_valid[2]),
    .txq_token(txq_token[2]),
    .txq_data(txq_data[191:128]),
    .txq_credit(txq_credit[11:8]),
    .ln_rx_locked(ln_rx_locked[2]),
    .ln_crc_error(ln_crc_error[2]),
    .ln_rx_overflow(ln_rx_overflow[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[8:6]),
    .scan_out(scan_out[8:6])
  );

  smc_lane u_lane3 (
    .rx_clk(sd3_rx_clk),
    .rx_rst_n(sd3_rx_rst_n),
    .rx_data(sd3_rx_data),
    .tx_clk(sd3_tx_clk),
    .tx_rst_n(sd3_tx_rst_n),
    .tx_data(sd3_tx_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop[3]),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid[3]),
    .rxq_marker(rxq_marker[3]),
    .rxq_data(rxq_data[255:192]),
    .rxq_level(rxq_level[19:15]),
    .txq_valid(txq_valid[3]),
    .txq_token(txq_token[3]),
    .txq_data(txq_data[255:192]),
    .txq_credit(txq_credit[15:12]),
    .ln_rx_locked(ln_rx_locked[3]),
    .ln_crc_error(ln_crc_error[3]),
    .ln_rx_overflow(ln_rx_overflow[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:9]),
    .scan_out(scan_out[11:9])
  );

  smc_lane u_lane4 (
    .rx_clk(sd4_rx_clk),
    .rx_rst_n(sd4_rx_rst_n),
    .rx_data(sd4_rx_data),
    .tx_clk(sd4_tx_clk),
    .tx_rst_n(sd4_tx_rst_n),
    .tx_data(sd4_tx_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop[4]),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid[4]),
    .rxq_marker(rxq_marker[4]),
    .rxq_data(rxq_data[319:256]),
    .rxq_level(rxq_level[24:20]),
    .txq_valid(txq_valid[4]),
    .txq_token(txq_token[4]),
    .txq_data(txq_data[319:256]),
    .txq_credit(txq_credit[19:16]),
    .ln_rx_locked(ln_rx_locked[4]),
    .ln_crc_error(ln_crc_error[4]),
    .ln_rx_overflow(ln_rx_overflow[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[14:12]),
    .scan_out(scan_out[14:12])
  );

  smc_lane u_lane5 (
    .rx_clk(sd5_rx_clk),
    .rx_rst_n(sd5_rx_rst_n),
    .rx_data(sd5_rx_data),
    .tx_clk(sd5_tx_clk),
    .tx_rst_n(sd5_tx_rst_n),
    .tx_data(sd5_tx_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop[5]),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid[5]),
    .rxq_marker(rxq_marker[5]),
    .rxq_data(rxq_data[383:320]),
    .rxq_level(rxq_level[29:25]),
    .txq_valid(txq_valid[5]),
    .txq_token(txq_token[5]),
    .txq_data(txq_data[383:320]),
    .txq_credit(txq_credit[23:20]),
    .ln_rx_locked(ln_rx_locked[5]),
    .ln_crc_error(ln_crc_error[5]),
    .ln_rx_overflow(ln_rx_overflow[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[17:15]),
    .scan_out(scan_out[17:15])
  );

  smc_lane u_lane6 (
    .rx_clk(sd6_rx_clk),
    .rx_rst_n(sd6_rx_rst_n),
    .rx_data(sd6_rx_data),
    .tx_clk(sd6_tx_clk),
    .tx_rst_n(sd6_tx_rst_n),
    .tx_data(sd6_tx_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop[6]),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid[6]),
    .rxq_marker(rxq_marker[6]),
    .rxq_data(rxq_data[447:384]),
    .rxq_level(rxq_level[34:30]),
    .txq_valid(txq_valid[6]),
    .txq_token(txq_token[6]),
    .txq_data(txq_data[447:384]),
    .txq_credit(txq_credit[27:24]),
    .ln_rx_locked(ln_rx_locked[6]),
    .ln_crc_error(ln_crc_error[6]),
    .ln_rx_overflow(ln_rx_overflow[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[20:18]),
    .scan_out(scan_out[20:18])
  );

  smc_lane u_lane7 (
    .rx_clk(sd7_rx_clk),
    .rx_rst_n(sd7_rx_rst_n),
    .rx_data(sd7_rx_data),
    .tx_clk(sd7_tx_clk),
    .tx_rst_n(sd7_tx_rst_n),
    .tx_data(sd7_tx_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rxq_pop(rxq_pop[7]),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid[7]),
    .rxq_marker(rxq_marker[7]),
    .rxq_data(rxq_data[511:448]),
    .rxq_level(rxq_level[39:35]),
    .txq_valid(txq_valid[7]),
    .txq_token(txq_token[7]),
    .txq_data(txq_data[511:448]),
    .txq_credit(txq_credit[31:28]),
    .ln_rx_locked(ln_rx_locked[7]),
    .ln_crc_error(ln_crc_error[7]),
    .ln_rx_overflow(ln_rx_overflow[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:21]),
    .scan_out(scan_out[23:21])
  );

  // TOP SCAN CHAINS
  // Chains 24 to 31 are stitched after placement; RTL leaves their inputs open and drives their outputs low.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in[31:24];
  assign scan_out[31:24] = '0;

endmodule
