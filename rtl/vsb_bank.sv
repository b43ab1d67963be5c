// Write-set bank
module vsb_bank
  import vsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           clear,

  // Load lookup
  input  logic                 ld_e1_valid,
  input  logic [5:0]           ld_e1_set,
  input  logic [SETS-1:0]      ld_e1_set_hot,
  input  logic [TAG_BITS-1:0]  ld_e1_tag,
  input  logic                 ld_e1_slot,
  input  logic                 ld_sig_hit,
  input  logic [511:0]         ret_data_in,
  output logic [511:0]         ret_data_out,
  input  logic [63:0]          ret_valid_in,
  output logic [63:0]          ret_valid_out,

  // Store at the signature station
  input  logic                 sa_here,
  input  logic [5:0]           sa_set,
  input  logic [SETS-1:0]      sa_set_hot,
  input  logic [TAG_BITS-1:0]  sa_tag,
  input  logic                 sa_tag_read,
  input  logic                 sa_want_tags,
  input  logic                 sa_tag_write,
  input  logic                 sa_tag_need,
  input  logic                 sa_slot,
  output logic [1:0]           sa_way_valid,
  output logic [1:0]           sa_way_owner,
  output logic                 tag_grant,
  output logic                 tag_written,
  input  logic                 sa_pending,
  input  logic                 sa_pending_way,

  // Store at the tag compare station
  input  logic                 sb_here,
  input  logic [5:0]           sb_set,
  input  logic [SETS-1:0]      sb_set_hot,
  input  logic                 sb_pending,
  input  logic                 sb_way,
  input  logic [TAG_BITS-1:0]  sb_tag,
  input  logic                 sb_slot,
  input  logic                 sb_line_read,
  input  logic                 sb_line_want,
  output logic [1:0]           sb_way_valid,
  output logic [1:0]           sb_way_owner,
  output logic [1:0]           line_grant,
  output logic                 bv_grant,
  output logic                 wb_room,
  output logic                 room_held,
  output logic                 way_held,
  output logic                 wait_restart,

  // Store at the merge station
  input  logic                 sc_valid,
  input  logic [1:0]           sc_kind,
  input  logic                 sc_tag_done,
  input  logic [5:0]           sc_set,
  input  logic [TAG_BITS-1:0]  sc_tag,
  input  logic                 sc_dest,
  input  logic                 sc_src,
  input  logic                 sc_slot,
  input  logic [511:0]         sc_data,
  input  logic [63:0]          sc_mask,

  // Snoop tag read
  input  logic                 sn_here,
  input  logic [5:0]           sn_set,
  input  logic [TAG_BITS-1:0]  sn_tag,
  input  logic                 sn_tag_read,
  input  logic                 sn_tag_want,
  output logic                 sn_tag_grant,

  // Tag view of the last reader
  output logic [1:0]           reader_match,
  output logic [1:0]           reader_valid,
  output logic [1:0]           reader_owner,

  // Drain
  input  logic                 drain_slot,
  input  logic                 drain_enable,
  input  logic                 drain_missed,
  input  logic                 drain_credit,
  input  logic [SETS-1:0]      drain_hold,
  input  logic                 drain_issue,
  output logic                 drain_ready,
  input  logic [511:0]         drain_line_in,
  input  logic [63:0]          drain_bv_in,
  input  logic [TAG_BITS-1:0]  drain_tag_in,
  input  logic [5:0]           drain_set_in,
  output logic [511:0]         drain_line_out,
  output logic [63:0]          drain_bv_out,
  output logic [TAG_BITS-1:0]  drain_tag_out,
  output logic [5:0]           drain_set_out,
  output logic [1:0]           has_lines
);

  localparam int ENTRIES = 2;
  localparam logic [1:0] KIND_OWN = 2'd0;
  localparam logic [1:0] KIND_COPY = 2'd2;

  // Valid and owner flops of every line
  logic [WAYS-1:0][SETS-1:0] line_valid;
  logic [WAYS-1:0][SETS-1:0] line_owner;

  // Macro ports
  logic [WAYS-1:0]          line_ce;
  logic [WAYS-1:0]          line_we;
  logic [WAYS-1:0][5:0]     line_addr;
  logic [WAYS-1:0][511:0]   line_rdata;
  logic [WAYS-1:0]          tag_ce;
  logic [WAYS-1:0]          tag_we;
  logic [WAYS-1:0][5:0]     tag_addr;
  logic [27:0]              tag_wdata;
  logic [WAYS-1:0]          store_tag_read;
  logic [WAYS-1:0]          store_tag_write;
  logic [WAYS-1:0][27:0]    tag_rdata;
  logic [WAYS-1:0]          bv_rd_en;
  logic [WAYS-1:0][5:0]     bv_rd_addr;
  logic [WAYS-1:0][63:0]    bv_rd_data;
  logic [WAYS-1:0]          bv_wr_en;
  logic [5:0]               bv_wr_addr;
  logic [63:0]              bv_wr_data;
  logic [63:0]              bv_wr_mask;

  // Write buffer
  logic [ENTRIES-1:0]                wb_valid;
  logic [ENTRIES-1:0]                wb_way;
  logic [ENTRIES-1:0]                wb_slot;
  logic [ENTRIES-1:0]                wb_tag_pend;
  logic [ENTRIES-1:0][5:0]           wb_set;
  logic [ENTRIES-1:0][TAG_BITS-1:0]  wb_tag;
  logic [ENTRIES-1:0][511:0]         wb_data;
  logic [ENTRIES-1:0][63:0]          wb_bv_data;
  logic [ENTRIES-1:0][63:0]          wb_bv_mask;

  // Load copies at the bank
  logic                 ld2_valid;
  logic [5:0]           ld2_set;
  logic [SETS-1:0]      ld2_set_hot;
  logic                 ld2_slot;
  logic [TAG_BITS-1:0]  ld2_tag;
  logic [7:0]           ld3_hit;
  logic [7:0]           ld3_way;
  logic [63:0]          ld3_bv;
  logic [7:0]           ld3_fwd;
  logic [7:0]           ld3_fwd_idx;

  // Last tag reader
  logic [5:0]           reader_set;
  logic [SETS-1:0]      reader_set_hot;
  logic [TAG_BITS-1:0]  reader_tag;

  // Drain candidate
  logic [1:0]           cand_found;
  logic [1:0][5:0]      cand_way_set;
  logic [1:0]           cand_ready;
  logic                 cand_way;
  logic [5:0]           cand_set;
  logic                 drain_out_valid;
  logic                 drain_out_way;
  logic [5:0]           drain_out_set;


  // Show the ways that the signature, compare and merge stations have allocated
  // as valid to every lookup. Their valid and owner flops are set at the end of
  // the following cycle, from these registered stations, which keeps the way
  // search and the tag compare off the 256 flops of the bank.
  logic [SETS-1:0]              sc_set_hot;
  logic [2:0][WAYS-1:0]         new_way;
  logic [2:0][5:0]              new_set;
  logic [2:0]                   new_slot;
  logic [4:0][5:0]              look_set;
  logic [4:0][SETS-1:0]         look_hot;
  logic [4:0][WAYS-1:0]         look_valid;
  logic [4:0][WAYS-1:0]         look_owner;

  assign sc_set_hot = SETS'(1) << sc_set;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      new_way[0][w] = sa_pending && sa_pending_way == 1'(w);
      new_way[1][w] = sb_pending && sb_way == 1'(w);
      new_way[2][w] = sc_valid && sc_kind != KIND_OWN && sc_dest == 1'(w);
    end
    new_set[0] = sa_set;
    new_set[1] = sb_set;
    new_set[2] = sc_set;
    new_slot[0] = sa_slot;
    new_slot[1] = sb_slot;
    new_slot[2] = sc_slot;
  end

  // Look up the signature and compare stations, the last tag reader and both load stations
  assign look_set[0] = sa_set;
  assign look_set[1] = sb_set;
  assign look_set[2] = reader_set;
  assign look_set[3] = ld_e1_set;
  assign look_set[4] = ld2_set;
  assign look_hot[0] = sa_set_hot;
  assign look_hot[1] = sb_set_hot;
  assign look_hot[2] = reader_set_hot;
  assign look_hot[3] = ld_e1_set_hot;
  assign look_hot[4] = ld2_set_hot;

  always_comb begin
    for (int v = 0; v < 5; v++) begin
      for (int w = 0; w < WAYS; w++) begin
        logic fresh;
        logic fresh_owner;
        fresh = 1'b0;
        fresh_owner = 1'b0;
        for (int k = 0; k < 3; k++) begin
          if (new_way[k][w] && new_set[k] == look_set[v]) begin
            fresh = 1'b1;
            fresh_owner = new_slot[k];
          end
        end
        look_valid[v][w] = (|(line_valid[w] & look_hot[v])) || fresh;
        look_owner[v][w] = fresh ? fresh_owner : (|(line_owner[w] & look_hot[v]));
      end
    end
  end

  assign sa_way_valid = look_valid[0];
  assign sa_way_owner = look_owner[0];
  assign sb_way_valid = look_valid[1];
  assign sb_way_owner = look_owner[1];
  assign reader_valid = look_valid[2];
  assign reader_owner = look_owner[2];

  // Ports a load may use at this edge: tags and byte-valid words of its valid
  // ways, and the line of a way that is valid in the set it compares
  logic [1:0] ld1_read;
  logic [1:0] ld2_read;

  assign ld1_read[0] = ld_e1_valid && look_valid[3][0];
  assign ld1_read[1] = ld_e1_valid && look_valid[3][1];
  assign ld2_read[0] = ld2_valid && look_valid[4][0];
  assign ld2_read[1] = ld2_valid && look_valid[4][1];

  // Retire one buffered write on ports that no load can take. An entry of the
  // set whose byte-valid word a load reads at this edge waits, so that the load
  // finds it in the buffer.
  logic [ENTRIES-1:0] retire_able;
  logic               retire_valid;
  logic               retire_idx;
  logic               retire_tag;
  logic [ENTRIES-1:0] retiring;
  logic [1:0]         retire_line;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retire_able[e] = wb_valid[e] && !ld2_read[wb_way[e]] && !(wb_tag_pend[e] && (ld1_read[wb_way[e]] || sa_want_tags)) && !(ld_e1_valid && wb_set[e] == ld_e1_set);
    end
  end

  // Retire beside the drain when they use different ways
  logic [ENTRIES-1:0] retire_pick;
  logic               drain_claim;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retire_pick[e] = retire_able[e] && !(drain_claim && wb_way[e] == cand_way);
    end
  end

  // Offer one entry per cycle, chosen in the cycle before, so that the macros'
  // write data, tag and byte-valid inputs are selected by a register. The
  // choice stays on an entry until it retires, and moves to the other entry
  // when that one could retire and the offered one could not.
  assign retire_valid = retire_pick[retire_idx];
  assign retire_tag = retire_valid && wb_tag_pend[retire_idx];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retiring[e] = retire_valid && retire_idx == 1'(e);
    end
    for (int w = 0; w < WAYS; w++) begin
      retire_line[w] = retire_valid && wb_way[retire_idx] == 1'(w);
    end
  end

  // Macros of both ways
  vsb_way_mem u_way0 (
    .clk        (clk),
    .line_ce    (line_ce[0]),
    .line_we    (line_we[0]),
    .line_addr  (line_addr[0]),
    .line_wdata (wb_data[retire_idx]),
    .line_rdata (line_rdata[0]),
    .tag_ce     (tag_ce[0]),
    .tag_we     (tag_we[0]),
    .tag_addr   (tag_addr[0]),
    .tag_wdata  (tag_wdata),
    .tag_rdata  (tag_rdata[0]),
    .bv_rd_en   (bv_rd_en[0]),
    .bv_rd_addr (bv_rd_addr[0]),
    .bv_rd_data (bv_rd_data[0]),
    .bv_wr_en   (bv_wr_en[0]),
    .bv_wr_addr (bv_wr_addr),
    .bv_wr_data (bv_wr_data),
    .bv_wr_mask (bv_wr_mask)
  );

  vsb_way_mem u_way1 (
    .clk        (clk),
    .line_ce    (line_ce[1]),
    .line_we    (line_we[1]),
    .line_addr  (line_addr[1]),
    .line_wdata (wb_data[retire_idx]),
    .line_rdata (line_rdata[1]),
    .tag_ce     (tag_ce[1]),
    .tag_we     (tag_we[1]),
    .tag_addr   (tag_addr[1]),
    .tag_wdata  (tag_wdata),
    .tag_rdata  (tag_rdata[1]),
    .bv_rd_en   (bv_rd_en[1]),
    .bv_rd_addr (bv_rd_addr[1]),
    .bv_rd_data (bv_rd_data[1]),
    .bv_wr_en   (bv_wr_en[1]),
    .bv_wr_addr (bv_wr_addr),
    .bv_wr_data (bv_wr_data),
    .bv_wr_mask (bv_wr_mask)
  );

  // Take turns between the buffer and the drain, and put both ahead of snoops and of
  // the compare station. A store may be waiting for the drain, so it must never hold
  // the drain back for long.
  // The bank's own claim blocks its ports even when another bank's line is picked,
  // which keeps the picked issue off the store path. The claim skips the cycle after
  // one in which it held back a store or snoop, so that neither starves.
  // The claim yields to any buffered write of its way, whether or not that write can
  // retire in this cycle, so that it never waits on the store stations.
  // The claim is made only while the drain holds a credit, from a registered flag,
  // because a claim without one would hold the way from the buffer for as long as
  // L2 keeps its credits.
  logic drain_turn;
  logic drain_yield;

  logic [1:0] buffer_holds;

  always_comb begin
    buffer_holds = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (wb_valid[e]) begin
        buffer_holds[wb_way[e]] = 1'b1;
      end
    end
  end

  // Leave the ports to a store that reads the tags, unless the drain issued
  // no line in the cycle before because of one. The drain can often take
  // another bank, and the store would otherwise lose a cycle and a yield.
  logic store_first;
  logic drain_wait;

  assign store_first = sa_tag_need && !drain_wait;

  assign cand_ready[0] = cand_found[0] && drain_credit && !ld1_read[0] && !ld2_read[0] && !store_first && (!buffer_holds[0] || drain_turn) && !drain_yield;
  assign cand_ready[1] = cand_found[1] && drain_credit && !ld1_read[1] && !ld2_read[1] && !store_first && (!buffer_holds[1] || drain_turn) && !drain_yield;
  assign cand_way = !cand_ready[0];
  assign cand_set = cand_way_set[cand_way];
  assign drain_claim = |cand_ready;
  assign drain_ready = drain_claim;

  // Flag the cycles in which a load holds back a buffered write or the drain,
  // and those in which either moves, for the store time-out of a waiting store
  logic [ENTRIES-1:0] load_blocks;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      load_blocks[e] = ld2_read[wb_way[e]] || (wb_tag_pend[e] && ld1_read[wb_way[e]]) || (ld_e1_valid && wb_set[e] == ld_e1_set);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_held <= 1'b0;
      way_held <= 1'b0;
      wait_restart <= 1'b0;
    end else begin
      room_held <= (|(wb_valid & load_blocks)) && !retire_valid;
      way_held <= drain_credit && (|(cand_found & (ld1_read | ld2_read))) && !drain_claim;
      wait_restart <= retire_valid || drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_turn <= 1'b0;
      drain_yield <= 1'b0;
      drain_wait <= 1'b0;
    end else begin
      drain_wait <= store_first && (|cand_found) && drain_missed;
      if (drain_issue) begin
        drain_turn <= 1'b0;
      end else if ((|(cand_found & buffer_holds)) && !drain_yield) begin
        drain_turn <= 1'b1;
      end
      drain_yield <= drain_claim && ((sa_want_tags && !sa_tag_read) || (sn_tag_want && !sn_tag_read) || sb_line_want);
    end
  end

  // A store or snoop also takes the tags that a load reads for the same set,
  // so that a load stream on the bank cannot starve it
  logic ld1_same_sa;
  logic ld1_same_sn;

  assign ld1_same_sa = ld_e1_valid && ld_e1_set == sa_set;
  assign ld1_same_sn = ld_e1_valid && ld_e1_set == sn_set;
  assign tag_grant = (!(|ld1_read) && !retire_tag && !drain_claim) || ld1_same_sa;
  assign sn_tag_grant = ((!(|ld1_read) && !retire_tag && !drain_claim) || ld1_same_sn) && !sa_here;
  assign bv_grant = !(|ld1_read) && !drain_claim;
  assign line_grant[0] = !ld2_read[0] && !retire_line[0] && !drain_claim;
  assign line_grant[1] = !ld2_read[1] && !retire_line[1] && !drain_claim;

  // Record the store or snoop that reads the tags at this edge. The snoop is
  // recorded whenever no store reads, because the view is only used in the
  // cycle after its own read.
  always_ff @(posedge clk) begin
    if (sa_tag_read) begin
      reader_set <= sa_set;
      reader_set_hot <= sa_set_hot;
      reader_tag <= sa_tag;
    end else begin
      reader_set <= sn_set;
      reader_set_hot <= SETS'(1) << sn_set;
      reader_tag <= sn_tag;
    end
  end

  // Substitute tags whose write is still on its way to the macro, for the
  // load's set and for the set of the last store or snoop tag read. Every
  // pending tag is compared at once and only the result is selected, so that
  // the tag macro's output passes one comparator and a mux.
  logic [1:0][5:0]                    view_set;
  logic [1:0][TAG_BITS-1:0]           view_want;
  logic [1:0][1:0]                    view_match;

  assign view_set[0] = ld2_set;
  assign view_set[1] = reader_set;
  assign view_want[0] = ld2_tag;
  assign view_want[1] = reader_tag;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int w = 0; w < WAYS; w++) begin
        logic pend_hit;
        logic pend_match;
        pend_hit = 1'b0;
        pend_match = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (wb_valid[e] && wb_tag_pend[e] && wb_set[e] == view_set[v] && wb_way[e] == 1'(w)) begin
            pend_hit = 1'b1;
            pend_match = wb_tag[e] == view_want[v];
          end
        end
        if (sc_valid && sc_kind != KIND_OWN && sc_set == view_set[v] && sc_dest == 1'(w)) begin
          pend_hit = 1'b1;
          pend_match = sc_tag == view_want[v];
        end
        if (sb_pending && sb_set == view_set[v] && sb_way == 1'(w)) begin
          pend_hit = 1'b1;
          pend_match = sb_tag == view_want[v];
        end
        if (sa_pending && sa_set == view_set[v] && sa_pending_way == 1'(w)) begin
          pend_hit = 1'b1;
          pend_match = sa_tag == view_want[v];
        end
        view_match[v][w] = pend_hit ? pend_match : tag_rdata[w][TAG_BITS-1:0] == view_want[v];
      end
    end
  end

  assign reader_match = view_match[1];

  // Compare the load's tag, preferring the way of the load's own chunk
  logic [1:0] ld_match;
  logic       ld_hit;
  logic       ld_way;
  logic [1:0] load_line_read;
  logic [1:0] ld2_owner;

  assign ld2_owner = look_owner[4];
  assign ld_match[0] = ld2_read[0] && view_match[0][0];
  assign ld_match[1] = ld2_read[1] && view_match[0][1];
  assign ld_hit = ld_match[0] || ld_match[1];
  assign ld_way = (ld_match[0] && ld_match[1]) ? (ld2_owner[1] == ld2_slot) : ld_match[1];
  assign load_line_read[0] = ld2_valid && ld_sig_hit && ld_match[0] && !ld_way;
  assign load_line_read[1] = ld2_valid && ld_sig_hit && ld_match[1] && ld_way;

  // Merge the store at the merge station
  logic [ENTRIES-1:0] src_hit;
  logic               src_any;
  logic               src_idx;
  logic [511:0]       src_line;
  logic [63:0]        src_bv;
  logic [511:0]       merged;
  logic               coalesce;
  logic               new_idx;
  logic               sc_idx;
  logic               sc_write;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      src_hit[e] = wb_valid[e] && wb_set[e] == sc_set && wb_way[e] == sc_src;
    end
  end

  assign src_any = |src_hit;
  assign src_idx = !src_hit[0];
  assign src_line = src_any ? wb_data[src_idx] : line_rdata[sc_src];
  assign src_bv = src_any ? ((bv_rd_data[sc_src] & ~wb_bv_mask[src_idx]) | (wb_bv_data[src_idx] & wb_bv_mask[src_idx])) : bv_rd_data[sc_src];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      merged[8*i +: 8] = sc_mask[i] ? sc_data[8*i +: 8] : src_line[8*i +: 8];
    end
  end

  // Merge into the line's entry even while it retires, and keep the entry for
  // another write, so that neither choice waits on the retire decision. A new
  // entry takes a free one, which the compare station's room check leaves.
  assign coalesce = sc_kind == KIND_OWN && src_any;
  assign new_idx = wb_valid[0];
  assign sc_idx = coalesce ? src_idx : new_idx;
  assign sc_write = sc_valid && !clear[sc_slot];

  // Update the write buffer
  // Fill an entry without the flash clear, which only keeps its valid bit low.
  // The room that the compare station sees counts entries that the clear frees
  // as taken, so that the abort decision stays off the store stations.
  logic [ENTRIES-1:0] wb_valid_next;
  logic [ENTRIES-1:0] wb_valid_stay;
  logic [ENTRIES-1:0] wb_fill;
  logic [ENTRIES-1:0] wb_load;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wb_fill[e] = sc_valid && sc_idx == 1'(e);
      wb_load[e] = wb_fill[e] && !clear[sc_slot];
      wb_valid_stay[e] = wb_fill[e] || (wb_valid[e] && !retiring[e]);
      wb_valid_next[e] = (wb_load[e] || (wb_valid[e] && !retiring[e])) && !clear[wb_load[e] ? sc_slot : wb_slot[e]];
    end
  end

  assign wb_room = !(&wb_valid_stay);

  // Choose the entry that is offered to the macros in the next cycle
  logic retire_next;

  always_comb begin
    if (!wb_valid_next[retire_idx]) begin
      retire_next = wb_valid_next[!retire_idx] ? !retire_idx : 1'b0;
    end else if (wb_valid_next[!retire_idx] && !retire_pick[retire_idx] && retire_pick[!retire_idx]) begin
      retire_next = !retire_idx;
    end else begin
      retire_next = retire_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_idx <= 1'b0;
    end else begin
      retire_idx <= retire_next;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (wb_fill[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= merged;
      wb_set[e] <= sc_set;
      wb_way[e] <= sc_dest;
      wb_slot[e] <= sc_slot;
      if (coalesce) begin
        wb_bv_data[e] <= wb_bv_data[e] | sc_mask;
        wb_bv_mask[e] <= wb_bv_mask[e] | sc_mask;
      end else begin
        wb_tag_pend[e] <= sc_kind != KIND_OWN && !sc_tag_done;
        wb_tag[e] <= sc_tag;
        wb_bv_data[e] <= (sc_kind == KIND_COPY) ? (src_bv | sc_mask) : sc_mask;
        wb_bv_mask[e] <= (sc_kind == KIND_OWN) ? sc_mask : '1;
      end
    end

    assign wb_data[e] = entry_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_valid[e] <= 1'b0;
      end else begin
        wb_valid[e] <= wb_valid_next[e];
      end
    end
  end

  // Find the buffered line that a load at the compare station will read
  logic [1:0] fwd_hit;
  logic [1:0] fwd_idx;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fwd_hit[w] = 1'b0;
      fwd_idx[w] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (wb_valid[e] && wb_set[e] == ld2_set && wb_way[e] == 1'(w)) begin
          fwd_hit[w] = 1'b1;
          fwd_idx[w] = 1'(e);
        end
      end
      if (sc_write && sc_set == ld2_set && sc_dest == 1'(w)) begin
        fwd_hit[w] = 1'b1;
        fwd_idx[w] = sc_idx;
      end
    end
  end

  // Ignore the macro's byte-valid word of a way allocated at the signature station
  logic ld_fresh;

  assign ld_fresh = (sb_pending && sb_set == ld2_set && sb_way == ld_way) || (sa_pending && sa_set == ld2_set && sa_pending_way == ld_way);

  // Load stations at the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld2_valid <= 1'b0;
      ld3_hit <= '0;
    end else begin
      ld2_valid <= ld_e1_valid && !clear[ld_e1_slot];
      ld3_hit <= {8{ld2_valid && ld_sig_hit && ld_hit}};
    end
  end

  always_ff @(posedge clk) begin
    ld2_set <= ld_e1_set;
    ld2_set_hot <= ld_e1_set_hot;
    ld2_tag <= ld_e1_tag;
    ld2_slot <= ld_e1_slot;
    ld3_way <= {8{ld_way}};
    ld3_bv <= ld_fresh ? '0 : bv_rd_data[ld_way];
    ld3_fwd <= {8{fwd_hit[ld_way]}};
    ld3_fwd_idx <= {8{fwd_idx[ld_way]}};
  end

  // Add this bank's answer to the return bus, which runs west through the banks and
  // takes each bank's answer on its way past. Both ways join it here, so that a
  // single 512-bit bus crosses each column edge of the band. Each 64-bit group
  // takes its selects from its own copy of the E3 registers, because a single
  // register driving all 512 bits needed up to 400 ps of buffers at SS.
  logic [63:0]  ret_bytes;
  logic [511:0] ret_line;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      ret_bytes[8*g +: 8] = ld3_fwd[g] ? ((ld3_bv[8*g +: 8] & ~wb_bv_mask[ld3_fwd_idx[g]][8*g +: 8]) |
                                          (wb_bv_data[ld3_fwd_idx[g]][8*g +: 8] & wb_bv_mask[ld3_fwd_idx[g]][8*g +: 8])) : ld3_bv[8*g +: 8];
      ret_valid_out[8*g +: 8] = ret_valid_in[8*g +: 8] | (ld3_hit[g] ? ret_bytes[8*g +: 8] : '0);
      ret_line[64*g +: 64] = ld3_fwd[g] ? wb_data[ld3_fwd_idx[g]][64*g +: 64] : line_rdata[ld3_way[g]][64*g +: 64];
      ret_data_out[64*g +: 64] = ret_data_in[64*g +: 64] | (ld3_hit[g] ? ret_line[64*g +: 64] : '0);
    end
  end

  // Read the store's valid ways, and write its tag into the way that it
  // would allocate, the first free one. The way is free, so no lookup reads
  // it, and a store that does not take it leaves a tag that nobody matches.
  assign store_tag_read[0] = sa_tag_read && look_valid[0][0] && !ld1_same_sa;
  assign store_tag_read[1] = sa_tag_read && look_valid[0][1] && !ld1_same_sa;
  assign store_tag_write[0] = sa_tag_write && !look_valid[0][0] && !ld1_read[0] && !retire_tag && !cand_ready[0];
  assign store_tag_write[1] = sa_tag_write && look_valid[0][0] && !look_valid[0][1] && !ld1_read[1] && !retire_tag && !(drain_claim && cand_way);
  assign tag_written = |store_tag_write;

  // Tag macro ports
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_ce[w] = ld1_read[w] || (retire_tag && retire_line[w]) || store_tag_read[w] || store_tag_write[w] || (sn_tag_read && !ld1_same_sn) || (drain_issue && cand_way == 1'(w));
      tag_we[w] = (retire_tag && retire_line[w]) || store_tag_write[w];
      if (ld1_read[w]) begin
        tag_addr[w] = ld_e1_set;
      end else if (retire_tag && retire_line[w]) begin
        tag_addr[w] = wb_set[retire_idx];
      end else if (drain_issue && cand_way == 1'(w)) begin
        tag_addr[w] = cand_set;
      end else if (sa_here) begin
        tag_addr[w] = sa_set;
      end else if (sn_here) begin
        tag_addr[w] = sn_set;
      end else begin
        tag_addr[w] = cand_set;
      end
    end
  end

  // Both ways share the write data, so a store writes its tag only in a cycle
  // without a buffered tag write, and the retire decision selects the data
  assign tag_wdata = retire_tag ? {1'b1, wb_slot[retire_idx], wb_tag[retire_idx]} : {1'b1, sa_slot, sa_tag};

  // Read the lines and byte-valid words of every valid way for a partial store at
  // the compare station whenever the port is free. The store moves on only in a
  // cycle in which its source way was read, and the enables stay off its tag compare.
  logic [1:0] store_line_read;
  logic [1:0] store_bv_read;

  assign store_line_read[0] = sb_line_read && sb_way_valid[0] && line_grant[0];
  assign store_line_read[1] = sb_line_read && sb_way_valid[1] && line_grant[1];
  assign store_bv_read[0] = sb_line_read && sb_way_valid[0] && bv_grant;
  assign store_bv_read[1] = sb_line_read && sb_way_valid[1] && bv_grant;

  // Line macro ports
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      line_ce[w] = load_line_read[w] || retire_line[w] || store_line_read[w] || (drain_issue && cand_way == 1'(w));
      line_we[w] = retire_line[w];
      if (ld2_read[w]) begin
        line_addr[w] = ld2_set;
      end else if (retire_line[w]) begin
        line_addr[w] = wb_set[retire_idx];
      end else if (drain_issue) begin
        line_addr[w] = cand_set;
      end else if (sb_here) begin
        line_addr[w] = sb_set;
      end else begin
        line_addr[w] = cand_set;
      end
    end
  end

  // Byte-valid ports
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bv_rd_en[w] = ld1_read[w] || store_bv_read[w] || (drain_issue && cand_way == 1'(w));
      bv_wr_en[w] = retire_line[w];
      if (ld1_read[w]) begin
        bv_rd_addr[w] = ld_e1_set;
      end else if (drain_issue) begin
        bv_rd_addr[w] = cand_set;
      end else begin
        bv_rd_addr[w] = sb_set;
      end
    end
  end

  assign bv_wr_addr = wb_set[retire_idx];
  assign bv_wr_data = wb_bv_data[retire_idx];
  assign bv_wr_mask = wb_bv_mask[retire_idx];

  // Allocate, drain and flash-clear lines; the clear wins
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < SETS; i++) begin
        logic set_sa;
        logic set_sb;
        logic set_sc;
        logic owner_next;
        logic drained;
        set_sa = new_way[0][w] && sa_set_hot[i];
        set_sb = new_way[1][w] && sb_set_hot[i];
        set_sc = new_way[2][w] && sc_set_hot[i];
        owner_next = set_sa ? sa_slot : (set_sb ? sb_slot : (set_sc ? sc_slot : line_owner[w][i]));
        drained = drain_issue && cand_way == 1'(w) && cand_set == 6'(i);
        if (!rst_n) begin
          line_valid[w][i] <= 1'b0;
          line_owner[w][i] <= 1'b0;
        end else begin
          line_valid[w][i] <= (line_valid[w][i] || set_sa || set_sb || set_sc) && !drained && !clear[owner_next];
          line_owner[w][i] <= owner_next;
        end
      end
    end
  end

  // Count lines per slot
  always_comb begin
    has_lines = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < SETS; i++) begin
        if (line_valid[w][i]) begin
          has_lines[line_owner[w][i]] = 1'b1;
        end
      end
    end
  end

  // Pick the next line to drain in each way, skipping buffered writes and
  // the sets that stores still have to look up. Search once with the current
  // candidate and once without it, and let the issue choose between the two at
  // the end, so that the claim stays off the search.
  logic [1:0][1:0][SETS-1:0] cand_vector;
  logic [1:0][1:0]           search_found;
  logic [1:0][1:0][5:0]      search_set;
  logic [1:0]                cand_next_found;
  logic [1:0][5:0]           cand_next_set;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < SETS; i++) begin
        logic pending;
        pending = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (wb_valid[e] && wb_way[e] == 1'(w) && wb_set[e] == 6'(i)) begin
            pending = 1'b1;
          end
        end
        cand_vector[0][w][i] = drain_enable && line_valid[w][i] && line_owner[w][i] == drain_slot && !pending && !drain_hold[i];
        cand_vector[1][w][i] = cand_vector[0][w][i] && cand_way_set[w] != 6'(i);
      end
    end
  end

  // Take the lowest candidate set in two steps of eight, to keep the search shallow
  logic [1:0][1:0][7:0]      group_any;
  logic [1:0][1:0][7:0][2:0] group_low;
  logic [1:0][1:0][2:0]      group_pick;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int g = 0; g < 8; g++) begin
          group_any[k][w][g] = |cand_vector[k][w][8*g +: 8];
          group_low[k][w][g] = '0;
          for (int i = 7; i >= 0; i--) begin
            if (cand_vector[k][w][8*g+i]) begin
              group_low[k][w][g] = 3'(i);
            end
          end
        end
        group_pick[k][w] = '0;
        for (int g = 7; g >= 0; g--) begin
          if (group_any[k][w][g]) begin
            group_pick[k][w] = 3'(g);
          end
        end
        search_found[k][w] = |group_any[k][w];
        search_set[k][w] = {group_pick[k][w], group_low[k][w][group_pick[k][w]]};
      end
    end
  end

  // Leave out the line that the drain takes in this cycle. A claim that
  // issues nothing keeps its line for the next cycle.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (drain_issue && cand_way == 1'(w)) begin
        cand_next_found[w] = search_found[1][w];
        cand_next_set[w] = search_set[1][w];
      end else begin
        cand_next_found[w] = search_found[0][w];
        cand_next_set[w] = search_set[0][w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_found <= '0;
      drain_out_valid <= 1'b0;
    end else begin
      cand_found <= cand_next_found;
      drain_out_valid <= drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    cand_way_set <= cand_next_set;
    if (drain_issue) begin
      drain_out_way <= cand_way;
      drain_out_set <= cand_set;
    end
  end

  // Add the drained line to the drain bus in the cycle after the read. The bus
  // runs east from bank to bank to the drain port.
  assign drain_line_out = drain_line_in | (drain_out_valid ? line_rdata[drain_out_way] : '0);
  assign drain_bv_out = drain_bv_in | (drain_out_valid ? bv_rd_data[drain_out_way] : '0);
  assign drain_tag_out = drain_tag_in | (drain_out_valid ? tag_rdata[drain_out_way][TAG_BITS-1:0] : '0);
  assign drain_set_out = drain_set_in | (drain_out_valid ? drain_out_set : '0);

endmodule
