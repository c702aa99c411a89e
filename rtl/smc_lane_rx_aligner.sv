// Receive input register, marker hunt over all 64 bit offsets and the word shifter.
module smc_lane_rx_aligner (
  input  logic        clk,
  input  logic [63:0] rx_data,
  input  logic [5:0]  offset,
  output logic [63:0] aligned,
  output logic        hunt_hit,
  output logic [5:0]  hunt_offset
);

  import smc_pkg::MARKER;

  logic [63:0]  current;
  logic [63:0]  previous;
  logic [127:0] window;
  logic [63:0]  match_next;
  logic [63:0]  match;
  logic [5:0]   encoded;

  // INPUT REGISTER
  // rx_data goes straight into a flop at the pins
  always_ff @(posedge clk) begin
    current <= rx_data;
    previous <= current;
  end

  // Previous word in the low bits: the word at offset k is window[k +: 64]
  assign window = {current, previous};

  // STAGE A: EXACT MARKER AT EACH OFFSET
  for (genvar position = 0; position < 64; position++) begin : g_compare
    assign match_next[position] = window[position +: 64] == MARKER;
  end

  always_ff @(posedge clk) begin
    match <= match_next;
  end

  // STAGE A: WORD AT THE LOCKED OFFSET
  always_ff @(posedge clk) begin
    aligned <= window[{1'b0, offset} +: 64];
  end

  // STAGE B: OFFSET OF THE MATCH
  // The marker overlaps itself only at a shift of 62 bits. A second match needs the 62 bits beside
  // a marker to repeat it: the diagnostic word after it never does, a scrambled word before it with
  // probability 2^-62, and a wrong offset then only fails verification. An OR encoder suffices.
  always_comb begin
    encoded = 6'd0;
    for (int position = 0; position < 64; position++) begin
      if (match[position])
        encoded = encoded | 6'(position);
    end
  end

  always_ff @(posedge clk) begin
    hunt_hit <= |match;
    hunt_offset <= encoded;
  end

endmodule
