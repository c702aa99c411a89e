// Core copy of the configuration, loaded field by field from the fabric's held data by a four-phase handshake.
module smc_ahb_config_core (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // FROM THE FABRIC DOMAIN
  input  logic        config_request,
  input  logic [1:0]  held_fields,
  input  logic        held_link_enable,
  input  logic [15:0] held_replay_timeout,
  output logic        config_ack,
  output logic        core_settled,

  // CORE COPY
  output logic        cfg_link_enable,
  output logic [15:0] cfg_replay_timeout
);

  localparam logic [15:0] DEFAULT_REPLAY_TIMEOUT = 16'd256;

  // SETTLING AFTER A CORE RESET
  // An acknowledgement from before the reset may still be in the fabric's synchronizer for up to
  // three clk_fab cycles (7.5 ns). Neither handshake takes new data until 15 core cycles (18.75 ns)
  // after the reset, so the fabric never takes held data while it changes.
  logic [3:0] settle_count_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      settle_count_q <= 4'd0;
    else if (!core_settled)
      settle_count_q <= settle_count_q + 4'd1;
  end

  assign core_settled = (settle_count_q == 4'd15);

  // HANDSHAKE
  logic request_sync;

  smc_sync2 u_request_sync (
    .clk(clk_core),
    .data_in(config_request),
    .data_out(request_sync)
  );

  // The held data is stable from the request until the acknowledgement is seen
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      config_ack <= 1'b0;
      cfg_link_enable <= 1'b1;
      cfg_replay_timeout <= DEFAULT_REPLAY_TIMEOUT;
    end else if (request_sync && !config_ack && core_settled) begin
      config_ack <= 1'b1;
      if (held_fields[0])
        cfg_link_enable <= held_link_enable;
      if (held_fields[1])
        cfg_replay_timeout <= held_replay_timeout;
    end else if (!request_sync) begin
      config_ack <= 1'b0;
    end
  end

endmodule
