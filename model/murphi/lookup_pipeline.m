const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  QUEUE_DEPTH: 2;
  RECORD_LIMIT: 6;
  TICKET_LIMIT: 7;
  FILL_WAIT_LIMIT: 2;
  SWEEP_CYCLES: 1;
  RESET_LIMIT: 1;

type
  Line: scalarset(LINE_COUNT);
  Way: scalarset(WAY_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Count: 0..RECORD_LIMIT;
  Ticket: 0..TICKET_LIMIT;
  Depth: 0..QUEUE_DEPTH;
  Position: 0..QUEUE_DEPTH - 1;

  Tag: record
    valid: boolean;
    line: Line;
  end;

  Row: array [Way] of Tag;

  PinState: enum { FREE, PENDING, ISSUED, RESIDENT };

  PinEntry: record
    state: PinState;
    line: Line;
    way: Way;
    count: Count;
    outstanding: boolean;
  end;

  Group: record
    valid: boolean;
    line: Line;
    ticket: Ticket;
  end;

  Lookup: record
    valid: boolean;
    line: Line;
    ticket: Ticket;
    row: Row;
  end;

  RecordWrite: record
    valid: boolean;
    entry: Entry;
    line: Line;
    ticket: Ticket;
    tag_write: boolean;
    row: Row;
  end;

  ProbeRecord: record
    valid: boolean;
    entry: Entry;
    line: Line;
    ticket: Ticket;
  end;

  Request: record
    valid: boolean;
    id: Entry;
    line: Line;
  end;

  Fill: record
    valid: boolean;
    id: Entry;
    line: Line;
    wait: 0..FILL_WAIT_LIMIT;
  end;

  Contents: record
    valid: boolean;
    line: Line;
  end;

  CoreState: enum { RUNNING, HELD, SWEEPING };

  Outcome: enum { EMPTY, PIN_HIT, TAG_HIT, MISS, STALL };

var
  tags: Row;
  data: array [Way] of Contents;
  entries: array [Entry] of PinEntry;
  walk: Group;
  stage5: Group;
  stage6: Lookup;
  stage7: RecordWrite;
  queue: array [Position] of ProbeRecord;
  queue_count: Depth;
  stage9: ProbeRecord;
  stage10: ProbeRecord;
  stage11: ProbeRecord;
  loaded: Request;
  in_flight: array [Entry] of Contents;
  captured: Fill;
  core: CoreState;
  sweep_left: 0..SWEEP_CYCLES;
  resets_left: 0..RESET_LIMIT;

function Live(e: Entry): boolean;
begin
  return entries[e].state != FREE;
end;

function Held(w: Way): boolean;
begin
  return exists e: Entry do Live(e) & entries[e].way = w end;
end;

function Allocatable(e: Entry): boolean;
begin
  return entries[e].state = FREE
       & !entries[e].outstanding
       & !(loaded.valid & loaded.id = e)
       & !(captured.valid & captured.id = e);
end;

function Forwarded(): Row;
begin
  if stage7.valid & stage7.tag_write then
    return stage7.row;
  endif;
  return stage6.row;
end;

function TagHit(row: Row; l: Line; w: Way): boolean;
begin
  return row[w].valid & row[w].line = l;
end;

function QueueFull(): boolean;
begin
  if stage7.valid then
    return queue_count + 1 >= QUEUE_DEPTH;
  endif;
  return queue_count >= QUEUE_DEPTH;
end;

function Decide(): Outcome;
var row: Row;
begin
  if !stage6.valid then
    return EMPTY;
  endif;
  if QueueFull() then
    return STALL;
  endif;
  if exists e: Entry do Live(e) & entries[e].line = stage6.line end then
    return PIN_HIT;
  endif;
  if !exists e: Entry do Allocatable(e) end then
    return STALL;
  endif;
  row := Forwarded();
  if exists w: Way do TagHit(row, stage6.line, w) & !Held(w) end then
    return TAG_HIT;
  endif;
  if exists w: Way do !Held(w) end then
    return MISS;
  endif;
  return STALL;
end;

function Names(r: ProbeRecord; e: Entry): 0..1;
begin
  if r.valid then
    if r.entry = e then
      return 1;
    endif;
  endif;
  return 0;
end;

function Records(e: Entry): Count;
var total: Count;
begin
  total := 0;
  if stage7.valid then
    if stage7.entry = e then
      total := 1;
    endif;
  endif;
  for i: Position do
    if i < queue_count then
      total := total + Names(queue[i], e);
    endif;
  end;
  total := total + Names(stage9, e);
  total := total + Names(stage10, e);
  total := total + Names(stage11, e);
  return total;
end;

function FirstWay(): Way;
var first: Way;
begin
  for w: Way do
    if isundefined(first) then
      first := w;
    endif;
  end;
  return first;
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

procedure ClearRecord(var r: ProbeRecord);
begin
  undefine r;
  r.valid := false;
end;

procedure Consider(r: ProbeRecord; var chosen: boolean; var e: Entry);
begin
  if r.valid & !chosen then
    if entries[r.entry].state = PENDING then
      e := r.entry;
      chosen := true;
    endif;
  endif;
end;

-- l2 request arbiter, oldest record first
procedure LoadRequest();
var chosen: boolean; e: Entry; newest: ProbeRecord;
begin
  chosen := false;
  Consider(stage11, chosen, e);
  Consider(stage10, chosen, e);
  Consider(stage9, chosen, e);
  for i: Position do
    if i < queue_count then
      Consider(queue[i], chosen, e);
    endif;
  end;
  newest.valid := stage7.valid;
  if stage7.valid then
    newest.entry := stage7.entry;
  endif;
  Consider(newest, chosen, e);
  if chosen then
    loaded.valid := true;
    loaded.id := e;
    loaded.line := entries[e].line;
  endif;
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
  undefine loaded;
  loaded.valid := false;
end;

procedure Retire(var r: ProbeRecord);
var e: Entry;
begin
  e := r.entry;
  if r.ticket != 0 then
    error "probe records read out of order";
  endif;
  if entries[e].state != RESIDENT | entries[e].line != r.line then
    error "probe read of an entry that does not hold its line";
  endif;
  if !data[entries[e].way].valid | data[entries[e].way].line != r.line then
    error "probe read returns another line's data";
  endif;
end;

function Occupied(valid: boolean): 0..1;
begin
  if valid then
    return 1;
  endif;
  return 0;
end;

function Ahead(): Ticket;
begin
  return queue_count
       + Occupied(stage6.valid)
       + Occupied(stage7.valid)
       + Occupied(stage9.valid)
       + Occupied(stage10.valid)
       + Occupied(stage11.valid);
end;

procedure Older(var r: ProbeRecord);
begin
  if r.valid then
    r.ticket := r.ticket - 1;
  endif;
end;

procedure AllOlder();
begin
  if stage5.valid then
    stage5.ticket := stage5.ticket - 1;
  endif;
  if stage6.valid then
    stage6.ticket := stage6.ticket - 1;
  endif;
  if stage7.valid then
    stage7.ticket := stage7.ticket - 1;
  endif;
  for i: Position do
    Older(queue[i]);
  end;
  Older(stage9);
  Older(stage10);
  Older(stage11);
end;

procedure Clock(victim: Way; output_ready: boolean; request_ready: boolean);
var
  outcome: Outcome;
  row: Row;
  target: Entry;
  fresh: Entry;
  way: Way;
  fill_write: boolean;
  read_hold: boolean;
  retire: boolean;
  lower: boolean;
  lowered: Entry;
  advance5: boolean;
  advance6: boolean;
  port_busy: boolean;
  read_row: Row;
begin

  -- lookup decision from the state at the clock edge
  outcome := Decide();
  row := Forwarded();
  read_row := tags;
  advance6 := outcome = PIN_HIT | outcome = TAG_HIT | outcome = MISS;
  port_busy := stage7.valid & stage7.tag_write;
  advance5 := stage5.valid & (!stage6.valid | advance6) & !port_busy;
  for e: Entry do
    if Live(e) & stage6.valid then
      if entries[e].line = stage6.line then
        target := e;
      endif;
    endif;
  end;
  -- free entries are indistinguishable, so taking the last one loses no behaviour
  for e: Entry do
    if Allocatable(e) then
      fresh := e;
    endif;
  end;
  if outcome = TAG_HIT then
    for w: Way do
      if TagHit(row, stage6.line, w) & !Held(w) then
        way := w;
      endif;
    end;
  endif;

  -- fill buffer against the data read
  fill_write := false;
  read_hold := !output_ready;
  if captured.valid then
    entries[captured.id].outstanding := false;
    switch entries[captured.id].state
    case ISSUED:
      if entries[captured.id].line != captured.line then
        error "fill carries another line";
      endif;
      fill_write := true;
      if stage11.valid & output_ready then
        if captured.wait < FILL_WAIT_LIMIT then
          captured.wait := captured.wait + 1;
          fill_write := false;
        else
          read_hold := true;
        endif;
      endif;
    case FREE:
      undefine captured;
      captured.valid := false;
    else
      error "fill for an entry that does not wait for one";
    endswitch;
  endif;

  -- data read, residency check and queue read
  retire := !read_hold & stage11.valid;
  if retire then
    Retire(stage11);
    lowered := stage11.entry;
  endif;
  lower := retire;
  if !read_hold then
    stage11 := stage10;
    ClearRecord(stage10);
    if stage9.valid then
      if entries[stage9.entry].state = RESIDENT then
        stage10 := stage9;
        ClearRecord(stage9);
      endif;
    endif;
    if !stage9.valid & queue_count > 0 then
      stage9 := queue[0];
      for i: Position do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      end;
      queue_count := queue_count - 1;
      ClearRecord(queue[queue_count]);
    endif;
  endif;

  -- tag row write and probe record write
  if port_busy then
    for w: Way do
      for e: Entry do
        if Live(e) & entries[e].way = w then
          if !TagHit(stage7.row, entries[e].line, w) then
            error "row write evicts a pinned slot";
          endif;
        endif;
      end;
    end;
    tags := stage7.row;
  endif;
  if stage7.valid then
    queue[queue_count].valid := true;
    queue[queue_count].entry := stage7.entry;
    queue[queue_count].line := stage7.line;
    queue[queue_count].ticket := stage7.ticket;
    queue_count := queue_count + 1;
  endif;
  undefine stage7;
  stage7.valid := false;

  -- use count update, allocation and free
  if advance6 then
    stage7.valid := true;
    stage7.line := stage6.line;
    stage7.ticket := stage6.ticket;
    stage7.tag_write := false;
    switch outcome
    case PIN_HIT:
      if entries[target].count = RECORD_LIMIT then
        error "use count overflow";
      endif;
      entries[target].count := entries[target].count + 1;
      stage7.entry := target;
    case TAG_HIT:
      entries[fresh].state := RESIDENT;
      entries[fresh].line := stage6.line;
      entries[fresh].way := way;
      entries[fresh].count := 1;
      stage7.entry := fresh;
    case MISS:
      entries[fresh].state := PENDING;
      entries[fresh].line := stage6.line;
      entries[fresh].way := victim;
      entries[fresh].count := 1;
      stage7.entry := fresh;
      stage7.tag_write := true;
      stage7.row := row;
      stage7.row[victim].valid := true;
      stage7.row[victim].line := stage6.line;
    endswitch;
  endif;
  if lower then
    if entries[lowered].count = 0 then
      error "use count below zero";
    endif;
    entries[lowered].count := entries[lowered].count - 1;
    if entries[lowered].count = 0 then
      if entries[lowered].outstanding then
        error "free of an entry with its fill outstanding";
      endif;
      ClearEntry(lowered);
    endif;
  endif;

  -- tag row read
  if advance6 | advance5 then
    undefine stage6;
    stage6.valid := false;
  endif;
  if stage6.valid then
    stage6.row := row;
  endif;
  if advance5 then
    stage6.valid := true;
    stage6.line := stage5.line;
    stage6.ticket := stage5.ticket;
    stage6.row := read_row;
    undefine stage5;
    stage5.valid := false;
  endif;

  -- walk
  if retire then
    AllOlder();
  endif;
  if !stage5.valid & walk.valid & core = RUNNING then
    stage5.valid := true;
    stage5.line := walk.line;
    stage5.ticket := Ahead();
    undefine walk;
    walk.valid := false;
  endif;

  -- fill write
  if fill_write then
    data[entries[captured.id].way].valid := true;
    data[entries[captured.id].way].line := captured.line;
    entries[captured.id].state := RESIDENT;
    undefine captured;
    captured.valid := false;
  endif;

  -- l2 request
  if loaded.valid & request_ready then
    Accept();
  endif;
  if !loaded.valid & core = RUNNING then
    LoadRequest();
  endif;

  -- tag sweep after a core reset
  if core = SWEEPING then
    for w: Way do
      tags[w].valid := false;
      undefine tags[w].line;
    end;
    sweep_left := sweep_left - 1;
    if sweep_left = 0 then
      core := RUNNING;
    endif;
  endif;
end;

procedure Capture(id: Entry);
begin
  if !entries[id].outstanding then
    error "fill for an id that is not outstanding";
  endif;
  captured.valid := true;
  captured.id := id;
  captured.line := in_flight[id].line;
  captured.wait := 0;
  undefine in_flight[id];
  in_flight[id].valid := false;
end;

procedure ClearCore();
begin
  undefine walk;
  walk.valid := false;
  undefine stage5;
  stage5.valid := false;
  undefine stage6;
  stage6.valid := false;
  undefine stage7;
  stage7.valid := false;
  for i: Position do
    ClearRecord(queue[i]);
  end;
  queue_count := 0;
  ClearRecord(stage9);
  ClearRecord(stage10);
  ClearRecord(stage11);
  for e: Entry do
    ClearEntry(e);
  end;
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
  ClearCore();
  undefine loaded;
  loaded.valid := false;
  undefine in_flight;
  for e: Entry do
    in_flight[e].valid := false;
  end;
  undefine captured;
  captured.valid := false;
  core := RUNNING;
  sweep_left := 0;
  resets_left := RESET_LIMIT;
end;

ruleset l: Line do
  rule "walk produces a group"
    core = RUNNING & !walk.valid
  ==>
  begin
    walk.valid := true;
    walk.line := l;
  end;
end;

-- inputs that cannot change the next state are fixed, so each distinct step is fired once
function Inputs(victim: Way; output_ready: boolean; request_ready: boolean): boolean;
begin
  return (Decide() = MISS -> !Held(victim))
       & (Decide() != MISS -> victim = FirstWay())
       & (output_ready | stage9.valid | stage10.valid | stage11.valid | queue_count > 0)
       & (!request_ready | loaded.valid);
end;

ruleset victim: Way; output_ready: boolean; request_ready: boolean do
  rule "clock"
    Inputs(victim, output_ready, request_ready)
  ==>
  begin
    Clock(victim, output_ready, request_ready);
  end;
end;

ruleset victim: Way; output_ready: boolean; request_ready: boolean; id: Entry do
  rule "clock with a fill"
    Inputs(victim, output_ready, request_ready) & core = RUNNING & !captured.valid & in_flight[id].valid
  ==>
  begin
    Clock(victim, output_ready, request_ready);
    Capture(id);
  end;
end;

-- resets

rule "core reset asserted"
  core != HELD & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core := HELD;
  ClearCore();
end;

-- the interface requires l2 to hold no request of the block when both resets are asserted together
rule "both resets asserted"
  core != HELD & resets_left > 0 & Quiet()
==>
begin
  resets_left := resets_left - 1;
  core := HELD;
  ClearCore();
  ClearBoth();
end;

rule "core reset released"
  core = HELD
==>
begin
  core := SWEEPING;
  sweep_left := SWEEP_CYCLES;
end;

-- ownership

invariant "a slot is held for one line"
  forall a: Entry do forall b: Entry do
    (a != b & Live(a) & Live(b)) -> (entries[a].way != entries[b].way & entries[a].line != entries[b].line)
  end end;

invariant "a pinned slot keeps its tag"
  forall e: Entry do
    Live(e) -> (TagHit(tags, entries[e].line, entries[e].way)
                | (stage7.valid & stage7.tag_write & stage7.entry = e & TagHit(stage7.row, entries[e].line, entries[e].way)))
  end;

-- data

invariant "a resident slot holds its line"
  forall e: Entry do
    entries[e].state = RESIDENT -> (data[entries[e].way].valid & data[entries[e].way].line = entries[e].line)
  end;

invariant "use count equals the records naming the entry"
  forall e: Entry do
    Live(e) -> entries[e].count = Records(e)
  end;

invariant "records name live entries of their line"
  (stage7.valid -> (Live(stage7.entry) & entries[stage7.entry].line = stage7.line))
  & (forall i: Position do i < queue_count -> (Live(queue[i].entry) & entries[queue[i].entry].line = queue[i].line) end)
  & (stage9.valid -> (Live(stage9.entry) & entries[stage9.entry].line = stage9.line))
  & (stage10.valid -> (Live(stage10.entry) & entries[stage10.entry].line = stage10.line))
  & (stage11.valid -> (Live(stage11.entry) & entries[stage11.entry].line = stage11.line));

invariant "an unpinned tag has its line's data"
  core = RUNNING ->
    forall w: Way do
      (tags[w].valid & !Held(w)) -> (data[w].valid & data[w].line = tags[w].line)
    end;

-- order

invariant "an outstanding bit has its request in flight"
  forall e: Entry do
    entries[e].outstanding -> (in_flight[e].valid | (captured.valid & captured.id = e))
  end;

-- deadlock

liveness "every pin and request drains"
  core = RUNNING & !walk.valid & !stage5.valid & !stage6.valid & !stage7.valid
  & queue_count = 0 & !stage9.valid & !stage10.valid & !stage11.valid
  & !loaded.valid & !captured.valid
  & forall e: Entry do entries[e].state = FREE & !entries[e].outstanding end;
