// Bank-way memories test
module vsb_way_mem_tb;

  logic         clk = 1'b0;
  logic         line_ce = 1'b0;
  logic         line_we = 1'b0;
  logic [5:0]   line_addr = '0;
  logic [511:0] line_wdata = '0;
  logic [511:0] line_rdata;
  logic         tag_ce = 1'b0;
  logic         tag_we = 1'b0;
  logic [5:0]   tag_addr = '0;
  logic [27:0]  tag_wdata = '0;
  logic [27:0]  tag_rdata;
  logic         bv_rd_en = 1'b0;
  logic [5:0]   bv_rd_addr = '0;
  logic [63:0]  bv_rd_data;
  logic         bv_wr_en = 1'b0;
  logic [5:0]   bv_wr_addr = '0;
  logic [63:0]  bv_wr_data = '0;
  logic [63:0]  bv_wr_mask = '0;
  logic [511:0] lines [64];
  logic [27:0]  tags [64];
  logic [63:0]  valid [64];
  int           errors = 0;

  vsb_way_mem dut (.*);

  always #1 clk = ~clk;

  task automatic check(input string what, input logic [511:0] got, input logic [511:0] want);
    if (got !== want) begin
      $display("  %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  initial begin
    // Fill all three memories in the same cycles
    $display("vsb_way_mem_tb: write");
    for (int a = 0; a < 64; a++) begin
      for (int i = 0; i < 512; i += 32) begin
        lines[a][i +: 32] = $urandom;
      end
      tags[a] = 28'($urandom);
      valid[a] = {$urandom, $urandom};
      @(negedge clk);
      line_ce = 1'b1;
      line_we = 1'b1;
      line_addr = 6'(a);
      line_wdata = lines[a];
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = 6'(a);
      tag_wdata = tags[a];
      bv_wr_en = 1'b1;
      bv_wr_addr = 6'(a);
      bv_wr_data = valid[a];
      bv_wr_mask = '1;
    end
    @(negedge clk);
    line_ce = 1'b0;
    tag_ce = 1'b0;
    bv_wr_en = 1'b0;

    // Check that each half sits in its own macro, under the names the flow uses
    $display("vsb_way_mem_tb: macro names");
    for (int a = 0; a < 64; a++) begin
      check("low macro", 512'(dut.u_line_lo.u_macro.mem[a]), 512'(lines[a][255:0]));
      check("high macro", 512'(dut.u_line_hi.u_macro.mem[a]), 512'(lines[a][511:256]));
      check("tag macro", 512'(dut.u_tag.u_macro.mem[a]), 512'(tags[a]));
      check("valid macro", 512'(dut.u_valid.u_macro.mem[a]), 512'(valid[a]));
    end

    // Read back through the ports, with masked byte-valid writes on the side
    $display("vsb_way_mem_tb: read");
    for (int a = 0; a < 64; a++) begin
      logic [63:0] data;
      logic [63:0] mask;
      data = {$urandom, $urandom};
      mask = {$urandom, $urandom};
      @(negedge clk);
      line_ce = 1'b1;
      line_we = 1'b0;
      line_addr = 6'(a);
      tag_ce = 1'b1;
      tag_we = 1'b0;
      tag_addr = 6'(a);
      bv_rd_en = 1'b1;
      bv_rd_addr = 6'(a);
      bv_wr_en = 1'b1;
      bv_wr_addr = 6'(63 - a);
      bv_wr_data = data;
      bv_wr_mask = mask;
      @(negedge clk);
      line_ce = 1'b0;
      tag_ce = 1'b0;
      bv_rd_en = 1'b0;
      bv_wr_en = 1'b0;
      check($sformatf("line %0d", a), line_rdata, lines[a]);
      check($sformatf("tag %0d", a), 512'(tag_rdata), 512'(tags[a]));
      check($sformatf("valid %0d", a), 512'(bv_rd_data), 512'(valid[a]));
      valid[63 - a] = (valid[63 - a] & ~mask) | (data & mask);
    end
    for (int a = 0; a < 64; a++) begin
      check("masked valid", 512'(dut.u_valid.u_macro.mem[a]), 512'(valid[a]));
    end

    if (errors == 0) begin
      $display("PASS vsb_way_mem_tb");
    end else begin
      $display("FAIL vsb_way_mem_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
