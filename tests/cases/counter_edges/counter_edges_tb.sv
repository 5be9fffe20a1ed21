// Counter hold and clear of the register block at the edge p that performs a write, where done_toggle changes.
// Events come in the cycles ending at p-1, p and p+1 with 1, 2 and 4 snoops, so COUNT_SNOOPS shows which counted.
`timescale 1ns/1ps
module counter_edges_tb;

    import sf_pkg::*;
    import sf_top_pkg::*;

    localparam logic [7:0] CONTROL = 8'h01;
    localparam int COUNTERS = 7;
    localparam logic [7:0] FIRST_COUNTER = 8'h08;
    localparam int HANDSHAKE_LIMIT = 20;

    logic clk = 1'b0;
    always #0.625 clk = ~clk;

    logic reset_n = 1'b0;
    logic power_on = 1'b1;
    logic access_toggle = 1'b0;
    logic access_write = 1'b0;
    logic [7:0] access_address = '0;
    logic [31:0] access_data = '0;
    logic done_toggle;
    logic done_error;
    logic [31:0] done_data;
    logic [1:0] request_accepted = '0;
    logic [PEERS-1:0] snoop_sent = '0;
    logic [1:0] back_invalidation = '0;
    logic [SLICES-1:0] result_valid = '0;
    logic [SLICES-1:0] result_hit = '0;
    logic [SLICES-1:0] result_writes = '0;
    logic [SLICES-1:0] result_corrected = '0;
    logic [SLICES-1:0] result_uncorrectable = '0;
    logic [SLICES-1:0][3:0] result_error_way = '0;
    logic [SLICES-1:0][7:0] result_set = '0;
    logic ingress_enable;
    logic [SLICES-1:0] inject_valid;
    logic inject_double;
    logic [5:0] inject_bit_a;
    logic [5:0] inject_bit_b;

    sf_registers dut (
        .clk                  (clk),
        .reset_n              (reset_n),
        .power_on             (power_on),
        .access_toggle        (access_toggle),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_data          (access_data),
        .done_toggle          (done_toggle),
        .done_error           (done_error),
        .done_data            (done_data),
        .initialized          (1'b1),
        .peers_idle           (1'b1),
        .occupancy            (5'd0),
        .request_accepted     (request_accepted),
        .snoop_sent           (snoop_sent),
        .back_invalidation    (back_invalidation),
        .result_valid         (result_valid),
        .result_hit           (result_hit),
        .result_writes        (result_writes),
        .result_corrected     (result_corrected),
        .result_uncorrectable (result_uncorrectable),
        .result_error_way     (result_error_way),
        .result_set           (result_set),
        .ingress_enable       (ingress_enable),
        .inject_valid         (inject_valid),
        .inject_double        (inject_double),
        .inject_bit_a         (inject_bit_a),
        .inject_bit_b         (inject_bit_b)
    );

    // Edge count, and the edge at which done_toggle last changed
    int edge_count = 0;
    bit watching = 0;
    logic done_seen = 1'b0;
    int done_edge = -1;
    logic done_error_seen;
    logic [31:0] done_data_seen;
    int errors = 0;

    logic ingress_seen = 1'b1;
    int ingress_edge = -1;

    always @(posedge clk) begin
        edge_count++;
        if (watching && done_toggle !== done_seen) begin
            done_seen = done_toggle;
            done_edge = edge_count - 1;
            done_error_seen = done_error;
            done_data_seen = done_data;
        end
        if (watching && ingress_enable !== ingress_seen) begin
            ingress_seen = ingress_enable;
            ingress_edge = edge_count - 1;
        end
    end

    function automatic void fail(string message);
        errors++;
        $display("FAIL: %s", message);
    endfunction

    // Events of one cycle: snoops as given, and one request, hit, miss, corrected and
    // uncorrectable lookup and back-invalidation when any is given
    task automatic drive_events(int snoops);
        bit on = snoops != 0;
        snoop_sent = PEERS'((1 << snoops) - 1);
        request_accepted = {1'b0, on};
        back_invalidation = {1'b0, on};
        result_valid = {SLICES{on}};
        result_hit = 4'b0101;
        result_corrected = 4'b0100;
        result_uncorrectable = 4'b1000;
    endtask

    // Start an access at this falling edge; the block samples the toggle at the next edge
    task automatic start_access(bit write, logic [7:0] address, logic [31:0] data, output int first_edge);
        access_write = write;
        access_address = address;
        access_data = data;
        access_toggle = !access_toggle;
        first_edge = edge_count + 1;
    endtask

    task automatic finish_access(string what, output int performed);
        int waited = 0;
        while (done_seen !== access_toggle && waited < HANDSHAKE_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        performed = done_edge;
        if (done_seen !== access_toggle) begin
            fail($sformatf("%s: no acknowledge within %0d cycles", what, HANDSHAKE_LIMIT));
            performed = -1;
        end else if (done_error_seen !== 1'b0) begin
            fail($sformatf("%s: answered with the error bit", what));
        end
        @(negedge clk);
    endtask

    task automatic read_register(logic [7:0] address, output logic [31:0] value);
        int first_edge;
        int performed;
        start_access(0, address, 32'd0, first_edge);
        finish_access($sformatf("read of 0x%02h", address), performed);
        value = done_data_seen;
    endtask

    // Edges from the sampling of the toggle to the performing edge, measured once
    int latency = -1;

    task automatic measure_latency();
        int first_edge;
        int performed;
        start_access(0, CONTROL, 32'd0, first_edge);
        finish_access("first read of CONTROL", performed);
        latency = performed - first_edge;
        $display("counter edges: an access is performed %0d edges after the edge that samples its toggle", latency);
        if (latency < 1) begin
            fail($sformatf("access performed %0d edges after its toggle, too early to place events before it", latency));
        end
    endtask

    // Write CONTROL with events in the cycles ending at p-1, p and p+1. Returns p.
    task automatic write_with_events(logic [31:0] value, string what, output int edge_p);
        int first_edge;
        int predicted;
        start_access(1, CONTROL, value, first_edge);
        predicted = first_edge + latency;
        while (edge_count < predicted - 2) begin
            @(negedge clk);
        end
        drive_events(1);
        @(negedge clk);
        drive_events(2);
        @(negedge clk);
        drive_events(4);
        @(negedge clk);
        drive_events(0);
        finish_access(what, edge_p);
        $display("counter edges: %s performed at edge %0d", what, edge_p);
        if (edge_p != predicted) begin
            fail($sformatf("%s: performed at edge %0d, the events were placed for edge %0d", what, edge_p, predicted));
        end
    endtask

    // Events in several cycles away from any write
    task automatic events_apart(int cycles);
        for (int k = 0; k < cycles; k++) begin
            drive_events(1);
            @(negedge clk);
        end
        drive_events(0);
        repeat (4) @(negedge clk);
    endtask

    task automatic read_counters(output logic [31:0] values [COUNTERS]);
        for (int i = 0; i < COUNTERS; i++) begin
            read_register(FIRST_COUNTER + 8'(i), values[i]);
        end
    endtask

    // Counters after events of the given cycles counted, on top of a start
    task automatic expect_counts(string what, logic [31:0] start [COUNTERS], int cycles, int snoops);
        logic [31:0] values [COUNTERS];
        logic [31:0] expected [COUNTERS];
        string names [COUNTERS] = '{"COUNT_REQUESTS", "COUNT_SNOOPS", "COUNT_HITS", "COUNT_MISSES", "COUNT_CORRECTED",
                                    "COUNT_UNCORRECTABLE", "COUNT_BACK_INVALIDATIONS"};
        int per_cycle [COUNTERS] = '{1, 0, 2, 2, 1, 1, 1};
        read_counters(values);
        for (int i = 0; i < COUNTERS; i++) begin
            expected[i] = start[i] + 32'(per_cycle[i] * cycles);
        end
        expected[1] = start[1] + 32'(snoops);
        for (int i = 0; i < COUNTERS; i++) begin
            if (values[i] !== expected[i]) begin
                fail($sformatf("%s: %s reads %0d, expected %0d", what, names[i], values[i], expected[i]));
            end
        end
    endtask

    function automatic void zero(output logic [31:0] values [COUNTERS]);
        for (int i = 0; i < COUNTERS; i++) begin
            values[i] = 32'd0;
        end
    endfunction

    initial begin
        logic [31:0] start [COUNTERS];
        logic [31:0] none [COUNTERS];
        logic [31:0] value;
        int edge_p;
        zero(none);

        // power-on
        repeat (6) @(negedge clk);
        power_on = 1'b0;
        reset_n = 1'b1;
        repeat (4) @(negedge clk);
        done_seen = done_toggle;
        watching = 1;
        measure_latency();

        // bit 0 changes at the edge at which done_toggle changes, so that edge is p
        for (int k = 0; k < 2; k++) begin
            write_with_events(32'(k), "ingress enable", edge_p);
            if (ingress_edge != edge_p || ingress_seen !== 1'(k)) begin
                fail($sformatf("ingress_enable is %b from edge %0d, the write of %0d was performed at edge %0d", ingress_seen,
                               ingress_edge, k, edge_p));
            end
        end

        // counts to start from
        events_apart(5);
        read_counters(start);

        // clear at p: p and p+1 count, p-1 is lost
        write_with_events(32'h5, "clear", edge_p);
        expect_counts("clear at p", none, 2, 6);

        // hold set at p: p-1 counts, p and p+1 do not, nor later events
        read_counters(start);
        write_with_events(32'h3, "hold", edge_p);
        expect_counts("hold set at p", start, 1, 1);
        events_apart(5);
        expect_counts("events in a hold", start, 1, 1);
        read_register(CONTROL, value);
        if (value !== 32'h3) begin
            fail($sformatf("CONTROL reads 0x%08h in a hold, expected 0x00000003", value));
        end

        // hold released at q: q and q+1 count, q-1 does not
        read_counters(start);
        write_with_events(32'h1, "release", edge_p);
        expect_counts("hold released at q", start, 2, 6);

        // clear and hold at p: nothing counts until the release at q
        write_with_events(32'h7, "clear and hold", edge_p);
        expect_counts("clear and hold at p", none, 0, 0);
        read_register(CONTROL, value);
        if (value !== 32'h3) begin
            fail($sformatf("CONTROL reads 0x%08h after a write of 0x00000007, expected 0x00000003", value));
        end
        events_apart(5);
        expect_counts("events in a hold after a clear", none, 0, 0);
        write_with_events(32'h1, "release after a clear and hold", edge_p);
        expect_counts("release at q after a clear and hold", none, 2, 6);
        read_register(CONTROL, value);
        if (value !== 32'h1) begin
            fail($sformatf("CONTROL reads 0x%08h after the release, expected 0x00000001", value));
        end

        if (errors == 0) begin
            $display("COUNTER EDGES PASS");
        end else begin
            $error("COUNTER EDGES FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(20000);
        $error("COUNTER EDGES FAIL: watchdog");
        $finish;
    end

endmodule
