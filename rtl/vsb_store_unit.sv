// Store insert unit
module vsb_store_unit
  import vsb_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [1:0]                                clear,
  input  logic [EPOCH_BITS-1:0]                     epoch,
  input  logic                                      running_slot,
  input  logic                                      block,
  input  logic                                      commit_allowed,

  // Store port
  input  logic                                      st_valid,
  output logic                                      st_ready,
  input  logic [ADDR_BITS-1:0]                      st_addr,
  input  logic [511:0]                              st_data,
  input  logic [63:0]                               st_mask,
  input  logic                                      st_commit,
  input  logic [EPOCH_BITS-1:0]                     st_epoch,

  // Chunk events
  output logic                                      commit_take,
  output logic                                      stale_request,
  output logic                                      marker_done,
  output logic                                      marker_slot,
  output logic                                      group_valid,
  output logic                                      group_slot,
  output logic [5:0]                                group_bit,
  output logic [1:0]                                overflow,
  output logic [1:0]                                timeout,

  // Hash and signatures
  output logic [LINE_ADDR_BITS-1:0]                 hash_line,
  input  logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] hash_index,
  output logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] sig_index,
  output logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] next_index,
  output logic                                      insert_valid,
  output logic                                      insert_slot,
  input  logic [1:0]                                sig_hit,

  // Signature station at the banks
  output logic [BANKS-1:0]                          sa_here,
  output logic [5:0]                                sa_set,
  output logic [BANKS-1:0][SETS-1:0]                sa_set_hot,
  output logic [TAG_BITS-1:0]                       sa_tag,
  output logic [BANKS-1:0]                          sa_tag_read,
  output logic [BANKS-1:0]                          sa_want_tags,
  output logic [BANKS-1:0]                          sa_tag_write,
  output logic [BANKS-1:0]                          sa_tag_need,
  output logic                                      sa_slot,
  input  logic [BANKS-1:0][1:0]                     sa_way_valid,
  input  logic [BANKS-1:0][1:0]                     sa_way_owner,
  input  logic [BANKS-1:0]                          tag_grant,
  input  logic [BANKS-1:0]                          tag_written,
  output logic [BANKS-1:0]                          sa_pending,
  output logic                                      sa_pending_way,

  // Tag compare station at the banks
  output logic [BANKS-1:0]                          sb_here,
  output logic [5:0]                                sb_set,
  output logic [BANKS-1:0][SETS-1:0]                sb_set_hot,
  output logic [BANKS-1:0]                          sb_pending,
  output logic                                      sb_way,
  output logic [TAG_BITS-1:0]                       sb_tag,
  output logic                                      sb_slot,
  output logic [BANKS-1:0]                          sb_line_read,
  output logic [BANKS-1:0]                          sb_line_want,
  input  logic [BANKS-1:0][1:0]                     sb_way_valid,
  input  logic [BANKS-1:0][1:0]                     sb_way_owner,
  input  logic [BANKS-1:0][1:0]                     reader_match,
  input  logic [BANKS-1:0][1:0]                     line_grant,
  input  logic [BANKS-1:0]                          bv_grant,
  input  logic [BANKS-1:0]                          wb_room,
  input  logic [BANKS-1:0]                          room_held,
  input  logic [BANKS-1:0]                          way_held,
  input  logic [BANKS-1:0]                          wait_restart,

  // Merge station at the banks
  output logic [BANKS-1:0]                          sc_valid,
  output logic [1:0]                                sc_kind,
  output logic                                      sc_tag_done,
  output logic [BANKS-1:0][5:0]                     sc_set,
  output logic [TAG_BITS-1:0]                       sc_tag,
  output logic [BANKS-1:0]                          sc_dest,
  output logic [BANKS-1:0]                          sc_src,
  output logic                                      sc_slot,
  output logic [511:0]                              sc_data,
  output logic [63:0]                               sc_mask,

  // Lookup at the compare station, for the snoop's tag confirm
  output logic                                      sa_holding,
  output logic [LINE_ADDR_BITS-1:0]                 sa_line_out,
  output logic                                      sb_lookup,
  output logic [LINE_ADDR_BITS-1:0]                 sb_line,
  output logic                                      sb_lookup_slot,

  // Sets that the drain must leave alone
  output logic [BANKS-1:0][SETS-1:0]                drain_hold,

  // Bytes of stores ahead of a load
  input  logic                                      ld_e3_valid,
  input  logic [LINE_ADDR_BITS-1:0]                 ld_e3_line,
  output logic [511:0]                              ov_data,
  output logic [63:0]                               ov_mask
);

  localparam logic [1:0] KIND_OWN = 2'd0;
  localparam logic [1:0] KIND_ALLOC = 2'd1;
  localparam logic [1:0] KIND_COPY = 2'd2;

  // Port queue, two entries
  logic [1:0]                             q_valid;
  logic [1:0]                             q_commit;
  logic [1:0]                             q_slot;
  logic [1:0][1:0]                        q_age;
  logic [1:0][LINE_ADDR_BITS-1:0]         q_line;
  logic [1:0][HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] q_index;
  logic [1:0][511:0]                      q_data;
  logic [1:0][63:0]                       q_mask;
  logic [1:0]                             q_bytes;
  logic                                   q_head_ptr;

  // Signature station
  logic                                   sa_valid;
  logic                                   sa_first;
  logic                                   sa_commit;
  logic                                   sa_own_slot;
  logic [1:0]                             sa_age;
  logic [LINE_ADDR_BITS-1:0]              sa_line;
  logic [511:0]                           sa_data;
  logic [63:0]                            sa_mask;
  logic                                   sa_bytes;
  logic                                   sa_hit_q;
  logic                                   sa_tag_done;
  logic                                   sa_tag_way;

  // Tag compare station
  logic                                   sb_valid;
  logic                                   sb_commit;
  logic                                   sb_is_alloc;
  logic                                   sb_first;
  logic                                   sb_own_slot;
  logic [1:0]                             sb_age;
  logic [LINE_ADDR_BITS-1:0]              sb_line_q;
  logic [511:0]                           sb_data;
  logic [63:0]                            sb_mask;
  logic                                   sb_alloc_way_q;
  logic [1:0]                             sb_match_held;
  logic                                   sb_tag_done;
  logic                                   sb_tag_way;

  // Merge station
  logic                                   sc_valid_q;
  logic                                   sc_commit;
  logic [1:0]                             sc_bank;
  logic [BANKS-1:0]                       sc_bank_hot;
  logic [LINE_ADDR_BITS-1:0]              sc_line;

  // Station handshakes
  logic sb_take;
  logic next_inserted;
  logic sb_killed;
  logic sb_overflow;
  logic sa_enter;
  logic sb_enter;
  logic sa_enter_live;
  logic sb_enter_live;
  logic sc_enter_live;

  // Take transfers at the port
  logic take;
  logic live;
  logic push;
  logic push_idx;
  logic head;
  logic head_after;
  logic head_valid;
  logic sa_load;
  logic pop;

  assign take = st_valid && st_ready;
  assign live = take && st_epoch == epoch && !clear[running_slot];
  assign push = live && (!st_commit || commit_allowed);
  assign commit_take = live && st_commit && commit_allowed;

  assign head = q_head_ptr;
  assign head_valid = |q_valid;
  assign push_idx = q_valid[head] ? !head : head;
  assign pop = head_valid && sa_load;

  // Queue entries. The head pointer is kept on a valid entry whenever one is
  // left, so that it can select the head's fields straight from its register.
  logic [1:0] q_valid_next;
  logic [1:0] q_valid_stay;

  assign head_after = pop ? !head : head;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic loading;
      logic slot_next;
      loading = push && push_idx == 1'(e);
      slot_next = loading ? running_slot : q_slot[e];
      q_valid_stay[e] = loading || (q_valid[e] && !(pop && head == 1'(e)));
      q_valid_next[e] = q_valid_stay[e] && !clear[slot_next];
    end
  end

  // Lower st_ready once the signature station has waited three cycles, so
  // that the core holds stores back while the pipeline cannot move
  logic [1:0] stuck_count;
  logic       stuck;

  assign stuck = stuck_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_head_ptr <= 1'b0;
      st_ready <= 1'b0;
      stale_request <= 1'b0;
      stuck_count <= '0;
    end else begin
      q_valid <= q_valid_next;
      stale_request <= take && st_epoch != epoch;
      q_head_ptr <= (q_valid_next[head_after] || !q_valid_next[!head_after]) ? head_after : !head_after;
      st_ready <= !block && !(&q_valid_stay) && !stuck;
      if (sa_valid && !sa_load) begin
        stuck_count <= stuck ? stuck_count : stuck_count + 2'd1;
      end else begin
        stuck_count <= '0;
      end
    end
  end

  // Fill the free entry with every transfer taken, so that the epoch check and
  // the flash clear only decide its valid bit
  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic entry_clk;
    logic filling;

    assign filling = take && push_idx == 1'(e);

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (filling),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= st_data;
      q_commit[e] <= st_commit;
      q_slot[e] <= running_slot;
      q_line[e] <= st_addr[ADDR_BITS-1:6];
      q_index[e] <= hash_index;
      q_mask[e] <= st_commit ? '0 : st_mask;
      q_bytes[e] <= !st_commit && st_mask != '0;
    end

    assign q_data[e] = entry_data;

    always_ff @(posedge clk) begin
      if (filling) begin
        q_age[e] <= '0;
      end else if (q_age[e] != 2'd3) begin
        q_age[e] <= q_age[e] + 2'd1;
      end
    end
  end

  // Hash the address at the port, so that the queue head can look up the
  // write signature a cycle ahead of the signature station
  assign hash_line = st_addr[ADDR_BITS-1:6];
  assign next_index = q_index[head];

  // Decode the station addresses
  logic [1:0]          sa_bank;
  logic [1:0]          sb_bank;
  logic [BANKS-1:0]    sa_bank_hot;
  logic [BANKS-1:0]    sb_bank_hot;
  logic [1:0]          sa_bank_ways;
  logic [1:0]          sa_bank_owners;
  logic                sa_bank_grant;
  logic                sa_bank_written;
  logic [1:0]          sb_bank_ways;
  logic [1:0]          sb_bank_owners;
  logic [1:0]          sb_bank_match;
  logic [1:0]          sb_bank_line_grant;
  logic                sb_bank_bv_grant;
  logic                sb_bank_room;
  logic                sa_store;
  logic                sa_zero;
  logic                sb_lookup_q;

  assign sa_bank = sa_line[1:0];
  assign sb_bank = sb_line_q[1:0];

  // Select the bank's answers with the registered one-hot bank of each station
  always_comb begin
    sa_bank_ways = '0;
    sa_bank_owners = '0;
    sa_bank_grant = 1'b0;
    sa_bank_written = 1'b0;
    sb_bank_ways = '0;
    sb_bank_owners = '0;
    sb_bank_match = '0;
    sb_bank_line_grant = '0;
    sb_bank_bv_grant = 1'b0;
    sb_bank_room = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (sa_bank_hot[b]) begin
        sa_bank_ways |= sa_way_valid[b];
        sa_bank_owners |= sa_way_owner[b];
        sa_bank_grant |= tag_grant[b];
        sa_bank_written |= tag_written[b];
      end
      if (sb_bank_hot[b]) begin
        sb_bank_ways |= sb_way_valid[b];
        sb_bank_owners |= sb_way_owner[b];
        sb_bank_match |= reader_match[b];
        sb_bank_line_grant |= line_grant[b];
        sb_bank_bv_grant |= bv_grant[b];
        sb_bank_room |= wb_room[b];
      end
    end
  end
  assign sa_set = sa_line[7:2];
  assign sa_tag = sa_line[LINE_ADDR_BITS-1:8];
  assign sb_set = sb_line_q[7:2];
  assign sb_tag = sb_line_q[LINE_ADDR_BITS-1:8];
  assign sa_store = sa_valid && !sa_commit;
  assign sa_zero = !sa_bytes;
  assign sb_lookup_q = sb_valid && !sb_commit && !sb_is_alloc;
  assign sa_slot = sa_own_slot;
  assign sb_slot = sb_own_slot;

  // Insert every store once, in its first cycle at the station
  assign insert_valid = sa_store && sa_first;
  assign insert_slot = sa_own_slot;
  assign group_valid = insert_valid;
  assign group_slot = sa_own_slot;
  assign group_bit = sa_line[5:0];

  // Count the insert of this cycle in the queue head's lookup, which cannot see it yet
  assign next_inserted = insert_valid && sig_index == q_index[head];

  // Signature station: a hit reads the tags, a miss allocates at once.
  // The tag read and the allocation go ahead when the compare station was
  // predicted free, which is registered, so that they never wait on the
  // compare station's decision of the same cycle. A store that allocated but
  // could not move on keeps its way and moves on later without a new search.
  // A tag read that could not move on is repeated.
  logic       sa_hit;
  logic       sb_free;
  logic       sa_alloc_done;
  logic       sa_alloc_way_q;
  logic       sa_try_lookup;
  logic       sa_try_alloc;
  logic [1:0] sa_ways;
  logic [1:0] sa_owners;
  logic       sa_has_free;
  logic       sa_way_pick;
  logic       sa_full_own;
  logic       sa_order_wait;
  logic       sa_overflow;
  logic       sa_go_lookup;
  logic       sa_go_alloc;
  logic       sa_leave;
  logic       sa_killed;
  logic       sa_expired;

  assign sa_hit = sa_hit_q;
  assign sa_ways = sa_bank_ways;
  assign sa_owners = sa_bank_owners;
  assign sa_has_free = !(&sa_ways);
  assign sa_way_pick = sa_ways[0];
  assign sa_full_own = (&sa_ways) && sa_owners[0] == sa_own_slot && sa_owners[1] == sa_own_slot;
  assign sa_order_wait = sb_lookup_q && (|(sb_bank_hot & sa_bank_hot)) && sb_set == sa_set;
  assign sa_killed = sa_valid && clear[sa_own_slot];
  assign sa_overflow = sa_store && !sa_zero && !sa_alloc_done && !sa_hit && sa_full_own;
  assign sa_try_lookup = sa_store && !sa_zero && !sa_alloc_done && sa_hit && sa_bank_grant && sb_free && !sa_expired;
  assign sa_try_alloc = sa_store && !sa_zero && !sa_alloc_done && !sa_hit && sa_has_free && !sa_order_wait && sb_free && !sa_expired;
  assign sa_go_lookup = sa_try_lookup && sb_take;
  assign sa_go_alloc = (sa_try_alloc || (sa_store && sa_alloc_done)) && sb_take;
  assign sa_leave = sa_go_lookup || sa_go_alloc || sa_overflow || sa_expired || (sa_store && sa_zero) || (sa_valid && sa_commit && sb_take);
  // Move the stations without the flash clear, which only drops what it kills at
  // the end of the cycle. This keeps the abort decision off the station enables.
  assign sa_load = !sa_valid || sa_leave;
  assign sa_enter = sa_load && head_valid;
  assign sa_enter_live = sa_enter && !clear[q_slot[head]];
  assign sb_enter = sa_go_lookup || sa_go_alloc || (sa_valid && sa_commit && sb_take);
  assign sb_enter_live = sb_enter && !sa_killed;

  // A store holds back the buffer's tag writes in its first cycle here only, because a
  // store that waits on a full buffer must let it drain
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sa_here[b] = sa_store && !sa_zero && sa_bank_hot[b];
      sa_tag_read[b] = sa_try_lookup && sa_bank_hot[b];
      sa_want_tags[b] = sa_store && !sa_zero && !sa_alloc_done && sa_first && sa_hit && sa_bank_hot[b];
      sa_pending[b] = sa_store && sa_alloc_done && sa_bank_hot[b];
      sa_tag_write[b] = sa_store && !sa_zero && !sa_alloc_done && !sa_tag_done && !sa_order_wait && sa_bank_hot[b];
      sa_tag_need[b] = sa_store && !sa_zero && !sa_alloc_done && sa_hit && sb_free && !sa_expired && sa_bank_hot[b];
    end
  end

  assign sa_pending_way = sa_alloc_way_q;

  // Count the cycles in which a store that hit its write signature asked for
  // the tags and lost them. Loads take the port first and never wait, so the
  // store gives up after TAG_WAIT_LIMIT of them, leaves without its lookup and
  // aborts its chunk with cause timeout. The flag is a one-cycle registered
  // pulse and the count restarts from the registered first-cycle bit, so that
  // the station handshake drives none of these flops.
  localparam int WAIT_BITS = $clog2(TAG_WAIT_LIMIT);

  logic [WAIT_BITS-1:0] sa_refused;
  logic                 sa_refuse;
  logic [WAIT_BITS-1:0] sa_held;
  logic                 sa_held_cycle;
  logic                 sa_held_start;
  logic                 sa_way_wait;

  assign sa_refuse = sa_store && !sa_zero && !sa_alloc_done && sa_hit && sb_free && !sa_bank_grant;

  // Count the cycles in which a store that waits for a way of the older chunk
  // sees a load hold back its bank's drain. The count starts again with each
  // line that the bank drains or writes back, so that only a load stream that
  // stops the bank outright can end the wait, with cause timeout.
  assign sa_way_wait = sa_store && !sa_zero && !sa_alloc_done && !sa_hit && !sa_has_free && !sa_full_own;
  assign sa_held_cycle = sa_way_wait && |(sa_bank_hot & way_held);
  assign sa_held_start = sa_first || |(sa_bank_hot & wait_restart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_refused <= '0;
      sa_held <= '0;
      sa_expired <= 1'b0;
    end else begin
      sa_refused <= (sa_first ? '0 : sa_refused) + WAIT_BITS'(sa_refuse);
      sa_held <= (sa_held_start ? '0 : sa_held) + WAIT_BITS'(sa_held_cycle);
      sa_expired <= ((sa_refuse && !sa_first && sa_refused == WAIT_BITS'(TAG_WAIT_LIMIT - 1)) ||
                     (sa_held_cycle && !sa_held_start && sa_held == WAIT_BITS'(TAG_WAIT_LIMIT - 1))) && !sa_killed;
    end
  end

  // Keep the way whose tag the store wrote at this station. A younger store
  // to the set of a lookup at the compare station writes nothing, because
  // that lookup may still allocate the way that looks free.
  logic sa_tag_done_next;
  logic sa_tag_way_next;

  assign sa_tag_done_next = sa_tag_done || sa_bank_written;
  assign sa_tag_way_next = sa_bank_written ? sa_way_pick : sa_tag_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_tag_done <= 1'b0;
    end else begin
      sa_tag_done <= !sa_load && sa_tag_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sa_bank_written) begin
      sa_tag_way <= sa_way_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_free <= 1'b1;
      sa_alloc_done <= 1'b0;
    end else begin
      sb_free <= sb_take;
      sa_alloc_done <= !sa_load && (sa_alloc_done || sa_try_alloc);
    end
  end

  always_ff @(posedge clk) begin
    if (sa_try_alloc) begin
      sa_alloc_way_q <= sa_way_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_valid <= 1'b0;
      sa_first <= 1'b0;
    end else begin
      if (sa_load) begin
        sa_valid <= sa_enter_live;
        sa_first <= 1'b1;
      end else begin
        sa_valid <= sa_valid && !sa_killed;
        sa_first <= 1'b0;
      end
    end
  end

  logic sa_clk;

  vsb_icg u_sa_gate (
    .clk         (clk),
    .enable      (sa_enter),
    .test_enable (scan_en),
    .gated_clk   (sa_clk)
  );

  // Gate the data in groups of 64 bits, so that each gate is clocked beside its own
  // registers and late enough for its enable, which comes from the compare station
  for (genvar g = 0; g < 8; g++) begin : g_sa_data
    logic data_clk;

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (sa_enter),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      sa_data[64*g +: 64] <= q_data[head][64*g +: 64];
    end
  end

  always_ff @(posedge sa_clk) begin
    sa_commit <= q_commit[head];
    sa_own_slot <= q_slot[head];
    sa_line <= q_line[head];
    sa_bank_hot <= BANKS'(1) << q_line[head][1:0];
    sa_set_hot <= {BANKS{SETS'(1) << q_line[head][7:2]}};
    sa_mask <= q_mask[head];
    sa_bytes <= q_bytes[head];
    sig_index <= q_index[head];
    sa_hit_q <= (|sig_hit) || next_inserted;
  end

  always_ff @(posedge clk) begin
    if (sa_enter) begin
      sa_age <= (q_age[head] == 2'd3) ? 2'd3 : q_age[head] + 2'd1;
    end else if (sa_age != 2'd3) begin
      sa_age <= sa_age + 2'd1;
    end
  end

  // Report an overflow or a timeout, which aborts the store's chunk
  always_comb begin
    overflow = '0;
    timeout = '0;
    if (sa_overflow && !sa_killed) begin
      overflow[sa_own_slot] = 1'b1;
    end
    if (sb_valid && !sb_commit && sb_overflow && !sb_killed) begin
      overflow[sb_own_slot] = 1'b1;
    end
    if (sa_expired && !sa_killed) begin
      timeout[sa_own_slot] = 1'b1;
    end
    if (sb_expired && !sb_killed) begin
      timeout[sb_own_slot] = 1'b1;
    end
  end

  // Compare station: own hit, copy of an older line, or a new line
  logic [1:0] sb_ways;
  logic [1:0] sb_owners;
  logic [1:0] sb_match;
  logic [1:0] sb_own_hit;
  logic [1:0] sb_old_hit;
  logic       sb_full;
  logic       sb_wait;
  logic [1:0] sb_kind_next;
  logic       sb_dest;
  logic       sb_src;
  logic       sb_read;
  logic       sb_ports;
  logic       sb_go;
  logic       sb_leave;
  logic       sb_expired;

  assign sb_ways = sb_bank_ways;
  assign sb_owners = sb_bank_owners;
  assign sb_match = (sb_first ? sb_bank_match : sb_match_held) & sb_ways;
  assign sb_own_hit[0] = sb_match[0] && sb_owners[0] == sb_own_slot;
  assign sb_own_hit[1] = sb_match[1] && sb_owners[1] == sb_own_slot;
  assign sb_old_hit[0] = sb_match[0] && sb_owners[0] != sb_own_slot;
  assign sb_old_hit[1] = sb_match[1] && sb_owners[1] != sb_own_slot;
  assign sb_full = &sb_mask;
  assign sb_killed = sb_valid && clear[sb_own_slot];

  always_comb begin
    sb_overflow = 1'b0;
    sb_wait = 1'b0;
    sb_kind_next = KIND_OWN;
    sb_dest = 1'b0;
    sb_src = 1'b0;
    sb_read = 1'b0;
    if (sb_is_alloc) begin
      sb_kind_next = KIND_ALLOC;
      sb_dest = sb_alloc_way_q;
      sb_src = sb_alloc_way_q;
    end else if (|sb_own_hit) begin
      sb_kind_next = KIND_OWN;
      sb_dest = sb_own_hit[1];
      sb_src = sb_own_hit[1];
      sb_read = !sb_full;
    end else if (|sb_old_hit) begin
      sb_kind_next = KIND_COPY;
      sb_src = sb_old_hit[1];
      sb_dest = !sb_old_hit[1];
      sb_read = !sb_full;
      sb_wait = sb_ways[!sb_old_hit[1]];
    end else begin
      sb_kind_next = KIND_ALLOC;
      sb_dest = sb_ways[0];
      if (&sb_ways) begin
        sb_overflow = sb_owners[0] == sb_own_slot && sb_owners[1] == sb_own_slot;
        sb_wait = !sb_overflow;
      end
    end
  end

  assign sb_ports = !sb_read || (sb_bank_line_grant[sb_src] && (sb_kind_next != KIND_COPY || sb_bank_bv_grant));
  assign sb_go = sb_valid && !sb_commit && !sb_overflow && !sb_wait && sb_bank_room && sb_ports && !sb_expired;
  assign sb_leave = sb_go || (sb_valid && sb_commit) || (sb_valid && sb_overflow) || sb_expired;
  assign sb_take = !sb_valid || sb_leave;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sb_here[b] = sb_valid && !sb_commit && sb_bank_hot[b];
      sb_pending[b] = sb_valid && sb_is_alloc && sb_bank_hot[b];
      sb_line_read[b] = sb_valid && !sb_commit && !sb_is_alloc && !sb_full && sb_bank_hot[b];
      sb_line_want[b] = sb_valid && !sb_commit && sb_read && sb_bank_hot[b];
    end
  end

  assign sb_way = sb_alloc_way_q;
  assign sa_holding = sa_store && !sa_zero;
  assign sa_line_out = sa_line;
  assign sb_lookup = sb_lookup_q;
  assign sb_line = sb_line_q;
  assign sb_lookup_slot = sb_own_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_first <= 1'b0;
    end else begin
      if (sb_take) begin
        sb_valid <= sb_enter_live;
        sb_first <= 1'b1;
      end else begin
        sb_valid <= sb_valid && !sb_killed;
        sb_first <= 1'b0;
      end
    end
  end

  logic sb_clk;

  vsb_icg u_sb_gate (
    .clk         (clk),
    .enable      (sb_enter),
    .test_enable (scan_en),
    .gated_clk   (sb_clk)
  );

  for (genvar g = 0; g < 8; g++) begin : g_sb_data
    logic data_clk;

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (sb_enter),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      sb_data[64*g +: 64] <= sa_data[64*g +: 64];
    end
  end

  always_ff @(posedge sb_clk) begin
    sb_commit <= sa_commit;
    sb_is_alloc <= sa_go_alloc;
    sb_own_slot <= sa_own_slot;
    sb_line_q <= sa_line;
    sb_bank_hot <= sa_bank_hot;
    sb_set_hot <= sa_set_hot;
    sb_mask <= sa_mask;
    sb_alloc_way_q <= sa_alloc_done ? sa_alloc_way_q : sa_way_pick;
    sb_tag_done <= sa_tag_done_next;
    sb_tag_way <= sa_tag_way_next;
  end

  always_ff @(posedge clk) begin
    if (sb_enter) begin
      sb_age <= (sa_age == 2'd3) ? 2'd3 : sa_age + 2'd1;
    end else if (sb_age != 2'd3) begin
      sb_age <= sb_age + 2'd1;
    end
    if (sb_first) begin
      sb_match_held <= sb_bank_match;
    end
  end

  // Bound the wait for the line and byte-valid reads the same way, since loads
  // take those ports first. A wait for buffer room or for a way of the older
  // chunk is bounded as at the signature station, by the cycles in which a load
  // holds back the bank's buffered writes or its drain.
  logic [WAIT_BITS-1:0] sb_refused;
  logic                 sb_refuse;
  logic [WAIT_BITS-1:0] sb_held;
  logic                 sb_held_cycle;
  logic                 sb_held_start;
  logic                 sb_room_wait;

  assign sb_refuse = sb_valid && !sb_commit && !sb_overflow && !sb_wait && sb_read && !sb_ports;
  assign sb_room_wait = sb_valid && !sb_commit && !sb_overflow && !sb_wait && !sb_bank_room;
  assign sb_held_cycle = (sb_valid && !sb_commit && sb_wait && |(sb_bank_hot & way_held)) ||
                         (sb_room_wait && |(sb_bank_hot & room_held));
  assign sb_held_start = sb_first || |(sb_bank_hot & wait_restart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_refused <= '0;
      sb_held <= '0;
      sb_expired <= 1'b0;
    end else begin
      sb_refused <= (sb_first ? '0 : sb_refused) + WAIT_BITS'(sb_refuse);
      sb_held <= (sb_held_start ? '0 : sb_held) + WAIT_BITS'(sb_held_cycle);
      sb_expired <= ((sb_refuse && !sb_first && sb_refused == WAIT_BITS'(TAG_WAIT_LIMIT - 1)) ||
                     (sb_held_cycle && !sb_held_start && sb_held == WAIT_BITS'(TAG_WAIT_LIMIT - 1))) && !sb_killed;
    end
  end

  // Merge station, which always moves on into the write buffer
  logic sc_enter;

  assign sc_enter = sb_go || (sb_valid && sb_commit);
  assign sc_enter_live = sc_enter && !sb_killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid_q <= 1'b0;
    end else begin
      sc_valid_q <= sc_enter_live;
    end
  end

  logic sc_clk;

  vsb_icg u_sc_gate (
    .clk         (clk),
    .enable      (sc_enter),
    .test_enable (scan_en),
    .gated_clk   (sc_clk)
  );

  for (genvar g = 0; g < 8; g++) begin : g_sc_data
    logic data_clk;

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (sc_enter),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      sc_data[64*g +: 64] <= sb_data[64*g +: 64];
    end
  end

  always_ff @(posedge sc_clk) begin
    sc_commit <= sb_commit;
    sc_kind <= sb_kind_next;
    sc_tag_done <= sb_tag_done && sb_tag_way == sb_dest;
    sc_bank <= sb_bank;
    sc_bank_hot <= sb_bank_hot;
    sc_line <= sb_line_q;
    sc_dest <= {BANKS{sb_dest}};
    sc_src <= {BANKS{sb_src}};
    sc_set <= {BANKS{sb_set}};
    sc_slot <= sb_own_slot;
    sc_mask <= sb_mask;
  end

  assign sc_tag = sc_line[LINE_ADDR_BITS-1:8];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sc_valid[b] = sc_valid_q && !sc_commit && sc_bank_hot[b];
    end
  end

  // Close the chunk once its marker leaves the pipeline
  assign marker_done = sc_valid_q && sc_commit && !clear[sc_slot];
  assign marker_slot = sc_slot;

  // Keep the drain off every set that a store not yet past its lookup will
  // write, so that a store taken while the older chunk was undecided still
  // finds the older line to copy. A store that waits for a way in its set
  // releases that set, because it waits for exactly that drain. The release
  // comes from the cycle before, which keeps the tag compare off the drain's
  // search and costs the waiting store one cycle.
  logic sa_wait_held;
  logic sb_wait_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_wait_held <= 1'b0;
      sb_wait_held <= 1'b0;
    end else begin
      sa_wait_held <= sa_way_wait && !sa_load;
      sb_wait_held <= sb_lookup_q && sb_wait && !sb_take;
    end
  end

  // Build the hold from the stations' registered one-hot bank and set, and
  // decode only the queue entries here
  logic [1:0]                q_hold;
  logic [1:0][BANKS-1:0]     q_bank_hot;
  logic [1:0][SETS-1:0]      q_set_hot;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      q_hold[e] = q_valid[e] && q_bytes[e];
      q_bank_hot[e] = BANKS'(1) << q_line[e][1:0];
      q_set_hot[e] = SETS'(1) << q_line[e][7:2];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SETS; i++) begin
        logic held;
        held = sa_store && !sa_zero && sa_bank_hot[b] && sa_set_hot[b][i];
        held = held || (sb_lookup_q && sb_bank_hot[b] && sb_set_hot[b][i]);
        for (int e = 0; e < 2; e++) begin
          held = held || (q_hold[e] && q_bank_hot[e][b] && q_set_hot[e][i]);
        end
        drain_hold[b][i] = held && !(sa_wait_held && sa_bank_hot[b] && sa_set_hot[b][i]) && !(sb_wait_held && sb_bank_hot[b] && sb_set_hot[b][i]);
      end
    end
  end

  // Overlay the bytes of stores taken before the load, newest last
  logic [2:0]        ov_hit;
  logic [2:0][511:0] ov_src_data;
  logic [2:0][63:0]  ov_src_mask;
  logic [1:0]        ov_q_hit;
  logic [1:0][63:0]  ov_q_take;
  logic [63:0]       ov_q_pick;

  // Find the queue's bytes per entry; the entry that is not the head is the newer
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      ov_q_hit[e] = q_valid[e] && !q_commit[e] && q_age[e] == 2'd3 && q_line[e] == ld_e3_line;
      ov_q_take[e] = ov_q_hit[e] ? q_mask[e] : '0;
    end
    ov_q_pick = ov_q_take[1] & (~ov_q_take[0] | {64{!head}});
  end

  always_comb begin
    ov_hit[0] = sc_valid_q && !sc_commit && sc_line == ld_e3_line;
    ov_src_data[0] = sc_data;
    ov_src_mask[0] = sc_mask;
    ov_hit[1] = sb_valid && !sb_commit && sb_age == 2'd3 && sb_line_q == ld_e3_line;
    ov_src_data[1] = sb_data;
    ov_src_mask[1] = sb_mask;
    ov_hit[2] = sa_valid && !sa_commit && sa_age == 2'd3 && sa_line == ld_e3_line;
    ov_src_data[2] = sa_data;
    ov_src_mask[2] = sa_mask;
    ov_data = '0;
    ov_mask = '0;
    if (ld_e3_valid) begin
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 64; i++) begin
          if (ov_hit[k] && ov_src_mask[k][i]) begin
            ov_data[8*i +: 8] = ov_src_data[k][8*i +: 8];
            ov_mask[i] = 1'b1;
          end
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (ov_q_take[0][i] || ov_q_take[1][i]) begin
          ov_data[8*i +: 8] = q_data[ov_q_pick[i]][8*i +: 8];
          ov_mask[i] = 1'b1;
        end
      end
    end
  end

endmodule
