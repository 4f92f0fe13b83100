// ============================================================================
// refill_window_pair.sv : refill sequencer with the key stage it drives
// ============================================================================
// window_load is the only lane net between the two that stays inside. Every
// other lane signal that reaches either module is a free input here.
module refill_window_pair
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
  input  logic                  in_flight,
  input  logic                  tile_bound_in_flight,
  input  logic                  lane_empty,
  input  logic [4:0]            bin_shift,

  // Enqueue port
  input  logic                  enq_valid,
  input  logic                  enq_ready,
  input  logic                  enq_ready_q,
  input  logic [ENTRY_BITS-1:0] enq_data,
  output logic                  input_valid,

  // Bin memory read port
  output logic                  read_enable,
  output logic [SRAM_ADDR-1:0]  read_address,
  input  logic [SRAM_BITS-1:0]  read_data,

  // Refill entries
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
  output logic [KEY_BITS-1:0]   window_base,
  output logic [KEY_BITS-1:0]   virtual_time,
  output logic [4:0]            active_shift,

  // Key register
  output logic                  tile_valid,
  output logic                  bin_valid,
  output logic [2:0]            key_slot,
  output logic [ENTRY_BITS-1:0] key_entry,

  // Status
  output logic                  enqueue_hold,
  output logic                  refill_active,
  output logic                  refill_start
);

  logic window_load;

  lane_input_stage u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .enq_valid    (enq_valid),
    .enq_ready    (enq_ready),
    .enq_ready_q  (enq_ready_q),
    .enq_data     (enq_data),
    .input_valid  (input_valid),
    .refill_valid (refill_valid),
    .refill_entry (refill_entry),
    .lane_empty   (lane_empty),
    .bin_shift    (bin_shift),
    .window_load  (window_load),
    .window_base  (window_base),
    .slot_base    (slot_base),
    .virtual_time (virtual_time),
    .active_shift (active_shift),
    .tile_valid   (tile_valid),
    .bin_valid    (bin_valid),
    .key_slot     (key_slot),
    .key_entry    (key_entry)
  );

  lane_refill u_refill (
    .clk                  (clk),
    .rst_n                (rst_n),
    .tile_count           (tile_count),
    .tile_active          (tile_active),
    .slot_base            (slot_base),
    .slot_count           (slot_count),
    .pushed_count         (pushed_count),
    .slot7_minimum        (slot7_minimum),
    .virtual_time         (virtual_time),
    .active_shift         (active_shift),
    .in_flight            (in_flight),
    .tile_bound_in_flight (tile_bound_in_flight),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .refill_valid         (refill_valid),
    .refill_entry         (refill_entry),
    .tile_head_hold       (tile_head_hold),
    .tile_spill_clear     (tile_spill_clear),
    .slot_clear           (slot_clear),
    .slot_clear_index     (slot_clear_index),
    .rotate               (rotate),
    .rotate_amount        (rotate_amount),
    .window_load          (window_load),
    .window_base          (window_base),
    .enqueue_hold         (enqueue_hold),
    .refill_active        (refill_active),
    .refill_start         (refill_start)
  );

endmodule
