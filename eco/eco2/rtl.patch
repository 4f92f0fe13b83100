# ============================================================================
# rtl.patch : ECO 2, SLOT_STALL cleared by a write of 1
# ============================================================================
diff -ru a/rtl/lane_bin_control.sv b/rtl/lane_bin_control.sv
--- a/rtl/lane_bin_control.sv
+++ b/rtl/lane_bin_control.sv
@@ -15,8 +15,8 @@
   input  logic                        input_valid,
   output logic                        enq_ready,
 
-  // Slot stall flag of TILE_STATUS
-  input  logic                        status_read,
+  // Slot stall flag of TILE_STATUS, cleared by a write of 1
+  input  logic                        stall_clear,
   output logic                        slot_stall,
 
   // Key register
@@ -246,7 +246,7 @@
   // low enq_ready with enqueue_open high is a stall by a full slot alone.
   // Both registers are clocked only when one of them changes.
   assign stall_set    = !enq_ready & enqueue_open;
-  assign stall_update = !rst_n | (enqueue_open != enqueue_open_next) | stall_set | status_read;
+  assign stall_update = !rst_n | (enqueue_open != enqueue_open_next) | stall_set | stall_clear;
 
   tsort_clock_gate u_stall_gate (
     .clk         (clk),
@@ -261,7 +261,7 @@
       slot_stall   <= 1'b0;
     end else begin
       enqueue_open <= enqueue_open_next;
-      slot_stall   <= stall_set | (slot_stall & !status_read);
+      slot_stall   <= stall_set | (slot_stall & !stall_clear);
     end
   end
 
diff -ru a/rtl/tsort.sv b/rtl/tsort.sv
--- a/rtl/tsort.sv
+++ b/rtl/tsort.sv
@@ -107,7 +107,7 @@
   logic [TILES-1:0]                 enq_fire;
   logic [TILES-1:0]                 deq_fire;
   logic [TILES-1:0]                 refill_start;
-  logic [TILES-1:0]                 status_read;
+  logic [TILES-1:0]                 stall_clear;
   logic [TILES-1:0]                 slot_stall;
   logic [4:0]                       bin_shift;
   logic [TILES-1:0]                 tile_enable;
@@ -132,7 +132,7 @@
     .slots_in_use  (slots_in_use),
     .refill_active (refill_active),
     .enq_ready     (enq_ready),
-    .status_read   (status_read),
+    .stall_clear   (stall_clear),
     .slot_stall    (slot_stall),
     .virtual_time  (virtual_time),
     .tile_count    (tile_count),
@@ -248,7 +248,7 @@
       .mbist_expect        (mbist_expect),
       .mbist_clear         (mbist_clear),
       .mbist_fail          (lane_fail[n]),
-      .status_read         (status_read[n]),
+      .stall_clear         (stall_clear[n]),
       .slot_stall          (slot_stall[n]),
       .lane_idle           (lane_idle[n]),
       .slots_in_use        (slots_in_use[n]),
diff -ru a/rtl/tsort_ahb_slave.sv b/rtl/tsort_ahb_slave.sv
--- a/rtl/tsort_ahb_slave.sv
+++ b/rtl/tsort_ahb_slave.sv
@@ -67,6 +67,7 @@
   localparam logic [5:0] WORD_MBIST_STATUS = 6'd4;
   localparam logic [5:0] WORD_TILE_FIRST   = 6'd16;
   localparam logic [5:0] WORD_TILE_LAST    = 6'd55;
+  localparam logic [2:0] BANK_TILE_STATUS  = 3'd2;
 
   logic       take;
   logic [5:0] word;
@@ -78,7 +79,8 @@
   assign word = ahb_haddr[7:2];
 
   assign mapped   = (ahb_haddr[11:8] == 4'd0) & ((word <= WORD_MBIST_STATUS) | ((word >= WORD_TILE_FIRST) & (word <= WORD_TILE_LAST)));
-  assign writable = (word == WORD_BIN_SHIFT) | (word == WORD_TILE_ENABLE) | (word == WORD_MBIST_CTRL);
+  assign writable = (word == WORD_BIN_SHIFT) | (word == WORD_TILE_ENABLE) | (word == WORD_MBIST_CTRL)
+                  | (word[5:3] == BANK_TILE_STATUS);
 
   assign address_error = !mapped | (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_hwrite & !writable);
 
@@ -119,6 +121,7 @@
   logic   wdata_load;
   logic   rdata_load;
   logic [7:0] wdata_q;
+  logic       wdata_bit18_q;
 
   assign shift_error = shift_write_q & (ahb_hwdata[4:0] > 5'(BIN_SHIFT_MAX));
   assign check_error = address_error_q | shift_error | !core_alive;
@@ -175,11 +178,15 @@
   assign req           = state[1];
 
   // Write data
+  // Bit 18 is the SLOT_STALL clear of a TILE_STATUS write. It is loaded for
+  // every write, as the low byte is, and only the core decodes it.
   assign wdata_load = (state == CHECK) & write_q;
 
   always_ff @(posedge hclk) begin
-    if (wdata_load)
-      wdata_q <= ahb_hwdata[7:0];
+    if (wdata_load) begin
+      wdata_q       <= ahb_hwdata[7:0];
+      wdata_bit18_q <= ahb_hwdata[18];
+    end
   end
 
   // Read data, taken when the acknowledge is seen; 0 out of reset
@@ -195,6 +202,6 @@
   // Request payload, held while req is high
   assign req_write   = write_q;
   assign req_address = {4'd0, word_q, 2'b00};
-  assign req_wdata   = {24'd0, wdata_q};
+  assign req_wdata   = {13'd0, wdata_bit18_q, 10'd0, wdata_q};
 
 endmodule
diff -ru a/rtl/tsort_lane.sv b/rtl/tsort_lane.sv
--- a/rtl/tsort_lane.sv
+++ b/rtl/tsort_lane.sv
@@ -52,7 +52,7 @@
   output logic                  mbist_fail,
 
   // Status and events
-  input  logic                  status_read,
+  input  logic                  stall_clear,
   output logic                  slot_stall,
   output logic                  lane_idle,
   output logic [SLOTS-1:0]      slots_in_use,
@@ -138,7 +138,7 @@
     .enqueue_hold         (enqueue_hold),
     .input_valid          (input_valid),
     .enq_ready            (enq_ready_q),
-    .status_read          (status_read),
+    .stall_clear          (stall_clear),
     .slot_stall           (slot_stall),
     .tile_valid           (tile_ins_valid),
     .bin_valid            (bin_valid),
diff -ru a/rtl/tsort_regs.sv b/rtl/tsort_regs.sv
--- a/rtl/tsort_regs.sv
+++ b/rtl/tsort_regs.sv
@@ -22,7 +22,7 @@
   input  logic [TILES-1:0][SLOTS-1:0]      slots_in_use,
   input  logic [TILES-1:0]                 refill_active,
   input  logic [TILES-1:0]                 enq_ready,
-  output logic [TILES-1:0]                 status_read,
+  output logic [TILES-1:0]                 stall_clear,
   input  logic [TILES-1:0]                 slot_stall,
   input  logic [TILES-1:0][KEY_BITS-1:0]   virtual_time,
   input  logic [TILES-1:0][COUNT_BITS-1:0] tile_count,
@@ -123,10 +123,10 @@
 
   assign write_refused = (write_tile_enable & mbist_busy) | (start_request & !start_allowed);
 
-  // A read of TILE_STATUS n clears the group's slot stall flag
+  // A write of TILE_STATUS n with bit 18 set clears the group's slot stall flag
   always_comb begin
     for (int n = 0; n < TILES; n++)
-      status_read[n] = accept & !req_write & (word[5:3] == BANK_TILE_STATUS) & (group == 3'(n));
+      stall_clear[n] = accept & req_write & (word[5:3] == BANK_TILE_STATUS) & (group == 3'(n)) & req_wdata[18];
   end
 
   // --------------------------------------------------------------------------
