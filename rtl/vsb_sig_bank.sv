// Signature hash-bank block
module vsb_sig_bank #(
  parameter int SIG_BITS = vsb_pkg::SIG_BITS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Inserts and flash clear
  input  logic                        rd_insert_valid,
  input  logic                        rd_insert_slot,
  input  logic                        wr_insert_valid,
  input  logic                        wr_insert_slot,
  input  logic [$clog2(SIG_BITS)-1:0] wr_insert_index,
  input  logic [1:0]                  clear,

  // Lookups
  input  logic [$clog2(SIG_BITS)-1:0] load_next_index,
  output logic [1:0]                  load_write_hit,
  input  logic [$clog2(SIG_BITS)-1:0] store_index,
  input  logic [$clog2(SIG_BITS)-1:0] store_next_index,
  output logic [1:0]                  store_write_hit,
  input  logic [$clog2(SIG_BITS)-1:0] snoop_index,
  output logic [1:0]                  snoop_read_hit,
  output logic [1:0]                  snoop_write_hit,

  // Incoming signature
  input  logic [SIG_BITS-1:0]         incoming,
  output logic [1:0]                  meet_read,
  output logic [1:0]                  meet_write,
  output logic                        load_incoming_hit,
  output logic                        store_incoming_hit,

  // Signature bits for commit flits
  output logic [SIG_BITS-1:0]         read_sig0,
  output logic [SIG_BITS-1:0]         read_sig1,
  output logic [SIG_BITS-1:0]         write_sig0,
  output logic [SIG_BITS-1:0]         write_sig1
);

  logic [SIG_BITS-1:0] read_set;
  logic [SIG_BITS-1:0] load_line;
  logic [SIG_BITS-1:0] write_set;
  logic [1:0]          read_insert;
  logic [1:0]          write_insert;
  logic [1:0]          read_enable;
  logic [1:0]          write_enable;
  logic [1:0]          read_clk;
  logic [1:0]          write_clk;

  // Route each insert to its slot
  assign read_insert[0] = rd_insert_valid & ~rd_insert_slot;
  assign read_insert[1] = rd_insert_valid & rd_insert_slot;
  assign write_insert[0] = wr_insert_valid & ~wr_insert_slot;
  assign write_insert[1] = wr_insert_valid & wr_insert_slot;

  // Decode the insert indexes
  assign read_set = load_line;
  assign write_set = SIG_BITS'(1) << wr_insert_index;

  // Clock each array only for an insert, a clear or reset
  assign read_enable = read_insert | clear | {2{~rst_n}};
  assign write_enable = write_insert | clear | {2{~rst_n}};

  for (genvar s = 0; s < 2; s++) begin : g_gate
    vsb_icg u_read_gate (
      .clk         (clk),
      .enable      (read_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[s])
    );

    vsb_icg u_write_gate (
      .clk         (clk),
      .enable      (write_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[s])
    );
  end

  // Set one bit per insert; reset and clear win. The insert qualifies the set
  // as well as the gate, so that an always-open gate in scan mode sets nothing.
  always_ff @(posedge read_clk[0]) begin
    if (!rst_n || clear[0]) begin
      read_sig0 <= '0;
    end else if (read_insert[0]) begin
      read_sig0 <= read_sig0 | read_set;
    end
  end

  always_ff @(posedge read_clk[1]) begin
    if (!rst_n || clear[1]) begin
      read_sig1 <= '0;
    end else if (read_insert[1]) begin
      read_sig1 <= read_sig1 | read_set;
    end
  end

  always_ff @(posedge write_clk[0]) begin
    if (!rst_n || clear[0]) begin
      write_sig0 <= '0;
    end else if (write_insert[0]) begin
      write_sig0 <= write_sig0 | write_set;
    end
  end

  always_ff @(posedge write_clk[1]) begin
    if (!rst_n || clear[1]) begin
      write_sig1 <= '0;
    end else if (write_insert[1]) begin
      write_sig1 <= write_sig1 | write_set;
    end
  end

  // Decode each lookup index once; every select is an AND-OR over the one-hot lines.
  // The load's index is decoded before its register, because its select reaches
  // the line macros' enables in the same cycle.
  logic [SIG_BITS-1:0] store_line;
  logic [SIG_BITS-1:0] store_next_line;
  logic [SIG_BITS-1:0] snoop_line;

  always_ff @(posedge clk) begin
    load_line <= SIG_BITS'(1) << load_next_index;
  end
  assign store_line = SIG_BITS'(1) << store_index;
  assign store_next_line = SIG_BITS'(1) << store_next_index;
  assign snoop_line = SIG_BITS'(1) << snoop_index;

  assign load_write_hit[0] = |(write_sig0 & load_line);
  assign load_write_hit[1] = |(write_sig1 & load_line);
  assign store_write_hit[0] = |(write_sig0 & store_next_line);
  assign store_write_hit[1] = |(write_sig1 & store_next_line);
  assign snoop_read_hit[0] = |(read_sig0 & snoop_line);
  assign snoop_read_hit[1] = |(read_sig1 & snoop_line);
  assign snoop_write_hit[0] = |(write_sig0 & snoop_line);
  assign snoop_write_hit[1] = |(write_sig1 & snoop_line);
  assign load_incoming_hit = |(incoming & load_line);
  assign store_incoming_hit = |(incoming & store_line);

  // Intersect with the incoming signature
  assign meet_read[0] = |(incoming & read_sig0);
  assign meet_read[1] = |(incoming & read_sig1);
  assign meet_write[0] = |(incoming & write_sig0);
  assign meet_write[1] = |(incoming & write_sig1);

endmodule
