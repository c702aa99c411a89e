// Lane partition: SerDes word interface, lane layer and clock-domain crossings for one lane.
/* verilator lint_off UNUSEDSIGNAL */
module smc_lane #(
  parameter int DESKEW_DEPTH = 24
) (
  // SERDES
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [63:0] tx_data,

  // CORE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rxq_pop,
  input  logic        rxq_realign,
  output logic        rxq_valid,
  output logic        rxq_marker,
  output logic [63:0] rxq_data,
  output logic [4:0]  rxq_level,
  input  logic        txq_valid,
  input  logic        txq_token,
  input  logic [63:0] txq_data,
  output logic [3:0]  txq_credit,
  output logic        ln_rx_locked,
  output logic        ln_crc_error,
  output logic        ln_rx_overflow,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // The scan flow stitches the chains after placement; until then scan_in and test_mode are unread
  /* verilator lint_on UNUSEDSIGNAL */

  logic        rx_rst_n_sync;
  logic        tx_rst_n_sync;
  logic        core_rst_n_sync;
  logic [63:0] aligned;
  logic        hunt_hit;
  logic [5:0]  hunt_offset;
  logic [5:0]  offset;
  logic        rx_locked;
  logic [1:0]  word_kind;
  logic [63:0] word_data;
  logic        word_header_near;
  logic        elastic_write;
  logic [64:0] elastic_entry;
  logic        elastic_write_run;
  logic        elastic_full;
  logic        elastic_read;
  logic [64:0] elastic_data;
  logic        elastic_read_run;
  logic        elastic_available;
  logic        elastic_rx_request;
  logic        crc_error_toggle;
  logic        overflow_toggle;
  logic        deskew_overflow;
  logic        deskew_underflow;
  logic        tx_fifo_write;
  logic        tx_fifo_write_run;
  logic [3:0]  tx_fifo_free;
  logic        tx_fifo_read;
  logic [64:0] tx_fifo_data;
  logic        tx_fifo_available;

  assign scan_out = 3'b000;

  // RESET SYNCHRONIZERS
  smc_reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_in_n(rx_rst_n),
    .rst_out_n(rx_rst_n_sync)
  );

  smc_reset_sync u_tx_reset (
    .clk(tx_clk),
    .rst_in_n(tx_rst_n),
    .rst_out_n(tx_rst_n_sync)
  );

  smc_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_rst_n_sync)
  );

  // RECEIVE PATH (RX_CLK)
  smc_lane_rx_aligner u_rx_aligner (
    .clk(rx_clk),
    .rx_data(rx_data),
    .offset(offset),
    .aligned(aligned),
    .hunt_hit(hunt_hit),
    .hunt_offset(hunt_offset)
  );

  smc_lane_rx_lock u_rx_lock (
    .clk(rx_clk),
    .rst_n(rx_rst_n_sync),
    .aligned(aligned),
    .hunt_hit(hunt_hit),
    .hunt_offset(hunt_offset),
    .offset(offset),
    .locked(rx_locked),
    .word_kind(word_kind),
    .word_data(word_data),
    .word_header_near(word_header_near)
  );

  smc_lane_rx_parser u_rx_parser (
    .clk(rx_clk),
    .rst_n(rx_rst_n_sync),
    .locked(rx_locked),
    .word_kind(word_kind),
    .word_data(word_data),
    .word_header_near(word_header_near),
    .fifo_run(elastic_write_run),
    .fifo_full(elastic_full),
    .fifo_write(elastic_write),
    .fifo_entry(elastic_entry),
    .crc_error_toggle(crc_error_toggle),
    .overflow_toggle(overflow_toggle)
  );

  // ELASTIC BUFFER (RX_CLK TO CLK_CORE)
  // Its free count is not used
  /* verilator lint_off PINCONNECTEMPTY */
  smc_lane_async_fifo #(
    .WIDTH(65)
  ) u_elastic_buffer (
    .scan_en(scan_en),
    .write_clk(rx_clk),
    .write_rst_n(rx_rst_n_sync),
    .write_enable(elastic_write),
    .write_data(elastic_entry),
    .write_run(elastic_write_run),
    .write_full(elastic_full),
    .write_free(),
    .read_clk(clk_core),
    .read_rst_n(core_rst_n_sync),
    .read_enable(elastic_read),
    .read_data(elastic_data),
    .read_run(elastic_read_run),
    .read_available(elastic_available),
    .read_peer_request(elastic_rx_request)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // DESKEW FIFO (CLK_CORE)
  smc_lane_deskew_fifo #(
    .DEPTH(DESKEW_DEPTH)
  ) u_deskew_fifo (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .elastic_run(elastic_read_run),
    .elastic_available(elastic_available),
    .elastic_data(elastic_data),
    .elastic_read(elastic_read),
    .rxq_pop(rxq_pop),
    .rxq_realign(rxq_realign),
    .rxq_valid(rxq_valid),
    .rxq_marker(rxq_marker),
    .rxq_data(rxq_data),
    .rxq_level(rxq_level),
    .overflow(deskew_overflow),
    .underflow(deskew_underflow)
  );

  // LANE STATUS (CLK_CORE)
  smc_lane_status u_status (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .rx_locked(rx_locked),
    .rx_crc_error_toggle(crc_error_toggle),
    .rx_overflow_toggle(overflow_toggle),
    .rx_request_sync(elastic_rx_request),
    .deskew_overflow(deskew_overflow),
    .deskew_underflow(deskew_underflow),
    .ln_rx_locked(ln_rx_locked),
    .ln_crc_error(ln_crc_error),
    .ln_rx_overflow(ln_rx_overflow)
  );

  // TRANSMIT FIFO (CLK_CORE TO TX_CLK)
  smc_lane_tx_credit u_tx_credit (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .txq_valid(txq_valid),
    .fifo_run(tx_fifo_write_run),
    .fifo_free(tx_fifo_free),
    .fifo_write(tx_fifo_write),
    .txq_credit(txq_credit)
  );

  // Its full flag, read run and request level are not used
  /* verilator lint_off PINCONNECTEMPTY */
  smc_lane_async_fifo #(
    .WIDTH(65)
  ) u_tx_fifo (
    .scan_en(scan_en),
    .write_clk(clk_core),
    .write_rst_n(core_rst_n_sync),
    .write_enable(tx_fifo_write),
    .write_data({txq_token, txq_data}),
    .write_run(tx_fifo_write_run),
    .write_full(),
    .write_free(tx_fifo_free),
    .read_clk(tx_clk),
    .read_rst_n(tx_rst_n_sync),
    .read_enable(tx_fifo_read),
    .read_data(tx_fifo_data),
    .read_run(),
    .read_available(tx_fifo_available),
    .read_peer_request()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TRANSMIT PATH (TX_CLK)
  smc_lane_transmitter u_transmitter (
    .clk(tx_clk),
    .rst_n(tx_rst_n_sync),
    .fifo_available(tx_fifo_available),
    .fifo_data(tx_fifo_data),
    .fifo_read(tx_fifo_read),
    .tx_data(tx_data)
  );

endmodule
