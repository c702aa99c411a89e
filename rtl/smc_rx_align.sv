// Receive transport register, lane pop control and marker alignment of the eight lanes.
module smc_rx_align (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // LANES
  output logic         rxq_pop,
  output logic         rxq_realign,
  input  logic [7:0]   rxq_valid,
  input  logic [7:0]   rxq_marker,
  input  logic [511:0] rxq_data,
  input  logic [39:0]  rxq_level,
  input  logic [7:0]   ln_rx_locked,
  input  logic [7:0]   ln_rx_overflow,

  // ALIGNED ROWS
  output logic         row_frame,
  output logic [511:0] row_data,
  output logic         rx_aligned,
  output logic         link_train_req
);

  // Cycles after a realignment pulse in which returned rows are stale and levels may not show the flush
  localparam logic [1:0] HOLDOFF_CYCLES = 2'd3;

  // TRANSPORT REGISTER
  logic [7:0]   valid_q;
  logic [7:0]   marker_q;
  logic [511:0] data_q;
  logic [7:0]   locked_q;
  logic [7:0]   overflow_q;

  always_ff @(posedge clk_core) begin
    data_q <= rxq_data;
    marker_q <= rxq_marker;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_q <= '0;
      locked_q <= '0;
      overflow_q <= '0;
    end else begin
      valid_q <= rxq_valid;
      locked_q <= ln_rx_locked;
      overflow_q <= ln_rx_overflow;
    end
  end

  // POP AND ALIGNMENT STATE
  logic       pop_q;
  logic       pop_d1;
  logic       pop_d2;
  logic       realign_q;
  logic       aligned_q;
  logic       train_req_q;
  logic [1:0] holdoff_q;

  // ROW CLASSIFICATION
  logic settled;
  logic row_expected;
  logic all_valid;
  logic all_marker;
  logic any_marker;
  logic all_locked;
  logic any_overflow;
  logic row_bad;
  logic row_markers;
  logic row_data_good;
  logic realign_now;

  assign settled = (holdoff_q == 2'd0);
  assign row_expected = pop_d2 & settled;
  assign all_valid = &valid_q;
  assign all_marker = &marker_q;
  assign any_marker = |marker_q;
  assign all_locked = &locked_q;
  assign any_overflow = |overflow_q;

  // A returned row must hold all eight lanes; a marker on one lane needs markers on all
  assign row_bad = row_expected & (!all_valid | (any_marker & !all_marker) | (!aligned_q & !any_marker));
  assign row_markers = row_expected & all_valid & all_marker;
  assign row_data_good = row_expected & aligned_q & all_valid & !any_marker;
  assign realign_now = settled & (row_bad | any_overflow | (aligned_q & !all_locked));

  // POP DECISION
  // The lanes' registered levels are used without the transport register, so the loop from a
  // push to its pop is two cycles. The level counts every pop up to the last edge; the pop
  // register's current value is the one pop not yet counted.
  logic [7:0] lane_ready;
  logic       pop_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_ready[lane] = rxq_level[5 * lane +: 5] > {4'b0000, pop_q};
    end
  end

  assign pop_next = settled & !realign_now & all_locked & (&lane_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pop_q <= 1'b0;
      pop_d1 <= 1'b0;
      pop_d2 <= 1'b0;
      realign_q <= 1'b0;
      aligned_q <= 1'b0;
      train_req_q <= 1'b0;
      holdoff_q <= HOLDOFF_CYCLES;
    end else begin
      pop_q <= pop_next;
      pop_d1 <= pop_q;
      pop_d2 <= pop_d1;
      realign_q <= realign_now;
      train_req_q <= realign_now & aligned_q;

      if (realign_now)
        aligned_q <= 1'b0;
      else if (row_markers)
        aligned_q <= 1'b1;

      if (realign_now)
        holdoff_q <= HOLDOFF_CYCLES;
      else if (!settled)
        holdoff_q <= holdoff_q - 2'd1;
    end
  end

  // OUTPUTS
  assign rxq_pop = pop_q;
  assign rxq_realign = realign_q;
  assign row_frame = row_data_good & !realign_now;
  assign row_data = data_q;
  assign rx_aligned = aligned_q;
  assign link_train_req = train_req_q;

endmodule
