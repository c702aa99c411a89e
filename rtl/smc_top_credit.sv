// TX FIFO credit check for all eight lanes, registered one cycle ahead.
module smc_top_credit (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] credit,          // registered lane credits, lane k at [4k+3:4k]
  input  logic [5:0]  in_flight,       // entries issued but not yet counted in the credits
  input  logic        issue,           // an entry is issued this cycle
  output logic        credit_ok,
  output logic        lane_stalled     // a lane has had no credit for eight cycles
);

  // A full FIFO returns credit within about five cycles; longer means the lane's TX side is in reset
  localparam logic [3:0] STALL_LIMIT = 4'd8;

  logic [2:0] pending;
  logic [3:0] need_idle;
  logic [3:0] need_issue;
  logic [7:0] lane_ok_idle;
  logic [7:0] lane_ok_issue;
  logic       ok_q;
  logic [7:0] lane_empty;
  logic [3:0] stall_count;

  // The credits lag one cycle, so a flag for the next cycle counts this cycle's issue.
  always_comb begin
    pending = '0;
    for (int i = 0; i < 6; i++)
      pending = pending + {2'b00, in_flight[i]};
  end

  assign need_idle = {1'b0, pending} + 4'd1;
  assign need_issue = {1'b0, pending} + 4'd2;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_ok_idle[k] = (credit[4*k +: 4] >= need_idle);
      lane_ok_issue[k] = (credit[4*k +: 4] >= need_issue);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      ok_q <= 1'b0;
    else if (issue)
      ok_q <= &lane_ok_issue;
    else
      ok_q <= &lane_ok_idle;
  end

  assign credit_ok = ok_q;

  // STALLED LANE
  always_comb begin
    for (int k = 0; k < 8; k++)
      lane_empty[k] = (credit[4*k +: 4] == 4'd0);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !(|lane_empty))
      stall_count <= '0;
    else if (stall_count != STALL_LIMIT)
      stall_count <= stall_count + 4'd1;
  end

  assign lane_stalled = (stall_count == STALL_LIMIT);

endmodule
