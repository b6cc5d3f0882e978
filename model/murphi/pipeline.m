const
  TABLES: 2;
  BANKS: 3;
  PORTS: 2;
  ROWS: 2;
  WINDOW: 2;
  COPY_BUFFER: 4;                 -- copies between read and write
  COMMANDS: 3;                    -- commands accepted in a run
  DRAIN_LIMIT: WINDOW+2;          -- flip at the end of W+WINDOW+2 at the latest
  RELEASE_DELAY: 4;               -- first clear write from E+4

  -- SCHEDULE UNDER TEST
  LOOKAHEAD_FROM_L1: true;
  DRAIN_TO_INACTIVE: true;
  CLEAR_WAITS_FOR_LOOKUPS: true;
  CLEAR_WAITS_FOR_WRITES: true;

type
  table_t: 0..TABLES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..BANKS;               -- BANKS is an unused way
  port_t: 0..PORTS-1;
  version_t: 0..1;
  choice_t: 0..TABLES;            -- TABLES is no request
  window_t: 0..WINDOW-1;
  pointer_t: 0..ROWS;
  row_t: 0..ROWS-1;
  age_t: 0..RELEASE_DELAY;

  select_t: record
    valid: boolean;
    table: table_t;
    version: version_t;
    bank: slot_t;
  end;

  pending_t: record
    valid: boolean;
    table: table_t;
    active_bank: slot_t;
    inactive_bank: slot_t;        -- BANKS when equal to the active bank
    noted: boolean;               -- resolved before the MIGRATE
  end;

  bank_state_t: enum { FREE, OWNED, RELEASING, CLEARING };
  engine_state_t: enum { IDLE, WAIT, COPY, DRAIN };
  command_t: enum { NO_COMMAND, MIGRATE, REPLACE, FLIP };

var
  descriptor: array[table_t] of array[version_t] of slot_t;
  active: array[table_t] of version_t;
  bank_state: array[bank_t] of bank_state_t;
  release_age: array[bank_t] of age_t;
  clear_row: array[bank_t] of row_t;      -- clear write in every slot while clearing

  l1: array[port_t] of select_t;
  l2: array[port_t] of select_t;

  u1_valid: boolean;
  u1_table: table_t;
  window: array[window_t] of pending_t;
  bus: pending_t;                          -- write bus register

  engine_state: engine_state_t;
  engine_table: table_t;
  source: bank_t;
  destination: bank_t;
  pointer: pointer_t;
  read_slot: boolean;                      -- copy read in this slot
  read_register: boolean;
  copy_bus: boolean;
  buffer: 0..COPY_BUFFER;
  write_slot: boolean;                     -- copy write in this slot
  drain_cycles: 0..DRAIN_LIMIT;
  commands: 0..COMMANDS;

-- MAP

function inactive(t: table_t): version_t;
begin
  return 1 - active[t];
end;

function named(b: bank_t): boolean;
begin
  return exists t: table_t do exists v: version_t do descriptor[t][v] = b end end;
end;

function free_bank(): slot_t;
begin
  for b: bank_t do
    if bank_state[b] = FREE then
      return b;
    end;
  end;
  return BANKS;
end;

-- WINDOW
-- During the drain of its table an entry counts and writes its inactive
-- bank only.

function draining(t: table_t): boolean;
begin
  return engine_state = DRAIN & engine_table = t;
end;

function target_active(p: pending_t): slot_t;
begin
  if DRAIN_TO_INACTIVE & draining(p.table) & p.inactive_bank != BANKS then
    return BANKS;
  end;
  return p.active_bank;
end;

function targets(p: pending_t; b: bank_t): boolean;
begin
  return p.valid & (target_active(p) = b | p.inactive_bank = b);
end;

function double_write(p: pending_t; t: table_t): boolean;
begin
  return p.valid & p.table = t & p.inactive_bank != BANKS;
end;

function window_count(): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for i: window_t do
    if window[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- COMMANDS
-- A rejected command changes nothing, so only accepted ones are offered.

function command_accepted(c: command_t; t: table_t): boolean;
begin
  if commands = COMMANDS | engine_state != IDLE then
    return false;
  end;
  switch c
  case MIGRATE, REPLACE:
    return descriptor[t][0] = descriptor[t][1] & free_bank() != BANKS;
  case FLIP:
    return descriptor[t][0] != descriptor[t][1];
  else
    return false;
  endswitch;
end;

-- START: table 0 in bank 0, table 1 in bank 1, bank 2 clean

startstate
begin
  for t: table_t do
    descriptor[t][0] := t;
    descriptor[t][1] := t;
    active[t] := 0;
  end;
  for b: bank_t do
    bank_state[b] := FREE;
    undefine release_age[b];
    undefine clear_row[b];
  end;
  bank_state[0] := OWNED;
  bank_state[1] := OWNED;

  for p: port_t do
    undefine l1[p];
    l1[p].valid := false;
    undefine l2[p];
    l2[p].valid := false;
  end;

  u1_valid := false;
  undefine u1_table;
  for i: window_t do
    undefine window[i];
    window[i].valid := false;
  end;
  undefine bus;
  bus.valid := false;

  engine_state := IDLE;
  undefine engine_table;
  undefine source;
  undefine destination;
  undefine pointer;
  read_slot := false;
  read_register := false;
  copy_bus := false;
  buffer := 0;
  write_slot := false;
  undefine drain_cycles;
  commands := 0;
end;

-- CLOCK CYCLE
-- The registers hold cycle x. The rule checks the L3 slots of x, makes the
-- decisions for slot x+1 and loads the registers for x+1.

-- Port 1 asks only for table 1, which still gives contention and two
-- tables in one cycle.
ruleset request0: choice_t; request1: choice_t; update: choice_t;
        command: command_t; command_table: table_t do
rule "cycle"
  request1 != 0
  & (command = NO_COMMAND & command_table = 0 | command_accepted(command, command_table))
==>
var
  lookup_use: array[bank_t] of 0..PORTS;
  write_use: array[bank_t] of boolean;
  next_use: array[bank_t] of boolean;      -- lookups in slot x+1
  window_use: array[bank_t] of boolean;
  src_idle: boolean;
  issue: 0..WINDOW;                        -- WINDOW is none
  issued: pending_t;
  buffer_next: 0..COPY_BUFFER;
  write_next: boolean;
  read_next: boolean;
  in_flight: 0..COPY_BUFFER+1;
  landed: boolean;
  flip: boolean;
  u1_move: boolean;
  u1_entry: pending_t;
  placed: boolean;
  accept_update: boolean;
  request: array[port_t] of choice_t;
  select_next: array[port_t] of select_t;
  released: slot_t;
  d: slot_t;
  t: table_t;
begin
  request[0] := request0;
  request[1] := request1;

  -- SLOT CHECKS

  for b: bank_t do
    lookup_use[b] := 0;
    write_use[b] := false;
  end;
  for p: port_t do
    if l2[p].valid & l2[p].bank != BANKS then
      alias b: l2[p].bank do
        lookup_use[b] := lookup_use[b] + 1;
        assert bank_state[b] = OWNED | bank_state[b] = RELEASING "lookup reads a bank being cleared or clean";
        assert bank_state[b] = RELEASING | descriptor[l2[p].table][l2[p].version] = b
               "lookup reads a bank outside the version of its L1 cycle";
      end;
    end;
  end;
  if bus.valid then
    if bus.active_bank != BANKS then
      write_use[bus.active_bank] := true;
    end;
    if bus.inactive_bank != BANKS then
      write_use[bus.inactive_bank] := true;
    end;
  end;

  for b: bank_t do
    assert lookup_use[b] <= 1 "two lookups in one bank slot";
    if write_use[b] then
      assert lookup_use[b] = 0 "update write takes a lookup's slot";
      assert bank_state[b] = OWNED | bank_state[b] = RELEASING "update write to a bank being cleared or clean";
    end;
  end;

  if read_slot then
    assert lookup_use[source] = 0 & !write_use[source] "copy read in a taken slot";
    assert bank_state[source] = OWNED "copy read of a bank that is not owned";
  end;
  if write_slot then
    assert lookup_use[destination] = 0 & !write_use[destination] "copy write in a taken slot";
    assert bank_state[destination] = OWNED "copy write to a bank that is not owned";
  end;

  for b: bank_t do
    if bank_state[b] = CLEARING then
      assert lookup_use[b] = 0 & !write_use[b]
             & !(read_slot & source = b) & !(write_slot & destination = b)
             "clear write in a taken slot";
      assert !exists p: port_t do l1[p].valid & l1[p].bank = b end
             "clear write before the last lookup of the bank";
      assert !(u1_valid & (descriptor[u1_table][0] = b | descriptor[u1_table][1] = b))
             & !exists i: window_t do targets(window[i], b) end
             & !targets(bus, b)
             "clear write before the last pending write to the bank";
    end;
  end;

  -- WINDOW ISSUE FOR SLOT x+1

  for b: bank_t do
    next_use[b] := exists p: port_t do l1[p].valid & l1[p].bank = b end;
    if LOOKAHEAD_FROM_L1 then
      window_use[b] := next_use[b];
    else
      window_use[b] := lookup_use[b] > 0;
    end;
  end;

  issue := WINDOW;
  for i: window_t do
    if issue = WINDOW & window[i].valid then
      if (target_active(window[i]) = BANKS | !window_use[target_active(window[i])])
         & (window[i].inactive_bank = BANKS | !window_use[window[i].inactive_bank])
         & !exists j: window_t do
              j < i & (target_active(window[i]) != BANKS & targets(window[j], target_active(window[i]))
                       | window[i].inactive_bank != BANKS & targets(window[j], window[i].inactive_bank))
            end
      then
        issue := i;
      end;
    end;
  end;
  undefine issued;
  issued.valid := false;
  if issue != WINDOW then
    issued := window[issue];
    issued.active_bank := target_active(window[issue]);
    issued.noted := false;
  end;

  -- COPY FOR SLOT x+1

  buffer_next := buffer;
  if write_slot then
    buffer_next := buffer_next - 1;
  end;
  if copy_bus then
    buffer_next := buffer_next + 1;
  end;
  write_next := engine_state = COPY & buffer_next > 0 & !targets(issued, destination);

  read_next := false;
  if engine_state = COPY & pointer < ROWS then
    src_idle := !next_use[source] & !targets(issued, source);
    in_flight := buffer_next;
    if read_slot then in_flight := in_flight + 1; end;
    if read_register then in_flight := in_flight + 1; end;
    if write_next then in_flight := in_flight - 1; end;
    if src_idle then
      assert in_flight < COPY_BUFFER "copy read stopped by a full buffer in an idle cycle";
      read_next := true;
    end;
  end;

  -- last copy write turn in x, drain from x+1
  landed := engine_state = COPY & pointer = ROWS & write_slot
            & buffer_next = 0 & !read_slot & !read_register & !copy_bus;

  -- FLIP AT THE END OF x

  flip := engine_state = DRAIN
          & !exists i: window_t do double_write(window[i], engine_table) end
          & !double_write(bus, engine_table);
  if engine_state = DRAIN then
    assert flip | drain_cycles < DRAIN_LIMIT "flip later than the drain bound";
  end;

  -- U1 AND INPUT

  u1_move := u1_valid & !draining(u1_table) & window_count() < WINDOW;
  undefine u1_entry;
  u1_entry.valid := false;
  if u1_move then
    t := u1_table;
    u1_entry.valid := true;
    u1_entry.table := t;
    u1_entry.active_bank := descriptor[t][active[t]];
    if descriptor[t][inactive(t)] = descriptor[t][active[t]] then
      u1_entry.inactive_bank := BANKS;
    else
      u1_entry.inactive_bank := descriptor[t][inactive(t)];
    end;
    u1_entry.noted := false;
  end;
  accept_update := update != TABLES & (!u1_valid | u1_move);

  -- L1 FOR THE REQUESTS OF x

  for p: port_t do
    undefine select_next[p];
    select_next[p].valid := false;
    if request[p] != TABLES then
      select_next[p].valid := true;
      select_next[p].table := request[p];
      select_next[p].version := active[request[p]];
      select_next[p].bank := descriptor[request[p]][active[request[p]]];
    end;
  end;
  if request[0] != TABLES & request[0] = request[1] then
    select_next[1].bank := BANKS;
  end;

  -- LOAD REGISTERS FOR x+1

  l2 := l1;
  l1 := select_next;

  if issue != WINDOW then
    for i: window_t do
      if i >= issue & i < WINDOW-1 then
        window[i] := window[i+1];
      end;
    end;
    undefine window[WINDOW-1];
    window[WINDOW-1].valid := false;
  end;
  placed := false;
  if u1_move then
    for i: window_t do
      if !placed & !window[i].valid then
        window[i] := u1_entry;
        placed := true;
      end;
    end;
  end;
  if accept_update then
    u1_valid := true;
    u1_table := update;
  elsif u1_move then
    u1_valid := false;
    undefine u1_table;
  end;
  bus := issued;

  -- copy pipeline
  if engine_state = COPY then
    buffer := buffer_next;
    copy_bus := read_register;
    read_register := read_slot;
    read_slot := read_next;
    write_slot := write_next;
    if read_next then
      pointer := pointer + 1;
    end;
  end;
  if landed then
    engine_state := DRAIN;
    drain_cycles := 1;
  elsif engine_state = DRAIN & !flip then
    drain_cycles := drain_cycles + 1;
  end;

  -- wait ends when no noted entry is left
  if engine_state = WAIT
     & !exists i: window_t do window[i].valid & window[i].noted end then
    engine_state := COPY;
  end;

  -- flip and release
  released := BANKS;
  if flip then
    t := engine_table;
    for b: bank_t do
      if descriptor[t][active[t]] = b & descriptor[t][inactive(t)] != b then
        released := b;
      end;
    end;
    active[t] := inactive(t);
    descriptor[t][inactive(t)] := descriptor[t][active[t]];
    engine_state := IDLE;
    undefine engine_table;
    undefine source;
    undefine destination;
    undefine pointer;
    undefine drain_cycles;
    buffer := 0;
  end;

  -- clear start, decided in x for a first write in x+1
  for b: bank_t do
    if bank_state[b] = CLEARING then
      if clear_row[b] = ROWS-1 then
        bank_state[b] := FREE;
        undefine clear_row[b];
      else
        clear_row[b] := clear_row[b] + 1;
      end;
    elsif bank_state[b] = RELEASING then
      if (!CLEAR_WAITS_FOR_LOOKUPS
          | release_age[b] >= RELEASE_DELAY-1
            & !exists p: port_t do select_next[p].valid & select_next[p].bank = b end
            & !exists p: port_t do l2[p].valid & l2[p].bank = b end)
         & (!CLEAR_WAITS_FOR_WRITES
            | !exists i: window_t do targets(window[i], b) end
              & !targets(bus, b)) then
        bank_state[b] := CLEARING;
        undefine release_age[b];
        clear_row[b] := 0;
      elsif release_age[b] < RELEASE_DELAY then
        release_age[b] := release_age[b] + 1;
      end;
    end;
  end;
  if released != BANKS then
    bank_state[released] := RELEASING;
    release_age[released] := 1;
  end;

  -- commands take effect at the end of x
  if command != NO_COMMAND then
    commands := commands + 1;
    t := command_table;
    switch command
    case MIGRATE:
      d := free_bank();
      engine_state := WAIT;
      engine_table := t;
      source := descriptor[t][active[t]];
      destination := d;
      pointer := 0;
      descriptor[t][inactive(t)] := d;
      bank_state[d] := OWNED;
      for i: window_t do
        if window[i].valid & window[i].table = t then
          window[i].noted := true;
        end;
      end;
    case REPLACE:
      d := free_bank();
      descriptor[t][inactive(t)] := d;
      bank_state[d] := OWNED;
    case FLIP:
      engine_state := DRAIN;
      engine_table := t;
      drain_cycles := 1;
    endswitch;
  end;
end;
end;

invariant "a bank is named by at most one table"
  forall b: bank_t do
    forall t: table_t do forall u: table_t do
      (exists v: version_t do descriptor[t][v] = b end
       & exists v: version_t do descriptor[u][v] = b end) -> t = u
    end end
  end;

invariant "a bank is owned exactly while it is named"
  forall b: bank_t do
    (bank_state[b] = OWNED) = named(b)
  end;

liveness "every migration, flip and clear completes"
  engine_state = IDLE
  & forall b: bank_t do bank_state[b] = FREE | bank_state[b] = OWNED end;
