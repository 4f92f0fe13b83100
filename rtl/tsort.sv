// ============================================================================
// tsort.sv : tag sorter block top
// ============================================================================
module tsort
  import tsort_pkg::*;
(
  // Clocks and resets
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hclk,
  input  logic                         hrst_n,

  // Enqueue
  input  logic [TILES-1:0]             enq_valid,
  output logic [TILES-1:0]             enq_ready,
  input  logic [TILES*ENTRY_BITS-1:0]  enq_data,

  // Dequeue
  output logic [TILES-1:0]             deq_valid,
  input  logic [TILES-1:0]             deq_ready,
  output logic [TILES*ENTRY_BITS-1:0]  deq_data,

  // Register port
  input  logic                         ahb_hsel,
  input  logic [11:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hresp,

  // Test
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [TOP_CHAINS-1:0]        scan_in,
  output logic [TOP_CHAINS-1:0]        scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic             core_rst_n_sync;
  logic [TILES-1:0] lane_rst_n;
  logic [TILES-1:0] tile_rst_n;
  logic             regs_rst_n;
  logic             mbist_rst_n;
  logic             fabric_rst_n;

  tsort_reset_ctrl u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .test_mode       (test_mode),
    .core_rst_n_sync (core_rst_n_sync),
    .lane_rst_n      (lane_rst_n),
    .tile_rst_n      (tile_rst_n),
    .regs_rst_n      (regs_rst_n),
    .mbist_rst_n     (mbist_rst_n),
    .fabric_rst_n    (fabric_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register port and registers
  // --------------------------------------------------------------------------

  logic        req;
  logic        req_write;
  logic [11:0] req_address;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  tsort_ahb_slave u_ahb (
    .hclk            (hclk),
    .hrst_n          (fabric_rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .req             (req),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata)
  );

  logic [TILES-1:0]                 lane_idle;
  logic [TILES-1:0][SLOTS-1:0]      slots_in_use;
  logic [TILES-1:0]                 refill_active;
  logic [TILES-1:0][KEY_BITS-1:0]   virtual_time;
  logic [TILES-1:0][COUNT_BITS-1:0] tile_count;
  logic [TILES-1:0]                 enq_fire;
  logic [TILES-1:0]                 deq_fire;
  logic [TILES-1:0]                 refill_start;
  logic [TILES-1:0]                 status_read;
  logic [TILES-1:0]                 slot_stall;
  logic [4:0]                       bin_shift;
  logic [TILES-1:0]                 tile_enable;
  logic                             mbist_start;
  logic                             mbist_busy;
  logic                             mbist_done;
  logic [TILES-1:0]                 mbist_fail;
  logic [TILES-1:0]                 lane_fail;

  tsort_regs u_regs (
    .clk           (clk),
    .rst_n         (regs_rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .req           (req),
    .req_write     (req_write),
    .req_address   (req_address),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .lane_idle     (lane_idle),
    .slots_in_use  (slots_in_use),
    .refill_active (refill_active),
    .enq_ready     (enq_ready),
    .status_read   (status_read),
    .slot_stall    (slot_stall),
    .virtual_time  (virtual_time),
    .tile_count    (tile_count),
    .enq_fire      (enq_fire),
    .deq_fire      (deq_fire),
    .refill_start  (refill_start),
    .bin_shift     (bin_shift),
    .tile_enable   (tile_enable),
    .mbist_start   (mbist_start),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Memory self-test
  // --------------------------------------------------------------------------

  logic                 mbist_active;
  logic                 mbist_read_enable;
  logic [SRAM_ADDR-1:0] mbist_read_address;
  logic                 mbist_write_enable;
  logic [SRAM_ADDR-1:0] mbist_write_address;
  logic                 mbist_write_value;
  logic [1:0]           mbist_write_half;
  logic                 mbist_compare;
  logic [1:0]           mbist_expect;
  logic                 mbist_clear;

  tsort_mbist u_mbist (
    .clk           (clk),
    .rst_n         (mbist_rst_n),
    .start         (mbist_start),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .lane_fail     (lane_fail),
    .active        (mbist_active),
    .read_enable   (mbist_read_enable),
    .read_address  (mbist_read_address),
    .write_enable  (mbist_write_enable),
    .write_address (mbist_write_address),
    .write_value   (mbist_write_value),
    .write_half    (mbist_write_half),
    .compare       (mbist_compare),
    .expect_value  (mbist_expect),
    .clear         (mbist_clear)
  );

  // --------------------------------------------------------------------------
  // Port groups
  // --------------------------------------------------------------------------

  for (genvar n = 0; n < TILES; n++) begin : g_group

    logic                  tile_ins_valid;
    logic [ENTRY_BITS-1:0] tile_ins_data;
    logic                  tile_head_credit;
    logic                  tile_head_hold;
    logic                  tile_spill_clear;
    logic                  tile_head_valid;
    logic [ENTRY_BITS-1:0] tile_head_data;
    logic                  tile_out_valid;
    logic [ENTRY_BITS-1:0] tile_out_data;
    logic                  tile_out_pushed;
    logic                  tile_active;

    logic [ENTRY_BITS-1:0] enq_data_held;

    // The enqueue data crosses the die from the pins to the lane. The lane
    // loads it only with enq_valid, so it is held low in between, at the
    // pins, and the wires stay still while the port idles.
    tsort_isolation #(.WIDTH(ENTRY_BITS)) u_enq_isolation (
      .valid    (enq_valid[n]),
      .data_in  (enq_data[n*ENTRY_BITS +: ENTRY_BITS]),
      .data_out (enq_data_held)
    );

    tsort_lane u_lane (
      .clk                 (clk),
      .rst_n               (lane_rst_n[n]),
      .port_rst_n          (core_rst_n_sync),
      .scan_en             (scan_en),
      .enq_valid           (enq_valid[n]),
      .enq_ready           (enq_ready[n]),
      .enq_data            (enq_data_held),
      .deq_valid           (deq_valid[n]),
      .deq_ready           (deq_ready[n]),
      .deq_data            (deq_data[n*ENTRY_BITS +: ENTRY_BITS]),
      .tile_ins_valid      (tile_ins_valid),
      .tile_ins_data       (tile_ins_data),
      .tile_head_credit    (tile_head_credit),
      .tile_head_hold      (tile_head_hold),
      .tile_spill_clear    (tile_spill_clear),
      .tile_head_valid     (tile_head_valid),
      .tile_head_data      (tile_head_data),
      .tile_out_valid      (tile_out_valid),
      .tile_out_data       (tile_out_data),
      .tile_out_pushed     (tile_out_pushed),
      .tile_count          (tile_count[n]),
      .tile_active         (tile_active),
      .bin_shift           (bin_shift),
      .tile_enable         (tile_enable[n]),
      .mbist_running       (mbist_busy),
      .mbist_active        (mbist_active),
      .mbist_read_enable   (mbist_read_enable),
      .mbist_read_address  (mbist_read_address),
      .mbist_write_enable  (mbist_write_enable),
      .mbist_write_address (mbist_write_address),
      .mbist_write_value   (mbist_write_value),
      .mbist_write_half    (mbist_write_half),
      .mbist_compare       (mbist_compare),
      .mbist_expect        (mbist_expect),
      .mbist_clear         (mbist_clear),
      .mbist_fail          (lane_fail[n]),
      .status_read         (status_read[n]),
      .slot_stall          (slot_stall[n]),
      .lane_idle           (lane_idle[n]),
      .slots_in_use        (slots_in_use[n]),
      .refill_active       (refill_active[n]),
      .virtual_time        (virtual_time[n]),
      .enq_fire            (enq_fire[n]),
      .deq_fire            (deq_fire[n]),
      .refill_start        (refill_start[n])
    );

    tsort_tile u_tile (
      .clk         (clk),
      .rst_n       (tile_rst_n[n]),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in[n*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out    (),
      .ins_valid   (tile_ins_valid),
      .ins_data    (tile_ins_data),
      .head_credit (tile_head_credit),
      .head_hold   (tile_head_hold),
      .spill_clear (tile_spill_clear),
      .head_valid  (tile_head_valid),
      .head_data   (tile_head_data),
      .out_valid   (tile_out_valid),
      .out_data    (tile_out_data),
      .out_pushed  (tile_out_pushed),
      .count       (tile_count[n]),
      .tile_active (tile_active)
    );

  end

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
