-- Message protocol between origins, the engine and firmware, one window

const
  ORIGINS: 2;
  MSGS: 4;              -- per origin: op, COMPLETE, op, COMPLETE
  LINES: 2;
  MOD: 4;               -- epoch counter, compared as a serial number
  HALF: 2;
  FIRST_EPOCH: 3;       -- first post, so that the second wraps to 0
  EPOCHS: 2;
  FENCE_SIZE: 1;
  FW_SIZE: 2;
  CHAN_SIZE: 2;
  EVQ_SIZE: 6;
  QUEUE_SIZE: 4;        -- ops per line, both origins
  MAX_COPIES: 3;
  CREDITS: 2;           -- copies an origin may have without an event

  -- rule choices; the shipped setting of each is the first value
  UNPOSTED_RETRIES_ALL: true;   -- false: interface as written, earlier epochs get STALE
  FW_DONE_BY_SLOT: true;        -- false: FW_DONE names the tag, lowest entry retires
  OVERFLOW_RETRY_SKIPS_FENCE: true;  -- false: a message retried for overflow takes a fence entry
  ORIGIN_COUNTS_COPIES: true;
  WAIT_FOR_RETIRE: true;
  USE_FENCE: true;
  USE_CLEAN: true;
  CLEAR_FENCE_AT_POST: false;

type
  origin_t: 0..ORIGINS-1;
  seq_t: 0..MSGS-1;
  count_t: 0..MSGS;
  epoch_t: 0..MOD-1;
  line_t: 0..LINES-1;
  fence_t: 0..FENCE_SIZE-1;
  slot_t: 0..FW_SIZE-1;
  chan_i: 0..CHAN_SIZE-1;
  evq_i: 0..EVQ_SIZE-1;
  queue_i: 0..QUEUE_SIZE-1;
  copies_t: 0..MAX_COPIES;
  posts_t: 0..EPOCHS;
  inflight_t: 0..ORIGINS*MSGS;

  kind_t: enum { OP, COMPLETE };
  event_t: enum { EV_DONE, EV_RETRY, EV_STALE, EV_CLOSED, EV_FIRMWARE, EV_ACK };
  state_t: enum { UNPOSTED, OPEN, CLOSED };

  script_t: record
    kind: kind_t;
    epoch_index: 0..EPOCHS-1;
    line: line_t;
    firmware: boolean;
  end;

  message_t: record
    seq: seq_t;
    clean: boolean;
  end;

  channel_t: record
    entries: array[chan_i] of message_t;
    count: 0..CHAN_SIZE;
  end;

  event_rec_t: record
    seq: seq_t;
    kind: event_t;
  end;

  event_queue_t: record
    entries: array[evq_i] of event_rec_t;
    count: 0..EVQ_SIZE;
  end;

  op_ref_t: record
    origin: origin_t;
    seq: seq_t;
  end;

  line_queue_t: record
    entries: array[queue_i] of op_ref_t;
    count: 0..QUEUE_SIZE;
    notified: boolean;         -- head is a firmware op that has had FIRMWARE
  end;

  fence_entry_t: record
    valid: boolean;
    origin: origin_t;
    tag: seq_t;
  end;

  fw_entry_t: record
    valid: boolean;
    op: op_ref_t;
  end;

  decide_t: record
    valid: boolean;
    origin: origin_t;
    msg: message_t;
  end;

var
  script: array[origin_t] of array[seq_t] of script_t;

  -- origins
  cursor: array[origin_t] of count_t;
  sent_max: array[origin_t] of count_t;
  copies: array[origin_t] of array[seq_t] of copies_t;
  final: array[origin_t] of array[seq_t] of boolean;

  -- links
  chan: array[origin_t] of channel_t;
  events: array[origin_t] of event_queue_t;

  -- engine
  decide: decide_t;
  win_epoch: epoch_t;
  win_remaining: 0..ORIGINS;
  win_state: state_t;
  win_overflow: boolean;
  win_inflight: inflight_t;
  wait_owed: boolean;
  fence: array[fence_t] of fence_entry_t;
  lines: array[line_t] of line_queue_t;
  fw_table: array[slot_t] of fw_entry_t;

  -- firmware
  posts: posts_t;
  fw_waiting: boolean;

  -- checks
  accepted: array[origin_t] of count_t;
  applied: array[origin_t] of array[seq_t] of boolean;

-- epochs and keys

function epoch_value(i: 0..EPOCHS-1): epoch_t;
begin
  return (FIRST_EPOCH + i) % MOD;
end;

function msg_epoch(o: origin_t; s: seq_t): epoch_t;
begin
  return epoch_value(script[o][s].epoch_index);
end;

-- event posting

procedure post_event(o: origin_t; s: seq_t; k: event_t);
begin
  assert events[o].count < EVQ_SIZE "event queue bound too small";
  events[o].entries[events[o].count].seq := s;
  events[o].entries[events[o].count].kind := k;
  events[o].count := events[o].count + 1;
end;

procedure check_wait_done();
begin
  for o: origin_t do
    for s: seq_t do
      if epoch_value(script[o][s].epoch_index) = win_epoch then
        if script[o][s].kind = OP then
          assert applied[o][s] "WAIT_DONE before an operation of its epoch was applied";
        else
          assert accepted[o] > s "WAIT_DONE before a COMPLETE was accepted";
        endif;
      endif;
    endfor;
  endfor;
  assert fw_waiting "WAIT_DONE that firmware does not expect";
  fw_waiting := false;
  wait_owed := false;
end;

-- line queues

procedure notify_head(l: line_t);
var o: origin_t; s: seq_t;
begin
  lines[l].notified := false;
  if lines[l].count > 0 then
    o := lines[l].entries[0].origin;
    s := lines[l].entries[0].seq;
    if script[o][s].firmware then
      lines[l].notified := true;
      post_event(o, s, EV_FIRMWARE);
    endif;
  endif;
end;

procedure pop_line(l: line_t);
begin
  for i: queue_i do
    if i + 1 < lines[l].count then
      lines[l].entries[i] := lines[l].entries[i + 1];
    endif;
  endfor;
  lines[l].count := lines[l].count - 1;
  undefine lines[l].entries[lines[l].count];
  notify_head(l);
end;

procedure retire_op(o: origin_t; s: seq_t);
var l: line_t;
begin
  l := script[o][s].line;
  assert lines[l].count > 0 & lines[l].entries[0].origin = o & lines[l].entries[0].seq = s
    "retire of an operation that does not hold its line";
  assert applied[o][s] "operation retired before it was applied";
  pop_line(l);
  win_inflight := win_inflight - 1;
  if win_inflight = 0 & wait_owed then
    check_wait_done();
  endif;
end;

procedure apply_op(o: origin_t; s: seq_t);
begin
  assert !applied[o][s] "operation applied twice";
  for j: seq_t do
    if j < s & script[o][j].kind = OP & script[o][j].line = script[o][s].line then
      assert applied[o][j] "operations of one origin applied out of order";
    endif;
  endfor;
  applied[o][s] := true;
end;

procedure accept_in_order(o: origin_t; s: seq_t);
begin
  assert s >= accepted[o] "message accepted twice";
  assert s <= accepted[o] "message accepted out of order";
  accepted[o] := accepted[o] + 1;
end;

-- fence

function fence_find(o: origin_t): 0..FENCE_SIZE;
var r: 0..FENCE_SIZE;
begin
  r := FENCE_SIZE;
  for f: fence_t do
    if fence[f].valid & fence[f].origin = o & r = FENCE_SIZE then
      r := f;
    endif;
  endfor;
  return r;
end;

procedure retry(o: origin_t; s: seq_t);
var f: 0..FENCE_SIZE;
begin
  post_event(o, s, EV_RETRY);
  if USE_FENCE & fence_find(o) = FENCE_SIZE then
    f := FENCE_SIZE;
    for i: fence_t do
      if !fence[i].valid & f = FENCE_SIZE then
        f := i;
      endif;
    endfor;
    if f = FENCE_SIZE then
      win_overflow := true;
    else
      fence[f].valid := true;
      fence[f].origin := o;
      fence[f].tag := s;
    endif;
  endif;
end;

procedure clear_decide();
begin
  decide.valid := false;
  undefine decide.origin;
  undefine decide.msg;
end;

-- origins

function outstanding(o: origin_t): 0..MSGS*MAX_COPIES;
var n: 0..MSGS*MAX_COPIES;
begin
  n := 0;
  for j: seq_t do
    n := n + copies[o][j];
  endfor;
  return n;
end;

function origin_clean(o: origin_t; s: seq_t): boolean;
begin
  for j: seq_t do
    if j < s & copies[o][j] > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

ruleset o: origin_t do
  rule "origin sends"
    cursor[o] < MSGS & chan[o].count < CHAN_SIZE & outstanding(o) < CREDITS
  ==>
  var s: seq_t;
  begin
    s := cursor[o];
    chan[o].entries[chan[o].count].seq := s;
    chan[o].entries[chan[o].count].clean := USE_CLEAN & origin_clean(o, s);
    chan[o].count := chan[o].count + 1;
    assert copies[o][s] < MAX_COPIES "copy bound too small";
    copies[o][s] := copies[o][s] + 1;
    cursor[o] := cursor[o] + 1;
    if sent_max[o] < cursor[o] then
      sent_max[o] := cursor[o];
    endif;
  end;

  rule "origin takes an event"
    events[o].count > 0
  ==>
  var s: seq_t; k: event_t;
  begin
    s := events[o].entries[0].seq;
    k := events[o].entries[0].kind;
    for i: evq_i do
      if i + 1 < events[o].count then
        events[o].entries[i] := events[o].entries[i + 1];
      endif;
    endfor;
    events[o].count := events[o].count - 1;
    undefine events[o].entries[events[o].count];

    assert copies[o][s] > 0 "event for a message that was not sent";
    copies[o][s] := copies[o][s] - 1;

    -- Only the event of the newest copy counts, and none while a resend is due.
    if (copies[o][s] = 0 | !ORIGIN_COUNTS_COPIES) & s < cursor[o] then
      switch k
      case EV_RETRY:
        cursor[o] := s;
      case EV_DONE, EV_FIRMWARE, EV_ACK:
        final[o][s] := true;
      else
        error "origin got STALE or CLOSED";
      endswitch;
    endif;
  end;

  rule "message reaches the decision stage"
    !decide.valid & chan[o].count > 0
  ==>
  begin
    decide.valid := true;
    decide.origin := o;
    decide.msg := chan[o].entries[0];
    for i: chan_i do
      if i + 1 < chan[o].count then
        chan[o].entries[i] := chan[o].entries[i + 1];
      endif;
    endfor;
    chan[o].count := chan[o].count - 1;
    undefine chan[o].entries[chan[o].count];
  end;
end;

-- engine decision

rule "decision"
  decide.valid
==>
var o: origin_t; s: seq_t; f: 0..FENCE_SIZE; d: epoch_t; l: line_t;
    free: 0..FW_SIZE; outcome: event_t; go: boolean;
begin
  o := decide.origin;
  s := decide.msg.seq;
  go := true;

  -- fence
  if USE_FENCE then
    f := fence_find(o);
    if f < FENCE_SIZE then
      if fence[f].tag = s then
        fence[f].valid := false;
        undefine fence[f].origin;
        undefine fence[f].tag;
      else
        post_event(o, s, EV_RETRY);
        go := false;
      endif;
    endif;
  endif;
  -- The fence entry must carry the tag that the origin resends first, and in overflow
  -- that is known only for a clean message.
  if go & win_overflow & !decide.msg.clean then
    if OVERFLOW_RETRY_SKIPS_FENCE then
      post_event(o, s, EV_RETRY);
    else
      retry(o, s);
    endif;
    go := false;
  endif;

  -- epoch
  if go then
    d := (msg_epoch(o, s) + MOD - win_epoch) % MOD;
    if win_state = UNPOSTED & UNPOSTED_RETRIES_ALL then
      outcome := EV_RETRY;
    elsif d = 0 then
      switch win_state
      case OPEN: outcome := EV_DONE;
      case CLOSED: outcome := EV_CLOSED;
      case UNPOSTED: outcome := EV_RETRY;
      endswitch;
    elsif d < HALF then
      outcome := EV_RETRY;
    else
      outcome := EV_STALE;
    endif;

    if outcome = EV_RETRY then
      retry(o, s);
      go := false;
    elsif outcome != EV_DONE then
      post_event(o, s, outcome);
      go := false;
    endif;
  endif;

  -- accepted
  if go then
    if script[o][s].kind = COMPLETE then
      accept_in_order(o, s);
      if win_remaining = 0 then
        post_event(o, s, EV_CLOSED);
      else
        win_remaining := win_remaining - 1;
        post_event(o, s, EV_ACK);
        if win_remaining = 0 then
          win_state := CLOSED;
          wait_owed := true;
          if win_inflight = 0 | !WAIT_FOR_RETIRE then
            check_wait_done();
          endif;
        endif;
      endif;
      clear_decide();
    else
      free := FW_SIZE;
      if script[o][s].firmware then
        for i: slot_t do
          if !fw_table[i].valid & free = FW_SIZE then
            free := i;
          endif;
        endfor;
      endif;

      -- A firmware op with the table full holds the decision stage.
      if !script[o][s].firmware | free < FW_SIZE then
        accept_in_order(o, s);
        if script[o][s].firmware then
          fw_table[free].valid := true;
          fw_table[free].op.origin := o;
          fw_table[free].op.seq := s;
        endif;
        win_inflight := win_inflight + 1;
        l := script[o][s].line;
        assert lines[l].count < QUEUE_SIZE "line queue bound too small";
        lines[l].entries[lines[l].count].origin := o;
        lines[l].entries[lines[l].count].seq := s;
        lines[l].count := lines[l].count + 1;
        if lines[l].count = 1 then
          notify_head(l);
        endif;
        clear_decide();
      endif;
    endif;
  else
    clear_decide();
  endif;
end;

-- hardware retire

ruleset l: line_t do
  rule "hardware operation retires"
    lines[l].count > 0 & !script[lines[l].entries[0].origin][lines[l].entries[0].seq].firmware
  ==>
  var o: origin_t; s: seq_t;
  begin
    o := lines[l].entries[0].origin;
    s := lines[l].entries[0].seq;
    apply_op(o, s);
    post_event(o, s, EV_DONE);
    retire_op(o, s);
  end;
end;

-- firmware

rule "firmware posts the next epoch"
  !fw_waiting & posts < EPOCHS
==>
begin
  if win_inflight > 0 then
    error "post refused while operations are in flight";
  endif;
  if CLEAR_FENCE_AT_POST then
    for f: fence_t do
      undefine fence[f];
      fence[f].valid := false;
    endfor;
    win_overflow := false;
  endif;
  win_epoch := epoch_value(posts);
  win_remaining := ORIGINS;
  win_state := OPEN;
  posts := posts + 1;
  fw_waiting := true;
end;

ruleset slot: slot_t do
  rule "firmware applies an operation and writes FW_DONE"
    fw_table[slot].valid
    & lines[script[fw_table[slot].op.origin][fw_table[slot].op.seq].line].notified
    & lines[script[fw_table[slot].op.origin][fw_table[slot].op.seq].line].entries[0].origin
        = fw_table[slot].op.origin
    & lines[script[fw_table[slot].op.origin][fw_table[slot].op.seq].line].entries[0].seq
        = fw_table[slot].op.seq
  ==>
  var target: 0..FW_SIZE; o: origin_t; s: seq_t;
  begin
    apply_op(fw_table[slot].op.origin, fw_table[slot].op.seq);

    if FW_DONE_BY_SLOT then
      target := slot;
    else
      target := FW_SIZE;
      for i: slot_t do
        if fw_table[i].valid & fw_table[i].op.seq = fw_table[slot].op.seq & target = FW_SIZE then
          target := i;
        endif;
      endfor;
    endif;

    o := fw_table[target].op.origin;
    s := fw_table[target].op.seq;
    undefine fw_table[target].op;
    fw_table[target].valid := false;
    retire_op(o, s);
  end;
end;

-- start

ruleset l2: line_t; l3: line_t; fw0: 0..2; fw1: 0..2 do
  startstate "start"
  begin
    for o: origin_t do
      for s: seq_t do
        script[o][s].kind := (s % 2 = 0 ? OP : COMPLETE);
        script[o][s].epoch_index := s / 2;
        script[o][s].firmware := false;
        script[o][s].line := 0;
        copies[o][s] := 0;
        final[o][s] := false;
        applied[o][s] := false;
      endfor;
      cursor[o] := 0;
      sent_max[o] := 0;
      accepted[o] := 0;
      chan[o].count := 0;
      events[o].count := 0;
    endfor;
    script[0][2].line := l2;
    script[1][0].line := l3;
    script[1][2].line := 1;
    if fw0 > 0 then script[0][fw0 * 2 - 2].firmware := true; endif;
    if fw1 > 0 then script[1][fw1 * 2 - 2].firmware := true; endif;

    clear_decide();
    win_epoch := 0;
    win_remaining := 0;
    win_state := UNPOSTED;
    win_overflow := false;
    win_inflight := 0;
    wait_owed := false;
    for f: fence_t do
      fence[f].valid := false;
    endfor;
    for l: line_t do
      lines[l].count := 0;
      lines[l].notified := false;
    endfor;
    for i: slot_t do
      fw_table[i].valid := false;
    endfor;
    posts := 0;
    fw_waiting := false;
  end;
end;

-- properties

function all_done(): boolean;
begin
  for o: origin_t do
    if cursor[o] < MSGS then return false; endif;
    for s: seq_t do
      if copies[o][s] > 0 | !final[o][s] then return false; endif;
      if script[o][s].kind = OP & !applied[o][s] then return false; endif;
    endfor;
  endfor;
  return posts = EPOCHS & !fw_waiting & !decide.valid;
end;

rule "finished"
  all_done()
==>
begin
end;

invariant "an origin's event is final only after its message was accepted"
  forall o: origin_t do forall s: seq_t do
    final[o][s] -> accepted[o] > s
  endforall endforall;

liveness "every run can finish"
  all_done();
