// ============================================================================
// lane_output_stage.sv : dequeue output stage and credit return
// ============================================================================
module lane_output_stage
  import tsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // Tile head
  input  logic                  tile_head_valid,
  input  logic [ENTRY_BITS-1:0] tile_head_data,
  input  logic [KEY_BITS-1:0]   virtual_time,
  output logic                  tile_head_credit,

  // Dequeue port
  output logic                  deq_valid,
  input  logic                  deq_ready,
  output logic [ENTRY_BITS-1:0] deq_data
);

  logic [CREDITS-1:0]                 stage_valid;
  logic [CREDITS-1:0][ENTRY_BITS-1:0] stage_data;
  logic [KEY_BITS-1:0]                head_tag;
  logic [ENTRY_BITS-1:0]              head_entry;
  logic                               dequeue;
  logic [CREDITS-1:0]                 moved_valid;
  logic [CREDITS-1:0]                 load_head;
  logic                               stage_active;
  logic                               stage_clk;
  logic [CREDITS-1:0][ENTRY_BITS-1:0] next_data;

  // Key back to tag
  assign head_tag   = tile_head_data[ENTRY_BITS-1:QUEUE_BITS] + virtual_time;
  assign head_entry = {head_tag, tile_head_data[QUEUE_BITS-1:0]};

  // Entry 0 drives the port. A dequeue moves every entry down, and a popped
  // head fills the first free entry after the move.
  // port_rst_n falls at the assertion of the core reset and closes the port
  // at once, ahead of rst_n, which the registers take at a clock edge
  assign deq_valid = stage_valid[0] & port_rst_n;
  assign dequeue   = deq_valid & deq_ready;

  assign moved_valid = dequeue ? {1'b0, stage_valid[CREDITS-1:1]} : stage_valid;

  always_comb begin
    load_head[0] = tile_head_valid & !moved_valid[0];
    for (int i = 1; i < CREDITS; i++)
      load_head[i] = tile_head_valid & !moved_valid[i] & moved_valid[i-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= moved_valid | load_head;
  end

  // deq_ready comes from the far edge of the die and must not reach a clock
  // gate, which is clocked ahead of its registers. The entries therefore sit
  // behind an explicit gate on the stage's own state, which synthesis does
  // not merge with the select, and deq_ready only selects their next value.
  assign stage_active = stage_valid[0] | tile_head_valid;

  tsort_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_active),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The data select leaves deq_ready out: an entry that loads the head
  // always has an empty entry above it, with or without a dequeue.
  for (genvar i = 0; i < CREDITS; i++) begin : g_stage
    if (i + 1 < CREDITS) begin : g_inner
      assign next_data[i] = (load_head[i] | dequeue)
                          ? (stage_valid[i+1] ? stage_data[i+1] : head_entry)
                          : stage_data[i];
    end else begin : g_last
      assign next_data[i] = load_head[i] ? head_entry : stage_data[i];
    end

    always_ff @(posedge stage_clk) begin
      stage_data[i] <= next_data[i];
    end
  end

  assign deq_data = stage_data[0];

  // One credit back to the tile for each entry that leaves
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_head_credit <= 1'b0;
    else
      tile_head_credit <= dequeue;
  end

endmodule
