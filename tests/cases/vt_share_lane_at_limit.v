module smc_lane(clk_core, rxq_valid);
  input clk_core;
  output rxq_valid;
  wire a;
  wire b;
  wire c;
  NAND2xp5_ASAP7_75t_SL _0_ (.A(clk_core), .B(clk_core), .Y(a));
  BUFx2_ASAP7_75t_L _1_ (.A(a), .Y(b));
  DFFHQNx1_ASAP7_75t_L \u_status.locked_q$_DFF_P_ (.CLK(clk_core), .D(b), .QN(c));
  INVx1_ASAP7_75t_L _2_ (.A(c), .Y(rxq_valid));
  TAPCELL_ASAP7_75t_SL TAP_0 ();
endmodule
