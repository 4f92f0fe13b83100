// ============================================================================
// scan_broken_chains.v : three short chains, two of them broken
// ============================================================================
module scan_case(clk, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire [2:0] chain0;
  wire [2:0] chain1;
  wire [2:0] chain2;
  wire low;
  wire gated_clk;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Chain 0 is complete
  SDFHx1_ASAP7_75t_R c0_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
  SDFHx1_ASAP7_75t_R c0_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0[0]), .QN(chain0[1]));
  SDFHx1_ASAP7_75t_R c0_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));

  // Chain 1 is stitched, but its middle flop sits behind a clock gate
  // whose test enable is tied low, so shifting stops there
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R c1_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
  SDFHx1_ASAP7_75t_R c1_1 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain1[0]), .QN(chain1[1]));
  SDFHx1_ASAP7_75t_R c1_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain1[1]), .QN(chain1[2]));

  // Chain 2 is cut: its middle flop shifts its own output
  SDFHx1_ASAP7_75t_R c2_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[0]));
  SDFHx1_ASAP7_75t_R c2_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain2[1]), .QN(chain2[1]));
  SDFHx1_ASAP7_75t_R c2_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain2[1]), .QN(chain2[2]));

  assign scan_out = {chain2[2], chain1[2], chain0[2]};
endmodule
