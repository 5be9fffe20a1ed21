// Fabric side of the two request channels: directed and generated requests.
`timescale 1ns / 1ps
// Each channel presents one request at a time and holds it until the agent accepts
// it. Directed requests wait in a queue until their earliest cycle; when the queue
// is empty the generator may make one. Generated requests follow the GPUs' own
// rules: a read only for a line the GPU does not hold, an eviction only for a line
// it holds, and one request per GPU and line at a time.
package sf_fabric_driver_pkg;

  import sf_bench_pkg::*;
  import sf_scoreboard_pkg::*;
  import sf_peer_model_pkg::*;

  class sf_channel;
    sf_transaction queue[$];
    longint not_before[$];
    bit valid;
    sf_transaction current;
    bit generate_requests;
    int slices[$];
    bit alternate;
    int next_slice;
    int gpus[$];
    int idle_percent;
    int accepted;
    int empty_cycles;
    int stalled_cycles;
    int stalled_behind_line;

    function new();
      valid = 0;
      current = null;
      generate_requests = 0;
      slices = '{0, 1, 2, 3};
      alternate = 0;
      next_slice = 0;
      gpus = '{0, 1, 2, 3, 4, 5, 6, 7};
      idle_percent = 0;
      accepted = 0;
      empty_cycles = 0;
      stalled_cycles = 0;
      stalled_behind_line = 0;
    endfunction
  endclass

  class sf_fabric_driver;
    sf_random random;
    sf_scoreboard scoreboard;
    sf_peers peers;
    sf_channel channel [2];
    longint working_set [SLICES][$];
    int percent_rds;
    int percent_rdo;
    int percent_evict;
    int shared_target_percent;
    longint fixed_line;
    bit cross_channel_exclusive;
    bit cross_channel_single;
    int set_outstanding [2][SET_KEYS];
    bit id_in_use [int];
    int line_in_flight [longint];
    int sector_outstanding [longint];
    logic [15:0] next_id [2];

    function new(sf_random generator, sf_scoreboard board, sf_peers peer_models);
      random = generator;
      scoreboard = board;
      peers = peer_models;
      for (int c = 0; c < 2; c++) begin
        channel[c] = new();
        next_id[c] = 16'(c * 16'h4000 + 16'h0100);
        for (int key = 0; key < SET_KEYS; key++) begin
          set_outstanding[c][key] = 0;
        end
      end
      percent_rds = 50;
      percent_rdo = 25;
      percent_evict = 25;
      shared_target_percent = 0;
      fixed_line = -1;
      cross_channel_exclusive = 1;
      cross_channel_single = 0;
    endfunction

    // Working set of random sectors, spread evenly over the slices
    function void random_working_set(int sets_per_slice, int sectors_per_set);
      int sets[$];
      for (int s = 0; s < SLICES; s++) begin
        working_set[s].delete();
        sets.delete();
        while (sets.size() < sets_per_slice) begin
          int candidate = random.below(SETS);
          bit seen = 0;
          foreach (sets[i]) begin
            if (sets[i] == candidate) begin
              seen = 1;
            end
          end
          if (!seen) begin
            sets.push_back(candidate);
          end
        end
        foreach (sets[i]) begin
          for (int t = 0; t < sectors_per_set; t++) begin
            logic [23:0] tag = 24'(random.next32());
            working_set[s].push_back(sector_of(make_address(s, sets[i], tag, 0)));
          end
        end
      end
    endfunction

    // Working set of sectors at random sets, as a large address range spreads
    function void scattered_working_set(int sectors_per_slice);
      for (int s = 0; s < SLICES; s++) begin
        working_set[s].delete();
        for (int i = 0; i < sectors_per_slice; i++) begin
          logic [23:0] tag = 24'(random.next32());
          working_set[s].push_back(sector_of(make_address(s, random.below(SETS), tag, 0)));
        end
      end
    endfunction

    function logic [15:0] allocate_id(int channel_number);
      logic [15:0] id;
      do begin
        id = next_id[channel_number];
        next_id[channel_number] = next_id[channel_number] + 16'd1;
      end while (id_in_use.exists(channel_number * 65536 + int'(id)));
      return id;
    endfunction

    // Directed request, presented no earlier than the given cycle
    function sf_transaction push(int channel_number, int gpu, int command, logic [42:0] address, longint earliest);
      sf_transaction transaction = new(channel_number, gpu, command, address, 16'd0);
      channel[channel_number].queue.push_back(transaction);
      channel[channel_number].not_before.push_back(earliest);
      return transaction;
    endfunction

    function sf_transaction make_random(int channel_number);
      sf_channel source = channel[channel_number];
      int slice;
      int command;
      int gpu;
      int roll;
      longint line;
      longint sector;
      int key;
      logic [42:0] target;
      logic [15:0] id;
      sf_transaction transaction;
      if (random.chance(source.idle_percent)) begin
        return null;
      end
      slice = source.alternate ? source.slices[source.next_slice] : source.slices[random.below(source.slices.size())];
      for (int attempt = 0; attempt < 24; attempt++) begin
        roll = random.below(100);
        if (roll < percent_rds) begin
          command = CMD_RDS;
        end else if (roll < percent_rds + percent_rdo) begin
          command = CMD_RDO;
        end else if (roll < percent_rds + percent_rdo + percent_evict) begin
          command = CMD_EVICT;
        end else begin
          command = CMD_RESERVED;
        end
        gpu = source.gpus[random.below(source.gpus.size())];
        if (command == CMD_EVICT) begin
          if (peers.holdings[gpu * SLICES + slice].size() == 0) begin
            continue;
          end
          line = peers.holdings[gpu * SLICES + slice].pick(random);
        end else if (fixed_line >= 0) begin
          line = fixed_line;
          if (command != CMD_RESERVED && peers.state(gpu, line) != 0) begin
            continue;
          end
        end else begin
          int other = random.below(PEERS);
          if (command != CMD_RESERVED && other != gpu && random.chance(shared_target_percent) &&
              peers.holdings[other * SLICES + slice].size() > 0) begin
            line = peers.holdings[other * SLICES + slice].pick(random);
            if (line_in_flight.exists(line)) begin
              continue;
            end
          end else begin
            sector = working_set[slice][random.below(working_set[slice].size())];
            line = sector * 4 + longint'(random.below(4));
          end
          if (command != CMD_RESERVED && peers.state(gpu, line) != 0) begin
            continue;
          end
        end
        if (peers.busy(gpu, line)) begin
          continue;
        end
        key = set_key_of(line_address(line));
        if (cross_channel_exclusive && set_outstanding[1 - channel_number][key] > 0) begin
          continue;
        end
        if (cross_channel_single && set_outstanding[1 - channel_number][key] > 0 &&
            (set_outstanding[1 - channel_number][key] > 1 || set_outstanding[channel_number][key] > 0 ||
             !sector_outstanding.exists((line / 4) * 2 + longint'(1 - channel_number)))) begin
          continue;
        end
        target = line_address(line);
        id = allocate_id(channel_number);
        transaction = new(channel_number, gpu, command, target, id);
        if (source.alternate) begin
          source.next_slice = (source.next_slice + 1) % source.slices.size();
        end
        return transaction;
      end
      return null;
    endfunction

    // Acceptance at this edge, then the requests driven for the next one
    function void tick(longint cycle, bit ready0, bit ready1);
      bit ready [2];
      ready[0] = ready0;
      ready[1] = ready1;
      for (int c = 0; c < 2; c++) begin
        sf_channel source = channel[c];
        if (!source.valid) begin
          source.empty_cycles++;
        end else if (!ready[c]) begin
          source.stalled_cycles++;
          if (line_in_flight[source.current.line] > 1) begin
            source.stalled_behind_line++;
          end
        end
        if (source.valid && ready[c]) begin
          scoreboard.accept(source.current, cycle);
          peers.accepted(source.current);
          source.accepted++;
          source.valid = 0;
        end
      end
      for (int c = 0; c < 2; c++) begin
        sf_channel source = channel[c];
        sf_transaction next = null;
        if (source.valid) begin
          continue;
        end
        if (source.queue.size() > 0) begin
          if (source.not_before[0] <= cycle + 1) begin
            next = source.queue.pop_front();
            void'(source.not_before.pop_front());
            next.transaction_id = allocate_id(c);
          end
        end else if (source.generate_requests) begin
          next = make_random(c);
        end
        if (next != null) begin
          next.present_cycle = cycle + 1;
          peers.presented(next);
          set_outstanding[c][next.set_key]++;
          if (sector_outstanding.exists(next.sector * 2 + longint'(c))) begin
            sector_outstanding[next.sector * 2 + longint'(c)]++;
          end else begin
            sector_outstanding[next.sector * 2 + longint'(c)] = 1;
          end
          if (line_in_flight.exists(next.line)) begin
            line_in_flight[next.line]++;
          end else begin
            line_in_flight[next.line] = 1;
          end
          id_in_use[c * 65536 + int'(next.transaction_id)] = 1;
          source.current = next;
          source.valid = 1;
        end
      end
    endfunction

    function void completed(sf_transaction transaction);
      set_outstanding[transaction.channel][transaction.set_key]--;
      if (sector_outstanding.exists(transaction.sector * 2 + longint'(transaction.channel))) begin
        sector_outstanding[transaction.sector * 2 + longint'(transaction.channel)]--;
        if (sector_outstanding[transaction.sector * 2 + longint'(transaction.channel)] == 0) begin
          sector_outstanding.delete(transaction.sector * 2 + longint'(transaction.channel));
        end
      end
      if (line_in_flight.exists(transaction.line)) begin
        line_in_flight[transaction.line]--;
        if (line_in_flight[transaction.line] == 0) begin
          line_in_flight.delete(transaction.line);
        end
      end
      id_in_use.delete(transaction.channel * 65536 + int'(transaction.transaction_id));
    endfunction

    // Core reset: the counts of requests in flight start again from the presented ones,
    // which stay presented and are taken once ingress opens
    function void core_reset();
      for (int c = 0; c < 2; c++) begin
        for (int key = 0; key < SET_KEYS; key++) begin
          set_outstanding[c][key] = 0;
        end
      end
      id_in_use.delete();
      line_in_flight.delete();
      sector_outstanding.delete();
      for (int c = 0; c < 2; c++) begin
        if (channel[c].valid) begin
          sector_outstanding[channel[c].current.sector * 2 + longint'(c)] = 1;
          line_in_flight[channel[c].current.line] = 1;
          set_outstanding[c][channel[c].current.set_key]++;
          id_in_use[c * 65536 + int'(channel[c].current.transaction_id)] = 1;
        end
      end
    endfunction

    function bit idle();
      return !channel[0].valid && !channel[1].valid && channel[0].queue.size() == 0 && channel[1].queue.size() == 0;
    endfunction

    function logic [63:0] word(int channel_number);
      return channel[channel_number].valid ? channel[channel_number].current.word() : 64'd0;
    endfunction
  endclass

endpackage
