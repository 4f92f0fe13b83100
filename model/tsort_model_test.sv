// ============================================================================
// tsort_model_test.sv : quick tests of the reference model
// ============================================================================
module tsort_model_test;

  import tsort_pkg::*;
  import tsort_model_pkg::*;

  int          failures = 0;
  int          checks = 0;
  longint      edge_number = 0;
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[31:0] % limit);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected) begin
      failures++;
      $display("MODEL FAIL: %s is %0d, expected %0d", what, seen, expected);
    end
  endfunction

  function automatic entry_t make_entry(logic [KEY_BITS-1:0] tag, logic [QUEUE_BITS-1:0] queue = '0);
    entry_t e;
    e.tag = tag;
    e.queue = queue;
    e.order = 0;
    edge_number += 10;
    e.edge_number = edge_number;
    return e;
  endfunction

  function automatic placement_t put(tsort_group_model model, logic [KEY_BITS-1:0] tag,
                                     logic [QUEUE_BITS-1:0] queue = '0);
    int slot;
    return model.enqueue(make_entry(tag, queue), slot);
  endfunction

  function automatic int put_slot(tsort_group_model model, logic [KEY_BITS-1:0] tag);
    int slot;
    void'(model.enqueue(make_entry(tag), slot));
    return slot;
  endfunction

  // Fill the output stage and leave one entry in the array
  function automatic void prime(tsort_group_model model, logic [KEY_BITS-1:0] tag);
    for (int i = 0; i <= CREDITS; i++)
      void'(put(model, tag, QUEUE_BITS'(i)));
  endfunction

  function automatic logic [KEY_BITS-1:0] take(tsort_group_model model);
    entry_t e;
    if (!model.dequeue(e)) begin
      failures++;
      $display("MODEL FAIL: dequeue from an empty model");
      return '0;
    end
    return e.tag;
  endfunction

  function automatic entry_t take_entry(tsort_group_model model);
    entry_t e;
    void'(model.dequeue(e));
    return e;
  endfunction

  // ==========================================================================
  // Random traffic against the scoreboard's order rule
  // ==========================================================================
  task automatic random_traffic(int shift, int operations, logic [KEY_BITS-1:0] start_tag, int seed);
    tsort_group_model model;
    tsort_scoreboard  board;
    entry_t           e;
    entry_t           removed;
    logic [KEY_BITS-1:0] reference;
    logic [KEY_BITS-1:0] tag;
    logic [QUEUE_BITS-1:0] queue;
    string            problem;
    int               range;
    int               enqueue_bias;
    int               slot;
    int               errors_before;

    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    model = new(shift);
    board = new(0, shift);
    reference = start_tag;
    queue = '0;
    errors_before = failures;

    for (int i = 0; i < operations; i++) begin
      edge_number += 10;
      if (i % 2000 == 0)
        enqueue_bias = 30 + random_below(50);
      if (random_below(100) < enqueue_bias && !model.slot_full()) begin
        case (random_below(4))
          0:       range = 1 << shift;
          1:       range = 8 << shift;
          2:       range = 64 << shift;
          default: range = TAG_SPAN / 2;
        endcase
        tag = reference + (KEY_BITS)'(random_below(range)) - (KEY_BITS)'(random_below(1 << shift));
        if (!board.within_span(tag))
          continue;
        e = make_entry(tag, queue);
        void'(model.enqueue(e, slot));
        void'(board.add(tag, queue, edge_number));
        queue++;
      end
      else if (model.dequeue(e)) begin
        problem = board.remove(e.tag, e.queue, edge_number, removed);
        checks++;
        if (problem != "") begin
          failures++;
          $display("MODEL FAIL: random traffic, %s", problem);
        end
        if (tag_difference(e.tag, reference) > 0)
          reference = e.tag;
      end
    end

    while (model.dequeue(e)) begin
      edge_number += 10;
      problem = board.remove(e.tag, e.queue, edge_number, removed);
      checks++;
      if (problem != "") begin
        failures++;
        $display("MODEL FAIL: random drain, %s", problem);
      end
    end
    expect_equal($sformatf("entries left after random traffic (s = %0d)", shift), board.count(), 0);
    $display("MODEL random s=%0d: %0d entries, %0d refills, %0d rotations, %0d jumps, %0d re-bins, %0d push-outs, %0d diverted, %0d binned, %0d re-bases",
             shift, board.enqueued, model.refills, model.rotations, model.jumps, model.rebins, model.push_outs,
             model.diversions, model.binned, model.rebases);
  endtask

  // ==========================================================================
  // Entries shifted per insertion under the full-load workload
  // ==========================================================================
  function automatic real workload_moved(bit advancing, int increment_range, int cycles);
    tsort_group_model model;
    logic [KEY_BITS-1:0] last;
    logic [KEY_BITS-1:0] tag;
    longint moved_before;
    longint inserted_before;

    model = new(16);
    last = 20'h40000;
    for (int i = 0; i < ENTRIES + CREDITS; i++)
      void'(put(model, last + (KEY_BITS)'(random_below(increment_range))));
    moved_before = model.moved;
    inserted_before = model.insertions;
    for (int i = 0; i < cycles; i++) begin
      last = take(model);
      if (advancing)
        tag = last + (KEY_BITS)'(random_below(increment_range));
      else
        tag = 20'h40000 + (KEY_BITS)'(random_below(increment_range));
      void'(put(model, tag));
    end
    expect_equal("push-outs under the workload", model.push_outs, 0);
    return real'(model.moved - moved_before) / real'(model.insertions - inserted_before);
  endfunction

  // ==========================================================================
  // Directed cases
  // ==========================================================================
  initial begin
    tsort_group_model model;
    tsort_scoreboard  board;
    entry_t           e;
    entry_t           removed;
    string            problem;
    logic [KEY_BITS-1:0] sequence_seen[$];
    real              advancing_moved;
    real              fixed_moved;
    int               accepted;
    int               array_at_refill;

    // Tag behind V into a busy window
    model = new(6);
    prime(model, 20'd1000);
    expect_equal("V after re-base at tag 1000, W = 64", model.virtual_time, 960);
    expect_equal("placement of tag 900 behind V", put(model, 20'd900), PLACED_ARRAY);
    repeat (CREDITS)
      void'(take(model));
    expect_equal("tag behind V, first out of the array", take(model), 900);
    expect_equal("tag behind V, second out of the array", take(model), 1000);

    // Lone far entry: one slot-7 jump, no write-backs
    model = new(6);
    prime(model, 20'd5000);
    expect_equal("slot of a far tag", put_slot(model, 20'd205000), 7);
    expect_equal("refills while the array holds an entry", model.refills, 0);
    void'(take(model));
    expect_equal("refills once the last near entry is popped", model.refills, 1);
    repeat (CREDITS)
      expect_equal("near entries", take(model), 5000);
    expect_equal("V after the jump", model.virtual_time, 205000 & ~63);
    expect_equal("far entry", take(model), 205000);
    expect_equal("refills for the lone far entry", model.refills, 1);

    // Keys across the 2^20 wrap, behind V and ahead of it
    model = new(4);
    prime(model, 20'hFFFF0);
    void'(put(model, 20'hFFFF8));
    expect_equal("slot across the wrap", put_slot(model, 20'h00010), 2);
    expect_equal("placement behind V", put(model, 20'hFFFE0), PLACED_ARRAY);
    repeat (CREDITS)
      void'(take(model));
    expect_equal("wrap, first", take(model), 20'hFFFE0);
    expect_equal("wrap, second", take(model), 20'hFFFF0);
    expect_equal("wrap, third", take(model), 20'hFFFF8);
    expect_equal("wrap, fourth", take(model), 20'h00010);

    // Equal keys through push-out, diversion and refill
    model = new(8);
    for (int i = 0; i < CREDITS; i++)
      void'(put(model, 20'd1, QUEUE_BITS'(i)));
    for (int i = 0; i < ENTRIES - 2; i++)
      void'(put(model, 20'd10, QUEUE_BITS'(100 + i)));
    void'(put(model, 20'd50, 12'hD01));
    void'(put(model, 20'd50, 12'hD02));
    void'(put(model, 20'd20, 12'h020));
    expect_equal("threshold after the first push-out", model.threshold, 50);
    expect_equal("placement of D3", put(model, 20'd50, 12'hD03), PLACED_DIVERTED);
    void'(put(model, 20'd21, 12'h021));
    expect_equal("slot 0 entries", model.slot_count(0), 3);
    for (int i = 0; i < CREDITS + ENTRIES; i++)
      void'(take(model));
    expect_equal("equal keys, first", take_entry(model).queue, 12'hD01);
    expect_equal("equal keys, second", take_entry(model).queue, 12'hD02);
    expect_equal("equal keys, third", take_entry(model).queue, 12'hD03);

    // Slot limit
    model = new(6);
    prime(model, 20'd0);
    accepted = 0;
    while (!model.slot_full()) begin
      void'(put(model, 20'd64 + 20'(accepted)));
      accepted++;
    end
    expect_equal("entries accepted into slot 1 before the stall", accepted, SLOT_LIMIT);

    // Spill slot refilled as soon as the array has room
    model = new(16);
    for (int i = 0; i < ENTRIES + CREDITS; i++)
      void'(put(model, 20'(100 + i)));
    void'(put(model, 20'd300));
    expect_equal("push-out during a dequeue stall", model.push_outs, 1);
    expect_equal("slot 0 after the push-out", model.slot_count(0), 1);
    void'(take(model));
    expect_equal("refills after one more pop", model.refills, 1);
    expect_equal("slot 0 after the refill", model.slot_count(0), 0);
    expect_equal("threshold after the refill", model.threshold_valid, 0);
    for (int i = 0; i < 200; i++) begin
      void'(take(model));
      void'(put(model, 20'(301 + i)));
    end
    expect_equal("push-outs with rising tags after the refill", model.push_outs, 1);
    expect_equal("diverted entries with rising tags", model.diversions, 0);

    // Descending slot held until the refill is complete
    model = new(10);
    prime(model, 20'd0);
    void'(put(model, 20'd1500));
    void'(put(model, 20'd1100));
    repeat (CREDITS + 1)
      void'(take(model));
    expect_equal("first of the refilled slot", take(model), 1100);
    expect_equal("second of the refilled slot", take(model), 1500);
    expect_equal("V after rotation", model.virtual_time, 1024);

    // Entries in the output stage are never overtaken
    model = new(10);
    for (int i = 0; i < 5; i++)
      void'(put(model, 20'(50 + 10 * i)));
    void'(put(model, 20'd10));
    sequence_seen.delete();
    repeat (6)
      sequence_seen.push_back(take(model));
    expect_equal("output stage, 4th out", sequence_seen[3], 80);
    expect_equal("output stage, 5th out", sequence_seen[4], 10);
    expect_equal("output stage, 6th out", sequence_seen[5], 90);

    // Rotation with re-bin of the far slot
    model = new(4);
    prime(model, 20'd0);
    void'(put(model, 20'd20));
    void'(put(model, 20'd40));
    void'(put(model, 20'd120));
    void'(put(model, 20'd200));
    expect_equal("slot 7 entries before rotation", model.slot_count(7), 2);
    void'(take(model));
    expect_equal("rotations", model.rotations, 1);
    expect_equal("re-bins", model.rebins, 1);
    expect_equal("V after rotation by one slot", model.virtual_time, 16);
    expect_equal("slot 1 after rotation", model.slot_count(1), 1);
    expect_equal("slot 6 after re-bin", model.slot_count(6), 1);
    expect_equal("slot 7 after re-bin", model.slot_count(7), 1);
    repeat (CREDITS)
      void'(take(model));
    expect_equal("rotation order, first", take(model), 20);
    expect_equal("rotation order, second", take(model), 40);
    expect_equal("rotation order, third", take(model), 120);
    expect_equal("rotation order, fourth", take(model), 200);

    // Order at the limit of the exact span
    model = new(16);
    board = new(0, 16);
    prime(model, 20'd65535);
    void'(board.add(20'd65535, 0, 0));
    expect_equal("V at the largest offset below the held tag", model.virtual_time, 0);
    expect_equal("limit tag within the span", board.within_span(20'd65535 + 20'(TAG_SPAN - 65536)), 1);
    expect_equal("one beyond the limit", board.within_span(20'd65535 + 20'(TAG_SPAN - 65536 + 1)), 0);
    expect_equal("slot of the limit tag", put_slot(model, 20'd65535 + 20'(TAG_SPAN - 65536)), 7);
    repeat (CREDITS + 1)
      expect_equal("limit, held tag", take(model), 65535);
    expect_equal("limit, far tag", take(model), 65535 + TAG_SPAN - 65536);

    // The scoreboard rejects a wrong order, a stray entry and an early dequeue
    board = new(0, 10);
    void'(board.add(20'd10, 12'd2, 100));
    void'(board.add(20'd20, 12'd1, 101));
    checks++;
    problem = board.remove(20'd20, 12'd1, 200, removed);
    if (problem == "") begin
      failures++;
      $display("MODEL FAIL: scoreboard took tag 20 ahead of tag 10");
    end
    checks++;
    problem = board.remove(20'd30, 12'd3, 201, removed);
    if (problem == "") begin
      failures++;
      $display("MODEL FAIL: scoreboard took an entry that was never enqueued");
    end
    void'(board.add(20'd40, 12'd4, 300));
    checks++;
    problem = board.remove(20'd40, 12'd4, 302, removed);
    if (problem == "") begin
      failures++;
      $display("MODEL FAIL: scoreboard took an entry two edges after its enqueue");
    end

    // Random traffic through every path
    random_traffic(2, 40000, 20'hFFC00, 1);
    random_traffic(6, 40000, 20'h12345, 2);
    random_traffic(16, 20000, 20'h00000, 3);

    // Full-load workload: advancing against fixed-window tags
    advancing_moved = workload_moved(1'b1, 1024, 4000);
    fixed_moved = workload_moved(1'b0, 60000, 4000);
    $display("MODEL moved per insertion: %0.1f with advancing tags, %0.1f with a fixed window", advancing_moved,
             fixed_moved);
    checks++;
    if (advancing_moved < 24.0) begin
      failures++;
      $display("MODEL FAIL: advancing tags move only %0.1f entries per insertion", advancing_moved);
    end

    if (failures == 0)
      $display("MODEL PASS: %0d checks", checks);
    else
      $display("MODEL FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
