// ============================================================================
// tile_input_stage.sv : tile input registers and insertion copies
// ============================================================================
module tile_input_stage
  import tsort_pkg::*;
#(
  parameter int COPIES = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Tile ports
  input  logic                                ins_valid,
  input  logic [ENTRY_BITS-1:0]               ins_data,
  input  logic                                head_credit,
  input  logic                                head_hold,
  input  logic                                spill_clear,

  // Registered copies
  output logic [COPIES-1:0]                   ins_valid_q,
  output logic [COPIES-1:0][ENTRY_BITS-1:0]   ins_data_q,
  output logic                                head_credit_q,
  output logic                                head_hold_q,
  output logic                                spill_clear_q
);

  logic [ENTRY_BITS-1:0] stored_data;

  // Sign bit inverted for the unsigned compare in the array
  assign stored_data = {~ins_data[ENTRY_BITS-1], ins_data[ENTRY_BITS-2:0]};

  // Insertion copies, one per group of entries
  // The copies are equal by design. Synthesis must keep them apart, or the
  // broadcast to all entries returns to the insertion loop.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic                  copy_clk;
    logic                  valid_q;
    logic [ENTRY_BITS-1:0] data_q;

    tsort_clock_gate u_gate (
      .clk         (clk),
      .enable      (ins_valid),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= ins_valid;
    end

    always_ff @(posedge copy_clk) begin
      data_q <= stored_data;
    end

    assign ins_valid_q[c] = valid_q;
    assign ins_data_q[c]  = data_q;
  end

  // Head and spill controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_credit_q <= 1'b0;
      head_hold_q   <= 1'b0;
      spill_clear_q <= 1'b0;
    end else begin
      head_credit_q <= head_credit;
      head_hold_q   <= head_hold;
      spill_clear_q <= spill_clear;
    end
  end

endmodule
