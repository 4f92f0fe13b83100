// ============================================================================
// gating_spares.v : four gated flops beside a spare group's flops
// ============================================================================
module gating_case(clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire spare_core_g0_low;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R reg0 (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R reg1 (.CLK(gated_clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R reg2 (.CLK(gated_clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R reg3 (.CLK(gated_clk), .D(d[3]), .QN(q[3]));

  TIELOx1_ASAP7_75t_R spare_core_g0_tie (.L(spare_core_g0_low));
  ICGx1_ASAP7_75t_R spare_core_g0_icg_0 (.ENA(spare_core_g0_low), .SE(spare_core_g0_low),
    .CLK(spare_core_g0_low));
  DFFHQNx1_ASAP7_75t_R spare_core_g0_ff_0 (.CLK(spare_core_g0_low), .D(spare_core_g0_low));
  DFFHQNx1_ASAP7_75t_R spare_core_g0_ff_1 (.CLK(spare_core_g0_low), .D(spare_core_g0_low));
endmodule
