-- Retransmit message model

const
  CONNS: 1;
  RING: 2;
  SEQS: 4;
  WHEEL: 3;
  SEND_DEPTH: 1;
  LOSS_DEPTH: 1;
  RTO_MAX: 3;
  RETRY_MAX: 2;
  AGE_MAX: 3;
  INITIAL_RTO: 1;
  QUIET_TICKS: 6;
  ENTRIES: CONNS * RING;
  NONE: ENTRIES;

  -- Loss requests wait from a tx reset until the recovery sweep has ended
  HOLD_LOSS_IN_SWEEP: true;

  -- Rule of the specification, cleared to see the checks fail
  TOUCHED_RULE: true;

type
  conn_t: 0..CONNS-1;
  ring_t: 0..RING-1;
  seq_t: 0..SEQS-1;
  hi_t: 0..SEQS/RING-1;
  entry_t: 0..ENTRIES-1;
  link_t: 0..ENTRIES;
  wslot_t: 0..WHEEL-1;
  list_t: 0..1;
  age_t: 0..AGE_MAX;
  rto_t: 1..RTO_MAX;
  retry_t: 0..RETRY_MAX;

  -- Ring entry, with the send time kept as its age in wheel slots
  word_t: record
    age: age_t;
    hi: hi_t;
    retry: retry_t;
    link: link_t;
  end;

  segment_t: record
    valid: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  slot_record_t: record
    list: array [list_t] of segment_t;
    next_list: list_t;
  end;

  conn_state_t: record
    valid: boolean;
    next_seq: seq_t;
    una: seq_t;
    acked: array [ring_t] of boolean;
    in_wheel: array [ring_t] of boolean;
    rto: rto_t;
  end;

  send_event_t: record
    conn: conn_t;
    seq: seq_t;
  end;

  loss_t: record
    entry: entry_t;
    hi: hi_t;
  end;

  cursor_t: record
    active: boolean;
    next: entry_t;
    tail: entry_t;
  end;

  visit_t: record
    busy: boolean;
    entry: entry_t;
    word: word_t;
    touched: boolean;
  end;

  count_t: array [entry_t] of 0..ENTRIES;

  outcome_t: enum { TOUCHED, DROP, EXPIRE, NOT_DUE };
  report_t: enum { UNREPORTED, REPORTED, EXEMPT };

var
  -- Connection state and ring
  conn: array [conn_t] of conn_state_t;
  word: array [entry_t] of word_t;

  -- Timer wheel, indexed from the wheel pointer, and drain
  table: array [wslot_t] of slot_record_t;
  due: boolean;
  cursor: array [list_t] of cursor_t;
  ahead: slot_record_t;
  ahead_left: array [list_t] of boolean;
  visit: array [list_t] of visit_t;

  -- Transmit side
  send_fifo: array [0..SEND_DEPTH-1] of send_event_t;
  send_count: 0..SEND_DEPTH;
  loss_fifo: array [0..LOSS_DEPTH-1] of loss_t;
  loss_count: 0..LOSS_DEPTH;
  tx_in_reset: boolean;
  sweep_active: boolean;
  sweep_cursor: entry_t;

  -- Scheduler and receiver, and wheel slots passed since they stopped
  quiet: boolean;
  quiet_ticks: 0..QUIET_TICKS;
  sched_next: array [conn_t] of seq_t;

  -- Whether the last send of each entry has been reported
  report: array [entry_t] of report_t;

-- Entry addressing

function conn_of(e: entry_t): conn_t;
begin
  return e / RING;
end;

function slot_of(e: entry_t): ring_t;
begin
  return e % RING;
end;

function entry_of(c: conn_t; s: seq_t): entry_t;
begin
  return c * RING + s % RING;
end;

-- Sequence and time arithmetic

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQS) % SEQS;
end;

function outstanding(c: conn_t; s: seq_t): boolean;
begin
  return distance(s, conn[c].una) < distance(conn[c].next_seq, conn[c].una);
end;

function timeout(rto: rto_t; retry: retry_t): rto_t;
var t: 0..2 * RTO_MAX;
begin
  t := rto;
  for i := 1 to retry do
    t := t * 2;
    if t > RTO_MAX then
      t := RTO_MAX;
    end;
  end;
  return t;
end;

function slot_after(slots: 0..RTO_MAX): wslot_t;
begin
  if slots > WHEEL - 1 then
    return WHEEL - 1;
  end;
  return slots;
end;

-- Packet in the ring word: live while outstanding and not acknowledged

function live(e: entry_t): boolean;
var c: conn_t;
begin
  c := conn_of(e);
  if !conn[c].valid | isundefined(word[e].hi) then
    return false;
  end;
  return outstanding(c, word[e].hi * RING + slot_of(e)) & !conn[c].acked[slot_of(e)];
end;

-- The scheduler reuses no sequence number that a waiting loss request names. The
-- 16-bit sequence space guarantees this and the model's small one does not.
function names_waiting_loss(c: conn_t; s: seq_t): boolean;
begin
  return exists i: 0..LOSS_DEPTH-1 do
    i < loss_count & loss_fifo[i].entry = entry_of(c, s) & loss_fifo[i].hi = s / RING
  end;
end;

-- Wheel membership by following the ring word links

procedure walk(head: entry_t; tail: entry_t; var count: count_t);
var x: entry_t;
    steps: 0..ENTRIES;
begin
  x := head;
  steps := 0;
  while x != tail do
    assert "wheel list does not end at its tail" steps < ENTRIES & count[x] < ENTRIES & word[x].link != NONE;
    count[x] := count[x] + 1;
    steps := steps + 1;
    x := word[x].link;
  end;
  assert "wheel list does not end at its tail" count[x] < ENTRIES;
  count[x] := count[x] + 1;
end;

procedure membership(var count: count_t);
begin
  for e: entry_t do
    count[e] := 0;
  end;
  for s: wslot_t do
    for l: list_t do
      if table[s].list[l].valid then
        walk(table[s].list[l].head, table[s].list[l].tail, count);
      end;
    end;
  end;
  for l: list_t do
    if cursor[l].active then
      walk(cursor[l].next, cursor[l].tail, count);
    end;
    if ahead_left[l] then
      walk(ahead.list[l].head, ahead.list[l].tail, count);
    end;
    if visit[l].busy & count[visit[l].entry] < ENTRIES then
      count[visit[l].entry] := count[visit[l].entry] + 1;
    end;
  end;
end;

function wheel_consistent(): boolean;
var count: count_t;
begin
  membership(count);
  for e: entry_t do
    assert "each entry in at most one wheel list" count[e] <= 1;
    assert "in_wheel exactly when linked" conn[conn_of(e)].in_wheel[slot_of(e)] = (count[e] = 1);
  end;
  return true;
end;

function linked(e: entry_t): boolean;
var count: count_t;
begin
  membership(count);
  return count[e] > 0;
end;

-- Insert at the head of the slot's next list, changing only the new entry's link

procedure insert(e: entry_t; s: wslot_t);
var l: list_t;
begin
  assert "entry inserted while linked" !linked(e);
  l := table[s].next_list;
  if table[s].list[l].valid then
    word[e].link := table[s].list[l].head;
  else
    word[e].link := NONE;
    table[s].list[l].valid := true;
    table[s].list[l].tail := e;
  end;
  table[s].list[l].head := e;
  table[s].next_list := 1 - l;
end;

-- A list that ends continues with the same list of the record taken next

procedure continue_lists();
begin
  for l: list_t do
    if !cursor[l].active & ahead_left[l] then
      cursor[l].active := true;
      cursor[l].next := ahead.list[l].head;
      cursor[l].tail := ahead.list[l].tail;
      ahead_left[l] := false;
    end;
  end;
  if !ahead_left[0] & !ahead_left[1] then
    undefine ahead;
  end;
end;

function outcome(l: list_t): outcome_t;
var e: entry_t;
    c: conn_t;
    w: word_t;
begin
  e := visit[l].entry;
  c := conn_of(e);
  w := visit[l].word;
  if TOUCHED_RULE & visit[l].touched then
    return TOUCHED;
  end;
  if !conn[c].valid then
    return DROP;
  end;
  if !outstanding(c, w.hi * RING + slot_of(e)) | conn[c].acked[slot_of(e)] then
    return DROP;
  end;
  if w.age >= timeout(conn[c].rto, w.retry) then
    return EXPIRE;
  end;
  return NOT_DUE;
end;

function loss_held(): boolean;
begin
  return HOLD_LOSS_IN_SWEEP & (tx_in_reset | sweep_active);
end;

function sweep_candidate(e: entry_t): boolean;
var c: conn_t;
    i: ring_t;
begin
  c := conn_of(e);
  i := slot_of(e);
  return conn[c].valid
         & (i - conn[c].una % RING + RING) % RING < distance(conn[c].next_seq, conn[c].una)
         & !conn[c].acked[i] & !conn[c].in_wheel[i];
end;

startstate "core and tx out of reset"
begin
  for c: conn_t do
    undefine conn[c];
    conn[c].valid := false;
    for i: ring_t do
      conn[c].in_wheel[i] := false;
    end;
    sched_next[c] := 0;
  end;
  undefine word;
  for s: wslot_t do
    undefine table[s];
    table[s].list[0].valid := false;
    table[s].list[1].valid := false;
    table[s].next_list := 0;
  end;
  due := true;
  undefine ahead;
  for l: list_t do
    undefine cursor[l];
    cursor[l].active := false;
    ahead_left[l] := false;
    undefine visit[l];
    visit[l].busy := false;
  end;
  undefine send_fifo;
  send_count := 0;
  undefine loss_fifo;
  loss_count := 0;
  tx_in_reset := false;
  sweep_active := false;
  undefine sweep_cursor;
  quiet := false;
  quiet_ticks := 0;
  for e: entry_t do
    report[e] := UNREPORTED;
  end;
end;

-- Forget the send time and retry count of a packet that can never be live again

procedure settle_dead_words(c: conn_t);
var e: entry_t;
begin
  for i: ring_t do
    e := c * RING + i;
    if !isundefined(word[e].hi) & !live(e) then
      word[e].age := AGE_MAX;
      word[e].retry := 0;
      for l: list_t do
        if visit[l].busy & visit[l].entry = e & !isundefined(visit[l].word.hi) then
          visit[l].word.age := AGE_MAX;
          visit[l].word.retry := 0;
        end;
      end;
    end;
  end;
end;

-- Scheduler: new packets within the window, retransmissions of any outstanding packet

ruleset c: conn_t do
  rule "scheduler sends a new packet"
    !quiet & !tx_in_reset & send_count < SEND_DEPTH
    & (!conn[c].valid | distance(sched_next[c], conn[c].una) < RING)
    & !names_waiting_loss(c, sched_next[c])
  ==>
  begin
    send_fifo[send_count].conn := c;
    send_fifo[send_count].seq := sched_next[c];
    send_count := send_count + 1;
    sched_next[c] := (sched_next[c] + 1) % SEQS;
  end;

  ruleset k: 0..RING-1 do
    rule "scheduler retransmits a packet"
      !quiet & !tx_in_reset & send_count < SEND_DEPTH & conn[c].valid
      & k < distance(sched_next[c], conn[c].una)
    ==>
    begin
      send_fifo[send_count].conn := c;
      send_fifo[send_count].seq := (conn[c].una + k) % SEQS;
      send_count := send_count + 1;
    end;
  end;
end;

rule "scheduler takes a loss request"
  loss_count > 0 & !tx_in_reset
==>
begin
  for i := 0 to LOSS_DEPTH - 1 do
    if i + 1 < LOSS_DEPTH then
      loss_fifo[i] := loss_fifo[i + 1];
    else
      undefine loss_fifo[i];
    end;
  end;
  loss_count := loss_count - 1;
end;

-- Receiver: cumulative point una + k, and optionally selective bit j

ruleset c: conn_t; k: 0..RING; j: 0..RING do
  rule "receiver acknowledges"
    !quiet & conn[c].valid & k <= distance(conn[c].next_seq, conn[c].una)
    & (j = RING | k + 1 + j < distance(conn[c].next_seq, conn[c].una))
    & (k > 0 | j < RING)
  ==>
  var cum: seq_t;
  begin
    cum := (conn[c].una + k) % SEQS;
    for i := 0 to RING - 1 do
      if i < k then
        conn[c].acked[(conn[c].una + i) % RING] := true;
      end;
    end;
    if j < RING then
      conn[c].acked[(cum + 1 + j) % RING] := true;
    end;
    conn[c].una := cum;
    settle_dead_words(c);
  end;
end;

-- RTT unit: a sample brings a backed-off timeout down again

ruleset c: conn_t do
  rule "rtt unit lowers the timeout"
    !quiet & conn[c].valid & conn[c].rto != INITIAL_RTO
  ==>
  begin
    conn[c].rto := INITIAL_RTO;
  end;
end;

-- Time base. A wheel slot lasts 900 core cycles, so the pointer moves on only
-- once the drain has taken the current slot and the core has taken a waiting send
-- event. After the scheduler stops, a slot also outlasts the drain's work, the
-- recovery sweep and the scheduler's take of a loss request.

rule "wheel pointer advances"
  !due & !ahead_left[0] & !ahead_left[1] & send_count = 0
  & (!quiet | (!tx_in_reset & !sweep_active & loss_count = 0 & !cursor[0].active & !cursor[1].active
               & !visit[0].busy & !visit[1].busy))
==>
var first: slot_record_t;
begin
  first := table[0];
  for k := 0 to WHEEL - 2 do
    table[k] := table[k + 1];
  end;
  table[WHEEL - 1] := first;
  due := true;
  for l: list_t do
    if visit[l].busy & !isundefined(visit[l].word.age) then
      if visit[l].word.age < AGE_MAX then
        visit[l].word.age := visit[l].word.age + 1;
      end;
    end;
  end;
  if quiet & quiet_ticks < QUIET_TICKS then
    quiet_ticks := quiet_ticks + 1;
  end;
  for e: entry_t do
    if !isundefined(word[e].age) then
      if word[e].age < AGE_MAX then
        word[e].age := word[e].age + 1;
      end;
    end;
  end;
end;

-- Send unit: classify, mark a drain visit touched, insert when not linked, write the ring word

rule "core takes a send event"
  send_count > 0
==>
var c: conn_t;
    s: seq_t;
    e: entry_t;
    i: ring_t;
    is_new: boolean;
    accepted: boolean;
begin
  c := send_fifo[0].conn;
  s := send_fifo[0].seq;
  e := entry_of(c, s);
  i := slot_of(e);
  for x := 0 to SEND_DEPTH - 1 do
    if x + 1 < SEND_DEPTH then
      send_fifo[x] := send_fifo[x + 1];
    else
      undefine send_fifo[x];
    end;
  end;
  send_count := send_count - 1;

  -- Classify
  accepted := true;
  is_new := false;
  if !conn[c].valid then
    conn[c].valid := true;
    conn[c].una := s;
    conn[c].next_seq := (s + 1) % SEQS;
    for x: ring_t do
      conn[c].acked[x] := false;
    end;
    conn[c].rto := INITIAL_RTO;
    is_new := true;
  elsif s = conn[c].next_seq then
    if distance(conn[c].next_seq, conn[c].una) < RING then
      conn[c].next_seq := (s + 1) % SEQS;
      conn[c].acked[i] := false;
      is_new := true;
    else
      accepted := false;
    end;
  elsif !outstanding(c, s) then
    accepted := false;
  end;

  if accepted then
    -- A touched visit no longer needs the word it read
    for l: list_t do
      if visit[l].busy & visit[l].entry = e then
        visit[l].touched := true;
        if TOUCHED_RULE then
          undefine visit[l].word;
        end;
      end;
    end;

    -- Write the ring word, keeping the link while the entry is linked
    if !conn[c].in_wheel[i] then
      insert(e, slot_after(conn[c].rto));
      conn[c].in_wheel[i] := true;
    elsif is_new then
      cover "new packet reuses a linked entry" true;
    end;
    if is_new then
      word[e].retry := 0;
    elsif word[e].retry < RETRY_MAX then
      word[e].retry := word[e].retry + 1;
    end;
    word[e].age := 0;
    word[e].hi := s / RING;
    report[e] := UNREPORTED;
    settle_dead_words(c);
  end;
end;

-- Drain: take the due slot, follow each list, decide each entry

rule "drain takes the due slot"
  due & !ahead_left[0] & !ahead_left[1]
==>
begin
  ahead := table[0];
  undefine table[0];
  table[0].list[0].valid := false;
  table[0].list[1].valid := false;
  table[0].next_list := 0;
  due := false;
  for l: list_t do
    ahead_left[l] := ahead.list[l].valid;
  end;
  continue_lists();
end;

ruleset l: list_t do
  rule "drain reads the next entry"
    cursor[l].active & !visit[l].busy
  ==>
  var e: entry_t;
  begin
    e := cursor[l].next;
    assert "drain meets an entry not marked in the wheel" conn[conn_of(e)].in_wheel[slot_of(e)];
    visit[l].busy := true;
    visit[l].entry := e;
    visit[l].word := word[e];
    visit[l].touched := false;
    if e = cursor[l].tail then
      undefine cursor[l];
      cursor[l].active := false;
    else
      cursor[l].next := word[e].link;
    end;
    continue_lists();
  end;

  rule "drain decides an entry"
    visit[l].busy
    & (outcome(l) != EXPIRE | (!loss_held() & (tx_in_reset | loss_count < LOSS_DEPTH)))
  ==>
  var e: entry_t;
      c: conn_t;
      w: word_t;
      result: outcome_t;
  begin
    e := visit[l].entry;
    c := conn_of(e);
    w := visit[l].word;
    result := outcome(l);
    undefine visit[l];
    visit[l].busy := false;

    switch result
    case TOUCHED:
      cover "touched entry re-inserted" true;
      insert(e, 1);

    case DROP:
      conn[c].in_wheel[slot_of(e)] := false;

    case EXPIRE:
      assert "loss request for a packet that is not live" live(e);
      assert "loss request for an older send" w.age = word[e].age & w.hi = word[e].hi & w.retry = word[e].retry;
      assert "loss request before the timeout" word[e].age >= timeout(conn[c].rto, word[e].retry);
      assert "second loss request for one send" report[e] != REPORTED;
      conn[c].in_wheel[slot_of(e)] := false;
      if tx_in_reset then
        report[e] := EXEMPT;
      else
        loss_fifo[loss_count].entry := e;
        loss_fifo[loss_count].hi := w.hi;
        loss_count := loss_count + 1;
        report[e] := REPORTED;
      end;
      if conn[c].rto * 2 > RTO_MAX then
        conn[c].rto := RTO_MAX;
      else
        conn[c].rto := conn[c].rto * 2;
      end;

    case NOT_DUE:
      if timeout(conn[c].rto, w.retry) - w.age > WHEEL - 1 then
        cover "timeout beyond the wheel horizon re-inserted" true;
      end;
      insert(e, slot_after(timeout(conn[c].rto, w.retry) - w.age));
    end;
  end;
end;

-- Transmit reset and recovery sweep

rule "tx reset"
  !quiet & !tx_in_reset
==>
begin
  undefine send_fifo;
  send_count := 0;
  undefine loss_fifo;
  loss_count := 0;
  tx_in_reset := true;
  sweep_active := false;
  undefine sweep_cursor;

  -- The scheduler resumes from the sends that the core timestamped
  for c: conn_t do
    if conn[c].valid then
      sched_next[c] := conn[c].next_seq;
    end;
  end;
  for e: entry_t do
    if report[e] = REPORTED then
      report[e] := EXEMPT;
    end;
  end;
end;

rule "tx leaves reset"
  tx_in_reset
==>
begin
  tx_in_reset := false;
  sweep_active := true;
  sweep_cursor := 0;
end;

rule "recovery sweep visits an entry"
  sweep_active
==>
var e: entry_t;
begin
  e := sweep_cursor;
  if sweep_candidate(e) then
    cover "recovery sweep re-inserts an entry" true;
    insert(e, 1);
    conn[conn_of(e)].in_wheel[slot_of(e)] := true;
    if report[e] = EXEMPT then
      report[e] := UNREPORTED;
    end;
  end;
  if e = ENTRIES - 1 then
    sweep_active := false;
    undefine sweep_cursor;
  else
    sweep_cursor := e + 1;
  end;
end;

rule "scheduler and receiver go quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- Ownership

invariant "wheel ownership"
  wheel_consistent();

invariant "no live entry lost from the wheel"
  forall e: entry_t do
    live(e) ->
      (conn[conn_of(e)].in_wheel[slot_of(e)] | report[e] = REPORTED
       | (report[e] = EXEMPT & (tx_in_reset | (sweep_active & sweep_cursor <= e))))
  end;

-- Deadlock freedom: a state with no enabled rule is reported as a deadlock, and
-- once the scheduler and receiver stop, the drain empties the wheel within a
-- bounded number of wheel slots, which by the invariant above reports every live
-- packet

invariant "the drain empties the wheel"
  quiet_ticks < QUIET_TICKS
  | (send_count = 0 & loss_count = 0 & !tx_in_reset & !sweep_active
     & !cursor[0].active & !cursor[1].active & !visit[0].busy & !visit[1].busy
     & forall s: wslot_t do !table[s].list[0].valid & !table[s].list[1].valid end);
