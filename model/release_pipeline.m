-- SIZES
const
  WINDOW: 4;
  FIFOS: 2;             -- one on the west side, one on the east side
  FIFO_DEPTH: 1;
  HEAD_STALE: 1;        -- cycles after a read before that FIFO's head may be chosen again
  SYNC_LAG: 1;          -- releases that rel_ptr_sync may trail by
  CREDIT_MAX: 2;        -- credits the queue manager may hold back unused
  OLD: WINDOW;          -- any flit behind rel_ptr

-- TYPES
type
  id_t: 0..OLD;                 -- flit number less rel_ptr
  slot_t: 0..WINDOW-1;
  side_t: 0..FIFOS-1;
  credit_t: 0..CREDIT_MAX;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH-1] of id_t;
    stale: 0..HEAD_STALE;
  end;

  stage_t: record
    valid: boolean;
    id: id_t;           -- stands for the header and data
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
  end;

-- STATE
-- Numbers are kept relative to rel_ptr, so rel_ptr is 0 and slot i is the slot of rel_ptr + i.
-- A release moves every number down by one and turns the slots round by one. Every flit
-- behind rel_ptr is the same here, because classify drops it and a macro word behind
-- rel_ptr is stale for any flit that reads it.
var
  fifo: array [side_t] of fifo_t;
  round_robin: side_t;
  flit_data: stage_t;                   -- cycle 1, partition output register
  merged: stage_t;                      -- cycle 2, west or east merge register
  scoreboard: array [slot_t] of boolean;
  macro: array [slot_t] of id_t;
  write_reg: write_t;                   -- written into the macro at the end of this cycle
  forward_reg: write_t;                 -- written into the macro at the end of the last cycle
  read_data: id_t;                      -- macro word for rel_ptr, read at the last edge
  head_ready: boolean;
  go: boolean;
  credits: credit_t;
  reserved: credit_t;                   -- credits held by released flits and open beats
  sync_lag: 0..SYNC_LAG;
  accepted: array [slot_t] of boolean;  -- acknowledged by a partition and not yet released

-- NUMBERS
function signed_distance(i: id_t): -1..WINDOW-1;
begin
  if i = OLD then
    return -1;
  end;
  return i;
end;

function lower(i: id_t): id_t;
begin
  if i = 0 | i = OLD then
    return OLD;
  end;
  return i - 1;
end;

-- MERGE CHOICE
function chosen_fifo(): 0..FIFOS;
var best: 0..FIFOS;
var candidate: side_t;
begin
  best := FIFOS;
  for k: side_t do
    candidate := (round_robin + k) % FIFOS;
    if fifo[candidate].count > 0 & fifo[candidate].stale = 0 then
      if best = FIFOS then
        best := candidate;
      elsif signed_distance(fifo[candidate].entry[0])
            < signed_distance(fifo[best].entry[0]) then
        best := candidate;
      end;
    end;
  end;
  return best;
end;

-- START
startstate "reset"
begin
  for m: side_t do
    fifo[m].count := 0;
    undefine fifo[m].entry;
    fifo[m].stale := 0;
  end;
  round_robin := 0;
  flit_data.valid := false;
  undefine flit_data.id;
  merged := flit_data;
  for k: slot_t do
    scoreboard[k] := false;
    macro[k] := OLD;
  end;
  write_reg.valid := false;
  undefine write_reg.slot;
  undefine write_reg.id;
  forward_reg := write_reg;
  read_data := macro[0];
  head_ready := false;
  go := false;
  credits := 0;
  reserved := 0;
  sync_lag := 0;
  for k: slot_t do
    accepted[k] := false;
  end;
end;

-- ONE CORE CYCLE
-- The inputs of a cycle are an accepted flit written into each FIFO (arrival = WINDOW for
-- none, else its distance from rel_ptr_sync), a credit, a step of the rel_ptr synchronizer,
-- a reservation given back by the coalescer and a beat leaving the doorbell port. Behind the
-- release register only the count of reservations is kept, so every coalescer timing is covered.
ruleset west_arrival: 0..WINDOW do
ruleset east_arrival: 0..WINDOW do
ruleset credit_in: boolean do
ruleset sync_step: boolean do
ruleset given_back: boolean do
ruleset leaving: boolean do
rule "core cycle"
  (west_arrival = WINDOW | fifo[0].count < FIFO_DEPTH)
  & (east_arrival = WINDOW | fifo[1].count < FIFO_DEPTH)
  & (!credit_in | credits < CREDIT_MAX)
  & (!sync_step | sync_lag > 0)
  & (given_back ? 1 : 0) + (leaving ? 1 : 0) <= reserved
==>
var pick: 0..FIFOS;
var arrival: array [side_t] of 0..WINDOW;
var duplicate: boolean;
var bypass_hit: boolean;
var release: boolean;
var release_id: id_t;
var next_scoreboard: array [slot_t] of boolean;
var next_read: id_t;
var next_credits: 0..CREDIT_MAX+1;
var next_reserved: 0..CREDIT_MAX+2;
begin
  arrival[0] := west_arrival;
  arrival[1] := east_arrival;

  -- CLASSIFY (cycle 2)
  duplicate := false;
  bypass_hit := false;
  next_scoreboard := scoreboard;
  if merged.valid then
    if merged.id = OLD then
      duplicate := true;
    elsif scoreboard[merged.id] then
      duplicate := true;
    else
      next_scoreboard[merged.id] := true;
      bypass_hit := merged.id = 0;
    end;
  end;

  -- RELEASE LOOP
  release := (head_ready | bypass_hit) & go;
  if release then
    if bypass_hit then
      release_id := merged.id;
    elsif write_reg.valid & write_reg.slot = 0 then
      release_id := write_reg.id;
    elsif forward_reg.valid & forward_reg.slot = 0 then
      release_id := forward_reg.id;
    else
      release_id := read_data;
    end;
    assert scoreboard[0] | bypass_hit "release without a flit at rel_ptr";
    assert release_id = 0 "released a word that is not the flit at rel_ptr";
    next_scoreboard[0] := false;
  end;

  -- WINDOW READ AND WRITE
  -- The read of the next head's slot meets the write on the same edge and gets the old word.
  if release then
    next_read := macro[1 % WINDOW];
  else
    next_read := macro[0];
  end;
  if write_reg.valid then
    macro[write_reg.slot] := write_reg.id;
  end;
  forward_reg := write_reg;
  if merged.valid & !duplicate then
    write_reg.valid := true;
    write_reg.slot := merged.id;
    write_reg.id := merged.id;
  else
    write_reg.valid := false;
    undefine write_reg.slot;
    undefine write_reg.id;
  end;
  read_data := next_read;

  -- CREDITS
  if leaving then
    assert credits > 0 "beat left without a credit";
  end;
  next_credits := credits + (credit_in ? 1 : 0) - (leaving ? 1 : 0);
  next_reserved := reserved + (release ? 1 : 0) - (given_back ? 1 : 0) - (leaving ? 1 : 0);
  assert next_reserved <= next_credits "more flits released than credits";
  credits := next_credits;
  reserved := next_reserved;
  go := next_credits - next_reserved >= 1;

  -- SIDE MERGE (cycle 1)
  merged := flit_data;

  -- MERGE AND FIFO READ (cycle 0)
  pick := chosen_fifo();
  if pick < FIFOS then
    flit_data.valid := true;
    flit_data.id := fifo[pick].entry[0];
    for i := 0 to FIFO_DEPTH - 1 do
      if i + 1 < fifo[pick].count then
        fifo[pick].entry[i] := fifo[pick].entry[i + 1];
      end;
    end;
    fifo[pick].count := fifo[pick].count - 1;
    undefine fifo[pick].entry[fifo[pick].count];
    round_robin := (pick + 1) % FIFOS;
  else
    flit_data.valid := false;
    undefine flit_data.id;
  end;
  for m: side_t do
    if pick = m then
      fifo[m].stale := HEAD_STALE;
    elsif fifo[m].stale > 0 then
      fifo[m].stale := fifo[m].stale - 1;
    end;
  end;

  -- ARRIVALS FROM THE PARTITIONS
  for m: side_t do
    if arrival[m] < WINDOW then
      if arrival[m] < sync_lag then
        fifo[m].entry[fifo[m].count] := OLD;
      else
        fifo[m].entry[fifo[m].count] := arrival[m] - sync_lag;
        accepted[arrival[m] - sync_lag] := true;
      end;
      fifo[m].count := fifo[m].count + 1;
    end;
  end;
  if sync_step then
    sync_lag := sync_lag - 1;
  end;

  -- SCOREBOARD LOOKAHEAD AND RENUMBERING
  scoreboard := next_scoreboard;
  if release then
    if sync_lag < SYNC_LAG then
      sync_lag := sync_lag + 1;
    end;
    for k: slot_t do
      if k + 1 < WINDOW then
        scoreboard[k] := next_scoreboard[k + 1];
        macro[k] := lower(macro[k + 1]);
      end;
    end;
    scoreboard[WINDOW - 1] := next_scoreboard[0];
    for k: slot_t do
      if k + 1 < WINDOW then
        accepted[k] := accepted[k + 1];
      end;
    end;
    accepted[WINDOW - 1] := false;
    macro[WINDOW - 1] := lower(macro[0]);
    read_data := lower(read_data);
    for m: side_t do
      for i := 0 to FIFO_DEPTH - 1 do
        if i < fifo[m].count then
          fifo[m].entry[i] := lower(fifo[m].entry[i]);
        end;
      end;
    end;
    if flit_data.valid then
      flit_data.id := lower(flit_data.id);
    end;
    if merged.valid then
      merged.id := lower(merged.id);
    end;
    if write_reg.valid then
      write_reg.slot := (write_reg.slot + WINDOW - 1) % WINDOW;
      write_reg.id := lower(write_reg.id);
    end;
    if forward_reg.valid then
      forward_reg.slot := (forward_reg.slot + WINDOW - 1) % WINDOW;
      forward_reg.id := lower(forward_reg.id);
    end;
  end;
  head_ready := scoreboard[0];
end;
end; end; end; end; end; end;

-- PROPERTIES
function copy_held(k: slot_t): boolean;
begin
  if scoreboard[k] then
    return true;
  end;
  if flit_data.valid then
    if flit_data.id = k then
      return true;
    end;
  end;
  if merged.valid then
    if merged.id = k then
      return true;
    end;
  end;
  for m: side_t do
    for i := 0 to FIFO_DEPTH - 1 do
      if i < fifo[m].count then
        if fifo[m].entry[i] = k then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "an acknowledged flit is held until it is released"
  forall k: slot_t do accepted[k] -> copy_held(k) end;

liveness "every stored flit is released"
  forall k: slot_t do !scoreboard[k] end & !merged.valid & !flit_data.valid
  & fifo[0].count = 0 & fifo[1].count = 0;

cover "flit at rel_ptr classified while go is low"
  merged.valid & merged.id = 0 & !go & !scoreboard[0];

cover "release of a slot written in the previous cycle"
  forward_reg.valid & forward_reg.slot = 0 & head_ready & go;

cover "release of a slot written in this cycle"
  write_reg.valid & write_reg.slot = 0 & head_ready & go;

cover "two FIFO heads hold the same flit"
  fifo[0].count > 0 & fifo[1].count > 0 & fifo[0].entry[0] = fifo[1].entry[0];

cover "head behind rel_ptr"
  exists m: side_t do fifo[m].count > 0 & fifo[m].entry[0] = OLD end;
