// Dispatch: picks the requests at the two ingress heads that may start a
// lookup this cycle and loads the lookup register of their slices. A slice
// takes a lookup only while it is ready, was not given one in the previous
// cycle and holds a result-queue credit. A request that matches the pending
// table waits at its head. When both heads want one slice, the channel that
// lost the previous conflict of the same kind (same line, or other lines of
// one slice) wins.
module sf_dispatch
    import sf_pkg::*;
    import sf_top_pkg::*;
(
    input  logic                        clk,
    input  logic                        reset_n,
    input  logic                        scan_enable,

    // Ingress heads
    input  logic [1:0]                  head_valid,
    input  logic [1:0][63:0]            head_data,
    input  logic [1:0]                  head_match,
    output logic [1:0]                  head_take,

    // Slices
    input  logic [SLICES-1:0]           slice_ready,
    input  logic [SLICES-1:0]           credit_return,
    output logic [SLICES-1:0]           lookup_valid,
    output logic [SLICES-1:0][33:0]     lookup_address,
    output logic [SLICES-1:0][1:0]      lookup_command,
    output logic [SLICES-1:0][2:0]      lookup_requester,
    output logic [SLICES-1:0][16:0]     lookup_meta
);

    localparam logic [2:0] CREDITS = 3'(RESULT_DEPTH);

    logic [SLICES-1:0][2:0] credit_count;
    logic [SLICES-1:0]      slice_available;
    logic [1:0][1:0]        head_slice;
    logic [1:0]             eligible;
    logic                   conflict;
    logic                   same_line;
    logic                   winner;
    logic                   line_priority;
    logic                   slice_priority;
    logic [SLICES-1:0]      dispatch;
    logic [SLICES-1:0]      dispatch_channel;

    // Slice availability
    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            slice_available[s] = slice_ready[s] & !lookup_valid[s] & (credit_count[s] != 3'd0);
        end
    end

    // Eligible heads
    assign head_slice[0] = head_data[0][10:9];
    assign head_slice[1] = head_data[1][10:9];
    assign eligible[0] = head_valid[0] & !head_match[0] & slice_available[head_slice[0]];
    assign eligible[1] = head_valid[1] & !head_match[1] & slice_available[head_slice[1]];

    // Channel conflict on one slice
    assign conflict = eligible[0] & eligible[1] & (head_slice[0] == head_slice[1]);
    assign same_line = head_data[0][42:7] == head_data[1][42:7];
    assign winner = same_line ? line_priority : slice_priority;

    always_comb begin
        head_take[0] = eligible[0] & (!conflict | (winner == 1'b0));
        head_take[1] = eligible[1] & (!conflict | (winner == 1'b1));
    end

    // The loser of a conflict wins the next one of its kind
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            line_priority <= 1'b0;
            slice_priority <= 1'b0;
        end else if (conflict) begin
            if (same_line) begin
                line_priority <= !winner;
            end else begin
                slice_priority <= !winner;
            end
        end
    end

    // Slice selection
    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            dispatch[s] = (head_take[0] & (head_slice[0] == 2'(s))) | (head_take[1] & (head_slice[1] == 2'(s)));
            dispatch_channel[s] = head_take[1] & (head_slice[1] == 2'(s));
        end
    end

    // Lookup registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lookup_valid <= '0;
        end else begin
            lookup_valid <= dispatch;
        end
    end

    for (genvar s = 0; s < SLICES; s++) begin : gen_lookup
        // The byte offset and slice bits are not part of the lookup
        /* verilator lint_off UNUSEDSIGNAL */
        logic [63:0] selected;
        /* verilator lint_on UNUSEDSIGNAL */

        logic        lookup_clock;

        assign selected = dispatch_channel[s] ? head_data[1] : head_data[0];

        sf_clock_gate u_gate (
            .clk         (clk),
            .enable      (dispatch[s]),
            .test_enable (scan_enable),
            .gated_clk   (lookup_clock)
        );

        logic [33:0] stored_address;
        logic [1:0]  stored_command;
        logic [2:0]  stored_requester;
        logic [16:0] stored_meta;

        always_ff @(posedge lookup_clock) begin
            stored_address <= {selected[42:19], selected[18:11], selected[8:7]};
            stored_command <= selected[44:43];
            stored_requester <= selected[47:45];
            stored_meta <= {dispatch_channel[s], selected[63:48]};
        end

        assign lookup_address[s] = stored_address;
        assign lookup_command[s] = stored_command;
        assign lookup_requester[s] = stored_requester;
        assign lookup_meta[s] = stored_meta;
    end

    // Result-queue credits
    always_ff @(posedge clk) begin
        for (int s = 0; s < SLICES; s++) begin
            if (!reset_n) begin
                credit_count[s] <= CREDITS;
            end else begin
                credit_count[s] <= credit_count[s] - {2'b00, dispatch[s]} + {2'b00, credit_return[s]};
            end
        end
    end

endmodule
