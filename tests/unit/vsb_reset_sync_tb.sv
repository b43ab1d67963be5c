// Reset synchronizer test
module vsb_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic rst_n_out;
  int   errors = 0;

  vsb_reset_sync dut (.*);

  always #5 clk = ~clk;

  task automatic expect_after(input logic level, input int edges);
    for (int n = 1; n <= edges; n++) begin
      @(posedge clk);
      #1;
      if (n < edges && rst_n_out === level) begin
        $display("  output reached %b after %0d edges, want %0d", level, n, edges);
        errors++;
      end
    end
    if (rst_n_out !== level) begin
      $display("  output %b after %0d edges, want %b", rst_n_out, edges, level);
      errors++;
    end
  endtask

  initial begin
    // Assert from the pin
    $display("vsb_reset_sync_tb: assert and release");
    repeat (4) @(posedge clk);
    #3;
    rst_n_in = 1'b1;
    expect_after(1'b1, 2);
    repeat (3) @(posedge clk);
    #3;
    rst_n_in = 1'b0;
    expect_after(1'b0, 2);
    #3;
    rst_n_in = 1'b1;
    expect_after(1'b1, 2);

    if (errors == 0) begin
      $display("PASS vsb_reset_sync_tb");
    end else begin
      $display("FAIL vsb_reset_sync_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
