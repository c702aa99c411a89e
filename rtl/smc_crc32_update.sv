// CRC-32 (IEEE 802.3, reflected) register update over a word, least significant bit first.
module smc_crc32_update #(
  parameter int WIDTH = 64
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // Bit-serial form; synthesis reduces it to one XOR tree per output bit
  always_comb begin
    crc_out = crc_in;
    for (int index = 0; index < WIDTH; index++) begin
      if (crc_out[0] ^ data[index])
        crc_out = (crc_out >> 1) ^ POLYNOMIAL;
      else
        crc_out = crc_out >> 1;
    end
  end

endmodule
