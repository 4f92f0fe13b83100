// ============================================================================
// lane_refill.sv : refill, rotation, slot 7 jump and re-bin sequencer
// ============================================================================
module lane_refill
  import tsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Lane state
  input  logic [COUNT_BITS-1:0] tile_count,
  input  logic                  tile_active,
  input  logic [2:0]            slot_base,
  input  logic [SLOTS-1:0][5:0] slot_count,
  input  logic [4:0]            pushed_count,
  input  logic [KEY_BITS-1:0]   slot7_minimum,
  input  logic [KEY_BITS-1:0]   virtual_time,
  input  logic [4:0]            active_shift,
  input  logic                  in_flight,
  input  logic                  tile_bound_in_flight,

  // Bin memory read port
  output logic                  read_enable,
  output logic [SRAM_ADDR-1:0]  read_address,
  input  logic [SRAM_BITS-1:0]  read_data,

  // Entries to the key stage
  output logic                  refill_valid,
  output logic [ENTRY_BITS-1:0] refill_entry,

  // Tile controls
  output logic                  tile_head_hold,
  output logic                  tile_spill_clear,

  // Slot and window changes
  output logic                  slot_clear,
  output logic [2:0]            slot_clear_index,
  output logic                  rotate,
  output logic [2:0]            rotate_amount,
  output logic                  window_load,
  output logic [KEY_BITS-1:0]   window_base,

  // Status
  output logic                  enqueue_hold,
  output logic                  refill_active,
  output logic                  refill_start
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    LAUNCH,
    READ,
    REBIN,
    FINISH
  } state_t;

  state_t                state;
  logic [SLOTS-1:0]      slot_occupied;
  logic [SLOTS-1:0]      logical_in_use;
  logic [5:0]            slot0_count;
  logic [COUNT_BITS:0]   array_fill;
  logic                  slot0_fits;
  logic                  refill_wanted;
  logic                  start;
  logic [2:0]            step;
  logic [2:0]            launch_step;
  logic [2:0]            target_slot;
  logic [KEY_BITS-1:0]   window_mask;
  logic [KEY_BITS-1:0]   window_step;
  logic                  issue;
  logic [2:0]            segment_slot;
  logic [4:0]            segment_index;
  logic [5:0]            segment_remaining;
  logic                  segment_first;
  logic                  segment_hold;
  logic                  rebin_pending;
  logic [2:0]            rebin_slot;
  logic                  issue_valid;
  logic                  issue_half;
  logic                  issue_hold;
  logic                  read_valid;
  logic                  read_half;
  logic                  read_hold;
  logic                  refill_hold;

  // Slots in ring order
  always_comb begin
    for (int p = 0; p < SLOTS; p++)
      slot_occupied[p] = slot_count[p] != '0;
    for (int k = 0; k < SLOTS; k++)
      logical_in_use[k] = slot_occupied[3'(k) + slot_base];
  end

  assign slot0_count = slot_count[slot_base];

  // Refill conditions
  // Slot 0 goes back as soon as the array has room for all of it. Any other
  // slot waits for an empty array with no insertion on its way.
  assign array_fill    = (COUNT_BITS + 1)'(tile_count) + (COUNT_BITS + 1)'(slot0_count);
  assign slot0_fits    = logical_in_use[0] & (array_fill <= (COUNT_BITS + 1)'(ENTRIES));
  assign refill_wanted = slot0_fits | (!tile_active & !tile_bound_in_flight & (|slot_occupied));
  assign start         = state == LAUNCH;

  // Ring rotation: none for slot 0, k to the first slot in use, 7 for a jump
  // The choice is registered when the drain ends and applied a cycle later.
  // It still holds then, because with nothing in flight the slots cannot
  // change and the array can only shrink.
  always_comb begin
    step = 3'd7;
    for (int k = SLOTS - 2; k >= 1; k--)
      if (logical_in_use[k])
        step = 3'(k);
    if (slot0_fits)
      step = 3'd0;
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN)
      launch_step <= step;
  end

  assign target_slot = slot_base + launch_step;

  // New window base
  always_comb begin
    for (int b = 0; b < KEY_BITS; b++)
      window_mask[b] = b < int'(active_shift);
    if (launch_step == 3'd7)
      window_step = slot7_minimum & ~window_mask;
    else
      window_step = KEY_BITS'(launch_step) << active_shift;
  end

  assign window_base      = virtual_time + window_step;
  assign window_load      = start & (launch_step != 3'd0);
  assign rotate           = start;
  assign rotate_amount    = launch_step;
  assign slot_clear       = start | (state == REBIN);
  assign slot_clear_index = start ? target_slot : rebin_slot;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (refill_wanted)
            state <= DRAIN;
        DRAIN:
          if (!in_flight)
            state <= refill_wanted ? LAUNCH : IDLE;
        LAUNCH:
          state <= READ;
        READ:
          if (segment_remaining == 6'd1)
            state <= rebin_pending ? REBIN : FINISH;
        REBIN:
          state <= READ;
        FINISH:
          if (!issue_valid & !read_valid & !refill_valid)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Segment, a run of entries read from one slot
  // Slot 0 is read from its last pushed entry upward, wrapping from entry 31
  // to its diverted entries at 0. Other slots start at 0 with no pushed part.
  assign issue = state == READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebin_pending <= 1'b0;
    end else if (start) begin
      rebin_pending <= (launch_step != 3'd0) & (launch_step != 3'd7) & logical_in_use[7];
    end else if (state == REBIN) begin
      rebin_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      rebin_slot <= slot_base + 3'd7;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      segment_slot      <= target_slot;
      segment_index     <= 5'd0 - pushed_count;
      segment_remaining <= slot_count[target_slot];
      segment_first     <= 1'b1;
      segment_hold      <= 1'b1;
    end else if (state == REBIN) begin
      segment_slot      <= rebin_slot;
      segment_index     <= 5'd0;
      segment_remaining <= slot_count[rebin_slot];
      segment_first     <= 1'b1;
      segment_hold      <= 1'b0;
    end else if (issue) begin
      segment_index     <= segment_index + 1'b1;
      segment_remaining <= segment_remaining - 1'b1;
      segment_first     <= 1'b0;
    end
  end

  // Read issue, one word for every two entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      read_enable <= issue & (segment_first | !segment_index[0]);
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue & (segment_first | !segment_index[0]))
      read_address <= {segment_slot, segment_index[4:1]};
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_half <= segment_index[0];
      issue_hold <= segment_hold;
    end
  end

  // Read data, valid in the cycle after the read edge, then one entry a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      refill_valid <= 1'b0;
    end else begin
      read_valid   <= issue_valid;
      refill_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_half <= issue_half;
      read_hold <= issue_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      refill_entry <= read_half ? read_data[SRAM_BITS-1:ENTRY_BITS] : read_data[ENTRY_BITS-1:0];
      refill_hold  <= read_hold;
    end
  end

  // Tile controls and events
  // The head is held while the entries of the first segment pass the key
  // register. In a slot 7 jump this also covers the entries written back,
  // because the last insertion is not known until the slot has been read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_head_hold   <= 1'b0;
      tile_spill_clear <= 1'b0;
      refill_start     <= 1'b0;
    end else begin
      tile_head_hold   <= refill_valid & refill_hold;
      tile_spill_clear <= start & (launch_step == 3'd0);
      refill_start     <= start;
    end
  end

  assign enqueue_hold  = (state != IDLE) | refill_wanted;
  assign refill_active = state != IDLE;

endmodule
