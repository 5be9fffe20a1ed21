Testbench of release 1.3: eight core resets against a peer that owes 24 answers, a core reset and a ring reset close together after a register write, a core reset just after a ring reset with a peer that owes answers, and the FLUSH answer at the edges around the end of a reset, with the scoreboard's FLUSH prediction

diff -ru a/tb/sf_agent_tb.sv b/tb/sf_agent_tb.sv
--- a/tb/sf_agent_tb.sv
+++ b/tb/sf_agent_tb.sv
@@ -151,6 +151,7 @@
   // core-domain state; the domain is in reset at an edge when the pin was sampled low
   // two edges earlier
   longint core_cycle = 0;
+  realtime core_edge_time = 0.0;
   bit judging = 0;
   bit core_pin_low_history [2] = '{1, 1};
   int pin_low_edges = 0;
@@ -216,6 +217,7 @@
     bit in_reset;
     sf_snoop_record record;
     core_cycle++;
+    core_edge_time = $realtime;
     scoreboard.tick(core_cycle);
     in_reset = core_pin_low_history[1];
     core_pin_low_history[1] = core_pin_low_history[0];
@@ -231,6 +233,7 @@
     end else if (reset_edges > 0) begin
       reset_edges = 0;
       core_reset_end_cycle = core_cycle;
+      scoreboard.core_reset_ended(core_cycle);
       awaiting_ready = 1;
       answered_since = -1;
       ready_late_reported = 0;
@@ -411,8 +414,8 @@
     return owed;
   endfunction
 
-  // Each port sends its FLUSH in the first cycle after the reset ends, or, without a
-  // credit then, at most three edges after the edge that samples its next credit
+  // Each port that owes a FLUSH sends it in the first cycle after the reset ends, or,
+  // without a credit then, at most three edges after the edge that samples its next credit
   function automatic void check_flush_timing(bit in_reset);
     logic [7:0] late;
     longint deadline;
@@ -3067,6 +3070,422 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Resets in a row and resets close together
+
+  // Eight core resets in a row while peer 7 owes 24 answers. The port to peer 7 sends
+  // its FLUSH after the first reset only, since that FLUSH stays unanswered and no
+  // request is taken meanwhile. Ingress opens once peer 7 has answered everything, and a
+  // later ownership read of a line that GPU 7 shares completes only after GPU 7's answer.
+  // Last, peer 7 answers a FLUSH that it kept just before further resets end.
+  task automatic test_repeated_core_resets();
+    int widths [8] = '{3, 7, 4, 6, 5, 3, 7, 4};
+    real fall_before_edge [8] = '{0.3, 0.05, 0.6, 0.2, 0.45, 0.1, 0.55, 0.25};
+    logic [42:0] lines [ENTRIES];
+    logic [42:0] line = address_at(0, 230, 4000, 1);
+    sf_transaction reader;
+    sf_transaction owner;
+    sf_snoop_record owed[$];
+    sf_snoop_record invalidation;
+    int flushes_before;
+    int most_flushes_unanswered = 0;
+    int flushes_owed;
+    int still_owed;
+    longint last_answer = -1;
+    int waited;
+
+    wait_credits_home(100);
+    power_on();
+    peers.set_all_delays(2, 4, 1);
+
+    // GPU 7 holds six lines of each slice
+    for (int i = 0; i < ENTRIES; i++) begin
+      lines[i] = address_at(i % SLICES, 200 + i, 4100 + i, i % 4);
+      void'(request(i % 2, 7, CMD_RDS, lines[i]));
+    end
+    wait_settled(400, "repeated core resets set-up");
+    wait_credits_home(100);
+
+    // 24 FORWARDs to peer 7, which returns their credits and keeps its answers
+    peers.peer[7].withhold_responses = 1;
+    for (int i = 0; i < ENTRIES; i++) begin
+      void'(request(i % 2, i % 7, CMD_RDS, lines[i]));
+    end
+    waited = 0;
+    while ((scoreboard.unanswered_to(7, core_cycle) < ENTRIES || peers.peer[7].input_buffer.size() != 0) &&
+           waited < 400) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (scoreboard.unanswered_to(7, core_cycle) != ENTRIES || peers.peer[7].input_buffer.size() != 0) begin
+      bench_error($sformatf("repeated core resets: peer 7 took %0d FORWARDs, expected %0d",
+                            scoreboard.unanswered_to(7, core_cycle) - peers.peer[7].input_buffer.size(), ENTRIES));
+    end
+
+    // eight core resets, each once the port has sent its FLUSH or decided on none
+    flushes_before = scoreboard.flushes_to[7];
+    for (int k = 0; k < 8; k++) begin
+      core_reset_pulse(widths[k], fall_before_edge[k], 0.2);
+      while (core_cycle < core_release_cycle + 16) begin
+        @(negedge core_clk);
+      end
+      if (scoreboard.unanswered_to(7, core_cycle, 1) > most_flushes_unanswered) begin
+        most_flushes_unanswered = scoreboard.unanswered_to(7, core_cycle, 1);
+      end
+    end
+    foreach (scoreboard.live[k]) begin
+      if (scoreboard.live[k].peer == 7 && !scoreboard.live[k].answered_before(core_cycle)) begin
+        owed.push_back(scoreboard.live[k]);
+      end
+    end
+    flushes_owed = scoreboard.unanswered_to(7, core_cycle, 1);
+    $display("repeated core resets: peer 7 got %0d FLUSH in eight core resets and owes %0d answers, %0d of them to a FLUSH",
+             scoreboard.flushes_to[7] - flushes_before, owed.size(), flushes_owed);
+    if (most_flushes_unanswered > 1) begin
+      bench_error($sformatf("repeated core resets: %0d FLUSH unanswered at peer 7, at most one allowed",
+                            most_flushes_unanswered));
+    end
+
+    // GPU 7 reads a new line and GPU 0 then takes it; peer 7 stays silent well past the sweep
+    reader = request(0, 7, CMD_RDS, line);
+    owner = request(0, 0, CMD_RDO, line);
+    while (core_cycle < core_release_cycle + 420) begin
+      @(negedge core_clk);
+    end
+
+    // peer 7 answers, oldest first
+    peers.peer[7].withhold_responses = 0;
+    waited = 0;
+    do begin
+      @(negedge core_clk);
+      waited++;
+      still_owed = 0;
+      foreach (owed[i]) begin
+        if (!owed[i].answered_before(core_cycle)) begin
+          still_owed++;
+        end else if (owed[i].response_cycle > last_answer) begin
+          last_answer = owed[i].response_cycle;
+        end
+      end
+    end while (still_owed > 0 && waited < 300);
+    wait_ready(100, "repeated core resets");
+    still_owed = 0;
+    foreach (owed[i]) begin
+      if (!owed[i].answered_before(first_ready_cycle)) begin
+        still_owed++;
+      end
+    end
+    if (still_owed > 0) begin
+      bench_error($sformatf("repeated core resets: ingress opened at cycle %0d with %0d of peer 7's %0d answers owed",
+                            first_ready_cycle, still_owed, owed.size()));
+    end else if (first_ready_cycle > last_answer + READY_AFTER_ANSWERS) begin
+      bench_error($sformatf("repeated core resets: ingress opened at cycle %0d, %0d edges after peer 7's last answer",
+                            first_ready_cycle, first_ready_cycle - last_answer));
+    end else begin
+      $display("repeated core resets: ingress opened %0d edges after peer 7's last answer", first_ready_cycle - last_answer);
+    end
+
+    // the ownership read completes only after GPU 7 has dropped the line
+    wait_settled(400, "ownership read after repeated core resets");
+    invalidation = owner.snoops[7];
+    if (!reader.completed || !owner.completed || invalidation == null || invalidation.kind != KIND_INVALIDATE) begin
+      bench_error("repeated core resets: GPU 0's ownership read of GPU 7's line sent no INVALIDATE to peer 7 or did not complete");
+    end else if (!invalidation.answered_before(owner.completion_cycle)) begin
+      bench_error($sformatf("repeated core resets: GPU 0's ownership read completed at cycle %0d, before peer 7 answered its INVALIDATE at cycle %0d",
+                            owner.completion_cycle, invalidation.response_cycle));
+    end else begin
+      $display("repeated core resets: INVALIDATE answered at cycle %0d, ownership read completed at cycle %0d",
+               invalidation.response_cycle, owner.completion_cycle);
+    end
+
+    flush_answer_near_reset_end();
+    settle_and_audit("repeated core resets", 1);
+  endtask
+
+  // Peer 7 keeps its FLUSH through a core reset and answers it so that the agent samples
+  // the response 4, 3, 2 or 1 edges before the reset ends. The FLUSH counts as answered
+  // from 3 edges before, so only the first two get a new FLUSH.
+  task automatic flush_answer_near_reset_end();
+    int before_end [4] = '{4, 3, 2, 1};
+    sf_snoop_record flush;
+    longint start;
+    longint reset_end;
+    int flushes_before;
+    int expected;
+    peers.peer[7].withhold_responses = 1;
+    foreach (before_end[k]) begin
+      // a FLUSH for peer 7 to keep, from a reset that finds the last one answered
+      if (scoreboard.unanswered_to(7, core_cycle, 1) == 0) begin
+        core_reset_pulse(5, 0.3, 0.2);
+        while (core_cycle < core_release_cycle + 16) begin
+          @(negedge core_clk);
+        end
+      end
+      flush = scoreboard.last_flush[7];
+      flushes_before = scoreboard.flushes_to[7];
+      if (flush == null || flush.response_cycle >= 0) begin
+        bench_error("FLUSH near the reset end: peer 7 holds no FLUSH");
+        break;
+      end
+
+      // The pin is sampled low at 6 edges from start + 1, so the reset ends at start + 9.
+      // The peer drives its answer in the cycle before the edge that samples it.
+      @(negedge core_clk);
+      start = core_cycle;
+      reset_end = start + 9;
+      fork
+        begin
+          #(core_period_ns / 2.0 - 0.3);
+          core_rst_n = 1'b0;
+          wait_core(6);
+          #(0.2);
+          core_rst_n = 1'b1;
+        end
+        begin
+          while (core_cycle < reset_end - longint'(before_end[k]) - 2) begin
+            @(negedge core_clk);
+          end
+          peers.peer[7].withhold_responses = 0;
+          @(negedge core_clk);
+          peers.peer[7].withhold_responses = 1;
+        end
+      join
+      while (core_cycle < reset_end + 16) begin
+        @(negedge core_clk);
+      end
+      if (flush.response_cycle != reset_end - longint'(before_end[k]) || core_reset_end_cycle != reset_end) begin
+        bench_error($sformatf("FLUSH near the reset end: answer sampled at cycle %0d and reset ended at cycle %0d, planned %0d and %0d",
+                              flush.response_cycle, core_reset_end_cycle, reset_end - before_end[k], reset_end));
+      end
+      expected = before_end[k] >= 3 ? 1 : 0;
+      $display("repeated core resets: FLUSH answer sampled at cycle %0d, reset ended at cycle %0d (end-%0d), then %0d new FLUSH%s",
+               flush.response_cycle, reset_end, before_end[k], scoreboard.flushes_to[7] - flushes_before,
+               scoreboard.flushes_to[7] > flushes_before ? $sformatf(" at cycle %0d", scoreboard.last_flush[7].issue_cycle) : "");
+      if (scoreboard.flushes_to[7] - flushes_before != expected) begin
+        bench_error($sformatf("FLUSH answer sampled at end-%0d of a core reset: %0d new FLUSH, expected %0d",
+                              before_end[k], scoreboard.flushes_to[7] - flushes_before, expected));
+      end
+    end
+    peers.peer[7].withhold_responses = 0;
+    wait_ready(int'(READY_AFTER_RELEASE) + 40, "FLUSH answered near the reset end");
+  endtask
+
+  // A ring reset alone, then a core reset alone whose pin falls the given time after the
+  // ring pin rises, while peer 2 keeps an old snoop unanswered and, with hold_credit, its
+  // credit too. The pins are never low together, so the peer counts are kept: ingress
+  // opens only after peer 2 has answered the old snoop and its FLUSH. GPU 2 then reads
+  // the line in the first cycle of ingress and GPU 0 takes it, which must wait for
+  // peer 2's answer to an INVALIDATE.
+  task automatic core_reset_after_ring_reset(int index, real ring_phase, real offset, int width, bit hold_credit,
+                                             int answer_after);
+    logic [42:0] line = address_at(index % SLICES, 60 + index, 5000 + index, index % 4);
+    int command = index % 2 == 0 ? CMD_RDS : CMD_RDO;
+    string where = $sformatf("core reset %0.1f ns after a ring reset", offset);
+    string kind_name = command == CMD_RDS ? "FORWARD" : "INVALIDATE";
+    string credit_text = hold_credit ? ", credit held" : "";
+    sf_transaction old_request;
+    sf_transaction reader;
+    sf_transaction owner;
+    sf_snoop_record old_snoop;
+    sf_snoop_record flush;
+    sf_snoop_record invalidation;
+    realtime ring_rise;
+    realtime core_fall;
+    realtime core_phase;
+    int waited;
+
+    // peer 2 keeps a FORWARD or an INVALIDATE of a line that GPU 2 holds
+    peers.set_all_delays(2, 4, 1);
+    void'(request(0, 2, CMD_RDS, line));
+    wait_settled(200, where);
+    wait_credits_home(100);
+    peers.peer[2].withhold_responses = 1;
+    peers.peer[2].withhold_credits = hold_credit;
+    old_request = request(1, 3, command, line);
+    wait_request(old_request, 2, 100, where);
+    wait_core(4);
+    old_snoop = old_request.snoops[2];
+    if (old_snoop == null) begin
+      peers.peer[2].withhold_responses = 0;
+      peers.peer[2].withhold_credits = 0;
+      return;
+    end
+
+    // ring pin low for 5 ring cycles, then the core pin
+    @(posedge ring_clk);
+    #(ring_phase);
+    ring_rst_n = 1'b0;
+    #(50.0);
+    ring_rst_n = 1'b1;
+    ring_rise = $realtime;
+    #(offset);
+    core_rst_n = 1'b0;
+    core_fall = $realtime;
+    core_phase = core_fall - core_edge_time;
+    #(core_period_ns * real'(width));
+    core_rst_n = 1'b1;
+
+    // The pin can rise before a falling edge, so wait for the rising edge that samples
+    // it high before reading the release cycle
+    @(posedge core_clk);
+    @(negedge core_clk);
+
+    // the next requests wait for ingress; peer 2 stays silent
+    reader = request(0, 2, CMD_RDS, line);
+    owner = request(0, 0, CMD_RDO, line);
+    while (core_cycle < core_release_cycle + longint'(answer_after)) begin
+      @(negedge core_clk);
+    end
+    flush = scoreboard.last_flush[2];
+    if (flush == null || flush.issue_cycle <= core_release_cycle) begin
+      bench_error($sformatf("%s: peer 2 got no FLUSH after the core reset", where));
+      flush = null;
+    end
+    if (!awaiting_ready) begin
+      bench_error($sformatf("%s: ingress opened at cycle %0d while peer 2 had answered neither its old snoop nor its FLUSH",
+                            where, first_ready_cycle));
+    end
+
+    // peer 2 answers the old snoop, and its FLUSH 30 cycles later
+    peers.set_delays(2, 12, 12, 1);
+    peers.peer[2].withhold_credits = 0;
+    peers.peer[2].withhold_responses = 0;
+    waited = 0;
+    while (old_snoop.response_cycle < 0 && waited < 100) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    peers.peer[2].withhold_responses = 1;
+    wait_core(30);
+    peers.peer[2].withhold_responses = 0;
+    wait_ready(int'(READY_AFTER_RELEASE) + 60, where);
+    if (!awaiting_ready && (first_ready_cycle <= old_snoop.response_cycle || flush == null ||
+                            first_ready_cycle <= flush.response_cycle)) begin
+      bench_error($sformatf("%s: ingress opened at cycle %0d, with peer 2's answers to its old snoop and its FLUSH sampled at cycles %0d and %0d",
+                            where, first_ready_cycle, old_snoop.response_cycle, flush == null ? -1 : flush.response_cycle));
+    end
+    if (reader.accept_cycle != first_ready_cycle) begin
+      bench_error($sformatf("%s: GPU 2's read was taken at cycle %0d, not in the first cycle of ingress (%0d)", where,
+                            reader.accept_cycle, first_ready_cycle));
+    end
+
+    // the ownership read completes only after GPU 2 has dropped the line
+    wait_settled(300, where);
+    invalidation = owner.snoops[2];
+    if (!reader.completed || !owner.completed || invalidation == null || invalidation.kind != KIND_INVALIDATE) begin
+      bench_error($sformatf("%s: GPU 0's ownership read of GPU 2's line sent no INVALIDATE to peer 2 or did not complete",
+                            where));
+    end else if (!invalidation.answered_before(owner.completion_cycle)) begin
+      bench_error($sformatf("%s: GPU 0's ownership read completed at cycle %0d, before peer 2 answered its INVALIDATE at cycle %0d",
+                            where, owner.completion_cycle, invalidation.response_cycle));
+    end
+    $display("%s: ring pin rose at %0.3f ns (%0.2f ns after a ring edge), core pin fell at %0.3f ns (%0.3f ns after a core edge) for %0d edges%s",
+             where, ring_rise, ring_phase, core_fall, core_phase, width, credit_text);
+    $display("%s: peer 2 answered its old %s at cycle %0d and its FLUSH at cycle %0d, ingress opened at cycle %0d, INVALIDATE answered at cycle %0d, ownership read completed at cycle %0d",
+             where, kind_name, old_snoop.response_cycle,
+             flush == null ? -1 : flush.response_cycle, first_ready_cycle,
+             invalidation == null ? -1 : invalidation.response_cycle, owner.completion_cycle);
+    peers.set_all_delays(2, 4, 1);
+  endtask
+
+  // Core resets alone that closely follow ring resets alone, 1 to 20 ns apart, with the
+  // ring pin at three phases of ring_clk
+  task automatic test_core_reset_after_ring_reset();
+    real offsets [5] = '{1.0, 5.0, 10.0, 15.0, 20.0};
+    real ring_phases [3] = '{0.3, 4.9, 9.45};
+    for (int r = 0; r < 3; r++) begin
+      foreach (offsets[o]) begin
+        core_reset_after_ring_reset(r * 5 + o, ring_phases[r], offsets[o], 3 + (r + o) % 5, (r + o) % 2,
+                                    r == 1 ? 100 : 290);
+      end
+    end
+    check_credit_counts(5);
+    settle_and_audit("core reset after a ring reset", 1);
+  endtask
+
+  // A register write answered normally, then a core reset and a ring reset close together,
+  // with pin times in ns from a ring edge. Read as two resets alone or as power-on, the
+  // pair never performs that write again: CONTROL reads 1 from the core reset, INJECT
+  // reads 0, and ingress opens after the sweep and the FLUSH answers. A read ahead of the
+  // write flips the request toggle that meets the pair.
+  task automatic resets_close_together(real core_fall, real core_rise, real ring_fall, real ring_rise, int last_write,
+                                       bit read_first, string what);
+    bit answered;
+    bit error;
+    logic [31:0] value;
+    wait_settled(400, what);
+    wait_credits_home(100);
+    if (read_first) begin
+      ring_read(REG_ID, value);
+    end
+    case (last_write)
+      0: ring_write(REG_CONTROL, 32'd0, 0);
+      1: ring_write(REG_CONTROL, CONTROL_COUNTERS_HOLD, 0);
+      default: arm_injection(2, 0, 9, 0);
+    endcase
+    // both pins, timed from this ring edge
+    @(posedge ring_clk);
+    fork
+      begin
+        #(core_fall);
+        core_rst_n = 1'b0;
+        #(core_rise - core_fall);
+        core_rst_n = 1'b1;
+      end
+      begin
+        #(ring_fall);
+        ring_rst_n = 1'b0;
+        #(ring_rise - ring_fall);
+        ring_rst_n = 1'b1;
+      end
+    join
+
+    // about 10 ring cycles after the ring reset has ended
+    wait_ring(13);
+    ring_access(0, REG_CONTROL, 32'd0, answered, error, value);
+    $display("%s: CONTROL answered %0d error %0d data 0x%08h", what, answered, error, value);
+    if (!answered || error || value != 32'd1) begin
+      bench_error($sformatf("%s: CONTROL read answered %0d error %0d data 0x%08h, expected 0x00000001", what, answered,
+                            error, value));
+    end
+    wait_ready(int'(READY_AFTER_RELEASE) + 40, what);
+
+    // CONTROL is written in every case, so that the next case meets its pair with the
+    // same request toggle whether or not this one failed
+    ring_write(REG_CONTROL, CONTROL_INGRESS_ENABLE, 0);
+    wait_ready(40, {what, ", CONTROL written to 1"});
+    expect_model_register(REG_INJECT, {what, ": INJECT"});
+  endtask
+
+  // The ring pin falls 0.62 ns after the core pin rises, or the pins overlap by 5 to 25 ns.
+  // Each case runs with either value of the request toggle.
+  task automatic test_resets_close_together();
+    real overlaps [5] = '{5.0, 10.0, 15.0, 20.0, 25.0};
+    string writes [3] = '{"a write of 0 to CONTROL", "a write of the hold to CONTROL", "a write that arms INJECT"};
+    string after;
+    peers.set_all_delays(2, 4, 1);
+    // every write at 0.62 ns and at 5 ns of overlap, the write of 0 at the wider overlaps
+    for (int timing = 0; timing < 6; timing++) begin
+      for (int w = 0; w < (timing < 2 ? 3 : 1); w++) begin
+        for (int read_first = 0; read_first < 2; read_first++) begin
+          after = "after ";
+          if (read_first) begin
+            after = "after a read and ";
+          end
+          if (timing == 0) begin
+            resets_close_together(1.157, 8.657, 9.281, 80.041, w, read_first,
+                                  {"ring reset 0.62 ns after a core reset, ", after, writes[w]});
+          end else begin
+            resets_close_together(5.925, 14.049 + overlaps[timing - 1], 14.049, 117.169, w, read_first,
+                                  $sformatf("resets overlapping by %0.1f ns, %s%s", overlaps[timing - 1], after,
+                                            writes[w]));
+          end
+        end
+      end
+    end
+    settle_and_audit("resets close together", 1);
+  endtask
+
+  // ------------------------------------------------------------------
   // Run
 
   initial begin
@@ -3147,11 +3566,17 @@
         test_core_reset_held();
         phase("reset_phase");
         test_reset_phase();
+        phase("repeated_core_resets");
+        test_repeated_core_resets();
+        phase("core_reset_after_ring_reset");
+        test_core_reset_after_ring_reset();
       end
       "ring_reset": begin
         test_ring_reset();
         phase("ring_reset_access");
         test_ring_reset_access();
+        phase("resets_close_together");
+        test_resets_close_together();
       end
       "registers": test_registers();
       "random": test_random();
@@ -3161,6 +3586,9 @@
       "core_reset_coherence": test_core_reset_coherence();
       "core_reset_held": test_core_reset_held();
       "reset_phase": test_reset_phase();
+      "repeated_core_resets": test_repeated_core_resets();
+      "core_reset_after_ring_reset": test_core_reset_after_ring_reset();
+      "resets_close_together": test_resets_close_together();
       "double_errors": test_double_errors();
       "arm_under_stream": test_arm_under_stream();
       default: bench_error($sformatf("unknown test %s", test_name));
diff -ru a/tb/sf_scoreboard.sv b/tb/sf_scoreboard.sv
--- a/tb/sf_scoreboard.sv
+++ b/tb/sf_scoreboard.sv
@@ -186,9 +186,16 @@
     longint last_snoop_cycle;
     int retired_count;
 
-    // a FLUSH is owed to each peer after every core reset, power-on included
+    // After power-on and after each core reset a port owes its peer one FLUSH, unless
+    // the FLUSH of an earlier reset is still unanswered when the reset ends, because that
+    // one still covers every snoop. An answer counts only when it was sampled at least
+    // three edges before the reset ends.
     bit flush_due [PEERS];
+    sf_snoop_record last_flush [PEERS];
+    sf_snoop_record flush_waived [PEERS];
+    bit extra_flush_reported [PEERS];
     int snoops_to [PEERS];
+    int flushes_to [PEERS];
 
     function new(sf_reference_model reference);
       model = reference;
@@ -214,7 +221,11 @@
       retired_count = 0;
       for (int p = 0; p < PEERS; p++) begin
         flush_due[p] = 1;
+        last_flush[p] = null;
+        flush_waived[p] = null;
+        extra_flush_reported[p] = 0;
         snoops_to[p] = 0;
+        flushes_to[p] = 0;
       end
     endfunction
 
@@ -691,15 +702,25 @@
       end
       live = kept;
 
-      // exactly one FLUSH per peer after each core reset, before any other snoop
+      // one FLUSH per peer after a core reset when it is owed, before any other snoop
       if (record.kind == KIND_FLUSH) begin
         if (word != FLUSH_WORD) begin
           bench_error($sformatf("malformed FLUSH: %s, word 0x%016h", text, word));
         end
+        // a FLUSH behind an unanswered one is reported once, since each further reset repeats it
         if (!flush_due[peer]) begin
-          bench_error($sformatf("%s: FLUSH without a core reset since the last one", text));
+          if (last_flush[peer] == null || last_flush[peer].answered_before(cycle)) begin
+            bench_error($sformatf("%s: FLUSH not owed, since no core reset ended at least 3 edges after the last FLUSH was answered",
+                                  text));
+          end else if (!extra_flush_reported[peer]) begin
+            bench_error($sformatf("%s while the FLUSH of cycle %0d is still unanswered", text,
+                                  last_flush[peer].issue_cycle));
+            extra_flush_reported[peer] = 1;
+          end
         end
         flush_due[peer] = 0;
+        last_flush[peer] = record;
+        flushes_to[peer]++;
         model.flush_sampled();
         live.push_back(record);
         return record;
@@ -875,11 +896,30 @@
         inject_armed[s] = 0;
       end
       for (int p = 0; p < PEERS; p++) begin
-        flush_due[p] = 1;
+        flush_waived[p] = null;
+        if (last_flush[p] != null && !last_flush[p].answered_before(now + 1)) begin
+          flush_due[p] = 0;
+          flush_waived[p] = last_flush[p];
+        end else begin
+          flush_due[p] = 1;
+          extra_flush_reported[p] = 0;
+        end
       end
       model.core_reset();
     endfunction
 
+    // Reset ended at this edge: a FLUSH that was unanswered when the reset acted is
+    // followed by a new one if its response was sampled three or more edges earlier
+    function void core_reset_ended(longint cycle);
+      for (int p = 0; p < PEERS; p++) begin
+        if (flush_waived[p] != null && flush_waived[p].answered_before(cycle - 2)) begin
+          flush_due[p] = 1;
+          extra_flush_reported[p] = 0;
+        end
+        flush_waived[p] = null;
+      end
+    endfunction
+
     // An uncorrectable word that the registers showed after its set settled. The lookup
     // that found it missed, and the word stays in its way until the way is written again.
     function void uncorrectable_found(int slice, int set_index, int way);
@@ -902,6 +942,19 @@
       return by_id.size();
     endfunction
 
+    // snoops to a peer, or only its FLUSH, whose responses the agent has not counted
+    // before the given edge
+    function int unanswered_to(int peer, longint cycle, bit flush_only = 0);
+      int count = 0;
+      foreach (live[k]) begin
+        if (live[k].peer == peer && !live[k].answered_before(cycle) &&
+            (!flush_only || live[k].kind == KIND_FLUSH)) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
     function bit snoops_answered(longint cycle);
       foreach (live[k]) begin
         if (!live[k].answered_before(cycle)) begin
