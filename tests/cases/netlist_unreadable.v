// ============================================================================
// netlist_unreadable.v : a behavioural line where a netlist is expected
// ============================================================================
module vt_case(a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_R first (.A(a), .B(b), .Y(n1));
  always @(n1) y = ~n1;
endmodule
