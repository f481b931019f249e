const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  ENTRY_COUNT: 3;
  QUEUE_DEPTH: 2;
  LANE_LIMIT: 2;
  COUNT_LIMIT: 4;
  PREFETCH_RESERVE: 2;
  RESET_LIMIT: 2;

type
  Line: scalarset(LINE_COUNT);
  Way: scalarset(WAY_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Lanes: 1..LANE_LIMIT;
  Count: 0..COUNT_LIMIT;
  Depth: 0..QUEUE_DEPTH;
  Position: 0..QUEUE_DEPTH - 1;
  EntryTotal: 0..ENTRY_COUNT;

  Tag: record
    valid: boolean;
    line: Line;
  end;

  PinState: enum { FREE, PENDING, ISSUED, RESIDENT };

  PinEntry: record
    state: PinState;
    line: Line;
    way: Way;
    count: Count;
    outstanding: boolean;
  end;

  ProbeRecord: record
    entry: Entry;
    lanes: Lanes;
    line: Line;
  end;

  Request: record
    valid: boolean;
    id: Entry;
    line: Line;
  end;

  Contents: record
    valid: boolean;
    line: Line;
  end;

  CoreState: enum { RUNNING, HELD, SWEEPING };

var
  tags: array [Way] of Tag;
  data: array [Way] of Contents;
  entries: array [Entry] of PinEntry;
  queue: array [Position] of ProbeRecord;
  queue_count: Depth;
  loaded: Request;
  in_flight: array [Entry] of Contents;
  captured: Request;
  core: CoreState;
  register_reset: boolean;
  resets_left: 0..RESET_LIMIT;

function Live(e: Entry): boolean;
begin
  return entries[e].state != FREE;
end;

function Held(w: Way): boolean;
begin
  return exists e: Entry do Live(e) & entries[e].way = w end;
end;

function Pinned(l: Line): boolean;
begin
  return exists e: Entry do Live(e) & entries[e].line = l end;
end;

function Allocatable(e: Entry): boolean;
begin
  return entries[e].state = FREE
       & !entries[e].outstanding
       & !(loaded.valid & loaded.id = e)
       & !(captured.valid & captured.id = e);
end;

function FreeEntries(): EntryTotal;
var total: EntryTotal;
begin
  total := 0;
  for e: Entry do
    if Allocatable(e) then
      total := total + 1;
    endif;
  end;
  return total;
end;

-- a group with no record ahead of it is the next to be read
function MayAllocate(e: Entry): boolean;
begin
  return Allocatable(e)
       & (queue_count = 0 | FreeEntries() >= PREFETCH_RESERVE);
end;

function TagHit(l: Line; w: Way): boolean;
begin
  return tags[w].valid & tags[w].line = l;
end;

function Hits(l: Line): boolean;
begin
  return exists w: Way do TagHit(l, w) & !Held(w) end;
end;

function QueuedLanes(e: Entry): 0..COUNT_LIMIT;
var total: 0..COUNT_LIMIT;
begin
  total := 0;
  for i: Position do
    if i < queue_count then
      if queue[i].entry = e then
        total := total + queue[i].lanes;
      endif;
    endif;
  end;
  return total;
end;

function Quiet(): boolean;
begin
  return forall e: Entry do !in_flight[e].valid end;
end;

procedure ClearEntry(e: Entry);
begin
  entries[e].state := FREE;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].count;
end;

procedure Push(e: Entry; n: Lanes; l: Line);
begin
  queue[queue_count].entry := e;
  queue[queue_count].lanes := n;
  queue[queue_count].line := l;
  queue_count := queue_count + 1;
end;

procedure Pop();
begin
  for i: Position do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- messages into the pin table

procedure Evict(w: Way);
begin
  if Held(w) then
    error "evict of a pinned slot";
  endif;
  tags[w].valid := false;
  undefine tags[w].line;
end;

procedure Allocate(e: Entry; state: PinState; l: Line; w: Way; n: Lanes);
begin
  if !Allocatable(e) then
    error "allocation of an entry in use";
  endif;
  entries[e].state := state;
  entries[e].line := l;
  entries[e].way := w;
  entries[e].count := n;
end;

procedure Free(e: Entry);
begin
  if entries[e].outstanding then
    error "free of an entry with its fill outstanding";
  endif;
  ClearEntry(e);
end;

procedure Accept();
var id: Entry;
begin
  id := loaded.id;
  if in_flight[id].valid | entries[id].outstanding then
    error "second request in flight for one id";
  endif;
  entries[id].outstanding := true;
  in_flight[id].valid := true;
  in_flight[id].line := loaded.line;
  switch entries[id].state
  case PENDING:
    if entries[id].line != loaded.line then
      error "request taken for an entry that did not send it";
    endif;
    entries[id].state := ISSUED;
  case FREE:
  else
    error "request taken for an entry that did not send it";
  endswitch;
  loaded.valid := false;
  undefine loaded.id;
  undefine loaded.line;
end;

procedure Capture(id: Entry);
begin
  if !entries[id].outstanding then
    error "fill for an id that is not outstanding";
  endif;
  entries[id].outstanding := false;
  captured.valid := true;
  captured.id := id;
  captured.line := in_flight[id].line;
  in_flight[id].valid := false;
  undefine in_flight[id].line;
end;

procedure WriteFill();
var e: Entry;
begin
  e := captured.id;
  switch entries[e].state
  case ISSUED:
    if entries[e].line != captured.line then
      error "fill carries another line";
    endif;
    data[entries[e].way].valid := true;
    data[entries[e].way].line := captured.line;
    entries[e].state := RESIDENT;
  case FREE:
  else
    error "fill for an entry that does not wait for one";
  endswitch;
  captured.valid := false;
  undefine captured.id;
  undefine captured.line;
end;

procedure ProbeRead();
var e: Entry; n: Lanes; l: Line;
begin
  e := queue[0].entry;
  n := queue[0].lanes;
  l := queue[0].line;
  if entries[e].state != RESIDENT | entries[e].line != l then
    error "probe read of an entry that does not hold its line";
  endif;
  if !data[entries[e].way].valid | data[entries[e].way].line != l then
    error "probe read returns another line's data";
  endif;
  if entries[e].count < n then
    error "use count below zero";
  endif;
  entries[e].count := entries[e].count - n;
  if entries[e].count = 0 then
    Free(e);
  endif;
  Pop();
end;

-- reset clearing

procedure ClearCore();
begin
  for e: Entry do
    ClearEntry(e);
  end;
  for w: Way do
    tags[w].valid := false;
    undefine tags[w].line;
  end;
  undefine queue;
  queue_count := 0;
end;

procedure ClearBoth();
begin
  for e: Entry do
    entries[e].outstanding := false;
  end;
  undefine loaded;
  loaded.valid := false;
  undefine captured;
  captured.valid := false;
end;

startstate "power-up"
  undefine tags;
  undefine data;
  for w: Way do
    tags[w].valid := false;
    data[w].valid := false;
  end;
  undefine entries;
  for e: Entry do
    ClearEntry(e);
    entries[e].outstanding := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine loaded;
  loaded.valid := false;
  undefine in_flight;
  for e: Entry do
    in_flight[e].valid := false;
  end;
  undefine captured;
  captured.valid := false;
  core := RUNNING;
  register_reset := false;
  resets_left := RESET_LIMIT;
end;

-- lookup

ruleset l: Line; n: Lanes do
  rule "lookup hits a pin"
    core = RUNNING & queue_count < QUEUE_DEPTH & Pinned(l)
  ==>
  begin
    for e: Entry do
      if Live(e) & entries[e].line = l then
        if entries[e].count + n > COUNT_LIMIT then
          error "use count overflow";
        endif;
        entries[e].count := entries[e].count + n;
        Push(e, n, l);
      endif;
    end;
  end;
end;

ruleset l: Line; n: Lanes; e: Entry do
  rule "lookup hits an unpinned tag"
    core = RUNNING & queue_count < QUEUE_DEPTH & !Pinned(l) & Hits(l) & MayAllocate(e)
  ==>
  begin
    for w: Way do
      if TagHit(l, w) & !Held(w) then
        Allocate(e, RESIDENT, l, w, n);
      endif;
    end;
    Push(e, n, l);
  end;
end;

ruleset l: Line; n: Lanes; e: Entry; w: Way do
  rule "lookup misses"
    core = RUNNING & queue_count < QUEUE_DEPTH & !Pinned(l) & !Hits(l) & MayAllocate(e) & !Held(w)
  ==>
  begin
    Evict(w);
    tags[w].valid := true;
    tags[w].line := l;
    Allocate(e, PENDING, l, w, n);
    Push(e, n, l);
  end;
end;

-- l2

ruleset e: Entry do
  rule "miss loaded on l2_req"
    core != HELD & !loaded.valid & entries[e].state = PENDING
  ==>
  begin
    loaded.valid := true;
    loaded.id := e;
    loaded.line := entries[e].line;
  end;
end;

rule "l2 takes the request"
  loaded.valid
==>
begin
  Accept();
end;

ruleset id: Entry do
  rule "fill accepted"
    core = RUNNING & !captured.valid & in_flight[id].valid
  ==>
  begin
    Capture(id);
  end;
end;

rule "fill written"
  captured.valid
==>
begin
  WriteFill();
end;

-- probe read

rule "probe read"
  core = RUNNING & queue_count > 0 & entries[queue[0].entry].state = RESIDENT
==>
begin
  ProbeRead();
end;

-- resets

-- both resets together need l2 to hold no request of the block, as the interface requires
rule "core reset asserted"
  core != HELD & resets_left > 0 & (!register_reset | Quiet())
==>
begin
  resets_left := resets_left - 1;
  core := HELD;
  ClearCore();
  if register_reset then
    ClearBoth();
  endif;
end;

rule "core reset released"
  core = HELD
==>
begin
  core := SWEEPING;
end;

-- the sweep waits for an empty fill buffer, which the design empties in the first cycle of its 32-cycle sweep
rule "tag sweep ends"
  core = SWEEPING & !captured.valid
==>
begin
  core := RUNNING;
end;

rule "register reset asserted"
  !register_reset & resets_left > 0 & (core != HELD | Quiet())
==>
begin
  resets_left := resets_left - 1;
  register_reset := true;
  if core = HELD then
    ClearBoth();
  endif;
end;

rule "register reset released"
  register_reset
==>
begin
  register_reset := false;
end;

-- ownership

invariant "a slot is held for one line"
  forall a: Entry do forall b: Entry do
    (a != b & Live(a) & Live(b)) -> (entries[a].way != entries[b].way & entries[a].line != entries[b].line)
  end end;

invariant "a pinned slot keeps its tag"
  forall e: Entry do
    Live(e) -> TagHit(entries[e].line, entries[e].way)
  end;

-- data

invariant "a resident slot holds its line"
  forall e: Entry do
    entries[e].state = RESIDENT -> (data[entries[e].way].valid & data[entries[e].way].line = entries[e].line)
  end;

invariant "use count equals queued lanes"
  forall e: Entry do
    Live(e) -> entries[e].count = QueuedLanes(e)
  end;

invariant "queued records name live entries"
  forall i: Position do
    i < queue_count -> (Live(queue[i].entry) & entries[queue[i].entry].line = queue[i].line)
  end;

invariant "an unpinned tag has its line's data"
  core = RUNNING ->
    forall w: Way do
      (tags[w].valid & !Held(w)) -> (data[w].valid & data[w].line = tags[w].line)
    end;

-- order

invariant "an outstanding bit has its request in flight"
  forall e: Entry do
    entries[e].outstanding -> in_flight[e].valid
  end;

invariant "an issued entry waits on its own request"
  forall e: Entry do
    entries[e].state = ISSUED ->
      ((in_flight[e].valid & in_flight[e].line = entries[e].line)
       | (captured.valid & captured.id = e & captured.line = entries[e].line))
  end;

-- deadlock

liveness "every pin and request drains"
  core = RUNNING & queue_count = 0 & !loaded.valid & !captured.valid
  & forall e: Entry do entries[e].state = FREE & !entries[e].outstanding end;
