// Clock gate wrapper test
module vsb_icg_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   pulses = 0;
  int   expected = 0;
  int   errors = 0;

  vsb_icg dut (.*);

  always #5 clk = ~clk;

  // Count gated pulses, which may only rise with the clock. The latch is
  // unknown until the clock first falls, so an unknown edge is not counted.
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      pulses++;
    end
    if (!clk) begin
      $display("  gated clock rose while the clock was low at %0t", $time);
      errors++;
    end
  end

  always @(negedge gated_clk) begin
    if (clk) begin
      $display("  gated clock fell while the clock was high at %0t", $time);
      errors++;
    end
  end

  initial begin
    $display("vsb_icg_tb: random enables");
    for (int n = 0; n < 2000; n++) begin
      logic on;
      @(negedge clk);
      #1;
      enable = 1'($urandom);
      test_enable = ($urandom % 8) == 0;
      on = enable | test_enable;
      if (on) begin
        expected++;
      end

      // Toggle the enables while the clock is high; the latch must ignore it
      @(posedge clk);
      #2;
      enable = 1'($urandom);
      test_enable = 1'($urandom);
      #1;
      if (gated_clk !== on) begin
        $display("  pulse %0d: gated clock %b, want %b", n, gated_clk, on);
        errors++;
      end
    end
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b0;
    #20;
    if (pulses != expected) begin
      $display("  %0d pulses, want %0d", pulses, expected);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS vsb_icg_tb");
    end else begin
      $display("FAIL vsb_icg_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
