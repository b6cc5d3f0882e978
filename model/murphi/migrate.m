const
  TABLES: 2;
  BANKS: 3;
  WAYS: 2;
  ROWS: 2;
  WINDOW: 2;
  UPDATES: 2;                     -- updates accepted in a run
  COMMANDS: 3;                    -- commands accepted in a run

  -- FIXES
  OLDER_UPDATE_WAIT: true;
  DRAIN_TO_INACTIVE: true;
  CLEAR_WAITS_FOR_WRITES: true;
  CLEAR_REMOVED_BANK: true;
  COPY_CANCEL: true;
  DROP_REMOVED_TARGET: true;

type
  table_t: 0..TABLES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..BANKS;               -- BANKS is an unused way
  way_t: 0..WAYS-1;
  row_t: 0..ROWS-1;
  pointer_t: 0..ROWS;
  version_t: 0..1;
  count_t: 0..UPDATES;
  window_t: 0..WINDOW-1;

  entry_t: record
    full: boolean;
    table: table_t;
    way: way_t;
    count: count_t;               -- acceptance number of the update
  end;

  descriptor_t: array[way_t] of slot_t;

  bank_state_t: enum { FREE, OWNED, RELEASING, CLEARING };

  memory_t: record
    state: bank_state_t;
    pointer: row_t;
    rows: array[row_t] of entry_t;
  end;

  pending_t: record
    valid: boolean;
    table: table_t;
    way: way_t;
    row: row_t;
    count: count_t;
    active_bank: slot_t;
    inactive_bank: slot_t;        -- BANKS when equal to the active bank
    older: boolean;               -- resolved before the migration started
  end;

  lookup_state_t: enum { L_IDLE, L_READ };

  lookup_t: record
    state: lookup_state_t;
    banks: descriptor_t;
  end;

  engine_state_t: enum { E_IDLE, E_WAIT, E_COPY, E_DRAIN, E_FLIP_DRAIN };

  engine_t: record
    state: engine_state_t;
    table: table_t;
    way: way_t;
    source: bank_t;
    destination: bank_t;
    pointer: pointer_t;
    buffer_valid: boolean;
    buffer_row: row_t;
    buffer_data: entry_t;
    buffer_cancelled: boolean;
  end;

  message_t: enum { LOOKUP_READ, UPDATE_WRITE, COPY_READ, COPY_WRITE, CLEAR_WRITE };

var
  descriptor: array[table_t] of array[version_t] of descriptor_t;
  active: array[table_t] of version_t;
  memory: array[bank_t] of memory_t;
  window: array[window_t] of pending_t;
  lookup: array[table_t] of lookup_t;
  engine: engine_t;
  expected: array[table_t] of array[version_t] of array[way_t] of array[row_t] of count_t;
  returned: array[table_t] of array[way_t] of array[row_t] of count_t;   -- newest seen by a lookup
  hot: array[table_t] of boolean;         -- looked up in every cycle from now on
  updates: count_t;                       -- also the number of the newest update
  commands: 0..COMMANDS;

-- MAP QUERIES

function inactive(t: table_t): version_t;
begin
  return 1 - active[t];
end;

function named_by(b: bank_t; t: table_t): boolean;
begin
  return exists v: version_t do exists w: way_t do descriptor[t][v][w] = b end end;
end;

function named(b: bank_t): boolean;
begin
  return exists t: table_t do named_by(b, t) end;
end;

function busy(b: bank_t): boolean;
begin
  return exists t: table_t do
    hot[t] & exists w: way_t do descriptor[t][active[t]][w] = b end
  end;
end;

function migrating(t: table_t): boolean;
begin
  return engine.state != E_IDLE & engine.table = t;
end;

function held(t: table_t): boolean;
begin
  return (engine.state = E_DRAIN | engine.state = E_FLIP_DRAIN) & engine.table = t;
end;

function targets(p: pending_t; b: bank_t): boolean;
begin
  return p.valid & (p.active_bank = b | p.inactive_bank = b);
end;

function window_full(): boolean;
begin
  return forall i: window_t do window[i].valid end;
end;

-- BANK PORT
-- Every access reaches a bank through here, so an access in a state that
-- does not expect it stops the run.

procedure bank_receive(b: bank_t; m: message_t);
begin
  switch memory[b].state
  case OWNED:
    -- a copy read or write only for the running migration
    if m = COPY_READ then
      assert engine.state = E_COPY & engine.source = b "copy read outside a migration";
    end;
    if m = COPY_WRITE then
      assert engine.state = E_COPY & engine.destination = b "copy write outside a migration";
    end;
    assert m != CLEAR_WRITE "clear write to an owned bank";
  case RELEASING:
    assert m = LOOKUP_READ | m = UPDATE_WRITE "unexpected access to a released bank";
  case CLEARING:
    assert m = CLEAR_WRITE "access to a bank being cleared";
  case FREE:
    error "access to a free bank";
  endswitch;
end;

-- WINDOW

procedure window_remove(i: window_t);
begin
  for j: window_t do
    if j >= i & j < WINDOW-1 then
      window[j] := window[j+1];
    end;
  end;
  undefine window[WINDOW-1];
  window[WINDOW-1].valid := false;
end;

-- Once the copy has landed or a software flip is accepted, the active half
-- of every pending double write of the table is dropped. The flip then
-- waits only for writes to banks without lookups.
procedure drain_to_inactive(t: table_t);
begin
  if DRAIN_TO_INACTIVE then
    for i: window_t do
      if window[i].valid & window[i].table = t & window[i].inactive_bank != BANKS then
        window[i].active_bank := BANKS;
      end;
    end;
  end;
end;

function double_write_pending(t: table_t): boolean;
begin
  return exists i: window_t do
    window[i].valid & window[i].table = t & window[i].inactive_bank != BANKS
  end;
end;

-- RELEASE

procedure release(b: slot_t);
begin
  if b != BANKS then
    if !named(b) then
      memory[b].state := RELEASING;
    end;
  end;
end;

-- START: table 0 way 0 in bank 0, table 1 way 0 in bank 1, bank 2 free

startstate
begin
  for t: table_t do
    for v: version_t do
      for w: way_t do
        descriptor[t][v][w] := BANKS;
      end;
    end;
    active[t] := 0;
    lookup[t].state := L_IDLE;
    undefine lookup[t].banks;
    hot[t] := false;
    for v: version_t do
      for w: way_t do
        for r: row_t do
          expected[t][v][w][r] := 0;
        end;
      end;
    end;
    for w: way_t do
      for r: row_t do
        returned[t][w][r] := 0;
      end;
    end;
  end;
  for v: version_t do
    descriptor[0][v][0] := 0;
    descriptor[1][v][0] := 1;
  end;

  for b: bank_t do
    memory[b].state := FREE;
    undefine memory[b].pointer;
    for r: row_t do
      undefine memory[b].rows[r];
      memory[b].rows[r].full := false;
    end;
  end;
  memory[0].state := OWNED;
  memory[1].state := OWNED;

  for i: window_t do
    undefine window[i];
    window[i].valid := false;
  end;

  undefine engine;
  engine.state := E_IDLE;
  updates := 0;
  commands := 0;
end;

-- LOOKUPS

ruleset t: table_t do
  -- The read is taken with the map read. A bank cannot change hands
  -- between the two, because its release waits for the lookup.
  rule "lookup map read and bank read"
    lookup[t].state = L_IDLE
  ==>
  begin
    lookup[t].banks := descriptor[t][active[t]];
    for w: way_t do
      if lookup[t].banks[w] != BANKS then
        bank_receive(lookup[t].banks[w], LOOKUP_READ);
        for r: row_t do
          alias e: memory[lookup[t].banks[w]].rows[r] do
            assert !e.full | (e.table = t & e.way = w) "lookup returns another table's entry";
            if e.full then
              assert e.count >= returned[t][w][r] "lookup returns an older entry than an earlier lookup";
              returned[t][w][r] := e.count;
            else
              assert returned[t][w][r] = 0 "lookup returns an older entry than an earlier lookup";
            end;
          end;
        end;
      end;
    end;
    lookup[t].state := L_READ;
  end;

  rule "lookup leaves L5"
    lookup[t].state = L_READ
  ==>
  begin
    lookup[t].state := L_IDLE;
    undefine lookup[t].banks;
  end;

  -- From here on the key generator leaves this table no free cycle. It
  -- must leave free cycles while a copy runs, so that case is not offered.
  rule "table looked up in every cycle"
    !hot[t] & !(migrating(t) & (engine.state = E_WAIT | engine.state = E_COPY))
  ==>
  begin
    hot[t] := true;
  end;
end;

-- UPDATES

ruleset t: table_t; w: way_t; r: row_t do
  rule "update accepted and resolved"
    !held(t) & !window_full() & updates < UPDATES
    & (descriptor[t][active[t]][w] != BANKS | descriptor[t][inactive(t)][w] != BANKS)
  ==>
  var i: window_t;
  begin
    i := 0;
    while window[i].valid do
      i := i + 1;
    end;
    updates := updates + 1;
    for v: version_t do
      if descriptor[t][v][w] != BANKS then
        expected[t][v][w][r] := updates;
      end;
    end;
    window[i].valid := true;
    window[i].table := t;
    window[i].way := w;
    window[i].row := r;
    window[i].count := updates;
    window[i].active_bank := descriptor[t][active[t]][w];
    if descriptor[t][inactive(t)][w] = descriptor[t][active[t]][w] then
      window[i].inactive_bank := BANKS;
    else
      window[i].inactive_bank := descriptor[t][inactive(t)][w];
    end;
    window[i].older := false;
  end;
end;

procedure land_update(b: slot_t; p: pending_t);
begin
  if b != BANKS then
    bank_receive(b, UPDATE_WRITE);
    alias e: memory[b].rows[p.row] do
      assert !e.full | e.table != p.table | e.way != p.way | e.count < p.count "updates to one row land out of order";
      e.full := true;
      e.table := p.table;
      e.way := p.way;
      e.count := p.count;
    end;

    -- the double write holds newer data than the copy in flight
    if COPY_CANCEL & engine.state = E_COPY & engine.buffer_valid
       & engine.destination = b & engine.buffer_row = p.row then
      engine.buffer_cancelled := true;
    end;
  end;
end;

ruleset i: window_t do
  rule "update write"
    window[i].valid
    & (window[i].active_bank = BANKS | !busy(window[i].active_bank))
    & (window[i].inactive_bank = BANKS | !busy(window[i].inactive_bank))
    & !exists j: window_t do
         j < i & window[j].valid
         & (window[i].active_bank != BANKS & targets(window[j], window[i].active_bank)
            | window[i].inactive_bank != BANKS & targets(window[j], window[i].inactive_bank))
       end
  ==>
  begin
    land_update(window[i].active_bank, window[i]);
    land_update(window[i].inactive_bank, window[i]);
    window_remove(i);
  end;
end;

-- COMMANDS

ruleset t: table_t; w: way_t; s: slot_t do
  rule "descriptor write"
    commands < COMMANDS & !migrating(t)
    & s != descriptor[t][inactive(t)][w]
    & (s = BANKS | s = descriptor[t][active[t]][w] | memory[s].state = FREE)
  ==>
  var removed: slot_t;
  begin
    commands := commands + 1;
    removed := descriptor[t][inactive(t)][w];
    descriptor[t][inactive(t)][w] := s;
    if s != BANKS then
      if memory[s].state = FREE then
        memory[s].state := OWNED;
      end;
    end;
    if CLEAR_REMOVED_BANK then
      release(removed);
    end;

    -- Pending writes to a removed bank are dropped. Otherwise its clear
    -- waits for the other half of a double write, which a table looked up
    -- in every cycle never lets through.
    if DROP_REMOVED_TARGET & removed != BANKS then
      if !named(removed) then
        for k: window_t do
          alias i: WINDOW-1-k do
            if window[i].valid & window[i].inactive_bank = removed then
              window[i].inactive_bank := BANKS;
              if window[i].active_bank = BANKS then
                window_remove(i);
              end;
            end;
          end;
        end;
      end;
    end;

    -- a bank that software adds holds only the updates that follow
    for r: row_t do
      if s = descriptor[t][active[t]][w] then
        expected[t][inactive(t)][w][r] := expected[t][active[t]][w][r];
      else
        expected[t][inactive(t)][w][r] := 0;
      end;
    end;
  end;
end;

ruleset t: table_t do
  rule "FLIP accepted"
    commands < COMMANDS & engine.state = E_IDLE & descriptor[t][0] != descriptor[t][1]
  ==>
  begin
    commands := commands + 1;
    engine.state := E_FLIP_DRAIN;
    engine.table := t;
    drain_to_inactive(t);
  end;
end;

ruleset t: table_t; w: way_t; d: bank_t do
  rule "MIGRATE accepted"
    commands < COMMANDS & engine.state = E_IDLE & !hot[t]
    & descriptor[t][active[t]][w] != BANKS
    & descriptor[t][0] = descriptor[t][1]
    & memory[d].state = FREE
  ==>
  begin
    commands := commands + 1;
    engine.table := t;
    engine.way := w;
    engine.source := descriptor[t][active[t]][w];
    engine.destination := d;
    engine.pointer := 0;
    engine.buffer_valid := false;
    descriptor[t][inactive(t)][w] := d;
    expected[t][inactive(t)] := expected[t][active[t]];
    memory[d].state := OWNED;

    if OLDER_UPDATE_WAIT then
      engine.state := E_WAIT;
      for i: window_t do
        if window[i].valid & window[i].table = t then
          window[i].older := true;
        end;
      end;
    else
      engine.state := E_COPY;
    end;
  end;
end;

-- COPY

rule "older updates written"
  engine.state = E_WAIT & !exists i: window_t do window[i].valid & window[i].older end
==>
begin
  engine.state := E_COPY;
end;

rule "copy read"
  engine.state = E_COPY & engine.pointer < ROWS & !engine.buffer_valid
  & !busy(engine.source)
==>
begin
  bank_receive(engine.source, COPY_READ);
  engine.buffer_valid := true;
  engine.buffer_row := engine.pointer;
  engine.buffer_data := memory[engine.source].rows[engine.pointer];
  engine.buffer_cancelled := false;
  engine.pointer := engine.pointer + 1;
end;

rule "copy write"
  engine.state = E_COPY & engine.buffer_valid
==>
begin
  bank_receive(engine.destination, COPY_WRITE);
  if !engine.buffer_cancelled then
    alias e: memory[engine.destination].rows[engine.buffer_row];
          c: engine.buffer_data do
      assert !e.full | (c.full & c.count >= e.count) "copy write replaces a newer update";
      e := c;
    end;
  end;
  engine.buffer_valid := false;
  undefine engine.buffer_row;
  undefine engine.buffer_data;
  undefine engine.buffer_cancelled;

  if engine.pointer = ROWS then
    engine.state := E_DRAIN;
    drain_to_inactive(engine.table);
  end;
end;

-- FLIP

rule "flip"
  (engine.state = E_DRAIN | engine.state = E_FLIP_DRAIN)
  & !double_write_pending(engine.table)
==>
var t: table_t;
    old: descriptor_t;
begin
  t := engine.table;

  -- every new bank holds the newest update of every row
  for w: way_t do
    alias b: descriptor[t][inactive(t)][w] do
      if b != BANKS & b != descriptor[t][active[t]][w] then
        for r: row_t do
          alias e: memory[b].rows[r];
                n: expected[t][inactive(t)][w][r] do
            if n = 0 then
              assert !e.full "new bank holds a row never written";
            else
              assert e.full & e.table = t & e.way = w & e.count = n "new bank misses the newest update";
            end;
          end;
        end;
      end;
    end;
  end;

  old := descriptor[t][active[t]];
  active[t] := inactive(t);
  descriptor[t][inactive(t)] := descriptor[t][active[t]];
  expected[t][inactive(t)] := expected[t][active[t]];
  for w: way_t do
    if old[w] != descriptor[t][active[t]][w] then
      release(old[w]);

      -- a way that software replaced holds only what was written since
      if engine.state = E_FLIP_DRAIN then
        for r: row_t do
          returned[t][w][r] := 0;
        end;
      end;
    end;
  end;

  undefine engine;
  engine.state := E_IDLE;
end;

-- CLEAR

ruleset b: bank_t do
  rule "clear starts"
    memory[b].state = RELEASING
    & !exists t: table_t do
         lookup[t].state != L_IDLE & exists w: way_t do lookup[t].banks[w] = b end
       end
    & (!CLEAR_WAITS_FOR_WRITES | !exists i: window_t do targets(window[i], b) end)
  ==>
  begin
    memory[b].state := CLEARING;
    memory[b].pointer := 0;
  end;

  rule "clear write"
    memory[b].state = CLEARING
  ==>
  begin
    bank_receive(b, CLEAR_WRITE);
    undefine memory[b].rows[memory[b].pointer];
    memory[b].rows[memory[b].pointer].full := false;
    if memory[b].pointer = ROWS-1 then
      memory[b].state := FREE;
      undefine memory[b].pointer;
    else
      memory[b].pointer := memory[b].pointer + 1;
    end;
  end;
end;

-- INVARIANTS

function ownership_holds(): boolean;
var seen: array[bank_t] of boolean;
    owner: array[bank_t] of table_t;
    slot: array[bank_t] of way_t;
    in_version: array[bank_t] of array[version_t] of boolean;
begin
  for b: bank_t do
    seen[b] := false;
    in_version[b][0] := false;
    in_version[b][1] := false;
  end;
  for t: table_t do
    for v: version_t do
      for w: way_t do
        if descriptor[t][v][w] != BANKS then
          alias b: descriptor[t][v][w] do
            if seen[b] then
              if owner[b] != t | slot[b] != w | in_version[b][v] then
                return false;
              end;
            end;
            seen[b] := true;
            owner[b] := t;
            slot[b] := w;
            in_version[b][v] := true;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "a bank is named by at most one table, once per version, in one slot"
  ownership_holds();

invariant "a bank is owned exactly while it is named"
  forall b: bank_t do
    (memory[b].state = OWNED) = named(b)
  end;

invariant "source and destination are owned during a migration"
  (engine.state = E_IDLE | engine.state = E_FLIP_DRAIN)
  | (descriptor[engine.table][active[engine.table]][engine.way] = engine.source
     & descriptor[engine.table][inactive(engine.table)][engine.way] = engine.destination
     & memory[engine.source].state = OWNED
     & memory[engine.destination].state = OWNED);

invariant "a free bank holds only empty rows"
  forall b: bank_t do
    memory[b].state = FREE -> forall r: row_t do !memory[b].rows[r].full end
  end;

invariant "a named bank holds only entries of its own way"
  forall t: table_t do forall v: version_t do forall w: way_t do
    descriptor[t][v][w] != BANKS
    -> forall r: row_t do
         !memory[descriptor[t][v][w]].rows[r].full
         | (memory[descriptor[t][v][w]].rows[r].table = t
            & memory[descriptor[t][v][w]].rows[r].way = w)
       end
  end end end;

liveness "every flip and every clear completes"
  engine.state = E_IDLE
  & forall b: bank_t do memory[b].state = FREE | memory[b].state = OWNED end;
