// Four-state reset check of the agent: no control output is unknown once the resets have acted.
// Every flop starts unknown and every input is known. Both reset pins are low from time 0 for 10 ring cycles
// (power-on needs 8), then the agent idles, takes a little traffic, and goes through a core reset alone and a ring
// reset alone. Each control output is checked at every falling core clock edge from the cycle in which the Resets
// section defines it: the core outputs from the cycle after the second core edge, ring_out_valid from the cycle
// after the third ring edge. Until the pins rise, each must also be 0.
`timescale 1ns/1ps
module reset_xcheck_tb;

    localparam int PEERS = 8;
    localparam int RESPONSE_DELAY = 4;
    localparam int READY_WAIT_CYCLES = 2000;

    // Clocks
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    always #0.625 core_clk = ~core_clk;
    always #5 ring_clk = ~ring_clk;

    // Inputs, all known from the start
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [1:0] req_valid = '0;
    logic [63:0] req_data [2] = '{default: '0};
    logic [1:0] cpl_ready = '1;
    logic [PEERS-1:0] snp_credit = '0;
    logic [PEERS-1:0] rsp_valid = '0;
    logic [15:0] rsp_data [PEERS] = '{default: '0};
    logic ring_in_valid = 1'b0;
    logic [47:0] ring_in_data = '0;

    // Outputs
    logic [1:0] req_ready;
    logic [1:0] cpl_valid;
    logic [63:0] cpl_data [2];
    logic [PEERS-1:0] snp_valid;
    logic [63:0] snp_data [PEERS];
    logic ring_out_valid;
    logic [47:0] ring_out_data;
    logic [23:0] scan_out;

    sf_agent dut (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (core_rst_n),
        .ring_rst_n    (ring_rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (24'd0),
        .scan_out      (scan_out),
        .req0_valid    (req_valid[0]),
        .req0_ready    (req_ready[0]),
        .req0_data     (req_data[0]),
        .req1_valid    (req_valid[1]),
        .req1_ready    (req_ready[1]),
        .req1_data     (req_data[1]),
        .cpl0_valid    (cpl_valid[0]),
        .cpl0_ready    (cpl_ready[0]),
        .cpl0_data     (cpl_data[0]),
        .cpl1_valid    (cpl_valid[1]),
        .cpl1_ready    (cpl_ready[1]),
        .cpl1_data     (cpl_data[1]),
        .snp0_valid    (snp_valid[0]),
        .snp0_data     (snp_data[0]),
        .snp0_credit   (snp_credit[0]),
        .rsp0_valid    (rsp_valid[0]),
        .rsp0_data     (rsp_data[0]),
        .snp1_valid    (snp_valid[1]),
        .snp1_data     (snp_data[1]),
        .snp1_credit   (snp_credit[1]),
        .rsp1_valid    (rsp_valid[1]),
        .rsp1_data     (rsp_data[1]),
        .snp2_valid    (snp_valid[2]),
        .snp2_data     (snp_data[2]),
        .snp2_credit   (snp_credit[2]),
        .rsp2_valid    (rsp_valid[2]),
        .rsp2_data     (rsp_data[2]),
        .snp3_valid    (snp_valid[3]),
        .snp3_data     (snp_data[3]),
        .snp3_credit   (snp_credit[3]),
        .rsp3_valid    (rsp_valid[3]),
        .rsp3_data     (rsp_data[3]),
        .snp4_valid    (snp_valid[4]),
        .snp4_data     (snp_data[4]),
        .snp4_credit   (snp_credit[4]),
        .rsp4_valid    (rsp_valid[4]),
        .rsp4_data     (rsp_data[4]),
        .snp5_valid    (snp_valid[5]),
        .snp5_data     (snp_data[5]),
        .snp5_credit   (snp_credit[5]),
        .rsp5_valid    (rsp_valid[5]),
        .rsp5_data     (rsp_data[5]),
        .snp6_valid    (snp_valid[6]),
        .snp6_data     (snp_data[6]),
        .snp6_credit   (snp_credit[6]),
        .rsp6_valid    (rsp_valid[6]),
        .rsp6_data     (rsp_data[6]),
        .snp7_valid    (snp_valid[7]),
        .snp7_data     (snp_data[7]),
        .snp7_credit   (snp_credit[7]),
        .rsp7_valid    (rsp_valid[7]),
        .rsp7_data     (rsp_data[7]),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .ring_id       (3'd0)
    );

    // Unknown control outputs
    // The edge counts change after the edge, so a check at the same instant sees the outputs of the edge before.
    int core_edges = 0;
    int ring_edges = 0;
    bit power_on = 1'b1;
    int unknown_samples = 0;
    int completions = 0;
    int snoops = 0;
    int ring_messages = 0;

    always @(posedge core_clk) core_edges <= core_edges + 1;
    always @(posedge ring_clk) ring_edges <= ring_edges + 1;

    task automatic check_output(string name, logic value);
        if ($isunknown(value) || (power_on && value !== 1'b0)) begin
            if (unknown_samples < 20) begin
                $display("FAIL: %s %s at %0.3f ns (core edge %0d, ring edge %0d)", name,
                         $isunknown(value) ? "unknown" : "high in power-on reset", $realtime, core_edges, ring_edges);
            end
            unknown_samples++;
        end
    endtask

    always @(negedge core_clk) begin
        if (core_edges >= 2) begin
            for (int channel = 0; channel < 2; channel++) begin
                check_output($sformatf("req%0d_ready", channel), req_ready[channel]);
                check_output($sformatf("cpl%0d_valid", channel), cpl_valid[channel]);
            end
            for (int peer = 0; peer < PEERS; peer++) begin
                check_output($sformatf("snp%0d_valid", peer), snp_valid[peer]);
            end
        end
        if (ring_edges >= 3) begin
            check_output("ring_out_valid", ring_out_valid);
        end
    end

    // Peers answer each snoop and return its credit after a fixed delay
    int peer_due [PEERS][$];
    logic [15:0] peer_response [PEERS][$];

    always @(posedge core_clk) begin
        for (int peer = 0; peer < PEERS; peer++) begin
            rsp_valid[peer] <= 1'b0;
            snp_credit[peer] <= 1'b0;
            if (snp_valid[peer] === 1'b1) begin
                peer_due[peer].push_back(RESPONSE_DELAY);
                peer_response[peer].push_back({10'd0, snp_data[peer][44:43] == 2'd0, snp_data[peer][53:49]});
                snoops++;
            end
            for (int index = 0; index < peer_due[peer].size(); index++) begin
                peer_due[peer][index]--;
            end
            if (peer_due[peer].size() != 0 && peer_due[peer][0] <= 0) begin
                void'(peer_due[peer].pop_front());
                rsp_data[peer] <= peer_response[peer].pop_front();
                rsp_valid[peer] <= 1'b1;
                snp_credit[peer] <= 1'b1;
            end
        end
        for (int channel = 0; channel < 2; channel++) begin
            if (cpl_valid[channel] === 1'b1 && cpl_ready[channel]) begin
                completions++;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            ring_messages++;
        end
    end

    // Stimulus
    task automatic core_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic request(int channel, int command, int requester, logic [42:0] address, int transaction);
        int waited = 0;
        @(negedge core_clk);
        req_valid[channel] = 1'b1;
        req_data[channel] = {16'(transaction), 3'(requester), 2'(command), address};
        @(posedge core_clk);
        while (req_ready[channel] !== 1'b1) begin
            waited++;
            if (waited > READY_WAIT_CYCLES) begin
                $error("FAIL: request on channel %0d not taken in %0d cycles", channel, READY_WAIT_CYCLES);
                break;
            end
            @(posedge core_clk);
        end
        @(negedge core_clk);
        req_valid[channel] = 1'b0;
    endtask

    task automatic ring_read(int register_address);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {32'd0, 8'(register_address), 8'd0};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    // A little traffic: two misses, a forward, invalidations, an eviction and a register read
    task automatic traffic(int base);
        localparam logic [42:0] LINE_A = 43'h123_4560_0000;
        localparam logic [42:0] LINE_B = 43'h0AB_CDE0_0200;
        fork
            request(0, 0, 1, LINE_A, base);
            request(1, 0, 2, LINE_B, base + 1);
        join
        request(0, 0, 3, LINE_A, base + 2);
        request(1, 1, 4, LINE_A, base + 3);
        request(0, 2, 2, LINE_B, base + 4);
        ring_read(2);
        core_cycles(200);
    endtask

    initial begin
        // Both resets together from time 0, with every flop unknown
        #102.3;
        power_on = 1'b0;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // Idle through the initialization sweep, then traffic
        core_cycles(400);
        if (req_ready !== 2'b11) begin
            $display("FAIL: req_ready is %b after the sweep", req_ready);
            unknown_samples++;
        end
        traffic(16'h100);

        // Core reset alone
        core_rst_n = 1'b0;
        core_cycles(16);
        core_rst_n = 1'b1;
        core_cycles(400);
        traffic(16'h200);

        // Ring reset alone
        ring_rst_n = 1'b0;
        #60;
        ring_rst_n = 1'b1;
        repeat (2) @(negedge ring_clk);
        ring_read(2);
        traffic(16'h300);

        $display("reset check: %0d completions, %0d snoops, %0d ring messages", completions, snoops, ring_messages);
        if (unknown_samples != 0 || completions == 0 || ring_messages == 0) begin
            $error("RESET XCHECK FAIL: %0d unknown samples", unknown_samples);
        end else begin
            $display("RESET XCHECK PASS");
        end
        $finish;
    end

endmodule
