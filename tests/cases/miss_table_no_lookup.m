-- Miss table that allocates on every miss without looking for the line first

const
  LINES: 2;
  ENTRIES: 2;

type
  Line: scalarset(LINES);
  EntryId: 0..ENTRIES-1;

  MissEntry: record
    busy: boolean;
    line: Line;
  end;

var
  miss: array [EntryId] of MissEntry;

startstate
  for e: EntryId do
    miss[e].busy := false;
    undefine miss[e].line;
  endfor;
endstartstate;

-- The real table first looks for an entry that already holds the line.
ruleset l: Line; e: EntryId do
  rule "allocate on a miss"
    !miss[e].busy
  ==>
    miss[e].busy := true;
    miss[e].line := l;
  endrule;
endruleset;

ruleset e: EntryId do
  rule "fill done"
    miss[e].busy
  ==>
    miss[e].busy := false;
    undefine miss[e].line;
  endrule;
endruleset;

invariant "one miss entry a line"
  forall d: EntryId do forall e: EntryId do
    d = e | !miss[d].busy | !miss[e].busy | miss[d].line != miss[e].line
  endforall endforall;
