// Scan shift through every chain
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int RING_CHAIN = 31;
  localparam realtime PERIOD = 10.0;
  localparam int MARKER_STEP = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int half;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  // Hold every functional input open, so that a path from one into a chain shows as x
  vsb dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b0),
    .ring_rst_n (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks shift at 100 MHz; the ring clock runs 3 ns behind the core clock
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #3.0;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Shift a walking one, then a walking zero, each placed at its own cycle on each chain,
  // so that links crossed between chains show as well as broken or inverted ones
  function automatic logic pattern(int chain, int cycle);
    int marker = chain * MARKER_STEP;
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < half) begin
      return cycle == marker;
    end
    return cycle != half + marker;
  endfunction

  // Read the chain table of the stitching step
  initial begin
    string file_name;
    string header;
    string domain;
    string first;
    string last;
    int channel;
    int chain;
    int chain_length;
    int chain_inverted;
    int longest;
    int found;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    end
    channel = $fopen(file_name, "r");
    if (channel == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", file_name);
    end
    void'($fgets(header, channel));
    longest = 0;
    found = 0;
    foreach (length[i]) begin
      length[i] = -1;
    end
    while ($fscanf(channel, "%d %s %d %d %s %s", chain, domain, chain_length, chain_inverted, first, last) == 6) begin
      if (chain < 0 || chain >= CHAINS || length[chain] != -1) begin
        $fatal(1, "scan_shift_tb: chain %0d is out of range or listed twice", chain);
      end
      if ((chain == RING_CHAIN) != (domain == "ring_clk")) begin
        $fatal(1, "scan_shift_tb: chain %0d is on %s", chain, domain);
      end
      if (chain_inverted != chain_length % 2) begin
        $fatal(1, "scan_shift_tb: chain %0d has %0d flops but inversion %0d", chain, chain_length, chain_inverted);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
      longest = chain_length > longest ? chain_length : longest;
      found++;
    end
    $fclose(channel);
    if (found != CHAINS) begin
      $fatal(1, "scan_shift_tb: %s lists %0d chains, not %0d", file_name, found, CHAINS);
    end
    half = longest + CHAINS * MARKER_STEP + 8;
    cycles = 2 * half + longest;
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
  end

  // Compare a scan output after its clock's edge with the bit that entered the chain a length ago, then drive the next bit
  task automatic shift_cycle(int chain, int cycle);
    logic expected;
    if (cycle + 1 >= length[chain]) begin
      expected = pattern(chain, cycle + 1 - length[chain]) ^ inverted[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 4) begin
          $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
        errors[chain]++;
      end
    end
    scan_in[chain] = pattern(chain, cycle + 1);
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
  end

  // Shift the core chains on clk
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != RING_CHAIN) begin
          shift_cycle(chain, cycle);
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift_tb: core chains at cycle %0d", cycle);
      end
    end
    core_done = 1'b1;
  end

  // Shift the ring chain on ring_clk
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge ring_clk);
      shift_cycle(RING_CHAIN, cycle);
    end
    ring_done = 1'b1;
  end

  // Stop a shift that hangs, such as one on a clock that never toggles
  initial begin
    wait (cycles > 0);
    #((cycles + 100) * PERIOD);
    $fatal(1, "SCAN-SHIFT FAIL: the shift did not end within %0d cycles", cycles + 100);
  end

  // Report every chain and the verdict
  initial begin
    int failed;
    wait (core_done && ring_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %2d on %s, %4d flops, inverted %0d: %0d of %0d bits wrong",
               chain, chain == RING_CHAIN ? "ring_clk" : "clk", length[chain], inverted[chain], errors[chain], checked[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
