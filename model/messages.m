-- Message model of the snoop-filter agent and its peers.
-- Three GPUs send shared reads, ownership reads and evictions on two request
-- channels to one filter set of one way, whose sector has two lines, and to a
-- pending table of two entries, with at most two requests outstanding at once.
-- A lookup updates the filter when it is admitted, and its result then waits in
-- the result queue for the result stage, which keeps the pipeline's window
-- between the two. Snoops to each peer travel in order, a response reaches the
-- table in the step in which the peer answers, and completions travel on their
-- own path, unordered against snoops.

const
  GPU_COUNT: 3;
  SECTOR_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  CHANNEL_COUNT: 2;
  OUTSTANDING_LIMIT: 2;
  CHANNEL_DEPTH: OUTSTANDING_LIMIT;
  RESULT_DEPTH: OUTSTANDING_LIMIT;
  SNOOP_DEPTH: ENTRY_COUNT;

type
  gpu_t: scalarset(GPU_COUNT);
  sector_t: scalarset(SECTOR_COUNT);
  line_t: scalarset(LINE_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  channel_t: scalarset(CHANNEL_COUNT);
  command_t: enum { RDS, RDO, EVICT };
  cache_state_t: enum { INVALID, SHARED, EXCLUSIVE };
  snoop_kind_t: enum { FORWARD, INVALIDATE, BACK_INVALIDATE };
  entry_kind_t: enum { FREE, LINE_ENTRY, BACK_ENTRY };
  status_t: enum { SHARED_GRANTED, EXCLUSIVE_GRANTED, EVICTION_DONE };

  gpu_set_t: array[gpu_t] of boolean;
  line_mask_t: array[line_t] of boolean;

  -- GPU with at most one request outstanding
  gpu_record_t: record
    cache: array[sector_t] of array[line_t] of cache_state_t;
    current: array[sector_t] of array[line_t] of boolean;
    busy: boolean;
    command: command_t;
    sector: sector_t;
    line: line_t;
    forwarded_current: boolean;
  end;

  channel_record_t: record
    count: 0..CHANNEL_DEPTH;
    requester: array[0..CHANNEL_DEPTH - 1] of gpu_t;
  end;

  -- lookup result, from the filter update to the result stage
  result_record_t: record
    requester: gpu_t;
    command: command_t;
    sector: sector_t;
    line: line_t;
    hit: boolean;
    sharers: gpu_set_t;
    victim_valid: boolean;
    victim_sector: sector_t;
    victim_presence: array[line_t] of gpu_set_t;
  end;

  result_queue_t: record
    count: 0..RESULT_DEPTH;
    slot: array[0..RESULT_DEPTH - 1] of result_record_t;
  end;

  -- pending-table entry
  entry_record_t: record
    kind: entry_kind_t;
    sector: sector_t;
    line: line_t;
    requester: gpu_t;
    command: command_t;
    forwarded: boolean;
    waiting: gpu_set_t;
    issued: boolean;
    mask: array[gpu_t] of line_mask_t;
  end;

  snoop_record_t: record
    kind: snoop_kind_t;
    sector: sector_t;
    line: line_t;
    mask: line_mask_t;
    entry: entry_t;
    requester: gpu_t;
  end;

  snoop_queue_t: record
    count: 0..SNOOP_DEPTH;
    slot: array[0..SNOOP_DEPTH - 1] of snoop_record_t;
  end;

  -- the sector and line stand for the transaction ID
  completion_record_t: record
    valid: boolean;
    status: status_t;
    sector: sector_t;
    line: line_t;
    forwarded: boolean;
    current: boolean;
  end;

  -- one set, one way
  filter_record_t: record
    sector: sector_t;
    presence: array[line_t] of gpu_set_t;
  end;

var
  gpu: array[gpu_t] of gpu_record_t;
  channel: array[channel_t] of channel_record_t;
  results: result_queue_t;
  table: array[entry_t] of entry_record_t;
  snoops: array[gpu_t] of snoop_queue_t;
  completions: array[gpu_t] of completion_record_t;
  filter: filter_record_t;
  memory_current: array[sector_t] of array[line_t] of boolean;

-- Filter and table queries

function busy_count(): 0..GPU_COUNT;
var
  count: 0..GPU_COUNT;
begin
  count := 0;
  for g: gpu_t do
    if gpu[g].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function filter_free(): boolean;
begin
  return forall l: line_t do forall g: gpu_t do !filter.presence[l][g] end end;
end;

function line_matches(sector: sector_t; line: line_t): boolean;
begin
  return exists e: entry_t do
    (table[e].kind = LINE_ENTRY & table[e].sector = sector & table[e].line = line)
    | (table[e].kind = BACK_ENTRY & table[e].sector = sector)
  end;
end;

function entry_waits(e: entry_t): boolean;
begin
  return table[e].kind != FREE & exists g: gpu_t do table[e].waiting[g] end;
end;

function line_snoops_in_flight(sector: sector_t): boolean;
begin
  return exists e: entry_t do
    table[e].kind = LINE_ENTRY & table[e].sector = sector & entry_waits(e)
  end;
end;

function in_channel(g: gpu_t): boolean;
begin
  return exists c: channel_t do
    exists i: 0..CHANNEL_DEPTH - 1 do
      i < channel[c].count & channel[c].requester[i] = g
    end
  end;
end;

-- Presence as the agent knows it: the filter, the results not yet at the
-- result stage, and entries still waiting for that GPU's response
function tracked(g: gpu_t; sector: sector_t; line: line_t): boolean;
begin
  if filter.presence[line][g] & filter.sector = sector then
    return true;
  end;

  for i: 0..RESULT_DEPTH - 1 do
    if i < results.count then
      alias result: results.slot[i] do
        if result.command = RDO & result.hit & result.sector = sector
          & result.line = line & result.sharers[g] then
          return true;
        end;
        if result.victim_valid & result.victim_sector = sector
          & result.victim_presence[line][g] then
          return true;
        end;
      end;
    end;
  end;

  return exists e: entry_t do
    (table[e].kind = LINE_ENTRY & table[e].sector = sector
      & table[e].line = line & table[e].waiting[g])
    | (table[e].kind = BACK_ENTRY & table[e].sector = sector
      & table[e].waiting[g] & table[e].mask[g][line])
  end;
end;

-- The peer's hold rule: a snoop that names the line of the peer's own read
-- waits until that read's completion has arrived
function peer_holds(p: gpu_t; snoop: snoop_record_t): boolean;
begin
  if !gpu[p].busy | gpu[p].command = EVICT | snoop.sector != gpu[p].sector then
    return false;
  end;

  if snoop.kind = BACK_INVALIDATE then
    return snoop.mask[gpu[p].line];
  end;

  return snoop.line = gpu[p].line;
end;

function evicting(p: gpu_t; sector: sector_t; line: line_t): boolean;
begin
  return gpu[p].busy & gpu[p].command = EVICT
    & gpu[p].sector = sector & gpu[p].line = line;
end;

-- Queues

procedure send_snoop(p: gpu_t; snoop: snoop_record_t);
begin
  assert snoops[p].count < SNOOP_DEPTH "snoop queue overflow";
  snoops[p].slot[snoops[p].count] := snoop;
  snoops[p].count := snoops[p].count + 1;
end;

procedure pop_snoop(p: gpu_t);
begin
  for i: 0..SNOOP_DEPTH - 2 do
    if i + 1 < snoops[p].count then
      snoops[p].slot[i] := snoops[p].slot[i + 1];
    else
      undefine snoops[p].slot[i];
    end;
  end;
  undefine snoops[p].slot[SNOOP_DEPTH - 1];
  snoops[p].count := snoops[p].count - 1;
end;

procedure pop_result();
begin
  for i: 0..RESULT_DEPTH - 2 do
    if i + 1 < results.count then
      results.slot[i] := results.slot[i + 1];
    else
      undefine results.slot[i];
    end;
  end;
  undefine results.slot[RESULT_DEPTH - 1];
  results.count := results.count - 1;
end;

procedure pop_channel(c: channel_t);
begin
  for i: 0..CHANNEL_DEPTH - 2 do
    if i + 1 < channel[c].count then
      channel[c].requester[i] := channel[c].requester[i + 1];
    else
      undefine channel[c].requester[i];
    end;
  end;
  undefine channel[c].requester[CHANNEL_DEPTH - 1];
  channel[c].count := channel[c].count - 1;
end;

procedure send_completion(g: gpu_t; status: status_t; sector: sector_t;
                          line: line_t; forwarded: boolean);
begin
  assert !completions[g].valid "second completion for one GPU";
  completions[g].valid := true;
  completions[g].status := status;
  completions[g].sector := sector;
  completions[g].line := line;
  completions[g].forwarded := forwarded;

  -- memory is read when the completion leaves, after every response
  if forwarded then
    undefine completions[g].current;
  else
    completions[g].current := memory_current[sector][line];
  end;
end;

function granted(command: command_t): status_t;
begin
  switch command
  case RDS:
    return SHARED_GRANTED;
  case RDO:
    return EXCLUSIVE_GRANTED;
  else
    return EVICTION_DONE;
  end;
end;

-- Filter lookup

procedure lookup(requester: gpu_t);
var
  result: result_record_t;
begin
  undefine result;

  alias request: gpu[requester] do
    result.requester := requester;
    result.command := request.command;
    result.sector := request.sector;
    result.line := request.line;
    result.hit := !filter_free() & filter.sector = request.sector;
    result.victim_valid := false;

    for g: gpu_t do
      result.sharers[g] := result.hit & g != requester
        & filter.presence[request.line][g];
    end;

    if result.hit then
      if request.command != EVICT then
        assert !filter.presence[request.line][requester] "read of a line already present";
      end;

      switch request.command
      case RDS:
        filter.presence[request.line][requester] := true;
      case RDO:
        for g: gpu_t do
          filter.presence[request.line][g] := g = requester;
        end;
      case EVICT:
        filter.presence[request.line][requester] := false;
        if filter_free() then
          undefine filter.sector;
        end;
      end;

    elsif request.command != EVICT then
      if !filter_free() then
        result.victim_valid := true;
        result.victim_sector := filter.sector;
        result.victim_presence := filter.presence;
      end;

      filter.sector := request.sector;
      for l: line_t do
        for g: gpu_t do
          filter.presence[l][g] := l = request.line & g = requester;
        end;
      end;
    end;
  end;

  assert results.count < RESULT_DEPTH "result queue overflow";
  results.slot[results.count] := result;
  results.count := results.count + 1;
end;

-- Back-invalidation snoops of entry e

procedure issue_back_invalidations(e: entry_t);
var
  snoop: snoop_record_t;
begin
  for p: gpu_t do
    if table[e].waiting[p] then
      undefine snoop;
      snoop.kind := BACK_INVALIDATE;
      snoop.sector := table[e].sector;
      snoop.mask := table[e].mask[p];
      snoop.entry := e;
      send_snoop(p, snoop);
    end;
  end;
  table[e].issued := true;
end;

-- Peer drops one line on a snoop, writing back an exclusive copy

procedure drop_line(p: gpu_t; sector: sector_t; line: line_t);
begin
  switch gpu[p].cache[sector][line]
  case SHARED:
    gpu[p].cache[sector][line] := INVALID;
    undefine gpu[p].current[sector][line];
  case EXCLUSIVE:
    memory_current[sector][line] := gpu[p].current[sector][line];
    gpu[p].cache[sector][line] := INVALID;
    undefine gpu[p].current[sector][line];
  case INVALID:
    if !evicting(p, sector, line) then
      error "snoop for a line that the peer neither holds nor evicts";
    end;
  end;
end;

-- A GPU stores to a line as soon as it is granted exclusive, which makes every
-- other copy stale, in memory and in flight. An exclusive line is therefore
-- always dirty, which is the harder case for the data check.

procedure store(g: gpu_t; sector: sector_t; line: line_t);
begin
  memory_current[sector][line] := false;

  for h: gpu_t do
    if h != g then
      if gpu[h].cache[sector][line] != INVALID then
        gpu[h].current[sector][line] := false;
      end;
      if completions[h].valid & completions[h].sector = sector
        & completions[h].line = line & !completions[h].forwarded then
        completions[h].current := false;
      end;
      if gpu[h].busy & gpu[h].sector = sector & gpu[h].line = line
        & !isundefined(gpu[h].forwarded_current) then
        gpu[h].forwarded_current := false;
      end;
    end;
  end;
end;

-- Guards of the agent's and the peers' steps

function can_admit(c: channel_t): boolean;
begin
  return channel[c].count > 0
    & results.count < RESULT_DEPTH
    & !line_matches(gpu[channel[c].requester[0]].sector,
                    gpu[channel[c].requester[0]].line);
end;

function result_ready(): boolean;
begin
  return results.count > 0
    & !line_matches(results.slot[0].sector, results.slot[0].line);
end;

function can_complete_result(): boolean;
begin
  return result_ready()
    & (results.slot[0].command = EVICT
       | (!results.slot[0].hit & !results.slot[0].victim_valid)
       | (results.slot[0].hit
          & !(exists g: gpu_t do results.slot[0].sharers[g] end)));
end;

function can_back_invalidate(e: entry_t): boolean;
begin
  return result_ready()
    & results.slot[0].command != EVICT
    & !results.slot[0].hit
    & results.slot[0].victim_valid
    & table[e].kind = FREE;
end;

function can_forward(e: entry_t; supplier: gpu_t): boolean;
begin
  return result_ready()
    & results.slot[0].command = RDS
    & results.slot[0].hit
    & results.slot[0].sharers[supplier]
    & table[e].kind = FREE;
end;

function can_invalidate(e: entry_t): boolean;
begin
  return result_ready()
    & results.slot[0].command = RDO
    & results.slot[0].hit
    & (exists g: gpu_t do results.slot[0].sharers[g] end)
    & table[e].kind = FREE;
end;

function can_release(e: entry_t): boolean;
begin
  return table[e].kind = BACK_ENTRY
    & !table[e].issued
    & !line_snoops_in_flight(table[e].sector);
end;

function can_answer(p: gpu_t): boolean;
begin
  return snoops[p].count > 0 & !peer_holds(p, snoops[p].slot[0]);
end;

function can_retire_line(e: entry_t): boolean;
begin
  return table[e].kind = LINE_ENTRY & !entry_waits(e);
end;

function protocol_can_move(): boolean;
begin
  return (exists g: gpu_t do completions[g].valid end)
    | (exists p: gpu_t do can_answer(p) end)
    | (exists c: channel_t do can_admit(c) end)
    | can_complete_result()
    | (exists e: entry_t do
         can_back_invalidate(e) | can_invalidate(e) | can_release(e)
         | can_retire_line(e)
         | (exists supplier: gpu_t do can_forward(e, supplier) end)
       end);
end;

startstate
begin
  undefine gpu;
  undefine channel;
  undefine results;
  undefine table;
  undefine snoops;
  undefine completions;
  undefine filter;

  for g: gpu_t do
    for s: sector_t do
      for l: line_t do
        gpu[g].cache[s][l] := INVALID;
      end;
    end;
    gpu[g].busy := false;
    snoops[g].count := 0;
    completions[g].valid := false;
  end;

  for c: channel_t do
    channel[c].count := 0;
  end;

  results.count := 0;

  for e: entry_t do
    table[e].kind := FREE;
  end;

  for l: line_t do
    for g: gpu_t do
      filter.presence[l][g] := false;
    end;
  end;

  for s: sector_t do
    for l: line_t do
      memory_current[s][l] := true;
    end;
  end;
end;

-- GPU requests

ruleset g: gpu_t; s: sector_t; l: line_t; c: channel_t; command: command_t do
  rule "GPU sends a request"
    !gpu[g].busy
    & (command = EVICT) = (gpu[g].cache[s][l] != INVALID)
    & channel[c].count < CHANNEL_DEPTH
    & busy_count() < OUTSTANDING_LIMIT
  ==>
  begin
    -- an eviction is a clean drop, so a dirty line is written back first
    if command = EVICT then
      if gpu[g].cache[s][l] = EXCLUSIVE then
        memory_current[s][l] := gpu[g].current[s][l];
      end;
      gpu[g].cache[s][l] := INVALID;
      undefine gpu[g].current[s][l];
    end;

    gpu[g].busy := true;
    gpu[g].command := command;
    gpu[g].sector := s;
    gpu[g].line := l;
    channel[c].requester[channel[c].count] := g;
    channel[c].count := channel[c].count + 1;
  end;
end;

-- Ingress: the channel head waits while its line matches an entry

ruleset c: channel_t do
  rule "ingress admits the channel head"
    can_admit(c)
  ==>
  begin
    lookup(channel[c].requester[0]);
    pop_channel(c);
  end;
end;

-- Result stage, in lookup order

rule "result completes"
  can_complete_result()
==>
begin
  alias result: results.slot[0] do
    send_completion(result.requester, granted(result.command),
                    result.sector, result.line, false);
  end;
  pop_result();
end;

ruleset e: entry_t do
  rule "result misses and back-invalidates its victim"
    can_back_invalidate(e)
  ==>
  begin
    alias result: results.slot[0] do
      undefine table[e];
      table[e].kind := BACK_ENTRY;
      table[e].sector := result.victim_sector;
      for p: gpu_t do
        table[e].waiting[p] := exists l: line_t do result.victim_presence[l][p] end;
        if table[e].waiting[p] then
          for l: line_t do
            table[e].mask[p][l] := result.victim_presence[l][p];
          end;
        end;
      end;

      -- a victim holds its back-invalidations while a line of its sector has snoops in flight
      table[e].issued := false;
      if !line_snoops_in_flight(result.victim_sector) then
        issue_back_invalidations(e);
      end;

      send_completion(result.requester, granted(result.command),
                      result.sector, result.line, false);
    end;
    pop_result();
  end;
end;

ruleset e: entry_t; supplier: gpu_t do
  rule "shared read hits and forwards"
    can_forward(e, supplier)
  ==>
  var
    snoop: snoop_record_t;
  begin
    alias result: results.slot[0] do
      undefine table[e];
      table[e].kind := LINE_ENTRY;
      table[e].sector := result.sector;
      table[e].line := result.line;
      table[e].requester := result.requester;
      table[e].command := RDS;
      table[e].forwarded := false;
      for p: gpu_t do
        table[e].waiting[p] := p = supplier;
      end;

      undefine snoop;
      snoop.kind := FORWARD;
      snoop.sector := result.sector;
      snoop.line := result.line;
      snoop.entry := e;
      snoop.requester := result.requester;
      send_snoop(supplier, snoop);
    end;
    pop_result();
  end;
end;

ruleset e: entry_t do
  rule "ownership read hits and invalidates"
    can_invalidate(e)
  ==>
  var
    snoop: snoop_record_t;
  begin
    alias result: results.slot[0] do
      undefine table[e];
      table[e].kind := LINE_ENTRY;
      table[e].sector := result.sector;
      table[e].line := result.line;
      table[e].requester := result.requester;
      table[e].command := RDO;
      table[e].forwarded := false;
      table[e].waiting := result.sharers;

      for p: gpu_t do
        if result.sharers[p] then
          undefine snoop;
          snoop.kind := INVALIDATE;
          snoop.sector := result.sector;
          snoop.line := result.line;
          snoop.entry := e;
          send_snoop(p, snoop);
        end;
      end;
    end;
    pop_result();
  end;
end;

-- Held back-invalidations leave once the line snoops of their sector are answered

ruleset e: entry_t do
  rule "held back-invalidation is issued"
    can_release(e)
  ==>
  begin
    issue_back_invalidations(e);
  end;
end;

-- Peer answers the snoop at the head of its queue, and the response reaches
-- the table in the same step

procedure receive_response(p: gpu_t; e: entry_t; supplied: boolean);
begin
  assert table[e].kind != FREE & table[e].waiting[p] "response for an entry that does not wait for it";
  table[e].waiting[p] := false;

  if table[e].kind = LINE_ENTRY & supplied then
    table[e].forwarded := true;
  end;

  if table[e].kind = BACK_ENTRY then
    undefine table[e].mask[p];
    if !entry_waits(e) then
      undefine table[e];
      table[e].kind := FREE;
    end;
  end;
end;

ruleset p: gpu_t do
  rule "peer answers a snoop"
    can_answer(p)
  ==>
  var
    supplied: boolean;
  begin
    alias snoop: snoops[p].slot[0] do
      supplied := false;

      switch snoop.kind
      case FORWARD:
        switch gpu[p].cache[snoop.sector][snoop.line]
        case SHARED, EXCLUSIVE:
          if gpu[p].cache[snoop.sector][snoop.line] = EXCLUSIVE then
            memory_current[snoop.sector][snoop.line] := gpu[p].current[snoop.sector][snoop.line];
            gpu[p].cache[snoop.sector][snoop.line] := SHARED;
          end;
          assert isundefined(gpu[snoop.requester].forwarded_current) "second forwarded line";
          gpu[snoop.requester].forwarded_current := gpu[p].current[snoop.sector][snoop.line];
          supplied := true;
        case INVALID:
          if !evicting(p, snoop.sector, snoop.line) then
            error "forward to a peer that neither holds nor evicts the line";
          end;
          cover "forward answered without data by an evicting peer" true;
        end;

      case INVALIDATE:
        drop_line(p, snoop.sector, snoop.line);

      case BACK_INVALIDATE:
        for l: line_t do
          if snoop.mask[l] then
            drop_line(p, snoop.sector, l);
          end;
        end;
      end;

      receive_response(p, snoop.entry, supplied);
    end;
    pop_snoop(p);
  end;
end;

-- A line entry retires once its completion has read the payload

ruleset e: entry_t do
  rule "line entry completes and retires"
    can_retire_line(e)
  ==>
  begin
    send_completion(table[e].requester, granted(table[e].command),
                    table[e].sector, table[e].line, table[e].forwarded);
    undefine table[e];
    table[e].kind := FREE;
  end;
end;

-- GPU takes its completion

ruleset g: gpu_t do
  rule "GPU receives its completion"
    completions[g].valid
  ==>
  begin
    alias completion: completions[g] do
      assert gpu[g].busy & !in_channel(g) "completion without a request";
      assert completion.status = granted(gpu[g].command)
        & completion.sector = gpu[g].sector
        & completion.line = gpu[g].line "completion for another request";

      switch completion.status
      case SHARED_GRANTED, EXCLUSIVE_GRANTED:
        assert tracked(g, completion.sector, completion.line) "line granted without presence";
        if completion.forwarded then
          assert !isundefined(gpu[g].forwarded_current) "forwarded completion without data";
          gpu[g].current[completion.sector][completion.line] := gpu[g].forwarded_current;
        else
          gpu[g].current[completion.sector][completion.line] := completion.current;
        end;
        if completion.status = SHARED_GRANTED then
          gpu[g].cache[completion.sector][completion.line] := SHARED;
        else
          gpu[g].cache[completion.sector][completion.line] := EXCLUSIVE;
          store(g, completion.sector, completion.line);
        end;
      case EVICTION_DONE:
      end;

      gpu[g].busy := false;
      undefine gpu[g].command;
      undefine gpu[g].sector;
      undefine gpu[g].line;
      undefine gpu[g].forwarded_current;
      undefine completions[g];
      completions[g].valid := false;
    end;
  end;
end;

-- Ownership

invariant "single writer"
  forall s: sector_t do forall l: line_t do forall g: gpu_t do
    gpu[g].cache[s][l] = EXCLUSIVE
    -> forall h: gpu_t do h = g | gpu[h].cache[s][l] = INVALID end
  end end end;

-- Data

invariant "every copy holds the latest value"
  forall s: sector_t do forall l: line_t do forall g: gpu_t do
    gpu[g].cache[s][l] != INVALID -> gpu[g].current[s][l]
  end end end;

invariant "memory is current while no GPU holds the line exclusive"
  forall s: sector_t do forall l: line_t do
    (forall g: gpu_t do gpu[g].cache[s][l] != EXCLUSIVE end)
    -> memory_current[s][l]
  end end;

-- Presence

invariant "presence covers every holder and every admitted reader"
  forall g: gpu_t do
    (forall s: sector_t do forall l: line_t do
       gpu[g].cache[s][l] = INVALID | tracked(g, s, l)
     end end)
    & (!gpu[g].busy | gpu[g].command = EVICT | in_channel(g)
       | tracked(g, gpu[g].sector, gpu[g].line))
  end;

-- Order

invariant "one line entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & table[e].kind = LINE_ENTRY & table[f].kind = LINE_ENTRY)
    -> !(table[e].sector = table[f].sector & table[e].line = table[f].line)
  end end;

invariant "one back-invalidation per sector"
  forall e: entry_t do forall f: entry_t do
    (e != f & table[e].kind = BACK_ENTRY & table[f].kind = BACK_ENTRY)
    -> table[e].sector != table[f].sector
  end end;

invariant "no back-invalidation in flight beside line snoops of its sector"
  forall e: entry_t do forall f: entry_t do
    (table[e].kind = BACK_ENTRY & table[e].issued & entry_waits(e)
     & table[f].kind = LINE_ENTRY & entry_waits(f))
    -> table[e].sector != table[f].sector
  end end;

-- Progress. Without new requests every step consumes a message, a queue slot
-- or a held flag, so such steps always end. A pending request with no step
-- left is therefore the only way for a request never to complete.

invariant "a pending request can always move"
  (exists g: gpu_t do gpu[g].busy end) -> protocol_can_move();

-- Collisions that the checks must reach

cover "request waits at ingress"
  exists c: channel_t do
    channel[c].count > 0
    & line_matches(gpu[channel[c].requester[0]].sector, gpu[channel[c].requester[0]].line)
  end;

cover "result waits for the back-invalidation of its own sector"
  results.count > 0
  & exists e: entry_t do table[e].kind = BACK_ENTRY & table[e].sector = results.slot[0].sector end;

cover "result waits for a free entry"
  result_ready() & !can_complete_result()
  & forall e: entry_t do table[e].kind != FREE end;

cover "back-invalidation held behind line snoops"
  exists e: entry_t do table[e].kind = BACK_ENTRY & !table[e].issued end;

cover "peer holds a snoop until its completion arrives"
  exists p: gpu_t do snoops[p].count > 0 & peer_holds(p, snoops[p].slot[0]) end;
