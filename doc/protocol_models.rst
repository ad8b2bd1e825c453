Protocol models of the slice's miss handling
============================================

The slice keeps a line cached in at most one way, merges later misses into
the outstanding miss for their line, and must never read a line from DRAM
while a write of it is outstanding. We checked these rules with two Murphi
models before writing the miss table, as the Adelaide-L2PC architecture
("Verification") asks. ``make model`` installs the checker if it is missing
and runs these models, the release 1.1 models described at the end, and
every broken variant. It is not part of CI.

Both models run at one set, two ways, two miss entries with two targets
each, one writeback buffer, one pending-write slot and three outstanding
requests. They use three lines, not the two that the plan names, because
two lines in two ways never evict, and then the writeback and
read-after-write paths are never reached. A line holds one entry, since
the ordering rules are per entry and the other seven entries only ride
along. Fields of free entries, free buffers and idle stages are undefined,
so they add no states.

The message model
-----------------

``model/l2pc_messages.m`` treats the pipeline as one atomic step per
request and exchanges messages with DRAM. Reads are answered in any order
and may fail. Writes may fail. A core reset drops every outstanding
transaction on both sides, and a write that was in flight may or may not
have reached the array. A flush writes back every dirty line. The victim is
any way, so every replacement policy is covered. A fill or write response
that the receiving entry does not expect stops the check.

The checks are:

- ownership: one copy of a line in the tags, one miss entry a line, and
  never an install of a line that is already cached;
- data: each lookup returns the last update to its entry in the execution
  order, and after a flush DRAM holds the last written value of every line;
- order: requests to one line execute in the order that they were
  accepted, and no read of a line is issued while a write of it is in the
  writeback buffer or the pending-write slot;
- progress: from every state all requests can still be answered (a
  liveness property), and no state is stuck. The reset budget is fixed at
  the start, so that states with no reset ahead check liveness too.

The pipeline model
------------------

``model/l2pc_pipeline.m`` steps the slice one clock edge at a time. A
request samples the miss table and reads the re-reference register file at
edge 3, decides at edge 4 (tag compare, hit, merge, allocate or retry, new
re-reference values) and reads or writes its entry at edge 5, where the
register file is written too. A fill takes three consecutive slots: tag
row read, an empty slot, and the tag write. Its victim is read into the
writeback buffer at its own edge 5, its targets are applied and its line
written at the third slot's edge 5, and the entry is released at that edge.
The model holds the stated bypasses and nothing else:

- re-reference values and dirty bits, two deep (the decision one ahead, and
  the register-file write in flight at edge 3);
- the tag row written at the compare edge;
- the in-flight miss, which makes a request merge into the entry that the
  request one ahead allocated;
- the retry queue, entered on a full table or target list. While it is
  occupied no new request enters from the edge after the first one is
  queued, later requests to a queued line join the queue, and fills
  pass it. At a release the entry goes to the oldest waiting miss if its
  line is in none of the tags, the miss table and the writes outstanding,
  else the oldest waiting miss replays;
- a tag hit wins over a matching miss entry.

An update inverts its entry, so a lookup that misses or repeats one update
returns the wrong value. Besides the data, order, ownership and progress
checks above, the model checks that no request hits a way whose tag is
written but whose line is not, that no merge reaches an entry at or after
its release, and that every decision's re-reference values and victim equal
those of a serial execution.

Results
-------

Each broken variant is one line of the model changed by ``make model``
into ``build/model/``, and each must stop with the named check. The
counterexample is the testbench case in the last column. The checker
searches on four threads, so the states explored before a counterexample
vary a little from run to run, and a variant that breaks two checks may
stop at either. ``messages-update-not-written`` can stop at the flush check
instead of the lookup check, and both are accepted. The figures are from
one run of the 1.0 models (``make model10`` today), which took 11 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time (s)
     - check that fails
     - testbench case
   * - ``messages``
     - pass
     - 2,078,316
     - 34
     -
     -
   * - ``messages-double-allocation``: a miss ignores the miss table
     - caught
     - 6
     - 0
     - one miss entry a line
     - ``two_misses_one_line``
   * - ``messages-update-not-written``: a hitting update does not write
     - caught
     - 375
     - 0
     - lookup value
     - ``update_then_lookup_hit``
   * - ``messages-read-before-write``: a miss ignores outstanding writes
     - caught
     - 70,409
     - 0
     - read while a write is outstanding
     - ``miss_to_line_being_written``
   * - ``messages-writeback-buffer-unchecked``: only the pending slot is
       checked for an outstanding write
     - caught
     - 152,438
     - 0
     - lookup value
     - ``miss_to_line_in_writeback_buffer``
   * - ``messages-targets-reversed``: targets applied last first
     - caught
     - 160
     - 0
     - execution order
     - ``merged_lookup_before_update``
   * - ``messages-error-fill-installed``: an error fill is installed
     - caught
     - 182
     - 0
     - lookup value
     - ``read_error_with_merged_update``
   * - ``messages-reset-keeps-reads``: DRAM keeps reads across a core reset
     - caught
     - 418
     - 0
     - read ID reused while outstanding
     - ``core_reset_with_read_outstanding``
   * - ``messages-fill-behind-retry``: fills wait for the retry queue
     - caught
     - 1,863,289
     - 43
     - every request is answered
     - ``full_miss_table``
   * - ``messages-flush-without-write``: flush cleans a line without writing it
     - caught
     - 3,690
     - 0
     - flush leaves DRAM current
     - ``flush_after_updates``
   * - ``messages-write-error-forgotten``: a failed flush write is dropped
     - caught
     - 25,465
     - 0
     - flush leaves DRAM current
     - ``write_error_during_flush``
   * - ``pipeline``
     - pass
     - 9,320,651
     - 253
     -
     -
   * - ``pipeline-no-miss-bypass``: no compare with the miss one ahead
     - caught
     - 13
     - 0
     - second miss entry for one line
     - ``back_to_back_misses_one_line``
   * - ``pipeline-request-in-fill-gap``: the fill's empty slot takes a request
     - caught
     - 1,495
     - 0
     - hit on a way whose line is not yet written
     - ``request_after_fill_tag_read``
   * - ``pipeline-handover-to-cached-line``: hand-over ignores the tags
     - caught
     - 4,139
     - 0
     - miss entry allocated for a cached line
     - ``target_list_full_then_fill``
   * - ``pipeline-fill-behind-retry``: fills wait for the retry queue
     - caught
     - 9,258,147
     - 273
     - every request is answered
     - ``full_miss_table_back_to_back``
   * - ``pipeline-no-write-bypass``: no bypass of the register-file write
     - caught
     - 643
     - 0
     - re-reference values differ from serial execution
     - ``three_hits_one_set_after_fill``
   * - ``pipeline-miss-wins-over-hit``: a matching miss entry beats a tag hit
     - caught
     - 391
     - 0
     - merge into an entry at its release
     - ``request_after_fill_tag_write``

The testbench cases are, in the same order:

- ``two_misses_one_line``: two lookups of one line while it is absent.
- ``update_then_lookup_hit``: update and lookup of a cached entry.
- ``miss_to_line_being_written``: evict a dirty line, then miss on it
  before its write response.
- ``miss_to_line_in_writeback_buffer``: two dirty evictions in a row with
  the write responses held back, then a miss on the second victim.
- ``merged_lookup_before_update``: lookup, update and lookup of one absent
  entry, all merged into one fill.
- ``read_error_with_merged_update``: a read error on a line with a merged
  update, then a lookup of that entry.
- ``core_reset_with_read_outstanding``: a core reset with a read in flight,
  then a miss that takes the same AXI ID.
- ``full_miss_table``: misses to more lines than there are entries.
- ``flush_after_updates``: updates to several lines, a flush, then the
  DRAM model's contents.
- ``write_error_during_flush``: a flush whose first write returns SLVERR.
- ``back_to_back_misses_one_line``: misses to one line in consecutive slots.
- ``request_after_fill_tag_read``: a request to the filling line in every
  slot from the fill's tag read to two slots after its line write.
- ``target_list_full_then_fill``: more merged misses to one line than its
  target list holds, then the fill.
- ``full_miss_table_back_to_back``: a full table with misses in
  consecutive slots and fills arriving out of order.
- ``three_hits_one_set_after_fill``: hits to one set in consecutive slots
  right after a fill to that set.
- ``request_after_fill_tag_write``: a request to the filling line in the
  first slot after the fill's tag write.

Decisions for the slice RTL
---------------------------

These are rules that the models needed and that the plan leaves open. The
slice RTL must follow them.

- A fill occupies three consecutive slots, and the middle one carries no
  request. With a request there, as in a two-slot fill, the
  request hits the new tag two cycles before the line is written.
- A tag hit wins over a matching miss entry. The request in the first slot
  after a fill's tag write sees both, and a merge there would land in an
  entry that is being released.
- The in-flight miss compare needs only the request one ahead. A request
  samples the table at edge 3, and the only allocation it cannot see is
  the one made at that same edge, by the request ahead of it.
- Every check for an outstanding write of a line covers the writeback
  buffer as well as the pending-write table, because a victim can wait in
  the buffer while the pending slots are full.
- An entry handed over at a release goes to the oldest waiting miss only if
  its line is neither cached nor in the miss table. Otherwise the waiting
  miss replays. A hand-over to a line with a write outstanding is safe
  because the new entry waits for the write response before its read.
- The victim's dirty bit comes through the same two-deep bypass as the
  re-reference values, so an update one or two slots ahead of a fill is
  written back.
- A replayed request leaves the retry queue only when it hits, merges or
  allocates. After a success the next waiting request replays at once,
  because no release may follow to wake it.
- A write error for a line that a flush left cached sets the line dirty
  again, so its next eviction or flush writes it once more. For a line that
  is not cached the write is lost and the error is counted, as the
  interface document says.

What the models leave out
-------------------------

The pipeline model has no read errors, no core reset and no flush. These are
in the message model, which does not time them. Note that an error fill
releases its entry without a tag write, so no tag hit protects a request
that sampled the entry just before the release. The RTL must send such a
request to the retry queue, and this rule is not model-checked. Neither
model has more than one set, the tenant policy or credits on the response
side. The same-set tag row bypass is never exercised with the three-slot
fill: with it removed the pipeline model still passes.

Release 1.1: flush with re-dirty
--------------------------------

In release 1.1 a flush step's write that DRAM answers with an error is no
longer dropped. Its pending-write slot stays occupied and is marked, and a
re-dirty operation later reads the line's set and sets the line's dirty bit
if its tag is still there, then frees the slot. The flush walks forward
over sets and ways in passes, with a pointer and an "again" flag that sends
it round once more when anything other than a re-dirty wrote a dirty bit at
or behind the pointer (the architecture, section Release 1.1). We checked
this with two more models before the RTL patch was written, as the plan
review of release 1.1 asks in rows E1, E2, E3 and E5. ``make model`` runs
them after the 1.0 models, and ``make model11`` runs them alone, into
``build/model11/``.

The message model of the flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/l2pc_messages_11.m`` keeps the style of the 1.0 message model. Each
pipeline operation is one atomic step, and DRAM answers reads and writes in
any order. Any write may fail, so one run covers a DRAM that fails some
writes and one that fails all of them. The model has two sets of two ways,
two pending-write slots, one miss entry and one request in flight. Lines 0
to 2 share set 0, so that set replaces lines, and line 3 sits alone in
set 1, which gives the walk a set ahead of and behind the pointer. One
request is enough because each race of release 1.1 is between the flush
and a single request: an update that missed before the flush and installs
behind the walk, or an update still in the input buffer that hits behind
it. Merged misses and the retry queue are left to the 1.0 model.

Software may clear ``CTRL.FLUSH`` before done and reopen the ports. We
modelled that the pass then stops, and that the next flush starts a new one
from set 0. With one request this is also how a miss reaches a line whose
flush write has failed (row E3).

The model follows freshness instead of values. A copy of a line (the cached
copy, a buffered or sent write, DRAM or a fill's data) is current when it
holds the line's last update, and an update makes every other copy old. A
write error loses the update when no current copy is left. That happens for
an eviction's write and for a re-dirty that no longer finds its tag, as the
architecture allows. DRAM's copy then becomes the line's value, and the
model asserts that no write of the line is still open at that point.

A request may issue while a re-dirty waits, as in the slice in the cycles
before the marked slot reaches the candidate register, and the walk may
pass a set in those cycles. Installs wait, because the re-dirty goes ahead
of them (see the decisions below).

.. list-table::
   :header-rows: 1

   * - check
     - what it states
   * - flush took more passes than its late writes allow
     - a pass starts when the flush is requested or when "again" is set,
       and only an update already inside the slice at the flush request can
       set it, so a flush makes at most one pass more than there are such
       updates (two here)
   * - walk moved back within a pass
     - every walk step moves the pointer forward
   * - every flush ends (liveness)
     - from every state, a state with the flush done can be reached
   * - flush without write errors leaves DRAM with the last update
     - after done, if no write failed during the flush, DRAM is current for
       every line
   * - a line whose flush write failed is still dirty after the flush
     - after done, every line is current in DRAM, dirty in the cache, or lost
   * - a miss waits only for writes not yet answered
     - a miss entry never waits for a marked slot
   * - fill installs a copy older than the last update
     - a line is never refetched and installed ahead of its re-dirty
   * - line read while a write of it is outstanding, and a response for a
       slot or miss entry that expects none
     - as in 1.0

We check that the flush always ends with a ranking rather than with the
liveness property alone. Rumur's liveness check asks only that done can be
reached from every state. With DRAM free to answer some writes without
error, it would pass a walk that loops for as long as errors persist. The
two assertions bound every run instead: the pointer moves forward at every
step, the passes are bounded, and nothing else repeats during a flush
without a new request, since a write comes from a walk step or an eviction
and a re-dirty from a write. So a flush ends whatever DRAM answers. The
liveness property stays to show that no state is stuck on the way, for
example with every slot marked. In the slice the bound is one pass plus one
for each update that is in the input buffer, the retry queue, the pipeline
or a target list when the flush reaches it.

An error counts for a flush if DRAM answers while the flush is requested,
or if its slot is still marked when the request rises. The second case is
real. A write left over from an abandoned flush may fail just before the
next flush reaches the slice, and its re-dirty comes a few cycles later,
by which time the walk can have passed the set. The line is then still
dirty at ``STATUS.FLUSH_DONE`` and DRAM holds its old data. Software sees
this only if it compares ``WR_ERR_COUNT`` read before it writes
``CTRL.FLUSH`` = 1 with the count after ``FLUSH_DONE``, and the interface
document must say so. With the count taken only from the flush request on,
the model stops within a second at the check of an error-free flush. The
trace, as the testbench can replay it:

1. After the line sweep, update page ``0x000`` (line 0, slice 0, set 0)
   and let the fill install it.
2. Hold the write responses in the DRAM model. Write ``CTRL.FLUSH`` = 1 and
   wait for slice 0's write of line 0 on the DRAM port.
3. Write ``CTRL.FLUSH`` = 0, then read ``WR_ERR_COUNT``.
4. Write ``CTRL.FLUSH`` = 1 and answer the held write with SLVERR so that
   the response reaches slice 0 within a few cycles of ``mem_flush``
   rising there (sweep the delay over that window).
5. At ``STATUS.FLUSH_DONE`` line 0 is dirty in slice 0, DRAM holds the data
   from before step 1, and ``WR_ERR_COUNT`` is one more than at step 3. A
   second flush writes the line.

The bench run ``abandoned_flush`` replays it on page ``0x000`` with the
error swept over 2 to 20 cycles after the start of the second write of
``CTRL.FLUSH``. Early errors are written by the new flush, and from the
cycle in which the walk has left set 0 the line ends dirty as above.

The pipeline model of the re-dirty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/l2pc_pipeline_11.m`` steps one set of two ways and three lines one
clock edge at a time. An operation reads the tag row and the register-file
row at its issue edge and decides at the next edge from the tag SRAM's
output and that row, with the operation one ahead (its stage-4 flops) and
the one two ahead (the write that lands with the read) bypassed. The
register file is written from stage 4 at the edge after. The tag SRAM's
output holds its last row while the SRAM is idle, as in the slice.

Issue follows the mechanism. A re-dirty goes when the candidate register
is valid and no fill or flush step holds the slot, then a fill (tag read,
empty slot, tag write), a flush step (tag read and pick, empty slot) or an
update. Fills and flush steps need a free pending-write slot, and a flush
step may start at either way, as the way pointer decides in the slice. Two
pending-write slots and the candidate register are modelled. Slot 1 may
start with a flush write of another set, so that a re-dirty can read
another set's row. DRAM answers writes in any order, with or without an
error. The set starts full and clean.

Every decision is compared with a serial execution that applies each
operation, at its decision edge, to its own tags and register-file row. The
model checks the row that each operation reads, so the dirty bit that a
re-dirty sets is seen by the fill's victim choice and by the flush step
behind it. It also checks the way that each operation finds (hit, victim or
flush pick), the row that a fill writes back, the address that a fill or
flush step takes for its writeback, and the slot that a re-dirty frees.
The register file must equal the serial row whenever no write is in
flight, so no write of the row is lost.

The rule that a re-dirty never takes a fill's middle slot or a flush step's
second slot is checked by what goes wrong without it:

- In a fill's middle slot, a re-dirty of the same set still sees the
  victim's tag and sets the dirty bit of the way that the fill is
  replacing. The new line turns dirty, and the failed line's write is lost
  although the re-dirty found its tag. A re-dirty of another set leaves
  that set's row on the tag output, and the fill writes it into its own
  set.
- In a flush step's second slot, a re-dirty of another set leaves its row on
  the tag output, and the step takes its writeback address from it. A
  re-dirty of the same set there does no harm. The model passes with it,
  17,922,303 states in 76 s.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Each broken variant is one edited line, as for 1.0. The last column names
the 1.1 testbench run that covers the case. The figures are from one run of
``make model`` on four threads, which took 13 minutes 54 seconds. The 1.1
models took under three minutes of that (2 minutes 43 seconds for
``make model11`` alone in an earlier run), most of it in the two full runs
and the liveness variant. The 1.0 models take 11 minutes, mostly in the
liveness phase of the two full 1.0 pipeline runs, which uses one thread.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time (s)
     - check that fails
     - testbench run
   * - ``messages11``
     - pass
     - 3,099,040
     - 39
     -
     -
   * - ``messages11-redirty-starts-pass``: a re-dirty sets "again"
     - caught
     - 254
     - 0
     - flush took more passes than its late writes allow
     - ``flush_all_errors``
   * - ``messages11-walk-stays-in-set``: after a write the pointer goes back
       to way 0 of its set, so the walk can revisit a line, as the 1.0 walk
       did by taking the lowest dirty set
     - caught
     - 117
     - 0
     - walk moved back within a pass
     - ``flush_all_errors``
   * - ``messages11-install-without-again``: an install of a dirty line does
       not set "again"
     - caught
     - 730
     - 0
     - flush without write errors leaves DRAM with the last update
     - ``flush_late_dirty``
   * - ``messages11-again-strictly-behind``: "again" only for sets behind
       the pointer's set
     - caught
     - 3,437
     - 0
     - flush without write errors leaves DRAM with the last update
     - ``flush_late_dirty``
   * - ``messages11-marked-slot-matches``: a marked slot still matches its
       line
     - caught
     - 54,367
     - 0
     - a miss waits only for writes not yet answered
     - ``redirty_miss``
   * - ``messages11-marked-slot-keeps-miss``: an error that marks a slot
       does not release the misses waiting for it
     - caught
     - 94,864
     - 0
     - a miss waits only for writes not yet answered
     - ``redirty_miss``
   * - ``messages11-redirty-waits-for-room``: a re-dirty needs a free slot
     - caught
     - 1,861,718
     - 29
     - every flush ends
     - ``redirty_all_slots``
   * - ``messages11-install-before-redirty``: installs pass a waiting
       re-dirty
     - caught
     - 71,079
     - 1
     - fill installs a copy older than the last update
     - ``redirty_miss``
   * - ``messages11-error-frees-flush-slot``: a flush write's error frees
       its slot, as in 1.0
     - caught
     - 670
     - 0
     - a line whose flush write failed is still dirty after the flush
     - ``flush_write_error``
   * - ``pipeline11``
     - pass
     - 17,716,887
     - 56
     -
     -
   * - ``pipeline11-redirty-in-fill-gap``: a re-dirty of the same set takes
       a fill's middle slot
     - caught
     - 15,651
     - 0
     - re-dirty finds its line other than serial execution
     - ``redirty_install_same_set``
   * - ``pipeline11-other-set-redirty-in-fill-gap``: the same for another
       set
     - caught
     - 7,326
     - 0
     - tag row of another set written back
     - none (see below)
   * - ``pipeline11-redirty-in-flush-gap``: a re-dirty takes a flush step's
       second slot
     - caught
     - 15,210
     - 0
     - writeback address taken from another row
     - ``flush_all_errors``
   * - ``pipeline11-redirty-not-written``: the re-dirty's result is not
       flagged as a register-file write
     - caught
     - 8,352
     - 0
     - no write of the register-file row is lost
     - ``flush_write_error``
   * - ``pipeline11-no-near-bypass``: no bypass from the operation one ahead
     - caught
     - 46
     - 0
     - update hit reads a re-reference row other than serial execution
     - ``redirty_install_same_set``
   * - ``pipeline11-no-far-bypass``: no bypass of the write that lands with
       the read
     - caught
     - 245
     - 0
     - update hit reads a re-reference row other than serial execution
     - ``redirty_install_same_set``
   * - ``pipeline11-candidate-keeps-issued-slot``: the candidate register
       does not skip the slot issued at its load edge
     - caught
     - 20,576
     - 0
     - re-dirty frees a slot that it does not hold
     - ``redirty_all_slots``

The other-set variant of the fill's middle slot needs a write error for one
set in the cycle before a fill of another set is issued. None of the eight
1.1 runs aims at that, and ``flush_all_errors`` reaches it only if its
traffic happens to line up.

Neither model found a case against the mechanism. The flush ends under any
pattern of write errors, an error-free flush leaves DRAM current with late
installs and late updates, and a line whose flush write failed stays dirty
unless it was replaced before its re-dirty, when the write is lost as the
architecture allows.

Decisions for the 1.1 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The models needed these rules, and the RTL patch must follow them.

- Installs wait for a marked slot's re-dirty. Otherwise a line whose flush
  write failed can be evicted, refetched with DRAM's old data and then set
  dirty, and its loss goes unseen. The slice meets this by timing. The
  re-dirty issues within a few cycles of the write response (the mark, the
  candidate register and at most the remaining slots of one fill or flush
  step). A read that the same response released needs most of the 16 cycles
  of the fill round trip that lie outside DRAM before its install, even
  with DRAM answering at once.
- A marked slot is left out of the pending-line matches, and the error
  response that marks it still releases the misses that waited for it.
- A re-dirty does not wait for writeback room. With every slot marked, room
  would never return.
- "Again" is set by the dirty-bit writes of updates and installs, and not by
  a re-dirty's. Writes to the pointer's own set count, since ways behind the
  way pointer are in it. It must come from the same register-file write
  that updates the per-set dirty vector, compared with the pointer in that
  cycle.
- The candidate register is loaded from the slot flags before the issue
  edge, so it must skip the slot issued at that edge. Otherwise the next
  slot issues a second re-dirty for it, which frees the slot again after it
  may have been reused.
- The re-dirty's stage-4 result is a register-file write like a hit's, so
  that both bypasses and the register file take it.
- A re-dirty takes neither a fill's middle slot nor a flush step's second
  slot, because the tag output must keep the row that the fill or flush
  step read.
- Software compares ``WR_ERR_COUNT`` read before writing ``CTRL.FLUSH`` = 1
  with the count after ``FLUSH_DONE``.

What the 1.1 models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has one request, one miss entry and two of the ten
pending-write slots, and no merged misses, retry queue, read errors, core
reset or tenant policy. Ten marked slots at once and a core reset with a
re-dirty pending are left to the runs ``redirty_all_slots`` and
``redirty_reset``. The pipeline model has one set's tags and register-file
row, with another set seen only as a row on the tag output, and only update
hits besides fills, flush steps and re-dirties, so no miss table, retry
queue or responses. It has no walk pointer, so the timing of "again"
against the per-set dirty vector rests on the rule above and is not
model-checked.
