// The eight peers: snoop intake, credits, responses with the hold rule, and the GPU caches.
`timescale 1ns / 1ps
// Each peer takes every snoop the agent sends (checking that the agent held a credit)
// into its input buffer, takes it out after its credit delay and returns the credit then,
// and answers after its response delay, never before it has taken the snoop. A snoop for
// a line whose read the GPU has outstanding is held until the completion arrives, as the
// interface requires of the peers. A FLUSH is never held: the GPU answers every snoop
// ahead of it, gives up the requests the agent took before its reset, drops every line
// and then answers the FLUSH. The caches follow completions and snoops, and every grant
// is checked against the other GPUs' copies.
package sf_peer_model_pkg;

  import sf_bench_pkg::*;
  import sf_scoreboard_pkg::*;

  // lines with constant-time random choice
  class sf_line_pool;
    longint items[$];
    int position [longint];

    function void add(longint item);
      if (position.exists(item)) begin
        return;
      end
      position[item] = items.size();
      items.push_back(item);
    endfunction

    function void remove(longint item);
      int index;
      longint last;
      if (!position.exists(item)) begin
        return;
      end
      index = position[item];
      last = items[items.size() - 1];
      items[index] = last;
      position[last] = index;
      void'(items.pop_back());
      position.delete(item);
    endfunction

    function int size();
      return items.size();
    endfunction

    function longint pick(sf_random random);
      return items[random.below(items.size())];
    endfunction

    function void clear();
      items.delete();
      position.delete();
    endfunction
  endclass

  class sf_peer;
    sf_snoop_record inbox[$];
    sf_snoop_record input_buffer[$];
    longint take_due[$];
    int credits;
    int response_delay_min;
    int response_delay_max;
    int credit_delay;
    bit withhold_credits;
    bit withhold_responses;

    function new();
      inbox.delete();
      input_buffer.delete();
      take_due.delete();
      credits = POWER_ON_CREDITS;
      response_delay_min = 4;
      response_delay_max = 4;
      credit_delay = 2;
      withhold_credits = 0;
      withhold_responses = 0;
    endfunction
  endclass

  class sf_peers;
    sf_random random;
    sf_scoreboard scoreboard;
    sf_peer peer [PEERS];

    // GPU caches: key line * 8 + GPU, value 1 shared or 2 exclusive
    byte cache [longint];
    sf_line_pool holdings [PEERS * SLICES];
    sf_transaction outstanding [longint];
    int pending_reads [longint];
    int flushes_answered [PEERS];
    int snoops_held;
    int completions_discarded;

    // values driven in this cycle
    bit response_valid [PEERS];
    logic [15:0] response_data [PEERS];
    sf_snoop_record response_record [PEERS];
    bit credit_pulse [PEERS];


    function new(sf_random generator, sf_scoreboard board);
      random = generator;
      scoreboard = board;
      for (int p = 0; p < PEERS; p++) begin
        peer[p] = new();
        response_valid[p] = 0;
        response_data[p] = 16'd0;
        response_record[p] = null;
        credit_pulse[p] = 0;
        flushes_answered[p] = 0;
      end
      for (int i = 0; i < PEERS * SLICES; i++) begin
        holdings[i] = new();
      end
      snoops_held = 0;
      completions_discarded = 0;
    endfunction

    function void set_delays(int peer_number, int response_min, int response_max, int credit);
      peer[peer_number].response_delay_min = response_min;
      peer[peer_number].response_delay_max = response_max;
      peer[peer_number].credit_delay = credit;
    endfunction

    function void set_all_delays(int response_min, int response_max, int credit);
      for (int p = 0; p < PEERS; p++) begin
        set_delays(p, response_min, response_max, credit);
      end
    endfunction

    // cache state of one GPU
    function int state(int gpu, longint line);
      longint key = line * 8 + longint'(gpu);
      return cache.exists(key) ? int'(cache[key]) : 0;
    endfunction

    function void set_state(int gpu, longint line, int value);
      longint key = line * 8 + longint'(gpu);
      int slice = slice_of(line_address(line));
      if (value == 0) begin
        cache.delete(key);
        holdings[gpu * SLICES + slice].remove(line);
      end else begin
        cache[key] = byte'(value);
        holdings[gpu * SLICES + slice].add(line);
      end
    endfunction

    function bit busy(int gpu, longint line);
      longint key = line * 8 + longint'(gpu);
      return outstanding.exists(key);
    endfunction

    // Request presented by a GPU: an eviction drops the line at once
    function void presented(sf_transaction transaction);
      longint key = transaction.line * 8 + longint'(transaction.requester);
      if (outstanding.exists(key)) begin
        bench_error($sformatf("testbench presented a second request of one GPU for one line: %s",
                              transaction.describe()));
      end
      outstanding[key] = transaction;
      if (transaction.command == CMD_EVICT) begin
        set_state(transaction.requester, transaction.line, 0);
      end
    endfunction

    function void accepted(sf_transaction transaction);
      if (transaction.command == CMD_RDS || transaction.command == CMD_RDO) begin
        pending_reads[transaction.line * 8 + longint'(transaction.requester)] = 1;
      end
    endfunction

    // Completion reaching its GPU, which takes its copy, checked against the others.
    // One for a request given up on a FLUSH is discarded and returns 0.
    function bit completed(sf_transaction transaction);
      longint key = transaction.line * 8 + longint'(transaction.requester);
      if (transaction.given_up) begin
        completions_discarded++;
        return 0;
      end
      if (outstanding.exists(key) && outstanding[key] == transaction) begin
        outstanding.delete(key);
        pending_reads.delete(key);
      end
      if (transaction.command == CMD_RDS || transaction.command == CMD_RDO) begin
        for (int g = 0; g < PEERS; g++) begin
          if (g != transaction.requester) begin
            if (state(g, transaction.line) == 2 ||
                (transaction.command == CMD_RDO && state(g, transaction.line) != 0)) begin
              bench_error($sformatf("%s granted while GPU %0d holds the line in state %0d", transaction.describe(),
                                    g, state(g, transaction.line)));
            end
          end
        end
        set_state(transaction.requester, transaction.line, transaction.command == CMD_RDO ? 2 : 1);
      end
      return 1;
    endfunction

    // a snoop waits while its GPU has a read of its line outstanding, unless a FLUSH released it
    function bit held(sf_snoop_record record);
      longint first_line;
      if (record.kind == KIND_FLUSH || record.released) begin
        return 0;
      end
      if (record.kind != KIND_BACK_INVALIDATE) begin
        return pending_reads.exists(line_of(record.address) * 8 + longint'(record.peer));
      end
      first_line = line_of(record.address);
      for (int line = 0; line < 4; line++) begin
        if (record.mask[line] && pending_reads.exists((first_line + longint'(line)) * 8 + longint'(record.peer))) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Snoop sampled at a cycle: it must have had a credit
    function void take(sf_snoop_record record, longint cycle);
      sf_peer target = peer[record.peer];
      if (target.credits <= 0) begin
        bench_error($sformatf("%s sent without a credit", record.describe()));
      end
      target.credits--;
      target.inbox.push_back(record);
      target.input_buffer.push_back(record);
      target.take_due.push_back(cycle + longint'(target.credit_delay));
    endfunction

    // Credit pulse sampled by the agent
    function void credit_sampled(int peer_number);
      peer[peer_number].credits++;
    endfunction

    // effect of a snoop on the GPU's cache when it answers
    function void apply(sf_snoop_record record);
      longint line = line_of(record.address);
      if (record.kind == KIND_FORWARD) begin
        record.data_supplied = state(record.peer, line) != 0;
        if (record.data_supplied) begin
          set_state(record.peer, line, 1);
        end
      end else if (record.kind == KIND_INVALIDATE) begin
        set_state(record.peer, line, 0);
      end else begin
        for (int l = 0; l < 4; l++) begin
          if (record.mask[l]) begin
            set_state(record.peer, line + longint'(l), 0);
          end
        end
      end
    endfunction

    // Core reset of the agent: what it took and has not completed will never complete
    function void core_reset();
      foreach (outstanding[key]) begin
        if (outstanding[key].accepted) begin
          outstanding[key].orphaned = 1;
        end
      end
    endfunction

    // FLUSH answered: the GPU gives up its orphaned requests and drops every line of this home
    function void flush(int gpu);
      longint keys[$];
      foreach (outstanding[key]) begin
        if (int'(key & 7) == gpu && outstanding[key].orphaned) begin
          keys.push_back(key);
        end
      end
      foreach (keys[k]) begin
        outstanding[keys[k]].given_up = 1;
        outstanding.delete(keys[k]);
        pending_reads.delete(keys[k]);
      end
      keys.delete();
      foreach (cache[key]) begin
        if (int'(key & 7) == gpu) begin
          keys.push_back(key);
        end
      end
      foreach (keys[k]) begin
        set_state(gpu, keys[k] >> 3, 0);
      end
      flushes_answered[gpu]++;
    endfunction

    // Choose the responses and credits driven in this cycle (sampled at cycle + 1)
    function void tick(longint cycle);
      for (int p = 0; p < PEERS; p++) begin
        sf_peer target = peer[p];
        int chosen = -1;
        response_valid[p] = 0;
        response_data[p] = 16'd0;
        response_record[p] = null;
        credit_pulse[p] = 0;

        // oldest snoop out of the input buffer, with its credit
        if (target.take_due.size() > 0 && target.take_due[0] <= cycle + 1 && !target.withhold_credits) begin
          sf_snoop_record record = target.input_buffer.pop_front();
          void'(target.take_due.pop_front());
          record.taken = 1;
          credit_pulse[p] = 1;
          if (record.kind == KIND_FLUSH) begin
            foreach (target.inbox[i]) begin
              target.inbox[i].released = 1;
            end
          end
        end

        // a FLUSH is answered only after every snoop ahead of it
        foreach (target.inbox[i]) begin
          sf_snoop_record record = target.inbox[i];
          if (record.due_cycle < 0 && !held(record)) begin
            record.due_cycle = cycle + longint'(random.range(target.response_delay_min, target.response_delay_max));
          end else if (record.due_cycle < 0 && !record.counted_held) begin
            record.counted_held = 1;
            snoops_held++;
          end
          if (record.taken && record.due_cycle >= 0 && record.due_cycle <= cycle + 1 && chosen < 0 &&
              (record.kind != KIND_FLUSH || i == 0)) begin
            chosen = i;
          end
        end
        if (chosen >= 0 && !target.withhold_responses) begin
          sf_snoop_record record = target.inbox[chosen];
          target.inbox.delete(chosen);
          if (record.kind == KIND_FLUSH) begin
            flush(p);
          end else begin
            apply(record);
          end
          response_valid[p] = 1;
          response_data[p] = {10'd0, record.data_supplied, 5'(record.entry)};
          response_record[p] = record;
          scoreboard.response_sampled(record, cycle + 1);
        end
      end
    endfunction

    function int snoops_waiting();
      int count = 0;
      for (int p = 0; p < PEERS; p++) begin
        count += peer[p].inbox.size();
      end
      return count;
    endfunction

    function int credits_waiting();
      int count = 0;
      for (int p = 0; p < PEERS; p++) begin
        count += peer[p].input_buffer.size();
      end
      return count;
    endfunction

    // Every copy is tracked by the settled filter, and every presence bit has its copy
    function void audit();
      foreach (cache[key]) begin
        int gpu = int'(key & 7);
        logic [7:0] presence = scoreboard.presence_of(key >> 3);
        if (!presence[gpu]) begin
          bench_error($sformatf("GPU %0d holds line 0x%011h that the filter does not track", gpu,
                                line_address(key >> 3)));
        end
      end
      for (int key = 0; key < SET_KEYS; key++) begin
        set_state_t entries = scoreboard.model.sets[key];
        for (int w = 0; w < WAYS; w++) begin
          if (entries[w].corrupt != 2'd2) begin
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
              if (entries[w].presence[bit_index]) begin
                longint sector = longint'({entries[w].tag, 8'(key % SETS), 2'(key / SETS)});
                longint line = sector * 4 + longint'(bit_index / 8);
                if (state(bit_index % 8, line) == 0) begin
                  bench_error($sformatf("filter tracks GPU %0d on line 0x%011h, which it does not hold",
                                        bit_index % 8, line_address(line)));
                end
              end
            end
          end
        end
      end
    endfunction
  endclass

endpackage
