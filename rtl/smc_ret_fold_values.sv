// Returned values of in-flight entry heads, sixteen 64-bit entries of flops, one clock gate per entry.
module smc_ret_fold_values (
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [63:0] write_data,
  input  logic [3:0]  read_index,
  output logic [63:0] read_data
);

  wire [15:0][63:0] entry_value;

  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] value_q;

    assign entry_enable = write_enable & (write_index == index);

    smc_clock_gate u_gate (
      .clk(clk_core),
      .enable(entry_enable),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= write_data;
    end

    assign entry_value[index] = value_q;
  end

  assign read_data = entry_value[read_index];

endmodule
