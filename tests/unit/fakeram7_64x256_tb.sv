// Line SRAM model test
module fakeram7_64x256_tb;

  localparam int WIDTH = 256;

  logic             clk = 1'b0;
  logic             ce_in = 1'b0;
  logic             we_in = 1'b0;
  logic [5:0]       addr_in = '0;
  logic [WIDTH-1:0] wd_in = '0;
  logic [WIDTH-1:0] rd_out;
  logic [WIDTH-1:0] expected [64];
  logic [WIDTH-1:0] held;
  int               errors = 0;

  fakeram7_64x256 dut (.*);

  always #1 clk = ~clk;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++) begin
      word[i] = 1'($urandom);
    end
    return word;
  endfunction

  task automatic cycle(input logic ce, input logic we, input logic [5:0] addr, input logic [WIDTH-1:0] data);
    @(negedge clk);
    ce_in = ce;
    we_in = we;
    addr_in = addr;
    wd_in = data;
    @(negedge clk);
    ce_in = 1'b0;
  endtask

  task automatic check(input string what, input logic [WIDTH-1:0] want);
    if (rd_out !== want) begin
      $display("  %s: got %h, want %h", what, rd_out, want);
      errors++;
    end
  endtask

  initial begin
    // Write every word
    $display("fakeram7_64x256_tb: write");
    for (int a = 0; a < 64; a++) begin
      expected[a] = random_word();
      cycle(1'b1, 1'b1, 6'(a), expected[a]);
    end

    // Read every word
    $display("fakeram7_64x256_tb: read");
    for (int a = 63; a >= 0; a--) begin
      cycle(1'b1, 1'b0, 6'(a), random_word());
      check($sformatf("read %0d", a), expected[a]);
    end

    // Hold without enable and during writes
    $display("fakeram7_64x256_tb: hold");
    cycle(1'b1, 1'b0, 6'd9, '0);
    held = rd_out;
    for (int n = 0; n < 20; n++) begin
      cycle(1'b0, 1'($urandom), 6'($urandom), random_word());
      check("hold without enable", held);
    end
    expected[9] = random_word();
    cycle(1'b1, 1'b1, 6'd9, expected[9]);
    check("hold during write", held);
    cycle(1'b1, 1'b0, 6'd9, '0);
    check("read after write", expected[9]);

    // Ignore a write without enable
    cycle(1'b0, 1'b1, 6'd10, ~expected[10]);
    cycle(1'b1, 1'b0, 6'd10, '0);
    check("write without enable", expected[10]);

    if (errors == 0) begin
      $display("PASS fakeram7_64x256_tb");
    end else begin
      $display("FAIL fakeram7_64x256_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
