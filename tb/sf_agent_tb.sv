// Self-checking top-level testbench of the snoop-filter agent.
// One process per clock samples every output port at the rising edge, hands it to
// the scoreboard, the peers and the ring checker, and drives the inputs for the next
// edge with nonblocking assignments. The test named by +test= runs as a sequence of
// tasks on the falling edges. Some runs go on with further phases after their first
// one, in the order that run_test gives. Everything is checked at the ports.
`timescale 1ns / 1ps

module sf_agent_tb;

  import sf_bench_pkg::*;
  import sf_reference_model_pkg::*;
  import sf_scoreboard_pkg::*;
  import sf_peer_model_pkg::*;
  import sf_fabric_driver_pkg::*;
  import sf_ring_driver_pkg::*;

  localparam int RING_NODE = 5;
  localparam longint RUN_LIMIT_CYCLES = 40000;
  localparam longint ECC_RUN_LIMIT_CYCLES = 600000;

  // Ready after a reset with every peer idle: the reset ends at the third edge after
  // the pin rises (E0), lk_ready rises after E0+255, the ingress-open flag is
  // registered at E0+256 and the ready register at E0+257, sampled at E0+258
  localparam longint READY_AFTER_RELEASE = 260;

  // Ingress opens at most this many edges after the last response that it waits for
  localparam longint READY_AFTER_ANSWERS = 6;

  // clocks, resets and test inputs
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 24'd0;
  logic [23:0] scan_out;

  // fabric
  logic req0_valid = 1'b0;
  logic req0_ready;
  logic [63:0] req0_data = 64'd0;
  logic req1_valid = 1'b0;
  logic req1_ready;
  logic [63:0] req1_data = 64'd0;
  logic cpl0_valid;
  logic cpl0_ready = 1'b1;
  logic [63:0] cpl0_data;
  logic cpl1_valid;
  logic cpl1_ready = 1'b1;
  logic [63:0] cpl1_data;

  // peers
  logic [7:0] snp_valid;
  logic [63:0] snp_data [8];
  logic [7:0] snp_credit = 8'd0;
  logic [7:0] rsp_valid = 8'd0;
  logic [15:0] rsp_data [8] = '{default: 16'd0};

  // ring
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = 48'd0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [2:0] ring_id = 3'(RING_NODE);

  sf_agent dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .req0_valid(req0_valid),
    .req0_ready(req0_ready),
    .req0_data(req0_data),
    .req1_valid(req1_valid),
    .req1_ready(req1_ready),
    .req1_data(req1_data),
    .cpl0_valid(cpl0_valid),
    .cpl0_ready(cpl0_ready),
    .cpl0_data(cpl0_data),
    .cpl1_valid(cpl1_valid),
    .cpl1_ready(cpl1_ready),
    .cpl1_data(cpl1_data),
    .snp0_valid(snp_valid[0]),
    .snp0_data(snp_data[0]),
    .snp0_credit(snp_credit[0]),
    .snp1_valid(snp_valid[1]),
    .snp1_data(snp_data[1]),
    .snp1_credit(snp_credit[1]),
    .snp2_valid(snp_valid[2]),
    .snp2_data(snp_data[2]),
    .snp2_credit(snp_credit[2]),
    .snp3_valid(snp_valid[3]),
    .snp3_data(snp_data[3]),
    .snp3_credit(snp_credit[3]),
    .snp4_valid(snp_valid[4]),
    .snp4_data(snp_data[4]),
    .snp4_credit(snp_credit[4]),
    .snp5_valid(snp_valid[5]),
    .snp5_data(snp_data[5]),
    .snp5_credit(snp_credit[5]),
    .snp6_valid(snp_valid[6]),
    .snp6_data(snp_data[6]),
    .snp6_credit(snp_credit[6]),
    .snp7_valid(snp_valid[7]),
    .snp7_data(snp_data[7]),
    .snp7_credit(snp_credit[7]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_data(rsp_data[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_data(rsp_data[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_data(rsp_data[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_data(rsp_data[3]),
    .rsp4_valid(rsp_valid[4]),
    .rsp4_data(rsp_data[4]),
    .rsp5_valid(rsp_valid[5]),
    .rsp5_data(rsp_data[5]),
    .rsp6_valid(rsp_valid[6]),
    .rsp6_data(rsp_data[6]),
    .rsp7_valid(rsp_valid[7]),
    .rsp7_data(rsp_data[7]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_id(ring_id),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // testbench objects
  sf_random random;
  sf_random peer_random;
  sf_reference_model model;
  sf_scoreboard scoreboard;
  sf_peers peers;
  sf_fabric_driver fabric;
  sf_ring_driver ring;
  bit objects_ready = 0;

  string test_name = "workload";
  longint run_limit_cycles = RUN_LIMIT_CYCLES;
  int seed = 1;
  real core_period_ns = 1.25;

  // core-domain state; the domain is in reset at an edge when the pin was sampled low
  // two edges earlier
  longint core_cycle = 0;
  bit judging = 0;
  bit core_pin_low_history [2] = '{1, 1};
  int pin_low_edges = 0;
  int reset_edges = 0;
  longint core_release_cycle = -1;
  longint core_reset_end_cycle = -1;
  bit awaiting_ready = 0;
  longint answered_since = -1;
  bit ready_late_reported = 0;
  bit flush_late_reported = 0;
  longint credit_positive_since [PEERS] = '{default: 0};
  int completion_delay = 0;
  sf_transaction arriving[$];
  longint arrival_cycle[$];
  longint first_ready_cycle = -1;
  bit accepted_at_first_ready = 0;
  bit ready_after_reset_checked = 0;
  int cpl_ready_percent [2] = '{100, 100};
  bit cpl_hold [2] = '{0, 0};
  longint wait_limit = 0;
  bit held_valid [2] = '{0, 0};
  logic [63:0] held_data [2] = '{64'd0, 64'd0};
  int both_stalled_cycles = 0;
  int expected_line_winner = 0;
  int expected_set_winner = 0;
  longint longest_wait [2] = '{0, 0};
  int completed_per_channel [2] = '{0, 0};

  // ring-domain state
  longint ring_cycle = 0;
  bit ring_judging = 0;
  int ring_reset_edges = 0;
  bit foreign_traffic = 0;
  int foreign_percent = 0;

  // Core clock edge: sample, check, and drive the next inputs
  always @(posedge core_clk) begin
    if (objects_ready) begin
      core_step();
    end
  end

  function automatic void core_step();
    bit in_reset;
    sf_snoop_record record;
    core_cycle++;
    scoreboard.tick(core_cycle);
    in_reset = core_pin_low_history[1];
    core_pin_low_history[1] = core_pin_low_history[0];
    core_pin_low_history[0] = !core_rst_n;
    if (!core_rst_n) begin
      pin_low_edges++;
    end else if (pin_low_edges > 0) begin
      pin_low_edges = 0;
      core_release_cycle = core_cycle;
    end
    if (in_reset) begin
      reset_edges++;
    end else if (reset_edges > 0) begin
      reset_edges = 0;
      core_reset_end_cycle = core_cycle;
      awaiting_ready = 1;
      answered_since = -1;
      ready_late_reported = 0;
      flush_late_reported = 0;
    end

    // power-on reset: nothing is judged before it has acted
    if (!judging) begin
      if (in_reset && reset_edges >= 4) begin
        judging = 1;
      end
      drive_core();
      return;
    end

    deliver_completions();

    // no transfer at any edge at which the core is in reset; the first two edges
    // after the pin falls are normal
    if (in_reset) begin
      if (req0_ready || req1_ready || cpl0_valid || cpl1_valid || snp_valid != 8'd0) begin
        bench_error($sformatf("cycle %0d: transfer offered while the core is in reset (ready %b%b, completion %b%b, snoop %b)",
                              core_cycle, req1_ready, req0_ready, cpl1_valid, cpl0_valid, snp_valid));
      end
    end else begin
      check_held_completion(0, cpl0_valid, cpl0_data);
      check_held_completion(1, cpl1_valid, cpl1_data);

      // completions first, so a peer sees its line before a snoop at the same edge
      if (cpl0_valid && cpl0_ready) begin
        completion_arrived(0, cpl0_data);
      end
      if (cpl1_valid && cpl1_ready) begin
        completion_arrived(1, cpl1_data);
      end
      for (int p = 0; p < PEERS; p++) begin
        if (snp_valid[p]) begin
          record = scoreboard.observe_snoop(p, snp_data[p], core_cycle);
          peers.take(record, core_cycle);
        end
      end
    end
    held_valid[0] = !in_reset && cpl0_valid && !cpl0_ready;
    held_valid[1] = !in_reset && cpl1_valid && !cpl1_ready;
    held_data[0] = cpl0_data;
    held_data[1] = cpl1_data;
    if (!in_reset && !req0_ready && !req1_ready && fabric.channel[0].valid && fabric.channel[1].valid) begin
      both_stalled_cycles++;
    end

    // credits sampled at this edge count after the snoops of this edge
    for (int p = 0; p < PEERS; p++) begin
      if (snp_credit[p]) begin
        peers.credit_sampled(p);
      end
      if (peers.peer[p].credits == 0) begin
        credit_positive_since[p] = -1;
      end else if (credit_positive_since[p] < 0) begin
        credit_positive_since[p] = core_cycle;
      end
    end
    check_flush_timing(in_reset);

    // ingress stays closed until the sweep has ended, every FLUSH has gone out and
    // every snoop, old ones and FLUSH alike, has its response
    if (!in_reset && awaiting_ready && (req0_ready || req1_ready)) begin
      awaiting_ready = 0;
      first_ready_cycle = core_cycle;
      accepted_at_first_ready = (req0_valid && req0_ready) || (req1_valid && req1_ready);
      if (core_cycle - core_release_cycle < 258) begin
        bench_error($sformatf("cycle %0d: request ready %0d cycles after the core reset pin rose, before the sweep could end",
                              core_cycle, core_cycle - core_release_cycle));
      end
      if (!scoreboard.flushes_sent()) begin
        bench_error($sformatf("cycle %0d: request ready before every peer got its FLUSH (still owed to %b)", core_cycle,
                              flushes_owed()));
      end
      if (!scoreboard.snoops_answered(core_cycle)) begin
        bench_error($sformatf("cycle %0d: request ready while snoops sent before it, or a FLUSH, are still unanswered",
                              core_cycle));
      end
    end
    check_ready_not_late(in_reset);

    // requests accepted at this edge
    if (!in_reset) begin
      fabric.tick(core_cycle, req0_ready, req1_ready);
    end
    check_waits();

    // a core reset acts at its first edge in reset
    if (in_reset && reset_edges == 1) begin
      scoreboard.core_reset();
      peers.core_reset();
      fabric.core_reset();
    end

    peers.tick(core_cycle);
    drive_core();
  endfunction

  // a completion not taken stays offered and unchanged
  function automatic void check_held_completion(int channel, logic valid, logic [63:0] word);
    if (held_valid[channel] && (!valid || word != held_data[channel])) begin
      bench_error($sformatf("cycle %0d: completion 0x%016h on channel %0d was withdrawn or changed before it was taken",
                            core_cycle, held_data[channel], channel));
    end
  endfunction

  function automatic void completion_arrived(int channel, logic [63:0] word);
    sf_transaction transaction;
    transaction = scoreboard.observe_completion(channel, word, core_cycle);
    if (transaction != null) begin
      if (completion_delay == 0) begin
        deliver(transaction);
      end else begin
        arriving.push_back(transaction);
        arrival_cycle.push_back(core_cycle + longint'(completion_delay));
      end
      completed_per_channel[channel]++;
      if (transaction.completion_cycle - transaction.present_cycle > longest_wait[channel]) begin
        longest_wait[channel] = transaction.completion_cycle - transaction.present_cycle;
      end
      if (wait_limit > 0) begin
        assert (transaction.completion_cycle - transaction.present_cycle <= wait_limit)
        else bench_error($sformatf("%s waited %0d cycles from presentation to completion", transaction.describe(),
                                   transaction.completion_cycle - transaction.present_cycle));
      end
    end
  endfunction

  // A completion reaches its GPU after the fabric's delay; the fabric forgot the
  // requests of before a core reset, and the GPU discards one that it gave up
  function automatic void deliver(sf_transaction transaction);
    void'(peers.completed(transaction));
    if (!transaction.orphaned) begin
      fabric.completed(transaction);
    end
  endfunction

  function automatic void deliver_completions();
    while (arrival_cycle.size() > 0 && arrival_cycle[0] <= core_cycle) begin
      deliver(arriving.pop_front());
      void'(arrival_cycle.pop_front());
    end
  endfunction

  function automatic logic [7:0] flushes_owed();
    logic [7:0] owed;
    for (int p = 0; p < PEERS; p++) begin
      owed[p] = scoreboard.flush_due[p];
    end
    return owed;
  endfunction

  // Each port sends its FLUSH in the first cycle after the reset ends, or, without a
  // credit then, at most three edges after the edge that samples its next credit
  function automatic void check_flush_timing(bit in_reset);
    logic [7:0] late;
    longint deadline;
    if (in_reset || core_reset_end_cycle < 0 || flush_late_reported) begin
      return;
    end
    late = 8'd0;
    for (int p = 0; p < PEERS; p++) begin
      if (scoreboard.flush_due[p] && credit_positive_since[p] >= 0) begin
        deadline = credit_positive_since[p] + 3;
        if (deadline < core_reset_end_cycle + 1) begin
          deadline = core_reset_end_cycle + 1;
        end
        late[p] = core_cycle >= deadline;
      end
    end
    if (late != 8'd0) begin
      bench_error($sformatf("cycle %0d: no FLUSH yet to peers %b, which hold credits (core reset ended at cycle %0d)",
                            core_cycle, late, core_reset_end_cycle));
      flush_late_reported = 1;
    end
  endfunction

  // Ingress opens soon after everything it waits for is done
  function automatic void check_ready_not_late(bit in_reset);
    longint limit;
    if (in_reset || !awaiting_ready || ready_late_reported) begin
      return;
    end
    if (!scoreboard.flushes_sent() || !scoreboard.snoops_answered(core_cycle)) begin
      answered_since = -1;
      return;
    end
    if (answered_since < 0) begin
      answered_since = core_cycle;
    end
    limit = answered_since + READY_AFTER_ANSWERS;
    if (limit < core_release_cycle + READY_AFTER_RELEASE) begin
      limit = core_release_cycle + READY_AFTER_RELEASE;
    end
    if (core_cycle > limit) begin
      bench_error($sformatf("cycle %0d: request ready still low, although the sweep has ended and every snoop was answered by cycle %0d",
                            core_cycle, answered_since));
      ready_late_reported = 1;
    end
  endfunction

  // no channel head waits beyond the bound
  function automatic void check_waits();
    if (wait_limit > 0) begin
      for (int c = 0; c < 2; c++) begin
        if (fabric.channel[c].valid) begin
          assert (core_cycle - fabric.channel[c].current.present_cycle <= wait_limit)
          else bench_error($sformatf("channel %0d: request presented at cycle %0d still not accepted at cycle %0d",
                                     c, fabric.channel[c].current.present_cycle, core_cycle));
        end
      end
    end
  endfunction

  function automatic void drive_core();
    bit ready_next [2];
    req0_valid <= fabric.channel[0].valid;
    req0_data <= fabric.word(0);
    req1_valid <= fabric.channel[1].valid;
    req1_data <= fabric.word(1);
    for (int p = 0; p < PEERS; p++) begin
      rsp_valid[p] <= peers.response_valid[p];
      rsp_data[p] <= peers.response_data[p];
      snp_credit[p] <= peers.credit_pulse[p];
    end
    for (int c = 0; c < 2; c++) begin
      ready_next[c] = !cpl_hold[c] && (cpl_ready_percent[c] >= 100 || random.chance(cpl_ready_percent[c]));
    end
    cpl0_ready <= ready_next[0];
    cpl1_ready <= ready_next[1];
  endfunction

  // Ring clock edge
  always @(posedge ring_clk) begin
    if (objects_ready) begin
      ring_step();
    end
  end

  function automatic void ring_step();
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
    end else begin
      ring_reset_edges = 0;
    end
    // Power-on: the ring checker starts as if the pin had been low at two earlier edges
    // and the node in reset at the previous one. That holds from the fourth edge with the
    // pin low, since the node is in reset from the third, and its output after the
    // second edge still comes from its random start.
    if (!ring_judging && !ring_rst_n && ring_reset_edges >= 4) begin
      ring_judging = 1;
    end
    if (ring_judging) begin
      if (foreign_traffic && ring.send_queue.size() == 0 && random.chance(foreign_percent)) begin
        ring.send_raw(ring.foreign_message(random));
      end
      ring.tick(ring_cycle, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
      ring_in_valid <= ring.drive_valid;
      ring_in_data <= ring.drive_word;
    end
  endfunction

  // Watchdog
  always @(posedge core_clk) begin
    if (core_cycle > run_limit_cycles) begin
      bench_error($sformatf("watchdog: run exceeded %0d core cycles", run_limit_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Common tasks

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Wait until no request, snoop or response is left anywhere
  task automatic wait_settled(int limit, string where);
    int waited = 0;
    while (!(fabric.idle() && peers.snoops_waiting() == 0 && arriving.size() == 0 && scoreboard.settled(core_cycle))) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%s: agent not settled after %0d cycles (%0d requests outstanding, %0d snoops waiting at peers)",
                              where, limit, scoreboard.outstanding(), peers.snoops_waiting()));
        scoreboard.report_unsettled(core_cycle);
        return;
      end
    end
  endtask

  task automatic wait_credits_home(int limit);
    int waited = 0;
    while (peers.credits_waiting() != 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    wait_core(2);
  endtask

  // One register access through the ring; answered is 0 when no response came
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output bit answered, output bit error,
                             output logic [31:0] read_data, input int limit = 80);
    int waited = 0;
    @(negedge ring_clk);
    ring.start_access(write, address, data);
    while (ring.access_state != 3 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    answered = ring.access_state == 3;
    error = ring.access_error;
    read_data = ring.access_data;
    ring.access_state = 0;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    bit answered;
    bit error;
    ring_access(0, address, 32'd0, answered, error, data);
    if (!answered || error) begin
      bench_error($sformatf("ring read of register 0x%02h: answered %0d error %0d", address, answered, error));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data, bit expect_error);
    bit answered;
    bit error;
    logic [31:0] echo;
    ring_access(1, address, data, answered, error, echo);
    if (!answered || error != expect_error) begin
      bench_error($sformatf("ring write of 0x%08h to register 0x%02h: answered %0d error %0d, expected error %0d",
                            data, address, answered, error, expect_error));
    end
    if (answered && !error) begin
      model.write_register(address, data);
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      bench_error($sformatf("register 0x%02h (%s) reads 0x%08h, expected 0x%08h", address, what, data, expected));
    end
  endtask

  task automatic expect_model_register(logic [7:0] address, string what);
    logic [31:0] data;
    ring_read(address, data);
    if (!model.register_matches(address, data)) begin
      bench_error($sformatf("register 0x%02h (%s) reads 0x%08h, expected 0x%08h", address, what, data,
                            model.read_register(address)));
    end
  endtask

  // Every register against the model, with the agent quiet
  task automatic check_registers(string where);
    expect_register(REG_ID, ID_VALUE, {where, ": ID"});
    expect_model_register(REG_CONTROL, {where, ": CONTROL"});
    expect_model_register(REG_STATUS, {where, ": STATUS"});
    expect_model_register(REG_ERROR_STATUS, {where, ": ERROR_STATUS"});
    expect_model_register(REG_ERROR_LOG, {where, ": ERROR_LOG"});
    expect_model_register(REG_INJECT, {where, ": INJECT"});
    expect_model_register(REG_COUNT_REQUESTS, {where, ": COUNT_REQUESTS"});
    expect_model_register(REG_COUNT_SNOOPS, {where, ": COUNT_SNOOPS"});
    expect_model_register(REG_COUNT_HITS, {where, ": COUNT_HITS"});
    expect_model_register(REG_COUNT_MISSES, {where, ": COUNT_MISSES"});
    expect_model_register(REG_COUNT_CORRECTED, {where, ": COUNT_CORRECTED"});
    expect_model_register(REG_COUNT_UNCORRECTABLE, {where, ": COUNT_UNCORRECTABLE"});
    expect_model_register(REG_COUNT_BACK_INVALIDATIONS, {where, ": COUNT_BACK_INVALIDATIONS"});
  endtask

  // Settle, then check the filter against the GPUs and the registers against the model
  task automatic settle_and_audit(string where, bit registers);
    wait_settled(4000, where);
    peers.audit();
    if (registers) begin
      check_registers(where);
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(130.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(300);
    if (awaiting_ready) begin
      bench_error("request ready did not rise after the power-on sweep");
    end else if (first_ready_cycle - core_release_cycle != READY_AFTER_RELEASE) begin
      bench_error($sformatf("request ready first sampled %0d edges after the core reset pin rose, expected %0d",
                            first_ready_cycle - core_release_cycle, READY_AFTER_RELEASE));
    end
  endtask

  // start an access and return just after the edge at which the node samples it
  task automatic start_and_wait_sampled(bit write, logic [7:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge ring_clk);
    ring.start_access(write, address, data);
    while (!(ring_in_valid && ring_in_data == ring.access_word) && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    @(posedge ring_clk);
  endtask

  function automatic logic [42:0] address_at(int slice, int set_index, int tag, int line);
    return make_address(slice, set_index, 24'(tag), line);
  endfunction

  // request presented at the given cycle or later
  function automatic sf_transaction request(int channel, int gpu, int command, logic [42:0] address,
                                            longint earliest = 0);
    return fabric.push(channel, gpu, command, address, earliest);
  endfunction

  // ------------------------------------------------------------------
  // Tests

  // Sustained two requests per cycle from a warm filter
  task automatic test_workload();
    longint start_cycle;
    longint end_cycle;
    int start_accepted;
    int end_accepted;
    int start_empty;
    int start_stalled;
    int start_behind;
    real rate;
    fabric.scattered_working_set(1024);
    fabric.channel[0].slices = '{0, 1};
    fabric.channel[1].slices = '{2, 3};
    fabric.channel[0].alternate = 1;
    fabric.channel[1].alternate = 1;
    fabric.shared_target_percent = 75;
    fabric.cross_channel_exclusive = 0;
    peers.set_all_delays(4, 4, 2);
    fabric.percent_rds = 100;
    fabric.percent_rdo = 0;
    fabric.percent_evict = 0;
    fabric.shared_target_percent = 0;
    fabric.channel[0].generate_requests = 1;
    fabric.channel[1].generate_requests = 1;
    wait_core(1500);
    fabric.percent_rds = 50;
    fabric.percent_rdo = 25;
    fabric.percent_evict = 25;
    fabric.shared_target_percent = 75;
    wait_core(1000);
    start_cycle = core_cycle;
    start_accepted = fabric.channel[0].accepted + fabric.channel[1].accepted;
    start_empty = fabric.channel[0].empty_cycles + fabric.channel[1].empty_cycles;
    start_stalled = fabric.channel[0].stalled_cycles + fabric.channel[1].stalled_cycles;
    start_behind = fabric.channel[0].stalled_behind_line + fabric.channel[1].stalled_behind_line;
    scoreboard.statistics_from = core_cycle;
    scoreboard.statistics_to = core_cycle + 6000;
    wait_core(6000);
    end_cycle = core_cycle;
    end_accepted = fabric.channel[0].accepted + fabric.channel[1].accepted;
    $display("workload: channel cycles without a request %0d, with a request not accepted %0d (%0d behind a request for the same line)",
             fabric.channel[0].empty_cycles + fabric.channel[1].empty_cycles - start_empty,
             fabric.channel[0].stalled_cycles + fabric.channel[1].stalled_cycles - start_stalled,
             fabric.channel[0].stalled_behind_line + fabric.channel[1].stalled_behind_line - start_behind);
    fabric.channel[0].generate_requests = 0;
    fabric.channel[1].generate_requests = 0;
    settle_and_audit("workload", 1);
    rate = real'(end_accepted - start_accepted) / real'(end_cycle - start_cycle);
    $display("FIGURE requests_per_cycle %0.3f", rate);
    $display("workload: share of requests that snooped %0.3f",
             real'(scoreboard.statistics_snooping) / real'(scoreboard.statistics_requests));
    $display("workload: %0d requests in %0d cycles, %0d snooped, %0d evicted a live sector",
             end_accepted - start_accepted, end_cycle - start_cycle, scoreboard.statistics_snooping,
             scoreboard.statistics_victims);
    if (rate < 1.99) begin
      $display("workload: rate below the goal of 1.99 requests per cycle");
    end
  endtask

  // Uncontended snooping requests on both edge parities
  task automatic test_latency();
    sf_transaction setup [16];
    sf_transaction probe;
    logic [42:0] address;
    int worst = 0;
    int latency;
    bit parity_seen [2] = '{0, 0};
    peers.set_all_delays(4, 4, 2);
    for (int k = 0; k < 16; k++) begin
      address = address_at(k % 4, 16 + k * 9, 100 + k, k % 4);
      setup[k] = request(k % 2, k % 8, CMD_RDS, address);
      wait_settled(200, "latency set-up");
    end
    for (int k = 0; k < 16; k++) begin
      wait_core(20);
      probe = request((k / 2) % 2, (k + 3) % 8, k % 3 == 0 ? CMD_RDO : CMD_RDS, setup[k].address,
                      core_cycle + 3 + (k % 2));
      wait_settled(200, "latency probe");
      if (probe.snoop_mask == 8'd0) begin
        bench_error($sformatf("latency probe %s did not snoop", probe.describe()));
      end else begin
        latency = int'(probe.first_event_cycle - probe.accept_cycle);
        parity_seen[int'(probe.accept_cycle % 2)] = 1;
        $display("latency: %s snooped after %0d cycles", probe.describe(), latency);
        if (latency > worst) begin
          worst = latency;
        end
      end
    end

    // back-invalidations: a miss in a full set evicts way 0
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        void'(request(0, w, CMD_RDS, address_at(k, 200 + k, 300 + w, w % 4)));
      end
      wait_settled(300, "latency set-up of a full set");
      wait_core(20);
      probe = request(k % 2, 7, CMD_RDS, address_at(k, 200 + k, 400, 0), core_cycle + 3 + (k % 2));
      wait_settled(200, "latency probe of a back-invalidation");
      latency = int'(scoreboard.last_snoop_cycle - probe.accept_cycle);
      parity_seen[int'(probe.accept_cycle % 2)] = 1;
      $display("latency: back-invalidation from %s after %0d cycles", probe.describe(), latency);
      if (latency > worst) begin
        worst = latency;
      end
    end
    if (!parity_seen[0] || !parity_seen[1]) begin
      bench_error("latency: requests were not accepted on both edge parities");
    end
    $display("FIGURE snoop_latency %0d", worst);
    assert (worst <= 11)
    else bench_error($sformatf("snoop latency %0d exceeds the limit of 11 cycles", worst));
    settle_and_audit("latency", 1);
  endtask

  // Same line on both channels at once, same-set spacing, eviction under a request in flight
  task automatic test_same_line_sets();
    peers.set_all_delays(3, 6, 2);

    // both channels in one cycle, alternately on one line and on two lines of one set;
    // each kind of conflict alternates its own priority
    for (int k = 0; k < 8; k++) begin
      same_line_pair(k);
      one_set_pair(k);
    end

    // both channels in one cycle on one sector and on one slice
    for (int k = 0; k < 8; k++) begin
      longint start;
      int slice = k % 4;
      int set_index = 90 + k;
      void'(request(0, 3, CMD_RDS, address_at(slice, set_index, 1, 0)));
      wait_settled(300, "pair set-up");
      start = core_cycle + 4;
      if (k < 4) begin
        void'(request(0, 4, CMD_RDO, address_at(slice, set_index, 1, 0), start));
        void'(request(1, 5, CMD_RDS, address_at(slice, set_index, 1, 3), start));
      end else begin
        void'(request(0, 6, CMD_RDS, address_at(slice, set_index, 1, 2), start));
        void'(request(1, 7, CMD_RDS, address_at(slice, set_index + 1, 9, 2), start));
      end
      wait_settled(300, "pair on one sector or slice");
    end

    // same-set lookups at spacings 2 to 6 on one slice
    for (int spacing = 2; spacing <= 6; spacing++) begin
      int slice = spacing % 4;
      int set_index = 60 + spacing;
      longint start = core_cycle + 4;
      sf_transaction first;
      sf_transaction second;

      // hit on the entry just allocated
      first = request(0, 1, CMD_RDS, address_at(slice, set_index, 1, 0), start);
      second = request(0, 2, CMD_RDS, address_at(slice, set_index, 1, 0), start + spacing);
      wait_settled(300, "bypass hit");
      report_spacing(first, second, spacing);

      // invalidation of the sharer just added
      start = core_cycle + 4;
      first = request(0, 3, CMD_RDS, address_at(slice, set_index, 1, 1), start);
      second = request(0, 4, CMD_RDO, address_at(slice, set_index, 1, 1), start + spacing);
      wait_settled(300, "bypass invalidate");
      report_spacing(first, second, spacing);

      // eviction that frees the entry, then a read of the sector
      start = core_cycle + 4;
      void'(request(0, 5, CMD_RDS, address_at(slice, set_index, 2, 2), start));
      wait_settled(300, "bypass eviction set-up");
      start = core_cycle + 4;
      first = request(0, 5, CMD_EVICT, address_at(slice, set_index, 2, 2), start);
      second = request(0, 6, CMD_RDS, address_at(slice, set_index, 2, 3), start + spacing);
      wait_settled(300, "bypass eviction");
      report_spacing(first, second, spacing);

      // filling the set: each allocation must see the one before
      start = core_cycle + 4;
      for (int i = 0; i < 8; i++) begin
        void'(request(i % 2 == 0 ? 0 : 0, i % 8, CMD_RDS, address_at(slice, set_index, 10 + i, 0), start + i * spacing));
      end
      wait_settled(400, "bypass fill");
      start = core_cycle + 4;
      first = request(0, 7, CMD_RDO, address_at(slice, set_index, 30, 1), start);
      second = request(0, 6, CMD_RDS, address_at(slice, set_index, 31, 1), start + spacing);
      wait_settled(400, "bypass victims");
      report_spacing(first, second, spacing);
    end
    settle_and_audit("same-set spacing", 0);

    // a miss evicts a live sector while a request for it is in flight
    evict_under_request(1, 100);
    evict_under_request(2, 101);

    // a victim whose sector has a forward in flight
    victim_under_forward(3, 102);
    victim_under_forward(0, 103);
    settle_and_audit("same line and sets", 1);

    victim_by_sharers();
  endtask

  // Fewest sharers in every way of every slice: the ways below way w have five
  // sharers, way w four and the ways above it three, so the victim is way w+1 (way 7
  // when w is 7) and its GPUs get the back-invalidations
  task automatic victim_by_sharers();
    int set_index;
    int sharers;
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        set_index = 160 + w;
        for (int v = 0; v < WAYS; v++) begin
          sharers = v < w ? 5 : (v == w ? 4 : 3);
          for (int gpu = 0; gpu < sharers; gpu++) begin
            void'(request(0, sharers == 3 ? 4 + gpu : gpu, CMD_RDS, address_at(s, set_index, 700 + v, gpu % 4)));
          end
        end
        void'(request(0, 7, CMD_RDS, address_at(s, set_index, 800, 0)));
      end
      wait_settled(2000, "victim by sharer count");
    end
    settle_and_audit("victim by sharer count", 1);
  endtask

  // The order of two requests of one cycle, from the order in which they retired
  function automatic int first_channel(sf_transaction zero, sf_transaction one);
    if (zero.accept_cycle != one.accept_cycle) begin
      $display("note: pair accepted at cycles %0d and %0d", zero.accept_cycle, one.accept_cycle);
      return -1;
    end
    return zero.retire_rank < one.retire_rank ? zero.channel : one.channel;
  endfunction

  // two requests for one line in one cycle
  task automatic same_line_pair(int k);
    int commands [4][2] = '{'{CMD_RDO, CMD_RDS}, '{CMD_RDS, CMD_RDS}, '{CMD_RDO, CMD_RDO}, '{CMD_EVICT, CMD_RDO}};
    logic [42:0] shared_line = address_at(k % 4, 40 + k, 7, k % 4);
    longint start;
    sf_transaction first;
    sf_transaction second;
    int winner;
    void'(request(k % 2, 5, CMD_RDS, shared_line));
    wait_settled(300, "same line set-up");
    void'(request(1 - k % 2, 6, CMD_RDS, shared_line));
    wait_settled(300, "same line set-up");
    start = core_cycle + 4;
    if (commands[k % 4][0] == CMD_EVICT) begin
      first = request(0, 5, CMD_EVICT, shared_line, start);
    end else begin
      first = request(0, 1, commands[k % 4][0], shared_line, start);
    end
    second = request(1, 2, commands[k % 4][1], shared_line, start);
    wait_settled(300, "same line pair");
    winner = first_channel(first, second);
    if (winner >= 0) begin
      if (winner != expected_line_winner) begin
        bench_error($sformatf("same-line conflict at cycle %0d went to channel %0d, expected channel %0d",
                              first.accept_cycle, winner, expected_line_winner));
      end
      expected_line_winner = 1 - winner;
    end
  endtask

  // Two lines of one full set in one cycle: an ownership read that changes the victim
  task automatic one_set_pair(int k);
    longint start;
    int set_index = 80 + k;
    sf_transaction miss;
    sf_transaction owner;
    int winner;
    for (int w = 0; w < WAYS; w++) begin
      void'(request(0, w, CMD_RDS, address_at(k % 4, set_index, 20 + w, 0)));
      if (w != 5) begin
        void'(request(0, (w + 1) % 8, CMD_RDS, address_at(k % 4, set_index, 20 + w, 0)));
      end
    end
    wait_settled(400, "one-set pair set-up");
    start = core_cycle + 4;
    miss = request(k % 2, 7, CMD_RDS, address_at(k % 4, set_index, 40, 1), start);
    owner = request(1 - k % 2, 4, CMD_RDO, address_at(k % 4, set_index, 22, 0), start);
    wait_settled(400, "one-set pair");
    winner = first_channel(miss, owner);
    if (winner >= 0) begin
      if (winner != expected_set_winner) begin
        bench_error($sformatf("conflict of two lines at cycle %0d went to channel %0d, expected channel %0d",
                              miss.accept_cycle, winner, expected_set_winner));
      end
      expected_set_winner = 1 - winner;
    end
  endtask

  task automatic report_spacing(sf_transaction first, sf_transaction second, int spacing);
    if (second.accept_cycle - first.accept_cycle != spacing) begin
      $display("note: same-set pair accepted %0d cycles apart instead of %0d", second.accept_cycle - first.accept_cycle,
               spacing);
    end
  endtask

  // Full set, victim sector V with one sharer; a miss evicts V while a request for V follows
  task automatic evict_under_request(int slice, int set_index);
    longint start;
    logic [42:0] victim_line;
    peers.set_all_delays(3, 6, 2);
    for (int w = 0; w < WAYS; w++) begin
      if (w == 2) begin
        void'(request(0, 5, CMD_RDS, address_at(slice, set_index, 200 + w, 1)));
      end else begin
        void'(request(0, w % 8, CMD_RDS, address_at(slice, set_index, 200 + w, 0)));
        void'(request(0, (w + 3) % 8, CMD_RDS, address_at(slice, set_index, 200 + w, 0)));
      end
    end
    wait_settled(400, "eviction set-up");
    peers.set_delays(5, 30, 40, 2);
    victim_line = address_at(slice, set_index, 202, 1);
    start = core_cycle + 4;
    void'(request(0, 1, CMD_RDS, address_at(slice, set_index, 300, 0), start));
    void'(request(0, 3, CMD_RDO, victim_line, start + 2));
    wait_settled(400, "eviction under request");
    peers.set_all_delays(3, 6, 2);
  endtask

  // Full set; a forward for a line of the victim sector is in flight when the miss evicts it
  task automatic victim_under_forward(int slice, int set_index);
    longint start;
    logic [42:0] forwarded_line = address_at(slice, set_index, 250, 2);
    peers.set_all_delays(3, 6, 2);
    for (int w = 0; w < WAYS; w++) begin
      if (w == 1) begin
        void'(request(0, 6, CMD_RDS, forwarded_line));
      end else begin
        void'(request(0, w % 8, CMD_RDS, address_at(slice, set_index, 250 + w, 0)));
        void'(request(0, (w + 3) % 8, CMD_RDS, address_at(slice, set_index, 250 + w, 1)));
        void'(request(0, (w + 5) % 8, CMD_RDS, address_at(slice, set_index, 250 + w, 1)));
      end
    end
    wait_settled(400, "forward under a victim set-up");
    peers.set_delays(6, 40, 40, 2);
    start = core_cycle + 4;
    void'(request(0, 2, CMD_RDS, forwarded_line, start));
    void'(request(1, 7, CMD_RDS, address_at(slice, set_index, 350, 3), start + 8));
    wait_settled(400, "victim under a forward");
    peers.set_all_delays(3, 6, 2);
  endtask

  // Completions held back
  task automatic test_backpressure();
    logic [42:0] lines [4];
    sf_transaction held;
    peers.set_all_delays(2, 5, 1);

    // four results without snoops on one channel while its completions are held (R3)
    for (int s = 0; s < 4; s++) begin
      lines[s] = address_at(s, 30 + s, 500 + s, 0);
      void'(request(1, 0, CMD_RDS, lines[s]));
    end
    wait_settled(300, "back-pressure set-up");
    fabric.random_working_set(4, 6);
    fabric.channel[1].slices = '{0, 1, 2, 3};
    fabric.channel[1].generate_requests = 1;
    fabric.channel[1].idle_percent = 30;
    fabric.cross_channel_exclusive = 1;
    cpl_hold[0] = 1;
    for (int s = 0; s < 4; s++) begin
      void'(request(0, 1, CMD_RDS, lines[s] | 43'h80, core_cycle + 2));
    end
    for (int s = 0; s < 4; s++) begin
      void'(request(0, 2, CMD_RDS, lines[s], core_cycle + 2));
    end
    for (int s = 0; s < 4; s++) begin
      void'(request(0, 3, CMD_RDS, lines[s] | 43'h100, core_cycle + 2));
    end
    wait_core(60);
    cpl_hold[0] = 0;
    wait_core(100);
    fabric.channel[1].generate_requests = 0;
    wait_settled(600, "held completions");

    // a second request for a line whose first completion is held (R2)
    for (int k = 0; k < 6; k++) begin
      logic [42:0] held_line = address_at(k % 4, 70 + k, 600 + k, 2);
      int held_channel = k % 2;
      int other_channel = k < 4 ? 1 - held_channel : held_channel;
      cpl_hold[held_channel] = 1;
      held = request(held_channel, 1, CMD_RDS, held_line, core_cycle + 2);
      wait_core(20);
      void'(request(other_channel, 2, k % 3 == 2 ? CMD_RDS : CMD_RDO, held_line, core_cycle + 2));
      if (other_channel != held_channel) begin
        wait_core(30);
      end
      wait_core(25);
      cpl_hold[held_channel] = 0;
      wait_settled(400, "second request behind a held completion");
    end

    // completions held long enough that both channels stop, then recover
    fabric.channel[0].slices = '{0, 1, 2, 3};
    fabric.channel[0].generate_requests = 1;
    fabric.channel[1].generate_requests = 1;
    fabric.channel[0].idle_percent = 0;
    fabric.channel[1].idle_percent = 0;
    wait_core(100);
    begin
      int stalled_before = both_stalled_cycles;
      int accepted_before;
      cpl_hold[0] = 1;
      wait_core(150);
      cpl_hold[0] = 0;
      if (both_stalled_cycles == stalled_before) begin
        bench_error("back-pressure: both request channels never stopped while channel 0 completions were held");
      end
      accepted_before = fabric.channel[0].accepted + fabric.channel[1].accepted;
      wait_core(100);
      if (fabric.channel[0].accepted + fabric.channel[1].accepted - accepted_before < 50) begin
        bench_error("back-pressure: traffic did not resume after the completions were released");
      end
    end

    // random back-pressure with traffic on both channels
    fabric.channel[0].slices = '{0, 1, 2, 3};
    fabric.channel[0].generate_requests = 1;
    fabric.channel[1].generate_requests = 1;
    fabric.channel[0].idle_percent = 20;
    fabric.channel[1].idle_percent = 20;
    cpl_ready_percent[0] = 30;
    cpl_ready_percent[1] = 50;
    wait_core(1500);
    fabric.channel[0].generate_requests = 0;
    fabric.channel[1].generate_requests = 0;
    cpl_ready_percent[0] = 100;
    cpl_ready_percent[1] = 100;
    settle_and_audit("back-pressure", 1);
  endtask

  // A lock line owned in turn by GPUs on both channels (R4)
  task automatic test_hot_line();
    logic [42:0] hot = address_at(1, 77, 4242, 2);
    peers.set_all_delays(2, 8, 1);
    wait_limit = 200;
    fabric.cross_channel_exclusive = 0;
    fabric.fixed_line = line_of(hot);
    fabric.percent_rds = 0;
    fabric.percent_rdo = 100;
    fabric.percent_evict = 0;
    fabric.channel[0].gpus = '{0, 1};
    fabric.channel[1].gpus = '{4, 5};
    fabric.channel[0].generate_requests = 1;
    fabric.channel[1].generate_requests = 1;
    wait_core(1200);
    fabric.channel[0].generate_requests = 0;
    fabric.channel[1].generate_requests = 0;
    wait_settled(600, "hot line");
    $display("hot line: channel 0 completed %0d, channel 1 completed %0d, longest waits %0d and %0d cycles",
             completed_per_channel[0], completed_per_channel[1], longest_wait[0], longest_wait[1]);
    if (completed_per_channel[0] < 20 || completed_per_channel[1] < 20) begin
      bench_error("hot line: a channel made too little progress");
    end

    // a hot line with shared reads mixed in
    fabric.percent_rds = 40;
    fabric.percent_rdo = 60;
    fabric.channel[0].gpus = '{0, 1, 2};
    fabric.channel[1].gpus = '{4, 5, 6};
    fabric.channel[0].generate_requests = 1;
    fabric.channel[1].generate_requests = 1;
    wait_core(600);
    fabric.channel[0].generate_requests = 0;
    fabric.channel[1].generate_requests = 0;
    fabric.fixed_line = -1;
    wait_settled(600, "hot line, mixed");
    $display("hot line: longest waits %0d and %0d cycles, %0d lookup orders followed at most", longest_wait[0],
             longest_wait[1], scoreboard.most_hypotheses);
    wait_limit = 0;
    settle_and_audit("hot line", 1);
  endtask

  // Credits withheld, responses withheld, and slow peers
  task automatic test_credits();
    logic [42:0] lines [16];
    logic [31:0] status;
    longint start_cycle;
    int start_accepted;
    real rate;
    peers.set_all_delays(2, 4, 1);

    // peer 3 holds sixteen lines, then keeps its credits
    for (int i = 0; i < 16; i++) begin
      lines[i] = address_at(i % 4, 120 + i, 900 + i, i % 4);
      void'(request(i % 2, 3, CMD_RDS, lines[i]));
    end
    wait_settled(400, "credit set-up");
    wait_credits_home(100);
    peers.peer[3].withhold_credits = 1;
    for (int i = 0; i < 16; i++) begin
      void'(request(i % 2, 4 + i % 3, i % 4 == 0 ? CMD_RDO : CMD_RDS, lines[i]));
    end
    wait_core(150);
    if (peers.peer[3].credits != 0) begin
      bench_error($sformatf("credits: peer 3 still has %0d credits with sixteen snoops waiting", peers.peer[3].credits));
    end
    ring_read(REG_STATUS, status);
    $display("credits: STATUS 0x%08h with peer 3 out of credits", status);
    if (status[0] != 1'b1 || status[12:8] == 5'd0) begin
      bench_error($sformatf("credits: STATUS 0x%08h should show the initialization done and entries in use", status));
    end
    peers.peer[3].withhold_credits = 0;
    wait_settled(600, "credits released");

    // responses withheld: the peer is not idle
    peers.peer[6].withhold_responses = 1;
    void'(request(0, 6, CMD_RDS, address_at(3, 200, 77, 0)));
    wait_settled(200, "response set-up");
    void'(request(1, 2, CMD_RDO, address_at(3, 200, 77, 0)));
    wait_core(40);
    ring_read(REG_STATUS, status);
    if (status[1] != 1'b0 || status[12:8] != 5'd1) begin
      bench_error($sformatf("credits: STATUS 0x%08h should show one entry and a peer not idle", status));
    end
    peers.peer[6].withhold_responses = 0;
    settle_and_audit("credits", 1);

    // peers that answer after 12 cycles
    fabric.scattered_working_set(1024);
    fabric.channel[0].slices = '{0, 1};
    fabric.channel[1].slices = '{2, 3};
    fabric.channel[0].alternate = 1;
    fabric.channel[1].alternate = 1;
    fabric.cross_channel_exclusive = 0;
    peers.set_all_delays(12, 12, 2);
    fabric.percent_rds = 100;
    fabric.percent_rdo = 0;
    fabric.percent_evict = 0;
    fabric.shared_target_percent = 0;
    fabric.channel[0].generate_requests = 1;
    fabric.channel[1].generate_requests = 1;
    wait_core(1000);
    fabric.percent_rds = 50;
    fabric.percent_rdo = 25;
    fabric.percent_evict = 25;
    fabric.shared_target_percent = 75;
    wait_core(500);
    start_cycle = core_cycle;
    start_accepted = fabric.channel[0].accepted + fabric.channel[1].accepted;
    wait_core(2000);
    rate = real'(fabric.channel[0].accepted + fabric.channel[1].accepted - start_accepted) /
           real'(core_cycle - start_cycle);
    fabric.channel[0].generate_requests = 0;
    fabric.channel[1].generate_requests = 0;
    $display("FIGURE requests_per_cycle_slow_peers %0.3f", rate);
    settle_and_audit("slow peers", 1);

    slice_entries_full(3);
  endtask

  // Six snooping transactions of one slice at once with slow peers, and a seventh that
  // waits for an entry
  task automatic slice_entries_full(int slice);
    logic [31:0] status;
    peers.set_all_delays(2, 4, 1);
    for (int i = 0; i < 7; i++) begin
      void'(request(i % 2, i, CMD_RDS, address_at(slice, 40 + i, 950 + i, i % 4)));
    end
    wait_settled(400, "full slice set-up");
    wait_credits_home(100);
    peers.set_all_delays(260, 260, 1);
    for (int i = 0; i < 7; i++) begin
      void'(request(i % 2, 7, i % 3 == 0 ? CMD_RDO : CMD_RDS, address_at(slice, 40 + i, 950 + i, i % 4)));
    end
    wait_core(40);
    ring_read(REG_STATUS, status);
    if (status[12:8] != 5'd6 || status[1]) begin
      bench_error($sformatf("STATUS 0x%08h with one slice's six entries in use and peers busy", status));
    end
    wait_settled(2000, "full slice");
    peers.set_all_delays(2, 4, 1);
    settle_and_audit("full slice", 1);
  endtask

  // Single- and double-bit errors injected through INJECT
  task automatic test_ecc();
    int slice = 2;
    int set_index = 33;
    sf_transaction first;
    sf_transaction second;
    longint start;
    peers.set_all_delays(2, 4, 1);

    // single- and double-bit errors in every slice
    for (int s = 0; s < SLICES; s++) begin
      arm_injection(s, 0, 9 + 13 * s, 0);
      void'(request(0, 1, CMD_RDS, address_at(s, 20 + s, 3, 1)));
      wait_settled(200, "single error in each slice");
      void'(request(1, 2, CMD_RDS, address_at(s, 20 + s, 3, 2)));
      wait_settled(200, "single error read in each slice");
      arm_injection(s, 1, 2 + s, 60 - s);
      void'(request(0, 4, CMD_RDO, address_at(s, 24 + s, 6, 0)));
      wait_settled(200, "double error in each slice");
      lose_entry(s, 24 + s, 6);
      void'(request(1, 5, CMD_RDS, address_at(s, 24 + s, 6, 0)));
      wait_settled(200, "double error read in each slice");
      settle_and_audit("errors in each slice", 0);
      expect_model_register(REG_ERROR_LOG, "ERROR_LOG in each slice");
      ring_write(REG_ERROR_STATUS, 32'h3, 0);
    end
    check_registers("errors cleared");

    // single-bit error in a written way, corrected on the next read
    arm_injection(slice, 0, 5, 0);
    void'(request(0, 1, CMD_RDS, address_at(slice, set_index, 11, 0)));
    wait_settled(200, "single error write");
    expect_register(REG_INJECT, model.read_register(REG_INJECT), "INJECT after the write");
    void'(request(0, 2, CMD_RDS, address_at(slice, set_index, 11, 0)));
    void'(request(0, 3, CMD_RDS, address_at(slice, set_index, 12, 1)));
    wait_settled(200, "single error read");
    settle_and_audit("single-bit error", 1);
    ring_write(REG_ERROR_STATUS, 32'h1, 0);
    check_registers("error status cleared");

    // double-bit error in an updated way of a full set, chosen as the free way
    set_index = 34;
    for (int w = 0; w < WAYS; w++) begin
      void'(request(0, w, CMD_RDS, address_at(slice, set_index, 40 + w, 0)));
      void'(request(0, (w + 1) % 8, CMD_RDS, address_at(slice, set_index, 40 + w, 1)));
    end
    wait_settled(400, "double error set-up");
    arm_injection(slice, 1, 3, 40);
    void'(request(0, 2, CMD_RDS, address_at(slice, set_index, 45, 2)));
    wait_settled(200, "double error write");
    lose_entry(slice, set_index, 45);
    void'(request(1, 7, CMD_RDS, address_at(slice, set_index, 60, 3)));
    wait_settled(200, "double error victim");
    void'(request(0, 4, CMD_RDO, address_at(slice, set_index, 45, 0)));
    wait_settled(200, "lost sector requested again");
    settle_and_audit("double-bit error", 1);
    ring_write(REG_ERROR_STATUS, 32'h3, 0);
    check_registers("both error bits cleared");

    // single-bit error in the way hit by a bypassed lookup
    set_index = 35;
    void'(request(0, 1, CMD_RDS, address_at(slice, set_index, 70, 0)));
    void'(request(0, 2, CMD_RDS, address_at(slice, set_index, 71, 0)));
    wait_settled(200, "bypass error set-up");
    arm_injection(slice, 0, 50, 0);
    void'(request(0, 3, CMD_RDS, address_at(slice, set_index, 70, 0)));
    wait_settled(200, "bypass error write");
    start = core_cycle + 4;
    first = request(0, 4, CMD_RDS, address_at(slice, set_index, 71, 0), start);
    second = request(0, 5, CMD_RDS, address_at(slice, set_index, 70, 1), start + 2);
    wait_settled(200, "bypassed lookup hits the corrupted way");
    report_spacing(first, second, 2);
    settle_and_audit("error in a bypassed lookup's hit way", 1);

    // double-bit error in the write that a bypassed lookup takes fresh
    set_index = 36;
    void'(request(0, 1, CMD_RDS, address_at(slice, set_index, 80, 0)));
    wait_settled(200, "fresh bypass set-up");
    arm_injection(slice, 1, 7, 9);
    start = core_cycle + 4;
    first = request(0, 3, CMD_RDS, address_at(slice, set_index, 80, 0), start);
    second = request(0, 6, CMD_RDS, address_at(slice, set_index, 80, 2), start + 2);
    second.fresh = 1 << 0;
    wait_settled(200, "bypassed lookup takes the fresh word");
    report_spacing(first, second, 2);
    void'(request(1, 7, CMD_RDS, address_at(slice, set_index, 80, 3)));
    wait_settled(200, "read after the fresh write");
    settle_and_audit("fresh bypass", 1);

    // double-bit error in the way that would be the victim
    set_index = 37;
    for (int w = 0; w < WAYS; w++) begin
      void'(request(0, w, CMD_RDS, address_at(slice, set_index, 90 + w, 0)));
      if (w != 5) begin
        void'(request(0, (w + 2) % 8, CMD_RDS, address_at(slice, set_index, 90 + w, 1)));
      end
    end
    wait_settled(400, "victim error set-up");
    arm_injection(slice, 1, 30, 31);
    void'(request(0, 6, CMD_RDS, address_at(slice, set_index, 95, 2)));
    wait_settled(200, "victim error write");
    lose_entry(slice, set_index, 95);
    void'(request(1, 3, CMD_RDS, address_at(slice, set_index, 99, 0)));
    wait_settled(200, "victim error allocation");
    settle_and_audit("double-bit error in the victim", 1);

    ecc_inject_settings();
    ecc_every_way();
  endtask

  // Every way of every slice: single-bit errors at many codeword bits, the error log's
  // way field, and a double-bit error that frees the way. The set of way w holds live
  // entries in ways 0 to w-1, so its sector is allocated to way w, and ownership reads
  // that alternate between GPUs 0 and 1 rewrite way w and check it on the next read.
  task automatic ecc_every_way();
    int set_index;
    int gpu;
    logic [15:0] log_value;
    sf_transaction last [SLICES];
    for (int w = 0; w < WAYS; w++) begin
      set_index = 64 + w;

      // lower ways live, then the sector under test in way w
      for (int s = 0; s < SLICES; s++) begin
        for (int v = 0; v < w; v++) begin
          void'(request(0, 2, CMD_RDS, address_at(s, set_index, 500 + v, 1)));
        end
        void'(request(0, 0, CMD_RDS, address_at(s, set_index, 600, 0)));
      end
      wait_settled(400, "error sweep set-up");

      // error log of a lone corrected error in way w
      for (int s = 0; s < SLICES; s++) begin
        ring_write(REG_ERROR_STATUS, 32'h3, 0);
        arm_injection(s, 0, 3 + w, 0);
        void'(request(0, 1, CMD_RDO, address_at(s, set_index, 600, 0)));
        wait_settled(200, "error log write");
        void'(request(0, 0, CMD_RDO, address_at(s, set_index, 600, 0)));
        wait_settled(200, "error log read");
        log_value = {1'b1, 1'b0, 2'(s), 4'(w), 8'(set_index)};
        expect_register(REG_ERROR_LOG, {16'd0, log_value}, "ERROR_LOG of a corrected way");
      end
      ring_write(REG_ERROR_STATUS, 32'h3, 0);

      // single-bit errors at each of the 64 codeword bits
      gpu = 0;
      for (int s = 0; s < SLICES; s++) begin
        last[s] = null;
      end
      for (int column = 0; column < 64; column++) begin
        gpu = 1 - gpu;
        for (int s = 0; s < SLICES; s++) begin
          while (last[s] != null && !(last[s].accepted && core_cycle > last[s].accept_cycle + 16)) begin
            @(negedge core_clk);
          end
          arm_injection(s, 0, column, 0);
          last[s] = request(0, gpu, CMD_RDO, address_at(s, set_index, 600, 0));
        end
      end
      wait_settled(400, "single errors in every bit");
      for (int s = 0; s < SLICES; s++) begin
        void'(request(0, 1 - gpu, CMD_RDO, address_at(s, set_index, 600, 0)));
      end
      wait_settled(400, "last single error read");
      ring_write(REG_ERROR_STATUS, 32'h3, 0);

      // double-bit error in line 0's presence: the way is free for the next lookup
      for (int s = 0; s < SLICES; s++) begin
        arm_injection(s, 1, 24 + 3, 24 + 4);
        void'(request(0, gpu, CMD_RDO, address_at(s, set_index, 600, 0)));
        wait_settled(200, "double error write");
        lose_entry(s, set_index, 600);
        void'(request(0, 2, CMD_RDS, address_at(s, set_index, 600, 0)));
        wait_settled(200, "double error read");
      end
      settle_and_audit("errors in every way", 0);
      ring_write(REG_ERROR_STATUS, 32'h3, 0);
    end
    check_registers("errors in every way");
  endtask

  // INJECT settings written without the arm, then two arms in a row with other bits
  task automatic ecc_inject_settings();
    int slice = 1;
    int set_index = 90;
    ring_write(REG_INJECT, {16'd0, 2'(slice), 6'd21, 6'd20, 1'b1, 1'b0}, 0);
    expect_model_register(REG_INJECT, "INJECT written without the arm");
    void'(request(0, 0, CMD_RDS, address_at(slice, set_index, 70, 0)));
    wait_settled(200, "write without the arm");
    arm_injection(slice, 0, 9, 0);
    void'(request(0, 1, CMD_RDO, address_at(slice, set_index, 70, 0)));
    wait_settled(200, "first arm");
    arm_injection(slice, 0, 40, 0);
    void'(request(0, 0, CMD_RDO, address_at(slice, set_index, 70, 0)));
    wait_settled(200, "second arm");
    void'(request(0, 1, CMD_RDO, address_at(slice, set_index, 70, 0)));
    wait_settled(200, "read after two arms");
    settle_and_audit("injection settings", 1);
  endtask

  // Double errors of one data bit and one check bit, every pair in every way. The set
  // of way w holds live entries in ways 0 to w-1 and the sector under test in way w.
  // The slices take the pairs in turn. Each ownership read of the sector finds the
  // previous pair's word uncorrectable, misses, allocates way w again and takes the
  // next pair, so the GPU that held the line loses it.
  task automatic test_double_errors();
    int set_index;
    int slice;
    int data_bit;
    int check_bit;
    bit lost [SLICES];
    sf_transaction last [SLICES];
    peers.set_all_delays(2, 4, 1);
    for (int w = 0; w < WAYS; w++) begin
      set_index = 72 + w;

      // lower ways live, then the sector under test in way w
      for (int s = 0; s < SLICES; s++) begin
        for (int v = 0; v < w; v++) begin
          void'(request(0, 2, CMD_RDS, address_at(s, set_index, 500 + v, 1)));
        end
        last[s] = request(0, 0, CMD_RDS, address_at(s, set_index, 600, 0));
        lost[s] = 0;
      end
      wait_settled(400, "double error set-up");

      // data bits 0 to 55 against check bits 56 to 63
      for (int pair = 0; pair < 56 * 8; pair++) begin
        data_bit = pair / 8;
        check_bit = (pair + data_bit + w) % 8;
        slice = pair % SLICES;
        wait_request(last[slice], -1, 200, "double error write");
        if (lost[slice]) begin
          lose_entry(slice, set_index, 600);
        end
        arm_injection(slice, 1, data_bit, 56 + check_bit);
        last[slice] = request(0, 1 - last[slice].requester, CMD_RDO, address_at(slice, set_index, 600, 0));
        lost[slice] = 1;
      end

      // last pair of each slice read
      for (int s = 0; s < SLICES; s++) begin
        wait_request(last[s], -1, 200, "last double error write");
        lose_entry(s, set_index, 600);
        void'(request(0, 1 - last[s].requester, CMD_RDO, address_at(s, set_index, 600, 0)));
      end
      wait_settled(400, "last double error read");
      settle_and_audit("double errors in every way", 0);
      ring_write(REG_ERROR_STATUS, 32'h3, 0);
    end
    check_registers("double errors in every way");
  endtask

  // A double error armed while a stream of allocations keeps one slice writing every
  // second cycle, once on each parity of the stream, so that in one of the two the
  // slice writes in the first cycle that the arm applies to. The settings before the
  // arm had bit a at the new bit b, and that write must still get both bits.
  // Which write takes the error depends on when the ring write is performed, so the
  // model learns it from the registers after a sweep of the stream's sets.
  task automatic test_arm_under_stream();
    int stream = 48;
    int first_set;
    int found_set;
    logic [42:0] lines [$];
    logic [31:0] value;
    logic [31:0] data;
    longint start;
    string where;
    peers.set_all_delays(2, 4, 1);
    for (int s = 0; s < SLICES; s++) begin
      for (int parity = 0; parity < 2; parity++) begin
        where = $sformatf("double error armed under a stream in slice %0d, parity %0d", s, parity);
        first_set = 100 + 50 * parity;
        ring_write(REG_ERROR_STATUS, 32'h3, 0);
        ring_write(REG_INJECT, {16'd0, 2'(s), 6'd0, 6'd12, 1'b0, 1'b0}, 0);
        value = {16'd0, 2'(s), 6'd12, 6'd45, 1'b1, 1'b1};

        // stream of misses to fresh sets, on both channels
        lines.delete();
        @(negedge ring_clk);
        start = core_cycle + 2 + longint'(parity);
        for (int i = 0; i < stream; i++) begin
          lines.push_back(address_at(s, first_set + i, 820, i % 4));
          void'(request(i % 2, i % 8, CMD_RDS, lines[i], start));
        end
        ring_write(REG_INJECT, value, 0);
        wait_settled(400, {where, ": stream"});
        model.write_register(REG_INJECT, value & ~32'd1);
        expect_model_register(REG_INJECT, {where, ": INJECT once written"});

        // sweep of the stream's sets
        foreach (lines[i]) begin
          void'(request(i % 2, i % 8, CMD_EVICT, lines[i]));
        end
        wait_settled(400, {where, ": sweep"});

        // exactly one uncorrectable word, in way 0 of a set of the stream
        ring_read(REG_COUNT_CORRECTED, data);
        if (data != model.count_corrected) begin
          bench_error($sformatf("%s: COUNT_CORRECTED reads %0d, expected %0d", where, data, model.count_corrected));
        end
        ring_read(REG_COUNT_UNCORRECTABLE, data);
        if (data != model.count_uncorrectable + 1) begin
          bench_error($sformatf("%s: COUNT_UNCORRECTABLE reads %0d, expected %0d", where, data,
                                model.count_uncorrectable + 1));
        end
        ring_read(REG_ERROR_LOG, data);
        found_set = int'(data[7:0]);
        if (data[31:8] != {16'd0, 1'b1, 1'b1, 2'(s), 4'd0} || found_set < first_set || found_set >= first_set + stream) begin
          bench_error($sformatf("%s: ERROR_LOG reads 0x%08h, expected an uncorrectable word in way 0 of sets %0d to %0d",
                                where, data, first_set, first_set + stream - 1));
        end else begin
          scoreboard.uncorrectable_found(s, found_set, 0);
        end
        check_registers(where);
      end
    end
    ring_write(REG_ERROR_STATUS, 32'h3, 0);
    settle_and_audit("double error armed under a stream", 1);
  endtask

  task automatic arm_injection(int slice, bit double_bit, int bit_a, int bit_b);
    logic [31:0] value = {16'd0, 2'(slice), 6'(bit_b), 6'(bit_a), double_bit, 1'b1};
    ring_write(REG_INJECT, value, 0);
    scoreboard.inject_armed[slice] = 1;
    scoreboard.inject_kind[slice] = double_bit ? 2'd2 : 2'd1;
  endtask

  // an uncorrectable error loses the entry: its GPUs drop their copies
  function automatic void lose_entry(int slice, int set_index, int tag);
    for (int line = 0; line < 4; line++) begin
      for (int gpu = 0; gpu < PEERS; gpu++) begin
        peers.set_state(gpu, line_of(address_at(slice, set_index, tag, line)), 0);
      end
    end
  endfunction

  // Core reset alone in mid-traffic with slow peers (R7)
  task automatic test_core_reset();
    bit answered;
    bit error;
    logic [31:0] data;
    longint ready_wait;
    fabric.random_working_set(8, 6);
    fabric.cross_channel_exclusive = 1;
    peers.set_all_delays(300, 600, 50);
    for (int p = 0; p < PEERS; p++) begin
      peers.peer[p].credit_delay = 200 + 40 * p;
    end
    fabric.channel[0].generate_requests = 1;
    fabric.channel[1].generate_requests = 1;
    fabric.channel[0].idle_percent = 40;
    fabric.channel[1].idle_percent = 40;
    fabric.percent_rds = 60;
    fabric.percent_rdo = 30;
    fabric.percent_evict = 10;
    wait_core(500);
    $display("core reset: %0d snoops waiting at the peers, %0d requests outstanding", peers.snoops_waiting(),
             scoreboard.outstanding());
    fabric.channel[0].idle_percent = 0;
    fabric.channel[1].idle_percent = 0;
    @(posedge core_clk);
    #(core_period_ns * 0.2);
    core_rst_n = 1'b0;
    wait_core(4);
    ring_access(0, REG_ID, 32'd0, answered, error, data);
    if (!answered || !error) begin
      bench_error($sformatf("ring read during a core reset: answered %0d error %0d", answered, error));
    end
    wait_core(12);
    @(posedge ring_clk);
    #(0.3);
    core_rst_n = 1'b1;
    ring_access(0, REG_CONTROL, 32'd0, answered, error, data);
    if (!answered || error || data != 32'd1) begin
      bench_error($sformatf("core reset: ring read in the first ring cycle after the reset: answered %0d error %0d data 0x%08h",
                            answered, error, data));
    end
    peers.set_all_delays(2, 6, 2);
    wait_core(2);
    ready_wait = 0;
    while (awaiting_ready && ready_wait < 2000) begin
      @(negedge core_clk);
      ready_wait++;
    end
    $display("core reset: request ready again %0d cycles after the pin rose; first accepted request at cycle %0d",
             first_ready_cycle - core_release_cycle, first_ready_cycle);
    if (awaiting_ready) begin
      bench_error("core reset: request ready never returned");
    end else if (!accepted_at_first_ready) begin
      bench_error("core reset: no request was taken in the first cycle with ready high");
    end
    wait_core(600);
    fabric.channel[0].generate_requests = 0;
    fabric.channel[1].generate_requests = 0;
    fabric.channel[0].idle_percent = 0;
    fabric.channel[1].idle_percent = 0;
    settle_and_audit("after the core reset", 1);
  endtask

  // Ring reset and core reset in the middle of a register access (R8)
  task automatic test_ring_reset();
    bit answered;
    bit error;
    logic [31:0] data;
    int waited;
    fabric.random_working_set(8, 6);
    fabric.cross_channel_exclusive = 1;
    peers.set_all_delays(2, 8, 2);
    fabric.channel[0].generate_requests = 1;
    fabric.channel[1].generate_requests = 1;
    fabric.channel[0].idle_percent = 30;
    fabric.channel[1].idle_percent = 30;
    foreign_traffic = 1;
    foreign_percent = 30;

    // ring reset while the node performs a write of CONTROL; a response is allowed
    // only from an edge before the reset acts, which the ring checker enforces
    foreign_traffic = 0;
    wait_ring(2);
    start_and_wait_sampled(1, REG_CONTROL, 32'd0);
    #(1.0);
    ring_rst_n = 1'b0;
    repeat (12) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    if (ring.access_state == 3) begin
      $display("ring reset: the write in progress was answered before the reset acted");
    end else begin
      $display("ring reset: the write in progress was cut by the reset");
    end

    // an access sampled in the first ring cycle after the reset ends is performed
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring.start_access(0, REG_ID, 32'd0);
    waited = 0;
    while (ring.access_state != 3 && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    $display("ring reset: access in the first cycle after the reset answered %0d error %0d data 0x%08h",
             ring.access_state == 3, ring.access_error, ring.access_data);
    if (ring.access_state != 3 || ring.access_error || ring.access_data != ID_VALUE) begin
      bench_error("ring reset: the access in the first ring cycle after the reset was not performed");
    end
    ring.access_state = 0;
    foreign_traffic = 1;
    ring_write(REG_CONTROL, 32'd1, 0);
    wait_ring(40);
    expect_register(REG_CONTROL, 32'd1, "CONTROL after the ring reset");
    wait_ring(40);
    expect_register(REG_CONTROL, 32'd1, "CONTROL later after the ring reset");
    fabric.channel[0].generate_requests = 0;
    fabric.channel[1].generate_requests = 0;
    foreign_traffic = 0;
    settle_and_audit("ring reset", 1);
    ring_reset_keeps_toggle();

    // core reset while the node performs a write of CONTROL: the core side performs it
    // at one of the two edges before the reset acts, or answers it with the error bit
    start_and_wait_sampled(1, REG_CONTROL, 32'd0);
    #(0.3);
    core_rst_n = 1'b0;
    waited = 0;
    while (ring.access_state != 3 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (ring.access_state != 3) begin
      bench_error("core reset: the interrupted ring access was never answered");
    end else begin
      $display("core reset: the write in progress was answered with error %0d", ring.access_error);
    end
    ring.access_state = 0;
    wait_core(16);
    @(posedge ring_clk);
    #(0.3);
    core_rst_n = 1'b1;
    ring_access(0, REG_ID, 32'd0, answered, error, data, 30);
    $display("core reset: ring access right after the reset answered %0d error %0d data 0x%08h", answered, error, data);
    if (!answered || error || data != ID_VALUE) begin
      bench_error("core reset: the ring access in the first ring cycle after the reset was not performed");
    end
    wait_core(400);
    expect_register(REG_CONTROL, 32'd1, "CONTROL after the core reset");
    wait_ring(40);
    expect_register(REG_CONTROL, 32'd1, "CONTROL later after the core reset");
    void'(request(0, 1, CMD_RDS, address_at(0, 9, 9, 0)));
    void'(request(1, 2, CMD_RDS, address_at(1, 9, 9, 0)));
    settle_and_audit("core reset during a ring access", 1);
  endtask

  // A ring reset alone between accesses, after an odd and after an even number of
  // accesses. The last access armed INJECT; it must not be performed again.
  task automatic ring_reset_keeps_toggle();
    logic [31:0] data;
    for (int k = 0; k < 2; k++) begin
      if (k == 1) begin
        ring_read(REG_ID, data);
      end
      arm_injection(1, 0, 58, 0);
      void'(request(0, 3, CMD_RDS, address_at(1, 50 + k, 44, 0)));
      wait_settled(200, "injection before a ring reset");
      wait_ring(4);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      wait_ring(8);
      ring_rst_n = 1'b1;
      wait_ring(40);
      expect_model_register(REG_INJECT, "INJECT after a ring reset alone");
      void'(request(0, 4, CMD_RDS, address_at(1, 50 + k, 44, 0)));
      wait_settled(200, "lookup after a ring reset alone");
      settle_and_audit("ring reset alone between accesses", 1);
    end
  endtask

  // Every register through the ring
  task automatic test_registers();
    logic [31:0] data;
    bit answered;
    bit error;
    logic [7:0] unmapped [6] = '{8'h06, 8'h07, 8'h0F, 8'h10, 8'h80, 8'hFF};
    logic [7:0] read_only [10] = '{REG_ID, REG_STATUS, REG_ERROR_LOG, REG_COUNT_REQUESTS, REG_COUNT_SNOOPS,
                                   REG_COUNT_HITS, REG_COUNT_MISSES, REG_COUNT_CORRECTED, REG_COUNT_UNCORRECTABLE,
                                   REG_COUNT_BACK_INVALIDATIONS};
    peers.set_all_delays(2, 5, 1);

    // reset values
    check_registers("reset values");

    // read-only and unmapped
    foreach (read_only[i]) begin
      ring_write(read_only[i], 32'hFFFF_FFFF, 1);
    end
    foreach (unmapped[i]) begin
      ring_access(0, unmapped[i], 32'd0, answered, error, data);
      if (!answered || !error) begin
        bench_error($sformatf("read of unmapped register 0x%02h: answered %0d error %0d", unmapped[i], answered, error));
      end
      ring_write(unmapped[i], 32'h1234_5678, 1);
    end
    check_registers("after refused writes");

    // read-write registers, unlisted bits read 0
    ring_write(REG_CONTROL, 32'hFFFF_FFFE, 0);
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    ring_write(REG_CONTROL, 32'hFFFF_FFFF, 0);
    expect_register(REG_CONTROL, 32'h1, "CONTROL");
    ring_write(REG_INJECT, 32'hFFFF_FFFE, 0);
    expect_register(REG_INJECT, 32'h0000_FFFE, "INJECT");
    ring_write(REG_ERROR_STATUS, 32'hFFFF_FFFC, 0);
    expect_register(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS");
    ring_write(REG_INJECT, 32'h0000_A5AA, 0);
    expect_register(REG_INJECT, 32'h0000_A5AA, "INJECT");
    ring_write(REG_INJECT, 32'h0000_5A54, 0);
    expect_register(REG_INJECT, 32'h0000_5A54, "INJECT");
    ring_write(REG_INJECT, 32'h0, 0);
    ring_write(REG_ERROR_STATUS, 32'h3, 0);
    expect_register(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS");

    // ingress enable
    ring_write(REG_CONTROL, 32'h0, 0);
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    void'(request(0, 1, CMD_RDS, address_at(0, 3, 3, 0)));
    void'(request(1, 2, CMD_RDS, address_at(1, 3, 3, 0)));
    wait_core(100);
    if (scoreboard.serial_counter != 0 || !fabric.channel[0].valid || !fabric.channel[1].valid) begin
      bench_error("a request was accepted with ingress disabled");
    end
    ring_write(REG_CONTROL, 32'h1, 0);
    wait_settled(200, "ingress enabled again");

    // other nodes' messages and responses pass through
    foreign_traffic = 1;
    foreign_percent = 100;
    wait_ring(60);
    foreign_traffic = 0;
    wait_ring(4);
    if (ring.passed < 50) begin
      bench_error($sformatf("only %0d foreign messages passed through", ring.passed));
    end

    // a request while the node is busy is refused at once and never performed
    @(negedge ring_clk);
    ring.start_access(0, REG_ID, 32'd0);
    ring.send_raw(ring_word(RING_NODE, 0, 1, 0, REG_CONTROL, 32'd0));
    begin
      int waited = 0;
      while (ring.access_state != 3 && waited < 80) begin
        @(negedge ring_clk);
        waited++;
      end
    end
    if (ring.access_state != 3 || ring.access_error || ring.access_data != ID_VALUE) begin
      bench_error("the first of two back-to-back ring requests was not answered correctly");
    end
    if (ring.busy_answers != 1) begin
      bench_error("the second of two back-to-back ring requests was not refused at once");
    end
    ring.access_state = 0;
    wait_ring(20);
    expect_register(REG_CONTROL, 32'h1, "CONTROL after a refused write");

    // a response waits while the ring is full, then takes the first free slot
    @(negedge ring_clk);
    ring.start_access(0, REG_ID, 32'd0);
    foreign_traffic = 1;
    foreign_percent = 100;
    wait_ring(30);
    if (ring.access_state == 3) begin
      bench_error("a ring response was inserted while every slot was taken");
    end
    foreign_traffic = 0;
    wait_ring(30);
    if (ring.access_state != 3 || ring.access_error || ring.access_data != ID_VALUE) begin
      bench_error("ring read behind a full ring failed");
    end
    ring.access_state = 0;

    // a write to INJECT while armed is refused; the next write of the slice clears arm
    arm_injection(3, 0, 17, 0);
    ring_write(REG_INJECT, 32'h0000_0000, 1);
    expect_model_register(REG_INJECT, "INJECT while armed");
    void'(request(0, 4, CMD_RDS, address_at(3, 5, 5, 0)));
    wait_settled(200, "injection through a request");
    expect_model_register(REG_INJECT, "INJECT after the armed write");

    // counters after traffic
    fabric.random_working_set(4, 10);
    fabric.cross_channel_exclusive = 1;
    fabric.percent_rds = 45;
    fabric.percent_rdo = 25;
    fabric.percent_evict = 25;
    fabric.channel[0].generate_requests = 1;
    fabric.channel[1].generate_requests = 1;
    wait_core(800);
    fabric.channel[0].generate_requests = 0;
    fabric.channel[1].generate_requests = 0;
    settle_and_audit("counters", 1);
  endtask

  // Constrained-random traffic
  task automatic test_random();
    fabric.random_working_set(3, 12);
    fabric.cross_channel_exclusive = seed % 2 == 1;
    fabric.cross_channel_single = seed % 2 == 0;
    fabric.percent_rds = 40;
    fabric.percent_rdo = 25;
    fabric.percent_evict = 30;
    for (int c = 0; c < 2; c++) begin
      fabric.channel[c].generate_requests = 1;
      fabric.channel[c].idle_percent = 10;
      cpl_ready_percent[c] = 70;
    end
    for (int phase = 0; phase < 8; phase++) begin
      for (int p = 0; p < PEERS; p++) begin
        int low = 1 + random.below(10);
        peers.set_delays(p, low, low + random.below(20), 1 + random.below(10));
        peers.peer[p].withhold_credits = random.chance(10);
      end
      cpl_ready_percent[phase % 2] = 40 + random.below(61);
      wait_core(400);
    end
    for (int p = 0; p < PEERS; p++) begin
      peers.peer[p].withhold_credits = 0;
    end
    for (int c = 0; c < 2; c++) begin
      fabric.channel[c].generate_requests = 0;
      cpl_ready_percent[c] = 100;
    end
    settle_and_audit("random", 1);
    $display("random: %0d requests, %0d snoops, at most %0d lookup orders followed", scoreboard.serial_counter,
             scoreboard.snoops_seen, scoreboard.most_hypotheses);
  endtask

  // ------------------------------------------------------------------
  // Phases of the second design review

  // Core reset pin low at the given number of core edges: it falls the given time
  // before an edge and rises the given time after a falling clock edge. Returns after
  // the first edge that samples the pin high.
  task automatic core_reset_pulse(int edges, real before_edge_ns, real rise_delay_ns);
    @(negedge core_clk);
    #(core_period_ns / 2.0 - before_edge_ns);
    core_rst_n = 1'b0;
    wait_core(edges);
    #(rise_delay_ns);
    core_rst_n = 1'b1;
    wait_core(1);
  endtask

  // Core reset alone between two phases of a run, so that the next phase starts on an
  // empty filter with every peer idle
  task automatic reset_between_phases(string next_phase);
    wait_credits_home(100);
    core_reset_pulse(5, 0.3, 0.2);
    wait_ready(int'(READY_AFTER_RELEASE) + 40, {"reset before ", next_phase});
  endtask

  // Wait until request ready rises after the reset just released
  task automatic wait_ready(int limit, string where);
    int waited = 0;
    wait_core(3);
    while (awaiting_ready && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (awaiting_ready) begin
      bench_error($sformatf("%s: request ready did not rise within %0d cycles after the core reset (FLUSH owed to %b)",
                            where, limit + 3, flushes_owed()));
    end
  endtask

  // Wait until the request completes, or, with a peer given, until that peer samples its snoop
  task automatic wait_request(sf_transaction transaction, int peer, int limit, string where);
    int waited = 0;
    while (peer < 0 ? !transaction.completed : transaction.snoops[peer] == null) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%s: %s not %s within %0d cycles", where, transaction.describe(),
                              peer < 0 ? "completed" : $sformatf("snooped at peer %0d", peer), limit));
        return;
      end
    end
  endtask

  // Two sharers take ownership the legal way, an eviction meets an invalidation, and a
  // back-invalidation meets a read of another line of its sector, all within a bound
  task automatic test_two_sharers();
    logic [42:0] line = address_at(1, 30, 555, 2);
    sf_transaction eviction;
    sf_transaction ownership;
    int current;
    int next;
    longint start;
    int held_before = peers.snoops_held;
    peers.set_all_delays(2, 4, 1);
    wait_limit = 200;
    longest_wait = '{0, 0};

    // GPUs 1 and 2 share the line; each in turn evicts it and asks for ownership, and
    // the other evicts while the invalidation from that ownership read is in flight
    void'(request(0, 1, CMD_RDS, line));
    wait_settled(200, "two sharers set-up");
    void'(request(1, 2, CMD_RDS, line));
    wait_settled(200, "two sharers set-up");
    peers.set_delays(1, 30, 30, 1);
    peers.set_delays(2, 30, 30, 1);
    current = 1;
    next = 2;
    eviction = request(0, current, CMD_EVICT, line);
    for (int step = 0; step < 4; step++) begin
      wait_request(eviction, -1, 200, "two sharers");
      ownership = request(current - 1, current, CMD_RDO, line);
      wait_request(ownership, next, 200, "two sharers");
      eviction = request(next - 1, next, CMD_EVICT, line);
      current = next;
      next = 3 - current;
    end
    wait_settled(400, "two sharers taking ownership in turn");

    // both evict, then both ask for ownership in one cycle; the first one's completion
    // reaches its GPU after the other's invalidation, which that GPU holds until then
    peers.set_all_delays(2, 4, 1);
    for (int round = 0; round < 2; round++) begin
      for (int g = 1; g <= 2; g++) begin
        if (peers.state(g, line_of(line)) == 0) begin
          void'(request(g - 1, g, CMD_RDS, line));
          wait_settled(200, "sharing again");
        end
      end
      start = core_cycle + 4;
      void'(request(0, 1, CMD_EVICT, line, start));
      void'(request(1, 2, CMD_EVICT, line, start));
      wait_settled(200, "both evict");
      completion_delay = 8;
      start = core_cycle + 4;
      void'(request(round, 1, CMD_RDO, line, start));
      void'(request(1 - round, 2, CMD_RDO, line, start));
      wait_settled(300, "both ask for ownership");
      completion_delay = 0;
    end

    // an eviction of the line in flight when another GPU's ownership read invalidates it
    peers.set_delays(3, 20, 20, 1);
    for (int spacing = 0; spacing < 4; spacing++) begin
      logic [42:0] target = address_at(2, 31 + spacing, 556, 1);
      void'(request(0, 3, CMD_RDS, target));
      wait_settled(200, "eviction set-up");
      start = core_cycle + 4;
      void'(request(0, 4, CMD_RDO, target, start));
      void'(request(1, 3, CMD_EVICT, target, start + spacing));
      wait_settled(300, "eviction against an invalidation");
    end
    peers.set_all_delays(2, 4, 1);

    // GPU 5 holds line 0 and GPU 4 line 1 of the victim sector. GPU 5 reads line 1
    // while the back-invalidation is in flight; its own mask leaves line 1 out, so it
    // answers, where a mask of the whole sector would make it hold the snoop for good.
    for (int w = 0; w < WAYS; w++) begin
      if (w == 2) begin
        void'(request(0, 5, CMD_RDS, address_at(3, 40, 600 + w, 0)));
        void'(request(0, 4, CMD_RDS, address_at(3, 40, 600 + w, 1)));
      end else begin
        void'(request(0, w % 8, CMD_RDS, address_at(3, 40, 600 + w, 0)));
        void'(request(0, (w + 3) % 8, CMD_RDS, address_at(3, 40, 600 + w, 0)));
        void'(request(0, (w + 6) % 8, CMD_RDS, address_at(3, 40, 600 + w, 0)));
      end
    end
    wait_settled(400, "victim set-up");
    peers.set_delays(5, 30, 30, 1);
    start = core_cycle + 4;
    void'(request(0, 7, CMD_RDS, address_at(3, 40, 700, 0), start));
    void'(request(1, 5, CMD_RDS, address_at(3, 40, 602, 1), start + 2));
    void'(request(1, 6, CMD_RDS, address_at(3, 40, 602, 3), start + 3));
    wait_settled(400, "back-invalidation against a read of its sector");
    peers.set_all_delays(2, 4, 1);
    $display("two sharers: longest wait from presentation %0d and %0d cycles, %0d snoops held by the hold rule",
             longest_wait[0], longest_wait[1], peers.snoops_held - held_before);
    if (peers.snoops_held == held_before) begin
      bench_error("two sharers: no GPU held a snoop, so the hold rule was not exercised");
    end
    wait_limit = 0;
    settle_and_audit("two sharers", 1);
  endtask

  // One slice fed on both channels after two requests accepted three edges apart: it
  // must take a lookup every second cycle
  task automatic test_slot_parity();
    int slice = 2;
    longint start;
    longint window_start;
    int accepted_start;
    sf_transaction first;
    sf_transaction second;
    real rate;
    peers.set_all_delays(2, 4, 1);
    start = core_cycle + 4;
    first = request(0, 0, CMD_RDS, address_at(slice, 0, 900, 0), start);
    second = request(1, 1, CMD_RDS, address_at(slice, 1, 900, 0), start + 3);
    for (int k = 0; k < 380; k++) begin
      void'(request(k % 2, 2 + k % 6, CMD_RDS, address_at(slice, 2 + k % 250, 901 + k / 250, k % 4), start + 4));
    end
    while (core_cycle < start + 40) begin
      @(negedge core_clk);
    end
    window_start = core_cycle;
    accepted_start = fabric.channel[0].accepted + fabric.channel[1].accepted;
    wait_core(600);
    rate = real'(fabric.channel[0].accepted + fabric.channel[1].accepted - accepted_start) /
           real'(core_cycle - window_start);
    if (second.accept_cycle - first.accept_cycle != 3) begin
      bench_error($sformatf("slot parity: the first two requests were accepted at cycles %0d and %0d, not three apart",
                            first.accept_cycle, second.accept_cycle));
    end
    $display("FIGURE single_slice_rate %0.3f", rate);
    if (rate < 0.495 || rate > 0.505) begin
      bench_error($sformatf("slot parity: one slice took %0.3f lookups per cycle, expected 0.5", rate));
    end
    settle_and_audit("slot parity", 1);
  endtask

  // A register write driven after the next ring edge and sampled at the one after it
  // (S = now + 15 ns), with the ring reset pin falling at the given offset from S and
  // staying low for the given number of ring cycles. Returns when the pin rises.
  task automatic write_cut_by_ring_reset(logic [7:0] address, logic [31:0] data, real offset, int length,
                                         output int cut_state, output bit cut_error, output longint reset_delay);
    ring.start_access(1, address, data);
    #(15.0 + offset);
    ring_rst_n = 1'b0;
    #(10.0 * real'(length));
    ring_rst_n = 1'b1;
    cut_state = ring.access_state;
    cut_error = ring.access_error;
    reset_delay = ring.reset_acted_cycle - ring.access_taken_cycle;
    if (cut_state != 3 && cut_state != 4) begin
      bench_error($sformatf("ring reset %0.1f ns from the request: the request was not taken (state %0d)", offset,
                            cut_state));
    end
  endtask

  // A write of CONTROL cut by a ring reset whose pin falls at several offsets from the
  // ring edge that samples the request, so that the reset acts while the access crosses
  // to the core or comes back. The write is performed at most once, never after the
  // node leaves reset, and a request in the first ring cycle after the reset is performed.
  task automatic test_ring_reset_access();
    real offsets [5] = '{-15.0, -5.0, 3.0, 9.0, 14.0};
    int lengths [2] = '{4, 10};
    bit answered;
    bit error;
    int cut_state;
    bit cut_error;
    longint reset_delay;
    logic [31:0] first_value;
    logic [31:0] later_value;
    string response_text;
    string write_text;
    foreach (lengths[l]) begin
      foreach (offsets[o]) begin
        @(negedge ring_clk);
        write_cut_by_ring_reset(REG_CONTROL, 32'd0, offsets[o], lengths[l], cut_state, cut_error, reset_delay);

        // sampled in the first ring cycle after the reset ends
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_access(0, REG_CONTROL, 32'd0, answered, error, first_value);
        if (!answered || error || first_value > 32'd1) begin
          bench_error($sformatf("ring reset %0.1f ns from the request, %0d cycles: the read in the first ring cycle after it answered %0d error %0d data 0x%08h",
                                offsets[o], lengths[l], answered, error, first_value));
        end
        if (cut_state == 3 && !cut_error && first_value != 32'd0) begin
          bench_error("ring reset: a write answered without error was not performed");
        end
        wait_ring(30);
        ring_read(REG_CONTROL, later_value);
        if (later_value != first_value) begin
          bench_error($sformatf("ring reset %0.1f ns from the request: CONTROL changed from 0x%08h to 0x%08h after the reset",
                                offsets[o], first_value, later_value));
        end
        response_text = cut_state == 3 ? "answered before the reset acted" : "no response";
        write_text = first_value == 32'd0 ? "performed" : "not performed";
        $display("ring reset %0.1f ns from the request, %0d cycles, acting %0d ring edges after the request: %s, write %s",
                 offsets[o], lengths[l], reset_delay, response_text, write_text);
        if (first_value == 32'd0) begin
          model.write_register(REG_CONTROL, 32'd0);
          ring_write(REG_CONTROL, 32'd1, 0);
        end
      end
    end
    injection_cut_by_ring_reset(offsets, lengths);
    settle_and_audit("ring reset access", 1);
  endtask

  // The same cuts with a write of INJECT that arms a slice, while a stream of reads
  // allocates one fresh set of that slice every four cycles until well after the reset.
  // Each performance of the write after a read has taken the error arms the slice again,
  // so a write performed twice leaves two sets with an error, which the sweep of every
  // set of the stream counts in COUNT_CORRECTED. A second performance with a cleared
  // payload shows in INJECT. A performance is allowed, but not required. Each cut takes
  // an odd number of accesses, so the request toggle meets the reset at both values.
  task automatic injection_cut_by_ring_reset(real offsets [5], int lengths [2]);
    int index;
    int slice;
    int first_set;
    int stream;
    logic [42:0] lines [$];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] data;
    bit answered;
    bit error;
    int cut_state;
    bit cut_error;
    longint reset_delay;
    bit performed;
    int unsigned corrected_before;
    int unsigned found;
    string where;
    string response_text;
    string write_text;

    // starting INJECT fields
    ring_write(REG_INJECT, {16'd0, 2'd3, 6'd33, 6'd22, 1'b0, 1'b0}, 0);
    corrected_before = model.count_corrected;
    foreach (lengths[l]) begin
      foreach (offsets[o]) begin
        index = l * 5 + o;
        slice = index % 4;
        first_set = 100 + 40 * (index / 4);
        where = $sformatf("ring reset %0.1f ns from an INJECT request, %0d cycles", offsets[o], lengths[l]);
        old_value = model.read_register(REG_INJECT);
        value = {16'd0, 2'(slice), 6'(40 + index), 6'(3 + 5 * index), 1'b0, 1'b1};
        stream = int'((15.0 + offsets[o] + 10.0 * real'(lengths[l]) + 50.0) / (4.0 * core_period_ns)) + 1;
        lines.delete();
        @(negedge ring_clk);
        for (int i = 0; i < stream; i++) begin
          lines.push_back(address_at(slice, first_set + i, 800 + index, 0));
          void'(request(0, i % 8, CMD_RDS, lines[i], core_cycle + 4 * i));
        end
        write_cut_by_ring_reset(REG_INJECT, value, offsets[o], lengths[l], cut_state, cut_error, reset_delay);

        // sampled in the first ring cycle after the reset ends
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_access(0, REG_ID, 32'd0, answered, error, data);
        if (!answered || error || data != ID_VALUE) begin
          bench_error($sformatf("%s: the read in the first ring cycle after it answered %0d error %0d data 0x%08h", where,
                                answered, error, data));
        end
        wait_settled(400, {where, ": stream"});

        // performed once or never
        ring_read(REG_INJECT, data);
        performed = data == (value & ~32'd1);
        if (!performed && data != old_value) begin
          bench_error($sformatf("%s: INJECT reads 0x%08h, expected 0x%08h once performed or 0x%08h", where, data,
                                value & ~32'd1, old_value));
        end
        if (cut_state == 3 && !cut_error && !performed) begin
          bench_error($sformatf("%s: a write answered without error was not performed", where));
        end
        if (performed) begin
          model.write_register(REG_INJECT, value & ~32'd1);
        end

        // sweep of the stream's sets
        foreach (lines[i]) begin
          void'(request(0, i % 8, CMD_EVICT, lines[i]));
        end
        wait_settled(400, {where, ": sweep"});
        ring_read(REG_COUNT_CORRECTED, data);
        found = data - corrected_before;
        corrected_before = data;
        if (found != (performed ? 1 : 0)) begin
          bench_error($sformatf("%s: sets of the stream with the injected error %0d, expected %0d", where, found,
                                performed ? 1 : 0));
        end
        ring_read(REG_ERROR_LOG, data);
        if (performed && data[31:8] == {16'd0, 1'b1, 1'b0, 2'(slice), 4'd0} && int'(data[7:0]) >= first_set &&
            int'(data[7:0]) < first_set + stream) begin
          model.corrected_found(slice, int'(data[7:0]), 0);
        end
        if (!model.register_matches(REG_ERROR_LOG, data)) begin
          bench_error($sformatf("%s: ERROR_LOG reads 0x%08h, expected %s", where, data,
                                performed ? "a corrected error in way 0 of a set of the stream" :
                                $sformatf("0x%08h", model.read_register(REG_ERROR_LOG))));
        end
        expect_model_register(REG_ERROR_STATUS, {where, ": ERROR_STATUS"});
        response_text = cut_state == 3 ? "answered before the reset acted" : "no response";
        write_text = performed ? "performed" : "not performed";
        $display("%s, acting %0d ring edges after the request: %s, write %s", where, reset_delay, response_text,
                 write_text);
        ring_write(REG_ERROR_STATUS, 32'h3, 0);
      end
    end
  endtask

  // GPU 1 owns a line when a core reset alone clears the filter: the FLUSH makes it
  // drop the line before anyone else can be granted it
  task automatic test_core_reset_coherence();
    logic [42:0] line = address_at(2, 45, 321, 1);
    sf_transaction second;
    logic [31:0] status;
    int flushes_before [PEERS];
    peers.set_all_delays(2, 4, 1);
    void'(request(0, 1, CMD_RDO, line));
    wait_settled(200, "exclusive owner");
    wait_credits_home(100);
    if (peers.state(1, line_of(line)) != 2) begin
      bench_error("core reset coherence: GPU 1 did not get the line exclusive");
    end
    foreach (flushes_before[p]) begin
      flushes_before[p] = peers.flushes_answered[p];
    end

    // peer 5 answers its FLUSH only after the sweep, so ingress must wait for it
    peers.set_delays(5, 330, 330, 1);
    core_reset_pulse(6, 0.4, 0.2);
    second = request(1, 2, CMD_RDO, line);
    while (core_cycle < core_release_cycle + 270) begin
      @(negedge core_clk);
    end
    ring_read(REG_STATUS, status);
    if (status[0] != 1'b1 || status[1] != 1'b0) begin
      bench_error($sformatf("core reset coherence: STATUS 0x%08h after the sweep with a FLUSH unanswered", status));
    end
    wait_ready(600, "core reset coherence");
    if (first_ready_cycle - core_release_cycle < 330) begin
      bench_error($sformatf("core reset coherence: request ready %0d cycles after the pin rose, before peer 5 answered its FLUSH",
                            first_ready_cycle - core_release_cycle));
    end
    wait_settled(300, "ownership read after the core reset");
    foreach (flushes_before[p]) begin
      if (peers.flushes_answered[p] - flushes_before[p] != 1) begin
        bench_error($sformatf("core reset coherence: peer %0d answered %0d FLUSH after the core reset", p,
                              peers.flushes_answered[p] - flushes_before[p]));
      end
    end
    if (!second.completed) begin
      bench_error($sformatf("core reset coherence: %s did not complete", second.describe()));
    end
    for (int g = 0; g < PEERS; g++) begin
      if (peers.state(g, line_of(line)) != (g == 2 ? 2 : 0)) begin
        bench_error($sformatf("core reset coherence: GPU %0d holds the line in state %0d after GPU 2's ownership read", g,
                              peers.state(g, line_of(line))));
      end
    end
    peers.set_all_delays(2, 4, 1);
    settle_and_audit("core reset coherence", 1);
  endtask

  // GPU 1 holds a FORWARD for a line whose completion waits in the agent when a core
  // reset alone discards that completion: it answers the FORWARD on the FLUSH
  task automatic test_core_reset_held();
    logic [42:0] line = address_at(1, 50, 77, 2);
    sf_transaction first;
    sf_transaction second;
    sf_snoop_record held_snoop;
    int waited;
    peers.set_all_delays(2, 4, 1);
    cpl_hold[0] = 1;
    first = request(0, 1, CMD_RDS, line);
    waited = 0;
    while (!(first.accepted && cpl0_valid) && waited < 60) begin
      @(negedge core_clk);
      waited++;
    end
    if (!cpl0_valid) begin
      bench_error("core reset held: the completion of GPU 1's read was not offered");
    end
    second = request(1, 2, CMD_RDS, line);
    wait_request(second, 1, 100, "core reset held");
    held_snoop = second.snoops[1];
    wait_core(30);
    if (held_snoop == null || held_snoop.response_cycle >= 0) begin
      bench_error("core reset held: GPU 1 did not hold the FORWARD for the line whose completion it waits for");
    end
    core_reset_pulse(5, 0.2, 0.3);
    cpl_hold[0] = 0;
    wait_ready(int'(READY_AFTER_RELEASE) + 40, "core reset held");
    if (held_snoop != null && (held_snoop.response_cycle <= core_reset_end_cycle || held_snoop.data_supplied)) begin
      bench_error($sformatf("core reset held: the held FORWARD was answered at cycle %0d with data %0d, expected on the FLUSH without data",
                            held_snoop.response_cycle, held_snoop.data_supplied));
    end
    if (first.completed || !first.given_up || !second.given_up) begin
      bench_error("core reset held: the GPUs did not give up the requests taken before the core reset");
    end
    if (peers.state(1, line_of(line)) != 0) begin
      bench_error("core reset held: GPU 1 installed a line whose request it gave up");
    end

    // the line can be read again
    void'(request(0, 1, CMD_RDS, line));
    void'(request(1, 2, CMD_RDS, line));
    settle_and_audit("core reset held", 1);
  endtask

  // A lone FORWARD and a lone completion from a result. Without a reset (edge_shift -1)
  // the run measures their edges; otherwise the core reset pin falls before_ns ahead of
  // the FORWARD's edge (edge_shift 0) or the edge before it (1), so the FORWARD is
  // sampled at the first or second edge after the pin falls, which are normal edges.
  task automatic phase_probe(int index, int edge_shift, real before_ns, inout int snoop_latency,
                             inout int completion_latency);
    int holder = index % 8;
    int reader = (index + 3) % 8;
    int other = (index + 5) % 8;
    logic [42:0] held_line = address_at(index % 4, 150 + index, 40, 0);
    logic [42:0] missed_line = address_at((index + 1) % 4, 150 + index, 41, 1);
    longint start;
    longint fall_edge;
    sf_transaction forward_request;
    sf_transaction miss_request;
    void'(request(0, holder, CMD_RDS, held_line));
    wait_settled(200, "phase probe set-up");
    wait_credits_home(100);
    start = core_cycle + 6;
    forward_request = request(0, reader, CMD_RDS, held_line, start);
    miss_request = request(1, other, CMD_RDS, missed_line, start);
    if (edge_shift < 0) begin
      wait_settled(200, "phase probe");
      snoop_latency = forward_request.snoops[holder] == null ? 0 : int'(forward_request.snoops[holder].issue_cycle - start);
      completion_latency = int'(miss_request.completion_cycle - start);
      $display("reset phase: FORWARD sampled %0d and completion %0d edges after acceptance", snoop_latency,
               completion_latency);
      return;
    end
    fall_edge = start + longint'(snoop_latency - edge_shift);
    while (core_cycle < fall_edge - 1) begin
      @(negedge core_clk);
    end
    #(core_period_ns / 2.0 - before_ns);
    core_rst_n = 1'b0;
    wait_core(4);
    core_rst_n = 1'b1;
    if (forward_request.accept_cycle != start || miss_request.accept_cycle != start) begin
      bench_error($sformatf("reset phase: probe accepted at cycles %0d and %0d, planned %0d", forward_request.accept_cycle,
                            miss_request.accept_cycle, start));
    end
    if (forward_request.snoops[holder] == null ||
        forward_request.snoops[holder].issue_cycle != start + longint'(snoop_latency)) begin
      bench_error($sformatf("reset phase: the FORWARD due at cycle %0d, edge %0d after the pin fell %0.2f ns before edge %0d, was not sent",
                            start + snoop_latency, edge_shift + 1, before_ns, fall_edge));
    end
    if (start + longint'(completion_latency) <= fall_edge + 1 &&
        miss_request.completion_cycle != start + longint'(completion_latency)) begin
      bench_error($sformatf("reset phase: the completion due at cycle %0d, before the reset acted, was not transferred",
                            start + completion_latency));
    end
    wait_ready(600, "reset phase probe");
    wait_settled(300, "reset phase probe");
  endtask

  // Credit counts against the peers': with the credits kept back, each peer gets exactly
  // as many snoops as its count allows, four peers at a time
  task automatic check_credit_counts(int round);
    logic [42:0] lines [PEERS][5];
    int credits_before [PEERS];
    int snoops_before [PEERS];
    for (int p = 0; p < PEERS; p++) begin
      for (int i = 0; i < 5; i++) begin
        lines[p][i] = address_at((p + i) % 4, 200 + i, 3000 + round * 64 + p * 8 + i, i % 4);
        void'(request((p + i) % 2, p, CMD_RDS, lines[p][i]));
      end
    end
    wait_settled(400, "credit check set-up");
    wait_credits_home(100);
    for (int half = 0; half < 2; half++) begin
      for (int p = 4 * half; p < 4 * half + 4; p++) begin
        peers.peer[p].withhold_credits = 1;
        credits_before[p] = peers.peer[p].credits;
        snoops_before[p] = scoreboard.snoops_to[p];
        for (int i = 0; i < 5; i++) begin
          void'(request((p + i) % 2, (p + 1 + i) % 8, CMD_RDS, lines[p][i]));
        end
      end
      wait_core(80);
      for (int p = 4 * half; p < 4 * half + 4; p++) begin
        if (scoreboard.snoops_to[p] - snoops_before[p] != credits_before[p]) begin
          bench_error($sformatf("reset phase: peer %0d got %0d snoops without returning credits, its credit count is %0d",
                                p, scoreboard.snoops_to[p] - snoops_before[p], credits_before[p]));
        end
        peers.peer[p].withhold_credits = 0;
      end
      wait_settled(400, "credit check");
      wait_credits_home(100);
    end
  endtask

  // Core reset pulses at many phases of core_clk, in traffic that snoops every peer
  task automatic test_reset_phase();
    real fall_before_edge [5] = '{0.01, 0.02, 0.03, 0.05, 0.6};
    real rise_delay [5] = '{0.1, 0.5, 0.02, 0.3, 0.6};
    int widths [5] = '{3, 20, 5, 11, 4};
    real probe_before_edge [4] = '{0.01, 0.05, 0.03, 0.02};
    int snoop_latency = 0;
    int completion_latency = 0;
    int accepted_before;
    int held_before = peers.snoops_held;
    int discarded_before = peers.completions_discarded;
    peers.set_all_delays(3, 6, 1);

    // snoops and completions at the first and second edge after the pin falls
    phase_probe(0, -1, 0.0, snoop_latency, completion_latency);
    for (int k = 0; k < 4; k++) begin
      phase_probe(k + 1, k % 2, probe_before_edge[k], snoop_latency, completion_latency);
    end

    // traffic with snoops to every peer, completions reaching the GPUs late
    fabric.random_working_set(4, 10);
    fabric.cross_channel_exclusive = 1;
    fabric.shared_target_percent = 60;
    fabric.percent_rds = 50;
    fabric.percent_rdo = 35;
    fabric.percent_evict = 15;
    for (int k = 0; k < 5; k++) begin
      for (int p = 0; p < PEERS; p++) begin
        peers.set_delays(p, 5, 40, 1 + (p + k) % 4);
      end
      completion_delay = 20;
      fabric.channel[0].generate_requests = 1;
      fabric.channel[1].generate_requests = 1;
      wait_core(120);
      $display("reset phase: pulse of %0d edges falling %0.2f ns before an edge, %0d snoops waiting at the peers",
               widths[k], fall_before_edge[k], peers.snoops_waiting());
      core_reset_pulse(widths[k], fall_before_edge[k], rise_delay[k]);
      wait_ready(800, "reset phase");
      accepted_before = fabric.channel[0].accepted + fabric.channel[1].accepted;
      wait_core(30);
      if (fabric.channel[0].accepted + fabric.channel[1].accepted == accepted_before) begin
        bench_error("reset phase: traffic did not resume after the core reset");
      end
      fabric.channel[0].generate_requests = 0;
      fabric.channel[1].generate_requests = 0;
      wait_settled(600, "reset phase traffic");
      completion_delay = 0;
      peers.set_all_delays(3, 6, 1);
      check_credit_counts(k);
      expect_model_register(REG_STATUS, "STATUS after a core reset in traffic");
    end
    $display("reset phase: %0d snoops held by the hold rule, %0d late completions discarded after a FLUSH",
             peers.snoops_held - held_before, peers.completions_discarded - discarded_before);
    settle_and_audit("reset phase", 1);
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    random = new(longint'(seed));
    peer_random = new(longint'(seed) + 77);
    model = new();
    scoreboard = new(model);
    peers = new(peer_random, scoreboard);
    fabric = new(random, scoreboard, peers);
    ring = new(RING_NODE);
    ring.trace = $test$plusargs("ring_trace");
    if (test_name == "ecc" || test_name == "double_errors") begin
      run_limit_cycles = ECC_RUN_LIMIT_CYCLES;
    end
    objects_ready = 1;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    run_test();
  end

  // clocks: the ring clock runs at 10 ns with an odd phase to the core clock
  initial begin
    #(0.01);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(3.37);
    forever begin
      #(5.0);
      ring_clk = ~ring_clk;
    end
  end

  task automatic phase(string name);
    $display("phase %s at cycle %0d", name, core_cycle);
  endtask

  // runs and their phases
  task automatic run_test();
    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": begin
        test_latency();
        phase("slot_parity");
        reset_between_phases("slot_parity");
        test_slot_parity();
      end
      "same_line_sets": begin
        test_same_line_sets();
        phase("two_sharers");
        test_two_sharers();
      end
      "backpressure": test_backpressure();
      "hot_line": test_hot_line();
      "credits": test_credits();
      "ecc": begin
        test_ecc();
        phase("double_errors");
        test_double_errors();
        phase("arm_under_stream");
        test_arm_under_stream();
      end
      "core_reset": begin
        test_core_reset();
        phase("core_reset_coherence");
        test_core_reset_coherence();
        phase("core_reset_held");
        test_core_reset_held();
        phase("reset_phase");
        test_reset_phase();
      end
      "ring_reset": begin
        test_ring_reset();
        phase("ring_reset_access");
        test_ring_reset_access();
      end
      "registers": test_registers();
      "random": test_random();
      "two_sharers": test_two_sharers();
      "slot_parity": test_slot_parity();
      "ring_reset_access": test_ring_reset_access();
      "core_reset_coherence": test_core_reset_coherence();
      "core_reset_held": test_core_reset_held();
      "reset_phase": test_reset_phase();
      "double_errors": test_double_errors();
      "arm_under_stream": test_arm_under_stream();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    scoreboard.report_unsettled(core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d requests, %0d snoops, %0d completions, %0d errors", scoreboard.serial_counter, scoreboard.snoops_seen,
             scoreboard.completions_seen, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
