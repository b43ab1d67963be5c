// Load forwarding unit
module vsb_load_unit
  import vsb_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [1:0]                                clear,
  input  logic [EPOCH_BITS-1:0]                     epoch,
  input  logic                                      running_slot,
  input  logic                                      block,

  // Load port
  input  logic                                      ld_valid,
  input  logic [ADDR_BITS-1:0]                      ld_addr,
  input  logic [63:0]                               ld_mask,
  input  logic [EPOCH_BITS-1:0]                     ld_epoch,
  output logic [511:0]                              ld_data,
  output logic [63:0]                               ld_hit,

  // Chunk events
  output logic                                      stale_request,
  output logic                                      group_valid,
  output logic                                      group_slot,
  output logic [5:0]                                group_bit,

  // Tag and byte-valid read at the banks
  output logic [BANKS-1:0]                          e1_here,
  output logic [5:0]                                e1_set,
  output logic [SETS-1:0]                           e1_set_hot,
  output logic [TAG_BITS-1:0]                       e1_tag,
  output logic                                      e1_slot,

  // Hash and signatures
  output logic [LINE_ADDR_BITS-1:0]                 hash_line,
  output logic                                      insert_valid,
  output logic                                      insert_slot,

  // Stores ahead of the load
  output logic                                      e3_valid,
  output logic [LINE_ADDR_BITS-1:0]                 e3_line,
  input  logic [511:0]                              ov_data,
  input  logic [63:0]                               ov_mask,

  // Return bus from the banks
  input  logic [511:0]                              ret_data,
  input  logic [63:0]                               ret_valid
);

  // Port registers
  logic                      e1_valid;
  logic [LINE_ADDR_BITS-1:0] e1_line;
  logic [63:0]               e1_mask;
  logic                      e1_slot_q;

  // Count a stale load from its port register, to keep the counter off the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      stale_request <= 1'b0;
    end else begin
      e1_valid <= ld_valid && ld_epoch == epoch && !block && !clear[running_slot];
      stale_request <= ld_valid && ld_epoch != epoch && !block;
    end
  end

  always_ff @(posedge clk) begin
    e1_line <= ld_addr[ADDR_BITS-1:6];
    e1_set_hot <= SETS'(1) << ld_addr[13:8];
    e1_mask <= ld_mask;
    e1_slot_q <= running_slot;
  end

  assign e1_set = e1_line[7:2];
  assign e1_tag = e1_line[LINE_ADDR_BITS-1:8];
  assign e1_slot = e1_slot_q;
  assign hash_line = e1_line;
  assign group_valid = e1_valid;
  assign group_slot = e1_slot_q;
  assign group_bit = e1_line[5:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      e1_here[b] = e1_valid && e1_line[1:0] == 2'(b);
    end
  end

  // Hash index station, which inserts into the read signature
  logic                      e2_valid;
  logic [LINE_ADDR_BITS-1:0] e2_line;
  logic [63:0]               e2_mask;
  logic                      e2_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid && !clear[e1_slot_q];
    end
  end

  always_ff @(posedge clk) begin
    e2_line <= e1_line;
    e2_mask <= e1_mask;
    e2_slot <= e1_slot_q;
  end

  assign insert_valid = e2_valid;
  assign insert_slot = e2_slot;

  // Line read station
  logic        e3_valid_q;
  logic [63:0] e3_mask;
  logic        e3_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid_q <= 1'b0;
    end else begin
      e3_valid_q <= e2_valid && !clear[e2_slot];
    end
  end

  always_ff @(posedge clk) begin
    e3_line <= e2_line;
    e3_mask <= e2_mask;
    e3_slot <= e2_slot;
  end

  assign e3_valid = e3_valid_q;

  // Return registers at the west edge, where the buses of the two ways meet
  logic        e4_valid;
  logic        e4_slot;
  logic [63:0] e4_mask;
  logic [511:0] e4_ret_data;
  logic [63:0] e4_ret_valid;
  logic [511:0] e4_ov_data;
  logic [63:0] e4_ov_mask;
  logic        e4_enter;
  logic        e4_clk;

  assign e4_enter = e3_valid_q && !clear[e3_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e4_enter;
    end
  end

  vsb_icg u_e4_gate (
    .clk         (clk),
    .enable      (e4_enter),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_slot <= e3_slot;
    e4_mask <= e3_mask;
    e4_ret_data <= ret_data;
    e4_ret_valid <= ret_valid;
    e4_ov_data <= ov_data;
    e4_ov_mask <= ov_mask;
  end

  // Merge the store bytes over the bank's line
  logic         answer;
  logic [63:0]  hit_next;
  logic [511:0] data_next;
  logic         out_active;
  logic         out_clk;

  assign answer = e4_valid && !clear[e4_slot];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      hit_next[i] = answer && e4_mask[i] && (e4_ov_mask[i] || e4_ret_valid[i]);
      if (!hit_next[i]) begin
        data_next[8*i +: 8] = '0;
      end else if (e4_ov_mask[i]) begin
        data_next[8*i +: 8] = e4_ov_data[8*i +: 8];
      end else begin
        data_next[8*i +: 8] = e4_ret_data[8*i +: 8];
      end
    end
  end

  // Clock the output registers for an answer and once more to clear it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
    end else begin
      out_active <= answer;
    end
  end

  vsb_icg u_out_gate (
    .clk         (clk),
    .enable      (answer || out_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      ld_data <= '0;
      ld_hit <= '0;
    end else begin
      ld_data <= data_next;
      ld_hit <= hit_next;
    end
  end

endmodule
