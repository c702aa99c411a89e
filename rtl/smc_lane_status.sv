// Lane status on the core clock: lock level and event toggles from the receive clock.
module smc_lane_status (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_locked,
  input  logic rx_crc_error_toggle,
  input  logic rx_overflow_toggle,
  input  logic rx_request_sync,
  input  logic deskew_overflow,
  input  logic deskew_underflow,
  output logic ln_rx_locked,
  output logic ln_crc_error,
  output logic ln_rx_overflow
);

  logic locked_sync;
  logic crc_error_sync;
  logic overflow_sync;
  logic crc_error_seen;
  logic overflow_seen;
  logic crc_error_change;
  logic overflow_change;

  // CROSSINGS FROM THE RECEIVE CLOCK
  smc_sync2 u_sync_locked (
    .clk(clk),
    .data_in(rx_locked),
    .data_out(locked_sync)
  );

  smc_sync2 u_sync_crc_error (
    .clk(clk),
    .data_in(rx_crc_error_toggle),
    .data_out(crc_error_sync)
  );

  smc_sync2 u_sync_overflow (
    .clk(clk),
    .data_in(rx_overflow_toggle),
    .data_out(overflow_sync)
  );

  // TOGGLE EDGES
  // The seen copies follow the synchronizers through a core reset, so leaving reset makes no edge
  always_ff @(posedge clk) begin
    crc_error_seen <= crc_error_sync;
    overflow_seen <= overflow_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error_change <= 1'b0;
      overflow_change <= 1'b0;
    end else begin
      crc_error_change <= crc_error_sync ^ crc_error_seen;
      overflow_change <= overflow_sync ^ overflow_seen;
    end
  end

  // OUTPUT REGISTERS
  // A receive reset clears the toggles and raises its request level on the same edge; the two
  // arrive within one cycle of each other, and the change waits one cycle so the request masks it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_rx_locked <= 1'b0;
      ln_crc_error <= 1'b0;
      ln_rx_overflow <= 1'b0;
    end else begin
      ln_rx_locked <= locked_sync;
      ln_crc_error <= crc_error_change && !rx_request_sync;
      ln_rx_overflow <= (overflow_change && !rx_request_sync) || deskew_overflow || deskew_underflow;
    end
  end

endmodule
