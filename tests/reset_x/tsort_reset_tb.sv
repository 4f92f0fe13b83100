// ============================================================================
// tsort_reset_tb.sv : four-state reset check of the block top
// ============================================================================
`timescale 1ns/1ps

module tsort_reset_tb;

  localparam int RESET_CYCLES = 32;
  localparam int SETTLE       = 24;
  localparam int AFTER_CYCLES = 64;

  logic         clk        = 1'b0;
  logic         hclk       = 1'b0;
  logic         rst_n      = 1'b0;
  logic         hrst_n     = 1'b0;
  logic [7:0]   enq_ready;
  logic [7:0]   deq_valid;
  logic [255:0] deq_data;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [64:0]  scan_out;

  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // Data and unselected bus fields stay unknown throughout
  tsort dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .enq_valid     (8'h00),
    .enq_ready     (enq_ready),
    .enq_data      ({256{1'bx}}),
    .deq_valid     (deq_valid),
    .deq_ready     (8'h00),
    .deq_data      (deq_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'hxxx),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     (3'bxxx),
    .ahb_hwdata    (32'hxxxx_xxxx),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (65'h0),
    .scan_out      (scan_out)
  );

  // Control outputs
  int unknown_cycles = 0;
  int checked_cycles = 0;

  task automatic check_outputs(string phase, int cycle);
    checked_cycles++;
    if ($isunknown({enq_ready, deq_valid, ahb_hreadyout, ahb_hresp})) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("RESET-X unknown %s cycle %0d: enq_ready %b deq_valid %b hreadyout %b hresp %b",
                 phase, cycle, enq_ready, deq_valid, ahb_hreadyout, ahb_hresp);
    end
  endtask

  // Reset, release and idle
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE)
        check_outputs("in reset", cycle);
    end
    rst_n = 1'b1;
    hrst_n = 1'b1;
    for (int cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs("after reset", cycle);
    end
    $display("FIGURE reset_x_checked_cycles %0d", checked_cycles);
    $display("FIGURE reset_x_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles != 0)
      $display("RESET-X FAIL");
    else
      $display("RESET-X PASS");
    $finish;
  end

endmodule
