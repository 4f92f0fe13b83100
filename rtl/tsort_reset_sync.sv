// ============================================================================
// tsort_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module tsort_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode hands the raw reset to the scan flops, so that ATPG controls it.
  // The bypass is built from cells because synthesis otherwise folds the raw
  // reset into the logic behind the synchronizer.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A  (test_mode),
    .Y  (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (rst_n_sync)
  );

endmodule
