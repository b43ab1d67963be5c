// Write-set block testbench
`timescale 1ns/1ps

module vsb_tb;
  import vsb_pkg::*;
  import vsb_model_pkg::*;

  localparam real RING_PERIOD_NS = 4.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int SEED_WORDS = (SEED_BITS + 15) / 16;

  // Clocks
  real period_ns = 0.9;
  real ring_phase_ns = 1.37;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic st_valid = 1'b0;
  wire st_ready;
  logic [ADDR_BITS-1:0] st_addr = '0;
  logic [511:0] st_data = '0;
  logic [63:0] st_mask = '0;
  logic st_commit = 1'b0;
  wire st_commit_ready;
  logic [EPOCH_BITS-1:0] st_epoch = '0;
  logic ld_valid = 1'b0;
  logic [ADDR_BITS-1:0] ld_addr = '0;
  logic [63:0] ld_mask = '0;
  logic [EPOCH_BITS-1:0] ld_epoch = '0;
  wire [511:0] ld_data;
  wire [63:0] ld_hit;
  wire abort_valid;
  wire [2:0] abort_cause;
  wire [7:0] abort_tag;
  wire [EPOCH_BITS-1:0] abort_epoch;
  logic sn_valid = 1'b0;
  wire sn_ready;
  logic [1:0] sn_type = '0;
  logic [ADDR_BITS-1:0] sn_addr = '0;
  logic [7:0] sn_tag = '0;
  logic [255:0] sn_flit = '0;
  wire cm_valid;
  wire [255:0] cm_flit;
  logic cm_credit = 1'b0;
  wire dr_valid;
  wire [ADDR_BITS-1:0] dr_addr;
  wire [511:0] dr_data;
  wire [63:0] dr_mask;
  logic dr_credit = 1'b0;
  logic [15:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  wire [15:0] ring_out;
  wire ring_out_valid;

  vsb dut (
    .clk, .rst_n, .ring_clk, .ring_rst_n, .scan_en, .scan_in, .scan_out,
    .st_valid, .st_ready, .st_addr, .st_data, .st_mask, .st_commit, .st_commit_ready, .st_epoch,
    .ld_valid, .ld_addr, .ld_mask, .ld_epoch, .ld_data, .ld_hit,
    .abort_valid, .abort_cause, .abort_tag, .abort_epoch,
    .sn_valid, .sn_ready, .sn_type, .sn_addr, .sn_tag, .sn_flit,
    .cm_valid, .cm_flit, .cm_credit,
    .dr_valid, .dr_addr, .dr_data, .dr_mask, .dr_credit,
    .ring_in, .ring_in_valid, .ring_out, .ring_out_valid
  );

  // Random numbers that do not depend on the simulator
  class bench_random;
    bit [31:0] state;

    function new(bit [31:0] start);
      state = (start == 0) ? 32'h1 : start;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function bit [511:0] line();
      bit [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    function bit [63:0] mask();
      bit [63:0] value;
      value = {next(), next()};
      if (value == '0)
        value[0] = 1'b1;
      return value;
    endfunction
  endclass

  bench_random rng;

  function automatic bit [31:0] urand();
    return rng.next();
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rng.next() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rng.next() % 1000 < percent * 10;
  endfunction

  function automatic bit [63:0] random_mask();
    return rng.mask();
  endfunction

  // Run selection
  string test_name = "workload";
  int unsigned seed = 1;
  vsb_model model;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ 32'h2545_f491);
    ring_phase_ns = 0.37 + (seed % 7) * 0.41;
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  function automatic bit [ADDR_BITS-1:0] line_addr(bit [25:0] tag, int set, int bank);
    return {tag, set[5:0], bank[1:0], 6'b0};
  endfunction

  function automatic line_t line_of(bit [ADDR_BITS-1:0] addr);
    return addr[ADDR_BITS-1:6];
  endfunction

  // Request queues
  typedef struct {
    int at;
    bit commit;
    bit stale;
    bit [ADDR_BITS-1:0] addr;
    bit [511:0] data;
    bit has_data;
    bit directed;
    bit [63:0] mask;
  } store_item_t;

  typedef struct {
    int at;
    bit stale;
    bit [ADDR_BITS-1:0] addr;
    bit [63:0] mask;
  } load_item_t;

  typedef struct {
    int at;
    bit [1:0] kind;
    bit [ADDR_BITS-1:0] addr;
    bit [7:0] tag;
    bit [255:0] flit;
  } snoop_item_t;

  store_item_t store_queue[$];
  load_item_t load_queue[$];
  snoop_item_t snoop_queue[$];
  bit store_presented = 0;
  bit snoop_presented = 0;
  int cycle_count = 0;
  int last_load_cycle = -1;
  bit feeding = 0;
  event cycle_done;

  // Core view of the epoch
  bit [EPOCH_BITS-1:0] core_epoch = '0;
  bit [EPOCH_BITS-1:0] latest_abort_epoch = '0;
  int restart_at = -1;
  int restart_delay = 1;
  int aborts_seen = 0;
  int last_abort_seen = -1000;
  int last_abort_cause = 0;
  bit [7:0] last_abort_tag = '0;

  // Feeders
  int store_feed = 0;
  int load_feed = 0;
  int snoop_feed = 0;
  int commit_feed = 0;

  // Link partners
  int cm_returns[$];
  int dr_returns[$];
  int cm_delay_min = 1;
  int cm_delay_max = 3;
  int dr_delay_min = 1;
  int dr_delay_max = 3;
  bit cm_hold = 0;
  int cm_allowance = 0;
  bit dr_hold = 0;
  int dr_pulse_at = -1;

  typedef struct {
    bit [7:0] tag;
    int due;
    bit success;
    bit hold;
    bit promised;
    int serial;
  } result_t;

  result_t results[$];
  int result_mode = 0;
  int result_delay_min = 4;
  int result_delay_max = 12;
  int hold_results = 0;
  bit promise_held = 0;
  int requests_seen = 0;
  int recalls_total = 0;

  // Observation for figures
  int stores_taken = 0;
  int loads_presented = 0;
  int snoops_taken = 0;
  int drains_seen = 0;
  int first_drain = -1;
  int last_drain = -1;
  int ready_low_cycles = 0;
  int last_ld_hit_cycle = -1;
  int sn_taken_last = -1;

  // Ring master
  bit [15:0] ring_tx[$];
  int ring_tx_cycle[$];
  bit [15:0] ring_rx[$];
  int ring_rx_cycle[$];
  int ring_cycle = 0;
  bit ring_drive_enable = 1;

  initial begin
    model = new();
    model.verbose = $test$plusargs("verbose");
    model.watching = $value$plusargs("watch_line=%h", model.watch_line);
  end

  // Core cycle: sample, check, drive
  always @(posedge clk) begin
    port_sample_t s;
    s.rst_n = rst_n;
    s.st_valid = st_valid;
    s.st_ready = st_ready;
    s.st_addr = st_addr;
    s.st_data = st_data;
    s.st_mask = st_mask;
    s.st_commit = st_commit;
    s.st_commit_ready = st_commit_ready;
    s.st_epoch = st_epoch;
    s.ld_valid = ld_valid;
    s.ld_addr = ld_addr;
    s.ld_mask = ld_mask;
    s.ld_epoch = ld_epoch;
    s.ld_data = ld_data;
    s.ld_hit = ld_hit;
    s.abort_valid = abort_valid;
    s.abort_cause = abort_cause;
    s.abort_tag = abort_tag;
    s.abort_epoch = abort_epoch;
    s.sn_valid = sn_valid;
    s.sn_ready = sn_ready;
    s.sn_type = sn_type;
    s.sn_addr = sn_addr;
    s.sn_tag = sn_tag;
    s.sn_flit = sn_flit;
    s.cm_valid = cm_valid;
    s.cm_flit = cm_flit;
    s.cm_credit = cm_credit;
    s.dr_valid = dr_valid;
    s.dr_addr = dr_addr;
    s.dr_data = dr_data;
    s.dr_mask = dr_mask;
    s.dr_credit = dr_credit;
    check_unknown();
    model.cycle(s, cycle_count);
    observe(s);
    if (model.errors > MAX_REPORTED)
      finish_run();
    #(DRIVE_DELAY_NS);
    drive(s);
    cycle_count++;
    -> cycle_done;
  end

  // Control outputs must be known once the block is out of reset
  function automatic void check_unknown();
    // The chunk count has no reset, so the tag alone may stay unknown in a four-state simulator
    if (abort_valid === 1'b1 && $isunknown({abort_cause, abort_epoch}))
      model.fail($sformatf("unknown value on the abort port: cause %b epoch %b", abort_cause, abort_epoch));
    if (!model.alive || model.in_reset)
      return;
    if ($isunknown({st_ready, st_commit_ready, sn_ready, cm_valid, dr_valid, abort_valid, ld_hit}))
      model.fail($sformatf("unknown value on a control output: st_ready %b st_commit_ready %b sn_ready %b cm_valid %b dr_valid %b abort_valid %b ld_hit %h",
                           st_ready, st_commit_ready, sn_ready, cm_valid, dr_valid, abort_valid, ld_hit));
    if (dr_valid === 1'b1 && $isunknown({dr_addr, dr_mask}))
      model.fail($sformatf("unknown value on the drain port: dr_addr %h dr_mask %h", dr_addr, dr_mask));
    if (cm_valid === 1'b1 && $isunknown(cm_flit))
      model.fail("unknown value in a commit flit");

  endfunction

  int trace_from = -1;
  int trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  function automatic void observe(port_sample_t s);
    if (cycle_count >= trace_from && cycle_count <= trace_to)
      $display("trace %0d: st %0d/%0d c%0d cr%0d e%0d %010x m%016x d%08x | ld %0d %010x e%0d hit %016x d%08x | sn %0d/%0d t%0d %010x | ab %0d c%0d t%02x e%0d | cm %0d %01x %02x cc%0d | dr %0d %010x %016x dc%0d",
               cycle_count, s.st_valid, s.st_ready, s.st_commit, s.st_commit_ready, s.st_epoch, s.st_addr, s.st_mask, s.st_data[31:0],
               s.ld_valid, s.ld_addr, s.ld_epoch, s.ld_hit, s.ld_data[31:0], s.sn_valid, s.sn_ready, s.sn_type, s.sn_addr,
               s.abort_valid, s.abort_cause, s.abort_tag, s.abort_epoch, s.cm_valid, s.cm_flit[255:252], s.cm_flit[7:0],
               s.cm_credit, s.dr_valid, s.dr_addr, s.dr_mask, s.dr_credit);
    if (s.st_valid && s.st_ready)
      stores_taken++;
    if (s.ld_valid) begin
      loads_presented++;
      last_load_cycle = cycle_count;
    end
    if (s.sn_valid && s.sn_ready) begin
      snoops_taken++;
      sn_taken_last = cycle_count;
    end
    if (!s.st_ready)
      ready_low_cycles++;
    if (s.ld_hit != '0)
      last_ld_hit_cycle = cycle_count;
    if (s.dr_valid) begin
      drains_seen++;
      if (first_drain < 0)
        first_drain = cycle_count;
      last_drain = cycle_count;
    end

    // Core restarts on the latest abort epoch
    if (s.abort_valid) begin
      aborts_seen++;
      last_abort_seen = cycle_count;
      last_abort_cause = s.abort_cause;
      last_abort_tag = s.abort_tag;
      latest_abort_epoch = s.abort_epoch;
      restart_at = cycle_count + restart_delay;
    end
    if (restart_at >= 0 && cycle_count >= restart_at) begin
      core_epoch = latest_abort_epoch;
      restart_at = -1;
    end

    // Credit returns
    if (rst_n && model.alive && !model.in_reset) begin
      if (s.cm_valid)
        cm_returns.push_back(next_due(cm_returns, cm_delay_min, cm_delay_max));
      if (s.dr_valid)
        dr_returns.push_back(next_due(dr_returns, dr_delay_min, dr_delay_max));
    end

    // Directory results
    while (model.requests_done.size() != 0) begin
      request_record request;
      result_t result;
      request = model.requests_done.pop_front();
      requests_seen++;
      result.tag = request.tag;
      result.due = cycle_count + urange(result_delay_min, result_delay_max);
      result.success = (result_mode == 0) ? 1'b1 : (result_mode == 1) ? 1'b0 : chance(75);
      result.hold = (hold_results > 0);
      result.promised = promise_held;
      result.serial = request.owner.serial;
      if (hold_results > 0)
        hold_results--;
      results.push_back(result);
    end
    while (model.recalls_seen.size() != 0) begin
      bit [7:0] tag;
      tag = model.recalls_seen.pop_front();
      recalls_total++;
      foreach (results[i])
        if (results[i].tag == tag && !results[i].promised) begin
          results[i].success = 1'b0;
          break;
        end
    end
  endfunction

  function automatic int next_due(ref int queue[$], input int low, input int high);
    int due;
    due = cycle_count + urange(low, high);
    if (queue.size() != 0 && queue[$] > due)
      due = queue[$];
    return due;
  endfunction

  function automatic void drive(port_sample_t s);
    // Retire taken transfers
    if (store_presented && s.st_valid && s.st_ready)
      void'(store_queue.pop_front());
    if (snoop_presented && s.sn_valid && s.sn_ready)
      void'(snoop_queue.pop_front());
    store_presented = 0;
    snoop_presented = 0;

    feed();

    // Directory results join the snoop queue
    for (int i = 0; i < results.size(); i++)
      if (!results[i].hold && results[i].due <= cycle_count) begin
        snoop_item_t item;
        item.at = 0;
        item.kind = results[i].success ? SN_SUCCESS : SN_FAILURE;
        item.addr = '0;
        item.tag = results[i].tag;
        item.flit = '0;
        snoop_queue.push_back(item);
        results.delete(i);
        break;
      end

    // Store port
    st_valid <= 1'b0;
    st_commit <= 1'b0;
    if (store_queue.size() != 0 && store_queue[0].at <= cycle_count + 1 &&
        (!store_queue[0].commit || st_commit_ready === 1'b1)) begin
      store_item_t item;
      if (!store_queue[0].has_data) begin
        store_queue[0].data = rng.line();
        store_queue[0].has_data = 1;
      end
      item = store_queue[0];
      st_valid <= 1'b1;
      st_commit <= item.commit;
      st_addr <= item.commit ? '0 : item.addr;
      st_data <= item.commit ? '0 : item.data;
      st_mask <= item.commit ? '0 : item.mask;
      st_epoch <= item.stale ? core_epoch - 4'd1 : core_epoch;
      store_presented = 1;
    end

    // Load port
    ld_valid <= 1'b0;
    if (load_queue.size() != 0 && load_queue[0].at <= cycle_count + 1) begin
      load_item_t item;
      item = load_queue.pop_front();
      ld_valid <= 1'b1;
      ld_addr <= item.addr;
      ld_mask <= item.mask;
      ld_epoch <= item.stale ? core_epoch - 4'd1 : core_epoch;
    end else begin
      ld_addr <= '0;
      ld_mask <= '0;
    end

    // Snoop port
    sn_valid <= 1'b0;
    if (snoop_queue.size() != 0 && snoop_queue[0].at <= cycle_count + 1) begin
      snoop_item_t item;
      item = snoop_queue[0];
      sn_valid <= 1'b1;
      sn_type <= item.kind;
      sn_addr <= item.addr;
      sn_tag <= item.tag;
      sn_flit <= item.flit;
      snoop_presented = 1;
    end

    // Credits
    cm_credit <= 1'b0;
    dr_credit <= 1'b0;
    // A held link returns only its allowance
    if ((!cm_hold || cm_allowance > 0) && cm_returns.size() != 0 && cm_returns[0] <= cycle_count + 1) begin
      void'(cm_returns.pop_front());
      cm_credit <= 1'b1;
      if (cm_hold)
        cm_allowance--;
    end
    // A pulse set by a case returns one owed credit in that exact cycle, even while L2 holds the others
    if (dr_pulse_at == cycle_count + 1 && dr_returns.size() != 0) begin
      void'(dr_returns.pop_front());
      dr_credit <= 1'b1;
    end else if (!dr_hold && dr_returns.size() != 0 && dr_returns[0] <= cycle_count + 1) begin
      void'(dr_returns.pop_front());
      dr_credit <= 1'b1;
    end
  endfunction

  // Queue helpers
  // Store data is drawn when the store is first presented
  function automatic void push_store(bit [ADDR_BITS-1:0] addr, bit [63:0] mask, int at = 0, bit stale = 0);
    store_item_t item;
    item.at = at;
    item.commit = 0;
    item.stale = stale;
    item.addr = addr;
    item.data = '0;
    item.has_data = 0;
    item.directed = !feeding;
    item.mask = mask;
    store_queue.push_back(item);
  endfunction

  function automatic void push_commit(int at = 0);
    store_item_t item;
    item.at = at;
    item.commit = 1;
    item.stale = 0;
    item.addr = '0;
    item.data = '0;
    item.has_data = 1;
    item.directed = !feeding;
    item.mask = '0;
    store_queue.push_back(item);
  endfunction

  function automatic void push_load(bit [ADDR_BITS-1:0] addr, bit [63:0] mask, int at = 0, bit stale = 0);
    load_item_t item;
    item.at = at;
    item.stale = stale;
    item.addr = addr;
    item.mask = mask;
    load_queue.push_back(item);
  endfunction

  function automatic void push_line_snoop(bit [ADDR_BITS-1:0] addr, int at = 0);
    snoop_item_t item;
    item.at = at;
    item.kind = SN_LINE;
    item.addr = addr;
    item.tag = '0;
    item.flit = '0;
    snoop_queue.push_back(item);
  endfunction

  function automatic void push_signature(bit [7:0] tag, bit [SIG_FLAT-1:0] flat, int at = 0);
    for (int k = 0; k < SIG_FLITS; k++) begin
      snoop_item_t item;
      item.at = (k == 0) ? at : 0;
      item.kind = SN_SIG;
      item.addr = '0;
      item.tag = tag;
      item.flit = flat[256*k +: 256];
      snoop_queue.push_back(item);
    end
  endfunction

  function automatic void push_result(bit [7:0] tag, bit success, int at = 0);
    snoop_item_t item;
    item.at = at;
    item.kind = success ? SN_SUCCESS : SN_FAILURE;
    item.addr = '0;
    item.tag = tag;
    item.flit = '0;
    snoop_queue.push_back(item);
  endfunction

  function automatic void release_result(bit [7:0] tag, int delay = 0);
    foreach (results[i])
      if (results[i].tag == tag && results[i].hold) begin
        results[i].hold = 0;
        results[i].due = cycle_count + delay;
        return;
      end
    model.fail($sformatf("bench: no held result for tag %02x", tag));
  endfunction

  function automatic bit result_held(bit [7:0] tag);
    foreach (results[i])
      if (results[i].tag == tag && results[i].hold)
        return 1;
    return 0;
  endfunction

  function automatic void set_result(bit [7:0] tag, bit success, bit promised);
    foreach (results[i])
      if (results[i].tag == tag) begin
        results[i].success = success;
        results[i].promised = promised;
      end
  endfunction

  // Traffic feeders for the sustained runs
  bit [25:0] feed_tag = 26'h200;
  int feed_bank = 0;
  int feed_first_set = 40;
  int feed_sets = 24;
  int store_index = 0;
  int store_limit = 0;
  int load_index = 0;
  int current_store_bank = 0;
  bit [25:0] stream_tag = 26'h200;
  bit [ADDR_BITS-1:0] stream_addr = '0;
  line_t pool[$];
  int store_pause_until = 0;
  int snoop_pause_until = 0;

  function automatic void start_stores(int mode, int limit = 0);
    store_index = 0;
    store_limit = limit;
    store_feed = mode;
  endfunction

  function automatic bit directed_stores();
    foreach (store_queue[i])
      if (store_queue[i].directed)
        return 1;
    return 0;
  endfunction

  function automatic void feed();
    feeding = 1;
    if (store_feed != 0 && store_queue.size() == 0 && cycle_count >= store_pause_until)
      feed_store();
    if (load_feed != 0 && load_queue.size() == 0)
      feed_load();
    if (snoop_feed != 0 && snoop_queue.size() == 0 && cycle_count >= snoop_pause_until)
      feed_snoop();
    feeding = 0;
  endfunction

  function automatic void feed_store();
    int bank;
    int set;
    bank = feed_bank;
    case (store_feed)
      // Fill lines across every bank
      1: begin
        bank = store_index % 4;
        set = (store_index / 4) % 64;
        push_store(line_addr(feed_tag + 26'((store_index / 4) / 64), set, bank), '1);
      end
      // Rewrite held lines on one bank, whole lines or partial lines
      2: push_store(line_addr(26'h200, store_index % 64, bank), '1);
      6: push_store(line_addr(26'h200, store_index % 64, bank), random_mask());
      // New lines on one bank, one per set and way
      3: push_store(line_addr(feed_tag + 26'((store_index / 64) % 2), store_index % 64, bank), '1);
      // Lines in sets where the older chunk leaves a way free
      4: begin
        bank = store_index % 4;
        set = feed_first_set + (store_index / 4) % feed_sets;
        push_store(line_addr(feed_tag, set, bank), random_mask());
      end
      5: feed_random_store();
      default: ;
    endcase
    current_store_bank = bank;
    store_index++;
    if (store_limit != 0 && store_index >= store_limit)
      store_feed = 0;
  endfunction

  function automatic void feed_load();
    load_index++;
    // Follow the store stream's bank, and rotate while no store is offered
    if (store_queue.size() != 0 && !store_queue[0].commit)
      current_store_bank = int'(store_queue[0].addr[7:6]);
    else
      current_store_bank = load_index % 4;
    case (load_feed)
      // Misses on the banks the store stream is not on
      1: push_load(line_addr(26'h300, urange(0, 7), (current_store_bank + 1) % 4), '1);
      // Hits on the bank beside the store stream
      2: push_load(line_addr(26'h200, urange(0, 15), (feed_bank + 1) % 4), random_mask());
      // Hits that keep one bank's tag port busy
      3: push_load(line_addr(stream_tag, urange(0, 63), feed_bank), '1);
      4: begin
        line_t line;
        line = pool[urange(0, pool.size() - 1)];
        push_load({line, 6'b0}, chance(50) ? 64'hffff_ffff_ffff_ffff : random_mask(), 0, chance(2));
      end
      6: push_load(stream_addr, '1);
      7: push_load(line_addr(26'h1200, urange(0, 63), 1), '1);
      default: ;
    endcase
  endfunction

  function automatic void feed_snoop();
    case (snoop_feed)
      1: push_line_snoop(line_addr(26'h3000 + 26'(urand() % 4096), urange(0, 63), (current_store_bank + 2) % 4));
      2: push_line_snoop(line_addr(26'h3000 + 26'(urand() % 4096), urange(0, 63), 2));
      3: feed_random_snoop();
      default: ;
    endcase
  endfunction

  function automatic void feed_random_store();
    line_t line;
    if (!chance(55)) begin
      store_pause_until = cycle_count + urange(1, 3);
      return;
    end
    if (commit_feed != 0 && chance(4) && !model.overflow_pending()) begin
      push_commit();
      return;
    end
    line = pool[urange(0, pool.size() - 1)];
    push_store({line, 6'b0}, chance(3) ? 64'h0 : (chance(40) ? 64'hffff_ffff_ffff_ffff : random_mask()),
               0, chance(2));
  endfunction

  function automatic void feed_random_snoop();
    line_t line;
    int pick;
    pick = urange(0, 999);
    if (pick < 40) begin
      line = pool[urange(0, pool.size() - 1)];
      push_line_snoop({line, 6'b0});
    end else if (pick < 80) begin
      push_line_snoop(line_addr(26'h3000 + 26'(urand() % 4096), urange(0, 63), urange(0, 3)));
    end else if (pick < 86) begin
      line_t list[$];
      list.push_back(pool[urange(0, pool.size() - 1)]);
      if (chance(50))
        list.push_back(line_addr(26'h5000 + 26'(urand() % 4096), urange(0, 63), urange(0, 3)) >> 6);
      push_signature(8'h80 + 8'(urand() % 64), model.signature_of(list));
    end else begin
      snoop_pause_until = cycle_count + urange(1, 4);
    end
  endfunction

  function automatic void step(string text);
    $display("%s (cycle %0d)", text, cycle_count);
  endfunction

  // Waits
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  task automatic wait_stores_done(int limit = 4000);
    int start;
    start = cycle_count;
    while (directed_stores()) begin
      @(cycle_done);
      if (cycle_count - start > limit) begin
        model.fail("bench: store queue did not drain");
        return;
      end
    end
  endtask

  task automatic wait_feed_done(int limit = 4000);
    int start;
    start = cycle_count;
    while (store_feed != 0) begin
      @(cycle_done);
      if (cycle_count - start > limit) begin
        model.fail($sformatf("bench: store stream stalled at store %0d of %0d (st_ready low since the last store taken)",
                             store_index, store_limit));
        store_feed = 0;
        return;
      end
    end
  endtask

  task automatic wait_snoops_done(int limit = 4000);
    int start;
    start = cycle_count;
    while (snoop_queue.size() != 0) begin
      @(cycle_done);
      if (cycle_count - start > limit) begin
        model.fail("bench: snoop queue did not drain");
        return;
      end
    end
  endtask

  task automatic wait_commit_ready(int limit = 4000);
    int start;
    start = cycle_count;
    while (st_commit_ready !== 1'b1) begin
      @(cycle_done);
      if (cycle_count - start > limit) begin
        model.fail("bench: st_commit_ready stayed low");
        return;
      end
    end
  endtask

  task automatic wait_older_state(chunk_state_e state, int limit = 4000);
    int start;
    start = cycle_count;
    while (model.older_state() != state) begin
      @(cycle_done);
      if (cycle_count - start > limit) begin
        model.fail($sformatf("bench: older chunk never reached state %0d (now %0d)", state, model.older_state()));
        return;
      end
    end
  endtask

  task automatic wait_older_gone(int limit = 6000);
    int start;
    start = cycle_count;
    while (model.older_live()) begin
      @(cycle_done);
      if (cycle_count - start > limit) begin
        model.fail($sformatf("bench: older chunk %02x stuck in state %0d", model.older_tag(), model.older_state()));
        return;
      end
    end
  endtask

  task automatic wait_aborts(int count, int limit = 300);
    int start;
    start = cycle_count;
    while (aborts_seen < count) begin
      @(cycle_done);
      if (cycle_count - start > limit) begin
        model.fail($sformatf("bench: expected %0d aborts, saw %0d", count, aborts_seen));
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    store_feed = 0;
    load_feed = 0;
    snoop_feed = 0;
    commit_feed = 0;
  endtask

  // Quiesce: no traffic, no older chunk, every expectation resolved
  task automatic quiesce(int limit = 8000);
    int start;
    stop_traffic();
    start = cycle_count;
    while (store_queue.size() != 0 || snoop_queue.size() != 0 || load_queue.size() != 0 ||
           results.size() != 0 || !model.quiet() || restart_at >= 0) begin
      @(cycle_done);
      if (cycle_count - start > limit) begin
        model.fail($sformatf("bench: block did not settle (stores %0d snoops %0d results %0d older %0d expectations %0d signatures %0d)",
                             store_queue.size(), snoop_queue.size(), results.size(), model.older_state(),
                             model.open_expectations(), model.unacked_signatures()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  // Commit the running chunk and wait until it has drained
  task automatic commit_and_drain();
    push_commit();
    wait_stores_done();
    wait_cycles(2);
    wait_older_gone();
  endtask

  // Ring master
  int ring_reset_cycles = 0;

  always @(posedge ring_clk) begin
    ring_reset_cycles = ring_rst_n ? 0 : ring_reset_cycles + 1;
    if (ring_reset_cycles > 3 && ring_out_valid !== 1'b0)
      model.fail("ring_out_valid high while the ring domain is in reset");
    if (ring_out_valid === 1'b1) begin
      ring_rx.push_back(ring_out);
      ring_rx_cycle.push_back(ring_cycle);
    end
    if (ring_rst_n && $isunknown(ring_out_valid))
      model.fail("unknown value on ring_out_valid");
    #(DRIVE_DELAY_NS);
    ring_in_valid <= 1'b0;
    ring_in <= '0;
    if (ring_drive_enable && ring_tx.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in <= ring_tx.pop_front();
      ring_tx_cycle.push_back(ring_cycle + 1);
    end
    ring_cycle++;
  end

  task automatic ring_access(input bit write, input bit [7:0] addr, input bit [15:0] data,
                             output bit [15:0] read_data, output bit error);
    int start;
    bit [15:0] header;
    ring_rx.delete();
    ring_rx_cycle.delete();
    ring_tx_cycle.delete();
    ring_tx.push_back({write ? 2'd1 : 2'd0, 6'd0, addr});
    ring_tx.push_back(write ? data : 16'h0);
    start = ring_cycle;
    read_data = '0;
    error = 1'b1;
    while (ring_rx.size() < 2) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 400) begin
        model.fail($sformatf("ring %s of %02x got no response", write ? "write" : "read", addr));
        return;
      end
    end
    header = ring_rx[0];
    if (header[15:14] != (write ? 2'd3 : 2'd2) || header[12:8] != 5'd0 || header[7:0] != addr)
      model.fail($sformatf("ring response header %04x for %s of %02x", header, write ? "write" : "read", addr));
    if (write && ring_rx[1] != 16'h0)
      model.fail($sformatf("ring write response data %04x", ring_rx[1]));
    if (ring_rx_cycle[1] != ring_rx_cycle[0] + 1)
      model.fail("ring response flits not on consecutive cycles");
    error = header[13];
    read_data = ring_rx[1];
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_write(bit [7:0] addr, bit [15:0] data, bit expect_error = 0);
    bit [15:0] unused;
    bit error;
    ring_access(1, addr, data, unused, error);
    if (error != expect_error)
      model.fail($sformatf("ring write of %02x: error flag %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic ring_read(input bit [7:0] addr, output bit [15:0] data, input bit expect_error = 0);
    bit error;
    ring_access(0, addr, 16'h0, data, error);
    if (error != expect_error)
      model.fail($sformatf("ring read of %02x: error flag %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic ring_expect(bit [7:0] addr, bit [15:0] value, bit [15:0] mask = 16'hffff);
    bit [15:0] data;
    ring_read(addr, data);
    if ((data & mask) != (value & mask))
      model.fail($sformatf("register %02x reads %04x, expected %04x", addr, data & mask, value & mask));
  endtask

  // Counters against the model's ranges
  task automatic check_counters();
    bit [15:0] value;
    for (int i = 0; i < 8; i++) begin
      ring_read(8'h60 + 8'(i), value);
      if (!model.counter_ok(i, value))
        model.fail($sformatf("counter %02x reads %0d, expected %0d to %0d", 8'h60 + i, value,
                             model.count_min[i], model.count_max[i]));
      else
        $display("counter %02x = %0d", 8'h60 + i, value);
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 8; i++)
      ring_write(8'h60 + 8'(i), 16'h0);
    model.clear_counters();
  endtask

  // Status register against the model's slots
  task automatic check_status();
    bit [15:0] value;
    int running_slots;
    int other;
    ring_read(8'h52, value);
    running_slots = (value[2:0] == SLOT_RUNNING) + (value[5:3] == SLOT_RUNNING);
    other = (value[2:0] == SLOT_RUNNING) ? value[5:3] : value[2:0];
    if (running_slots != 1)
      model.fail($sformatf("status %04x shows %0d running slots", value, running_slots));
    if (!model.older_live() && other != SLOT_FREE)
      model.fail($sformatf("status %04x: other slot in state %0d, expected free", value, other));
    if (value[11:8] != model.epoch)
      model.fail($sformatf("status %04x: epoch %0d, expected %0d", value, value[11:8], model.epoch));
    if (!model.running_count_ok(value[7:6]))
      model.fail($sformatf("status %04x: chunk count %0d, expected %0d", value, value[7:6], model.running_tag() % 4));
  endtask

  // Resets
  task automatic core_reset(int cycles = 8);
    rst_n = 1'b0;
    core_epoch = '0;
    restart_at = -1;
    cm_returns.delete();
    dr_returns.delete();
    wait_cycles(cycles);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    wait_cycles(12);
    if (!model.alive || model.in_reset)
      model.fail("block did not report the end of reset");
  endtask

  task automatic ring_reset(int cycles = 6);
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_rst_n = 1'b1;
  endtask

  // Seeds for the hashes
  bit [SEED_BITS-1:0] shadow_seeds;
  bit [SEED_BITS-1:0] active_seeds;
  bit [5:0] core_number = 6'h2a;

  function automatic bit [15:0] seed_word(bit [SEED_BITS-1:0] seeds, int word);
    bit [15:0] value;
    value = '0;
    for (int i = 0; i < 16; i++)
      if (16 * word + i < SEED_BITS)
        value[i] = seeds[16 * word + i];
    return value;
  endfunction

  function automatic bit [15:0] seed_mask(int word);
    bit [15:0] value;
    value = '0;
    for (int i = 0; i < 16; i++)
      value[i] = (16 * word + i < SEED_BITS);
    return value;
  endfunction

  task automatic write_shadow(bit [SEED_BITS-1:0] seeds);
    for (int w = 0; w < SEED_WORDS; w++)
      ring_write(8'(w), seed_word(seeds, w));
  endtask

  task automatic read_active(output bit [SEED_BITS-1:0] seeds);
    bit [15:0] value;
    seeds = '0;
    for (int w = 0; w < SEED_WORDS; w++) begin
      ring_read(8'h80 + 8'(w), value);
      for (int i = 0; i < 16; i++)
        if (16 * w + i < SEED_BITS)
          seeds[16 * w + i] = value[i];
    end
  endtask

  task automatic bring_up();
    bit [15:0] value;
    bit [SEED_BITS-1:0] random_seeds;
    $display("bring-up: reset, core number %02x, seeds", core_number);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(10);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(12);
    if (!model.alive) begin
      model.fail("no abort with cause reset after the first reset");
      finish_run();
    end
    for (int i = 0; i < SEED_BITS; i += 32)
      random_seeds[i +: 32] = urand();
    shadow_seeds = random_seeds;
    write_shadow(shadow_seeds);
    ring_write(8'h51, 16'h1);

    // Reset with the copy pending, since both slots are certainly free inside a reset
    core_reset();
    ring_read(8'h51, value);
    read_active(active_seeds);
    if (active_seeds != shadow_seeds)
      $display("bring-up: active seeds differ from the shadow set (copy pending %0d), using the active set", value[0]);
    model.set_seeds(active_seeds);

    // Write the core number only now, because the chunk count that it clears decides every later reset tag
    ring_write(8'h50, {10'h0, core_number});
    model.set_core(core_number);
    ring_expect(8'h50, {10'h0, core_number}, 16'h003f);
  endtask

  // Finish
  bit finishing = 0;
  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1;
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("run %s: %0d errors", test_name, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic end_run();
    $display("run %s: %0d cycles, %0d stores, %0d loads, %0d snoops, %0d lines drained, %0d aborts, %0d commits",
             test_name, cycle_count, stores_taken, loads_presented, snoops_taken, drains_seen, aborts_seen,
             model.commits_ok);
    $display("FIGURE cycles %0d", cycle_count);
    finish_run();
  endtask

  // Watchdog
  initial begin
    #(60_000.0);
    model.fail("watchdog: run did not finish");
    finish_run();
  end

  // Rate over a window, in bytes per ns
  function automatic real gbps(int transfers, int cycles);
    if (cycles <= 0)
      return 0.0;
    return 64.0 * transfers / (cycles * period_ns);
  endfunction

  // Shared steps
  task automatic fill(bit [25:0] tag, int count, int first_set = 0);
    for (int i = 0; i < count; i++)
      push_store(line_addr(tag + 26'((first_set + i / 4) / 64), (first_set + i / 4) % 64, i % 4), '1);
  endtask

  function automatic bit take_held_result(bit [7:0] tag);
    foreach (results[i])
      if (results[i].tag == tag) begin
        results.delete(i);
        return 1;
      end
    model.fail($sformatf("bench: no result to take for tag %02x", tag));
    return 0;
  endfunction

  task automatic commit_held(output bit [7:0] tag);
    hold_results = 1;
    push_commit();
    wait_stores_done();
    wait_older_state(PENDING);
    tag = model.older_tag();
  endtask

  // Hold the commit link so that exactly the given number of flits can still go out. Acknowledgements of
  // quiet signatures take the credits beyond them, and the link returns the credits that a longer run of
  // flits lacks, because a commit request takes more than the 8 credits above SIG_BITS 128.
  task automatic hold_commit_credits(int flits, bit [7:0] first_tag);
    if (model.commit_credits_used != 0)
      model.fail($sformatf("bench: %0d commit credits out before the link is held", model.commit_credits_used));
    cm_hold = 1;
    cm_allowance = (flits > COMMIT_CREDITS) ? flits - COMMIT_CREDITS : 0;
    for (int i = 0; i < COMMIT_CREDITS - flits; i++)
      push_signature(first_tag + 8'(i), quiet_signature());
    wait_snoops_done();
  endtask

  function automatic void release_commit_credits();
    cm_hold = 0;
    cm_allowance = 0;
  endfunction

  task automatic wait_load_hit(output int latency);
    int previous_hit;
    int start;
    previous_hit = last_ld_hit_cycle;
    start = cycle_count;
    latency = -1;
    while (last_ld_hit_cycle == previous_hit) begin
      @(cycle_done);
      if (cycle_count - start > 30) begin
        model.fail("bench: latency probe load returned no hit");
        return;
      end
    end
    latency = last_ld_hit_cycle - last_load_cycle;
  endtask

  // Sustained workload
  task automatic test_workload();
    int start;
    int stores0;
    int loads0;
    int snoops0;
    int drains0;
    int cycles;
    int latency;
    real store_rate;
    real load_rate;
    real snoop_rate;

    step("workload: load latency on each bank");
    for (int b = 0; b < 4; b++)
      push_store(line_addr(26'h100, 50, b), '1);
    wait_stores_done();
    wait_cycles(12);
    for (int b = 0; b < 4; b++) begin
      push_load(line_addr(26'h100, 50, b), '1);
      wait_load_hit(latency);
      if (latency >= 0)
        $display("FIGURE load_latency_bank%0d %0d", b, latency);
      wait_cycles(8);
    end

    step("workload: fill 400 lines with loads and snoops on the other banks");
    feed_tag = 26'h200;
    start_stores(1, 400);
    load_feed = 1;
    snoop_feed = 1;
    wait_feed_done();
    wait_stores_done();

    step("workload: steady window, stores on bank 0, loads on bank 1, snoops on bank 2");
    feed_bank = 0;
    start_stores(2);
    load_feed = 2;
    snoop_feed = 2;
    wait_cycles(40);
    start = cycle_count;
    stores0 = stores_taken;
    loads0 = loads_presented;
    snoops0 = snoops_taken;
    wait_cycles(600);
    cycles = cycle_count - start;
    store_rate = gbps(stores_taken - stores0, cycles);
    load_rate = gbps(loads_presented - loads0, cycles);
    snoop_rate = gbps(snoops_taken - snoops0, cycles);
    $display("workload: %0d stores, %0d loads, %0d snoops in %0d cycles", stores_taken - stores0,
             loads_presented - loads0, snoops_taken - snoops0, cycles);
    $display("FIGURE store_gbps %0.2f", store_rate);
    $display("FIGURE load_gbps %0.2f", load_rate);
    $display("FIGURE snoop_gbps %0.2f", snoop_rate);

    // Partial stores into held lines need a read, merge and write each
    start_stores(6);
    wait_cycles(20);
    start = cycle_count;
    stores0 = stores_taken;
    wait_cycles(300);
    $display("RATE partial_store_gbps %0.2f (%0d partial stores into held lines in %0d cycles)",
             gbps(stores_taken - stores0, cycle_count - start), stores_taken - stores0, cycle_count - start);

    step("workload: commit and drain while loads, snoops and the next chunk go on");
    store_feed = 0;
    wait_stores_done();
    push_commit();
    wait_stores_done();
    feed_tag = 26'h600;
    start_stores(4);
    load_feed = 1;
    snoop_feed = 1;
    dr_delay_min = 1;
    dr_delay_max = 3;
    wait_older_state(DRAINING);
    drains0 = drains_seen;
    first_drain = -1;
    wait_older_gone();
    if (first_drain >= 0) begin
      $display("workload: %0d lines drained in %0d cycles", drains_seen - drains0, last_drain - first_drain + 1);
      $display("FIGURE drain_gbps %0.2f", gbps(drains_seen - drains0, last_drain - first_drain + 1));
    end else
      model.fail("bench: no line drained in the workload");

    store_feed = 0;
    wait_stores_done();
    commit_and_drain();
    quiesce();
    check_status();
    check_counters();
  endtask

  // Signature of a line that neither slot has touched
  function automatic bit [SIG_FLAT-1:0] quiet_signature();
    line_t list[$];
    bit [SIG_FLAT-1:0] flat;
    for (int tries = 0; tries < 1000; tries++) begin
      list.delete();
      list.push_back(line_of(line_addr(26'h3F0000 + 26'(urand() % 65536), urange(0, 63), urange(0, 3))));
      flat = model.signature_of(list);
      if (!model.meets(model.running, flat, 1, 0, NEVER) && !model.meets(model.running, flat, 0, 0, NEVER) &&
          (model.older == null || (!model.meets(model.older, flat, 1, 0, NEVER) &&
                                   !model.meets(model.older, flat, 0, 0, NEVER))))
        return flat;
    end
    model.fail("bench: no signature found that meets no chunk");
    return flat;
  endfunction

  // A core reset with the block idle, right after a write of the core number
  task automatic reset_count_case();
    bit [5:0] saved;
    bit [7:0] expected;
    int aborts_before;
    saved = core_number;
    core_number = 6'd37;
    ring_write(8'h50, {10'h0, core_number});
    model.set_core(core_number);
    ring_expect(8'h52, 16'h0000, 16'h00c0);
    wait_cycles(10);

    aborts_before = aborts_seen;
    expected = {core_number, 2'd1};
    core_reset(6);
    $display("reset: reset report tag %02x after core number %02x, expected %02x", last_abort_tag, core_number, expected);
    if (aborts_seen != aborts_before + 1 || last_abort_cause != ABORT_RESET)
      model.fail($sformatf("bench: %0d reports after the reset, last cause %0d", aborts_seen - aborts_before, last_abort_cause));
    ring_expect(8'h52, 16'h0040, 16'h00c0);
    check_status();

    core_number = saved;
    ring_write(8'h50, {10'h0, core_number});
    model.set_core(core_number);
    wait_cycles(10);
  endtask

  // Resets alone in mid-traffic
  task automatic test_reset();
    int start;
    int errors_seen;
    bit [7:0] old_tag;
    bit [15:0] value;
    bit [SEED_BITS-1:0] seeds_after;
    int drained_before;

    step("reset: core reset of an idle block after a write of the core number");
    reset_count_case();

    step("reset: core reset in the middle of a commit packet");
    fill(26'h700, 40);
    load_feed = 1;
    wait_stores_done();
    wait_cycles(20);

    // Leave credits for the header and the write signature only
    hold_commit_credits(1 + SIG_FLITS, 8'hc0);
    push_commit();
    wait_stores_done();
    snoop_feed = 1;
    start = cycle_count;
    while (model.packet_index < SIG_FLITS && cycle_count - start < 400)
      @(cycle_done);
    wait_cycles(6);
    if (model.packet_left == 0)
      model.fail("bench: commit request was not held in the middle");
    $display("reset: %0d of %0d flits of the request sent", model.packet_index + 1, 2 * SIG_FLITS + 1);
    old_tag = model.older_tag();
    feed_tag = 26'h780;
    start_stores(4);
    wait_cycles(3);
    core_reset(8);
    release_commit_credits();
    push_result(old_tag, 1);
    wait_cycles(50);
    store_feed = 0;
    wait_stores_done();
    commit_and_drain();
    check_status();
    ring_expect(8'h50, {10'h0, core_number}, 16'h003f);
    read_active(seeds_after);
    if (seeds_after != active_seeds)
      model.fail("active seeds changed across a core reset");
    for (int w = 0; w < SEED_WORDS; w += 25)
      ring_expect(8'(w), seed_word(shadow_seeds, w), seed_mask(w));

    step("reset: core reset in the middle of a drain, ring read inside the reset");
    fill(26'h800, 64);
    wait_stores_done();
    dr_delay_min = 5;
    dr_delay_max = 9;
    push_commit();
    wait_stores_done();
    wait_older_state(DRAINING);
    drained_before = drains_seen;
    while (drains_seen < drained_before + 10)
      @(cycle_done);
    rst_n = 1'b0;
    core_epoch = '0;
    restart_at = -1;
    cm_returns.delete();
    dr_returns.delete();
    wait_cycles(10);
    ring_read(8'h50, value, 1);
    wait_cycles(10);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    wait_cycles(12);
    dr_delay_min = 1;
    dr_delay_max = 3;
    feed_tag = 26'h880;
    start_stores(4);
    wait_cycles(60);
    store_feed = 0;
    wait_stores_done();
    commit_and_drain();

    step("reset: ring reset in the middle of a ring packet");
    feed_tag = 26'h8c0;
    start_stores(4);
    ring_tx.push_back({2'd1, 6'd0, 8'h50});
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_drive_enable = 0;
    ring_tx.delete();
    fork
      ring_reset(10);
      begin
        repeat (5) @(posedge ring_clk);
        ring_rx.delete();
        ring_drive_enable = 1;
        ring_tx.push_back({2'd0, 6'd0, 8'h53});
        ring_tx.push_back(16'h0);
      end
    join
    if (ring_rx.size() != 0)
      model.fail("ring answered a request sent while the ring domain was in reset");
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_expect(8'h50, {10'h0, core_number}, 16'h003f);
    ring_expect(8'h53, 16'(SIG_BITS));
    wait_cycles(40);
    store_feed = 0;
    wait_stores_done();
    commit_and_drain();

    // Step the reset across the hand-over of the request, so that some fall while the node waits for the core
    step("reset: core reset racing a ring read");
    errors_seen = 0;
    for (int delay = 0; delay < 16; delay++) begin
      bit [15:0] data;
      bit error;
      fork
        ring_access(0, 8'h53, 16'h0, data, error);
        begin
          repeat (2) @(posedge ring_clk);
          #(1.1 * delay);
          rst_n = 1'b0;
          core_epoch = '0;
          restart_at = -1;
          cm_returns.delete();
          dr_returns.delete();
        end
      join
      if (!error && data != 16'(SIG_BITS))
        model.fail($sformatf("ring read of 53 racing a core reset: %04x without the error flag", data));
      errors_seen += error;
      wait_cycles(6);
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      rst_n = 1'b1;
      wait_cycles(12);
      if (!model.alive || model.in_reset)
        model.fail("block did not report the end of reset");
    end
    $display("reset: %0d of 16 ring reads racing the reset answered with the error flag", errors_seen);
    ring_expect(8'h53, 16'(SIG_BITS));
    ring_expect(8'h50, {10'h0, core_number}, 16'h003f);
    quiesce();
    check_status();
    check_counters();
  endtask

  // Aborts of every cause with stale requests around them
  task automatic aborts_case_snoop();
    bit [ADDR_BITS-1:0] read_line;
    int aborts_before;
    step("abort: line snoop on the read signature");
    read_line = line_addr(26'hA10, 9, 1);
    for (int i = 1; i <= 4; i++)
      push_store(line_addr(26'hA00, i, 0), random_mask());
    push_load(read_line, '1);
    wait_cycles(12);
    aborts_before = aborts_seen;
    push_line_snoop(read_line);
    for (int i = 0; i < 6; i++)
      push_store(line_addr(26'hA20, i, 3), '1, cycle_count + 2 + i);
    wait_aborts(aborts_before + 1);
    for (int i = 0; i < 4; i++)
      push_store(line_addr(26'hA30, i, 2), '1, 0, 1);
    push_load(line_addr(26'hA30, 0, 2), '1, 0, 1);
    wait_cycles(20);
    push_load(line_addr(26'hA20, 0, 3), '1);
    push_load(line_addr(26'hA30, 1, 2), '1);
    wait_cycles(10);
  endtask

  task automatic test_abort();
    bit [7:0] tag;
    int aborts_before;
    int first_abort;
    line_t candidate;
    bit found;
    restart_delay = 3;
    feed_tag = 26'h900;
    start_stores(4);
    load_feed = 1;
    wait_cycles(30);

    aborts_case_snoop();

    step("abort: incoming signature on the write signature");
    for (int i = 0; i < 4; i++)
      push_store(line_addr(26'hA40, i, 1), '1);
    wait_stores_done();
    wait_cycles(14);
    aborts_before = aborts_seen;
    begin
      line_t list[$];
      list.push_back(line_of(line_addr(26'hA40, 2, 1)));
      push_signature(8'h77, model.signature_of(list));
    end
    wait_aborts(aborts_before + 1);
    wait_cycles(20);

    step("abort: commit failure of the pending chunk");
    for (int i = 0; i < 6; i++)
      push_store(line_addr(26'hA50, i, i % 4), '1);
    commit_held(tag);
    for (int i = 0; i < 6; i++)
      push_store(line_addr(26'hA60, i, i % 4), '1);
    wait_stores_done();
    aborts_before = aborts_seen;
    set_result(tag, 0, 0);
    release_result(tag);
    wait_aborts(aborts_before + 1);
    wait_cycles(20);

    step("abort: overflow of a set");
    aborts_before = aborts_seen;
    push_store(line_addr(26'hB01, 7, 2), '1);
    push_store(line_addr(26'hB02, 7, 2), '1);
    push_store(line_addr(26'hB03, 7, 2), '1);
    push_load(line_addr(26'hB03, 7, 2), '1, cycle_count + 4);
    wait_aborts(aborts_before + 1);
    wait_cycles(20);

    // An all-zero store puts the third line in the write signature, so the overflow is found at the tag compare
    step("abort: overflow of a set found at the tag compare");
    aborts_before = aborts_seen;
    push_store(line_addr(26'hB06, 8, 1), '0);
    push_store(line_addr(26'hB04, 8, 1), '1);
    push_store(line_addr(26'hB05, 8, 1), '1);
    wait_stores_done();
    wait_cycles(12);
    push_store(line_addr(26'hB06, 8, 1), '1);
    wait_aborts(aborts_before + 1);
    if (last_abort_cause != ABORT_OVERFLOW)
      model.fail($sformatf("abort with cause %0d for an overflow found at the tag compare", last_abort_cause));
    wait_cycles(20);

    step("abort: two aborts in consecutive cycles");
    for (int i = 0; i < 4; i++)
      push_store(line_addr(26'hB10, i, i), '1);
    commit_held(tag);
    void'(take_held_result(tag));
    push_load(line_addr(26'hB20, 3, 3), '1);
    push_store(line_addr(26'hB30, 3, 0), '1);
    wait_cycles(12);
    aborts_before = aborts_seen;
    push_line_snoop(line_addr(26'hB20, 3, 3));
    push_result(tag, 0);
    wait_aborts(aborts_before + 1);
    first_abort = last_abort_seen;
    wait_aborts(aborts_before + 2);
    $display("abort: second abort %0d cycles after the first", last_abort_seen - first_abort);
    wait_cycles(20);

    step("abort: write-signature hit without a held line");
    fill(26'hC00, 160);
    wait_stores_done();
    wait_cycles(14);
    found = 0;
    for (int i = 0; i < 40000 && !found; i++) begin
      candidate = line_of(line_addr(26'h3C000 + 26'(urand() % 65536), urange(0, 63), urange(0, 3)));
      if (model.in_write_signature(model.running, candidate) && !model.in_read_signature(model.running, candidate) &&
          !model.running.lines.exists(candidate))
        found = 1;
    end
    if (found) begin
      aborts_before = aborts_seen;
      push_line_snoop({candidate, 6'b0});
      wait_cycles(60);
      $display("abort: false write hit gave %0d aborts", aborts_seen - aborts_before);
    end else
      step("abort: no write-signature false positive found");
    store_feed = 0;
    wait_stores_done();
    commit_and_drain();
    quiesce();
    check_counters();
  endtask

  // A waiting chunk whose tag is still outstanding from an aborted request (M1)
  task automatic stale_result_case(bit success);
    bit [7:0] tag0;
    bit [ADDR_BITS-1:0] first_line;
    int aborts_before;
    step($sformatf("recall: old %s for a reused tag while its new chunk waits (M1)", success ? "success" : "failure"));
    first_line = line_addr(26'hE80 + 26'(success), 21, 2);
    wait_cycles(40);
    if (model.commit_credits_used != 0)
      model.fail($sformatf("bench: %0d commit credits out before the M1 case", model.commit_credits_used));

    // Leave credits for tag 0's request and recall only, so that tag 2 can only wait
    hold_commit_credits(2 * SIG_FLITS + 2, 8'hd0);

    // Tag 0 sends its request and is aborted with tag 1, leaving tag 0 outstanding
    push_store(first_line, '1);
    commit_held(tag0);
    aborts_before = aborts_seen;
    push_line_snoop(first_line);
    wait_aborts(aborts_before + 1);
    wait_cycles(10);

    // Tag 2 reads the line, closes and is aborted while it waits
    push_load(first_line, '1);
    wait_cycles(8);
    push_commit();
    wait_stores_done();
    wait_cycles(4);
    if (model.older_state() != WAITING)
      model.fail($sformatf("bench: chunk %02x in state %0d, expected waiting", model.older_tag(), model.older_state()));
    aborts_before = aborts_seen;
    push_line_snoop(first_line);
    wait_aborts(aborts_before + 1);
    wait_cycles(6);
    if (model.running_tag() != tag0)
      model.fail($sformatf("bench: running tag %02x after two double aborts, expected %02x", model.running_tag(), tag0));

    // The new tag 0 closes and must wait for the first request's result
    push_store(line_addr(26'hE90 + 26'(success), 22, 3), '1);
    push_commit();
    wait_stores_done();
    release_commit_credits();
    wait_cycles(80);
    if (model.older_state() != WAITING || model.older_tag() != tag0)
      model.fail($sformatf("bench: chunk %02x in state %0d while tag %02x is outstanding, expected waiting",
                           model.older_tag(), model.older_state(), tag0));

    // The old result is stale, and the waiting chunk's own request follows it
    set_result(tag0, success, 1);
    release_result(tag0);
    wait_older_gone();
  endtask

  // A commit request that runs out of credits after each of its flits and waits one to three cycles
  task automatic credit_stall_case();
    int start;
    for (int left = 1; left <= 2 * SIG_FLITS; left++) begin
      fill(26'hEA0 + 26'(left), 6, 8 * left);
      wait_stores_done();
      wait_cycles(30);
      hold_commit_credits(left, 8'hb0);
      wait_cycles(12);
      push_commit();
      wait_stores_done();
      start = cycle_count;
      while (!(model.packet_left != 0 && model.packet_index == left - 1) && cycle_count - start < 200)
        @(cycle_done);
      wait_cycles(1 + left % 3);
      if (model.packet_left == 0 || model.packet_index != left - 1)
        model.fail($sformatf("bench: commit request did not stop after %0d flits (%0d sent)", left,
                             model.packet_left == 0 ? 2 * SIG_FLITS + 1 : model.packet_index + 1));
      release_commit_credits();
      wait_older_gone();
    end
  endtask

  // A commit request whose header takes the last credit, and whose chunk a line snoop aborts before its body.
  // With reuse_slot, the running chunk then closes, so that a new chunk runs in the freed slot and stores and
  // loads there before the credits return.
  task automatic aborted_request_case(bit reuse_slot);
    bit [ADDR_BITS-1:0] line;
    bit [ADDR_BITS-1:0] snooped;
    bit [7:0] tag;
    int header_at;
    int aborts_before;
    int start;
    step($sformatf("recall: commit request body after its chunk's abort%s", reuse_slot ? ", new chunk in the freed slot" : ""));
    wait_cycles(40);
    if (model.commit_credits_used != 0)
      model.fail($sformatf("bench: %0d commit credits out before the aborted request", model.commit_credits_used));

    // Eight lines loaded and stored
    for (int i = 0; i < 8; i++) begin
      line = line_addr(26'hEC0 + 26'(reuse_slot), 24 + i, i % 4);
      push_load(line, '1);
      push_store(line, '1);
    end
    snooped = line_addr(26'hEC0 + 26'(reuse_slot), 27, 3);
    wait_stores_done();
    wait_cycles(12);

    // Leave one credit for the header
    hold_commit_credits(1, 8'hc8);
    wait_cycles(12);
    push_commit();
    wait_stores_done();
    start = cycle_count;
    while (model.packet_left == 0 && cycle_count - start < 200)
      @(cycle_done);
    if (model.packet_left == 0 || model.packet_index != 0) begin
      model.fail("bench: commit request did not stop after its header");
      release_commit_credits();
      return;
    end
    header_at = cycle_count - 1;
    tag = model.older_tag();

    // Abort the sending chunk by a line snoop four cycles after its header
    aborts_before = aborts_seen;
    push_line_snoop(snooped, header_at + 4);
    wait_aborts(aborts_before + 1);
    $display("recall: request %02x stopped after its header at %0d, abort at %0d with cause %0d",
             tag, header_at, last_abort_seen, last_abort_cause);

    if (reuse_slot) begin
      push_store(line_addr(26'hED0, 40, 1), '1);
      push_commit();
      for (int i = 0; i < 8; i++) begin
        line = line_addr(26'hED8, 41 + i, i % 4);
        push_store(line, '1);
        push_load(line, '1);
      end
      // Bound the wait, since the credits that the request needs are still held
      start = cycle_count;
      while (directed_stores() && cycle_count - start < 100)
        @(cycle_done);
      wait_cycles(12);
      if (model.older_state() != WAITING)
        model.fail($sformatf("closed chunk in state %0d before the credits return, expected waiting in the freed slot",
                             model.older_state()));
    end else
      wait_cycles(20);
    release_commit_credits();
    wait_stores_done();
    wait_cycles(40);
    if (reuse_slot) begin
      wait_older_gone();
      commit_and_drain();
    end
  endtask

  // Recalls, restarts and tag reuse
  task automatic test_recall();
    bit [7:0] tag;
    bit [7:0] tag0;
    bit [7:0] tag2;
    int aborts_before;
    bit [ADDR_BITS-1:0] read_line;
    bit [ADDR_BITS-1:0] probe;
    load_feed = 1;

    step("recall: line snoop aborts the pending chunk");
    read_line = line_addr(26'hD00, 5, 2);
    fill(26'hD10, 8);
    push_load(read_line, '1);
    commit_held(tag);
    aborts_before = aborts_seen;
    push_line_snoop(read_line);
    wait_aborts(aborts_before + 1);
    wait_cycles(40);
    release_result(tag);
    wait_cycles(40);

    step("recall: incoming signature aborts the pending chunk");
    read_line = line_addr(26'hD20, 6, 1);
    fill(26'hD30, 8);
    push_load(read_line, '1);
    commit_held(tag);
    aborts_before = aborts_seen;
    begin
      line_t list[$];
      list.push_back(line_of(read_line));
      push_signature(8'h55, model.signature_of(list));
    end
    wait_aborts(aborts_before + 1);
    wait_cycles(40);
    release_result(tag);
    wait_cycles(40);

    step("recall: two aborts before one restart");
    restart_delay = 16;
    fill(26'hD40, 8);
    commit_held(tag);
    void'(take_held_result(tag));
    read_line = line_addr(26'hD50, 7, 3);
    push_load(read_line, '1);
    wait_cycles(12);
    aborts_before = aborts_seen;
    push_line_snoop(read_line);
    push_result(tag, 0, cycle_count + 4);
    wait_aborts(aborts_before + 2);
    wait_cycles(24);
    if (core_epoch != model.epoch)
      model.fail($sformatf("bench: core epoch %0d after restart, block epoch %0d", core_epoch, model.epoch));
    restart_delay = 1;
    fill(26'hD60, 12);
    wait_stores_done();
    commit_and_drain();

    step("recall: incoming signature while a load of its line is presented");
    probe = line_addr(26'hD70, 11, 1);
    aborts_before = aborts_seen;
    begin
      line_t list[$];
      list.push_back(line_of(probe));
      load_feed = 0;
      wait_snoops_done();
      wait_cycles(2);
      push_signature(8'h66, model.signature_of(list), cycle_count + 4);
      push_load(probe, '1, cycle_count + 4 + SIG_FLITS / 2);
    end
    wait_aborts(aborts_before + 1);
    load_feed = 1;
    wait_cycles(30);

    step("recall: tag reuse after two double aborts");
    promise_held = 1;
    read_line = line_addr(26'hE00, 3, 0);
    fill(26'hE10, 6);
    push_load(read_line, '1);
    commit_held(tag0);
    push_line_snoop(read_line);
    wait_cycles(40);
    read_line = line_addr(26'hE20, 4, 0);
    fill(26'hE30, 6);
    push_load(read_line, '1);
    commit_held(tag2);
    push_line_snoop(read_line);
    wait_cycles(40);
    promise_held = 0;
    if (model.running_tag() != tag0)
      model.fail($sformatf("bench: running tag %02x, first pending tag was %02x", model.running_tag(), tag0));
    fill(26'hE40, 8);
    push_commit();
    wait_stores_done();
    wait_cycles(80);
    if (model.older_state() != WAITING)
      model.fail($sformatf("bench: new chunk in state %0d while tag %02x is outstanding", model.older_state(), tag0));
    release_result(tag0);
    wait_cycles(60);
    release_result(tag2);
    wait_older_gone();

    stale_result_case(0);
    stale_result_case(1);

    step("recall: commit request stalled for credits after each flit");
    load_feed = 0;
    credit_stall_case();

    aborted_request_case(0);
    aborted_request_case(1);
    quiesce();
    check_counters();
  endtask

  // A load behind a partial store that waits for the tag port in E3 (P1)
  task automatic held_store_case();
    bit [ADDR_BITS-1:0] other_set;
    bit [ADDR_BITS-1:0] line;
    int base;
    for (int gap = 1; gap <= 3; gap++) begin
      other_set = line_addr(26'h1800 + 26'(gap), 2 * gap + 1, 2);
      line = line_addr(26'h1810 + 26'(gap), 2 * gap, 2);
      base = cycle_count + 8;
      push_store(other_set, '1, base);
      push_store(line, '1, base + 1);
      push_store(line, 64'hffff_ffff_0000_0000, base + 2);
      push_load(line, '1, base + 2 + gap);
      wait_stores_done();
      wait_cycles(gap + 12);
      push_load(line, '1);
      wait_cycles(8);
    end
  endtask

  // Loads of a new line and of the old line in a way reused after its drain (P2, P3)
  task automatic reused_way_case(bit stream);
    bit [25:0] tag;
    bit [ADDR_BITS-1:0] old_line;
    bit [ADDR_BITS-1:0] new_line;
    int first_set;
    tag = stream ? 26'h1a00 : 26'h1900;
    first_set = stream ? 40 : 20;

    // The older chunk fills both ways of each set and drains them
    for (int k = 0; k < 15; k++) begin
      push_store(line_addr(tag, first_set + k, 1), '1);
      push_store(line_addr(tag + 26'h1, first_set + k, 1), '1);
    end
    wait_stores_done();
    commit_and_drain();
    if (stream) begin
      stream_addr = line_addr(tag + 26'h3, first_set + 20, 1);
      push_store(stream_addr, '1);
      wait_stores_done();
      wait_cycles(12);
    end

    // A partial store to a new line of each set, then a load one to five cycles later
    for (int k = 0; k < 15; k++) begin
      int gap;
      gap = 1 + k % 5;
      new_line = line_addr(tag + 26'h2, first_set + k, 1);
      old_line = line_addr(tag + 26'(k / 5 == 2), first_set + k, 1);
      // The stream starves the bank's tag writes, so it carries one store at a time
      if (stream) begin
        load_feed = 6;
        wait_cycles(6);
      end
      push_store(new_line, 64'h0000_0000_0000_00ff);
      wait_cycles(gap);
      if (k < 5)
        push_load(new_line, '1);
      else
        push_load(old_line, '1);
      wait_cycles(12);
      load_feed = 0;
      wait_stores_done();
      wait_cycles(8);
    end
    wait_cycles(20);
    for (int k = 0; k < 15; k++) begin
      push_load(line_addr(tag + 26'h2, first_set + k, 1), '1);
      push_load(line_addr(tag, first_set + k, 1), '1);
      push_load(line_addr(tag + 26'h1, first_set + k, 1), '1);
    end
    wait_cycles(12);
    commit_and_drain();
  endtask

  // Every set and way of every bank drains, and the older chunk frees beside a full running chunk
  task automatic full_write_set_case();
    bit [7:0] tag;
    step("pipeline: every set and way of every bank drains");
    for (int i = 0; i < BANKS * SETS * WAYS; i++)
      push_store(line_addr(26'h1b00 + 26'(i / (BANKS * SETS)), (i / BANKS) % SETS, i % BANKS), '1);
    wait_stores_done();
    for (int i = 0; i < BANKS * SETS * WAYS; i += 7)
      push_load(line_addr(26'h1b00 + 26'(i / (BANKS * SETS)), (i / BANKS) % SETS, i % BANKS), random_mask());
    wait_cycles(20);
    commit_and_drain();

    // Twice, with an empty chunk between, so that the older chunk sits in each slot once
    for (int pass = 0; pass < 2; pass++) begin
      step($sformatf("pipeline: older chunk frees while the running chunk holds every other way (pass %0d)", pass));
      for (int b = 0; b < BANKS; b++)
        push_store(line_addr(26'h1c00, 0, b), '1);
      commit_held(tag);
      for (int i = 0; i < BANKS * SETS * WAYS; i++)
        if (i >= BANKS)
          push_store(line_addr(26'h1c01 + 26'(i / (BANKS * SETS)), (i / BANKS) % SETS, i % BANKS), '1);
      wait_stores_done();
      wait_cycles(12);
      release_result(tag);
      wait_older_gone();
      wait_cycles(4);
      commit_and_drain();
      if (pass == 0)
        commit_and_drain();
    end
  endtask

  // A partial store right behind or a few stores behind the store that allocated its line, on every set of every bank
  task automatic station_sweep_case();
    for (int pass = 0; pass < 4; pass++) begin
      bit [25:0] tag;
      int gap;
      tag = 26'h1e00 + 26'(pass);
      gap = 1 + pass / 2;
      if (gap == 1)
        step($sformatf("pipeline: partial store right behind each allocation, every set of every bank (pass %0d)", pass));
      else
        step($sformatf("pipeline: partial store a few stores behind each allocation, every set of every bank (pass %0d)", pass));
      for (int i = 0; i < BANKS * SETS + gap - 1; i++) begin
        if (i < BANKS * SETS)
          push_store(line_addr(tag, i / BANKS, i % BANKS), '1);
        if (i >= gap - 1)
          push_store(line_addr(tag, (i - gap + 1) / BANKS, (i - gap + 1) % BANKS), 64'h00ff_0000_ff00_00f0);
      end
      wait_stores_done();
      for (int i = 0; i < BANKS * SETS; i += 3)
        push_load(line_addr(tag, i / BANKS, i % BANKS), '1);
      wait_cycles(20);
      commit_and_drain();
    end
  endtask

  // Copy on write with a load one to five cycles behind the copying store, on every bank and in both slots
  task automatic copy_load_case();
    bit [7:0] tag;
    bit [ADDR_BITS-1:0] line;
    for (int pass = 0; pass < 2; pass++) begin
      step($sformatf("pipeline: copy on write with a load right behind, every bank (pass %0d)", pass));
      for (int i = 0; i < 20; i++)
        push_store(line_addr(26'h1f00 + 26'(pass), 44 + i / BANKS, i % BANKS), 64'h0000_ffff_0000_ffff);
      commit_held(tag);
      for (int i = 0; i < 20; i++) begin
        line = line_addr(26'h1f00 + 26'(pass), 44 + i / BANKS, i % BANKS);
        push_store(line, 64'h00ff_00ff_00ff_00ff);
        wait_cycles(1 + i / BANKS);
        push_load(line, '1);
        wait_stores_done();
        wait_cycles(8);
      end
      release_result(tag);
      wait_older_gone();
      commit_and_drain();
      if (pass == 0)
        commit_and_drain();
    end
  endtask

  // A line snoop confirms a tag that still waits in the write buffer behind a load stream
  task automatic buffered_tag_snoop_case();
    bit [ADDR_BITS-1:0] line;
    int aborts_before;
    for (int k = 0; k < 4; k++) begin
      line = line_addr(26'h1d00 + 26'(k), 4 * k + 2, 3);
      stream_addr = line_addr(26'h1d10 + 26'(k), 4 * k + 2, 3);
      push_store(line, '1);
      wait_cycles(1 + k);
      load_feed = 6;
      wait_stores_done();
      wait_cycles(STORE_SETTLE + 6);
      aborts_before = aborts_seen;
      push_line_snoop(line);
      wait_aborts(aborts_before + 1, 100);
      $display("pipeline: snoop of a buffered line aborted with cause %0d", last_abort_cause);
      load_feed = 0;
      wait_cycles(20);
    end
  endtask

  // A store behind a load stream that holds its bank's tag port. The running chunk holds way 0 of sets 0 to 11
  // of bank 2, and a load of one of those lines is presented in every cycle. A store that hits a write
  // signature needs the tags of its set, so it loses the port in every cycle. It must abort its chunk with
  // cause timeout after 16 refusals at the signature station. Presented in cycle P, it reaches that station
  // in P + 2 and leaves it in P + 18, so the abort is decided in P + 19 and reported in P + 20. The bound
  // leaves four cycles for snoop-port decisions that come first.
  localparam int TIMEOUT_BANK = 2;
  localparam int TIMEOUT_HELD = 12;
  localparam int TIMEOUT_LOADS = 300;
  localparam int TIMEOUT_BOUND = 24;
  localparam int TIMEOUT_READY = 8;
  localparam int MISS_TAKEN_SLACK = 4;

  task automatic store_timeout_case(bit true_hit, bit both_ways, bit partial);
    bit [25:0] base;
    bit [ADDR_BITS-1:0] held[TIMEOUT_HELD];
    bit [ADDR_BITS-1:0] line;
    bit [ADDR_BITS-1:0] setter;
    bit [SIG_FLAT-1:0] written;
    bit [7:0] tag;
    line_t list[$];
    int index[HASH_BANKS];
    int setter_index[HASH_BANKS];
    int set;
    int start;
    int aborts_before;
    int ready_at;
    bit found;
    string kind;

    base = 26'h2e0_0000 + 26'({true_hit, both_ways, partial} << 12);
    set = 30 + {true_hit, both_ways, partial};
    kind = true_hit ? "write-signature hit" : "false write-signature hit";
    kind = {kind, both_ways ? ", both ways valid" : ", one way valid"};
    kind = {kind, partial ? ", partial mask" : ", full mask"};
    step($sformatf("pipeline: store behind a load stream on its bank (%s)", kind));

    // Lines of the running chunk: 12 sets of the bank, and one or two lines of the store's set
    list.delete();
    for (int i = 0; i < TIMEOUT_HELD; i++) begin
      held[i] = line_addr(base, i, TIMEOUT_BANK);
      push_store(held[i], '1);
      list.push_back(line_of(held[i]));
    end
    if (true_hit || both_ways) begin
      push_store(line_addr(base + 26'h2, set, TIMEOUT_BANK), '1);
      list.push_back(line_of(line_addr(base + 26'h2, set, TIMEOUT_BANK)));
    end
    if (!true_hit || both_ways) begin
      push_store(line_addr(base + 26'h1, set, TIMEOUT_BANK), '1);
      list.push_back(line_of(line_addr(base + 26'h1, set, TIMEOUT_BANK)));
    end
    written = model.signature_of(list);

    // The held line hits for real, or a new line hits falsely. Where the held lines leave one of the new
    // line's bits clear, a line of another bank that sets it is stored too, because at SIG_BITS 256 and
    // 512 the held lines alone rarely cover a line of the store's set.
    if (true_hit)
      line = line_addr(base + 26'h2, set, TIMEOUT_BANK);
    else begin
      line = line_addr(base + 26'h100, set, TIMEOUT_BANK);
      model.line_indices(line_of(line), index);
      for (int b = 0; b < HASH_BANKS; b++) begin
        found = written[index[b]];
        for (int k = 0; k < 65536 && !found; k++) begin
          setter = line_addr(base + 26'h200 + 26'(k), 48 + b, (TIMEOUT_BANK + 1) % BANKS);
          model.line_indices(line_of(setter), setter_index);
          found = (setter_index[b] == index[b]);
        end
        if (!found) begin
          model.fail($sformatf("bench: no line sets bit %0d of hash bank %0d for the false hit", index[b], b));
          return;
        end
        if (!written[index[b]]) begin
          push_store(setter, '1);
          add_to_flat(written, line_of(setter));
        end
      end
    end
    wait_stores_done();
    wait_cycles(STORE_SETTLE + 6);

    // Loads from two cycles before the store, then the store and eight stores to other banks
    start = cycle_count + 6;
    for (int k = 0; k < TIMEOUT_LOADS; k++)
      push_load(held[k % TIMEOUT_HELD], '1, start - 2 + k);
    push_store(line, partial ? 64'h0000_ffff_0000_00ff : '1, start);
    for (int j = 0; j < 8; j++)
      push_store(line_addr(base + 26'h3, 40 + j, (TIMEOUT_BANK + 1 + j % 3) % BANKS), '1, start);
    tag = model.running_tag();
    aborts_before = aborts_seen;
    while (cycle_count <= start + TIMEOUT_BOUND)
      @(cycle_done);
    if (aborts_seen == aborts_before)
      model.fail($sformatf("store presented at %0d behind a load stream on bank %0d (%s): no timeout abort by %0d, st_ready %0d",
                           start, TIMEOUT_BANK, kind, start + TIMEOUT_BOUND, st_ready));
    else if (last_abort_cause != ABORT_TIMEOUT || last_abort_tag != tag)
      model.fail($sformatf("store held by a load stream (%s): abort at %0d with cause %0d tag %02x, expected cause %0d tag %02x",
                           kind, last_abort_seen, last_abort_cause, last_abort_tag, ABORT_TIMEOUT, tag));
    else begin
      ready_at = -1;
      while (cycle_count <= last_abort_seen + TIMEOUT_READY && ready_at < 0) begin
        if (st_ready === 1'b1)
          ready_at = cycle_count;
        @(cycle_done);
      end
      $display("pipeline: timeout abort %0d cycles after the store, st_ready high %0d cycles after the abort",
               last_abort_seen - start, ready_at - last_abort_seen);
      if (ready_at < 0)
        model.fail($sformatf("st_ready still low %0d cycles after the timeout abort at %0d", TIMEOUT_READY, last_abort_seen));
    end

    // Let the stream end, then drain whatever the chunk holds
    while (load_queue.size() != 0)
      @(cycle_done);
    wait_stores_done();
    wait_cycles(12);
    commit_and_drain();
  endtask

  // The same load stream with a store that misses the write signature, which writes its tag without reading any
  task automatic store_miss_case();
    bit [25:0] base;
    bit [ADDR_BITS-1:0] held[TIMEOUT_HELD];
    bit [ADDR_BITS-1:0] line;
    bit [SIG_FLAT-1:0] written;
    line_t list[$];
    int start;
    int stores0;
    int aborts_before;
    step("pipeline: store that misses the write signature, behind a load stream on its bank");
    base = 26'h2e8_0000;
    list.delete();
    for (int i = 0; i < TIMEOUT_HELD; i++) begin
      held[i] = line_addr(base, i, TIMEOUT_BANK);
      push_store(held[i], '1);
      list.push_back(line_of(held[i]));
    end
    written = model.signature_of(list);
    line = '0;
    for (int k = 0; k < 4096; k++) begin
      line = line_addr(base + 26'h100 + 26'(k), 30, TIMEOUT_BANK);
      if (!in_flat(written, line_of(line)))
        break;
    end
    wait_stores_done();
    wait_cycles(STORE_SETTLE + 6);

    start = cycle_count + 6;
    for (int k = 0; k < TIMEOUT_LOADS; k++)
      push_load(held[k % TIMEOUT_HELD], '1, start - 2 + k);
    push_store(line, '1, start);
    for (int j = 0; j < 8; j++)
      push_store(line_addr(base + 26'h3, 40 + j, (TIMEOUT_BANK + 1 + j % 3) % BANKS), '1, start);
    aborts_before = aborts_seen;
    while (cycle_count < start)
      @(cycle_done);
    stores0 = stores_taken;
    wait_cycles(9 + MISS_TAKEN_SLACK);
    if (stores_taken - stores0 != 9)
      model.fail($sformatf("store that misses the write signature behind a load stream: %0d of 9 stores taken in %0d cycles",
                           stores_taken - stores0, 9 + MISS_TAKEN_SLACK));
    while (load_queue.size() != 0)
      @(cycle_done);
    if (aborts_seen != aborts_before)
      model.fail($sformatf("store that misses the write signature behind a load stream: abort with cause %0d", last_abort_cause));
    wait_stores_done();
    wait_cycles(12);
    push_load(line, '1);
    wait_cycles(8);
    commit_and_drain();
  endtask

  // A partial store behind a stream of loads of its own line. A load of the store's set shares its tag read
  // with the store, which so reaches the compare station, and the loads then take the line port of the
  // store's way in every cycle, and the byte-valid port that a copy also reads. After 16 refusals there the
  // store's chunk must be aborted with cause timeout, which the model expects in P + 21 for a store presented
  // in P. With second_way the line is in way 1. With copy the older chunk holds the line and waits for its
  // result, so the store copies it into way 1.
  localparam int COMPARE_LOADS = 40;

  task automatic compare_timeout_case(bit second_way, bit copy);
    bit [25:0] base;
    bit [ADDR_BITS-1:0] line;
    bit [7:0] tag;
    bit [7:0] older_tag;
    int set;
    int start;
    int aborts_before;
    string kind;

    base = 26'h2f0_0000 + 26'({second_way, copy} << 12);
    set = 20 + {second_way, copy};
    kind = copy ? "copy of the older chunk's line in way 0" : second_way ? "own line in way 1" : "own line in way 0";
    step($sformatf("pipeline: partial store behind loads of its own line (%s)", kind));

    // The line, behind another line of its set for way 1, committed and held pending for a copy
    line = line_addr(base, set, TIMEOUT_BANK);
    if (second_way)
      push_store(line_addr(base + 26'h1, set, TIMEOUT_BANK), '1);
    push_store(line, '1);
    wait_stores_done();
    if (copy)
      commit_held(older_tag);
    wait_cycles(STORE_SETTLE + 6);

    // Loads of the line from two cycles before the store, then the store and eight stores to other banks
    start = cycle_count + 6;
    for (int k = 0; k < COMPARE_LOADS; k++)
      push_load(line, '1, start - 2 + k);
    push_store(line, 64'h00ff_0000_f00f_0ff0, start);
    for (int j = 0; j < 8; j++)
      push_store(line_addr(base + 26'h3, 40 + j, (TIMEOUT_BANK + 1 + j % 3) % BANKS), '1, start);
    tag = model.running_tag();
    aborts_before = aborts_seen;
    while (cycle_count <= start + TIMEOUT_BOUND)
      @(cycle_done);
    if (aborts_seen == aborts_before)
      model.fail($sformatf("store presented at %0d behind loads of its line (%s): no timeout abort by %0d",
                           start, kind, start + TIMEOUT_BOUND));
    else if (last_abort_cause != ABORT_TIMEOUT || last_abort_tag != tag)
      model.fail($sformatf("store behind loads of its line (%s): abort at %0d with cause %0d tag %02x, expected cause %0d tag %02x",
                           kind, last_abort_seen, last_abort_cause, last_abort_tag, ABORT_TIMEOUT, tag));
    else
      $display("pipeline: timeout abort %0d cycles after the store at the compare station", last_abort_seen - start);

    // Let the stream end, then drain the older chunk and whatever the new chunk holds
    while (load_queue.size() != 0)
      @(cycle_done);
    wait_stores_done();
    wait_cycles(12);
    if (copy) begin
      release_result(older_tag);
      wait_older_gone();
    end
    commit_and_drain();
  endtask

  // A store that waits behind a load stream on its bank, for write-buffer room or for a way that the older
  // chunk holds. The loads hold back every buffered write or drained line of that bank, so the store must
  // leave after 16 counted cycles and its chunk must be aborted with cause timeout. P is the cycle in which
  // the first store of the case is presented, and the abort must come by P + WAIT_BOUND. With light, a load
  // comes in one cycle of four, the bank retires and drains in the others, and every store must be taken by
  // P + LIGHT_BOUND without an abort.
  localparam int WAIT_BOUND = 40;
  localparam int LIGHT_SPACING = 4;
  localparam int LIGHT_BOUND = 100;
  localparam int ROOM_HELD = 12;
  localparam int ROOM_STORES = 6;
  localparam int WAY_SETS = 12;
  localparam int WAY_SET = 3;
  localparam int SUCCESS_LEAD = 3;
  localparam int WAY_STORE_LEAD = 23;
  localparam int OTHER_STORES = 8;

  // The shortest stream that times out the store waiting for write-buffer room: loads from T to T + 21, and
  // the abort in P + 24 as behind the whole stream. With one load fewer that store stops at 15 counted cycles,
  // so it must be taken without an abort once the stream ends. Both lengths run, so that a shift of the count
  // by one cycle fails one of them instead of leaving the shorter stream short of the bound.
  localparam int ROOM_LIMIT_LOADS = 22;

  task automatic stream_wait_outcome(string kind, int first, int stores, bit light);
    bit [7:0] tag;
    int aborts_before;
    int stores0;
    int low0;
    int abort_at;
    int ready_at;

    tag = model.running_tag();
    aborts_before = aborts_seen;
    while (cycle_count < first)
      @(cycle_done);
    stores0 = stores_taken;
    low0 = ready_low_cycles;

    if (light) begin
      while (cycle_count <= first + LIGHT_BOUND && stores_taken - stores0 < stores)
        @(cycle_done);
      $display("pipeline: %s: %0d of %0d stores taken by P + %0d", kind, stores_taken - stores0, stores,
               cycle_count - 1 - first);
      if (stores_taken - stores0 < stores)
        model.fail($sformatf("%s: %0d of %0d stores taken by P + %0d (P = %0d), st_ready low in %0d cycles",
                             kind, stores_taken - stores0, stores, LIGHT_BOUND, first, ready_low_cycles - low0));
      while (load_queue.size() != 0)
        @(cycle_done);
      wait_cycles(20);
      if (aborts_seen != aborts_before)
        model.fail($sformatf("%s: abort at %0d (P + %0d) with cause %0d", kind, last_abort_seen,
                             last_abort_seen - first, last_abort_cause));
      return;
    end

    while (cycle_count <= first + WAIT_BOUND && aborts_seen == aborts_before)
      @(cycle_done);
    abort_at = last_abort_seen;
    if (aborts_seen == aborts_before)
      model.fail($sformatf("%s: no timeout abort by P + %0d (P = %0d), %0d of %0d stores taken, st_ready %0d",
                           kind, WAIT_BOUND, first, stores_taken - stores0, stores, st_ready));
    else if (last_abort_cause != ABORT_TIMEOUT || last_abort_tag != tag)
      model.fail($sformatf("%s: abort at P + %0d with cause %0d tag %02x, expected cause %0d tag %02x",
                           kind, abort_at - first, last_abort_cause, last_abort_tag, ABORT_TIMEOUT, tag));
    else begin
      ready_at = -1;
      while (cycle_count <= abort_at + TIMEOUT_READY && ready_at < 0) begin
        if (st_ready === 1'b1)
          ready_at = cycle_count;
        @(cycle_done);
      end
      $display("pipeline: %s: timeout abort at P + %0d, st_ready high %0d cycles after it", kind, abort_at - first,
               ready_at - abort_at);
      if (ready_at < 0)
        model.fail($sformatf("%s: st_ready still low %0d cycles after the timeout abort at %0d", kind, TIMEOUT_READY,
                             abort_at));
    end

    // Report how long the port stalled, for comparison with the stream's length
    while (load_queue.size() != 0)
      @(cycle_done);
    $display("pipeline: %s: stream ended at P + %0d, %0d stores taken, st_ready low in %0d cycles", kind,
             cycle_count - 1 - first, stores_taken - stores0, ready_low_cycles - low0);
  endtask

  // A new line of the set that misses every write signature, so that its store reads no tag
  function automatic bit missing_line(bit [25:0] base, int set, int bank, line_t list[$],
                                      output bit [ADDR_BITS-1:0] line);
    bit [SIG_FLAT-1:0] flat;
    flat = model.signature_of(list);
    for (int k = 0; k < 4096; k++) begin
      line = line_addr(base + 26'(k), set, bank);
      if (!in_flat(flat, line_of(line)) && !model.in_write_signature(model.running, line_of(line)))
        return 1;
    end
    model.fail($sformatf("bench: no new line of set %0d of bank %0d that misses the write signatures", set, bank));
    return 0;
  endfunction

  // Chunk A of the way cases: both ways of sets 10 to 21 and of set 3, committed with its result held
  task automatic commit_way_chunk(bit [25:0] base, int bank, output bit [ADDR_BITS-1:0] held[$], output line_t list[$],
                                  output bit [7:0] tag);
    held.delete();
    list.delete();
    for (int i = 0; i < 2 * WAY_SETS; i++) begin
      held.push_back(line_addr(base + 26'(i % WAYS), 10 + i / WAYS, bank));
      push_store(held[i], '1);
      list.push_back(line_of(held[i]));
    end
    for (int w = 0; w < WAYS; w++) begin
      push_store(line_addr(base + 26'(w), WAY_SET, bank), '1);
      list.push_back(line_of(line_addr(base + 26'(w), WAY_SET, bank)));
    end
    commit_held(tag);
  endtask

  // Case of write-buffer room. The running chunk holds way 0 of sets 10 to 21, and the stream loads those lines
  // from T. From T + 2 the core offers six new lines of sets 30 to 35 that miss the write signature, which
  // allocate and fill the bank's write buffer, and then eight stores to other banks. A shorter stream of
  // loads in every cycle ends in T + loads - 1.
  task automatic room_wait_case(int bank, bit light, int loads = TIMEOUT_LOADS);
    bit [25:0] base;
    bit [ADDR_BITS-1:0] held[ROOM_HELD];
    bit [ADDR_BITS-1:0] fresh[ROOM_STORES];
    line_t list[$];
    int start;
    string kind;

    base = 26'h340_0000 + 26'(bank << 14) + (light ? 26'h2000 : 26'h0);
    kind = $sformatf("store waiting for write-buffer room, bank %0d, ", bank);
    if (light)
      kind = {kind, "a load in one cycle of four"};
    else
      kind = {kind, "a load in every cycle"};
    if (loads != TIMEOUT_LOADS) begin
      base = 26'h348_0000 + 26'(bank << 14) + (loads < ROOM_LIMIT_LOADS ? 26'h2000 : 26'h0);
      kind = {kind, $sformatf(" for %0d cycles", loads)};
    end
    step($sformatf("pipeline: %s", kind));

    // Held lines, then new lines that miss the write signature
    list.delete();
    for (int i = 0; i < ROOM_HELD; i++) begin
      held[i] = line_addr(base, 10 + i, bank);
      push_store(held[i], '1);
      list.push_back(line_of(held[i]));
    end
    for (int i = 0; i < ROOM_STORES; i++) begin
      if (!missing_line(base + 26'h100, 30 + i, bank, list, fresh[i]))
        return;
      list.push_back(line_of(fresh[i]));
    end
    wait_stores_done();
    wait_cycles(STORE_SETTLE + 6);

    // Loads from T, stores from T + 2 with st_valid held high
    start = cycle_count + 6;
    for (int k = 0; k < loads; k++)
      if (!light || k % LIGHT_SPACING == 0)
        push_load(held[k % ROOM_HELD], '1, start + k);
    foreach (fresh[i])
      push_store(fresh[i], '1, start + 2);
    for (int j = 0; j < OTHER_STORES; j++)
      push_store(line_addr(base + 26'h3, 40 + j, (bank + 1 + j % 3) % BANKS), '1, start + 2);
    stream_wait_outcome(kind, start + 2, ROOM_STORES + OTHER_STORES, light || loads < ROOM_LIMIT_LOADS);

    wait_stores_done();
    wait_cycles(12);
    commit_and_drain();
  endtask

  // Case of a way of the older chunk. Chunk A holds both ways of sets 10 to 21 and of set 3, and its request
  // is sent. The stream loads A's lines from T, the directories send success in T + 3, and L2 returns each
  // drain credit in the cycle after its line. In T + 23 the running chunk stores a new line of set 3, which
  // misses both write signatures and must wait for a way that A drains, and then eight stores to other banks.
  // A has committed, so the time-out aborts only the running chunk, and A drains after the stream.
  task automatic way_wait_case(int bank, bit light);
    bit [25:0] base;
    bit [ADDR_BITS-1:0] held[$];
    bit [ADDR_BITS-1:0] line;
    bit [7:0] older_tag;
    line_t list[$];
    int start;
    int drains0;
    int lines;
    int saved_min;
    int saved_max;
    string kind;

    base = 26'h350_0000 + 26'(bank << 14) + (light ? 26'h2000 : 26'h0);
    kind = $sformatf("store waiting for a way of the older chunk, bank %0d, ", bank);
    if (light)
      kind = {kind, "a load in one cycle of four"};
    else
      kind = {kind, "a load in every cycle"};
    step($sformatf("pipeline: %s", kind));

    commit_way_chunk(base, bank, held, list, older_tag);
    lines = list.size();
    void'(take_held_result(older_tag));
    if (!missing_line(base + 26'h100, WAY_SET, bank, list, line))
      return;
    wait_cycles(12);
    if (model.drain_credits_used != 0)
      model.fail($sformatf("bench: %0d drain credits out before the stream", model.drain_credits_used));
    saved_min = dr_delay_min;
    saved_max = dr_delay_max;
    dr_delay_min = 1;
    dr_delay_max = 1;

    // Loads from T, success in T + 3, stores from T + 23
    start = cycle_count + 6;
    for (int k = 0; k < TIMEOUT_LOADS; k++)
      if (!light || k % LIGHT_SPACING == 0)
        push_load(held[k % (2 * WAY_SETS)], '1, start + k);
    push_result(older_tag, 1, start + SUCCESS_LEAD);
    push_store(line, '1, start + WAY_STORE_LEAD);
    for (int j = 0; j < OTHER_STORES; j++)
      push_store(line_addr(base + 26'h3, 40 + j, (bank + 1 + j % 3) % BANKS), '1, start + WAY_STORE_LEAD);
    drains0 = drains_seen;
    stream_wait_outcome(kind, start + WAY_STORE_LEAD, 1 + OTHER_STORES, light);

    // A drains every line once the stream has ended
    wait_stores_done();
    wait_older_gone();
    $display("pipeline: %s: chunk %02x drained %0d of %0d lines", kind, older_tag, drains_seen - drains0, lines);
    if (drains_seen - drains0 != lines)
      model.fail($sformatf("%s: chunk %02x drained %0d of %0d lines", kind, older_tag, drains_seen - drains0, lines));
    dr_delay_min = saved_min;
    dr_delay_max = saved_max;
    wait_cycles(12);
    commit_and_drain();
  endtask

  // A slow partner behind the wait for a way. Loads of A's lines come in every cycle, while the directories
  // hold A's result until the stream has ended, or while L2 keeps every drain credit after A's first eight
  // lines and the store goes to a set whose two ways A still holds. The loads hold back nothing that the
  // store waits for, so nothing may be aborted, and once the partner goes on every store must be taken by
  // LIGHT_BOUND cycles later.
  task automatic partner_wait_case(int bank, bit credits);
    bit [25:0] base;
    bit [ADDR_BITS-1:0] held[$];
    bit [ADDR_BITS-1:0] stream[$];
    bit [ADDR_BITS-1:0] line;
    bit [7:0] older_tag;
    line_t list[$];
    int set;
    int start;
    int release_at;
    int drains0;
    int stores0;
    int aborts_before;
    string kind;

    base = 26'h360_0000 + 26'(bank << 14) + (credits ? 26'h2000 : 26'h0);
    kind = $sformatf("store waiting for a way of the older chunk, bank %0d, a load in every cycle, ", bank);
    if (credits)
      kind = {kind, "L2 without credits"};
    else
      kind = {kind, "result held"};
    step($sformatf("pipeline: %s", kind));

    commit_way_chunk(base, bank, held, list, older_tag);
    drains0 = drains_seen;
    set = WAY_SET;
    if (credits) begin
      // Let the drain spend its credits, then pick a set whose two ways are both still to drain
      dr_hold = 1;
      release_result(older_tag);
      start = cycle_count;
      while (drains_seen - drains0 < DRAIN_CREDITS && cycle_count - start < 300)
        @(cycle_done);
      wait_cycles(12);
      if (drains_seen - drains0 != DRAIN_CREDITS)
        model.fail($sformatf("bench: %0d lines drained on %0d credits", drains_seen - drains0, DRAIN_CREDITS));
      set = -1;
      for (int s = 10; s < 10 + WAY_SETS && set < 0; s++)
        if (model.older.holds(line_of(line_addr(base, s, bank))) && model.older.holds(line_of(line_addr(base + 26'h1, s, bank))))
          set = s;
      if (set < 0) begin
        model.fail("bench: no set of the older chunk with both ways left to drain");
        dr_hold = 0;
        wait_older_gone();
        return;
      end
    end else
      void'(take_held_result(older_tag));
    foreach (held[i])
      if (model.older.holds(line_of(held[i])))
        stream.push_back(held[i]);
    if (!missing_line(base + 26'h100, set, bank, list, line))
      return;
    wait_cycles(12);

    // Loads from T, stores from T + 23, and the partner goes on once the stream has ended
    start = cycle_count + 6;
    release_at = start + TIMEOUT_LOADS + 2;
    for (int k = 0; k < TIMEOUT_LOADS; k++)
      push_load(stream[k % stream.size()], '1, start + k);
    push_store(line, '1, start + WAY_STORE_LEAD);
    for (int j = 0; j < OTHER_STORES; j++)
      push_store(line_addr(base + 26'h3, 40 + j, (bank + 1 + j % 3) % BANKS), '1, start + WAY_STORE_LEAD);
    if (!credits)
      push_result(older_tag, 1, release_at);
    aborts_before = aborts_seen;
    while (cycle_count < start + WAY_STORE_LEAD)
      @(cycle_done);
    stores0 = stores_taken;
    while (cycle_count < release_at)
      @(cycle_done);
    dr_hold = 0;
    $display("pipeline: %s: %0d of %0d stores taken by the end of the stream at P + %0d", kind,
             stores_taken - stores0, 1 + OTHER_STORES, release_at - start - WAY_STORE_LEAD);
    while (cycle_count <= release_at + LIGHT_BOUND && stores_taken - stores0 < 1 + OTHER_STORES)
      @(cycle_done);
    if (aborts_seen != aborts_before)
      model.fail($sformatf("%s: abort at %0d (P + %0d) with cause %0d", kind, last_abort_seen,
                           last_abort_seen - start - WAY_STORE_LEAD, last_abort_cause));
    if (stores_taken - stores0 < 1 + OTHER_STORES)
      model.fail($sformatf("%s: %0d of %0d stores taken %0d cycles after the partner went on", kind,
                           stores_taken - stores0, 1 + OTHER_STORES, LIGHT_BOUND));

    // A drains every line
    wait_stores_done();
    wait_older_gone();
    $display("pipeline: %s: chunk %02x drained %0d of %0d lines", kind, older_tag, drains_seen - drains0, list.size());
    if (drains_seen - drains0 != list.size())
      model.fail($sformatf("%s: chunk %02x drained %0d of %0d lines", kind, older_tag, drains_seen - drains0, list.size()));
    wait_cycles(12);
    commit_and_drain();
  endtask

  // A store that has its way and waits for the store ahead of it. Chunk A holds both ways of sets 0 to 31 and
  // of set 40 on the next bank, and on the stream's bank both ways of sets 10 to 21 and way 0 of set 3. The
  // stream loads A's lines of its bank from T and the directories send success in T + 3, so the drain takes
  // the next bank's lines one a cycle, lowest set first. From P = T + 6 the running chunk stores A's line of
  // set 40, which hits A's write signature and waits at the compare station until A drains way 0 of that
  // set, and a new line of set 3, which takes way 1 at the signature station and waits there behind it.
  // No load holds back what the first store waits for, and the second waits for no way, so nothing may be
  // aborted.
  localparam int HOLD_SETS = 32;
  localparam int HOLD_COPY_SET = 40;
  localparam int HOLD_LOADS = 80;
  localparam int HOLD_STORE_LEAD = 6;

  task automatic compare_hold_case(int bank);
    bit [25:0] base;
    bit [ADDR_BITS-1:0] stream[$];
    bit [ADDR_BITS-1:0] copy;
    bit [ADDR_BITS-1:0] line;
    bit [7:0] older_tag;
    line_t list[$];
    int next_bank;
    int start;
    int first;
    int drains0;
    int stores0;
    int low0;
    int aborts_before;
    int saved_min;
    int saved_max;
    string kind;

    base = 26'h370_0000 + 26'(bank << 14);
    next_bank = (bank + 1) % BANKS;
    kind = $sformatf("allocated store behind a store waiting at the compare station, banks %0d and %0d", bank, next_bank);
    step($sformatf("pipeline: %s", kind));

    // Chunk A, committed with its result held
    list.delete();
    for (int set = 0; set < HOLD_SETS; set++)
      for (int w = 0; w < WAYS; w++)
        list.push_back(line_of(line_addr(base + 26'(w), set, next_bank)));
    for (int w = 0; w < WAYS; w++)
      list.push_back(line_of(line_addr(base + 26'(w), HOLD_COPY_SET, next_bank)));
    for (int i = 0; i < 2 * WAY_SETS; i++) begin
      stream.push_back(line_addr(base + 26'(i % WAYS), 10 + i / WAYS, bank));
      list.push_back(line_of(stream[i]));
    end
    list.push_back(line_of(line_addr(base, WAY_SET, bank)));
    foreach (list[i])
      push_store({list[i], 6'b0}, '1);
    commit_held(older_tag);
    void'(take_held_result(older_tag));
    copy = line_addr(base, HOLD_COPY_SET, next_bank);
    if (!missing_line(base + 26'h100, WAY_SET, bank, list, line))
      return;
    wait_cycles(12);
    saved_min = dr_delay_min;
    saved_max = dr_delay_max;
    dr_delay_min = 1;
    dr_delay_max = 1;

    // Loads from T, success in T + 3, both stores from T + 6
    start = cycle_count + 6;
    first = start + HOLD_STORE_LEAD;
    for (int k = 0; k < HOLD_LOADS; k++)
      push_load(stream[k % stream.size()], '1, start + k);
    push_result(older_tag, 1, start + SUCCESS_LEAD);
    push_store(copy, '1, first);
    push_store(line, '1, first);
    drains0 = drains_seen;
    aborts_before = aborts_seen;
    while (cycle_count < first)
      @(cycle_done);
    stores0 = stores_taken;
    low0 = ready_low_cycles;
    while (load_queue.size() != 0)
      @(cycle_done);
    wait_cycles(20);
    $display("pipeline: %s: %0d of 2 stores taken by the end of the stream at P + %0d, st_ready low in %0d cycles",
             kind, stores_taken - stores0, start + HOLD_LOADS - first, ready_low_cycles - low0);
    if (aborts_seen != aborts_before)
      model.fail($sformatf("%s: abort at %0d (P + %0d) with cause %0d", kind, last_abort_seen,
                           last_abort_seen - first, last_abort_cause));
    if (stores_taken - stores0 != 2)
      model.fail($sformatf("%s: %0d of 2 stores taken by P + %0d", kind, stores_taken - stores0, cycle_count - 1 - first));

    // A drains every line
    wait_stores_done();
    wait_older_gone();
    $display("pipeline: %s: chunk %02x drained %0d of %0d lines", kind, older_tag, drains_seen - drains0, list.size());
    if (drains_seen - drains0 != list.size())
      model.fail($sformatf("%s: chunk %02x drained %0d of %0d lines", kind, older_tag, drains_seen - drains0, list.size()));
    dr_delay_min = saved_min;
    dr_delay_max = saved_max;
    wait_cycles(12);
    commit_and_drain();
  endtask

  // Pipeline hazards
  task automatic test_pipeline();
    bit [7:0] tag;
    int start;
    int stores0;
    int base;
    bit [ADDR_BITS-1:0] x;
    bit [ADDR_BITS-1:0] y;
    bit [ADDR_BITS-1:0] z;

    step("pipeline: stores at one per cycle while the older chunk commits and drains");
    fill(26'hF00, 200);
    wait_stores_done();
    feed_tag = 26'hF80;
    push_commit();
    wait_stores_done();
    start = cycle_count;
    stores0 = stores_taken;
    feed_first_set = 0;
    feed_sets = 64;
    start_stores(4);
    load_feed = 1;
    snoop_feed = 1;
    result_delay_min = 30;
    result_delay_max = 30;
    wait_older_gone();
    $display("RATE f1_store_gbps %0.2f (%0d stores in %0d cycles)", gbps(stores_taken - stores0, cycle_count - start),
             stores_taken - stores0, cycle_count - start);
    result_delay_min = 4;
    result_delay_max = 12;
    store_feed = 0;
    feed_first_set = 40;
    feed_sets = 24;
    wait_stores_done();
    commit_and_drain();
    snoop_feed = 0;
    load_feed = 0;

    step("pipeline: two partial stores and a load at every spacing");
    base = cycle_count + 8;
    for (int a = 0; a < 6; a++)
      for (int l = 0; l < 6; l++) begin
        x = line_addr(26'h1000 + 26'(a * 8 + l), (a * 6 + l) % 64, (a + l) % 4);
        push_store(x, 64'h0000_00ff_0000_ffff, base);
        push_store(x, 64'h0000_0000_00ff_ff00, base + 1 + a);
        push_load(x, '1, base + 1 + a + l);
        base += 14;
      end
    wait_stores_done();
    wait_cycles(20);
    for (int a = 0; a < 6; a++)
      for (int l = 0; l < 6; l++)
        push_load(line_addr(26'h1000 + 26'(a * 8 + l), (a * 6 + l) % 64, (a + l) % 4), random_mask());
    wait_cycles(60);
    commit_and_drain();

    step("pipeline: load behind a partial store held in E3 (P1)");
    held_store_case();
    commit_and_drain();

    step("pipeline: loads of a way reused after its drain (P2, P3)");
    reused_way_case(0);

    step("pipeline: the same with a load stream holding back the tag write (P2, P3)");
    reused_way_case(1);

    step("pipeline: copy on write of a pending line");
    x = line_addr(26'h1100, 12, 3);
    push_store(x, 64'h0000_0000_ffff_ffff);
    commit_held(tag);
    push_store(x, 64'hffff_ffff_0000_0000);
    push_load(x, '1, cycle_count + 6);
    wait_stores_done();
    wait_cycles(12);
    release_result(tag);
    wait_older_gone();
    commit_and_drain();

    step("pipeline: copy on write of a line whose chunk waits to commit");
    x = line_addr(26'h1180, 13, 2);
    push_store(x, 64'h0000_0000_ffff_ffff);
    wait_stores_done();
    hold_results = 1;
    push_commit();
    push_store(x, 64'hffff_ffff_0000_0000);
    push_load(x, '1, cycle_count + 8);
    wait_stores_done();
    wait_older_state(PENDING);
    wait_cycles(12);
    release_result(model.older_tag());
    wait_older_gone();
    commit_and_drain();

    step("pipeline: copy on write from the older chunk's second way");
    x = line_addr(26'h11c0, 14, 1);
    push_store(x, 64'h0000_0000_0000_ffff);
    commit_held(tag);
    push_store(x, 64'h0000_0000_ffff_0000);
    wait_stores_done();
    wait_cycles(6);
    release_result(tag);
    wait_older_gone();
    commit_held(tag);
    push_store(x, 64'h0000_ffff_0000_0000);
    push_load(x, '1, cycle_count + 8);
    wait_stores_done();
    wait_cycles(12);
    release_result(tag);
    wait_older_gone();
    commit_and_drain();

    step("pipeline: copy on write of a line that an aborted chunk held before");
    x = line_addr(26'h11e0, 15, 1);
    push_store(x, 64'h0000_0000_0000_00ff);
    push_store(line_addr(26'h11e1, 15, 1), '1);
    push_load(line_addr(26'h11e2, 22, 2), '1);
    wait_stores_done();
    wait_cycles(12);
    start = aborts_seen;
    push_line_snoop(line_addr(26'h11e2, 22, 2));
    wait_aborts(start + 1);
    wait_cycles(4);
    push_store(x, 64'h0000_0000_0000_ff00);
    commit_held(tag);
    push_store(x, 64'h0000_0000_00ff_0000);
    push_load(x, '1, cycle_count + 8);
    wait_stores_done();
    wait_cycles(12);
    release_result(tag);
    wait_older_gone();
    commit_and_drain();

    step("pipeline: snoop behind a one-bank load stream");
    for (int s = 0; s < 64; s++)
      push_store(line_addr(26'h1400, s, 3), '1);
    wait_stores_done();
    wait_cycles(14);
    feed_bank = 3;
    load_feed = 3;
    stream_tag = 26'h1400;
    wait_cycles(20);
    start = aborts_seen;
    push_line_snoop(line_addr(26'h1400, 5, 3));
    push_line_snoop(line_addr(26'h3fff, 9, 0));
    wait_aborts(start + 1, 200);
    $display("pipeline: snoop behind the load stream aborted with cause %0d", last_abort_cause);
    wait_snoops_done(60);
    load_feed = 0;
    wait_cycles(20);

    step("pipeline: drained way reused while loads hold the tag port");
    x = line_addr(26'h1500, 9, 2);
    z = line_addr(26'h1501, 9, 2);
    y = line_addr(26'h1502, 9, 2);
    push_store(x, '1);
    commit_held(tag);
    push_store(z, '1);
    wait_stores_done();
    release_result(tag);
    wait_older_gone();
    stream_addr = z;
    load_feed = 6;
    wait_cycles(4);
    push_store(y, '1);
    wait_cycles(1);
    for (int i = 0; i < 6; i++) begin
      push_load(x, '1);
      push_load(y, '1);
    end
    wait_stores_done();
    wait_cycles(20);
    load_feed = 0;
    push_load(x, '1);
    push_load(y, '1);
    push_load(z, '1);
    wait_cycles(12);
    commit_and_drain();

    step("pipeline: store to the older line then a new line of the same set");
    x = line_addr(26'h1600, 17, 1);
    y = line_addr(26'h1601, 17, 1);
    push_store(x, 64'h0000_0000_0000_00ff);
    commit_held(tag);
    base = cycle_count + 6;
    push_store(x, 64'h0000_0000_0000_ff00, base);
    push_store(y, 64'h0000_0000_00ff_0000, base + 1);
    push_load(x, '1, base + 2);
    push_load(y, '1, base + 3);
    push_load(y, '1, base + 8);
    wait_cycles(30);
    release_result(tag);
    wait_older_gone();
    push_load(x, '1);
    push_load(y, '1);
    wait_stores_done();
    wait_cycles(12);
    commit_and_drain();

    step("pipeline: line snoop of a line whose tag waits in the write buffer");
    buffered_tag_snoop_case();
    commit_and_drain();

    full_write_set_case();
    station_sweep_case();
    copy_load_case();

    for (int v = 0; v < 8; v++)
      store_timeout_case(v[2], v[1], v[0]);
    store_miss_case();
    compare_timeout_case(0, 0);
    compare_timeout_case(1, 0);
    compare_timeout_case(0, 1);
    for (int b = 0; b < BANKS; b++) begin
      room_wait_case(b, 0);
      room_wait_case(b, 1);
      room_wait_case(b, 0, ROOM_LIMIT_LOADS - 1);
      room_wait_case(b, 0, ROOM_LIMIT_LOADS);
      way_wait_case(b, 0);
      way_wait_case(b, 1);
      partner_wait_case(b, 0);
      partner_wait_case(b, 1);
      compare_hold_case(b);
    end

    // Last in the run, because a store port that stays stalled here would hold up every later case
    step("pipeline: new lines on bank 0 with loads on bank 1 and snoops on bank 2");
    for (int s = 0; s < 64; s++)
      push_store(line_addr(26'h1200, s, 1), '1);
    wait_stores_done();

    // Let bank 1's write buffer empty first. A store still waiting there for room when the loads start
    // would time out and abort the chunk that this case measures.
    wait_cycles(STORE_SETTLE + 4);
    feed_bank = 0;
    feed_tag = 26'h1300;
    start = cycle_count;
    stores0 = stores_taken;
    start_stores(3, 128);
    load_feed = 7;
    snoop_feed = 2;
    wait_feed_done();
    wait_stores_done();
    $display("RATE f5_store_gbps %0.2f (%0d stores in %0d cycles)", gbps(stores_taken - stores0, cycle_count - start),
             stores_taken - stores0, cycle_count - start);
    load_feed = 0;
    snoop_feed = 0;
    commit_and_drain();

    quiesce();
    check_counters();
  endtask

  // Register ring and seed copy
  task automatic test_ring();
    bit [15:0] value;
    bit [SEED_BITS-1:0] new_seeds;
    bit [SEED_BITS-1:0] seen;

    step("ring: register map");
    ring_expect(8'h53, 16'(SIG_BITS));
    ring_expect(8'h50, {10'h0, core_number}, 16'h003f);
    check_status();
    ring_read(8'h54, value, 1);
    if (value != 16'h0)
      model.fail("unused address 54 reads nonzero");
    ring_read(8'h6f, value, 1);
    ring_read(8'hcd, value, 1);
    ring_read(8'hff, value, 1);
    ring_write(8'h70, 16'h1234, 1);
    ring_write(8'hee, 16'h1234, 1);
    for (int w = 0; w < SEED_WORDS; w++)
      ring_expect(8'(w), seed_word(shadow_seeds, w), seed_mask(w));

    step("ring: stale-epoch counter and clear on write");
    clear_counters();
    push_store(line_addr(26'h1700, 1, 1), '1, 0, 1);
    push_load(line_addr(26'h1700, 1, 1), '1, 0, 1);
    wait_cycles(20);
    check_counters();
    ring_write(8'h66, 16'h0);
    model.count_min[6] = 0;
    model.count_max[6] = 0;
    ring_expect(8'h66, 16'h0);

    step("ring: requests and responses for other nodes pass through");
    ring_rx.delete();
    ring_rx_cycle.delete();
    ring_tx_cycle.delete();
    ring_tx.push_back({2'd0, 6'd3, 8'h52});
    ring_tx.push_back(16'h0);
    repeat (6) @(posedge ring_clk);
    if (ring_rx.size() != 2 || ring_rx[0] != {2'd0, 6'd2, 8'h52} || ring_rx[1] != 16'h0 ||
        ring_rx_cycle[0] != ring_tx_cycle[0] + 2)
      model.fail($sformatf("passing request: %0d flits, first %04x, sent in ring cycle %0d, seen in %0d",
                           ring_rx.size(), ring_rx.size() ? ring_rx[0] : 16'h0, ring_tx_cycle[0],
                           ring_rx_cycle.size() ? ring_rx_cycle[0] : -1));
    ring_rx.delete();
    ring_rx_cycle.delete();
    ring_tx_cycle.delete();
    ring_tx.push_back({2'd2, 1'b1, 5'd0, 8'h33});
    ring_tx.push_back(16'hbeef);
    repeat (6) @(posedge ring_clk);
    if (ring_rx.size() != 2 || ring_rx[0] != {2'd2, 1'b1, 5'd0, 8'h33} || ring_rx[1] != 16'hbeef ||
        ring_rx_cycle[0] != ring_tx_cycle[0] + 2)
      model.fail($sformatf("passing response: %0d flits, first %04x, sent in ring cycle %0d, seen in %0d",
                           ring_rx.size(), ring_rx.size() ? ring_rx[0] : 16'h0, ring_tx_cycle[0],
                           ring_rx_cycle.size() ? ring_rx_cycle[0] : -1));

    step("ring: seed writes while chunks run");
    for (int i = 0; i < SEED_BITS; i += 32)
      new_seeds[i +: 32] = urand();
    pool_setup();
    start_stores(5);
    load_feed = 4;
    commit_feed = 1;
    result_mode = 0;
    write_shadow(new_seeds);
    ring_expect(8'h50, {10'h0, core_number}, 16'h003f);
    for (int w = 0; w < SEED_WORDS; w += 19)
      ring_expect(8'(w), seed_word(new_seeds, w), seed_mask(w));
    ring_write(8'h51, 16'h1);
    ring_expect(8'h51, 16'h1, 16'h1);
    for (int w = 0; w < 4; w++)
      ring_expect(8'h80 + 8'(w), seed_word(active_seeds, w), seed_mask(w));
    wait_cycles(300);
    ring_expect(8'h51, 16'h1, 16'h1);
    read_active(seen);
    if (seen != active_seeds)
      model.fail("active seeds changed while chunks were running");

    step("ring: seed copy once both slots are free");
    stop_traffic();
    wait_stores_done();
    commit_and_drain();
    quiesce();
    ring_read(8'h51, value);
    if (value[0]) begin
      step("ring: copy still pending with an empty running chunk, resetting the core");
      core_reset();
      ring_read(8'h51, value);
    end
    read_active(seen);
    if (value[0] || seen != new_seeds)
      model.fail($sformatf("seed copy did not take effect with both slots free (pending %0d)", value[0]));
    else begin
      active_seeds = new_seeds;
      model.set_seeds(new_seeds);
    end
    start_stores(5);
    load_feed = 4;
    commit_feed = 1;
    wait_cycles(400);
    stop_traffic();
    wait_stores_done();
    commit_and_drain();
    quiesce();
    check_counters();
  endtask

  // Corner cases of the bank's write buffer and drain
  localparam int DRAIN_SLACK = 4;

  // Release a held success and check that the drain sends one line per cycle
  task automatic timed_drain(bit [7:0] tag, string what);
    int drains0;
    int lines;
    int cycles;
    drains0 = drains_seen;
    first_drain = -1;
    release_result(tag);
    wait_older_gone();
    lines = drains_seen - drains0;
    cycles = last_drain - first_drain + 1;
    $display("corners: %s: %0d lines drained in %0d cycles", what, lines, cycles);
    if (first_drain < 0 || lines == 0)
      model.fail($sformatf("bench: no line drained (%s)", what));
    else if (cycles > lines + DRAIN_SLACK)
      model.fail($sformatf("drain of %0d lines took %0d cycles with its ports free (%s)", lines, cycles, what));
  endtask

  // A partial store that merges into the second buffer entry while its line's tag write is pending
  task automatic merge_tag_case();
    bit [25:0] tag;
    bit [ADDR_BITS-1:0] first;
    bit [ADDR_BITS-1:0] line;
    int bank;
    int gap;
    int base;
    for (int k = 0; k < 24; k++) begin
      // Tags of all ones but one bit, so that a tag bit lost in the merge turns later loads into misses
      bank = k % BANKS;
      gap = (k / BANKS) % 3;
      tag = 26'h3ff_ffff ^ (26'h1 << (k % 26));
      first = line_addr(tag, 2 * k, bank);
      line = line_addr(tag, 2 * k + 1, bank);

      // Take way 0 of the first set, so that the first new line goes to way 1 and leaves way 0's port to the merge
      push_store(line_addr(26'h0a0_0000 + 26'(k), 2 * k, bank), '1);
      wait_stores_done();
      wait_cycles(12);

      // Store two new lines on one bank, then merge a partial store into the second
      base = cycle_count + 4;
      push_store(first, '1, base);
      push_store(line, 64'h0000_0000_ffff_00ff, base + 1);
      push_store(line, 64'h00ff_ff00_0000_ff00, base + 2 + gap);
      push_load(line, '1, base + 7 + gap);
      wait_stores_done();

      // Load both lines once their tags are in the macros
      wait_cycles(16);
      push_load(line, '1);
      push_load(first, '1);
      wait_cycles(8);
    end
    commit_and_drain();
  endtask

  // Two new lines of one set, both already in the write signature. The second store looks up its
  // tags behind the first store's lookup of the same set, so it may not write its tag in E3, and
  // its tag write waits in the second entry of the bank's write buffer. A third store to the
  // second line merges into that entry one to three cycles later.
  task automatic buffered_tag_case();
    bit [25:0] tag;
    bit [ADDR_BITS-1:0] first;
    bit [ADDR_BITS-1:0] line;
    int bank;
    int set;
    int base;
    int gap;
    for (int k = 0; k < 2 * 26; k++) begin
      for (bank = 0; bank < BANKS; bank++) begin
        // Use tags of all ones but one bit, so that a lost tag bit turns later loads into misses
        tag = 26'h3ff_ffff ^ (26'h1 << (k % 26));
        set = k;
        gap = (k + bank) % 3;
        first = line_addr(tag ^ 26'h200_0000, set, bank);
        line = line_addr(tag, set, bank);

        // Put both lines into the write signature without taking a way
        push_store(first, '0);
        push_store(line, '0);
        wait_stores_done();
        wait_cycles(4);

        // Store both lines in consecutive cycles
        base = cycle_count + 4;
        push_store(first, '1, base);
        push_store(line, 64'h0000_0000_ffff_00ff, base + 1);
        push_store(line, 64'h00ff_ff00_0000_ff00, base + 2 + gap);
        push_load(line, '1, base + 8 + gap);
        wait_stores_done();

        // Load both lines once their tags are in the macros
        wait_cycles(16);
        push_load(line, '1);
        push_load(first, '1);
        wait_cycles(8);
      end
      if (k % 26 == 25)
        commit_and_drain();
    end
  endtask

  // Drain of bank 2 behind a store to bank 2 that allocated a line and left the pipeline idle
  task automatic idle_store_drain_case();
    bit [7:0] tag;

    // Fill bank 2 and hold the chunk's result
    for (int s = 0; s < SETS; s++)
      push_store(line_addr(26'h240_0000, s, 2), '1);
    commit_held(tag);

    // Allocate one line of the running chunk on the same bank
    push_store(line_addr(26'h241_0000, 7, 2), '1);
    wait_stores_done();
    wait_cycles(12);
    timed_drain(tag, "bank 2 behind an allocating store to bank 2");
  endtask

  // Drain of bank 1 while all-zero stores to a line of the write signature arrive on bank 1
  task automatic zero_store_drain_case();
    bit [7:0] tag;
    bit [ADDR_BITS-1:0] line;

    // Fill bank 1 and hold the chunk's result
    for (int s = 0; s < SETS; s++)
      push_store(line_addr(26'h250_0000, s, 1), '1);
    commit_held(tag);

    // Put one line of bank 1 in the running chunk's write signature
    line = line_addr(26'h251_0000, 9, 1);
    push_store(line, '0);
    wait_stores_done();
    wait_cycles(12);

    // Send all-zero stores to it, one per cycle, across the whole drain
    for (int i = 0; i < 240; i++)
      push_store(line, '0);
    wait_cycles(6);
    timed_drain(tag, "bank 1 beside all-zero stores to bank 1");
    wait_stores_done();
    wait_cycles(12);
  endtask

  // Drain of way 1 of bank 0 while new lines of the running chunk are written to way 0
  task automatic other_way_drain_case();
    bit [7:0] tag;

    // Hold way 0 with an older chunk, so that the next chunk's lines go to way 1
    for (int s = 0; s < 32; s++)
      push_store(line_addr(26'h260_0000, s, 0), '1);
    commit_held(tag);
    for (int s = 0; s < 32; s++)
      push_store(line_addr(26'h261_0000, s, 0), '1);
    wait_stores_done();
    wait_cycles(12);
    release_result(tag);
    wait_older_gone();
    commit_held(tag);

    // Write new lines to way 0 of every set while way 1 drains
    for (int s = 32; s < SETS; s++)
      push_store(line_addr(26'h262_0000, s, 0), '1);
    for (int s = 0; s < 32; s++)
      push_store(line_addr(26'h263_0000, s, 0), '1);
    wait_cycles(4);
    timed_drain(tag, "way 1 of bank 0 beside writes to way 0");
    wait_stores_done();
    wait_cycles(12);
  endtask

  // A line snoop on a new line whose store waits at the tag compare station. A load
  // stream keeps the bank's write buffer full: its loads read the tags of the way
  // into which two earlier stores allocated, and their set, so neither entry's tag
  // write can retire, and the store of the snooped line, which allocated a way of
  // its own set, waits for buffer room with its tag in no macro and no entry. The
  // stream then moves to the snooped line's set, which gives the snoop the tag port.
  // The snoop is presented 11 cycles after the snooped store was taken with the
  // store pipeline moving, so the store has reached the write signature (Interface,
  // Snoop port), the chunk holds the line, and the snoop must abort the running chunk
  // with cause snoop. Its abort comes 5 cycles later, before the 16 counted cycles
  // after which the stream would time the waiting store out. With second_way, way 0
  // of the set already holds a line of the chunk and the store allocates way 1.
  task automatic compare_wait_snoop_case(int bank, bit second_way);
    bit [25:0] base;
    bit [ADDR_BITS-1:0] held;
    bit [ADDR_BITS-1:0] first;
    bit [ADDR_BITS-1:0] second;
    bit [ADDR_BITS-1:0] early_stream;
    bit [ADDR_BITS-1:0] late_stream;
    bit [ADDR_BITS-1:0] line;
    bit [SIG_FLAT-1:0] written;
    bit [SIG_FLAT-1:0] read;
    line_t list[$];
    int set;
    int taken;
    int aborts_before;
    bit found;

    base = 26'h2c0_0000 + 26'(bank * 26'h1_0000) + (second_way ? 26'h8000 : 26'h0);
    set = 16 + 8 * bank + (second_way ? 4 : 0);
    step($sformatf("corners: line snoop on a new line waiting for write-buffer room, bank %0d way %0d", bank, second_way));

    // Lines that miss the write signature, so that no store reads a tag
    held = line_addr(base + 26'h10, set, bank);
    list.delete();
    if (second_way)
      list.push_back(line_of(held));
    written = model.signature_of(list);
    first = '0;
    for (int k = 0; k < 4096; k++) begin
      first = line_addr(base + 26'h100 + 26'(k), set + 1, bank);
      if (!in_flat(written, line_of(first)) && !model.in_write_signature(model.running, line_of(first)))
        break;
    end
    list.push_back(line_of(first));
    written = model.signature_of(list);
    second = '0;
    for (int k = 0; k < 4096; k++) begin
      second = line_addr(base + 26'h1100 + 26'(k), set + 2, bank);
      if (!in_flat(written, line_of(second)) && !model.in_write_signature(model.running, line_of(second)))
        break;
    end
    list.push_back(line_of(second));
    written = model.signature_of(list);
    early_stream = line_addr(base + 26'h20, set + 1, bank);
    late_stream = line_addr(base + 26'h30, set, bank);
    list.delete();
    list.push_back(line_of(early_stream));
    list.push_back(line_of(late_stream));
    read = model.signature_of(list);
    found = 0;
    for (int k = 0; k < 4096 && !found; k++) begin
      line = line_addr(base + 26'h2100 + 26'(k), set, bank);
      found = !in_flat(written, line_of(line)) && !in_flat(read, line_of(line)) &&
              !model.in_write_signature(model.running, line_of(line)) &&
              !model.in_read_signature(model.running, line_of(line));
    end
    if (!found) begin
      model.fail("bench: no snooped line that misses the signatures");
      return;
    end

    if (second_way) begin
      push_store(held, '1);
      wait_stores_done();
      wait_cycles(12);
    end

    // Fill the write buffer behind a stream on the first entry's set
    stream_addr = early_stream;
    load_feed = 6;
    wait_cycles(4);
    push_store(first, '1);
    push_store(second, '1);
    wait_stores_done();
    wait_cycles(8);

    // The snooped line's store allocates and waits at the compare station
    push_store(line, '1);
    wait_stores_done();
    taken = cycle_count - 1;
    wait_cycles(4);
    stream_addr = late_stream;

    aborts_before = aborts_seen;
    push_line_snoop(line, taken + STORE_SETTLE + 2);
    wait_aborts(aborts_before + 1, 60);
    if (aborts_seen > aborts_before && last_abort_cause != ABORT_SNOOP)
      model.fail($sformatf("line snoop on a line waiting at the compare station aborted with cause %0d, expected %0d",
                           last_abort_cause, ABORT_SNOOP));
    load_feed = 0;
    wait_cycles(20);
  endtask

  // A store that hits the write signature at the compare station, while the tag write of a new line
  // waits in the write buffer behind a load stream. The store reads its tags beside a load of its own
  // set, and the compare station takes its view of those tags from the last tag reader, with the
  // buffered tag put in place of the macro's. Set bit 2 is clear in the store's set and set in the
  // buffered line's set, so both sides of that bit are compared.
  // Without mirror, the store goes to the buffered new line itself, which it must find as its own,
  // so the load of that line returns both stores. With mirror, the buffered new line has the store's
  // tag in the set four above, and the store's own set holds another line of the chunk in the
  // buffered line's way; the store must allocate the other way and leave that line alone.
  // With second_entry, a new line of another set takes the first buffer entry ahead of the
  // buffered line, and the full buffer also holds the store at the compare station until the
  // stream ends.
  task automatic buffered_reader_case(int bank, bit mirror, bit second_entry);
    bit [25:0] base;
    bit [25:0] tag;
    bit [ADDR_BITS-1:0] held;
    bit [ADDR_BITS-1:0] pending;
    bit [ADDR_BITS-1:0] line;
    bit [ADDR_BITS-1:0] late_stream;
    bit [ADDR_BITS-1:0] ahead;
    line_t list[$];
    int set;
    bit found;

    base = 26'h2f0_0000 + 26'(bank * 26'h1_0000) + (mirror ? 26'h8000 : 26'h0) + (second_entry ? 26'h4000 : 26'h0);
    set = 16 * bank + (mirror ? 8 : 0) + 1;
    step($sformatf("corners: store to set %0d of bank %0d beside a tag write buffered for set %0d in entry %0d", set, bank,
                   mirror ? set + 4 : set, second_entry));

    // Held line of way 0 that the stream loads, in the store's set with mirror and beside it without
    held = line_addr(base + 26'h10, mirror ? set : set + 2, bank);
    late_stream = line_addr(base + 26'h20, set, bank);

    // New lines must miss the write signature, so that they allocate without a tag read
    list.delete();
    list.push_back(line_of(held));
    found = 0;
    for (int k = 0; k < 4096 && !found; k++) begin
      ahead = line_addr(base + 26'h30 + 26'(k), set + 3, bank);
      found = !in_flat(model.signature_of(list), line_of(ahead)) &&
              !model.in_write_signature(model.running, line_of(ahead));
    end
    if (second_entry)
      list.push_back(line_of(ahead));
    for (int k = 0; k < 4096 && found; k++) begin
      tag = base + 26'h1000 + 26'(k);
      pending = line_addr(tag, mirror ? set + 4 : set, bank);
      line = line_addr(tag, set, bank);
      if (mirror)
        list.push_back(line_of(line));
      if (!in_flat(model.signature_of(list), line_of(pending)) && !model.in_write_signature(model.running, line_of(pending)))
        break;
      if (mirror)
        void'(list.pop_back());
      found = k < 4095;
    end
    if (!found) begin
      model.fail("bench: no new line that misses the write signature");
      return;
    end

    // Put the stored line in the write signature without a way, and hold way 0 of the stream's set
    push_store(held, '1);
    if (mirror)
      push_store(line, '0);
    wait_stores_done();
    wait_cycles(12);

    // Allocate the new line while the stream holds way 0's tag port, so that its tag write waits in the buffer
    stream_addr = held;
    load_feed = 6;
    wait_cycles(4);
    if (second_entry)
      push_store(ahead, '1);
    push_store(pending, '1);
    wait_stores_done();
    wait_cycles(10);

    // Read the tags beside loads of the store's own set, then end the stream so that a partial store gets its line
    if (!mirror)
      stream_addr = late_stream;
    wait_cycles(2);
    push_store(line, 64'h0000_ff00_00ff_ff00);
    wait_stores_done();
    wait_cycles(6);
    load_feed = 0;
    wait_cycles(16);

    push_load(line, '1);
    push_load(pending, '1);
    push_load(held, '1);
    if (second_entry)
      push_load(ahead, '1);
    wait_cycles(8);
  endtask

  task automatic test_corners();
    step("corners: partial store merged into the second buffer entry of its new line, every bank");
    merge_tag_case();

    step("corners: tag of a new line left to the second buffer entry and merged into, every bank and tag bit");
    buffered_tag_case();

    step("corners: drain of one bank with the store pipeline idle behind a store to that bank");
    idle_store_drain_case();
    commit_and_drain();

    step("corners: drain of one bank beside all-zero stores to that bank");
    zero_store_drain_case();
    commit_and_drain();

    step("corners: drain of one way beside new lines written to the other way");
    other_way_drain_case();
    commit_and_drain();

    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        compare_wait_snoop_case(b, w == 1);
    push_store(line_addr(26'h2d0_0000, 5, 1), '1);
    commit_and_drain();

    for (int b = 0; b < BANKS; b++)
      for (int m = 0; m < 4; m++) begin
        buffered_reader_case(b, m[0], m[1]);
        commit_and_drain();
      end

    step("corners: drain of both ways of bank 3 beside a paced stream of new lines to way 0 of bank 3");
    drain_stores_case();
    commit_and_drain();

    step("corners: drain of bank 1 without credits beside one new-line store a cycle to bank 1");
    credit_claim_case();
    commit_and_drain();

    step("corners: single credit pulses on drains with one line left in a bank");
    credit_phase_case();

    quiesce();
    check_status();
    check_counters();
  endtask

  // Drain of bank 3 while paced stores of the running chunk write new lines to way 0 of bank 3.
  // Margin (specification, Drain, Write buffer and Macro ports): the drain stays off only a line
  // that a store has taken and not yet written, and reads a line in any cycle in which that
  // line's ports are free, at one line a cycle. Each stream store goes to a set that holds no
  // valid line and misses both write signatures, so it reads no tag and no line; its one
  // buffer entry takes way 0's ports in the one cycle in which it retires, and no port of
  // way 1. So the drain may lose at most one cycle per stream store taken before its last
  // line, plus the DRAIN_SLACK of a drain that nothing competes with.
  localparam int DS_WAY0_SETS = 32;
  localparam int DS_WAY1_SETS = 8;
  localparam int DS_PACE = 3;

  // Whether a line is in a flat signature
  function automatic bit in_flat(bit [SIG_FLAT-1:0] flat, line_t line);
    int index[HASH_BANKS];
    model.line_indices(line, index);
    for (int b = 0; b < HASH_BANKS; b++)
      if (!flat[index[b]])
        return 0;
    return 1;
  endfunction

  task automatic drain_stores_case();
    bit [7:0] tag;
    line_t held[$];
    line_t stream[$];
    bit [ADDR_BITS-1:0] addr;
    int drains0;
    int stores0;
    int stores_before_last;
    int lines;
    int cycles;
    int bound;
    int base;
    int start;

    // The older chunk: way 0 of sets 0 to 31 and way 1 of sets 0 to 7 of bank 3, each set's first line in way 0
    for (int s = 0; s < DS_WAY0_SETS; s++) begin
      addr = line_addr(26'h270_0000, s, 3);
      push_store(addr, '1);
      held.push_back(line_of(addr));
    end
    for (int s = 0; s < DS_WAY1_SETS; s++) begin
      addr = line_addr(26'h271_0000, s, 3);
      push_store(addr, '1);
      held.push_back(line_of(addr));
    end
    commit_held(tag);

    // One new line of the running chunk per empty set of bank 3, each missing both write signatures
    for (int s = DS_WAY0_SETS; s < SETS; s++) begin
      bit [SIG_FLAT-1:0] flat;
      line_t all[$];
      all = {held, stream};
      flat = model.signature_of(all);
      for (int k = 0; k < 4096; k++) begin
        addr = line_addr(26'h272_0000 + 26'(k), s, 3);
        if (!in_flat(flat, line_of(addr)))
          break;
      end
      stream.push_back(line_of(addr));
    end

    // Release the older chunk's success and start the stores in the same cycle, one every DS_PACE cycles
    dr_delay_min = 1;
    dr_delay_max = 3;
    drains0 = drains_seen;
    stores0 = stores_taken;
    stores_before_last = 0;
    first_drain = -1;
    base = cycle_count + 1;
    foreach (stream[i])
      push_store({stream[i], 6'b0}, '1, base + DS_PACE * i);
    release_result(tag);
    start = cycle_count;
    while (model.older_live()) begin
      @(cycle_done);
      if (last_drain == cycle_count - 1)
        stores_before_last = stores_taken - stores0;
      if (cycle_count - start > 2000) begin
        model.fail($sformatf("bench: older chunk %02x stuck in state %0d", model.older_tag(), model.older_state()));
        break;
      end
    end
    lines = drains_seen - drains0;
    cycles = last_drain - first_drain + 1;
    bound = lines + stores_before_last + DRAIN_SLACK;
    $display("corners: %0d lines of bank 3 drained in %0d cycles beside %0d new-line stores to way 0 of bank 3 (at most %0d)",
             lines, cycles, stores_before_last, bound);
    if (first_drain < 0 || lines != DS_WAY0_SETS + DS_WAY1_SETS)
      model.fail($sformatf("bench: %0d lines drained, expected %0d", lines, DS_WAY0_SETS + DS_WAY1_SETS));
    else if (cycles > bound)
      model.fail($sformatf("drain of %0d lines of bank 3 took %0d cycles beside %0d stores to other sets of way 0, more than lines + one cycle per store + %0d = %0d",
                           lines, cycles, stores_before_last, DRAIN_SLACK, bound));
    wait_stores_done();
    wait_cycles(12);
  endtask

  // Drain with its credits used up. A credit pulse in cycle P is registered in P + 1, used in P + 2 and puts
  // a line on the drain port in P + 3 (specification, Throughput and credits).
  localparam int CREDIT_TO_LINE = 3;
  localparam int CLAIM_LINES = 40;
  localparam int CLAIM_STORES = 24;
  localparam int CLAIM_PULSES = 12;

  // Pulse one credit at a time, a few cycles apart, and check that each one puts exactly one line out in P + 3
  task automatic credit_pulses(int count, int phase, string what);
    int late;
    int pulse;
    int drains0;
    string delays;
    late = 0;
    delays = "";
    for (int k = 0; k < count && model.older_live(); k++) begin
      wait_cycles((phase + 3 * k) % 7);
      pulse = cycle_count + 1;
      dr_pulse_at = pulse;
      drains0 = drains_seen;
      while (cycle_count <= pulse + CREDIT_TO_LINE + 2)
        @(cycle_done);
      dr_pulse_at = -1;
      if (drains_seen - drains0 != 1 || last_drain != pulse + CREDIT_TO_LINE) begin
        late++;
        delays = {delays, $sformatf(" %0d:%s", pulse,
                  drains_seen == drains0 ? "none" : $sformatf("P+%0d", last_drain - pulse))};
      end
    end
    $display("corners: %s: %0d credit pulses, %0d without a line in exactly P + %0d", what, count, late, CREDIT_TO_LINE);
    if (late != 0)
      model.fail($sformatf("%s: %0d of %0d credit pulses did not put one line on the drain port in P + %0d (pulse cycle:delay)%s",
                           what, late, count, CREDIT_TO_LINE, delays));
  endtask

  // A drain that holds no credit must leave its way's ports to the running chunk's new lines
  task automatic credit_claim_case();
    bit [7:0] tag;
    line_t held[$];
    line_t stream[$];
    bit [ADDR_BITS-1:0] addr;
    int drains0;
    int stores0;
    int low0;
    int start;

    // The older chunk: way 0 of sets 0 to 39 of bank 1
    for (int s = 0; s < CLAIM_LINES; s++) begin
      addr = line_addr(26'h290_0000, s, 1);
      push_store(addr, '1);
      held.push_back(line_of(addr));
    end
    commit_held(tag);

    // New lines of sets 40 to 63 of bank 1, each missing both write signatures
    for (int s = CLAIM_LINES; s < CLAIM_LINES + CLAIM_STORES; s++) begin
      bit [SIG_FLAT-1:0] flat;
      line_t all[$];
      all = {held, stream};
      flat = model.signature_of(all);
      for (int k = 0; k < 4096; k++) begin
        addr = line_addr(26'h291_0000 + 26'(k), s, 1);
        if (!in_flat(flat, line_of(addr)))
          break;
      end
      stream.push_back(line_of(addr));
    end

    // L2 keeps every credit, so the drain stops after its first eight lines
    dr_hold = 1;
    drains0 = drains_seen;
    release_result(tag);
    start = cycle_count;
    while (drains_seen - drains0 < DRAIN_CREDITS && cycle_count - start < 300)
      @(cycle_done);
    wait_cycles(12);
    if (drains_seen - drains0 != DRAIN_CREDITS)
      model.fail($sformatf("bench: %0d lines drained on %0d credits", drains_seen - drains0, DRAIN_CREDITS));

    // One store a cycle, all taken in as many cycles
    start = cycle_count + 2;
    foreach (stream[i])
      push_store({stream[i], 6'b0}, '1, start);
    while (cycle_count < start)
      @(cycle_done);
    stores0 = stores_taken;
    low0 = ready_low_cycles;
    wait_cycles(CLAIM_STORES);
    $display("corners: %0d of %0d new-line stores taken in %0d cycles beside a drain without credits",
             stores_taken - stores0, CLAIM_STORES, CLAIM_STORES);
    if (stores_taken - stores0 != CLAIM_STORES)
      model.fail($sformatf("drain without a credit held the store port: %0d of %0d stores to new lines of its bank taken in %0d cycles, st_ready low in %0d",
                           stores_taken - stores0, CLAIM_STORES, CLAIM_STORES, ready_low_cycles - low0));
    wait_cycles(8);

    credit_pulses(CLAIM_PULSES, 0, "drain of bank 1 with its credits used up");
    dr_hold = 0;
    wait_stores_done();
    wait_older_gone();
  endtask

  // Credit pulses on chunks with one line left in each of one to four banks. The chunk holds sets 0 and 1
  // of every bank and set 2 of the first banks, so that the eight credits take sets 0 and 1 and each bank
  // keeps at most one line, in way 0.
  localparam int PHASE_CHUNKS = 8;

  task automatic credit_phase_case();
    bit [7:0] tag;
    int left;
    int drains0;
    int start;
    string what;
    for (int v = 0; v < PHASE_CHUNKS; v++) begin
      left = 1 + v % BANKS;
      for (int i = 0; i < DRAIN_CREDITS + left; i++)
        push_store(line_addr(26'h2a0_0000 + 26'(v), i / BANKS, (v + i) % BANKS), '1);
      commit_held(tag);
      dr_hold = 1;
      drains0 = drains_seen;
      release_result(tag);
      start = cycle_count;
      while (drains_seen - drains0 < DRAIN_CREDITS && cycle_count - start < 300)
        @(cycle_done);
      wait_cycles(4 + v);
      if (left == 1)
        what = $sformatf("chunk %0d, one line left in one bank", v);
      else
        what = $sformatf("chunk %0d, one line left in each of %0d banks", v, left);
      credit_pulses(left, v, what);
      dr_hold = 0;
      wait_older_gone();
    end
  endtask

  // Store throughput with every store a false write-signature hit
  // Same bar as the sign-off goal on the workload's store figure
  localparam real STORE_GBPS_MIN = 71.0;
  localparam int FH_LEAD = 8;
  localparam int FH_WINDOW = 400;
  localparam int FH_LAG = 16;

  function automatic void add_to_flat(ref bit [SIG_FLAT-1:0] flat, input line_t line);
    int index[HASH_BANKS];
    model.line_indices(line, index);
    for (int b = 0; b < HASH_BANKS; b++)
      flat[index[b]] = 1'b1;
  endfunction

  task automatic false_hit_stores_case();
    bit [SIG_FLAT-1:0] settled;
    line_t window[$];
    bit [ADDR_BITS-1:0] addr;
    bit found;
    int base;
    int start;
    int stores0;
    int taken;
    int probes;
    real rate;

    // Fill way 0 of bank 0, so that the write signature holds lines to collide with
    step("false_hits: fill way 0 of bank 0");
    settled = '0;
    for (int s = 0; s < SETS; s++) begin
      addr = line_addr(26'h3a0_0000, s, 0);
      push_store(addr, '1);
      add_to_flat(settled, line_of(addr));
    end
    wait_stores_done();
    wait_cycles(STORE_SETTLE + 4);

    // Pick a new line for every free way, way 1 of bank 0 first and then both ways of banks 1 to 3.
    // A line qualifies only when lines stored at least FH_LAG stores ahead of it already set all
    // four of its signature bits, so that its hit never rests on an insert still in flight. Each
    // way pass draws its tags from a range of its own, so the tag compare always misses.
    for (int b = 0; b < BANKS; b++)
      for (int pass = (b == 0) ? 1 : 0; pass < WAYS; pass++)
        for (int s = 0; s < SETS; s++) begin
          if (window.size() >= FH_LAG)
            add_to_flat(settled, window[window.size() - FH_LAG]);
          found = 0;
          for (int k = 0; k < 65536 && !found; k++) begin
            addr = line_addr(26'h3a0_0000 + 26'((1 + 2 * b + pass) << 16) + 26'(k), s, b);
            found = in_flat(settled, line_of(addr));
          end
          if (!found) begin
            model.fail($sformatf("bench: no false-hit line for bank %0d set %0d", b, s));
            return;
          end
          window.push_back(line_of(addr));
        end
    $display("false_hits: %0d new lines chosen, each in the write signature with its tag held nowhere", window.size());

    // Offer one store a cycle and count those taken over the window
    step($sformatf("false_hits: %0d false-hit stores at one per cycle, bank 0 to bank 3", window.size()));
    base = cycle_count + 2;
    foreach (window[i])
      push_store({window[i], 6'b0}, '1, base);
    while (cycle_count < base + FH_LEAD)
      @(cycle_done);
    start = cycle_count;
    stores0 = stores_taken;
    wait_cycles(FH_WINDOW);
    taken = stores_taken - stores0;
    if (store_queue.size() == 0)
      model.fail("bench: false-hit store queue ran dry inside the window");
    rate = gbps(taken, cycle_count - start);
    $display("false_hits: %0d stores taken in %0d cycles with a store offered in every cycle", taken, cycle_count - start);
    $display("FIGURE false_hit_store_gbps %0.2f", rate);
    if (rate < STORE_GBPS_MIN)
      model.fail($sformatf("store throughput %0.2f GB/s under false write-signature hits, below %0.1f GB/s",
                           rate, STORE_GBPS_MIN));
    wait_stores_done();
    wait_cycles(STORE_SETTLE + 4);

    // Read back a sample of the new lines before the drain checks them all
    step("false_hits: loads of the new lines, then commit and drain");
    probes = 0;
    for (int i = 0; i < window.size(); i += 5) begin
      push_load({window[i], 6'b0}, random_mask());
      probes++;
    end
    wait_cycles(probes + 20);
    commit_and_drain();
  endtask

  task automatic test_false_hits();
    false_hit_stores_case();
    quiesce();
    check_status();
    check_counters();
  endtask

  // Random traffic on a small pool of lines
  task automatic pool_setup();
    pool.delete();
    for (int b = 0; b < 4; b++)
      for (int s = 3; s < 7; s++)
        for (int t = 0; t < 2; t++)
          pool.push_back(line_of(line_addr(26'h2000 + 26'(t), s, b)));
    pool.push_back(line_of(line_addr(26'h2002, 4, 0)));
    pool.push_back(line_of(line_addr(26'h2002, 5, 1)));
  endtask

  task automatic test_random();
    int length;
    pool_setup();
    restart_delay = urange(1, 4);
    result_mode = 2;
    result_delay_min = 3;
    result_delay_max = 40;
    cm_delay_max = 8;
    dr_delay_max = 8;
    start_stores(5);
    load_feed = 4;
    snoop_feed = 3;
    commit_feed = 1;
    length = 4000;
    for (int t = 0; t < length; t += 500) begin
      wait_cycles(450);
      cm_hold = chance(50);
      dr_hold = chance(50);
      wait_cycles(50);
      cm_hold = 0;
      dr_hold = 0;
      $display("random: %0d cycles, %0d aborts, %0d commits", cycle_count, aborts_seen, model.commits_ok);
    end
    stop_traffic();
    wait_stores_done();
    result_mode = 0;
    commit_and_drain();
    quiesce();
    check_status();
    check_counters();
  endtask

  initial begin
    wait_cycles(1);
    $display("run %s seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "abort": test_abort();
      "recall": test_recall();
      "pipeline": test_pipeline();
      "ring": test_ring();
      "corners": test_corners();
      "false_hits": test_false_hits();
      "random": test_random();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
