// ============================================================================
// gating_mostly_free.v : one flop of four behind a clock gate
// ============================================================================
module gating_case(clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire buffered_clk;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R clock_buffer (.A(gated_clk), .Y(buffered_clk));
  DFFHQNx1_ASAP7_75t_R gated_reg (.CLK(buffered_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R free_reg1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R free_reg2 (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R free_reg3 (.CLK(clk), .D(d[3]), .QN(q[3]));
endmodule
