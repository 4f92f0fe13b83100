// ============================================================================
// tsort_regs.sv : configuration registers, status and event counters
// ============================================================================
module tsort_regs
  import tsort_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             core_rst_n_sync,

  // Handshake from the register port
  input  logic                             req,
  input  logic                             req_write,
  input  logic [11:0]                      req_address,
  input  logic [31:0]                      req_wdata,
  output logic                             ack,
  output logic                             ack_error,
  output logic [31:0]                      ack_rdata,

  // Lane status and events
  input  logic [TILES-1:0]                 lane_idle,
  input  logic [TILES-1:0][SLOTS-1:0]      slots_in_use,
  input  logic [TILES-1:0]                 refill_active,
  input  logic [TILES-1:0]                 enq_ready,
  output logic [TILES-1:0]                 status_read,
  input  logic [TILES-1:0]                 slot_stall,
  input  logic [TILES-1:0][KEY_BITS-1:0]   virtual_time,
  input  logic [TILES-1:0][COUNT_BITS-1:0] tile_count,
  input  logic [TILES-1:0]                 enq_fire,
  input  logic [TILES-1:0]                 deq_fire,
  input  logic [TILES-1:0]                 refill_start,

  // Configuration
  output logic [4:0]                       bin_shift,
  output logic [TILES-1:0]                 tile_enable,

  // Memory self-test
  output logic                             mbist_start,
  input  logic                             mbist_busy,
  input  logic                             mbist_done,
  input  logic [TILES-1:0]                 mbist_fail
);

  localparam logic [31:0] ID_VALUE = {16'h5453, 8'(CREDITS), 8'(ENTRIES)};

  localparam logic [5:0] WORD_ID           = 6'd0;
  localparam logic [5:0] WORD_BIN_SHIFT    = 6'd1;
  localparam logic [5:0] WORD_TILE_ENABLE  = 6'd2;
  localparam logic [5:0] WORD_MBIST_CTRL   = 6'd3;
  localparam logic [5:0] WORD_MBIST_STATUS = 6'd4;

  localparam logic [2:0] BANK_CONTROL      = 3'd0;
  localparam logic [2:0] BANK_TILE_STATUS  = 3'd2;
  localparam logic [2:0] BANK_VIRTUAL_TIME = 3'd3;
  localparam logic [2:0] BANK_ENQ_COUNT    = 3'd4;
  localparam logic [2:0] BANK_DEQ_COUNT    = 3'd5;
  localparam logic [2:0] BANK_REFILL_COUNT = 3'd6;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  logic req_seen;
  logic armed;
  logic accept;

  // Not reset by the core reset, so that the core sees the request fall
  // while the reset holds an acknowledge (below). A request still raised
  // from before a core reset is never taken: armed clears in reset, and
  // the core must see req low first.
  tsort_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (!req_seen)
      armed <= 1'b1;
  end

  // The synchronized core reset falls at the assertion of the core reset,
  // a clock edge ahead of rst_n, its registered fan-out: from then on no
  // access is taken. An acknowledge given before the assertion stays
  // through the reset until the core sees req low, so that the fabric sees
  // it at any hclk period and completes the access.
  assign accept = armed & core_rst_n_sync & req_seen & !ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack <= ack & req_seen;
    else if (accept)
      ack <= 1'b1;
    else if (!req_seen)
      ack <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [5:0] word;
  logic [2:0] group;
  logic       write_bin_shift;
  logic       write_tile_enable;
  logic       write_mbist;
  logic       start_allowed;
  logic       start_request;
  logic       write_refused;

  assign word  = req_address[7:2];
  assign group = word[2:0];

  assign write_bin_shift   = accept & req_write & (word == WORD_BIN_SHIFT);
  assign write_tile_enable = accept & req_write & (word == WORD_TILE_ENABLE);
  assign write_mbist       = accept & req_write & (word == WORD_MBIST_CTRL);

  assign start_allowed = (tile_enable == '0) & !mbist_busy & (&lane_idle);
  assign start_request = write_mbist & req_wdata[0];

  assign write_refused = (write_tile_enable & mbist_busy) | (start_request & !start_allowed);

  // A read of TILE_STATUS n clears the group's slot stall flag
  always_comb begin
    for (int n = 0; n < TILES; n++)
      status_read[n] = accept & !req_write & (word[5:3] == BANK_TILE_STATUS) & (group == 3'(n));
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      bin_shift <= 5'(BIN_SHIFT_RESET);
    else if (write_bin_shift)
      bin_shift <= req_wdata[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_enable <= '1;
    else if (write_tile_enable & !mbist_busy)
      tile_enable <= req_wdata[TILES-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mbist_start <= 1'b0;
    else
      mbist_start <= start_request & start_allowed;
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [31:0] enq_count    [TILES];
  logic [31:0] deq_count    [TILES];
  logic [31:0] refill_count [TILES];

  // The low nibble of a count takes every event and the upper bits only its
  // carry, so that the upper bits' clock stays gated between carries
  always_ff @(posedge clk) begin
    for (int n = 0; n < TILES; n++) begin
      if (!rst_n) begin
        enq_count[n] <= '0;
      end else begin
        if (enq_fire[n])
          enq_count[n][3:0] <= enq_count[n][3:0] + 4'd1;
        if (enq_fire[n] & (&enq_count[n][3:0]))
          enq_count[n][31:4] <= enq_count[n][31:4] + 28'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < TILES; n++) begin
      if (!rst_n) begin
        deq_count[n] <= '0;
      end else begin
        if (deq_fire[n])
          deq_count[n][3:0] <= deq_count[n][3:0] + 4'd1;
        if (deq_fire[n] & (&deq_count[n][3:0]))
          deq_count[n][31:4] <= deq_count[n][31:4] + 28'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < TILES; n++) begin
      if (!rst_n)
        refill_count[n] <= '0;
      else if (refill_start[n])
        refill_count[n] <= refill_count[n] + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] control_data;
  logic [31:0] read_data;

  always_comb begin
    case (word)
      WORD_ID:           control_data = ID_VALUE;
      WORD_BIN_SHIFT:    control_data = {27'd0, bin_shift};
      WORD_TILE_ENABLE:  control_data = {24'd0, tile_enable};
      WORD_MBIST_STATUS: control_data = {16'd0, mbist_fail, 6'd0, mbist_done, mbist_busy};
      default:           control_data = '0;
    endcase
  end

  always_comb begin
    case (word[5:3])
      BANK_CONTROL:      read_data = control_data;
      BANK_TILE_STATUS:  read_data = {13'd0, slot_stall[group], enq_ready[group], refill_active[group],
                                      slots_in_use[group], tile_count[group]};
      BANK_VIRTUAL_TIME: read_data = {12'd0, virtual_time[group]};
      BANK_ENQ_COUNT:    read_data = enq_count[group];
      BANK_DEQ_COUNT:    read_data = deq_count[group];
      BANK_REFILL_COUNT: read_data = refill_count[group];
      default:           read_data = '0;
    endcase
  end

  // Response, held while ack is high
  always_ff @(posedge clk) begin
    if (accept)
      ack_error <= write_refused;
  end

  always_ff @(posedge clk) begin
    if (accept & !req_write)
      ack_rdata <= read_data;
  end

endmodule
