// ============================================================================
// lane_bin_control.sv : slot counts, in-flight pipeline, bin memory writes
// ============================================================================
module lane_bin_control
  import tsort_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Enqueue control
  input  logic                        tile_enable,
  input  logic                        mbist_running,
  input  logic                        enqueue_hold,
  input  logic                        input_valid,
  output logic                        enq_ready,

  // Slot stall flag of TILE_STATUS
  input  logic                        status_read,
  output logic                        slot_stall,

  // Key register
  input  logic                        tile_valid,
  input  logic                        bin_valid,
  input  logic [2:0]                  key_slot,
  input  logic [ENTRY_BITS-1:0]       key_entry,

  // Tile
  input  logic                        tile_out_valid,
  input  logic [ENTRY_BITS-1:0]       tile_out_data,
  input  logic                        tile_out_pushed,
  input  logic                        tile_active,
  input  logic [KEY_BITS-1:0]         virtual_time,

  // Slot maintenance by the refill sequencer
  input  logic                        refill_active,
  input  logic                        slot_clear,
  input  logic [2:0]                  slot_clear_index,
  input  logic                        rotate,
  input  logic [2:0]                  rotate_amount,

  // Slot state, by physical slot
  output logic [2:0]                  slot_base,
  output logic [SLOTS-1:0][5:0]       slot_count,
  output logic [4:0]                  pushed_count,
  output logic [KEY_BITS-1:0]         slot7_minimum,

  // Lane status
  output logic                        tile_bound_in_flight,
  output logic                        in_flight,
  output logic                        lane_empty,
  output logic                        lane_idle,
  output logic [SLOTS-1:0]            slots_in_use,

  // Bin memory write port
  output logic                        write_enable,
  output logic [SRAM_ADDR-1:0]        write_address,
  output logic                        write_half,
  output logic [ENTRY_BITS-1:0]       write_entry
);

  // An accepted entry is counted against its slot from the key register on.
  // enq_ready is registered from counts one cycle old, so at the edge that
  // accepts an entry the counts miss at most the entries accepted at that
  // edge and at the two before it. Stalling at 32 - D = 27 therefore bounds
  // every slot at 26 + 3 = 29 entries, three below its 32.
  localparam int DEPTH       = 5;
  localparam int STALL_LEVEL = SLOT_ENTRIES - DEPTH;

  logic                  stage2_tile;
  logic                  stage2_bin;
  logic [2:0]            stage2_slot;
  logic [ENTRY_BITS-1:0] stage2_entry;
  logic                  stage3_tile;
  logic                  stage3_bin;
  logic [2:0]            stage3_slot;
  logic [ENTRY_BITS-1:0] stage3_entry;
  logic                  key_any;
  logic                  stage2_any;
  logic                  stage3_any;
  logic                  write_load;
  logic [2:0]            write_slot;
  logic [5:0]            write_count;
  logic [4:0]            write_index;
  logic [ENTRY_BITS-1:0] write_key;
  logic [KEY_BITS-1:0]   write_tag;
  logic                  slot7_write;
  logic                  slot7_lower;
  logic [SLOTS-1:0]      slot_full;
  logic                  enqueue_open;
  logic                  enqueue_open_next;
  logic                  stall_set;
  logic                  stall_update;
  logic                  stall_clk;
  logic [SLOTS-1:0]      slot_occupied;
  logic [SLOTS-1:0]      logical_in_use;
  logic                  slots_empty;

  // Delay of binned entries to the depth of pass-outs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_tile <= 1'b0;
      stage2_bin  <= 1'b0;
      stage3_tile <= 1'b0;
      stage3_bin  <= 1'b0;
    end else begin
      stage2_tile <= tile_valid;
      stage2_bin  <= bin_valid;
      stage3_tile <= stage2_tile;
      stage3_bin  <= stage2_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid | bin_valid)
      stage2_slot <= key_slot;
  end

  always_ff @(posedge clk) begin
    if (bin_valid)
      stage2_entry <= key_entry;
  end

  always_ff @(posedge clk) begin
    if (stage2_tile | stage2_bin)
      stage3_slot <= stage2_slot;
  end

  always_ff @(posedge clk) begin
    if (stage2_bin)
      stage3_entry <= stage2_entry;
  end

  assign key_any    = tile_valid | bin_valid;
  assign stage2_any = stage2_tile | stage2_bin;
  assign stage3_any = stage3_tile | stage3_bin;

  // Write request
  // A pass-out and a binned entry never meet here, because both stem from
  // the one entry in stage 3. The choice therefore follows stage3_tile, and
  // the late tile_out_valid only enables the write.
  assign write_load = tile_out_valid | stage3_bin;

  always_comb begin
    if (stage3_tile) begin
      write_slot = slot_base;
      write_key  = tile_out_data;
    end else begin
      write_slot = stage3_slot;
      write_key  = stage3_entry;
    end
  end

  assign write_count = slot_count[write_slot];

  // Slot 0 takes pushed-out entries from entry 31 down, diverted ones from 0 up
  always_comb begin
    if (stage3_tile & tile_out_pushed)
      write_index = ~pushed_count;
    else if (stage3_tile)
      write_index = write_count[4:0] - pushed_count;
    else
      write_index = write_count[4:0];
  end

  assign write_tag = write_key[ENTRY_BITS-1:QUEUE_BITS] + virtual_time;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= write_load;
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_address <= {write_slot, write_index[4:1]};
      write_half    <= write_index[0];
      write_entry   <= {write_tag, write_key[QUEUE_BITS-1:0]};
    end
  end

  // Slot counts and ring base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      for (int p = 0; p < SLOTS; p++) begin
        if (slot_clear & (slot_clear_index == 3'(p)))
          slot_count[p] <= '0;
        else if (write_load & (write_slot == 3'(p)))
          slot_count[p] <= write_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pushed_count <= '0;
    else if (slot_clear)
      pushed_count <= '0;
    else if (tile_out_valid & tile_out_pushed)
      pushed_count <= pushed_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_base <= '0;
    else if (rotate)
      slot_base <= slot_base + rotate_amount;
  end

  // Smallest key of slot 7
  // Kept as a key, because every change of V leaves slot 7 empty, and the
  // first write into an empty slot 7 restarts it.
  assign slot7_write = stage3_bin & (stage3_slot == slot_base + 3'd7);
  assign slot7_lower = write_key[ENTRY_BITS-1:QUEUE_BITS] < slot7_minimum;

  always_ff @(posedge clk) begin
    if (slot7_write & ((write_count == '0) | slot7_lower))
      slot7_minimum <= write_key[ENTRY_BITS-1:QUEUE_BITS];
  end

  // Stall level, counting entries in flight to each slot
  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      logic [1:0] pending;
      pending = 2'(key_any & (key_slot == 3'(p)))
              + 2'(stage2_any & (stage2_slot == 3'(p)))
              + 2'(stage3_any & (stage3_slot == 3'(p)));
      slot_full[p] = (slot_count[p] + 6'(pending)) >= 6'(STALL_LEVEL);
    end
  end

  assign enqueue_open_next = tile_enable & !mbist_running & !enqueue_hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enq_ready <= 1'b0;
    else
      enq_ready <= enqueue_open_next & !(|slot_full);
  end

  // Slot stall flag
  // enqueue_open holds the other stall causes as enq_ready saw them, so a
  // low enq_ready with enqueue_open high is a stall by a full slot alone.
  // Both registers are clocked only when one of them changes.
  assign stall_set    = !enq_ready & enqueue_open;
  assign stall_update = !rst_n | (enqueue_open != enqueue_open_next) | stall_set | status_read;

  tsort_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (stall_update),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (!rst_n) begin
      enqueue_open <= 1'b0;
      slot_stall   <= 1'b0;
    end else begin
      enqueue_open <= enqueue_open_next;
      slot_stall   <= stall_set | (slot_stall & !status_read);
    end
  end

  // Lane status
  always_comb begin
    for (int p = 0; p < SLOTS; p++)
      slot_occupied[p] = slot_count[p] != '0;
    for (int k = 0; k < SLOTS; k++)
      logical_in_use[k] = slot_occupied[3'(k) + slot_base];
  end

  assign slots_empty          = !(|slot_occupied);
  assign tile_bound_in_flight = tile_valid | stage2_tile | stage3_tile;
  assign in_flight            = input_valid | key_any | stage2_any | stage3_any | write_enable;
  assign lane_empty           = !tile_active & slots_empty & !refill_active
                              & !(key_any | stage2_any | stage3_any | write_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle    <= 1'b0;
      slots_in_use <= '0;
    end else begin
      lane_idle    <= !tile_active & slots_empty & !refill_active & !in_flight;
      slots_in_use <= logical_in_use;
    end
  end

endmodule
