// Core-domain register block: performs the register accesses that the ring
// node hands over by a toggle handshake, and keeps the control, status, error
// and counter registers. An access is performed once for each change of the
// request toggle. During a core reset the acknowledge toggle follows the
// request toggle with the error flag set, so an access that meets the reset is
// answered with an error and is not performed later.
module sf_registers
    import sf_pkg::*;
    import sf_top_pkg::*;
(
    input  logic                        clk,
    input  logic                        reset_n,
    input  logic                        power_on,

    // Ring crossing, request fields held stable by the ring node
    input  logic                        access_toggle,
    input  logic                        access_write,
    input  logic [7:0]                  access_address,
    input  logic [31:0]                 access_data,
    output logic                        done_toggle,
    output logic                        done_error,
    output logic [31:0]                 done_data,

    // Status
    input  logic                        initialized,
    input  logic                        peers_idle,
    input  logic [4:0]                  occupancy,

    // Events
    input  logic [1:0]                  request_accepted,
    input  logic [PEERS-1:0]            snoop_sent,
    input  logic [1:0]                  back_invalidation,
    input  logic [SLICES-1:0]           result_valid,
    input  logic [SLICES-1:0]           result_hit,
    input  logic [SLICES-1:0]           result_writes,
    input  logic [SLICES-1:0]           result_corrected,
    input  logic [SLICES-1:0]           result_uncorrectable,
    input  logic [SLICES-1:0][3:0]      result_error_way,
    input  logic [SLICES-1:0][7:0]      result_set,

    // Control
    output logic                        ingress_enable,
    output logic [SLICES-1:0]           inject_valid,
    output logic                        inject_double,
    output logic [5:0]                  inject_bit_a,
    output logic [5:0]                  inject_bit_b
);

    localparam logic [31:0] IDENTIFIER = 32'h5F0A_0000 | 32'(WAYS);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_ERROR_STATUS = 8'h03;
    localparam logic [7:0] ADDRESS_ERROR_LOG = 8'h04;
    localparam logic [7:0] ADDRESS_INJECT = 8'h05;
    localparam logic [7:0] ADDRESS_COUNT_FIRST = 8'h08;

    localparam int COUNTERS = 7;
    localparam int COUNT_REQUESTS = 0;
    localparam int COUNT_SNOOPS = 1;
    localparam int COUNT_HITS = 2;
    localparam int COUNT_MISSES = 3;
    localparam int COUNT_CORRECTED = 4;
    localparam int COUNT_UNCORRECTABLE = 5;
    localparam int COUNT_BACK_INVALIDATIONS = 6;

    logic                           access_seen;
    logic                           access_start;
    logic                           read_only;
    logic                           mapped;
    logic [31:0]                    read_value;
    logic                           write_control;
    logic                           write_error_status;
    logic                           write_inject;
    logic                           access_error;

    logic [1:0]                     error_status;
    logic [1:0]                     error_status_cleared;
    logic [1:0]                     error_set;
    logic [15:0]                    error_log;
    logic                           error_log_clear;
    logic [15:0]                    error_capture;
    logic                           inject_arm;
    logic [1:0]                     inject_slice;
    logic                           inject_sent;
    logic                           inject_settled;
    logic                           inject_waiting;
    logic [COUNTERS-1:0][31:0]      counter;
    logic [COUNTERS-1:0][3:0]       increment;

    logic [1:0]                     request_event;
    logic [PEERS-1:0]               snoop_event;
    logic [1:0]                     back_invalidation_event;
    logic [SLICES-1:0]              result_event;
    logic [SLICES-1:0]              hit_event;
    logic [SLICES-1:0]              write_event;
    logic [SLICES-1:0]              corrected_event;
    logic [SLICES-1:0]              uncorrectable_event;
    logic [SLICES-1:0][3:0]         way_event;
    logic [SLICES-1:0][7:0]         set_event;

    function automatic logic [3:0] count_ones(input logic [7:0] vector);
        count_ones = '0;
        for (int i = 0; i < 8; i++) begin
            count_ones = count_ones + {3'b000, vector[i]};
        end
    endfunction

    // Request toggle from the ring domain
    sf_sync u_access_sync (
        .clk      (clk),
        .data_in  (access_toggle),
        .data_out (access_seen)
    );

    assign access_start = reset_n & (access_seen != done_toggle);

    // Address decode
    always_comb begin
        mapped = 1'b1;
        read_only = 1'b1;
        read_value = '0;
        case (access_address)
            ADDRESS_ID: read_value = IDENTIFIER;
            ADDRESS_CONTROL: begin
                read_value = {31'd0, ingress_enable};
                read_only = 1'b0;
            end
            ADDRESS_STATUS: read_value = {19'd0, occupancy, 6'd0, peers_idle, initialized};
            ADDRESS_ERROR_STATUS: begin
                read_value = {30'd0, error_status};
                read_only = 1'b0;
            end
            ADDRESS_ERROR_LOG: read_value = {16'd0, error_log};
            ADDRESS_INJECT: begin
                read_value = {16'd0, inject_slice, inject_bit_b, inject_bit_a, inject_double, inject_arm};
                read_only = 1'b0;
            end
            default: begin
                mapped = 1'b0;
                for (int i = 0; i < COUNTERS; i++) begin
                    if (access_address == ADDRESS_COUNT_FIRST + 8'(i)) begin
                        read_value = counter[i];
                        mapped = 1'b1;
                    end
                end
            end
        endcase
    end

    assign access_error = !mapped | (access_write & read_only) | (access_write & (access_address == ADDRESS_INJECT) & inject_arm);

    assign write_control = access_start & access_write & (access_address == ADDRESS_CONTROL);
    assign write_error_status = access_start & access_write & (access_address == ADDRESS_ERROR_STATUS);
    assign write_inject = access_start & access_write & (access_address == ADDRESS_INJECT) & !inject_arm;

    // Acknowledge, set in reset without performing the access. An error
    // response carries the request's data unchanged.
    always_ff @(posedge clk) begin
        if (power_on) begin
            done_toggle <= 1'b0;
            done_error <= 1'b1;
            done_data <= '0;
        end else if (!reset_n) begin
            if (access_seen != done_toggle) begin
                done_toggle <= access_seen;
                done_error <= 1'b1;
                done_data <= access_data;
            end
        end else if (access_start) begin
            done_toggle <= access_seen;
            done_error <= access_error;
            done_data <= (access_write | access_error) ? access_data : read_value;
        end
    end

    // Control register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ingress_enable <= 1'b1;
        end else if (write_control) begin
            ingress_enable <= access_data[0];
        end
    end

    // Event registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_event <= '0;
            snoop_event <= '0;
            back_invalidation_event <= '0;
            result_event <= '0;
        end else begin
            request_event <= request_accepted;
            snoop_event <= snoop_sent;
            back_invalidation_event <= back_invalidation;
            result_event <= result_valid;
        end
    end

    always_ff @(posedge clk) begin
        hit_event <= result_hit;
        write_event <= result_writes;
        corrected_event <= result_corrected;
        uncorrectable_event <= result_uncorrectable;
        way_event <= result_error_way;
        set_event <= result_set;
    end

    // Error status and first-error log
    always_comb begin
        error_set = '0;
        error_capture = '0;
        for (int s = SLICES - 1; s >= 0; s--) begin
            if (result_event[s] & (corrected_event[s] | uncorrectable_event[s])) begin
                error_capture = {1'b1, uncorrectable_event[s], 2'(s), way_event[s], set_event[s]};
            end
        end
        for (int s = 0; s < SLICES; s++) begin
            error_set[0] = error_set[0] | (result_event[s] & corrected_event[s]);
            error_set[1] = error_set[1] | (result_event[s] & uncorrectable_event[s]);
        end
        error_status_cleared = write_error_status ? (error_status & ~access_data[1:0]) : error_status;
        error_log_clear = write_error_status & (error_status_cleared == 2'b00);
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            error_status <= '0;
            error_log <= '0;
        end else begin
            error_status <= error_status_cleared | error_set;
            if ((error_log_clear | !error_log[15]) & error_capture[15]) begin
                error_log <= error_capture;
            end else if (error_log_clear) begin
                error_log <= '0;
            end
        end
    end

    // Error injection. The slice arms itself one edge after the pulse and loads the
    // first write from the edge after that, and result_event lags the slice's result
    // by one edge, so the arm waits three edges before it counts writing results.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            inject_arm <= 1'b0;
            inject_double <= 1'b0;
            inject_bit_a <= '0;
            inject_bit_b <= '0;
            inject_slice <= '0;
            inject_valid <= '0;
            inject_sent <= 1'b0;
            inject_settled <= 1'b0;
            inject_waiting <= 1'b0;
        end else begin
            inject_valid <= '0;
            inject_sent <= |inject_valid;
            inject_settled <= inject_sent;
            if (write_inject) begin
                inject_arm <= access_data[0];
                inject_double <= access_data[1];
                inject_bit_a <= access_data[7:2];
                inject_bit_b <= access_data[13:8];
                inject_slice <= access_data[15:14];
                inject_waiting <= 1'b0;
                if (access_data[0]) begin
                    inject_valid <= SLICES'(1) << access_data[15:14];
                end
            end else begin
                if (inject_settled) begin
                    inject_waiting <= 1'b1;
                end
                if (inject_waiting & result_event[inject_slice] & write_event[inject_slice]) begin
                    inject_arm <= 1'b0;
                    inject_waiting <= 1'b0;
                end
            end
        end
    end

    // Counters
    always_comb begin
        increment[COUNT_REQUESTS] = count_ones({6'd0, request_event});
        increment[COUNT_SNOOPS] = count_ones(snoop_event);
        increment[COUNT_HITS] = count_ones({4'd0, result_event & hit_event});
        increment[COUNT_MISSES] = count_ones({4'd0, result_event & ~hit_event});
        increment[COUNT_CORRECTED] = count_ones({4'd0, result_event & corrected_event});
        increment[COUNT_UNCORRECTABLE] = count_ones({4'd0, result_event & uncorrectable_event});
        increment[COUNT_BACK_INVALIDATIONS] = count_ones({6'd0, back_invalidation_event});
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (!reset_n) begin
                counter[i] <= '0;
            end else begin
                counter[i] <= counter[i] + {28'd0, increment[i]};
            end
        end
    end

endmodule
