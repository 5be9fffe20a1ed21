// Common read port into the pending table for queued snoops: each cycle one
// peer port that has a queued snoop and a credit, picked round robin, gets the
// entry fields of its queue head
module sf_snoop_reader
    import sf_pkg::*;
    import sf_top_pkg::*;
(
    input  logic                        clk,
    input  logic                        reset_n,
    input  logic [PEERS-1:0]            request,
    input  logic [PEERS-1:0][4:0]       request_entry,
    input  entry_view_t [ENTRIES-1:0]   entry_view,
    output logic [PEERS-1:0]            grant,
    output entry_view_t                 view
);

    logic [PEERS-1:0] above;
    logic [4:0]       entry;

    function automatic logic [PEERS-1:0] lowest_one(input logic [PEERS-1:0] vector);
        lowest_one = vector & (~vector + 1'b1);
    endfunction

    function automatic logic [4:0] select_entry(input logic [PEERS-1:0] onehot, input logic [PEERS-1:0][4:0] entries);
        select_entry = '0;
        for (int p = 0; p < PEERS; p++) begin
            if (onehot[p]) begin
                select_entry = select_entry | entries[p];
            end
        end
    endfunction

    // Round robin over the requesting peers
    assign grant = ((request & above) != '0) ? lowest_one(request & above) : lowest_one(request);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            above <= '0;
        end else if (request != '0) begin
            above <= ~((grant << 1) - 1'b1);
        end
    end

    // Entry fields of the granted head
    assign entry = select_entry(grant, request_entry);
    always_comb begin
        view = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (entry == 5'(i)) begin
                view = entry_view[i];
            end
        end
    end

endmodule
