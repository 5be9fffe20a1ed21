// Register ring master and checker for the agent's ring node.
`timescale 1ns / 1ps
// The driver sends the test's register accesses and other nodes' messages, and
// checks every message the node puts out: others' messages and responses pass one
// ring cycle later unchanged, a request while the node is busy is answered at once
// with an error, and every other output must be the response to the access in
// progress. The node is in reset from the third ring edge after its reset pin is
// sampled low until the third edge after it is sampled high. It ignores what it
// samples in reset, and its output is low in the cycle after each edge in reset.
// An access taken before the node's reset gets no response once the reset acts.
package sf_ring_driver_pkg;

  import sf_bench_pkg::*;

  class sf_ring_driver;
    int node;
    logic [47:0] send_queue[$];

    // what the node sampled at the previous edge
    bit previous_valid;
    logic [47:0] previous_word;
    bit previous_in_reset;

    // access in progress: 0 none, 1 queued, 2 taken by the node, 3 answered,
    // 4 cut by a ring reset (no response may follow)
    int access_state;
    logic [47:0] access_word;
    longint access_taken_cycle;
    longint reset_acted_cycle;
    bit access_error;
    logic [31:0] access_data;

    // answers of requests sent while the node was busy
    int busy_answers;
    int free_slots_waited;

    // reset of the ring node: pin sampled low at the last two edges, node in reset
    // at this edge and at the previous one
    bit pin_low_history [2];
    bit in_reset;
    bit in_reset_previous;

    bit drive_valid;
    logic [47:0] drive_word;
    longint cycle;
    int passed;
    bit trace;

    function new(int node_id);
      node = node_id;
      previous_valid = 0;
      previous_word = 48'd0;
      previous_in_reset = 1;
      pin_low_history = '{1, 1};
      in_reset = 1;
      in_reset_previous = 1;
      access_state = 0;
      access_word = 48'd0;
      access_taken_cycle = -1;
      reset_acted_cycle = -1;
      access_error = 0;
      access_data = 32'd0;
      busy_answers = 0;
      free_slots_waited = 0;
      drive_valid = 0;
      drive_word = 48'd0;
      cycle = 0;
      passed = 0;
      trace = 0;
    endfunction

    function void start_access(bit write, logic [7:0] address, logic [31:0] data);
      access_word = ring_word(node, 0, write, 0, address, write ? data : {8'hA5, address, 16'h3C5A});
      access_state = 1;
      access_error = 0;
      access_data = 32'd0;
      send_queue.push_back(access_word);
    endfunction

    function void send_raw(logic [47:0] word);
      send_queue.push_back(word);
    endfunction

    // Message for another node, or a response passing by
    function logic [47:0] foreign_message(sf_random random);
      int other;
      bit response;
      response = random.chance(30);
      other = random.below(8);
      if (!response && other == node) begin
        other = (node + 1 + random.below(7)) % 8;
      end
      return ring_word(other, response, random.chance(50), response ? random.chance(20) : 1'b0,
                       8'(random.next32()), random.next32());
    endfunction

    function bit own_request(logic [47:0] word);
      return int'(word[2:0]) == node && !word[3];
    endfunction

    function void check_response(logic [47:0] out_word, logic [47:0] request, bit expect_error, string what);
      if (int'(out_word[2:0]) != node || !out_word[3] || out_word[4] != request[4] || out_word[7:6] != 2'b00 ||
          out_word[15:8] != request[15:8]) begin
        bench_error($sformatf("ring: %s 0x%012h does not answer request 0x%012h", what, out_word, request));
      end
      if (expect_error && !out_word[5]) begin
        bench_error($sformatf("ring: %s 0x%012h should carry the error flag", what, out_word));
      end
      if ((request[4] || out_word[5]) && out_word[47:16] != request[47:16]) begin
        bench_error($sformatf("ring: %s 0x%012h does not return the written data of 0x%012h", what, out_word, request));
      end
    endfunction

    // One ring edge: check the node's output, then choose what to drive
    function void tick(longint edge_number, bit reset_pin, bit in_valid, logic [47:0] in_word, bit out_valid,
                       logic [47:0] out_word);
      bit expect_pass;
      bit expect_busy;
      cycle = edge_number;
      if (trace && (in_valid || out_valid || !reset_pin)) begin
        $display("ring cycle %0d: reset pin %0d, in %0d 0x%012h, out %0d 0x%012h, access state %0d", edge_number, reset_pin,
                 in_valid, in_word, out_valid, out_word, access_state);
      end

      // node reset at this edge: the pin as sampled two edges earlier
      in_reset_previous = in_reset;
      in_reset = pin_low_history[1];
      pin_low_history[1] = pin_low_history[0];
      pin_low_history[0] = !reset_pin;
      if (in_reset && !in_reset_previous) begin
        reset_acted_cycle = edge_number;
      end

      // what the message sampled at the previous edge calls for
      expect_pass = 0;
      expect_busy = 0;
      if (previous_valid && !previous_in_reset) begin
        if (own_request(previous_word)) begin
          if (access_state == 2) begin
            expect_busy = 1;
          end else if (access_state == 1 && previous_word == access_word) begin
            access_state = 2;
            access_taken_cycle = edge_number - 1;
            free_slots_waited = 0;
          end else begin
            bench_error($sformatf("ring: testbench sent an unexpected own request 0x%012h", previous_word));
          end
        end else begin
          expect_pass = 1;
        end
      end else if (previous_valid && own_request(previous_word) && access_state == 1 &&
                   previous_word == access_word) begin
        access_state = 4;
      end

      // the node's output at this edge
      if (in_reset_previous && out_valid) begin
        bench_error($sformatf("ring: output 0x%012h while the ring node is in reset", out_word));
      end else if (previous_valid && previous_in_reset && out_valid && out_word == previous_word) begin
        bench_error($sformatf("ring: message 0x%012h sampled in reset was passed on", out_word));
      end else if (expect_pass) begin
        if (!out_valid || out_word != previous_word) begin
          bench_error($sformatf("ring: message 0x%012h did not pass one cycle later (output valid %0d word 0x%012h)",
                                previous_word, out_valid, out_word));
        end else begin
          passed++;
        end
      end else if (expect_busy) begin
        if (!out_valid) begin
          bench_error($sformatf("ring: request 0x%012h sent while busy was not answered at once", previous_word));
        end else begin
          check_response(out_word, previous_word, 1, "answer to a request while busy");
          busy_answers++;
        end
      end else if (out_valid) begin
        if (access_state == 2 && int'(out_word[2:0]) == node && out_word[3] &&
                     out_word[15:8] == access_word[15:8] && out_word[4] == access_word[4]) begin
          check_response(out_word, access_word, 0, "response");
          access_state = 3;
          access_error = out_word[5];
          access_data = out_word[47:16];
        end else begin
          bench_error($sformatf("ring: unexpected output 0x%012h", out_word));
        end
      end else if (access_state == 2 && !in_reset) begin
        free_slots_waited++;
        if (free_slots_waited == 9) begin
          bench_error($sformatf("ring: no response to 0x%012h within 8 free ring cycles", access_word));
        end
      end

      // a ring reset that acts before the response cuts the access
      if (in_reset && access_state == 2) begin
        access_state = 4;
      end

      // the node samples this edge's input
      previous_valid = in_valid;
      previous_word = in_word;
      previous_in_reset = in_reset;

      // drive for the next edge, unless the node will be in reset at it
      drive_valid = 0;
      drive_word = 48'd0;
      if (!pin_low_history[1] && send_queue.size() > 0) begin
        drive_valid = 1;
        drive_word = send_queue.pop_front();
      end
    endfunction
  endclass

endpackage
