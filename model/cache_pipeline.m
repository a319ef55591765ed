-- Node-cache hit, miss and fill pipeline, one clock edge per rule

const
  SLICE_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;

  -- edges from the hold's answer copies to the slice's drop report
  REPORT_DELAY: 3;

  -- design rules, each one a known fault when false
  GENERATION_BIT: true;
  FOLLOW_BYPASS: true;
  RETRY_CLOSING_ENTRY: true;
  ALLOCATOR_YIELDS_TO_FILL: true;
  STALE_READ_AT_WRITE: true;
  MATCH_AT_LOAD: true;
  INVALIDATE_BEATS_FILL: true;
  PARK_SKIPS_BUFFER: true;
  RESET_OUTLASTS_FILLS: true;
  HOLD_PLACE: true;
  HOLD_ENTRY: true;
  RESEND_BLOCKED: true;
  WAIT_FOR_PLACE: true;
  REREAD_WAITS_FOR_DROP: true;
  STEP_KEEPS_ANSWER: true;

  -- forward progress: a ray woken by a stored fill must find its line
  SOFTWARE_EVENTS: true;
  REREAD_MUST_HIT: true;

type
  slice_t: 0..SLICE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  generation_t: 0..1;
  choice_t: 0..2;
  event_t: 0..3;
  count_t: 0..SLICE_COUNT;
  stage_t: 0..REPORT_DELAY-1;

  slot_state_t: enum {IDLE, SEND, WAIT, PARKED};

  -- dropped: model only, for the cover of a reread asked again after a drop
  slot_t: record
    state: slot_state_t;
    line: line_t;
    entry: entry_t;
    generation: generation_t;
    woken: boolean;
    dropped: boolean;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    old_ok: boolean;
    woken: boolean;
  end;

  lookup_t: record
    valid: boolean;
    slice: slice_t;
    line: line_t;
    old_ok: boolean;
    woken: boolean;
  end;

  answer_kind_t: enum {HIT, MISS, RETRY};

  answer_t: record
    valid: boolean;
    kind: answer_kind_t;
    entry: entry_t;
    generation: generation_t;
  end;

  compare_t: record
    valid: boolean;
    slice: slice_t;
    line: line_t;
    hit: boolean;
    matched: boolean;
    entry: entry_t;
    follows: boolean;
  end;

  allocation_t: record
    valid: boolean;
    entry: entry_t;
  end;

  -- stored: the fill was written and no invalidate has come since
  wake_t: record
    valid: boolean;
    entry: entry_t;
    generation: generation_t;
    stored: boolean;
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    fresh: boolean;
    matched: boolean;
    entry: entry_t;
    stale: boolean;
    blocked: boolean;
  end;

  north_t: record
    valid: boolean;
    line: line_t;
    fresh: boolean;
  end;

  -- resent, turned_away and passes: model only, for the covers and the order check
  -- passes: lines of the place that may still be stored before this one
  miss_entry_t: record
    busy: boolean;
    line: line_t;
    stale: boolean;
    generation: generation_t;
    unsent: boolean;
    held: boolean;
    place: boolean;
    waiting: boolean;
    resent: boolean;
    turned_away: boolean;
    passes: 0..ENTRY_COUNT-1;
  end;

  miss_record_t: record
    valid: boolean;
    entry: entry_t;
  end;

var
  -- slices
  slot: array [slice_t] of slot_t;
  woken_generation: array [slice_t] of array [entry_t] of generation_t;
  request: array [slice_t] of request_t;
  response: array [slice_t] of answer_t;
  buffer: array [slice_t] of answer_t;
  wake_in: array [slice_t] of wake_t;
  drop_report: array [slice_t] of boolean;

  -- cache pipeline
  queue: array [slice_t] of request_t;
  lookup: lookup_t;
  compare: compare_t;
  allocation: allocation_t;
  output: array [slice_t] of answer_t;
  wake_out: wake_t;

  -- cache tables: one set, its valid flop and the miss entries
  set_valid: boolean;
  set_line: line_t;
  set_fresh: boolean;
  entry: array [entry_t] of miss_entry_t;
  older: array [entry_t] of array [entry_t] of boolean;
  reserve_valid: boolean;
  reserve: entry_t;
  send_from: entry_t;

  -- miss answers by slot, reread hits waiting for their drop reports, and parked
  -- rays by entry
  miss_record: array [slice_t] of miss_record_t;
  pending: array [slice_t] of array [stage_t] of miss_record_t;
  count: array [entry_t] of count_t;
  counted: array [entry_t] of count_t;
  counted_off: array [entry_t] of count_t;

  -- north: miss register, L1 and fill register
  north: north_t;
  l1_pending: array [line_t] of boolean;
  l1_fresh: array [line_t] of boolean;
  fill: fill_t;

  core_reset: boolean;
  software_active: boolean;


procedure ClearRequest(var r: request_t);
begin
  r.valid := false;
  undefine r.line;
  undefine r.old_ok;
  r.woken := false;
end;

procedure ClearAnswer(var a: answer_t);
begin
  a.valid := false;
  undefine a.kind;
  undefine a.entry;
  undefine a.generation;
end;

procedure ClearWake(var w: wake_t);
begin
  w.valid := false;
  undefine w.entry;
  undefine w.generation;
  w.stored := false;
end;

procedure ClearLookup(var l: lookup_t);
begin
  l.valid := false;
  undefine l.slice;
  undefine l.line;
  undefine l.old_ok;
  l.woken := false;
end;

procedure ClearCompare(var c: compare_t);
begin
  c.valid := false;
  undefine c.slice;
  undefine c.line;
  undefine c.hit;
  c.matched := false;
  undefine c.entry;
  c.follows := false;
end;

procedure ClearAllocation(var a: allocation_t);
begin
  a.valid := false;
  undefine a.entry;
end;

procedure ClearFill(var f: fill_t);
begin
  f.valid := false;
  undefine f.line;
  undefine f.fresh;
  f.matched := false;
  undefine f.entry;
  undefine f.stale;
  f.blocked := false;
end;

procedure ClearNorth(var n: north_t);
begin
  n.valid := false;
  undefine n.line;
  undefine n.fresh;
end;

procedure ClearSlot(s: slice_t);
begin
  slot[s].state := IDLE;
  undefine slot[s].line;
  undefine slot[s].entry;
  undefine slot[s].generation;
  slot[s].woken := false;
  slot[s].dropped := false;
end;

procedure ClearEntry(e: entry_t);
begin
  entry[e].busy := false;
  undefine entry[e].line;
  entry[e].stale := false;
  entry[e].unsent := false;
  entry[e].held := false;
  entry[e].place := false;
  entry[e].waiting := false;
  entry[e].resent := false;
  entry[e].turned_away := false;
  undefine entry[e].passes;
end;

procedure ClearRecord(s: slice_t);
begin
  miss_record[s].valid := false;
  undefine miss_record[s].entry;
end;

procedure ClearSet();
begin
  set_valid := false;
  undefine set_line;
  undefine set_fresh;
end;

procedure ClearCore();
begin
  for s: slice_t do
    ClearSlot(s);
    for e: entry_t do
      woken_generation[s][e] := 1;
    end;
    ClearRequest(request[s]);
    ClearAnswer(response[s]);
    ClearAnswer(buffer[s]);
    ClearWake(wake_in[s]);
    ClearRequest(queue[s]);
    ClearAnswer(output[s]);
    ClearRecord(s);
    drop_report[s] := false;
    for i: stage_t do
      pending[s][i].valid := false;
      undefine pending[s][i].entry;
    end;
  end;
  ClearLookup(lookup);
  ClearCompare(compare);
  ClearAllocation(allocation);
  ClearWake(wake_out);
  ClearSet();
  for e: entry_t do
    ClearEntry(e);
    for h: entry_t do
      undefine older[e][h];
    end;
    entry[e].generation := 0;
    count[e] := 0;
    counted[e] := 0;
    counted_off[e] := 0;
  end;
  reserve_valid := false;
  undefine reserve;
  send_from := 0;
  ClearNorth(north);
  ClearFill(fill);
end;

procedure Resend(s: slice_t; woken: boolean);
begin
  slot[s].state := SEND;
  undefine slot[s].entry;
  undefine slot[s].generation;
  slot[s].woken := woken & REREAD_MUST_HIT;
end;

function Holds(l: line_t): boolean;
begin
  if set_valid then
    return set_line = l;
  endif;
  return false;
end;

function MatchingEntry(l: line_t): 0..ENTRY_COUNT;
begin
  for e: entry_t do
    if entry[e].busy then
      if entry[e].line = l then
        return e;
      endif;
    endif;
  end;
  return ENTRY_COUNT;
end;

function Records(e: entry_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: slice_t do
    if miss_record[s].valid then
      if miss_record[s].entry = e then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function PlaceHeld(l: line_t): boolean;
begin
  for e: entry_t do
    if entry[e].place then
      if entry[e].line != l then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- A waiting line gives way to the lines of its place that waited before it, and a
-- line that is not waiting gives way to all of them. The waiting bits are loaded one
-- edge after the resend register, so the line in the resend register counts as
-- waiting and as younger than every other. Stale entries keep nobody waiting.
function WaitingAhead(e: entry_t; l: line_t; resend_entry: 0..ENTRY_COUNT): boolean;
begin
  for h: entry_t do
    if entry[h].waiting | h = resend_entry then
      if !entry[h].stale & entry[h].line != l then
        if !entry[e].waiting then
          return true;
        endif;
        if entry[h].waiting & older[e][h] then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

function StaleWaiting(e: entry_t; l: line_t): boolean;
begin
  if entry[e].stale then
    return false;
  endif;
  return exists h: entry_t do entry[h].waiting & entry[h].stale & entry[h].line != l end;
end;

-- The order check keeps its own record of refusals, apart from the design's waiting
-- bits. It records a refusal on the edge that loads the resend register, one edge
-- before the waiting bit, because the block counts the line from that edge on.
procedure RecordRefusal(f: entry_t; refused: boolean);
var
  ahead: 0..ENTRY_COUNT;
begin
  if refused & !entry[f].turned_away then
    ahead := 0;
    for h: entry_t do
      if entry[h].turned_away & !entry[h].stale then
        if entry[h].line != entry[f].line then
          ahead := ahead + 1;
        endif;
      endif;
    end;
    cover "line turned away behind a waiting line" ahead > 0;
    entry[f].turned_away := true;
    entry[f].passes := ahead;
  elsif !refused then
    entry[f].turned_away := false;
    undefine entry[f].passes;
  endif;
end;

-- waiting lines, in order of their first refusal, from the resend register
-- Ages are kept only between two waiting entries, the only pairs that the block reads.
procedure StartWaiting(f: entry_t);
begin
  if !entry[f].waiting then
    for h: entry_t do
      if entry[h].waiting then
        older[f][h] := true;
        older[h][f] := false;
      endif;
    end;
    entry[f].waiting := true;
  endif;
end;

procedure StopWaiting(f: entry_t);
begin
  entry[f].waiting := false;
  for h: entry_t do
    undefine older[f][h];
    undefine older[h][f];
  end;
end;

-- A stored fill uses up one turn of every line of its place that waits behind it.
procedure CountPass(l: line_t);
begin
  for h: entry_t do
    if entry[h].turned_away & !entry[h].stale then
      if entry[h].line != l then
        assert entry[h].passes > 0 "a waiting line is passed only by lines that waited before it";
        cover "waiting line stored ahead of a later one" true;
        entry[h].passes := entry[h].passes - 1;
      endif;
    endif;
  end;
end;

function Names(a: answer_t; e: entry_t; g: generation_t): boolean;
begin
  if a.valid then
    if a.kind = MISS then
      return a.entry = e & a.generation = g;
    endif;
  endif;
  return false;
end;

function AnswerNames(e: entry_t; g: generation_t): boolean;
begin
  for s: slice_t do
    if Names(output[s], e, g) | Names(response[s], e, g) | Names(buffer[s], e, g) then
      return true;
    endif;
  end;
  return false;
end;

function WakeIs(w: wake_t; e: entry_t; g: generation_t): boolean;
begin
  if w.valid then
    return w.entry = e & (!GENERATION_BIT | w.generation = g);
  endif;
  return false;
end;

function WakeDue(s: slice_t): boolean;
var
  e: entry_t;
  g: generation_t;
begin
  e := slot[s].entry;
  if GENERATION_BIT then
    g := slot[s].generation;
  else
    g := 0;
  endif;
  if entry[e].busy & (!GENERATION_BIT | entry[e].generation = g) then
    return true;
  endif;
  return WakeIs(wake_out, e, g) | WakeIs(wake_in[s], e, g);
end;

-- The port matters to a hit, and to a park answer only with PARK_SKIPS_BUFFER off.
function PortMatters(s: slice_t): boolean;
begin
  if buffer[s].valid then
    return true;
  endif;
  if response[s].valid then
    return response[s].kind = HIT | !PARK_SKIPS_BUFFER;
  endif;
  return false;
end;

-- slice takes a wake
procedure TakeWake(s: slice_t; w: wake_t);
begin
  if GENERATION_BIT then
    assert woken_generation[s][w.entry] != w.generation "wake repeats a generation";
  endif;
  woken_generation[s][w.entry] := w.generation;
  if slot[s].state = PARKED then
    if slot[s].entry = w.entry then
      if GENERATION_BIT then
        assert slot[s].generation = w.generation "wake of an older generation reaches a parked slot";
      endif;
      Resend(s, w.stored);
    endif;
  endif;
end;

-- slice takes an answer
-- With STEP_KEEPS_ANSWER false the slice may drop the step of a hit that it has
-- taken, and the slot asks for the node again after the hold has been counted off.
procedure TakeAnswer(s: slice_t; a: answer_t; step_dropped: boolean);
begin
  assert slot[s].state = WAIT "answer for a slot that is not waiting";
  cover "dropped reread asked again and read" a.kind = HIT & slot[s].dropped;
  slot[s].dropped := false;
  switch a.kind
  case HIT:
    if !STEP_KEEPS_ANSWER & step_dropped then
      Resend(s, slot[s].woken);
    else
      ClearSlot(s);
    endif;
  case RETRY:
    Resend(s, slot[s].woken);
  case MISS:
    -- The retry on a closing entry, with park answers never held in the buffer, keeps
    -- every park answer ahead of its wake. The generation check below is the second guard.
    if RETRY_CLOSING_ENTRY & PARK_SKIPS_BUFFER & GENERATION_BIT then
      assert woken_generation[s][a.entry] != a.generation "park answer arrives after its wake";
    endif;
    if GENERATION_BIT & woken_generation[s][a.entry] = a.generation then
      Resend(s, false);
    else
      slot[s].state := PARKED;
      slot[s].entry := a.entry;
      if GENERATION_BIT then
        slot[s].generation := a.generation;
      endif;
    endif;
  endswitch;
end;

-- slice drops a hit answer, and the slot asks for the node again
procedure DropAnswer(s: slice_t);
begin
  assert slot[s].state = WAIT "answer for a slot that is not waiting";
  Resend(s, slot[s].woken);
  slot[s].dropped := slot[s].woken;
end;


startstate "reset done"
begin
  ClearCore();
  for l: line_t do
    l1_pending[l] := false;
    undefine l1_fresh[l];
  end;
  core_reset := false;
  software_active := SOFTWARE_EVENTS;
end;


-- One rule firing is one clock edge. The choices stand for what the rest of the
-- unit and the L1 may do in that cycle:
--   start[s]  slot idle: 0 no ray, 1 or 2 a ray asks for line 0 or 1
--             slot waiting to send: 1 the slice issues it this cycle
--             slot waiting for an answer: 2 the slice drops the step of a hit that
--             it takes (only with STEP_KEEPS_ANSWER false)
--   hold[s]   an intake write takes the ray-record port this cycle, and a hit that
--             finds it taken twice is dropped
--   grant     0 no grant, 1 or 2 the allocator grants slice 0 or 1
--   arrival   0 no fill, 1 or 2 the L1 returns line 0 or 1
--   event     0 none, 1 invalidate, 2 core reset edge (assert or release), 3 software goes quiet
ruleset start0: choice_t; start1: choice_t; hold0: boolean; hold1: boolean;
        grant: choice_t; arrival: choice_t; event: event_t do
rule "clock edge"
  -- only choices that change something
  (start0 = 0 | (!core_reset & (slot[0].state = IDLE | (slot[0].state = SEND & start0 = 1)
                                 | (!STEP_KEEPS_ANSWER & slot[0].state = WAIT & start0 = 2))))
  & (start1 = 0 | (!core_reset & (slot[1].state = IDLE | (slot[1].state = SEND & start1 = 1)
                                 | (!STEP_KEEPS_ANSWER & slot[1].state = WAIT & start1 = 2))))
  & (!hold0 | (!core_reset & PortMatters(0)))
  & (!hold1 | (!core_reset & PortMatters(1)))
  -- allocator, one bank
  & (grant = 0
     | (!core_reset & queue[grant - 1].valid & (!ALLOCATOR_YIELDS_TO_FILL | !fill.valid)))
  -- L1
  & (arrival = 0 | l1_pending[arrival - 1])
  -- register port and reset
  & (event = 0
     | (event = 1 & software_active & !core_reset)
     | (event = 2 & software_active & !core_reset)
     | (event = 2 & core_reset & (!RESET_OUTLASTS_FILLS | forall l: line_t do !l1_pending[l] end))
     | (event = 3 & software_active & !core_reset))
==>
var
  start: array [slice_t] of choice_t;
  hold: array [slice_t] of boolean;
  invalidate: boolean;
  next_lookup: lookup_t;
  next_compare: compare_t;
  next_allocation: allocation_t;
  next_output: array [slice_t] of answer_t;
  next_wake: wake_t;
  next_fill: fill_t;
  next_north: north_t;
  decision: answer_t;
  fill_entry: 0..ENTRY_COUNT;
  fill_stale: boolean;
  fill_blocked: boolean;
  resend_entry: 0..ENTRY_COUNT;
  held: boolean;
  behind: boolean;
  sram_written: boolean;
  release: array [entry_t] of boolean;
  need: boolean;
  next_reserve_valid: boolean;
  next_reserve: entry_t;
  sent: 0..ENTRY_COUNT;
  found: 0..ENTRY_COUNT;
  l: line_t;
  s: slice_t;
  taken: answer_t;
  dropped: array [slice_t] of boolean;
begin
  start[0] := start0;
  start[1] := start1;
  hold[0] := hold0;
  hold[1] := hold1;
  invalidate := event = 1;

  -- core reset edge
  if event = 2 then
    core_reset := !core_reset;
    ClearCore();
    for x: line_t do
      if l1_pending[x] then
        l1_fresh[x] := false;
      endif;
    end;
    if arrival != 0 then
      l1_pending[arrival - 1] := false;
      undefine l1_fresh[arrival - 1];
    endif;
    return;
  endif;

  if event = 3 then
    software_active := false;
  endif;

  -- fills that land during reset are dropped
  if core_reset then
    cover "fill dropped in reset" arrival != 0;
    if arrival != 0 then
      l1_pending[arrival - 1] := false;
      undefine l1_fresh[arrival - 1];
    endif;
    return;
  endif;

  -- held entries whose woken rays have all read again
  for e: entry_t do
    release[e] := entry[e].held & count[e] = 0;
  end;

  -- fill write: both SRAMs, tag, valid flop, entry freed and wake sent,
  -- or nothing at all for a fill blocked at the pins
  ClearWake(next_wake);
  sram_written := false;
  fill_blocked := false;
  resend_entry := ENTRY_COUNT;
  if fill.valid then
    if MATCH_AT_LOAD then
      if fill.matched then
        fill_entry := fill.entry;
      else
        fill_entry := ENTRY_COUNT;
      endif;
      assert fill_entry = MatchingEntry(fill.line) "fill match taken at load differs at write";
      if fill_entry != ENTRY_COUNT then
        fill_stale := entry[fill_entry].stale;
      endif;
    elsif STALE_READ_AT_WRITE then
      fill_entry := MatchingEntry(fill.line);
      if fill_entry != ENTRY_COUNT then
        fill_stale := entry[fill_entry].stale;
      endif;
    elsif fill.matched then
      fill_entry := fill.entry;
      fill_stale := fill.stale;
    else
      fill_entry := ENTRY_COUNT;
    endif;
    cover "fill of a stale entry" fill_entry != ENTRY_COUNT & fill_stale & !fill.blocked;
    if fill_entry != ENTRY_COUNT then
      if fill.blocked then
        cover "fill blocked by a held place" true;
        fill_blocked := true;
        resend_entry := fill_entry;
      else
        assert !AnswerNames(fill_entry, 1 - entry[fill_entry].generation) "an answer outlives its entry's next generation";
        if !fill_stale then
          cover "resent miss filled and stored" entry[fill_entry].resent;
          sram_written := true;
          CountPass(fill.line);
        endif;
        next_wake.valid := true;
        next_wake.entry := fill_entry;
        next_wake.generation := entry[fill_entry].generation;
        next_wake.stored := !fill_stale;
      endif;
    endif;
  endif;
  assert !(sram_written & grant != 0) "fill write and tag read in one bank on one edge";

  -- miss decision on stage T, written with the answer register
  ClearAnswer(decision);
  ClearAllocation(next_allocation);
  need := false;
  if compare.valid then
    decision.valid := true;
    if compare.hit then
      decision.kind := HIT;
    else
      found := ENTRY_COUNT;
      if compare.matched then
        cover "request meets the fill of its entry"
          !entry[compare.entry].busy | next_wake.valid & next_wake.entry = compare.entry;
        if !RETRY_CLOSING_ENTRY
           | (entry[compare.entry].busy & !(next_wake.valid & next_wake.entry = compare.entry)) then
          found := compare.entry;
        endif;
      elsif FOLLOW_BYPASS & compare.follows & allocation.valid then
        cover "request follows an allocation for its line" true;
        found := allocation.entry;
      else
        need := true;
        cover "held entry refuses a new miss"
          !reserve_valid & exists e: entry_t do entry[e].held end;
        if reserve_valid then
          found := reserve;
          next_allocation.valid := true;
          next_allocation.entry := found;
        endif;
      endif;
      if found = ENTRY_COUNT then
        decision.kind := RETRY;
      else
        decision.kind := MISS;
        decision.entry := found;
        decision.generation := entry[found].generation;
      endif;
    endif;
  endif;

  -- reserve refill from the entries neither busy, held nor the reserve
  if !reserve_valid | need then
    next_reserve_valid := false;
    for e: entry_t do
      if !next_reserve_valid & !entry[e].busy & !(HOLD_ENTRY & entry[e].held)
         & !(reserve_valid & reserve = e) then
        next_reserve_valid := true;
        next_reserve := e;
      endif;
    end;
  else
    next_reserve_valid := true;
    next_reserve := reserve;
  endif;

  -- compare: tag, valid flop and miss match, registered as stage T
  ClearCompare(next_compare);
  if lookup.valid then
    l := lookup.line;
    next_compare.valid := true;
    next_compare.slice := lookup.slice;
    next_compare.line := l;
    if REREAD_MUST_HIT & lookup.woken then
      assert Holds(l) "woken ray lost its line before rereading it";
    endif;
    cover "woken ray reads its line" lookup.woken & Holds(l);
    next_compare.hit := Holds(l);
    if Holds(l) then
      assert lookup.old_ok | set_fresh "hit on a line fetched before the request's invalidate";
    else
      found := MatchingEntry(l);
      if found != ENTRY_COUNT then
        next_compare.matched := true;
        next_compare.entry := found;
      endif;
    endif;
    if compare.valid then
      next_compare.follows := compare.line = l;
    endif;
  endif;

  -- grant: SRAM read address registered as stage A
  ClearLookup(next_lookup);
  if grant != 0 then
    s := grant - 1;
    next_lookup.valid := true;
    next_lookup.slice := s;
    next_lookup.line := queue[s].line;
    next_lookup.old_ok := queue[s].old_ok | invalidate;
    next_lookup.woken := queue[s].woken;
  endif;

  -- answer registers toward the slices
  for x: slice_t do
    ClearAnswer(next_output[x]);
    if decision.valid & compare.slice = x then
      next_output[x] := decision;
    endif;
  end;

  -- miss register, round robin over unsent entries, and L1 acceptance
  if north.valid then
    if !l1_pending[north.line] then
      l1_fresh[north.line] := north.fresh;
    endif;
    l1_pending[north.line] := true;
  endif;
  ClearNorth(next_north);
  sent := ENTRY_COUNT;
  for e: entry_t do
    if sent = ENTRY_COUNT & entry[e].unsent & e >= send_from then
      sent := e;
    endif;
  end;
  for e: entry_t do
    if sent = ENTRY_COUNT & entry[e].unsent then
      sent := e;
    endif;
  end;
  if sent != ENTRY_COUNT then
    cover "blocked miss sent north again" entry[sent].resent;
    next_north.valid := true;
    next_north.line := entry[sent].line;
    next_north.fresh := true;
  endif;

  -- fill register, with its match and block taken at the pins
  ClearFill(next_fill);
  if arrival != 0 then
    next_fill.valid := true;
    next_fill.line := arrival - 1;
    next_fill.fresh := l1_fresh[arrival - 1];
    l1_pending[arrival - 1] := false;
    undefine l1_fresh[arrival - 1];
    found := MatchingEntry(next_fill.line);
    if found != ENTRY_COUNT then
      if MATCH_AT_LOAD | !STALE_READ_AT_WRITE then
        next_fill.matched := true;
        next_fill.entry := found;
        next_fill.stale := entry[found].stale;
      endif;
      -- The fill written now holds its place from this edge on, so it counts already.
      if !entry[found].stale then
        held := HOLD_PLACE & (PlaceHeld(next_fill.line) | (sram_written & fill.line != next_fill.line));
        behind := WAIT_FOR_PLACE & WaitingAhead(found, next_fill.line, resend_entry);
        next_fill.blocked := held | behind;
        cover "fill blocked by a waiting line" behind & !held;
      endif;
      cover "fill passes a stale waiting line" !next_fill.blocked & StaleWaiting(found, next_fill.line);
      RecordRefusal(found, next_fill.blocked);
    endif;
  endif;

  -- slices: wake, then answer, response buffer, request register
  -- A hit gets one more edge in the buffer. A park answer, which reaches the buffer
  -- only with PARK_SKIPS_BUFFER off, stays there while the port is taken.
  for x: slice_t do
    ClearAnswer(taken);
    dropped[x] := false;
    if buffer[x].valid then
      if !hold[x] then
        taken := buffer[x];
        ClearAnswer(buffer[x]);
      elsif buffer[x].kind = HIT then
        dropped[x] := true;
        ClearAnswer(buffer[x]);
      endif;
    elsif response[x].valid then
      if hold[x] & (response[x].kind = HIT | !PARK_SKIPS_BUFFER) then
        buffer[x] := response[x];
      else
        taken := response[x];
      endif;
    endif;
    cover "hit answer waits for an intake write" buffer[x].valid & hold[x];

    if wake_in[x].valid then
      TakeWake(x, wake_in[x]);
    endif;
    if taken.valid then
      TakeAnswer(x, taken, start[x] = 2);
    elsif dropped[x] then
      DropAnswer(x);
    endif;

    response[x] := output[x];
    wake_in[x] := wake_out;

    -- request register feeds the queue, which the allocator may drain this edge
    if grant = x + 1 then
      ClearRequest(queue[x]);
    endif;
    if request[x].valid then
      assert !queue[x].valid "queue overflow";
      queue[x].valid := true;
      queue[x].line := request[x].line;
      queue[x].old_ok := false;
      queue[x].woken := request[x].woken;
    elsif queue[x].valid & invalidate then
      queue[x].old_ok := true;
    endif;
    ClearRequest(request[x]);

    if slot[x].state = IDLE & start[x] != 0 then
      slot[x].state := WAIT;
      slot[x].line := start[x] - 1;
      request[x].valid := true;
      request[x].line := start[x] - 1;
    elsif slot[x].state = SEND & start[x] = 1 then
      slot[x].state := WAIT;
      request[x].valid := true;
      request[x].line := slot[x].line;
      request[x].woken := slot[x].woken;
    endif;
  end;

  -- the counts take the record changes of the edge before
  for e: entry_t do
    count[e] := count[e] + counted[e] - counted_off[e];
    counted[e] := 0;
    counted_off[e] := 0;
  end;

  -- reread bookkeeping on the answer copies: the slot's next answer counts off
  -- A reread hit is judged against its drop report REPORT_DELAY edges later, and a
  -- dropped one keeps its record, so its count and its place stay held.
  for x: slice_t do
    if pending[x][REPORT_DELAY - 1].valid & !drop_report[x] then
      assert miss_record[x].valid & miss_record[x].entry = pending[x][REPORT_DELAY - 1].entry
        "a reread hit is judged on its own record";
      counted_off[miss_record[x].entry] := counted_off[miss_record[x].entry] + 1;
      ClearRecord(x);
    endif;
    if output[x].valid then
      assert forall i: stage_t do !pending[x][i].valid end
        "a slot is answered again before its reread hit is judged";
    endif;

    for i := REPORT_DELAY - 1 to 1 by -1 do
      pending[x][i] := pending[x][i - 1];
    end;
    pending[x][0].valid := false;
    undefine pending[x][0].entry;

    if output[x].valid then
      if REREAD_WAITS_FOR_DROP & miss_record[x].valid & output[x].kind = HIT then
        pending[x][0] := miss_record[x];
      else
        if miss_record[x].valid then
          counted_off[miss_record[x].entry] := counted_off[miss_record[x].entry] + 1;
        endif;
        if output[x].kind = MISS then
          miss_record[x].valid := true;
          miss_record[x].entry := output[x].entry;
          counted[output[x].entry] := counted[output[x].entry] + 1;
        else
          ClearRecord(x);
        endif;
      endif;
    endif;

    -- The model's slice acts on the edge that feeds the box tester, one edge after
    -- the port has chosen, so its drop falls on the edge that registers the report.
    drop_report[x] := dropped[x];
  end;

  -- table writes of this edge
  for e: entry_t do
    if release[e] then
      entry[e].held := false;
      entry[e].place := false;
      if !entry[e].busy then
        undefine entry[e].line;
      endif;
    endif;
  end;
  if sent != ENTRY_COUNT then
    entry[sent].unsent := false;
    send_from := (sent + 1) % ENTRY_COUNT;
  endif;
  if fill_blocked then
    entry[fill_entry].unsent := RESEND_BLOCKED;
    entry[fill_entry].resent := true;
    if WAIT_FOR_PLACE then
      StartWaiting(fill_entry);
    endif;
  endif;
  if next_wake.valid then
    if sram_written then
      set_line := fill.line;
      set_fresh := fill.fresh;
      set_valid := true;
    endif;
    found := next_wake.entry;
    entry[found].generation := 1 - entry[found].generation;
    entry[found].busy := false;
    entry[found].stale := false;
    entry[found].resent := false;
    StopWaiting(found);
    entry[found].held := true;
    entry[found].place := HOLD_PLACE & sram_written;
    if !entry[found].place then
      undefine entry[found].line;
    endif;
  endif;

  cover "invalidate and fill write on one edge" invalidate & sram_written;
  cover "invalidate with a miss pending" invalidate & exists e: entry_t do entry[e].busy end;

  -- An entry allocated on the invalidate edge sends its miss after it, so it is not stale.
  -- Rays woken before the invalidate may miss on their reread, so they lose the check.
  if invalidate then
    if !sram_written | INVALIDATE_BEATS_FILL then
      ClearSet();
    else
      set_fresh := false;
    endif;
    for e: entry_t do
      if entry[e].busy then
        entry[e].stale := true;
        undefine entry[e].passes;
      endif;
    end;
    for x: line_t do
      if l1_pending[x] then
        l1_fresh[x] := false;
      endif;
    end;
    if next_north.valid then
      next_north.fresh := false;
    endif;
    if next_fill.valid then
      next_fill.fresh := false;
    endif;
    for x: slice_t do
      slot[x].woken := false;
      slot[x].dropped := false;
      request[x].woken := false;
      queue[x].woken := false;
      wake_in[x].stored := false;
    end;
    next_lookup.woken := false;
    next_wake.stored := false;
  endif;

  if next_allocation.valid then
    found := next_allocation.entry;
    entry[found].busy := true;
    entry[found].line := compare.line;
    entry[found].stale := false;
    entry[found].unsent := true;
  endif;
  reserve_valid := next_reserve_valid;
  if next_reserve_valid then
    reserve := next_reserve;
  else
    undefine reserve;
  endif;

  lookup := next_lookup;
  compare := next_compare;
  allocation := next_allocation;
  output := next_output;
  wake_out := next_wake;
  north := next_north;
  fill := next_fill;
end;
end;


-- ownership
invariant "one miss entry per line"
  forall e1: entry_t do
    forall e2: entry_t do
      e1 = e2 | !entry[e1].busy | !entry[e2].busy | entry[e1].line != entry[e2].line
    end
  end;

-- data
invariant "a valid line was fetched after the last invalidate or reset"
  !set_valid | set_fresh;

invariant "every busy entry has its fill due"
  forall e: entry_t do
    !entry[e].busy
    | entry[e].unsent
    | (north.valid & north.line = entry[e].line)
    | l1_pending[entry[e].line]
    | (fill.valid & fill.line = entry[e].line)
  end;

-- forward progress
invariant "a parked ray has its wake due"
  forall s: slice_t do
    slot[s].state != PARKED | WakeDue(s)
  end;

invariant "a parked ray is counted on its entry"
  forall s: slice_t do
    slot[s].state != PARKED
    | (miss_record[s].valid & miss_record[s].entry = slot[s].entry)
  end;

invariant "an entry's count is its number of recorded slots"
  forall e: entry_t do
    count[e] + counted[e] - counted_off[e] = Records(e)
  end;

invariant "a held place keeps its line"
  forall e: entry_t do
    !entry[e].place | !set_valid | set_line = entry[e].line
  end;

ruleset s: slice_t do
  liveness "a parked ray is woken"
    slot[s].state != PARKED;
end;

ruleset e: entry_t do
  liveness "a held entry is released"
    !entry[e].held;
end;

ruleset e: entry_t do
  liveness "a waiting line can still be filled"
    !entry[e].turned_away;
end;
