-- Hazard unit, wait list, active-window table and window pipe, one rule per clk cycle

const
  KEYS: 2;              -- both keys in one hazard bank
  WINDOWS: 2;
  MSGS: 5;
  WAIT_SIZE: 2;
  QUEUE_SIZE: 2;
  ACTIVE_SIZE: 1;
  FW_SIZE: 1;
  REMAINING: 1;         -- COMPLETE messages that close a window

  -- rule choices; the shipped setting of each is the first value
  SNOOP_BANK_WRITES: true;       -- false: forwarding from the write queue only
  SAME_KEY_RETIRE_HOLDS: true;   -- false: decision and retire on one key in one cycle
  QUEUE_ROOM_HOLDS: true;        -- false: no back-pressure from the write queue
  RETIRE_READS_COUNT: false;     -- true: retire writes the bank count minus one
  WINDOW_BYPASS: true;
  AHB_PASSES_STALL: true;
  RELEASE_OLDEST: true;
  FORWARD_FROM_QUEUE: true;
  ACTIVE_BOTH_UPDATES: true;     -- false: a retire in the cycle of a match drops the increment          -- false: a retire releases the newest waiter

type
  key_t: 0..KEYS-1;
  window_t: 0..WINDOWS-1;
  id_t: 0..MSGS-1;
  msgs_t: 0..MSGS;
  count_t: 0..WAIT_SIZE+1;
  rem_t: 0..REMAINING;
  wait_i: 0..WAIT_SIZE-1;
  queue_i: 0..QUEUE_SIZE-1;
  active_i: 0..ACTIVE_SIZE-1;
  slot_t: 0..FW_SIZE-1;

  kind_t: enum { HW, FW, COMP };
  ahb_t: enum { AHB_IDLE, AHB_READ, AHB_DONE };

  op_t: record
    kind: kind_t;
    key: key_t;
    window: window_t;
    id: id_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    count: count_t;     -- registered bank data
    remaining: rem_t;   -- registered window data
  end;

  write_t: record
    key: key_t;
    value: count_t;
  end;

  wait_t: record
    valid: boolean;
    op: op_t;
  end;

  grant_t: record
    valid: boolean;
    op: op_t;
  end;

  active_t: record
    valid: boolean;
    window: window_t;
    count: 0..MSGS;
    closing: boolean;
  end;

  fw_entry_t: record
    valid: boolean;
    op: op_t;
    read_done: boolean;
  end;

var
  injected: msgs_t;
  lookup: stage_t;      -- addresses to the SRAMs
  data: stage_t;        -- SRAM data registered
  decide: stage_t;      -- compare, forward, issue or wait

  bank: array[key_t] of count_t;
  queue: array[queue_i] of write_t;
  queue_count: 0..QUEUE_SIZE;
  waiting: array[wait_i] of wait_t;       -- oldest first
  granted: array[key_t] of grant_t;

  win_remaining: array[window_t] of rem_t;
  active: array[active_i] of active_t;
  fw_table: array[slot_t] of fw_entry_t;
  ahb: ahb_t;

  -- checks
  outstanding: array[window_t] of 0..MSGS;
  wait_done: array[window_t] of boolean;
  last_grant: array[key_t] of 0..MSGS;    -- id + 1 of the last grant, 0 for none

-- helpers

function queued(k: key_t; base: count_t): count_t;
var v: count_t;
begin
  v := base;
  for i: queue_i do
    if i < queue_count then
      if queue[i].key = k then
        v := queue[i].value;
      endif;
    endif;
  endfor;
  return v;
end;

function waiters(k: key_t): 0..WAIT_SIZE;
var n: 0..WAIT_SIZE;
begin
  n := 0;
  for i: wait_i do
    if waiting[i].valid then
      if waiting[i].op.key = k then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function wait_full(): boolean;
begin
  return waiting[WAIT_SIZE-1].valid;
end;

function find_active(w: window_t): 0..ACTIVE_SIZE;
var r: 0..ACTIVE_SIZE;
begin
  r := ACTIVE_SIZE;
  for i: active_i do
    if active[i].valid & r = ACTIVE_SIZE then
      if active[i].window = w then
        r := i;
      endif;
    endif;
  endfor;
  return r;
end;

function free_active(): 0..ACTIVE_SIZE;
var r: 0..ACTIVE_SIZE;
begin
  r := ACTIVE_SIZE;
  for i: active_i do
    if !active[i].valid & r = ACTIVE_SIZE then
      r := i;
    endif;
  endfor;
  return r;
end;

function free_slot(): 0..FW_SIZE;
var r: 0..FW_SIZE;
begin
  r := FW_SIZE;
  for i: slot_t do
    if !fw_table[i].valid & r = FW_SIZE then
      r := i;
    endif;
  endfor;
  return r;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure post_wait_done(w: window_t);
begin
  assert !wait_done[w] "WAIT_DONE posted twice";
  assert outstanding[w] = 0 "WAIT_DONE with operations in flight";
  assert win_remaining[w] = 0 "WAIT_DONE before the last COMPLETE";
  wait_done[w] := true;
end;

procedure grant(op: op_t);
begin
  assert !granted[op.key].valid "two operations on one line at once";
  assert last_grant[op.key] <= op.id "operations on one line out of order";
  last_grant[op.key] := op.id + 1;
  granted[op.key].valid := true;
  granted[op.key].op := op;
end;

procedure push_write(k: key_t; v: count_t);
begin
  assert queue_count < QUEUE_SIZE "bank write queue overflow";
  queue[queue_count].key := k;
  queue[queue_count].value := v;
  queue_count := queue_count + 1;
end;

-- Release the oldest waiter of the key and write the count that the search found,
-- without reading the bank.
procedure retire(k: key_t);
var w: window_t; a: 0..ACTIVE_SIZE; n: 0..WAIT_SIZE; first: 0..WAIT_SIZE;
begin
  w := granted[k].op.window;
  undefine granted[k].op;
  granted[k].valid := false;

  n := waiters(k);
  first := WAIT_SIZE;
  for i: wait_i do
    if waiting[i].valid & (first = WAIT_SIZE | !RELEASE_OLDEST) then
      if waiting[i].op.key = k then
        first := i;
      endif;
    endif;
  endfor;
  if first < WAIT_SIZE then
    grant(waiting[first].op);
    for i: wait_i do
      if i >= first & i + 1 < WAIT_SIZE then
        waiting[i] := waiting[i + 1];
      endif;
    endfor;
    undefine waiting[WAIT_SIZE-1];
    waiting[WAIT_SIZE-1].valid := false;
  endif;
  if RETIRE_READS_COUNT then
    push_write(k, bank[k] - 1);
  else
    push_write(k, n);
  endif;

  a := find_active(w);
  assert a < ACTIVE_SIZE "retire for a window without an active entry";
  active[a].count := active[a].count - 1;
  outstanding[w] := outstanding[w] - 1;
  if active[a].count = 0 then
    if active[a].closing then
      post_wait_done(w);
    endif;
    undefine active[a];
    active[a].valid := false;
  endif;
end;

-- one clk cycle

ruleset input: 0..10; memory: 0..KEYS; firmware: boolean do
  rule "cycle"
    (input = 0 | injected < MSGS)
    & (memory = 0 | (granted[memory - 1].valid & granted[memory - 1].op.kind = HW))
  ==>
  var
    stall: boolean;
    retire_key: array[key_t] of boolean;
    writes: 0..2;
    drain: boolean;
    drained: write_t;
    count: count_t;
    a: 0..ACTIVE_SIZE;
    slot: 0..FW_SIZE;
    op: op_t;
    window_write: boolean;
    written_window: window_t;
    written_remaining: rem_t;
    port_free: boolean;
    old_bank: count_t;
    new_data: stage_t;
    new_lookup: stage_t;
    placed: boolean;
    retired_window: array[window_t] of boolean;
  begin
    -- retires this cycle, seen by the decision only through the bank next cycle
    for k: key_t do retire_key[k] := false; endfor;
    for w: window_t do retired_window[w] := false; endfor;
    writes := 0;
    if memory > 0 then
      retire_key[memory - 1] := true;
      retired_window[granted[memory - 1].op.window] := true;
      writes := writes + 1;
    endif;
    if ahb = AHB_DONE then
      retire_key[fw_table[0].op.key] := true;
      retired_window[fw_table[0].op.window] := true;
      writes := writes + 1;
    endif;

    -- decision stalls
    stall := false;
    window_write := false;
    if decide.valid & decide.op.kind != COMP & decide.remaining > 0 then
      op := decide.op;
      count := decide.count;
      if FORWARD_FROM_QUEUE then
        count := queued(op.key, decide.count);
      endif;
      if find_active(op.window) = ACTIVE_SIZE & free_active() = ACTIVE_SIZE then
        stall := true;
      endif;
      if op.kind = FW & free_slot() = FW_SIZE then
        stall := true;
      endif;
      if count > 0 & wait_full() then
        stall := true;
      endif;
      if SAME_KEY_RETIRE_HOLDS & retire_key[op.key] then
        stall := true;
      endif;
      -- The queue must end the cycle with room for the two retire writes of the next.
      if QUEUE_ROOM_HOLDS & queue_count - (queue_count > 0 ? 1 : 0) + writes + 1 > QUEUE_SIZE - 1 then
        stall := true;
      endif;
    endif;

    -- window pipe read port: the lookup, or an AHB read
    port_free := !lookup.valid | (stall & AHB_PASSES_STALL);

    -- drain one bank write, before this cycle's writes join the queue
    drain := queue_count > 0;
    old_bank := 0;
    if lookup.valid then
      old_bank := bank[lookup.op.key];
    endif;
    if drain then
      drained := queue[0];
      bank[drained.key] := drained.value;
      for i: queue_i do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;

    -- retires
    if memory > 0 then
      retire(memory - 1);
    endif;
    if ahb = AHB_DONE then
      op := fw_table[0].op;
      assert granted[op.key].valid & granted[op.key].op.id = op.id "FW_DONE for an op that holds no line";
      retire(op.key);
      undefine fw_table[0];
      fw_table[0].valid := false;
      ahb := AHB_IDLE;
    elsif ahb = AHB_READ & port_free then
      fw_table[0].read_done := true;
      ahb := AHB_IDLE;
    endif;

    -- decision
    if decide.valid & !stall then
      op := decide.op;
      if op.kind = COMP then
        if decide.remaining > 0 then
          window_write := true;
          written_window := op.window;
          written_remaining := decide.remaining - 1;
          win_remaining[op.window] := decide.remaining - 1;
          if decide.remaining = 1 then
            a := find_active(op.window);
            if a = ACTIVE_SIZE then
              post_wait_done(op.window);
            else
              active[a].closing := true;
            endif;
          endif;
        endif;
      elsif decide.remaining > 0 then
        a := find_active(op.window);
        if a = ACTIVE_SIZE then
          a := free_active();
          active[a].valid := true;
          active[a].window := op.window;
          active[a].count := 0;
          active[a].closing := false;
        endif;
        if ACTIVE_BOTH_UPDATES | !retired_window[op.window] then
          active[a].count := active[a].count + 1;
        endif;
        outstanding[op.window] := outstanding[op.window] + 1;
        if op.kind = FW then
          slot := free_slot();
          fw_table[slot].valid := true;
          fw_table[slot].op := op;
          fw_table[slot].read_done := false;
        endif;
        if count = 0 then
          grant(op);
          push_write(op.key, 1);
        else
          placed := false;
          for i: wait_i do
            if !waiting[i].valid & !placed then
              waiting[i].valid := true;
              waiting[i].op := op;
              placed := true;
            endif;
          endfor;
          push_write(op.key, count + 1);
        endif;
      endif;
    endif;

    -- pipe registers
    if !stall then
      new_data := lookup;
      if lookup.valid then
        new_data.count := old_bank;
        new_data.remaining := win_remaining[lookup.op.window];
        if window_write & written_window = lookup.op.window & !WINDOW_BYPASS then
          -- the SRAM read on the edge of the write returns the old entry
          new_data.remaining := written_remaining + 1;
        endif;
      endif;
      clear_stage(new_lookup);
      -- an AHB read waiting for the port holds the ingress for a cycle
      if input > 0 & ahb != AHB_READ then
        new_lookup.valid := true;
        new_lookup.op.id := injected;
        if input <= 4 then
          new_lookup.op.kind := HW;
          new_lookup.op.key := (input - 1) % 2;
          new_lookup.op.window := (input - 1) / 2;
        elsif input <= 8 then
          new_lookup.op.kind := FW;
          new_lookup.op.key := (input - 5) % 2;
          new_lookup.op.window := (input - 5) / 2;
        else
          new_lookup.op.kind := COMP;
          new_lookup.op.key := 0;
          new_lookup.op.window := input - 9;
        endif;
        injected := injected + 1;
      endif;
      decide := data;
      data := new_data;
      lookup := new_lookup;
      if !decide.valid then clear_stage(decide); endif;
      if !data.valid then clear_stage(data); endif;
      if !lookup.valid then clear_stage(lookup); endif;
    endif;

    -- every bank write reaches the registered data of lookups already made
    if SNOOP_BANK_WRITES & drain then
      if decide.valid & decide.op.key = drained.key then
        decide.count := drained.value;
      endif;
      if data.valid & data.op.key = drained.key then
        data.count := drained.value;
      endif;
    endif;
    if WINDOW_BYPASS & window_write then
      if decide.valid & decide.op.window = written_window then
        decide.remaining := written_remaining;
      endif;
      if data.valid & data.op.window = written_window then
        data.remaining := written_remaining;
      endif;
    endif;

    -- firmware: read a window, then write FW_DONE
    if firmware & ahb = AHB_IDLE & fw_table[0].valid then
      if granted[fw_table[0].op.key].valid & granted[fw_table[0].op.key].op.id = fw_table[0].op.id then
        if fw_table[0].read_done then
          ahb := AHB_DONE;
        else
          ahb := AHB_READ;
        endif;
      endif;
    endif;
  end;
end;

startstate "reset"
begin
  injected := 0;
  clear_stage(lookup);
  clear_stage(data);
  clear_stage(decide);
  for k: key_t do
    bank[k] := 0;
    granted[k].valid := false;
    last_grant[k] := 0;
  endfor;
  queue_count := 0;
  for i: wait_i do waiting[i].valid := false; endfor;
  for w: window_t do
    win_remaining[w] := REMAINING;
    outstanding[w] := 0;
    wait_done[w] := false;
  endfor;
  for i: active_i do active[i].valid := false; endfor;
  for i: slot_t do fw_table[i].valid := false; endfor;
  ahb := AHB_IDLE;
end;

-- properties

invariant "count of every key is granted plus waiting"
  forall k: key_t do
    queued(k, bank[k]) = (granted[k].valid ? 1 : 0) + waiters(k)
  endforall;

invariant "window count is zero exactly when no operation is in flight"
  forall w: window_t do
    find_active(w) = ACTIVE_SIZE
      ? outstanding[w] = 0
      : active[find_active(w)].count = outstanding[w] & outstanding[w] > 0
  endforall;

invariant "WAIT_DONE once the window is closed and empty"
  forall w: window_t do
    (win_remaining[w] = 0 & outstanding[w] = 0) -> wait_done[w]
  endforall;

function all_done(): boolean;
begin
  return injected = MSGS & !lookup.valid & !data.valid & !decide.valid
    & !granted[0].valid & !granted[1].valid & !waiting[0].valid & !fw_table[0].valid;
end;

liveness "every run can drain"
  all_done();
