-- SIZES
const
  SEQ_COUNT: 16;
  WINDOW: 4;
  MODULES: 2;
  AGE_LIMIT: 8;         -- numbers the sender may issue while a message is in flight
  SYNC_LAG: 1;          -- releases that rel_ptr_sync may trail by
  FLIGHT: 2;            -- flits and sideband words in flight at once
  RESET_OFFSETS: 1;     -- release pointers a core reset may clear, counted from 0

-- TYPES
type
  seq_t: 0..SEQ_COUNT-1;
  offset_t: 0..WINDOW-1;
  entry_t: 0..WINDOW-1;
  lag_t: 0..SYNC_LAG;
  module_t: scalarset(MODULES);
  word_kind_t: enum { idle, ack, refusal, replay, spent };

  flit_t: record
    present: boolean;
    corrupt: boolean;
    seq: seq_t;
    stale: boolean;     -- sent before the sender stopped, or for an earlier use of seq
  end;

  word_t: record
    kind: word_kind_t;
    seq: seq_t;         -- ack and refusal
  end;

  partition_t: record
    in_reset: boolean;
    core_ready: boolean;
    sync_lag: lag_t;    -- rel_ptr less rel_ptr_sync
  end;

  held_t: record
    acked: boolean;
    resend: boolean;
    awaiting: boolean;  -- sent and not answered
    module: module_t;   -- last sent on, while awaiting
    delivered: boolean; -- released by the top
  end;

  sender_t: record
    running: boolean;
    next_seq: seq_t;
    oldest: seq_t;
    held: array [entry_t] of held_t;    -- entry i holds oldest + i
    core_ready_seen: array [module_t] of boolean;
  end;

  slot_t: record
    valid: boolean;
    stale: boolean;
  end;

-- STATE
-- Every number is kept relative to the top's rel_ptr, which is therefore 0. A release lowers
-- every stored number by one, and a core reset raises them all by the pointer it cleared.
var
  sender: sender_t;
  link: array [module_t] of flit_t;
  sideband: array [module_t] of word_t;
  partition: array [module_t] of partition_t;
  window: array [offset_t] of slot_t;           -- entry i holds rel_ptr + i
  fall_seen: array [module_t] of boolean;       -- sender has seen core_ready low since the core reset
  epoch_current: boolean;                       -- sender numbering matches the top

-- NUMBERS
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_COUNT - b) % SEQ_COUNT;
end;

function shifted(a: seq_t; amount: seq_t): seq_t;
begin
  return (a + amount) % SEQ_COUNT;
end;

function held_count(): seq_t;
begin
  return distance(sender.next_seq, sender.oldest);
end;

function held(s: seq_t): boolean;
begin
  return sender.running & distance(s, sender.oldest) < held_count();
end;

function awaited(s: seq_t): boolean;
begin
  if held(s) then
    return !sender.held[distance(s, sender.oldest)].acked;
  end;
  return false;
end;

function age(s: seq_t): seq_t;
begin
  return distance(sender.next_seq, shifted(s, 1));
end;

function numbered(w: word_t): boolean;
begin
  return w.kind = ack | w.kind = refusal;
end;

-- QUERIES
function in_flight(): 0..2 * MODULES;
var count: 0..2 * MODULES;
begin
  count := 0;
  for m: module_t do
    if link[m].present then
      count := count + 1;
    end;
    if sideband[m].kind != idle then
      count := count + 1;
    end;
  end;
  return count;
end;

function young_enough(): boolean;
begin
  for m: module_t do
    if link[m].present then
      if !link[m].corrupt & age(link[m].seq) >= AGE_LIMIT then
        return false;
      end;
    end;
    if numbered(sideband[m]) then
      if age(sideband[m].seq) >= AGE_LIMIT then
        return false;
      end;
    end;
  end;
  return true;
end;

function answer_possible(s: seq_t; origin: module_t): boolean;
begin
  for m: module_t do
    if link[m].present then
      if link[m].corrupt then
        if m = origin then
          return true;
        end;
      elsif link[m].seq = s then
        return true;
      end;
    end;
    if sideband[m].kind = replay then
      if m = origin then
        return true;
      end;
    elsif numbered(sideband[m]) then
      if sideband[m].seq = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function copy_stored(s: seq_t): boolean;
begin
  if s < WINDOW then
    if window[s].valid then
      return !window[s].stale;
    end;
  end;
  return false;
end;

-- GHOST MARKING
procedure mark_stale(s: seq_t; every: boolean);
begin
  for m: module_t do
    if link[m].present then
      if !link[m].corrupt then
        if every | link[m].seq = s then
          link[m].stale := true;
        end;
      end;
    end;
  end;
  for i: offset_t do
    if window[i].valid then
      if every | i = s then
        window[i].stale := true;
      end;
    end;
  end;
end;

-- An answer that the running sender has no more use for is kept without its number.
procedure spend_words(s: seq_t);
begin
  for m: module_t do
    if numbered(sideband[m]) then
      if sideband[m].seq = s then
        sideband[m].kind := spent;
        undefine sideband[m].seq;
      end;
    end;
  end;
end;

-- RENUMBERING
procedure renumber(amount: seq_t);
begin
  if sender.running then
    sender.next_seq := shifted(sender.next_seq, amount);
    sender.oldest := shifted(sender.oldest, amount);
  end;
  for m: module_t do
    if link[m].present then
      if !link[m].corrupt then
        link[m].seq := shifted(link[m].seq, amount);
      end;
    end;
    if numbered(sideband[m]) then
      sideband[m].seq := shifted(sideband[m].seq, amount);
    end;
  end;
end;

-- CHANNELS
procedure send_flit(m: module_t; s: seq_t);
begin
  link[m].present := true;
  link[m].corrupt := false;
  link[m].seq := s;
  link[m].stale := false;
end;

procedure clear_flit(m: module_t);
begin
  link[m].present := false;
  undefine link[m].corrupt;
  undefine link[m].seq;
  undefine link[m].stale;
end;

procedure send_word(m: module_t; kind: word_kind_t; s: seq_t);
begin
  sideband[m].kind := kind;
  if kind = replay then
    undefine sideband[m].seq;
  elsif sender.running & !awaited(s) then
    sideband[m].kind := spent;
    undefine sideband[m].seq;
  else
    sideband[m].seq := s;
  end;
end;

procedure clear_word(m: module_t);
begin
  sideband[m].kind := idle;
  undefine sideband[m].seq;
end;

-- SENDER ACTIONS
procedure stop_sender();
begin
  sender.running := false;
  undefine sender.next_seq;
  undefine sender.oldest;
  undefine sender.held;
  mark_stale(0, true);
end;

procedure mark_resend(i: entry_t);
begin
  sender.held[i].resend := true;
  sender.held[i].awaiting := false;
  undefine sender.held[i].module;
end;

procedure mark_acked(i: entry_t);
begin
  spend_words(shifted(sender.oldest, i));
  sender.held[i].acked := true;
  undefine sender.held[i].resend;
  undefine sender.held[i].awaiting;
  undefine sender.held[i].module;
  undefine sender.held[i].delivered;
end;

procedure retire_acked();
begin
  while held_count() > 0 & sender.held[0].acked do
    for i: entry_t do
      if i + 1 < held_count() then
        sender.held[i] := sender.held[i + 1];
      end;
    end;
    undefine sender.held[held_count() - 1];
    sender.oldest := shifted(sender.oldest, 1);
  end;
end;

procedure resend_module(m: module_t);
begin
  for i: entry_t do
    if i < held_count() then
      if !sender.held[i].acked then
        if sender.held[i].awaiting then
          if sender.held[i].module = m then
            mark_resend(i);
          end;
        end;
      end;
    end;
  end;
end;

procedure observe_core_ready(m: module_t; ready: boolean);
begin
  sender.core_ready_seen[m] := ready;
  if !ready then
    fall_seen[m] := true;
    if sender.running then
      stop_sender();
    end;
  end;
end;

-- TOP ACTIONS
-- The core side runs far faster than a link round trip, so a release is made as soon as
-- the head slot holds a flit and the partitions have caught up with the last one.
procedure settle_top();
begin
  while window[0].valid & forall m: module_t do partition[m].sync_lag < SYNC_LAG end do
    assert epoch_current "release before the sender restarted";
    assert !window[0].stale "released a flit from before the restart or from an earlier use of its number";
    assert sender.next_seq >= 1 & sender.next_seq <= SEQ_COUNT / 2
      "released a number the sender has not sent";
    if held(0) then
      sender.held[distance(0, sender.oldest)].delivered := true;
    end;
    for i: offset_t do
      if i + 1 < WINDOW then
        window[i] := window[i + 1];
      end;
    end;
    window[WINDOW - 1].valid := false;
    undefine window[WINDOW - 1].stale;
    for m: module_t do
      partition[m].sync_lag := partition[m].sync_lag + 1;
    end;
    renumber(SEQ_COUNT - 1);
  end;
end;

procedure classify(f: flit_t);
begin
  if f.seq < WINDOW then
    if !window[f.seq].valid then
      window[f.seq].valid := true;
      window[f.seq].stale := f.stale;
    end;
  end;
  settle_top();
end;

-- START
startstate "power up"
begin
  sender.running := true;
  sender.next_seq := 0;
  sender.oldest := 0;
  undefine sender.held;
  for m: module_t do
    sender.core_ready_seen[m] := true;
    fall_seen[m] := false;
    clear_flit(m);
    clear_word(m);
    partition[m].in_reset := false;
    partition[m].core_ready := true;
    partition[m].sync_lag := 0;
  end;
  for i: offset_t do
    window[i].valid := false;
    undefine window[i].stale;
  end;
  epoch_current := true;
end;

-- SENDER
ruleset m: module_t do

  rule "send new flit"
    sender.running & !partition[m].in_reset & !link[m].present
    & held_count() < WINDOW & young_enough() & in_flight() < FLIGHT
  ==>
  var i: entry_t;
  begin
    mark_stale(sender.next_seq, false);
    i := held_count();
    sender.held[i].acked := false;
    sender.held[i].resend := false;
    sender.held[i].awaiting := true;
    sender.held[i].module := m;
    sender.held[i].delivered := false;
    send_flit(m, sender.next_seq);
    sender.next_seq := shifted(sender.next_seq, 1);
  end;

  ruleset i: entry_t do
    rule "resend flit"
      sender.running & !partition[m].in_reset & !link[m].present & in_flight() < FLIGHT
      & i < held_count()
      & !sender.held[i].acked & sender.held[i].resend
    ==>
    begin
      sender.held[i].resend := false;
      sender.held[i].awaiting := true;
      sender.held[i].module := m;
      send_flit(m, shifted(sender.oldest, i));
    end;
  end;

  rule "sender takes word"
    sideband[m].kind != idle
  ==>
  var w: word_t;
  var i: seq_t;
  begin
    w := sideband[m];
    clear_word(m);
    if sender.running then
      if w.kind = replay then
        resend_module(m);
      elsif numbered(w) then
        assert age(w.seq) <= AGE_LIMIT "answer names a flit never sent";
        if awaited(w.seq) then
          i := distance(w.seq, sender.oldest);
          if w.kind = ack then
            assert !epoch_current | sender.held[i].delivered | copy_stored(w.seq)
              "flit acknowledged but neither released nor stored";
            mark_acked(i);
            retire_acked();
          elsif !sender.held[i].resend then
            mark_resend(i);
          end;
        end;
      end;
    end;
  end;

  -- Idle words carry core_ready every module clock, so the sender sees the level once the
  -- word ahead of it is gone, and sees a low level again after a second core reset.
  rule "sender sees core_ready"
    sideband[m].kind = idle
    & (sender.core_ready_seen[m] != partition[m].core_ready
       | !partition[m].core_ready & !fall_seen[m])
  ==>
  begin
    observe_core_ready(m, partition[m].core_ready);
  end;

end;

ruleset i: entry_t do
  rule "sender times out"
    sender.running & i < held_count() & !sender.held[i].acked & sender.held[i].awaiting
    & !answer_possible(shifted(sender.oldest, i), sender.held[i].module)
  ==>
  begin
    mark_resend(i);
  end;
end;

rule "sender restarts"
  !sender.running & forall m: module_t do sender.core_ready_seen[m] end
==>
begin
  sender.running := true;
  sender.next_seq := 0;
  sender.oldest := 0;
  for m: module_t do
    fall_seen[m] := false;
  end;
  epoch_current := true;
end;

-- LINKS
ruleset m: module_t do

  rule "flit lost"
    link[m].present
  ==>
  begin
    clear_flit(m);
  end;

  rule "flit corrupted"
    link[m].present & !link[m].corrupt
  ==>
  begin
    link[m].corrupt := true;
    undefine link[m].seq;
    undefine link[m].stale;
  end;

  rule "sideband word lost"
    sideband[m].kind != idle
  ==>
  begin
    clear_word(m);
  end;

end;

-- PARTITION
ruleset m: module_t do

  rule "check flit"
    link[m].present & sideband[m].kind = idle & !partition[m].in_reset
  ==>
  var f: flit_t;
  var d: seq_t;
  begin
    f := link[m];
    clear_flit(m);
    if f.corrupt then
      send_word(m, replay, 0);
    elsif !partition[m].core_ready then
      send_word(m, refusal, f.seq);
    else
      d := shifted(f.seq, partition[m].sync_lag);
      if d < WINDOW then
        send_word(m, ack, f.seq);
        classify(f);
      elsif d >= SEQ_COUNT - WINDOW then
        send_word(m, ack, f.seq);
      else
        send_word(m, refusal, f.seq);
      end;
    end;
  end;

  -- The FIFO is read within a few core cycles, so it is not held here. Being full is
  -- a refusal that the check may give to any flit inside the window.
  rule "check flit, FIFO full"
    link[m].present & sideband[m].kind = idle & !partition[m].in_reset
    & !link[m].corrupt & partition[m].core_ready
    & shifted(link[m].seq, partition[m].sync_lag) < WINDOW
  ==>
  begin
    send_word(m, refusal, link[m].seq);
    clear_flit(m);
  end;

  rule "rel_ptr_sync follows"
    partition[m].sync_lag > 0
  ==>
  begin
    partition[m].sync_lag := partition[m].sync_lag - 1;
    settle_top();
  end;

  -- Stands for the 64-module-clock hold: by then every sideband has shown the fall and
  -- every flit sent before the sender stopped has reached the check.
  rule "core_ready rises"
    !partition[m].core_ready & !link[m].present & partition[m].sync_lag = 0
    & forall k: module_t do fall_seen[k] end
  ==>
  begin
    partition[m].core_ready := true;
  end;

  rule "module reset asserted"
    !partition[m].in_reset
  ==>
  begin
    partition[m].in_reset := true;
    clear_flit(m);
  end;

  rule "module reset released"
    partition[m].in_reset
  ==>
  begin
    partition[m].in_reset := false;
    if sender.running then
      resend_module(m);
    end;
  end;

end;

-- TOP
-- Until the sender restarts, the pointer that a reset clears is still 0.
ruleset cleared: 0..RESET_OFFSETS-1 do
  rule "core reset"
    epoch_current | cleared = 0
  ==>
  begin
    for m: module_t do
      partition[m].core_ready := false;
      partition[m].sync_lag := 0;
      fall_seen[m] := false;
    end;
    for i: offset_t do
      window[i].valid := false;
      undefine window[i].stale;
    end;
    renumber(cleared);
    epoch_current := false;
  end;
end;

-- PROPERTIES
invariant "no flit reaches a module in reset"
  forall m: module_t do partition[m].in_reset -> !link[m].present end;

invariant "every unacknowledged flit is awaited or due for resend"
  sender.running -> forall i: entry_t do
    i < held_count() -> sender.held[i].acked | sender.held[i].awaiting | sender.held[i].resend
  end;

-- A core reset empties the sender, so this also passes through one. The invariant above
-- covers progress without it.
liveness "sender retires every flit"
  sender.running & held_count() = 0;

cover "late resend of a released flit"
  exists m: module_t do
    link[m].present & sender.running & !link[m].corrupt & !link[m].stale
    & shifted(link[m].seq, partition[m].sync_lag) >= SEQ_COUNT - WINDOW
  end;

cover "flit from before a core reset in flight while core_ready is low"
  exists m: module_t do
    link[m].present & !partition[m].core_ready & !link[m].corrupt & link[m].stale
  end;

cover "module reset with a flit unacknowledged on it"
  exists m: module_t do
    partition[m].in_reset & partition[m].core_ready & sender.running
    & exists i: entry_t do
      i < held_count() & !sender.held[i].acked & sender.held[i].awaiting & sender.held[i].module = m
    end
  end;

cover "replay request while a newer flit is acknowledged"
  exists m: module_t do
    sideband[m].kind = replay & sender.running
    & exists i: entry_t do exists j: entry_t do
      i < j & j < held_count() & !sender.held[i].acked & sender.held[i].awaiting
      & sender.held[i].module = m & sender.held[j].acked
    end end
  end;

cover "core reset while the sender holds flits"
  !epoch_current & sender.running & held_count() > 0;
