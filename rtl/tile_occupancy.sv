// ============================================================================
// tile_occupancy.sv : array entry count and activity flag
// ============================================================================
module tile_occupancy
  import tsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  insert,
  input  logic                  divert,
  input  logic                  full,
  input  logic                  pop,
  input  logic                  head_entry_valid,
  output logic [COUNT_BITS-1:0] count,
  output logic                  tile_active
);

  logic kept;
  logic grow;
  logic shrink;

  // A push-out or an insertion with a pop leaves the count unchanged
  assign kept   = insert & !divert;
  assign grow   = kept & !full & !pop;
  assign shrink = pop & !kept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (grow)
      count <= count + 1'b1;
    else if (shrink)
      count <= count - 1'b1;
  end

  // Entries fill from the head, so entry 0 valid means the array is not empty
  assign tile_active = head_entry_valid | insert;

endmodule
