// Write-set block parameters and encodings
package vsb_pkg;

  // Size parameter: bits in each hash bank of a signature (128, 256 or 512)
  localparam int SIG_BITS = 128;
  localparam int SIG_INDEX_BITS = $clog2(SIG_BITS);
  localparam int HASH_BANKS = 4;
  localparam int SIG_FLITS = HASH_BANKS * SIG_BITS / 256;

  // Address fields
  localparam int ADDR_BITS = 40;
  localparam int LINE_ADDR_BITS = 34;
  localparam int BANKS = 4;
  localparam int WAYS = 2;
  localparam int SETS = 64;
  localparam int TAG_BITS = 26;
  localparam int LINE_BYTES = 64;

  // Chunk control
  localparam int EPOCH_BITS = 4;
  localparam int SLOTS = 2;
  localparam int COMMIT_CREDITS = 8;
  localparam int DRAIN_CREDITS = 8;
  localparam int TAG_WAIT_LIMIT = 16;

  // Seed rows: one 34-bit row per index bit per hash bank
  localparam int SEED_BITS = HASH_BANKS * SIG_INDEX_BITS * LINE_ADDR_BITS;

  // Scan chains; the last chain holds the ring domain
  localparam int SCAN_CHAINS = 32;

  // Snoop port transfer types
  typedef enum logic [1:0] {
    SN_LINE    = 2'd0,
    SN_SIG     = 2'd1,
    SN_SUCCESS = 2'd2,
    SN_FAILURE = 2'd3
  } snoop_type_e;

  // Commit port flit types in bits [255:252] of a header flit
  typedef enum logic [3:0] {
    CM_REQUEST = 4'd1,
    CM_ACK     = 4'd4,
    CM_RECALL  = 4'd5
  } commit_type_e;

  // Abort causes
  typedef enum logic [2:0] {
    ABORT_NONE      = 3'd0,
    ABORT_SNOOP     = 3'd1,
    ABORT_SIGNATURE = 3'd2,
    ABORT_FAILURE   = 3'd3,
    ABORT_OVERFLOW  = 3'd4,
    ABORT_TIMEOUT   = 3'd5,
    ABORT_RESET     = 3'd6
  } abort_cause_e;

  // Slot states
  typedef enum logic [2:0] {
    SLOT_FREE     = 3'd0,
    SLOT_RUNNING  = 3'd1,
    SLOT_WAITING  = 3'd2,
    SLOT_SENDING  = 3'd3,
    SLOT_PENDING  = 3'd4,
    SLOT_DRAINING = 3'd5
  } slot_state_e;

endpackage
