// Transport register between the frame pipeline and the eight lanes' TX FIFO inputs.
module smc_top_transport (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // FRAME PIPELINE
  input  logic         frame_valid,
  input  logic         frame_token,
  input  logic [511:0] frame_data,
  output logic         transport_valid,   // an entry is on the txq inputs this cycle
  output logic         written_valid,     // an entry was written into the TX FIFOs at the last edge
  output logic [31:0]  credit,            // registered copy of the lane credits

  // LANES
  output logic [7:0]   txq_valid,
  output logic [7:0]   txq_token,
  output logic [511:0] txq_data,
  input  logic [31:0]  txq_credit
);

  logic         valid_q;
  logic         token_q;
  logic [511:0] data_q;
  logic         written_q;
  logic [31:0]  credit_q;

  // ENTRY FLAGS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_q <= 1'b0;
      token_q <= 1'b0;
      written_q <= 1'b0;
    end else begin
      valid_q <= frame_valid;
      token_q <= frame_token;
      written_q <= valid_q;
    end
  end

  // ENTRY DATA
  always_ff @(posedge clk_core) begin
    data_q <= frame_data;
  end

  // LANE CREDITS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      credit_q <= '0;
    else
      credit_q <= txq_credit;
  end

  assign txq_valid = {8{valid_q}};
  assign txq_token = {8{token_q}};
  assign txq_data = data_q;
  assign transport_valid = valid_q;
  assign written_valid = written_q;
  assign credit = credit_q;

endmodule
