// SerDes lane, parallel side: black-box module for chip integration, with the ports that face smc_top.
// rx_clk, tx_clk and rx_data are the outputs of the bench's SerDes model (tb/smc_serdes_model.sv); tx_data
// is the controller's TX word, which the bench hands to its device model. The timing is in
// views/serdes/smc_serdes_lane.lib.
module smc_serdes_lane (rx_clk, rx_data, tx_clk, tx_data);
  output rx_clk;
  output [63:0] rx_data;
  output tx_clk;
  input [63:0] tx_data;
endmodule
