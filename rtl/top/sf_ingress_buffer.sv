// Request skid buffer of one fabric channel with a registered ready
module sf_ingress_buffer (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        open,
    input  logic        request_valid,
    input  logic [63:0] request_data,
    output logic        request_ready,
    output logic        head_valid,
    output logic [63:0] head_data,
    input  logic        head_take
);

    logic        skid_valid;
    logic [63:0] skid_data;
    logic        accept;
    logic        advance;
    logic        skid_valid_next;
    logic        ready_register;

    assign accept = request_valid & request_ready;
    assign advance = !head_valid | head_take;

    // Head register, refilled from the skid register first
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
        end else if (advance) begin
            head_valid <= skid_valid | accept;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            head_data <= skid_valid ? skid_data : request_data;
        end
    end

    // Skid register, filled when the head is held
    always_comb begin
        skid_valid_next = skid_valid;
        if (advance) begin
            skid_valid_next = 1'b0;
        end else if (accept) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!advance && accept) begin
            skid_data <= request_data;
        end
    end

    // Ready promises room for one request at the next edge. It also falls
    // with the synchronized reset, so no request is taken at the edge at
    // which the reset clears the buffer.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready_register <= 1'b0;
        end else begin
            ready_register <= open & !skid_valid_next;
        end
    end

    assign request_ready = ready_register & reset_n;

endmodule
