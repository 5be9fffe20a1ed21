// Sizes, codes and record layouts used only by the top level
package sf_top_pkg;

    // Sizes
    localparam int ENTRIES = 24;
    localparam int LANE_ENTRIES = 6;
    localparam int RESULT_DEPTH = 6;
    localparam int PEER_QUEUE_DEPTH = 4;
    localparam int PEER_QUEUE_POINTER_BITS = 2;
    localparam int COMPLETION_DEPTH = 10;
    localparam int COMPLETION_POINTER_BITS = 4;
    localparam logic [2:0] INITIAL_CREDITS = 3'd4;

    // FLUSH snoop sent to every peer after a core reset. Entry 31 is never a
    // table entry, so its response matches nothing.
    localparam logic [1:0] SNOOP_FLUSH = 2'd3;
    localparam logic [4:0] FLUSH_ENTRY = 5'd31;

    // Result actions
    localparam logic [1:0] ACTION_COMPLETE = 2'd0;
    localparam logic [1:0] ACTION_LINE_ENTRY = 2'd1;
    localparam logic [1:0] ACTION_VICTIM_ENTRY = 2'd2;

    // Result waiting in a result queue. A line entry keeps its snoop targets
    // in the low byte of the presence field, which only a victim uses.
    typedef struct packed {
        logic [1:0]  action;
        logic [33:0] address;
        logic [1:0]  command;
        logic [2:0]  requester;
        logic        channel;
        logic [15:0] transaction;
        logic [23:0] victim_tag;
        logic [31:0] presence;
    } result_record_t;

    // Snoop handed from the result stage to a peer port
    typedef struct packed {
        logic [35:0] address;
        logic [1:0]  kind;
        logic [3:0]  line_mask;
        logic [4:0]  entry;
        logic [2:0]  requester;
    } snoop_record_t;

    // Pending-table entry fields that a peer port reads to rebuild a queued snoop
    typedef struct packed {
        logic [35:0] address;
        logic        sector;
        logic        ownership;
        logic [2:0]  requester;
    } entry_view_t;

    // Completion word bits 26 to 0, the rest being zero
    typedef struct packed {
        logic [2:0]  peer;
        logic        forwarded;
        logic [1:0]  status;
        logic [1:0]  command;
        logic [2:0]  requester;
        logic [15:0] transaction;
    } completion_record_t;

    // Payload word of a line entry, held in the payload memory of its channel
    typedef struct packed {
        logic [2:0]  forward_peer;
        logic [1:0]  command;
        logic [2:0]  requester;
        logic [15:0] transaction;
    } payload_record_t;

endpackage
