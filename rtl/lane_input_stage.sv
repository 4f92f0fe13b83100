// ============================================================================
// lane_input_stage.sv : enqueue register, key stage and window
// ============================================================================
module lane_input_stage
  import tsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Enqueue port
  input  logic                  enq_valid,
  input  logic                  enq_ready,
  input  logic                  enq_ready_q,
  input  logic [ENTRY_BITS-1:0] enq_data,
  output logic                  input_valid,

  // Entries read back from the bin memory
  input  logic                  refill_valid,
  input  logic [ENTRY_BITS-1:0] refill_entry,

  // Window
  input  logic                  lane_empty,
  input  logic [4:0]            bin_shift,
  input  logic                  window_load,
  input  logic [KEY_BITS-1:0]   window_base,
  input  logic [2:0]            slot_base,
  output logic [KEY_BITS-1:0]   virtual_time,
  output logic [4:0]            active_shift,

  // Key register, drives the tile
  output logic                  tile_valid,
  output logic                  bin_valid,
  output logic [2:0]            key_slot,
  output logic [ENTRY_BITS-1:0] key_entry
);

  logic [ENTRY_BITS-1:0]       input_entry;
  logic                        source_valid;
  logic [ENTRY_BITS-1:0]       source_entry;
  logic [KEY_BITS-1:0]         source_tag;
  logic                        rebase;
  logic [KEY_BITS-1:0]         rebase_mask;
  logic [KEY_BITS-1:0]         window_mask;
  logic [KEY_BITS-1:0]         range_mask;
  logic [2:0][KEY_BITS-1:0]    slot_select;
  logic [KEY_BITS-1:0]         difference;
  logic [KEY_BITS-1:0]         key;
  logic                        above_window;
  logic                        above_range;
  logic [2:0]                  slot_field;
  logic [2:0]                  logical_slot;
  logic                        to_tile;
  logic [2:0]                  physical_slot;

  // Enqueue register
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= enq_valid & enq_ready;
  end

  // The entry loads with the ready register, ahead of the port's reset gate,
  // so that its clock gate sees no asynchronous reset; input_valid decides.
  always_ff @(posedge clk) begin
    if (enq_valid & enq_ready_q)
      input_entry <= enq_data;
  end

  // Source of the key stage
  // Refill entries and enqueued entries never meet: a refill starts only
  // after the enqueue register has drained.
  assign source_valid = refill_valid | input_valid;
  assign source_entry = refill_valid ? refill_entry : input_entry;
  assign source_tag   = source_entry[ENTRY_BITS-1:QUEUE_BITS];

  // An entry into a lane with nothing held sets the window from its own tag
  assign rebase = input_valid & lane_empty;

  // Bit masks of the window
  always_comb begin
    for (int b = 0; b < KEY_BITS; b++) begin
      rebase_mask[b]    = b < int'(bin_shift);
      window_mask[b]    = b < int'(active_shift);
      range_mask[b]     = b < int'(active_shift) + 3;
      slot_select[0][b] = b == int'(active_shift);
      slot_select[1][b] = b == int'(active_shift) + 1;
      slot_select[2][b] = b == int'(active_shift) + 2;
    end
  end

  // Key
  assign difference = source_tag - virtual_time;

  always_comb begin
    if (rebase)
      key = source_tag & rebase_mask;
    else
      key = difference;
  end

  // Slot choice, min(7, key >> s) without a shifter
  assign above_window  = |(difference & ~window_mask);
  assign above_range   = |(difference & ~range_mask);
  assign slot_field[0] = |(difference & slot_select[0]);
  assign slot_field[1] = |(difference & slot_select[1]);
  assign slot_field[2] = |(difference & slot_select[2]);
  assign logical_slot  = above_range ? 3'd7 : slot_field;
  assign to_tile       = rebase | difference[KEY_BITS-1] | !above_window;

  always_comb begin
    if (to_tile)
      physical_slot = slot_base;
    else
      physical_slot = slot_base + logical_slot;
  end

  // Key register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      bin_valid  <= 1'b0;
    end else begin
      tile_valid <= source_valid & to_tile;
      bin_valid  <= source_valid & !to_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (source_valid) begin
      key_entry <= {key, source_entry[QUEUE_BITS-1:0]};
      key_slot  <= physical_slot;
    end
  end

  // Window base and width
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      virtual_time <= '0;
      active_shift <= 5'(BIN_SHIFT_RESET);
    end else if (rebase) begin
      virtual_time <= source_tag & ~rebase_mask;
      active_shift <= bin_shift;
    end else if (window_load) begin
      virtual_time <= window_base;
    end
  end

endmodule
