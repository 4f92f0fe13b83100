// ============================================================================
// tsort_mbist.sv : March C- and write mask test of the bin memories
// ============================================================================
module tsort_mbist
  import tsort_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Control and status
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic [TILES-1:0]     fail,
  input  logic [TILES-1:0]     lane_fail,

  // Broadcast to the lanes
  output logic                 active,
  output logic                 read_enable,
  output logic [SRAM_ADDR-1:0] read_address,
  output logic                 write_enable,
  output logic [SRAM_ADDR-1:0] write_address,
  output logic                 write_value,
  output logic [1:0]           write_half,
  output logic                 compare,
  output logic [1:0]           expect_value,
  output logic                 clear
);

  // --------------------------------------------------------------------------
  // Step table
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       read_first;
    logic       dual;
    logic       down;
    logic       data;
    logic [1:0] half;
    logic [1:0] expect_value;
  } plan_t;

  // Step 11 only drains the last read and its compare before busy falls
  localparam logic [3:0] STEP_DRAIN = 4'd11;

  logic [3:0] step;
  plan_t      plan;

  // The primary operation is a read when read_first is set, else a write.
  // A dual step adds the other operation one word behind.
  always_comb begin
    case (step)
      //               read  dual  down  data  half   expect
      4'd0:    plan = {1'b0, 1'b0, 1'b0, 1'b0, 2'b11, 2'b00};
      4'd1:    plan = {1'b1, 1'b1, 1'b0, 1'b1, 2'b11, 2'b00};
      4'd2:    plan = {1'b1, 1'b1, 1'b0, 1'b0, 2'b11, 2'b11};
      4'd3:    plan = {1'b1, 1'b1, 1'b1, 1'b1, 2'b11, 2'b00};
      4'd4:    plan = {1'b1, 1'b1, 1'b1, 1'b0, 2'b11, 2'b11};
      4'd5:    plan = {1'b1, 1'b0, 1'b0, 1'b0, 2'b00, 2'b00};
      4'd6:    plan = {1'b0, 1'b1, 1'b0, 1'b1, 2'b01, 2'b01};
      4'd7:    plan = {1'b0, 1'b1, 1'b0, 1'b0, 2'b00, 2'b01};
      4'd8:    plan = {1'b0, 1'b1, 1'b0, 1'b1, 2'b10, 2'b11};
      4'd9:    plan = {1'b0, 1'b1, 1'b0, 1'b0, 2'b10, 2'b01};
      4'd10:   plan = {1'b0, 1'b1, 1'b0, 1'b0, 2'b01, 2'b00};
      default: plan = {1'b0, 1'b0, 1'b0, 1'b0, 2'b00, 2'b00};
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                 running;
  logic [7:0]           index;
  logic                 step_last;
  logic                 launch;
  logic                 finish;
  logic                 primary_valid;
  logic                 second_valid;
  logic [SRAM_ADDR-1:0] primary_address;

  always_comb begin
    if (step == STEP_DRAIN)
      step_last = (index == 8'd1);
    else if (plan.dual)
      step_last = (index == 8'd128);
    else
      step_last = (index == 8'd127);
  end

  assign launch = start & !running;
  assign finish = running & (step == STEP_DRAIN) & step_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (launch)
      running <= 1'b1;
    else if (finish)
      running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else if (launch)
      done <= 1'b0;
    else if (finish)
      done <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | launch | finish) begin
      step  <= '0;
      index <= '0;
    end else if (running) begin
      if (step_last) begin
        step  <= step + 4'd1;
        index <= '0;
      end else begin
        index <= index + 8'd1;
      end
    end
  end

  assign primary_valid   = running & !index[7] & (step != STEP_DRAIN);
  assign second_valid    = running & plan.dual & (index != 8'd0);
  assign primary_address = plan.down ? ~index[SRAM_ADDR-1:0] : index[SRAM_ADDR-1:0];

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------

  // The second operation of a word runs one cycle after the first, on the
  // address that the other port used then, so that no word is read and
  // written in the same cycle.
  logic [1:0] read_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= plan.read_first ? primary_valid : second_valid;
      write_enable <= plan.read_first ? second_valid : primary_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      read_address  <= plan.read_first ? primary_address : write_address;
      write_address <= plan.read_first ? read_address : primary_address;
      write_value   <= plan.data;
      write_half    <= plan.half;
      read_expect   <= plan.expect_value;
    end
  end

  // Read data is valid in the cycle after the read enable
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare <= 1'b0;
    else
      compare <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      expect_value <= read_expect;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear <= 1'b0;
    else
      clear <= launch;
  end

  assign active = running;
  assign busy   = running;
  assign fail   = lane_fail;

endmodule
