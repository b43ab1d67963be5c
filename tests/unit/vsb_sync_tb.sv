// Synchronizer test
module vsb_sync_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] d = '1;
  logic [2:0] q;
  logic [2:0] previous;
  int         errors = 0;

  vsb_sync #(.WIDTH(3)) dut (.*);

  always #5 clk = ~clk;

  initial begin
    // Hold zero in reset
    $display("vsb_sync_tb: reset");
    repeat (3) @(negedge clk);
    if (q !== 3'b000) begin
      $display("  in reset: q %b", q);
      errors++;
    end

    // Follow the input two edges later
    $display("vsb_sync_tb: delay");
    rst_n = 1'b1;
    previous = d;
    for (int n = 0; n < 500; n++) begin
      @(negedge clk);
      if (n > 0 && q !== previous) begin
        $display("  cycle %0d: q %b, want %b", n, q, previous);
        errors++;
      end

      // Change the input between edges; q shows it after the second edge
      previous = d;
      d = 3'($urandom);
    end

    if (errors == 0) begin
      $display("PASS vsb_sync_tb");
    end else begin
      $display("FAIL vsb_sync_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
