// ============================================================================
// tsort_lane.sv : port group lane with its bin memory
// ============================================================================
module tsort_lane
  import tsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // Enqueue port
  input  logic                  enq_valid,
  output logic                  enq_ready,
  input  logic [ENTRY_BITS-1:0] enq_data,

  // Dequeue port
  output logic                  deq_valid,
  input  logic                  deq_ready,
  output logic [ENTRY_BITS-1:0] deq_data,

  // Tile
  output logic                  tile_ins_valid,
  output logic [ENTRY_BITS-1:0] tile_ins_data,
  output logic                  tile_head_credit,
  output logic                  tile_head_hold,
  output logic                  tile_spill_clear,
  input  logic                  tile_head_valid,
  input  logic [ENTRY_BITS-1:0] tile_head_data,
  input  logic                  tile_out_valid,
  input  logic [ENTRY_BITS-1:0] tile_out_data,
  input  logic                  tile_out_pushed,
  input  logic [COUNT_BITS-1:0] tile_count,
  input  logic                  tile_active,

  // Configuration
  input  logic [4:0]            bin_shift,
  input  logic                  tile_enable,
  input  logic                  mbist_running,

  // Memory self-test
  input  logic                  mbist_active,
  input  logic                  mbist_read_enable,
  input  logic [SRAM_ADDR-1:0]  mbist_read_address,
  input  logic                  mbist_write_enable,
  input  logic [SRAM_ADDR-1:0]  mbist_write_address,
  input  logic                  mbist_write_value,
  input  logic [1:0]            mbist_write_half,
  input  logic                  mbist_compare,
  input  logic [1:0]            mbist_expect,
  input  logic                  mbist_clear,
  output logic                  mbist_fail,

  // Status and events
  input  logic                  status_read,
  output logic                  slot_stall,
  output logic                  lane_idle,
  output logic [SLOTS-1:0]      slots_in_use,
  output logic                  refill_active,
  output logic [KEY_BITS-1:0]   virtual_time,
  output logic                  enq_fire,
  output logic                  deq_fire,
  output logic                  refill_start
);

  logic                  enq_ready_q;
  logic                  input_valid;
  logic                  refill_valid;
  logic [ENTRY_BITS-1:0] refill_entry;
  logic                  lane_empty;
  logic                  window_load;
  logic [KEY_BITS-1:0]   window_base;
  logic [4:0]            active_shift;
  logic                  bin_valid;
  logic [2:0]            key_slot;
  logic                  enqueue_hold;
  logic                  slot_clear;
  logic [2:0]            slot_clear_index;
  logic                  rotate;
  logic [2:0]            rotate_amount;
  logic [2:0]            slot_base;
  logic [SLOTS-1:0][5:0] slot_count;
  logic [4:0]            pushed_count;
  logic [KEY_BITS-1:0]   slot7_minimum;
  logic                  tile_bound_in_flight;
  logic                  in_flight;
  logic                  bin_write_enable;
  logic [SRAM_ADDR-1:0]  bin_write_address;
  logic                  bin_write_half;
  logic [ENTRY_BITS-1:0] bin_write_entry;
  logic                  refill_read_enable;
  logic [SRAM_ADDR-1:0]  refill_read_address;
  logic                  sram_read_enable;
  logic [SRAM_ADDR-1:0]  sram_read_address;
  logic [SRAM_BITS-1:0]  sram_read_data;
  logic                  sram_write_enable;
  logic [SRAM_ADDR-1:0]  sram_write_address;
  logic [SRAM_BITS-1:0]  sram_write_data;
  logic [SRAM_BITS-1:0]  sram_write_mask;
  logic [SRAM_BITS-1:0]  mbist_expected;

  // port_rst_n, the synchronized core reset, falls at the assertion of the
  // core reset and closes both handshakes at once; rst_n, its registered
  // fan-out, follows at the next clock edge.
  assign enq_ready = enq_ready_q & port_rst_n;

  // Enqueue register and key stage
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
    .tile_valid   (tile_ins_valid),
    .bin_valid    (bin_valid),
    .key_slot     (key_slot),
    .key_entry    (tile_ins_data)
  );

  // Slots and bin memory writes
  lane_bin_control u_bins (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tile_enable          (tile_enable),
    .mbist_running        (mbist_running),
    .enqueue_hold         (enqueue_hold),
    .input_valid          (input_valid),
    .enq_ready            (enq_ready_q),
    .status_read          (status_read),
    .slot_stall           (slot_stall),
    .tile_valid           (tile_ins_valid),
    .bin_valid            (bin_valid),
    .key_slot             (key_slot),
    .key_entry            (tile_ins_data),
    .tile_out_valid       (tile_out_valid),
    .tile_out_data        (tile_out_data),
    .tile_out_pushed      (tile_out_pushed),
    .tile_active          (tile_active),
    .virtual_time         (virtual_time),
    .refill_active        (refill_active),
    .slot_clear           (slot_clear),
    .slot_clear_index     (slot_clear_index),
    .rotate               (rotate),
    .rotate_amount        (rotate_amount),
    .slot_base            (slot_base),
    .slot_count           (slot_count),
    .pushed_count         (pushed_count),
    .slot7_minimum        (slot7_minimum),
    .tile_bound_in_flight (tile_bound_in_flight),
    .in_flight            (in_flight),
    .lane_empty           (lane_empty),
    .lane_idle            (lane_idle),
    .slots_in_use         (slots_in_use),
    .write_enable         (bin_write_enable),
    .write_address        (bin_write_address),
    .write_half           (bin_write_half),
    .write_entry          (bin_write_entry)
  );

  // Refill sequencer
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
    .read_enable          (refill_read_enable),
    .read_address         (refill_read_address),
    .read_data            (sram_read_data),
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

  // Output stage
  lane_output_stage u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .tile_head_valid  (tile_head_valid),
    .tile_head_data   (tile_head_data),
    .virtual_time     (virtual_time),
    .tile_head_credit (tile_head_credit),
    .deq_valid        (deq_valid),
    .deq_ready        (deq_ready),
    .deq_data         (deq_data)
  );

  assign enq_fire = input_valid;
  assign deq_fire = tile_head_credit;

  // Bin memory ports, taken over by the self-test
  always_comb begin
    if (mbist_active) begin
      sram_read_enable   = mbist_read_enable;
      sram_read_address  = mbist_read_address;
      sram_write_enable  = mbist_write_enable;
      sram_write_address = mbist_write_address;
      sram_write_data    = {SRAM_BITS{mbist_write_value}};
      sram_write_mask    = {{ENTRY_BITS{mbist_write_half[1]}}, {ENTRY_BITS{mbist_write_half[0]}}};
    end else begin
      sram_read_enable   = refill_read_enable;
      sram_read_address  = refill_read_address;
      sram_write_enable  = bin_write_enable;
      sram_write_address = bin_write_address;
      sram_write_data    = {bin_write_entry, bin_write_entry};
      sram_write_mask    = {{ENTRY_BITS{bin_write_half}}, {ENTRY_BITS{!bin_write_half}}};
    end
  end

  tsort_sram u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (sram_read_data),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask)
  );

  // Self-test compare, sticky until the next start
  assign mbist_expected = {{ENTRY_BITS{mbist_expect[1]}}, {ENTRY_BITS{mbist_expect[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      mbist_fail <= 1'b0;
    else if (mbist_clear)
      mbist_fail <= 1'b0;
    else if (mbist_compare & (sram_read_data != mbist_expected))
      mbist_fail <= 1'b1;
  end

endmodule
