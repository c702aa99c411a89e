// Self-synchronous x^58 + x^39 + 1 descrambler over one 64-bit word, bit 0 first.
module smc_lane_descrambler (
  input  logic [63:0] line,
  input  logic [57:0] state,
  output logic [63:0] data,
  output logic [57:0] next_state
);

  // History bit 58 + i is line bit i; bits 57:0 are the last 58 line bits before this word.
  // The taps reach line bit 24 at most.
  logic [82:0] history;

  assign history = {line[24:0], state};

  for (genvar index = 0; index < 64; index++) begin : g_bit
    assign data[index] = line[index] ^ history[index + 19] ^ history[index];
  end

  assign next_state = line[63:6];

endmodule
