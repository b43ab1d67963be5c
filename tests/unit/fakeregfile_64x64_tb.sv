// Byte-valid register file model test
module fakeregfile_64x64_tb;

  logic        clk = 1'b0;
  logic        ren_in = 1'b0;
  logic [5:0]  raddr_in = '0;
  logic [63:0] rdata_out;
  logic        wen_in = 1'b0;
  logic [5:0]  waddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] wmask_in = '0;
  logic [63:0] expected [64];
  logic [63:0] held;
  int          errors = 0;

  fakeregfile_64x64 dut (
    .rdata_out (rdata_out),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .rclk      (clk),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .wen_in    (wen_in),
    .wclk      (clk)
  );

  always #1 clk = ~clk;

  task automatic cycle(input logic ren, input logic [5:0] raddr, input logic wen, input logic [5:0] waddr,
                       input logic [63:0] wdata, input logic [63:0] wmask);
    @(negedge clk);
    ren_in = ren;
    raddr_in = raddr;
    wen_in = wen;
    waddr_in = waddr;
    wdata_in = wdata;
    wmask_in = wmask;
    @(negedge clk);
    ren_in = 1'b0;
    wen_in = 1'b0;
  endtask

  task automatic check(input string what, input logic [63:0] want);
    if (rdata_out !== want) begin
      $display("  %s: got %h, want %h", what, rdata_out, want);
      errors++;
    end
  endtask

  initial begin
    // Write every word in full
    $display("fakeregfile_64x64_tb: full writes");
    for (int a = 0; a < 64; a++) begin
      expected[a] = {$urandom, $urandom};
      cycle(1'b0, '0, 1'b1, 6'(a), expected[a], '1);
    end
    for (int a = 0; a < 64; a++) begin
      cycle(1'b1, 6'(a), 1'b0, '0, '0, '0);
      check($sformatf("read %0d", a), expected[a]);
    end

    // Write under random masks
    $display("fakeregfile_64x64_tb: masked writes");
    for (int n = 0; n < 400; n++) begin
      logic [5:0]  addr;
      logic [63:0] data;
      logic [63:0] mask;
      addr = 6'($urandom);
      data = {$urandom, $urandom};
      mask = {$urandom, $urandom};
      expected[addr] = (expected[addr] & ~mask) | (data & mask);
      cycle(1'b0, '0, 1'b1, addr, data, mask);
      addr = 6'($urandom);
      cycle(1'b1, addr, 1'b0, '0, '0, '0);
      check($sformatf("masked read %0d", addr), expected[addr]);
    end

    // Read old data when the same word is written in that edge
    $display("fakeregfile_64x64_tb: read during write");
    cycle(1'b1, 6'd5, 1'b1, 6'd5, ~expected[5], '1);
    check("old data", expected[5]);
    expected[5] = ~expected[5];
    cycle(1'b1, 6'd5, 1'b0, '0, '0, '0);
    check("new data", expected[5]);

    // Hold without read enable
    $display("fakeregfile_64x64_tb: hold");
    held = rdata_out;
    for (int n = 0; n < 20; n++) begin
      cycle(1'b0, 6'($urandom), 1'b1, 6'd5, {$urandom, $urandom}, '0);
      check("hold", held);
    end
    cycle(1'b1, 6'd5, 1'b0, '0, '0, '0);
    check("zero mask writes nothing", expected[5]);

    if (errors == 0) begin
      $display("PASS fakeregfile_64x64_tb");
    end else begin
      $display("FAIL fakeregfile_64x64_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
