// Bank-way memories
module vsb_way_mem (
  input  logic         clk,

  // Line data
  input  logic         line_ce,
  input  logic         line_we,
  input  logic [5:0]   line_addr,
  input  logic [511:0] line_wdata,
  output logic [511:0] line_rdata,

  // Tag and state
  input  logic         tag_ce,
  input  logic         tag_we,
  input  logic [5:0]   tag_addr,
  input  logic [27:0]  tag_wdata,
  output logic [27:0]  tag_rdata,

  // Byte-valid bits
  input  logic         bv_rd_en,
  input  logic [5:0]   bv_rd_addr,
  output logic [63:0]  bv_rd_data,
  input  logic         bv_wr_en,
  input  logic [5:0]   bv_wr_addr,
  input  logic [63:0]  bv_wr_data,
  input  logic [63:0]  bv_wr_mask
);

  // Low half of the line
  vsb_ram_line u_line_lo (
    .clk   (clk),
    .ce    (line_ce),
    .we    (line_we),
    .addr  (line_addr),
    .wdata (line_wdata[255:0]),
    .rdata (line_rdata[255:0])
  );

  // High half of the line
  vsb_ram_line u_line_hi (
    .clk   (clk),
    .ce    (line_ce),
    .we    (line_we),
    .addr  (line_addr),
    .wdata (line_wdata[511:256]),
    .rdata (line_rdata[511:256])
  );

  vsb_ram_tag u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  vsb_ram_valid u_valid (
    .clk     (clk),
    .rd_en   (bv_rd_en),
    .rd_addr (bv_rd_addr),
    .rd_data (bv_rd_data),
    .wr_en   (bv_wr_en),
    .wr_addr (bv_wr_addr),
    .wr_data (bv_wr_data),
    .wr_mask (bv_wr_mask)
  );

endmodule
