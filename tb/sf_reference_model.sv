// Reference model of the filter, the lookup outcome and the core-domain registers.
`timescale 1ns / 1ps
// The model keeps every set of every slice as the specification defines it and
// computes, for one lookup on one set state, the hit, the snoops, the victim, the
// ECC flags and the new state. The scoreboard decides the order of the lookups
// and calls retire() once a lookup's order is settled, which updates the counters
// and the error registers.
package sf_reference_model_pkg;

  import sf_bench_pkg::*;

  class sf_reference_model;
    set_state_t sets [SET_KEYS];

    // core-domain registers
    logic [31:0] control;
    logic [1:0] error_status;
    logic [15:0] error_log;
    logic [15:0] inject;
    int unsigned count_requests;
    int unsigned count_snoops;
    int unsigned count_hits;
    int unsigned count_misses;
    int unsigned count_corrected;
    int unsigned count_uncorrectable;
    int unsigned count_back_invalidations;

    // counts that depend on a lookup order the ports did not show
    int hits_below;
    int hits_above;
    int corrected_below;
    int corrected_above;
    int uncorrectable_below;
    int uncorrectable_above;
    bit error_log_unknown;

    function new();
      core_reset();
    endfunction

    // filter, table and core registers after a core reset
    function void core_reset();
      for (int key = 0; key < SET_KEYS; key++) begin
        sets[key] = '0;
      end
      control = 32'd1;
      error_status = 2'b00;
      error_log = 16'd0;
      inject = 16'd0;
      count_requests = 0;
      count_snoops = 0;
      count_hits = 0;
      count_misses = 0;
      count_corrected = 0;
      count_uncorrectable = 0;
      count_back_invalidations = 0;
      hits_below = 0;
      hits_above = 0;
      corrected_below = 0;
      corrected_above = 0;
      uncorrectable_below = 0;
      uncorrectable_above = 0;
      error_log_unknown = 0;
    endfunction

    function void widen(int hits_low, int hits_high, int corrected_low, int corrected_high, int uncorrectable_low,
                        int uncorrectable_high, bit log_unknown);
      hits_below -= hits_low;
      hits_above += hits_high;
      corrected_below -= corrected_low;
      corrected_above += corrected_high;
      uncorrectable_below -= uncorrectable_low;
      uncorrectable_above += uncorrectable_high;
      error_log_unknown |= log_unknown;
    endfunction

    // a register value the model accepts
    function bit register_matches(logic [7:0] address, logic [31:0] value);
      longint expected = longint'(read_register(address));
      longint actual = longint'(value);
      case (address)
        REG_COUNT_HITS: return actual >= expected - hits_below && actual <= expected + hits_above;
        REG_COUNT_MISSES: return actual >= expected - hits_above && actual <= expected + hits_below;
        REG_COUNT_CORRECTED: return actual >= expected - corrected_below && actual <= expected + corrected_above;
        REG_COUNT_UNCORRECTABLE: return actual >= expected - uncorrectable_below && actual <= expected + uncorrectable_above;
        REG_ERROR_LOG: return error_log_unknown || actual == expected;
        default: return actual == expected;
      endcase
    endfunction

    // One lookup on a set: read, check, compare, update or allocate
    function outcome_t lookup(inout set_state_t state, input int command, input int requester,
                              input logic [23:0] tag, input int line, input logic [1:0] inject_kind,
                              input logic [WAYS-1:0] fresh);
      outcome_t outcome;
      logic [31:0] presence [WAYS];
      bit found_error;
      int hit_way;
      int way;
      logic [7:0] requester_bit;
      logic [7:0] line_presence;
      logic [7:0] others;
      logic [31:0] new_presence;

      outcome = '0;
      requester_bit = 8'(1 << requester);
      found_error = 0;

      // check each way as read from its macro
      for (int w = 0; w < WAYS; w++) begin
        presence[w] = state[w].presence;
        if (!fresh[w] && state[w].corrupt == 2'd1) begin
          outcome.err_corrected = 1'b1;
        end
        if (!fresh[w] && state[w].corrupt == 2'd2) begin
          outcome.err_uncorrectable = 1'b1;
          presence[w] = 32'd0;
        end
        if (!fresh[w] && state[w].corrupt != 2'd0 && !found_error) begin
          found_error = 1;
          outcome.err_way = 4'(w);
        end
      end

      // compare
      hit_way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (hit_way < 0 && presence[w] != 32'd0 && state[w].tag == tag) begin
          hit_way = w;
        end
      end
      outcome.hit = hit_way >= 0;
      line_presence = outcome.hit ? presence[hit_way][line * 8 +: 8] : 8'd0;
      outcome.sharers = line_presence;
      others = line_presence & ~requester_bit;

      // reserved command and evicting miss leave the set alone
      if (command == CMD_RESERVED || (command == CMD_EVICT && !outcome.hit)) begin
        return outcome;
      end

      // update of the hit way
      if (outcome.hit) begin
        way = hit_way;
        new_presence = presence[hit_way];
        if (command == CMD_RDS) begin
          new_presence[line * 8 +: 8] = line_presence | requester_bit;
          if (others != 8'd0) begin
            outcome.forward = 1'b1;
            outcome.targets = 8'(1 << lowest_one8(others));
          end
        end else if (command == CMD_RDO) begin
          new_presence[line * 8 +: 8] = requester_bit;
          if (others != 8'd0) begin
            outcome.invalidate = 1'b1;
            outcome.targets = others;
          end
        end else begin
          new_presence[line * 8 +: 8] = line_presence & ~requester_bit;
        end
      end else begin
        way = victim_way(presence);
        if (presence[way] != 32'd0) begin
          outcome.victim_valid = 1'b1;
          outcome.victim_tag = state[way].tag;
          outcome.victim_presence = presence[way];
        end
        new_presence = 32'd0;
        new_presence[line * 8 +: 8] = requester_bit;
      end

      // write
      outcome.writes = 1'b1;
      outcome.way = 4'(way);
      state[way].tag = tag;
      state[way].presence = new_presence;
      state[way].corrupt = inject_kind;
      return outcome;
    endfunction

    // lowest free way, else fewest sharers and lowest on a tie
    function int victim_way(logic [31:0] presence [WAYS]);
      int best;
      int best_count;
      int count;
      for (int w = 0; w < WAYS; w++) begin
        if (presence[w] == 32'd0) begin
          return w;
        end
      end
      best = 0;
      best_count = 9;
      for (int w = 0; w < WAYS; w++) begin
        count = count_ones8(any_line(presence[w]));
        if (count < best_count) begin
          best = w;
          best_count = count;
        end
      end
      return best;
    endfunction

    // counters and error registers of a lookup whose order is settled
    function void retire(int slice, int set_index, outcome_t outcome);
      int snoops;
      if (outcome.hit) begin
        count_hits++;
      end else begin
        count_misses++;
      end
      snoops = count_ones8(outcome.targets);
      if (outcome.victim_valid) begin
        count_back_invalidations++;
        snoops += count_ones8(any_line(outcome.victim_presence));
      end
      count_snoops += 32'(snoops);
      if (outcome.err_corrected) begin
        count_corrected++;
        error_status[0] = 1'b1;
      end
      if (outcome.err_uncorrectable) begin
        count_uncorrectable++;
        error_status[1] = 1'b1;
      end
      if ((outcome.err_corrected || outcome.err_uncorrectable) && !error_log[15]) begin
        error_log = {1'b1, outcome.err_uncorrectable, 2'(slice), outcome.err_way, 8'(set_index)};
      end
    endfunction

    // corrected error from the registers
    function void corrected_found(int slice, int set_index, int way);
      count_corrected++;
      error_status[0] = 1'b1;
      if (!error_log[15]) begin
        error_log = {1'b1, 1'b0, 2'(slice), 4'(way), 8'(set_index)};
      end
    endfunction

    // uncorrectable error from the registers, found by a lookup that the model had as a hit
    function void uncorrectable_found(int slice, int set_index, int way);
      count_uncorrectable++;
      count_hits--;
      count_misses++;
      error_status[1] = 1'b1;
      if (!error_log[15]) begin
        error_log = {1'b1, 1'b1, 2'(slice), 4'(way), 8'(set_index)};
      end
    endfunction

    // a FLUSH counts in COUNT_SNOOPS like any other snoop
    function void flush_sampled();
      count_snoops++;
    endfunction

    // register writes as the core domain performs them
    function void write_register(logic [7:0] address, logic [31:0] data);
      if (address == REG_CONTROL) begin
        control = {31'd0, data[0]};
      end
      if (address == REG_ERROR_STATUS) begin
        error_status = error_status & ~data[1:0];
        if (error_status == 2'b00) begin
          error_log = 16'd0;
        end
      end
      if (address == REG_INJECT) begin
        inject = data[15:0];
      end
    endfunction

    function bit register_mapped(logic [7:0] address);
      return address <= REG_INJECT || (address >= REG_COUNT_REQUESTS && address <= REG_COUNT_BACK_INVALIDATIONS);
    endfunction

    function bit register_writable(logic [7:0] address);
      return address == REG_CONTROL || address == REG_ERROR_STATUS || (address == REG_INJECT && !inject[0]);
    endfunction

    // expected read data of a register while the agent is quiet
    function logic [31:0] read_register(logic [7:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return control;
        REG_STATUS: return 32'h0000_0003;
        REG_ERROR_STATUS: return {30'd0, error_status};
        REG_ERROR_LOG: return {16'd0, error_log};
        REG_INJECT: return {16'd0, inject};
        REG_COUNT_REQUESTS: return count_requests;
        REG_COUNT_SNOOPS: return count_snoops;
        REG_COUNT_HITS: return count_hits;
        REG_COUNT_MISSES: return count_misses;
        REG_COUNT_CORRECTED: return count_corrected;
        REG_COUNT_UNCORRECTABLE: return count_uncorrectable;
        REG_COUNT_BACK_INVALIDATIONS: return count_back_invalidations;
        default: return 32'd0;
      endcase
    endfunction
  endclass

endpackage
