// Completion queue of one channel, written by up to two results of the result
// stage and by the payload reads of retiring entries, and drained through the
// output register
module sf_completion_queue
    import sf_pkg::*;
    import sf_top_pkg::*;
(
    input  logic                clk,
    input  logic                reset_n,
    input  logic                scan_enable,

    // Writers
    input  logic                result_write,
    input  completion_record_t  result_completion,
    input  logic                extra_write,
    input  completion_record_t  extra_completion,
    input  logic                payload_read,
    input  completion_record_t  entry_completion,
    output logic                room,

    // Channel
    output logic                completion_valid,
    output logic [63:0]         completion_data,
    input  logic                completion_ready
);

    localparam int POINTER_BITS = COMPLETION_POINTER_BITS;

    completion_record_t [COMPLETION_DEPTH-1:0] queue;
    logic [COMPLETION_DEPTH-1:0] slot_write;
    logic [COMPLETION_DEPTH-1:0] slot_second;
    logic [COMPLETION_DEPTH-1:0] slot_third;
    logic [1:0]                 first_writes;
    logic [COMPLETION_DEPTH-1:0] slot_clock;
    logic [POINTER_BITS-1:0]    write_pointer;
    logic [POINTER_BITS-1:0]    read_pointer;
    logic [POINTER_BITS:0]      count;
    logic [POINTER_BITS:0]      count_next;
    logic [POINTER_BITS:0]      reserved_next;
    logic                       pop;
    logic                       valid_register;
    completion_record_t         head;
    logic                       entry_pending;

    assign pop = (count != '0) & (!valid_register | completion_ready);

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input logic [1:0] step);
        logic [POINTER_BITS:0] sum;
        sum = {1'b0, pointer} + {{(POINTER_BITS - 1){1'b0}}, step};
        advance = (sum >= (POINTER_BITS + 1)'(COMPLETION_DEPTH)) ? POINTER_BITS'(sum - (POINTER_BITS + 1)'(COMPLETION_DEPTH)) : sum[POINTER_BITS-1:0];
    endfunction

    // Storage, the entry completion first because its read was issued earlier
    assign first_writes = {1'b0, entry_pending} + {1'b0, result_write};

    for (genvar k = 0; k < COMPLETION_DEPTH; k++) begin : gen_slot
        completion_record_t stored;

        assign slot_second[k] = result_write & (advance(write_pointer, {1'b0, entry_pending}) == POINTER_BITS'(k));
        assign slot_third[k] = extra_write & (advance(write_pointer, first_writes) == POINTER_BITS'(k));
        assign slot_write[k] = (entry_pending & (write_pointer == POINTER_BITS'(k))) | slot_second[k] | slot_third[k];

        sf_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_write[k]),
            .test_enable (scan_enable),
            .gated_clk   (slot_clock[k])
        );

        always_ff @(posedge slot_clock[k]) begin
            if (slot_third[k]) begin
                stored <= extra_completion;
            end else if (slot_second[k]) begin
                stored <= result_completion;
            end else begin
                stored <= entry_completion;
            end
        end

        assign queue[k] = stored;
    end

    assign count_next = count + {{(POINTER_BITS - 1){1'b0}}, first_writes} + {{POINTER_BITS{1'b0}}, extra_write} - {{POINTER_BITS{1'b0}}, pop};
    assign reserved_next = count_next + {{POINTER_BITS{1'b0}}, payload_read};

    // A payload read lands one cycle later, so room counts it ahead and
    // leaves space for it and both result writes
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            entry_pending <= 1'b0;
            room <= 1'b1;
        end else begin
            write_pointer <= advance(write_pointer, first_writes + {1'b0, extra_write});
            read_pointer <= advance(read_pointer, {1'b0, pop});
            count <= count_next;
            entry_pending <= payload_read;
            room <= reserved_next <= (POINTER_BITS + 1)'(COMPLETION_DEPTH - 3);
        end
    end

    // Oldest completion
    always_comb begin
        head = '0;
        for (int k = 0; k < COMPLETION_DEPTH; k++) begin
            if (read_pointer == POINTER_BITS'(k)) begin
                head = queue[k];
            end
        end
    end

    // Output register, valid falling with the reset itself
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_register <= 1'b0;
        end else if (!valid_register | completion_ready) begin
            valid_register <= count != '0;
        end
    end

    assign completion_valid = valid_register & reset_n;

    always_ff @(posedge clk) begin
        if (pop) begin
            completion_data <= {37'd0, head};
        end
    end

endmodule
