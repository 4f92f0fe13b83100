// ============================================================================
// tsort_tile.sv : hardened sorting tile
// ============================================================================
module tsort_tile
  import tsort_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,

  // Insertion
  input  logic                   ins_valid,
  input  logic [ENTRY_BITS-1:0]  ins_data,

  // Head
  input  logic                   head_credit,
  input  logic                   head_hold,
  output logic                   head_valid,
  output logic [ENTRY_BITS-1:0]  head_data,

  // Spill
  input  logic                   spill_clear,
  output logic                   out_valid,
  output logic [ENTRY_BITS-1:0]  out_data,
  output logic                   out_pushed,

  // Status
  output logic [COUNT_BITS-1:0]  count,
  output logic                   tile_active
);

  localparam int GROUP_ENTRIES = 16;
  localparam int COPIES        = (ENTRIES + GROUP_ENTRIES - 1) / GROUP_ENTRIES;
  localparam int LAST          = ENTRIES - 1;

  logic [COPIES-1:0]                  ins_valid_q;
  logic [COPIES-1:0][ENTRY_BITS-1:0]  ins_data_q;
  logic                               head_credit_q;
  logic                               head_hold_q;
  logic                               spill_clear_q;
  logic                               tile_enable;
  logic                               tile_clk;
  logic                               divert;
  logic                               new_valid;
  logic [ENTRIES-1:0]                 entry_greater;
  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_data;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Input registers
  tile_input_stage #(
    .COPIES (COPIES)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ins_valid     (ins_valid),
    .ins_data      (ins_data),
    .head_credit   (head_credit),
    .head_hold     (head_hold),
    .spill_clear   (spill_clear),
    .ins_valid_q   (ins_valid_q),
    .ins_data_q    (ins_data_q),
    .head_credit_q (head_credit_q),
    .head_hold_q   (head_hold_q),
    .spill_clear_q (spill_clear_q)
  );

  // Tile clock, also feeding the entry gates
  assign tile_enable = !rst_n | ins_valid_q[0] | head_valid | head_credit_q | spill_clear_q | out_valid;

  tsort_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // Head
  tile_head_control u_head (
    .clk              (tile_clk),
    .rst_n            (rst_n),
    .head_credit      (head_credit_q),
    .head_hold        (head_hold_q),
    .head_entry_valid (entry_valid[0]),
    .head_valid       (head_valid)
  );

  assign head_data = {~entry_data[0][ENTRY_BITS-1], entry_data[0][ENTRY_BITS-2:0]};

  // Spill
  tile_spill_control u_spill (
    .clk          (tile_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert       (ins_valid_q[COPIES-1]),
    .new_data     (ins_data_q[COPIES-1]),
    .spill_clear  (spill_clear_q),
    .pop          (head_valid),
    .full         (entry_valid[LAST]),
    .last_greater (entry_greater[LAST]),
    .last_data    (entry_data[LAST]),
    .divert       (divert),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_pushed   (out_pushed)
  );

  assign new_valid = !divert;

  // Occupancy
  tile_occupancy u_occupancy (
    .clk              (tile_clk),
    .rst_n            (rst_n),
    .insert           (ins_valid_q[COPIES-1]),
    .divert           (divert),
    .full             (entry_valid[LAST]),
    .pop              (head_valid),
    .head_entry_valid (entry_valid[0]),
    .count            (count),
    .tile_active      (tile_active)
  );

  // Entry array, entry 0 is the head
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  left_greater;
    logic                  left_valid;
    logic [ENTRY_BITS-1:0] left_data;
    logic                  right_greater;
    logic                  right_valid;
    logic [ENTRY_BITS-1:0] right_data;

    if (i == 0) begin : g_first
      assign left_greater = 1'b0;
      assign left_valid   = 1'b1;
      assign left_data    = '0;
    end else begin : g_left
      assign left_greater = entry_greater[i-1];
      assign left_valid   = entry_valid[i-1];
      assign left_data    = entry_data[i-1];
    end

    if (i == LAST) begin : g_last
      assign right_greater = 1'b1;
      assign right_valid   = 1'b0;
      assign right_data    = '0;
    end else begin : g_right
      assign right_greater = entry_greater[i+1];
      assign right_valid   = entry_valid[i+1];
      assign right_data    = entry_data[i+1];
    end

    tile_entry #(
      .HEAD (i == 0)
    ) u_entry (
      .clk           (tile_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .insert        (ins_valid_q[i / GROUP_ENTRIES]),
      .new_valid     (new_valid),
      .new_data      (ins_data_q[i / GROUP_ENTRIES]),
      .pop           (head_valid),
      .left_greater  (left_greater),
      .left_valid    (left_valid),
      .left_data     (left_data),
      .right_greater (right_greater),
      .right_valid   (right_valid),
      .right_data    (right_data),
      .greater       (entry_greater[i]),
      .valid         (entry_valid[i]),
      .data          (entry_data[i])
    );
  end

endmodule
