// Scoreboard: transactions, observed snoops and completions, and their checks.
`timescale 1ns / 1ps
// Lookups of one set happen in an order that the ports do not always show, because
// the two channels meet at the slice in an order the specification leaves free. For
// every set the scoreboard keeps each lookup order that is still consistent with what
// the ports have shown (usually exactly one) and replays the reference model along it.
// An observation that no order explains is an error. Once one order remains, finished
// lookups at its head are retired into the model's set state and counters.
package sf_scoreboard_pkg;

  import sf_bench_pkg::*;
  import sf_reference_model_pkg::*;

  typedef class sf_transaction;

  // one snoop as the peer saw it
  class sf_snoop_record;
    int peer;
    int kind;
    logic [42:0] address;
    logic [3:0] mask;
    int requester;
    int entry;
    longint issue_cycle;
    longint response_cycle;
    bit data_supplied;
    sf_transaction owner;
    int set_key;
    longint due_cycle;

    // the peer's handling
    bit taken;
    bit released;
    bit counted_held;

    function new();
      response_cycle = -1;
      due_cycle = -1;
      owner = null;
      set_key = -1;
      data_supplied = 0;
      taken = 0;
      released = 0;
      counted_held = 0;
    endfunction

    function bit answered_before(longint cycle);
      return response_cycle >= 0 && response_cycle < cycle;
    endfunction

    function string describe();
      return $sformatf("snoop kind %0d to peer %0d address 0x%011h mask %b requester %0d entry %0d at cycle %0d",
                       kind, peer, address, mask, requester, entry, issue_cycle);
    endfunction
  endclass

  // one request from presentation to completion
  class sf_transaction;
    int serial;
    int channel;
    int requester;
    int command;
    logic [42:0] address;
    logic [15:0] transaction_id;
    longint line;
    longint sector;
    int slice;
    int set_index;
    int set_key;
    int line_index;
    logic [23:0] tag;
    longint present_cycle;
    longint accept_cycle;
    bit accepted;
    bit completed;
    longint completion_cycle;
    bit completion_forwarded;
    int completion_peer;
    sf_snoop_record snoops [PEERS];
    logic [7:0] snoop_mask;
    longint first_event_cycle;
    logic [1:0] inject_kind;
    logic [WAYS-1:0] fresh;
    int retire_rank;
    bit orphaned;
    bit given_up;

    function new(int channel_number, int gpu, int command_code, logic [42:0] byte_address,
                 logic [15:0] id);
      channel = channel_number;
      requester = gpu;
      command = command_code;
      address = {byte_address[42:7], 7'd0};
      transaction_id = id;
      line = line_of(address);
      sector = sector_of(address);
      slice = slice_of(address);
      set_index = set_of(address);
      set_key = set_key_of(address);
      line_index = line_in_sector(address);
      tag = tag_of(address);
      present_cycle = -1;
      accept_cycle = -1;
      accepted = 0;
      completed = 0;
      completion_cycle = -1;
      completion_forwarded = 0;
      completion_peer = 0;
      for (int p = 0; p < PEERS; p++) begin
        snoops[p] = null;
      end
      snoop_mask = 8'd0;
      first_event_cycle = -1;
      inject_kind = 2'd0;
      fresh = '0;
      retire_rank = -1;
      orphaned = 0;
      given_up = 0;
    endfunction

    function logic [63:0] word();
      return request_word(address, command, requester, transaction_id);
    endfunction

    function string describe();
      return $sformatf("request %0d (channel %0d ID 0x%04h GPU %0d command %0d address 0x%011h, accepted at cycle %0d)",
                       serial, channel, transaction_id, requester, command, address, accept_cycle);
    endfunction
  endclass

  // one candidate order of the lookups of a set not yet retired
  class sf_hypothesis;
    sf_transaction order[$];
    outcome_t outcomes[$];
    set_state_t state;
    sf_snoop_record matched[$];

    function sf_hypothesis copy();
      sf_hypothesis other = new();
      other.order = order;
      other.outcomes = outcomes;
      other.state = state;
      return other;
    endfunction
  endclass

  class sf_set_window;
    int key;
    sf_hypothesis hypotheses[$];
    sf_snoop_record back_invalidations[$];

    function new(int set_key);
      sf_hypothesis empty = new();
      key = set_key;
      hypotheses.push_back(empty);
    endfunction
  endclass

  class sf_scoreboard;
    sf_reference_model model;
    sf_set_window windows [SET_KEYS];
    bit active [int];
    sf_transaction by_id [int];
    sf_transaction finished [int];
    sf_transaction by_line [longint];
    sf_snoop_record live[$];
    int revisit_key[$];
    longint revisit_cycle[$];
    int serial_counter;
    int hypothesis_limit;
    int most_hypotheses;
    longint now;

    // injection armed per slice by the test
    bit inject_armed [SLICES];
    logic [1:0] inject_kind [SLICES];

    // statistics over a window of accept cycles
    longint statistics_from;
    longint statistics_to;
    int statistics_requests;
    int statistics_snooping;
    int statistics_victims;
    int snoops_seen;
    int completions_seen;
    longint last_snoop_cycle;
    int retired_count;

    // a FLUSH is owed to each peer after every core reset, power-on included
    bit flush_due [PEERS];
    int snoops_to [PEERS];

    function new(sf_reference_model reference);
      model = reference;
      for (int key = 0; key < SET_KEYS; key++) begin
        windows[key] = null;
      end
      serial_counter = 0;
      now = 0;
      hypothesis_limit = 64;
      most_hypotheses = 1;
      for (int s = 0; s < SLICES; s++) begin
        inject_armed[s] = 0;
        inject_kind[s] = 2'd0;
      end
      statistics_from = 0;
      statistics_to = 0;
      statistics_requests = 0;
      statistics_snooping = 0;
      statistics_victims = 0;
      snoops_seen = 0;
      completions_seen = 0;
      last_snoop_cycle = -1;
      retired_count = 0;
      for (int p = 0; p < PEERS; p++) begin
        flush_due[p] = 1;
        snoops_to[p] = 0;
      end
    endfunction

    function sf_set_window window(int key);
      if (windows[key] == null) begin
        windows[key] = new(key);
        windows[key].hypotheses[0].state = model.sets[key];
      end
      return windows[key];
    endfunction

    function longint victim_sector(int key, logic [23:0] victim_tag);
      return longint'({victim_tag, 8'(key % SETS), 2'(key / SETS)});
    endfunction

    // Request accepted by the agent
    function void accept(sf_transaction transaction, longint cycle);
      int id_key;
      longint line_key;
      transaction.accepted = 1;
      transaction.accept_cycle = cycle;
      transaction.serial = serial_counter;
      serial_counter++;
      model.count_requests++;
      if (inject_armed[transaction.slice] &&
          (transaction.command == CMD_RDS || transaction.command == CMD_RDO)) begin
        transaction.inject_kind = inject_kind[transaction.slice];
        inject_armed[transaction.slice] = 0;
        model.inject[0] = 1'b0;
      end
      id_key = transaction.channel * 65536 + int'(transaction.transaction_id);
      if (by_id.exists(id_key)) begin
        bench_error($sformatf("testbench reused an outstanding transaction ID: %s", transaction.describe()));
      end
      by_id[id_key] = transaction;
      line_key = transaction.line * 8 + longint'(transaction.requester);
      if (by_line.exists(line_key)) begin
        bench_error($sformatf("testbench sent two requests of one GPU for one line: %s", transaction.describe()));
      end
      by_line[line_key] = transaction;
      insert(window(transaction.set_key), transaction);
      active[transaction.set_key] = 1;
    endfunction

    // Add a lookup to every order at each place the ports allow
    function void insert(sf_set_window set_window, sf_transaction transaction);
      sf_hypothesis result[$];
      sf_hypothesis candidate;
      int first_place;
      string reason;
      foreach (set_window.hypotheses[h]) begin
        sf_hypothesis current = set_window.hypotheses[h];
        first_place = 0;
        foreach (current.order[i]) begin
          if (current.order[i].channel == transaction.channel || current.order[i].first_event_cycle >= 0) begin
            first_place = i + 1;
          end
        end
        for (int place = first_place; place < current.order.size(); place++) begin
          candidate = current.copy();
          candidate.order.insert(place, transaction);
          replay(set_window, candidate);
          reason = check(set_window, candidate);
          if (reason == "") begin
            result.push_back(candidate);
          end
        end
        append(current, transaction);
        result.push_back(current);
      end
      set_window.hypotheses = result;
      if (result.size() > most_hypotheses) begin
        most_hypotheses = result.size();
      end
      if (result.size() > hypothesis_limit) begin
        bench_error($sformatf("set %0d has %0d candidate lookup orders; the testbench cannot follow it",
                              set_window.key, result.size()));
      end
      if (result.size() == 1 && transaction.accept_cycle >= statistics_from && transaction.accept_cycle < statistics_to) begin
        statistics_requests++;
        if (result[0].outcomes[$].targets != 8'd0) begin
          statistics_snooping++;
        end
        if (result[0].outcomes[$].victim_valid) begin
          statistics_victims++;
        end
      end
    endfunction

    function void append(sf_hypothesis hypothesis, sf_transaction transaction);
      outcome_t outcome;
      outcome = model.lookup(hypothesis.state, transaction.command, transaction.requester, transaction.tag,
                             transaction.line_index, transaction.inject_kind, transaction.fresh);
      hypothesis.order.push_back(transaction);
      hypothesis.outcomes.push_back(outcome);
    endfunction

    function void replay(sf_set_window set_window, sf_hypothesis hypothesis);
      set_state_t state;
      outcome_t outcome;
      state = model.sets[set_window.key];
      hypothesis.outcomes.delete();
      foreach (hypothesis.order[i]) begin
        sf_transaction transaction = hypothesis.order[i];
        outcome = model.lookup(state, transaction.command, transaction.requester, transaction.tag,
                               transaction.line_index, transaction.inject_kind, transaction.fresh);
        hypothesis.outcomes.push_back(outcome);
      end
      hypothesis.state = state;
    endfunction

    function bit answered_all(sf_transaction transaction, outcome_t outcome, longint cycle);
      for (int p = 0; p < PEERS; p++) begin
        if (outcome.targets[p]) begin
          if (transaction.snoops[p] == null) begin
            return 0;
          end
          if (!transaction.snoops[p].answered_before(cycle)) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function bit victim_answered(sf_hypothesis hypothesis, int position, outcome_t outcome, longint cycle);
      logic [7:0] holders = any_line(outcome.victim_presence);
      for (int p = 0; p < PEERS; p++) begin
        if (holders[p]) begin
          if (hypothesis.matched[position * PEERS + p] == null) begin
            return 0;
          end
          if (!hypothesis.matched[position * PEERS + p].answered_before(cycle)) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // Everything observed so far against one order; empty when consistent
    function string check(sf_set_window set_window, sf_hypothesis hypothesis);
      hypothesis.matched.delete();
      foreach (hypothesis.order[i]) begin
        for (int p = 0; p < PEERS; p++) begin
          hypothesis.matched.push_back(null);
        end
      end

      // back-invalidations to the victims of this order
      foreach (set_window.back_invalidations[k]) begin
        sf_snoop_record record = set_window.back_invalidations[k];
        int found = -1;
        foreach (hypothesis.order[i]) begin
          outcome_t outcome = hypothesis.outcomes[i];
          if (found < 0 && outcome.victim_valid &&
              victim_sector(set_window.key, outcome.victim_tag) == sector_of(record.address) &&
              any_line(outcome.victim_presence)[record.peer] &&
              hypothesis.matched[i * PEERS + record.peer] == null) begin
            found = i;
          end
        end
        if (found < 0) begin
          return $sformatf("no lookup evicted a sector for this %s", record.describe());
        end
        if (peer_mask(hypothesis.outcomes[found].victim_presence, record.peer) != record.mask) begin
          return $sformatf("%s, expected mask %b (victim of %s)", record.describe(),
                           peer_mask(hypothesis.outcomes[found].victim_presence, record.peer),
                           hypothesis.order[found].describe());
        end
        hypothesis.matched[found * PEERS + record.peer] = record;
      end

      foreach (hypothesis.order[i]) begin
        sf_transaction transaction = hypothesis.order[i];
        outcome_t outcome = hypothesis.outcomes[i];
        longint first_event = transaction.first_event_cycle;
        longint victim_first;
        logic [7:0] holders;

        // snoops of the transaction
        for (int p = 0; p < PEERS; p++) begin
          sf_snoop_record record = transaction.snoops[p];
          if (record != null) begin
            if (!outcome.targets[p]) begin
              return $sformatf("unexpected %s for %s (expected targets %b, sharers before %b, hit %0d)",
                               record.describe(), transaction.describe(), outcome.targets, outcome.sharers,
                               outcome.hit);
            end
            if ((record.kind == KIND_FORWARD) != outcome.forward ||
                (record.kind == KIND_INVALIDATE) != outcome.invalidate) begin
              return $sformatf("wrong kind in %s for %s", record.describe(), transaction.describe());
            end
          end
        end

        // completion
        if (transaction.completed) begin
          bit expected_forwarded = 0;
          int expected_peer = 0;
          if (transaction.snoop_mask != outcome.targets) begin
            return $sformatf("%s completed at cycle %0d with snoops to %b, expected snoops to %b (sharers before %b, hit %0d)",
                             transaction.describe(), transaction.completion_cycle, transaction.snoop_mask,
                             outcome.targets, outcome.sharers, outcome.hit);
          end
          if (!answered_all(transaction, outcome, transaction.completion_cycle)) begin
            return $sformatf("%s completed at cycle %0d before every response was in",
                             transaction.describe(), transaction.completion_cycle);
          end
          if (outcome.forward) begin
            int target = lowest_one8(outcome.targets);
            if (transaction.snoops[target].data_supplied) begin
              expected_forwarded = 1;
              expected_peer = target;
            end
          end
          if (transaction.completion_forwarded != expected_forwarded || transaction.completion_peer != expected_peer) begin
            return $sformatf("%s completed with forwarded %0d peer %0d, expected forwarded %0d peer %0d",
                             transaction.describe(), transaction.completion_forwarded, transaction.completion_peer,
                             expected_forwarded, expected_peer);
          end
        end

        // older entries on the line or sector retire first
        if (first_event >= 0) begin
          for (int j = 0; j < i; j++) begin
            sf_transaction older = hypothesis.order[j];
            outcome_t older_outcome = hypothesis.outcomes[j];
            if (older_outcome.targets != 8'd0 && older.line == transaction.line &&
                !answered_all(older, older_outcome, first_event)) begin
              return $sformatf("%s snooped or completed at cycle %0d while older %s on its line still had snoops in flight",
                               transaction.describe(), first_event, older.describe());
            end
            if (older_outcome.victim_valid && victim_sector(set_window.key, older_outcome.victim_tag) == transaction.sector &&
                !victim_answered(hypothesis, j, older_outcome, first_event)) begin
              return $sformatf("%s snooped or completed at cycle %0d before the back-invalidation of its sector by older %s was answered",
                               transaction.describe(), first_event, older.describe());
            end
          end
        end

        // back-invalidations wait for older entries on their sector
        if (outcome.victim_valid) begin
          victim_first = -1;
          holders = any_line(outcome.victim_presence);
          for (int p = 0; p < PEERS; p++) begin
            sf_snoop_record record = hypothesis.matched[i * PEERS + p];
            if (holders[p] && record != null) begin
              if (victim_first < 0 || record.issue_cycle < victim_first) begin
                victim_first = record.issue_cycle;
              end
            end
          end
          if (victim_first >= 0) begin
            for (int j = 0; j < i; j++) begin
              sf_transaction older = hypothesis.order[j];
              outcome_t older_outcome = hypothesis.outcomes[j];
              if (older_outcome.targets != 8'd0 && older.sector == victim_sector(set_window.key, outcome.victim_tag) &&
                  !answered_all(older, older_outcome, victim_first)) begin
                return $sformatf("back-invalidation from %s sent at cycle %0d while older %s had snoops in flight on the sector",
                                 transaction.describe(), victim_first, older.describe());
              end
              if (older_outcome.victim_valid && older_outcome.victim_tag == outcome.victim_tag &&
                  !victim_answered(hypothesis, j, older_outcome, victim_first)) begin
                return $sformatf("back-invalidation from %s sent at cycle %0d before the older one of the sector was answered",
                                 transaction.describe(), victim_first);
              end
            end
          end
        end
      end
      return "";
    endfunction

    // Keep the orders that explain every observation of the set
    function void evaluate(int key, string observation);
      sf_set_window set_window = window(key);
      sf_hypothesis kept[$];
      string first_reason;
      string reason;
      first_reason = "";
      foreach (set_window.hypotheses[h]) begin
        reason = check(set_window, set_window.hypotheses[h]);
        if (reason == "") begin
          kept.push_back(set_window.hypotheses[h]);
        end else if (first_reason == "") begin
          first_reason = reason;
        end
      end
      if (kept.size() == 0) begin
        bench_error($sformatf("%s: %s", observation, first_reason));
        return;
      end
      set_window.hypotheses = kept;
      try_retire(key);
    endfunction

    // Retire finished lookups at the head of a settled order
    function void try_retire(int key);
      sf_set_window set_window = window(key);
      sf_hypothesis hypothesis;
      sf_transaction head;
      outcome_t outcome;
      set_state_t state;
      logic [7:0] holders;
      bit head_done;
      if (set_window.hypotheses.size() != 1) begin
        merge(key);
      end
      if (set_window.hypotheses.size() != 1) begin
        return;
      end
      hypothesis = set_window.hypotheses[0];
      while (hypothesis.order.size() > 0 && hypothesis.matched.size() >= PEERS) begin
        head = hypothesis.order[0];
        outcome = hypothesis.outcomes[0];
        head_done = head.completed;
        holders = outcome.victim_valid ? any_line(outcome.victim_presence) : 8'd0;
        for (int p = 0; p < PEERS; p++) begin
          if (holders[p]) begin
            if (hypothesis.matched[p] == null) begin
              head_done = 0;
            end else if (!hypothesis.matched[p].answered_before(now)) begin
              head_done = 0;
            end
          end
        end
        if (!head_done) begin
          break;
        end
        state = model.sets[key];
        outcome = model.lookup(state, head.command, head.requester, head.tag, head.line_index, head.inject_kind,
                               head.fresh);
        model.sets[key] = state;
        model.retire(head.slice, head.set_index, outcome);
        head.retire_rank = retired_count;
        retired_count++;
        for (int p = 0; p < PEERS; p++) begin
          if (hypothesis.matched[p] != null) begin
            foreach (set_window.back_invalidations[k]) begin
              if (set_window.back_invalidations[k] == hypothesis.matched[p]) begin
                set_window.back_invalidations.delete(k);
                break;
              end
            end
          end
        end
        hypothesis.order.pop_front();
        hypothesis.outcomes.pop_front();
        for (int p = 0; p < PEERS; p++) begin
          void'(hypothesis.matched.pop_front());
        end
      end
      if (hypothesis.order.size() == 0 && set_window.back_invalidations.size() == 0) begin
        active.delete(key);
      end
    endfunction

    // every lookup of an order has finished, with its back-invalidations answered
    function bit all_finished(sf_hypothesis hypothesis);
      if (hypothesis.matched.size() < hypothesis.order.size() * PEERS) begin
        return 0;
      end
      foreach (hypothesis.order[i]) begin
        logic [7:0] holders;
        if (!hypothesis.order[i].completed) begin
          return 0;
        end
        holders = hypothesis.outcomes[i].victim_valid ? any_line(hypothesis.outcomes[i].victim_presence) : 8'd0;
        for (int p = 0; p < PEERS; p++) begin
          if (holders[p]) begin
            if (hypothesis.matched[i * PEERS + p] == null) begin
              return 0;
            end
            if (!hypothesis.matched[i * PEERS + p].answered_before(now)) begin
              return 0;
            end
          end
        end
      end
      return 1;
    endfunction

    // what an order leaves in the registers: hits, corrected, uncorrectable, first error way
    function void register_effect(sf_hypothesis hypothesis, output int hits, output int corrected,
                                  output int uncorrectable, output int first_error);
      hits = 0;
      corrected = 0;
      uncorrectable = 0;
      first_error = -1;
      foreach (hypothesis.outcomes[i]) begin
        outcome_t outcome = hypothesis.outcomes[i];
        hits += int'(outcome.hit);
        corrected += int'(outcome.err_corrected);
        uncorrectable += int'(outcome.err_uncorrectable);
        if (first_error < 0 && (outcome.err_corrected || outcome.err_uncorrectable)) begin
          first_error = int'(outcome.err_way) * 2 + int'(outcome.err_uncorrectable);
        end
      end
    endfunction

    // Orders that the ports cannot tell apart and that leave the same filter state are
    // merged; where they differ in counts, the model accepts the range of counts
    function void merge(int key);
      sf_set_window set_window = window(key);
      int hits [$];
      int corrected [$];
      int uncorrectable [$];
      int first_error [$];
      int value [4];
      foreach (set_window.hypotheses[h]) begin
        if (!all_finished(set_window.hypotheses[h])) begin
          return;
        end
        if (set_window.hypotheses[h].state != set_window.hypotheses[0].state) begin
          return;
        end
      end
      foreach (set_window.hypotheses[h]) begin
        register_effect(set_window.hypotheses[h], value[0], value[1], value[2], value[3]);
        hits.push_back(value[0]);
        corrected.push_back(value[1]);
        uncorrectable.push_back(value[2]);
        first_error.push_back(value[3]);
      end
      model.widen(hits.min()[0] - hits[0], hits.max()[0] - hits[0], corrected.min()[0] - corrected[0],
                  corrected.max()[0] - corrected[0], uncorrectable.min()[0] - uncorrectable[0],
                  uncorrectable.max()[0] - uncorrectable[0], first_error.min()[0] != first_error.max()[0]);
      while (set_window.hypotheses.size() > 1) begin
        void'(set_window.hypotheses.pop_back());
      end
    endfunction

    function bit live_overlap(sf_snoop_record first, sf_snoop_record second);
      if (first.kind == KIND_BACK_INVALIDATE || second.kind == KIND_BACK_INVALIDATE) begin
        return sector_of(first.address) == sector_of(second.address);
      end
      return line_of(first.address) == line_of(second.address);
    endfunction

    function bit same_group(sf_snoop_record first, sf_snoop_record second);
      if (first.kind == KIND_BACK_INVALIDATE || second.kind == KIND_BACK_INVALIDATE) begin
        return first.kind == second.kind && first.address == second.address;
      end
      return first.owner != null && first.owner == second.owner;
    endfunction

    // Snoop sampled by a peer
    function sf_snoop_record observe_snoop(int peer, logic [63:0] word, longint cycle);
      sf_snoop_record record = new();
      sf_snoop_record kept[$];
      sf_transaction owner;
      longint line_key;
      string text;
      record.peer = peer;
      record.address = word[42:0];
      record.kind = int'(word[44:43]);
      record.mask = word[48:45];
      record.entry = int'(word[53:49]);
      record.requester = int'(word[56:54]);
      record.issue_cycle = cycle;
      snoops_seen++;
      snoops_to[peer]++;
      text = record.describe();
      if (word[63:57] != 7'd0) begin
        bench_error($sformatf("nonzero reserved bits in %s: word 0x%016h", text, word));
      end

      // keep only snoops whose responses the agent may not have counted yet
      foreach (live[k]) begin
        if (live[k].response_cycle < 0 || live[k].response_cycle >= cycle) begin
          kept.push_back(live[k]);
        end
      end
      live = kept;

      // exactly one FLUSH per peer after each core reset, before any other snoop
      if (record.kind == KIND_FLUSH) begin
        if (word != FLUSH_WORD) begin
          bench_error($sformatf("malformed FLUSH: %s, word 0x%016h", text, word));
        end
        if (!flush_due[peer]) begin
          bench_error($sformatf("%s: FLUSH without a core reset since the last one", text));
        end
        flush_due[peer] = 0;
        model.flush_sampled();
        live.push_back(record);
        return record;
      end
      if (flush_due[peer]) begin
        bench_error($sformatf("%s sent before the FLUSH that must follow the core reset", text));
        flush_due[peer] = 0;
      end
      if (record.entry >= ENTRIES || record.entry / 6 != slice_of(record.address)) begin
        bench_error($sformatf("entry index outside the six of slice %0d in %s", slice_of(record.address), text));
      end
      last_snoop_cycle = cycle;

      if (record.kind == KIND_FORWARD || record.kind == KIND_INVALIDATE) begin
        if (record.address[6:0] != 7'd0 || record.mask != 4'd0) begin
          bench_error($sformatf("malformed line snoop: %s", text));
        end
        line_key = line_of(record.address) * 8 + longint'(record.requester);
        owner = by_line.exists(line_key) ? by_line[line_key] : null;
        if (owner == null) begin
          bench_error($sformatf("%s matches no outstanding request", text));
        end else if (owner.snoops[peer] != null) begin
          bench_error($sformatf("second %s for %s", text, owner.describe()));
        end else begin
          for (int p = 0; p < PEERS; p++) begin
            if (owner.snoops[p] != null && owner.snoops[p].entry != record.entry) begin
              bench_error($sformatf("%s carries another entry than %s of the same request", text,
                                    owner.snoops[p].describe()));
            end
          end
          record.owner = owner;
          owner.snoops[peer] = record;
          owner.snoop_mask[peer] = 1'b1;
          if (owner.first_event_cycle < 0) begin
            owner.first_event_cycle = cycle;
          end
        end
      end else if (record.kind == KIND_BACK_INVALIDATE) begin
        if (record.address[8:0] != 9'd0 || record.requester != 0 || record.mask == 4'd0) begin
          bench_error($sformatf("malformed back-invalidation: %s", text));
        end
        record.set_key = set_key_of(record.address);
        begin
          sf_set_window target = window(record.set_key);
          target.back_invalidations.push_back(record);
        end
        active[record.set_key] = 1;
      end

      // one entry per group, and never two entries in flight on one line or sector
      foreach (live[k]) begin
        if (live[k].kind == KIND_FLUSH) begin
          continue;
        end
        if (live[k].entry == record.entry && !same_group(live[k], record)) begin
          bench_error($sformatf("%s reuses the entry of %s, which is still waiting for its response", text,
                                live[k].describe()));
        end
        if (live[k].entry != record.entry && live_overlap(live[k], record)) begin
          bench_error($sformatf("%s overlaps %s, which is still waiting for its response", text, live[k].describe()));
        end
      end
      live.push_back(record);

      if (record.owner != null) begin
        evaluate(record.owner.set_key, text);
      end else if (record.kind == KIND_BACK_INVALIDATE) begin
        evaluate(record.set_key, text);
      end
      return record;
    endfunction

    // Completion sampled by the fabric
    function sf_transaction observe_completion(int channel, logic [63:0] word, longint cycle);
      int id_key;
      sf_transaction transaction;
      int status;
      int expected_status;
      string text;
      completions_seen++;
      text = $sformatf("completion 0x%016h on channel %0d at cycle %0d", word, channel, cycle);
      if (word[63:27] != 37'd0) begin
        bench_error($sformatf("nonzero reserved bits in %s", text));
      end
      id_key = channel * 65536 + int'(word[15:0]);
      if (!by_id.exists(id_key)) begin
        if (finished.exists(id_key)) begin
          bench_error($sformatf("%s repeats the completion of %s, completed at cycle %0d", text,
                                finished[id_key].describe(), finished[id_key].completion_cycle));
        end else if (by_id.exists((1 - channel) * 65536 + int'(word[15:0]))) begin
          bench_error($sformatf("%s belongs to %s on the other channel", text,
                                by_id[(1 - channel) * 65536 + int'(word[15:0])].describe()));
        end else begin
          bench_error($sformatf("%s has no outstanding request", text));
        end
        return null;
      end
      transaction = by_id[id_key];
      status = int'(word[22:21]);
      case (transaction.command)
        CMD_RDS: expected_status = STATUS_SHARED;
        CMD_RDO: expected_status = STATUS_EXCLUSIVE;
        CMD_EVICT: expected_status = STATUS_EVICTED;
        default: expected_status = STATUS_ERROR;
      endcase
      if (int'(word[18:16]) != transaction.requester || int'(word[20:19]) != transaction.command ||
          status != expected_status) begin
        bench_error($sformatf("%s for %s: requester %0d command %0d status %0d, expected status %0d", text,
                              transaction.describe(), word[18:16], word[20:19], status, expected_status));
      end
      if (!word[23] && word[26:24] != 3'd0) begin
        bench_error($sformatf("%s names a peer without forwarding", text));
      end
      for (int r = 0; r < PEERS; r++) begin
        longint other_key = transaction.line * 8 + longint'(r);
        if (r != transaction.requester && by_line.exists(other_key)) begin
          sf_transaction older = by_line[other_key];
          if (older.channel == channel && older.accept_cycle < transaction.accept_cycle) begin
            bench_error($sformatf("%s for %s overtakes older %s on the same line and channel", text,
                                  transaction.describe(), older.describe()));
          end
        end
      end
      transaction.completed = 1;
      transaction.completion_cycle = cycle;
      transaction.completion_forwarded = word[23];
      transaction.completion_peer = int'(word[26:24]);
      if (transaction.first_event_cycle < 0) begin
        transaction.first_event_cycle = cycle;
      end
      by_id.delete(id_key);
      finished[id_key] = transaction;
      by_line.delete(transaction.line * 8 + longint'(transaction.requester));
      evaluate(transaction.set_key, $sformatf("%s for %s", text, transaction.describe()));
      return transaction;
    endfunction

    // Response driven by a peer, sampled by the agent at the given cycle
    function void response_sampled(sf_snoop_record record, longint cycle);
      int key;
      record.response_cycle = cycle;
      key = record.owner != null ? record.owner.set_key : record.set_key;
      if (key >= 0 && windows[key] != null) begin
        revisit_key.push_back(key);
        revisit_cycle.push_back(cycle + 1);
      end
    endfunction

    function void tick(longint cycle);
      now = cycle;
      while (revisit_cycle.size() > 0 && revisit_cycle[0] <= cycle) begin
        try_retire(revisit_key[0]);
        void'(revisit_key.pop_front());
        void'(revisit_cycle.pop_front());
      end
    endfunction

    // Core reset: every lookup in flight is lost, the filter starts empty
    function void core_reset();
      foreach (active[key]) begin
        windows[key] = null;
      end
      for (int key = 0; key < SET_KEYS; key++) begin
        windows[key] = null;
      end
      active.delete();
      by_id.delete();
      finished.delete();
      by_line.delete();
      revisit_key.delete();
      revisit_cycle.delete();
      for (int s = 0; s < SLICES; s++) begin
        inject_armed[s] = 0;
      end
      for (int p = 0; p < PEERS; p++) begin
        flush_due[p] = 1;
      end
      model.core_reset();
    endfunction

    // An uncorrectable word that the registers showed after its set settled. The lookup
    // that found it missed, and the word stays in its way until the way is written again.
    function void uncorrectable_found(int slice, int set_index, int way);
      int key = slice * SETS + set_index;
      model.uncorrectable_found(slice, set_index, way);
      model.sets[key][way].corrupt = 2'd2;
      windows[key] = null;
    endfunction

    function bit flushes_sent();
      for (int p = 0; p < PEERS; p++) begin
        if (flush_due[p]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int outstanding();
      return by_id.size();
    endfunction

    function bit snoops_answered(longint cycle);
      foreach (live[k]) begin
        if (!live[k].answered_before(cycle)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Nothing in flight and every set settled
    function bit settled(longint cycle);
      int keys[$];
      if (by_id.size() != 0 || !snoops_answered(cycle)) begin
        return 0;
      end
      foreach (active[key]) begin
        keys.push_back(key);
      end
      foreach (keys[k]) begin
        try_retire(keys[k]);
      end
      return active.size() == 0;
    endfunction

    // What is left in the sets once the agent is quiet
    function void report_unsettled(longint cycle);
      foreach (active[key]) begin
        sf_set_window set_window = window(key);
        if (set_window.hypotheses.size() != 1) begin
          bench_error($sformatf("set %0d: %0d lookup orders are still possible at the end", key,
                                set_window.hypotheses.size()));
          foreach (set_window.hypotheses[h]) begin
            string text = "";
            foreach (set_window.hypotheses[h].order[i]) begin
              text = {text, $sformatf(" %0d", set_window.hypotheses[h].order[i].serial)};
            end
            $display("  order%s: finished %0d, same state %0d", text, all_finished(set_window.hypotheses[h]),
                     set_window.hypotheses[h].state == set_window.hypotheses[0].state);
          end
          foreach (set_window.hypotheses[0].order[i]) begin
            $display("  %s", set_window.hypotheses[0].order[i].describe());
          end
        end else if (set_window.hypotheses[0].order.size() > 0) begin
          sf_hypothesis hypothesis = set_window.hypotheses[0];
          outcome_t outcome = hypothesis.outcomes[0];
          if (!hypothesis.order[0].completed) begin
            bench_error($sformatf("%s never completed", hypothesis.order[0].describe()));
          end else if (outcome.victim_valid) begin
            bench_error($sformatf("back-invalidation of sector 0x%09h (presence %08h) from %s was not sent or not answered",
                                  victim_sector(key, outcome.victim_tag), outcome.victim_presence,
                                  hypothesis.order[0].describe()));
          end
        end else if (set_window.back_invalidations.size() > 0) begin
          bench_error($sformatf("unexplained %s", set_window.back_invalidations[0].describe()));
        end
      end
    endfunction

    // Presence of a line in the settled model (double-bit errors hold nothing)
    function logic [7:0] presence_of(longint line);
      logic [42:0] address = line_address(line);
      set_state_t state = model.sets[set_key_of(address)];
      for (int w = 0; w < WAYS; w++) begin
        if (state[w].corrupt != 2'd2 && state[w].presence != 32'd0 && state[w].tag == tag_of(address)) begin
          return state[w].presence[line_in_sector(address) * 8 +: 8];
        end
      end
      return 8'd0;
    endfunction
  endclass

endpackage
