// ============================================================================
// reset_x_tile_lost_reset.v : tile netlist whose activity flop has no reset
// ============================================================================
module tsort_tile(clk, rst_n, test_mode, scan_en, scan_in, scan_out, ins_valid, ins_data,
    head_credit, head_hold, spill_clear, head_valid, head_data, out_valid, out_data, out_pushed,
    count, tile_active);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input ins_valid;
  input [31:0] ins_data;
  input head_credit;
  input head_hold;
  input spill_clear;
  output head_valid;
  output [31:0] head_data;
  output out_valid;
  output [31:0] out_data;
  output out_pushed;
  output [7:0] count;
  output tile_active;
  wire active;
  wire active_n;
  wire next_active;
  wire low;

  // The activity flop holds its value and nothing clears it
  OR2x2_ASAP7_75t_R next_gate (.A(active), .B(ins_valid), .Y(next_active));
  DFFHQNx1_ASAP7_75t_R active_reg (.CLK(clk), .D(next_active), .QN(active_n));
  INVx1_ASAP7_75t_R active_inverter (.A(active_n), .Y(active));
  TIELOx1_ASAP7_75t_R tie (.L(low));

  assign tile_active = active;
  assign head_valid = low;
  assign head_data = {32{low}};
  assign out_valid = low;
  assign out_data = {32{low}};
  assign out_pushed = low;
  assign count = {8{low}};
  assign scan_out = {8{low}};
endmodule
