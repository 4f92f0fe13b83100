// ============================================================================
// tsort_ahb_slave.sv : AHB-Lite register port, request to core domain
// ============================================================================
module tsort_ahb_slave
  import tsort_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        core_rst_n_sync,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Core handshake
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_address,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic core_alive;
  logic ack_seen;

  // Both reset high: after a register port reset the first request waits one
  // cycle for the true acknowledge, and by then core_alive is true as well.
  tsort_sync #(
    .RESET_VALUE (1'b1)
  ) u_alive_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_rst_n_sync),
    .q     (core_alive)
  );

  tsort_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  localparam logic [5:0] WORD_BIN_SHIFT    = 6'd1;
  localparam logic [5:0] WORD_TILE_ENABLE  = 6'd2;
  localparam logic [5:0] WORD_MBIST_CTRL   = 6'd3;
  localparam logic [5:0] WORD_MBIST_STATUS = 6'd4;
  localparam logic [5:0] WORD_TILE_FIRST   = 6'd16;
  localparam logic [5:0] WORD_TILE_LAST    = 6'd55;

  logic       take;
  logic [5:0] word;
  logic       mapped;
  logic       writable;
  logic       address_error;

  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[7:2];

  assign mapped   = (ahb_haddr[11:8] == 4'd0) & ((word <= WORD_MBIST_STATUS) | ((word >= WORD_TILE_FIRST) & (word <= WORD_TILE_LAST)));
  assign writable = (word == WORD_BIN_SHIFT) | (word == WORD_TILE_ENABLE) | (word == WORD_MBIST_CTRL);

  assign address_error = !mapped | (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_hwrite & !writable);

  logic       write_q;
  logic [5:0] word_q;
  logic       address_error_q;
  logic       shift_write_q;

  always_ff @(posedge hclk) begin
    if (take) begin
      write_q         <= ahb_hwrite;
      word_q          <= word;
      address_error_q <= address_error;
      shift_write_q   <= ahb_hwrite & (word == WORD_BIN_SHIFT);
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  // State codes are {hreadyout, hresp, req, hold}, so that the bus outputs
  // and the request come straight from flops, the bus outputs through one
  // gate each that the reset overrides.
  typedef enum logic [3:0] {
    IDLE   = 4'b1000,
    ERROR2 = 4'b1100,
    ERROR1 = 4'b0100,
    CHECK  = 4'b0000,
    HOLD   = 4'b0001,
    WAIT   = 4'b0010
  } state_t;

  state_t state;
  state_t state_next;
  logic   shift_error;
  logic   check_error;
  logic   wdata_load;
  logic   rdata_load;
  logic [7:0] wdata_q;

  assign shift_error = shift_write_q & (ahb_hwdata[4:0] > 5'(BIN_SHIFT_MAX));
  assign check_error = address_error_q | shift_error | !core_alive;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR2: begin
        if (take)
          state_next = CHECK;
        else
          state_next = IDLE;
      end
      CHECK: begin
        if (check_error)
          state_next = ERROR1;
        else if (ack_seen)
          state_next = HOLD;
        else
          state_next = WAIT;
      end
      HOLD: begin
        if (!core_alive)
          state_next = ERROR1;
        else if (!ack_seen)
          state_next = WAIT;
      end
      WAIT: begin
        if (ack_seen)
          state_next = ack_error ? ERROR1 : IDLE;
        else if (!core_alive)
          state_next = ERROR1;
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // The bus outputs close at the assertion of the reset, which falls
  // asynchronously; the state register takes it at the next hclk edge.
  assign ahb_hreadyout = state[3] | !hrst_n;
  assign ahb_hresp     = state[2] & hrst_n;
  assign req           = state[1];

  // Write data
  assign wdata_load = (state == CHECK) & write_q;

  always_ff @(posedge hclk) begin
    if (wdata_load)
      wdata_q <= ahb_hwdata[7:0];
  end

  // Read data, taken when the acknowledge is seen; 0 out of reset
  assign rdata_load = (state == WAIT) & ack_seen & !write_q;

  always_ff @(posedge hclk) begin
    if (!hrst_n)
      ahb_hrdata <= '0;
    else if (rdata_load)
      ahb_hrdata <= ack_rdata;
  end

  // Request payload, held while req is high
  assign req_write   = write_q;
  assign req_address = {4'd0, word_q, 2'b00};
  assign req_wdata   = {24'd0, wdata_q};

endmodule
