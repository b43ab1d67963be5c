// Register-ring node and register file test
module vsb_ring_node_tb;
  import vsb_pkg::*;

  localparam int SEED_WORDS = (SEED_BITS + 15) / 16;
  localparam int TIMEOUT = 400;

  // Clocks and raw resets
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic rst_pin_n = 1'b0;
  logic ring_rst_n;
  logic rst_n;

  always #2 ring_clk = ~ring_clk;
  always #0.45 clk = ~clk;

  vsb_reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_pin_n), .rst_n_out(ring_rst_n));
  vsb_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_pin_n), .rst_n_out(rst_n));

  // Ring
  logic [15:0] ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_out;
  logic        ring_out_valid;

  // Register port, with a response delay that the test can stretch
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [7:0]  reg_req_addr;
  logic [15:0] reg_req_wdata;
  logic        regs_rsp_valid;
  logic [15:0] regs_rsp_rdata;
  logic        regs_rsp_error;
  logic        node_rsp_valid;
  logic [15:0] node_rsp_rdata;
  logic        node_rsp_error;
  int          rsp_delay = 0;

  // Core-side inputs
  logic                  slots_free = 1'b0;
  logic [2:0]            slot0_state = '0;
  logic [2:0]            slot1_state = '0;
  logic [1:0]            chunk_count = '0;
  logic [EPOCH_BITS-1:0] epoch = '0;
  logic                  ev_commit = 1'b0;
  logic                  ev_abort = 1'b0;
  logic [2:0]            ev_abort_cause = '0;
  logic                  ev_stale_result = 1'b0;
  logic                  ev_stale_request = 1'b0;
  logic                  ev_recall = 1'b0;
  logic [SEED_BITS-1:0]  active_seeds;
  logic [5:0]            core_number;
  logic                  core_number_write;
  int                    core_number_writes;

  vsb_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_req_valid  (reg_req_valid),
    .reg_req_write  (reg_req_write),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (node_rsp_valid),
    .reg_rsp_rdata  (node_rsp_rdata),
    .reg_rsp_error  (node_rsp_error)
  );

  vsb_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .reg_req_valid    (reg_req_valid),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (regs_rsp_valid),
    .reg_rsp_rdata    (regs_rsp_rdata),
    .reg_rsp_error    (regs_rsp_error),
    .slots_free       (slots_free),
    .slot0_state      (slot0_state),
    .slot1_state      (slot1_state),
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

  // Count core number writes
  initial core_number_writes = 0;
  always @(posedge clk)
    if (core_number_write)
      core_number_writes++;

  // Hold the register response for rsp_delay cycles; core reset drops it
  logic        delayed_valid;
  logic [15:0] delayed_rdata;
  logic        delayed_error;
  int          delay_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
      delay_count <= 0;
    end else if (regs_rsp_valid) begin
      delayed_valid <= 1'b1;
      delayed_rdata <= regs_rsp_rdata;
      delayed_error <= regs_rsp_error;
      delay_count <= rsp_delay;
    end else if (delayed_valid) begin
      delay_count <= delay_count - 1;
      if (delay_count <= 1) begin
        delayed_valid <= 1'b0;
      end
    end
  end

  assign node_rsp_valid = rsp_delay == 0 ? regs_rsp_valid : delayed_valid && delay_count <= 1;
  assign node_rsp_rdata = rsp_delay == 0 ? regs_rsp_rdata : delayed_rdata;
  assign node_rsp_error = rsp_delay == 0 ? regs_rsp_error : delayed_error;

  // Count accesses, which must be single-cycle pulses
  int   errors = 0;
  int   accesses = 0;
  logic last_req_valid = 1'b0;

  always @(posedge clk) begin
    if (reg_req_valid) begin
      accesses++;
    end
    if (reg_req_valid && last_req_valid) begin
      $display("  reg_req_valid high for two cycles at %0t", $time);
      errors++;
    end
    last_req_valid = reg_req_valid;
  end

  // Note the withdrawn state, which only the reset cases reach
  int withdrawn_cycles = 0;

  always @(posedge clk) begin
    if (u_node.core_state.name() == "CORE_WITHDRAWN") begin
      withdrawn_cycles++;
    end
  end

  // Collect ring output flits with the ring cycle they appear in
  int          ring_cycle = 0;
  logic [15:0] out_flits [$];
  int          out_cycles [$];

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      out_flits.push_back(ring_out);
      out_cycles.push_back(ring_cycle);
    end
  end

  // Model of the register contents
  logic [15:0]          shadow_model [SEED_WORDS];
  logic [SEED_BITS-1:0] active_model;

  function automatic logic [SEED_BITS-1:0] shadow_flat();
    logic [SEED_BITS-1:0] flat;
    for (int i = 0; i < SEED_BITS; i++) begin
      flat[i] = shadow_model[i / 16][i % 16];
    end
    return flat;
  endfunction

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("  %0t %s: got %h, want %h", $time, what, got, want);
      errors++;
    end
  endtask

  // Send one packet, returning the ring cycle whose edge takes the header
  task automatic send_packet(input logic [15:0] header, input logic [15:0] data, output int cycle);
    @(negedge ring_clk);
    ring_in = header;
    ring_in_valid = 1'b1;
    cycle = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in = data;
    @(negedge ring_clk);
    ring_in = '0;
    ring_in_valid = 1'b0;
  endtask

  task automatic wait_flits(input int count, input string what);
    int waited;
    waited = 0;
    while (out_flits.size() < count && waited < TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (out_flits.size() < count) begin
      $display("  %0t %s: %0d flits after %0d ring cycles, want %0d", $time, what, out_flits.size(), TIMEOUT, count);
      errors++;
    end
  endtask

  // Make one access at this node and return the response packet
  task automatic access(input logic write, input logic [7:0] addr, input logic [15:0] wdata,
                        output logic [15:0] header, output logic [15:0] data, output int latency);
    int sent;
    out_flits.delete();
    out_cycles.delete();
    send_packet({1'b0, write, 6'd0, addr}, write ? wdata : 16'd0, sent);
    wait_flits(2, $sformatf("%s 0x%02h", write ? "write" : "read", addr));
    header = 16'hxxxx;
    data = 16'hxxxx;
    latency = -1;
    if (out_flits.size() >= 2) begin
      header = out_flits.pop_front();
      data = out_flits.pop_front();
      latency = out_cycles[0] - sent;
      if (out_cycles[1] != out_cycles[0] + 1) begin
        $display("  response flits not in consecutive cycles");
        errors++;
      end
    end
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [15:0] want_data, input logic want_error);
    logic [15:0] header;
    logic [15:0] data;
    int          latency;
    access(1'b0, addr, '0, header, data, latency);
    check($sformatf("read 0x%02h header", addr), 32'(header), 32'({2'b10, want_error, 5'b0, addr}));
    check($sformatf("read 0x%02h data", addr), 32'(data), 32'(want_data));
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [15:0] wdata, input logic want_error);
    logic [15:0] header;
    logic [15:0] data;
    int          latency;
    access(1'b1, addr, wdata, header, data, latency);
    check($sformatf("write 0x%02h header", addr), 32'(header), 32'({2'b11, want_error, 5'b0, addr}));
    check($sformatf("write 0x%02h data", addr), 32'(data), 32'(0));
  endtask

  // Pulse one event input for a number of core cycles
  task automatic pulse(input int which, input logic [2:0] cause, input int cycles);
    @(negedge clk);
    ev_abort_cause = cause;
    case (which)
      0: ev_commit = 1'b1;
      1: ev_abort = 1'b1;
      2: ev_stale_result = 1'b1;
      3: ev_stale_request = 1'b1;
      default: ev_recall = 1'b1;
    endcase
    repeat (cycles) @(negedge clk);
    ev_commit = 1'b0;
    ev_abort = 1'b0;
    ev_stale_result = 1'b0;
    ev_stale_request = 1'b0;
    ev_recall = 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_active_model(input string what);
    if (active_seeds !== active_model) begin
      $display("  %0t %s: active seeds differ from the model", $time, what);
      errors++;
    end
  endtask

  task automatic start_read(input logic [7:0] addr);
    int sent;
    out_flits.delete();
    out_cycles.delete();
    send_packet({2'b00, 6'd0, addr}, 16'd0, sent);
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL vsb_ring_node_tb: watchdog");
    $fatal(1);
  end

  initial begin
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] expected;
    int          latency;
    int          sent;
    int          accesses_before;

    // Leave both resets
    $display("vsb_ring_node_tb: reset");
    #50;
    ring_rst_pin_n = 1'b1;
    #13;
    rst_pin_n = 1'b1;
    #50;
    check("ring output in idle", 32'(out_flits.size()), 32'(0));

    // Forward requests with the hop count decreased, and responses unchanged,
    // each flit leaving on the edge after the one that takes it
    $display("vsb_ring_node_tb: forwarding");
    begin
      logic [15:0] packets [5][2];
      logic [15:0] wanted [5];
      packets[0] = '{{2'b00, 6'd5, 8'h12}, 16'h0000};
      packets[1] = '{{2'b01, 6'd1, 8'h00}, 16'hbeef};
      packets[2] = '{{2'b01, 6'd63, 8'hff}, 16'h1234};
      packets[3] = '{{2'b10, 1'b1, 5'd0, 8'h40}, 16'h5678};
      packets[4] = '{{2'b11, 1'b0, 5'd0, 8'h51}, 16'h0000};
      wanted[0] = {2'b00, 6'd4, 8'h12};
      wanted[1] = {2'b01, 6'd0, 8'h00};
      wanted[2] = {2'b01, 6'd62, 8'hff};
      wanted[3] = packets[3][0];
      wanted[4] = packets[4][0];
      accesses_before = accesses;
      for (int p = 0; p < 5; p++) begin
        out_flits.delete();
        out_cycles.delete();
        send_packet(packets[p][0], packets[p][1], sent);
        wait_flits(2, $sformatf("forward %0d", p));
        if (out_flits.size() >= 2) begin
          check($sformatf("forward %0d header", p), 32'(out_flits[0]), 32'(wanted[p]));
          check($sformatf("forward %0d data", p), 32'(out_flits[1]), 32'(packets[p][1]));
          check($sformatf("forward %0d latency", p), 32'(out_cycles[0] - sent), 32'(1));
          check($sformatf("forward %0d second flit", p), 32'(out_cycles[1] - out_cycles[0]), 32'(1));
        end
      end
      repeat (10) @(negedge ring_clk);
      check("flits after forwarding", 32'(out_flits.size()), 32'(2));
      check("accesses while forwarding", 32'(accesses - accesses_before), 32'(0));
    end

    // Write then read back every shadow seed word
    $display("vsb_ring_node_tb: shadow seeds");
    for (int w = 0; w < SEED_WORDS; w++) begin
      if (16 * w + 16 > SEED_BITS) begin
        write_expect(8'(w), 16'hffff, 1'b0);
        shadow_model[w] = 16'((1 << (SEED_BITS - 16 * w)) - 1);
      end else begin
        shadow_model[w] = 16'($urandom);
        write_expect(8'(w), shadow_model[w], 1'b0);
      end
    end
    for (int w = SEED_WORDS - 1; w >= 0; w--) begin
      read_expect(8'(w), shadow_model[w], 1'b0);
    end

    // Copy at once while the slots are free
    $display("vsb_ring_node_tb: seed copy");
    slots_free = 1'b1;
    write_expect(8'h51, 16'h0001, 1'b0);
    active_model = shadow_flat();
    expect_active_model("copy with free slots");
    read_expect(8'h51, 16'h0000, 1'b0);
    for (int w = 0; w < SEED_WORDS; w++) begin
      read_expect(8'h80 + 8'(w), shadow_model[w], 1'b0);
    end

    // Hold a copy until the slots are free
    slots_free = 1'b0;
    for (int w = 0; w < 4; w++) begin
      shadow_model[w] = ~shadow_model[w];
      write_expect(8'(w), shadow_model[w], 1'b0);
    end
    write_expect(8'h51, 16'h0000, 1'b0);
    read_expect(8'h51, 16'h0000, 1'b0);
    write_expect(8'h51, 16'hffff, 1'b0);
    read_expect(8'h51, 16'h0001, 1'b0);
    repeat (20) @(negedge clk);
    expect_active_model("copy waiting for the slots");
    read_expect(8'h80, active_model[15:0], 1'b0);
    shadow_model[7] = 16'h0bad;
    write_expect(8'h07, 16'h0bad, 1'b0);
    @(negedge clk);
    slots_free = 1'b1;
    @(negedge clk);
    slots_free = 1'b0;
    active_model = shadow_flat();
    expect_active_model("copy after the slots became free");
    read_expect(8'h51, 16'h0000, 1'b0);
    read_expect(8'h87, 16'h0bad, 1'b0);

    // Core number, status and size
    $display("vsb_ring_node_tb: core number and status");
    core_number_writes = 0;
    write_expect(8'h50, 16'hffe5, 1'b0);
    read_expect(8'h50, 16'h0025, 1'b0);
    check("core number", 32'(core_number), 32'h25);
    check("core number write pulses", 32'(core_number_writes), 32'd1);
    slot0_state = SLOT_PENDING;
    slot1_state = SLOT_DRAINING;
    chunk_count = 2'd2;
    epoch = 4'hb;
    read_expect(8'h52, {4'b0, 4'hb, 2'd2, 3'd5, 3'd4}, 1'b0);
    read_expect(8'h53, 16'(SIG_BITS), 1'b0);

    // Unmapped addresses and read-only registers
    $display("vsb_ring_node_tb: errors");
    begin
      logic [7:0] unmapped [8];
      unmapped = '{8'(SEED_WORDS), 8'h4f, 8'h54, 8'h5f, 8'h68, 8'h7f, 8'h80 + 8'(SEED_WORDS), 8'hff};
      for (int i = 0; i < 8; i++) begin
        read_expect(unmapped[i], 16'h0000, 1'b1);
        write_expect(unmapped[i], 16'hffff, 1'b1);
      end
    end
    write_expect(8'h52, 16'hffff, 1'b1);
    write_expect(8'h53, 16'hffff, 1'b1);
    write_expect(8'h80, 16'h1111, 1'b1);
    expect_active_model("write to an active seed");
    read_expect(8'h53, 16'(SIG_BITS), 1'b0);

    // Count every kind of event
    $display("vsb_ring_node_tb: counters");
    pulse(0, ABORT_NONE, 3);
    pulse(1, ABORT_SNOOP, 2);
    pulse(1, ABORT_TIMEOUT, 3);
    pulse(1, ABORT_SIGNATURE, 4);
    pulse(1, ABORT_FAILURE, 1);
    pulse(1, ABORT_OVERFLOW, 6);
    pulse(1, ABORT_RESET, 5);
    pulse(1, ABORT_NONE, 5);
    pulse(2, ABORT_NONE, 7);
    pulse(3, ABORT_NONE, 8);
    pulse(4, ABORT_NONE, 9);
    read_expect(8'h60, 16'd3, 1'b0);
    read_expect(8'h61, 16'd5, 1'b0);
    read_expect(8'h62, 16'd4, 1'b0);
    read_expect(8'h63, 16'd1, 1'b0);
    read_expect(8'h64, 16'd6, 1'b0);
    read_expect(8'h65, 16'd7, 1'b0);
    read_expect(8'h66, 16'd8, 1'b0);
    read_expect(8'h67, 16'd9, 1'b0);
    write_expect(8'h62, 16'h1234, 1'b0);
    read_expect(8'h62, 16'd0, 1'b0);
    read_expect(8'h63, 16'd1, 1'b0);

    // Wrap a counter
    pulse(0, ABORT_NONE, 65536 + 2);
    read_expect(8'h60, 16'd5, 1'b0);

    // Core reset keeps the settings and clears the counters
    $display("vsb_ring_node_tb: core reset");
    @(negedge clk);
    rst_pin_n = 1'b0;
    #100;

    // Answer at once with an error while the core is in reset, and ignore the write
    accesses_before = accesses;
    access(1'b1, 8'h05, 16'h7777, header, data, latency);
    check("write in core reset header", 32'(header), 32'({2'b11, 1'b1, 5'b0, 8'h05}));
    check("accesses in core reset", 32'(accesses - accesses_before), 32'(0));
    if (latency > 6) begin
      $display("  answer in core reset took %0d ring cycles", latency);
      errors++;
    end
    access(1'b0, 8'h50, 16'h0000, header, data, latency);
    check("read in core reset header", 32'(header), 32'({2'b10, 1'b1, 5'b0, 8'h50}));
    check("read in core reset data", 32'(data), 32'(0));
    rst_pin_n = 1'b1;
    #50;
    read_expect(8'h05, shadow_model[5], 1'b0);
    read_expect(8'h50, 16'h0025, 1'b0);
    read_expect(8'h85, active_model[16*5 +: 16], 1'b0);
    read_expect(8'h51, 16'h0000, 1'b0);
    read_expect(8'h60, 16'd0, 1'b0);
    read_expect(8'h67, 16'd0, 1'b0);
    expect_active_model("after core reset");

    // Core reset during an access answers with an error; the next access works
    $display("vsb_ring_node_tb: core reset during an access");
    rsp_delay = 150;
    accesses_before = accesses;
    start_read(8'h01);
    wait (accesses != accesses_before);
    #10;
    rst_pin_n = 1'b0;
    #40;
    rst_pin_n = 1'b1;
    wait_flits(2, "read cut by core reset");
    #50;
    if (out_flits.size() >= 2) begin
      check("read cut by core reset header", 32'(out_flits[0]), 32'({2'b10, 1'b1, 5'b0, 8'h01}));
      check("read cut by core reset data", 32'(out_flits[1]), 32'(0));
    end
    read_expect(8'h02, shadow_model[2], 1'b0);
    rsp_delay = 0;
    read_expect(8'h03, shadow_model[3], 1'b0);

    // A core reset too short for the ring side still answers, and the next access works
    $display("vsb_ring_node_tb: short core reset during an access");
    rsp_delay = 150;
    accesses_before = accesses;
    start_read(8'h04);
    wait (accesses != accesses_before);
    #10;
    @(negedge clk);
    rst_pin_n = 1'b0;
    @(negedge clk);
    rst_pin_n = 1'b1;
    wait_flits(2, "read cut by a short core reset");
    if (out_flits.size() >= 2) begin
      if (out_flits[0] == {2'b10, 1'b1, 5'b0, 8'h04}) begin
        $display("vsb_ring_node_tb: answered with an error");
        check("short reset error data", 32'(out_flits[1]), 32'(0));
      end else begin
        $display("vsb_ring_node_tb: answered with data");
        check("short reset header", 32'(out_flits[0]), 32'({2'b10, 1'b0, 5'b0, 8'h04}));
        check("short reset data", 32'(out_flits[1]), 32'(shadow_model[4]));
      end
    end
    rsp_delay = 0;
    read_expect(8'h06, shadow_model[6], 1'b0);

    // Ring reset in the middle of a packet: no access, no output, the core runs on
    $display("vsb_ring_node_tb: ring reset in a packet");
    accesses_before = accesses;
    out_flits.delete();
    @(negedge ring_clk);
    ring_in = {2'b01, 6'd0, 8'h05};
    ring_in_valid = 1'b1;
    ring_rst_pin_n = 1'b0;
    @(negedge ring_clk);
    ring_in = 16'h5555;
    fork
      pulse(0, ABORT_NONE, 40);
      for (int n = 0; n < 8; n++) begin
        @(negedge ring_clk);
        ring_in = n % 2 == 0 ? {2'b01, 6'd0, 8'h06} : 16'haaaa;
      end
    join
    ring_in_valid = 1'b0;
    ring_rst_pin_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    check("flits around ring reset", 32'(out_flits.size()), 32'(0));
    check("accesses around ring reset", 32'(accesses - accesses_before), 32'(0));
    read_expect(8'h05, shadow_model[5], 1'b0);
    read_expect(8'h06, shadow_model[6], 1'b0);
    read_expect(8'h60, 16'd40, 1'b0);

    // Ring reset during an access: the late answer never completes the next request
    $display("vsb_ring_node_tb: ring reset during an access");
    rsp_delay = 150;
    accesses_before = accesses;
    start_read(8'h01);
    wait (accesses != accesses_before);
    #10;
    ring_rst_pin_n = 1'b0;
    #20;
    ring_rst_pin_n = 1'b1;
    #20;
    check("flits after ring reset in an access", 32'(out_flits.size()), 32'(0));
    check("withdrawn requests seen", 32'(withdrawn_cycles > 0), 32'(1));
    check("distinct words for the late answer", 32'(shadow_model[1] != shadow_model[2]), 32'(1));
    read_expect(8'h02, shadow_model[2], 1'b0);
    rsp_delay = 0;
    read_expect(8'h03, shadow_model[3], 1'b0);

    if (errors == 0) begin
      $display("PASS vsb_ring_node_tb");
    end else begin
      $display("FAIL vsb_ring_node_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
