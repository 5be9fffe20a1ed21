// Register ring node in the ring clock domain. Responses and messages for
// other nodes pass to the output register one ring cycle later. A request for
// this node starts a core-domain access by a toggle handshake and is answered
// in the first free output slot, or at once with the error flag if the node is
// busy. A ring reset alone keeps the request toggle, so the node stays busy
// until the core acknowledges an access already handed over, and drops that
// response.
module sf_ring_node (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        power_on,
    input  logic        scan_enable,
    input  logic [2:0]  ring_id,

    // Ring
    input  logic        ring_in_valid,
    input  logic [47:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [47:0] ring_out_data,

    // Core crossing
    output logic        access_toggle,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_data,
    input  logic        done_toggle,
    input  logic        done_error,
    input  logic [31:0] done_data
);

    logic        done_seen;
    logic        for_node;
    logic        outstanding;
    logic        busy;
    logic        start;
    logic        waiting;
    logic        acknowledged;
    logic        response_pending;
    logic        response_error;
    logic [31:0] response_data;
    logic        access_clock;
    logic        response_clock;

    sf_sync u_done_sync (
        .clk      (clk),
        .data_in  (done_toggle),
        .data_out (done_seen)
    );

    // Request decode
    assign for_node = ring_in_valid & !ring_in_data[3] & (ring_in_data[2:0] == ring_id);
    assign outstanding = access_toggle != done_seen;
    assign busy = outstanding | waiting | response_pending;
    assign start = reset_n & for_node & !busy;
    assign acknowledged = waiting & !outstanding;

    // Request toggle, cleared only at power-on
    always_ff @(posedge clk) begin
        if (power_on) begin
            access_toggle <= 1'b0;
        end else if (start) begin
            access_toggle <= !access_toggle;
        end
    end

    // Access fields, held until the next access
    sf_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_enable),
        .gated_clk   (access_clock)
    );

    always_ff @(posedge access_clock) begin
        access_write <= ring_in_data[4];
        access_address <= ring_in_data[15:8];
        access_data <= ring_in_data[47:16];
    end

    // Response capture
    sf_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (acknowledged),
        .test_enable (scan_enable),
        .gated_clk   (response_clock)
    );

    always_ff @(posedge response_clock) begin
        response_error <= done_error;
        response_data <= done_data;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            waiting <= 1'b0;
            response_pending <= 1'b0;
        end else begin
            if (start) begin
                waiting <= 1'b1;
            end else if (acknowledged) begin
                waiting <= 1'b0;
                response_pending <= 1'b1;
            end
            if (!ring_in_valid & response_pending) begin
                response_pending <= 1'b0;
            end
        end
    end

    // Output slot
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= (ring_in_valid & !start) | (!ring_in_valid & response_pending);
        end
    end

    always_ff @(posedge clk) begin
        if (for_node & busy) begin
            ring_out_data <= {ring_in_data[47:8], 2'b00, 1'b1, ring_in_data[4], 1'b1, ring_in_data[2:0]};
        end else if (ring_in_valid) begin
            ring_out_data <= ring_in_data;
        end else if (response_pending) begin
            ring_out_data <= {response_data, access_address, 2'b00, response_error, access_write, 1'b1, ring_id};
        end
    end

endmodule
