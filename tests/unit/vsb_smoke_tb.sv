// Write-set block smoke test
module vsb_smoke_tb;
  import vsb_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   st_valid = 1'b0;
  logic                   st_ready;
  logic [ADDR_BITS-1:0]   st_addr = '0;
  logic [511:0]           st_data = '0;
  logic [63:0]            st_mask = '0;
  logic                   st_commit = 1'b0;
  logic                   st_commit_ready;
  logic [EPOCH_BITS-1:0]  st_epoch = '0;
  logic                   ld_valid = 1'b0;
  logic [ADDR_BITS-1:0]   ld_addr = '0;
  logic [63:0]            ld_mask = '0;
  logic [EPOCH_BITS-1:0]  ld_epoch = '0;
  logic [511:0]           ld_data;
  logic [63:0]            ld_hit;
  logic                   abort_valid;
  logic [2:0]             abort_cause;
  logic [7:0]             abort_tag;
  logic [EPOCH_BITS-1:0]  abort_epoch;
  logic                   sn_valid = 1'b0;
  logic                   sn_ready;
  logic [1:0]             sn_type = '0;
  logic [ADDR_BITS-1:0]   sn_addr = '0;
  logic [7:0]             sn_tag = '0;
  logic [255:0]           sn_flit = '0;
  logic                   cm_valid;
  logic [255:0]           cm_flit;
  logic                   cm_credit = 1'b0;
  logic                   dr_valid;
  logic [ADDR_BITS-1:0]   dr_addr;
  logic [511:0]           dr_data;
  logic [63:0]            dr_mask;
  logic                   dr_credit = 1'b0;
  logic [15:0]            ring_in = '0;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_out;
  logic                   ring_out_valid;

  vsb dut (.*);

  always #0.45 clk = ~clk;
  always #2 ring_clk = ~ring_clk;

  int cycle = 0;
  int errors = 0;
  logic [EPOCH_BITS-1:0] epoch = '0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Return every commit and drain credit a few cycles later
  logic [7:0] cm_pipe = '0;
  logic [7:0] dr_pipe = '0;

  always @(posedge clk) begin
    cm_pipe <= {cm_pipe[6:0], cm_valid};
    dr_pipe <= {dr_pipe[6:0], dr_valid};
    cm_credit <= cm_pipe[3];
    dr_credit <= dr_pipe[3];
  end

  // Record what the block sends
  logic [255:0] cm_log [$];
  logic [ADDR_BITS-1:0] dr_addr_log [$];
  logic [511:0] dr_data_log [$];
  logic [63:0] dr_mask_log [$];
  int abort_count = 0;
  logic [2:0] last_cause;
  logic [7:0] last_tag;

  always @(posedge clk) begin
    if (cm_valid) begin
      cm_log.push_back(cm_flit);
    end
    if (dr_valid) begin
      dr_addr_log.push_back(dr_addr);
      dr_data_log.push_back(dr_data);
      dr_mask_log.push_back(dr_mask);
    end
    if (abort_valid) begin
      abort_count++;
      last_cause = abort_cause;
      last_tag = abort_tag;
      epoch = abort_epoch;
    end
  end

  // Check every load answer five cycles after its address
  typedef struct {
    int due;
    logic [511:0] data;
    logic [63:0] hit;
  } answer_t;

  answer_t answers [$];
  int answers_checked = 0;

  always @(posedge clk) begin
    if (answers.size() != 0 && answers[0].due == cycle) begin
      answer_t a;
      a = answers.pop_front();
      answers_checked++;
      if (ld_hit !== a.hit || ld_data !== a.data) begin
        fail($sformatf("load answer: hit %016h data %h, want hit %016h data %h", ld_hit, ld_data[63:0], a.hit, a.data[63:0]));
      end
    end else if (ld_hit !== '0 || ld_data !== '0) begin
      fail($sformatf("ld_hit %016h without a load", ld_hit));
    end
  end

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic store(input logic [ADDR_BITS-1:0] addr, input logic [511:0] data, input logic [63:0] mask);
    st_valid = 1'b1;
    st_addr = addr;
    st_data = data;
    st_mask = mask;
    st_commit = 1'b0;
    st_epoch = epoch;
    while (!st_ready) begin
      tick();
    end
    tick();
    st_valid = 1'b0;
  endtask

  task automatic commit();
    while (!st_commit_ready) begin
      tick();
    end
    st_valid = 1'b1;
    st_commit = 1'b1;
    st_mask = '0;
    st_epoch = epoch;
    while (!st_ready) begin
      tick();
    end
    tick();
    st_valid = 1'b0;
    st_commit = 1'b0;
  endtask

  // Present a load in the next cycle and queue its expected answer
  task automatic load(input logic [ADDR_BITS-1:0] addr, input logic [63:0] mask, input logic [511:0] data, input logic [63:0] hit);
    answer_t a;
    ld_valid = 1'b1;
    ld_addr = addr;
    ld_mask = mask;
    ld_epoch = epoch;
    a.due = cycle + 5;
    a.data = data;
    a.hit = hit;
    answers.push_back(a);
    tick();
    ld_valid = 1'b0;
  endtask

  task automatic snoop(input logic [1:0] kind, input logic [ADDR_BITS-1:0] addr, input logic [7:0] tag, input logic [255:0] flit);
    sn_valid = 1'b1;
    sn_type = kind;
    sn_addr = addr;
    sn_tag = tag;
    sn_flit = flit;
    while (!sn_ready) begin
      tick();
    end
    tick();
    sn_valid = 1'b0;
  endtask

  // Ring write with hop count zero, then wait for its response
  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
    @(posedge ring_clk);
    #0.1;
    ring_in = {2'd1, 6'd0, addr};
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
    #0.1;
    ring_in = data;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in = '0;
    while (!ring_out_valid) begin
      @(posedge ring_clk);
    end
    if (ring_out[13]) begin
      fail($sformatf("ring write to %02h answered with the error flag", addr));
    end
    @(posedge ring_clk);
  endtask

  function automatic logic [511:0] pattern(input int seed);
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = 32'(seed * 32'h9e3779b1 + i * 32'h85ebca6b);
    end
    return value;
  endfunction

  function automatic logic [511:0] bytes_of(input logic [511:0] data, input logic [63:0] mask);
    logic [511:0] value;
    for (int i = 0; i < 64; i++) begin
      value[8*i +: 8] = mask[i] ? data[8*i +: 8] : 8'd0;
    end
    return value;
  endfunction

  localparam int SEED_WORDS = (SEED_BITS + 15) / 16;

  logic [ADDR_BITS-1:0] line_addr [4];
  logic [511:0] line_data [4];
  logic [511:0] half_data;
  logic [511:0] merged;

  initial begin
    // Reset both domains
    $display("vsb_smoke_tb: reset");
    repeat (8) tick();
    ring_rst_n = 1'b1;
    repeat (2) tick();
    rst_n = 1'b1;
    while (!abort_valid) begin
      tick();
    end
    if (abort_cause != ABORT_RESET || abort_epoch != '0) begin
      fail($sformatf("reset report cause %0d epoch %0d", abort_cause, abort_epoch));
    end
    if (st_ready || sn_ready) begin
      fail("ready high in the cycle of the reset report");
    end
    epoch = '0;

    // Program seeds and the core number over the ring
    $display("vsb_smoke_tb: ring setup");
    for (int w = 0; w < SEED_WORDS; w++) begin
      ring_write(8'(w), 16'($urandom));
    end
    ring_write(8'h50, 16'd5);
    ring_write(8'h51, 16'd1);
    repeat (4) tick();

    // Store one line per bank, then load it back
    $display("vsb_smoke_tb: store and load on every bank");
    for (int b = 0; b < 4; b++) begin
      line_addr[b] = {26'(b + 3), 6'(b * 5), 2'(b), 6'd0};
      line_data[b] = pattern(b + 1);
    end
    for (int b = 0; b < 4; b++) begin
      store(line_addr[b], line_data[b], '1);
      load(line_addr[b], '1, line_data[b], '1);
    end
    repeat (10) tick();

    // A load in the same cycle as a store to a new line does not see it
    $display("vsb_smoke_tb: same-cycle store and load");
    st_valid = 1'b1;
    st_addr = {26'd77, 6'd9, 2'd2, 6'd0};
    st_data = pattern(50);
    st_mask = '1;
    st_epoch = epoch;
    load(st_addr, '1, '0, '0);
    st_valid = 1'b0;
    load({26'd77, 6'd9, 2'd2, 6'd0}, '1, pattern(50), '1);
    repeat (10) tick();

    // Two partial stores merge, and a load one cycle behind sees both
    $display("vsb_smoke_tb: partial stores");
    half_data = pattern(9);
    store(line_addr[1], half_data, 64'h0000_0000_ffff_ffff);
    store(line_addr[1], pattern(10), 64'hff00_0000_0000_0000);
    merged = line_data[1];
    for (int i = 0; i < 32; i++) begin
      merged[8*i +: 8] = half_data[8*i +: 8];
    end
    for (int i = 56; i < 64; i++) begin
      merged[8*i +: 8] = pattern(10) >> (8*i);
    end
    load(line_addr[1], 64'h0f0f_0f0f_0f0f_0f0f, bytes_of(merged, 64'h0f0f_0f0f_0f0f_0f0f), 64'h0f0f_0f0f_0f0f_0f0f);
    repeat (10) tick();
    load(line_addr[1], '1, merged, '1);
    repeat (10) tick();
    line_data[1] = merged;

    // Commit the chunk and drain its lines
    $display("vsb_smoke_tb: commit and drain");
    commit();
    while (cm_log.size() < 2 * SIG_FLITS + 1) begin
      tick();
    end
    if (cm_log[0][255:252] != CM_REQUEST || cm_log[0][7:2] != 6'd5) begin
      fail($sformatf("commit header %h", cm_log[0]));
    end
    snoop(SN_SUCCESS, '0, cm_log[0][7:0], '0);
    repeat (60) tick();
    if (dr_addr_log.size() != 5) begin
      fail($sformatf("%0d lines drained, want 5", dr_addr_log.size()));
    end
    foreach (dr_addr_log[i]) begin
      for (int b = 0; b < 4; b++) begin
        if (dr_addr_log[i] == line_addr[b] && (dr_mask_log[i] != '1 || dr_data_log[i] != line_data[b])) begin
          fail($sformatf("drained line %h differs", dr_addr_log[i]));
        end
      end
    end
    if (!st_commit_ready) begin
      fail("st_commit_ready low after the drain");
    end

    // A line snoop on a held line aborts the running chunk
    $display("vsb_smoke_tb: abort by line snoop");
    store(line_addr[2], pattern(20), '1);
    repeat (10) tick();
    snoop(SN_LINE, line_addr[2], '0, '0);
    repeat (10) tick();
    if (abort_count != 2 || last_cause != ABORT_SNOOP || epoch != 4'd1) begin
      fail($sformatf("abort count %0d cause %0d epoch %0d", abort_count, last_cause, epoch));
    end
    load(line_addr[2], '1, '0, '0);
    repeat (10) tick();

    // A stale store is dropped
    $display("vsb_smoke_tb: stale store");
    epoch = 4'd0;
    store(line_addr[3], pattern(30), '1);
    epoch = 4'd1;
    repeat (8) tick();
    load(line_addr[3], '1, '0, '0);
    repeat (10) tick();

    $display("vsb_smoke_tb: %0d load answers, %0d commit flits, %0d lines drained, %0d aborts", answers_checked, cm_log.size(), dr_addr_log.size(), abort_count);
    if (errors == 0) begin
      $display("vsb_smoke_tb: 1 passed, 0 failed");
    end else begin
      $display("vsb_smoke_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("vsb_smoke_tb: timeout");
    $display("vsb_smoke_tb: 0 passed, 1 failed");
    $finish;
  end

endmodule
