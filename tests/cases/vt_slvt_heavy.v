// ============================================================================
// vt_slvt_heavy.v : half of the cells in SLVT
// ============================================================================
module vt_case(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_SL first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L fourth (.A(n3), .Y(y));
endmodule
