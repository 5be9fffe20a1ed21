// Result stage: takes up to two results per channel each cycle from the heads
// of the four result queues. A head waits while its line, or the sector of its
// live victim, matches a pending entry, or while it lacks a free entry, room in
// its completion queue or room in a target peer queue. The first grant of a
// channel goes round robin, heads that take an entry first, and at one edge
// allocates the entry, writes the payload, hands the snoops to the peer ports
// and writes the completion. The second grant takes one more head that only
// completes, so that results bunched by a delayed macro read drain at once.
module sf_result_stage
    import sf_pkg::*;
    import sf_top_pkg::*;
(
    input  logic                            clk,
    input  logic                            reset_n,

    // Result queue heads
    input  logic [SLICES-1:0]               head_valid,
    input  result_record_t [SLICES-1:0]     head,
    input  logic [SLICES-1:0][35:0]         head_line_address,
    input  logic [SLICES-1:0][35:0]         head_victim_address,
    input  logic [SLICES-1:0][7:0]          head_targets,
    output logic [SLICES-1:0]               head_pop,

    // Pending table
    input  logic [SLICES-1:0]               line_match,
    input  logic [SLICES-1:0]               victim_match,
    input  logic [SLICES-1:0]               lane_free,
    input  logic [SLICES-1:0][4:0]          lane_free_entry,
    output logic [SLICES-1:0]               allocate,
    output logic [SLICES-1:0][35:0]         allocate_address,
    output logic [SLICES-1:0]               allocate_sector,
    output logic [SLICES-1:0]               allocate_ownership,
    output logic [SLICES-1:0][2:0]          allocate_requester,
    output logic [SLICES-1:0]               allocate_channel,
    output logic [SLICES-1:0][7:0]          allocate_targets,

    // Room downstream
    input  logic [1:0]                      completion_room,
    input  logic [PEERS-1:0]                peer_room,

    // Per channel outputs
    output logic [1:0]                      payload_write,
    output logic [1:0][4:0]                 payload_entry,
    output payload_record_t [1:0]           payload,
    output logic [1:0]                      completion_write,
    output completion_record_t [1:0]        completion,
    output logic [1:0]                      extra_completion_write,
    output completion_record_t [1:0]        extra_completion,
    output logic [1:0][PEERS-1:0]           snoop_valid,
    output snoop_record_t [1:0]             snoop,
    output logic [1:0][31:0]                snoop_presence,
    output logic [1:0]                      back_invalidation
);

    logic [SLICES-1:0]          needs_entry;
    logic [SLICES-1:0]          completes;
    logic [SLICES-1:0]          ready;
    logic [1:0][SLICES-1:0]     grant;
    logic [1:0][SLICES-1:0]     extra_grant;
    logic [1:0]                 granted;

    function automatic logic [SLICES-1:0] lowest_one(input logic [SLICES-1:0] vector);
        lowest_one = vector & (~vector + 1'b1);
    endfunction

    function automatic logic [1:0] encode_lane(input logic [SLICES-1:0] onehot);
        encode_lane = '0;
        for (int s = 0; s < SLICES; s++) begin
            if (onehot[s]) begin
                encode_lane = encode_lane | 2'(s);
            end
        end
    endfunction

    function automatic logic [2:0] encode_peer(input logic [PEERS-1:0] onehot);
        encode_peer = '0;
        for (int p = 0; p < PEERS; p++) begin
            if (onehot[p]) begin
                encode_peer = encode_peer | 3'(p);
            end
        end
    endfunction

    // Lane readiness
    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            needs_entry[s] = head[s].action != ACTION_COMPLETE;
            completes[s] = head[s].action != ACTION_LINE_ENTRY;
            ready[s] = head_valid[s]
                     & !line_match[s]
                     & !((head[s].action == ACTION_VICTIM_ENTRY) & victim_match[s])
                     & (!needs_entry[s] | lane_free[s])
                     & (!completes[s] | completion_room[head[s].channel])
                     & ((head_targets[s] & ~peer_room) == 8'd0);
        end
    end

    // Allocation per lane
    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            head_pop[s] = grant[0][s] | grant[1][s] | extra_grant[0][s] | extra_grant[1][s];
            allocate[s] = head_pop[s] & needs_entry[s];
            allocate_sector[s] = head[s].action == ACTION_VICTIM_ENTRY;
            allocate_address[s] = allocate_sector[s] ? head_victim_address[s] : head_line_address[s];
            allocate_ownership[s] = head[s].command == CMD_OWNERSHIP_READ;
            allocate_requester[s] = head[s].requester;
            allocate_channel[s] = head[s].channel;
            allocate_targets[s] = head_targets[s];
        end
    end

    // Channel servers
    for (genvar c = 0; c < 2; c++) begin : gen_channel
        logic [SLICES-1:0]      channel_request;
        logic [SLICES-1:0]      entry_request;
        logic [SLICES-1:0]      complete_request;
        logic [SLICES-1:0]      first_request;
        logic [SLICES-1:0]      channel_grant;
        logic [SLICES-1:0]      second_grant;
        logic [SLICES-1:0]      channel_above;
        logic [1:0]             lane;
        logic [1:0]             second_lane;
        // Addresses come ready-made from the result queue
        /* verilator lint_off UNUSEDSIGNAL */
        result_record_t         selected;
        /* verilator lint_on UNUSEDSIGNAL */
        logic                   selected_sector;
        logic                   selected_ownership;

        // Requests of this channel
        always_comb begin
            for (int s = 0; s < SLICES; s++) begin
                channel_request[s] = ready[s] & (head[s].channel == 1'(c));
                entry_request[s] = channel_request[s] & needs_entry[s];
                complete_request[s] = channel_request[s] & !needs_entry[s];
            end
        end

        // First grant, round robin, heads that take an entry first
        assign first_request = (entry_request != '0) ? entry_request : complete_request;
        assign channel_grant = ((first_request & channel_above) != '0) ? lowest_one(first_request & channel_above)
                                                                      : lowest_one(first_request);
        assign lane = encode_lane(channel_grant);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                channel_above <= '0;
            end else if (channel_request != '0) begin
                channel_above <= ~((channel_grant << 1) - 1'b1);
            end
        end

        // Second grant, one more head that only completes
        assign second_grant = lowest_one(complete_request & ~channel_grant);
        assign second_lane = encode_lane(second_grant);
        assign extra_grant[c] = second_grant;
        assign extra_completion_write[c] = second_grant != '0;
        assign extra_completion[c] = {3'd0,
                                      1'b0,
                                      head[second_lane].command,
                                      head[second_lane].command,
                                      head[second_lane].requester,
                                      head[second_lane].transaction};

        assign grant[c] = channel_grant;
        assign granted[c] = channel_request != '0;

        // Granted head
        assign selected = head[lane];
        assign selected_sector = selected.action == ACTION_VICTIM_ENTRY;
        assign selected_ownership = selected.command == CMD_OWNERSHIP_READ;

        // Payload of a line entry
        assign payload_write[c] = granted[c] & (selected.action == ACTION_LINE_ENTRY);
        assign payload_entry[c] = lane_free_entry[lane];
        assign payload[c] = {(selected.command == CMD_SHARED_READ) ? encode_peer(head_targets[lane]) : 3'd0,
                             selected.command,
                             selected.requester,
                             selected.transaction};

        // Completion straight from the result
        assign completion_write[c] = granted[c] & (selected.action != ACTION_LINE_ENTRY);
        assign completion[c] = {3'd0,
                                1'b0,
                                selected.command,
                                selected.command,
                                selected.requester,
                                selected.transaction};

        // Snoops
        assign snoop_valid[c] = granted[c] ? head_targets[lane] : 8'd0;
        assign snoop[c] = {selected_sector ? head_victim_address[lane] : head_line_address[lane],
                           selected_sector ? SNOOP_BACK_INVALIDATE : (selected_ownership ? SNOOP_INVALIDATE : SNOOP_FORWARD),
                           4'd0,
                           lane_free_entry[lane],
                           selected_sector ? 3'd0 : selected.requester};
        assign snoop_presence[c] = selected.presence;
        assign back_invalidation[c] = granted[c] & selected_sector;
    end

endmodule
