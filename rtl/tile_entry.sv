// ============================================================================
// tile_entry.sv : one entry of the sorted insertion array
// ============================================================================
module tile_entry
  import tsort_pkg::*;
#(
  parameter bit HEAD = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Insertion and pop
  input  logic                  insert,
  input  logic                  new_valid,
  input  logic [ENTRY_BITS-1:0] new_data,
  input  logic                  pop,

  // Neighbour towards the head
  input  logic                  left_greater,
  input  logic                  left_valid,
  input  logic [ENTRY_BITS-1:0] left_data,

  // Neighbour towards the tail
  input  logic                  right_greater,
  input  logic                  right_valid,
  input  logic [ENTRY_BITS-1:0] right_data,

  // Entry state
  output logic                  greater,
  output logic                  valid,
  output logic [ENTRY_BITS-1:0] data
);

  logic                  enable;
  logic                  entry_clk;
  logic [KEY_BITS-1:0]   key;
  logic [KEY_BITS-1:0]   new_key;
  logic                  take_new;
  logic                  take_right;
  logic                  take_left;
  logic                  valid_next;
  logic [ENTRY_BITS-1:0] data_next;

  // Entry clock
  assign enable = !rst_n | (insert & left_valid) | (pop & valid);

  tsort_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // Thermometer bit: empty, or key above the new key
  assign key     = data[ENTRY_BITS-1:QUEUE_BITS];
  assign new_key = new_data[ENTRY_BITS-1:QUEUE_BITS];
  assign greater = !valid | (key > new_key);

  // Next-state selects
  // With a pop the new entry lands one place nearer the head. The head entry
  // takes it whenever its right neighbour is greater, even if the new key is
  // below the popped head.
  always_comb begin
    if (pop)
      take_new = insert & right_greater & (HEAD | !greater);
    else
      take_new = insert & greater & !left_greater;
  end

  assign take_right = pop & !(insert & right_greater);
  assign take_left  = insert & !pop & left_greater;

  always_comb begin
    if (take_new) begin
      valid_next = new_valid;
      data_next  = new_data;
    end else if (take_right) begin
      valid_next = right_valid;
      data_next  = right_data;
    end else if (take_left) begin
      valid_next = left_valid;
      data_next  = left_data;
    end else begin
      valid_next = valid;
      data_next  = data;
    end
  end

  // Entry registers
  always_ff @(posedge entry_clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= valid_next;
  end

  always_ff @(posedge entry_clk) begin
    data <= data_next;
  end

endmodule
