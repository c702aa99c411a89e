// 64-bit Kogge-Stone adder for the one-cycle fold loop.
module smc_top_fold_adder (
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] sum
);

  // Written as a parallel prefix so that synthesis keeps six carry levels instead of a ripple chain
  logic [63:0] generate_bits [7];
  logic [63:0] propagate_bits [7];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      if (i >= DISTANCE) begin : g_combine
        assign generate_bits[level + 1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i - DISTANCE]);
        assign propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][i - DISTANCE];
      end else begin : g_pass
        assign generate_bits[level + 1][i] = generate_bits[level][i];
        assign propagate_bits[level + 1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[6][62:0], 1'b0};

endmodule
