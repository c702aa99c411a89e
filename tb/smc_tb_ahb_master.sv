module smc_tb_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import smc_tb_pkg::*;

  int longest_wait = 0;
  logic [11:0] longest_wait_address = '0;
  bit longest_wait_write = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // With at_once set, the address phase starts now (the caller is at a falling edge)
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                          input bit at_once = 1'b0);
    int waits;
    if (!at_once)
      @(negedge clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;

    // Address phase
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
      if (waits > 32)
        fail($sformatf("AHB address phase at %h never accepted", address));
    end while (!hreadyout);

    // Data phase
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? write_data : 32'h0;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
      if (waits > 32)
        fail($sformatf("AHB data phase at %h never completed", address));
    end while (!hreadyout);
    read_data = hrdata;
    if (waits - 1 > longest_wait) begin
      longest_wait = waits - 1;
      longest_wait_address = address;
      longest_wait_write = write;
    end
    if (hresp)
      fail($sformatf("AHB error response at %h", address));
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, at_once);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    transfer(1'b0, address, 32'h0, data, at_once);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                             input bit at_once = 1'b0);
    logic [31:0] data;
    read(address, data, at_once);
    if ((data & mask) != (expected & mask))
      fail($sformatf("AHB read at %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

endmodule
