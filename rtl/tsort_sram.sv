// ============================================================================
// tsort_sram.sv : bin memory wrapper, 128 x 64 two-port
// ============================================================================
module tsort_sram
  import tsort_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // Read port
  input  logic                 read_enable,
  input  logic [SRAM_ADDR-1:0] read_address,
  output logic [SRAM_BITS-1:0] read_data,

  // Write port
  input  logic                 write_enable,
  input  logic [SRAM_ADDR-1:0] write_address,
  input  logic [SRAM_BITS-1:0] write_data,
  input  logic [SRAM_BITS-1:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // Port clocks run only for an access, so an idle lane clocks no memory
  tsort_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  tsort_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
