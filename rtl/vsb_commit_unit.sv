// Commit and drain unit
module vsb_commit_unit
  import vsb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [5:0]                            core_number,
  input  logic                                  core_number_write,
  input  logic [1:0]                            abort_clear,

  // Chunk state
  output logic                                  block,
  output logic [1:0][2:0]                       slot_state,
  output logic                                  running_slot,
  output logic [1:0][1:0]                       slot_count,
  output logic [1:0]                            chunk_count,
  output logic [3:0]                            outstanding,
  output logic [EPOCH_BITS-1:0]                 epoch,
  output logic                                  st_commit_ready,
  output logic                                  slots_free,
  output logic [1:0]                            free_clear,

  // Requests
  input  logic                                  commit_take,
  input  logic                                  marker_done,
  input  logic                                  marker_slot,
  input  logic                                  ld_group_valid,
  input  logic                                  ld_group_slot,
  input  logic [5:0]                            ld_group_bit,
  input  logic                                  st_group_valid,
  input  logic                                  st_group_slot,
  input  logic [5:0]                            st_group_bit,
  input  logic                                  ld_stale,
  input  logic                                  st_stale,
  input  logic                                  ld_taken,
  input  logic                                  st_taken,

  // Decisions of the snoop unit
  input  logic                                  abort_valid,
  input  logic [2:0]                            abort_cause,
  input  logic                                  abort_older,
  input  logic                                  success_valid,
  input  logic                                  result_valid,
  input  logic [1:0]                            result_count,
  input  logic                                  stale_result,
  input  logic                                  ack_push,
  input  logic [7:0]                            ack_tag,
  input  logic                                  ack_recall,
  input  logic                                  recall_push,
  output logic                                  short_room,

  // Signatures of both slots
  input  logic [1:0][HASH_BANKS*SIG_BITS-1:0]   read_flat,
  input  logic [1:0][HASH_BANKS*SIG_BITS-1:0]   write_flat,

  // Commit port
  output logic                                  cm_valid,
  output logic [255:0]                          cm_flit,
  input  logic                                  cm_credit,

  // Drain at the banks
  output logic                                  drain_slot,
  output logic                                  drain_enable,
  input  logic [BANKS-1:0]                      drain_ready,
  output logic [BANKS-1:0]                      drain_issue,
  output logic                                  drain_missed,
  input  logic [511:0]                          drain_line,
  input  logic [63:0]                           drain_bv,
  input  logic [TAG_BITS-1:0]                   drain_tag,
  input  logic [5:0]                            drain_set,
  input  logic [1:0]                            has_lines,

  // Drain port
  output logic                                  dr_valid,
  output logic [ADDR_BITS-1:0]                  dr_addr,
  output logic [511:0]                          dr_data,
  output logic [63:0]                           dr_mask,
  input  logic                                  dr_credit,
  output logic                                  dr_have,

  // Abort port
  output logic                                  abort_out_valid,
  output logic [2:0]                            abort_out_cause,
  output logic [7:0]                            abort_out_tag,
  output logic [EPOCH_BITS-1:0]                 abort_out_epoch,

  // Events
  output logic                                  ev_commit,
  output logic                                  ev_abort,
  output logic [2:0]                            ev_abort_cause,
  output logic                                  ev_stale_result,
  output logic                                  ev_stale_request,
  output logic                                  ev_recall
);

  localparam int PACKET_FLITS = 2 * SIG_FLITS + 1;
  localparam int INDEX_BITS = $clog2(PACKET_FLITS);
  localparam int SHORT_DEPTH = 4;

  logic       older;
  logic [1:0] older_count;
  logic [1:0] flushed;
  logic [1:0] touched;
  logic [1:0] clear;
  logic [1:0][63:0] group;

  assign older = !running_slot;
  assign clear = abort_clear | free_clear;
  assign slot_count[0] = running_slot ? older_count : chunk_count;
  assign slot_count[1] = running_slot ? chunk_count : older_count;

  // Report the reset once, in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= 1'b1;
    end else begin
      block <= 1'b0;
    end
  end

  // Commit flit sender state
  logic                  send_busy;
  logic                  send_live;
  logic                  send_slot;
  logic [INDEX_BITS-1:0] send_index;
  logic [3:0]            cm_credits;
  logic                  send_header;
  logic                  send_body;
  logic                  send_short;
  logic                  send_last;
  logic                  can_send;

  // Short packet queue
  logic [SHORT_DEPTH-1:0]       short_recall;
  logic [SHORT_DEPTH-1:0][7:0]  short_tag;
  logic [SHORT_DEPTH-1:0]       short_has_recall;
  logic [SHORT_DEPTH-1:0][7:0]  short_recall_tag;
  logic [1:0]                   short_head;
  logic [1:0]                   short_tail;
  logic [2:0]                   short_count;

  // Drain state
  logic             drain_done;
  logic             has_lines_q;
  logic             issue_q;
  logic [1:0]       issue_bank_q;
  logic [3:0]       dr_credits;
  logic             issue_any;

  // Next slot states
  logic [1:0][2:0] state_next;
  logic            running_next;

  always_comb begin
    state_next = slot_state;
    running_next = running_slot;
    if (commit_take) begin
      state_next[running_slot] = SLOT_WAITING;
      state_next[older] = SLOT_RUNNING;
      running_next = older;
    end
    if (send_header && slot_state[older] == SLOT_WAITING) begin
      state_next[older] = SLOT_SENDING;
    end
    if (send_last && send_live && slot_state[send_slot] == SLOT_SENDING) begin
      state_next[send_slot] = SLOT_PENDING;
    end
    if (success_valid) begin
      state_next[older] = SLOT_DRAINING;
    end
    if (drain_done) begin
      state_next[older] = SLOT_FREE;
    end
    if (abort_valid && abort_older) begin
      state_next[older] = SLOT_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state[0] <= SLOT_RUNNING;
      slot_state[1] <= SLOT_FREE;
      running_slot <= 1'b0;
      st_commit_ready <= 1'b0;
    end else begin
      slot_state <= state_next;
      running_slot <= running_next;
      st_commit_ready <= !block && state_next[!running_next] == SLOT_FREE;
    end
  end

  // Chunk counts have no reset, so a result for a tag from before a reset is dropped.
  // A write of the core number clears the count, which gives the tags a known start.
  // The count also advances in the reset report cycle, so the chunk that the reset
  // starts does not reuse the tag of the chunk that ran before it.
  always_ff @(posedge clk) begin
    if (rst_n && commit_take) begin
      older_count <= chunk_count;
    end
    if (core_number_write) begin
      chunk_count <= '0;
    end else if (rst_n && (block || commit_take || abort_valid)) begin
      chunk_count <= chunk_count + 2'd1;
    end
  end

  // Stores of a closed chunk have all left the pipeline
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || clear[s] || (commit_take && s == int'(older))) begin
        flushed[s] <= 1'b0;
      end else if (marker_done && marker_slot == 1'(s)) begin
        flushed[s] <= 1'b1;
      end
    end
  end

  // Group vectors, and whether the running chunk has taken any request
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic [63:0] add;
      add = '0;
      if (ld_group_valid && ld_group_slot == 1'(s)) begin
        add[ld_group_bit] = 1'b1;
      end
      if (st_group_valid && st_group_slot == 1'(s)) begin
        add[st_group_bit] = 1'b1;
      end
      if (!rst_n || clear[s]) begin
        group[s] <= '0;
        touched[s] <= 1'b0;
      end else begin
        group[s] <= group[s] | add;
        touched[s] <= touched[s] || ((ld_taken || st_taken) && running_slot == 1'(s));
      end
    end
  end

  assign slots_free = !block && slot_state[older] == SLOT_FREE && !touched[running_slot] && !(ld_taken || st_taken);

  // Epoch and abort port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
      abort_out_valid <= 1'b0;
      abort_out_cause <= ABORT_NONE;
      abort_out_tag <= '0;
      abort_out_epoch <= '0;
    end else if (block) begin
      abort_out_valid <= 1'b1;
      abort_out_cause <= ABORT_RESET;
      abort_out_tag <= {core_number, chunk_count + 2'd1};
      abort_out_epoch <= '0;
    end else begin
      abort_out_valid <= abort_valid;
      if (abort_valid) begin
        epoch <= epoch + 1'b1;
        abort_out_cause <= abort_cause;
        abort_out_tag <= {core_number, abort_older ? older_count : chunk_count};
        abort_out_epoch <= epoch + 1'b1;
      end
    end
  end

  // Outstanding commit requests, one flag per chunk count
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        outstanding[c] <= 1'b0;
      end else if (send_header && older_count == 2'(c)) begin
        outstanding[c] <= 1'b1;
      end else if (result_valid && result_count == 2'(c)) begin
        outstanding[c] <= 1'b0;
      end
    end
  end

  // Queue acknowledgements and recalls
  logic short_push;
  logic short_pop;

  assign short_push = ack_push || recall_push;
  assign short_pop = send_short;
  assign short_room = short_count <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_head <= '0;
      short_tail <= '0;
      short_count <= '0;
    end else begin
      short_head <= short_head + 2'(short_pop);
      short_tail <= short_tail + 2'(short_push);
      short_count <= short_count + 3'(short_push) - 3'(short_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (short_push) begin
      short_recall[short_tail] <= !ack_push;
      short_tag[short_tail] <= ack_push ? ack_tag : {core_number, older_count};
      short_has_recall[short_tail] <= ack_push ? ack_recall : 1'b1;
      short_recall_tag[short_tail] <= {core_number, older_count};
    end
  end

  // Send body flits first, then short packets, then a new request
  assign can_send = cm_credits != 4'd0;
  assign send_body = send_busy && can_send;
  assign send_last = send_body && send_index == INDEX_BITS'(PACKET_FLITS - 1);
  assign send_short = !send_busy && can_send && short_count != 3'd0;
  assign send_header = !send_busy && can_send && short_count == 3'd0 && slot_state[older] == SLOT_WAITING && flushed[older] && !outstanding[older_count] && !abort_clear[older];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_live <= 1'b0;
      send_index <= '0;
      cm_credits <= 4'(COMMIT_CREDITS);
    end else begin
      cm_credits <= cm_credits - 4'(send_body || send_short || send_header) + 4'(cm_credit);
      if (send_header) begin
        send_busy <= 1'b1;
        send_live <= 1'b1;
        send_slot <= older;
        send_index <= INDEX_BITS'(1);
      end else if (send_last) begin
        send_busy <= 1'b0;
        send_live <= 1'b0;
      end else if (send_body) begin
        send_index <= send_index + 1'b1;
      end
      if (send_busy && clear[send_slot]) begin
        send_live <= 1'b0;
      end
    end
  end

  // Select the flit
  logic [255:0] body_flit;
  logic [255:0] short_flit;
  logic [255:0] header_flit;
  logic [HASH_BANKS*SIG_BITS-1:0] live_write;
  logic [HASH_BANKS*SIG_BITS-1:0] live_read;
  logic [HASH_BANKS*SIG_BITS-1:0] kept_write;
  logic [HASH_BANKS*SIG_BITS-1:0] kept_read;
  logic [HASH_BANKS*SIG_BITS-1:0] send_write;
  logic [HASH_BANKS*SIG_BITS-1:0] send_read;
  logic                           kept_clk;

  assign live_write = write_flat[send_slot];
  assign live_read = read_flat[send_slot];

  // Copy the sending chunk's signatures
  // The flash clear empties the slot at the end of the abort cycle, in which
  // send_live is still high, and the freed slot may start a new chunk before the
  // packet ends. The copy therefore keeps the chunk's bits for the later flits.
  vsb_icg u_kept_gate (
    .clk         (clk),
    .enable      (send_live),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_write <= live_write;
    kept_read <= live_read;
  end

  assign send_write = send_live ? live_write : kept_write;
  assign send_read = send_live ? live_read : kept_read;

  always_comb begin
    if (send_index <= INDEX_BITS'(SIG_FLITS)) begin
      body_flit = send_write[256*(int'(send_index)-1) +: 256];
    end else begin
      body_flit = send_read[256*(int'(send_index)-1-SIG_FLITS) +: 256];
    end
  end

  always_comb begin
    short_flit = '0;
    short_flit[7:0] = short_tag[short_head];
    if (short_recall[short_head]) begin
      short_flit[255:252] = CM_RECALL;
    end else begin
      short_flit[255:252] = CM_ACK;
      short_flit[8] = short_has_recall[short_head];
      short_flit[23:16] = short_has_recall[short_head] ? short_recall_tag[short_head] : 8'd0;
    end
  end

  always_comb begin
    header_flit = '0;
    header_flit[255:252] = CM_REQUEST;
    header_flit[71:8] = group[older];
    header_flit[7:0] = {core_number, older_count};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
      cm_flit <= '0;
      ev_recall <= 1'b0;
    end else begin
      cm_valid <= send_body || send_short || send_header;
      ev_recall <= send_short && (short_recall[short_head] || short_has_recall[short_head]);
      if (send_body) begin
        cm_flit <= body_flit;
      end else if (send_short) begin
        cm_flit <= short_flit;
      end else if (send_header) begin
        cm_flit <= header_flit;
      end
    end
  end

  // Issue one line per cycle to the drain port
  assign drain_slot = older;
  assign drain_enable = slot_state[older] == SLOT_DRAINING && flushed[older];

  // Take the banks in turn, so that they run out of lines together and the
  // last lines are not left on a bank that loads keep busy
  logic [1:0] drain_next_bank;

  always_comb begin
    drain_issue = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      logic [1:0] b;
      b = drain_next_bank + 2'(k);
      if (drain_ready[b] && drain_enable && dr_credits != 4'd0) begin
        drain_issue = '0;
        drain_issue[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_next_bank <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (drain_issue[b]) begin
          drain_next_bank <= 2'(b) + 2'd1;
        end
      end
    end
  end

  assign issue_any = |drain_issue;
  assign drain_missed = drain_enable && dr_credits != 4'd0 && !issue_any;
  // A slot without lines in the cycle before and without an issue then can't issue now,
  // so the free needs no term of this cycle's issue
  assign drain_done = slot_state[older] == SLOT_DRAINING && !has_lines_q && !issue_q && !(send_busy && send_slot == older);

  always_comb begin
    free_clear = '0;
    free_clear[older] = drain_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      has_lines_q <= 1'b0;
      dr_credits <= 4'(DRAIN_CREDITS);
      dr_have <= 1'b1;
      dr_valid <= 1'b0;
    end else begin
      issue_q <= issue_any;
      has_lines_q <= has_lines[older];
      dr_credits <= dr_credits - 4'(issue_any) + 4'(dr_credit);
      dr_have <= dr_credit || (|dr_credits[3:1]) || (dr_credits[0] && !issue_any);
      dr_valid <= issue_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (drain_issue[b]) begin
        issue_bank_q <= 2'(b);
      end
    end
  end

  logic dr_clk;

  vsb_icg u_drain_gate (
    .clk         (clk),
    .enable      (issue_q),
    .test_enable (scan_en),
    .gated_clk   (dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    for (int i = 0; i < 64; i++) begin
      dr_data[8*i +: 8] <= drain_bv[i] ? drain_line[8*i +: 8] : 8'd0;
    end
    dr_mask <= drain_bv;
    dr_addr <= {drain_tag, drain_set, issue_bank_q, 6'd0};
  end

  // Events; stale requests of a load and a store in one cycle are counted one after the other
  logic [3:0] stale_backlog;
  logic [1:0] stale_new;

  assign stale_new = 2'(ld_stale) + 2'(st_stale);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_backlog <= '0;
      ev_stale_request <= 1'b0;
    end else begin
      ev_stale_request <= stale_backlog != '0 || stale_new != '0;
      if (stale_backlog != '0 || stale_new != '0) begin
        stale_backlog <= stale_backlog + 4'(stale_new) - 4'd1;
      end
    end
  end

  assign ev_commit = success_valid;
  assign ev_abort = abort_valid;
  assign ev_abort_cause = abort_cause;
  assign ev_stale_result = stale_result;

endmodule
