-- Release 1.1 slice pipeline, cycle by cycle: the re-dirty beside fills, flush steps and update hits on one set

const
  WAYS: 2;
  LINES: 3;
  SLOTS: 2;

type
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Line: 0..LINES-1;
  SlotId: 0..SLOTS-1;
  SlotOrNone: 0..SLOTS;
  Rrpv: 0..3;
  Kind: enum { EMPTY, REQUEST, FILL_READ, FILL_GAP, FILL_WRITE, FLUSH_STEP, FLUSH_GAP, REDIRTY };
  Sequence: enum { IDLE, FILL_MIDDLE, FILL_LAST, FLUSH_SECOND };

  TagWay: record
    valid: boolean;
    line: Line;
  end;
  TagRow: array [Way] of TagWay;

  -- one way's re-reference value and dirty bit, as kept in the register file
  Reference: record
    rrpv: Rrpv;
    dirty: boolean;
  end;
  References: array [Way] of Reference;

  -- Flush is set while a flush step's slot waits for its re-dirty to issue. A slot of another set has no line here.
  PendingSlot: record
    valid: boolean;
    flush: boolean;
    marked: boolean;
    other: boolean;
    line: Line;
  end;

  -- after the issue edge: tag and register-file read
  Stage3: record
    kind: Kind;
    other: boolean;
    line: Line;
    dirty: boolean;
    from: Way;
    slot: SlotId;
    refs: References;
  end;

  -- after the decision edge, written to the register file at the next edge
  Stage4: record
    kind: Kind;
    other: boolean;
    line: Line;
    slot: SlotId;
    way: WayOrNone;
    writeback: boolean;
    victim_line: Line;
    write: boolean;
    refs: References;
  end;

var
  tags: TagRow;
  tag_out: TagRow;
  tag_out_other: boolean;
  refs: References;
  far_write: boolean;
  far_refs: References;
  s3: Stage3;
  s4: Stage4;
  sequence: Sequence;

  slot: array [SlotId] of PendingSlot;
  candidate: SlotOrNone;

  -- operations waiting for issue
  fill_waiting: boolean;
  fill_dirty: boolean;
  step_waiting: boolean;
  step_from: Way;

  -- serial reference: tags and register-file row with every decision applied at once
  shadow_tags: TagRow;
  shadow_refs: References;

-- re-reference values: promote a hit to 0, insert a fill at 2, age until a victim reaches 3

function Promote(old: References; w: Way; update: boolean): References;
var new: References;
begin
  new := old;
  new[w].rrpv := 0;
  new[w].dirty := old[w].dirty | update;
  return new;
end;

function Victim(row: TagRow; old: References): Way;
var top: Rrpv;
begin
  for w: Way do
    if !row[w].valid then
      return w;
    end;
  end;
  top := 0;
  for w: Way do
    if old[w].rrpv > top then
      top := old[w].rrpv;
    end;
  end;
  for w: Way do
    if old[w].rrpv = top then
      return w;
    end;
  end;
  return 0;
end;

function Insert(row: TagRow; old: References; victim: Way; dirty: boolean): References;
var
  new: References;
  top: Rrpv;
begin
  new := old;
  top := 0;
  for w: Way do
    if row[w].valid & old[w].rrpv > top then
      top := old[w].rrpv;
    end;
  end;
  if forall w: Way do row[w].valid endforall then
    for w: Way do
      new[w].rrpv := old[w].rrpv + 3 - top;
    end;
  end;
  new[victim].rrpv := 2;
  new[victim].dirty := dirty;
  return new;
end;

function Match(row: TagRow; line: Line): WayOrNone;
begin
  for w: Way do
    if row[w].valid & row[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function FirstDirty(row: TagRow; old: References; from: Way): WayOrNone;
begin
  for w: Way do
    if w >= from & row[w].valid & old[w].dirty then
      return w;
    end;
  end;
  return WAYS;
end;

-- Edge 4: the operation in stage 3 decides from the held tag output and the register-file row,
-- with the two operations ahead on the set bypassed. The serial reference takes the same
-- operation on its own tags and row.
procedure Decide(var next: Stage4);
var
  current: References;
  way: WayOrNone;
  expected: WayOrNone;
begin
  undefine next;
  next.kind := s3.kind;
  next.write := false;
  next.writeback := false;
  if s3.kind = EMPTY | s3.kind = FILL_GAP | s3.kind = FLUSH_GAP | s3.kind = FILL_WRITE then
    next.kind := EMPTY;
    return;
  end;
  next.other := s3.other;
  if s3.kind = REDIRTY then
    next.slot := s3.slot;
  end;
  if s3.other then
    return;
  end;

  current := s3.refs;
  if s4.write & !s4.other then
    current := s4.refs;
  elsif far_write then
    current := far_refs;
  end;

  switch s3.kind
  case REQUEST:
    assert current = shadow_refs "update hit reads a re-reference row other than serial execution";
    way := Match(tag_out, s3.line);
    expected := Match(shadow_tags, s3.line);
    assert way = expected "update hit finds a way other than serial execution";
    if way != WAYS then
      next.write := true;
      next.refs := Promote(current, way, true);
      shadow_refs := Promote(shadow_refs, expected, true);
    end;

  case FILL_READ:
    assert current = shadow_refs "fill's victim choice reads a re-reference row other than serial execution";
    way := Victim(tag_out, current);
    expected := Victim(shadow_tags, shadow_refs);
    assert way = expected "fill chooses a victim other than serial execution";
    next.line := s3.line;
    next.writeback := current[way].dirty;
    next.victim_line := shadow_tags[expected].line;
    next.write := true;
    next.refs := Insert(tag_out, current, way, s3.dirty);
    shadow_refs := Insert(shadow_tags, shadow_refs, expected, s3.dirty);
    shadow_tags[expected].valid := true;
    shadow_tags[expected].line := s3.line;

  case FLUSH_STEP:
    assert current = shadow_refs "flush step reads a re-reference row other than serial execution";
    way := FirstDirty(tag_out, current, s3.from);
    expected := FirstDirty(shadow_tags, shadow_refs, s3.from);
    assert way = expected "flush step picks a way other than serial execution";
    if way != WAYS then
      next.writeback := true;
      next.victim_line := shadow_tags[expected].line;
      next.write := true;
      next.refs := current;
      next.refs[way].dirty := false;
      shadow_refs[expected].dirty := false;
    end;

  case REDIRTY:
    assert current = shadow_refs "re-dirty reads a re-reference row other than serial execution";
    way := Match(tag_out, s3.line);
    expected := Match(shadow_tags, s3.line);
    assert way = expected "re-dirty finds its line other than serial execution";
    if way != WAYS then
      next.write := true;
      next.refs := current;
      next.refs[way].dirty := true;
      shadow_refs[expected].dirty := true;
    end;
  end;
  next.way := way;
end;

-- edge 5: writeback allocation and the re-dirty's slot release

procedure AllocateSlot(line: Line; flush: boolean);
var s: SlotOrNone;
begin
  s := SLOTS;
  for i: SlotId do
    if !slot[SLOTS - 1 - i].valid then
      s := SLOTS - 1 - i;
    end;
  end;
  assert s != SLOTS "writeback without a free slot";
  slot[s].valid := true;
  slot[s].flush := flush;
  slot[s].marked := false;
  slot[s].other := false;
  slot[s].line := line;
end;

-- The victim's line address comes from the tag output, which holds the row that the operation read.
procedure Access();
begin
  switch s4.kind
  case FILL_READ, FLUSH_STEP:
    if s4.writeback then
      assert !tag_out_other & tag_out[s4.way].line = s4.victim_line "writeback address taken from another row";
      AllocateSlot(tag_out[s4.way].line, s4.kind = FLUSH_STEP);
    end;

  case REDIRTY:
    assert slot[s4.slot].valid & slot[s4.slot].marked & !slot[s4.slot].flush "re-dirty frees a slot that it does not hold";
    undefine slot[s4.slot];
    slot[s4.slot].valid := false;

  else
  end;
end;

-- issue: a re-dirty, the slots that a fill or flush step holds, then a fill, flush step or update

function RedirtySlot(): boolean;
begin
  return sequence = IDLE;
end;

function MaintenanceSlot(): boolean;
begin
  return sequence = IDLE & candidate = SLOTS
    & s3.kind != FILL_READ & s3.kind != FLUSH_STEP & s4.kind != FILL_READ & s4.kind != FLUSH_STEP
    & exists s: SlotId do !slot[s].valid endexists;
end;

function RequestSlot(): boolean;
begin
  return sequence = IDLE & candidate = SLOTS & !((fill_waiting | step_waiting) & MaintenanceSlot());
end;

procedure Clock(arrival: boolean; line: Line);
var
  incoming: Stage3;
  next: Stage4;
  issued: SlotOrNone;
  written: References;
begin
  undefine incoming;
  incoming.kind := EMPTY;
  incoming.other := false;
  issued := SLOTS;

  if candidate != SLOTS & RedirtySlot() then
    incoming.kind := REDIRTY;
    incoming.slot := candidate;
    incoming.other := slot[candidate].other;
    if !slot[candidate].other then
      incoming.line := slot[candidate].line;
    end;
    issued := candidate;
  elsif sequence = FILL_MIDDLE then
    incoming.kind := FILL_GAP;
  elsif sequence = FILL_LAST then
    incoming.kind := FILL_WRITE;
  elsif sequence = FLUSH_SECOND then
    incoming.kind := FLUSH_GAP;
  elsif fill_waiting & MaintenanceSlot() then
    incoming.kind := FILL_READ;
    for l: Line do
      if Match(shadow_tags, l) = WAYS then
        incoming.line := l;
      end;
    end;
    incoming.dirty := fill_dirty;
    fill_waiting := false;
    undefine fill_dirty;
  elsif step_waiting & MaintenanceSlot() then
    incoming.kind := FLUSH_STEP;
    incoming.from := step_from;
    step_waiting := false;
    undefine step_from;
  elsif arrival then
    incoming.kind := REQUEST;
    incoming.line := line;
  end;

  switch sequence
  case FILL_MIDDLE:
    sequence := FILL_LAST;
  case FILL_LAST, FLUSH_SECOND:
    sequence := IDLE;
  else
    if incoming.kind = FILL_READ then
      sequence := FILL_MIDDLE;
    elsif incoming.kind = FLUSH_STEP then
      sequence := FLUSH_SECOND;
    end;
  end;

  -- edges 4 and 5 of the two operations ahead
  Decide(next);
  Access();

  -- Register-file write from stage 4. An operation issued at this edge reads the row from before it.
  written := refs;
  if s4.write & !s4.other then
    refs := s4.refs;
  end;
  far_write := s4.write & !s4.other;
  far_refs := s4.refs;
  if !far_write then
    undefine far_refs;
  end;

  -- tag SRAM: the fill's last slot writes the held row with the victim replaced
  if incoming.kind = FILL_WRITE then
    assert s4.kind = FILL_READ "tag write without its fill ahead";
    assert !tag_out_other "tag row of another set written back";
    tags := tag_out;
    tags[s4.way].valid := true;
    tags[s4.way].line := s4.line;
    assert tags = shadow_tags "tag row written differs from serial execution";
  end;
  if incoming.kind = REQUEST | incoming.kind = FILL_READ | incoming.kind = FLUSH_STEP | incoming.kind = REDIRTY then
    tag_out_other := incoming.other;
    if incoming.other then
      undefine tag_out;
    else
      tag_out := tags;
      incoming.refs := written;
    end;
  end;

  -- The candidate register is loaded from the slot flags before this edge, so it must skip the slot issued now.
  candidate := SLOTS;
  for i: SlotId do
    if slot[SLOTS - 1 - i].valid & slot[SLOTS - 1 - i].marked & slot[SLOTS - 1 - i].flush
       & SLOTS - 1 - i != issued then
      candidate := SLOTS - 1 - i;
    end;
  end;
  if issued != SLOTS then
    slot[issued].flush := false;
  end;

  s4 := next;
  s3 := incoming;
end;

ruleset line: Line do
  rule "clock with an update"
    RequestSlot()
  ==>
  begin
    Clock(true, line);
  end;
endruleset;

rule "clock"
  true
==>
begin
  Clock(false, 0);
end;

-- between edges: the miss table, the walk and DRAM

ruleset dirty: boolean do
  rule "fill ready"
    !fill_waiting & sequence != FILL_MIDDLE & sequence != FILL_LAST
    & s3.kind != FILL_READ & s4.kind != FILL_READ
  ==>
  begin
    fill_waiting := true;
    fill_dirty := dirty;
  end;
endruleset;

ruleset from: Way do
  rule "flush step ready"
    !step_waiting
  ==>
  begin
    step_waiting := true;
    step_from := from;
  end;
endruleset;

ruleset s: SlotId; failure: boolean do
  rule "write response"
    slot[s].valid & !slot[s].marked
  ==>
  begin
    if failure & slot[s].flush then
      slot[s].marked := true;
    else
      undefine slot[s];
      slot[s].valid := false;
    end;
  end;
endruleset;

-- The set starts full and clean. Slot 1 may hold a flush write of another set, so that a re-dirty reads another row.
ruleset other: boolean do
  startstate "after the line sweep and two fills"
  begin
    for w: Way do
      tags[w].valid := true;
      tags[w].line := w;
      refs[w].rrpv := 2;
      refs[w].dirty := false;
    end;
    tag_out := tags;
    tag_out_other := false;
    shadow_tags := tags;
    shadow_refs := refs;
    far_write := false;
    undefine far_refs;
    undefine s3;
    s3.kind := EMPTY;
    undefine s4;
    s4.kind := EMPTY;
    s4.write := false;
    sequence := IDLE;
    for s: SlotId do
      undefine slot[s];
      slot[s].valid := false;
    end;
    if other then
      slot[1].valid := true;
      slot[1].flush := true;
      slot[1].marked := false;
      slot[1].other := true;
    end;
    candidate := SLOTS;
    fill_waiting := false;
    undefine fill_dirty;
    step_waiting := false;
    undefine step_from;
  end;
endruleset;

-- properties

invariant "no write of the register-file row is lost"
  !s4.write -> refs = shadow_refs;
