// ============================================================================
// pfa_pkg.sv  Message fields, opcodes and queue entry types
// ============================================================================

package pfa_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LINE_BITS    = 39;
  localparam int TAG_BITS     = 28;
  localparam int SET_BITS     = 8;
  localparam int BANK_BITS    = 3;
  localparam int PEER_BITS    = 3;
  localparam int TXN_BITS     = 8;
  localparam int ENTRY_BITS   = 6;
  localparam int ATTR_BITS    = 16;
  localparam int SLOT_BITS    = 5;
  localparam int SLOTS        = 32;
  localparam int BANKS        = 8;
  localparam int WAYS         = 4;
  localparam int HDR_BITS     = 128;
  localparam int FLIT_BITS    = 256;
  localparam int SNP_BITS     = 96;
  localparam int CPL_BITS     = 16;
  localparam int RING_BITS    = 48;
  localparam int EVENTS       = 10;

  // ---------------------------------------------------------------------------
  // Header field positions
  // ---------------------------------------------------------------------------
  localparam int HDR_OPCODE_LSB  = 0;
  localparam int HDR_SRC_LSB     = 4;
  localparam int HDR_DST_LSB     = 7;
  localparam int HDR_TXN_LSB     = 10;
  localparam int HDR_ENTRY_LSB   = 18;
  localparam int HDR_SECTORS_LSB = 24;
  localparam int HDR_DIRTY_LSB   = 28;
  localparam int HDR_ATTR_LSB    = 32;
  localparam int HDR_LINE_LSB    = 48;

  localparam int SNP_OPCODE_LSB  = 0;
  localparam int SNP_DST_LSB     = 4;
  localparam int SNP_ENTRY_LSB   = 7;
  localparam int SNP_LINE_LSB    = 13;

  // ---------------------------------------------------------------------------
  // Opcodes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_RDSHARED  = 4'h1;
  localparam logic [3:0] OP_RDUNIQUE  = 4'h2;
  localparam logic [3:0] OP_WB        = 4'h3;
  localparam logic [3:0] OP_SNPRSP    = 4'h4;
  localparam logic [3:0] OP_FWDDATA   = 4'h5;
  localparam logic [3:0] OP_RETRY     = 4'h6;
  localparam logic [3:0] OP_FWDNOTICE = 4'h7;
  localparam logic [3:0] OP_SNPINV    = 4'h8;
  localparam logic [3:0] OP_WBACK     = 4'h9;
  localparam logic [3:0] OP_WBRETRY   = 4'hA;

  // ---------------------------------------------------------------------------
  // Entry states
  // ---------------------------------------------------------------------------
  localparam logic [2:0] ST_FREE     = 3'd0;
  localparam logic [2:0] ST_FORWARD  = 3'd1;
  localparam logic [2:0] ST_BACKINV  = 3'd2;
  localparam logic [2:0] ST_WAITCPL  = 3'd3;
  localparam logic [2:0] ST_INSTWAIT = 3'd4;
  localparam logic [2:0] ST_DRAIN    = 3'd5;

  // ---------------------------------------------------------------------------
  // Event counter numbers
  // ---------------------------------------------------------------------------
  localparam int EV_REQUESTS  = 0;
  localparam int EV_FORWARDS  = 1;
  localparam int EV_HOMEREADS = 2;
  localparam int EV_RETRIES   = 3;
  localparam int EV_WBHOME    = 4;
  localparam int EV_WBSTALE   = 5;
  localparam int EV_WBRETRIES = 6;
  localparam int EV_BACKINVS  = 7;
  localparam int EV_COMPLETES = 8;
  localparam int EV_ERRORS    = 9;

  // ---------------------------------------------------------------------------
  // Egress queue entries
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]           opcode;
    logic [PEER_BITS-1:0] dst;
    logic [ENTRY_BITS-1:0] entry;
    logic [LINE_BITS-1:0] line;
  } snp_msg_t;

  // FwdData carries data from slot; Retry carries none
  typedef struct packed {
    logic [3:0]           opcode;
    logic [PEER_BITS-1:0] src;
    logic [PEER_BITS-1:0] dst;
    logic [TXN_BITS-1:0]  txn;
    logic [3:0]           sectors;
    logic [3:0]           dirty;
    logic [ATTR_BITS-1:0] attr;
    logic [LINE_BITS-1:0] line;
    logic [SLOT_BITS-1:0] slot;
  } fwd_msg_t;

  localparam logic [1:0] HOME_RD     = 2'd0;
  localparam logic [1:0] HOME_WB     = 2'd1;
  localparam logic [1:0] HOME_WB_RD  = 2'd2;
  localparam logic [1:0] HOME_NOTICE = 2'd3;

  // One place may send two headers: a Wb of the owner's dirty sectors,
  // then the requester's read.
  typedef struct packed {
    logic [1:0]            kind;
    logic [3:0]            rd_opcode;
    logic [PEER_BITS-1:0]  requester;
    logic [TXN_BITS-1:0]   txn;
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0]            req_sectors;
    logic [ATTR_BITS-1:0]  attr;
    logic [LINE_BITS-1:0]  line;
    logic [PEER_BITS-1:0]  owner;
    logic [3:0]            data_sectors;
    logic [SLOT_BITS-1:0]  slot;
  } home_msg_t;

  // ---------------------------------------------------------------------------
  // Lookup pipeline operations
  // ---------------------------------------------------------------------------
  localparam int DIR_SET_BITS  = WAYS * 32;
  localparam int LANES         = 3;
  localparam int LANE_S        = 0;
  localparam int LANE_W        = 1;
  localparam int LANE_P        = 2;

  // Lane pairs at stage D
  localparam int PAIR_SW       = 0;
  localparam int PAIR_SP       = 1;
  localparam int PAIR_WP       = 2;

  // Directory way: valid in bit 31, owner in bits 30:28, tag in bits 27:0
  localparam int WAY_VALID_BIT = 31;
  localparam int WAY_OWNER_LSB = 28;

  // Snoop response
  typedef struct packed {
    logic [PEER_BITS-1:0]  src;
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0]            sectors;
    logic [3:0]            dirty;
    logic [LINE_BITS-1:0]  line;
    logic [SLOT_BITS-1:0]  slot;
  } rsp_op_t;

  // Writeback; its dirty mask equals its sectors
  typedef struct packed {
    logic [PEER_BITS-1:0]  src;
    logic [3:0]            sectors;
    logic [LINE_BITS-1:0]  line;
    logic [SLOT_BITS-1:0]  slot;
  } wb_op_t;

  // Request, or install of an entry after its completion or a wake
  typedef struct packed {
    logic                  install;
    logic                  wake;
    logic [ENTRY_BITS-1:0] entry;
    logic [PEER_BITS-1:0]  requester;
    logic                  rd_unique;
    logic [TXN_BITS-1:0]   txn;
    logic [3:0]            sectors;
    logic [ATTR_BITS-1:0]  attr;
    logic [LINE_BITS-1:0]  line;
  } pipe_op_t;

endpackage
