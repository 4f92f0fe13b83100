// ============================================================================
// tsort_tb.sv : self-checking top-level testbench of the tag sorter
// ============================================================================
`timescale 1ns/1ps

module tsort_tb;

  import tsort_pkg::*;
  import tsort_model_pkg::*;
  import tsort_sram_fault_pkg::*;

  // ==========================================================================
  // Register map and limits
  // ==========================================================================
  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_BIN_SHIFT     = 12'h004;
  localparam logic [11:0] ADDRESS_TILE_ENABLE   = 12'h008;
  localparam logic [11:0] ADDRESS_MBIST_CONTROL = 12'h00C;
  localparam logic [11:0] ADDRESS_MBIST_STATUS  = 12'h010;
  localparam logic [11:0] ADDRESS_TILE_STATUS   = 12'h040;
  localparam logic [11:0] ADDRESS_VIRTUAL_TIME  = 12'h060;
  localparam logic [11:0] ADDRESS_ENQ_COUNT     = 12'h080;
  localparam logic [11:0] ADDRESS_DEQ_COUNT     = 12'h0A0;
  localparam logic [11:0] ADDRESS_REFILL_COUNT  = 12'h0C0;
  localparam logic [31:0] ID_VALUE              = 32'h5453_0480;
  localparam int          STATUS_ENQ_READY      = 17;
  localparam int          STATUS_SLOT_STALL     = 18;

  localparam real    RESET_MINIMUM_NS   = 20.0;
  localparam int     POWER_UP_EDGES     = 4;
  localparam int     CORE_RELEASE_EDGES = 3;
  localparam int     BUS_RELEASE_EDGES  = 2;
  localparam int     AHB_TIMEOUT        = 400;
  localparam int     LATENCY_LIMIT      = 5;
  localparam int     SPEC_LATENCY       = 4;
  localparam int     RESET_QUIET_EDGES  = 3;
  localparam longint NEVER              = 64'h7FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  clk_period_ns = 1.25;
  real  hclk_half_ns  = 1.252;
  logic clk           = 1'b0;
  logic hclk          = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // hclk runs 0.16% slower than 2.5 ns, so its phase drifts across clk. A
  // test can stretch one low phase by hclk_stretch_ns, with the bus idle, to
  // set the phase of the edges that follow.
  real hclk_stretch_ns = 0.0;

  initial begin
    #0.37;
    forever begin
      #(hclk_half_ns) hclk = ~hclk;
      if (!hclk && hclk_stretch_ns > 0.0) begin
        #(hclk_stretch_ns);
        hclk_stretch_ns = 0.0;
      end
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                        rst_n      = 1'b0;
  logic                        hrst_n     = 1'b0;
  logic [TILES-1:0]            enq_valid  = '0;
  logic [TILES-1:0]            enq_ready;
  logic [TILES*ENTRY_BITS-1:0] enq_data   = '0;
  logic [TILES-1:0]            deq_valid;
  logic [TILES-1:0]            deq_ready  = '0;
  logic [TILES*ENTRY_BITS-1:0] deq_data;
  logic                        ahb_hsel   = 1'b0;
  logic [11:0]                 ahb_haddr  = '0;
  logic [1:0]                  ahb_htrans = 2'b00;
  logic                        ahb_hwrite = 1'b0;
  logic [2:0]                  ahb_hsize  = 3'd2;
  logic [31:0]                 ahb_hwdata = '0;
  logic                        ahb_hready;
  logic                        ahb_hreadyout;
  logic [31:0]                 ahb_hrdata;
  logic                        ahb_hresp;
  logic                        test_mode  = 1'b0;
  logic                        scan_en    = 1'b0;
  logic [TOP_CHAINS-1:0]       scan_in    = '0;
  logic [TOP_CHAINS-1:0]       scan_out;

  // Single-slave bus, except where a test forces another slave's wait state
  logic bus_ready_forced = 1'b0;
  assign ahb_hready = bus_ready_forced ? 1'b0 : ahb_hreadyout;

  tsort dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_data      (enq_data),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_data      (deq_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  // The bench samples and drives on falling edges. At the falling edge after
  // rising edge k, edge_count is k and a transfer decided there takes place
  // at edge k + 1.
  longint edge_count        = 0;
  longint hclk_edges        = 0;
  longint core_reset_edge   = 0;
  longint core_release_edge = NEVER;
  longint quiet_from_edge   = NEVER;
  longint bus_release_edge  = NEVER;
  bit     core_sampled      = 1'b0;
  bit     bus_sampled       = 1'b0;
  bit     bus_reset_seen    = 1'b0;
  bit     core_powered_up   = 1'b0;
  bit     bus_powered_up    = 1'b0;
  event   cycle_done;

  string  test_name = "workload";
  int     failures  = 0;
  int     seed      = 1;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL: %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", edge_count);
    if (failures != 0)
      $display("BENCH FAIL: %0d failed checks in test %s", failures, test_name);
    else
      $display("BENCH PASS");
    $finish;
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
    return int'(random_state[40:9] % limit);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_below(high - low));
  endfunction

  // ==========================================================================
  // Edge counters and reset tracking
  // ==========================================================================
  // The state is unknown until the power-up reset has acted, so the ports
  // are judged from POWER_UP_EDGES on then, and from the assertion after it.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n && !core_sampled)
      core_release_edge <= edge_count + 1 + CORE_RELEASE_EDGES;
    core_sampled <= rst_n;
    if (edge_count >= core_release_edge)
      core_powered_up <= 1'b1;
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (hrst_n && !bus_sampled)
      bus_release_edge <= hclk_edges + 1 + BUS_RELEASE_EDGES;
    bus_sampled <= hrst_n;
    if (hclk_edges >= bus_release_edge)
      bus_powered_up <= 1'b1;
  end

  // Register port in reset: ready and OKAY at every hclk edge from the
  // assertion on
  always @(posedge hclk) begin
    if (bus_powered_up && hrst_n === 1'b0) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low at an hclk edge while hrst_n is low");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp ERROR at an hclk edge while hrst_n is low");
    end
  end

  always @(negedge rst_n) begin
    core_reset_edge = edge_count;
    core_release_edge = NEVER;
    quiet_from_edge = edge_count + RESET_QUIET_EDGES;
    clear_groups();
  end

  always @(negedge hrst_n) begin
    bus_release_edge = NEVER;
    bus_reset_seen = 1'b1;
  end

  // Bin memories stay idle from the third edge after rst_n falls until the
  // core release edge. The lanes hold their reset values from the second
  // edge, so a later access is a pending one that the reset did not cancel.
  longint reset_reads_before  = 0;
  longint reset_writes_before = 0;

  always @(negedge clk) begin
    if (edge_count >= quiet_from_edge && edge_count <= core_release_edge) begin
      if (write_accesses != reset_writes_before)
        fail($sformatf("%0d bin memory write(s) at edge %0d of a core reset", write_accesses - reset_writes_before,
                       edge_count - core_reset_edge));
      if (read_accesses != reset_reads_before)
        fail($sformatf("%0d bin memory read(s) at edge %0d of a core reset", read_accesses - reset_reads_before,
                       edge_count - core_reset_edge));
    end
    reset_writes_before = write_accesses;
    reset_reads_before = read_accesses;
  end

  function automatic bit core_blocked();
    return !rst_n || edge_count < core_release_edge;
  endfunction

  // ==========================================================================
  // Group state
  // ==========================================================================
  typedef enum int {DEQ_LOW, DEQ_HIGH, DEQ_RANDOM} deq_mode_t;
  typedef enum int {SOURCE_OFF, SOURCE_LAST_DEQUEUED, SOURCE_HIGHEST_DEQUEUED, SOURCE_LAST_ENQUEUED} source_t;

  typedef struct {
    logic [KEY_BITS-1:0]   tag;
    logic [QUEUE_BITS-1:0] queue;
    longint                not_before;
  } request_t;

  typedef struct {
    int low;
    int high;
    int weight;
  } offset_range_t;

  typedef struct {
    entry_t e;
    longint insert_edge;
  } model_insert_t;

  request_t              pending[TILES][$];
  bit                    presenting[TILES];
  request_t              presented[TILES];
  logic [QUEUE_BITS-1:0] next_queue[TILES];
  int                    enq_percent[TILES];
  source_t               source[TILES];
  longint                source_from_edge[TILES];
  offset_range_t         source_ranges[TILES][$];
  logic [KEY_BITS-1:0]   reference[TILES];
  logic [KEY_BITS-1:0]   last_enqueued[TILES];
  longint                span_skips[TILES];

  deq_mode_t             deq_mode[TILES];
  int                    deq_percent[TILES];
  longint                deq_from_edge[TILES];
  int                    deq_budget[TILES];
  bit                    deq_stalled[TILES];
  logic [ENTRY_BITS-1:0] deq_stalled_data[TILES];
  bit                    deq_fresh[TILES];
  longint                deq_appear_edge[TILES];
  int                    last_latency[TILES];
  bit                    deq_logging[TILES];
  logic [ENTRY_BITS-1:0] deq_log[TILES][$];

  tsort_scoreboard       board[TILES];
  tsort_group_model      model[TILES];
  bit                    model_on[TILES];
  model_insert_t         model_inserts[TILES][$];

  bit                    resume_watch[TILES];
  int                    resume_gap[TILES];
  bit                    resume_stalled[TILES];
  logic [1:0]            ready_history[TILES];

  longint                enq_since_reset[TILES];
  longint                deq_since_reset[TILES];
  longint                ready_low_cycles[TILES];
  bit                    stall_possible[TILES];
  longint                last_accept_edge[TILES];
  int                    bin_shift = BIN_SHIFT_RESET;

  initial begin
    for (int g = 0; g < TILES; g++) begin
      board[g] = new(g, BIN_SHIFT_RESET);
      model[g] = new(BIN_SHIFT_RESET);
      next_queue[g] = '0;
      enq_percent[g] = 100;
      source[g] = SOURCE_OFF;
      source_from_edge[g] = 0;
      reference[g] = '0;
      last_enqueued[g] = '0;
      span_skips[g] = 0;
      deq_mode[g] = DEQ_HIGH;
      deq_percent[g] = 100;
      deq_from_edge[g] = 0;
      deq_budget[g] = -1;
      deq_logging[g] = 1'b0;
      model_on[g] = 1'b0;
      resume_watch[g] = 1'b0;
      ready_low_cycles[g] = 0;
      last_accept_edge[g] = 0;
      last_latency[g] = 0;
      deq_appear_edge[g] = 0;
      span_skips[g] = 0;
    end
    clear_groups();
  end

  // A core reset drops every entry in the design and the bench
  function automatic void clear_groups();
    bin_shift = BIN_SHIFT_RESET;
    for (int g = 0; g < TILES; g++) begin
      model[g].shift_register = BIN_SHIFT_RESET;
      board[g].shift = BIN_SHIFT_RESET;
      board[g].clear();
      model[g].reset();
      model_inserts[g].delete();
      pending[g].delete();
      presenting[g] = 1'b0;
      source[g] = SOURCE_OFF;
      enq_percent[g] = 100;
      deq_stalled[g] = 1'b0;
      deq_fresh[g] = 1'b1;
      resume_gap[g] = 0;
      resume_stalled[g] = 1'b0;
      ready_history[g] = '0;
      stall_possible[g] = 1'b0;
      enq_since_reset[g] = 0;
      deq_since_reset[g] = 0;
    end
  endfunction

  // ==========================================================================
  // Enqueue and dequeue driver
  // ==========================================================================
  function automatic bit generate_tag(int g, output logic [KEY_BITS-1:0] tag);
    int total;
    int pick;
    int offset;
    logic [KEY_BITS-1:0] base;

    total = 0;
    foreach (source_ranges[g][i])
      total += source_ranges[g][i].weight;
    pick = random_range(0, total);
    offset = 0;
    foreach (source_ranges[g][i]) begin
      if (pick < source_ranges[g][i].weight) begin
        offset = random_range(source_ranges[g][i].low, source_ranges[g][i].high);
        break;
      end
      pick -= source_ranges[g][i].weight;
    end

    case (source[g])
      SOURCE_LAST_DEQUEUED: base = board[g].have_last_tag ? board[g].last_tag : reference[g];
      SOURCE_LAST_ENQUEUED: base = last_enqueued[g];
      default:              base = reference[g];
    endcase

    // Stay inside the span in which the order is exact
    for (int attempt = 0; attempt < 4; attempt++) begin
      tag = base + (KEY_BITS)'(offset);
      if (board[g].within_span(tag))
        return 1'b1;
      offset = offset / 4;
    end
    span_skips[g]++;
    return 1'b0;
  endfunction

  function automatic bit next_request(int g, longint transfer_edge, output request_t r);
    if (source[g] != SOURCE_OFF && transfer_edge >= source_from_edge[g]) begin
      if (random_below(100) >= enq_percent[g])
        return 1'b0;
      if (!generate_tag(g, r.tag))
        return 1'b0;
      r.queue = next_queue[g]++;
      r.not_before = 0;
      return 1'b1;
    end
    if (pending[g].size() == 0 || pending[g][0].not_before > transfer_edge)
      return 1'b0;
    if (enq_percent[g] < 100 && random_below(100) >= enq_percent[g])
      return 1'b0;
    r = pending[g].pop_front();
    return 1'b1;
  endfunction

  function automatic bit choose_ready(int g, longint transfer_edge);
    if (transfer_edge < deq_from_edge[g] || deq_budget[g] == 0)
      return 1'b0;
    case (deq_mode[g])
      DEQ_LOW:  return 1'b0;
      DEQ_HIGH: return 1'b1;
      default:  return random_below(100) < deq_percent[g];
    endcase
  endfunction

  function automatic void accept_entry(int g, request_t r, longint transfer_edge);
    entry_t e;
    model_insert_t m;
    e = board[g].add(r.tag, r.queue, transfer_edge);
    last_enqueued[g] = r.tag;
    last_accept_edge[g] = transfer_edge;
    enq_since_reset[g]++;
    if (model_on[g]) begin
      m.e = e;
      m.insert_edge = transfer_edge + 3;
      model_inserts[g].push_back(m);
    end
  endfunction

  function automatic void dequeue_entry(int g, logic [ENTRY_BITS-1:0] data, longint transfer_edge);
    entry_t e;
    entry_t modelled;
    string problem;
    problem = board[g].remove(data[31:12], data[11:0], transfer_edge, e);
    if (problem != "")
      fail(problem);
    else
      last_latency[g] = int'(deq_appear_edge[g] - e.edge_number);
    if (tag_difference(data[31:12], reference[g]) > 0)
      reference[g] = data[31:12];
    if (deq_logging[g])
      deq_log[g].push_back(data);
    deq_since_reset[g]++;
    if (model_on[g]) begin
      feed_model(g, NEVER);
      void'(model[g].dequeue(modelled));
    end
  endfunction

  function automatic void feed_model(int g, longint up_to_edge);
    int slot;
    while (model_inserts[g].size() != 0 && model_inserts[g][0].insert_edge <= up_to_edge)
      void'(model[g].enqueue(model_inserts[g].pop_front().e, slot));
  endfunction

  // After a slot-0 refill or a rotation the head is held for exactly the
  // refill's insertions, so with the output stage empty the first pop reaches
  // deq_valid one edge after the last entry is in the array. Enqueue stays
  // stalled until then, so enq_ready must still be low after the edge before
  // that one. Jumps may hold the head longer, so only chosen cases are watched.
  localparam int RESUME_GAP_MINIMUM = 8;

  function automatic void check_resume(int g);
    if (deq_valid[g] !== 1'b1) begin
      resume_gap[g]++;
      if (enq_ready[g] !== 1'b1)
        resume_stalled[g] = 1'b1;
    end
    else begin
      if (resume_watch[g] && resume_gap[g] >= RESUME_GAP_MINIMUM && resume_stalled[g] && ready_history[g][1] === 1'b1)
        fail($sformatf("group %0d resumed enqueue at edge %0d, before the last refill entry was in the array (first pop at edge %0d)",
                       g, edge_count - 2, edge_count));
      resume_gap[g] = 0;
      resume_stalled[g] = 1'b0;
    end
    ready_history[g] = {ready_history[g][0], enq_ready[g]};
  endfunction

  function automatic void drive_group(int g);
    longint transfer_edge;
    logic [ENTRY_BITS-1:0] data;
    bit ready;
    request_t r;

    transfer_edge = edge_count + 1;
    data = deq_data[g*ENTRY_BITS +: ENTRY_BITS];

    // Reset: no transfers, and both handshakes low from the assertion on
    if (core_blocked()) begin
      if ((rst_n || core_powered_up || edge_count >= core_reset_edge + POWER_UP_EDGES) && edge_count < core_release_edge) begin
        if (enq_ready[g] !== 1'b0)
          fail($sformatf("enq_ready[%0d] is %b while the core is in reset", g, enq_ready[g]));
        if (deq_valid[g] !== 1'b0)
          fail($sformatf("deq_valid[%0d] is %b while the core is in reset", g, deq_valid[g]));
      end
      presenting[g] = 1'b0;
      enq_valid[g] = 1'b0;
      deq_ready[g] = 1'b0;
      deq_stalled[g] = 1'b0;
      deq_fresh[g] = 1'b1;
      return;
    end

    if (model_on[g])
      feed_model(g, edge_count);
    check_resume(g);

    // Dequeue side
    if (deq_stalled[g]) begin
      if (deq_valid[g] !== 1'b1)
        fail($sformatf("deq_valid[%0d] fell without a transfer", g));
      else if (data !== deq_stalled_data[g])
        fail($sformatf("deq_data of group %0d changed from 0x%08h to 0x%08h while stalled", g,
                       deq_stalled_data[g], data));
    end
    if (deq_valid[g] === 1'b1 && deq_fresh[g])
      deq_appear_edge[g] = edge_count;
    ready = choose_ready(g, transfer_edge);
    deq_ready[g] = ready;
    if (deq_valid[g] === 1'b1 && ready) begin
      dequeue_entry(g, data, transfer_edge);
      if (deq_budget[g] > 0)
        deq_budget[g]--;
      deq_fresh[g] = 1'b1;
    end
    else
      deq_fresh[g] = deq_valid[g] !== 1'b1;
    deq_stalled[g] = deq_valid[g] === 1'b1 && !ready;
    deq_stalled_data[g] = data;

    // Enqueue side: valid and data hold until the transfer
    if (!presenting[g] && next_request(g, transfer_edge, r)) begin
      presenting[g] = 1'b1;
      presented[g] = r;
    end
    enq_valid[g] = presenting[g];
    if (presenting[g])
      enq_data[g*ENTRY_BITS +: ENTRY_BITS] = {presented[g].tag, presented[g].queue};
    else
      enq_data[g*ENTRY_BITS +: ENTRY_BITS] = ENTRY_BITS'(random_below(32'hFFFF_FFFF));
    if (enq_ready[g] !== 1'b1) begin
      ready_low_cycles[g]++;
      stall_possible[g] = 1'b1;
    end
    if (presenting[g] && enq_ready[g] === 1'b1) begin
      accept_entry(g, presented[g], transfer_edge);
      presenting[g] = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    for (int g = 0; g < TILES; g++)
      drive_group(g);
    -> cycle_done;
  end

  // ==========================================================================
  // Group helpers for tests
  // ==========================================================================
  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(cycle_done);
  endtask

  function automatic void put(int g, logic [KEY_BITS-1:0] tag, longint not_before = 0);
    request_t r;
    r.tag = tag;
    r.queue = next_queue[g]++;
    r.not_before = not_before;
    pending[g].push_back(r);
  endfunction

  function automatic void set_deq(int g, deq_mode_t mode, int percent = 100, longint from_edge = 0,
                                  int budget = -1);
    deq_mode[g] = mode;
    deq_percent[g] = percent;
    deq_from_edge[g] = from_edge;
    deq_budget[g] = budget;
  endfunction

  function automatic void set_source(int g, source_t kind, int low, int high, longint from_edge = 0,
                                     int percent = 100);
    offset_range_t range;
    source_ranges[g].delete();
    range.low = low;
    range.high = high;
    range.weight = 1;
    source_ranges[g].push_back(range);
    source[g] = kind;
    source_from_edge[g] = from_edge;
    enq_percent[g] = percent;
  endfunction

  function automatic void add_source_range(int g, int low, int high, int weight);
    offset_range_t range;
    range.low = low;
    range.high = high;
    range.weight = weight;
    source_ranges[g].push_back(range);
  endfunction

  function automatic bit group_idle(int g);
    return pending[g].size() == 0 && !presenting[g] && board[g].count() == 0;
  endfunction

  task automatic wait_accepted(int g, int limit, string what);
    int cycles;
    cycles = 0;
    while (pending[g].size() != 0 || presenting[g]) begin
      wait_cycles(1);
      if (++cycles > limit) begin
        fail($sformatf("%s: group %0d still has %0d entries to enqueue after %0d cycles", what, g,
                       pending[g].size() + presenting[g], limit));
        return;
      end
    end
  endtask

  task automatic drain(int g, int limit, string what);
    int cycles;
    source[g] = SOURCE_OFF;
    set_deq(g, DEQ_HIGH);
    cycles = 0;
    while (!group_idle(g)) begin
      wait_cycles(1);
      if (++cycles > limit) begin
        fail($sformatf("%s: group %0d still holds %0d entries after %0d cycles", what, g, board[g].count(), limit));
        return;
      end
    end
    wait_cycles(8);
    if (deq_valid[g] !== 1'b0)
      fail($sformatf("%s: group %0d shows deq_valid after it was drained", what, g));
  endtask

  task automatic drain_all(int limit, string what);
    int cycles;
    bit busy;
    for (int g = 0; g < TILES; g++) begin
      source[g] = SOURCE_OFF;
      set_deq(g, DEQ_HIGH);
    end
    cycles = 0;
    do begin
      busy = 1'b0;
      for (int g = 0; g < TILES; g++)
        busy |= !group_idle(g);
      if (busy) begin
        wait_cycles(1);
        if (++cycles > limit) begin
          for (int g = 0; g < TILES; g++)
            if (!group_idle(g))
              fail($sformatf("%s: group %0d still holds %0d entries (%0d to enqueue) after %0d cycles", what, g,
                             board[g].count(), pending[g].size(), limit));
          return;
        end
      end
    end while (busy);
    wait_cycles(8);
    if (deq_valid !== '0)
      fail($sformatf("%s: deq_valid is 0x%02h after every group was drained", what, deq_valid));
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    bit          error;
    bit          abandoned;
    bit          timed_out;
    logic [31:0] data;
    int          wait_states;
    longint      address_edge;
  } ahb_response_t;

  // One transfer, driven on falling hclk edges; an hrst_n pulse abandons it
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output ahb_response_t response, input logic [2:0] size = 3'd2,
                              input logic [1:0] trans = 2'b10, input bit select = 1'b1,
                              input longint at_edge = 0, input bit in_bus_reset = 1'b0);
    int cycles;
    bit error_cycle;

    response.error = 1'b0;
    response.abandoned = 1'b0;
    response.timed_out = 1'b0;
    response.data = '0;
    response.wait_states = 0;
    @(negedge hclk);
    while (hclk_edges + 1 < at_edge)
      @(negedge hclk);
    bus_reset_seen = 1'b0;

    // Address phase, held until the bus is ready
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    cycles = 0;
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
      if (bus_reset_seen && !in_bus_reset) begin
        response.abandoned = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
      if (++cycles > AHB_TIMEOUT) begin
        fail($sformatf("AHB address phase to 0x%03h never taken", address));
        response.timed_out = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
    end
    response.address_edge = hclk_edges + 1;
    @(negedge hclk);

    // Data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    error_cycle = 1'b0;
    cycles = 0;
    forever begin
      if (!in_bus_reset && (bus_reset_seen || hrst_n !== 1'b1)) begin
        response.abandoned = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        response.error = ahb_hresp === 1'b1;
        response.data = ahb_hrdata;
        if (response.error && !error_cycle)
          fail($sformatf("ERROR response to 0x%03h without its first cycle", address));
        break;
      end
      if (ahb_hresp === 1'b1)
        error_cycle = 1'b1;
      else if (error_cycle)
        fail($sformatf("hresp fell during the ERROR response to 0x%03h", address));
      response.wait_states++;
      if (++cycles > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer to 0x%03h never completed", address));
        response.timed_out = 1'b1;
        break;
      end
      @(negedge hclk);
    end
  endtask

  // Register accesses from parallel group threads take turns on the bus
  bit bus_owned = 1'b0;

  task automatic bus_acquire();
    while (bus_owned)
      @(negedge hclk);
    bus_owned = 1'b1;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, string what = "");
    ahb_response_t r;
    bus_acquire();
    ahb_transfer(1'b1, address, value, r);
    bus_owned = 1'b0;
    if (r.error || r.abandoned)
      fail($sformatf("write of 0x%08h to 0x%03h %s got %s", value, address, what, r.error ? "ERROR" : "no response"));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input string what = "");
    ahb_response_t r;
    bus_acquire();
    ahb_transfer(1'b0, address, '0, r);
    bus_owned = 1'b0;
    if (r.error || r.abandoned)
      fail($sformatf("read of 0x%03h %s got %s", address, what, r.error ? "ERROR" : "no response"));
    value = r.data;
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value, what);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // SLOT_STALL can be set only by a cycle with enq_ready low, which the
  // bench must have seen before the read or while it was under way
  task automatic read_tile_status(int g, output logic [31:0] value, input string what);
    bit low_seen;
    low_seen = stall_possible[g];
    stall_possible[g] = 1'b0;
    reg_read(ADDRESS_TILE_STATUS + 12'(4 * g), value, what);
    low_seen |= stall_possible[g];
    if (value[31:STATUS_SLOT_STALL+1] != 0)
      fail($sformatf("%s: TILE_STATUS %0d reads 0x%08h, unused bits set", what, g, value));
    if (value[STATUS_SLOT_STALL] && !low_seen)
      fail($sformatf("%s: TILE_STATUS %0d reads 0x%08h, SLOT_STALL set with enq_ready never low", what, g, value));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] address, logic [31:0] value, string what,
                                  logic [2:0] size = 3'd2);
    ahb_response_t r;
    ahb_transfer(write, address, value, r, size);
    if (!r.error)
      fail($sformatf("%s: %s of 0x%03h (size %0d) got OKAY, expected ERROR", what, write ? "write" : "read",
                     address, size));
  endtask

  task automatic set_bin_shift(int shift);
    reg_write(ADDRESS_BIN_SHIFT, shift, "BIN_SHIFT");
    bin_shift = shift;
    for (int g = 0; g < TILES; g++) begin
      model[g].shift_register = shift;
      board[g].shift = shift;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic start_resets(real length_ns);
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(length_ns);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hrst_n = 1'b1;
    wait (edge_count >= core_release_edge && hclk_edges >= bus_release_edge);
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Full-load workload and partial load
  // ==========================================================================
  localparam int WORKLOAD_SHIFT     = 16;
  localparam int WORKLOAD_INCREMENT = 1024;
  localparam int MOVED_MINIMUM      = 24;
  localparam int MOVED_SEGMENT      = 500;

  task automatic run_full_rate(logic [TILES-1:0] groups, string figure_prefix);
    int            fill;
    int            lag;
    int            window;
    longint        start_edge;
    longint        deq_before[TILES];
    longint        deq_after[TILES];
    longint        enq_before[TILES];
    longint        moved_before;
    longint        inserted_before;
    longint        segment_moved;
    longint        segment_inserted;
    longint        reads_before;
    longint        writes_before;
    real           from_ns;
    real           to_ns;
    real           gtags;
    real           moved_average;
    longint        total_dequeued;
    logic [KEY_BITS-1:0] base;
    logic [31:0]   value;

    fill = ENTRIES + CREDITS;
    lag = 3;
    window = 2000;
    void'($value$plusargs("fill=%d", fill));
    void'($value$plusargs("lag=%d", lag));
    void'($value$plusargs("window=%d", window));

    set_bin_shift(WORKLOAD_SHIFT);

    // Fill every tile with deq_ready low
    for (int g = 0; g < TILES; g++) begin
      if (!groups[g])
        continue;
      base = {4'(random_below(16)), 16'h0000} + 20'(random_below(256));
      reference[g] = base;
      model_on[g] = 1'b1;
      set_deq(g, DEQ_LOW);
      for (int i = 0; i < fill; i++)
        put(g, base + 20'(random_below(WORKLOAD_INCREMENT)));
    end
    for (int g = 0; g < TILES; g++)
      if (groups[g])
        wait_accepted(g, 400, "workload fill");
    wait_cycles(20);

    // One enqueue and one dequeue every cycle on every loaded group
    start_edge = edge_count + 2;
    for (int g = 0; g < TILES; g++) begin
      if (!groups[g])
        continue;
      set_deq(g, DEQ_HIGH, 100, start_edge);
      set_source(g, SOURCE_LAST_DEQUEUED, 0, WORKLOAD_INCREMENT, start_edge + lag);
    end
    wait_cycles(300);

    for (int g = 0; g < TILES; g++) begin
      deq_before[g] = deq_since_reset[g];
      enq_before[g] = enq_since_reset[g];
    end
    moved_before = 0;
    inserted_before = 0;
    for (int g = 0; g < TILES; g++) begin
      moved_before += model[g].moved;
      inserted_before += model[g].insertions;
    end
    reads_before = read_accesses;
    writes_before = write_accesses;
    from_ns = $realtime;

    for (int segment = 0; segment < window / MOVED_SEGMENT; segment++) begin
      segment_moved = 0;
      segment_inserted = 0;
      for (int g = 0; g < TILES; g++) begin
        segment_moved -= model[g].moved;
        segment_inserted -= model[g].insertions;
      end
      wait_cycles(MOVED_SEGMENT);
      for (int g = 0; g < TILES; g++) begin
        segment_moved += model[g].moved;
        segment_inserted += model[g].insertions;
      end
      if (segment_inserted == 0 || segment_moved < MOVED_MINIMUM * segment_inserted)
        fail($sformatf("%s: %0d entries moved for %0d insertions in segment %0d, below %0d per insertion",
                       figure_prefix, segment_moved, segment_inserted, segment, MOVED_MINIMUM));
    end
    to_ns = $realtime;
    window = (window / MOVED_SEGMENT) * MOVED_SEGMENT;

    total_dequeued = 0;
    for (int g = 0; g < TILES; g++) begin
      deq_after[g] = deq_since_reset[g] - deq_before[g];
      total_dequeued += deq_after[g];
      if (!groups[g])
        continue;
      if (deq_after[g] != window)
        fail($sformatf("%s: group %0d dequeued %0d entries in %0d cycles", figure_prefix, g, deq_after[g], window));
      if (enq_since_reset[g] - enq_before[g] != window)
        fail($sformatf("%s: group %0d enqueued %0d entries in %0d cycles", figure_prefix, g,
                       enq_since_reset[g] - enq_before[g], window));
    end
    if (read_accesses != reads_before || write_accesses != writes_before)
      fail($sformatf("%s: %0d SRAM reads and %0d writes in a window without spill or refill", figure_prefix,
                     read_accesses - reads_before, write_accesses - writes_before));

    moved_average = 0.0;
    for (int g = 0; g < TILES; g++)
      moved_average += real'(model[g].moved);
    moved_average = (moved_average - real'(moved_before));
    segment_inserted = -inserted_before;
    for (int g = 0; g < TILES; g++)
      segment_inserted += model[g].insertions;
    moved_average = moved_average / real'(segment_inserted);
    gtags = real'(total_dequeued) / (real'(window) * clk_period_ns);

    $display("FIGURE %sgtags_per_s %0.3f", figure_prefix, gtags);
    $display("FIGURE %smoved_per_insert %0.2f", figure_prefix, moved_average);
    $display("FIGURE %spower_from_ns %0.3f", figure_prefix, from_ns);
    $display("FIGURE %spower_to_ns %0.3f", figure_prefix, to_ns);

    // Array still full, no refill at any point
    for (int g = 0; g < TILES; g++) begin
      if (!groups[g])
        continue;
      reg_read(ADDRESS_TILE_STATUS + 12'(4 * g), value, "TILE_STATUS");
      if (value[7:0] < ENTRIES - CREDITS || value[15:8] != 8'h00)
        fail($sformatf("%s: group %0d TILE_STATUS 0x%08h, expected a full array and no slot in use", figure_prefix,
                       g, value));
      reg_check(ADDRESS_REFILL_COUNT + 12'(4 * g), 0, $sformatf("%s refills of group %0d", figure_prefix, g));
    end

    drain_all(2000, figure_prefix);
    check_counters(figure_prefix);
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    for (int g = 0; g < TILES; g++) begin
      reg_check(ADDRESS_ENQ_COUNT + 12'(4 * g), 32'(enq_since_reset[g]), $sformatf("%s ENQ_COUNT %0d", what, g));
      reg_check(ADDRESS_DEQ_COUNT + 12'(4 * g), 32'(deq_since_reset[g]), $sformatf("%s DEQ_COUNT %0d", what, g));
    end
  endtask

  // ==========================================================================
  // Idle
  // ==========================================================================
  task automatic run_idle();
    longint rises_before;
    longint reads_before;
    longint writes_before;
    int     valid_seen;
    int     ready_changes;
    logic [TILES-1:0] ready_before;

    wait_cycles(50);
    rises_before = enable_rises;
    reads_before = read_accesses;
    writes_before = write_accesses;
    ready_before = enq_ready;
    valid_seen = 0;
    ready_changes = 0;
    $display("FIGURE idle_power_from_ns %0.3f", $realtime);
    repeat (2000) begin
      wait_cycles(1);
      if (deq_valid !== '0)
        valid_seen++;
      if (enq_ready !== ready_before)
        ready_changes++;
    end
    $display("FIGURE idle_power_to_ns %0.3f", $realtime);
    if (enable_rises != rises_before)
      fail($sformatf("idle: SRAM enables rose %0d times", enable_rises - rises_before));
    if (read_accesses != reads_before || write_accesses != writes_before)
      fail($sformatf("idle: %0d SRAM reads and %0d writes", read_accesses - reads_before,
                     write_accesses - writes_before));
    if (valid_seen != 0)
      fail($sformatf("idle: deq_valid high in %0d cycles", valid_seen));
    if (ready_before !== {TILES{1'b1}} || ready_changes != 0)
      fail($sformatf("idle: enq_ready 0x%02h, changed in %0d cycles", ready_before, ready_changes));
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task automatic random_group(int g, longint end_edge);
    int width;
    int kind;
    int count;
    int slot;
    int cycles;
    logic [KEY_BITS-1:0] base;

    width = 1 << bin_shift;
    model_on[g] = 1'b1;
    while (edge_count < end_edge) begin
      width = 1 << board[g].shift;
      kind = random_below(100);

      // Mixed flow: array, behind V, binned and far keys
      if (kind < 45) begin
        set_deq(g, DEQ_RANDOM, random_range(40, 101));
        set_source(g, SOURCE_HIGHEST_DEQUEUED, -width / 2, width, 0, random_range(30, 101));
        add_source_range(g, -2 * width, -width / 2, 1);
        add_source_range(g, width, 8 * width, 3);
        add_source_range(g, 8 * width, TAG_SPAN / 4, 1);
        wait_cycles(random_range(100, 400));
      end

      // Spill from a fresh window: array full, push-outs and diverted entries
      else if (kind < 60) begin
        drain(g, 4000, "random drain before a spill");
        set_deq(g, DEQ_LOW);
        set_source(g, SOURCE_HIGHEST_DEQUEUED, 0, width / 2, 0, 100);
        wait_cycles(random_range(100, 160));
        source[g] = SOURCE_OFF;
        set_deq(g, DEQ_RANDOM, random_range(50, 101));
        wait_cycles(random_range(50, 200));
      end

      // One slot filled until enqueue stalls
      else if (kind < 72) begin
        slot = random_range(1, SLOTS);
        set_deq(g, DEQ_LOW);
        set_source(g, SOURCE_HIGHEST_DEQUEUED, slot * width, (slot + 1) * width, 0, 100);
        wait_cycles(random_range(40, 80));
        source[g] = SOURCE_OFF;
        set_deq(g, DEQ_RANDOM, random_range(50, 101));
        wait_cycles(random_range(50, 200));
      end

      // Drain, so that the next entry re-bases V
      else if (kind < 85) begin
        drain(g, 4000, "random drain");
        if (random_below(4) == 0)
          reference[g] = reference[g] + 20'(random_below(TAG_SPAN));
      end

      // Lone far entries after a short near burst into an empty group
      else begin
        drain(g, 4000, "random drain before far entries");
        base = reference[g];
        count = random_range(1, 6);
        set_deq(g, DEQ_LOW);
        source[g] = SOURCE_OFF;
        for (int i = 0; i < count; i++)
          put(g, base + 20'(random_below(width)));
        for (int i = 0; i < random_range(1, 4); i++) begin
          base = reference[g] + 20'(random_range(7 * width, TAG_SPAN / 2));
          if (board[g].within_span(base) && board[g].within_span(reference[g]))
            put(g, base);
        end
        wait_accepted(g, 200, "far entries");
        wait_cycles(random_range(0, 20));
        set_deq(g, DEQ_RANDOM, random_range(50, 101));
        wait_cycles(random_range(50, 150));
      end
    end
    source[g] = SOURCE_OFF;
  endtask

  task automatic random_registers(longint end_edge);
    logic [31:0] value;
    longint lower;
    longint upper;
    int g;
    while (edge_count < end_edge) begin
      wait_cycles(random_range(100, 400));
      g = random_below(TILES);
      case (random_below(4))
        0: begin
          lower = enq_since_reset[g];
          reg_read(ADDRESS_ENQ_COUNT + 12'(4 * g), value, "ENQ_COUNT");
          upper = enq_since_reset[g];
          if (value < lower || value > upper)
            fail($sformatf("ENQ_COUNT %0d reads %0d while the bench counted %0d to %0d", g, value, lower, upper));
        end
        1: begin
          lower = deq_since_reset[g];
          reg_read(ADDRESS_DEQ_COUNT + 12'(4 * g), value, "DEQ_COUNT");
          upper = deq_since_reset[g];
          if (value < lower || value > upper)
            fail($sformatf("DEQ_COUNT %0d reads %0d while the bench counted %0d to %0d", g, value, lower, upper));
        end
        2: begin
          read_tile_status(g, value, "TILE_STATUS");
          if (value[7:0] > ENTRIES)
            fail($sformatf("TILE_STATUS %0d reads 0x%08h", g, value));
        end
        default: begin
          // A new bin width, taken by each group at its next re-base
          value = random_range(2, 9);
          reg_write(ADDRESS_BIN_SHIFT, value, "BIN_SHIFT");
          bin_shift = value;
          for (int k = 0; k < TILES; k++) begin
            model[k].shift_register = value;
            if (value > board[k].shift)
              board[k].shift = value;
          end
        end
      endcase
    end
  endtask

  task automatic run_random();
    longint end_edge;
    int length;
    int shift;
    logic [31:0] value;

    length = 6000;
    void'($value$plusargs("length=%d", length));
    shift = 2 + seed % 5;
    set_bin_shift(shift);
    for (int g = 0; g < TILES; g++)
      reference[g] = (g < 4) ? 20'hFF000 + 20'(random_below(4096)) : 20'(random_below(1 << KEY_BITS));
    end_edge = edge_count + length;

    fork
      random_group(0, end_edge);
      random_group(1, end_edge);
      random_group(2, end_edge);
      random_group(3, end_edge);
      random_group(4, end_edge);
      random_group(5, end_edge);
      random_group(6, end_edge);
      random_group(7, end_edge);
      random_registers(end_edge);
    join

    drain_all(6000, "random final drain");
    check_counters("random");
    for (int g = 0; g < TILES; g++) begin
      read_tile_status(g, value, "random final");
      value[STATUS_SLOT_STALL] = 1'b0;
      if (value !== 32'h0002_0000)
        fail($sformatf("random: TILE_STATUS %0d of a drained group reads 0x%08h", g, value));
      reg_check(ADDRESS_TILE_STATUS + 12'(4 * g), 32'h0002_0000, "random: TILE_STATUS of a drained group read again");
      reg_read(ADDRESS_REFILL_COUNT + 12'(4 * g), value, "REFILL_COUNT");
      $display("random group %0d: %0d entries, %0d refills, model %0d refills %0d rotations %0d jumps %0d re-bins %0d re-bases %0d push-outs %0d diverted %0d binned, %0d cycles enq_ready low, %0d tags outside the span skipped",
               g, board[g].enqueued, value, model[g].refills, model[g].rotations, model[g].jumps, model[g].rebins,
               model[g].rebases, model[g].push_outs, model[g].diversions, model[g].binned, ready_low_cycles[g],
               span_skips[g]);
      if (board[g].free_order_entries != 0)
        fail($sformatf("random: group %0d enqueued %0d tags outside the exact-order span", g,
                       board[g].free_order_entries));
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================
  // Tags of each case start at a fresh multiple of 2^17 so that V is known
  logic [KEY_BITS-1:0] case_base = 20'h20000;

  function automatic logic [KEY_BITS-1:0] fresh_base();
    case_base = case_base + 20'h20000;
    return case_base;
  endfunction

  task automatic read_refills(int g, output longint refills);
    logic [31:0] value;
    reg_read(ADDRESS_REFILL_COUNT + 12'(4 * g), value, "REFILL_COUNT");
    refills = value;
  endtask

  task automatic check_against_model(int g, string what);
    logic [31:0] value;
    reg_read(ADDRESS_VIRTUAL_TIME + 12'(4 * g), value, "VIRTUAL_TIME");
    if (value !== 32'(model[g].virtual_time))
      fail($sformatf("%s: VIRTUAL_TIME %0d reads 0x%05h, the model has 0x%05h", what, g, value,
                     model[g].virtual_time));
    reg_read(ADDRESS_REFILL_COUNT + 12'(4 * g), value, "REFILL_COUNT");
    if (value !== 32'(model[g].refills))
      fail($sformatf("%s: REFILL_COUNT %0d reads %0d, the model counts %0d", what, g, value, model[g].refills));
  endtask

  // Fill the output stage and leave one entry in the array
  function automatic void prime(int g, logic [KEY_BITS-1:0] tag);
    for (int i = 0; i <= CREDITS; i++)
      put(g, tag);
  endfunction

  task automatic case_latency();
    int worst;
    worst = 0;
    for (int g = 0; g < TILES; g++) begin
      set_deq(g, DEQ_HIGH);
      put(g, fresh_base() + 20'd5, edge_count + 3);
      drain(g, 100, "latency");
      if (last_latency[g] > LATENCY_LIMIT)
        fail($sformatf("latency: group %0d showed its entry on deq_data %0d edges after the enqueue edge", g,
                       last_latency[g]));
      else if (last_latency[g] != SPEC_LATENCY)
        fail($sformatf("latency: group %0d showed its entry at edge A+%0d, the pipeline specifies A+%0d", g,
                       last_latency[g], SPEC_LATENCY));
      if (last_latency[g] > worst)
        worst = last_latency[g];
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // Entries in the output stage are committed; exactly CREDITS of them
  task automatic case_commit_at_pop();
    int g;
    logic [KEY_BITS-1:0] base;
    logic [KEY_BITS-1:0] expected[$];

    g = 3;
    base = fresh_base();
    deq_log[g].delete();
    deq_logging[g] = 1'b1;
    set_deq(g, DEQ_LOW);
    for (int i = 0; i < 5; i++)
      put(g, base + 20'(50 + 10 * i), edge_count + 2 + 3 * i);
    wait_accepted(g, 100, "commit at pop");
    wait_cycles(20);
    put(g, base + 20'd10);
    wait_accepted(g, 100, "commit at pop");
    wait_cycles(100);
    drain(g, 200, "commit at pop");
    deq_logging[g] = 1'b0;
    expected = '{base + 20'd50, base + 20'd60, base + 20'd70, base + 20'd80, base + 20'd10, base + 20'd90};
    if (deq_log[g].size() != expected.size())
      fail($sformatf("commit at pop: %0d entries left, expected %0d", deq_log[g].size(), expected.size()));
    else
      foreach (expected[i])
        if (deq_log[g][i][31:12] !== expected[i])
          fail($sformatf("commit at pop: entry %0d out is tag +%0d, expected +%0d", i, deq_log[g][i][31:12] - base,
                         expected[i] - base));
  endtask

  // A refilled slot in descending order leaves in ascending order
  task automatic case_head_hold();
    int g;
    logic [KEY_BITS-1:0] base;

    g = 2;
    base = fresh_base();
    model_on[g] = 1'b1;
    set_deq(g, DEQ_LOW);
    prime(g, base);
    put(g, base + 20'd1500);
    put(g, base + 20'd1100);
    for (int i = 0; i < 12; i++)
      put(g, base + 20'(1900 - 70 * i));
    wait_accepted(g, 200, "head hold");
    wait_cycles(20);
    drain(g, 500, "head hold");
    check_against_model(g, "head hold");

    // Same with every credit free when the refill starts
    base = fresh_base();
    set_deq(g, DEQ_HIGH);
    put(g, base, edge_count + 3);
    put(g, base + 20'd1500, edge_count + 4);
    put(g, base + 20'd1100, edge_count + 5);
    put(g, base + 20'd1050, edge_count + 6);
    drain(g, 300, "head hold with free credits");
    model_on[g] = 1'b0;
  endtask

  // A smaller key inserted in the cycle that pops the head
  // Each group takes every eighth combination of insert delay and release
  localparam int AHEAD_DELAYS   = 6;
  localparam int AHEAD_RELEASES = 7;
  localparam int AHEAD_CASES    = AHEAD_DELAYS * (AHEAD_RELEASES + 1);

  task automatic insert_ahead_group(int g);
    logic [KEY_BITS-1:0] base;
    longint start;
    int delay;
    int release_delay;

    for (int index = g; index < AHEAD_CASES; index += TILES) begin
      base = fresh_base();
      if (index < AHEAD_DELAYS) begin
        delay = index;
        set_deq(g, DEQ_HIGH);
        start = edge_count + 3;
        put(g, base + 20'd10, start);
        put(g, base + 20'd5, start + delay);
        drain(g, 200, $sformatf("insert ahead of head, delay %0d", delay));
        continue;
      end
      delay = (index - AHEAD_DELAYS) / AHEAD_RELEASES;
      release_delay = (index - AHEAD_DELAYS) % AHEAD_RELEASES;
      set_deq(g, DEQ_LOW);
      for (int i = 1; i <= CREDITS; i++)
        put(g, base + 20'(i));
      wait_accepted(g, 100, "insert ahead of head");
      wait_cycles(8);
      start = edge_count + 3;
      put(g, base + 20'd10, start);
      put(g, base + 20'd6, start + delay);
      set_deq(g, DEQ_HIGH, 100, start + release_delay);
      drain(g, 200, $sformatf("insert ahead of head, delay %0d, release %0d", delay, release_delay));
    end
  endtask

  task automatic case_insert_ahead_of_head();
    fork
      insert_ahead_group(0);
      insert_ahead_group(1);
      insert_ahead_group(2);
      insert_ahead_group(3);
      insert_ahead_group(4);
      insert_ahead_group(5);
      insert_ahead_group(6);
      insert_ahead_group(7);
    join
  endtask

  // Keys behind V, across the wrap, and a lone far entry
  task automatic case_behind_v();
    int g;
    logic [KEY_BITS-1:0] base;
    longint refills_before;
    longint refills_after;
    longint low_before;
    longint stall;

    g = 1;
    model_on[g] = 1'b1;

    // Empty group: 1000 re-bases V to 960, 900 follows at once
    base = fresh_base();
    set_deq(g, DEQ_HIGH);
    put(g, base + 20'd1000, edge_count + 3);
    put(g, base + 20'd900, edge_count + 4);
    drain(g, 200, "behind V, empty group");
    if (last_latency[g] > LATENCY_LIMIT + 1)
      fail($sformatf("behind V, empty group: the entry behind V reached deq_data after %0d edges", last_latency[g]));
    check_against_model(g, "behind V, empty group");

    // Busy group with entries in the array and in slots
    base = fresh_base();
    set_deq(g, DEQ_LOW);
    prime(g, base + 20'd1000);
    put(g, base + 20'd1100);
    put(g, base + 20'd1500);
    put(g, base + 20'd1010);
    put(g, base + 20'd900);
    put(g, base + 20'd700);
    wait_accepted(g, 100, "behind V, busy group");
    wait_cycles(10);
    drain(g, 400, "behind V, busy group");
    check_against_model(g, "behind V, busy group");

    // Across the 2^20 wrap, ahead of V and behind it
    base = 20'hFFFF5;
    set_deq(g, DEQ_LOW);
    prime(g, base);
    put(g, 20'hFFFF8);
    put(g, 20'h00010);
    put(g, 20'hFFFE0);
    put(g, 20'h00003);
    put(g, 20'hFFF80);
    wait_accepted(g, 100, "wrap");
    wait_cycles(10);
    drain(g, 400, "wrap");
    check_against_model(g, "wrap");
    base = 20'h00025;
    set_deq(g, DEQ_LOW);
    prime(g, base);
    put(g, 20'hFFFF0);
    put(g, 20'h00030);
    put(g, 20'hFFFC8);
    wait_accepted(g, 100, "behind V across the wrap");
    wait_cycles(10);
    drain(g, 400, "behind V across the wrap");
    check_against_model(g, "behind V across the wrap");

    // Lone far entry: one jump, stall measured
    base = fresh_base();
    read_refills(g, refills_before);
    set_deq(g, DEQ_LOW);
    prime(g, base + 20'd5000 - 20'h100);
    put(g, base + 20'd205000);
    wait_accepted(g, 100, "lone far entry");
    wait_cycles(10);
    low_before = ready_low_cycles[g];
    drain(g, 400, "lone far entry");
    stall = ready_low_cycles[g] - low_before;
    read_refills(g, refills_after);
    $display("lone far entry: %0d refill(s), enq_ready low for %0d cycles", refills_after - refills_before, stall);
    if (refills_after - refills_before != 1)
      fail($sformatf("lone far entry: %0d refills, the model expects 1", refills_after - refills_before));
    if (stall > 64)
      fail($sformatf("lone far entry: enq_ready low for %0d cycles", stall));
    check_against_model(g, "lone far entry");
    model_on[g] = 1'b0;
  endtask

  // Every slot, and slot 0, filled with deq_ready low
  task automatic case_full_slots();
    int g;
    int width;
    int accepted;
    longint enqueued_before;
    logic [KEY_BITS-1:0] base;

    g = 7;
    width = 1 << bin_shift;
    for (int slot = 0; slot < SLOTS; slot++) begin
      base = fresh_base();
      set_deq(g, DEQ_LOW);
      if (slot == 0) begin
        for (int i = 0; i < ENTRIES + CREDITS; i++)
          put(g, base + 20'(i % (width / 2)));
        wait_accepted(g, 300, "full slot 0");
        enqueued_before = board[g].enqueued;
        for (int i = 0; i < 40; i++)
          put(g, base + 20'(width - 4));
      end
      else begin
        prime(g, base);
        wait_accepted(g, 100, "full slot");
        enqueued_before = board[g].enqueued;
        for (int i = 0; i < 40; i++)
          put(g, base + 20'(slot * width + (slot == SLOTS - 1 ? 3 * i : i % width)));
      end
      wait_cycles(120);
      accepted = int'(board[g].enqueued - enqueued_before);
      $display("full slot %0d: %0d entries accepted before enq_ready fell", slot, accepted);
      if (accepted < SLOT_LIMIT || accepted > SLOT_ENTRIES)
        fail($sformatf("full slot %0d: %0d entries accepted before the stall, expected %0d to %0d", slot, accepted,
                       SLOT_LIMIT, SLOT_ENTRIES));
      if (enq_ready[g] !== 1'b0)
        fail($sformatf("full slot %0d: enq_ready high with the slot full", slot));
      drain(g, 3000, $sformatf("full slot %0d", slot));
    end
  endtask

  // Pops that meet pass-outs and binned writes at each pipeline depth
  task automatic case_in_flight();
    int g;
    int width;
    logic [KEY_BITS-1:0] base;
    longint start;
    longint writes_before;
    longint refills_before;
    longint refills_after;

    g = 5;
    width = 1 << bin_shift;
    writes_before = write_accesses;
    read_refills(g, refills_before);
    for (int offset = -4; offset <= 8; offset++) begin
      base = fresh_base();
      set_deq(g, DEQ_LOW);
      for (int i = 0; i < ENTRIES + CREDITS; i++)
        put(g, base + 20'(i));
      put(g, base + 20'(width - 40));
      wait_accepted(g, 300, "pass-out in flight");
      wait_cycles(10);
      start = edge_count + 10;
      set_deq(g, DEQ_HIGH, 100, start, 1);
      put(g, base + 20'(width - 30), start + offset);
      put(g, base + 20'(width - 80), start + offset + 1);
      wait_cycles(40);
      drain(g, 600, $sformatf("pass-out in flight, offset %0d", offset));
    end
    for (int offset = -4; offset <= 8; offset++) begin
      base = fresh_base();
      set_deq(g, DEQ_LOW);
      prime(g, base);
      put(g, base + 20'(width + 10));
      wait_accepted(g, 100, "binned write in flight");
      wait_cycles(10);
      start = edge_count + 10;
      set_deq(g, DEQ_HIGH, 100, start, 1);
      put(g, base + 20'(width + 20), start + offset);
      put(g, base + 20'(2 * width + 5), start + offset + 1);
      put(g, base + 20'(width + 5), start + offset + 2);
      put(g, base + 20'(3), start + offset + 3);
      wait_cycles(40);
      drain(g, 600, $sformatf("binned write in flight, offset %0d", offset));
    end
    read_refills(g, refills_after);
    $display("in flight: %0d SRAM writes and %0d refills over 26 cases", write_accesses - writes_before,
             refills_after - refills_before);
  endtask

  // Equal keys through push-out, diversion and refill
  task automatic case_equal_keys();
    int g;
    logic [KEY_BITS-1:0] base;

    g = 6;
    base = fresh_base();
    set_deq(g, DEQ_LOW);
    for (int i = 0; i < CREDITS; i++)
      put(g, base + 20'd1);
    for (int i = 0; i < ENTRIES - 2; i++)
      put(g, base + 20'd10);
    put(g, base + 20'd50);
    put(g, base + 20'd50);
    put(g, base + 20'd20);
    put(g, base + 20'd50);
    put(g, base + 20'd21);
    put(g, base + 20'd50);
    wait_accepted(g, 300, "equal keys");
    wait_cycles(10);
    drain(g, 600, "equal keys");

    base = fresh_base();
    set_deq(g, DEQ_LOW);
    for (int i = 0; i < 140; i++)
      put(g, base + 20'd77);
    wait_cycles(200);
    drain(g, 2000, "equal-key flood");
  endtask

  // Order at the limit of the exact span
  task automatic case_span_limit(int shift);
    int g;
    int width;
    logic [KEY_BITS-1:0] base;
    longint free_before;

    g = 0;
    width = 1 << shift;
    base = fresh_base() + 20'(width - 1);
    free_before = board[g].free_order_entries;
    set_deq(g, DEQ_LOW);
    prime(g, base);
    put(g, base + 20'(TAG_SPAN - width));
    wait_accepted(g, 100, "span limit");
    wait_cycles(10);
    drain(g, 400, "span limit");
    if (board[g].free_order_entries != free_before)
      fail($sformatf("span limit: the tag at the limit counted as outside the span (s = %0d)", shift));

    // One beyond the limit: order free, nothing lost
    base = fresh_base() + 20'(width - 1);
    set_deq(g, DEQ_LOW);
    prime(g, base);
    put(g, base + 20'(TAG_SPAN - width + 1));
    wait_accepted(g, 100, "beyond the span limit");
    wait_cycles(10);
    drain(g, 400, "beyond the span limit");
    if (board[g].free_order_entries != free_before + 1)
      fail("beyond the span limit: the tag was not counted as outside the span");
  endtask

  // A short dequeue stall under full load with rising tags
  localparam int SPILL_STALL_CYCLES = CREDITS + 4;
  localparam int SPILL_STALL_LIMIT  = SLOT_ENTRIES + 28;

  task automatic case_spill_stall();
    int g;
    logic [KEY_BITS-1:0] base;
    longint start;
    longint refills_before;
    longint refills_after;
    longint accepted_before;
    int low_cycles;
    int stretch;
    int longest;

    g = 1;
    base = fresh_base();
    set_deq(g, DEQ_LOW);
    for (int i = 0; i < ENTRIES + CREDITS; i++)
      put(g, base + 20'(4 * i));
    wait_accepted(g, 300, "spill stall");
    wait_cycles(10);
    read_refills(g, refills_before);
    start = edge_count + 2;
    set_deq(g, DEQ_HIGH, 100, start);
    last_enqueued[g] = base + 20'(4 * (ENTRIES + CREDITS));
    set_source(g, SOURCE_LAST_ENQUEUED, 1, 8, start + 3);
    wait_cycles(20);
    low_cycles = int'(ready_low_cycles[g]);
    wait_cycles(130);
    if (ready_low_cycles[g] != low_cycles)
      fail($sformatf("spill stall: enq_ready low for %0d cycles under full load before the dequeue stall",
                     ready_low_cycles[g] - low_cycles));

    // Dequeue stall long enough to use up the output stage
    set_deq(g, DEQ_HIGH, 100, edge_count + 1 + SPILL_STALL_CYCLES);
    wait_cycles(SPILL_STALL_CYCLES);
    accepted_before = board[g].enqueued;
    low_cycles = 0;
    stretch = 0;
    longest = 0;
    repeat (2 * ENTRIES) begin
      wait_cycles(1);
      if (enq_ready[g] !== 1'b1) begin
        low_cycles++;
        stretch++;
        if (stretch > longest)
          longest = stretch;
      end
      else
        stretch = 0;
    end
    drain(g, 2000, "spill stall");
    read_refills(g, refills_after);
    $display("spill stall: after a %0d-cycle dequeue stall, %0d tags accepted in %0d cycles, enq_ready low for %0d cycles (longest %0d), %0d refill(s)",
             SPILL_STALL_CYCLES, board[g].enqueued - accepted_before, 2 * ENTRIES, low_cycles, longest,
             refills_after - refills_before);
    if (refills_after == refills_before)
      fail("spill stall: the dequeue stall caused no refill of slot 0");
    if (longest > SPILL_STALL_LIMIT)
      fail($sformatf("spill stall: enqueue blocked for %0d cycles in a row after a %0d-cycle dequeue stall", longest,
                     SPILL_STALL_CYCLES));
  endtask

  // Rotations into an empty array with an entry offered in every cycle, the
  // second round with a re-bin of slot 7 into slot 6 and a rotation into it
  task automatic refill_resume_group(int g);
    int width;
    int shift;
    logic [KEY_BITS-1:0] base;
    logic [KEY_BITS-1:0] tag;

    width = 1 << bin_shift;
    resume_watch[g] = 1'b1;
    for (int round = 0; round < 2; round++) begin
      shift = 1 + (g + round) % (SLOTS - 2);
      base = fresh_base();
      tag = base + 20'((shift + SLOTS - 2) * width + 5);
      set_deq(g, DEQ_LOW);
      prime(g, base);
      for (int i = 0; i < 1 + (g + 3 * round) % 6; i++)
        put(g, base + 20'(shift * width + width - 1 - i));
      if (round == 1)
        for (int i = 0; i < 3; i++)
          put(g, tag);
      wait_accepted(g, 100, "refill resume");
      wait_cycles(8);
      set_deq(g, DEQ_HIGH, 100, edge_count + 2);
      for (int i = 0; i < 24; i++)
        put(g, round == 1 ? tag : base + 20'(shift * width + i % width), edge_count + 2 + i);
      drain(g, 1000, $sformatf("refill resume, round %0d", round));
    end
    resume_watch[g] = 1'b0;
  endtask

  task automatic case_refill_resume();
    fork
      refill_resume_group(0);
      refill_resume_group(1);
      refill_resume_group(2);
      refill_resume_group(3);
      refill_resume_group(4);
      refill_resume_group(5);
      refill_resume_group(6);
      refill_resume_group(7);
    join
  endtask

  task automatic run_directed();
    case_latency();
    case_commit_at_pop();
    case_head_hold();
    case_insert_ahead_of_head();
    set_bin_shift(6);
    case_behind_v();
    case_full_slots();
    set_bin_shift(8);
    case_in_flight();
    case_equal_keys();
    set_bin_shift(16);
    case_span_limit(16);
    case_spill_stall();
    set_bin_shift(10);
    case_span_limit(10);
    case_refill_resume();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic run_registers();
    logic [31:0] value;
    ahb_response_t r;
    logic [KEY_BITS-1:0] base;
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    logic [7:0]  patterns[$];

    // Reset values
    reg_check(ADDRESS_ID, ID_VALUE, "ID");
    reg_check(ADDRESS_BIN_SHIFT, BIN_SHIFT_RESET, "BIN_SHIFT reset value");
    reg_check(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE reset value");
    reg_check(ADDRESS_MBIST_CONTROL, 0, "MBIST_CONTROL reads 0");
    reg_check(ADDRESS_MBIST_STATUS, 0, "MBIST_STATUS reset value");
    for (int g = 0; g < TILES; g++) begin
      reg_check(ADDRESS_TILE_STATUS + 12'(4 * g), 32'h0002_0000, "TILE_STATUS after reset");
      reg_check(ADDRESS_VIRTUAL_TIME + 12'(4 * g), 0, "VIRTUAL_TIME reset value");
      reg_check(ADDRESS_ENQ_COUNT + 12'(4 * g), 0, "ENQ_COUNT reset value");
      reg_check(ADDRESS_DEQ_COUNT + 12'(4 * g), 0, "DEQ_COUNT reset value");
      reg_check(ADDRESS_REFILL_COUNT + 12'(4 * g), 0, "REFILL_COUNT reset value");
    end

    // Read-write registers
    for (int shift = 0; shift <= BIN_SHIFT_MAX; shift++) begin
      reg_write(ADDRESS_BIN_SHIFT, shift, "BIN_SHIFT");
      reg_check(ADDRESS_BIN_SHIFT, shift, "BIN_SHIFT read back");
    end
    reg_expect_error(1'b1, ADDRESS_BIN_SHIFT, BIN_SHIFT_MAX + 1, "BIN_SHIFT above 16");
    reg_expect_error(1'b1, ADDRESS_BIN_SHIFT, 31, "BIN_SHIFT of 31");
    reg_check(ADDRESS_BIN_SHIFT, BIN_SHIFT_MAX, "BIN_SHIFT after refused writes");
    patterns = '{8'h00, 8'hA5, 8'h5A, 8'h0F, 8'hF0, 8'hFF};
    foreach (patterns[i]) begin
      value = patterns[i];
      reg_write(ADDRESS_TILE_ENABLE, {24'hABCDEF, value[7:0]}, "TILE_ENABLE");
      reg_check(ADDRESS_TILE_ENABLE, value[7:0], "TILE_ENABLE read back");
      wait_cycles(4);
      if (enq_ready !== value[7:0])
        fail($sformatf("enq_ready 0x%02h with TILE_ENABLE 0x%02h", enq_ready, value[7:0]));
    end
    reg_write(ADDRESS_MBIST_CONTROL, 0, "MBIST_CONTROL 0");
    reg_check(ADDRESS_MBIST_STATUS, 0, "MBIST_STATUS after writing 0");

    // Read-only registers refuse writes and keep their values
    read_only = '{ADDRESS_ID, ADDRESS_MBIST_STATUS};
    for (int g = 0; g < TILES; g++) begin
      read_only.push_back(ADDRESS_TILE_STATUS + 12'(4 * g));
      read_only.push_back(ADDRESS_VIRTUAL_TIME + 12'(4 * g));
      read_only.push_back(ADDRESS_ENQ_COUNT + 12'(4 * g));
      read_only.push_back(ADDRESS_DEQ_COUNT + 12'(4 * g));
      read_only.push_back(ADDRESS_REFILL_COUNT + 12'(4 * g));
    end
    foreach (read_only[i])
      reg_expect_error(1'b1, read_only[i], 32'hFFFF_FFFF, "write to a read-only register");
    reg_check(ADDRESS_ID, ID_VALUE, "ID after a refused write");
    reg_check(ADDRESS_ENQ_COUNT, 0, "ENQ_COUNT after a refused write");

    // Unmapped, misaligned and non-word transfers
    unmapped = '{12'h014, 12'h018, 12'h03C, 12'h0E0, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_expect_error(1'b0, unmapped[i], 0, "read of an unmapped address");
      reg_expect_error(1'b1, unmapped[i], 0, "write to an unmapped address");
    end
    reg_expect_error(1'b0, 12'h001, 0, "misaligned read");
    reg_expect_error(1'b0, 12'h006, 0, "misaligned read");
    reg_expect_error(1'b1, ADDRESS_TILE_ENABLE + 12'h2, 0, "misaligned write");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_expect_error(1'b0, ADDRESS_ID, 0, "read of a size other than word", 3'(size));
      reg_expect_error(1'b1, ADDRESS_TILE_ENABLE, 0, "write of a size other than word", 3'(size));
    end
    reg_check(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE after refused writes");

    // IDLE and BUSY transfers, an unselected transfer and one under another slave's wait state
    for (int trans = 0; trans < 2; trans++) begin
      ahb_transfer(1'b1, ADDRESS_TILE_ENABLE, 0, r, 3'd2, 2'(trans));
      if (r.error || r.wait_states != 0)
        fail($sformatf("%s transfer: %s after %0d wait states, expected a zero-wait OKAY",
                       trans == 0 ? "IDLE" : "BUSY", r.error ? "ERROR" : "OKAY", r.wait_states));
    end
    ahb_transfer(1'b1, ADDRESS_TILE_ENABLE, 0, r, 3'd2, 2'b10, 1'b0);
    fork
      begin
        @(negedge hclk);
        bus_ready_forced = 1'b1;
        ahb_hsel = 1'b1;
        ahb_haddr = ADDRESS_TILE_ENABLE;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 0;
        bus_ready_forced = 1'b0;
        @(negedge hclk);
      end
    join
    reg_check(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE after transfers that must have no effect");

    // Counters and status against traffic
    set_bin_shift(6);
    base = fresh_base();
    model_on[2] = 1'b1;
    set_deq(2, DEQ_LOW);
    prime(2, base);
    put(2, base + 20'd70);
    put(2, base + 20'd200);
    put(2, base + 20'd600);
    wait_accepted(2, 100, "status");
    wait_cycles(10);
    reg_check(ADDRESS_TILE_STATUS + 12'(8), {14'd0, 1'b1, 1'b0, 8'b1000_1010, 8'd1}, "TILE_STATUS with slots in use");
    reg_check(ADDRESS_ENQ_COUNT + 12'(8), 8, "ENQ_COUNT");
    reg_check(ADDRESS_VIRTUAL_TIME + 12'(8), 32'(base), "VIRTUAL_TIME after re-base");

    // A new BIN_SHIFT waits for the group's next re-base
    base = fresh_base();
    set_deq(3, DEQ_LOW);
    prime(3, base + 20'h25);
    wait_accepted(3, 100, "BIN_SHIFT change");
    wait_cycles(10);
    reg_write(ADDRESS_BIN_SHIFT, 4, "BIN_SHIFT");
    put(3, base + 20'h7F);
    wait_accepted(3, 100, "BIN_SHIFT change");
    wait_cycles(10);
    reg_check(ADDRESS_VIRTUAL_TIME + 12'(12), 32'(base), "VIRTUAL_TIME while the group holds entries");
    drain(3, 300, "BIN_SHIFT change");
    put(3, base + 20'h25);
    wait_accepted(3, 100, "BIN_SHIFT change");
    wait_cycles(10);
    reg_check(ADDRESS_VIRTUAL_TIME + 12'(12), 32'(base + 20'h20), "VIRTUAL_TIME after a re-base under the new BIN_SHIFT");
    drain(3, 300, "BIN_SHIFT change");
    reg_write(ADDRESS_BIN_SHIFT, 6, "BIN_SHIFT");

    // MBIST refused while a tile is enabled or entries are held
    reg_expect_error(1'b1, ADDRESS_MBIST_CONTROL, 1, "MBIST start with tiles enabled");
    reg_write(ADDRESS_TILE_ENABLE, 0, "TILE_ENABLE off");
    wait_cycles(4);
    if (enq_ready !== '0)
      fail($sformatf("enq_ready 0x%02h with every tile disabled", enq_ready));
    reg_expect_error(1'b1, ADDRESS_MBIST_CONTROL, 1, "MBIST start with entries held");
    reg_check(ADDRESS_MBIST_STATUS, 0, "MBIST_STATUS after refused starts");

    // A disabled tile keeps dequeuing and refilling until it is empty
    drain(2, 600, "disabled tile");
    check_against_model(2, "disabled tile");
    reg_check(ADDRESS_DEQ_COUNT + 12'(8), 8, "DEQ_COUNT");
    reg_check(ADDRESS_TILE_STATUS + 12'(8), 0, "TILE_STATUS of a drained disabled tile");
    model_on[2] = 1'b0;

    // MBIST runs; a second start and a TILE_ENABLE write are refused
    reg_write(ADDRESS_MBIST_CONTROL, 1, "MBIST start");
    reg_read(ADDRESS_MBIST_STATUS, value, "MBIST_STATUS");
    if (value[0] !== 1'b1)
      fail($sformatf("MBIST_STATUS 0x%08h just after the start, expected busy", value));
    reg_expect_error(1'b1, ADDRESS_MBIST_CONTROL, 1, "MBIST start while MBIST runs");
    reg_expect_error(1'b1, ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE write while MBIST runs");
    reg_check(ADDRESS_TILE_ENABLE, 0, "TILE_ENABLE after a refused write");
    if (enq_ready !== '0)
      fail($sformatf("enq_ready 0x%02h while MBIST runs", enq_ready));
    wait_mbist(value);
    if (value[15:8] !== 8'h00)
      fail($sformatf("MBIST fail bits 0x%02h on fault-free memories", value[15:8]));
    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE after MBIST");
    wait_cycles(20);
    if (deq_valid !== '0)
      fail($sformatf("deq_valid 0x%02h after MBIST with every group empty", deq_valid));
    for (int g = 0; g < TILES; g++)
      reg_check(ADDRESS_TILE_STATUS + 12'(4 * g), 32'h0002_0000, "TILE_STATUS after MBIST");

    // Traffic after MBIST, and counters read while it runs
    set_bin_shift(4);
    for (int g = 0; g < TILES; g++) begin
      reference[g] = fresh_base();
      set_deq(g, DEQ_RANDOM, 70);
      set_source(g, SOURCE_HIGHEST_DEQUEUED, -8, 100, 0, 60);
    end
    random_registers(edge_count + 2000);
    drain_all(3000, "registers traffic");
    check_counters("registers");
  endtask

  task automatic wait_mbist(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      wait_cycles(100);
      reg_read(ADDRESS_MBIST_STATUS, status, "MBIST_STATUS");
      if (++polls > 400) begin
        fail("MBIST never finished");
        return;
      end
    end while (status[0] === 1'b1);
    if (status[1] !== 1'b1 || status[31:16] !== 0 || status[7:2] !== 0)
      fail($sformatf("MBIST_STATUS 0x%08h after MBIST", status));
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================
  string memory_path[TILES];

  // Learn which memory belongs to which group from a binned write
  task automatic find_memories();
    longint unsigned writes_before[string];
    string found;
    int changes;
    for (int g = 0; g < TILES; g++) begin
      writes_before = writes_by_path;
      set_deq(g, DEQ_LOW);
      prime(g, fresh_base());
      put(g, case_base + 20'(5 << bin_shift));
      wait_accepted(g, 100, "memory search");
      wait_cycles(20);
      changes = 0;
      foreach (writes_by_path[path])
        if (!writes_before.exists(path) || writes_before[path] != writes_by_path[path]) begin
          found = path;
          changes++;
        end
      if (changes != 1)
        fail($sformatf("a binned entry of group %0d wrote %0d memories", g, changes));
      memory_path[g] = found;
      $display("group %0d memory: %s", g, found);
      drain(g, 300, "memory search");
    end
  endtask

  task automatic run_mbist_once(logic [7:0] expected, string what);
    logic [31:0] status;
    reg_write(ADDRESS_TILE_ENABLE, 0, "TILE_ENABLE off");
    reg_write(ADDRESS_MBIST_CONTROL, 1, "MBIST start");
    wait_mbist(status);
    $display("MBIST %s: status 0x%08h", what, status);
    if (status[15:8] !== expected)
      fail($sformatf("MBIST %s: fail bits 0x%02h, expected 0x%02h", what, status[15:8], expected));
    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE on");
  endtask

  task automatic run_mbist();
    int cell_group;
    int mask_group;
    longint reads_before;

    cell_group = 2;
    mask_group = 5;
    find_memories();

    reads_before = read_accesses;
    run_mbist_once(8'h00, "fault-free");
    if (read_accesses - reads_before < 2 * TILES * SRAM_WORDS)
      fail($sformatf("MBIST made only %0d reads", read_accesses - reads_before));

    cell_fault_on = 1'b1;
    cell_fault_scope = memory_path[cell_group];
    cell_fault_word = 77;
    cell_fault_bit = 40;
    cell_fault_value = 1'b1;
    run_mbist_once(8'(1 << cell_group), "with a cell stuck at 1");
    cell_fault_on = 1'b0;

    // Write-mask bit stuck enabled
    mask_fault_on = 1'b1;
    mask_fault_scope = memory_path[mask_group];
    mask_fault_bit = 0;
    run_mbist_once(8'(1 << mask_group), "with mask bit 0 stuck enabled");

    cell_fault_on = 1'b1;
    cell_fault_bit = 3;
    cell_fault_value = 1'b0;
    mask_fault_bit = 45;
    run_mbist_once(8'((1 << cell_group) | (1 << mask_group)), "with a cell stuck at 0 and mask bit 45 stuck enabled");
    cell_fault_on = 1'b0;
    mask_fault_on = 1'b0;

    // Slots are empty and usable afterwards
    for (int g = 0; g < TILES; g++) begin
      set_deq(g, DEQ_LOW);
      prime(g, fresh_base());
      put(g, case_base + 20'(3 << bin_shift));
      put(g, case_base + 20'(9 << bin_shift));
    end
    wait_cycles(40);
    drain_all(1000, "traffic after MBIST");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic [TILES-1:0] watch_pattern   = '0;
  int               pattern_entries = 0;
  bit               pattern_now     = 1'b0;

  always @(negedge clk) begin
    if (enq_ready === watch_pattern && !pattern_now)
      pattern_entries++;
    pattern_now = enq_ready === watch_pattern;
  end

  task automatic traffic_on(int percent);
    for (int g = 0; g < TILES; g++) begin
      reference[g] = fresh_base();
      set_deq(g, DEQ_RANDOM, percent);
      set_source(g, SOURCE_HIGHEST_DEQUEUED, -4 << bin_shift, 10 << bin_shift, 0, percent);
    end
  endtask

  task automatic wait_out_of_reset();
    wait (rst_n === 1'b1 && hrst_n === 1'b1 && edge_count >= core_release_edge && hclk_edges >= bus_release_edge);
  endtask

  // Delay that keeps a reset release at least 0.1 ns away from a rising edge
  function automatic real clear_of_edges(real release_ns);
    real clk_phase;
    real hclk_phase;
    for (int attempt = 0; attempt < 8; attempt++) begin
      clk_phase = release_ns - clk_period_ns * $floor(release_ns / clk_period_ns) - clk_period_ns / 2.0;
      hclk_phase = release_ns - 0.37 - 2.0 * hclk_half_ns * $floor((release_ns - 0.37) / (2.0 * hclk_half_ns));
      if ((clk_phase > 0.1 || clk_phase < -0.1) && hclk_phase > 0.1 && hclk_phase < 2.0 * hclk_half_ns - 0.1)
        break;
      release_ns += 0.13;
    end
    return release_ns;
  endfunction

  // Core reset in mid-traffic, release timing and the first transfers after it
  task automatic reset_core_in_traffic();
    ahb_response_t r;
    longint release_edge;

    set_bin_shift(5);
    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE");
    traffic_on(70);
    wait_cycles(400);

    #(0.29);
    rst_n = 1'b0;
    #(3.0 * 2.5 + 1.0);
    ahb_transfer(1'b0, ADDRESS_ID, 0, r);
    if (!r.error)
      fail("read during a core reset got OKAY");
    ahb_transfer(1'b1, ADDRESS_BIN_SHIFT, 3, r);
    if (!r.error)
      fail("write during a core reset got OKAY");
    #(RESET_MINIMUM_NS);
    @(negedge clk);
    rst_n = 1'b1;

    // An entry waits on every group for the first cycle out of reset
    for (int g = 0; g < TILES; g++) begin
      set_deq(g, DEQ_HIGH);
      put(g, fresh_base());
    end
    wait (core_release_edge != NEVER);
    release_edge = core_release_edge;
    wait (edge_count == release_edge + 2);
    @(cycle_done);
    for (int g = 0; g < TILES; g++)
      if (board[g].enqueued == 0 || last_accept_edge[g] > release_edge + 2)
        fail($sformatf("group %0d took no entry in the first two cycles after the core release edge", g));
      else if (last_accept_edge[g] != release_edge + 1)
        note($sformatf("group %0d took its first entry at release edge + %0d", g, last_accept_edge[g] - release_edge));
    drain_all(200, "first entries after a core reset");

    reg_check(ADDRESS_BIN_SHIFT, BIN_SHIFT_RESET, "BIN_SHIFT after a core reset");
    reg_check(ADDRESS_ENQ_COUNT + 12'(4), 1, "ENQ_COUNT after a core reset and one entry");
    reg_check(ADDRESS_REFILL_COUNT + 12'(4), 0, "REFILL_COUNT after a core reset");
  endtask

  // Register port reset in mid-traffic and the release edge of the slave
  task automatic reset_bus_in_traffic();
    ahb_response_t r;
    longint accepted;
    longint release_edge;

    traffic_on(70);
    wait_cycles(200);
    accepted = 0;
    for (int g = 0; g < TILES; g++)
      accepted -= board[g].enqueued;
    #(0.41);
    hrst_n = 1'b0;
    #(RESET_MINIMUM_NS / 2.0);

    // Slave in reset: zero-wait OKAY, reads return 0
    ahb_transfer(1'b0, ADDRESS_ID, 0, r, 3'd2, 2'b10, 1'b1, 0, 1'b1);
    if (r.error || r.data !== 0 || r.wait_states != 0)
      fail($sformatf("read during hrst_n: %s, data 0x%08h, %0d wait states", r.error ? "ERROR" : "OKAY", r.data,
                     r.wait_states));
    #(RESET_MINIMUM_NS / 2.0);
    @(negedge hclk);
    for (int g = 0; g < TILES; g++)
      accepted += board[g].enqueued;
    hrst_n = 1'b1;
    if (accepted == 0)
      fail("no entry accepted while the register port was in reset");
    wait_cycles(100);
    drain_all(3000, "traffic through a register port reset");

    // Address phase one edge before the release edge: no effect
    pulse_bus_reset();
    release_edge = bus_release_edge;
    ahb_transfer(1'b1, ADDRESS_TILE_ENABLE, 32'h0F, r, 3'd2, 2'b10, 1'b1, release_edge - 1, 1'b1);
    if (r.address_edge != release_edge - 1)
      fail($sformatf("address phase at hclk edge %0d, wanted %0d", r.address_edge, release_edge - 1));
    if (r.error || r.wait_states != 0)
      fail("transfer before the register port release edge did not get a zero-wait OKAY");
    reg_check(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE after a write before the release edge");

    // Address phase at the release edge: performed
    pulse_bus_reset();
    release_edge = bus_release_edge;
    ahb_transfer(1'b1, ADDRESS_TILE_ENABLE, 32'h3C, r, 3'd2, 2'b10, 1'b1, release_edge, 1'b1);
    if (r.address_edge != release_edge)
      fail($sformatf("address phase at hclk edge %0d, wanted %0d", r.address_edge, release_edge));
    if (r.error || r.abandoned)
      fail("write at the register port release edge failed");
    reg_check(ADDRESS_TILE_ENABLE, 32'h3C, "TILE_ENABLE after a write at the release edge");
    wait_cycles(4);
    if (enq_ready !== 8'h3C)
      fail($sformatf("enq_ready 0x%02h after TILE_ENABLE 0x3C", enq_ready));
    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE");
  endtask

  task automatic pulse_bus_reset();
    @(negedge hclk);
    hrst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    @(negedge hclk);
    hrst_n = 1'b1;
    wait (bus_release_edge != NEVER);
  endtask

  // Reset edge swept over each clk cycle of a TILE_ENABLE write
  task automatic reset_sweep(int kind, int cycles);
    string kind_name;
    ahb_response_t r;
    int entries;
    real start;
    logic [TILES-1:0] value;

    kind_name = kind == 0 ? "core reset" : (kind == 1 ? "register port reset" : "both resets");
    for (int offset = 0; offset < cycles; offset++) begin
      value = 8'(8'h5A ^ offset);
      watch_pattern = value;
      pattern_entries = 0;
      pattern_now = 1'b0;
      fork
        ahb_transfer(1'b1, ADDRESS_TILE_ENABLE, 32'(value), r);
        begin
          @(negedge hclk);
          #(real'(offset) * clk_period_ns + 0.31);
          if (kind != 1)
            rst_n = 1'b0;
          if (kind != 0)
            hrst_n = 1'b0;
          start = $realtime;
          #(clear_of_edges(start + RESET_MINIMUM_NS) - start);
          rst_n = 1'b1;
          hrst_n = 1'b1;
        end
      join
      wait_out_of_reset();
      wait_cycles(24);

      if (kind == 1) begin
        // Performed at most once: restore, then make sure it never comes back
        entries = pattern_entries;
        reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE after a register port reset");
        wait_cycles(30);
        if (pattern_entries != entries)
          fail($sformatf("%s at offset %0d: the abandoned write took effect again", kind_name, offset));
        if (entries > 1)
          fail($sformatf("%s at offset %0d: the abandoned write took effect %0d times", kind_name, offset, entries));
        if (entries == 1 && !r.abandoned && r.error)
          fail($sformatf("%s at offset %0d: an ERROR write took effect", kind_name, offset));
      end
      else begin
        // Cleared by the core reset and never performed after it
        reg_check(ADDRESS_TILE_ENABLE, 32'hFF, $sformatf("%s at offset %0d", kind_name, offset));
        if (enq_ready !== {TILES{1'b1}})
          fail($sformatf("%s at offset %0d: enq_ready 0x%02h after the reset", kind_name, offset, enq_ready));
        // Whether a write answered OKAY took effect is judged against its
        // core edge in reset_core_after_take: the reset hides a write taken
        // in the clk cycle before it
        if (kind == 0 && r.error && pattern_entries != 0)
          fail($sformatf("%s at offset %0d: a write answered ERROR took effect", kind_name, offset));
      end
      $display("%s at offset %0d cycles: %s, write seen %0d time(s)", kind_name, offset,
               r.abandoned ? "abandoned" : (r.error ? "ERROR" : "OKAY"), pattern_entries);

      // No stale acknowledge: the next accesses return their own data
      reg_check(ADDRESS_ID, ID_VALUE, $sformatf("ID after a %s at offset %0d", kind_name, offset));
      reg_write(ADDRESS_BIN_SHIFT, 7, "BIN_SHIFT");
      reg_check(ADDRESS_BIN_SHIFT, 7, $sformatf("BIN_SHIFT after a %s at offset %0d", kind_name, offset));
    end
  endtask

  // An access in the first hclk cycle after the core leaves reset
  task automatic reset_core_first_access();
    ahb_response_t r;
    longint release_edge;

    for (int trial = 0; trial < 4; trial++) begin
      watch_pattern = 8'h96;
      #(0.17 + 0.3 * trial);
      rst_n = 1'b0;
      #(clear_of_edges($realtime + RESET_MINIMUM_NS) - $realtime);
      rst_n = 1'b1;
      wait (core_release_edge != NEVER);
      release_edge = core_release_edge;
      wait (edge_count == release_edge);
      pattern_entries = 0;
      pattern_now = 1'b0;
      ahb_transfer(1'b1, ADDRESS_TILE_ENABLE, 32'h96, r);
      wait_cycles(20);
      if (r.error && pattern_entries != 0)
        fail("first access after a core reset: ERROR, but the write took effect");
      if (!r.error) begin
        if (pattern_entries != 1)
          fail("first access after a core reset: OKAY, but the write did not take effect once");
        reg_check(ADDRESS_TILE_ENABLE, 32'h96, "TILE_ENABLE after the first access");
      end
      $display("first access after a core reset: %s", r.error ? "ERROR" : "OKAY");
      reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE");
    end
  endtask

  // Offset from a falling hclk edge to the clk edge at which the core takes
  // a TILE_ENABLE write started after it, with the handshake idle, from the
  // edge that loads the value into enq_ready; -1 if the value never shows.
  // With hclk at a ratio to clk that repeats after hclk_phase_cycles
  // cycles, every start is at the same phase.
  int hclk_phase_cycles = 1;

  task automatic write_take_offset(logic [TILES-1:0] value, output real offset_ns);
    ahb_response_t r;
    real start;

    wait_cycles(16);
    watch_pattern = value;
    pattern_entries = 0;
    pattern_now = 1'b0;
    offset_ns = -1.0;
    @(negedge hclk);
    while (hclk_edges % hclk_phase_cycles != 0)
      @(negedge hclk);
    start = $realtime;
    fork
      ahb_transfer(1'b1, ADDRESS_TILE_ENABLE, 32'(value), r);
      begin
        for (int cycle = 0; cycle < 60 && offset_ns < 0.0; cycle++) begin
          @(negedge clk);
          #(0.001);
          if (pattern_entries != 0)
            offset_ns = $realtime - 0.001 - 1.5 * clk_period_ns - start;
        end
      end
    join
    if (r.error)
      fail("undisturbed TILE_ENABLE write got ERROR");
    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE");
  endtask

  // A core reset against the clk edge at which the core takes a TILE_ENABLE
  // write: half a cycle before it the write is dropped with ERROR; half a
  // cycle after it the write was acknowledged and completes with OKAY,
  // although the reset closes enq_ready before it can show the value; a
  // cycle later it completes with OKAY and shows. The edge is measured on
  // an undisturbed copy of the write before and after each trial, and a
  // trial is judged only where both copies find the same edge (hclk drifts
  // by a few ps a cycle between them). With a slower hclk the reset is held
  // for nine of its cycles and released between edges of both clocks.
  task automatic reset_core_after_take(int trials = 8, real hclk_ns = 0.0);
    ahb_response_t r[3];
    int shown[3];
    real before_ns;
    real after_ns;
    real reset_at;
    real hold_ns;
    int judged;

    hold_ns = hclk_ns > 0.0 && 9.0 * hclk_ns > RESET_MINIMUM_NS ? 9.0 * hclk_ns : RESET_MINIMUM_NS;
    judged = 0;
    for (int trial = 0; trial < trials; trial++) begin
      write_take_offset(8'h69, before_ns);
      for (int place = 0; place < 3; place++) begin
        wait_cycles(16);
        watch_pattern = 8'h69;
        pattern_entries = 0;
        pattern_now = 1'b0;
        reset_at = before_ns + (real'(place) - 0.5) * clk_period_ns;
        @(negedge hclk);
        while (hclk_edges % hclk_phase_cycles != 0)
          @(negedge hclk);
        fork
          ahb_transfer(1'b1, ADDRESS_TILE_ENABLE, 32'h69, r[place]);
          begin
            if (before_ns >= 0.0) begin
              #(reset_at);
              rst_n = 1'b0;
              if (hclk_ns > 0.0) begin
                #(hold_ns);
                @(negedge hclk);
                @(negedge clk);
              end else
                #(clear_of_edges($realtime + RESET_MINIMUM_NS) - $realtime);
              rst_n = 1'b1;
            end
          end
        join
        wait_out_of_reset();
        if (hclk_ns > 0.0)
          repeat (4) @(posedge hclk);
        wait_cycles(8);
        shown[place] = pattern_entries;
      end
      write_take_offset(8'h69, after_ns);
      $display("core reset against the edge that takes a TILE_ENABLE write, hclk %0.3f ns (%0.3f ns, then %0.3f ns): %s %0d, %s %0d, %s %0d",
               2.0 * hclk_half_ns, before_ns, after_ns, r[0].error ? "ERROR" : "OKAY", shown[0], r[1].error ? "ERROR" : "OKAY",
               shown[1], r[2].error ? "ERROR" : "OKAY", shown[2]);
      if (before_ns >= 0.0 && after_ns >= 0.0 && after_ns - before_ns < 0.5 * clk_period_ns
          && before_ns - after_ns < 0.5 * clk_period_ns) begin
        judged++;
        if (!r[0].error || shown[0] != 0)
          fail($sformatf("hclk %0.3f ns: core reset half a clk cycle before the core took a TILE_ENABLE write: %s, shown %0d time(s)",
                         2.0 * hclk_half_ns, r[0].error ? "ERROR" : "OKAY", shown[0]));
        if (r[1].error)
          fail($sformatf("hclk %0.3f ns: core reset half a clk cycle after the core took a TILE_ENABLE write: ERROR",
                         2.0 * hclk_half_ns));
        if (r[2].error || shown[2] != 1)
          fail($sformatf("hclk %0.3f ns: core reset a clk cycle and a half after the core took a TILE_ENABLE write: %s, shown %0d time(s)",
                         2.0 * hclk_half_ns, r[2].error ? "ERROR" : "OKAY", shown[2]));
      end
      wait_cycles(random_range(1, 40));
    end
    if (judged < trials / 2)
      fail($sformatf("core reset against a taken write, hclk %0.3f ns: only %0d of %0d trials had a stable edge", 2.0 * hclk_half_ns,
                     judged, trials));
  endtask

  // The same with hclk slower than 400 MHz, which the integration notes
  // allow: the fabric must still see the acknowledge of a write that the
  // core took before the reset. hclk changes period with the bus idle, and
  // a stretched low phase puts its rising edges at a random phase to clk.
  task automatic reset_core_after_take_slow_hclk();
    real periods[3];
    int phase_cycles[3];
    real fall_ns;
    real rise_ns;
    real clk_offset;

    periods = '{3.126, 6.251, 10.001};
    phase_cycles = '{2, 1, 1};
    foreach (periods[i]) begin
      wait_cycles(16);
      @(posedge hclk);
      fall_ns = $realtime + hclk_half_ns;
      hclk_half_ns = periods[i] / 2.0;
      hclk_phase_cycles = phase_cycles[i];
      // First rising edge at 0.15 to 1.1 ns after a rising clk edge
      clk_offset = 0.15 + real'(random_below(950)) / 1000.0;
      rise_ns = fall_ns + hclk_half_ns;
      rise_ns = clk_period_ns / 2.0 + clk_offset
                + clk_period_ns * $ceil((rise_ns - clk_period_ns / 2.0 - clk_offset) / clk_period_ns);
      hclk_stretch_ns = rise_ns - fall_ns - hclk_half_ns;
      repeat (4) @(posedge hclk);
      reset_core_after_take(4, periods[i]);
    end
    wait_cycles(16);
    @(posedge hclk);
    hclk_half_ns = 1.252;
    hclk_phase_cycles = 1;
    repeat (4) @(posedge hclk);
  endtask

  // Core reset with every array full, no insertion or pop pending, and binned
  // writes streaming on every group
  task automatic reset_full_arrays();
    logic [KEY_BITS-1:0] base[TILES];
    logic [31:0] value;
    int width;

    set_bin_shift(BIN_SHIFT_RESET);
    width = 1 << BIN_SHIFT_RESET;
    for (int g = 0; g < TILES; g++) begin
      base[g] = fresh_base();
      set_deq(g, DEQ_LOW);
      for (int i = 0; i < ENTRIES + CREDITS; i++)
        put(g, base[g] + 20'(random_below(width)));
    end
    for (int g = 0; g < TILES; g++)
      wait_accepted(g, 400, "full arrays before a core reset");
    wait_cycles(10);
    for (int g = 0; g < TILES; g++) begin
      reg_read(ADDRESS_TILE_STATUS + 12'(4 * g), value, "TILE_STATUS");
      if (value[7:0] != 8'(ENTRIES) || value[15:8] != 8'h00)
        fail($sformatf("full arrays: TILE_STATUS %0d reads 0x%08h before the reset", g, value));
    end

    // Binned entries into slots 1 to 7 at full rate, then the reset
    for (int g = 0; g < TILES; g++)
      for (int i = 0; i < 8 * SLOTS; i++)
        put(g, base[g] + 20'((1 + i % (SLOTS - 1)) * width + int'(random_below(width))));
    wait_cycles(12 + random_below(4));
    #(0.23);
    rst_n = 1'b0;
    #(clear_of_edges($realtime + RESET_MINIMUM_NS) - $realtime);
    rst_n = 1'b1;
    wait_out_of_reset();

    // Nothing left behind: empty status, no dequeue, then a full array again
    for (int g = 0; g < TILES; g++) begin
      reg_check(ADDRESS_TILE_STATUS + 12'(4 * g), 32'h0002_0000, "TILE_STATUS after a reset with a full array");
      set_deq(g, DEQ_HIGH);
    end
    wait_cycles(20);
    if (deq_valid !== '0)
      fail($sformatf("deq_valid 0x%02h after a reset with full arrays", deq_valid));
    for (int g = 0; g < TILES; g++) begin
      base[g] = fresh_base();
      set_deq(g, DEQ_LOW);
      for (int i = 0; i < ENTRIES + CREDITS + 6; i++)
        put(g, base[g] + 20'(random_below(width)));
    end
    for (int g = 0; g < TILES; g++)
      wait_accepted(g, 400, "full arrays after a core reset");
    wait_cycles(10);
    drain_all(1000, "full arrays after a core reset");
    check_counters("full arrays after a core reset");
  endtask

  // Test mode hands the raw register port reset to the slave on both edges
  task automatic reset_test_mode();
    ahb_response_t r;

    test_mode = 1'b1;
    @(negedge hclk);
    hrst_n = 1'b0;
    ahb_transfer(1'b0, ADDRESS_ID, 0, r, 3'd2, 2'b10, 1'b1, 0, 1'b1);
    if (r.error || r.data !== 0 || r.wait_states != 0)
      fail($sformatf("read during hrst_n in test mode: %s, data 0x%08h, %0d wait states", r.error ? "ERROR" : "OKAY",
                     r.data, r.wait_states));
    #(RESET_MINIMUM_NS);
    @(negedge hclk);
    hrst_n = 1'b1;

    // Address phase at the second edge after the release, which the
    // synchronizer would still hold in reset
    ahb_transfer(1'b0, ADDRESS_ID, 0, r, 3'd2, 2'b10, 1'b1, 0, 1'b1);
    if (r.error || r.data !== ID_VALUE)
      fail($sformatf("read just after hrst_n in test mode: %s, data 0x%08h", r.error ? "ERROR" : "OKAY", r.data));
    test_mode = 1'b0;
    wait_out_of_reset();
    reg_check(ADDRESS_ID, ID_VALUE, "ID after a register port reset in test mode");
  endtask

  task automatic run_resets();
    ahb_response_t r;
    int cycles;
    real start;

    reset_core_in_traffic();
    reset_full_arrays();
    reset_bus_in_traffic();
    reset_core_first_access();
    reset_core_after_take();
    reset_test_mode();

    // Length of an undisturbed TILE_ENABLE write, in clk cycles
    start = $realtime;
    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE");
    cycles = int'(($realtime - start) / clk_period_ns) + 6;
    $display("a TILE_ENABLE write takes %0.2f ns; reset swept over %0d cycles", $realtime - start, cycles);

    reset_sweep(0, cycles);
    reset_sweep(1, cycles);
    reset_sweep(2, cycles);

    // Last, since clear_of_edges takes hclk's phase from the start
    reset_core_after_take_slow_hclk();
  endtask

  // ==========================================================================
  // Slot stall flag
  // ==========================================================================
  localparam int STALL_SWEEP_CYCLES = 16;
  localparam int STALL_SWEEP_PASSES = 4;
  localparam int STALL_SWEEP_LEAD   = 4;
  localparam int STALL_SWEEP_SLOT0  = 24;
  localparam int STALL_SWEEP_ROOM   = 8;

  function automatic logic [11:0] status_address(int g);
    return ADDRESS_TILE_STATUS + 12'(4 * g);
  endfunction

  function automatic logic [31:0] status_word(bit stall, bit ready, bit refill, logic [7:0] slots, int count);
    return {13'd0, stall, ready, refill, slots, 8'(count)};
  endfunction

  // One slot filled with deq_ready low until enqueue stalls
  task automatic fill_slot(int g, int slot, output logic [31:0] full_status);
    int width;
    logic [KEY_BITS-1:0] base;

    width = 1 << bin_shift;
    base = fresh_base();
    set_deq(g, DEQ_LOW);
    if (slot == 0) begin
      for (int i = 0; i < ENTRIES + CREDITS; i++)
        put(g, base + 20'(i % (width / 2)));
      wait_accepted(g, 300, "array fill");
      wait_cycles(10);
      reg_check(status_address(g), status_word(0, 1, 0, 8'h00, ENTRIES), "TILE_STATUS of a full array");
      for (int i = 0; i < 40; i++)
        put(g, base + 20'(width - 4));
      full_status = status_word(1, 0, 0, 8'h01, ENTRIES);
    end
    else begin
      prime(g, base);
      wait_accepted(g, 100, "slot fill");
      wait_cycles(10);
      reg_check(status_address(g), status_word(0, 1, 0, 8'h00, 1), "TILE_STATUS before a slot fill");
      for (int i = 0; i < 40; i++)
        put(g, base + 20'(slot * width + (slot == SLOTS - 1 ? 3 * i : i % width)));
      full_status = status_word(1, 0, 0, 8'(1 << slot), 1);
    end
    wait_cycles(120);
    if (enq_ready[g] !== 1'b0)
      fail($sformatf("slot stall: group %0d enq_ready high with slot %0d full", g, slot));
  endtask

  // Set by a full slot, kept after the stall, cleared by the group's own read
  task automatic case_stall_sticky();
    int g;
    int slots[$];
    logic [31:0] full_status;
    logic [31:0] value;
    string what;

    g = 6;
    set_bin_shift(6);
    slots = '{0, 3, 7};
    foreach (slots[i]) begin
      what = $sformatf("slot stall, slot %0d full", slots[i]);
      fill_slot(g, slots[i], full_status);

      // Set again in every cycle of the stall, so a read does not clear it
      reg_check(status_address(g), full_status, what);
      reg_check(status_address(g), full_status, {what, ", read again"});
      drain(g, 3000, what);
      if (enq_ready[g] !== 1'b1)
        fail($sformatf("%s: enq_ready low after the group drained", what));

      reg_check(status_address(g ^ 1), 32'h0002_0000, {what, ", TILE_STATUS of another group"});
      reg_check(ADDRESS_ENQ_COUNT + 12'(4 * g), 32'(enq_since_reset[g]), {what, ", ENQ_COUNT"});
      reg_read(ADDRESS_VIRTUAL_TIME + 12'(4 * g), value, {what, ", VIRTUAL_TIME"});
      reg_check(status_address(g), 32'h0006_0000, {what, ", after the stall ended"});
      reg_check(status_address(g), 32'h0002_0000, {what, ", second read after the stall"});
    end
  endtask

  // A refill stall, with the slots below the stall level, leaves the flag clear
  task automatic drain_through_refill(int g, string what);
    longint refills_before;
    longint refills_after;
    longint low_before;

    read_refills(g, refills_before);
    low_before = ready_low_cycles[g];
    drain(g, 1000, what);
    read_refills(g, refills_after);
    if (refills_after == refills_before)
      fail($sformatf("%s: no refill", what));
    if (ready_low_cycles[g] == low_before)
      fail($sformatf("%s: enq_ready never fell", what));
    $display("%s: %0d refill(s), enq_ready low for %0d cycles", what, refills_after - refills_before,
             ready_low_cycles[g] - low_before);
    reg_check(status_address(g), 32'h0002_0000, what);
  endtask

  // Refills, a disabled tile and MBIST stall enqueue without setting the flag
  task automatic case_stall_other_causes();
    int g;
    int width;
    logic [KEY_BITS-1:0] base;
    logic [31:0] value;
    longint low_before;

    g = 5;
    set_bin_shift(6);
    width = 1 << bin_shift;

    // Rotation into slot 2
    base = fresh_base();
    set_deq(g, DEQ_LOW);
    prime(g, base);
    for (int i = 0; i < 3; i++)
      put(g, base + 20'(2 * width + 5 + i));
    wait_accepted(g, 100, "rotation");
    wait_cycles(10);
    reg_check(status_address(g), status_word(0, 1, 0, 8'h04, 1), "slot stall, before a rotation");
    drain_through_refill(g, "slot stall, rotation");

    // Slot 0 refill after push-outs and diverted entries
    base = fresh_base();
    set_deq(g, DEQ_LOW);
    for (int i = 0; i < ENTRIES + CREDITS; i++)
      put(g, base + 20'(i % (width / 2)));
    for (int i = 0; i < 6; i++)
      put(g, base + 20'(width - 4));
    wait_accepted(g, 300, "slot 0 refill");
    wait_cycles(10);
    reg_check(status_address(g), status_word(0, 1, 0, 8'h01, ENTRIES), "slot stall, before a slot 0 refill");
    drain_through_refill(g, "slot stall, slot 0 refill");

    // Jump to a lone far entry in slot 7
    base = fresh_base();
    set_deq(g, DEQ_LOW);
    prime(g, base);
    put(g, base + 20'(40 * width));
    wait_accepted(g, 100, "jump");
    wait_cycles(10);
    reg_check(status_address(g), status_word(0, 1, 0, 8'h80, 1), "slot stall, before a jump");
    drain_through_refill(g, "slot stall, slot 7 jump");

    // Tile disabled while it still dequeues and refills
    base = fresh_base();
    set_deq(g, DEQ_LOW);
    prime(g, base);
    put(g, base + 20'(width + 1));
    put(g, base + 20'(3 * width + 2));
    wait_accepted(g, 100, "disabled tile");
    wait_cycles(10);
    low_before = ready_low_cycles[g];
    reg_write(ADDRESS_TILE_ENABLE, 32'(8'hFF ^ 8'(1 << g)), "TILE_ENABLE");
    wait_cycles(4);
    if (enq_ready[g] !== 1'b0)
      fail($sformatf("slot stall: enq_ready[%0d] high with the tile disabled", g));
    drain(g, 600, "slot stall, disabled tile");
    reg_check(status_address(g), 0, "slot stall, drained disabled tile");
    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE");
    wait_cycles(10);
    if (ready_low_cycles[g] - low_before < 20)
      fail($sformatf("slot stall: enq_ready low for only %0d cycles with the tile disabled",
                     ready_low_cycles[g] - low_before));
    reg_check(status_address(g), 32'h0002_0000, "slot stall, tile enabled again");

    // MBIST, which runs only with every tile disabled
    reg_write(ADDRESS_TILE_ENABLE, 0, "TILE_ENABLE off");
    wait_cycles(4);
    reg_write(ADDRESS_MBIST_CONTROL, 1, "MBIST start");
    reg_read(ADDRESS_MBIST_STATUS, value, "MBIST_STATUS");
    if (value[0] !== 1'b1)
      fail($sformatf("slot stall: MBIST_STATUS 0x%08h just after the start, expected busy", value));
    reg_check(status_address(g), 0, "slot stall, TILE_STATUS while MBIST runs");
    wait_mbist(value);
    if (value[15:8] !== 8'h00)
      fail($sformatf("slot stall: MBIST fail bits 0x%02h", value[15:8]));
    reg_write(ADDRESS_TILE_ENABLE, 32'hFF, "TILE_ENABLE after MBIST");
    wait_cycles(10);
    for (int n = 0; n < TILES; n++)
      reg_check(status_address(n), 32'h0002_0000, "slot stall, after MBIST");
  endtask

  // A stall of exactly one or two cycles, its start swept across one read
  //
  // Slot 0 holds STALL_SWEEP_SLOT0 = 27 - 3 entries and the array has room,
  // so a burst of stall_cycles + 2 entries into the array holds three of
  // them in flight for exactly stall_cycles cycles. The read returns
  // enq_ready of the cycle before the one that performs it, so a read that
  // returns enq_ready low is performed at an edge that ends a stall cycle.
  task automatic case_stall_at_read(int stall_cycles);
    int g;
    int burst;
    int low;
    int in_set_cycle;
    int old_seen;
    int new_seen;
    int passes;
    logic [KEY_BITS-1:0] base;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] idle_status;
    longint low_before;
    string what;

    g = 4;
    burst = stall_cycles + 2;
    set_bin_shift(10);
    base = fresh_base();
    set_deq(g, DEQ_LOW);
    for (int i = 0; i < ENTRIES + CREDITS; i++)
      put(g, base + 20'(100 + i));
    for (int i = 0; i < STALL_SWEEP_SLOT0; i++)
      put(g, base + 20'(500 + i));
    wait_accepted(g, 400, "stall sweep");
    wait_cycles(10);
    set_deq(g, DEQ_HIGH, 100, edge_count + 1, STALL_SWEEP_ROOM);
    wait_cycles(30);
    idle_status = status_word(0, 1, 0, 8'h01, ENTRIES - STALL_SWEEP_ROOM);
    reg_check(status_address(g), idle_status, "stall sweep, before the sweep");

    // The core performs a read at a clk edge that depends on the phase of
    // hclk, which drifts, so a pass can step over the wanted edge. Passes
    // repeat, at another phase, until the reads have met it.
    in_set_cycle = 0;
    old_seen = 0;
    new_seen = 0;
    passes = 0;
    while (passes < STALL_SWEEP_PASSES && (stall_cycles == 1 ? in_set_cycle == 0 : old_seen == 0 || new_seen == 0)) begin
      passes++;
      for (int delay = 0; delay < STALL_SWEEP_CYCLES; delay++) begin
        what = $sformatf("%0d-cycle stall at offset %0d", stall_cycles, delay);
        low_before = ready_low_cycles[g];
        @(negedge hclk);
        fork
          begin
            repeat (STALL_SWEEP_LEAD)
              @(negedge hclk);
            reg_read(status_address(g), first, what);
          end
          begin
            wait_cycles(delay);
            for (int i = 0; i < burst; i++)
              put(g, base + 20'd50);
          end
        join
        wait_accepted(g, 100, what);
        wait_cycles(10);
        reg_read(status_address(g), second, what);
        low = int'(ready_low_cycles[g] - low_before);

        if (low != stall_cycles)
          fail($sformatf("%s: enq_ready low for %0d cycles", what, low));
        if (first[15:8] != 8'h01 || first[16] || first[7:0] < ENTRIES - STALL_SWEEP_ROOM
            || first[7:0] > ENTRIES - STALL_SWEEP_ROOM + burst)
          fail($sformatf("%s: TILE_STATUS 0x%08h", what, first));
        if (!first[STATUS_SLOT_STALL] && !second[STATUS_SLOT_STALL])
          fail($sformatf("%s: the stall was lost, reads 0x%08h and 0x%08h", what, first, second));
        if (first[STATUS_SLOT_STALL] && second[STATUS_SLOT_STALL] && first[STATUS_ENQ_READY])
          fail($sformatf("%s: the first read did not clear the flag, reads 0x%08h and 0x%08h", what, first, second));
        if (!first[STATUS_ENQ_READY]) begin
          in_set_cycle++;
          if (first[STATUS_SLOT_STALL])
            new_seen++;
          else
            old_seen++;
        end

        // Room for the next burst, and the flag clear again
        set_deq(g, DEQ_HIGH, 100, edge_count + 1, burst);
        wait_cycles(20);
        reg_check(status_address(g), idle_status, {what, ", after the second read"});
      end
    end

    $display("stall sweep, %0d-cycle stall: %0d pass(es), %0d reads met a stall cycle, %0d returned the flag clear, %0d set",
             stall_cycles, passes, in_set_cycle, old_seen, new_seen);

    // With one stall cycle the read that returns enq_ready low is performed
    // at the set edge: it returns the old value and the set wins. With two,
    // the read at the second edge sees the flag that the first edge set.
    if (stall_cycles == 1 && (in_set_cycle == 0 || new_seen != 0))
      fail($sformatf("stall sweep, 1-cycle stall: %0d reads in the set cycle, %0d of them returned the flag set",
                     in_set_cycle, new_seen));
    if (stall_cycles == 2 && (old_seen == 0 || new_seen == 0))
      fail($sformatf("stall sweep, 2-cycle stall: %0d reads returned the flag clear and %0d set in a stall cycle, expected both",
                     old_seen, new_seen));
    drain(g, 2000, "stall sweep");
  endtask

  // Cleared by a core reset, kept through a register port reset
  task automatic case_stall_resets();
    int g;
    int errors;
    logic [31:0] full_status;
    ahb_response_t r;
    longint release_edge;

    g = 3;
    set_bin_shift(6);
    fill_slot(g, 2, full_status);
    #(0.29);
    rst_n = 1'b0;
    #(clear_of_edges($realtime + 30.0) - $realtime);
    rst_n = 1'b1;
    wait (core_release_edge != NEVER);
    release_edge = core_release_edge;
    wait (edge_count == release_edge);
    errors = 0;
    do begin
      ahb_transfer(1'b0, status_address(g), 0, r);
      if (r.error)
        errors++;
    end while (r.error && errors < 20);
    if (r.error || r.abandoned)
      fail("slot stall: no TILE_STATUS read completed after a core reset");
    else if (r.data !== 32'h0002_0000)
      fail($sformatf("slot stall: first TILE_STATUS read after a core reset returns 0x%08h, expected 0x00020000",
                     r.data));
    $display("slot stall, core reset: first TILE_STATUS read OKAY after %0d ERROR response(s)", errors);

    // Stall over, flag left set, then two register port resets
    set_bin_shift(6);
    fill_slot(g, 2, full_status);
    drain(g, 3000, "slot stall before a register port reset");
    pulse_bus_reset();
    release_edge = bus_release_edge;
    ahb_transfer(1'b0, status_address(g), 0, r, 3'd2, 2'b10, 1'b1, release_edge - 1, 1'b1);
    if (r.address_edge != release_edge - 1 || r.error || r.data !== 0 || r.wait_states != 0)
      fail($sformatf("slot stall: read before the register port release edge: %s, data 0x%08h, %0d wait states",
                     r.error ? "ERROR" : "OKAY", r.data, r.wait_states));
    pulse_bus_reset();
    release_edge = bus_release_edge;
    ahb_transfer(1'b0, status_address(g), 0, r, 3'd2, 2'b10, 1'b1, release_edge, 1'b1);
    if (r.address_edge != release_edge)
      fail($sformatf("slot stall: address phase at hclk edge %0d, wanted %0d", r.address_edge, release_edge));
    if (r.error || r.abandoned)
      fail("slot stall: TILE_STATUS read at the register port release edge failed");
    else if (r.data !== 32'h0006_0000)
      fail($sformatf("slot stall: first TILE_STATUS read after a register port reset returns 0x%08h, expected 0x00060000",
                     r.data));
    reg_check(status_address(g), 32'h0002_0000, "slot stall, second read after a register port reset");
  endtask

  task automatic run_slot_stall();
    case_stall_sticky();
    case_stall_other_causes();
    case_stall_at_read(1);
    case_stall_at_read(2);
    case_stall_resets();
    drain_all(2000, "slot stall");
    check_counters("slot stall");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    int     watchdog_cycles;
    real    reset_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    watchdog_cycles = 40000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    fork
      begin
        #(real'(watchdog_cycles) * clk_period_ns);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    // Both resets at their minimum length in the reset run, longer elsewhere
    reset_ns = test_name == "resets" ? RESET_MINIMUM_NS : 30.0;
    start_resets(reset_ns);
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, 2.0 * hclk_half_ns);

    case (test_name)
      "workload":   run_full_rate({TILES{1'b1}}, "");
      "partial":    run_full_rate(8'b0001_0001, "partial_");
      "idle":       run_idle();
      "random":     run_random();
      "directed":   run_directed();
      "registers":  run_registers();
      "mbist":      run_mbist();
      "resets":     run_resets();
      "slot_stall": run_slot_stall();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
