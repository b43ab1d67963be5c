// H3 hash test against a bitwise reference
module vsb_hash_tb;
  import vsb_pkg::*;

  localparam int ROW_BITS = SIG_INDEX_BITS * LINE_ADDR_BITS;

  logic [LINE_ADDR_BITS-1:0] line_addr;
  logic [SEED_BITS-1:0]      seed_flat;
  logic [SIG_INDEX_BITS-1:0] index [HASH_BANKS];
  int                        errors = 0;

  // Hash the same address in every bank, as the pipelines do
  for (genvar b = 0; b < HASH_BANKS; b++) begin : g_bank
    vsb_hash u_hash (
      .line_addr (line_addr),
      .seed      (seed_flat[b*ROW_BITS +: ROW_BITS]),
      .index     (index[b])
    );
  end

  // Reference: bit j of bank b is the parity of the address bits whose seed bit is set
  function automatic logic [SIG_INDEX_BITS-1:0] reference(input int bank);
    logic [SIG_INDEX_BITS-1:0] result;
    for (int j = 0; j < SIG_INDEX_BITS; j++) begin
      result[j] = 1'b0;
      for (int k = 0; k < LINE_ADDR_BITS; k++) begin
        if (line_addr[k] && seed_flat[(bank * SIG_INDEX_BITS + j) * LINE_ADDR_BITS + k]) begin
          result[j] = !result[j];
        end
      end
    end
    return result;
  endfunction

  task automatic compare(input string what);
    #1;
    for (int b = 0; b < HASH_BANKS; b++) begin
      if (index[b] !== reference(b)) begin
        $display("  %s bank %0d: got %h, want %h", what, b, index[b], reference(b));
        errors++;
      end
    end
  endtask

  task automatic random_seeds();
    for (int i = 0; i < SEED_BITS; i++) begin
      seed_flat[i] = 1'($urandom);
    end
  endtask

  initial begin
    // Single address bits against single seed bits
    $display("vsb_hash_tb: one-hot addresses");
    random_seeds();
    for (int k = 0; k < LINE_ADDR_BITS; k++) begin
      line_addr = LINE_ADDR_BITS'(1) << k;
      compare($sformatf("address bit %0d", k));
    end
    line_addr = '1;
    seed_flat = '1;
    compare("all ones");
    seed_flat = '0;
    compare("zero seeds");

    // Random addresses and seeds
    $display("vsb_hash_tb: random");
    for (int n = 0; n < 3000; n++) begin
      if (n % 100 == 0) begin
        random_seeds();
      end
      line_addr = {2'($urandom), $urandom};
      compare($sformatf("vector %0d", n));
    end

    if (errors == 0) begin
      $display("PASS vsb_hash_tb");
    end else begin
      $display("FAIL vsb_hash_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
