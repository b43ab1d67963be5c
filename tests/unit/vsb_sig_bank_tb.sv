// Signature hash-bank block test against a reference model
module vsb_sig_bank_tb;
  import vsb_pkg::*;

  localparam int BITS = SIG_BITS;
  localparam int INDEX_BITS = SIG_INDEX_BITS;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  rd_insert_valid = 1'b0;
  logic                  rd_insert_slot = 1'b0;
  logic [INDEX_BITS-1:0] rd_insert_index = '0;
  logic                  wr_insert_valid = 1'b0;
  logic                  wr_insert_slot = 1'b0;
  logic [INDEX_BITS-1:0] wr_insert_index = '0;
  logic [1:0]            clear = '0;
  logic [INDEX_BITS-1:0] load_index = '0;
  logic [1:0]            load_write_hit;
  logic [INDEX_BITS-1:0] store_index = '0;
  logic [1:0]            store_write_hit;
  logic [INDEX_BITS-1:0] snoop_index = '0;
  logic [1:0]            snoop_read_hit;
  logic [1:0]            snoop_write_hit;
  logic [BITS-1:0]       incoming = '0;
  logic [1:0]            meet_read;
  logic [1:0]            meet_write;
  logic                  load_incoming_hit;
  logic                  store_incoming_hit;
  logic [BITS-1:0]       read_sig0;
  logic [BITS-1:0]       read_sig1;
  logic [BITS-1:0]       write_sig0;
  logic [BITS-1:0]       write_sig1;

  logic [BITS-1:0]       model_read [2];
  logic [BITS-1:0]       model_write [2];
  logic [INDEX_BITS-1:0] recent [8];
  int                    errors = 0;
  int                    meets = 0;
  int                    hits = 0;

  vsb_sig_bank dut (.*);

  always #5 clk = ~clk;

  task automatic expect_bit(input string what, input logic got, input logic want);
    if (got !== want) begin
      if (errors < 20) begin
        $display("  %0t %s: got %b, want %b", $time, what, got, want);
      end
      errors++;
    end
  endtask

  task automatic expect_vector(input string what, input logic [BITS-1:0] got, input logic [BITS-1:0] want);
    if (got !== want) begin
      if (errors < 20) begin
        $display("  %0t %s differs from the model", $time, what);
      end
      errors++;
    end
  endtask

  // Compare every output with the model for the inputs now applied
  task automatic check_outputs();
    #1;
    expect_vector("read_sig0", read_sig0, model_read[0]);
    expect_vector("read_sig1", read_sig1, model_read[1]);
    expect_vector("write_sig0", write_sig0, model_write[0]);
    expect_vector("write_sig1", write_sig1, model_write[1]);
    for (int s = 0; s < 2; s++) begin
      expect_bit($sformatf("load_write_hit[%0d]", s), load_write_hit[s], model_write[s][load_index]);
      expect_bit($sformatf("store_write_hit[%0d]", s), store_write_hit[s], model_write[s][store_index]);
      expect_bit($sformatf("snoop_read_hit[%0d]", s), snoop_read_hit[s], model_read[s][snoop_index]);
      expect_bit($sformatf("snoop_write_hit[%0d]", s), snoop_write_hit[s], model_write[s][snoop_index]);
      expect_bit($sformatf("meet_read[%0d]", s), meet_read[s], |(incoming & model_read[s]));
      expect_bit($sformatf("meet_write[%0d]", s), meet_write[s], |(incoming & model_write[s]));
      meets += int'(meet_read[s]) + int'(meet_write[s]);
      hits += int'(snoop_read_hit[s]) + int'(load_write_hit[s]);
    end
    expect_bit("load_incoming_hit", load_incoming_hit, incoming[load_index]);
    expect_bit("store_incoming_hit", store_incoming_hit, incoming[store_index]);
  endtask

  // Apply the coming clock edge to the model
  task automatic update_model();
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || clear[s]) begin
        model_read[s] = '0;
        model_write[s] = '0;
      end else begin
        if (rd_insert_valid && rd_insert_slot == 1'(s)) begin
          model_read[s][rd_insert_index] = 1'b1;
        end
        if (wr_insert_valid && wr_insert_slot == 1'(s)) begin
          model_write[s][wr_insert_index] = 1'b1;
        end
      end
    end
  endtask

  task automatic step();
    check_outputs();
    update_model();
    @(negedge clk);
  endtask

  function automatic logic [INDEX_BITS-1:0] pick_index();
    if ($urandom % 2 == 0) begin
      return recent[$urandom % 8];
    end
    return INDEX_BITS'($urandom);
  endfunction

  function automatic logic [BITS-1:0] sparse_vector(input int one_in);
    logic [BITS-1:0] vector;
    for (int i = 0; i < BITS; i++) begin
      vector[i] = ($urandom % one_in) == 0;
    end
    return vector;
  endfunction

  task automatic random_inputs(input int clear_one_in);
    rd_insert_valid = 1'($urandom);
    rd_insert_slot = 1'($urandom);
    rd_insert_index = INDEX_BITS'($urandom);
    wr_insert_valid = 1'($urandom);
    wr_insert_slot = 1'($urandom);
    wr_insert_index = INDEX_BITS'($urandom);
    recent[$urandom % 8] = $urandom % 2 == 0 ? rd_insert_index : wr_insert_index;
    clear[0] = ($urandom % clear_one_in) == 0;
    clear[1] = ($urandom % clear_one_in) == 0;
    load_index = pick_index();
    store_index = pick_index();
    snoop_index = pick_index();
    case ($urandom % 4)
      0: incoming = '0;
      1: incoming = BITS'(1) << pick_index();
      2: incoming = sparse_vector(256);
      default: incoming = sparse_vector(16);
    endcase
  endtask

  initial begin
    model_read = '{default: '0};
    model_write = '{default: '0};
    recent = '{default: '0};

    // Reset clears everything
    $display("vsb_sig_bank_tb: reset");
    @(negedge clk);
    rd_insert_valid = 1'b1;
    wr_insert_valid = 1'b1;
    repeat (3) begin
      step();
    end
    rst_n = 1'b1;
    rd_insert_valid = 1'b0;
    wr_insert_valid = 1'b0;
    step();

    // Set the end bits of each array alone
    $display("vsb_sig_bank_tb: directed inserts and selects");
    for (int s = 0; s < 2; s++) begin
      rd_insert_valid = 1'b1;
      rd_insert_slot = 1'(s);
      rd_insert_index = INDEX_BITS'(BITS - 1 - s);
      wr_insert_valid = 1'b1;
      wr_insert_slot = 1'(s);
      wr_insert_index = INDEX_BITS'(s);
      step();
    end
    rd_insert_valid = 1'b0;
    wr_insert_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      load_index = INDEX_BITS'(i % 2);
      store_index = INDEX_BITS'(1 - i % 2);
      snoop_index = INDEX_BITS'(i < 2 ? BITS - 1 - i : i - 2);
      incoming = BITS'(1) << snoop_index;
      step();
    end

    // Clear wins over an insert in the same cycle
    $display("vsb_sig_bank_tb: clear priority");
    rd_insert_valid = 1'b1;
    rd_insert_slot = 1'b1;
    rd_insert_index = INDEX_BITS'(77);
    wr_insert_valid = 1'b1;
    wr_insert_slot = 1'b1;
    wr_insert_index = INDEX_BITS'(78);
    clear = 2'b10;
    step();
    rd_insert_valid = 1'b0;
    wr_insert_valid = 1'b0;
    clear = 2'b00;
    step();
    expect_bit("slot 1 read bit after clear", read_sig1[77], 1'b0);
    expect_bit("slot 1 write bit after clear", write_sig1[78], 1'b0);
    expect_bit("slot 0 kept", read_sig0[BITS-1], 1'b1);

    // Random traffic, with clock gates open in a third of the cycles
    $display("vsb_sig_bank_tb: random traffic");
    for (int n = 0; n < 6000; n++) begin
      random_inputs(n < 3000 ? 200 : 40);
      scan_en = n >= 2000 && n < 4000 && ($urandom % 3) == 0;
      step();
    end
    scan_en = 1'b0;

    // Reset in the middle of traffic
    $display("vsb_sig_bank_tb: reset during traffic");
    for (int n = 0; n < 200; n++) begin
      random_inputs(1000);
      rst_n = !(n == 120 || n == 121);
      step();
    end

    $display("vsb_sig_bank_tb: %0d meets and %0d hits seen", meets, hits);
    if (meets < 100 || hits < 100) begin
      $display("  too few meets or hits to judge the model");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS vsb_sig_bank_tb");
    end else begin
      $display("FAIL vsb_sig_bank_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
