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

  // Hash and signatures
  output logic [LINE_ADDR_BITS-1:0]                 hash_line,
  input  logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] hash_index,
  output logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] sig_index,
  output logic                                      insert_valid,
  output logic                                      insert_slot,
  input  logic [1:0]                                sig_hit,

  // Signature station at the banks
  output logic [BANKS-1:0]                          sa_here,
  output logic [5:0]                                sa_set,
  output logic [SETS-1:0]                           sa_set_hot,
  output logic [TAG_BITS-1:0]                       sa_tag,
  output logic [BANKS-1:0]                          sa_tag_read,
  output logic [BANKS-1:0]                          sa_want_tags,
  output logic [BANKS-1:0]                          sa_alloc,
  output logic                                      sa_alloc_way,
  output logic                                      sa_slot,
  input  logic [BANKS-1:0][1:0]                     sa_way_valid,
  input  logic [BANKS-1:0][1:0]                     sa_way_owner,
  input  logic [BANKS-1:0]                          tag_grant,
  output logic [BANKS-1:0]                          sa_pending,
  output logic                                      sa_pending_way,

  // Tag compare station at the banks
  output logic [BANKS-1:0]                          sb_here,
  output logic [5:0]                                sb_set,
  output logic [SETS-1:0]                           sb_set_hot,
  output logic [BANKS-1:0]                          sb_pending,
  output logic                                      sb_way,
  output logic [TAG_BITS-1:0]                       sb_tag,
  output logic [BANKS-1:0]                          sb_alloc,
  output logic                                      sb_alloc_way,
  output logic                                      sb_slot,
  output logic [BANKS-1:0]                          sb_line_read,
  output logic [BANKS-1:0]                          sb_line_want,
  output logic [BANKS-1:0]                          sb_bv_read,
  output logic                                      sb_src_way,
  input  logic [BANKS-1:0][1:0]                     sb_way_valid,
  input  logic [BANKS-1:0][1:0]                     sb_way_owner,
  input  logic [BANKS-1:0][1:0]                     reader_match,
  input  logic [BANKS-1:0][1:0]                     line_grant,
  input  logic [BANKS-1:0]                          bv_grant,
  input  logic [BANKS-1:0]                          wb_room,

  // Merge station at the banks
  output logic [BANKS-1:0]                          sc_valid,
  output logic [1:0]                                sc_kind,
  output logic [5:0]                                sc_set,
  output logic [TAG_BITS-1:0]                       sc_tag,
  output logic                                      sc_dest,
  output logic                                      sc_src,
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
  logic [1:0][511:0]                      q_data;
  logic [1:0][63:0]                       q_mask;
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
  logic                                   sa_hit_held;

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

  // Merge station
  logic                                   sc_valid_q;
  logic                                   sc_commit;
  logic [1:0]                             sc_bank;
  logic [LINE_ADDR_BITS-1:0]              sc_line;

  // Station handshakes
  logic sb_take;
  logic sb_killed;
  logic sb_overflow;
  logic sa_enter;
  logic sb_enter;

  // Take transfers at the port
  logic take;
  logic live;
  logic push;
  logic push_idx;
  logic head;
  logic head_valid;
  logic sa_load;
  logic pop;

  assign take = st_valid && st_ready;
  assign live = take && st_epoch == epoch && !clear[running_slot];
  assign push = live && (!st_commit || commit_allowed);
  assign stale_request = take && st_epoch != epoch;
  assign commit_take = live && st_commit && commit_allowed;

  assign head = q_valid[q_head_ptr] ? q_head_ptr : !q_head_ptr;
  assign head_valid = |q_valid;
  assign push_idx = q_valid[head] ? !head : head;
  assign pop = head_valid && sa_load;

  // Queue entries
  logic [1:0] q_valid_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic loading;
      logic slot_next;
      loading = push && push_idx == 1'(e);
      slot_next = loading ? running_slot : q_slot[e];
      q_valid_next[e] = (loading || (q_valid[e] && !(pop && head == 1'(e)))) && !clear[slot_next];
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
      stuck_count <= '0;
    end else begin
      q_valid <= q_valid_next;
      q_head_ptr <= pop ? !head : head;
      st_ready <= !block && !(&q_valid_next) && !stuck;
      if (sa_valid && !sa_load) begin
        stuck_count <= stuck ? stuck_count : stuck_count + 2'd1;
      end else begin
        stuck_count <= '0;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic entry_clk;
    logic loading;

    assign loading = push && push_idx == 1'(e);

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (loading),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= st_data;
    end

    assign q_data[e] = entry_data;

    always_ff @(posedge clk) begin
      if (loading) begin
        q_commit[e] <= st_commit;
        q_slot[e] <= running_slot;
        q_line[e] <= st_addr[ADDR_BITS-1:6];
        q_mask[e] <= st_commit ? '0 : st_mask;
        q_age[e] <= '0;
      end else if (q_age[e] != 2'd3) begin
        q_age[e] <= q_age[e] + 2'd1;
      end
    end
  end

  assign hash_line = q_line[head];

  // Decode the station addresses
  logic [1:0]          sa_bank;
  logic [1:0]          sb_bank;
  logic                sa_store;
  logic                sa_zero;
  logic                sb_lookup_q;

  assign sa_bank = sa_line[1:0];
  assign sb_bank = sb_line_q[1:0];
  assign sa_set = sa_line[7:2];
  assign sa_tag = sa_line[LINE_ADDR_BITS-1:8];
  assign sb_set = sb_line_q[7:2];
  assign sb_tag = sb_line_q[LINE_ADDR_BITS-1:8];
  assign sa_store = sa_valid && !sa_commit;
  assign sa_zero = sa_mask == '0;
  assign sb_lookup_q = sb_valid && !sb_commit && !sb_is_alloc;
  assign sa_slot = sa_own_slot;
  assign sb_slot = sb_own_slot;

  // Insert every store once, in its first cycle at the station
  assign insert_valid = sa_store && sa_first;
  assign insert_slot = sa_own_slot;
  assign group_valid = insert_valid;
  assign group_slot = sa_own_slot;
  assign group_bit = sa_line[5:0];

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

  assign sa_hit = sa_first ? (|sig_hit) : sa_hit_held;
  assign sa_ways = sa_way_valid[sa_bank];
  assign sa_owners = sa_way_owner[sa_bank];
  assign sa_has_free = !(&sa_ways);
  assign sa_way_pick = sa_ways[0];
  assign sa_full_own = (&sa_ways) && sa_owners[0] == sa_own_slot && sa_owners[1] == sa_own_slot;
  assign sa_order_wait = sb_lookup_q && sb_bank == sa_bank && sb_set == sa_set;
  assign sa_killed = sa_valid && clear[sa_own_slot];
  assign sa_overflow = sa_store && !sa_zero && !sa_alloc_done && !sa_hit && sa_full_own;
  assign sa_try_lookup = sa_store && !sa_zero && !sa_alloc_done && sa_hit && tag_grant[sa_bank] && sb_free;
  assign sa_try_alloc = sa_store && !sa_zero && !sa_alloc_done && !sa_hit && sa_has_free && !sa_order_wait && sb_free;
  assign sa_go_lookup = sa_try_lookup && sb_take;
  assign sa_go_alloc = (sa_try_alloc || (sa_store && sa_alloc_done)) && sb_take;
  assign sa_leave = sa_go_lookup || sa_go_alloc || sa_overflow || (sa_store && sa_zero) || (sa_valid && sa_commit && sb_take);
  assign sa_load = !sa_valid || sa_leave || sa_killed;
  assign sa_enter = sa_load && head_valid && !clear[q_slot[head]];
  assign sb_enter = (sa_go_lookup || sa_go_alloc || (sa_valid && sa_commit && sb_take)) && !sa_killed;

  // A store holds back the buffer's tag writes in its first cycle here only, because a
  // store that waits on a full buffer must let it drain
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sa_here[b] = sa_store && !sa_zero && sa_bank == 2'(b);
      sa_tag_read[b] = sa_try_lookup && sa_bank == 2'(b);
      sa_want_tags[b] = sa_store && !sa_zero && !sa_alloc_done && sa_first && sa_hit && sa_bank == 2'(b);
      sa_alloc[b] = sa_try_alloc && sa_bank == 2'(b);
      sa_pending[b] = sa_store && sa_alloc_done && sa_bank == 2'(b);
    end
  end

  assign sa_alloc_way = sa_way_pick;
  assign sa_pending_way = sa_alloc_way_q;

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
        sa_valid <= sa_enter;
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

  always_ff @(posedge sa_clk) begin
    sa_data <= q_data[head];
  end

  always_ff @(posedge clk) begin
    if (sa_enter) begin
      sa_commit <= q_commit[head];
      sa_own_slot <= q_slot[head];
      sa_line <= q_line[head];
      sa_set_hot <= SETS'(1) << q_line[head][7:2];
      sa_mask <= q_mask[head];
      sa_age <= (q_age[head] == 2'd3) ? 2'd3 : q_age[head] + 2'd1;
      sig_index <= hash_index;
    end else if (sa_age != 2'd3) begin
      sa_age <= sa_age + 2'd1;
    end
    if (sa_first) begin
      sa_hit_held <= |sig_hit;
    end
  end

  // Report an overflow, which aborts the store's chunk
  always_comb begin
    overflow = '0;
    if (sa_overflow && !sa_killed) begin
      overflow[sa_own_slot] = 1'b1;
    end
    if (sb_valid && !sb_commit && sb_overflow && !sb_killed) begin
      overflow[sb_own_slot] = 1'b1;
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

  assign sb_ways = sb_way_valid[sb_bank];
  assign sb_owners = sb_way_owner[sb_bank];
  assign sb_match = (sb_first ? reader_match[sb_bank] : sb_match_held) & sb_ways;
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

  assign sb_ports = !sb_read || (line_grant[sb_bank][sb_src] && (sb_kind_next != KIND_COPY || bv_grant[sb_bank]));
  assign sb_go = sb_valid && !sb_commit && !sb_overflow && !sb_wait && wb_room[sb_bank] && sb_ports && !sb_killed;
  assign sb_leave = sb_go || (sb_valid && sb_commit) || (sb_valid && sb_overflow);
  assign sb_take = !sb_valid || sb_leave || sb_killed;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sb_here[b] = sb_valid && !sb_commit && sb_bank == 2'(b);
      sb_pending[b] = sb_valid && sb_is_alloc && sb_bank == 2'(b);
      sb_alloc[b] = sb_go && sb_kind_next != KIND_OWN && !sb_is_alloc && sb_bank == 2'(b);
      sb_line_read[b] = sb_go && sb_read && sb_bank == 2'(b);
      sb_line_want[b] = sb_valid && !sb_commit && sb_read && sb_bank == 2'(b);
      sb_bv_read[b] = sb_go && sb_read && sb_kind_next == KIND_COPY && sb_bank == 2'(b);
    end
  end

  assign sb_way = sb_alloc_way_q;
  assign sb_alloc_way = sb_dest;
  assign sb_src_way = sb_src;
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
        sb_valid <= sb_enter;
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

  always_ff @(posedge sb_clk) begin
    sb_data <= sa_data;
  end

  always_ff @(posedge clk) begin
    if (sb_enter) begin
      sb_commit <= sa_commit;
      sb_is_alloc <= sa_go_alloc;
      sb_own_slot <= sa_own_slot;
      sb_line_q <= sa_line;
      sb_set_hot <= sa_set_hot;
      sb_mask <= sa_mask;
      sb_alloc_way_q <= sa_alloc_done ? sa_alloc_way_q : sa_way_pick;
      sb_age <= (sa_age == 2'd3) ? 2'd3 : sa_age + 2'd1;
    end else if (sb_age != 2'd3) begin
      sb_age <= sb_age + 2'd1;
    end
    if (sb_first) begin
      sb_match_held <= reader_match[sb_bank];
    end
  end

  // Merge station, which always moves on into the write buffer
  logic sc_enter;

  assign sc_enter = (sb_go || (sb_valid && sb_commit)) && !sb_killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid_q <= 1'b0;
    end else begin
      sc_valid_q <= sc_enter;
    end
  end

  logic sc_clk;

  vsb_icg u_sc_gate (
    .clk         (clk),
    .enable      (sc_enter),
    .test_enable (scan_en),
    .gated_clk   (sc_clk)
  );

  always_ff @(posedge sc_clk) begin
    sc_data <= sb_data;
  end

  always_ff @(posedge clk) begin
    if (sc_enter) begin
      sc_commit <= sb_commit;
      sc_kind <= sb_kind_next;
      sc_bank <= sb_bank;
      sc_line <= sb_line_q;
      sc_dest <= sb_dest;
      sc_src <= sb_src;
      sc_slot <= sb_own_slot;
      sc_mask <= sb_mask;
    end
  end

  assign sc_set = sc_line[7:2];
  assign sc_tag = sc_line[LINE_ADDR_BITS-1:8];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sc_valid[b] = sc_valid_q && !sc_commit && sc_bank == 2'(b);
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
  logic sa_way_wait;
  logic sa_wait_held;
  logic sb_wait_held;
  logic [1:0] hold_bank [4];
  logic [5:0] hold_set [4];
  logic [3:0] hold_valid;

  assign sa_way_wait = sa_store && !sa_zero && !sa_alloc_done && !sa_hit && !sa_has_free && !sa_full_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_wait_held <= 1'b0;
      sb_wait_held <= 1'b0;
    end else begin
      sa_wait_held <= sa_way_wait && !sa_load;
      sb_wait_held <= sb_lookup_q && sb_wait && !sb_take;
    end
  end

  always_comb begin
    hold_valid[0] = q_valid[0] && !q_commit[0] && q_mask[0] != '0;
    hold_bank[0] = q_line[0][1:0];
    hold_set[0] = q_line[0][7:2];
    hold_valid[1] = q_valid[1] && !q_commit[1] && q_mask[1] != '0;
    hold_bank[1] = q_line[1][1:0];
    hold_set[1] = q_line[1][7:2];
    hold_valid[2] = sa_store && !sa_zero;
    hold_bank[2] = sa_bank;
    hold_set[2] = sa_set;
    hold_valid[3] = sb_lookup_q;
    hold_bank[3] = sb_bank;
    hold_set[3] = sb_set;
    drain_hold = '0;
    for (int k = 0; k < 4; k++) begin
      if (hold_valid[k]) begin
        drain_hold[hold_bank[k]][hold_set[k]] = 1'b1;
      end
    end
    if (sa_wait_held) begin
      drain_hold[sa_bank][sa_set] = 1'b0;
    end
    if (sb_wait_held) begin
      drain_hold[sb_bank][sb_set] = 1'b0;
    end
  end

  // Overlay the bytes of stores taken before the load, newest last
  logic [4:0]        ov_hit;
  logic [4:0][511:0] ov_src_data;
  logic [4:0][63:0]  ov_src_mask;
  logic              q_newer;

  assign q_newer = !head;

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
    ov_hit[3] = q_valid[head] && !q_commit[head] && q_age[head] == 2'd3 && q_line[head] == ld_e3_line;
    ov_src_data[3] = q_data[head];
    ov_src_mask[3] = q_mask[head];
    ov_hit[4] = q_valid[q_newer] && !q_commit[q_newer] && q_age[q_newer] == 2'd3 && q_line[q_newer] == ld_e3_line;
    ov_src_data[4] = q_data[q_newer];
    ov_src_mask[4] = q_mask[q_newer];
    ov_data = '0;
    ov_mask = '0;
    if (ld_e3_valid) begin
      for (int k = 0; k < 5; k++) begin
        for (int i = 0; i < 64; i++) begin
          if (ov_hit[k] && ov_src_mask[k][i]) begin
            ov_data[8*i +: 8] = ov_src_data[k][8*i +: 8];
            ov_mask[i] = 1'b1;
          end
        end
      end
    end
  end

endmodule
