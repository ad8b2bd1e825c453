Adelaide-L2PC design review
===========================

The plan was reviewed twice before design work, each time by reviewers
who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it and recomputed its budgets, and they
reported only faults that they could show. R1 to R14 come from the first
review (the Adelaide-L2PC plan review), S1 to S6 from the second. The plan
of release 1.1 got a review of the same kind, whose findings E1 to E6 are
near the end, and the built change another, whose findings F1 to F19
follow. The plan of the 1.2 GHz grade got a fourth, whose findings G1 to
G4 close the document. The plan
was fixed as stated in each row, and the specification describes the
fixed design. The bench runs are named by their ``+test=`` argument of the
top-level testbench, and the protocol models' runs and broken variants by
their names in the protocol model notes, which record their results. A
row's state is open while its test or run does not exist or does not yet
pass, written once the tests exist but a passing result is still to be
recorded, and closed once its bench runs pass in the top-level testbench
and its layout runs are recorded in ``runs/``. The bench figures below
come from all eleven bench runs and the four-state ``xcheck`` run on the
RTL and testbench of this revision, which all pass, ``xcheck`` with no
control output unknown after reset.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - R1
     - Lookups of pages ``0x100`` and ``0x101`` (one line) reach a slice in
       consecutive slots. The first allocates a miss entry at its edge 4,
       but the second registered its miss-table compare from the old table
       at that edge, so it allocates a second entry. Two fills install the
       line in two ways and a later lookup hits twice.
     - serious
     - Each request compares its line with the misses ahead of it in
       stages 3 and 4 (in-flight miss bypass). An entry stays visible until
       its tag write is visible to the next tag read.
     - pipeline model (``pipeline-no-miss-bypass`` caught); ``sequential``
       (pages of one line on four channels
       and in consecutive slots), with the DRAM model failing a second read
       of an outstanding line; assertion ``single_joined_entry``
     - closed
   * - R2
     - With all ten entries busy, a miss learns at edge 4 that none is free,
       with two requests behind it. Held in place it blocks the fill that
       would free an entry. Handed back to the top it is lost, since its
       credit was already spent. Allocation two cycles after release also
       gives a product of 252 against 250.
     - serious
     - Retry queue in the slice, as deep as the requests in flight behind a
       miss. Credits withheld while it is occupied, later same-line
       requests wait behind it, fills pass it, and a released entry goes to
       the oldest queued miss at the release edge.
     - pipeline model (``pipeline-fill-behind-retry`` caught);
       ``miss_saturation`` with
       ``miss_interval_cycles`` x ``miss_entries`` at most 250 (25.0 x 10
       = 250, fill round trip 250 cycles); ``retry``
     - closed
   * - R3
     - An invalidate that clears a valid bit rewrites the whole tag row
       (no write mask) and takes the next request's tag read, so back to
       back invalidates run at 0.5 a cycle. An invalidate of an absent line
       fetches it only to drop it.
     - serious
     - Invalidate unmaps the page: it writes ``32'hFFFF_FFFF`` into the
       entry like an update and sets dirty. Only fills and the reset sweep
       write the tag row.
     - ``sequential`` (back-to-back invalidates to one set at one a cycle,
       1.000 measured, lookups after them answering UNMAPPED)
     - closed
   * - R4
     - With writes answered near the read latency, two writeback buffers
       held until B allow one dirty fill per 118 to 125 cycles, a product
       of about 1,200 against 250.
     - serious
     - A buffer is freed when the writeback chain takes its data. The line
       address stays in a pending-write table of ``MISS_ENTRIES`` slots
       until B. The DRAM model and the interface state the write latency.
     - message model (``messages-read-before-write`` caught);
       ``miss_saturation`` with every victim dirty; ``sequential`` (read
       after writeback to a pending line)
     - closed
   * - R5
     - The tag SRAM and register file have no reset. The first lookup after
       power-up reads random valid bits (X in simulation) and can hit with
       OK status, and ``rsp_valid`` and ``axi_arvalid`` go unknown. A core
       reset alone leaves stale lines valid while the miss table is
       cleared.
     - serious
     - After a core reset each slice writes zeros into all 64 tag and
       register-file rows, one a cycle, and accepts no request until done.
       A core reset discards lines, dirty ones too, and the flush command
       writes them back first.
     - ``xcheck`` in four states (no control output unknown after reset);
       ``resets`` (access in the first cycle after each reset); ``flush``
     - closed
   * - R6
     - Miss entry 0's read of line A is outstanding with ID 0 when the core
       alone is reset. Line B then takes entry 0 and ID 0, and the stale R
       for A is installed as B with OK status. A stale B frees a new
       pending write early.
     - serious
     - ``core_rst_n`` is also the AXI link's reset, shared with the DRAM
       controller, so every outstanding transaction is dropped on both
       sides. The interface says so.
     - message model (``messages-reset-keeps-reads`` caught); ``resets``
       (core reset alone with reads and writes outstanding, the DRAM model
       reset with the core)
     - closed
   * - R7
     - The fill for line X returns SLVERR with an update of X merged. The
       line is installed valid and dirty, lookups return garbage with OK
       status, and its eviction writes garbage over seven other entries in
       DRAM.
     - serious
     - An error fill installs nothing, releases its entry and answers every
       target with ERROR, and merged updates are not applied. Write errors
       are counted and the first one's address is kept.
     - message model (``messages-error-fill-installed`` caught);
       ``errors`` (read and write errors, with a good line beside them)
     - closed
   * - R8
     - The re-reference loop arrives at about 784 ps (240 ps read and 17
       gates at 32 ps). Ended at the register file (50 ps setup, hold
       buffers on its pins) or at the tag SRAM's write data for a fill, it
       misses by up to 22 ps even in SLVT.
     - serious
     - The loop ends in flops at edge 4. The register file is written from
       them at edge 5 with a two-deep same-set bypass, and the fill's tag
       row is written two cycles after its read.
     - sign-off timing of the routed slice at SS, every item passing at
       +18.4 ps worst (run record "Slice: static drop beside the register
       file"). On the same layout the loop's worst end reads +53.4 ps and
       the path from the tag SRAM +136.9 ps, estimates on the SRAM's
       typical model. Pipeline model (``pipeline-no-write-bypass``
       caught)
     - closed
   * - R9
     - With the notch's south edge at 0.5 H = 210 um, a 190 um south row
       and a 30 um spine do not fit below the notch, where the DRAM port
       unit sits. The notch's west edge faces ``u_slice7`` across a gap too
       small for 318 AW, W and B pin registers.
     - serious
     - The die is sized from two constraints: south row and spine below
       0.5 H, and west column, three slices, channels and a 12 um notch
       strip within 0.6 W. That gave about 663 x 442 um in the plan. As
       built the south row, a 40 um spine and the margin bind at 0.5 H,
       which gives 703.3 x 469.0 um, a 48.8 um strip and 11.664 um
       channels.
     - floorplan script; the routed top and its picture (run record "Top
       level routing: the spine and the notch"); the top's floorplan check
       on the final DEF (box, notch, rows, channels, strip, pin sides,
       chains), all items passing
     - closed
   * - R10
     - Update U of word 3 merges into the fetch of line X, and the R beat
       then overwrites all 256 bits, so U is lost. A lookup merged ahead of
       U would see U's value, though on a hit it would not.
     - moderate
     - Targets are kept in arrival order and applied to the fill data in
       that order, so each lookup sees exactly the earlier updates.
     - message model (``messages-targets-reversed`` caught); ``sequential``
       (lookup, update, lookup of one
       outstanding line on one channel)
     - closed
   * - R11
     - The farthest slice's port edge is about 560 um from the west column.
       With hops held to 300 um, two spine registers each way are needed,
       and latency is eleven with no margin.
     - moderate
     - ``SPINE_STAGES`` is a package constant (1 planned, 2 allowed).
       Credits and queues are sized for 2, placed timing decides, and no
       other stage may be added. The response credits' loop is eight
       cycles, ten at 2, so the package sets ``SLICE_RSP_CREDITS`` to
       6 + 2 x ``SPINE_STAGES``.
     - timing of the top's spine paths: on the global routes with
       provisional slice views edges 1, 2 and 7 read +30.2 to +53.6 ps at
       SS, so ``SPINE_STAGES`` stays 1 (run record "Top level placement:
       wire-dominated paths"). The routed top on the slice's own views
       meets setup at SS with +14.9 ps (run record "Top level routing: the
       spine and the notch"). ``hit_latency_cycles`` from ``workload``
       reads 9
     - closed
   * - R12
     - The kit's scan flops have no reset and its reset flop has no scan
       input, so asynchronous resets and full scan cannot both hold with
       kit cells.
     - moderate
     - Synchronous reset on scan flops throughout. Only the reset
       synchronizers' flops are asynchronous, and they are off the chains.
       Clock gates are open in reset.
     - scan shift simulation of the routed netlists (``tests/scan``):
       36 chains and 77,360 scan flops shift 256 bits each without error
       on the final netlists of both levels; ``resets`` at the minimum
       length, also in gate simulation of both netlists from random start
       states (run record "Top sign-off after the reset and grid
       changes")
     - closed
   * - R13
     - A slice fed at every strap drops about 0.2%, so a 0.75% share was
       mostly unused, while the bank rows draw 2.8 W/mm2 under the top's
       mesh (about 2.2% by scaling the kit's notes).
     - moderate
     - Limits of 0.5% in the slice and 2.0% at the top. Bumps 40 um apart
       or closer over the bank rows.
     - sign-off static IR drop at both levels. The slice reads 0.244% on
       VDD with half-pitch straps over the register file (run record
       "Slice: static drop beside the register file", an estimate on the
       memories' Liberty power). The top read 3.56% on VDD and 5.21% on
       VSS at 754 mW with the first mesh. With M8 straps every 3.2 um, M9
       straps every 2.9 um and 16 um pads of each net 40 um apart on a
       20 um grid of both nets, it reads 1.53% on VDD and 1.28% on VSS
       against 2.0% (run record "Top sign-off after the reset and grid
       changes")
     - closed
   * - R14
     - Dirty victims double the DRAM traffic to 22.5 GB/s in random 32-byte
       accesses, which a read-only fixed-latency model hides.
     - moderate
     - The integration notes state the load, and the DRAM model answers
       writes at a stated latency.
     - integration notes; ``miss_saturation`` with every victim dirty
     - closed
   * - S1
     - A fill to a set reads the tag row in slot f and writes the tag row
       and the line in slot f+2. A lookup of the new line in slot f+1 hits
       through the tag bypass and reads the entry SRAM at edge f+6, one
       edge before the line is written at f+7, so it returns the victim's
       entry with OK.
     - serious
     - A fill reserves three consecutive slots (tag read, empty slot, tag
       and line write), 12% of the slots at one fill per 25 cycles under a
       pure miss load. A tag hit wins over a matching miss entry.
     - pipeline model (``pipeline-request-in-fill-gap`` caught);
       ``fill_slots`` (a request in each slot around a fill to one set)
     - closed
   * - S2
     - A request to line A waits in the retry queue because A's target list
       is full. A's fill installs the line and frees its entry, which is
       handed to the waiting request. It fetches A a second time, installs
       a second copy in another way, and its update lands in one copy
       only.
     - serious
     - Only a queued request that found neither its line in the tags nor an
       entry for it takes a released entry. Every later request waits
       behind it, so its line cannot arrive meanwhile, and its pending-write
       check is repeated at the hand-over. Any other queued request is
       replayed to hit, merge or wait, so queued requests to one line
       merge.
     - pipeline model (``pipeline-handover-to-cached-line`` caught);
       ``retry`` (full table and full target lists, with queued requests to
       lines that become cached or outstanding while they wait)
     - closed
   * - S3
     - During a flush the slices put every dirty line on the writeback
       chain and clear its dirty bit, so ``FLUSH_DONE`` rises while the
       writes still wait for B. Software then resets the core, which drops
       the writes. A request accepted during the flush can also dirty a
       line after its slice has finished.
     - serious
     - The slice gets ``mem_flush`` and reports ``mem_flush_done``.
       Completion needs no dirty line, miss, writeback or pending write in
       any slice and nothing outstanding at the top. Requests are held off
       during a flush.
     - message model (``messages-flush-without-write`` caught); ``flush``
       (writes answered late, misses still in flight)
     - closed
   * - S4
     - With two asynchronous-clear flops as the whole reset synchronizer,
       its output falls when the pin falls, not on an edge. Falling just
       before an edge it reaches some synchronous-reset flops in time and
       others a cycle later, so a credit counter can clear while a valid
       request is still held, and no timing check covers that path.
     - moderate
     - The synchronizer has two more flops without asynchronous reset
       after its two asynchronous-clear flops, so assertion and release
       are both on a clock edge (``l2pc_reset_sync``).
     - ``resets`` at the minimum length, alone and together; sign-off
       timing of the routed top, where the reset paths after the
       synchronizer are ordinary paths and every setup and hold item
       passed in both modes on the layout before the load margin (run
       record "Top level routing: the spine and the notch"); sign-off
       crossings of the top, where ``core_rst_n`` reaches the logic only
       through its synchronizer in functional mode once the bypass is a
       kit cell (run record "Top sign-off after the reset and grid
       changes")
     - closed
   * - S5
     - The core side has answered a register read and the data sits in the
       bridge's return flops when a core reset clears them. The
       ``cfg_clk`` side then acknowledges with 0 instead of the value read.
     - moderate
     - The return-data flops have no reset. An access that is waiting at a
       core reset is performed after it, and the minimum core reset of
       40 ns covers the return handshake.
     - ``resets`` (a core reset in each ``core_clk`` cycle of a register
       read and of a write, and a register-port reset in each ``cfg_clk``
       cycle of an access)
     - closed
   * - S6
     - The lookup output budget of 427 ps was counted from the ideal clock
       edge. With a few hundred picoseconds of insertion delay at the west
       column's registers, ``rsp_*`` leave that much later and fail the
       455 ps output delay at sign-off with propagated clocks.
     - moderate
     - Port budgets count from the mean clock arrival at the port
       registers, as sign-off times them, and the tree keeps every port
       register near that mean. The lookup port registers are clocked from
       an early branch if the balanced tree would put them late.
     - sign-off timing with propagated clocks and the clocks check on port
       registers, at the routed top. Timing passes, and the clocks check
       passes on the final layout: at SS the 1,526 ``core_clk`` port
       registers lie within 24.1 ps of their mean arrival (bar 45.5 ps)
       and the 69 ``cfg_clk`` ones within 14.2 ps (run record "Top
       sign-off after the reset and grid changes")
     - closed

The first review also corrected four figures with nothing to test. The
first slice outline (106 x 190 um) was below its own 20,300 um2 (the built
slice, 105.84 x 192.24 um, is sized from the measured area instead), and the
128x64 pin count is 2,208, not 2,224. The entry read wire is 150 to 250 um,
and the read cycle still closes near 700 ps. Abutted 256x32 pairs would
face one macro's pins into its neighbour's obstruction, so every macro
gets its own pin channel.

The first review found no fault in the pin counts per edge or in the
top's area. It also passed the register bridge under a reset of either side
and the port budgets (427 ps lookup, 518 ps DRAM, 2.6 ns register port),
where the second review then found S5 and S6.

Review of the layout changes
----------------------------

Five changes made during layout were worked through case by case against
the requirements and the specification: the tag SRAM and register file in the port edge's corners,
the north row against the die's north edge with a 40 um spine under the
notch, the fill broadcast split into a west and an east copy, the slice's
pins moved by up to 3 um for the straps over the register file, and the
response credits derived from the spine depth. None broke under the cases
worked. Four statements of the documents did not match the built layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - L1
     - The height sum of the die (2.16 + 192.24 + 40 um) leaves out the core
       margin and the slice halo on the notch side, which the width sum
       counts. Under the notch the rows hold cells in 36.72 um of the
       39.96 um, so the specification's statement that both sums include
       the margin is false.
     - minor
     - The specification gives both figures: 39.96 um to the notch for
       wires and 36.72 um of rows for cells. The top routes clean with
       them.
     - top floorplan check; routed top with no router violation
     - closed
   * - L2
     - The R data register sits up to 121 um from its pin, and the hop from
       it to the west fill copy is 281 to 405 um, longer than the 300 um
       the specification states. It passes at +139.0 ps at SS. The comment
       in the DRAM port still names the old split of the slices.
     - minor
     - The specification states the measured hop and its slack. The
       comment is corrected.
     - sign-off timing of the routed top
     - closed
   * - L3
     - The top's run record said the final top was built on the slice
       views of the slice's first whole sign-off run, before the straps
       moved the pins. Wires of that layout would miss the slice's current
       pins by up to 2.98 um. The current top was built on the strapped
       abstract.
     - minor
     - The run record names the slice views that the current top was built
       on, and its figures replace the earlier layout's.
     - top LVS on the current GDS of both levels, which passes (run
       record "Top sign-off after the reset and grid changes")
     - closed
   * - L4
     - The specification said that the request credits and queues are
       sized for two spine stages, while the merge queues take their depth
       from the response credits, which follow ``SPINE_STAGES``. Its hop
       table still showed edge 8 at -31.3 ps from provisional views.
     - minor
     - The specification says that the response credits and merge queues
       follow ``SPINE_STAGES``, and the hop table is marked as the first
       placement's.
     - ``throughput`` at one spine stage; the credit loop measured at two
       (0.800 with 8 credits, 1.000 with 10)
     - closed

Closure findings
----------------

A reading of the landed layouts, constraints and run records before the
run of record raised four more findings. Each is fixed at its cause and
covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - C1
     - Hold repair ran with margins of 8 ps (slice) and 10 ps (top) beyond
       the 8 ps hold uncertainty, without a measured reason, and the
       routed design carried about 52,700 hold delay cells, nearly one a
       scan link. Every link that needed one joined two flops on
       different leaves of the clock tree.
     - major
     - The chains are reordered leaf by leaf on the built tree, and the
       margins are set from the measured difference between the flow and
       sign-off at FF (5 ps in the slice with 3 ps more on its port paths,
       7 ps at the top).
     - run record "Hold delay cells and scan chain order"; scan shift,
       netlist workload and sign-off timing of the run of record
     - closed
   * - C2
     - The README counted 354,612 placed cells and the specification about
       366,000, from different runs and with different classes of cell.
     - minor
     - One figure from the run of record's cell census, by class, in both
       documents.
     - ``make cell-census`` in the run of record
     - closed
   * - C3
     - The slice's picture showed the M5 straps and signal wires over
       everything, so its bank rows, pin channels, tag SRAM, register file
       and port edge could not be seen.
     - minor
     - ``make pictures`` draws each level's placement with the macros
       outlined and named, blockages hatched and pin groups marked on the
       edges, beside its signal routing without the supply nets.
     - ``runs/l2pc_slice_layout.png``, ``runs/l2pc_top_layout.png``
     - closed
   * - C4
     - The sign-off records gave slacks but no paths.
     - minor
     - ``make worst-paths`` lists the five worst setup paths at SS and
       hold paths at FF of each mode and level, with what limits each.
     - ``runs/l2pc_slice_paths.rst``, ``runs/l2pc_top_paths.rst``
     - closed

Release 1.1 plan review
-----------------------

The architecture's section Release 1.1 was given, with the requirements and
the documents and RTL of 1.0, to one reviewer who had no part in it. Each
finding was checked against the 1.0 RTL, in particular the flush walk's
per-set dirty summary and its done condition in the slice's pipeline
control, and the plan was fixed as stated. The specification, section
Release 1.1, describes the change as built. The state of each row follows
the rule at the top. The bench cases named run as parts of the run
``write_errors``, which passed in the slice ECO's sign-off of record
(``runs/l2pc_signoff_record_11.rst``), as did its equivalence and timing
checks. The protocol models pass with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - E1
     - One dirty line X, and DRAM fails every write. With re-dirty added to
       1.0's walk, which takes the lowest set with a dirty line and is done
       when none is left, X is written, fails, becomes dirty again and is
       written again without end. ``FLUSH_DONE`` never rises.
     - serious
     - The walk moves forward over set and way with a 9-bit pointer, one
       pass at a time from set 0. Done follows a pass instead of the
       absence of dirty lines, and a re-dirty never starts a pass, so a
       line is written at most once a pass.
     - message model of 1.1 with persistent write errors (the flush ends);
       ``flush_all_errors``
     - closed
   * - E2
     - A forward walk alone misses dirt made behind it. A fill for an
       update that missed just before the flush installs U dirty in set 2
       after the walk has passed it, or a buffered update hits late. Done
       then rises with U dirty, and the core reset that it permits drops U.
     - serious
     - An again bit is set by any dirty-bit write other than a re-dirty at
       or behind the pointer's set during a pass, and by one in any set
       after the pass while the flush is still on. Another pass from set 0
       follows, and done needs a pass that ended with the bit clear.
     - message model of 1.1 with late installs; ``flush_late_dirty`` (an
       install and a buffered update behind the walk, a core reset after
       ``FLUSH_DONE``, DRAM checked)
     - closed
   * - E3
     - A marked slot still matches its line as an outstanding write. A miss
       to X then waits for a response that has already come, possibly
       until an unrelated write reuses the slot, and flush done stays low.
     - moderate
     - A marked slot is left out of the pending-line compares. It still
       holds back a later write of its line for the few cycles until its
       re-dirty, as 1.0's same-line check stands. It still counts for slot
       allocation and for flush done, and ``write_done`` still pulses for
       it, so a miss that was already waiting is released.
     - ``redirty_miss``
     - closed
   * - E4
     - An eviction's write error (lost) and a flush write error (kept) both
       raise ``WR_ERR_COUNT``, so software cannot tell whether a second
       flush saved everything.
     - moderate
     - No change to the count. The interface says that it mixes both
       kinds, that another flush saves only the lines still cached and
       that any rise may mean a loss, and it gives the procedure that
       repeats the flush.
     - interface, section Write errors during a flush;
       ``evict_write_error`` (both kinds in one flush)
     - closed
   * - E5
     - With fills ahead of the re-dirty, an install can evict X after its
       error has returned but before the re-dirty reads its tag, so "still
       cached" at the response is not honoured.
     - minor
     - The re-dirty takes a free slot ahead of installs, flush steps,
       replays and new requests, never a fill's second or third slot or a
       flush step's second slot, and it does not wait for writeback room.
       "Still cached" is judged at its tag read, and the interface says so.
     - ``redirty_install_same_set`` (an error response and an install for
       one set in the same cycle)
     - closed
   * - E6
     - Copying only the fan-in cones of registers misses the changed macro
       inputs (the tag SRAM's and register file's address and enables), and
       copying the loop's own cones would re-place the re-reference loop.
     - minor
     - The ECO copies the cones of the changed macro inputs too. The change
       enters the loop only at stage-3 flops decoded at issue
       (``s3_redirty`` and the flush step's way mask), and the re-dirty's
       set comes from a registered candidate.
     - equivalence of the slice's ECO netlist with the patched RTL, macro
       inputs compared; routed timing of the slice after the ECO, the loop
       and the tag SRAM's address path included (``make eco-paths``)
     - closed

The reviewer found no fault in these cases: the same-set bypass carries a
re-dirty to the victim choice of a fill right behind it, the in-flight miss
bypass is not disturbed, all ten slots marked at once drain one a slot, no
stage is added so hit latency and rates stand, and the re-dirty's path
through the loop is no deeper than an update hit's. The slack of the issue
path into the tag SRAM's address, which gains a priority level and a slot
select, was not checked. The registered candidate takes the slot select
off that path, and the ECO's routed timing covers the rest.

Review of the 1.1 change
------------------------

The specification's section Release 1.1 was given, with the requirements,
to a reviewer who had no part in the change, and the findings F1 to F19
came back. Each was checked against the 1.1 RTL (the patched
``l2pc_writeback``, ``l2pc_slice_pipe``, ``l2pc_rrip`` and ``l2pc_slice``)
and, where it asks about 1.0 behaviour, against the top's RTL of 1.0
(``l2pc_top``, ``l2pc_regs``, ``l2pc_reg_bridge``, ``l2pc_dram_port``).
Most of them found the RTL right and the section silent or wrong, and the
specification and the interface document now say what the RTL does. The
cycle counts come from the RTL and were confirmed in simulation of the
patched RTL. F8 stays open as a limitation of the registers. F15 has no
run, because the ports show the same either way, and F18 waits for runs of
the outcome rows still marked not run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - F1
     - A re-dirty issues and the candidate reloads in the same cycle, while
       the issuing slot's ``slot_flush`` is still 1 in its register. If the
       reload took that slot again, it would issue twice or stay stuck,
       the marked slots would never drain and ``FLUSH_DONE`` would never
       rise.
     - serious
     - Already in the RTL. The reload excludes the issuing slot
       (``waiting[redirty_id]`` is cleared on ``redirty_take``), and
       ``slot_flush[redirty_id]`` clears at the same edge. A second issue
       would fail ``redirty_of_marked``. The specification now says so.
     - ``redirty_all_slots`` (nine errors one a cycle, re-dirties back to
       back); assertion ``redirty_of_marked``
     - closed
   * - F2
     - The section never says when again clears. If it cleared as a pass
       starts while a dirty write lands in that cycle, the walk would read
       set 0's old summary and the write would be missed.
     - moderate
     - Already in the RTL. Again clears only at the edge at which a pass
       starts, where it takes that cycle's ``dirty_write``, so the write
       wins, and busy is set at the same edge. The specification gives the
       rule and the walk's reset values.
     - ``flush_pass_start_write`` (an install lands in the cycle the
       first pass starts and is written in that pass, with a second pass
       after it); a buffered update or a re-dirty in that cycle, or a later
       pass's start, is not run
     - closed
   * - F3
     - At the wrap from set 63 to set 0, a busy bit that cleared a cycle
       late would let a write to set 5 count as ahead of pointer 0, and it
       would be missed.
     - moderate
     - Already in the RTL. Busy clears at the edge at which the pointer
       leaves set 63, and with no pass on any dirty write sets again. The
       specification says so.
     - ``flush_late_dirty`` (its sweep lands an install in the cycle the
       pointer leaves set 63)
     - closed
   * - F4
     - A second flush step issued at the same pointer before the first
       one's result could skip a set. Who moves the pointer, and when the
       summary is updated, is not given.
     - moderate
     - Already in the RTL. ``issue_flush`` needs no step in stage 3 or 4
       and the sequencer idle, and the pointer moves only at the step's
       stage 4 or over a clean set with no step in flight. A step issued
       in cycle c moves the pointer and updates ``set_dirty`` at the end
       of c+2, and the next step can issue in c+3. The specification gives
       these cycles.
     - ``flush_all_errors`` and ``redirty_all_slots`` (eight dirty ways of
       one set, walked way by way)
     - closed
   * - F5
     - The section says that again is held set while no flush is
       requested and that a pass ending with again set is followed by
       another, so a drop of ``CTRL.FLUSH`` during a pass has no defined
       effect.
     - moderate
     - Already in the RTL. While ``flush_request`` is 0 the walk holds its
       reset values (set 0, way 0, busy 0, again 1), so a drop ends the
       pass at once and a pass starts only while the flush is requested.
       Fixed in the specification.
     - ``flush_drop_raise`` (the walk stopped in set 30, the flush dropped
       and set again, set 5 written first)
     - closed
   * - F6
     - Termination rests on no request entering during a flush, which the
       section does not state.
     - moderate
     - As in 1.0. ``accept_enable`` (``swept & !ctrl_flush``) closes every
       port two cycles after the write of ``CTRL.FLUSH`` = 1, and
       ``flush_q`` reaches the slices only once the ports and the router
       are empty. The specification now states it, with the bound of one
       pass more than the dirty writes seen during the flush.
     - ``flush`` (1.0 run: no request accepted during a flush)
     - closed
   * - F7
     - It is not said which slot number the re-dirty frees at stage 4,
       the candidate's (which may have been reloaded) or one carried with
       the operation.
     - moderate
     - Already in the RTL. ``redirty_id`` goes into ``s3_entry`` at issue
       and on to ``s4_entry``, which frees the slot
       (``redirty_free_id``). The line goes into the stage-3 record at
       issue. The specification says so.
     - ``redirty_all_slots`` (the candidate reloads while re-dirties are in
       flight)
     - closed
   * - F8
     - Software cannot confirm a recovery. Kept and lost writes count
       alike, a repeated flush that ends at 0 says nothing about lines lost
       before it, and the line registers name only the first error.
     - moderate
     - Open: a count of lost writes needs a change of the top, outside the
       slice's ECO. The interface says that any rise in any round may mean
       a loss that no repeat recovers, that a round ending at 0 shows only
       that the kept lines are in DRAM, and that the line registers hold
       the first error since the count was last written.
     - ``evict_write_error`` (both kinds in one flush, and a second flush
       that saves the kept line only)
     - open
   * - F9
     - Software might read ``FLUSH_DONE`` as 1 before ``WR_ERR_COUNT`` has
       risen, if the two crossed clocks apart.
     - moderate
     - Already in the RTL of 1.0. Both are ``core_clk`` registers in
       ``l2pc_regs``. The count rises one cycle after the B transfer, and
       ``FLUSH_DONE`` needs ``dram_idle`` and every slot free, so it rises
       at least five cycles later. The interface gives the order: read
       ``FLUSH_DONE``, then the count.
     - ``flush_write_error``, ``flush_all_errors`` (the count read after
       ``FLUSH_DONE``)
     - closed
   * - F10
     - After a drop and a new write of ``CTRL.FLUSH``, a ``FLUSH_DONE``
       left from the earlier flush could be read as the new one's.
     - moderate
     - Already in the RTL. ``FLUSH_DONE`` falls one cycle after the write
       of 0, each slice resets its walk four cycles after it, and the next
       register write lands at least six ``cfg_clk`` cycles (33
       ``core_clk`` cycles) later. The interface says that software needs
       no wait.
     - ``flush_write_error`` (three flushes back to back); ``flush`` (1.0
       run: ``STATUS`` after ``FLUSH`` is cleared)
     - closed
   * - F11
     - A core reset alone during a flush. ``CTRL.FLUSH`` could stay set
       and ``FLUSH_DONE`` rise with the lines discarded and the count at
       0. The walk's reset values, and whether it waits for the sweep, are
       not given.
     - moderate
     - Already in the RTL. The core reset clears ``CTRL.FLUSH``, the
       counts, ``flush_done`` and the walk (set 0, way 0, busy 0, again 1),
       so ``FLUSH_DONE`` stays 0 until ``CTRL.FLUSH`` is written again. The
       walk does not wait for the sweep and need not, since ``set_dirty``
       resets to 0 and steps and re-dirties wait for ``sweep_done``. The
       specification and interface say so, and tell software to read
       ``CTRL`` while it polls.
     - ``redirty_reset`` (lines and count); ``flush_core_reset_regs``
       (``CTRL``, ``STATUS`` and the error registers read 0 right after
       the reset, ``FLUSH_DONE`` 0 until ``CTRL.FLUSH`` is written). A write
       of ``CTRL.FLUSH`` during the line sweep after the reset is not run
     - closed
   * - F12
     - A register-port reset alone during a flush is not described, and
       no run covers it.
     - moderate
     - Already in the RTL of 1.0. The flush request and the write-error
       event never cross a clock, and a register-port reset clears only
       the bridge's ``cfg_clk`` side, so the flush goes on and the
       registers keep their values. The specification and interface say
       so.
     - ``flush_cfg_reset`` (a register-port reset with every write of the
       flush open, one failing); ``resets`` (1.0 run) for the bridge alone
     - closed
   * - F13
     - "Without write errors nothing changes that the ports can show" is
       wrong. A clean flush takes longer, the write order differs, and a
       line updated during a flush is written a different number of times.
     - moderate
     - Fixed in the specification and interface. On an idle block with no
       dirty line ``FLUSH_DONE`` rises 73 cycles after the write of
       ``CTRL.FLUSH`` (8 in 1.0). Lines dirty when the flush begins are
       written in set and way order, lines dirtied behind the walk in the
       next pass, and a line at most once a pass. Requests, hit latency
       and rates do not change.
     - ``flush`` (1.0 run, lines written and clean lines not);
       ``flush_idle_time`` (nine lines written in set and way order, each
       once; ``FLUSH_DONE`` read 0 at 71 and 72 cycles and 1 at 77, since
       the register port resolves about one ``cfg_clk`` period, so 73 is
       bounded, not read exactly)
     - closed
   * - F14
     - The section says that ``s3_redirty`` is the only new control into
       the loop, but the way mask enters it too, the loop's own flops
       change function, and so do the register file's write enable and
       write data.
     - moderate
     - Fixed in the specification, which lists the changed inputs of the
       loop, the tag SRAM and the register file and the loop flops that
       change function. Row E6's plan of a change that enters the loop
       only at stage-3 flops does not hold as built. The ECO netlist must
       be proved equal to the whole patched slice.
     - the ECO's equivalence check
     - open
   * - F15
     - An allocation that left ``slot_flush`` as it was would let an
       eviction in a slot last used by a flush step be marked on an error.
     - minor
     - Already in the RTL. ``slot_flush`` is written from ``alloc_flush``
       (``s4_flush``) at every allocation. The specification says so.
     - none yet: the outcome at the ports is the same either way
     - open
   * - F16
     - "A re-dirty ahead of the pointer is written once more in this pass"
       fails when the walk leaves the line's set on the old summary in the
       re-dirty's stage-4 cycle. The line stays dirty and again stays
       clear.
     - minor
     - Fixed in the specification, which states the rule at the re-dirty's
       stage 4. It is no fault: the line stays dirty for the next pass,
       flush or eviction, and the count has risen.
     - ``redirty_walk_leaves_set`` (the error swept over nine cycles: the
       line is written again up to the cycle the walk leaves its set, and
       from that cycle on left dirty, counted, and written by the next
       flush)
     - closed
   * - F17
     - X is evicted, fetched again and installed before its re-dirty. The
       re-dirty hits and X counts as kept, but the failed write's data is
       gone.
     - minor
     - Cannot occur in the RTL. The fetch of X waits on X's unmarked slot
       (``issue_match``, ``wait_write``) until ``write_done``, which marks
       the slot. From the next edge the candidate stays valid until every
       marked slot has issued, and ``issue_fill`` needs ``redirty_valid``
       low, so the re-dirty reads the tag row before any install of X. The
       specification's outcome row is corrected.
     - ``redirty_miss`` (misses to X from 4 cycles before to 16 after the
       error, X lost in each)
     - closed
   * - F18
     - Outcome rows marked not run lie outside any model, and the 1.1
       models have no results.
     - moderate
     - Open. The 1.1 models are written and pass with ``make model``, and
       each of their sixteen broken variants is caught (the protocol model
       notes, section Results of release 1.1). Seven outcome rows of the
       specification still have no directed bench run. The pipeline model
       of 1.1 covers three of them: a re-dirty and the slots that a fill or
       flush step holds, a flush step on X's set after the re-dirty, and an
       update or invalidate hit beside it. The message model of 1.1 reaches
       two more. It writes X again in a later pass while X's old slot is
       marked, and it evicts X updated after its flush step before the
       re-dirty, though only after an abandoned flush, since it has one
       request in flight. The retry queue's hand-over while X's slot is
       marked and a lookup hit beside the re-dirty lie outside both
       models, whose hits are updates and which have no retry queue.
     - ``pipeline11`` and ``messages11`` for five rows; none for the
       hand-over and the lookup hit; no directed bench run for any of the
       seven
     - open
   * - F19
     - The B response of a flush write outstanding at a core reset could
       arrive after it and be taken for a reused slot's.
     - minor
     - As in 1.0. The core reset is also the reset of the AXI link, DRAM
       drops every outstanding transaction, and ``axi_bready`` is 0 during
       the reset. The specification cites the rule.
     - ``redirty_reset`` (failed writes still held at the reset); ``resets``
       (1.0 run); the 1.0 message model
     - closed

The reviewer found no fault in these cases: persistent errors end, all ten
slots marked at once drain without a deadlock, a re-dirty never takes a
fill's middle or tag-write slot or a flush step's second slot, the
same-set bypass, an error response and an install in one cycle (the line
lost and counted), an eviction's error during a flush, a second write of a
line while its old slot is marked, the reuse of a slot, a write landing in
the pointer's own set, a drop of ``CTRL.FLUSH`` followed by an error, and
the rates and hit latency without errors. The timing of the tag SRAM's
address path and of the loop, and the ECO's placement and scan, were not
checked.

Release 1.2 plan review
-----------------------

The architecture's section on the 1.2 GHz grade and the grade's locked
limits were given, with the requirements and the as-built records of 1.1,
to one reviewer who had no part in them, to look for failures against the
budgets. Each finding was checked against 1.1's constraints and run
records, and the plan was fixed as stated. The specification, section The
1.2 GHz grade, describes the fixed plan, and ``runs/l2pc_g1200_trial.rst``
records the grade's placed and routed runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - G1
     - The plan took the whole 76 ps off the fill port path inside the
       slice. The slice's input delay is 60% of the period, so its side
       loses only 30.4 ps (``mem_fill_id`` to the miss table's entry state
       goes from +5.6 ps to about -24.8 ps) and the top's side 45.6 ps.
       Flat timing across the boundary, +82.9 ps at 909 ps, falls to about
       +6.9 ps. A re-split that gave the slice the 45.6 ps by which the
       plan overstated its loss would put the flat path near -38 ps
       (6.9 - 45.6) once the frozen slice had used them.
     - serious
     - The specification takes 30.4 ps off a slice port path and 45.6 ps
       off the top's side, and names flat timing across the boundary as the
       smallest margin of the grade. Flat timing is a target of the grade,
       and a re-split of a slice interface stays inside that interface's
       flat margin.
     - ``make flat-timing`` on the grade's final layouts passes at every
       corner in both modes, +90.6 ps across the slice boundary at SS in
       functional mode (+8.5 ps overall). The fill interface was re-split
       to 55% from its measured flat margin of +89.6 ps and still reads
       +90.6 ps. The slice's whole sign-off run passes (setup +33.4 ps);
       the top's is in ``runs/l2pc_signoff_record_g1200.rst``.
     - closed
   * - G2
     - The plan's loop row named the tag SRAM read and 17 gates. 1.1's
       worst loop path runs from ``s3_record`` to ``near_valid``, where the
       re-dirty's tag match joins (+30.3 ps at 909 ps, about -45.7 ps at
       833 ps), while the path from the tag SRAM keeps about +61 ps. A
       placement aimed at the SRAM read would fix nothing.
     - moderate
     - The specification names ``s3_record`` to ``near_valid`` as the
       loop's worst end, and the levers aim at the re-dirty's match and
       at the issue select into the tag SRAM's address.
     - ``make g1200-paths`` on the grade's routed slice at SS in
       functional mode: the loop's worst end keeps +51.3 ps and now starts
       at the register file's read, and the tag SRAM's address keeps
       +57.9 ps. ``s3_record`` to ``near_valid`` is no longer the worst
       end, and no lever beyond the port budget was needed.
     - closed
   * - G3
     - The plan gave the longest spine hop as 560 um and 365 ps and called
       it a fit. The 560 um is two hops of about 280 um with the spine
       registers halfway. 1.1's records show only that every hop kept at
       least +59 ps at 909 ps, so at least -17 ps at 833 ps, and the edge-8
       hop to a merge queue's clock gate read -31.3 ps in 1.0's first
       placement. Falling back to two spine stages would change the hit
       latency.
     - minor
     - The specification gives the hops at their true length. Every hop
       must close at one stage, and ``SPINE_STAGES`` 2 is not open to the
       grade.
     - ``make g1200-top-causes`` lists every hop of the grade's routed top
       at SS (``runs/l2pc_g1200_trial.rst``): all close at one stage, the
       worst out of slice 4's response spine register into the merge queue
       at +37.2 ps. Hit latency of 9 cycles on the grade's final netlists
       comes from ``make g1200-netlist-latency``
       (``runs/l2pc_signoff_record_g1200.rst``).
     - closed
   * - G4
     - The locked testbench counts DRAM latency in cycles, so it reports a
       250-cycle round trip at any clock. A controller that answers reads
       in the 213 ns that 1.1 allowed takes 256 cycles at 833 ps, the
       round trip becomes 272 cycles and the product of miss interval and
       entries 272, above 250, while the bench still reports 250.
     - moderate
     - The grade's DRAM contract is given in ns, reads within 195 ns of AR
       and writes within 167 ns of AW and W, with its load of 24.6 GB/s.
       The integration notes state it.
     - integration notes, section The 1.2 GHz grade; bench run
       ``miss_saturation`` on the grade's RTL in the slice's whole sign-off
       run of the grade: interval 25 cycles at 10 entries (250), round
       trip 250 cycles, in cycles as the bench counts.
     - closed

The reviewer found no fault in these cases: the grade's limits differ from
1.1's only in the period and the SRAM power scaled to 1.64 and 4.37 mW,
the lookup and DRAM ports leave 351 ps and 442 ps inside, the register
port and the crossing bounds hold, the 40 ns minimum reset still covers
its derivation at 48 cycles, the port registers' spread (24.3 ps against
41.65 ps), the clock slew and hold do not depend on the period, the static
drop rises to about 1.67% at the top and 0.27% in the slice, the cell
ceilings leave room, and the hit latency and credit loops do not change.
The review did not count the endpoints that fall below their loss at each
level, which is the grade's first job.
