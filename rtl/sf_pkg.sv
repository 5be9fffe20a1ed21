// Sizes, field layouts and encodings shared by the slice and the top
package sf_pkg;

  // Ways per slice: 8 planned, 6 to 10 accepted
  localparam int WAYS = 8;
  localparam int WAY_INDEX_WIDTH = 4;

  // Filter geometry
  localparam int SETS = 256;
  localparam int SET_WIDTH = 8;
  localparam int TAG_WIDTH = 24;
  localparam int LINES = 4;
  localparam int LINE_WIDTH = 2;
  localparam int PEERS = 8;
  localparam int PEER_WIDTH = 3;
  localparam int SLICES = 4;
  localparam int SLICE_WIDTH = 2;

  // Request address (43 bits)
  localparam int ADDR_WIDTH = 43;
  localparam int ADDR_LINE_LSB = 7;
  localparam int ADDR_SLICE_LSB = 9;
  localparam int ADDR_SET_LSB = 11;
  localparam int ADDR_TAG_LSB = 19;

  // Lookup address {tag, set, line}
  localparam int LOOKUP_ADDR_WIDTH = 34;
  localparam int LOOKUP_LINE_LSB = 0;
  localparam int LOOKUP_SET_LSB = 2;
  localparam int LOOKUP_TAG_LSB = 10;

  // Lookup metadata {channel, transaction ID}, returned unchanged
  localparam int TXN_ID_WIDTH = 16;
  localparam int META_WIDTH = 17;

  // Victim address {tag, set}
  localparam int VICTIM_ADDR_WIDTH = 32;

  // Way entry: {check, line 3 .. line 0 presence, tag}
  localparam int ENTRY_WIDTH = 64;
  localparam int ENTRY_DATA_WIDTH = 56;
  localparam int ENTRY_TAG_LSB = 0;
  localparam int ENTRY_PRESENCE_LSB = 24;
  localparam int PRESENCE_WIDTH = 32;
  localparam int CHECK_WIDTH = 8;
  localparam int ENTRY_CHECK_LSB = 56;

  // Sharer count of one way (0 to 8)
  localparam int COUNT_WIDTH = 4;

  // Commands
  localparam int COMMAND_WIDTH = 2;
  localparam logic [1:0] CMD_SHARED_READ = 2'd0;
  localparam logic [1:0] CMD_OWNERSHIP_READ = 2'd1;
  localparam logic [1:0] CMD_EVICT = 2'd2;
  localparam logic [1:0] CMD_RESERVED = 2'd3;

  // Snoop kinds
  localparam logic [1:0] SNOOP_FORWARD = 2'd0;
  localparam logic [1:0] SNOOP_INVALIDATE = 2'd1;
  localparam logic [1:0] SNOOP_BACK_INVALIDATE = 2'd2;

  // Completion status
  localparam logic [1:0] STATUS_SHARED = 2'd0;
  localparam logic [1:0] STATUS_EXCLUSIVE = 2'd1;
  localparam logic [1:0] STATUS_EVICTED = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // Request word
  localparam int REQ_ADDR_LSB = 0;
  localparam int REQ_COMMAND_LSB = 43;
  localparam int REQ_REQUESTER_LSB = 45;
  localparam int REQ_TXN_ID_LSB = 48;

  // Completion word
  localparam int CPL_TXN_ID_LSB = 0;
  localparam int CPL_REQUESTER_LSB = 16;
  localparam int CPL_COMMAND_LSB = 19;
  localparam int CPL_STATUS_LSB = 21;
  localparam int CPL_FORWARDED_BIT = 23;
  localparam int CPL_PEER_LSB = 24;

  // Snoop word
  localparam int SNP_ADDR_LSB = 0;
  localparam int SNP_KIND_LSB = 43;
  localparam int SNP_LINE_MASK_LSB = 45;
  localparam int SNP_ENTRY_LSB = 49;
  localparam int SNP_REQUESTER_LSB = 54;

  // Response word
  localparam int RSP_ENTRY_LSB = 0;
  localparam int RSP_DATA_BIT = 5;

  // Pending-table entry index
  localparam int ENTRY_INDEX_WIDTH = 5;

  // Register ring message
  localparam int RING_WIDTH = 48;
  localparam int RING_NODE_LSB = 0;
  localparam int RING_RESPONSE_BIT = 3;
  localparam int RING_WRITE_BIT = 4;
  localparam int RING_ERROR_BIT = 5;
  localparam int RING_ADDR_LSB = 8;
  localparam int RING_DATA_LSB = 16;

  // Hsiao (64,56) SEC-DED rows. Data column j is the j-th 8-bit value of
  // weight three in increasing order, so all 56 such values are used, every
  // row has 21 ones and check bit k is the weight-one column k. Row k is
  // HSIAO_ROWS[k*ENTRY_DATA_WIDTH +: ENTRY_DATA_WIDTH].
  localparam logic [CHECK_WIDTH*ENTRY_DATA_WIDTH-1:0] HSIAO_ROWS = {
    56'hfffff800000000,
    56'hfc0007fff00000,
    56'h83e007c00ffc00,
    56'h421e043c0f03f0,
    56'h2111c22388e38e,
    56'h10893112649a6d,
    56'h0844a88952555b,
    56'h04225844b12cb7
  };

endpackage
