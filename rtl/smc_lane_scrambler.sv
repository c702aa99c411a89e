// Self-synchronous x^58 + x^39 + 1 scrambler over one 64-bit word, bit 0 first.
module smc_lane_scrambler (
  input  logic [63:0] data,
  input  logic [57:0] state,
  output logic [63:0] line,
  output logic [57:0] next_state
);

  // History bit 58 + i is line bit i; bits 57:0 are the last 58 line bits before this word
  logic [121:0] history;

  always_comb begin
    history = {64'd0, state};
    for (int index = 0; index < 64; index++) begin
      history[58 + index] = data[index] ^ history[index + 19] ^ history[index];
    end
  end

  assign line = history[121:58];
  assign next_state = history[121:64];

endmodule
