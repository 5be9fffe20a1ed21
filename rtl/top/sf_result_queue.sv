// Result queue of one slice: classifies each lookup result as it arrives and
// holds it until the result stage takes it. The oldest result sits in a head
// register, which a result arriving at an empty queue enters directly, and
// the others wait in gated slots behind it. The depth equals the slice's
// dispatch credits, so a result always finds room.
module sf_result_queue
    import sf_pkg::*;
    import sf_top_pkg::*;
#(
    parameter logic [1:0] SLICE = 2'd0
) (
    input  logic            clk,
    input  logic            reset_n,
    input  logic            scan_enable,

    // Slice result
    input  logic            result_valid,
    input  logic [33:0]     result_address,
    input  logic [1:0]      result_command,
    input  logic [2:0]      result_requester,
    input  logic [16:0]     result_meta,
    input  logic            result_hit,
    input  logic [7:0]      result_sharers,
    input  logic            result_victim_valid,
    input  logic [23:0]     result_victim_tag,
    input  logic [31:0]     result_victim_presence,

    // Head
    output logic            head_valid,
    output result_record_t  head,
    output logic [35:0]     head_line_address,
    output logic [35:0]     head_victim_address,
    output logic [7:0]      head_targets,
    input  logic            head_pop
);

    localparam int WAITING_DEPTH = RESULT_DEPTH - 1;
    localparam int POINTER_BITS = 3;

    result_record_t                 incoming;
    logic [7:0]                     other_sharers;
    logic                           is_read;
    logic [WAITING_DEPTH-1:0]       slot_write;
    logic [WAITING_DEPTH-1:0]       slot_clock;
    result_record_t [WAITING_DEPTH-1:0] slot;
    logic [POINTER_BITS-1:0]        write_pointer;
    logic [POINTER_BITS-1:0]        read_pointer;
    logic [POINTER_BITS-1:0]        count;
    logic                           waiting_empty;
    logic                           head_load;
    logic                           head_clock;
    logic                           waiting_write;
    logic                           waiting_read;
    result_record_t                 head_next;
    result_record_t                 oldest_waiting;

    function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
        next_pointer = (pointer == POINTER_BITS'(WAITING_DEPTH - 1)) ? '0 : pointer + 1'b1;
    endfunction

    // Snoop targets: the forward or invalidate targets of a line entry, or
    // every peer that holds a line of a victim
    function automatic logic [7:0] targets_of(input logic [1:0] action, input logic [31:0] presence);
        if (action == ACTION_VICTIM_ENTRY) begin
            targets_of = presence[7:0] | presence[15:8] | presence[23:16] | presence[31:24];
        end else if (action == ACTION_LINE_ENTRY) begin
            targets_of = presence[7:0];
        end else begin
            targets_of = 8'd0;
        end
    endfunction

    // Classification
    assign other_sharers = result_sharers & ~(8'd1 << result_requester);
    assign is_read = (result_command == CMD_SHARED_READ) | (result_command == CMD_OWNERSHIP_READ);

    always_comb begin
        incoming.address = result_address;
        incoming.command = result_command;
        incoming.requester = result_requester;
        incoming.channel = result_meta[16];
        incoming.transaction = result_meta[15:0];
        incoming.victim_tag = result_victim_tag;
        incoming.presence = result_victim_presence;
        incoming.action = ACTION_COMPLETE;
        if (is_read & result_hit & (other_sharers != 8'd0)) begin
            incoming.action = ACTION_LINE_ENTRY;
            if (result_command == CMD_SHARED_READ) begin
                incoming.presence = {24'd0, other_sharers & (~other_sharers + 1'b1)};
            end else begin
                incoming.presence = {24'd0, other_sharers};
            end
        end else if (is_read & result_victim_valid) begin
            incoming.action = ACTION_VICTIM_ENTRY;
        end
    end

    // Head register, refilled from the waiting results first
    assign waiting_empty = count == '0;
    assign head_load = !head_valid | head_pop;
    assign waiting_read = head_load & !waiting_empty;
    assign waiting_write = result_valid & !(head_load & waiting_empty);
    always_comb begin
        oldest_waiting = '0;
        for (int k = 0; k < WAITING_DEPTH; k++) begin
            if (read_pointer == POINTER_BITS'(k)) begin
                oldest_waiting = slot[k];
            end
        end
    end

    assign head_next = waiting_empty ? incoming : oldest_waiting;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= !waiting_empty | result_valid;
        end
    end

    sf_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_enable),
        .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head <= head_next;
        head_targets <= targets_of(head_next.action, head_next.presence);
    end

    assign head_line_address = {head.address[33:10], head.address[9:2], SLICE, head.address[1:0]};
    assign head_victim_address = {head.victim_tag, head.address[9:2], SLICE, 2'b00};

    // Waiting results, one gated slot each
    for (genvar k = 0; k < WAITING_DEPTH; k++) begin : gen_slot
        result_record_t stored;

        assign slot_write[k] = waiting_write & (write_pointer == POINTER_BITS'(k));

        sf_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_write[k]),
            .test_enable (scan_enable),
            .gated_clk   (slot_clock[k])
        );

        always_ff @(posedge slot_clock[k]) begin
            stored <= incoming;
        end

        assign slot[k] = stored;
    end

    // Pointers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (waiting_write) begin
                write_pointer <= next_pointer(write_pointer);
            end
            if (waiting_read) begin
                read_pointer <= next_pointer(read_pointer);
            end
            count <= count + {2'b00, waiting_write} - {2'b00, waiting_read};
        end
    end

endmodule
