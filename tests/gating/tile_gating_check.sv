// ============================================================================
// tile_gating_check.sv : entry clock gates stay closed on empty entries
// ============================================================================
`timescale 1ns/1ps

package tile_gating_check_pkg;
  longint unsigned judged_cycles  = 0;
  longint unsigned busy_cycles    = 0;
  longint unsigned traffic_cycles = 0;
  int unsigned     violations     = 0;
  bit              reported       = 1'b0;
endpackage

module tile_gating_check
  import tsort_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  insert,
  input logic                  pop,
  input logic                  left_valid,
  input logic                  entry_clk,
  input logic                  valid,
  input logic [ENTRY_BITS-1:0] data
);

  import tile_gating_check_pkg::*;

  int unsigned           edges = 0;
  bit                    armed = 1'b0;
  logic                  was_valid;
  logic                  was_left_valid;
  logic                  was_quiet;
  logic                  was_busy;
  logic                  edge_quiet;
  logic [ENTRY_BITS-1:0] was_data;

  // Gated clock edges
  always @(posedge entry_clk)
    edges++;

  // Reset and scan shift at the rising edge
  // Both are also taken at the falling edge before, so a reset that releases
  // on this edge leaves the cycle unjudged whichever value is read here.
  always @(posedge clk)
    edge_quiet = rst_n === 1'b1 && scan_en === 1'b0;

  // Judge one cycle
  // The entry gates stop empty entries (Jolieta-TSORT Specification, section
  // 10). The array fills from the head, so only an occupied entry or the first
  // empty one may take an edge. An entry that is empty before and after the
  // cycle, behind an empty neighbour, must take none and keep its data.
  // Sampling is on the falling edge of the tile clock, as in the bench, which
  // also leaves out the cycles in which the tile gate stops the tile.
  always @(negedge clk) begin
    if (insert === 1'b1)
      traffic_cycles++;

    if (armed && was_quiet && edge_quiet && was_valid === 1'b0 && was_left_valid === 1'b0 && valid === 1'b0) begin
      judged_cycles++;
      if (was_busy)
        busy_cycles++;
      if (edges != 0 || data !== was_data) begin
        violations++;
        if (violations <= 10)
          $error("ENTRY-GATING violation in %m: empty entry behind an empty one took %0d gated clock edges (%s), data %h before, %h after",
                 edges, was_busy ? "insert or pop" : "no insert or pop", was_data, data);
      end
    end

    armed          = 1'b1;
    was_valid      = valid;
    was_left_valid = left_valid;
    was_quiet      = rst_n === 1'b1 && scan_en === 1'b0;
    was_busy       = insert === 1'b1 || pop === 1'b1;
    was_data       = data;
    edges          = 0;
  end

  // Totals, once for the whole bench
  // A run with traffic must judge cycles with an insertion or a pop, which are
  // the cycles in which a gate that opens too often would show.
  final begin
    if (!reported) begin
      reported = 1'b1;
      $display("FIGURE entry_gating_judged_cycles %0d", judged_cycles);
      $display("FIGURE entry_gating_busy_cycles %0d", busy_cycles);
      $display("FIGURE entry_gating_traffic_cycles %0d", traffic_cycles);
      $display("FIGURE entry_gating_violations %0d", violations);
      if (violations != 0) begin
        $display("ENTRY-GATING FAIL: %0d judged cycles with a gated clock edge or changed data", violations);
      end else if (traffic_cycles != 0 && busy_cycles == 0) begin
        $error("ENTRY-GATING no empty-entry cycle with an insert or pop was judged");
        $display("ENTRY-GATING FAIL: traffic ran, but no cycle with an insert or pop was judged");
      end else begin
        $display("ENTRY-GATING PASS");
      end
    end
  end

endmodule

bind tile_entry tile_gating_check u_gating_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .insert     (insert),
  .pop        (pop),
  .left_valid (left_valid),
  .entry_clk  (entry_clk),
  .valid      (valid),
  .data       (data)
);
