// ============================================================================
// tsort_reset_ctrl.sv : reset synchronizers and registered fan-out
// ============================================================================
module tsort_reset_ctrl
  import tsort_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             test_mode,

  output logic             core_rst_n_sync,
  output logic [TILES-1:0] lane_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic             regs_rst_n,
  output logic             mbist_rst_n,

  output logic             fabric_rst_n
);

  // Core domain
  tsort_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  // One flop per destination, so that each reset tree starts at its own unit
  always_ff @(posedge clk) begin
    lane_rst_n  <= {TILES{core_rst_n_sync}};
    tile_rst_n  <= {TILES{core_rst_n_sync}};
    regs_rst_n  <= core_rst_n_sync;
    mbist_rst_n <= core_rst_n_sync;
  end

  // Register port domain
  tsort_reset_sync u_fabric_sync (
    .clk        (hclk),
    .rst_n      (hrst_n),
    .test_mode  (test_mode),
    .rst_n_sync (fabric_rst_n)
  );

endmodule
