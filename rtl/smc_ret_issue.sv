// In-order retirement issue: completion flags of 256 tags, the retire pointer and the response credit.
module smc_ret_issue (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       core_flush,
  input  logic [8:0] alloc_ptr,

  // COMPLETION EVENTS
  input  logic       even_write,
  input  logic [6:0] even_address,
  input  logic       odd_write,
  input  logic [6:0] odd_address,
  input  logic       folded_write,
  input  logic [7:0] folded_tag,
  input  logic       delivered,

  // RETIREMENT READ
  output logic       read_enable,
  output logic [7:0] read_tag,
  output logic       issued,
  output logic       issued_odd,
  output logic [8:0] retire_ptr
);

  // Responses between issue and the packet engine: four pipeline stages and the output queue
  localparam logic [2:0] RESPONSE_LIMIT = 3'd6;

  // COMPLETION FLAGS
  logic [255:0] complete_q;
  logic [8:0]   pointer_q;
  logic [8:0]   pointer_next_q;
  logic [2:0]   count_q;
  logic [8:0]   delivered_q;
  logic         head_ready_q;
  logic         issue;

  assign issue = head_ready_q & (count_q < RESPONSE_LIMIT) & !core_flush;

  always_ff @(posedge clk_core) begin
    for (int tag = 0; tag < 256; tag++) begin
      if (!rst_core_n || core_flush)
        complete_q[tag] <= 1'b0;
      else if (even_write && 8'(tag) == {even_address, 1'b0})
        complete_q[tag] <= 1'b1;
      else if (odd_write && 8'(tag) == {odd_address, 1'b1})
        complete_q[tag] <= 1'b1;
      else if (folded_write && 8'(tag) == folded_tag)
        complete_q[tag] <= 1'b1;
      else if (issue && 8'(tag) == pointer_q[7:0])
        complete_q[tag] <= 1'b0;
    end
  end

  // HEAD LOOKUP, ONE CYCLE AHEAD
  // Both candidate heads are looked up in parallel and the issue selects one at the end.
  // Completions written at this edge are compared directly, so they are not missed.
  logic current_ready;
  logic next_ready;

  smc_ret_head_lookup u_current (
    .complete(complete_q),
    .alloc_ptr(alloc_ptr),
    .head(pointer_q),
    .even_write(even_write),
    .even_address(even_address),
    .odd_write(odd_write),
    .odd_address(odd_address),
    .folded_write(folded_write),
    .folded_tag(folded_tag),
    .ready(current_ready)
  );

  smc_ret_head_lookup u_next (
    .complete(complete_q),
    .alloc_ptr(alloc_ptr),
    .head(pointer_next_q),
    .even_write(even_write),
    .even_address(even_address),
    .odd_write(odd_write),
    .odd_address(odd_address),
    .folded_write(folded_write),
    .folded_tag(folded_tag),
    .ready(next_ready)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || core_flush) begin
      pointer_q <= 9'd0;
      pointer_next_q <= 9'd1;
      count_q <= 3'd0;
      delivered_q <= 9'd0;
      head_ready_q <= 1'b0;
      issued <= 1'b0;
    end else begin
      if (issue) begin
        pointer_q <= pointer_next_q;
        pointer_next_q <= pointer_next_q + 9'd1;
      end

      count_q <= count_q + {2'b00, issue} - {2'b00, delivered};
      delivered_q <= delivered_q + {8'd0, delivered};
      head_ready_q <= issue ? next_ready : current_ready;
      issued <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    issued_odd <= pointer_q[0];
  end

  // OUTPUTS
  // The head's bank is read every cycle; the data is used only after an issue
  assign read_enable = rst_core_n & !core_flush & (alloc_ptr != pointer_q);
  assign read_tag = pointer_q[7:0];
  // A tag is free again only when its response has left, so responses waiting in the output
  // queue still count as outstanding
  assign retire_ptr = delivered_q;

endmodule
