// Reset synchronizer
module vsb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Sample the raw pin with plain flops, since no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
