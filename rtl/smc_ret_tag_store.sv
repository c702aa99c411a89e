// Tag store: the 128-bit record of 256 tags in four register files, bank by tag bit 0 and half by bit position.
module smc_ret_tag_store (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_flush,

  // ALLOCATION WRITE
  input  logic         ts_wr_en,
  input  logic [7:0]   ts_wr_tag,
  input  logic [127:0] ts_wr_data,
  output logic         folded_write,
  output logic [7:0]   folded_tag,

  // RETIREMENT READ
  input  logic         read_enable,
  input  logic [7:0]   read_tag,
  output logic [127:0] even_record,
  output logic [127:0] odd_record
);

  import smc_pkg::*;

  // ALLOCATION WRITE
  // The write port comes from the transmit side's registers and drives the macro pins directly
  logic write;

  assign write = ts_wr_en & rst_core_n & !core_flush;

  // A folded record needs no response: it is complete when written
  assign folded_write = write & ts_wr_data[REC_FOLDED];
  assign folded_tag = ts_wr_tag;

  // MACROS
  logic [63:0] even_low;
  logic [63:0] even_high;
  logic [63:0] odd_low;
  logic [63:0] odd_high;

  smc_regfile_128x64 u_even_low (
    .clk(clk_core),
    .read_enable(read_enable & !read_tag[0]),
    .read_address(read_tag[7:1]),
    .read_data(even_low),
    .write_enable(write & !ts_wr_tag[0]),
    .write_address(ts_wr_tag[7:1]),
    .write_data(ts_wr_data[63:0])
  );

  smc_regfile_128x64 u_even_high (
    .clk(clk_core),
    .read_enable(read_enable & !read_tag[0]),
    .read_address(read_tag[7:1]),
    .read_data(even_high),
    .write_enable(write & !ts_wr_tag[0]),
    .write_address(ts_wr_tag[7:1]),
    .write_data(ts_wr_data[127:64])
  );

  smc_regfile_128x64 u_odd_low (
    .clk(clk_core),
    .read_enable(read_enable & read_tag[0]),
    .read_address(read_tag[7:1]),
    .read_data(odd_low),
    .write_enable(write & ts_wr_tag[0]),
    .write_address(ts_wr_tag[7:1]),
    .write_data(ts_wr_data[63:0])
  );

  smc_regfile_128x64 u_odd_high (
    .clk(clk_core),
    .read_enable(read_enable & read_tag[0]),
    .read_address(read_tag[7:1]),
    .read_data(odd_high),
    .write_enable(write & ts_wr_tag[0]),
    .write_address(ts_wr_tag[7:1]),
    .write_data(ts_wr_data[127:64])
  );

  // MACRO OUTPUT REGISTERS
  always_ff @(posedge clk_core) begin
    even_record <= {even_high, even_low};
    odd_record <= {odd_high, odd_low};
  end

endmodule
