// Link state machine: DOWN, TRAIN and UP.
module smc_top_link (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       cfg_link_enable,
  input  logic       rx_aligned,
  input  logic       peer_up,
  input  logic       peer_header_good,  // a good peer frame, also while DOWN
  input  logic       peer_restart_echo, // with it: the peer has restarted for our DOWN
  input  logic       link_train_req,
  input  logic       lane_stalled,      // a lane's TX side is in reset
  output logic [1:0] link_state,
  output logic       core_flush,
  output logic       link_up,
  output logic       up_entry
);

  import smc_pkg::LINK_DOWN;
  import smc_pkg::LINK_TRAIN;
  import smc_pkg::LINK_UP;

  // DOWN lasts at least 512 cycles after reset or enable, so the peer can lock and receive DOWN headers.
  localparam logic [8:0] DOWN_HOLD = 9'd511;

  // The echo counts only from headers that arrive after the first 256 cycles of DOWN. By then every frame
  // either side sent before DOWN began has arrived, so an echo from an earlier restart cannot release DOWN.
  localparam logic [8:0] ECHO_FROM = 9'd256;

  logic [1:0] state;
  logic [1:0] state_next;
  logic [8:0] down_count;
  logic       echo_window;
  logic       echo_seen;
  logic       flush_q;
  logic       up_entry_q;

  always_comb begin
    state_next = state;
    case (state)
      LINK_DOWN: begin
        if (cfg_link_enable && (down_count == DOWN_HOLD) && echo_seen)
          state_next = LINK_TRAIN;
      end
      LINK_TRAIN: begin
        if (!cfg_link_enable)
          state_next = LINK_DOWN;
        else if (rx_aligned && peer_up && !link_train_req && !lane_stalled)
          state_next = LINK_UP;
      end
      default: begin
        if (!cfg_link_enable)
          state_next = LINK_DOWN;
        else if (link_train_req || !rx_aligned || !peer_up || lane_stalled)
          state_next = LINK_TRAIN;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= LINK_DOWN;
      flush_q <= 1'b1;
      up_entry_q <= 1'b0;
      down_count <= '0;
    end else begin
      state <= state_next;
      flush_q <= (state_next == LINK_DOWN);
      up_entry_q <= (state_next == LINK_UP) && (state != LINK_UP);
      if ((state != LINK_DOWN) || !cfg_link_enable)
        down_count <= '0;
      else if (down_count != DOWN_HOLD)
        down_count <= down_count + 9'd1;
    end
  end

  // RESTART ECHO
  // Taken from the latest good peer header in the echo window; lane retraining never looks at it.
  assign echo_window = (state == LINK_DOWN) & (down_count >= ECHO_FROM);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !echo_window)
      echo_seen <= 1'b0;
    else if (peer_header_good)
      echo_seen <= peer_restart_echo;
  end

  assign link_state = state;
  assign core_flush = flush_q;
  assign link_up = (state == LINK_UP);
  assign up_entry = up_entry_q;

endmodule
