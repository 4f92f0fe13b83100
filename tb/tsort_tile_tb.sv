// ============================================================================
// tsort_tile_tb.sv : stand-alone testbench of the sorting tile
// ============================================================================
`timescale 1ns/1ps

module tsort_tile_tb;

  import tsort_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [ENTRY_BITS-1:0] EMPTY_FILL      = 32'h8000_0000;
  localparam logic [KEY_BITS-1:0]   SWEEP_THRESHOLD = 20'h4_0000;
  localparam int                    RESET_CYCLES    = 5;
  localparam int                    RANDOM_CYCLES   = 40000;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real  clk_period_ns = 1.25;
  logic clk           = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                   rst_n       = 1'b0;
  logic                   ins_valid   = 1'b0;
  logic [ENTRY_BITS-1:0]  ins_data    = '0;
  logic                   head_credit = 1'b0;
  logic                   head_hold   = 1'b0;
  logic                   spill_clear = 1'b0;
  logic                   head_valid;
  logic [ENTRY_BITS-1:0]  head_data;
  logic                   out_valid;
  logic [ENTRY_BITS-1:0]  out_data;
  logic                   out_pushed;
  logic [COUNT_BITS-1:0]  count;
  logic                   tile_active;
  logic [TILE_CHAINS-1:0] scan_out;

  tsort_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .ins_valid   (ins_valid),
    .ins_data    (ins_data),
    .head_credit (head_credit),
    .head_hold   (head_hold),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .spill_clear (spill_clear),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_pushed  (out_pushed),
    .count       (count),
    .tile_active (tile_active)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================
  string  test_name = "";
  int     seed      = 1;
  longint cycle     = 0;
  longint watchdog_cycles;
  bit     failed    = 1'b0;

  // The simulation ends at the end of the time step, so only the first
  // failure is reported
  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL: cycle %0d, test %s: %s", cycle, test_name, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (limit == 0)
      return 0;
    return random_state[40:9] % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Model of the tile
  // ==========================================================================
  // Entry ENTRIES is the fill that a pop from a full array shifts in.
  logic [ENTRY_BITS-1:0] entry_bits  [ENTRIES+1];
  bit                    entry_known [ENTRIES+1];
  int                    model_count;
  int                    model_credits;
  bit                    threshold_valid;
  logic [KEY_BITS-1:0]   threshold;
  bit                    model_out_valid;
  logic [ENTRY_BITS-1:0] model_out_data;
  bit                    model_out_pushed;
  bit                    out_known;

  // Input registers
  bit                    sampled_reset_n;
  bit                    sampled_insert;
  logic [ENTRY_BITS-1:0] sampled_data;
  bit                    sampled_credit;
  bit                    sampled_hold;
  bit                    sampled_clear;

  // Lane side
  int                    credits_owed;
  int                    credit_percent;
  bit                    reset_seen;

  // Coverage
  int                    pops;
  int                    insertions;
  int                    pop_insertions;
  int                    diverts;
  int                    push_outs;
  int                    full_cycles;
  int                    clears;
  int                    empty_head_checks;
  int                    resets;

  initial begin
    for (int index = 0; index < ENTRIES; index++)
      entry_known[index] = 1'b0;
    entry_bits[ENTRIES]  = EMPTY_FILL;
    entry_known[ENTRIES] = 1'b1;
    model_count      = 0;
    model_credits    = CREDITS;
    threshold_valid  = 1'b0;
    threshold        = '0;
    model_out_valid  = 1'b0;
    out_known        = 1'b0;
    sampled_reset_n  = 1'b0;
    sampled_insert   = 1'b0;
    sampled_data     = '0;
    sampled_credit   = 1'b0;
    sampled_hold     = 1'b0;
    sampled_clear    = 1'b0;
    credits_owed     = 0;
    credit_percent   = 100;
    reset_seen       = 1'b0;
  end

  function automatic logic signed [KEY_BITS-1:0] key_of(logic [ENTRY_BITS-1:0] entry);
    return $signed(entry[ENTRY_BITS-1:QUEUE_BITS]);
  endfunction

  function automatic bit model_head_valid();
    return model_count > 0 && model_credits > 0 && !sampled_hold;
  endfunction

  function automatic void move_entry(int target, int source);
    entry_bits[target]  = entry_bits[source];
    entry_known[target] = entry_known[source];
  endfunction

  function automatic void write_entry(int target, logic [ENTRY_BITS-1:0] value);
    entry_bits[target]  = value;
    entry_known[target] = 1'b1;
  endfunction

  function automatic void leave(logic [ENTRY_BITS-1:0] value, bit pushed);
    model_out_valid  = 1'b1;
    model_out_data   = value;
    model_out_pushed = pushed;
    out_known        = 1'b1;
  endfunction

  // One rising edge, from the inputs that the tile samples at it
  function automatic void model_edge();
    int                    occupied;
    int                    place;
    bit                    pop;
    bit                    divert;
    logic [ENTRY_BITS-1:0] entry;
    logic [ENTRY_BITS-1:0] leaving;

    occupied = model_count;
    pop      = model_head_valid();
    entry    = sampled_data;

    if (!rst_n) begin
      model_count     = 0;
      model_credits   = CREDITS;
      threshold_valid = 1'b0;
      model_out_valid = 1'b0;
      credits_owed    = 0;
      reset_seen      = 1'b1;
    end else begin
      model_out_valid = 1'b0;

      // Placement
      divert = sampled_insert && threshold_valid && !sampled_clear
               && key_of(entry) >= $signed(threshold);
      place  = occupied;
      if (sampled_insert && !divert)
        for (int index = 0; index < occupied; index++)
          if (key_of(entry_bits[index]) > key_of(entry)) begin
            place = index;
            break;
          end

      clears += int'(sampled_clear && threshold_valid);
      if (sampled_clear)
        threshold_valid = 1'b0;

      // Entry registers
      if (pop && !sampled_insert) begin
        for (int index = 0; index < occupied; index++)
          move_entry(index, index + 1);
        model_count = occupied - 1;
      end else if (pop) begin
        for (int index = 0; index <= place - 2; index++)
          move_entry(index, index + 1);
        write_entry(place > 0 ? place - 1 : 0, entry);
        if (divert) begin
          model_count = occupied - 1;
          leave(entry, 1'b0);
        end
      end else if (sampled_insert && divert) begin
        if (occupied < ENTRIES)
          write_entry(occupied, entry);
        leave(entry, 1'b0);
      end else if (sampled_insert && occupied < ENTRIES) begin
        for (int index = occupied; index > place; index--)
          move_entry(index, index - 1);
        write_entry(place, entry);
        model_count = occupied + 1;
      end else if (sampled_insert) begin
        leaving = place == ENTRIES ? entry : entry_bits[ENTRIES-1];
        for (int index = ENTRIES - 1; index > place; index--)
          move_entry(index, index - 1);
        if (place < ENTRIES)
          write_entry(place, entry);
        leave(leaving, 1'b1);
        threshold_valid = 1'b1;
        threshold       = leaving[ENTRY_BITS-1:QUEUE_BITS];
        push_outs++;
      end

      // Credits
      model_credits = model_credits - int'(pop) + int'(sampled_credit);
      credits_owed  = credits_owed + int'(pop) - int'(head_credit);

      // Coverage
      pops           += int'(pop);
      insertions     += int'(sampled_insert && !divert);
      pop_insertions += int'(pop && sampled_insert);
      diverts        += int'(divert);
      full_cycles    += int'(occupied == ENTRIES);
    end

    sampled_reset_n = rst_n;
    sampled_insert  = ins_valid;
    sampled_data    = ins_data;
    sampled_credit  = head_credit;
    sampled_hold    = head_hold;
    sampled_clear   = spill_clear;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================
  function automatic string context_text();
    string threshold_text;
    threshold_text = threshold_valid ? $sformatf("0x%05h", threshold) : "clear";
    return $sformatf("(model count %0d, credits %0d, threshold %s, sampled ins_valid %0b ins_data 0x%08h hold %0b credit %0b clear %0b)",
                     model_count, model_credits, threshold_text,
                     sampled_insert, sampled_data, sampled_hold, sampled_credit, sampled_clear);
  endfunction

  function automatic void check_outputs();
    bit expected_active;

    // Outputs are defined from the cycle after the first edge that saw reset released
    if (!reset_seen || !sampled_reset_n)
      return;

    expected_active = model_count > 0 || sampled_insert;
    if (count !== COUNT_BITS'(model_count))
      fail($sformatf("count %0d, expected %0d %s", count, model_count, context_text()));
    if (head_valid !== model_head_valid())
      fail($sformatf("head_valid %b, expected %b %s", head_valid, model_head_valid(), context_text()));
    if (entry_known[0] && head_data !== entry_bits[0])
      fail($sformatf("head_data 0x%08h, expected 0x%08h with head_valid %b %s",
                     head_data, entry_bits[0], model_head_valid(), context_text()));
    if (out_valid !== model_out_valid)
      fail($sformatf("out_valid %b, expected %b %s", out_valid, model_out_valid, context_text()));
    if (out_known && (out_data !== model_out_data || out_pushed !== model_out_pushed))
      fail($sformatf("out_data 0x%08h out_pushed %b, expected 0x%08h and %b %s",
                     out_data, out_pushed, model_out_data, model_out_pushed, context_text()));
    if (tile_active !== expected_active)
      fail($sformatf("tile_active %b, expected %b %s", tile_active, expected_active, context_text()));

    if (entry_known[0] && model_count == 0)
      empty_head_checks++;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================
  // Inputs change after a falling edge. The model takes the rising edge and
  // the outputs are compared at the next falling edge.
  task automatic step();
    head_credit = rst_n && credits_owed > 0 && chance(credit_percent);
    @(negedge clk);
    cycle++;
    model_edge();
    check_outputs();
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
  endtask

  task automatic reset_tile(int low_cycles);
    // Stop insertions and pops first, so that a reset that acts one edge
    // late finds the same state
    ins_valid   = 1'b0;
    spill_clear = 1'b0;
    head_hold   = 1'b1;
    repeat (2)
      step();

    rst_n     = 1'b0;
    head_hold = 1'b0;
    repeat (low_cycles)
      step();

    rst_n = 1'b1;
    repeat (2)
      step();
    resets++;
  endtask

  // ==========================================================================
  // Sweep of entry positions
  // ==========================================================================
  function automatic logic [ENTRY_BITS-1:0] ordinary_entry();
    logic [KEY_BITS-1:0] key;
    key = KEY_BITS'(random_below(1 << KEY_BITS));
    if ($signed(key) >= $signed(SWEEP_THRESHOLD))
      key[KEY_BITS-2] = 1'b0;
    return {key, QUEUE_BITS'(random_below(1 << QUEUE_BITS))};
  endfunction

  function automatic logic [ENTRY_BITS-1:0] spill_entry(int position, int kind);
    return {SWEEP_THRESHOLD + KEY_BITS'(3 * position + kind), QUEUE_BITS'(32'hA00 + 32'h100 * kind + position)};
  endfunction

  task automatic settle();
    ins_valid = 1'b0;
    if (sampled_insert)
      step();
  endtask

  task automatic fill_to(int target);
    int needed;
    settle();
    needed = target - model_count;
    ins_valid = 1'b1;
    repeat (needed) begin
      ins_data = ordinary_entry();
      step();
    end
    settle();
  endtask

  task automatic pop_to(int target);
    int count_after;
    settle();
    while (model_count > target) begin
      count_after = model_count - int'(model_head_valid());
      head_hold   = count_after <= target;
      step();
    end
    head_hold = 1'b1;
  endtask

  task automatic move_count_to(int target);
    if (model_count < target)
      fill_to(target);
    else
      pop_to(target);
  endtask

  task automatic divert_entry(logic [ENTRY_BITS-1:0] entry);
    int diverts_before;
    settle();
    diverts_before = diverts;
    ins_valid      = 1'b1;
    ins_data       = entry;
    step();
    settle();
    if (diverts != diverts_before + 1)
      fail($sformatf("sweep: entry 0x%08h was not diverted %s", entry, context_text()));
  endtask

  task automatic run_sweep();
    logic [ENTRY_BITS-1:0] left_bits;
    logic [ENTRY_BITS-1:0] own_bits;
    logic [ENTRY_BITS-1:0] right_bits;

    credit_percent = 100;
    head_hold      = 1'b1;
    repeat (2)
      step();

    // Threshold from a push-out of the largest key
    fill_to(ENTRIES);
    ins_valid = 1'b1;
    ins_data  = {SWEEP_THRESHOLD, QUEUE_BITS'(0)};
    step();
    settle();
    if (push_outs != 1 || !threshold_valid || threshold != SWEEP_THRESHOLD)
      fail($sformatf("sweep: push-out did not set the threshold %s", context_text()));

    // Make an empty entry differ from its neighbours, give it the chance of
    // a wrong edge at a pop and at an insertion, then carry it to the head
    for (int position = 0; position < ENTRIES; position++) begin
      left_bits  = spill_entry(position, 0);
      own_bits   = spill_entry(position, 1);
      right_bits = spill_entry(position, 2);

      // Right neighbour
      if (position < ENTRIES - 1) begin
        move_count_to(position + 1);
        divert_entry(right_bits);
        pop_to(position);
      end else begin
        move_count_to(position);
      end

      // Entry itself
      divert_entry(own_bits);

      // Left neighbour, then an insertion with both empty
      if (position > 0) begin
        pop_to(position - 1);
        divert_entry(left_bits);
        fill_to(position);
      end

      // Drain
      pop_to(0);
      step();
      if (!entry_known[0] || entry_bits[0] !== own_bits)
        fail($sformatf("sweep: entry %0d did not reach the head %s", position, context_text()));
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  function automatic logic [ENTRY_BITS-1:0] random_entry(int key_mode, logic [KEY_BITS-1:0] base);
    logic [KEY_BITS-1:0] key;
    case (key_mode)
      0:       key = KEY_BITS'(random_below(1 << KEY_BITS));
      1:       key = base + KEY_BITS'(random_below(4));
      2: case (random_below(7))
           0:       key = 20'h8_0000;
           1:       key = 20'h8_0001;
           2:       key = 20'hF_FFFF;
           3:       key = 20'h0_0000;
           4:       key = 20'h0_0001;
           5:       key = 20'h7_FFFE;
           default: key = 20'h7_FFFF;
         endcase
      default: key = threshold_valid ? threshold + KEY_BITS'(random_below(5)) - KEY_BITS'(2)
                                     : base + KEY_BITS'(random_below(64));
    endcase
    return {key, QUEUE_BITS'(random_below(1 << QUEUE_BITS))};
  endfunction

  task automatic run_random(int cycles);
    int                  phase_left = 0;
    int                  insert_percent;
    int                  hold_percent;
    int                  clear_percent;
    int                  key_mode;
    logic [KEY_BITS-1:0] base;

    repeat (cycles) begin
      // New phase
      if (phase_left == 0) begin
        phase_left     = 50 + random_below(600);
        insert_percent = random_below(101);
        hold_percent   = chance(40) ? 0 : random_below(90);
        credit_percent = chance(20) ? random_below(10) : 20 + random_below(81);
        clear_percent  = chance(50) ? 0 : 1 + random_below(4);
        key_mode       = random_below(4);
        base           = KEY_BITS'(random_below(1 << KEY_BITS));
        if (chance(3))
          reset_tile(1 + random_below(4));
      end
      phase_left--;

      // Inputs of the cycle
      ins_valid   = chance(insert_percent);
      ins_data    = random_entry(key_mode, base);
      head_hold   = chance(hold_percent);
      // A clear sampled with an insertion that pushes out is left unordered
      // by the specification, so it is kept away from a full array
      spill_clear = chance(clear_percent)
                    && !(ins_valid && model_count + int'(sampled_insert) >= ENTRIES - 1);
      step();
    end

    // Drain
    ins_valid      = 1'b0;
    spill_clear    = 1'b0;
    head_hold      = 1'b0;
    credit_percent = 100;
    pop_to(0);
    repeat (4)
      step();

    if (push_outs == 0 || diverts == 0 || pop_insertions == 0 || full_cycles == 0 || clears == 0)
      fail($sformatf("random traffic missed a case: push-outs %0d, diverts %0d, pops with insertion %0d, full cycles %0d, clears %0d",
                     push_outs, diverts, pop_insertions, full_cycles, clears));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    int random_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_cycles = RANDOM_CYCLES;
    void'($value$plusargs("cycles=%d", random_cycles));
    watchdog_cycles = 200000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    fork
      begin
        #(real'(watchdog_cycles + 100) * clk_period_ns);
        fail("watchdog: simulation time ran out");
      end
    join_none

    // Reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      step();
    rst_n = 1'b1;
    repeat (2)
      step();
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "sweep":  run_sweep();
      "random": run_random(random_cycles);
      default:  fail($sformatf("unknown test '%s'", test_name));
    endcase

    note($sformatf("pops %0d, insertions %0d, pops with insertion %0d, diverts %0d, push-outs %0d",
                   pops, insertions, pop_insertions, diverts, push_outs));
    note($sformatf("full-array cycles %0d, threshold clears %0d, empty-head checks %0d, resets %0d",
                   full_cycles, clears, empty_head_checks, resets));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
