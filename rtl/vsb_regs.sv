// Core-domain register file
module vsb_regs
  import vsb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Requests from the ring node
  input  logic                  reg_req_valid,
  input  logic                  reg_req_write,
  input  logic [7:0]            reg_req_addr,
  input  logic [15:0]           reg_req_wdata,
  output logic                  reg_rsp_valid,
  output logic [15:0]           reg_rsp_rdata,
  output logic                  reg_rsp_error,

  // Status
  input  logic                  slots_free,
  input  logic [2:0]            slot0_state,
  input  logic [2:0]            slot1_state,
  input  logic [1:0]            chunk_count,
  input  logic [EPOCH_BITS-1:0] epoch,

  // Events
  input  logic                  ev_commit,
  input  logic                  ev_abort,
  input  logic [2:0]            ev_abort_cause,
  input  logic                  ev_stale_result,
  input  logic                  ev_stale_request,
  input  logic                  ev_recall,

  // Settings
  output logic [SEED_BITS-1:0]  active_seeds,
  output logic [5:0]            core_number,
  output logic                  core_number_write
);

  localparam int SEED_WORDS = (SEED_BITS + 15) / 16;
  localparam logic [7:0] ADDR_CORE = 8'h50;
  localparam logic [7:0] ADDR_COMMAND = 8'h51;
  localparam logic [7:0] ADDR_STATUS = 8'h52;
  localparam logic [7:0] ADDR_SIZE = 8'h53;
  localparam logic [7:0] ADDR_ACTIVE = 8'h80;

  logic [SEED_BITS-1:0] shadow_seeds;
  logic                 copy_pending;
  logic [15:0]          counter [8];

  // Decode the address
  logic is_shadow;
  logic is_active;
  logic is_core;
  logic is_command;
  logic is_status;
  logic is_size;
  logic is_counter;
  logic readable;
  logic writable;

  assign is_shadow = reg_req_addr < 8'(SEED_WORDS);
  assign is_active = reg_req_addr >= ADDR_ACTIVE && reg_req_addr < ADDR_ACTIVE + 8'(SEED_WORDS);
  assign is_core = reg_req_addr == ADDR_CORE;
  assign is_command = reg_req_addr == ADDR_COMMAND;
  assign is_status = reg_req_addr == ADDR_STATUS;
  assign is_size = reg_req_addr == ADDR_SIZE;
  assign is_counter = reg_req_addr[7:3] == 5'b01100;
  assign readable = is_shadow | is_active | is_core | is_command | is_status | is_size | is_counter;
  assign writable = is_shadow | is_core | is_command | is_counter;

  logic write_access;

  assign write_access = reg_req_valid & reg_req_write;

  // Shadow seeds: one clock gate per word, whose clock is the only load enable.
  // The seeds, the core number and the pending copy have no reset, so that
  // they keep their values over a core reset.
  for (genvar w = 0; w < SEED_WORDS; w++) begin : g_shadow
    localparam int LOW = 16 * w;
    localparam int WIDTH = (SEED_BITS - LOW < 16) ? SEED_BITS - LOW : 16;

    logic             word_clk;
    logic [WIDTH-1:0] word;

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (write_access && is_shadow && reg_req_addr[6:0] == 7'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= reg_req_wdata[WIDTH-1:0];
    end

    assign shadow_seeds[LOW +: WIDTH] = word;
  end

  // Copy the shadow set once both slots are free
  logic copy_command;
  logic copy_now;

  assign copy_command = write_access && is_command && reg_req_wdata[0];
  assign copy_now = (copy_pending || copy_command) && slots_free;

  always_ff @(posedge clk) begin
    if (copy_now) begin
      copy_pending <= 1'b0;
    end else if (copy_command) begin
      copy_pending <= 1'b1;
    end
  end

  // Gate the active seeds in groups of 64 bits, so that each gate is clocked beside its
  // own registers and late enough for the copy, which waits on this cycle's loads and stores
  localparam int SEED_GROUPS = (SEED_BITS + 63) / 64;

  for (genvar g = 0; g < SEED_GROUPS; g++) begin : g_active
    localparam int LOW = 64 * g;
    localparam int WIDTH = (SEED_BITS - LOW < 64) ? SEED_BITS - LOW : 64;
    logic active_clk;

    vsb_icg u_gate (
      .clk         (clk),
      .enable      (copy_now),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_seeds[LOW +: WIDTH] <= shadow_seeds[LOW +: WIDTH];
    end
  end

  // Core number
  assign core_number_write = write_access && is_core;

  always_ff @(posedge clk) begin
    if (core_number_write) begin
      core_number <= reg_req_wdata[5:0];
    end
  end

  // Count events; a write clears the counter but keeps an event of the same cycle
  logic [7:0] counter_event;
  logic       abort_snoop;

  assign abort_snoop = ev_abort_cause == ABORT_SNOOP || ev_abort_cause == ABORT_TIMEOUT;
  assign counter_event[0] = ev_commit;
  assign counter_event[1] = ev_abort && abort_snoop;
  assign counter_event[2] = ev_abort && ev_abort_cause == ABORT_SIGNATURE;
  assign counter_event[3] = ev_abort && ev_abort_cause == ABORT_FAILURE;
  assign counter_event[4] = ev_abort && ev_abort_cause == ABORT_OVERFLOW;
  assign counter_event[5] = ev_stale_result;
  assign counter_event[6] = ev_stale_request;
  assign counter_event[7] = ev_recall;

  for (genvar c = 0; c < 8; c++) begin : g_counter
    logic clear_count;

    assign clear_count = write_access && is_counter && reg_req_addr[2:0] == 3'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (clear_count) begin
        counter[c] <= 16'(counter_event[c]);
      end else if (counter_event[c]) begin
        counter[c] <= counter[c] + 16'd1;
      end
    end
  end

  // Arrange the seed sets as words for reading
  logic [15:0] shadow_word [128];
  logic [15:0] active_word [128];

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      shadow_word[w] = '0;
      active_word[w] = '0;
      for (int i = 0; i < 16; i++) begin
        if (16 * w + i < SEED_BITS) begin
          shadow_word[w][i] = shadow_seeds[16*w+i];
          active_word[w][i] = active_seeds[16*w+i];
        end
      end
    end
  end

  // Select the read data
  logic [15:0] status;
  logic [15:0] read_data;

  assign status = {4'b0, 4'(epoch), chunk_count, slot1_state, slot0_state};

  always_comb begin
    read_data = '0;
    if (is_shadow) begin
      read_data = shadow_word[reg_req_addr[6:0]];
    end
    if (is_active) begin
      read_data = active_word[reg_req_addr[6:0]];
    end
    if (is_core) begin
      read_data = {10'b0, core_number};
    end
    if (is_command) begin
      read_data = {15'b0, copy_pending};
    end
    if (is_status) begin
      read_data = status;
    end
    if (is_size) begin
      read_data = 16'(SIG_BITS);
    end
    if (is_counter) begin
      read_data = counter[reg_req_addr[2:0]];
    end
  end

  // Answer every request in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= '0;
      reg_rsp_error <= 1'b0;
    end else begin
      reg_rsp_valid <= reg_req_valid;
      if (reg_req_valid) begin
        reg_rsp_rdata <= reg_req_write || !readable ? 16'd0 : read_data;
        reg_rsp_error <= reg_req_write ? !writable : !readable;
      end
    end
  end

endmodule
