// Pending table: 24 entries for transactions with snoops in flight. Entries
// 6s to 6s+5 belong to slice s, because a slice only ever sees addresses of its
// own interleave, so each result lane matches and allocates within its six.
// An entry holds a line (forward or invalidate) or a sector (back-invalidation),
// the peers whose responses are still due, and for line entries the channel
// whose payload memory holds its completion data. A line entry retires at the
// edge at which its completion reads the payload, a sector entry when its last
// response is in.
module sf_pending_table
    import sf_pkg::*;
    import sf_top_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   reset_n,
    input  logic                                   scan_enable,

    // Ingress match
    input  logic [1:0][35:0]                       ingress_address,
    output logic [1:0]                             ingress_match,

    // Result lanes
    input  logic [SLICES-1:0][35:0]                lane_line_address,
    input  logic [SLICES-1:0][35:0]                lane_victim_address,
    output logic [SLICES-1:0]                      lane_line_match,
    output logic [SLICES-1:0]                      lane_victim_match,
    output logic [SLICES-1:0]                      lane_free,
    output logic [SLICES-1:0][4:0]                 lane_free_entry,

    // Allocation
    input  logic [SLICES-1:0]                      allocate,
    input  logic [SLICES-1:0][35:0]                allocate_address,
    input  logic [SLICES-1:0]                      allocate_sector,
    input  logic [SLICES-1:0]                      allocate_ownership,
    input  logic [SLICES-1:0][2:0]                 allocate_requester,
    input  logic [SLICES-1:0]                      allocate_channel,
    input  logic [SLICES-1:0][7:0]                 allocate_targets,

    // Responses
    input  logic [PEERS-1:0]                       response_valid,
    input  logic [PEERS-1:0][4:0]                  response_entry,
    input  logic [PEERS-1:0]                       response_data,

    // Completion reads
    input  logic [1:0]                             completion_room,
    output logic [1:0]                             completion_read,
    output logic [1:0][4:0]                        completion_entry,
    output logic [1:0]                             completion_forwarded,

    // Views
    output entry_view_t [ENTRIES-1:0]              entry_view,
    output logic [4:0]                             occupancy
);

    logic [ENTRIES-1:0]         valid;
    logic [ENTRIES-1:0][7:0]    pending;
    logic [ENTRIES-1:0]         forwarded;
    logic [ENTRIES-1:0]         channel;
    logic [ENTRIES-1:0]         entry_allocate;
    logic [ENTRIES-1:0]         entry_clock;
    logic [ENTRIES-1:0]         retire;
    logic [1:0][ENTRIES-1:0]    completion_pick;
    logic [ENTRIES-1:0][7:0]    response_hit;

    // Line entry on the line, or sector entry on its sector
    function automatic logic entry_match(input logic [35:0] entry_address, input logic entry_sector,
                                         input logic entry_valid, input logic [35:0] address);
        entry_match = entry_valid & (entry_address[35:2] == address[35:2]) & (entry_sector | (entry_address[1:0] == address[1:0]));
    endfunction

    // Any entry on the sector, slice bits left out because the lane fixes them
    function automatic logic sector_match(input logic [31:0] entry_sector_address, input logic entry_valid,
                                          input logic [31:0] sector_address);
        sector_match = entry_valid & (entry_sector_address == sector_address);
    endfunction

    function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] vector);
        lowest_one = vector & (~vector + 1'b1);
    endfunction

    function automatic logic [4:0] encode(input logic [ENTRIES-1:0] onehot);
        encode = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (onehot[i]) begin
                encode = encode | 5'(i);
            end
        end
    endfunction

    function automatic logic [4:0] count_valid(input logic [ENTRIES-1:0] vector);
        count_valid = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            count_valid = count_valid + {4'b0000, vector[i]};
        end
    endfunction

    function automatic logic [2:0] first_free(input logic [LANE_ENTRIES-1:0] lane_valid);
        first_free = '0;
        for (int k = LANE_ENTRIES - 1; k >= 0; k--) begin
            if (!lane_valid[k]) begin
                first_free = 3'(k);
            end
        end
    endfunction

    // Ingress match against all entries
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            ingress_match[c] = 1'b0;
            for (int i = 0; i < ENTRIES; i++) begin
                ingress_match[c] = ingress_match[c] | entry_match(entry_view[i].address, entry_view[i].sector, valid[i], ingress_address[c]);
            end
        end
    end

    // Lane matches and free entry, within the lane's own entries
    for (genvar s = 0; s < SLICES; s++) begin : gen_lane
        logic [LANE_ENTRIES-1:0] line_hit;
        logic [LANE_ENTRIES-1:0] victim_hit;
        logic [LANE_ENTRIES-1:0] lane_valid;

        for (genvar k = 0; k < LANE_ENTRIES; k++) begin : gen_compare
            assign line_hit[k] = entry_match(entry_view[s * LANE_ENTRIES + k].address, entry_view[s * LANE_ENTRIES + k].sector,
                                             valid[s * LANE_ENTRIES + k], lane_line_address[s]);
            assign victim_hit[k] = sector_match(entry_view[s * LANE_ENTRIES + k].address[35:4],
                                                valid[s * LANE_ENTRIES + k], lane_victim_address[s][35:4]);
        end

        assign lane_valid = valid[s * LANE_ENTRIES +: LANE_ENTRIES];
        assign lane_line_match[s] = line_hit != '0;
        assign lane_victim_match[s] = victim_hit != '0;
        assign lane_free[s] = lane_valid != '1;
        assign lane_free_entry[s] = 5'(s * LANE_ENTRIES) + {2'b00, first_free(lane_valid)};
    end

    // Allocation strobes
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            entry_allocate[i] = allocate[i / LANE_ENTRIES] & (lane_free_entry[i / LANE_ENTRIES] == 5'(i));
        end
    end

    // Entry fields, loaded only at allocation
    for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
        entry_view_t stored_view;
        logic        stored_channel;

        sf_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_allocate[i]),
            .test_enable (scan_enable),
            .gated_clk   (entry_clock[i])
        );

        always_ff @(posedge entry_clock[i]) begin
            stored_view.address <= allocate_address[i / LANE_ENTRIES];
            stored_view.sector <= allocate_sector[i / LANE_ENTRIES];
            stored_view.ownership <= allocate_ownership[i / LANE_ENTRIES];
            stored_view.requester <= allocate_requester[i / LANE_ENTRIES];
            stored_channel <= allocate_channel[i / LANE_ENTRIES];
        end

        assign entry_view[i] = stored_view;
        assign channel[i] = stored_channel;
    end

    // Responses addressed to each entry
    for (genvar i = 0; i < ENTRIES; i++) begin : gen_response
        for (genvar p = 0; p < PEERS; p++) begin : gen_peer
            assign response_hit[i][p] = response_valid[p] & (response_entry[p] == 5'(i)) & pending[i][p];
        end
    end

    // Completion pick per channel, round robin over the entries
    for (genvar c = 0; c < 2; c++) begin : gen_completion
        logic [ENTRIES-1:0] ready;
        logic [ENTRIES-1:0] above;
        logic [ENTRIES-1:0] pick;

        for (genvar i = 0; i < ENTRIES; i++) begin : gen_ready
            assign ready[i] = valid[i] & !entry_view[i].sector & (pending[i] == 8'd0) & (channel[i] == 1'(c)) & completion_room[c];
        end

        assign pick = ((ready & above) != '0) ? lowest_one(ready & above) : lowest_one(ready);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                above <= '0;
            end else if (ready != '0) begin
                above <= ~((pick << 1) - 1'b1);
            end
        end

        assign completion_pick[c] = pick;
        assign completion_read[c] = ready != '0;
        assign completion_entry[c] = encode(pick);
        assign completion_forwarded[c] = (forwarded & pick) != '0;
    end

    // Retirement
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            retire[i] = completion_pick[0][i] | completion_pick[1][i] | (valid[i] & entry_view[i].sector & (pending[i] == 8'd0));
        end
    end

    // Entry state
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (!reset_n) begin
                valid[i] <= 1'b0;
                pending[i] <= '0;
                forwarded[i] <= 1'b0;
            end else if (entry_allocate[i]) begin
                valid[i] <= 1'b1;
                pending[i] <= allocate_targets[i / LANE_ENTRIES];
                forwarded[i] <= 1'b0;
            end else begin
                if (retire[i]) begin
                    valid[i] <= 1'b0;
                end
                pending[i] <= pending[i] & ~response_hit[i];
                if ((response_hit[i] & response_data) != '0) begin
                    forwarded[i] <= 1'b1;
                end
            end
        end
    end

    // Occupancy for the status register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            occupancy <= '0;
        end else begin
            occupancy <= count_valid(valid);
        end
    end

endmodule
