// ============================================================================
// port_gate_harness.sv : reset control with a lane's two port registers
// ============================================================================
module port_gate_harness
  import tsort_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hrst_n,

  // Ready register's inputs
  input  logic                  tile_enable,
  input  logic                  mbist_running,
  input  logic                  enqueue_hold,
  input  logic                  input_valid,
  input  logic                  status_read,
  input  logic                  tile_valid,
  input  logic                  bin_valid,
  input  logic [2:0]            key_slot,
  input  logic [ENTRY_BITS-1:0] key_entry,
  input  logic                  tile_out_valid,
  input  logic [ENTRY_BITS-1:0] tile_out_data,
  input  logic                  tile_out_pushed,
  input  logic                  tile_active,
  input  logic [KEY_BITS-1:0]   virtual_time,
  input  logic                  refill_active,
  input  logic                  slot_clear,
  input  logic [2:0]            slot_clear_index,
  input  logic                  rotate,
  input  logic [2:0]            rotate_amount,

  // Output stage's inputs
  input  logic                  tile_head_valid,
  input  logic [ENTRY_BITS-1:0] tile_head_data,
  input  logic                  deq_ready
);

  logic             core_rst_n_sync;
  logic [TILES-1:0] lane_rst_n;
  logic             enq_ready_q;
  logic             deq_valid;
  logic             sync_before;

  // Functional mode: scan off, one clock for both domains
  tsort_reset_ctrl u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (clk),
    .hrst_n          (hrst_n),
    .test_mode       (1'b0),
    .core_rst_n_sync (core_rst_n_sync),
    .lane_rst_n      (lane_rst_n),
    .tile_rst_n      (),
    .regs_rst_n      (),
    .mbist_rst_n     (),
    .fabric_rst_n    ()
  );

  lane_bin_control u_bins (
    .clk                  (clk),
    .rst_n                (lane_rst_n[0]),
    .scan_en              (1'b0),
    .tile_enable          (tile_enable),
    .mbist_running        (mbist_running),
    .enqueue_hold         (enqueue_hold),
    .input_valid          (input_valid),
    .enq_ready            (enq_ready_q),
    .status_read          (status_read),
    .slot_stall           (),
    .tile_valid           (tile_valid),
    .bin_valid            (bin_valid),
    .key_slot             (key_slot),
    .key_entry            (key_entry),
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
    .slot_base            (),
    .slot_count           (),
    .pushed_count         (),
    .slot7_minimum        (),
    .tile_bound_in_flight (),
    .in_flight            (),
    .lane_empty           (),
    .lane_idle            (),
    .slots_in_use         (),
    .write_enable         (),
    .write_address        (),
    .write_half           (),
    .write_entry          ()
  );

  lane_output_stage u_output (
    .clk              (clk),
    .rst_n            (lane_rst_n[0]),
    .port_rst_n       (core_rst_n_sync),
    .scan_en          (1'b0),
    .tile_head_valid  (tile_head_valid),
    .tile_head_data   (tile_head_data),
    .virtual_time     (virtual_time),
    .tile_head_credit (),
    .deq_valid        (deq_valid),
    .deq_ready        (deq_ready),
    .deq_data         ()
  );

  // The proof starts in reset, as the block does at power-up
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // A rise of the synchronized reset at a clock edge is a timing path to
  // enq_ready and deq_valid through their gates. The ready register and the
  // output stage are still cleared then, so it never reaches the ports.
  always_ff @(posedge clk) begin
    sync_before <= core_rst_n_sync;
  end

  always_comb begin
    if (core_rst_n_sync && !sync_before) begin
      assert (!enq_ready_q);
      assert (!deq_valid);
    end
  end

endmodule
