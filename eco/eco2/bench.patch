diff -ru a/tb/tsort_tb.sv b/tb/tsort_tb.sv
--- a/tb/tsort_tb.sv
+++ b/tb/tsort_tb.sv
@@ -808,19 +808,22 @@
   endtask
 
   // SLOT_STALL can be set only by a cycle with enq_ready low, which the
-  // bench must have seen before the read or while it was under way
+  // bench must have seen since the group's last clear or core reset
   task automatic read_tile_status(int g, output logic [31:0] value, input string what);
-    bit low_seen;
-    low_seen = stall_possible[g];
-    stall_possible[g] = 1'b0;
     reg_read(ADDRESS_TILE_STATUS + 12'(4 * g), value, what);
-    low_seen |= stall_possible[g];
     if (value[31:STATUS_SLOT_STALL+1] != 0)
       fail($sformatf("%s: TILE_STATUS %0d reads 0x%08h, unused bits set", what, g, value));
-    if (value[STATUS_SLOT_STALL] && !low_seen)
+    if (value[STATUS_SLOT_STALL] && !stall_possible[g])
       fail($sformatf("%s: TILE_STATUS %0d reads 0x%08h, SLOT_STALL set with enq_ready never low", what, g, value));
   endtask
 
+  // A low seen during the write may set the flag again, so the record of
+  // lows is cleared before the write starts
+  task automatic clear_slot_stall(int g, string what);
+    stall_possible[g] = 1'b0;
+    reg_write(ADDRESS_TILE_STATUS + 12'(4 * g), 32'(1) << STATUS_SLOT_STALL, what);
+  endtask
+
   task automatic reg_expect_error(bit write, logic [11:0] address, logic [31:0] value, string what,
                                   logic [2:0] size = 3'd2);
     ahb_response_t r;
@@ -1199,7 +1202,8 @@
       value[STATUS_SLOT_STALL] = 1'b0;
       if (value !== 32'h0002_0000)
         fail($sformatf("random: TILE_STATUS %0d of a drained group reads 0x%08h", g, value));
-      reg_check(ADDRESS_TILE_STATUS + 12'(4 * g), 32'h0002_0000, "random: TILE_STATUS of a drained group read again");
+      clear_slot_stall(g, "random: SLOT_STALL clear");
+      reg_check(ADDRESS_TILE_STATUS + 12'(4 * g), 32'h0002_0000, "random: TILE_STATUS of a drained group after a clear");
       reg_read(ADDRESS_REFILL_COUNT + 12'(4 * g), value, "REFILL_COUNT");
       $display("random group %0d: %0d entries, %0d refills, model %0d refills %0d rotations %0d jumps %0d re-bins %0d re-bases %0d push-outs %0d diverted %0d binned, %0d cycles enq_ready low, %0d tags outside the span skipped",
                g, board[g].enqueued, value, model[g].refills, model[g].rotations, model[g].jumps, model[g].rebins,
@@ -1783,7 +1787,6 @@
     // Read-only registers refuse writes and keep their values
     read_only = '{ADDRESS_ID, ADDRESS_MBIST_STATUS};
     for (int g = 0; g < TILES; g++) begin
-      read_only.push_back(ADDRESS_TILE_STATUS + 12'(4 * g));
       read_only.push_back(ADDRESS_VIRTUAL_TIME + 12'(4 * g));
       read_only.push_back(ADDRESS_ENQ_COUNT + 12'(4 * g));
       read_only.push_back(ADDRESS_DEQ_COUNT + 12'(4 * g));
@@ -1794,6 +1797,18 @@
     reg_check(ADDRESS_ID, ID_VALUE, "ID after a refused write");
     reg_check(ADDRESS_ENQ_COUNT, 0, "ENQ_COUNT after a refused write");
 
+    // TILE_STATUS takes writes, and only bit 18 acts
+    for (int g = 0; g < TILES; g++) begin
+      reg_write(ADDRESS_TILE_STATUS + 12'(4 * g), 32'hFFFF_FFFF, "TILE_STATUS");
+      reg_write(ADDRESS_TILE_STATUS + 12'(4 * g), 32'h0000_0000, "TILE_STATUS");
+      reg_check(ADDRESS_TILE_STATUS + 12'(4 * g), 32'h0002_0000, "TILE_STATUS after writes");
+    end
+    reg_check(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE after TILE_STATUS writes");
+    reg_check(ADDRESS_BIN_SHIFT, BIN_SHIFT_MAX, "BIN_SHIFT after TILE_STATUS writes");
+    reg_check(ADDRESS_MBIST_STATUS, 0, "MBIST_STATUS after TILE_STATUS writes");
+    if (enq_ready !== {TILES{1'b1}})
+      fail($sformatf("enq_ready 0x%02h after TILE_STATUS writes", enq_ready));
+
     // Unmapped, misaligned and non-word transfers
     unmapped = '{12'h014, 12'h018, 12'h03C, 12'h0E0, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
@@ -2570,7 +2585,8 @@
       fail($sformatf("slot stall: group %0d enq_ready high with slot %0d full", g, slot));
   endtask
 
-  // Set by a full slot, kept after the stall, cleared by the group's own read
+  // Set by a full slot, kept after the stall and through reads, cleared by a
+  // write of 1 to the group's own bit 18
   task automatic case_stall_sticky();
     int g;
     int slots[$];
@@ -2585,9 +2601,11 @@
       what = $sformatf("slot stall, slot %0d full", slots[i]);
       fill_slot(g, slots[i], full_status);
 
-      // Set again in every cycle of the stall, so a read does not clear it
+      // Set again in every cycle of the stall, so a clear does not hold
       reg_check(status_address(g), full_status, what);
       reg_check(status_address(g), full_status, {what, ", read again"});
+      clear_slot_stall(g, what);
+      reg_check(status_address(g), full_status, {what, ", cleared during the stall"});
       drain(g, 3000, what);
       if (enq_ready[g] !== 1'b1)
         fail($sformatf("%s: enq_ready low after the group drained", what));
@@ -2596,7 +2614,9 @@
       reg_check(ADDRESS_ENQ_COUNT + 12'(4 * g), 32'(enq_since_reset[g]), {what, ", ENQ_COUNT"});
       reg_read(ADDRESS_VIRTUAL_TIME + 12'(4 * g), value, {what, ", VIRTUAL_TIME"});
       reg_check(status_address(g), 32'h0006_0000, {what, ", after the stall ended"});
-      reg_check(status_address(g), 32'h0002_0000, {what, ", second read after the stall"});
+      reg_check(status_address(g), 32'h0006_0000, {what, ", second read after the stall"});
+      clear_slot_stall(g, what);
+      reg_check(status_address(g), 32'h0002_0000, {what, ", after a clear"});
     end
   endtask
 
@@ -2703,13 +2723,30 @@
       reg_check(status_address(n), 32'h0002_0000, "slot stall, after MBIST");
   endtask
 
+  // Slot 0 holds STALL_SWEEP_SLOT0 = 27 - 3 entries and the array has room,
+  // so a burst of N + 2 entries into the array holds three of them in flight
+  // for exactly N cycles
+  task automatic prepare_short_stalls(int g, output logic [KEY_BITS-1:0] base, output logic [31:0] idle_status);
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
+  endtask
+
   // A stall of exactly one or two cycles, its start swept across one read
   //
-  // Slot 0 holds STALL_SWEEP_SLOT0 = 27 - 3 entries and the array has room,
-  // so a burst of stall_cycles + 2 entries into the array holds three of
-  // them in flight for exactly stall_cycles cycles. The read returns
-  // enq_ready of the cycle before the one that performs it, so a read that
-  // returns enq_ready low is performed at an edge that ends a stall cycle.
+  // The read returns enq_ready of the cycle before the one that performs it,
+  // so a read that returns enq_ready low is performed at an edge that ends a
+  // stall cycle.
   task automatic case_stall_at_read(int stall_cycles);
     int g;
     int burst;
@@ -2727,19 +2764,7 @@
 
     g = 4;
     burst = stall_cycles + 2;
-    set_bin_shift(10);
-    base = fresh_base();
-    set_deq(g, DEQ_LOW);
-    for (int i = 0; i < ENTRIES + CREDITS; i++)
-      put(g, base + 20'(100 + i));
-    for (int i = 0; i < STALL_SWEEP_SLOT0; i++)
-      put(g, base + 20'(500 + i));
-    wait_accepted(g, 400, "stall sweep");
-    wait_cycles(10);
-    set_deq(g, DEQ_HIGH, 100, edge_count + 1, STALL_SWEEP_ROOM);
-    wait_cycles(30);
-    idle_status = status_word(0, 1, 0, 8'h01, ENTRIES - STALL_SWEEP_ROOM);
-    reg_check(status_address(g), idle_status, "stall sweep, before the sweep");
+    prepare_short_stalls(g, base, idle_status);
 
     // The core performs a read at a clk edge that depends on the phase of
     // hclk, which drifts, so a pass can step over the wanted edge. Passes
@@ -2776,10 +2801,8 @@
         if (first[15:8] != 8'h01 || first[16] || first[7:0] < ENTRIES - STALL_SWEEP_ROOM
             || first[7:0] > ENTRIES - STALL_SWEEP_ROOM + burst)
           fail($sformatf("%s: TILE_STATUS 0x%08h", what, first));
-        if (!first[STATUS_SLOT_STALL] && !second[STATUS_SLOT_STALL])
+        if (!second[STATUS_SLOT_STALL])
           fail($sformatf("%s: the stall was lost, reads 0x%08h and 0x%08h", what, first, second));
-        if (first[STATUS_SLOT_STALL] && second[STATUS_SLOT_STALL] && first[STATUS_ENQ_READY])
-          fail($sformatf("%s: the first read did not clear the flag, reads 0x%08h and 0x%08h", what, first, second));
         if (!first[STATUS_ENQ_READY]) begin
           in_set_cycle++;
           if (first[STATUS_SLOT_STALL])
@@ -2791,7 +2814,8 @@
         // Room for the next burst, and the flag clear again
         set_deq(g, DEQ_HIGH, 100, edge_count + 1, burst);
         wait_cycles(20);
-        reg_check(status_address(g), idle_status, {what, ", after the second read"});
+        clear_slot_stall(g, what);
+        reg_check(status_address(g), idle_status, {what, ", after a clear"});
       end
     end
 
@@ -2799,8 +2823,8 @@
              stall_cycles, passes, in_set_cycle, old_seen, new_seen);
 
     // With one stall cycle the read that returns enq_ready low is performed
-    // at the set edge: it returns the old value and the set wins. With two,
-    // the read at the second edge sees the flag that the first edge set.
+    // at the set edge and returns the old value. With two, the read at the
+    // second edge sees the flag that the first edge set.
     if (stall_cycles == 1 && (in_set_cycle == 0 || new_seen != 0))
       fail($sformatf("stall sweep, 1-cycle stall: %0d reads in the set cycle, %0d of them returned the flag set",
                      in_set_cycle, new_seen));
@@ -2861,7 +2885,9 @@
     else if (r.data !== 32'h0006_0000)
       fail($sformatf("slot stall: first TILE_STATUS read after a register port reset returns 0x%08h, expected 0x00060000",
                      r.data));
-    reg_check(status_address(g), 32'h0002_0000, "slot stall, second read after a register port reset");
+    reg_check(status_address(g), 32'h0006_0000, "slot stall, second read after a register port reset");
+    clear_slot_stall(g, "slot stall, clear after a register port reset");
+    reg_check(status_address(g), 32'h0002_0000, "slot stall, after a clear");
   endtask
 
   task automatic run_slot_stall();
@@ -2875,6 +2901,410 @@
   endtask
 
   // ==========================================================================
+  // Slot stall clear
+  // ==========================================================================
+  localparam logic [31:0] STALL_CLEAR        = 32'h0004_0000;
+  localparam int          CLEAR_SWEEP_CYCLES = 16;
+  localparam int          CLEAR_SWEEP_LEAD   = 2;
+
+  // Set edges of the stall cycles since the last watch_stall. A cycle seen
+  // with enq_ready low after edge k sets the flag at edge k + 1.
+  longint stall_first_edge[TILES];
+  longint stall_last_edge[TILES];
+
+  function automatic void watch_stall(int g);
+    stall_first_edge[g] = NEVER;
+    stall_last_edge[g] = 0;
+  endfunction
+
+  always @(negedge clk)
+    for (int g = 0; g < TILES; g++)
+      if (enq_ready[g] !== 1'b1 && !core_blocked()) begin
+        if (stall_first_edge[g] == NEVER)
+          stall_first_edge[g] = edge_count + 1;
+        stall_last_edge[g] = edge_count + 1;
+      end
+
+  // A stall of the given length, then room for the next one
+  task automatic short_stall(int g, logic [KEY_BITS-1:0] base, int cycles, string what);
+    longint low_before;
+    low_before = ready_low_cycles[g];
+    for (int i = 0; i < cycles + 2; i++)
+      put(g, base + 20'd50);
+    wait_accepted(g, 100, what);
+    wait_cycles(10);
+    if (ready_low_cycles[g] - low_before != cycles)
+      fail($sformatf("%s: enq_ready low for %0d cycles, wanted %0d", what, ready_low_cycles[g] - low_before, cycles));
+    set_deq(g, DEQ_HIGH, 100, edge_count + 1, cycles + 2);
+    wait_cycles(20);
+  endtask
+
+  task automatic check_others_unchanged(int flagged, logic [31:0] flagged_status, string what);
+    reg_check(status_address(flagged), flagged_status, {what, ", TILE_STATUS of a flagged group"});
+    reg_check(ADDRESS_TILE_ENABLE, 32'hFF, {what, ", TILE_ENABLE"});
+    reg_check(ADDRESS_BIN_SHIFT, bin_shift, {what, ", BIN_SHIFT"});
+    reg_check(ADDRESS_MBIST_STATUS, 0, {what, ", MBIST_STATUS"});
+    if (enq_ready !== {TILES{1'b1}})
+      fail($sformatf("%s: enq_ready 0x%02h", what, enq_ready));
+  endtask
+
+  // Bit 18 alone acts, a write of 1 clears, and reads and every other write
+  // leave the flag
+  task automatic case_clear_rules(int flagged, logic [31:0] flagged_status);
+    int g;
+    int width;
+    logic [KEY_BITS-1:0] base;
+    logic [31:0] expected;
+    logic [31:0] full_status;
+    logic [31:0] value;
+    logic [31:0] patterns[$];
+    string what;
+
+    g = 6;
+    width = 1 << bin_shift;
+    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFB_FFFF, STALL_CLEAR};
+
+    // A write of 1 with the flag clear leaves it clear
+    base = fresh_base();
+    set_deq(g, DEQ_LOW);
+    prime(g, base);
+    put(g, base + 20'(width + 3));
+    put(g, base + 20'(3 * width + 7));
+    wait_accepted(g, 100, "clear rules");
+    wait_cycles(10);
+    expected = status_word(0, 1, 0, 8'b0000_1010, 1);
+    reg_check(status_address(g), expected, "clear rules, slots in use");
+    foreach (patterns[i]) begin
+      what = $sformatf("clear rules, write of 0x%08h with the flag clear", patterns[i]);
+      reg_write(status_address(g), patterns[i], what);
+      reg_check(status_address(g), expected, what);
+    end
+    drain(g, 1000, "clear rules");
+
+    // A full slot sets the flag in every cycle, whatever is written
+    fill_slot(g, 3, full_status);
+    foreach (patterns[i]) begin
+      what = $sformatf("clear rules, write of 0x%08h during a stall", patterns[i]);
+      reg_write(status_address(g), patterns[i], what);
+      reg_check(status_address(g), full_status, what);
+    end
+
+    // Two dequeues refill the array from slot 3 and end the stall, and the
+    // rest stay in the array
+    set_deq(g, DEQ_HIGH, 100, edge_count + 1, 2);
+    wait_accepted(g, 300, "clear rules");
+    wait_cycles(40);
+    reg_read(status_address(g), expected, "clear rules, after the stall");
+    if (expected[17:8] !== {1'b1, 1'b0, 8'h00} || !expected[STATUS_SLOT_STALL] || expected[7:0] == 0)
+      fail($sformatf("clear rules, after the stall: TILE_STATUS 0x%08h, wanted the flag, enq_ready and entries",
+                     expected));
+    reg_check(status_address(g), expected, "clear rules, read again");
+    reg_check(ADDRESS_ENQ_COUNT + 12'(4 * g), 32'(enq_since_reset[g]), "clear rules, ENQ_COUNT");
+    reg_read(ADDRESS_VIRTUAL_TIME + 12'(4 * g), value, "clear rules, VIRTUAL_TIME");
+    reg_check(status_address(g), expected, "clear rules, after reads of other registers");
+    for (int i = 1; i < 3; i++) begin
+      what = $sformatf("clear rules, write of 0x%08h with the flag set", patterns[i]);
+      reg_write(status_address(g), patterns[i], what);
+      reg_check(status_address(g), expected, what);
+    end
+    for (int n = 0; n < TILES; n++)
+      if (n != g && n != flagged)
+        reg_write(status_address(n), 32'hFFFF_FFFF, "clear rules, clear of another group");
+    reg_check(status_address(g), expected, "clear rules, after clears of other groups");
+
+    // The clear, with every other bit ignored
+    reg_write(status_address(g), 32'hFFFF_FFFF, "clear rules, clear");
+    expected[STATUS_SLOT_STALL] = 1'b0;
+    reg_check(status_address(g), expected, "clear rules, after the clear");
+    reg_write(status_address(g), STALL_CLEAR, "clear rules, second clear");
+    reg_check(status_address(g), expected, "clear rules, after a second clear");
+    check_others_unchanged(flagged, flagged_status, "clear rules");
+    drain(g, 1000, "clear rules");
+    reg_check(status_address(g), 32'h0002_0000, "clear rules, drained");
+  endtask
+
+  typedef struct {
+    longint        start;
+    longint        finish;
+    longint        first_set;
+    longint        last_set;
+    ahb_response_t response;
+    logic [31:0]   after;
+  } meeting_t;
+
+  // One TILE_STATUS access with a stall started a given number of cycles
+  // into it, then room for the next stall and the flag clear again
+  task automatic stall_meets_access(int g, logic [KEY_BITS-1:0] base, logic [31:0] idle_status, bit write,
+                                    int delay, int stall_cycles, output meeting_t m);
+    string what;
+    what = $sformatf("%0d-cycle stall at offset %0d of a %s", stall_cycles, delay, write ? "clear" : "read");
+    watch_stall(g);
+    @(negedge hclk);
+    fork
+      begin
+        repeat (CLEAR_SWEEP_LEAD)
+          @(negedge hclk);
+        m.start = edge_count;
+        ahb_transfer(write, status_address(g), write ? STALL_CLEAR : 0, m.response);
+        m.finish = edge_count;
+      end
+      begin
+        wait_cycles(delay);
+        for (int i = 0; i < stall_cycles + 2; i++)
+          put(g, base + 20'd50);
+      end
+    join
+    wait_accepted(g, 100, what);
+    wait_cycles(10);
+    reg_read(status_address(g), m.after, what);
+    m.first_set = stall_first_edge[g];
+    m.last_set = stall_last_edge[g];
+
+    if (m.response.error || m.response.abandoned)
+      fail($sformatf("%s: %s", what, m.response.error ? "ERROR" : "no response"));
+    if (m.first_set == NEVER || m.last_set - m.first_set + 1 != stall_cycles)
+      fail($sformatf("%s: stall cycles set the flag at edges %0d to %0d", what, m.first_set, m.last_set));
+    if (m.after[17:8] !== {1'b1, 1'b0, 8'h01})
+      fail($sformatf("%s: TILE_STATUS 0x%08h", what, m.after));
+    if (!write && !m.after[STATUS_SLOT_STALL])
+      fail($sformatf("%s: the read lost the stall", what));
+    if (write && m.last_set <= m.start && m.after[STATUS_SLOT_STALL])
+      fail($sformatf("%s: the flag was set at edge %0d, before the clear began at edge %0d, and is still set", what,
+                     m.last_set, m.start));
+    if (write && m.first_set > m.finish && !m.after[STATUS_SLOT_STALL])
+      fail($sformatf("%s: the flag was set at edge %0d, after the clear ended at edge %0d, and was lost", what,
+                     m.first_set, m.finish));
+
+    set_deq(g, DEQ_HIGH, 100, edge_count + 1, stall_cycles + 2);
+    wait_cycles(20);
+    clear_slot_stall(g, what);
+    reg_check(status_address(g), idle_status, {what, ", after a clear"});
+  endtask
+
+  // Stalls that end around the edge of a clear
+  //
+  // The edge at which the core performs a write cannot be seen at the ports.
+  // Reads and writes cross by one handshake, so the bench takes a read
+  // started at the same hclk phase to be performed at the same edge R, which
+  // the read shows by returning enq_ready low when R ends a stall cycle.
+  // Clears started like that read must then keep a flag last set at R or
+  // later, and clear one last set before R. A second read confirms that hclk
+  // has not drifted across a clk edge in between.
+  task automatic case_clear_at_write(int g, logic [KEY_BITS-1:0] base, logic [31:0] idle_status);
+    meeting_t marker;
+    meeting_t check;
+    meeting_t clears[$];
+    meeting_t clear;
+    longint   access_edge;
+    longint   check_edge;
+    longint   last_offset;
+    bit       at_edge[3];
+    bit       before_edge[3];
+    bit       kept;
+    int       passes;
+    string    what;
+
+    at_edge = '{0, 0, 0};
+    before_edge = '{0, 0, 0};
+    passes = 0;
+    while (passes < STALL_SWEEP_PASSES && !(at_edge[1] && before_edge[1] && at_edge[2] && before_edge[2])) begin
+      passes++;
+      for (int delay = 2; delay < CLEAR_SWEEP_CYCLES - 1; delay++) begin
+        stall_meets_access(g, base, idle_status, 1'b0, delay, 2, marker);
+        if (marker.response.data[STATUS_ENQ_READY] !== 1'b0)
+          continue;
+        access_edge = (marker.response.data[STATUS_SLOT_STALL] ? marker.last_set : marker.first_set) - marker.start;
+
+        clears.delete();
+        for (int cycles = 1; cycles <= 2; cycles++)
+          for (int shift = -2; shift <= 1; shift++) begin
+            stall_meets_access(g, base, idle_status, 1'b1, delay + shift, cycles, clear);
+            clears.push_back(clear);
+          end
+        stall_meets_access(g, base, idle_status, 1'b0, delay, 2, check);
+        check_edge = (check.response.data[STATUS_SLOT_STALL] ? check.last_set : check.first_set) - check.start;
+        if (check.response.data[STATUS_ENQ_READY] !== 1'b0 || check_edge != access_edge) begin
+          $display("clear sweep: hclk drifted during the clears at offset %0d, tried again", delay);
+          continue;
+        end
+
+        foreach (clears[i]) begin
+          last_offset = clears[i].last_set - clears[i].start;
+          what = $sformatf("%0d-cycle stall, clear with the flag last set at edge %0d of it",
+                           clears[i].last_set - clears[i].first_set + 1, last_offset);
+          kept = clears[i].after[STATUS_SLOT_STALL];
+          if (kept != (last_offset >= access_edge))
+            fail($sformatf("%s: flag %s, the core performs the access at edge %0d", what, kept ? "kept" : "cleared",
+                           access_edge));
+          if (last_offset == access_edge)
+            at_edge[i / 4 + 1] = 1'b1;
+          if (last_offset == access_edge - 1)
+            before_edge[i / 4 + 1] = 1'b1;
+          $display("%s: flag %s, access performed at edge %0d", what, kept ? "kept" : "cleared", access_edge);
+        end
+        break;
+      end
+    end
+    for (int cycles = 1; cycles <= 2; cycles++)
+      if (!at_edge[cycles] || !before_edge[cycles])
+        fail($sformatf("clear sweep, %0d-cycle stall: no stall last set at the edge of the clear (%0d) or one before it (%0d)",
+                       cycles, at_edge[cycles], before_edge[cycles]));
+  endtask
+
+  // Register port reset alone, at its release edge and swept over a clear
+  task automatic case_clear_bus_reset(int g, logic [KEY_BITS-1:0] base, logic [31:0] idle_status, int flagged,
+                                      logic [31:0] flagged_status);
+    ahb_response_t r;
+    longint release_edge;
+    logic [31:0] set_status;
+    logic [31:0] value;
+    real start;
+    int cycles;
+    int performed;
+    int dropped;
+    string what;
+
+    set_status = idle_status | STALL_CLEAR;
+
+    // Reset alone
+    short_stall(g, base, 1, "register port reset");
+    pulse_bus_reset();
+    wait_out_of_reset();
+    reg_check(status_address(g), set_status, "flag after a register port reset");
+
+    // Clears one edge before and at the release edge
+    pulse_bus_reset();
+    release_edge = bus_release_edge;
+    ahb_transfer(1'b1, status_address(g), STALL_CLEAR, r, 3'd2, 2'b10, 1'b1, release_edge - 1, 1'b1);
+    if (r.address_edge != release_edge - 1 || r.error || r.wait_states != 0)
+      fail($sformatf("clear before the register port release edge: %s after %0d wait states at hclk edge %0d, wanted %0d",
+                     r.error ? "ERROR" : "OKAY", r.wait_states, r.address_edge, release_edge - 1));
+    reg_check(status_address(g), set_status, "flag after a clear before the register port release edge");
+    pulse_bus_reset();
+    release_edge = bus_release_edge;
+    ahb_transfer(1'b1, status_address(g), STALL_CLEAR, r, 3'd2, 2'b10, 1'b1, release_edge, 1'b1);
+    if (r.address_edge != release_edge || r.error || r.abandoned)
+      fail($sformatf("clear at the register port release edge: %s at hclk edge %0d, wanted %0d",
+                     r.abandoned ? "no response" : (r.error ? "ERROR" : "OKAY"), r.address_edge, release_edge));
+    reg_check(status_address(g), idle_status, "flag after a clear at the register port release edge");
+
+    // Reset swept over each clk cycle of a clear
+    start = $realtime;
+    clear_slot_stall(g, "register port reset sweep");
+    cycles = int'(($realtime - start) / clk_period_ns) + 4;
+    performed = 0;
+    dropped = 0;
+    for (int offset = 0; offset < cycles; offset++) begin
+      what = $sformatf("register port reset at offset %0d of a clear", offset);
+      short_stall(g, base, 1, what);
+      fork
+        ahb_transfer(1'b1, status_address(g), STALL_CLEAR, r);
+        begin
+          @(negedge hclk);
+          #(real'(offset) * clk_period_ns + 0.31);
+          hrst_n = 1'b0;
+          start = $realtime;
+          #(clear_of_edges(start + RESET_MINIMUM_NS) - start);
+          hrst_n = 1'b1;
+        end
+      join
+      wait_out_of_reset();
+      wait_cycles(24);
+      reg_read(status_address(g), value, what);
+      if ((value & ~STALL_CLEAR) !== idle_status)
+        fail($sformatf("%s: TILE_STATUS 0x%08h", what, value));
+      if (r.error)
+        fail($sformatf("%s: the clear got ERROR", what));
+      else if (!r.abandoned && value[STATUS_SLOT_STALL])
+        fail($sformatf("%s: the clear got OKAY and the flag is still set", what));
+      if (value[STATUS_SLOT_STALL])
+        dropped++;
+      else
+        performed++;
+      $display("%s: %s, flag %s", what, r.abandoned ? "abandoned" : "OKAY",
+               value[STATUS_SLOT_STALL] ? "kept" : "cleared");
+
+      // Never performed again
+      short_stall(g, base, 1, what);
+      reg_check(status_address(g), set_status, {what, ", after a later stall"});
+      if (enq_ready !== {TILES{1'b1}})
+        fail($sformatf("%s: enq_ready 0x%02h", what, enq_ready));
+      clear_slot_stall(g, what);
+    end
+    if (performed == 0 || dropped == 0)
+      fail($sformatf("register port reset sweep: %0d clears performed and %0d dropped, expected both",
+                     performed, dropped));
+    reg_check(status_address(g), idle_status, "after the register port reset sweep");
+    check_others_unchanged(flagged, flagged_status, "register port reset sweep");
+  endtask
+
+  // Core reset clears the flag, and an access in the first cycle after it
+  task automatic case_clear_core_reset(int g, logic [KEY_BITS-1:0] base, logic [31:0] idle_status, int flagged,
+                                       logic [31:0] flagged_status);
+    ahb_response_t r;
+    longint release_edge;
+    int errors;
+
+    short_stall(g, base, 1, "stall before a core reset");
+    reg_check(status_address(g), idle_status | STALL_CLEAR, "flag before a core reset");
+    reg_check(status_address(flagged), flagged_status, "flag of another group before a core reset");
+    #(0.29);
+    rst_n = 1'b0;
+    #(clear_of_edges($realtime + 30.0) - $realtime);
+    rst_n = 1'b1;
+    wait (core_release_edge != NEVER);
+    release_edge = core_release_edge;
+    wait (edge_count == release_edge);
+    errors = 0;
+    do begin
+      ahb_transfer(1'b1, status_address(g), STALL_CLEAR, r);
+      if (r.error)
+        errors++;
+    end while (r.error && errors < 20);
+    if (r.error || r.abandoned)
+      fail("no clear completed after a core reset");
+    $display("clear after a core reset: OKAY after %0d ERROR response(s)", errors);
+    for (int n = 0; n < TILES; n++)
+      reg_check(status_address(n), 32'h0002_0000, "TILE_STATUS after a core reset");
+    reg_check(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE after a core reset and a clear");
+
+    // The flag is set and cleared as before
+    prepare_short_stalls(g, base, idle_status);
+    short_stall(g, base, 1, "stall after a core reset");
+    reg_check(status_address(g), idle_status | STALL_CLEAR, "flag after a core reset and a stall");
+    clear_slot_stall(g, "clear after a core reset");
+    reg_check(status_address(g), idle_status, "flag after a core reset and a clear");
+  endtask
+
+  task automatic run_slot_stall_clear();
+    int g;
+    int flagged;
+    logic [KEY_BITS-1:0] base;
+    logic [KEY_BITS-1:0] flagged_base;
+    logic [31:0] idle_status;
+    logic [31:0] flagged_status;
+
+    // Another group holds its flag through every case but the core reset
+    flagged = 2;
+    prepare_short_stalls(flagged, flagged_base, flagged_status);
+    short_stall(flagged, flagged_base, 1, "flagged group");
+    flagged_status |= STALL_CLEAR;
+    reg_check(status_address(flagged), flagged_status, "flagged group");
+
+    case_clear_rules(flagged, flagged_status);
+
+    g = 4;
+    prepare_short_stalls(g, base, idle_status);
+    case_clear_at_write(g, base, idle_status);
+    check_others_unchanged(flagged, flagged_status, "clear sweeps");
+    case_clear_bus_reset(g, base, idle_status, flagged, flagged_status);
+
+    case_clear_core_reset(g, base, idle_status, flagged, flagged_status);
+    drain_all(2000, "slot stall clear");
+    check_counters("slot stall clear");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
   initial begin
@@ -2901,16 +3331,17 @@
     $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, 2.0 * hclk_half_ns);
 
     case (test_name)
-      "workload":   run_full_rate({TILES{1'b1}}, "");
-      "partial":    run_full_rate(8'b0001_0001, "partial_");
-      "idle":       run_idle();
-      "random":     run_random();
-      "directed":   run_directed();
-      "registers":  run_registers();
-      "mbist":      run_mbist();
-      "resets":     run_resets();
-      "slot_stall": run_slot_stall();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "workload":         run_full_rate({TILES{1'b1}}, "");
+      "partial":          run_full_rate(8'b0001_0001, "partial_");
+      "idle":             run_idle();
+      "random":           run_random();
+      "directed":         run_directed();
+      "registers":        run_registers();
+      "mbist":            run_mbist();
+      "resets":           run_resets();
+      "slot_stall":       run_slot_stall();
+      "slot_stall_clear": run_slot_stall_clear();
+      default:            fail($sformatf("unknown test %s", test_name));
     endcase
 
     finish_run();
