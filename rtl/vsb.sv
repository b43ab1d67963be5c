// Write-set block top
module vsb
  import vsb_pkg::*;
(
  // Clocks, resets and test
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // Store port, west
  input  logic                    st_valid,
  output logic                    st_ready,
  input  logic [ADDR_BITS-1:0]    st_addr,
  input  logic [511:0]            st_data,
  input  logic [63:0]             st_mask,
  input  logic                    st_commit,
  output logic                    st_commit_ready,
  input  logic [EPOCH_BITS-1:0]   st_epoch,

  // Load port, west
  input  logic                    ld_valid,
  input  logic [ADDR_BITS-1:0]    ld_addr,
  input  logic [63:0]             ld_mask,
  input  logic [EPOCH_BITS-1:0]   ld_epoch,
  output logic [511:0]            ld_data,
  output logic [63:0]             ld_hit,

  // Abort, west
  output logic                    abort_valid,
  output logic [2:0]              abort_cause,
  output logic [7:0]              abort_tag,
  output logic [EPOCH_BITS-1:0]   abort_epoch,

  // Snoop port, east
  input  logic                    sn_valid,
  output logic                    sn_ready,
  input  logic [1:0]              sn_type,
  input  logic [ADDR_BITS-1:0]    sn_addr,
  input  logic [7:0]              sn_tag,
  input  logic [255:0]            sn_flit,

  // Commit port, east
  output logic                    cm_valid,
  output logic [255:0]            cm_flit,
  input  logic                    cm_credit,

  // Drain port, east
  output logic                    dr_valid,
  output logic [ADDR_BITS-1:0]    dr_addr,
  output logic [511:0]            dr_data,
  output logic [63:0]             dr_mask,
  input  logic                    dr_credit,

  // Register ring, north
  input  logic [15:0]             ring_in,
  input  logic                    ring_in_valid,
  output logic [15:0]             ring_out,
  output logic                    ring_out_valid
);

  // Reset synchronizers, one per domain
  logic core_rst_n;
  logic ring_core_rst_n;

  vsb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  vsb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_core_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register ring and registers
  logic                  reg_req_valid;
  logic                  reg_req_write;
  logic [7:0]            reg_req_addr;
  logic [15:0]           reg_req_wdata;
  logic                  reg_rsp_valid;
  logic [15:0]           reg_rsp_rdata;
  logic                  reg_rsp_error;
  logic [SEED_BITS-1:0]  active_seeds;
  logic [5:0]            core_number;
  logic                  core_number_write;

  vsb_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (reg_rsp_valid),
    .reg_rsp_rdata  (reg_rsp_rdata),
    .reg_rsp_error  (reg_rsp_error)
  );

  // Chunk state from the commit unit
  logic                   block;
  logic [1:0][2:0]        slot_state;
  logic                   running_slot;
  logic [1:0][1:0]        slot_count;
  logic [1:0]             chunk_count;
  logic [3:0]             outstanding;
  logic [EPOCH_BITS-1:0]  epoch;
  logic                   slots_free;
  logic [1:0]             free_clear;
  logic [1:0]             abort_clear;
  logic [1:0]             clear;
  logic                   ev_commit;
  logic                   ev_abort;
  logic [2:0]             ev_abort_cause;
  logic                   ev_stale_result;
  logic                   ev_stale_request;
  logic                   ev_recall;

  // Flash-clear the aborted or freed slots at the end of the cycle
  assign clear = abort_clear | free_clear;

  vsb_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .reg_req_valid    (reg_req_valid),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .reg_rsp_error    (reg_rsp_error),
    .slots_free       (slots_free),
    .slot0_state      (slot_state[0]),
    .slot1_state      (slot_state[1]),
    .chunk_count      (chunk_count),
    .epoch            (epoch),
    .ev_commit        (ev_commit),
    .ev_abort         (ev_abort),
    .ev_abort_cause   (ev_abort_cause),
    .ev_stale_result  (ev_stale_result),
    .ev_stale_request (ev_stale_request),
    .ev_recall        (ev_recall),
    .active_seeds     (active_seeds),
    .core_number      (core_number),
    .core_number_write (core_number_write)
  );

  // Hash units of the three ports
  localparam int SEED_ROW_BITS = SIG_INDEX_BITS * LINE_ADDR_BITS;

  logic [LINE_ADDR_BITS-1:0]                 ld_hash_line;
  logic [LINE_ADDR_BITS-1:0]                 st_hash_line;
  logic [LINE_ADDR_BITS-1:0]                 sn_hash_line;
  logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] ld_hash_index;
  logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] st_hash_index;
  logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] sn_hash_index;

  for (genvar h = 0; h < HASH_BANKS; h++) begin : g_hash
    vsb_hash u_load_hash (
      .line_addr (ld_hash_line),
      .seed      (active_seeds[h*SEED_ROW_BITS +: SEED_ROW_BITS]),
      .index     (ld_hash_index[h])
    );

    vsb_hash u_store_hash (
      .line_addr (st_hash_line),
      .seed      (active_seeds[h*SEED_ROW_BITS +: SEED_ROW_BITS]),
      .index     (st_hash_index[h])
    );

    vsb_hash u_snoop_hash (
      .line_addr (sn_hash_line),
      .seed      (active_seeds[h*SEED_ROW_BITS +: SEED_ROW_BITS]),
      .index     (sn_hash_index[h])
    );
  end

  // Signature hash banks
  logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] st_sig_index;
  logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] st_next_index;
  logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] sn_sig_index;
  logic                                      ld_insert_valid;
  logic                                      ld_insert_slot;
  logic                                      st_insert_valid;
  logic                                      st_insert_slot;
  logic [HASH_BANKS*SIG_BITS-1:0]            incoming;
  logic [HASH_BANKS-1:0][1:0]                load_write_hit;
  logic [HASH_BANKS-1:0][1:0]                store_write_hit;
  logic [HASH_BANKS-1:0][1:0]                snoop_read_hit;
  logic [HASH_BANKS-1:0][1:0]                snoop_write_hit;
  logic [HASH_BANKS-1:0][1:0]                meet_read;
  logic [HASH_BANKS-1:0][1:0]                meet_write;
  logic [HASH_BANKS-1:0]                     load_incoming_hit;
  logic [HASH_BANKS-1:0]                     store_incoming_hit;
  logic [1:0][HASH_BANKS-1:0][SIG_BITS-1:0]  read_sig;
  logic [1:0][HASH_BANKS-1:0][SIG_BITS-1:0]  write_sig;

  vsb_sig_bank u_sig0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .rd_insert_valid    (ld_insert_valid),
    .rd_insert_slot     (ld_insert_slot),
    .wr_insert_valid    (st_insert_valid),
    .wr_insert_slot     (st_insert_slot),
    .wr_insert_index    (st_sig_index[0]),
    .clear              (clear),
    .load_next_index    (ld_hash_index[0]),
    .load_write_hit     (load_write_hit[0]),
    .store_index        (st_sig_index[0]),
    .store_next_index   (st_next_index[0]),
    .store_write_hit    (store_write_hit[0]),
    .snoop_index        (sn_sig_index[0]),
    .snoop_read_hit     (snoop_read_hit[0]),
    .snoop_write_hit    (snoop_write_hit[0]),
    .incoming           (incoming[0*SIG_BITS +: SIG_BITS]),
    .meet_read          (meet_read[0]),
    .meet_write         (meet_write[0]),
    .load_incoming_hit  (load_incoming_hit[0]),
    .store_incoming_hit (store_incoming_hit[0]),
    .read_sig0          (read_sig[0][0]),
    .read_sig1          (read_sig[1][0]),
    .write_sig0         (write_sig[0][0]),
    .write_sig1         (write_sig[1][0])
  );

  vsb_sig_bank u_sig1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .rd_insert_valid    (ld_insert_valid),
    .rd_insert_slot     (ld_insert_slot),
    .wr_insert_valid    (st_insert_valid),
    .wr_insert_slot     (st_insert_slot),
    .wr_insert_index    (st_sig_index[1]),
    .clear              (clear),
    .load_next_index    (ld_hash_index[1]),
    .load_write_hit     (load_write_hit[1]),
    .store_index        (st_sig_index[1]),
    .store_next_index   (st_next_index[1]),
    .store_write_hit    (store_write_hit[1]),
    .snoop_index        (sn_sig_index[1]),
    .snoop_read_hit     (snoop_read_hit[1]),
    .snoop_write_hit    (snoop_write_hit[1]),
    .incoming           (incoming[1*SIG_BITS +: SIG_BITS]),
    .meet_read          (meet_read[1]),
    .meet_write         (meet_write[1]),
    .load_incoming_hit  (load_incoming_hit[1]),
    .store_incoming_hit (store_incoming_hit[1]),
    .read_sig0          (read_sig[0][1]),
    .read_sig1          (read_sig[1][1]),
    .write_sig0         (write_sig[0][1]),
    .write_sig1         (write_sig[1][1])
  );

  vsb_sig_bank u_sig2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .rd_insert_valid    (ld_insert_valid),
    .rd_insert_slot     (ld_insert_slot),
    .wr_insert_valid    (st_insert_valid),
    .wr_insert_slot     (st_insert_slot),
    .wr_insert_index    (st_sig_index[2]),
    .clear              (clear),
    .load_next_index    (ld_hash_index[2]),
    .load_write_hit     (load_write_hit[2]),
    .store_index        (st_sig_index[2]),
    .store_next_index   (st_next_index[2]),
    .store_write_hit    (store_write_hit[2]),
    .snoop_index        (sn_sig_index[2]),
    .snoop_read_hit     (snoop_read_hit[2]),
    .snoop_write_hit    (snoop_write_hit[2]),
    .incoming           (incoming[2*SIG_BITS +: SIG_BITS]),
    .meet_read          (meet_read[2]),
    .meet_write         (meet_write[2]),
    .load_incoming_hit  (load_incoming_hit[2]),
    .store_incoming_hit (store_incoming_hit[2]),
    .read_sig0          (read_sig[0][2]),
    .read_sig1          (read_sig[1][2]),
    .write_sig0         (write_sig[0][2]),
    .write_sig1         (write_sig[1][2])
  );

  vsb_sig_bank u_sig3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .rd_insert_valid    (ld_insert_valid),
    .rd_insert_slot     (ld_insert_slot),
    .wr_insert_valid    (st_insert_valid),
    .wr_insert_slot     (st_insert_slot),
    .wr_insert_index    (st_sig_index[3]),
    .clear              (clear),
    .load_next_index    (ld_hash_index[3]),
    .load_write_hit     (load_write_hit[3]),
    .store_index        (st_sig_index[3]),
    .store_next_index   (st_next_index[3]),
    .store_write_hit    (store_write_hit[3]),
    .snoop_index        (sn_sig_index[3]),
    .snoop_read_hit     (snoop_read_hit[3]),
    .snoop_write_hit    (snoop_write_hit[3]),
    .incoming           (incoming[3*SIG_BITS +: SIG_BITS]),
    .meet_read          (meet_read[3]),
    .meet_write         (meet_write[3]),
    .load_incoming_hit  (load_incoming_hit[3]),
    .store_incoming_hit (store_incoming_hit[3]),
    .read_sig0          (read_sig[0][3]),
    .read_sig1          (read_sig[1][3]),
    .write_sig0         (write_sig[0][3]),
    .write_sig1         (write_sig[1][3])
  );

  // Combine the hash banks: a line is held only where all four agree
  logic [1:0] ld_sig_hit_slot;
  logic       ld_sig_hit;
  logic [1:0] st_sig_hit;
  logic [1:0] sn_read_hit;
  logic [1:0] sn_write_hit;
  logic [1:0] sig_meet_read;
  logic [1:0] sig_meet_write;
  logic       ld_incoming;
  logic       st_incoming;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ld_sig_hit_slot[s] = 1'b1;
      st_sig_hit[s] = 1'b1;
      sn_read_hit[s] = 1'b1;
      sn_write_hit[s] = 1'b1;
      sig_meet_read[s] = 1'b1;
      sig_meet_write[s] = 1'b1;
      for (int h = 0; h < HASH_BANKS; h++) begin
        ld_sig_hit_slot[s] &= load_write_hit[h][s];
        st_sig_hit[s] &= store_write_hit[h][s];
        sn_read_hit[s] &= snoop_read_hit[h][s];
        sn_write_hit[s] &= snoop_write_hit[h][s];
        sig_meet_read[s] &= meet_read[h][s];
        sig_meet_write[s] &= meet_write[h][s];
      end
    end
  end

  assign ld_sig_hit = |ld_sig_hit_slot;
  assign ld_incoming = &load_incoming_hit;
  assign st_incoming = &store_incoming_hit;

  // Bank interface signals
  logic [BANKS-1:0]            ld_e1_here;
  logic [5:0]                  ld_e1_set;
  logic [SETS-1:0]             ld_e1_set_hot;
  logic [TAG_BITS-1:0]         ld_e1_tag;
  logic                        ld_e1_slot;
  logic [BANKS:0][511:0]       ret_data;
  logic [BANKS:0][63:0]        ret_valid;

  logic [BANKS-1:0]            sa_here;
  logic [5:0]                  sa_set;
  logic [BANKS-1:0][SETS-1:0]  sa_set_hot;
  logic [TAG_BITS-1:0]         sa_tag;
  logic [BANKS-1:0]            sa_tag_read;
  logic [BANKS-1:0]            sa_want_tags;
  logic [BANKS-1:0]            sa_tag_write;
  logic [BANKS-1:0]            sa_tag_need;
  logic [BANKS-1:0]            tag_written;
  logic [BANKS-1:0]            sa_pending;
  logic                        sa_pending_way;
  logic                        sa_slot;
  logic [BANKS-1:0][1:0]       sa_way_valid;
  logic [BANKS-1:0][1:0]       sa_way_owner;
  logic [BANKS-1:0]            tag_grant;

  logic [BANKS-1:0]            sb_here;
  logic [5:0]                  sb_set;
  logic [BANKS-1:0][SETS-1:0]  sb_set_hot;
  logic [BANKS-1:0]            sb_pending;
  logic                        sb_way;
  logic [TAG_BITS-1:0]         sb_tag;
  logic                        sb_slot;
  logic [BANKS-1:0]            sb_line_read;
  logic [BANKS-1:0]            sb_line_want;
  logic [BANKS-1:0][1:0]       sb_way_valid;
  logic [BANKS-1:0][1:0]       sb_way_owner;
  logic [BANKS-1:0][1:0]       line_grant;
  logic [BANKS-1:0]            bv_grant;
  logic [BANKS-1:0]            wb_room;
  logic [BANKS-1:0]            room_held;
  logic [BANKS-1:0]            way_held;
  logic [BANKS-1:0]            wait_restart;

  logic [BANKS-1:0]            sc_valid;
  logic [1:0]                  sc_kind;
  logic                        sc_tag_done;
  logic [BANKS-1:0][5:0]       sc_set;
  logic [TAG_BITS-1:0]         sc_tag;
  logic [BANKS-1:0]            sc_dest;
  logic [BANKS-1:0]            sc_src;
  logic                        sc_slot;
  logic [511:0]                sc_data;
  logic [63:0]                 sc_mask;

  logic [BANKS-1:0]            sn_here;
  logic [5:0]                  sn_set;
  logic [TAG_BITS-1:0]         sn_line_tag;
  logic [BANKS-1:0]            sn_tag_read;
  logic [BANKS-1:0]            sn_tag_want;
  logic [BANKS-1:0]            sn_tag_grant;

  logic [BANKS-1:0][1:0]       reader_match;
  logic [BANKS-1:0][1:0]       reader_valid;
  logic [BANKS-1:0][1:0]       reader_owner;

  logic                        drain_slot;
  logic                        drain_enable;
  logic                        drain_missed;
  logic                        drain_credit;
  logic [BANKS-1:0][SETS-1:0]  drain_hold;
  logic [BANKS-1:0]            drain_issue;
  logic [BANKS-1:0]            drain_ready;
  logic [BANKS:0][511:0]       drain_line;
  logic [BANKS:0][63:0]        drain_bv;
  logic [BANKS:0][TAG_BITS-1:0] drain_tag;
  logic [BANKS:0][5:0]         drain_set;
  logic [BANKS-1:0][1:0]       bank_has_lines;
  logic [1:0]                  has_lines;

  // Chain the return bus from bank 3 west and the drain bus from bank 0 east
  assign ret_data[BANKS] = '0;
  assign ret_valid[BANKS] = '0;
  assign drain_line[0] = '0;
  assign drain_bv[0] = '0;
  assign drain_tag[0] = '0;
  assign drain_set[0] = '0;

  always_comb begin
    has_lines = '0;
    for (int b = 0; b < BANKS; b++) begin
      has_lines |= bank_has_lines[b];
    end
  end

  vsb_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .ld_e1_valid  (ld_e1_here[0]),
    .ld_e1_set    (ld_e1_set),
    .ld_e1_set_hot (ld_e1_set_hot),
    .ld_e1_tag    (ld_e1_tag),
    .ld_e1_slot   (ld_e1_slot),
    .ld_sig_hit   (ld_sig_hit),
    .ret_data_in  (ret_data[1]),
    .ret_data_out (ret_data[0]),
    .ret_valid_in (ret_valid[1]),
    .ret_valid_out (ret_valid[0]),
    .sa_here      (sa_here[0]),
    .sa_set       (sa_set),
    .sa_set_hot   (sa_set_hot[0]),
    .sa_tag       (sa_tag),
    .sa_tag_read  (sa_tag_read[0]),
    .sa_want_tags (sa_want_tags[0]),
    .sa_tag_write (sa_tag_write[0]),
    .sa_tag_need  (sa_tag_need[0]),
    .sa_slot      (sa_slot),
    .sa_way_valid (sa_way_valid[0]),
    .sa_way_owner (sa_way_owner[0]),
    .tag_grant    (tag_grant[0]),
    .tag_written  (tag_written[0]),
    .sa_pending   (sa_pending[0]),
    .sa_pending_way (sa_pending_way),
    .sb_here      (sb_here[0]),
    .sb_set       (sb_set),
    .sb_set_hot   (sb_set_hot[0]),
    .sb_pending   (sb_pending[0]),
    .sb_way       (sb_way),
    .sb_tag       (sb_tag),
    .sb_slot      (sb_slot),
    .sb_line_read (sb_line_read[0]),
    .sb_line_want (sb_line_want[0]),
    .sb_way_valid (sb_way_valid[0]),
    .sb_way_owner (sb_way_owner[0]),
    .line_grant   (line_grant[0]),
    .bv_grant     (bv_grant[0]),
    .wb_room      (wb_room[0]),
    .room_held    (room_held[0]),
    .way_held     (way_held[0]),
    .wait_restart (wait_restart[0]),
    .sc_valid     (sc_valid[0]),
    .sc_kind      (sc_kind),
    .sc_tag_done  (sc_tag_done),
    .sc_set       (sc_set[0]),
    .sc_tag       (sc_tag),
    .sc_dest      (sc_dest[0]),
    .sc_src       (sc_src[0]),
    .sc_slot      (sc_slot),
    .sc_data      (sc_data),
    .sc_mask      (sc_mask),
    .sn_here      (sn_here[0]),
    .sn_set       (sn_set),
    .sn_tag       (sn_line_tag),
    .sn_tag_read  (sn_tag_read[0]),
    .sn_tag_want  (sn_tag_want[0]),
    .sn_tag_grant (sn_tag_grant[0]),
    .reader_match (reader_match[0]),
    .reader_valid (reader_valid[0]),
    .reader_owner (reader_owner[0]),
    .drain_slot   (drain_slot),
    .drain_enable (drain_enable),
    .drain_missed (drain_missed),
    .drain_credit (drain_credit),
    .drain_hold   (drain_hold[0]),
    .drain_issue  (drain_issue[0]),
    .drain_ready  (drain_ready[0]),
    .drain_line_in (drain_line[0]),
    .drain_bv_in  (drain_bv[0]),
    .drain_tag_in (drain_tag[0]),
    .drain_set_in (drain_set[0]),
    .drain_line_out (drain_line[1]),
    .drain_bv_out (drain_bv[1]),
    .drain_tag_out (drain_tag[1]),
    .drain_set_out (drain_set[1]),
    .has_lines    (bank_has_lines[0])
  );

  vsb_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .ld_e1_valid  (ld_e1_here[1]),
    .ld_e1_set    (ld_e1_set),
    .ld_e1_set_hot (ld_e1_set_hot),
    .ld_e1_tag    (ld_e1_tag),
    .ld_e1_slot   (ld_e1_slot),
    .ld_sig_hit   (ld_sig_hit),
    .ret_data_in  (ret_data[2]),
    .ret_data_out (ret_data[1]),
    .ret_valid_in (ret_valid[2]),
    .ret_valid_out (ret_valid[1]),
    .sa_here      (sa_here[1]),
    .sa_set       (sa_set),
    .sa_set_hot   (sa_set_hot[1]),
    .sa_tag       (sa_tag),
    .sa_tag_read  (sa_tag_read[1]),
    .sa_want_tags (sa_want_tags[1]),
    .sa_tag_write (sa_tag_write[1]),
    .sa_tag_need  (sa_tag_need[1]),
    .sa_slot      (sa_slot),
    .sa_way_valid (sa_way_valid[1]),
    .sa_way_owner (sa_way_owner[1]),
    .tag_grant    (tag_grant[1]),
    .tag_written  (tag_written[1]),
    .sa_pending   (sa_pending[1]),
    .sa_pending_way (sa_pending_way),
    .sb_here      (sb_here[1]),
    .sb_set       (sb_set),
    .sb_set_hot   (sb_set_hot[1]),
    .sb_pending   (sb_pending[1]),
    .sb_way       (sb_way),
    .sb_tag       (sb_tag),
    .sb_slot      (sb_slot),
    .sb_line_read (sb_line_read[1]),
    .sb_line_want (sb_line_want[1]),
    .sb_way_valid (sb_way_valid[1]),
    .sb_way_owner (sb_way_owner[1]),
    .line_grant   (line_grant[1]),
    .bv_grant     (bv_grant[1]),
    .wb_room      (wb_room[1]),
    .room_held    (room_held[1]),
    .way_held     (way_held[1]),
    .wait_restart (wait_restart[1]),
    .sc_valid     (sc_valid[1]),
    .sc_kind      (sc_kind),
    .sc_tag_done  (sc_tag_done),
    .sc_set       (sc_set[1]),
    .sc_tag       (sc_tag),
    .sc_dest      (sc_dest[1]),
    .sc_src       (sc_src[1]),
    .sc_slot      (sc_slot),
    .sc_data      (sc_data),
    .sc_mask      (sc_mask),
    .sn_here      (sn_here[1]),
    .sn_set       (sn_set),
    .sn_tag       (sn_line_tag),
    .sn_tag_read  (sn_tag_read[1]),
    .sn_tag_want  (sn_tag_want[1]),
    .sn_tag_grant (sn_tag_grant[1]),
    .reader_match (reader_match[1]),
    .reader_valid (reader_valid[1]),
    .reader_owner (reader_owner[1]),
    .drain_slot   (drain_slot),
    .drain_enable (drain_enable),
    .drain_missed (drain_missed),
    .drain_credit (drain_credit),
    .drain_hold   (drain_hold[1]),
    .drain_issue  (drain_issue[1]),
    .drain_ready  (drain_ready[1]),
    .drain_line_in (drain_line[1]),
    .drain_bv_in  (drain_bv[1]),
    .drain_tag_in (drain_tag[1]),
    .drain_set_in (drain_set[1]),
    .drain_line_out (drain_line[2]),
    .drain_bv_out (drain_bv[2]),
    .drain_tag_out (drain_tag[2]),
    .drain_set_out (drain_set[2]),
    .has_lines    (bank_has_lines[1])
  );

  vsb_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .ld_e1_valid  (ld_e1_here[2]),
    .ld_e1_set    (ld_e1_set),
    .ld_e1_set_hot (ld_e1_set_hot),
    .ld_e1_tag    (ld_e1_tag),
    .ld_e1_slot   (ld_e1_slot),
    .ld_sig_hit   (ld_sig_hit),
    .ret_data_in  (ret_data[3]),
    .ret_data_out (ret_data[2]),
    .ret_valid_in (ret_valid[3]),
    .ret_valid_out (ret_valid[2]),
    .sa_here      (sa_here[2]),
    .sa_set       (sa_set),
    .sa_set_hot   (sa_set_hot[2]),
    .sa_tag       (sa_tag),
    .sa_tag_read  (sa_tag_read[2]),
    .sa_want_tags (sa_want_tags[2]),
    .sa_tag_write (sa_tag_write[2]),
    .sa_tag_need  (sa_tag_need[2]),
    .sa_slot      (sa_slot),
    .sa_way_valid (sa_way_valid[2]),
    .sa_way_owner (sa_way_owner[2]),
    .tag_grant    (tag_grant[2]),
    .tag_written  (tag_written[2]),
    .sa_pending   (sa_pending[2]),
    .sa_pending_way (sa_pending_way),
    .sb_here      (sb_here[2]),
    .sb_set       (sb_set),
    .sb_set_hot   (sb_set_hot[2]),
    .sb_pending   (sb_pending[2]),
    .sb_way       (sb_way),
    .sb_tag       (sb_tag),
    .sb_slot      (sb_slot),
    .sb_line_read (sb_line_read[2]),
    .sb_line_want (sb_line_want[2]),
    .sb_way_valid (sb_way_valid[2]),
    .sb_way_owner (sb_way_owner[2]),
    .line_grant   (line_grant[2]),
    .bv_grant     (bv_grant[2]),
    .wb_room      (wb_room[2]),
    .room_held    (room_held[2]),
    .way_held     (way_held[2]),
    .wait_restart (wait_restart[2]),
    .sc_valid     (sc_valid[2]),
    .sc_kind      (sc_kind),
    .sc_tag_done  (sc_tag_done),
    .sc_set       (sc_set[2]),
    .sc_tag       (sc_tag),
    .sc_dest      (sc_dest[2]),
    .sc_src       (sc_src[2]),
    .sc_slot      (sc_slot),
    .sc_data      (sc_data),
    .sc_mask      (sc_mask),
    .sn_here      (sn_here[2]),
    .sn_set       (sn_set),
    .sn_tag       (sn_line_tag),
    .sn_tag_read  (sn_tag_read[2]),
    .sn_tag_want  (sn_tag_want[2]),
    .sn_tag_grant (sn_tag_grant[2]),
    .reader_match (reader_match[2]),
    .reader_valid (reader_valid[2]),
    .reader_owner (reader_owner[2]),
    .drain_slot   (drain_slot),
    .drain_enable (drain_enable),
    .drain_missed (drain_missed),
    .drain_credit (drain_credit),
    .drain_hold   (drain_hold[2]),
    .drain_issue  (drain_issue[2]),
    .drain_ready  (drain_ready[2]),
    .drain_line_in (drain_line[2]),
    .drain_bv_in  (drain_bv[2]),
    .drain_tag_in (drain_tag[2]),
    .drain_set_in (drain_set[2]),
    .drain_line_out (drain_line[3]),
    .drain_bv_out (drain_bv[3]),
    .drain_tag_out (drain_tag[3]),
    .drain_set_out (drain_set[3]),
    .has_lines    (bank_has_lines[2])
  );

  vsb_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .ld_e1_valid  (ld_e1_here[3]),
    .ld_e1_set    (ld_e1_set),
    .ld_e1_set_hot (ld_e1_set_hot),
    .ld_e1_tag    (ld_e1_tag),
    .ld_e1_slot   (ld_e1_slot),
    .ld_sig_hit   (ld_sig_hit),
    .ret_data_in  (ret_data[4]),
    .ret_data_out (ret_data[3]),
    .ret_valid_in (ret_valid[4]),
    .ret_valid_out (ret_valid[3]),
    .sa_here      (sa_here[3]),
    .sa_set       (sa_set),
    .sa_set_hot   (sa_set_hot[3]),
    .sa_tag       (sa_tag),
    .sa_tag_read  (sa_tag_read[3]),
    .sa_want_tags (sa_want_tags[3]),
    .sa_tag_write (sa_tag_write[3]),
    .sa_tag_need  (sa_tag_need[3]),
    .sa_slot      (sa_slot),
    .sa_way_valid (sa_way_valid[3]),
    .sa_way_owner (sa_way_owner[3]),
    .tag_grant    (tag_grant[3]),
    .tag_written  (tag_written[3]),
    .sa_pending   (sa_pending[3]),
    .sa_pending_way (sa_pending_way),
    .sb_here      (sb_here[3]),
    .sb_set       (sb_set),
    .sb_set_hot   (sb_set_hot[3]),
    .sb_pending   (sb_pending[3]),
    .sb_way       (sb_way),
    .sb_tag       (sb_tag),
    .sb_slot      (sb_slot),
    .sb_line_read (sb_line_read[3]),
    .sb_line_want (sb_line_want[3]),
    .sb_way_valid (sb_way_valid[3]),
    .sb_way_owner (sb_way_owner[3]),
    .line_grant   (line_grant[3]),
    .bv_grant     (bv_grant[3]),
    .wb_room      (wb_room[3]),
    .room_held    (room_held[3]),
    .way_held     (way_held[3]),
    .wait_restart (wait_restart[3]),
    .sc_valid     (sc_valid[3]),
    .sc_kind      (sc_kind),
    .sc_tag_done  (sc_tag_done),
    .sc_set       (sc_set[3]),
    .sc_tag       (sc_tag),
    .sc_dest      (sc_dest[3]),
    .sc_src       (sc_src[3]),
    .sc_slot      (sc_slot),
    .sc_data      (sc_data),
    .sc_mask      (sc_mask),
    .sn_here      (sn_here[3]),
    .sn_set       (sn_set),
    .sn_tag       (sn_line_tag),
    .sn_tag_read  (sn_tag_read[3]),
    .sn_tag_want  (sn_tag_want[3]),
    .sn_tag_grant (sn_tag_grant[3]),
    .reader_match (reader_match[3]),
    .reader_valid (reader_valid[3]),
    .reader_owner (reader_owner[3]),
    .drain_slot   (drain_slot),
    .drain_enable (drain_enable),
    .drain_missed (drain_missed),
    .drain_credit (drain_credit),
    .drain_hold   (drain_hold[3]),
    .drain_issue  (drain_issue[3]),
    .drain_ready  (drain_ready[3]),
    .drain_line_in (drain_line[3]),
    .drain_bv_in  (drain_bv[3]),
    .drain_tag_in (drain_tag[3]),
    .drain_set_in (drain_set[3]),
    .drain_line_out (drain_line[4]),
    .drain_bv_out (drain_bv[4]),
    .drain_tag_out (drain_tag[4]),
    .drain_set_out (drain_set[4]),
    .has_lines    (bank_has_lines[3])
  );

  // Store insert unit
  logic        commit_take;
  logic        st_stale;
  logic        marker_done;
  logic        marker_slot;
  logic        st_group_valid;
  logic        st_group_slot;
  logic [5:0]  st_group_bit;
  logic [1:0]  overflow;
  logic [1:0]  store_timeout;
  logic        sa_holding;
  logic [LINE_ADDR_BITS-1:0] sa_line;
  logic        sb_lookup;
  logic [LINE_ADDR_BITS-1:0] sb_line;
  logic        sb_lookup_slot;
  logic        ld_e3_valid;
  logic [LINE_ADDR_BITS-1:0] ld_e3_line;
  logic [511:0] ov_data;
  logic [63:0] ov_mask;

  vsb_store_unit u_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .epoch          (epoch),
    .running_slot   (running_slot),
    .block          (block),
    .commit_allowed (st_commit_ready),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_addr        (st_addr),
    .st_data        (st_data),
    .st_mask        (st_mask),
    .st_commit      (st_commit),
    .st_epoch       (st_epoch),
    .commit_take    (commit_take),
    .stale_request  (st_stale),
    .marker_done    (marker_done),
    .marker_slot    (marker_slot),
    .group_valid    (st_group_valid),
    .group_slot     (st_group_slot),
    .group_bit      (st_group_bit),
    .overflow       (overflow),
    .timeout        (store_timeout),
    .hash_line      (st_hash_line),
    .hash_index     (st_hash_index),
    .sig_index      (st_sig_index),
    .next_index     (st_next_index),
    .insert_valid   (st_insert_valid),
    .insert_slot    (st_insert_slot),
    .sig_hit        (st_sig_hit),
    .sa_here        (sa_here),
    .sa_set         (sa_set),
    .sa_set_hot     (sa_set_hot),
    .sa_tag         (sa_tag),
    .sa_tag_read    (sa_tag_read),
    .sa_want_tags   (sa_want_tags),
    .sa_tag_write   (sa_tag_write),
    .sa_tag_need    (sa_tag_need),
    .sa_slot        (sa_slot),
    .sa_way_valid   (sa_way_valid),
    .sa_way_owner   (sa_way_owner),
    .tag_grant      (tag_grant),
    .tag_written    (tag_written),
    .sa_pending     (sa_pending),
    .sa_pending_way (sa_pending_way),
    .sb_here        (sb_here),
    .sb_set         (sb_set),
    .sb_set_hot     (sb_set_hot),
    .sb_pending     (sb_pending),
    .sb_way         (sb_way),
    .sb_tag         (sb_tag),
    .sb_slot        (sb_slot),
    .sb_line_read   (sb_line_read),
    .sb_line_want   (sb_line_want),
    .sb_way_valid   (sb_way_valid),
    .sb_way_owner   (sb_way_owner),
    .reader_match   (reader_match),
    .line_grant     (line_grant),
    .bv_grant       (bv_grant),
    .wb_room        (wb_room),
    .room_held      (room_held),
    .way_held       (way_held),
    .wait_restart   (wait_restart),
    .sc_valid       (sc_valid),
    .sc_kind        (sc_kind),
    .sc_tag_done    (sc_tag_done),
    .sc_set         (sc_set),
    .sc_tag         (sc_tag),
    .sc_dest        (sc_dest),
    .sc_src         (sc_src),
    .sc_slot        (sc_slot),
    .sc_data        (sc_data),
    .sc_mask        (sc_mask),
    .sa_holding     (sa_holding),
    .sa_line_out    (sa_line),
    .sb_lookup      (sb_lookup),
    .sb_line        (sb_line),
    .sb_lookup_slot (sb_lookup_slot),
    .drain_hold     (drain_hold),
    .ld_e3_valid    (ld_e3_valid),
    .ld_e3_line     (ld_e3_line),
    .ov_data        (ov_data),
    .ov_mask        (ov_mask)
  );

  // Load forwarding unit
  logic        ld_stale;
  logic        ld_group_valid;
  logic        ld_group_slot;
  logic [5:0]  ld_group_bit;

  vsb_load_unit u_load (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .epoch         (epoch),
    .running_slot  (running_slot),
    .block         (block),
    .ld_valid      (ld_valid),
    .ld_addr       (ld_addr),
    .ld_mask       (ld_mask),
    .ld_epoch      (ld_epoch),
    .ld_data       (ld_data),
    .ld_hit        (ld_hit),
    .stale_request (ld_stale),
    .group_valid   (ld_group_valid),
    .group_slot    (ld_group_slot),
    .group_bit     (ld_group_bit),
    .e1_here       (ld_e1_here),
    .e1_set        (ld_e1_set),
    .e1_set_hot    (ld_e1_set_hot),
    .e1_tag        (ld_e1_tag),
    .e1_slot       (ld_e1_slot),
    .hash_line     (ld_hash_line),
    .insert_valid  (ld_insert_valid),
    .insert_slot   (ld_insert_slot),
    .e3_valid      (ld_e3_valid),
    .e3_line       (ld_e3_line),
    .ov_data       (ov_data),
    .ov_mask       (ov_mask),
    .ret_data      (ret_data[0]),
    .ret_valid     (ret_valid[0])
  );

  // Snoop and abort unit
  logic        abort_valid_now;
  logic [2:0]  abort_cause_now;
  logic        abort_older;
  logic        abort_recall;
  logic        success_valid;
  logic        result_valid;
  logic [1:0]  result_count;
  logic        stale_result;
  logic        ack_push;
  logic [7:0]  ack_tag;
  logic        ack_recall;
  logic        recall_push;
  logic        short_room;

  vsb_snoop_unit u_snoop (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .block           (block),
    .sn_valid        (sn_valid),
    .sn_ready        (sn_ready),
    .sn_type         (sn_type),
    .sn_addr         (sn_addr),
    .sn_tag          (sn_tag),
    .sn_flit         (sn_flit),
    .hash_line       (sn_hash_line),
    .hash_index      (sn_hash_index),
    .sig_index       (sn_sig_index),
    .incoming        (incoming),
    .read_hit        (sn_read_hit),
    .write_hit       (sn_write_hit),
    .meet_read       (sig_meet_read),
    .meet_write      (sig_meet_write),
    .ld_incoming     (ld_incoming),
    .ld_insert_valid (ld_insert_valid),
    .ld_insert_slot  (ld_insert_slot),
    .st_incoming     (st_incoming),
    .st_insert_valid (st_insert_valid),
    .st_insert_slot  (st_insert_slot),
    .sn_here         (sn_here),
    .sn_set          (sn_set),
    .sn_line_tag     (sn_line_tag),
    .sn_tag_read     (sn_tag_read),
    .sn_tag_want     (sn_tag_want),
    .tag_grant       (sn_tag_grant),
    .reader_match    (reader_match),
    .reader_valid    (reader_valid),
    .reader_owner    (reader_owner),
    .sa_holding      (sa_holding),
    .sa_line         (sa_line),
    .sa_slot         (sa_slot),
    .sb_lookup       (sb_lookup),
    .sb_line         (sb_line),
    .sb_lookup_slot  (sb_lookup_slot),
    .slot_state      (slot_state),
    .running_slot    (running_slot),
    .slot_count      (slot_count),
    .core_number     (core_number),
    .outstanding     (outstanding),
    .overflow        (overflow),
    .timeout         (store_timeout),
    .short_room      (short_room),
    .abort_clear     (abort_clear),
    .abort_valid     (abort_valid_now),
    .abort_cause     (abort_cause_now),
    .abort_older     (abort_older),
    .abort_recall    (abort_recall),
    .success_valid   (success_valid),
    .result_valid    (result_valid),
    .result_count    (result_count),
    .stale_result    (stale_result),
    .ack_push        (ack_push),
    .ack_tag         (ack_tag),
    .ack_recall      (ack_recall),
    .recall_push     (recall_push)
  );

  // Commit and drain unit
  vsb_commit_unit u_commit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_number      (core_number),
    .core_number_write (core_number_write),
    .abort_clear      (abort_clear),
    .block            (block),
    .slot_state       (slot_state),
    .running_slot     (running_slot),
    .slot_count       (slot_count),
    .chunk_count      (chunk_count),
    .outstanding      (outstanding),
    .epoch            (epoch),
    .st_commit_ready  (st_commit_ready),
    .slots_free       (slots_free),
    .free_clear       (free_clear),
    .commit_take      (commit_take),
    .marker_done      (marker_done),
    .marker_slot      (marker_slot),
    .ld_group_valid   (ld_group_valid),
    .ld_group_slot    (ld_group_slot),
    .ld_group_bit     (ld_group_bit),
    .st_group_valid   (st_group_valid),
    .st_group_slot    (st_group_slot),
    .st_group_bit     (st_group_bit),
    .ld_stale         (ld_stale),
    .st_stale         (st_stale),
    .ld_taken         (ld_valid),
    .st_taken         (st_valid && st_ready),
    .abort_valid      (abort_valid_now),
    .abort_cause      (abort_cause_now),
    .abort_older      (abort_older),
    .success_valid    (success_valid),
    .result_valid     (result_valid),
    .result_count     (result_count),
    .stale_result     (stale_result),
    .ack_push         (ack_push),
    .ack_tag          (ack_tag),
    .ack_recall       (ack_recall),
    .recall_push      (recall_push),
    .short_room       (short_room),
    .read_flat        (read_sig),
    .write_flat       (write_sig),
    .cm_valid         (cm_valid),
    .cm_flit          (cm_flit),
    .cm_credit        (cm_credit),
    .drain_slot       (drain_slot),
    .drain_enable     (drain_enable),
    .drain_ready      (drain_ready),
    .drain_issue      (drain_issue),
    .drain_missed     (drain_missed),
    .drain_line       (drain_line[BANKS]),
    .drain_bv         (drain_bv[BANKS]),
    .drain_tag        (drain_tag[BANKS]),
    .drain_set        (drain_set[BANKS]),
    .has_lines        (has_lines),
    .dr_valid         (dr_valid),
    .dr_addr          (dr_addr),
    .dr_data          (dr_data),
    .dr_mask          (dr_mask),
    .dr_credit        (dr_credit),
    .dr_have          (drain_credit),
    .abort_out_valid  (abort_valid),
    .abort_out_cause  (abort_cause),
    .abort_out_tag    (abort_tag),
    .abort_out_epoch  (abort_epoch),
    .ev_commit        (ev_commit),
    .ev_abort         (ev_abort),
    .ev_abort_cause   (ev_abort_cause),
    .ev_stale_result  (ev_stale_result),
    .ev_stale_request (ev_stale_request),
    .ev_recall        (ev_recall)
  );

endmodule
