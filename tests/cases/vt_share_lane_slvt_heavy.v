module smc_lane(clk_core, rxq_valid);
  input clk_core;
  output rxq_valid;
  wire a;
  wire b;
  wire c;
  wire d;
  NAND2xp5_ASAP7_75t_SL _0_ (.A(clk_core), .B(clk_core), .Y(a));
  INVx2_ASAP7_75t_SL _1_ (.A(a), .Y(b));
  BUFx2_ASAP7_75t_L _2_ (.A(b), .Y(c));
  DFFHQNx1_ASAP7_75t_L \u_status.locked_q$_DFF_P_ (.CLK(clk_core), .D(c), .QN(d));
  INVx1_ASAP7_75t_L _3_ (.A(d), .Y(rxq_valid));
  TAPCELL_ASAP7_75t_L TAP_0 ();
  TAPCELL_ASAP7_75t_L TAP_1 ();
endmodule
