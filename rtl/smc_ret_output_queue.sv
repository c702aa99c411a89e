// Response output queue: six entries that shift toward the registered packet-engine response port.
module smc_ret_output_queue (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_flush,
  input  logic         scan_en,

  // RESPONSES FROM THE PIPELINE
  input  logic         push,
  input  logic [63:0]  push_result,
  input  logic [35:0]  push_address,
  input  logic [7:0]   push_requester,
  input  logic [3:0]   push_opcode,

  // PACKET-ENGINE RESPONSE PORT
  output logic         pe_rsp_valid,
  input  logic         pe_rsp_ready,
  output logic [127:0] pe_rsp_data,
  output logic         delivered
);

  localparam int DEPTH = 6;
  localparam int WIDTH = 112;

  logic [WIDTH-1:0] push_data;
  logic [DEPTH-1:0] valid_q;
  wire [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic             pop;

  assign push_data = {push_opcode, push_requester, push_address, push_result};
  assign pop = valid_q[0] & pe_rsp_ready;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic below_full;
    logic above_valid;
    logic [WIDTH-1:0] above_data;
    logic load_new;
    logic shift;
    logic entry_clk;
    logic [WIDTH-1:0] data_q;

    if (index == 0) begin : g_first
      assign below_full = 1'b1;
    end else begin : g_below
      assign below_full = valid_q[index-1];
    end

    // The last entry has nothing above it
    if (index == DEPTH - 1) begin : g_last
      assign above_valid = 1'b0;
      assign above_data = '0;
    end else begin : g_above
      assign above_valid = valid_q[index+1];
      assign above_data = entry_data[index+1];
    end

    // With a pop the new response goes to the last valid entry, else to the first empty one
    assign load_new = push & (pop ? (valid_q[index] & !above_valid) : (!valid_q[index] & below_full));
    assign shift = pop & above_valid;

    always_ff @(posedge clk_core) begin
      if (!rst_core_n || core_flush)
        valid_q[index] <= 1'b0;
      else if (pop)
        valid_q[index] <= above_valid | load_new;
      else
        valid_q[index] <= valid_q[index] | load_new;
    end

    smc_clock_gate u_gate (
      .clk(clk_core),
      .enable(load_new | shift),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= load_new ? push_data : above_data;
    end

    assign entry_data[index] = data_q;
  end

  // OUTPUTS
  // The valid flop resets synchronously, so the synchronized reset also masks it at once
  assign pe_rsp_valid = valid_q[0] & rst_core_n;
  assign pe_rsp_data = {8'h00, entry_data[0][111:100], 8'h00, entry_data[0][99:0]};
  assign delivered = pop & rst_core_n;

endmodule
