// ============================================================================
// tile_spill_control.sv : spill threshold, push-out and diversion
// ============================================================================
module tile_spill_control
  import tsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Insertion
  input  logic                  insert,
  input  logic [ENTRY_BITS-1:0] new_data,
  input  logic                  spill_clear,
  input  logic                  pop,

  // Last entry of the array
  input  logic                  full,
  input  logic                  last_greater,
  input  logic [ENTRY_BITS-1:0] last_data,

  // Decisions
  output logic                  divert,

  // Spill port
  output logic                  out_valid,
  output logic [ENTRY_BITS-1:0] out_data,
  output logic                  out_pushed
);

  logic                  threshold_valid;
  logic [KEY_BITS-1:0]   threshold;
  logic [KEY_BITS-1:0]   new_key;
  logic                  push_out;
  logic                  out_event;
  logic [ENTRY_BITS-1:0] pushed_data;
  logic [ENTRY_BITS-1:0] leaving_data;
  logic                  out_clk;
  logic                  threshold_clk;

  // Diversion and push-out
  // A threshold cleared at this edge no longer applies. Every key in the
  // array is at or below a valid threshold, so a diverted entry would land
  // behind the last valid entry, and the array writes it there as empty.
  assign new_key   = new_data[ENTRY_BITS-1:QUEUE_BITS];
  assign divert    = insert & threshold_valid & !spill_clear & (new_key >= threshold);
  assign push_out  = insert & !divert & full & !pop;
  assign out_event = divert | push_out;

  always_comb begin
    if (!divert & last_greater)
      pushed_data = last_data;
    else
      pushed_data = new_data;
  end

  // Sign bit back to two's complement on the way out
  assign leaving_data = {~pushed_data[ENTRY_BITS-1], pushed_data[ENTRY_BITS-2:0]};

  // Spill port
  tsort_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_event),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= out_event;
  end

  always_ff @(posedge out_clk) begin
    out_data   <= leaving_data;
    out_pushed <= push_out;
  end

  // Spill threshold
  tsort_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (push_out),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      threshold_valid <= 1'b0;
    else if (push_out)
      threshold_valid <= 1'b1;
    else if (spill_clear)
      threshold_valid <= 1'b0;
  end

  always_ff @(posedge threshold_clk) begin
    threshold <= pushed_data[ENTRY_BITS-1:QUEUE_BITS];
  end

endmodule
