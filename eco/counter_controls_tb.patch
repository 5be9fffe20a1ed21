Testbench of release 1.2: ID revision 1, the counter hold and clear bits of CONTROL in the reference model, and their cases in the registers run

diff -ruN a/tb/sf_agent_tb.sv b/tb/sf_agent_tb.sv
--- a/tb/sf_agent_tb.sv
+++ b/tb/sf_agent_tb.sv
@@ -186,6 +186,25 @@
   bit foreign_traffic = 0;
   int foreign_percent = 0;
 
+  // Port events up to each core edge, for the bounds of counts in traffic
+  localparam int EVENT_HISTORY = 8192;
+  localparam int EVENT_REQUESTS = 0;
+  localparam int EVENT_SNOOPS = 1;
+  localparam int EVENT_COMPLETIONS = 2;
+  longint event_history [3][EVENT_HISTORY];
+
+  // Core edges before the current and the previous ring edge, and the window of core
+  // edges in which the last register access was performed: after the ring edge that
+  // sampled its request and before the ring edge that placed its response
+  longint ring_edge_core_cycle = 0;
+  longint previous_ring_edge_core_cycle = 0;
+  longint access_first_edge = -1;
+  longint access_last_edge = -1;
+
+  // stream of requests that keeps ready high, one per cycle
+  sf_transaction stream[$];
+  int stream_serial = 0;
+
   // Core clock edge: sample, check, and drive the next inputs
   always @(posedge core_clk) begin
     if (objects_ready) begin
@@ -310,9 +329,34 @@
     end
 
     peers.tick(core_cycle);
+    record_events();
     drive_core();
   endfunction
 
+  function automatic void record_events();
+    int slot = int'(core_cycle % EVENT_HISTORY);
+    event_history[EVENT_REQUESTS][slot] = longint'(fabric.channel[0].accepted + fabric.channel[1].accepted);
+    event_history[EVENT_SNOOPS][slot] = longint'(scoreboard.snoops_seen);
+    event_history[EVENT_COMPLETIONS][slot] = longint'(scoreboard.completions_seen);
+  endfunction
+
+  // Port events of one kind at every edge up to the given one
+  function automatic longint events_through(int kind, longint last);
+    if (last < 1 || last > core_cycle || core_cycle - last >= longint'(EVENT_HISTORY)) begin
+      bench_error($sformatf("events asked up to edge %0d at cycle %0d, outside the history", last, core_cycle));
+      return 0;
+    end
+    return event_history[kind][int'(last % EVENT_HISTORY)];
+  endfunction
+
+  // Port events of one kind at the edges from first to last
+  function automatic longint events_between(int kind, longint first, longint last);
+    if (last < first) begin
+      return 0;
+    end
+    return events_through(kind, last) - events_through(kind, first - 1);
+  endfunction
+
   // a completion not taken stays offered and unchanged
   function automatic void check_held_completion(int channel, logic valid, logic [63:0] word);
     if (held_valid[channel] && (!valid || word != held_data[channel])) begin
@@ -468,11 +512,21 @@
     if (!ring_judging && !ring_rst_n && ring_reset_edges >= 4) begin
       ring_judging = 1;
     end
+    previous_ring_edge_core_cycle = ring_edge_core_cycle;
+    ring_edge_core_cycle = core_cycle;
     if (ring_judging) begin
+      int state_before = ring.access_state;
       if (foreign_traffic && ring.send_queue.size() == 0 && random.chance(foreign_percent)) begin
         ring.send_raw(ring.foreign_message(random));
       end
+      if (state_before == 1 && ring_in_valid && ring_in_data == ring.access_word) begin
+        access_first_edge = core_cycle + 1;
+        access_last_edge = -1;
+      end
       ring.tick(ring_cycle, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
+      if (state_before != 3 && ring.access_state == 3) begin
+        access_last_edge = previous_ring_edge_core_cycle;
+      end
       ring_in_valid <= ring.drive_valid;
       ring_in_data <= ring.drive_word;
     end
@@ -547,17 +601,31 @@
     end
   endtask
 
+  // Nothing in flight that a counter could count
+  function automatic bit agent_quiet();
+    return scoreboard.outstanding() == 0 && peers.snoops_waiting() == 0 && arriving.size() == 0 &&
+           scoreboard.flushes_sent() && scoreboard.settled(core_cycle);
+  endfunction
+
+  // The model takes a write as quiet when nothing was in flight from before the
+  // access until its response, and no request or snoop went by meanwhile
   task automatic ring_write(logic [7:0] address, logic [31:0] data, bit expect_error);
     bit answered;
     bit error;
+    bit quiet;
+    int requests_before = scoreboard.serial_counter;
+    int snoops_before = scoreboard.snoops_seen;
     logic [31:0] echo;
+    quiet = agent_quiet();
     ring_access(1, address, data, answered, error, echo);
     if (!answered || error != expect_error) begin
       bench_error($sformatf("ring write of 0x%08h to register 0x%02h: answered %0d error %0d, expected error %0d",
                             data, address, answered, error, expect_error));
     end
+    quiet = quiet && agent_quiet() && scoreboard.serial_counter == requests_before &&
+            scoreboard.snoops_seen == snoops_before;
     if (answered && !error) begin
-      model.write_register(address, data);
+      model.write_register(address, data, quiet);
     end
   endtask
 
@@ -571,6 +639,10 @@
 
   task automatic expect_model_register(logic [7:0] address, string what);
     logic [31:0] data;
+    check_model_register(address, what, data);
+  endtask
+
+  task automatic check_model_register(logic [7:0] address, string what, output logic [31:0] data);
     ring_read(address, data);
     if (!model.register_matches(address, data)) begin
       bench_error($sformatf("register 0x%02h (%s) reads 0x%08h, expected 0x%08h", address, what, data,
@@ -580,19 +652,29 @@
 
   // Every register against the model, with the agent quiet
   task automatic check_registers(string where);
+    logic [31:0] requests;
+    logic [31:0] hits;
+    logic [31:0] misses;
     expect_register(REG_ID, ID_VALUE, {where, ": ID"});
     expect_model_register(REG_CONTROL, {where, ": CONTROL"});
     expect_model_register(REG_STATUS, {where, ": STATUS"});
     expect_model_register(REG_ERROR_STATUS, {where, ": ERROR_STATUS"});
     expect_model_register(REG_ERROR_LOG, {where, ": ERROR_LOG"});
     expect_model_register(REG_INJECT, {where, ": INJECT"});
-    expect_model_register(REG_COUNT_REQUESTS, {where, ": COUNT_REQUESTS"});
+    check_model_register(REG_COUNT_REQUESTS, {where, ": COUNT_REQUESTS"}, requests);
     expect_model_register(REG_COUNT_SNOOPS, {where, ": COUNT_SNOOPS"});
-    expect_model_register(REG_COUNT_HITS, {where, ": COUNT_HITS"});
-    expect_model_register(REG_COUNT_MISSES, {where, ": COUNT_MISSES"});
+    check_model_register(REG_COUNT_HITS, {where, ": COUNT_HITS"}, hits);
+    check_model_register(REG_COUNT_MISSES, {where, ": COUNT_MISSES"}, misses);
     expect_model_register(REG_COUNT_CORRECTED, {where, ": COUNT_CORRECTED"});
     expect_model_register(REG_COUNT_UNCORRECTABLE, {where, ": COUNT_UNCORRECTABLE"});
     expect_model_register(REG_COUNT_BACK_INVALIDATIONS, {where, ": COUNT_BACK_INVALIDATIONS"});
+
+    // The sum rule holds only since a core reset or a clear with the agent quiet, and
+    // without a hold while a request was in flight
+    if (model.sum_rule && hits + misses != requests) begin
+      bench_error($sformatf("%s: COUNT_HITS %0d and COUNT_MISSES %0d do not add up to COUNT_REQUESTS %0d", where, hits,
+                            misses, requests));
+    end
   endtask
 
   // Settle, then check the filter against the GPUs and the registers against the model
@@ -1769,9 +1851,9 @@
 
     // read-write registers, unlisted bits read 0
     ring_write(REG_CONTROL, 32'hFFFF_FFFE, 0);
-    expect_register(REG_CONTROL, 32'h0, "CONTROL");
+    expect_register(REG_CONTROL, 32'h2, "CONTROL");
     ring_write(REG_CONTROL, 32'hFFFF_FFFF, 0);
-    expect_register(REG_CONTROL, 32'h1, "CONTROL");
+    expect_register(REG_CONTROL, 32'h3, "CONTROL");
     ring_write(REG_INJECT, 32'hFFFF_FFFE, 0);
     expect_register(REG_INJECT, 32'h0000_FFFE, "INJECT");
     ring_write(REG_ERROR_STATUS, 32'hFFFF_FFFC, 0);
@@ -1863,6 +1945,481 @@
     fabric.channel[0].generate_requests = 0;
     fabric.channel[1].generate_requests = 0;
     settle_and_audit("counters", 1);
+
+    test_counter_controls();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Counter hold and clear, CONTROL bits 1 and 2
+
+  task automatic test_counter_controls();
+    control_read_back();
+    hold_across_core_reset();
+    write_meets_core_reset();
+    hold_across_ring_reset();
+    clear_and_count_burst();
+    counter_edges_at_ingress();
+    hold_in_traffic();
+    clear_in_traffic();
+    hold_and_clear_in_traffic();
+    settle_and_audit("counter controls", 1);
+  endtask
+
+  function automatic logic [7:0] counter_address(int index);
+    logic [7:0] addresses [7] = '{REG_COUNT_REQUESTS, REG_COUNT_SNOOPS, REG_COUNT_HITS, REG_COUNT_MISSES,
+                                  REG_COUNT_CORRECTED, REG_COUNT_UNCORRECTABLE, REG_COUNT_BACK_INVALIDATIONS};
+    return addresses[index];
+  endfunction
+
+  function automatic void check_within(string what, longint value, longint low, longint high);
+    if (value < low || value > high) begin
+      bench_error($sformatf("%s: %0d, expected %0d to %0d", what, value, low, high));
+    end else begin
+      $display("counters: %s %0d, bounds %0d to %0d", what, value, low, high);
+    end
+  endfunction
+
+  // A request of each channel, to fresh lines of the given set
+  task automatic request_pair(int set_index, string where);
+    void'(request(0, 1, CMD_RDS, address_at(0, set_index, 31, 0)));
+    void'(request(1, 2, CMD_RDS, address_at(1, set_index, 31, 1)));
+    wait_settled(200, where);
+  endtask
+
+  // Random traffic on both channels that snoops and evicts
+  task automatic start_traffic();
+    fabric.random_working_set(4, 10);
+    fabric.cross_channel_exclusive = 1;
+    fabric.percent_rds = 45;
+    fabric.percent_rdo = 25;
+    fabric.percent_evict = 25;
+    for (int c = 0; c < 2; c++) begin
+      fabric.channel[c].idle_percent = 10;
+      fabric.channel[c].generate_requests = 1;
+    end
+    wait_core(150);
+  endtask
+
+  task automatic stop_traffic(string where);
+    for (int c = 0; c < 2; c++) begin
+      fabric.channel[c].generate_requests = 0;
+      fabric.channel[c].idle_percent = 0;
+    end
+    wait_settled(4000, where);
+  endtask
+
+  // Clear with the agent quiet, after which the model's counts are exact again
+  task automatic clear_when_quiet(string where);
+    wait_settled(4000, where);
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_CLEAR, 0);
+    if (!model.counts_known || !model.sum_rule) begin
+      bench_error($sformatf("%s: the clear was not performed with the agent quiet", where));
+    end
+  endtask
+
+  // CONTROL reads back bits 0 and 1 and reads 0 in bit 2; ID carries the revision
+  task automatic control_read_back();
+    logic [31:0] values [8] = '{32'h2, 32'h3, 32'h6, 32'h7, 32'h5, 32'hFFFF_FFFA, 32'h4, 32'h1};
+    logic [31:0] data;
+    sf_transaction waiting;
+    int accepted_before;
+    ring_read(REG_ID, data);
+    if (data != ID_VALUE || data[11:8] != 4'd1 || (WAYS == 8 && data != 32'h5F0A_0108)) begin
+      bench_error($sformatf("ID reads 0x%08h, expected 0x%08h with revision 1", data, ID_VALUE));
+    end
+    foreach (values[i]) begin
+      ring_write(REG_CONTROL, values[i], 0);
+      expect_register(REG_CONTROL, values[i] & 32'h3, "CONTROL after a write of bits 0 to 2");
+    end
+
+    // bit 0 still holds ready low with the hold set, and a request taken in a hold is not counted
+    ring_write(REG_CONTROL, CONTROL_COUNTERS_HOLD, 0);
+    accepted_before = scoreboard.serial_counter;
+    waiting = request(0, 1, CMD_RDS, address_at(0, 10, 31, 0));
+    wait_core(60);
+    if (scoreboard.serial_counter != accepted_before || !fabric.channel[0].valid) begin
+      bench_error("a request was accepted with ingress disabled and the counters held");
+    end
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_HOLD, 0);
+    wait_settled(200, "request in a hold");
+    if (!waiting.completed) begin
+      bench_error("the request held back by CONTROL bit 0 did not complete once it was set");
+    end
+    check_registers("request in a hold");
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE, 0);
+    request_pair(11, "requests after a hold");
+    check_registers("requests after a hold");
+    clear_when_quiet("after the read-back");
+  endtask
+
+  // A core reset clears the hold bit and the counters, so the FLUSH after it counts
+  task automatic hold_across_core_reset();
+    request_pair(12, "counts before a hold");
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_HOLD, 0);
+    request_pair(13, "requests in a hold");
+    check_registers("requests in a hold");
+    reset_between_phases("counters after a core reset in a hold");
+    wait_settled(400, "FLUSH after a core reset in a hold");
+    expect_register(REG_CONTROL, CONTROL_INGRESS_ENABLE, "CONTROL after a core reset in a hold");
+    expect_register(REG_COUNT_SNOOPS, 32'(PEERS), "COUNT_SNOOPS after a core reset in a hold, one FLUSH per peer");
+    expect_register(REG_COUNT_REQUESTS, 32'd0, "COUNT_REQUESTS after a core reset in a hold");
+    request_pair(12, "requests after a core reset in a hold");
+    check_registers("requests after a core reset in a hold");
+  endtask
+
+  // A write of clear and hold that meets a core reset is answered with the error bit, or
+  // performed before the reset acts, and never performed after it: once the reset ends,
+  // the hold bit reads 0 and the FLUSH of every peer stays counted
+  task automatic write_meets_core_reset();
+    bit answered;
+    bit error;
+    logic [31:0] data;
+    int waited;
+    logic [31:0] value = CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_HOLD | CONTROL_COUNTERS_CLEAR;
+    for (int k = 0; k < 2; k++) begin
+      wait_credits_home(100);
+      if (k == 0) begin
+        @(negedge core_clk);
+        core_rst_n = 1'b0;
+        wait_core(4);
+        ring_access(1, REG_CONTROL, value, answered, error, data);
+        if (!answered || !error) begin
+          bench_error($sformatf("write of CONTROL during a core reset: answered %0d error %0d, expected the error bit",
+                                answered, error));
+        end
+        wait_core(4);
+      end else begin
+        start_and_wait_sampled(1, REG_CONTROL, value);
+        #(0.3);
+        core_rst_n = 1'b0;
+        waited = 0;
+        while (ring.access_state != 3 && waited < 200) begin
+          @(negedge core_clk);
+          waited++;
+        end
+        $display("counters: write of CONTROL as a core reset falls answered %0d error %0d", ring.access_state == 3,
+                 ring.access_error);
+        if (ring.access_state != 3) begin
+          bench_error("write of CONTROL as a core reset falls was never answered");
+        end
+        ring.access_state = 0;
+        wait_core(8);
+      end
+      @(posedge ring_clk);
+      #(0.3);
+      core_rst_n = 1'b1;
+      wait_ready(int'(READY_AFTER_RELEASE) + 40, "write of CONTROL that met a core reset");
+      wait_settled(400, "FLUSH after a core reset that met a write of CONTROL");
+      expect_register(REG_CONTROL, CONTROL_INGRESS_ENABLE, "CONTROL after a write that met a core reset");
+      expect_register(REG_COUNT_SNOOPS, 32'(PEERS), "COUNT_SNOOPS after a write of clear that met a core reset");
+      request_pair(14 + k, "requests after a write that met a core reset");
+      check_registers("requests after a write that met a core reset");
+    end
+  endtask
+
+  // A ring reset alone keeps the hold bit and the counters, and the hold still acts
+  task automatic hold_across_ring_reset();
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_HOLD, 0);
+    wait_ring(4);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    wait_ring(8);
+    ring_rst_n = 1'b1;
+    wait_ring(20);
+    expect_register(REG_CONTROL, CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_HOLD,
+                    "CONTROL after a ring reset in a hold");
+    check_registers("after a ring reset in a hold");
+    request_pair(16, "requests after a ring reset in a hold");
+    check_registers("requests after a ring reset in a hold");
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE, 0);
+    request_pair(17, "requests after the hold");
+    check_registers("requests after the hold");
+    clear_when_quiet("after the ring reset in a hold");
+  endtask
+
+  // A clear with traffic stopped, then exact counts of a known burst on fresh sets
+  task automatic clear_and_count_burst();
+    logic [42:0] lines [4];
+    logic [31:0] expected [7] = '{32'(9 + WAYS), 32'd5, 32'd4, 32'(5 + WAYS), 32'd0, 32'd0, 32'd1};
+    request_pair(18, "counts before a clear");
+    clear_when_quiet("clear with traffic stopped");
+    for (int i = 0; i < 7; i++) begin
+      expect_register(counter_address(i), 32'd0, "counter after a clear with traffic stopped");
+    end
+
+    // four misses, two forwards, an invalidation of two sharers and an eviction
+    for (int s = 0; s < SLICES; s++) begin
+      lines[s] = address_at(s, 60, 41, s);
+      void'(request(s % 2, 1, CMD_RDS, lines[s]));
+    end
+    wait_settled(200, "burst misses");
+    void'(request(0, 2, CMD_RDS, lines[0]));
+    void'(request(1, 3, CMD_RDS, lines[1]));
+    wait_settled(200, "burst forwards");
+    void'(request(0, 4, CMD_RDO, lines[0]));
+    void'(request(1, 1, CMD_EVICT, lines[2]));
+    wait_settled(200, "burst invalidation and eviction");
+
+    // a full set, then a miss that evicts a sector with one sharer
+    for (int w = 0; w < WAYS; w++) begin
+      void'(request(0, w, CMD_RDS, address_at(0, 61, 50 + w, 0)));
+    end
+    wait_settled(300, "burst fill");
+    void'(request(1, 7, CMD_RDS, address_at(0, 61, 70, 1)));
+    wait_settled(300, "burst victim");
+    for (int i = 0; i < 7; i++) begin
+      expect_register(counter_address(i), expected[i], "counter after a known burst");
+    end
+    check_registers("known burst after a clear");
+  endtask
+
+  // One request per cycle on channel 0, each a miss in a set of its own, so that ready
+  // stays high while CONTROL bit 0 is 1
+  function automatic void push_stream(int count);
+    for (int k = 0; k < count; k++) begin
+      int slice = stream_serial % 4;
+      int set_index = 100 + (stream_serial / 4) % 150;
+      int tag = 900 + stream_serial / 600;
+      stream.push_back(request(0, stream_serial % 8, CMD_RDS, address_at(slice, set_index, tag, 0)));
+      stream_serial++;
+    end
+  endfunction
+
+  // Write CONTROL with bit 0 low while the stream flows, and return the stream's last
+  // transfer and the number of its transfers from the given index. Ready falls a fixed
+  // number of edges after the edge that performs the write, so the last transfer marks
+  // that edge up to a constant, which the callers compare between the rules.
+  task automatic stop_stream(logic [31:0] value, int from, string where, output longint last_transfer,
+                             output int taken);
+    int waited = 0;
+    longint previous = -1;
+    bit gaps = 0;
+    ring_write(REG_CONTROL, value, 0);
+    last_transfer = -1;
+    taken = 0;
+    for (int i = from; i < stream.size(); i++) begin
+      if (stream[i].accepted) begin
+        if (previous >= 0 && stream[i].accept_cycle != previous + 1) begin
+          gaps = 1;
+        end
+        previous = stream[i].accept_cycle;
+        last_transfer = previous;
+        taken++;
+      end
+    end
+    wait_core(20);
+    if (gaps || taken == 0 || stream[stream.size() - 1].accepted || !fabric.channel[0].valid) begin
+      bench_error($sformatf("%s: the stream was not back to back until the write (%0d taken, gaps %0d)", where, taken,
+                            gaps));
+    end
+    if (last_transfer < access_first_edge || last_transfer > access_last_edge + 2) begin
+      bench_error($sformatf("%s: ready fell after edge %0d, outside the write's window of edges %0d to %0d", where,
+                            last_transfer, access_first_edge, access_last_edge));
+    end
+    while (scoreboard.outstanding() != 0 && waited < 200) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    wait_core(4);
+  endtask
+
+  // index of the first request of the stream not yet taken
+  function automatic int stream_waiting();
+    int from = stream.size() - 1;
+    while (from > 0 && !stream[from - 1].accepted) begin
+      from--;
+    end
+    return from;
+  endfunction
+
+  // Exact edges from the ports. Each write also drops CONTROL bit 0 while a stream of
+  // one request per cycle flows, so its last transfer is at p+d for a fixed d. The
+  // rules then give, with n transfers:
+  //   hold set at p         COUNT_REQUESTS held at n-1-d (the request of p-1 counts, p's not)
+  //   hold released at q    1+d more (q's request counts, q-1's not)
+  //   clear at p            1+d (p's request counts, p-1's is lost)
+  // so each of the three gives d, and a rule off by one edge gives another d.
+  task automatic counter_edges_at_ingress();
+    longint last_transfer;
+    int taken;
+    int from;
+    logic [31:0] held;
+    logic [31:0] value;
+    int delay_hold;
+    int delay_release;
+    int delay_clear;
+
+    // hold set at p
+    clear_when_quiet("before the stream");
+    push_stream(150);
+    while (stream[0].accept_cycle < 0 || core_cycle < stream[0].accept_cycle + 10) begin
+      @(negedge core_clk);
+    end
+    stop_stream(CONTROL_COUNTERS_HOLD, 0, "hold set with ingress disabled", last_transfer, taken);
+    ring_read(REG_COUNT_REQUESTS, held);
+    delay_hold = taken - 1 - int'(held);
+
+    // hold released at q, with a read of the held count while the stream flows
+    push_stream(300);
+    from = stream_waiting();
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_HOLD, 0);
+    expect_register(REG_COUNT_REQUESTS, held, "COUNT_REQUESTS held while the stream flows");
+    stop_stream(32'd0, from, "hold released with ingress disabled", last_transfer, taken);
+    ring_read(REG_COUNT_REQUESTS, value);
+    delay_release = int'(value - held) - 1;
+
+    // clear at p
+    push_stream(200);
+    from = stream_waiting();
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE, 0);
+    stop_stream(CONTROL_COUNTERS_CLEAR, from, "clear with ingress disabled", last_transfer, taken);
+    ring_read(REG_COUNT_REQUESTS, value);
+    delay_clear = int'(value) - 1;
+    $display("counters: last transfer %0d, %0d and %0d edges after the edge of a hold, a release and a clear",
+             delay_hold, delay_release, delay_clear);
+    if (delay_hold != delay_clear || delay_release != delay_clear || delay_clear < 0 || delay_clear > 2) begin
+      bench_error($sformatf("the requests at the write's edge give hold %0d, release %0d and clear %0d, which differ",
+                            delay_hold, delay_release, delay_clear));
+    end
+
+    // clear and hold at p: nothing counts until the release
+    push_stream(200);
+    from = stream_waiting();
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE, 0);
+    stop_stream(CONTROL_COUNTERS_CLEAR | CONTROL_COUNTERS_HOLD, from, "clear and hold with ingress disabled",
+                last_transfer, taken);
+    for (int i = 0; i < 7; i++) begin
+      expect_register(counter_address(i), 32'd0, "counter after a clear and hold at the edge of the write");
+    end
+
+    // the release opens ingress, so every later request and its result count
+    from = stream_waiting();
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE, 0);
+    wait_settled(1000, "rest of the stream");
+    expect_register(REG_COUNT_REQUESTS, 32'(stream.size() - from), "COUNT_REQUESTS of the stream after the release");
+    expect_register(REG_COUNT_MISSES, 32'(stream.size() - from), "COUNT_MISSES of the stream after the release");
+    expect_register(REG_COUNT_HITS, 32'd0, "COUNT_HITS of the stream after the release");
+    stream.delete();
+    clear_when_quiet("after the stream");
+  endtask
+
+  // Hold in traffic: every counter stays at its value from the write's edge, which lies
+  // in the write's window, and counting resumes after the release
+  task automatic hold_in_traffic();
+    logic [31:0] held [7];
+    logic [31:0] value;
+    longint base_edge;
+    longint first;
+    longint last;
+    clear_when_quiet("before a hold in traffic");
+    base_edge = core_cycle;
+    start_traffic();
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_HOLD, 0);
+    first = access_first_edge;
+    last = access_last_edge;
+    for (int round = 0; round < 3; round++) begin
+      for (int i = 0; i < 7; i++) begin
+        ring_read(counter_address(i), value);
+        if (round == 0) begin
+          held[i] = value;
+        end else if (value != held[i]) begin
+          bench_error($sformatf("counter 0x%02h changed from %0d to %0d in a hold in traffic", counter_address(i),
+                                held[i], value));
+        end
+      end
+    end
+    check_within("COUNT_REQUESTS held in traffic", held[0], events_between(EVENT_REQUESTS, base_edge + 1, first - 1),
+                 events_between(EVENT_REQUESTS, base_edge + 1, last - 1));
+    check_within("COUNT_SNOOPS held in traffic", held[1], events_between(EVENT_SNOOPS, base_edge + 1, first - 1),
+                 events_between(EVENT_SNOOPS, base_edge + 1, last - 1));
+    check_within("COUNT_HITS and COUNT_MISSES held in traffic", held[2] + held[3],
+                 events_between(EVENT_COMPLETIONS, base_edge + 1, first - 1),
+                 events_between(EVENT_REQUESTS, base_edge + 1, last - 1));
+
+    // release
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE, 0);
+    first = access_first_edge;
+    last = access_last_edge;
+    wait_core(100);
+    ring_read(REG_COUNT_REQUESTS, value);
+    check_within("COUNT_REQUESTS after a release in traffic", value - held[0],
+                 events_between(EVENT_REQUESTS, last, access_first_edge - 2),
+                 events_between(EVENT_REQUESTS, first, access_last_edge));
+    if (value <= held[0]) begin
+      bench_error("counting did not resume after a hold in traffic");
+    end
+    stop_traffic("hold in traffic");
+    clear_when_quiet("after a hold in traffic");
+  endtask
+
+  // Clear in traffic: each counter then holds the events from the write's edge on,
+  // bounded by the port events of the windows of the write and the read
+  task automatic clear_in_traffic();
+    logic [31:0] value;
+    logic [31:0] hits;
+    longint first;
+    longint last;
+    longint hits_first;
+    longint lower;
+    start_traffic();
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_CLEAR, 0);
+    first = access_first_edge;
+    last = access_last_edge;
+    ring_read(REG_COUNT_REQUESTS, value);
+    check_within("COUNT_REQUESTS after a clear in traffic", value,
+                 events_between(EVENT_REQUESTS, last, access_first_edge - 2),
+                 events_between(EVENT_REQUESTS, first, access_last_edge));
+    ring_read(REG_COUNT_SNOOPS, value);
+    check_within("COUNT_SNOOPS after a clear in traffic", value,
+                 events_between(EVENT_SNOOPS, last, access_first_edge - 2),
+                 events_between(EVENT_SNOOPS, first, access_last_edge));
+
+    // results: at least the lookups taken after the window that completed before the
+    // first read, at most the lookups not completed before it
+    ring_read(REG_COUNT_HITS, hits);
+    hits_first = access_first_edge;
+    ring_read(REG_COUNT_MISSES, value);
+    lower = 0;
+    foreach (scoreboard.finished[key]) begin
+      sf_transaction done = scoreboard.finished[key];
+      if (done.accept_cycle >= last && done.completion_cycle <= hits_first - 2) begin
+        lower++;
+      end
+    end
+    check_within("COUNT_HITS and COUNT_MISSES after a clear in traffic", hits + value, lower,
+                 events_through(EVENT_REQUESTS, access_last_edge) - events_through(EVENT_COMPLETIONS, first - 1));
+    stop_traffic("clear in traffic");
+    if (model.sum_rule) begin
+      bench_error("the model applies the sum rule after a clear in traffic");
+    end
+    clear_when_quiet("after a clear in traffic");
+  endtask
+
+  // Hold and clear together in traffic: every counter reads 0 until the release
+  task automatic hold_and_clear_in_traffic();
+    logic [31:0] value;
+    longint first;
+    longint last;
+    start_traffic();
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE | CONTROL_COUNTERS_HOLD | CONTROL_COUNTERS_CLEAR, 0);
+    for (int round = 0; round < 2; round++) begin
+      for (int i = 0; i < 7; i++) begin
+        expect_register(counter_address(i), 32'd0, "counter in a hold and clear in traffic");
+      end
+    end
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE, 0);
+    first = access_first_edge;
+    last = access_last_edge;
+    wait_core(100);
+    ring_read(REG_COUNT_REQUESTS, value);
+    check_within("COUNT_REQUESTS after the release of a hold and clear in traffic", value,
+                 events_between(EVENT_REQUESTS, last, access_first_edge - 2),
+                 events_between(EVENT_REQUESTS, first, access_last_edge));
+    if (value == 0) begin
+      bench_error("counting did not resume after a hold and clear in traffic");
+    end
+    stop_traffic("hold and clear in traffic");
+    clear_when_quiet("after a hold and clear in traffic");
   endtask
 
   // Constrained-random traffic
diff -ruN a/tb/sf_bench_pkg.sv b/tb/sf_bench_pkg.sv
--- a/tb/sf_bench_pkg.sv
+++ b/tb/sf_bench_pkg.sv
@@ -47,7 +47,14 @@
   localparam logic [7:0] REG_COUNT_UNCORRECTABLE = 8'h0D;
   localparam logic [7:0] REG_COUNT_BACK_INVALIDATIONS = 8'h0E;
 
-  localparam logic [31:0] ID_VALUE = 32'h5F0A_0000 | 32'(WAYS);
+  // CONTROL bits
+  localparam logic [31:0] CONTROL_INGRESS_ENABLE = 32'h1;
+  localparam logic [31:0] CONTROL_COUNTERS_HOLD = 32'h2;
+  localparam logic [31:0] CONTROL_COUNTERS_CLEAR = 32'h4;
+
+  // ID: revision in [11:8], 1 from release 1.2
+  localparam int REVISION = 1;
+  localparam logic [31:0] ID_VALUE = 32'h5F0A_0000 | (32'(REVISION) << 8) | 32'(WAYS);
 
   // one way of the filter as the model keeps it
   typedef struct packed {
diff -ruN a/tb/sf_reference_model.sv b/tb/sf_reference_model.sv
--- a/tb/sf_reference_model.sv
+++ b/tb/sf_reference_model.sv
@@ -5,6 +5,10 @@
 // ECC flags and the new state. The scoreboard decides the order of the lookups
 // and calls retire() once a lookup's order is settled, which updates the counters
 // and the error registers.
+// Counters stop while CONTROL bit 1 holds them. Because a lookup retires here long
+// after its events, the counts stay exact only while every hold, release and clear
+// is written with the agent quiet. A write in traffic leaves them unknown until the
+// next quiet clear or core reset, and the test bounds them from the ports instead.
 package sf_reference_model_pkg;
 
   import sf_bench_pkg::*;
@@ -34,6 +38,10 @@
     int uncorrectable_above;
     bit error_log_unknown;
 
+    // the counts above match the agent's, and the idle sum rule applies
+    bit counts_known;
+    bit sum_rule;
+
     function new();
       core_reset();
     endfunction
@@ -47,6 +55,14 @@
       error_status = 2'b00;
       error_log = 16'd0;
       inject = 16'd0;
+      clear_counters();
+      counts_known = 1;
+      sum_rule = 1;
+      error_log_unknown = 0;
+    endfunction
+
+    // every counter and its counting-order slack to 0
+    function void clear_counters();
       count_requests = 0;
       count_snoops = 0;
       count_hits = 0;
@@ -60,24 +76,46 @@
       corrected_above = 0;
       uncorrectable_below = 0;
       uncorrectable_above = 0;
-      error_log_unknown = 0;
+    endfunction
+
+    function bit counting();
+      return !control[1];
+    endfunction
+
+    // request transferred at either port
+    function void request_accepted();
+      if (counting()) begin
+        count_requests++;
+      end else begin
+        sum_rule = 0;
+      end
     endfunction
 
     function void widen(int hits_low, int hits_high, int corrected_low, int corrected_high, int uncorrectable_low,
                         int uncorrectable_high, bit log_unknown);
+      error_log_unknown |= log_unknown;
+      if (!counting()) begin
+        return;
+      end
       hits_below -= hits_low;
       hits_above += hits_high;
       corrected_below -= corrected_low;
       corrected_above += corrected_high;
       uncorrectable_below -= uncorrectable_low;
       uncorrectable_above += uncorrectable_high;
-      error_log_unknown |= log_unknown;
     endfunction
 
-    // a register value the model accepts
+    function bit counter_register(logic [7:0] address);
+      return address >= REG_COUNT_REQUESTS && address <= REG_COUNT_BACK_INVALIDATIONS;
+    endfunction
+
+    // a register value the model accepts; unknown counts are the test's to bound
     function bit register_matches(logic [7:0] address, logic [31:0] value);
       longint expected = longint'(read_register(address));
       longint actual = longint'(value);
+      if (counter_register(address) && !counts_known) begin
+        return 1;
+      end
       case (address)
         REG_COUNT_HITS: return actual >= expected - hits_below && actual <= expected + hits_above;
         REG_COUNT_MISSES: return actual >= expected - hits_above && actual <= expected + hits_below;
@@ -203,23 +241,29 @@
     // counters and error registers of a lookup whose order is settled
     function void retire(int slice, int set_index, outcome_t outcome);
       int snoops;
-      if (outcome.hit) begin
-        count_hits++;
-      end else begin
-        count_misses++;
-      end
-      snoops = count_ones8(outcome.targets);
-      if (outcome.victim_valid) begin
-        count_back_invalidations++;
-        snoops += count_ones8(any_line(outcome.victim_presence));
+      if (counting()) begin
+        if (outcome.hit) begin
+          count_hits++;
+        end else begin
+          count_misses++;
+        end
+        snoops = count_ones8(outcome.targets);
+        if (outcome.victim_valid) begin
+          count_back_invalidations++;
+          snoops += count_ones8(any_line(outcome.victim_presence));
+        end
+        count_snoops += 32'(snoops);
+        if (outcome.err_corrected) begin
+          count_corrected++;
+        end
+        if (outcome.err_uncorrectable) begin
+          count_uncorrectable++;
+        end
       end
-      count_snoops += 32'(snoops);
       if (outcome.err_corrected) begin
-        count_corrected++;
         error_status[0] = 1'b1;
       end
       if (outcome.err_uncorrectable) begin
-        count_uncorrectable++;
         error_status[1] = 1'b1;
       end
       if ((outcome.err_corrected || outcome.err_uncorrectable) && !error_log[15]) begin
@@ -229,7 +273,9 @@
 
     // corrected error from the registers
     function void corrected_found(int slice, int set_index, int way);
-      count_corrected++;
+      if (counting()) begin
+        count_corrected++;
+      end
       error_status[0] = 1'b1;
       if (!error_log[15]) begin
         error_log = {1'b1, 1'b0, 2'(slice), 4'(way), 8'(set_index)};
@@ -238,9 +284,11 @@
 
     // uncorrectable error from the registers, found by a lookup that the model had as a hit
     function void uncorrectable_found(int slice, int set_index, int way);
-      count_uncorrectable++;
-      count_hits--;
-      count_misses++;
+      if (counting()) begin
+        count_uncorrectable++;
+        count_hits--;
+        count_misses++;
+      end
       error_status[1] = 1'b1;
       if (!error_log[15]) begin
         error_log = {1'b1, 1'b1, 2'(slice), 4'(way), 8'(set_index)};
@@ -249,13 +297,27 @@
 
     // a FLUSH counts in COUNT_SNOOPS like any other snoop
     function void flush_sampled();
-      count_snoops++;
+      if (counting()) begin
+        count_snoops++;
+      end
     endfunction
 
-    // register writes as the core domain performs them
-    function void write_register(logic [7:0] address, logic [31:0] data);
+    // Register writes as the core domain performs them. Quiet means that nothing was in
+    // flight from before the access until its response, so no event met its edge.
+    function void write_register(logic [7:0] address, logic [31:0] data, bit quiet = 1);
       if (address == REG_CONTROL) begin
-        control = {31'd0, data[0]};
+        if (!quiet && (data[2] || data[1] != control[1])) begin
+          counts_known = data[2] && data[1];
+          sum_rule = 0;
+        end
+        control = {30'd0, data[1:0]};
+        if (data[2]) begin
+          clear_counters();
+          if (quiet) begin
+            counts_known = 1;
+            sum_rule = 1;
+          end
+        end
       end
       if (address == REG_ERROR_STATUS) begin
         error_status = error_status & ~data[1:0];
@@ -269,7 +331,7 @@
     endfunction
 
     function bit register_mapped(logic [7:0] address);
-      return address <= REG_INJECT || (address >= REG_COUNT_REQUESTS && address <= REG_COUNT_BACK_INVALIDATIONS);
+      return address <= REG_INJECT || counter_register(address);
     endfunction
 
     function bit register_writable(logic [7:0] address);
diff -ruN a/tb/sf_scoreboard.sv b/tb/sf_scoreboard.sv
--- a/tb/sf_scoreboard.sv
+++ b/tb/sf_scoreboard.sv
@@ -238,7 +238,7 @@
       transaction.accept_cycle = cycle;
       transaction.serial = serial_counter;
       serial_counter++;
-      model.count_requests++;
+      model.request_accepted();
       if (inject_armed[transaction.slice] &&
           (transaction.command == CMD_RDS || transaction.command == CMD_RDO)) begin
         transaction.inject_kind = inject_kind[transaction.slice];
