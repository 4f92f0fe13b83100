// ============================================================================
// case_top.v : two copies of the block in a row
// ============================================================================
module case_top(clk, in, out);
  input clk;
  input in;
  output out;
  wire buffered;
  wire middle;

  BUFx2_ASAP7_75t_R input_buffer (.A(in), .Y(buffered));
  case_block \g_copy[0].u_block  (.clk(clk), .d(buffered), .q(middle));
  case_block \g_copy[1].u_block  (.clk(clk), .d(middle), .q(out));
endmodule
