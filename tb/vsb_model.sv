// Write-set reference model
package vsb_model_pkg;
  import vsb_pkg::*;

  localparam int SIG_FLAT = HASH_BANKS * SIG_BITS;
  localparam int NEVER = 32'h3fffffff;
  localparam int SET_SLOTS = BANKS * SETS;
  localparam int LOAD_LATENCY = 5;
  localparam int STORE_SETTLE = 9;
  localparam int SNOOP_DEADLINE = 64;
  localparam int SIGNATURE_LOOKAHEAD = 4;
  localparam int SNOOP_LOOKAHEAD = 2;
  localparam int HISTORY_CYCLES = 100;
  localparam int PACKET_DEADLINE = 600;
  localparam int MAX_REPORTED = 25;
  localparam int ACK_SLACK = 8;
  localparam int PROVISIONAL_CYCLES = 24;
  localparam int SNOOP_STALL_LIMIT = 64;
  localparam int COMMIT_READY_DELAY = 2;
  localparam int STORE_TAG_WAIT = 16;
  localparam int STORE_WAIT_READY = 6;
  localparam int LOAD_BANK_HISTORY = 1000;
  localparam int STREAM_LEAD = 2;
  localparam int STREAM_CYCLES = 18;
  localparam int TAG_TIMEOUT_CYCLES = 20;
  localparam int LINE_TIMEOUT_CYCLES = 21;
  localparam int SNOOP_DECISION_LAG = 5;

  typedef bit [LINE_ADDR_BITS-1:0] line_t;

  typedef enum int {RUNNING, WAITING, SENDING, PENDING, DRAINING, DONE, ABORTED} chunk_state_e;
  typedef enum int {RECALL_NONE, RECALL_REQUIRED, RECALL_OPTIONAL, RECALL_SENT} recall_e;
  typedef enum int {EXP_SNOOP, EXP_SIGNATURE, EXP_FAILURE, EXP_OVERFLOW, EXP_TIMEOUT} expect_kind_e;

  // One cycle of every port, sampled at the rising edge of clk
  typedef struct {
    bit rst_n;
    bit st_valid;
    bit st_ready;
    bit [ADDR_BITS-1:0] st_addr;
    bit [511:0] st_data;
    bit [63:0] st_mask;
    bit st_commit;
    bit st_commit_ready;
    bit [EPOCH_BITS-1:0] st_epoch;
    bit ld_valid;
    bit [ADDR_BITS-1:0] ld_addr;
    bit [63:0] ld_mask;
    bit [EPOCH_BITS-1:0] ld_epoch;
    bit [511:0] ld_data;
    bit [63:0] ld_hit;
    bit abort_valid;
    bit [2:0] abort_cause;
    bit [7:0] abort_tag;
    bit [EPOCH_BITS-1:0] abort_epoch;
    bit sn_valid;
    bit sn_ready;
    bit [1:0] sn_type;
    bit [ADDR_BITS-1:0] sn_addr;
    bit [7:0] sn_tag;
    bit [255:0] sn_flit;
    bit cm_valid;
    bit [255:0] cm_flit;
    bit cm_credit;
    bit dr_valid;
    bit [ADDR_BITS-1:0] dr_addr;
    bit [511:0] dr_data;
    bit [63:0] dr_mask;
    bit dr_credit;
  } port_sample_t;

  // Hash of a line address into one hash bank
  function automatic int hash_index(bit [SEED_BITS-1:0] seeds, line_t line, int bank);
    int index;
    index = 0;
    for (int j = 0; j < SIG_INDEX_BITS; j++) begin
      bit [LINE_ADDR_BITS-1:0] row;
      row = seeds[LINE_ADDR_BITS * (bank * SIG_INDEX_BITS + j) +: LINE_ADDR_BITS];
      index |= int'(^(line & row)) << j;
    end
    return index;
  endfunction

  function automatic int bank_of(line_t line);
    return int'(line[1:0]);
  endfunction

  function automatic int set_slot(line_t line);
    return int'(line[7:0]);
  endfunction

  class line_entry;
    bit [511:0] data;
    bit [63:0] held;
    bit [63:0] maybe;
    int first_cycle;
    bit settled;
    bit drained;
    bit phantom;
  endclass

  class chunk;
    int serial;
    bit [7:0] tag;
    bit [7:0] tag_alt;
    bit has_alt;
    chunk_state_e state;
    line_entry lines[line_t];
    line_t set_lines[SET_SLOTS][$];
    int rd_first[SIG_FLAT];
    int wr_any[SIG_FLAT];
    int wr_def[SIG_FLAT];
    bit [63:0] group;
    int start_cycle;
    int commit_cycle;
    int header_cycle;
    int success_cycle;
    int abort_cycle;
    int remaining;
    int drains_seen;
    recall_e recall;
    int recall_due;
    bit [SIG_FLAT-1:0] wr_sig;
    bit [SIG_FLAT-1:0] rd_sig;

    function new(int serial_number, bit [7:0] chunk_tag, int now);
      serial = serial_number;
      tag = chunk_tag;
      has_alt = 0;
      state = RUNNING;
      group = '0;
      start_cycle = now;
      commit_cycle = NEVER;
      header_cycle = NEVER;
      success_cycle = NEVER;
      abort_cycle = NEVER;
      remaining = 0;
      drains_seen = 0;
      recall = RECALL_NONE;
      recall_due = NEVER;
      for (int i = 0; i < SIG_FLAT; i++) begin
        rd_first[i] = NEVER;
        wr_any[i] = NEVER;
        wr_def[i] = NEVER;
      end
    endfunction

    function bit live();
      return state inside {RUNNING, WAITING, SENDING, PENDING, DRAINING};
    endfunction

    function bit undecided();
      return state inside {WAITING, SENDING, PENDING};
    endfunction

    function int lines_in_set(int slot);
      return set_lines[slot].size();
    endfunction

    function bit holds(line_t line);
      return lines.exists(line) && !lines[line].drained;
    endfunction

    function void forget_line(line_t line);
      int slot;
      slot = set_slot(line);
      for (int i = 0; i < set_lines[slot].size(); i++)
        if (set_lines[slot][i] == line) begin
          set_lines[slot].delete(i);
          break;
        end
    endfunction

    function void build_signatures();
      wr_sig = '0;
      rd_sig = '0;
      for (int i = 0; i < SIG_FLAT; i++) begin
        wr_sig[i] = (wr_any[i] != NEVER);
        rd_sig[i] = (rd_first[i] != NEVER);
      end
    endfunction
  endclass

  class load_record;
    int cycle;
    bit stale;
    bit in_reset;
    line_t line;
    bit [63:0] mask;
    chunk run;
    chunk old;
    bit [511:0] run_data;
    bit [63:0] run_held;
    bit [63:0] run_maybe;
    bit [511:0] old_data;
    bit [63:0] old_held;
    bit [63:0] old_must;
  endclass

  class store_record;
    chunk owner;
    line_t line;
    int cycle;
    int ready_mark;
    bit has_bytes;
    int index[HASH_BANKS];
  endclass

  // A store that hit a write signature, with a load stream on its bank that may hold the ports it reads.
  // Loads of its own line refuse its line read, and loads of held lines in other sets its tag read.
  class stream_watch;
    store_record store;
    bit own_line;
    bit other_sets;
  endclass

  class expectation;
    expect_kind_e kind;
    int cycle;
    line_t line;
    bit [SIG_FLAT-1:0] flat;
    bit [7:0] sig_tag;
    chunk candidates[$];
    chunk definite[$];
    chunk target;
    int deadline;
    bit matched;
    chunk aborted_oldest;
    bit acked;
  endclass

  class request_record;
    bit [7:0] tag;
    chunk owner;
    int header_cycle;
    int done_cycle;
  endclass

  class vsb_model;
    int now;
    int errors;
    bit verbose;
    bit watching;
    line_t watch_line;

    // Configuration learnt from the ring and from reports
    bit [SEED_BITS-1:0] seeds;
    bit [5:0] core_number;
    bit core_known;
    bit count_known;
    bit [1:0] chunk_count;

    // Block state
    bit [EPOCH_BITS-1:0] epoch;
    chunk running;
    chunk older;
    chunk last_aborted;
    int serial_count;
    bit alive;
    bit in_reset;
    int reset_fall;
    int reset_rise;
    bit pin_low;
    int reset_extra_counts;

    // Pipelines and expectations
    load_record loads[$];
    store_record settling[$];
    store_record wait_stores[$];
    stream_watch watches[$];
    int last_store_cycle;
    int snoop_cycles[$];
    int bank_loads[BANKS][$];
    int ready_count;
    expectation open[$];
    expectation snoop_history[$];
    expectation signatures[$];
    request_record outstanding[$];
    chunk recall_wait[$];
    bit [255:0] incoming_flits[$];
    bit [7:0] incoming_tag;

    // Commit port parser
    int packet_left;
    chunk packet_owner;
    int packet_index;
    int commit_credits_used;
    int drain_credits_used;
    int commit_ready_wrong;
    int older_free_since;
    int commit_ready_late;
    int snoop_stall;

    // Observations for the bench's partners
    request_record requests_done[$];
    bit [7:0] recalls_seen[$];
    int commits_ok;
    int last_abort_cycle;

    // Expected counters as ranges
    int count_min[8];
    int count_max[8];

    function new();
      now = 0;
      errors = 0;
      verbose = 0;
      seeds = '0;
      core_number = '0;
      core_known = 0;
      count_known = 0;
      chunk_count = '0;
      reset_extra_counts = 0;
      epoch = '0;
      running = null;
      older = null;
      last_aborted = null;
      serial_count = 0;
      alive = 0;
      in_reset = 1;
      pin_low = 1;
      reset_fall = 0;
      reset_rise = NEVER;
      ready_count = 0;
      packet_left = 0;
      packet_owner = null;
      packet_index = 0;
      commit_credits_used = 0;
      drain_credits_used = 0;
      commit_ready_wrong = 0;
      older_free_since = NEVER;
      commit_ready_late = 0;
      snoop_stall = 0;
      commits_ok = 0;
      last_abort_cycle = -1000;
      last_store_cycle = -1000;
      clear_counters();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= MAX_REPORTED)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function void note(string message);
      if (verbose)
        $display("model %0d: %s", now, message);
    endfunction

    function void clear_counters();
      foreach (count_min[i]) begin
        count_min[i] = 0;
        count_max[i] = 0;
      end
    endfunction

    function void count(int index, int low, int high);
      count_min[index] += low;
      count_max[index] += high;
    endfunction

    function void set_seeds(bit [SEED_BITS-1:0] value);
      seeds = value;
    endfunction

    // A write of the core number also clears the chunk count, and the running chunk's tag follows both
    function void set_core(bit [5:0] value);
      core_number = value;
      core_known = 1;
      count_known = 1;
      chunk_count = '0;
      if (running != null) begin
        running.tag = {value, 2'd0};
        running.has_alt = 0;
      end
    endfunction

    // Chunk creation and tags
    function chunk new_chunk();
      chunk fresh;
      chunk_count++;
      serial_count++;
      fresh = new(serial_count, {core_number, chunk_count}, now);
      foreach (snoop_history[i])
        if (snoop_history[i].cycle >= now - SNOOP_LOOKAHEAD)
          snoop_history[i].candidates.push_back(fresh);
      foreach (signatures[i])
        if (!signatures[i].acked && signatures[i].cycle >= now - SIGNATURE_LOOKAHEAD)
          signatures[i].candidates.push_back(fresh);
      note($sformatf("chunk %0d tag %02x running", fresh.serial, fresh.tag));
      return fresh;
    endfunction

    function bit tag_matches(chunk c, bit [7:0] value);
      if (c == null)
        return 0;
      return c.tag == value || (c.has_alt && c.tag_alt == value);
    endfunction

    // Adopt the alternative tag once a report shows which one the block used
    function void settle_tag(chunk c, bit [7:0] value);
      if (c == null || !c.has_alt)
        return;
      if (c.tag_alt == value) begin
        c.tag = value;
        if (running != null && running != c)
          running.tag = {core_number, value[1:0] + 2'd1};
        chunk_count = (running != null) ? running.tag[1:0] : value[1:0];
      end
      c.has_alt = 0;
    endfunction

    // Signature membership with a time limit
    function void line_indices(line_t line, output int index[HASH_BANKS]);
      for (int b = 0; b < HASH_BANKS; b++)
        index[b] = b * SIG_BITS + hash_index(seeds, line, b);
    endfunction

    function bit rd_member(chunk c, line_t line, int limit);
      int index[HASH_BANKS];
      line_indices(line, index);
      for (int b = 0; b < HASH_BANKS; b++)
        if (c.rd_first[index[b]] == NEVER || c.rd_first[index[b]] > limit)
          return 0;
      return 1;
    endfunction

    function bit wr_member_any(chunk c, line_t line, int limit);
      int index[HASH_BANKS];
      line_indices(line, index);
      for (int b = 0; b < HASH_BANKS; b++)
        if (c.wr_any[index[b]] == NEVER || c.wr_any[index[b]] > limit)
          return 0;
      return 1;
    endfunction

    function bit wr_member_def(chunk c, line_t line);
      int index[HASH_BANKS];
      line_indices(line, index);
      for (int b = 0; b < HASH_BANKS; b++)
        if (c.wr_def[index[b]] == NEVER)
          return 0;
      return 1;
    endfunction

    function bit meets(chunk c, bit [SIG_FLAT-1:0] flat, bit read_side, bit definite_only, int limit);
      for (int b = 0; b < HASH_BANKS; b++) begin
        bit hit;
        hit = 0;
        for (int i = b * SIG_BITS; i < (b + 1) * SIG_BITS; i++) begin
          if (flat[i]) begin
            int when;
            if (read_side)
              when = c.rd_first[i];
            else if (definite_only)
              when = c.wr_def[i];
            else
              when = c.wr_any[i];
            if (when != NEVER && when <= limit) begin
              hit = 1;
              break;
            end
          end
        end
        if (!hit)
          return 0;
      end
      return 1;
    endfunction

    // Flat signature of a list of lines, for building incoming signatures
    function bit [SIG_FLAT-1:0] signature_of(line_t list[$]);
      bit [SIG_FLAT-1:0] flat;
      int index[HASH_BANKS];
      flat = '0;
      foreach (list[k]) begin
        line_indices(list[k], index);
        for (int b = 0; b < HASH_BANKS; b++)
          flat[index[b]] = 1;
      end
      return flat;
    endfunction

    function bit in_write_signature(chunk c, line_t line);
      return c != null && wr_member_any(c, line, NEVER);
    endfunction

    function bit in_read_signature(chunk c, line_t line);
      return c != null && rd_member(c, line, NEVER);
    endfunction

    // Queries for the bench
    function bit running_count_ok(bit [1:0] value);
      if (running == null)
        return 0;
      return running.tag[1:0] == value || (running.has_alt && running.tag_alt[1:0] == value);
    endfunction

    function bit older_live();
      return older != null;
    endfunction

    function chunk_state_e older_state();
      return (older == null) ? DONE : older.state;
    endfunction

    function bit [7:0] running_tag();
      return (running == null) ? 8'h00 : running.tag;
    endfunction

    function bit [7:0] older_tag();
      return (older == null) ? 8'h00 : older.tag;
    endfunction

    function bit overflow_pending();
      foreach (open[i])
        if (open[i].kind == EXP_OVERFLOW)
          return 1;
      return 0;
    endfunction

    function bit quiet();
      if (open.size() != 0 || recall_wait.size() != 0 || packet_left != 0)
        return 0;
      foreach (signatures[i])
        if (!signatures[i].acked)
          return 0;
      return older == null;
    endfunction

    function int open_expectations();
      return open.size();
    endfunction

    function int unacked_signatures();
      int n;
      n = 0;
      foreach (signatures[i])
        if (!signatures[i].acked)
          n++;
      return n;
    endfunction

    function int outstanding_requests();
      return outstanding.size();
    endfunction

    // Per-cycle entry point
    function void cycle(port_sample_t s, int cycle_number);
      now = cycle_number;
      if (track_reset(s))
        return;
      if (s.abort_valid && !(s.abort_cause == ABORT_RESET && now == last_abort_cycle))
        observe_abort(s);
      check_load_answer(s);
      check_commit_port(s);
      check_drain_port(s);
      check_credits(s);
      check_ready_outputs(s);
      if (s.sn_valid && s.sn_ready)
        take_snoop(s);
      if (s.ld_valid)
        take_load(s);
      if (s.st_ready)
        ready_count++;
      if (s.st_valid && s.st_ready)
        take_store(s);
      follow_streams();
      settle_stores();
      check_deadlines();
      finish_empty_drain();
      if (older != null)
        older_free_since = NEVER;
      else if (older_free_since == NEVER)
        older_free_since = now;
    endfunction

    // Core-domain reset
    function bit track_reset(port_sample_t s);
      if (!s.rst_n && !pin_low) begin
        pin_low = 1;
        in_reset = 1;
        reset_fall = now;
        reset_rise = NEVER;
        reset_extra_counts = 0;
        note("reset pin low");
        foreach (loads[i])
          loads[i].in_reset = 1;
        packet_left = 0;
        packet_owner = null;
      end
      if (s.rst_n && pin_low) begin
        pin_low = 0;
        reset_rise = now;
      end
      if (!in_reset)
        return 0;

      // Count a commit or an abort that slips in before the synchronizer passes the reset
      if (alive && now < reset_fall + 4 &&
          ((s.st_valid && s.st_ready && s.st_commit) || (s.abort_valid && s.abort_cause != ABORT_RESET)))
        reset_extra_counts++;

      // Outputs quiet once the synchronizer has passed the reset
      if (now >= reset_fall + 4) begin
        if (s.st_ready || s.st_commit_ready || s.sn_ready || s.cm_valid || s.dr_valid)
          fail($sformatf("output active in reset: st_ready %0d st_commit_ready %0d sn_ready %0d cm_valid %0d dr_valid %0d",
                         s.st_ready, s.st_commit_ready, s.sn_ready, s.cm_valid, s.dr_valid));
        if (s.ld_hit != '0 || s.ld_data != '0)
          fail($sformatf("load answer in reset: ld_hit %016x", s.ld_hit));
        if (s.abort_valid && (pin_low || s.abort_cause != ABORT_RESET))
          fail($sformatf("abort_valid in reset with cause %0d", s.abort_cause));
      end
      while (loads.size() != 0 && loads[0].cycle <= now - LOAD_LATENCY)
        void'(loads.pop_front());

      if (!pin_low && s.abort_valid && s.abort_cause == ABORT_RESET && now >= reset_fall + 4) begin
        leave_reset(s);
        return 0;
      end
      if (!pin_low && now > reset_rise + 8) begin
        fail("no abort with cause reset after the reset pin rose");
        reset_rise = now;
      end
      if (s.ld_valid)
        push_reset_load(s);
      return 1;
    endfunction

    function void push_reset_load(port_sample_t s);
      load_record r;
      r = new();
      r.cycle = now;
      r.in_reset = 1;
      r.stale = 1;
      r.mask = s.ld_mask;
      loads.push_back(r);
    endfunction

    function void leave_reset(port_sample_t s);
      check_reset_tag(s.abort_tag);
      if (s.abort_epoch != '0)
        fail($sformatf("reset abort epoch %0d, expected 0", s.abort_epoch));
      if (core_known && s.abort_tag[7:2] != core_number)
        fail($sformatf("reset abort tag %02x does not carry core number %02x", s.abort_tag, core_number));
      if (s.st_ready || s.sn_ready)
        fail("st_ready or sn_ready high in the cycle of the reset report");
      if (!core_known)
        core_number = s.abort_tag[7:2];
      chunk_count = s.abort_tag[1:0];
      in_reset = 0;
      alive = 1;
      epoch = '0;
      older = null;
      older_free_since = now;
      if (running != null)
        running.state = ABORTED;
      serial_count++;
      running = new(serial_count, s.abort_tag, now);
      open.delete();
      snoop_history.delete();
      signatures.delete();
      outstanding.delete();
      recall_wait.delete();
      settling.delete();
      watches.delete();
      incoming_flits.delete();
      packet_left = 0;
      packet_owner = null;
      commit_credits_used = 0;
      drain_credits_used = 0;
      clear_counters();
      last_abort_cycle = now;
      note($sformatf("reset report, chunk tag %02x", s.abort_tag));
    endfunction

    // The first chunk after a reset takes the next count, so it never reuses the tag of the chunk before
    function void check_reset_tag(bit [7:0] tag);
      bit [1:0] base[$];
      bit ok;
      string allowed;
      if (!count_known || !core_known || running == null)
        return;
      base.push_back(running.tag[1:0]);
      if (running.has_alt)
        base.push_back(running.tag_alt[1:0]);
      ok = 0;
      allowed = "";
      foreach (base[i])
        for (int extra = 0; extra <= reset_extra_counts; extra++) begin
          bit [7:0] expected;
          expected = {core_number, base[i] + 2'd1 + 2'(extra)};
          ok |= (tag == expected);
          allowed = {allowed, $sformatf(" %02x", expected)};
        end
      if (!ok)
        fail($sformatf("reset abort tag %02x, expected%s (chunk count of running chunk %02x plus one)",
                       tag, allowed, running.tag));
    endfunction

    // Abort port
    function void observe_abort(port_sample_t s);
      chunk oldest;
      bit both;
      bit alternative;
      bit [7:0] alternative_tag;
      bit justified;
      int decided;
      decided = now - 1;
      last_abort_cycle = now;

      if (s.abort_cause == ABORT_RESET || s.abort_cause == ABORT_NONE || s.abort_cause == 3'd7) begin
        fail($sformatf("abort with cause %0d outside reset", s.abort_cause));
        return;
      end
      if (s.abort_epoch != epoch + 1'b1)
        fail($sformatf("abort_epoch %0d, expected %0d", s.abort_epoch, epoch + 1'b1));
      epoch = epoch + 1'b1;

      // Aborted set from the reported tag
      oldest = null;
      both = 0;
      if (older != null && tag_matches(older, s.abort_tag) &&
          (older.undecided() || (older.state == DRAINING && older.drains_seen == 0))) begin
        oldest = older;
        both = 1;
      end else if (tag_matches(running, s.abort_tag)) begin
        oldest = running;
      end else begin
        fail($sformatf("abort_tag %02x (cause %0d) names no live chunk: running %02x older %02x state %0d",
                       s.abort_tag, s.abort_cause, running_tag(), older_tag(), older_state()));
        oldest = running;
      end
      settle_tag(oldest, s.abort_tag);

      if (s.abort_cause == ABORT_TIMEOUT)
        check_timeout_not_early();
      justified = justify_abort(s.abort_cause, oldest);
      if (!justified)
        fail($sformatf("unexpected abort: cause %0d tag %02x", s.abort_cause, s.abort_tag));
      count_abort(s.abort_cause);

      // A commit in the deciding cycle may have been dropped with its chunk instead
      alternative = 0;
      alternative_tag = '0;
      if (both) begin
        alternative = (older.commit_cycle == decided);
        alternative_tag = {core_number, older.tag[1:0] + 2'd1};
      end

      // Recall needs of the older chunk
      last_aborted = null;
      if (both) begin
        if (older.header_cycle <= decided)
          older.recall = RECALL_REQUIRED;
        if (older.state == WAITING)
          last_aborted = older;
        // A success taken behind the conflict turns stale in the block
        if (older.state == DRAINING) begin
          commits_ok--;
          count(0, -1, -1);
          count(5, 0, 1);
        end
        // Own commit failure: the directories already dropped the request, so no recall
        if (s.abort_cause == ABORT_FAILURE)
          older.recall = RECALL_NONE;
        if (s.abort_cause != ABORT_SIGNATURE && older.recall != RECALL_NONE) begin
          older.recall_due = now + PACKET_DEADLINE;
          recall_wait.push_back(older);
        end
        kill(older, decided);
        older = null;
      end
      kill(running, decided);
      running = new_chunk();
      if (alternative) begin
        running.has_alt = 1;
        running.tag_alt = alternative_tag;
      end
      drop_dead_expectations();
    endfunction

    function void kill(chunk c, int decided);
      if (c == null)
        return;
      c.state = ABORTED;
      c.abort_cycle = decided;
      note($sformatf("chunk %0d tag %02x aborted", c.serial, c.tag));
    endfunction

    function void count_abort(int cause);
      case (cause)
        ABORT_SNOOP, ABORT_TIMEOUT: count(1, 1, 1);
        ABORT_SIGNATURE: count(2, 1, 1);
        ABORT_FAILURE: count(3, 1, 1);
        ABORT_OVERFLOW: count(4, 1, 1);
        default: ;
      endcase
    endfunction

    function bit is_candidate(expectation e, chunk c);
      foreach (e.candidates[i])
        if (e.candidates[i] == c)
          return 1;
      return 0;
    endfunction

    // A store of the running chunk that a load stream on its bank held. A store that hit a write signature
    // loses its tag read to one load a cycle. A store with bytes may also wait for a way of the older chunk or
    // for write-buffer room, and there a load of a held line holds back the drain or a buffered write in two
    // cycles, its tag read and its line read, so half as many loads can explain that wait.
    function bit store_timeout_allowed(chunk c, int decided);
      foreach (wait_stores[i]) begin
        store_record r;
        int loads_seen;
        int loads_needed;
        int bank;
        r = wait_stores[i];
        if (r.owner != c || decided - r.cycle < STORE_TAG_WAIT)
          continue;
        if (ready_count - r.ready_mark > STORE_WAIT_READY)
          continue;
        bank = bank_of(r.line);
        loads_seen = 0;
        foreach (bank_loads[bank][k])
          if (bank_loads[bank][k] >= r.cycle && bank_loads[bank][k] < decided)
            loads_seen++;
        loads_needed = r.has_bytes ? STORE_TAG_WAIT / 2 : STORE_TAG_WAIT;
        if (loads_seen >= loads_needed) begin
          note($sformatf("timeout allowed by store of line %09x taken at %0d, %0d loads on bank %0d",
                         r.line, r.cycle, loads_seen, bank));
          return 1;
        end
      end
      return 0;
    endfunction

    // Find an expectation or a recent snoop that allows this abort
    function bit justify_abort(int cause, chunk oldest);
      if (oldest == null)
        return 0;
      if (cause == ABORT_TIMEOUT && oldest == running && store_timeout_allowed(oldest, now - 1))
        return 1;
      if (oldest.state == DRAINING) begin
        // Only a conflict taken before the success may still abort it
        foreach (open[i])
          if (open[i].cycle < oldest.success_cycle && is_candidate(open[i], oldest) &&
              allows(open[i], cause, oldest)) begin
            open[i].matched = 1;
            open[i].aborted_oldest = oldest;
            return 1;
          end
        foreach (snoop_history[i])
          if (snoop_history[i].cycle < oldest.success_cycle && allows(snoop_history[i], cause, oldest))
            return 1;
        foreach (signatures[i])
          if (!signatures[i].acked && !signatures[i].matched &&
              signatures[i].cycle < oldest.success_cycle && allows(signatures[i], cause, oldest)) begin
            signatures[i].matched = 1;
            signatures[i].aborted_oldest = oldest;
            return 1;
          end
        return 0;
      end
      foreach (open[i])
        if (!open[i].matched && allows(open[i], cause, oldest)) begin
          open[i].matched = 1;
          open[i].aborted_oldest = oldest;
          return 1;
        end
      foreach (signatures[i])
        if (!signatures[i].acked && !signatures[i].matched && allows(signatures[i], cause, oldest)) begin
          signatures[i].matched = 1;
          signatures[i].aborted_oldest = oldest;
          return 1;
        end
      foreach (snoop_history[i])
        if (allows(snoop_history[i], cause, oldest))
          return 1;
      return 0;
    endfunction

    function bit allows(expectation e, int cause, chunk c);
      case (e.kind)
        EXP_SNOOP: begin
          if (!is_candidate(e, c))
            return 0;
          if (cause == ABORT_SNOOP)
            return rd_member(c, e.line, e.cycle + SNOOP_LOOKAHEAD) ||
                   (wr_member_any(c, e.line, e.cycle + SNOOP_LOOKAHEAD) && c.lines.exists(e.line));
          if (cause == ABORT_TIMEOUT)
            return wr_member_any(c, e.line, e.cycle + SNOOP_LOOKAHEAD);
          return 0;
        end
        EXP_SIGNATURE: begin
          if (cause != ABORT_SIGNATURE || !is_candidate(e, c))
            return 0;
          return meets(c, e.flat, 1, 0, e.cycle + SIGNATURE_LOOKAHEAD) ||
                 meets(c, e.flat, 0, 0, e.cycle + SIGNATURE_LOOKAHEAD);
        end
        EXP_FAILURE: return cause == ABORT_FAILURE && e.target == c;
        EXP_OVERFLOW: return cause == ABORT_OVERFLOW && e.target == c;
        EXP_TIMEOUT: return cause == ABORT_TIMEOUT && e.target == c;
        default: return 0;
      endcase
    endfunction

    function void drop_dead_expectations();
      expectation keep[$];
      foreach (open[i]) begin
        bit any_live;
        any_live = 0;
        if (open[i].matched)
          continue;
        if (open[i].target != null)
          any_live = open[i].target.live();
        foreach (open[i].definite[k])
          if (open[i].definite[k].live())
            any_live = 1;
        if (any_live)
          keep.push_back(open[i]);
        else if (open[i].kind == EXP_FAILURE) begin
          count(5, 0, 1);
          count(3, 0, 0);
        end
      end
      open = keep;
    endfunction

    // Load port
    function void take_load(port_sample_t s);
      load_record r;
      line_t line;
      int index[HASH_BANKS];
      line = s.ld_addr[ADDR_BITS-1:6];
      bank_loads[bank_of(line)].push_back(now);
      while (bank_loads[bank_of(line)][0] < now - LOAD_BANK_HISTORY)
        void'(bank_loads[bank_of(line)].pop_front());
      r = new();
      r.cycle = now;
      r.line = line;
      r.mask = s.ld_mask;
      r.in_reset = 0;
      r.stale = (s.ld_epoch != epoch);
      if (watching && line == watch_line)
        $display("watch %0d: load epoch %0d (block %0d), running %02x holds %0d", now, s.ld_epoch, epoch,
                 running_tag(), running != null && running.lines.exists(line));
      if (r.stale) begin
        count(6, 1, 1);
        loads.push_back(r);
        return;
      end
      r.run = running;
      r.old = older;
      r.run_held = '0;
      r.run_maybe = '0;
      r.old_held = '0;
      r.old_must = '0;
      if (running != null && running.lines.exists(line)) begin
        r.run_data = running.lines[line].data;
        r.run_held = running.lines[line].held & s.ld_mask;
        r.run_maybe = running.lines[line].maybe & s.ld_mask & ~running.lines[line].held;
      end
      if (older != null && older.holds(line)) begin
        r.old_data = older.lines[line].data;
        r.old_held = (older.lines[line].held | older.lines[line].maybe) & s.ld_mask;
        r.old_must = older.lines[line].held & s.ld_mask;
      end
      loads.push_back(r);

      // Insert into the read signature and the group vector
      line_indices(line, index);
      for (int b = 0; b < HASH_BANKS; b++)
        if (running.rd_first[index[b]] == NEVER)
          running.rd_first[index[b]] = now;
      running.group[line[5:0]] = 1;
    endfunction

    function bit aborted_by(chunk c, int limit);
      return c != null && c.state == ABORTED && c.abort_cycle <= limit;
    endfunction

    function void check_load_answer(port_sample_t s);
      load_record r;
      bit [63:0] must;
      bit [63:0] allow_run;
      bit [63:0] allow_old;
      bit [63:0] bad;
      bit old_racing;
      bit old_gone;
      bit run_gone;
      int limit;

      while (loads.size() != 0 && loads[0].cycle < now - LOAD_LATENCY)
        void'(loads.pop_front());
      if (loads.size() == 0 || loads[0].cycle != now - LOAD_LATENCY) begin
        if (s.ld_hit != '0 || s.ld_data != '0)
          fail($sformatf("ld_hit %016x without a load presented 5 cycles before", s.ld_hit));
        return;
      end
      r = loads.pop_front();
      limit = r.cycle + LOAD_LATENCY - 1;
      must = '0;
      allow_run = '0;
      allow_old = '0;
      if (!r.stale && !r.in_reset) begin
        run_gone = aborted_by(r.run, limit);
        old_gone = aborted_by(r.old, limit);
        old_racing = (r.old != null) && (r.old.success_cycle <= limit);
        allow_run = r.run_held | r.run_maybe;
        allow_old = r.old_held;
        // A load of an aborted running chunk is dropped with it, older bytes included
        if (!run_gone)
          must |= r.run_held;
        if (!run_gone && !old_gone && !old_racing && r.old != null)
          must |= r.old_must & ~r.run_held & ~r.run_maybe;
        // Older bytes answer once the running copy is gone
        if (!run_gone)
          allow_old &= ~r.run_held;
      end else if (r.in_reset && !r.stale) begin
        allow_run = r.run_held | r.run_maybe;
        allow_old = r.old_held;
      end
      bad = '0;
      for (int i = 0; i < 64; i++) begin
        bit [7:0] got;
        got = s.ld_data[8*i +: 8];
        if (s.ld_hit[i]) begin
          if (!((allow_run[i] && got == r.run_data[8*i +: 8]) || (allow_old[i] && got == r.old_data[8*i +: 8])))
            bad[i] = 1;
        end else begin
          if (must[i] || got != 8'h00)
            bad[i] = 1;
        end
      end
      if (bad != '0) begin
        int first;
        first = 0;
        for (int i = 63; i >= 0; i--)
          if (bad[i])
            first = i;
        fail($sformatf("load of line %09x presented at %0d: ld_hit %016x, must hit %016x, may hit %016x; byte %0d read %02x, running %02x older %02x",
                       r.line, r.cycle, s.ld_hit, must, allow_run | allow_old, first, s.ld_data[8*first +: 8],
                       r.run_data[8*first +: 8], r.old_data[8*first +: 8]));
      end
    endfunction

    // Store port
    function void take_store(port_sample_t s);
      line_t line;
      store_record record;
      int slot;
      if (s.st_epoch != epoch) begin
        count(6, 1, 1);
        return;
      end
      if (s.st_commit) begin
        last_store_cycle = now;
        take_commit();
        return;
      end
      line = s.st_addr[ADDR_BITS-1:6];
      if (s.st_mask != '0 && now - last_store_cycle > STORE_SETTLE && settling.size() == 0)
        watch_stream(line, s.st_mask);
      last_store_cycle = now;
      if (watching && line == watch_line)
        $display("watch %0d: store mask %016x to chunk %02x, held before %0d, lines in set %0d, older %02x holds %0d",
                 now, s.st_mask, running.tag, running.lines.exists(line), running.lines_in_set(set_slot(line)),
                 older_tag(), older != null && older.holds(line));
      record = new();
      record.owner = running;
      record.line = line;
      record.cycle = now;
      record.ready_mark = ready_count;
      record.has_bytes = (s.st_mask != '0);
      line_indices(line, record.index);

      // Keep the recent stores that may wait behind a load stream, for a later timeout
      if (record.has_bytes || wr_member_any(running, line, now - 1) ||
          (older != null && wr_member_any(older, line, NEVER))) begin
        wait_stores.push_back(record);
        while (wait_stores.size() > 32 || wait_stores[0].owner != running)
          void'(wait_stores.pop_front());
      end
      for (int b = 0; b < HASH_BANKS; b++)
        if (running.wr_any[record.index[b]] == NEVER)
          running.wr_any[record.index[b]] = now;
      settling.push_back(record);
      running.group[line[5:0]] = 1;
      if (s.st_mask == '0)
        return;

      slot = set_slot(line);
      if (!running.lines.exists(line) || running.lines[line].phantom) begin
        line_entry entry;
        int older_ways;
        if (running.lines_in_set(slot) >= WAYS) begin
          expect_overflow(line);
          keep_overflow_bytes(line, s.st_data, s.st_mask);
          return;
        end
        entry = new();
        entry.phantom = 0;
        entry.data = '0;
        entry.held = '0;
        entry.maybe = '0;
        entry.first_cycle = now;
        entry.settled = 0;
        entry.drained = 0;
        older_ways = (older == null) ? 0 : older.lines_in_set(slot);
        if (older != null && older.holds(line)) begin
          entry.data = older.lines[line].data;
          if (running.lines_in_set(slot) + older_ways < WAYS && older.undecided())
            entry.held = older.lines[line].held;
          else
            entry.maybe = older.lines[line].held;
          entry.maybe |= older.lines[line].maybe;
        end
        running.lines[line] = entry;
        running.set_lines[slot].push_back(line);
        running.remaining++;
      end
      for (int i = 0; i < 64; i++)
        if (s.st_mask[i]) begin
          running.lines[line].data[8*i +: 8] = s.st_data[8*i +: 8];
          running.lines[line].held[i] = 1;
          running.lines[line].maybe[i] = 0;
        end
    endfunction

    // The bytes of an overflowing store may be forwarded until the abort
    function void keep_overflow_bytes(line_t line, bit [511:0] data, bit [63:0] mask);
      line_entry entry;
      if (!running.lines.exists(line)) begin
        entry = new();
        entry.data = '0;
        entry.held = '0;
        entry.maybe = '0;
        entry.first_cycle = now;
        entry.settled = 0;
        entry.drained = 0;
        entry.phantom = 1;
        running.lines[line] = entry;
      end
      for (int i = 0; i < 64; i++)
        if (mask[i]) begin
          running.lines[line].data[8*i +: 8] = data[8*i +: 8];
          running.lines[line].maybe[i] = 1;
        end
    endfunction

    function void expect_overflow(line_t line);
      expectation e;
      e = new();
      e.kind = EXP_OVERFLOW;
      e.cycle = now;
      e.line = line;
      e.target = running;
      e.candidates.push_back(running);
      e.definite.push_back(running);
      e.deadline = now + SNOOP_DEADLINE;
      open.push_back(e);
      note($sformatf("overflow expected for line %09x", line));
    endfunction

    // The store's pipeline is idle and its write signature hit is certain. Its own line is read only for a
    // partial mask, and a copy also needs a free way of its set.
    function void watch_stream(line_t line, bit [63:0] mask);
      stream_watch w;
      bit hit;
      bit reads_line;
      int slot;
      slot = set_slot(line);
      hit = wr_member_def(running, line) || (older != null && older.undecided() && wr_member_def(older, line));
      if (!hit)
        return;
      reads_line = 0;
      if (mask != '1) begin
        if (running.lines.exists(line))
          reads_line = held_settled(running, line);
        else if (older != null && older.undecided())
          reads_line = held_settled(older, line) && running.lines_in_set(slot) + older.lines_in_set(slot) < WAYS;
      end
      w = new();
      w.store = new();
      w.store.owner = running;
      w.store.line = line;
      w.store.cycle = now;
      w.own_line = reads_line;
      w.other_sets = 1;
      foreach (loads[i])
        if (loads[i].cycle >= now - STREAM_LEAD)
          judge_stream_load(w, loads[i]);
      for (int c = now - STREAM_LEAD; c <= now; c++)
        if (!load_in_cycle(c)) begin
          w.own_line = 0;
          w.other_sets = 0;
        end
      if (w.own_line || w.other_sets)
        watches.push_back(w);
    endfunction

    function bit load_in_cycle(int cycle);
      foreach (loads[i])
        if (loads[i].cycle == cycle && !loads[i].stale && !loads[i].in_reset)
          return 1;
      return 0;
    endfunction

    // A load keeps a stream only when it certainly takes the port that the store needs
    function void judge_stream_load(stream_watch w, load_record r);
      chunk owner;
      owner = w.store.owner;
      if (r.stale || r.in_reset) begin
        w.own_line = 0;
        w.other_sets = 0;
        return;
      end
      if (r.line != w.store.line)
        w.own_line = 0;
      if (bank_of(r.line) != bank_of(w.store.line) || set_slot(r.line) == set_slot(w.store.line) || !held_settled(owner, r.line))
        w.other_sets = 0;
    endfunction

    function bit held_settled(chunk c, line_t line);
      if (c == null || !c.holds(line))
        return 0;
      return c.lines[line].settled && !c.lines[line].phantom;
    endfunction

    // Follow each stream to the store's last refusal, then expect the store's time-out
    function void follow_streams();
      stream_watch keep[$];
      foreach (watches[i]) begin
        stream_watch w;
        w = watches[i];
        if (w.store.cycle < now && !load_in_cycle(now)) begin
          w.own_line = 0;
          w.other_sets = 0;
        end
        if (w.store.cycle < now)
          foreach (loads[k])
            if (loads[k].cycle == now)
              judge_stream_load(w, loads[k]);
        if (!(w.own_line || w.other_sets) || !w.store.owner.live())
          continue;
        if (now < w.store.cycle + STREAM_CYCLES) begin
          keep.push_back(w);
          continue;
        end
        expect_timeout(w);
      end
      watches = keep;
    endfunction

    // Interface, Store port: t + 20 with the tag read refused, t + 21 with only the line read refused
    function void expect_timeout(stream_watch w);
      expectation e;
      string refused;
      refused = w.own_line ? "line read" : "tag read";
      e = new();
      e.kind = EXP_TIMEOUT;
      e.cycle = w.store.cycle;
      e.line = w.store.line;
      e.target = w.store.owner;
      e.candidates.push_back(e.target);
      e.definite.push_back(e.target);
      e.deadline = e.cycle + (w.own_line ? LINE_TIMEOUT_CYCLES : TAG_TIMEOUT_CYCLES);
      open.push_back(e);
      note($sformatf("store of line %09x taken at %0d must time out by %0d (%s refused)", e.line, e.cycle, e.deadline,
                     refused));
    endfunction

    // Each snoop-port decision delays a store's time-out by one cycle
    function int snoops_since(int cycle);
      int n;
      n = 0;
      foreach (snoop_cycles[i])
        if (snoop_cycles[i] >= cycle)
          n++;
      return n;
    endfunction

    function int deadline_of(expectation e);
      if (e.kind != EXP_TIMEOUT)
        return e.deadline;
      return e.deadline + snoops_since(e.cycle - SNOOP_DECISION_LAG);
    endfunction

    // Nor does the time-out come before t + 20, unless a line snoop's own time-out may have caused it
    function void check_timeout_not_early();
      foreach (watches[i])
        if ((watches[i].own_line || watches[i].other_sets) && watches[i].store.owner.live())
          timeout_not_before(watches[i].store.cycle, watches[i].store.line);
      foreach (open[i])
        if (open[i].kind == EXP_TIMEOUT && !open[i].matched)
          timeout_not_before(open[i].cycle, open[i].line);
    endfunction

    function void timeout_not_before(int cycle, line_t line);
      if (now < cycle + TAG_TIMEOUT_CYCLES && snoops_since(cycle - SNOOP_DECISION_LAG) == 0)
        fail($sformatf("timeout abort %0d cycles after the store of line %09x behind a load stream, expected %0d or %0d",
                       now - cycle, line, TAG_TIMEOUT_CYCLES, LINE_TIMEOUT_CYCLES));
    endfunction

    function void take_commit();
      if (older != null && older.state == DRAINING && older.remaining == 0) begin
        older.state = DONE;
        older = null;
      end
      if (older != null)
        fail($sformatf("st_commit taken while the other slot holds chunk %02x in state %0d", older.tag, older.state));
      running.state = WAITING;
      running.commit_cycle = now;
      older = running;
      running = new_chunk();
      if (older.has_alt) begin
        running.has_alt = 1;
        running.tag_alt = {core_number, older.tag_alt[1:0] + 2'd1};
      end
    endfunction

    // Stores reach the write signature within a few cycles of moving pipeline
    function void settle_stores();
      while (settling.size() != 0) begin
        store_record record;
        record = settling[0];
        if (now - record.cycle < STORE_SETTLE || ready_count - record.ready_mark < STORE_SETTLE)
          break;
        void'(settling.pop_front());
        for (int b = 0; b < HASH_BANKS; b++)
          if (record.owner.wr_def[record.index[b]] == NEVER)
            record.owner.wr_def[record.index[b]] = now;
        if (record.owner.lines.exists(record.line))
          record.owner.lines[record.line].settled = 1;
      end
    endfunction

    // Snoop port
    function void take_snoop(port_sample_t s);
      snoop_cycles.push_back(now);
      while (snoop_cycles[0] < now - HISTORY_CYCLES)
        void'(snoop_cycles.pop_front());
      if (s.sn_type != SN_SIG && incoming_flits.size() != 0) begin
        fail("snoop transfer between the flits of an incoming signature");
        incoming_flits.delete();
      end
      case (s.sn_type)
        SN_LINE: take_line_snoop(s.sn_addr[ADDR_BITS-1:6]);
        SN_SIG: begin
          if (incoming_flits.size() == 0)
            incoming_tag = s.sn_tag;
          else if (s.sn_tag != incoming_tag)
            fail("signature flits with different tags");
          incoming_flits.push_back(s.sn_flit);
          if (incoming_flits.size() == SIG_FLITS)
            take_signature();
        end
        SN_SUCCESS, SN_FAILURE: take_result(s.sn_type == SN_SUCCESS, s.sn_tag);
        default: ;
      endcase
    endfunction

    function void collect_candidates(expectation e);
      if (running != null)
        e.candidates.push_back(running);
      if (older != null && older.undecided())
        e.candidates.push_back(older);
    endfunction

    function void take_line_snoop(line_t line);
      expectation e;
      e = new();
      e.kind = EXP_SNOOP;
      e.cycle = now;
      e.line = line;
      e.deadline = now + SNOOP_DEADLINE;
      collect_candidates(e);
      foreach (e.candidates[i]) begin
        chunk c;
        c = e.candidates[i];
        if (rd_member(c, line, now - 1) || (wr_member_def(c, line) && c.holds(line) && c.lines[line].settled))
          e.definite.push_back(c);
      end
      snoop_history.push_back(e);
      if (e.definite.size() != 0) begin
        open.push_back(e);
        note($sformatf("line snoop %09x must abort", line));
      end
      while (snoop_history.size() != 0 && snoop_history[0].cycle < now - HISTORY_CYCLES)
        void'(snoop_history.pop_front());
    endfunction

    function void take_signature();
      expectation e;
      e = new();
      e.kind = EXP_SIGNATURE;
      e.cycle = now;
      e.sig_tag = incoming_tag;
      e.deadline = now + PACKET_DEADLINE;
      e.flat = '0;
      foreach (incoming_flits[k])
        e.flat[256*k +: 256] = incoming_flits[k];
      incoming_flits.delete();
      collect_candidates(e);
      foreach (e.candidates[i]) begin
        chunk c;
        c = e.candidates[i];
        if (meets(c, e.flat, 1, 0, now) || meets(c, e.flat, 0, 1, NEVER)) begin
          e.definite.push_back(c);
          note($sformatf("signature meets chunk %02x: read %0d write %0d", c.tag, meets(c, e.flat, 1, 0, now),
                         meets(c, e.flat, 0, 1, NEVER)));
        end
      end
      signatures.push_back(e);
      note($sformatf("incoming signature %02x, %0d chunks must abort", e.sig_tag, e.definite.size()));
    endfunction

    function void take_result(bit success, bit [7:0] tag);
      request_record owner_request;
      owner_request = null;
      foreach (outstanding[i])
        if (outstanding[i].tag == tag) begin
          owner_request = outstanding[i];
          outstanding.delete(i);
          break;
        end
      if (owner_request != null && owner_request.owner.undecided() && owner_request.owner == older) begin
        decide(success);
        return;
      end
      if (owner_request == null && older != null && older.undecided() && tag_matches(older, tag)) begin
        settle_tag(older, tag);
        decide(success);
        return;
      end
      // A result for an aborted request may or may not count as stale
      if (owner_request != null)
        count(5, 0, 1);
      else
        count(5, 1, 1);
      note($sformatf("result for tag %02x dropped", tag));
    endfunction

    function void decide(bit success);
      if (success) begin
        older.state = DRAINING;
        older.success_cycle = now;
        commits_ok++;
        count(0, 1, 1);
        note($sformatf("chunk %02x drains %0d lines", older.tag, older.remaining));
      end else begin
        expectation e;
        e = new();
        e.kind = EXP_FAILURE;
        e.cycle = now;
        e.target = older;
        e.candidates.push_back(older);
        e.definite.push_back(older);
        e.deadline = now + SNOOP_DEADLINE;
        open.push_back(e);
      end
    endfunction

    // Commit port
    function void check_commit_port(port_sample_t s);
      bit [3:0] kind;
      if (!s.cm_valid)
        return;
      if (packet_left != 0) begin
        check_body_flit(s.cm_flit);
        return;
      end
      kind = s.cm_flit[255:252];
      case (kind)
        CM_REQUEST: check_request_header(s.cm_flit);
        CM_ACK: check_ack(s.cm_flit);
        CM_RECALL: check_recall(s.cm_flit);
        default: fail($sformatf("commit flit with unknown type %0d: %064x", kind, s.cm_flit));
      endcase
    endfunction

    function void check_request_header(bit [255:0] flit);
      chunk owner;
      request_record record;
      bit [7:0] tag;
      tag = flit[7:0];
      owner = null;
      if (older != null && older.state == WAITING)
        owner = older;
      else if (last_aborted != null && last_aborted.header_cycle == NEVER &&
               last_aborted.commit_cycle != NEVER && last_aborted.abort_cycle == now - 1)
        owner = last_aborted;
      if (owner == null) begin
        fail($sformatf("commit request for tag %02x with no chunk waiting to commit", tag));
        return;
      end
      if (!tag_matches(owner, tag))
        fail($sformatf("commit request tag %02x, expected %02x", tag, owner.tag));
      settle_tag(owner, tag);
      foreach (outstanding[i])
        if (outstanding[i].tag == tag)
          fail($sformatf("commit request for tag %02x while an earlier request with that tag is outstanding", tag));
      if (flit[71:8] != owner.group)
        fail($sformatf("group vector %016x, expected %016x", flit[71:8], owner.group));
      if (flit[251:72] != '0)
        fail("commit request header has nonzero reserved bits");
      // Acknowledgements and recalls that are due go out ahead of a request
      foreach (signatures[i])
        if (!signatures[i].acked && signatures[i].cycle < now - ACK_SLACK)
          fail($sformatf("commit request %02x sent ahead of the acknowledge for signature %02x tested at %0d",
                         tag, signatures[i].sig_tag, signatures[i].cycle));
      foreach (recall_wait[i])
        if (recall_wait[i].recall == RECALL_REQUIRED && recall_wait[i].abort_cycle < now - ACK_SLACK)
          fail($sformatf("commit request %02x sent ahead of the recall of %02x", tag, recall_wait[i].tag));
      note($sformatf("commit request tag %02x for chunk %0d", tag, owner.serial));
      owner.header_cycle = now;
      if (owner.state == WAITING)
        owner.state = SENDING;
      else begin
        owner.recall = RECALL_OPTIONAL;
        owner.recall_due = now + PACKET_DEADLINE;
        recall_wait.push_back(owner);
      end
      owner.build_signatures();
      packet_owner = owner;
      packet_left = 2 * SIG_FLITS;
      packet_index = 0;
      record = new();
      record.tag = tag;
      record.owner = owner;
      record.header_cycle = now;
      outstanding.push_back(record);
    endfunction

    function void check_body_flit(bit [255:0] flit);
      bit [255:0] expected;
      if (packet_index < SIG_FLITS)
        expected = packet_owner.wr_sig[256*packet_index +: 256];
      else
        expected = packet_owner.rd_sig[256*(packet_index - SIG_FLITS) +: 256];
      // A header in the cycle after its chunk's abort was decided may be followed by cleared flits
      if (flit != expected && !(flit == '0 && packet_owner.abort_cycle < packet_owner.header_cycle))
        fail($sformatf("commit flit %0d of tag %02x%s: got %064x expected %064x",
                       packet_index + 1, packet_owner.tag,
                       packet_owner.state == ABORTED ? $sformatf(" (aborted at %0d)", packet_owner.abort_cycle) : "",
                       flit, expected));
      packet_index++;
      packet_left--;
      if (packet_left == 0) begin
        request_record record;
        if (packet_owner.state == SENDING)
          packet_owner.state = PENDING;
        record = new();
        record.tag = packet_owner.tag;
        record.owner = packet_owner;
        record.header_cycle = packet_owner.header_cycle;
        record.done_cycle = now;
        requests_done.push_back(record);
        packet_owner = null;
      end
    endfunction

    function void check_ack(bit [255:0] flit);
      expectation e;
      int index;
      index = -1;
      foreach (signatures[i])
        if (!signatures[i].acked) begin
          index = i;
          break;
        end
      if (flit[251:24] != '0 || flit[15:9] != '0 || (!flit[8] && flit[23:16] != '0))
        fail($sformatf("acknowledge with nonzero reserved bits: %064x", flit));
      if (index < 0) begin
        fail($sformatf("acknowledge for tag %02x with no incoming signature", flit[7:0]));
        return;
      end
      e = signatures[index];
      e.acked = 1;
      if (flit[7:0] != e.sig_tag)
        fail($sformatf("acknowledge tag %02x, expected %02x", flit[7:0], e.sig_tag));
      if (!e.matched) begin
        foreach (e.definite[k])
          if (e.definite[k].state inside {RUNNING, WAITING, SENDING, PENDING} ||
              (e.definite[k].state == DRAINING && e.definite[k].success_cycle > e.cycle))
            fail($sformatf("incoming signature %02x met chunk %02x but did not abort it", e.sig_tag, e.definite[k].tag));
        if (flit[8])
          fail("acknowledge carries a recall without an abort");
      end else begin
        chunk victim;
        victim = e.aborted_oldest;
        if (victim.recall == RECALL_REQUIRED && !(flit[8] && flit[23:16] == victim.tag))
          fail($sformatf("acknowledge without the recall of tag %02x", victim.tag));
        if (victim.recall == RECALL_OPTIONAL && flit[8] && flit[23:16] != victim.tag)
          fail($sformatf("acknowledge recalls tag %02x, expected %02x", flit[23:16], victim.tag));
        if (victim.recall == RECALL_NONE && flit[8])
          fail($sformatf("acknowledge recalls tag %02x whose request had not started", flit[23:16]));
        if (flit[8]) begin
          victim.recall = RECALL_SENT;
          recalls_seen.push_back(flit[23:16]);
          count(7, 0, 1);
        end
      end
      while (signatures.size() != 0 && signatures[0].acked)
        void'(signatures.pop_front());
    endfunction

    function void check_recall(bit [255:0] flit);
      bit found;
      if (flit[251:8] != '0)
        fail($sformatf("recall with nonzero reserved bits: %064x", flit));
      found = 0;

      // Match a required recall ahead of an optional one of the same tag
      foreach (recall_wait[i])
        if (!found && recall_wait[i].tag == flit[7:0] && recall_wait[i].recall == RECALL_REQUIRED) begin
          recall_wait[i].recall = RECALL_SENT;
          recall_wait.delete(i);
          found = 1;
        end
      foreach (recall_wait[i])
        if (!found && recall_wait[i].tag == flit[7:0]) begin
          recall_wait[i].recall = RECALL_SENT;
          recall_wait.delete(i);
          found = 1;
        end
      if (!found)
        fail($sformatf("recall of tag %02x that no abort called for", flit[7:0]));
      recalls_seen.push_back(flit[7:0]);
      count(7, 1, 1);
    endfunction

    // Drain port
    function void check_drain_port(port_sample_t s);
      line_t line;
      line_entry entry;
      bit [63:0] allowed;
      if (!s.dr_valid)
        return;
      line = s.dr_addr[ADDR_BITS-1:6];
      if (s.dr_addr[5:0] != '0)
        fail($sformatf("dr_addr %010x has nonzero byte bits", s.dr_addr));
      if (older == null || older.state != DRAINING) begin
        fail($sformatf("drain of line %09x with no chunk draining", line));
        return;
      end
      if (older.drains_seen == 0)
        foreach (open[i])
          foreach (open[i].definite[k])
            if (open[i].definite[k] == older && open[i].cycle < older.success_cycle)
              fail($sformatf("chunk %02x drains although a conflict taken at %0d must abort it", older.tag, open[i].cycle));
      older.drains_seen++;
      if (!older.lines.exists(line) || older.lines[line].drained || older.lines[line].phantom) begin
        fail($sformatf("drain of line %09x that chunk %02x does not hold or already drained", line, older.tag));
        return;
      end
      entry = older.lines[line];
      allowed = entry.held | entry.maybe;
      if ((s.dr_mask & entry.held) != entry.held || (s.dr_mask & ~allowed) != '0)
        fail($sformatf("drain of line %09x: mask %016x, expected %016x (may add %016x)", line, s.dr_mask, entry.held, entry.maybe));
      for (int i = 0; i < 64; i++) begin
        if (s.dr_mask[i] && allowed[i] && s.dr_data[8*i +: 8] != entry.data[8*i +: 8]) begin
          fail($sformatf("drain of line %09x byte %0d: got %02x expected %02x", line, i, s.dr_data[8*i +: 8], entry.data[8*i +: 8]));
          break;
        end
        if (!s.dr_mask[i] && s.dr_data[8*i +: 8] != 8'h00) begin
          fail($sformatf("drain of line %09x byte %0d outside the mask is %02x", line, i, s.dr_data[8*i +: 8]));
          break;
        end
      end
      entry.drained = 1;
      older.forget_line(line);
      older.remaining--;
      if (older.remaining == 0) begin
        note($sformatf("chunk %02x drained", older.tag));
        older.state = DONE;
        older = null;
      end
    endfunction

    // Credits on both links
    function void check_credits(port_sample_t s);
      if (s.cm_valid)
        commit_credits_used++;
      if (s.cm_credit)
        commit_credits_used--;
      if (s.dr_valid)
        drain_credits_used++;
      if (s.dr_credit)
        drain_credits_used--;
      if (commit_credits_used > COMMIT_CREDITS)
        fail($sformatf("commit port sent %0d flits on %0d credits", commit_credits_used, COMMIT_CREDITS));
      if (drain_credits_used > DRAIN_CREDITS)
        fail($sformatf("drain port sent %0d lines on %0d credits", drain_credits_used, DRAIN_CREDITS));
    endfunction

    // A chunk with no lines frees at once, but a conflict taken before its success may still abort it
    function bit provisional(chunk c);
      if (c == null || c.state != DRAINING || c.remaining != 0)
        return 0;
      if (now <= c.success_cycle + PROVISIONAL_CYCLES)
        return 1;
      foreach (signatures[i])
        if (!signatures[i].acked && signatures[i].cycle < c.success_cycle && is_candidate(signatures[i], c))
          return 1;
      return 0;
    endfunction

    function void finish_empty_drain();
      if (older != null && older.state == DRAINING && older.remaining == 0 && !provisional(older)) begin
        older.state = DONE;
        older = null;
      end
    endfunction

    // st_commit_ready follows the other slot, one register behind
    function void check_ready_outputs(port_sample_t s);
      if (s.sn_ready)
        snoop_stall = 0;
      else if (++snoop_stall == SNOOP_STALL_LIMIT)
        fail($sformatf("sn_ready low for %0d cycles", SNOOP_STALL_LIMIT));
      if (s.st_commit_ready && older != null && older.commit_cycle < now - 1 &&
          !(older.state == DRAINING && older.remaining == 0)) begin
        commit_ready_wrong++;
        if (commit_ready_wrong == 1)
          fail($sformatf("st_commit_ready high while chunk %02x is in state %0d", older.tag, older.state));
      end

      // The slot frees in the cycle after its last line or its abort, and st_commit_ready follows it
      if (!s.st_commit_ready && older == null && now >= older_free_since + COMMIT_READY_DELAY) begin
        commit_ready_late++;
        if (commit_ready_late <= 3)
          fail($sformatf("st_commit_ready low %0d cycles after the other slot was freed at %0d",
                         now - older_free_since, older_free_since));
      end
    endfunction

    // Deadlines
    function void check_deadlines();
      expectation keep[$];
      foreach (open[i]) begin
        if (open[i].matched)
          continue;
        if (now > deadline_of(open[i])) begin
          bit live;
          live = 0;
          foreach (open[i].definite[k])
            if (open[i].definite[k].live() &&
                !(open[i].definite[k].state == DRAINING && open[i].definite[k].success_cycle < open[i].cycle))
              live = 1;
          if (live)
            fail($sformatf("no abort for %s taken at %0d (line %09x)",
                           open[i].kind == EXP_SNOOP ? "line snoop" :
                           open[i].kind == EXP_FAILURE ? "commit failure" :
                           open[i].kind == EXP_TIMEOUT ? "store behind a load stream" : "overflowing store",
                           open[i].cycle, open[i].line));
          continue;
        end
        keep.push_back(open[i]);
      end
      open = keep;
      foreach (signatures[i])
        if (!signatures[i].acked && now == signatures[i].deadline)
          fail($sformatf("no acknowledge for incoming signature %02x taken at %0d", signatures[i].sig_tag, signatures[i].cycle));
      foreach (recall_wait[i])
        if (now == recall_wait[i].recall_due && recall_wait[i].recall == RECALL_REQUIRED)
          fail($sformatf("no recall packet for tag %02x", recall_wait[i].tag));
      begin
        chunk waiting[$];
        foreach (recall_wait[i])
          if (now < recall_wait[i].recall_due)
            waiting.push_back(recall_wait[i]);
        recall_wait = waiting;
      end
      if (older != null && older.state == DRAINING && now > older.success_cycle + 4000 && now % 1000 == 0)
        fail($sformatf("chunk %02x still has %0d lines to drain", older.tag, older.remaining));
    endfunction

    // Expected value of a counter register
    function bit counter_ok(int index, int value);
      return value >= count_min[index] && value <= count_max[index];
    endfunction
  endclass

endpackage
