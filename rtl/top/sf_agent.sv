// Snoop-filter peer forwarding agent: two fabric request channels, four
// address-interleaved filter slices, the pending table that orders snoops by
// address, snoop issue to eight peers, two completion channels and the
// register ring node. A request is accepted into an ingress register, starts
// its slice lookup one edge later, and its result is acted on by the result
// stage, which sends an uncontended snoop to the peer's output register ten
// edges after the request was accepted.
module sf_agent
    import sf_pkg::*;
    import sf_top_pkg::*;
(
    // Clocks, resets and test
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    // Scan inputs of the top chains are connected after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [23:0] scan_out,

    // Fabric requests
    input  logic        req0_valid,
    output logic        req0_ready,
    input  logic [63:0] req0_data,
    input  logic        req1_valid,
    output logic        req1_ready,
    input  logic [63:0] req1_data,

    // Completions
    output logic        cpl0_valid,
    input  logic        cpl0_ready,
    output logic [63:0] cpl0_data,
    output logic        cpl1_valid,
    input  logic        cpl1_ready,
    output logic [63:0] cpl1_data,

    // Peer snoops and responses, response bits 15 to 6 are zero
    /* verilator lint_off UNUSEDSIGNAL */
    output logic        snp0_valid,
    output logic [63:0] snp0_data,
    input  logic        snp0_credit,
    input  logic        rsp0_valid,
    input  logic [15:0] rsp0_data,
    output logic        snp1_valid,
    output logic [63:0] snp1_data,
    input  logic        snp1_credit,
    input  logic        rsp1_valid,
    input  logic [15:0] rsp1_data,
    output logic        snp2_valid,
    output logic [63:0] snp2_data,
    input  logic        snp2_credit,
    input  logic        rsp2_valid,
    input  logic [15:0] rsp2_data,
    output logic        snp3_valid,
    output logic [63:0] snp3_data,
    input  logic        snp3_credit,
    input  logic        rsp3_valid,
    input  logic [15:0] rsp3_data,
    output logic        snp4_valid,
    output logic [63:0] snp4_data,
    input  logic        snp4_credit,
    input  logic        rsp4_valid,
    input  logic [15:0] rsp4_data,
    output logic        snp5_valid,
    output logic [63:0] snp5_data,
    input  logic        snp5_credit,
    input  logic        rsp5_valid,
    input  logic [15:0] rsp5_data,
    output logic        snp6_valid,
    output logic [63:0] snp6_data,
    input  logic        snp6_credit,
    input  logic        rsp6_valid,
    input  logic [15:0] rsp6_data,
    output logic        snp7_valid,
    output logic [63:0] snp7_data,
    input  logic        snp7_credit,
    input  logic        rsp7_valid,
    input  logic [15:0] rsp7_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Register ring
    input  logic        ring_in_valid,
    input  logic [47:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [47:0] ring_out_data,
    input  logic [2:0]  ring_id
);

    // Resets
    logic                               core_reset_n;
    logic                               ring_reset_n;
    logic                               core_power_on;
    logic                               ring_power_on;

    // Ingress and dispatch
    logic                               ingress_open;
    logic                               ingress_enable;
    logic [1:0]                         request_valid;
    logic [1:0]                         request_ready;
    logic [1:0][63:0]                   request_data;
    logic [1:0]                         head_valid;
    logic [1:0][63:0]                   head_data;
    logic [1:0][35:0]                   head_line_address;
    logic [1:0]                         head_match;
    logic [1:0]                         head_take;

    // Slices
    logic [SLICES-1:0]                  slice_ready;
    logic [SLICES-1:0]                  lookup_valid;
    logic [SLICES-1:0][33:0]            lookup_address;
    logic [SLICES-1:0][1:0]             lookup_command;
    logic [SLICES-1:0][2:0]             lookup_requester;
    logic [SLICES-1:0][16:0]            lookup_meta;
    logic [SLICES-1:0]                  inject_valid;
    logic                               inject_double;
    logic [5:0]                         inject_bit_a;
    logic [5:0]                         inject_bit_b;
    logic [SLICES-1:0]                  result_valid;
    logic [SLICES-1:0][33:0]            result_address;
    logic [SLICES-1:0][1:0]             result_command;
    logic [SLICES-1:0][2:0]             result_requester;
    logic [SLICES-1:0][16:0]            result_meta;
    logic [SLICES-1:0]                  result_hit;
    logic [SLICES-1:0][7:0]             result_sharers;
    logic [SLICES-1:0]                  result_victim_valid;
    logic [SLICES-1:0][31:0]            result_victim_address;
    logic [SLICES-1:0][31:0]            result_victim_presence;
    logic [SLICES-1:0]                  result_corrected;
    logic [SLICES-1:0]                  result_uncorrectable;
    logic [SLICES-1:0][3:0]             result_error_way;
    logic [SLICES-1:0][7:0]             result_set;
    logic [SLICES-1:0]                  result_writes;

    // Result queues and stage
    logic [SLICES-1:0]                  lane_valid;
    result_record_t [SLICES-1:0]        lane_head;
    logic [SLICES-1:0][35:0]            lane_line_address;
    logic [SLICES-1:0][35:0]            lane_victim_address;
    logic [SLICES-1:0][7:0]             lane_targets;
    logic [SLICES-1:0]                  lane_pop;
    logic [SLICES-1:0]                  lane_line_match;
    logic [SLICES-1:0]                  lane_victim_match;
    logic [SLICES-1:0]                  lane_free;
    logic [SLICES-1:0][4:0]             lane_free_entry;
    logic [SLICES-1:0]                  allocate;
    logic [SLICES-1:0][35:0]            allocate_address;
    logic [SLICES-1:0]                  allocate_sector;
    logic [SLICES-1:0]                  allocate_ownership;
    logic [SLICES-1:0][2:0]             allocate_requester;
    logic [SLICES-1:0]                  allocate_channel;
    logic [SLICES-1:0][7:0]             allocate_targets;
    logic [1:0]                         payload_write;
    logic [1:0][4:0]                    payload_entry;
    payload_record_t [1:0]              payload;
    logic [1:0]                         result_completion_write;
    completion_record_t [1:0]           result_completion;
    logic [1:0]                         extra_completion_write;
    completion_record_t [1:0]           extra_completion;
    logic [1:0][PEERS-1:0]              new_snoop_valid;
    snoop_record_t [1:0]                new_snoop;
    logic [1:0][31:0]                   new_snoop_presence;
    logic [1:0]                         back_invalidation;

    // Pending table and completions
    entry_view_t [ENTRIES-1:0]          entry_view;
    logic [4:0]                         occupancy;
    logic [1:0]                         completion_room;
    logic [1:0]                         completion_read;
    logic [1:0][4:0]                    completion_entry;
    logic [1:0]                         completion_forwarded;
    logic [1:0]                         completion_forwarded_read;
    logic [1:0][45:0]                   payload_read_data;
    payload_record_t [1:0]              payload_read;
    completion_record_t [1:0]           entry_completion;
    logic [1:0]                         completion_valid;
    logic [1:0]                         completion_ready;
    logic [1:0][63:0]                   completion_data;

    // Peers
    logic [PEERS-1:0]                   snoop_credit_in;
    logic [PEERS-1:0]                   response_valid_in;
    logic [PEERS-1:0][4:0]              response_entry_in;
    logic [PEERS-1:0]                   response_supplied_in;
    logic [PEERS-1:0]                   response_valid;
    logic [PEERS-1:0][4:0]              response_entry;
    logic [PEERS-1:0]                   response_supplied;
    logic [PEERS-1:0]                   peer_room;
    logic [PEERS-1:0]                   peer_idle;
    logic [PEERS-1:0]                   snoop_valid_out;
    logic [PEERS-1:0][63:0]             snoop_data_out;
    logic [PEERS-1:0]                   snoop_read_request;
    logic [PEERS-1:0][4:0]              snoop_read_entry;
    logic [PEERS-1:0]                   snoop_read_grant;
    entry_view_t                        snoop_read_view;

    // Register ring crossing
    logic                               access_toggle;
    logic                               access_write;
    logic [7:0]                         access_address;
    logic [31:0]                        access_data;
    logic                               done_toggle;
    logic                               done_error;
    logic [31:0]                        done_data;

    // Resets
    sf_reset_control u_reset_control (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (core_rst_n),
        .ring_rst_n    (ring_rst_n),
        .test_mode     (test_mode),
        .core_reset_n  (core_reset_n),
        .ring_reset_n  (ring_reset_n),
        .core_power_on (core_power_on),
        .ring_power_on (ring_power_on)
    );

    // Ingress stays closed after a reset until every slice has swept, every
    // peer port has sent its FLUSH, and every snoop issued before the reset
    // and every FLUSH has its response
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            ingress_open <= 1'b0;
        end else if ((&slice_ready) & (&peer_idle)) begin
            ingress_open <= 1'b1;
        end
    end

    // Ingress buffers
    assign request_valid = {req1_valid, req0_valid};
    assign request_data = {req1_data, req0_data};
    assign req0_ready = request_ready[0];
    assign req1_ready = request_ready[1];

    for (genvar c = 0; c < 2; c++) begin : gen_ingress
        sf_ingress_buffer u_buffer (
            .clk           (core_clk),
            .reset_n       (core_reset_n),
            .open          (ingress_open & ingress_enable),
            .request_valid (request_valid[c]),
            .request_data  (request_data[c]),
            .request_ready (request_ready[c]),
            .head_valid    (head_valid[c]),
            .head_data     (head_data[c]),
            .head_take     (head_take[c])
        );

        assign head_line_address[c] = head_data[c][42:7];
    end

    // Dispatch
    sf_dispatch u_dispatch (
        .clk              (core_clk),
        .reset_n          (core_reset_n),
        .scan_enable      (scan_en),
        .head_valid       (head_valid),
        .head_data        (head_data),
        .head_match       (head_match),
        .head_take        (head_take),
        .slice_ready      (slice_ready),
        .credit_return    (lane_pop),
        .lookup_valid     (lookup_valid),
        .lookup_address   (lookup_address),
        .lookup_command   (lookup_command),
        .lookup_requester (lookup_requester),
        .lookup_meta      (lookup_meta)
    );

    // Slices
    sf_slice u_slice0 (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .scan_en                (scan_en),
        .scan_in                (scan_in[3:0]),
        .scan_out               (scan_out[3:0]),
        .lk_ready               (slice_ready[0]),
        .lk_valid               (lookup_valid[0]),
        .lk_addr                (lookup_address[0]),
        .lk_cmd                 (lookup_command[0]),
        .lk_requester           (lookup_requester[0]),
        .lk_meta                (lookup_meta[0]),
        .inj_valid              (inject_valid[0]),
        .inj_double             (inject_double),
        .inj_bit_a              (inject_bit_a),
        .inj_bit_b              (inject_bit_b),
        .res_valid              (result_valid[0]),
        .res_addr               (result_address[0]),
        .res_cmd                (result_command[0]),
        .res_requester          (result_requester[0]),
        .res_meta               (result_meta[0]),
        .res_hit                (result_hit[0]),
        .res_sharers            (result_sharers[0]),
        .res_victim_valid       (result_victim_valid[0]),
        .res_victim_addr        (result_victim_address[0]),
        .res_victim_presence    (result_victim_presence[0]),
        .res_err_corrected      (result_corrected[0]),
        .res_err_uncorrectable  (result_uncorrectable[0]),
        .res_err_way            (result_error_way[0])
    );

    sf_slice u_slice1 (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .scan_en                (scan_en),
        .scan_in                (scan_in[7:4]),
        .scan_out               (scan_out[7:4]),
        .lk_ready               (slice_ready[1]),
        .lk_valid               (lookup_valid[1]),
        .lk_addr                (lookup_address[1]),
        .lk_cmd                 (lookup_command[1]),
        .lk_requester           (lookup_requester[1]),
        .lk_meta                (lookup_meta[1]),
        .inj_valid              (inject_valid[1]),
        .inj_double             (inject_double),
        .inj_bit_a              (inject_bit_a),
        .inj_bit_b              (inject_bit_b),
        .res_valid              (result_valid[1]),
        .res_addr               (result_address[1]),
        .res_cmd                (result_command[1]),
        .res_requester          (result_requester[1]),
        .res_meta               (result_meta[1]),
        .res_hit                (result_hit[1]),
        .res_sharers            (result_sharers[1]),
        .res_victim_valid       (result_victim_valid[1]),
        .res_victim_addr        (result_victim_address[1]),
        .res_victim_presence    (result_victim_presence[1]),
        .res_err_corrected      (result_corrected[1]),
        .res_err_uncorrectable  (result_uncorrectable[1]),
        .res_err_way            (result_error_way[1])
    );

    sf_slice u_slice2 (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .scan_en                (scan_en),
        .scan_in                (scan_in[11:8]),
        .scan_out               (scan_out[11:8]),
        .lk_ready               (slice_ready[2]),
        .lk_valid               (lookup_valid[2]),
        .lk_addr                (lookup_address[2]),
        .lk_cmd                 (lookup_command[2]),
        .lk_requester           (lookup_requester[2]),
        .lk_meta                (lookup_meta[2]),
        .inj_valid              (inject_valid[2]),
        .inj_double             (inject_double),
        .inj_bit_a              (inject_bit_a),
        .inj_bit_b              (inject_bit_b),
        .res_valid              (result_valid[2]),
        .res_addr               (result_address[2]),
        .res_cmd                (result_command[2]),
        .res_requester          (result_requester[2]),
        .res_meta               (result_meta[2]),
        .res_hit                (result_hit[2]),
        .res_sharers            (result_sharers[2]),
        .res_victim_valid       (result_victim_valid[2]),
        .res_victim_addr        (result_victim_address[2]),
        .res_victim_presence    (result_victim_presence[2]),
        .res_err_corrected      (result_corrected[2]),
        .res_err_uncorrectable  (result_uncorrectable[2]),
        .res_err_way            (result_error_way[2])
    );

    sf_slice u_slice3 (
        .core_clk               (core_clk),
        .core_rst_n             (core_reset_n),
        .scan_en                (scan_en),
        .scan_in                (scan_in[15:12]),
        .scan_out               (scan_out[15:12]),
        .lk_ready               (slice_ready[3]),
        .lk_valid               (lookup_valid[3]),
        .lk_addr                (lookup_address[3]),
        .lk_cmd                 (lookup_command[3]),
        .lk_requester           (lookup_requester[3]),
        .lk_meta                (lookup_meta[3]),
        .inj_valid              (inject_valid[3]),
        .inj_double             (inject_double),
        .inj_bit_a              (inject_bit_a),
        .inj_bit_b              (inject_bit_b),
        .res_valid              (result_valid[3]),
        .res_addr               (result_address[3]),
        .res_cmd                (result_command[3]),
        .res_requester          (result_requester[3]),
        .res_meta               (result_meta[3]),
        .res_hit                (result_hit[3]),
        .res_sharers            (result_sharers[3]),
        .res_victim_valid       (result_victim_valid[3]),
        .res_victim_addr        (result_victim_address[3]),
        .res_victim_presence    (result_victim_presence[3]),
        .res_err_corrected      (result_corrected[3]),
        .res_err_uncorrectable  (result_uncorrectable[3]),
        .res_err_way            (result_error_way[3])
    );

    // Result queues
    for (genvar s = 0; s < SLICES; s++) begin : gen_result
        sf_result_queue #(
            .SLICE (2'(s))
        ) u_queue (
            .clk                    (core_clk),
            .reset_n                (core_reset_n),
            .scan_enable            (scan_en),
            .result_valid           (result_valid[s]),
            .result_address         (result_address[s]),
            .result_command         (result_command[s]),
            .result_requester       (result_requester[s]),
            .result_meta            (result_meta[s]),
            .result_hit             (result_hit[s]),
            .result_sharers         (result_sharers[s]),
            .result_victim_valid    (result_victim_valid[s]),
            .result_victim_tag      (result_victim_address[s][31:8]),
            .result_victim_presence (result_victim_presence[s]),
            .head_valid             (lane_valid[s]),
            .head                   (lane_head[s]),
            .head_line_address      (lane_line_address[s]),
            .head_victim_address    (lane_victim_address[s]),
            .head_targets           (lane_targets[s]),
            .head_pop               (lane_pop[s])
        );

        assign result_set[s] = result_address[s][9:2];
        assign result_writes[s] = result_valid[s] & ((result_command[s] == CMD_SHARED_READ) |
                                                     (result_command[s] == CMD_OWNERSHIP_READ) |
                                                     ((result_command[s] == CMD_EVICT) & result_hit[s]));
    end

    // Result stage
    sf_result_stage u_result_stage (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .head_valid          (lane_valid),
        .head                (lane_head),
        .head_line_address   (lane_line_address),
        .head_victim_address (lane_victim_address),
        .head_targets        (lane_targets),
        .head_pop            (lane_pop),
        .line_match          (lane_line_match),
        .victim_match        (lane_victim_match),
        .lane_free           (lane_free),
        .lane_free_entry     (lane_free_entry),
        .allocate            (allocate),
        .allocate_address    (allocate_address),
        .allocate_sector     (allocate_sector),
        .allocate_ownership  (allocate_ownership),
        .allocate_requester  (allocate_requester),
        .allocate_channel    (allocate_channel),
        .allocate_targets    (allocate_targets),
        .completion_room     (completion_room),
        .peer_room           (peer_room),
        .payload_write       (payload_write),
        .payload_entry       (payload_entry),
        .payload             (payload),
        .completion_write    (result_completion_write),
        .completion          (result_completion),
        .extra_completion_write (extra_completion_write),
        .extra_completion    (extra_completion),
        .snoop_valid         (new_snoop_valid),
        .snoop               (new_snoop),
        .snoop_presence      (new_snoop_presence),
        .back_invalidation   (back_invalidation)
    );

    // Pending table
    sf_pending_table u_pending_table (
        .clk                  (core_clk),
        .reset_n              (core_reset_n),
        .scan_enable          (scan_en),
        .ingress_address      (head_line_address),
        .ingress_match        (head_match),
        .lane_line_address    (lane_line_address),
        .lane_victim_address  (lane_victim_address),
        .lane_line_match      (lane_line_match),
        .lane_victim_match    (lane_victim_match),
        .lane_free            (lane_free),
        .lane_free_entry      (lane_free_entry),
        .allocate             (allocate),
        .allocate_address     (allocate_address),
        .allocate_sector      (allocate_sector),
        .allocate_ownership   (allocate_ownership),
        .allocate_requester   (allocate_requester),
        .allocate_channel     (allocate_channel),
        .allocate_targets     (allocate_targets),
        .response_valid       (response_valid),
        .response_entry       (response_entry),
        .response_data        (response_supplied),
        .completion_room      (completion_room),
        .completion_read      (completion_read),
        .completion_entry     (completion_entry),
        .completion_forwarded (completion_forwarded),
        .entry_view           (entry_view),
        .occupancy            (occupancy)
    );

    // Payload memories and completion queues, one per channel
    assign completion_ready = {cpl1_ready, cpl0_ready};
    assign cpl0_valid = completion_valid[0];
    assign cpl1_valid = completion_valid[1];
    assign cpl0_data = completion_data[0];
    assign cpl1_data = completion_data[1];

    for (genvar c = 0; c < 2; c++) begin : gen_completion
        sf_payload_ram u_payload_ram (
            .clk           (core_clk),
            .write_enable  (payload_write[c]),
            .write_address (payload_entry[c]),
            .write_data    ({22'd0, payload[c]}),
            .read_enable   (completion_read[c]),
            .read_address  (completion_entry[c]),
            .read_data     (payload_read_data[c])
        );

        always_ff @(posedge core_clk) begin
            completion_forwarded_read[c] <= completion_forwarded[c];
        end

        // Completion of a retired line entry
        assign payload_read[c] = payload_record_t'(payload_read_data[c][23:0]);
        assign entry_completion[c].peer = completion_forwarded_read[c] ? payload_read[c].forward_peer : 3'd0;
        assign entry_completion[c].forwarded = completion_forwarded_read[c];
        assign entry_completion[c].status = payload_read[c].command;
        assign entry_completion[c].command = payload_read[c].command;
        assign entry_completion[c].requester = payload_read[c].requester;
        assign entry_completion[c].transaction = payload_read[c].transaction;

        sf_completion_queue u_queue (
            .clk               (core_clk),
            .reset_n           (core_reset_n),
            .scan_enable       (scan_en),
            .result_write      (result_completion_write[c]),
            .result_completion (result_completion[c]),
            .extra_write       (extra_completion_write[c]),
            .extra_completion  (extra_completion[c]),
            .payload_read      (completion_read[c]),
            .entry_completion  (entry_completion[c]),
            .room              (completion_room[c]),
            .completion_valid  (completion_valid[c]),
            .completion_data   (completion_data[c]),
            .completion_ready  (completion_ready[c])
        );
    end

    // Peer inputs
    assign snoop_credit_in[0] = snp0_credit;
    assign snoop_credit_in[1] = snp1_credit;
    assign snoop_credit_in[2] = snp2_credit;
    assign snoop_credit_in[3] = snp3_credit;
    assign snoop_credit_in[4] = snp4_credit;
    assign snoop_credit_in[5] = snp5_credit;
    assign snoop_credit_in[6] = snp6_credit;
    assign snoop_credit_in[7] = snp7_credit;

    assign response_valid_in[0] = rsp0_valid;
    assign response_valid_in[1] = rsp1_valid;
    assign response_valid_in[2] = rsp2_valid;
    assign response_valid_in[3] = rsp3_valid;
    assign response_valid_in[4] = rsp4_valid;
    assign response_valid_in[5] = rsp5_valid;
    assign response_valid_in[6] = rsp6_valid;
    assign response_valid_in[7] = rsp7_valid;

    assign response_entry_in[0] = rsp0_data[4:0];
    assign response_entry_in[1] = rsp1_data[4:0];
    assign response_entry_in[2] = rsp2_data[4:0];
    assign response_entry_in[3] = rsp3_data[4:0];
    assign response_entry_in[4] = rsp4_data[4:0];
    assign response_entry_in[5] = rsp5_data[4:0];
    assign response_entry_in[6] = rsp6_data[4:0];
    assign response_entry_in[7] = rsp7_data[4:0];

    assign response_supplied_in[0] = rsp0_data[5];
    assign response_supplied_in[1] = rsp1_data[5];
    assign response_supplied_in[2] = rsp2_data[5];
    assign response_supplied_in[3] = rsp3_data[5];
    assign response_supplied_in[4] = rsp4_data[5];
    assign response_supplied_in[5] = rsp5_data[5];
    assign response_supplied_in[6] = rsp6_data[5];
    assign response_supplied_in[7] = rsp7_data[5];

    // Response registers, sampled in every state so that the outstanding
    // counts stay true through a core reset
    always_ff @(posedge core_clk) begin
        response_valid <= response_valid_in;
        response_entry <= response_entry_in;
        response_supplied <= response_supplied_in;
    end

    // Snoop ports
    sf_snoop_reader u_snoop_reader (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .request       (snoop_read_request),
        .request_entry (snoop_read_entry),
        .entry_view    (entry_view),
        .grant         (snoop_read_grant),
        .view          (snoop_read_view)
    );

    for (genvar p = 0; p < PEERS; p++) begin : gen_peer
        sf_snoop_port #(
            .PEER (p)
        ) u_port (
            .clk          (core_clk),
            .reset_n      (core_reset_n),
            .power_on     (core_power_on),
            .scan_enable  (scan_en),
            .new_valid    ({new_snoop_valid[1][p], new_snoop_valid[0][p]}),
            .new_snoop    (new_snoop),
            .new_presence (new_snoop_presence),
            .room         (peer_room[p]),
            .read_request (snoop_read_request[p]),
            .read_entry   (snoop_read_entry[p]),
            .read_grant   (snoop_read_grant[p]),
            .read_view    (snoop_read_view),
            .snoop_valid  (snoop_valid_out[p]),
            .snoop_data   (snoop_data_out[p]),
            .credit_in    (snoop_credit_in[p]),
            .response_in  (response_valid[p]),
            .idle         (peer_idle[p])
        );
    end

    assign snp0_valid = snoop_valid_out[0];
    assign snp1_valid = snoop_valid_out[1];
    assign snp2_valid = snoop_valid_out[2];
    assign snp3_valid = snoop_valid_out[3];
    assign snp4_valid = snoop_valid_out[4];
    assign snp5_valid = snoop_valid_out[5];
    assign snp6_valid = snoop_valid_out[6];
    assign snp7_valid = snoop_valid_out[7];

    assign snp0_data = snoop_data_out[0];
    assign snp1_data = snoop_data_out[1];
    assign snp2_data = snoop_data_out[2];
    assign snp3_data = snoop_data_out[3];
    assign snp4_data = snoop_data_out[4];
    assign snp5_data = snoop_data_out[5];
    assign snp6_data = snoop_data_out[6];
    assign snp7_data = snoop_data_out[7];

    // Register ring
    sf_ring_node u_ring_node (
        .clk            (ring_clk),
        .reset_n        (ring_reset_n),
        .power_on       (ring_power_on),
        .scan_enable    (scan_en),
        .ring_id        (ring_id),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .access_toggle  (access_toggle),
        .access_write   (access_write),
        .access_address (access_address),
        .access_data    (access_data),
        .done_toggle    (done_toggle),
        .done_error     (done_error),
        .done_data      (done_data)
    );

    sf_registers u_registers (
        .clk                  (core_clk),
        .reset_n              (core_reset_n),
        .power_on             (core_power_on),
        .access_toggle        (access_toggle),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_data          (access_data),
        .done_toggle          (done_toggle),
        .done_error           (done_error),
        .done_data            (done_data),
        .initialized          (&slice_ready),
        .peers_idle           (&peer_idle),
        .occupancy            (occupancy),
        .request_accepted     (request_valid & request_ready),
        .snoop_sent           (snoop_valid_out),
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

    // Top scan chains are inserted after synthesis
    assign scan_out[23:16] = '0;

endmodule
