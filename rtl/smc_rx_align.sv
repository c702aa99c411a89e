// Receive transport register, lane pop control and marker alignment of the eight lanes.
module smc_rx_align (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // LANES
  output logic [7:0]   rxq_pop,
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

  // METAFRAME COUNT COMPARE
  // A marker entry carries its metaframe count in data bits 4:1. Each lane's count is compared with
  // lane 0's on the way into the transport register, so that the row checks below see single bits.
  logic [3:0] lane_count [8];
  logic [3:0] row_count;
  logic [7:0] same_q;
  logic [7:0] ahead_q;
  logic [7:0] behind_q;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_count[lane] = rxq_data[64 * lane + 1 +: 4];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 8; lane++) begin
      same_q[lane] <= (lane_count[lane] == lane_count[0]);
      ahead_q[lane] <= (lane_count[lane] == lane_count[0] + 4'd1);
      behind_q[lane] <= (lane_count[lane] == lane_count[0] - 4'd1);
    end
  end

  assign row_count = data_q[4:1];

  // POP AND ALIGNMENT STATE
  logic [7:0] pop_q;
  logic [7:0] pop_d1;
  logic [7:0] pop_d2;
  logic       joint_q;
  logic       joint_d1;
  logic       joint_d2;
  logic       realign_q;
  logic       aligned_q;
  logic       train_req_q;
  logic [1:0] holdoff_q;

  // CATCH-UP STATE
  // After a marker row whose counts differ by one, the lanes with the older count are popped alone
  // up to their next marker, which must carry the newest count. credit_q is the number of lone pops a
  // lane may still take: one more than the words seen since its older marker, less the lone pops
  // issued, so a lone pop never passes the newest marker although pops return two cycles late.
  logic       catching_q;
  logic       caught_q;
  logic [3:0] newest_q;
  logic [7:0] seen_q;
  logic [1:0] credit_q [8];
  logic       fault_q;

  // ROW CLASSIFICATION
  logic settled;
  logic row_expected;
  logic all_valid;
  logic all_marker;
  logic any_marker;
  logic all_locked;
  logic any_overflow;
  logic all_same;
  logic any_ahead;
  logic within_one;
  logic marker_row;
  logic row_equal;
  logic row_near;
  logic row_bad;
  logic row_data_good;
  logic catchup_start;
  logic catchup_done;
  logic realign_now;

  assign settled = (holdoff_q == 2'd0);
  assign row_expected = joint_d2 & settled;
  assign all_valid = &valid_q;
  assign all_marker = &marker_q;
  assign any_marker = |marker_q;
  assign all_locked = &locked_q;
  assign any_overflow = |overflow_q;
  assign all_same = &same_q;
  assign any_ahead = |ahead_q;
  assign within_one = (&(same_q | ahead_q)) | (&(same_q | behind_q));

  // A returned row must hold all eight lanes; a marker on one lane needs markers on all, and their
  // counts may differ by one at most. While catching up, the lanes' words are checked one by one.
  assign marker_row = row_expected & all_valid & all_marker;
  assign row_equal = marker_row & all_same;
  assign row_near = marker_row & !all_same & within_one;
  assign row_bad = row_expected & !catching_q & (!all_valid | (any_marker & !all_marker) | (all_marker & !within_one) | (!aligned_q & !caught_q & !any_marker));
  assign row_data_good = row_expected & aligned_q & all_valid & !any_marker;
  assign realign_now = settled & (row_bad | any_overflow | ((aligned_q | catching_q) & !all_locked) | fault_q);
  assign catchup_start = row_near & !realign_now;

  // POP DECISION
  // The lanes' registered levels are used without the transport register, so the loop from a
  // push to its pop is two cycles. The level counts every pop up to the last edge; the pop
  // register's current value is the one pop not yet counted.
  logic [7:0] lane_ready;
  logic       joint_next;
  logic [7:0] alone_next;
  logic [7:0] pop_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_ready[lane] = rxq_level[5 * lane +: 5] > {4'b0000, pop_q[lane]};
    end
  end

  assign joint_next = settled & !realign_now & all_locked & (&lane_ready) & !catching_q & !catchup_start;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      alone_next[lane] = settled & !realign_now & all_locked & catching_q & (credit_q[lane] != 2'd0) & lane_ready[lane];
    end
  end

  assign pop_next = {8{joint_next}} | alone_next;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pop_q <= '0;
      pop_d1 <= '0;
      pop_d2 <= '0;
      joint_q <= 1'b0;
      joint_d1 <= 1'b0;
      joint_d2 <= 1'b0;
      realign_q <= 1'b0;
      aligned_q <= 1'b0;
      train_req_q <= 1'b0;
      holdoff_q <= HOLDOFF_CYCLES;
    end else begin
      pop_q <= pop_next;
      pop_d1 <= pop_q;
      pop_d2 <= pop_d1;
      joint_q <= joint_next;
      joint_d1 <= joint_q;
      joint_d2 <= joint_d1;
      realign_q <= realign_now;
      train_req_q <= (realign_now | catchup_start) & aligned_q;

      if (realign_now | catchup_start)
        aligned_q <= 1'b0;
      else if (row_equal)
        aligned_q <= 1'b1;

      if (realign_now)
        holdoff_q <= HOLDOFF_CYCLES;
      else if (!settled)
        holdoff_q <= holdoff_q - 2'd1;
    end
  end

  // CATCH-UP
  // Words that lanes return while catching up: in-flight joint pops and lone pops
  logic [7:0] observed;
  logic [7:0] gain;
  logic [7:0] target_hit;
  logic [7:0] older;
  logic [7:0] settled_lane;
  logic       fault_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      observed[lane] = catching_q & pop_d2[lane] & valid_q[lane];
      gain[lane] = observed[lane] & !marker_q[lane] & !seen_q[lane];
      target_hit[lane] = (data_q[64 * lane + 1 +: 4] == newest_q);
      settled_lane[lane] = seen_q[lane] & (credit_q[lane] == 2'd0);
    end
  end

  // The older count is lane 0's when some lane is one ahead of it, otherwise lane 0's less one
  assign older = any_ahead ? same_q : behind_q;

  // A marker on a lane that passed the newest marker, or with another count, means a lost word
  assign fault_next = |(observed & marker_q & (seen_q | ~target_hit));
  assign catchup_done = catching_q & (&settled_lane);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      catching_q <= 1'b0;
      caught_q <= 1'b0;
      fault_q <= 1'b0;
      seen_q <= '0;
      newest_q <= 4'd0;
      for (int lane = 0; lane < 8; lane++)
        credit_q[lane] <= 2'd0;
    end else if (realign_now) begin
      catching_q <= 1'b0;
      caught_q <= 1'b0;
      fault_q <= 1'b0;
      seen_q <= '0;
      for (int lane = 0; lane < 8; lane++)
        credit_q[lane] <= 2'd0;
    end else if (catchup_start) begin
      catching_q <= 1'b1;
      caught_q <= 1'b0;
      fault_q <= 1'b0;
      seen_q <= ~older;
      newest_q <= any_ahead ? row_count + 4'd1 : row_count;
      for (int lane = 0; lane < 8; lane++)
        credit_q[lane] <= {1'b0, older[lane]};
    end else begin
      fault_q <= fault_next;
      if (catchup_done & !fault_next) begin
        catching_q <= 1'b0;
        caught_q <= 1'b1;
      end else if (row_equal) begin
        caught_q <= 1'b0;
      end
      if (catching_q) begin
        seen_q <= seen_q | (observed & marker_q);
        for (int lane = 0; lane < 8; lane++)
          credit_q[lane] <= credit_q[lane] + {1'b0, gain[lane]} - {1'b0, alone_next[lane]};
      end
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
