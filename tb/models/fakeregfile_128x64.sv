// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the bin memory macro
// ============================================================================
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import tsort_sram_fault_pkg::*;

  logic [63:0] memory [128];
  string       path;

  initial path = $sformatf("%m");

  function automatic logic [63:0] faulted(logic [6:0] address, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (cell_fault_on && in_scope(path, cell_fault_scope) && address == 7'(cell_fault_word))
      result[cell_fault_bit[5:0]] = cell_fault_value;
    return result;
  endfunction

  // Read port: data changes only on an enabled read, old data on a collision
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= faulted(raddr_in, memory[raddr_in]);
      read_accesses++;
      reads_by_path[path]++;
    end
  end

  // Write port: a mask bit of 1 writes that data bit
  always @(posedge wclk) begin
    logic [63:0] mask;
    if (wen_in) begin
      mask = wmask_in;
      if (mask_fault_on && in_scope(path, mask_fault_scope))
        mask[mask_fault_bit[5:0]] = 1'b1;
      memory[waddr_in] <= faulted(waddr_in, (memory[waddr_in] & ~mask) | (wdata_in & mask));
      write_accesses++;
      writes_by_path[path]++;
    end
  end

  // Enable activity, for the idle workload
  always @(posedge ren_in or posedge wen_in)
    enable_rises++;

endmodule
