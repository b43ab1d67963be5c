// Byte-valid register file wrapper
module vsb_ram_valid (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // Run both ports on the core clock
  fakeregfile_64x64 u_macro (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rclk      (clk),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .wen_in    (wr_en),
    .wclk      (clk)
  );

endmodule
