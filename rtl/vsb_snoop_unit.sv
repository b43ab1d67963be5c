// Snoop and abort unit
module vsb_snoop_unit
  import vsb_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [1:0]                                clear,
  input  logic                                      block,

  // Snoop port
  input  logic                                      sn_valid,
  output logic                                      sn_ready,
  input  logic [1:0]                                sn_type,
  input  logic [ADDR_BITS-1:0]                      sn_addr,
  input  logic [7:0]                                sn_tag,
  input  logic [255:0]                              sn_flit,

  // Hash and signatures
  output logic [LINE_ADDR_BITS-1:0]                 hash_line,
  input  logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] hash_index,
  output logic [HASH_BANKS-1:0][SIG_INDEX_BITS-1:0] sig_index,
  output logic [HASH_BANKS*SIG_BITS-1:0]            incoming,
  input  logic [1:0]                                read_hit,
  input  logic [1:0]                                write_hit,
  input  logic [1:0]                                meet_read,
  input  logic [1:0]                                meet_write,
  input  logic                                      ld_incoming,
  input  logic                                      ld_insert_valid,
  input  logic                                      ld_insert_slot,
  input  logic                                      st_incoming,
  input  logic                                      st_insert_valid,
  input  logic                                      st_insert_slot,

  // Tag confirm at the banks
  output logic [BANKS-1:0]                          sn_here,
  output logic [5:0]                                sn_set,
  output logic [TAG_BITS-1:0]                       sn_line_tag,
  output logic [BANKS-1:0]                          sn_tag_read,
  output logic [BANKS-1:0]                          sn_tag_want,
  input  logic [BANKS-1:0]                          tag_grant,
  input  logic [BANKS-1:0][1:0]                     reader_match,
  input  logic [BANKS-1:0][1:0]                     reader_valid,
  input  logic [BANKS-1:0][1:0]                     reader_owner,

  // Stores at the signature and tag compare stations
  input  logic                                      sa_holding,
  input  logic [LINE_ADDR_BITS-1:0]                 sa_line,
  input  logic                                      sa_slot,
  input  logic                                      sb_lookup,
  input  logic [LINE_ADDR_BITS-1:0]                 sb_line,
  input  logic                                      sb_lookup_slot,

  // Chunk state
  input  logic [1:0][2:0]                           slot_state,
  input  logic                                      running_slot,
  input  logic [1:0][1:0]                           slot_count,
  input  logic [5:0]                                core_number,
  input  logic [3:0]                                outstanding,
  input  logic [1:0]                                overflow,
  input  logic [1:0]                                timeout,
  input  logic                                      short_room,

  // Decisions
  output logic [1:0]                                abort_clear,
  output logic                                      abort_valid,
  output logic [2:0]                                abort_cause,
  output logic                                      abort_older,
  output logic                                      abort_recall,
  output logic                                      success_valid,
  output logic                                      result_valid,
  output logic [1:0]                                result_count,
  output logic                                      stale_result,
  output logic                                      ack_push,
  output logic [7:0]                                ack_tag,
  output logic                                      ack_recall,
  output logic                                      recall_push
);

  localparam int FLIT_BITS = $clog2(SIG_FLITS) > 0 ? $clog2(SIG_FLITS) : 1;

  // Slot conditions
  logic [1:0] live;
  logic       older;
  logic       older_undecided;
  logic       older_started;

  assign older = !running_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      live[s] = slot_state[s] == SLOT_RUNNING || slot_state[s] == SLOT_WAITING || slot_state[s] == SLOT_SENDING || slot_state[s] == SLOT_PENDING;
    end
  end

  assign older_undecided = slot_state[older] == SLOT_WAITING || slot_state[older] == SLOT_SENDING || slot_state[older] == SLOT_PENDING;
  assign older_started = slot_state[older] == SLOT_SENDING || slot_state[older] == SLOT_PENDING;

  // Port queue, two entries
  logic [1:0]                     q_valid;
  logic [1:0][1:0]                q_type;
  logic [1:0][LINE_ADDR_BITS-1:0] q_line;
  logic [1:0][7:0]                q_tag;
  logic [1:0][255:0]              q_flit;
  logic                           q_head_ptr;
  logic                           head;
  logic                           head_valid;
  logic                           push;
  logic                           push_idx;
  logic                           pop;
  logic [1:0]                     q_valid_next;
  logic                           s2_take;

  assign push = sn_valid && sn_ready;
  // The pointer always rests on the older entry, or where the next push goes
  assign head = q_head_ptr;
  assign head_valid = |q_valid;
  assign push_idx = q_valid[head] ? !head : head;
  assign pop = head_valid && s2_take;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      q_valid_next[e] = (push && push_idx == 1'(e)) || (q_valid[e] && !(pop && head == 1'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_head_ptr <= 1'b0;
      sn_ready <= 1'b0;
    end else begin
      q_valid <= q_valid_next;
      q_head_ptr <= pop ? !head : head;
      sn_ready <= !block && !(&q_valid_next) && short_room;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic entry_clk;
    logic loading;

    assign loading = push && push_idx == 1'(e);

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (loading && sn_type == SN_SIG),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_flit;

    always_ff @(posedge entry_clk) begin
      entry_flit <= sn_flit;
    end

    assign q_flit[e] = entry_flit;

    always_ff @(posedge clk) begin
      if (loading) begin
        q_type[e] <= sn_type;
        q_line[e] <= sn_addr[ADDR_BITS-1:6];
        q_tag[e] <= sn_tag;
      end
    end
  end

  assign hash_line = q_line[head];

  // Collect the incoming signature flit by flit
  logic [FLIT_BITS-1:0] flit_count;
  logic                 flit_in;
  logic                 flit_last;

  assign flit_in = pop && q_type[head] == SN_SIG;
  assign flit_last = flit_count == FLIT_BITS'(SIG_FLITS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_count <= '0;
    end else if (flit_in) begin
      flit_count <= flit_last ? '0 : flit_count + 1'b1;
    end
  end

  for (genvar k = 0; k < SIG_FLITS; k++) begin : g_collect
    logic flit_clk;

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (flit_in && flit_count == FLIT_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (flit_clk)
    );

    logic [255:0] flit_bits;

    always_ff @(posedge flit_clk) begin
      flit_bits <= q_flit[head];
    end

    assign incoming[256*k +: 256] = flit_bits;
  end

  // Index station
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_LINE = 3'd1;
  localparam logic [2:0] OP_SIG = 3'd2;
  localparam logic [2:0] OP_SUCCESS = 3'd3;
  localparam logic [2:0] OP_FAILURE = 3'd4;

  logic                      s2_valid;
  logic [2:0]                s2_op;
  logic [LINE_ADDR_BITS-1:0] s2_line;
  logic [7:0]                s2_tag;
  logic [3:0]                s2_wait;
  logic [2:0]                s2_op_next;

  always_comb begin
    case (q_type[head])
      SN_LINE: s2_op_next = OP_LINE;
      SN_SIG: s2_op_next = flit_last ? OP_SIG : OP_NONE;
      SN_SUCCESS: s2_op_next = OP_SUCCESS;
      default: s2_op_next = OP_FAILURE;
    endcase
  end

  // A line snoop reads tags only after a write hit, and gives up after 16 cycles
  logic [1:0]   s2_bank;
  logic         s2_need_tags;
  logic         s2_grant;
  logic         s2_timeout;
  logic         s2_leave;
  logic [1:0]   s2_sig_conflict;

  assign s2_bank = s2_line[1:0];
  assign s2_need_tags = s2_valid && s2_op == OP_LINE && (|(write_hit & live & ~read_hit));
  assign s2_grant = tag_grant[s2_bank];
  assign s2_timeout = s2_wait == 4'(TAG_WAIT_LIMIT - 1);
  assign s2_leave = !s2_need_tags || s2_grant || s2_timeout;
  assign s2_take = !s2_valid || s2_leave;
  assign sn_set = s2_line[7:2];
  assign sn_line_tag = s2_line[LINE_ADDR_BITS-1:8];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sn_here[b] = s2_valid && s2_op == OP_LINE && s2_bank == 2'(b);
      sn_tag_read[b] = s2_need_tags && s2_grant && s2_bank == 2'(b);
      sn_tag_want[b] = s2_need_tags && s2_bank == 2'(b);
    end
  end

  // Test the collected signature against both slots, and the load and store now inserting
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      s2_sig_conflict[s] = meet_read[s] || meet_write[s] || (ld_incoming && ld_insert_valid && ld_insert_slot == 1'(s)) || (st_incoming && st_insert_valid && st_insert_slot == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_wait <= '0;
    end else begin
      if (s2_take) begin
        s2_valid <= head_valid;
        s2_wait <= '0;
      end else begin
        s2_wait <= s2_wait + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_take && head_valid) begin
      s2_op <= s2_op_next;
      s2_line <= q_line[head];
      s2_tag <= q_tag[head];
      sig_index <= hash_index;
    end
  end

  // Hit station
  logic                      s3_valid;
  logic [2:0]                s3_op;
  logic [LINE_ADDR_BITS-1:0] s3_line;
  logic [7:0]                s3_tag;
  logic [1:0]                s3_read_hit;
  logic [1:0]                s3_write_hit;
  logic [1:0]                s3_conflict;
  logic                      s3_tags;
  logic                      s3_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && s2_leave && s2_op != OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_leave) begin
      s3_op <= s2_op;
      s3_line <= s2_line;
      s3_tag <= s2_tag;
      s3_read_hit <= read_hit & ~clear;
      s3_write_hit <= write_hit & ~clear;
      s3_conflict <= s2_sig_conflict & ~clear;
      s3_tags <= s2_need_tags && s2_grant;
      s3_timeout <= s2_need_tags && !s2_grant;
    end
  end

  // Confirm write hits on the tags, or on a store that has not allocated yet
  logic [1:0] s3_bank;
  logic [1:0] confirm;
  logic [1:0] s3_line_conflict;

  assign s3_bank = s3_line[1:0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      confirm[s] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (s3_tags && reader_valid[s3_bank][w] && reader_match[s3_bank][w] && reader_owner[s3_bank][w] == 1'(s)) begin
          confirm[s] = 1'b1;
        end
      end
      if (sb_lookup && sb_line == s3_line && sb_lookup_slot == 1'(s)) begin
        confirm[s] = 1'b1;
      end
      if (sa_holding && sa_line == s3_line && sa_slot == 1'(s)) begin
        confirm[s] = 1'b1;
      end
      s3_line_conflict[s] = s3_read_hit[s] || (s3_write_hit[s] && (s3_timeout || confirm[s]));
    end
  end

  // Confirm station
  logic       s4_valid;
  logic [2:0] s4_op;
  logic [7:0] s4_tag;
  logic [1:0] s4_conflict;
  logic       s4_timeout;
  logic       s4_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_op <= s3_op;
      s4_tag <= s3_tag;
      s4_conflict <= (s3_op == OP_LINE ? s3_line_conflict : s3_conflict) & ~clear;
      s4_timeout <= s3_timeout;
      s4_read <= |(s3_read_hit & ~clear);
    end
  end

  // Hold overflows and store timeouts until a cycle without another decision
  logic [1:0] overflow_held;
  logic [1:0] timeout_held;
  logic       decision_busy;
  logic       take_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_held <= '0;
      timeout_held <= '0;
    end else begin
      overflow_held <= ((take_store ? 2'b00 : overflow_held) | overflow) & ~clear;
      timeout_held <= ((take_store ? 2'b00 : timeout_held) | timeout) & ~clear;
    end
  end

  // Decide results and aborts from registered hits
  logic       result_here;
  logic       result_ours;
  logic       result_match;
  logic [1:0] snoop_conflict;
  logic [1:0] conflict;
  logic [2:0] snoop_cause;

  assign result_here = s4_valid && (s4_op == OP_SUCCESS || s4_op == OP_FAILURE);
  assign result_ours = s4_tag[7:2] == core_number;
  assign result_match = result_ours && s4_tag[1:0] == slot_count[older] && older_undecided && (older_started || !outstanding[s4_tag[1:0]]);

  always_comb begin
    snoop_conflict = '0;
    snoop_cause = ABORT_NONE;
    if (s4_valid) begin
      case (s4_op)
        OP_LINE: begin
          snoop_conflict = s4_conflict & live;
          snoop_cause = (s4_timeout && !s4_read) ? ABORT_TIMEOUT : ABORT_SNOOP;
        end
        OP_SIG: begin
          snoop_conflict = s4_conflict & live;
          snoop_cause = ABORT_SIGNATURE;
        end
        OP_FAILURE: begin
          snoop_conflict[older] = result_match;
          snoop_cause = ABORT_FAILURE;
        end
        default: ;
      endcase
    end
  end

  assign decision_busy = (|snoop_conflict) || (s4_valid && s4_op == OP_SIG);
  assign take_store = !decision_busy && (|(overflow_held | timeout_held));
  assign conflict = decision_busy ? snoop_conflict : (take_store ? ((overflow_held | timeout_held) & live) : 2'b00);

  // Abort the conflicting chunk, and the running chunk behind an older one.
  // Held store requests are taken together, and an overflow among them gives
  // the cause, because it tells the core that the chunk is too large.
  assign abort_valid = |conflict;
  assign abort_older = conflict[older];
  assign abort_cause = decision_busy ? snoop_cause : ((|(overflow_held & live)) ? ABORT_OVERFLOW : ABORT_TIMEOUT);
  assign abort_recall = abort_older && older_started;

  always_comb begin
    abort_clear = '0;
    if (abort_valid) begin
      abort_clear[running_slot] = 1'b1;
      abort_clear[older] = abort_older;
    end
  end

  // Results, acknowledgements and recalls
  assign success_valid = result_here && s4_op == OP_SUCCESS && result_match;
  assign result_valid = result_here && result_ours;
  assign result_count = s4_tag[1:0];
  assign stale_result = result_here && !result_match;
  assign ack_push = s4_valid && s4_op == OP_SIG;
  assign ack_tag = s4_tag;
  assign ack_recall = abort_recall && abort_cause == ABORT_SIGNATURE;

  // Send no recall for the chunk's own commit failure, whose result is already in
  assign recall_push = abort_recall && abort_cause != ABORT_SIGNATURE && abort_cause != ABORT_FAILURE;

endmodule
