// Reorder buffer: response data of 256 tags in two register files banked by tag bit 0.
module smc_ret_reorder_buffer (
  input  logic        clk_core,

  // ARRIVAL WRITES
  input  logic        even_write,
  input  logic [6:0]  even_address,
  input  logic [63:0] even_data,
  input  logic        odd_write,
  input  logic [6:0]  odd_address,
  input  logic [63:0] odd_data,

  // RETIREMENT READ
  input  logic        read_enable,
  input  logic [7:0]  read_tag,
  output logic [63:0] even_read_data,
  output logic [63:0] odd_read_data
);

  logic [63:0] even_macro_data;
  logic [63:0] odd_macro_data;

  smc_regfile_128x64 u_even (
    .clk(clk_core),
    .read_enable(read_enable & !read_tag[0]),
    .read_address(read_tag[7:1]),
    .read_data(even_macro_data),
    .write_enable(even_write),
    .write_address(even_address),
    .write_data(even_data)
  );

  smc_regfile_128x64 u_odd (
    .clk(clk_core),
    .read_enable(read_enable & read_tag[0]),
    .read_address(read_tag[7:1]),
    .read_data(odd_macro_data),
    .write_enable(odd_write),
    .write_address(odd_address),
    .write_data(odd_data)
  );

  // MACRO OUTPUT REGISTERS
  always_ff @(posedge clk_core) begin
    even_read_data <= even_macro_data;
    odd_read_data <= odd_macro_data;
  end

endmodule
