// Core-domain status: error and replay counters, interrupt events and the snapshot held for the fabric domain.
module smc_ahb_status_core (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // CORE STATE
  input  logic         cfg_link_enable,
  input  logic [15:0]  cfg_replay_timeout,
  input  logic [1:0]   link_state,
  input  logic [7:0]   lanes_locked,
  input  logic         rx_aligned,
  input  logic         peer_up,
  input  logic [8:0]   outstanding,
  input  logic         replay_start,
  input  logic [7:0]   lane_crc_error,
  input  logic         frame_crc_error,

  // SNAPSHOT HANDSHAKE WITH THE FABRIC DOMAIN
  input  logic         core_settled,
  input  logic         status_request,
  output logic         status_ack,
  output logic         held_link_enable,
  output logic [15:0]  held_replay_timeout,
  output logic [1:0]   held_link_state,
  output logic [7:0]   held_lanes_locked,
  output logic         held_rx_aligned,
  output logic         held_peer_up,
  output logic [8:0]   held_outstanding,
  output logic [31:0]  held_replay_count,
  output logic [127:0] held_lane_crc_count,
  output logic [15:0]  held_frame_crc_count,
  output logic [3:0]   held_events
);

  import smc_pkg::*;

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  // EVENT INPUT REGISTERS
  logic       replay_q;
  logic [7:0] lane_error_q;
  logic       frame_error_q;
  logic       link_up_q;
  logic       left_up_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      replay_q <= 1'b0;
      lane_error_q <= 8'd0;
      frame_error_q <= 1'b0;
      link_up_q <= 1'b0;
      left_up_q <= 1'b0;
    end else begin
      replay_q <= replay_start;
      lane_error_q <= lane_crc_error;
      frame_error_q <= frame_crc_error;
      link_up_q <= (link_state == LINK_UP);
      left_up_q <= link_up_q & (link_state != LINK_UP);
    end
  end

  // COUNTERS
  logic [31:0] replay_count_q;
  logic [15:0] lane_count_q [8];
  logic [15:0] frame_count_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      replay_count_q <= 32'd0;
      frame_count_q <= 16'd0;
    end else begin
      if (replay_q)
        replay_count_q <= replay_count_q + 32'd1;

      if (frame_error_q && frame_count_q != COUNT_MAX)
        frame_count_q <= frame_count_q + 16'd1;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        lane_count_q[lane] <= 16'd0;
      else if (lane_error_q[lane] && lane_count_q[lane] != COUNT_MAX)
        lane_count_q[lane] <= lane_count_q[lane] + 16'd1;
    end
  end

  // SNAPSHOT HANDSHAKE
  // The fabric requests, the core captures and acknowledges, the fabric takes the held copy and drops
  // its request. Events since the previous snapshot travel with it, so none is lost or counted twice.
  logic       request_sync;
  logic       capture;
  logic [3:0] events_now;
  logic [3:0] pending_q;

  smc_sync2 u_request_sync (
    .clk(clk_core),
    .data_in(status_request),
    .data_out(request_sync)
  );

  assign capture = request_sync & !status_ack & core_settled & rst_core_n;
  assign events_now = {replay_q, frame_error_q, |lane_error_q, left_up_q};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      status_ack <= 1'b0;
      pending_q <= 4'd0;
    end else if (capture) begin
      status_ack <= 1'b1;
      pending_q <= events_now;
    end else begin
      if (!request_sync)
        status_ack <= 1'b0;

      pending_q <= pending_q | events_now;
    end
  end

  // HELD SNAPSHOT, never reset
  logic snapshot_clk;

  smc_clock_gate u_snapshot_gate (
    .clk(clk_core),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    held_link_enable <= cfg_link_enable;
    held_replay_timeout <= cfg_replay_timeout;
    held_link_state <= link_state;
    held_lanes_locked <= lanes_locked;
    held_rx_aligned <= rx_aligned;
    held_peer_up <= peer_up;
    held_outstanding <= outstanding;
    held_replay_count <= replay_count_q;
    held_frame_crc_count <= frame_count_q;
    held_events <= pending_q;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_held_lane
    always_ff @(posedge snapshot_clk) begin
      held_lane_crc_count[16 * lane +: 16] <= lane_count_q[lane];
    end
  end

endmodule
