// Write-set block top
module vsb
  import vsb_pkg::*;
(
  // Clocks, resets and test
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // Store port, west
  input  logic                    st_valid,
  output logic                    st_ready,
  input  logic [ADDR_BITS-1:0]    st_addr,
  input  logic [511:0]            st_data,
  input  logic [63:0]             st_mask,
  input  logic                    st_commit,
  output logic                    st_commit_ready,
  input  logic [EPOCH_BITS-1:0]   st_epoch,

  // Load port, west
  input  logic                    ld_valid,
  input  logic [ADDR_BITS-1:0]    ld_addr,
  input  logic [63:0]             ld_mask,
  input  logic [EPOCH_BITS-1:0]   ld_epoch,
  output logic [511:0]            ld_data,
  output logic [63:0]             ld_hit,

  // Abort, west
  output logic                    abort_valid,
  output logic [2:0]              abort_cause,
  output logic [7:0]              abort_tag,
  output logic [EPOCH_BITS-1:0]   abort_epoch,

  // Snoop port, east
  input  logic                    sn_valid,
  output logic                    sn_ready,
  input  logic [1:0]              sn_type,
  input  logic [ADDR_BITS-1:0]    sn_addr,
  input  logic [7:0]              sn_tag,
  input  logic [255:0]            sn_flit,

  // Commit port, east
  output logic                    cm_valid,
  output logic [255:0]            cm_flit,
  input  logic                    cm_credit,

  // Drain port, east
  output logic                    dr_valid,
  output logic [ADDR_BITS-1:0]    dr_addr,
  output logic [511:0]            dr_data,
  output logic [63:0]             dr_mask,
  input  logic                    dr_credit,

  // Register ring, north
  input  logic [15:0]             ring_in,
  input  logic                    ring_in_valid,
  output logic [15:0]             ring_out,
  output logic                    ring_out_valid
);

endmodule
