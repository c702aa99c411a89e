// Reset handshake of one side of a clock-domain crossing FIFO.
module smc_lane_flush_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic run,
  output logic clear
);

  // Each side raises request in its own reset and holds it until the other side acknowledges.
  // A side acknowledges (and holds its pointer at zero) while it sees the other side request.
  // Both levels are 1 in reset, so a reset never makes a level fall before the other side has answered.

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b1;
    else if (peer_acknowledge)
      request <= 1'b0;
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b1;
    else
      acknowledge <= peer_request;
  end

  // RUN
  // Runs only when neither side requests nor acknowledges
  always_ff @(posedge clk) begin
    if (!rst_n)
      run <= 1'b0;
    else
      run <= !request && !acknowledge && !peer_request && !peer_acknowledge;
  end

  // POINTER CLEAR
  // A pointer returns to zero only once the other side has stopped reading it: while this side
  // requests and the other side acknowledges, or while this side acknowledges a request. A
  // multi-bit Gray step to zero is therefore never used by a running side.
  assign clear = request ? peer_acknowledge : acknowledge;

endmodule
