// CRC-32 (IEEE 802.3, reflected) register update over a word, least significant bit first.
module smc_crc32_update #(
  parameter int WIDTH = 64
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // The bit-serial update is linear in the register and the data. Each output bit is written as a
  // reduction XOR over a constant mask, which synthesis builds as a balanced tree.
  function automatic logic [31:0] zero_step(input logic [31:0] value);
    return value[0] ? ((value >> 1) ^ POLYNOMIAL) : (value >> 1);
  endfunction

  // Effect of data bit i on output bit j: a one followed by WIDTH-1-i zeros
  function automatic logic [WIDTH-1:0] data_mask(input logic [4:0] bit_index);
    logic [31:0]      column;
    logic [WIDTH-1:0] mask;
    column = POLYNOMIAL;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      mask[index] = column[bit_index];
      column = zero_step(column);
    end
    return mask;
  endfunction

  // Effect of register bit k on output bit j: WIDTH zero steps from a single one
  function automatic logic [31:0] register_mask(input logic [4:0] bit_index);
    logic [31:0] column;
    logic [31:0] mask;
    for (int source = 0; source < 32; source++) begin
      column = 32'd1 << source;
      for (int step = 0; step < WIDTH; step++) begin
        column = zero_step(column);
      end
      mask[source] = column[bit_index];
    end
    return mask;
  endfunction

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    localparam logic [WIDTH-1:0] DATA_MASK = data_mask(5'(bit_index));
    localparam logic [31:0] REGISTER_MASK = register_mask(5'(bit_index));

    assign crc_out[bit_index] = (^(crc_in & REGISTER_MASK)) ^ (^(data & DATA_MASK));
  end

endmodule
