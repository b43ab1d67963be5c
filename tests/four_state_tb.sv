// Four-state reset and traffic check
`timescale 1ns/1ps

module four_state_tb;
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

  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  int cycle = 0;
  int errors = 0;
  bit checking = 0;
  int unknown_loads = 0;
  logic [EPOCH_BITS-1:0] epoch = '0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Check the control outputs at every edge of their clock
  always @(posedge clk) begin
    if (checking && $isunknown({st_ready, st_commit_ready, sn_ready, abort_valid, abort_cause, cm_valid, dr_valid, ld_hit}))
      fail($sformatf("unknown control output: st_ready %b st_commit_ready %b sn_ready %b abort_valid %b abort_cause %b cm_valid %b dr_valid %b ld_hit %h",
                     st_ready, st_commit_ready, sn_ready, abort_valid, abort_cause, cm_valid, dr_valid, ld_hit));
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid))
      fail("unknown control output: ring_out_valid");
  end

  // Return every commit and drain credit four cycles later
  logic [7:0] cm_pipe = '0;
  logic [7:0] dr_pipe = '0;

  always @(posedge clk) begin
    cm_pipe <= {cm_pipe[6:0], cm_valid === 1'b1};
    dr_pipe <= {dr_pipe[6:0], dr_valid === 1'b1};
    cm_credit <= cm_pipe[3];
    dr_credit <= dr_pipe[3];
  end

  // Follow commit packets, drains and aborts
  int cm_flits = 0;
  int drains = 0;
  int aborts = 0;
  int packet_left = 0;
  logic [7:0] request_tag [$];
  logic [2:0] last_cause = '0;

  always @(posedge clk) begin
    if (cm_valid === 1'b1) begin
      cm_flits++;
      if (packet_left != 0)
        packet_left--;
      else if (cm_flit[255:252] == CM_REQUEST) begin
        request_tag.push_back(cm_flit[7:0]);
        packet_left = 2 * SIG_FLITS;
      end
    end
    if (dr_valid === 1'b1)
      drains++;
    if (abort_valid === 1'b1 && abort_cause !== ABORT_RESET) begin
      aborts++;
      last_cause = abort_cause;
      epoch = abort_epoch;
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
    for (int i = 0; i < 200 && st_ready !== 1'b1; i++)
      tick();
    tick();
    st_valid = 1'b0;
  endtask

  task automatic commit();
    for (int i = 0; i < 2000 && st_commit_ready !== 1'b1; i++)
      tick();
    st_valid = 1'b1;
    st_commit = 1'b1;
    st_mask = '0;
    st_epoch = epoch;
    for (int i = 0; i < 200 && st_ready !== 1'b1; i++)
      tick();
    tick();
    st_valid = 1'b0;
    st_commit = 1'b0;
  endtask

  task automatic load(input logic [ADDR_BITS-1:0] addr, input logic [63:0] mask);
    ld_valid = 1'b1;
    ld_addr = addr;
    ld_mask = (unknown_loads > 0) ? 'x : mask;
    if (unknown_loads > 0)
      unknown_loads--;
    ld_epoch = epoch;
    tick();
    ld_valid = 1'b0;
  endtask

  task automatic snoop(input logic [1:0] kind, input logic [ADDR_BITS-1:0] addr, input logic [7:0] tag, input logic [255:0] flit);
    sn_valid = 1'b1;
    sn_type = kind;
    sn_addr = addr;
    sn_tag = tag;
    sn_flit = flit;
    for (int i = 0; i < 200 && sn_ready !== 1'b1; i++)
      tick();
    tick();
    sn_valid = 1'b0;
  endtask

  task automatic wait_result_due(input int count);
    for (int i = 0; i < 2000 && (request_tag.size() < count || packet_left != 0); i++)
      tick();
  endtask

  // Ring access with hop count zero, answered on ring_out
  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [15:0] data, output logic [15:0] answer);
    @(posedge ring_clk);
    #0.1;
    ring_in = {write ? 2'd1 : 2'd0, 6'd0, addr};
    ring_in_valid = 1'b1;
    @(posedge ring_clk);
    #0.1;
    ring_in = write ? data : 16'h0;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in = '0;
    for (int i = 0; i < 200 && ring_out_valid !== 1'b1; i++)
      @(posedge ring_clk);
    if (ring_out[13] !== 1'b0)
      fail($sformatf("ring access to %02h answered with flag %b", addr, ring_out[13]));
    @(posedge ring_clk);
    answer = ring_out;
    @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    ring_access(1'b1, addr, data, unused);
  endtask

  function automatic logic [511:0] pattern(input int seed);
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = 32'(seed * 32'h9e3779b1 + i * 32'h85ebca6b);
    return value;
  endfunction

  function automatic logic [ADDR_BITS-1:0] line(input int tag, input int set, input int bank);
    return {26'(tag), 6'(set), 2'(bank), 6'd0};
  endfunction

  localparam int SEED_WORDS = (SEED_BITS + 15) / 16;

  logic [15:0] value;

  initial begin
    // Drive ld_mask unknown for the first three loads to see the check fail
    if ($test$plusargs("unknown_input"))
      unknown_loads = 3;

    // Reset both domains
    $display("four_state_tb: reset");
    repeat (10) tick();
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    for (int i = 0; i < 40 && !(abort_valid === 1'b1 && abort_cause === ABORT_RESET); i++)
      tick();
    if (!(abort_valid === 1'b1 && abort_cause === ABORT_RESET))
      fail("no abort with cause reset after the reset");
    epoch = '0;

    // Wait for the ring domain's synchronizer, since ring_in is ignored in reset
    repeat (4) @(posedge ring_clk);

    // Set the core number, then every later edge is checked
    $display("four_state_tb: core number");
    ring_write(8'h50, 16'h002a);
    checking = 1;

    // Load the seeds and copy them
    $display("four_state_tb: %0d seed words and the copy", SEED_WORDS);
    for (int w = 0; w < SEED_WORDS; w++)
      ring_write(8'(w), pattern(w)[15:0]);
    ring_write(8'h51, 16'h0001);
    value = 16'h0001;
    for (int i = 0; i < 20 && value[0] !== 1'b0; i++)
      ring_access(1'b0, 8'h51, 16'h0, value);
    if (value[0] !== 1'b0)
      fail($sformatf("seed copy still pending: command reads %b", value));

    // Stores on every bank, full and partial, with loads behind them
    $display("four_state_tb: stores and loads on every bank (cycle %0d)", cycle);
    for (int i = 0; i < 16; i++) begin
      store(line(i + 5, 3 * i, i % 4), pattern(100 + i), (i % 3 == 0) ? 64'h0000_ffff_0000_00ff : '1);
      load(line(i + 5, 3 * i, i % 4), '1);
    end
    for (int i = 0; i < 16; i++)
      load(line(i + 5, 3 * i, i % 4), 64'h0f0f_0f0f_f0f0_f0f0);
    load(line(900, 1, 1), '1);
    snoop(SN_LINE, line(901, 2, 2), '0, '0);
    repeat (10) tick();

    // Commit, answer with success and drain
    $display("four_state_tb: commit and drain (cycle %0d)", cycle);
    commit();
    store(line(40, 7, 3), pattern(7), '1);
    wait_result_due(1);
    snoop(SN_SUCCESS, '0, request_tag[0], '0);
    for (int i = 0; i < 400 && drains < 16; i++)
      tick();
    if (drains != 16)
      fail($sformatf("%0d lines drained, expected 16", drains));

    // Abort the running chunk by a line snoop on its read signature
    $display("four_state_tb: abort by line snoop (cycle %0d)", cycle);
    load(line(41, 8, 0), '1);
    repeat (8) tick();
    snoop(SN_LINE, line(41, 8, 0), '0, '0);
    repeat (10) tick();
    if (aborts != 1 || last_cause != ABORT_SNOOP)
      fail($sformatf("%0d aborts, last cause %0d, expected one by snoop", aborts, last_cause));

    // Commit again and fail it
    $display("four_state_tb: commit failure (cycle %0d)", cycle);
    store(line(42, 9, 1), pattern(9), '1);
    store(line(43, 9, 2), pattern(10), 64'h00ff);
    commit();
    wait_result_due(2);
    snoop(SN_FAILURE, '0, request_tag[1], '0);
    repeat (20) tick();
    if (aborts != 2 || last_cause != ABORT_FAILURE)
      fail($sformatf("%0d aborts, last cause %0d, expected a second by failure", aborts, last_cause));

    // Status and a counter over the ring
    ring_access(1'b0, 8'h52, 16'h0, value);
    ring_access(1'b0, 8'h60, 16'h0, value);
    repeat (10) tick();

    $display("four_state_tb: %0d cycles, %0d commit flits, %0d lines drained, %0d aborts", cycle, cm_flits, drains, aborts);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else begin
      $display("four_state_tb: %0d errors", errors);
      $error("FOUR-STATE FAIL");
    end
    $finish;
  end

  initial begin
    #40000;
    $display("four_state_tb: watchdog");
    $error("FOUR-STATE FAIL");
    $finish;
  end

endmodule
