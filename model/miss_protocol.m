-- Node-cache miss, park, fill and wake protocol

const
  SLICE_COUNT: 2;
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  WAKE_DEPTH: 2;

  -- design rules, each one a known fault when false
  GENERATION_BIT: true;
  INVALIDATE_MARKS_STALE: true;
  STALE_FILL_WRITES_NOTHING: true;
  RESET_OUTLASTS_FILLS: true;

  -- No hold here, so a woken ray can lose its line before its reread.
  SOFTWARE_EVENTS: true;
  REREAD_MUST_HIT: false;

type
  slice_t: 0..SLICE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  generation_t: 0..1;
  wake_index_t: 0..WAKE_DEPTH-1;
  wake_count_t: 0..WAKE_DEPTH;

  slot_state_t: enum {IDLE, SEND, WAIT, PARKED};

  slot_t: record
    state: slot_state_t;
    line: line_t;
    entry: entry_t;
    generation: generation_t;
    woken: boolean;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    woken: boolean;
  end;

  answer_kind_t: enum {HIT, MISS, RETRY};

  answer_t: record
    valid: boolean;
    kind: answer_kind_t;
    entry: entry_t;
    generation: generation_t;
  end;

  wake_t: record
    entry: entry_t;
    generation: generation_t;
  end;

  wake_queue_t: record
    count: wake_count_t;
    item: array [wake_index_t] of wake_t;
  end;

  miss_entry_t: record
    busy: boolean;
    line: line_t;
    stale: boolean;
    generation: generation_t;
  end;

var
  -- slices, one ray slot each
  slot: array [slice_t] of slot_t;
  woken_generation: array [slice_t] of array [entry_t] of generation_t;
  request: array [slice_t] of request_t;
  answer: array [slice_t] of answer_t;
  wake: array [slice_t] of wake_queue_t;

  -- cache set shared by both lines
  set_valid: boolean;
  set_line: line_t;
  set_fresh: boolean;
  entry: array [entry_t] of miss_entry_t;

  -- L1, with the age of the data each fill will carry
  l1_pending: array [line_t] of boolean;
  l1_fresh: array [line_t] of boolean;

  -- register port and reset
  core_reset: boolean;
  software_active: boolean;


procedure ClearSlot(s: slice_t);
begin
  slot[s].state := IDLE;
  undefine slot[s].line;
  undefine slot[s].entry;
  undefine slot[s].generation;
  slot[s].woken := false;
end;

procedure ClearRequest(s: slice_t);
begin
  request[s].valid := false;
  undefine request[s].line;
  request[s].woken := false;
end;

procedure ClearAnswer(s: slice_t);
begin
  answer[s].valid := false;
  undefine answer[s].kind;
  undefine answer[s].entry;
  undefine answer[s].generation;
end;

procedure ClearWakes(s: slice_t);
begin
  wake[s].count := 0;
  for i: wake_index_t do
    undefine wake[s].item[i];
  end;
end;

procedure ClearEntry(e: entry_t);
begin
  entry[e].busy := false;
  undefine entry[e].line;
  entry[e].stale := false;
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
    ClearRequest(s);
    ClearAnswer(s);
    ClearWakes(s);
    for e: entry_t do
      woken_generation[s][e] := 1;
    end;
  end;
  for e: entry_t do
    ClearEntry(e);
    entry[e].generation := 0;
  end;
  ClearSet();
end;

procedure Resend(s: slice_t; woken: boolean);
begin
  slot[s].state := SEND;
  undefine slot[s].entry;
  undefine slot[s].generation;
  slot[s].woken := woken;
end;

procedure Answer(s: slice_t; kind: answer_kind_t; e: entry_t; g: generation_t);
begin
  assert !answer[s].valid "second answer for one slot";
  answer[s].valid := true;
  answer[s].kind := kind;
  if kind = MISS then
    answer[s].entry := e;
    answer[s].generation := g;
  endif;
end;

procedure PushWake(s: slice_t; e: entry_t; g: generation_t);
begin
  assert wake[s].count < WAKE_DEPTH "wake queue overflow";
  wake[s].item[wake[s].count].entry := e;
  wake[s].item[wake[s].count].generation := g;
  wake[s].count := wake[s].count + 1;
end;

function Holds(l: line_t): boolean;
begin
  if set_valid then
    return set_line = l;
  endif;
  return false;
end;

function Pending(e: entry_t; l: line_t): boolean;
begin
  if entry[e].busy then
    return entry[e].line = l;
  endif;
  return false;
end;

function ParkedOn(s: slice_t; e: entry_t): boolean;
begin
  if slot[s].state = PARKED then
    return slot[s].entry = e;
  endif;
  return false;
end;

-- An answer reaches its slice within a few cycles of the tag compare, while the
-- next fill of the same entry needs a new miss and an L1 round trip. So no answer
-- naming an older generation of an entry is still in flight when that entry fills.
function AnswerOutlived(e: entry_t): boolean;
begin
  for s: slice_t do
    if answer[s].valid then
      if answer[s].kind = MISS then
        if answer[s].entry = e & answer[s].generation != entry[e].generation then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

function WakeRoom(): boolean;
begin
  for s: slice_t do
    if wake[s].count = WAKE_DEPTH then
      return false;
    endif;
  end;
  return true;
end;

function MatchingEntry(l: line_t): 0..ENTRY_COUNT;
begin
  for e: entry_t do
    if Pending(e, l) then
      return e;
    endif;
  end;
  return ENTRY_COUNT;
end;

function FreeEntry(): 0..ENTRY_COUNT;
begin
  for e: entry_t do
    if !entry[e].busy then
      return e;
    endif;
  end;
  return ENTRY_COUNT;
end;

function WakeDue(s: slice_t; e: entry_t; g: generation_t): boolean;
begin
  for i: wake_index_t do
    if i < wake[s].count then
      if wake[s].item[i].entry = e & (!GENERATION_BIT | wake[s].item[i].generation = g) then
        return true;
      endif;
    endif;
  end;
  return false;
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


-- slices
ruleset s: slice_t; l: line_t do
  rule "ray asks for a node"
    !core_reset & slot[s].state = IDLE
  ==>
  begin
    slot[s].state := SEND;
    slot[s].line := l;
    slot[s].woken := false;
  end;
end;

ruleset s: slice_t do
  rule "slice sends request"
    !core_reset & slot[s].state = SEND & !request[s].valid
  ==>
  begin
    request[s].valid := true;
    request[s].line := slot[s].line;
    request[s].woken := slot[s].woken;
    slot[s].state := WAIT;
  end;

  rule "slice takes answer"
    answer[s].valid
  ==>
  var
    e: entry_t;
    g: generation_t;
  begin
    assert slot[s].state = WAIT "answer for a slot that is not waiting";
    switch answer[s].kind
    case HIT:
      ClearSlot(s);
    case RETRY:
      Resend(s, slot[s].woken);
    case MISS:
      e := answer[s].entry;
      g := answer[s].generation;
      if GENERATION_BIT & woken_generation[s][e] = g then
        cover "park answer arrives after its wake" true;
        Resend(s, true);
      else
        slot[s].state := PARKED;
        slot[s].entry := e;
        if GENERATION_BIT then
          slot[s].generation := g;
        endif;
      endif;
    endswitch;
    ClearAnswer(s);
  end;

  -- the response buffer was full after an intake write
  rule "slice drops answer"
    answer[s].valid
  ==>
  begin
    cover "answer dropped" true;
    assert slot[s].state = WAIT "dropped answer for a slot that is not waiting";
    Resend(s, slot[s].woken);
    ClearAnswer(s);
  end;

  rule "slice takes wake"
    wake[s].count > 0
  ==>
  var
    w: wake_t;
  begin
    w := wake[s].item[0];
    for i: wake_index_t do
      if i < WAKE_DEPTH - 1 then
        wake[s].item[i] := wake[s].item[i + 1];
      endif;
    end;
    undefine wake[s].item[WAKE_DEPTH - 1];
    wake[s].count := wake[s].count - 1;

    if GENERATION_BIT then
      assert woken_generation[s][w.entry] != w.generation "wake repeats a generation";
    endif;
    woken_generation[s][w.entry] := w.generation;

    if ParkedOn(s, w.entry) then
      if GENERATION_BIT then
        assert slot[s].generation = w.generation "wake of an older generation reaches a parked slot";
      endif;
      Resend(s, true);
    endif;
  end;
end;


-- cache tag compare and miss entries

-- A wake reaches the slices one cycle after its fill, and the next tag compare in
-- that bank is answered two cycles later still. So the slices have taken every wake
-- before the cache answers another request.
function WakesTaken(): boolean;
begin
  for s: slice_t do
    if wake[s].count != 0 then
      return false;
    endif;
  end;
  return true;
end;

ruleset s: slice_t do
  rule "cache answers request"
    !core_reset & request[s].valid & WakesTaken()
  ==>
  var
    l: line_t;
    e: 0..ENTRY_COUNT;
  begin
    l := request[s].line;
    if REREAD_MUST_HIT & request[s].woken then
      assert Holds(l) "woken ray lost its line before rereading it";
    endif;
    cover "woken ray misses again" request[s].woken & !Holds(l);

    if Holds(l) then
      assert set_fresh "hit on a line fetched before the last invalidate or reset";
      Answer(s, HIT, 0, 0);
    else
      e := MatchingEntry(l);
      if e = ENTRY_COUNT then
        e := FreeEntry();
        if e != ENTRY_COUNT then
          entry[e].busy := true;
          entry[e].line := l;
          entry[e].stale := false;
          if !l1_pending[l] then
            l1_fresh[l] := true;
          endif;
          l1_pending[l] := true;
        endif;
      endif;
      if e = ENTRY_COUNT then
        Answer(s, RETRY, 0, 0);
      else
        Answer(s, MISS, e, entry[e].generation);
      endif;
    endif;
    ClearRequest(s);
  end;
end;


-- L1 fills, in any order
ruleset l: line_t do
  rule "fill lands"
    l1_pending[l] & WakeRoom() & (MatchingEntry(l) = ENTRY_COUNT | !AnswerOutlived(MatchingEntry(l)))
  ==>
  var
    fresh: boolean;
    e: 0..ENTRY_COUNT;
  begin
    fresh := l1_fresh[l];
    l1_pending[l] := false;
    undefine l1_fresh[l];

    e := MatchingEntry(l);
    cover "fill dropped in reset" core_reset;
    if !core_reset & e != ENTRY_COUNT then
      cover "fill of a stale entry" entry[e].stale;
      if !entry[e].stale then
        set_valid := true;
        set_line := l;
        set_fresh := fresh;
      elsif !STALE_FILL_WRITES_NOTHING & set_valid then
        set_line := l;
        set_fresh := fresh;
      endif;
      for s: slice_t do
        PushWake(s, e, entry[e].generation);
      end;
      entry[e].generation := 1 - entry[e].generation;
      ClearEntry(e);
    endif;
  end;
end;


-- register port and core reset
rule "invalidate"
  software_active & !core_reset
==>
begin
  ClearSet();
  for e: entry_t do
    if entry[e].busy & INVALIDATE_MARKS_STALE then
      entry[e].stale := true;
    endif;
  end;
  for l: line_t do
    if l1_pending[l] then
      l1_fresh[l] := false;
    endif;
  end;
end;

rule "core reset asserted"
  software_active & !core_reset
==>
begin
  core_reset := true;
  ClearCore();
  for l: line_t do
    if l1_pending[l] then
      l1_fresh[l] := false;
    endif;
  end;
end;

rule "core reset released"
  core_reset & (!RESET_OUTLASTS_FILLS | forall l: line_t do !l1_pending[l] end)
==>
begin
  core_reset := false;
end;

rule "software goes quiet"
  software_active & !core_reset
==>
begin
  software_active := false;
end;


-- ownership
invariant "one miss entry per line"
  forall e1: entry_t do
    forall e2: entry_t do
      e1 = e2 | !entry[e1].busy | !entry[e2].busy | entry[e1].line != entry[e2].line
    end
  end;

invariant "every pending entry has its fill due"
  forall e: entry_t do
    !entry[e].busy | l1_pending[entry[e].line]
  end;

-- data
invariant "a valid line was fetched after the last invalidate or reset"
  !set_valid | set_fresh;

-- forward progress
invariant "a parked ray has its wake due"
  forall s: slice_t do
    slot[s].state != PARKED
    | (entry[slot[s].entry].busy
       & (!GENERATION_BIT | entry[slot[s].entry].generation = slot[s].generation))
    | WakeDue(s, slot[s].entry, slot[s].generation)
  end;

cover "every miss entry busy"
  forall e: entry_t do entry[e].busy end;

cover "two rays parked on one entry"
  ParkedOn(0, 0) & ParkedOn(1, 0);

ruleset s: slice_t do
  liveness "a parked ray is woken"
    slot[s].state != PARKED;
end;
