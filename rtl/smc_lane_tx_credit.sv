// Transmit FIFO write control on the core clock: write acceptance and the registered credit.
module smc_lane_tx_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       txq_valid,
  input  logic       fifo_run,
  input  logic [3:0] fifo_free,
  output logic       fifo_write,
  output logic [3:0] txq_credit
);

  // A write without credit is dropped
  assign fifo_write = txq_valid && txq_credit != 4'd0;

  // Credit after this edge counts this edge's write; freed entries arrive through the read pointer crossing
  always_ff @(posedge clk) begin
    if (!rst_n)
      txq_credit <= 4'd0;
    else if (!fifo_run)
      txq_credit <= 4'd0;
    else if (fifo_write)
      txq_credit <= fifo_free - 4'd1;
    else
      txq_credit <= fifo_free;
  end

endmodule
