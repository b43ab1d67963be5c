// H3 hash of one hash bank
module vsb_hash
  import vsb_pkg::*;
(
  input  logic [LINE_ADDR_BITS-1:0]                line_addr,
  input  logic [SIG_INDEX_BITS*LINE_ADDR_BITS-1:0] seed,
  output logic [SIG_INDEX_BITS-1:0]                index
);

  // Take the parity of the address under each seed row
  always_comb begin
    for (int j = 0; j < SIG_INDEX_BITS; j++) begin
      index[j] = ^(line_addr & seed[j*LINE_ADDR_BITS +: LINE_ADDR_BITS]);
    end
  end

endmodule
