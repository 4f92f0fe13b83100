diff -ru a/tb/tsort_tb.sv b/tb/tsort_tb.sv
--- a/tb/tsort_tb.sv
+++ b/tb/tsort_tb.sv
@@ -23,6 +23,8 @@
   localparam logic [11:0] ADDRESS_DEQ_COUNT     = 12'h0A0;
   localparam logic [11:0] ADDRESS_REFILL_COUNT  = 12'h0C0;
   localparam logic [31:0] ID_VALUE              = 32'h5453_0480;
+  localparam int          STATUS_ENQ_READY      = 17;
+  localparam int          STATUS_SLOT_STALL     = 18;
 
   localparam real    RESET_MINIMUM_NS   = 20.0;
   localparam int     RESET_GRACE_EDGES  = 4;
@@ -283,6 +285,7 @@
   longint                enq_since_reset[TILES];
   longint                deq_since_reset[TILES];
   longint                ready_low_cycles[TILES];
+  bit                    stall_possible[TILES];
   longint                last_accept_edge[TILES];
   int                    bin_shift = BIN_SHIFT_RESET;
 
@@ -331,6 +334,7 @@
       resume_gap[g] = 0;
       resume_stalled[g] = 1'b0;
       ready_history[g] = '0;
+      stall_possible[g] = 1'b0;
       enq_since_reset[g] = 0;
       deq_since_reset[g] = 0;
     end
@@ -528,8 +532,10 @@
       enq_data[g*ENTRY_BITS +: ENTRY_BITS] = {presented[g].tag, presented[g].queue};
     else
       enq_data[g*ENTRY_BITS +: ENTRY_BITS] = ENTRY_BITS'(random_below(32'hFFFF_FFFF));
-    if (enq_ready[g] !== 1'b1)
+    if (enq_ready[g] !== 1'b1) begin
       ready_low_cycles[g]++;
+      stall_possible[g] = 1'b1;
+    end
     if (presenting[g] && enq_ready[g] === 1'b1) begin
       accept_entry(g, presented[g], transfer_edge);
       presenting[g] = 1'b0;
@@ -772,6 +778,20 @@
       fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
   endtask
 
+  // SLOT_STALL can be set only by a cycle with enq_ready low, which the
+  // bench must have seen before the read or while it was under way
+  task automatic read_tile_status(int g, output logic [31:0] value, input string what);
+    bit low_seen;
+    low_seen = stall_possible[g];
+    stall_possible[g] = 1'b0;
+    reg_read(ADDRESS_TILE_STATUS + 12'(4 * g), value, what);
+    low_seen |= stall_possible[g];
+    if (value[31:STATUS_SLOT_STALL+1] != 0)
+      fail($sformatf("%s: TILE_STATUS %0d reads 0x%08h, unused bits set", what, g, value));
+    if (value[STATUS_SLOT_STALL] && !low_seen)
+      fail($sformatf("%s: TILE_STATUS %0d reads 0x%08h, SLOT_STALL set with enq_ready never low", what, g, value));
+  endtask
+
   task automatic reg_expect_error(bit write, logic [11:0] address, logic [31:0] value, string what,
                                   logic [2:0] size = 3'd2);
     ahb_response_t r;
@@ -1098,8 +1118,8 @@
             fail($sformatf("DEQ_COUNT %0d reads %0d while the bench counted %0d to %0d", g, value, lower, upper));
         end
         2: begin
-          reg_read(ADDRESS_TILE_STATUS + 12'(4 * g), value, "TILE_STATUS");
-          if (value[31:18] != 0 || value[7:0] > ENTRIES)
+          read_tile_status(g, value, "TILE_STATUS");
+          if (value[7:0] > ENTRIES)
             fail($sformatf("TILE_STATUS %0d reads 0x%08h", g, value));
         end
         default: begin
@@ -1146,9 +1166,11 @@
     drain_all(6000, "random final drain");
     check_counters("random");
     for (int g = 0; g < TILES; g++) begin
-      reg_read(ADDRESS_TILE_STATUS + 12'(4 * g), value, "TILE_STATUS");
+      read_tile_status(g, value, "random final");
+      value[STATUS_SLOT_STALL] = 1'b0;
       if (value !== 32'h0002_0000)
         fail($sformatf("random: TILE_STATUS %0d of a drained group reads 0x%08h", g, value));
+      reg_check(ADDRESS_TILE_STATUS + 12'(4 * g), 32'h0002_0000, "random: TILE_STATUS of a drained group read again");
       reg_read(ADDRESS_REFILL_COUNT + 12'(4 * g), value, "REFILL_COUNT");
       $display("random group %0d: %0d entries, %0d refills, model %0d refills %0d rotations %0d jumps %0d re-bins %0d re-bases %0d push-outs %0d diverted %0d binned, %0d cycles enq_ready low, %0d tags outside the span skipped",
                g, board[g].enqueued, value, model[g].refills, model[g].rotations, model[g].jumps, model[g].rebins,
@@ -2318,6 +2340,359 @@
   endtask
 
   // ==========================================================================
+  // Slot stall flag
+  // ==========================================================================
+  localparam int STALL_SWEEP_CYCLES = 16;
+  localparam int STALL_SWEEP_PASSES = 4;
+  localparam int STALL_SWEEP_LEAD   = 4;
+  localparam int STALL_SWEEP_SLOT0  = 24;
+  localparam int STALL_SWEEP_ROOM   = 8;
+
+  function automatic logic [11:0] status_address(int g);
+    return ADDRESS_TILE_STATUS + 12'(4 * g);
+  endfunction
+
+  function automatic logic [31:0] status_word(bit stall, bit ready, bit refill, logic [7:0] slots, int count);
+    return {13'd0, stall, ready, refill, slots, 8'(count)};
+  endfunction
+
+  // One slot filled with deq_ready low until enqueue stalls
+  task automatic fill_slot(int g, int slot, output logic [31:0] full_status);
+    int width;
+    logic [KEY_BITS-1:0] base;
+
+    width = 1 << bin_shift;
+    base = fresh_base();
+    set_deq(g, DEQ_LOW);
+    if (slot == 0) begin
+      for (int i = 0; i < ENTRIES + CREDITS; i++)
+        put(g, base + 20'(i % (width / 2)));
+      wait_accepted(g, 300, "array fill");
+      wait_cycles(10);
+      reg_check(status_address(g), status_word(0, 1, 0, 8'h00, ENTRIES), "TILE_STATUS of a full array");
+      for (int i = 0; i < 40; i++)
+        put(g, base + 20'(width - 4));
+      full_status = status_word(1, 0, 0, 8'h01, ENTRIES);
+    end
+    else begin
+      prime(g, base);
+      wait_accepted(g, 100, "slot fill");
+      wait_cycles(10);
+      reg_check(status_address(g), status_word(0, 1, 0, 8'h00, 1), "TILE_STATUS before a slot fill");
+      for (int i = 0; i < 40; i++)
+        put(g, base + 20'(slot * width + (slot == SLOTS - 1 ? 3 * i : i % width)));
+      full_status = status_word(1, 0, 0, 8'(1 << slot), 1);
+    end
+    wait_cycles(120);
+    if (enq_ready[g] !== 1'b0)
+      fail($sformatf("slot stall: group %0d enq_ready high with slot %0d full", g, slot));
+  endtask
+
+  // Set by a full slot, kept after the stall, cleared by the group's own read
+  task automatic case_stall_sticky();
+    int g;
+    int slots[$];
+    logic [31:0] full_status;
+    logic [31:0] value;
+    string what;
+
+    g = 6;
+    set_bin_shift(6);
+    slots = '{0, 3, 7};
+    foreach (slots[i]) begin
+      what = $sformatf("slot stall, slot %0d full", slots[i]);
+      fill_slot(g, slots[i], full_status);
+
+      // Set again in every cycle of the stall, so a read does not clear it
+      reg_check(status_address(g), full_status, what);
+      reg_check(status_address(g), full_status, {what, ", read again"});
+      drain(g, 3000, what);
+      if (enq_ready[g] !== 1'b1)
+        fail($sformatf("%s: enq_ready low after the group drained", what));
+
+      reg_check(status_address(g ^ 1), 32'h0002_0000, {what, ", TILE_STATUS of another group"});
+      reg_check(ADDRESS_ENQ_COUNT + 12'(4 * g), 32'(enq_since_reset[g]), {what, ", ENQ_COUNT"});
+      reg_read(ADDRESS_VIRTUAL_TIME + 12'(4 * g), value, {what, ", VIRTUAL_TIME"});
+      reg_check(status_address(g), 32'h0006_0000, {what, ", after the stall ended"});
+      reg_check(status_address(g), 32'h0002_0000, {what, ", second read after the stall"});
+    end
+  endtask
+
+  // A refill stall, with the slots below the stall level, leaves the flag clear
+  task automatic drain_through_refill(int g, string what);
+    longint refills_before;
+    longint refills_after;
+    longint low_before;
+
+    read_refills(g, refills_before);
+    low_before = ready_low_cycles[g];
+    drain(g, 1000, what);
+    read_refills(g, refills_after);
+    if (refills_after == refills_before)
+      fail($sformatf("%s: no refill", what));
+    if (ready_low_cycles[g] == low_before)
+      fail($sformatf("%s: enq_ready never fell", what));
+    $display("%s: %0d refill(s), enq_ready low for %0d cycles", what, refills_after - refills_before,
+             ready_low_cycles[g] - low_before);
+    reg_check(status_address(g), 32'h0002_0000, what);
+  endtask
+
+  // Refills, a disabled tile and MBIST stall enqueue without setting the flag
+  task automatic case_stall_other_causes();
+    int g;
+    int width;
+    logic [KEY_BITS-1:0] base;
+    logic [31:0] value;
+    longint low_before;
+
+    g = 5;
+    set_bin_shift(6);
+    width = 1 << bin_shift;
+
+    // Rotation into slot 2
+    base = fresh_base();
+    set_deq(g, DEQ_LOW);
+    prime(g, base);
+    for (int i = 0; i < 3; i++)
+      put(g, base + 20'(2 * width + 5 + i));
+    wait_accepted(g, 100, "rotation");
+    wait_cycles(10);
+    reg_check(status_address(g), status_word(0, 1, 0, 8'h04, 1), "slot stall, before a rotation");
+    drain_through_refill(g, "slot stall, rotation");
+
+    // Slot 0 refill after push-outs and diverted entries
+    base = fresh_base();
+    set_deq(g, DEQ_LOW);
+    for (int i = 0; i < ENTRIES + CREDITS; i++)
+      put(g, base + 20'(i % (width / 2)));
+    for (int i = 0; i < 6; i++)
+      put(g, base + 20'(width - 4));
+    wait_accepted(g, 300, "slot 0 refill");
+    wait_cycles(10);
+    reg_check(status_address(g), status_word(0, 1, 0, 8'h01, ENTRIES), "slot stall, before a slot 0 refill");
+    drain_through_refill(g, "slot stall, slot 0 refill");
+
+    // Jump to a lone far entry in slot 7
+    base = fresh_base();
+    set_deq(g, DEQ_LOW);
+    prime(g, base);
+    put(g, base + 20'(40 * width));
+    wait_accepted(g, 100, "jump");
+    wait_cycles(10);
+    reg_check(status_address(g), status_word(0, 1, 0, 8'h80, 1), "slot stall, before a jump");
+    drain_through_refill(g, "slot stall, slot 7 jump");
+
+    // Tile disabled while it still dequeues and refills
+    base = fresh_base();
+    set_deq(g, DEQ_LOW);
+    prime(g, base);
+    put(g, base + 20'(width + 1));
+    put(g, base + 20'(3 * width + 2));
+    wait_accepted(g, 100, "disabled tile");
+    wait_cycles(10);
+    low_before = ready_low_cycles[g];
+    reg_write(ADDRESS_TILE_ENABLE, 32'(8'hFF ^ 8'(1 << g)), "TILE_ENABLE");
+    wait_cycles(4);
+    if (enq_ready[g] !== 1'b0)
+      fail($sformatf("slot stall: enq_ready[%0d] high with the tile disabled", g));
+    drain(g, 600, "slot stall, disabled tile");
+    reg_check(status_address(g), 0, "slot stall, drained disabled tile");
+    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE");
+    wait_cycles(10);
+    if (ready_low_cycles[g] - low_before < 20)
+      fail($sformatf("slot stall: enq_ready low for only %0d cycles with the tile disabled",
+                     ready_low_cycles[g] - low_before));
+    reg_check(status_address(g), 32'h0002_0000, "slot stall, tile enabled again");
+
+    // MBIST, which runs only with every tile disabled
+    reg_write(ADDRESS_TILE_ENABLE, 0, "TILE_ENABLE off");
+    wait_cycles(4);
+    reg_write(ADDRESS_MBIST_CONTROL, 1, "MBIST start");
+    reg_read(ADDRESS_MBIST_STATUS, value, "MBIST_STATUS");
+    if (value[0] !== 1'b1)
+      fail($sformatf("slot stall: MBIST_STATUS 0x%08h just after the start, expected busy", value));
+    reg_check(status_address(g), 0, "slot stall, TILE_STATUS while MBIST runs");
+    wait_mbist(value);
+    if (value[15:8] !== 8'h00)
+      fail($sformatf("slot stall: MBIST fail bits 0x%02h", value[15:8]));
+    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE after MBIST");
+    wait_cycles(10);
+    for (int n = 0; n < TILES; n++)
+      reg_check(status_address(n), 32'h0002_0000, "slot stall, after MBIST");
+  endtask
+
+  // A stall of exactly one or two cycles, its start swept across one read
+  //
+  // Slot 0 holds STALL_SWEEP_SLOT0 = 27 - 3 entries and the array has room,
+  // so a burst of stall_cycles + 2 entries into the array holds three of
+  // them in flight for exactly stall_cycles cycles. The read returns
+  // enq_ready of the cycle before the one that performs it, so a read that
+  // returns enq_ready low is performed at an edge that ends a stall cycle.
+  task automatic case_stall_at_read(int stall_cycles);
+    int g;
+    int burst;
+    int low;
+    int in_set_cycle;
+    int old_seen;
+    int new_seen;
+    int passes;
+    logic [KEY_BITS-1:0] base;
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] idle_status;
+    longint low_before;
+    string what;
+
+    g = 4;
+    burst = stall_cycles + 2;
+    set_bin_shift(10);
+    base = fresh_base();
+    set_deq(g, DEQ_LOW);
+    for (int i = 0; i < ENTRIES + CREDITS; i++)
+      put(g, base + 20'(100 + i));
+    for (int i = 0; i < STALL_SWEEP_SLOT0; i++)
+      put(g, base + 20'(500 + i));
+    wait_accepted(g, 400, "stall sweep");
+    wait_cycles(10);
+    set_deq(g, DEQ_HIGH, 100, edge_count + 1, STALL_SWEEP_ROOM);
+    wait_cycles(30);
+    idle_status = status_word(0, 1, 0, 8'h01, ENTRIES - STALL_SWEEP_ROOM);
+    reg_check(status_address(g), idle_status, "stall sweep, before the sweep");
+
+    // The core performs a read at a clk edge that depends on the phase of
+    // hclk, which drifts, so a pass can step over the wanted edge. Passes
+    // repeat, at another phase, until the reads have met it.
+    in_set_cycle = 0;
+    old_seen = 0;
+    new_seen = 0;
+    passes = 0;
+    while (passes < STALL_SWEEP_PASSES && (stall_cycles == 1 ? in_set_cycle == 0 : old_seen == 0 || new_seen == 0)) begin
+      passes++;
+      for (int delay = 0; delay < STALL_SWEEP_CYCLES; delay++) begin
+        what = $sformatf("%0d-cycle stall at offset %0d", stall_cycles, delay);
+        low_before = ready_low_cycles[g];
+        @(negedge hclk);
+        fork
+          begin
+            repeat (STALL_SWEEP_LEAD)
+              @(negedge hclk);
+            reg_read(status_address(g), first, what);
+          end
+          begin
+            wait_cycles(delay);
+            for (int i = 0; i < burst; i++)
+              put(g, base + 20'd50);
+          end
+        join
+        wait_accepted(g, 100, what);
+        wait_cycles(10);
+        reg_read(status_address(g), second, what);
+        low = int'(ready_low_cycles[g] - low_before);
+
+        if (low != stall_cycles)
+          fail($sformatf("%s: enq_ready low for %0d cycles", what, low));
+        if (first[15:8] != 8'h01 || first[16] || first[7:0] < ENTRIES - STALL_SWEEP_ROOM
+            || first[7:0] > ENTRIES - STALL_SWEEP_ROOM + burst)
+          fail($sformatf("%s: TILE_STATUS 0x%08h", what, first));
+        if (!first[STATUS_SLOT_STALL] && !second[STATUS_SLOT_STALL])
+          fail($sformatf("%s: the stall was lost, reads 0x%08h and 0x%08h", what, first, second));
+        if (first[STATUS_SLOT_STALL] && second[STATUS_SLOT_STALL] && first[STATUS_ENQ_READY])
+          fail($sformatf("%s: the first read did not clear the flag, reads 0x%08h and 0x%08h", what, first, second));
+        if (!first[STATUS_ENQ_READY]) begin
+          in_set_cycle++;
+          if (first[STATUS_SLOT_STALL])
+            new_seen++;
+          else
+            old_seen++;
+        end
+
+        // Room for the next burst, and the flag clear again
+        set_deq(g, DEQ_HIGH, 100, edge_count + 1, burst);
+        wait_cycles(20);
+        reg_check(status_address(g), idle_status, {what, ", after the second read"});
+      end
+    end
+
+    $display("stall sweep, %0d-cycle stall: %0d pass(es), %0d reads met a stall cycle, %0d returned the flag clear, %0d set",
+             stall_cycles, passes, in_set_cycle, old_seen, new_seen);
+
+    // With one stall cycle the read that returns enq_ready low is performed
+    // at the set edge: it returns the old value and the set wins. With two,
+    // the read at the second edge sees the flag that the first edge set.
+    if (stall_cycles == 1 && (in_set_cycle == 0 || new_seen != 0))
+      fail($sformatf("stall sweep, 1-cycle stall: %0d reads in the set cycle, %0d of them returned the flag set",
+                     in_set_cycle, new_seen));
+    if (stall_cycles == 2 && (old_seen == 0 || new_seen == 0))
+      fail($sformatf("stall sweep, 2-cycle stall: %0d reads returned the flag clear and %0d set in a stall cycle, expected both",
+                     old_seen, new_seen));
+    drain(g, 2000, "stall sweep");
+  endtask
+
+  // Cleared by a core reset, kept through a register port reset
+  task automatic case_stall_resets();
+    int g;
+    int errors;
+    logic [31:0] full_status;
+    ahb_response_t r;
+    longint release_edge;
+
+    g = 3;
+    set_bin_shift(6);
+    fill_slot(g, 2, full_status);
+    #(0.29);
+    rst_n = 1'b0;
+    #(clear_of_edges($realtime + 30.0) - $realtime);
+    rst_n = 1'b1;
+    wait (core_release_edge != NEVER);
+    release_edge = core_release_edge;
+    wait (edge_count == release_edge);
+    errors = 0;
+    do begin
+      ahb_transfer(1'b0, status_address(g), 0, r);
+      if (r.error)
+        errors++;
+    end while (r.error && errors < 20);
+    if (r.error || r.abandoned)
+      fail("slot stall: no TILE_STATUS read completed after a core reset");
+    else if (r.data !== 32'h0002_0000)
+      fail($sformatf("slot stall: first TILE_STATUS read after a core reset returns 0x%08h, expected 0x00020000",
+                     r.data));
+    $display("slot stall, core reset: first TILE_STATUS read OKAY after %0d ERROR response(s)", errors);
+
+    // Stall over, flag left set, then two register port resets
+    set_bin_shift(6);
+    fill_slot(g, 2, full_status);
+    drain(g, 3000, "slot stall before a register port reset");
+    pulse_bus_reset();
+    release_edge = bus_release_edge;
+    ahb_transfer(1'b0, status_address(g), 0, r, 3'd2, 2'b10, 1'b1, release_edge - 1, 1'b1);
+    if (r.address_edge != release_edge - 1 || r.error || r.data !== 0 || r.wait_states != 0)
+      fail($sformatf("slot stall: read before the register port release edge: %s, data 0x%08h, %0d wait states",
+                     r.error ? "ERROR" : "OKAY", r.data, r.wait_states));
+    pulse_bus_reset();
+    release_edge = bus_release_edge;
+    ahb_transfer(1'b0, status_address(g), 0, r, 3'd2, 2'b10, 1'b1, release_edge, 1'b1);
+    if (r.address_edge != release_edge)
+      fail($sformatf("slot stall: address phase at hclk edge %0d, wanted %0d", r.address_edge, release_edge));
+    if (r.error || r.abandoned)
+      fail("slot stall: TILE_STATUS read at the register port release edge failed");
+    else if (r.data !== 32'h0006_0000)
+      fail($sformatf("slot stall: first TILE_STATUS read after a register port reset returns 0x%08h, expected 0x00060000",
+                     r.data));
+    reg_check(status_address(g), 32'h0002_0000, "slot stall, second read after a register port reset");
+  endtask
+
+  task automatic run_slot_stall();
+    case_stall_sticky();
+    case_stall_other_causes();
+    case_stall_at_read(1);
+    case_stall_at_read(2);
+    case_stall_resets();
+    drain_all(2000, "slot stall");
+    check_counters("slot stall");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
   initial begin
@@ -2344,15 +2719,16 @@
     $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, 2.0 * hclk_half_ns);
 
     case (test_name)
-      "workload":  run_full_rate({TILES{1'b1}}, "");
-      "partial":   run_full_rate(8'b0001_0001, "partial_");
-      "idle":      run_idle();
-      "random":    run_random();
-      "directed":  run_directed();
-      "registers": run_registers();
-      "mbist":     run_mbist();
-      "resets":    run_resets();
-      default:     fail($sformatf("unknown test %s", test_name));
+      "workload":   run_full_rate({TILES{1'b1}}, "");
+      "partial":    run_full_rate(8'b0001_0001, "partial_");
+      "idle":       run_idle();
+      "random":     run_random();
+      "directed":   run_directed();
+      "registers":  run_registers();
+      "mbist":      run_mbist();
+      "resets":     run_resets();
+      "slot_stall": run_slot_stall();
+      default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
     finish_run();
