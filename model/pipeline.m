-- Cycle model of one slice pipeline, its result queue and the pending table.
-- Each rule is one core clock edge, at which the checker may start a lookup of
-- one set with two ways, for three sectors of one line each. A lookup reads on
-- the first edge that is not a write edge and is two, or four or more, edges
-- after the previous read, takes the new entries of older lookups through the
-- bypass, and writes its own entry at read edge + 5. Results then pass the
-- result stage, which matches them against the table, and table entries retire
-- at edges chosen by the checker.

const
  WAY_COUNT: 2;
  SECTOR_COUNT: 3;
  GPU_COUNT: 2;
  ENTRY_COUNT: 2;
  RESULT_DEPTH: 4;
  FLIGHT_DEPTH: 3;

  -- stages counted in edges after the read edge
  COMPARE_AGE: 3;
  RESULT_AGE: 4;

type
  way_t: 0..WAY_COUNT - 1;
  sector_t: scalarset(SECTOR_COUNT);
  gpu_t: scalarset(GPU_COUNT);
  entry_t: 0..ENTRY_COUNT - 1;
  age_t: 0..RESULT_AGE;

  -- An ownership read differs from a shared read only in the presence it
  -- writes, which the bypass carries as a whole word, so it is left out.
  command_t: enum { RDS, EVICT };
  action_t: enum { EVICTION_DONE, GRANT, SNOOP, GRANT_AND_BACK_INVALIDATE };
  entry_kind_t: enum { FREE, LINE_ENTRY, BACK_ENTRY };

  -- a way word: one sector of one line, free while no presence bit is set
  word_t: record
    sector: sector_t;
    presence: array[gpu_t] of boolean;
  end;

  request_t: record
    sector: sector_t;
    command: command_t;
    requester: gpu_t;
  end;

  -- a lookup from its read to its write
  lookup_t: record
    request: request_t;
    age: age_t;
    view: array[way_t] of word_t;
    writes: boolean;
    way: way_t;
    entry: word_t;
    action: action_t;
    victim_sector: sector_t;
  end;

  result_t: record
    sector: sector_t;
    action: action_t;
    victim_sector: sector_t;
  end;

  table_entry_t: record
    kind: entry_kind_t;
    sector: sector_t;
    held: boolean;
  end;

var
  macro: array[way_t] of word_t;

  -- lookup register: captured, waiting for its read slot
  waiting: request_t;
  waiting_valid: boolean;
  waiting_delayed: boolean;
  waiting_idle: boolean;
  captured_last_edge: boolean;

  -- lookups in flight, oldest first
  flight: array[0..FLIGHT_DEPTH - 1] of lookup_t;
  flight_count: 0..FLIGHT_DEPTH;

  results: array[0..RESULT_DEPTH - 1] of result_t;
  result_count: 0..RESULT_DEPTH;

  table: array[entry_t] of table_entry_t;

-- Word helpers

function word_free(word: word_t): boolean;
begin
  return forall g: gpu_t do !word.presence[g] end;
end;

function sharer_count(word: word_t): 0..GPU_COUNT;
var
  count: 0..GPU_COUNT;
begin
  count := 0;
  for g: gpu_t do
    if word.presence[g] then
      count := count + 1;
    end;
  end;
  return count;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if word_free(a) | word_free(b) then
    return word_free(a) & word_free(b);
  end;
  return a.sector = b.sector
    & forall g: gpu_t do a.presence[g] = b.presence[g] end;
end;

procedure clear_word(var word: word_t);
begin
  undefine word.sector;
  for g: gpu_t do
    word.presence[g] := false;
  end;
end;

-- Slot state, as registered before the edge. A lookup at the result age writes
-- at the coming edge, read edge + 5.

function write_at_edge(): boolean;
begin
  return flight_count > 0 & flight[0].age = RESULT_AGE;
end;

function youngest_read_age(age: age_t): boolean;
begin
  return flight_count > 0 & flight[flight_count - 1].age = age;
end;

-- A read three edges after the previous one would make the next read, two
-- edges later, meet the previous one's write, and a busy slice would then
-- read only every three edges. That spacing is skipped as well.
function reads_at_edge(): boolean;
begin
  return waiting_valid & !write_at_edge()
    & !youngest_read_age(0) & !youngest_read_age(2);
end;

function table_matches(sector: sector_t): boolean;
begin
  return exists e: entry_t do
    table[e].kind != FREE & table[e].sector = sector
  end;
end;

function line_snoops_in_flight(sector: sector_t): boolean;
begin
  return exists e: entry_t do
    table[e].kind = LINE_ENTRY & table[e].sector = sector
  end;
end;

-- results held or still to come, for the dispatch credit
function lookups_outstanding(): 0..RESULT_DEPTH + FLIGHT_DEPTH + 1;
var
  count: 0..RESULT_DEPTH + FLIGHT_DEPTH + 1;
begin
  count := result_count;
  for i: 0..FLIGHT_DEPTH - 1 do
    if i < flight_count & flight[i].age < RESULT_AGE then
      count := count + 1;
    end;
  end;
  if waiting_valid then
    count := count + 1;
  end;
  return count;
end;

-- Compare, hit, sharers and victim choice on the bypassed view

procedure compare(var lookup: lookup_t);
var
  hit: boolean;
  found: boolean;
  victim: way_t;
  fewest: 0..GPU_COUNT;
begin
  hit := false;
  for w: way_t do
    if !word_free(lookup.view[w]) & lookup.view[w].sector = lookup.request.sector then
      hit := true;
      lookup.way := w;
    end;
  end;

  if hit then
    lookup.entry := lookup.view[lookup.way];
    lookup.writes := true;
    if lookup.request.command = EVICT then
      lookup.action := EVICTION_DONE;
    elsif exists g: gpu_t do g != lookup.request.requester & lookup.entry.presence[g] end then
      lookup.action := SNOOP;
    else
      lookup.action := GRANT;
    end;

    if lookup.request.command = RDS then
      lookup.entry.presence[lookup.request.requester] := true;
    else
      lookup.entry.presence[lookup.request.requester] := false;
      if word_free(lookup.entry) then
        undefine lookup.entry.sector;
      end;
    end;

  elsif lookup.request.command = EVICT then
    lookup.action := EVICTION_DONE;
    lookup.writes := false;

  else
    -- lowest free way, else fewest sharers, lowest way on a tie
    lookup.writes := true;
    found := false;
    for w: way_t do
      if !found & word_free(lookup.view[w]) then
        found := true;
        victim := w;
      end;
    end;
    if !found then
      fewest := GPU_COUNT;
      for w: way_t do
        if !found | sharer_count(lookup.view[w]) < fewest then
          found := true;
          victim := w;
          fewest := sharer_count(lookup.view[w]);
        end;
      end;
    end;

    lookup.way := victim;
    if word_free(lookup.view[victim]) then
      lookup.action := GRANT;
    else
      lookup.action := GRANT_AND_BACK_INVALIDATE;
      lookup.victim_sector := lookup.view[victim].sector;
    end;

    clear_word(lookup.entry);
    lookup.entry.sector := lookup.request.sector;
    lookup.entry.presence[lookup.request.requester] := true;
  end;

  undefine lookup.view;
end;

-- Result stage: the head result waits while its line matches an entry

procedure result_stage();
var
  free_entry: entry_t;
  found: boolean;
begin
  if result_count = 0 then
    return;
  end;

  alias result: results[0] do
    if table_matches(result.sector) then
      cover "result waits for the back-invalidation of its own sector"
        exists e: entry_t do table[e].kind = BACK_ENTRY & table[e].sector = result.sector end;
      return;
    end;

    found := false;
    for e: entry_t do
      if !found & table[e].kind = FREE then
        found := true;
        free_entry := e;
      end;
    end;
    if (result.action = SNOOP | result.action = GRANT_AND_BACK_INVALIDATE) & !found then
      return;
    end;

    -- the match above keeps every grant clear of older snoops on its sector
    if result.action = GRANT | result.action = GRANT_AND_BACK_INVALIDATE then
      assert !table_matches(result.sector) "line granted while its sector is snooped";
    end;

    switch result.action
    case SNOOP:
      table[free_entry].kind := LINE_ENTRY;
      table[free_entry].sector := result.sector;
      table[free_entry].held := false;
    case GRANT_AND_BACK_INVALIDATE:
      table[free_entry].kind := BACK_ENTRY;
      table[free_entry].sector := result.victim_sector;
      table[free_entry].held := line_snoops_in_flight(result.victim_sector);
      cover "back-invalidation held behind line snoops" table[free_entry].held;
    else
    end;
  end;

  for i: 0..RESULT_DEPTH - 2 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    else
      undefine results[i];
    end;
  end;
  undefine results[RESULT_DEPTH - 1];
  result_count := result_count - 1;
end;

-- One core clock edge, apart from a new lookup

procedure clock_edge(retire_first: boolean; retire_second: boolean);
var
  reading: boolean;
  writing: boolean;
  lookup: lookup_t;
begin
  reading := reads_at_edge();
  writing := write_at_edge();

  -- result stage on the table as registered
  result_stage();

  -- table entries retire on their last response
  for e: entry_t do
    if (e = 0 & retire_first) | (e = 1 & retire_second) then
      assert table[e].kind != FREE & !table[e].held "retire of an idle entry";
      undefine table[e];
      table[e].kind := FREE;
    end;
  end;

  -- held back-invalidations leave once their sector has no line snoops
  for e: entry_t do
    if table[e].kind = BACK_ENTRY & table[e].held
      & !line_snoops_in_flight(table[e].sector) then
      table[e].held := false;
    end;
  end;

  -- write at read edge + 5, forwarded to every younger lookup that has read
  if writing then
    if flight[0].writes then
      macro[flight[0].way] := flight[0].entry;
      for i: 1..FLIGHT_DEPTH - 1 do
        if i < flight_count then
          assert flight[i].age < COMPARE_AGE "younger lookup past its compare at a write";
          cover "bypass into a lookup that read two edges later" flight[i].age = 2;
          cover "bypass into a lookup that read four edges later" flight[i].age = 0;
          flight[i].view[flight[0].way] := flight[0].entry;
        end;
      end;
    end;

    for i: 0..FLIGHT_DEPTH - 2 do
      if i + 1 < flight_count then
        flight[i] := flight[i + 1];
      else
        undefine flight[i];
      end;
    end;
    undefine flight[FLIGHT_DEPTH - 1];
    flight_count := flight_count - 1;
  end;

  -- advance the stages
  for i: 0..FLIGHT_DEPTH - 1 do
    if i < flight_count then
      flight[i].age := flight[i].age + 1;

      if flight[i].age = COMPARE_AGE then
        -- every older lookup has written by now, so the bypassed view must equal the macro
        for w: way_t do
          assert same_word(flight[i].view[w], macro[w]) "bypass differs from the sequential word";
        end;
        compare(flight[i]);
      end;

      if flight[i].age = RESULT_AGE then
        assert result_count < RESULT_DEPTH "result queue overflow";
        undefine results[result_count];
        results[result_count].sector := flight[i].request.sector;
        results[result_count].action := flight[i].action;
        if flight[i].action = GRANT_AND_BACK_INVALIDATE then
          results[result_count].victim_sector := flight[i].victim_sector;
        end;
        result_count := result_count + 1;

        -- only the write is left
        undefine flight[i].request;
        undefine flight[i].action;
        undefine flight[i].victim_sector;
      end;
    end;
  end;

  -- read slot
  if reading then
    assert !writing "read and write on one edge";
    assert flight_count < FLIGHT_DEPTH "too many lookups in flight";
    undefine lookup;
    lookup.request := waiting;
    lookup.age := 0;
    lookup.view := macro;
    flight[flight_count] := lookup;
    flight_count := flight_count + 1;
    undefine waiting;
    waiting_valid := false;
    waiting_delayed := false;
    waiting_idle := false;
  elsif waiting_valid then
    cover "read waits for a write" writing;
    cover "read waits three edges after the previous read" youngest_read_age(3);
    assert !waiting_idle "idle slice does not read on the edge after the capture";
    assert !waiting_delayed "lookup waits more than one edge for its read";
    waiting_delayed := true;
  end;
end;

startstate
begin
  for w: way_t do
    clear_word(macro[w]);
  end;
  undefine waiting;
  waiting_valid := false;
  waiting_delayed := false;
  waiting_idle := false;
  captured_last_edge := false;
  undefine flight;
  flight_count := 0;
  undefine results;
  result_count := 0;
  for e: entry_t do
    undefine table[e];
    table[e].kind := FREE;
  end;
end;

ruleset retire_first: boolean; retire_second: boolean do
  rule "edge without lookup"
    (!retire_first | (table[0].kind != FREE & !table[0].held))
    & (!retire_second | (table[1].kind != FREE & !table[1].held))
  ==>
  begin
    clock_edge(retire_first, retire_second);
    captured_last_edge := false;
  end;

  ruleset sector: sector_t; command: command_t; requester: gpu_t do
    rule "edge with lookup"
      (!retire_first | (table[0].kind != FREE & !table[0].held))
      & (!retire_second | (table[1].kind != FREE & !table[1].held))
      & !captured_last_edge
      & lookups_outstanding() < RESULT_DEPTH
    ==>
    begin
      clock_edge(retire_first, retire_second);
      assert !waiting_valid "lookup arrives while the lookup register waits for its read";
      waiting.sector := sector;
      waiting.command := command;
      waiting.requester := requester;
      waiting_valid := true;
      waiting_delayed := false;
      waiting_idle := flight_count = 0;
      captured_last_edge := true;
    end;
  end;
end;

cover "three lookups in flight" flight_count = FLIGHT_DEPTH;

cover "result queue full" result_count = RESULT_DEPTH;
