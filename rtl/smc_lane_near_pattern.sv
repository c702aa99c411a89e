// Two-stage check that a word is within two bits (Hamming distance) of a fixed pattern.
module smc_lane_near_pattern #(
  parameter int               WIDTH = 64,
  parameter logic [WIDTH-1:0] PATTERN = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] word,
  output logic             near
);

  // Balanced trees in heap order (node n combines nodes 2n and 2n+1). Each node tells whether its
  // bits hold at least one, at least two and at least three differences. WIDTH / 8 is a power of two.
  localparam int GROUPS = WIDTH / 8;

  logic [WIDTH-1:0]    difference;
  logic [15:0]         bit_one;
  logic [15:0]         bit_two;
  logic [15:0]         bit_three;
  logic [GROUPS-1:0]   group_one_next;
  logic [GROUPS-1:0]   group_two_next;
  logic [GROUPS-1:0]   group_three_next;
  logic [GROUPS-1:0]   group_one;
  logic [GROUPS-1:0]   group_two;
  logic [GROUPS-1:0]   group_three;
  logic [2*GROUPS-1:0] node_one;
  logic [2*GROUPS-1:0] node_two;
  logic [2*GROUPS-1:0] node_three;

  assign difference = word ^ PATTERN;

  // STAGE 1: EACH GROUP OF EIGHT BITS
  always_comb begin
    bit_one = '0;
    bit_two = '0;
    bit_three = '0;
    for (int group = 0; group < GROUPS; group++) begin
      bit_one[15:8] = difference[8 * group +: 8];
      bit_two[15:8] = 8'd0;
      bit_three[15:8] = 8'd0;
      for (int node = 7; node >= 1; node--) begin
        bit_one[node] = bit_one[2 * node] | bit_one[2 * node + 1];
        bit_two[node] = bit_two[2 * node] | bit_two[2 * node + 1] | (bit_one[2 * node] & bit_one[2 * node + 1]);
        bit_three[node] = bit_three[2 * node] | bit_three[2 * node + 1] | (bit_two[2 * node] & bit_one[2 * node + 1]) | (bit_one[2 * node] & bit_two[2 * node + 1]);
      end
      group_one_next[group] = bit_one[1];
      group_two_next[group] = bit_two[1];
      group_three_next[group] = bit_three[1];
    end
  end

  always_ff @(posedge clk) begin
    group_one <= group_one_next;
    group_two <= group_two_next;
    group_three <= group_three_next;
  end

  // STAGE 2: ALL GROUPS
  always_comb begin
    node_one = '0;
    node_two = '0;
    node_three = '0;
    node_one[2*GROUPS-1:GROUPS] = group_one;
    node_two[2*GROUPS-1:GROUPS] = group_two;
    node_three[2*GROUPS-1:GROUPS] = group_three;
    for (int node = GROUPS - 1; node >= 1; node--) begin
      node_one[node] = node_one[2 * node] | node_one[2 * node + 1];
      node_two[node] = node_two[2 * node] | node_two[2 * node + 1] | (node_one[2 * node] & node_one[2 * node + 1]);
      node_three[node] = node_three[2 * node] | node_three[2 * node + 1] | (node_two[2 * node] & node_one[2 * node + 1]) | (node_one[2 * node] & node_two[2 * node + 1]);
    end
  end

  always_ff @(posedge clk) begin
    near <= !node_three[1];
  end

endmodule
