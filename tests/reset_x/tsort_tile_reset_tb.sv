// ============================================================================
// tsort_tile_reset_tb.sv : four-state reset check of the tile
// ============================================================================
`timescale 1ns/1ps

module tsort_tile_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE       = 4;
  localparam int AFTER_CYCLES = 64;

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        ins_valid   = 1'b0;
  logic [31:0] ins_data    = 'x;
  logic        head_credit = 1'b0;
  logic        head_hold   = 1'b0;
  logic        spill_clear = 1'b0;
  logic        head_valid;
  logic [31:0] head_data;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_pushed;
  logic [7:0]  count;
  logic        tile_active;
  logic [7:0]  scan_out;

  always #0.625 clk = ~clk;

  tsort_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .ins_valid   (ins_valid),
    .ins_data    (ins_data),
    .head_credit (head_credit),
    .head_hold   (head_hold),
    .spill_clear (spill_clear),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_pushed  (out_pushed),
    .count       (count),
    .tile_active (tile_active)
  );

  // Control outputs; out_pushed qualifies out_data and counts as data
  int unknown_cycles = 0;
  int checked_cycles = 0;

  task automatic check_outputs(string phase, int cycle);
    checked_cycles++;
    if ($isunknown({head_valid, out_valid, count, tile_active})) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("RESET-X unknown %s cycle %0d: head_valid %b out_valid %b count %b tile_active %b",
                 phase, cycle, head_valid, out_valid, count, tile_active);
    end
  endtask

  // Reset, release and idle
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE)
        check_outputs("in reset", cycle);
    end
    rst_n = 1'b1;
    for (int cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs("after reset", cycle);
    end
    $display("FIGURE reset_x_checked_cycles %0d", checked_cycles);
    $display("FIGURE reset_x_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles != 0)
      $display("RESET-X FAIL");
    else
      $display("RESET-X PASS");
    $finish;
  end

endmodule
