diff -ru a/rtl/lane_bin_control.sv b/rtl/lane_bin_control.sv
--- a/rtl/lane_bin_control.sv
+++ b/rtl/lane_bin_control.sv
@@ -6,6 +6,7 @@
 (
   input  logic                        clk,
   input  logic                        rst_n,
+  input  logic                        scan_en,
 
   // Enqueue control
   input  logic                        tile_enable,
@@ -14,6 +15,10 @@
   input  logic                        input_valid,
   output logic                        enq_ready,
 
+  // Slot stall flag of TILE_STATUS
+  input  logic                        status_read,
+  output logic                        slot_stall,
+
   // Key register
   input  logic                        tile_valid,
   input  logic                        bin_valid,
@@ -82,6 +87,11 @@
   logic                  slot7_write;
   logic                  slot7_lower;
   logic [SLOTS-1:0]      slot_full;
+  logic                  enqueue_open;
+  logic                  enqueue_open_next;
+  logic                  stall_set;
+  logic                  stall_update;
+  logic                  stall_clk;
   logic [SLOTS-1:0]      slot_occupied;
   logic [SLOTS-1:0]      logical_in_use;
   logic                  slots_empty;
@@ -222,11 +232,37 @@
     end
   end
 
+  assign enqueue_open_next = tile_enable & !mbist_running & !enqueue_hold;
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       enq_ready <= 1'b0;
     else
-      enq_ready <= tile_enable & !mbist_running & !enqueue_hold & !(|slot_full);
+      enq_ready <= enqueue_open_next & !(|slot_full);
+  end
+
+  // Slot stall flag
+  // enqueue_open holds the other stall causes as enq_ready saw them, so a
+  // low enq_ready with enqueue_open high is a stall by a full slot alone.
+  // Both registers are clocked only when one of them changes.
+  assign stall_set    = !enq_ready & enqueue_open;
+  assign stall_update = !rst_n | (enqueue_open != enqueue_open_next) | stall_set | status_read;
+
+  tsort_clock_gate u_stall_gate (
+    .clk         (clk),
+    .enable      (stall_update),
+    .test_enable (scan_en),
+    .gated_clk   (stall_clk)
+  );
+
+  always_ff @(posedge stall_clk) begin
+    if (!rst_n) begin
+      enqueue_open <= 1'b0;
+      slot_stall   <= 1'b0;
+    end else begin
+      enqueue_open <= enqueue_open_next;
+      slot_stall   <= stall_set | (slot_stall & !status_read);
+    end
   end
 
   // Lane status
diff -ru a/rtl/tsort.sv b/rtl/tsort.sv
--- a/rtl/tsort.sv
+++ b/rtl/tsort.sv
@@ -107,6 +107,8 @@
   logic [TILES-1:0]                 enq_fire;
   logic [TILES-1:0]                 deq_fire;
   logic [TILES-1:0]                 refill_start;
+  logic [TILES-1:0]                 status_read;
+  logic [TILES-1:0]                 slot_stall;
   logic [4:0]                       bin_shift;
   logic [TILES-1:0]                 tile_enable;
   logic                             mbist_start;
@@ -129,6 +131,8 @@
     .slots_in_use  (slots_in_use),
     .refill_active (refill_active),
     .enq_ready     (enq_ready),
+    .status_read   (status_read),
+    .slot_stall    (slot_stall),
     .virtual_time  (virtual_time),
     .tile_count    (tile_count),
     .enq_fire      (enq_fire),
@@ -231,6 +235,8 @@
       .mbist_expect        (mbist_expect),
       .mbist_clear         (mbist_clear),
       .mbist_fail          (lane_fail[n]),
+      .status_read         (status_read[n]),
+      .slot_stall          (slot_stall[n]),
       .lane_idle           (lane_idle[n]),
       .slots_in_use        (slots_in_use[n]),
       .refill_active       (refill_active[n]),
diff -ru a/rtl/tsort_lane.sv b/rtl/tsort_lane.sv
--- a/rtl/tsort_lane.sv
+++ b/rtl/tsort_lane.sv
@@ -51,6 +51,8 @@
   output logic                  mbist_fail,
 
   // Status and events
+  input  logic                  status_read,
+  output logic                  slot_stall,
   output logic                  lane_idle,
   output logic [SLOTS-1:0]      slots_in_use,
   output logic                  refill_active,
@@ -122,11 +124,14 @@
   lane_bin_control u_bins (
     .clk                  (clk),
     .rst_n                (rst_n),
+    .scan_en              (scan_en),
     .tile_enable          (tile_enable),
     .mbist_running        (mbist_running),
     .enqueue_hold         (enqueue_hold),
     .input_valid          (input_valid),
     .enq_ready            (enq_ready),
+    .status_read          (status_read),
+    .slot_stall           (slot_stall),
     .tile_valid           (tile_ins_valid),
     .bin_valid            (bin_valid),
     .key_slot             (key_slot),
diff -ru a/rtl/tsort_regs.sv b/rtl/tsort_regs.sv
--- a/rtl/tsort_regs.sv
+++ b/rtl/tsort_regs.sv
@@ -21,6 +21,8 @@
   input  logic [TILES-1:0][SLOTS-1:0]      slots_in_use,
   input  logic [TILES-1:0]                 refill_active,
   input  logic [TILES-1:0]                 enq_ready,
+  output logic [TILES-1:0]                 status_read,
+  input  logic [TILES-1:0]                 slot_stall,
   input  logic [TILES-1:0][KEY_BITS-1:0]   virtual_time,
   input  logic [TILES-1:0][COUNT_BITS-1:0] tile_count,
   input  logic [TILES-1:0]                 enq_fire,
@@ -115,6 +117,12 @@
 
   assign write_refused = (write_tile_enable & mbist_busy) | (start_request & !start_allowed);
 
+  // A read of TILE_STATUS n clears the group's slot stall flag
+  always_comb begin
+    for (int n = 0; n < TILES; n++)
+      status_read[n] = accept & !req_write & (word[5:3] == BANK_TILE_STATUS) & (group == 3'(n));
+  end
+
   // --------------------------------------------------------------------------
   // Configuration
   // --------------------------------------------------------------------------
@@ -195,7 +203,8 @@
   always_comb begin
     case (word[5:3])
       BANK_CONTROL:      read_data = control_data;
-      BANK_TILE_STATUS:  read_data = {14'd0, enq_ready[group], refill_active[group], slots_in_use[group], tile_count[group]};
+      BANK_TILE_STATUS:  read_data = {13'd0, slot_stall[group], enq_ready[group], refill_active[group],
+                                      slots_in_use[group], tile_count[group]};
       BANK_VIRTUAL_TIME: read_data = {12'd0, virtual_time[group]};
       BANK_ENQ_COUNT:    read_data = enq_count[group];
       BANK_DEQ_COUNT:    read_data = deq_count[group];
Only in b: tb
