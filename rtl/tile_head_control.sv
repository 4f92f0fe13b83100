// ============================================================================
// tile_head_control.sv : head credits and pop decision
// ============================================================================
module tile_head_control
  import tsort_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic head_credit,
  input  logic head_hold,
  input  logic head_entry_valid,
  output logic head_valid
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;

  // Pop decision
  assign head_valid = head_entry_valid & (credits != '0) & !head_hold;

  // Credit counter
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(CREDITS);
    else if (head_credit & !head_valid)
      credits <= credits + 1'b1;
    else if (!head_credit & head_valid)
      credits <= credits - 1'b1;
  end

endmodule
