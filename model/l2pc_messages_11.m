-- Release 1.1 flush as messages: forward walk in passes, re-dirty of a failed flush write, late installs

const
  SETS: 2;
  WAYS: 2;
  LINES: 4;
  SLOTS: 2;
  REQUESTS: 1;

type
  Line: 0..LINES-1;
  SetIndex: 0..SETS-1;
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Position: 0..SETS*WAYS;
  SlotId: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  RequestId: 0..REQUESTS-1;
  RequestCount: 0..REQUESTS;
  PassCount: 0..REQUESTS+1;
  Op: enum { LOOKUP, UPDATE };

  Request: record
    busy: boolean;
    line: Line;
    op: Op;
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    dirty: boolean;
  end;

  MissState: enum { FREE, WAIT_WRITE, READING, FILLED };

  MissEntry: record
    state: MissState;
    line: Line;
    count: RequestCount;
    targets: array [RequestId] of RequestId;
    current: boolean;
    wait: array [SlotId] of boolean;
  end;

  -- A marked slot holds a flush write that DRAM answered with an error, until its re-dirty.
  SlotState: enum { EMPTY, BUFFERED, SENT, MARKED };

  PendingSlot: record
    state: SlotState;
    line: Line;
    flush: boolean;
    current: boolean;
  end;

  LineWrite: record
    valid: boolean;
    line: Line;
    current: boolean;
  end;

var
  request: array [RequestId] of Request;
  buffer: array [RequestId] of RequestId;
  buffered: RequestCount;
  cache: array [SetIndex] of array [Way] of CacheWay;
  miss: MissEntry;
  slot: array [SlotId] of PendingSlot;
  queue: array [SlotId] of SlotId;
  queued: SlotCount;

  -- flush walk
  flush_requested: boolean;
  busy: boolean;
  again: boolean;
  pointer: Position;
  passes: PassCount;

  -- DRAM side of the link. Current means that a copy holds the line's last update.
  dram_current: array [Line] of boolean;
  dram_read: boolean;
  dram_write: array [SlotId] of LineWrite;

  -- a write error since the flush was requested
  flush_error: boolean;

-- Lines 0 to 2 share set 0, so that it replaces. Line 3 alone in set 1 gives the walk a set ahead and behind.
function SetOf(line: Line): SetIndex;
begin
  return line < LINES - 1 ? 0 : 1;
end;

function FindWay(line: Line): WayOrNone;
begin
  for w: Way do
    if cache[SetOf(line)][w].valid & cache[SetOf(line)][w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function OpenWrite(s: SlotId; line: Line): boolean;
begin
  return (slot[s].state = BUFFERED | slot[s].state = SENT) & slot[s].line = line;
end;

function WriteOutstanding(line: Line): boolean;
begin
  return exists s: SlotId do OpenWrite(s, line) endexists;
end;

function Room(): boolean;
begin
  return exists s: SlotId do slot[s].state = EMPTY endexists;
end;

function RedirtyPending(): boolean;
begin
  return exists s: SlotId do slot[s].state = MARKED endexists;
end;

-- The cached copy of a line always holds its last update, as the check at install shows.
function CurrentCopy(line: Line): boolean;
begin
  if dram_current[line] | FindWay(line) != WAYS then
    return true;
  end;
  return exists s: SlotId do
    (slot[s].state = BUFFERED & slot[s].line = line & slot[s].current)
    | (slot[s].state = SENT & dram_write[s].line = line & dram_write[s].current)
  endexists;
end;

-- A write error that leaves no copy of the last update loses it. What DRAM holds, and a fill
-- already read from it, then become the line's value.
procedure NoteLoss(line: Line);
begin
  if !CurrentCopy(line) then
    assert !WriteOutstanding(line) "write of a lost line still open";
    dram_current[line] := true;
    if miss.state = FILLED & miss.line = line then
      miss.current := true;
    end;
  end;
end;

-- an update makes every other copy of its line old
procedure Supersede(line: Line);
begin
  dram_current[line] := false;
  for s: SlotId do
    if slot[s].state = BUFFERED & slot[s].line = line then
      slot[s].current := false;
    end;
    if dram_write[s].valid & dram_write[s].line = line then
      dram_write[s].current := false;
    end;
  end;
end;

-- flush walk

procedure StartPass();
begin
  assert passes <= REQUESTS "flush took more passes than its late writes allow";
  passes := passes + 1;
  busy := true;
  pointer := 0;
  again := false;
end;

-- A dirty-bit write other than a re-dirty at or behind the walk calls for another pass.
-- After the last pass has ended, it starts one at once.
procedure DirtyWrite(set: SetIndex);
begin
  if !flush_requested then
    return;
  end;
  if !busy then
    StartPass();
  elsif set <= pointer / WAYS then
    again := true;
  end;
end;

-- requests

procedure Close(r: RequestId);
begin
  undefine request[r];
  request[r].busy := false;
end;

procedure Execute(r: RequestId; set: SetIndex; w: Way);
begin
  if request[r].op = UPDATE then
    Supersede(request[r].line);
    cache[set][w].dirty := true;
  end;
  Close(r);
end;

procedure FreeEntry();
begin
  undefine miss;
  miss.state := FREE;
end;

procedure IssueRead();
begin
  assert !WriteOutstanding(miss.line) "line read while a write of it is outstanding";
  assert !dram_read "second read for one miss entry";
  miss.state := READING;
  dram_read := true;
end;

function Stalled(r: RequestId): boolean;
begin
  return FindWay(request[r].line) = WAYS & miss.state != FREE & miss.line != request[r].line;
end;

-- one pass of the request at the buffer head through the pipeline
procedure Process(r: RequestId);
var
  line: Line;
  w: WayOrNone;
begin
  line := request[r].line;

  w := FindWay(line);
  if w != WAYS then
    if request[r].op = UPDATE then
      DirtyWrite(SetOf(line));
    end;
    Execute(r, SetOf(line), w);
    return;
  end;

  if miss.state != FREE then
    miss.targets[miss.count] := r;
    miss.count := miss.count + 1;
    return;
  end;

  miss.line := line;
  miss.count := 1;
  miss.targets[0] := r;
  for s: SlotId do
    miss.wait[s] := OpenWrite(s, line);
  end;
  if exists s: SlotId do miss.wait[s] endexists then
    miss.state := WAIT_WRITE;
  else
    IssueRead();
  end;
end;

-- pending-write slots

procedure FreeSlot(s: SlotId);
begin
  undefine slot[s];
  slot[s].state := EMPTY;
end;

-- Buffers leave in allocation order, each once no earlier write of its line is unanswered.
-- A marked slot no longer counts as unanswered.
procedure SendWrites();
var s: SlotId;
begin
  while queued > 0
    & !exists t: SlotId do t != queue[0] & slot[t].state = SENT & slot[t].line = slot[queue[0]].line endexists
  do
    s := queue[0];
    slot[s].state := SENT;
    dram_write[s].valid := true;
    dram_write[s].line := slot[s].line;
    dram_write[s].current := slot[s].current;
    undefine slot[s].current;
    for i: SlotId do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
  end;
end;

procedure AllocateSlot(line: Line; flush: boolean);
var s: SlotId;
begin
  for i: SlotId do
    if slot[SLOTS - 1 - i].state = EMPTY then
      s := SLOTS - 1 - i;
    end;
  end;
  slot[s].state := BUFFERED;
  slot[s].line := line;
  slot[s].current := true;
  slot[s].flush := flush;
  queue[queued] := s;
  queued := queued + 1;
  SendWrites();
end;

function FirstDirty(set: SetIndex; from: Way): WayOrNone;
begin
  for w: Way do
    if w >= from & cache[set][w].valid & cache[set][w].dirty then
      return w;
    end;
  end;
  return WAYS;
end;

function TargetsUpdate(): boolean;
begin
  return exists i: RequestId do i < miss.count & request[miss.targets[i]].op = UPDATE endexists;
end;

-- front-end, closed while a flush is requested

ruleset op: Op; line: Line do
  rule "accept request"
    !flush_requested & exists r: RequestId do !request[r].busy endexists
  ==>
  var r: RequestId;
  begin
    for i: RequestId do
      if !request[REQUESTS - 1 - i].busy then
        r := REQUESTS - 1 - i;
      end;
    end;
    request[r].busy := true;
    request[r].line := line;
    request[r].op := op;
    buffer[buffered] := r;
    buffered := buffered + 1;
  end;
endruleset;

-- pipeline operations

-- A request may issue while a re-dirty waits, as it can in the slice in the cycles before the
-- marked slot reaches the candidate register. Installs wait, because the re-dirty goes first.
rule "issue request"
  buffered > 0 & !Stalled(buffer[0])
==>
begin
  Process(buffer[0]);
  for i: RequestId do
    if i + 1 < buffered then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffered := buffered - 1;
  undefine buffer[buffered];
end;

ruleset w: Way do
  rule "install fill"
    miss.state = FILLED & !RedirtyPending()
    & (!cache[SetOf(miss.line)][w].valid | forall v: Way do cache[SetOf(miss.line)][v].valid endforall)
    & (!cache[SetOf(miss.line)][w].valid | !cache[SetOf(miss.line)][w].dirty | Room())
  ==>
  var
    line: Line;
    set: SetIndex;
  begin
    line := miss.line;
    set := SetOf(line);

    if cache[set][w].valid & cache[set][w].dirty then
      AllocateSlot(cache[set][w].line, false);
    end;

    assert FindWay(line) = WAYS "line installed twice";
    assert miss.current "fill installs a copy older than the last update";
    cache[set][w].valid := true;
    cache[set][w].line := line;
    cache[set][w].dirty := false;
    if TargetsUpdate() then
      DirtyWrite(set);
    end;
    for i: RequestId do
      if i < miss.count then
        Execute(miss.targets[i], set, w);
      end;
    end;
    FreeEntry();
  end;
endruleset;

ruleset s: SlotId do
  rule "re-dirty"
    slot[s].state = MARKED
  ==>
  var
    line: Line;
    w: WayOrNone;
  begin
    line := slot[s].line;
    w := FindWay(line);
    FreeSlot(s);
    if w != WAYS then
      cache[SetOf(line)][w].dirty := true;
    else
      NoteLoss(line);
    end;
  end;
endruleset;

-- A slot that is already marked was answered in the last cycles before the slice saw the flush,
-- after software wrote CTRL.FLUSH, so its error counts for this flush.
rule "start flush"
  !flush_requested
==>
begin
  flush_requested := true;
  passes := 0;
  flush_error := RedirtyPending();
  StartPass();
end;

-- A set with a dirty line at or after the pointer needs a slot for its step. A clean set is passed without one.
rule "walk step"
  flush_requested & busy
  & (Room() | FirstDirty(pointer / WAYS, pointer % WAYS) = WAYS)
==>
var
  set: SetIndex;
  v: WayOrNone;
  next: Position;
begin
  set := pointer / WAYS;
  v := FirstDirty(set, pointer % WAYS);
  if v = WAYS then
    next := (set + 1) * WAYS;
  else
    AllocateSlot(cache[set][v].line, true);
    cache[set][v].dirty := false;
    next := set * WAYS + v + 1;
  end;

  assert next > pointer "walk moved back within a pass";
  pointer := next;
  if pointer = SETS * WAYS then
    if again then
      StartPass();
    else
      busy := false;
      undefine pointer;
      undefine again;
    end;
  end;
end;

function FlushDone(): boolean;
begin
  return flush_requested & !busy & buffered = 0 & miss.state = FREE
    & (forall r: RequestId do !request[r].busy endforall)
    & (forall s: SlotId do slot[s].state = EMPTY endforall);
end;

procedure StopFlush();
begin
  flush_requested := false;
  busy := false;
  undefine again;
  undefine pointer;
  undefine passes;
  undefine flush_error;
end;

rule "end flush"
  FlushDone()
==>
begin
  StopFlush();
end;

-- Software may clear the flush request before done. The pass stops, and the next flush starts a new one.
rule "abandon flush"
  flush_requested & !FlushDone()
==>
begin
  StopFlush();
end;

-- DRAM, answering in any order. Any write may fail, so every write of a flush may.

rule "read response"
  dram_read
==>
begin
  dram_read := false;
  if miss.state != READING then
    error "read response for a miss entry that expects none";
  end;
  assert !WriteOutstanding(miss.line) "line read while a write of it is outstanding";
  miss.state := FILLED;
  miss.current := dram_current[miss.line];
end;

ruleset s: SlotId; failure: boolean do
  rule "write response"
    dram_write[s].valid
  ==>
  var line: Line;
  begin
    line := dram_write[s].line;
    if !failure then
      dram_current[line] := dram_write[s].current;
    end;
    undefine dram_write[s];
    dram_write[s].valid := false;

    if slot[s].state != SENT then
      error "write response for a slot that expects none";
    end;

    if !failure then
      FreeSlot(s);
    else
      if flush_requested then
        flush_error := true;
      end;
      if slot[s].flush then
        slot[s].state := MARKED;
      else
        FreeSlot(s);
        NoteLoss(line);
      end;
    end;
    SendWrites();

    -- the answer releases every miss that waited for it, error or not
    if miss.state != FREE then
      miss.wait[s] := false;
      if miss.state = WAIT_WRITE & !exists t: SlotId do miss.wait[t] endexists then
        IssueRead();
      end;
    end;
  end;
endruleset;

startstate "after the line sweep"
begin
  for r: RequestId do
    Close(r);
  end;
  undefine buffer;
  buffered := 0;
  for set: SetIndex do
    for w: Way do
      undefine cache[set][w];
      cache[set][w].valid := false;
    end;
  end;
  FreeEntry();
  for s: SlotId do
    FreeSlot(s);
    undefine dram_write[s];
    dram_write[s].valid := false;
  end;
  undefine queue;
  queued := 0;
  StopFlush();
  for l: Line do
    dram_current[l] := true;
  end;
  dram_read := false;
end;

-- properties

invariant "one copy of a line"
  forall set: SetIndex do forall v: Way do forall w: Way do
    v = w | !cache[set][v].valid | !cache[set][w].valid | cache[set][v].line != cache[set][w].line
  endforall endforall endforall;

invariant "a miss waits only for writes not yet answered"
  miss.state = WAIT_WRITE -> forall s: SlotId do !miss.wait[s] | slot[s].state = BUFFERED | slot[s].state = SENT endforall;

invariant "flush without write errors leaves DRAM with the last update"
  FlushDone() & !flush_error -> forall l: Line do dram_current[l] endforall;

invariant "a line whose flush write failed is still dirty after the flush"
  FlushDone() -> forall l: Line do
    dram_current[l] | (FindWay(l) != WAYS & cache[SetOf(l)][FindWay(l)].dirty)
  endforall;

liveness "every flush ends"
  FlushDone();
