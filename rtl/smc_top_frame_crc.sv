// Frame CRC-32 stage ahead of the replay buffer and transport.
module smc_top_frame_crc (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         frame_valid,
  input  logic         frame_token,
  input  logic [479:0] frame_data,
  output logic         crc_valid,
  output logic         crc_token,
  output logic [511:0] crc_frame
);

  logic [31:0]  crc_register;
  logic         valid_q;
  logic         token_q;
  logic [511:0] frame_q;

  smc_crc32_update #(
    .WIDTH(480)
  ) u_crc (
    .crc_in(32'hFFFF_FFFF),
    .data(frame_data),
    .crc_out(crc_register)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_q <= 1'b0;
      token_q <= 1'b0;
    end else begin
      valid_q <= frame_valid;
      token_q <= frame_token;
    end
  end

  always_ff @(posedge clk_core) begin
    frame_q <= {~crc_register, frame_data};
  end

  assign crc_valid = valid_q;
  assign crc_token = token_q;
  assign crc_frame = frame_q;

endmodule
