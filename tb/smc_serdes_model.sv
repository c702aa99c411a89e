module smc_serdes_model (
  input  logic        start,          // clocks start when the bench has set the values below
  input  int          rx_ppm,         // RX clock frequency offset
  input  int          rx_phase_ps,
  input  int          tx_phase_ps,
  input  int          skew_words,     // extra delay of the device-to-controller direction
  input  int          bit_slip,       // word boundary offset of the recovered stream, 0 to 63
  input  bit          rx_stop,        // the recovered clock stops low (loss of lock); the line runs on
  output logic        line_clk,       // word clock of the line, the recovered clock while it runs
  output logic        rx_clk,
  output logic        tx_clk,
  input  logic [63:0] device_word,    // from the device, changes at the falling RX clock edge
  input  logic [63:0] device_error,   // bits the channel inverts in that word
  output logic [63:0] rx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import smc_tb_pkg::*;

  logic [63:0] line_words [$];
  logic [63:0] previous_word;
  longint marker_ps [$];              // when each marker reached the RX pins
  longint next_edge_fs = 0;           // time of the next line clock edge

  initial begin
    line_clk = 1'b0;
    rx_clk = 1'b0;
    tx_clk = 1'b0;
    rx_data = 64'd0;
    previous_word = 64'd0;
  end

  task automatic wait_until_fs(longint target_fs);
    longint delay_ps;
    delay_ps = target_fs / 1000 - now_ps();
    if (delay_ps > 0)
      #(real'(delay_ps) / 1000.0);
  endtask

  // RX CLOCK
  // While rx_stop is set, rising edges of the line clock do not reach rx_clk; set and cleared while
  // the line clock is low, the recovered clock stops and restarts without a short pulse
  initial begin
    longint period_fs;
    longint edge_fs;
    wait (start);
    period_fs = (longint'(LANE_PS) * 1000 * 1000000) / (1000000 + longint'(rx_ppm));
    edge_fs = now_ps() * 1000 + longint'(rx_phase_ps) * 1000;
    for (int index = 0; index < skew_words; index++)
      line_words.push_back(SKIP);
    next_edge_fs = edge_fs;
    forever begin
      wait_until_fs(edge_fs);
      line_clk = ~line_clk;
      rx_clk = line_clk && !rx_stop;
      edge_fs += period_fs / 2;
      next_edge_fs = edge_fs;
    end
  end

  // TX CLOCK
  initial begin
    longint edge_fs;
    wait (start);
    edge_fs = now_ps() * 1000 + longint'(tx_phase_ps) * 1000;
    forever begin
      wait_until_fs(edge_fs);
      tx_clk = ~tx_clk;
      edge_fs += LANE_PS * 500;
    end
  end

  // SKEW LINE AND WORD BOUNDARY
  always @(negedge line_clk) begin
    logic [63:0] word;
    line_words.push_back(device_word ^ device_error);
    word = line_words.pop_front();
    if (word == MARKER)
      marker_ps.push_back(now_ps());
    rx_data <= 64'({word, previous_word} >> bit_slip);
    previous_word = word;
  end

endmodule
