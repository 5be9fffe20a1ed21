// Snoop issue to one peer: a queue of snoops waiting for credit, the credit
// counter and the count of snoops whose response is still due. A snoop that
// finds the queue empty and a credit goes straight to the output register.
// Queued snoops keep only their entry index and line mask, and the rest of
// the word is read back from the pending table through the common snoop
// reader when they leave. The two counters are cleared only at power-on, and
// after every core reset the port sends one FLUSH before any other snoop.
module sf_snoop_port
    import sf_pkg::*;
    import sf_top_pkg::*;
#(
    parameter int PEER = 0
) (
    input  logic                            clk,
    input  logic                            reset_n,
    input  logic                            power_on,
    input  logic                            scan_enable,

    // New snoops from the two channel servers
    input  logic [1:0]                      new_valid,
    input  snoop_record_t [1:0]             new_snoop,
    input  logic [1:0][31:0]                new_presence,
    output logic                            room,

    // Table read for the queue head
    output logic                            read_request,
    output logic [4:0]                      read_entry,
    input  logic                            read_grant,
    input  entry_view_t                     read_view,

    // Peer port
    output logic                            snoop_valid,
    output logic [63:0]                     snoop_data,
    input  logic                            credit_in,
    input  logic                            response_in,
    output logic                            idle
);

    localparam int POINTER_BITS = PEER_QUEUE_POINTER_BITS;

    typedef struct packed {
        logic [4:0] entry;
        logic [3:0] line_mask;
    } queued_snoop_t;

    queued_snoop_t [PEER_QUEUE_DEPTH-1:0] queue;
    logic [PEER_QUEUE_DEPTH-1:0] slot_write;
    logic [PEER_QUEUE_DEPTH-1:0] slot_second;
    logic [PEER_QUEUE_DEPTH-1:0] slot_clock;
    logic                       data_clock;
    logic [POINTER_BITS-1:0]    write_pointer;
    logic [POINTER_BITS-1:0]    read_pointer;
    logic [POINTER_BITS:0]      count;
    logic [POINTER_BITS:0]      count_next;
    logic [2:0]                 credit_count;
    logic [4:0]                 outstanding;
    logic                       credit_pulse;
    logic                       credit_available;
    logic                       valid_register;
    logic                       queue_empty;
    logic                       send_queue;
    logic [1:0]                 send_new;
    logic                       send;
    logic                       send_flush;
    logic                       flush_pending;
    logic [1:0]                 write;
    logic [1:0][3:0]            new_mask;
    queued_snoop_t              head;
    logic [1:0]                 head_kind;

    function automatic logic [63:0] snoop_word(input logic [35:0] address, input logic [1:0] kind,
                                               input logic [3:0] line_mask, input logic [4:0] entry,
                                               input logic [2:0] requester);
        snoop_word = {7'd0, requester, entry, line_mask, kind, address, 7'd0};
    endfunction

    function automatic logic [3:0] peer_mask(input logic [1:0] kind, input logic [31:0] presence);
        if (kind == SNOOP_BACK_INVALIDATE) begin
            peer_mask = {presence[24 + PEER], presence[16 + PEER], presence[8 + PEER], presence[PEER]};
        end else begin
            peer_mask = 4'd0;
        end
    endfunction

    // Line mask of this peer for back-invalidations
    assign new_mask[0] = peer_mask(new_snoop[0].kind, new_presence[0]);
    assign new_mask[1] = peer_mask(new_snoop[1].kind, new_presence[1]);

    // Issue choice: queue first, then the bypass. The snoop in the output
    // register is counted only when the peer samples it, so it still holds a
    // credit here.
    assign credit_available = credit_count > {2'b00, valid_register};
    assign queue_empty = count == '0;
    assign read_request = reset_n & credit_available & !queue_empty;
    assign send_queue = read_request & read_grant;
    assign send_new[0] = reset_n & credit_available & queue_empty & new_valid[0];
    assign send_new[1] = reset_n & credit_available & queue_empty & !new_valid[0] & new_valid[1];
    assign send_flush = reset_n & flush_pending & credit_available & !valid_register;
    assign send = send_queue | send_new[0] | send_new[1] | send_flush;
    assign write[0] = new_valid[0] & !send_new[0];
    assign write[1] = new_valid[1] & !send_new[1];

    // Queue storage, one gated slot per snoop
    for (genvar k = 0; k < PEER_QUEUE_DEPTH; k++) begin : gen_slot
        queued_snoop_t stored;

        assign slot_second[k] = write[1] & ((write_pointer + POINTER_BITS'(write[0])) == POINTER_BITS'(k));
        assign slot_write[k] = (write[0] & (write_pointer == POINTER_BITS'(k))) | slot_second[k];

        sf_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_write[k]),
            .test_enable (scan_enable),
            .gated_clk   (slot_clock[k])
        );

        always_ff @(posedge slot_clock[k]) begin
            stored <= slot_second[k] ? {new_snoop[1].entry, new_mask[1]} : {new_snoop[0].entry, new_mask[0]};
        end

        assign queue[k] = stored;
    end

    assign count_next = count + {{POINTER_BITS{1'b0}}, write[0]} + {{POINTER_BITS{1'b0}}, write[1]} - {{POINTER_BITS{1'b0}}, send_queue};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            room <= 1'b1;
        end else begin
            write_pointer <= write_pointer + POINTER_BITS'(write[0]) + POINTER_BITS'(write[1]);
            if (send_queue) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count_next;
            room <= count_next <= (POINTER_BITS + 1)'(PEER_QUEUE_DEPTH - 2);
        end
    end

    // Queued snoop rebuilt from its entry
    assign head = queue[read_pointer];
    assign read_entry = head.entry;
    assign head_kind = read_view.sector ? SNOOP_BACK_INVALIDATE : (read_view.ownership ? SNOOP_INVALIDATE : SNOOP_FORWARD);

    // FLUSH pending from the reset until the peer samples it. Ingress stays
    // closed until every port has sent its FLUSH, so no other snoop can be
    // made while it is pending, and the snoop sampled is the FLUSH.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            flush_pending <= 1'b1;
        end else if (snoop_valid) begin
            flush_pending <= 1'b0;
        end
    end

    // Output register, valid falling with the reset itself
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_register <= 1'b0;
        end else begin
            valid_register <= send;
        end
    end

    assign snoop_valid = valid_register & reset_n;

    sf_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_enable),
        .gated_clk   (data_clock)
    );

    // The gated clock runs only for a send, so the last choice is the FLUSH
    always_ff @(posedge data_clock) begin
        if (send_queue) begin
            snoop_data <= snoop_word(read_view.address, head_kind, head.line_mask, head.entry,
                                     read_view.sector ? 3'd0 : read_view.requester);
        end else if (send_new[0]) begin
            snoop_data <= snoop_word(new_snoop[0].address, new_snoop[0].kind, new_mask[0],
                                     new_snoop[0].entry, new_snoop[0].requester);
        end else if (send_new[1]) begin
            snoop_data <= snoop_word(new_snoop[1].address, new_snoop[1].kind, new_mask[1],
                                     new_snoop[1].entry, new_snoop[1].requester);
        end else begin
            snoop_data <= snoop_word(36'd0, SNOOP_FLUSH, 4'd0, FLUSH_ENTRY, 3'd0);
        end
    end

    // Credits and outstanding responses, kept through a core reset alone and
    // counted for the snoops that the peer actually samples
    always_ff @(posedge clk) begin
        credit_pulse <= credit_in;
    end

    always_ff @(posedge clk) begin
        if (power_on) begin
            credit_count <= INITIAL_CREDITS;
            outstanding <= '0;
        end else begin
            credit_count <= credit_count + {2'b00, credit_pulse} - {2'b00, snoop_valid};
            outstanding <= outstanding + {4'd0, snoop_valid} - {4'd0, response_in};
        end
    end

    assign idle = (outstanding == 5'd0) & !flush_pending;

endmodule
