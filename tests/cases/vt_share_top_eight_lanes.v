module smc_top(clk_core, pe_req_ready);
  input clk_core;
  output pe_req_ready;
  wire a;
  wire b;
  wire c;
  INVx2_ASAP7_75t_L _0_ (.A(clk_core), .Y(a));
  BUFx2_ASAP7_75t_L _1_ (.A(a), .Y(b));
  BUFx2_ASAP7_75t_L _2_ (.A(b), .Y(c));
  INVx2_ASAP7_75t_SL _3_ (.A(c), .Y(pe_req_ready));
  smc_lane u_lane0 (.clk_core(clk_core));
  smc_lane u_lane1 (.clk_core(clk_core));
  smc_lane u_lane2 (.clk_core(clk_core));
  smc_lane u_lane3 (.clk_core(clk_core));
  smc_lane u_lane4 (.clk_core(clk_core));
  smc_lane u_lane5 (.clk_core(clk_core));
  smc_lane u_lane6 (.clk_core(clk_core));
  smc_lane u_lane7 (.clk_core(clk_core));
endmodule
