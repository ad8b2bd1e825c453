Adelaide-L2PC specification
===========================

Adelaide-L2PC is the shared logical-to-physical map cache of an SSD
controller. The NVMe front-end sends it lookups, updates and invalidates of
single 32-bit map entries on four request channels, and it answers on four
response channels. The full map lives in DRAM, and the block keeps a
write-back cache of it in eight identical slices, each an 8-way, 64-set
cache of 256-bit lines. Misses and dirty writebacks go to DRAM over one
AXI4 manager port. A tenant policy unit at the top chooses, for each of 16
tenants, how new lines are inserted and how hits promote them.

The block is built in ASAP7 at 1.1 GHz (``core_clk``, 909 ps), with a
register port on its own 200 MHz clock (``cfg_clk``). It is implemented as
two levels. The slice (``l2pc_slice``) is one hardened partition, placed
eight times as ``u_slice0`` to ``u_slice7``. The top (``l2pc_top``) holds
the port registers, the router and merge, the DRAM port, the tenant policy
unit and the register bridge.

What software and the neighbours see at the ports and registers, including
every outcome where requests meet, is specified in the Adelaide-L2PC
interface document. This document explains how the
design produces that behaviour and how it is sized, timed and placed. The
findings that shaped it are listed in the design review.

The text describes release 1.0. Release 1.1 is a functional ECO of the
slice that makes a line dirty again when DRAM fails the write of a flush
step. It is described in the section Release 1.1 at the end, and each place
below where 1.1 behaves differently says so. Release 1.2 builds 1.1's
function again at 1.2 GHz (833 ps) as a drop-in for the same chip, and the
section The 1.2 GHz grade, last, derives its budgets.

Data flow
---------

Addresses
~~~~~~~~~

A request names a 36-bit logical page. Its upper 33 bits are the line
address (``line = lpn[35:3]``) and its low three bits pick one of the
line's eight entries. The top sends each request to the slice given by a
3-bit XOR fold of the line address (``slice_of`` in ``l2pc_pkg``). Inside
the slice the set is ``line[8:3]`` and the tag array keeps the other 27
bits (``{line[32:9], line[2:0]}``). The tag and the set therefore rebuild
the full line address of a victim, and the slice never needs its own
number. The top adds the slice number wherever it matters (AXI IDs), so
all eight copies share one netlist and one layout.

For example, page ``0x1_2345_6789`` is line ``0x2468ACF1``, entry 1. The
eleven 3-bit groups of the line fold to slice 0, the set is 30 and the
stored tag is ``0x91A2B1``. In DRAM the line sits at byte address
``{MAP_BASE[1:0], line, 5'b0}``, here ``0x48D159E20`` with ``MAP_BASE`` 0.
Pages ``0x100`` and ``0x101`` share line ``0x20``, which lands in slice 4,
set 4.

Hit pipeline
~~~~~~~~~~~~

A request that hits passes nine registers on its way from the request
port to the response port. We count latency from the clock edge at which
the request handshake completes (edge 0 below, where the port register
takes the request) to the first edge at which the response handshake can
complete. The response is in the port output register after edge 8, so the
handshake can complete at edge 9 and the latency is nine cycles. The limit
is eleven.

===== ============================================================= ======================
edge  stage                                                         where
===== ============================================================= ======================
0     port input register, two-entry skid buffer, registered ready, top, west column
      slice hash
1     per-slice 4:1 round-robin arbitration, spine register         top, spine
2     slice input register                                          slice, port edge
3     tag SRAM and re-reference register file read, miss-table      slice
      compare
4     tag compare, hit way, re-reference update with same-set       slice
      bypass (the loop's flops)
5     entry SRAM read, or write for an update or invalidate         slice
6     16:1 entry select into the slice response register            slice, port edge
7     response spine register                                       top, spine
8     per-channel 8:1 merge into the port output register           top, west column
===== ============================================================= ======================

Inside the slice, the input register at edge 2 feeds one issue slot a
cycle. A new request takes it straight from the input register when
nothing else claims it. Otherwise the request waits in an eight-entry input
buffer, and the slot goes to the reset sweep, a fill, a flush step, a
target answer or a replay from the retry queue, in that order of priority.
From 1.1 a re-dirty comes right after the slots that a fill or flush step
already holds, ahead of a new fill.
Requests leave the buffer in arrival order, and the slice returns a
request credit to the router for each one it issues, so the router's eight
credits a slice match the buffer. A hit spends four cycles in the slice,
from edge 2 to edge 6.

``SPINE_STAGES`` in ``l2pc_pkg`` sets the number of spine registers each
way between the west column and a slice. It is 1, which gives the nine
cycles above. The farthest slice (``u_slice4``) has its port edge about
560 um from the west column, so each of the two hops is about 280 um. The
placement holds each slice's spine registers halfway between the two ends
for that reason. If a hop did not fit, ``SPINE_STAGES`` would go to 2 for
every slice, adding one register each way for eleven cycles, and no other
register could then be added to the hit path.

The hops fit at 1. On the top's global routes the hops to ``u_slice4``
read, at SS:

======================================== ==========
hop                                      slack (ps)
======================================== ==========
edge 1, arbiter to spine register        +30.2
edge 2, spine register to slice input    +53.6
edge 7, slice response to spine register +45.4
edge 8, spine register to merge          -31.3
======================================== ==========

The edge 8 figure ends at a merge queue's clock gate. These figures are
the first placement's, from run record "Top level placement:
wire-dominated paths" on provisional slice views, and are superseded by the
routed top. The routed top on the
slice's own views meets setup at SS with +14.9 ps over all paths, hops
included (run record "Top level routing: the spine and the notch"). The
request credits (8) cover the request loop at either depth. The response
credits, and with them the merge queues, follow the spine depth in the
package (``SLICE_RSP_CREDITS = 6 + 2 x SPINE_STAGES``), because their loop
grows by two cycles with each stage.

Operations
----------

Every request makes exactly one access to the entry SRAMs, at edge 5, so
requests never collide on the data array and a slice takes one request
every cycle, same set included.

============ =============================================== =====================================
op           on a hit                                        response
============ =============================================== =====================================
lookup (0)   reads the entry                                 OK with the entry, or UNMAPPED with 0
                                                             if the entry is ``32'hFFFF_FFFF``
update (1)   writes ``req_entry`` into the entry, sets dirty OK with 0
invalidate   writes ``32'hFFFF_FFFF`` into the entry, sets   OK with 0
(2)          dirty
reserved (3) taken as a lookup                               as a lookup
============ =============================================== =====================================

An update writes one 32-bit entry into one macro, so it needs no write
mask and no read-modify-write. An invalidate unmaps the page, which is the
NVMe deallocate case. It is an update with the reserved code, so back to
back invalidates to one set run at one a cycle. No request writes the tag
row. Only fills and the reset sweep write it.

A request of any kind that misses allocates a miss-table entry, or merges
into the entry that already fetches its line, because the line's other
seven entries must be kept. The status codes are OK (0), UNMAPPED (1) and
ERROR (2). ERROR is given only to requests merged into a fill that DRAM
answered with an error.

Slice
-----

Memories
~~~~~~~~

============================= ===== ================================================
macro                         count use
============================= ===== ================================================
``fakeram7_64x256``           1     tags: one row a set, eight 32-bit ways, each a
                                    27-bit tag, a valid bit and the owner's 4-bit
                                    tenant
``fakeregfile_64x64``         1     re-reference values and dirty bits: 16 bits of
                                    2-bit values and 8 dirty bits a set, 40 spare;
                                    1R1W with write mask, both ports on core_clk
``fakeram7_256x32``           16    entries: two banks (``way[2]``) of eight columns
                                    (the entry index), row ``{set, way[1:0]}``
============================= ===== ================================================

That makes 17 SRAMs and one register file a slice, and 136 SRAMs in the
block. The macros are reached only through the wrappers
``l2pc_sram_64x256``, ``l2pc_rf_64x64`` and ``l2pc_sram_256x32``. None has
a reset, and their Liberty is typical only, so timing derates them by 10%
and every figure that rests on them is an estimate.

Rebanking the entries
~~~~~~~~~~~~~~~~~~~~~

The architecture first assumed eight ``fakeram_256x64`` for the 128 Kbit
of entries in a slice. The memory release has withdrawn that shape, and
the technology setup removes it from the macro set. We rebank on sixteen
``fakeram7_256x32``. The alternative was sixteen ``fakeram7_128x64``. The
pin counts below are signal pins (clock, enables, address and data) from
the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - entry macros
     - count
     - area (um2)
     - signal pins
     - cost
   * - 256x64 (withdrawn)
     - 8
     - 8 x 702 = 5,618
     - 8 x 139 = 1,112
     - none, the assumed plan
   * - 256x32 (chosen)
     - 16
     - 16 x 351 = 5,618
     - 16 x 75 = 1,200
     - a 16:1 select after the read
   * - 128x64
     - 16
     - 16 x 361 = 5,778
     - 16 x 138 = 2,208
     - twice the pins, and an update writes half of a 64-bit word, which
       without a write mask is a read-modify-write

Two 256x32 (8.36 x 42 um each) take exactly the area of one 256x64
(16.72 x 42 um), and the pins stay within 8% of the assumed 1,112. One
entry a word suits the operations, since an update writes one macro and a
fill writes the eight macros of one bank in one cycle.

The cost is a 16:1 select of 32 bits after the read. Its select lines
come from the loop's flops at edge 4, a cycle ahead of the read, so the
read cycle holds the derated clock-to-output (218 ps x 1.1 = 240 ps), 150
to 250 um of wire from the far macro and four levels of AND-OR. That is
about 700 ps of the 909 ps at worst. On the routed slice with extracted
wires at SS, the worst path from an entry SRAM reaches the response
register 730 ps after the macro's clock and keeps +110.9 ps, still an
estimate on the SRAM's typical model. The requirement that hit latency
stay at eleven cycles or less is met without a stage for the select.

Re-reference loop
~~~~~~~~~~~~~~~~~

Each line has a 2-bit re-reference value. In one cycle (edge 3 to edge 4)
the loop takes the tag row and the values of the set, compares the tags,
chooses a victim (the first invalid way, or, when every way is valid, the
first way at 3, after aging the set if none is; a set with an invalid way
is not aged),
computes the tenant's insertion or promotion value, ages the set and
produces the new values and dirty bits. A request to the same set in the
next two cycles takes the values from the loop's flops or from the write
in flight rather than from the register file, which is written from those
flops at edge 5. The bypass is therefore two deep.

The loop ends in flops and not at the register file's pins, because the
register file's 50 ps setup and the hold buffers its pins need would not
fit. Its budget is:

===================================================== ==========
item                                                  ps
===================================================== ==========
tag SRAM clock-to-output, 218 ps derated by 10%       240
17 gates at about 32 ps each, SLVT at SS              545
arrival                                               about 785
required: 909 less 27 uncertainty and flop setup      about 855
===================================================== ==========

The 70 ps left must cover wire, so the loop cannot be built in LVT
throughout. It uses SLVT where it needs it, within the 28% cap.

The built loop is shallower than the budget assumed. On the routed slice
with extracted wires at SS, in the flow's mode, a report of the loop's
flops reads:

================================================ ============ ==========
path                                             arrival (ps) slack (ps)
================================================ ============ ==========
tag SRAM output to a re-reference value flop     699          +136.9
(240 ps read, eight gates, mostly LVT)
retry queue count to the victim's dirty flag,    799          +53.4
the loop's worst end
================================================ ============ ==========

Arrivals count from the clock at the start point. The first path rests on
the typical-only SRAM model, so it is an estimate.

Miss table and target lists
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss table has ``MISS_ENTRIES`` entries (10 planned, 4 to 12 allowed).
Each entry holds a line address, a 256-bit fill buffer and a target list
of the requests merged into it, kept in arrival order. A request that
misses at edge 4 allocates a free entry and sends a read request toward
the DRAM port, or appends itself to the list of the entry that already
holds its line. Each read carries the entry number, which the top extends
with the slice number into the AXI ID.

The entry that a miss allocates at edge 4 is not yet seen by the miss
table compare of the two requests behind it, which registered theirs a
cycle earlier. Each request therefore also compares its line with the
misses ahead of it in stages 3 and 4 (the in-flight miss bypass). Without
it, lookups of pages ``0x100`` and ``0x101`` in consecutive cycles would
allocate two entries for line ``0x20`` and install it in two ways.

Each entry holds up to four targets. An entry first waits, if its line
has a write pending, for that write's response, then sends its read. When
the line arrives, the table answers the targets one a cycle in arrival
order, in cycles when no request is issued, and applies each update or
invalidate to the fill buffer as it passes. A lookup answers with the value
that the updates ahead of it left, so it sees exactly the updates that
arrived before it. An entry that has been answered takes no more targets.
A miss to its line then goes to the retry queue and hits once the line is
installed.

Fills
~~~~~

A fill passes through the pipeline as an operation of its own, and it
takes three consecutive slots from the request stream:

1. The first slot reads the tag row and the re-reference values. The loop
   chooses the victim at edge 4 and, if the victim is dirty, its line is
   read into a writeback buffer at edge 5.
2. The second slot stays empty. The victim is known only at edge 4 of the
   first slot, one cycle too late for the tag write to follow directly.
3. The third slot writes the tag row at its edge 3 and the new line into
   the eight macros of the victim's bank at its edge 5.

The tag SRAM's output holds its last row while the SRAM is idle, so the row
that the third slot writes, with one way replaced, and the victim's tag are
both taken from the row that the first slot read. The middle slot is left
empty rather than given to a request, because a request there would see
the set in neither its old nor its new state. With a tag bypass it would
hit the new line and read the entry SRAM a cycle before the line is
written. Without one it could hit the victim after the victim's line had
been copied for writeback, and an update would then be lost.

The first request after the fill reads the new tag row, and its entry
access comes after the line write. A request that matches both a valid tag
and a miss entry not yet released takes the hit. The entry is released by
the line write. The victim is chosen when the fill is installed, not when
the miss is allocated, so a line stays usable until it is replaced.

A fill for merged misses of several tenants inserts at the lowest (most
protective) of their insertion values. Fills are always accepted, since
the fill buffer was allocated with the miss.

Retry queue
~~~~~~~~~~~

A request never stalls in place, because a stalled miss could block the
fill that would free the entry it waits for. A miss that finds the table
full, or its line's entry unable to take another target, enters a retry
queue of three entries inside the slice. The two requests issued behind
it, already in the pipeline, follow it into the queue, hits included, so
that none overtakes an earlier request to its line. While the queue holds anything,
no new request is issued, so the input buffer fills and the credits stop.
Fills and target answers pass the queue.

The head of the queue leaves in one of two ways. A head that found neither
its line in the tags nor an entry for it keeps a flag, and takes the next
released entry at the release edge, so an entry never stands idle between
a release and the next allocation. Nothing can bring its line in while it
waits, since every later request waits behind it, and its pending-write
check is made again at the hand-over. Every other head is replayed through
the pipeline, one at a time, where it hits, merges or waits again. Queued
requests to one line therefore end in one entry, the first taking it and
the rest merging on replay.

Writebacks and pending writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An eviction takes a slot in the pending-write table (``MISS_ENTRIES``
slots) for its line address and, a cycle later, one of two 256-bit
writeback buffers for the line read from the entry SRAMs. A buffer is
freed as soon as the spine's writeback chain accepts its data, not when
DRAM answers, while the slot stays until the write response returns. The
slot number is the low part of the write's AXI ID. AXI orders neither a
read after a write nor two writes with different IDs, so a miss to a
pending line waits for the response before its read is sent, and a buffer
waits while an earlier write of its line is still unanswered. From 1.1 a
flush step's slot whose write fails stays taken, marked, until the line's
re-dirty has passed the loop, and a marked slot takes no part in either
wait.

Errors
~~~~~~

A fill that returns an AXI error installs nothing. Its entry is released,
and every target is answered with ERROR, updates and invalidates included,
which then take no effect. A later request fetches the line again. In 1.0
a write that returns an error loses that line's write. From 1.1 this holds
for an eviction's write, while a flush step's write that fails makes its
line dirty again if the line is still cached. In both releases the slice
reports the line address, and the top counts the error and keeps the first
one's address (``WR_ERR_COUNT``, ``WR_ERR_LINE_LO`` and
``WR_ERR_LINE_HI``).

Reset sweep
~~~~~~~~~~~

Neither the tag SRAM nor the register file has a reset, and the valid bits
live in the tag rows. When a slice leaves reset it writes zeros into all
64 tag rows and register-file rows, one row a cycle, and accepts no
request until the sweep is done. The top raises ``req_ready`` and
``STATUS.READY`` once all eight slices have reported ready, about 75
cycles after the reset pin is released (four in the synchronizer, two more
to reach the slices, 64 for the sweep and a few to bring the ready back).
The first accesses after that all miss.

Top
---

Router and merge
~~~~~~~~~~~~~~~~

Each channel has an input register with a two-entry skid buffer, so
``req_ready`` is registered, and the slice number is folded there from the
line address because the input edge has time to spare. For each slice a
round-robin arbiter takes at most one of the four channels a cycle, and
sends it while it holds one of the slice's ``SLICE_REQ_CREDITS`` (8)
credits, which match the slice's input buffer.

Each slice's responses cross the spine into a queue of
``SLICE_RSP_CREDITS`` (8 at one spine stage) entries beside the merge. Each channel picks
round robin among the slices whose oldest response is for it. A response
that finds its queue empty goes straight from the spine into the output
register, or into a skid register behind it while the port is stalled. A
credit goes back to the slice when its response reaches an output
register. A slice claims a response credit when it issues a request and
gives it back if the request misses, so it never holds a response that it
cannot send.

The response credit loop runs from the slice's response register through
the spine to the output register and back, eight cycles at
``SPINE_STAGES`` 1, which the eight credits just cover. One more register
in that loop cut a slice to 0.889 requests a cycle (8 / 9, run record "Top
level placement: wire-dominated paths"). ``SPINE_STAGES`` 2 adds two, so
the loop becomes ten cycles, and the package then gives 10 credits
(``6 + 2 x SPINE_STAGES``) to keep one request a cycle. The merge queues
take their depth from it. When ``rsp_ready`` is held low the queues fill, the credits
stop and the ports stop accepting, and no response is lost.

DRAM port
~~~~~~~~~

The DRAM port unit sits at the notch's inner corner. Each slice's line
reads cross the spine into a two-entry queue, and the unit picks them
round robin onto AR with the ID ``{slice, entry}`` and the address
``{MAP_BASE, line, 5'b0}``. The slice gets its read credit back when its
read issues. R and B beats are registered at the pins and broadcast along
the spine as one 256-bit bus, and the slice named by ``ID[6:4]`` takes
them. The hop from the R data register (placed up to 121 um from its pins)
to the west copy is 281 to 405 um, longer than the 300 um aimed at, and
still meets setup at SS with +139.0 ps, measured on the routed top. The fill and
write-response registers have two copies. The west copy sits west of the
notch and serves slices 0, 1, 2, 5, 6 and 7, and the east copy sits under
the notch and serves slices 3 and 4 (``EAST_HALF`` in
``l2pc_dram_port``), so only one fill bus runs under the notch, where the
spine also carries the writeback chain and the W data. Writebacks
travel east on a chain of one node per slice (slices 0, 5, 1, 6, 2, 7, 3,
4, west to east), so that eight 256-bit buses do not meet at the notch.
Each node alternates between a line from upstream and one from its own
slice. The chain's end issues AW and W together. The AXI signals that
would be constant are left off the port, and the interface document gives
their values.

Tenant policy
~~~~~~~~~~~~~

Each slice reports each request's tenant, whether it missed, and whether
its set leads for one of the two insertion policies. Policy 0 inserts at
2, and policy 1 inserts at 3 with one line in 32 at 2. In every slice,
sets with ``set[5:3] == set[2:0]`` lead for policy 0 and sets with
``set[5:3] == ~set[2:0]`` for policy 1, eight of each. For each tenant a
10-bit saturating selector counts up on misses in policy-0 leaders and
down in policy-1 leaders, and the tenant's other sets follow policy 1 from
512 up. Up to eight events arrive each cycle. Each slice's events are
registered beside the slice, registered again at the unit, decoded into a
one-hot tenant row and only then counted, and the selected policy and rule
go back through a register beside each slice, because the unit is up to
450 um from half of the slices. Events and settings therefore take effect
a few cycles late, which nothing at the ports can see. Policy 1's one line
in 32 at 2 is taken from a five-bit count of the slice's policy-1 fills,
which a core reset clears, and the fill that finds it at 0 inserts at 2.
The first policy-1 fill of a slice after a reset therefore inserts at 2.

The unit also counts each tenant's accesses and misses. The compare with
``WINDOW`` is registered, and two cycles after the accesses reach
``WINDOW`` the promotion rule becomes 1 (a hit lowers the value by
one) if the misses exceeded the tenant's ``TARGET``, and 0 (a hit sets it
to 0) otherwise, and both counts restart from that cycle's events. The selected policy and rule go
to every slice as one bit a tenant. Ways are never partitioned among
tenants.

Registers and flush
~~~~~~~~~~~~~~~~~~~

The registers live on ``core_clk`` and are reached from ``cfg_clk``
through a four-phase bridge. The register map is in the interface
document. The ``cfg_clk`` side holds the access in its own registers and
raises a request level. When the synchronized level rises, the core side
copies the access and performs it in the next cycle. The register file
registers its read data, so the core side keeps that data a cycle later
and raises an acknowledge level. The ``cfg_clk`` side synchronizes that level
and then takes the data. Only the two levels pass through synchronizers,
and the data they guard is stable while they are high. The held access
and both copies of the read data have no reset, so a reset of one side
never changes data that the other side is about to take. A new access
starts only once the synchronized acknowledge of the last one has fallen.

Writing ``CTRL.FLUSH`` first stops the ports. Once every request already
taken has left the ports and the request spine, the top raises
``mem_flush`` to every slice, which then takes no request. Each flush step
takes two slots, reads a dirty line into a writeback buffer and marks it
clean, and the line stays cached. Fills go ahead of flush steps. In 1.0 a
slice walks its sets from the lowest that holds a dirty line, and raises
``mem_flush_done`` when it has no dirty line, no outstanding miss, nothing
in its pipeline or queues, no writeback and no pending write. From 1.1 the
walk moves forward over sets and ways in passes, and done no longer asks
for the absence of dirty lines (see Release 1.1).
``STATUS.FLUSH_DONE`` rises when every slice reports done and the ports,
router, merge and DRAM port are idle, which includes B responses still
owed. In 1.0 a flush done this way is complete in DRAM, so software can
then assert the core reset without losing updates. From 1.1 that holds
when ``WR_ERR_COUNT`` did not rise during the flush.

Throughput
----------

A slice accepts one request a cycle, and the ports accept up to four a
cycle when the requests go to four different slices. A miss holds its
entry for the fill round trip, 250 cycles from allocation to release, so a
slice sustains ``MISS_ENTRIES / 250`` misses a cycle, one every 25 cycles
at ten entries.

Allocation and release lie inside the slice, so the round trip is seen at
the ports through a miss's latency. A miss that finds a free entry takes it
5 cycles after the request is accepted (edge 5: two edges to the slice's
input register, then stages 3 and 4). Its response completes 3 cycles
before the entry is released, because the entry is released by the
install's entry write, which follows the answers to its targets. A miss
that finds a free entry therefore answers 2 cycles later than its entry's
allocation-to-release time, and the fill round trip is the shortest miss
latency less 2. For example, with the DRAM model answering reads 234 cycles
after their AR handshake, the entry is held 250 cycles and the shortest miss
answers in 252. These offsets were measured on the RTL by watching the miss
table in simulation.

At that rate eight slices read 8 x 10 / 250 = 0.32 lines a cycle, or 0.32
x 32 bytes x 1.1 GHz = 11.3 GB/s. With every victim dirty the writes are
as many, 22.5 GB/s in random 32-byte accesses in all. The three fill slots
take 3 / 25 = 12% of a slice's issue slots at that rate, and each target
answer one more slot (4% for one target a fill). Hits cost nothing beyond
their own slot.

The testbench measures these figures on its sustained workload and the
top's limits bind them: ``hit_latency_cycles`` at most 11,
``port_requests_per_cycle`` at least 4.0, ``slice_requests_per_cycle`` at
least 1.0, ``fill_round_trip_cycles`` at least 250, and the product of
``miss_interval_cycles`` and ``miss_entries`` at most 250.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the
pin. Each goes through an ``l2pc_reset_sync`` in the top, in its own
domain. Two flops with an asynchronous clear take the pin, and two flops
without a reset follow them, so the logic sees both assertion and release
on a clock edge. Every other flop that needs a reset has a synchronous
one. Payload registers that are read only behind a valid bit (spine
payloads, merge queue entries, writeback buffers and chain, R and W data)
have none.

The synchronized core reset would reach about 16,000 registers from one
flop, so each top unit takes its own registered copy. Assertion therefore
reaches the top's units at the third edge after the pin falls, and release
at the fifth edge after it rises. The slices take their copy through
``SPINE_STAGES`` spine registers and one register at their pin, like any
other signal, so they enter and leave reset two cycles after the top's
units at ``SPINE_STAGES`` 1. Nothing reaches a slice before its ready has
come back.

From power-up until the reset reaches a unit, its registers hold whatever
they started with, and a slice sees its reset only a few cycles after the
pin falls. The RTL assertions therefore judge a unit only once it has seen
its reset at a clock edge (``reset_seen`` in each unit that has
assertions). Nothing in the logic reads that flop, so synthesis removes it.

The ``test_mode`` bypass of each reset synchronizer is an AND-OR kit cell
with an inverter (``AO22x1``, ``INVx1``), instantiated in the RTL. With a
plain multiplexer there, synthesis merged the bypass into the logic of
the core reset's copies as an OA222 whose consensus term kept
``core_rst_n`` as an input of eleven copies in functional mode, which is
a reset crossing without a synchronizer.

A core reset alone clears the pipelines, queues, miss tables, writeback
and pending-write state, every register, and every cached line (the sweep
follows it). It is also the reset of the AXI link, shared with the DRAM
controller, so every outstanding transaction is dropped on both sides and
no stale R or B can reach a reused ID. The bridge's core side returns to
idle, but the ``cfg_clk`` side is untouched. Its read-data flops have no
reset, so an access that the core side already answered completes with
the data it read, and an access still waiting is performed after the
reset ends.

A register-port reset alone clears only the ``cfg_clk`` side of the
bridge and drops ``reg_ack``. The core keeps working and the registers keep
their values. An access in progress on the core side finishes there, and
its acknowledge is ignored.

Both resets together clear everything. No port accepts a transfer while
the logic behind it is in reset: ``req_ready``, ``rsp_valid``, the AXI
valids, ``axi_rready`` and ``axi_bready`` are 0 during a core reset, and
``reg_ack`` is 0 during a register-port reset.

Each reset must be held for at least 40 ns, which is 45 ``core_clk`` cycles
(44 come to 39.996 ns) and 8 ``cfg_clk`` cycles. The core logic needs only a few cycles, five to put
the slices in reset, so the length is set by the bridge. Suppose the core
side has just raised its acknowledge for a read when the core reset
arrives. The reset must last until the ``cfg_clk`` side has seen that
acknowledge, taken the data and dropped its request, and until the core
side has seen the request fall. Otherwise the core side, once out of
reset, would take the still-raised request as a new access and overwrite
its held read data while the ``cfg_clk`` side takes it. That takes the
core reset's assertion at the bridge (three ``core_clk`` edges, under
3 ns), four ``cfg_clk`` cycles of the return handshake (20 ns), up to one
more ``cfg_clk`` cycle of phase (5 ns) and two ``core_clk`` cycles for the
request to fall (2 ns), about 30 ns, and we round up to 40 ns.

The register-port reset needs less. Its synchronizer's output falls at the
second ``cfg_clk`` edge after the pin, and the request level and
``reg_ack`` fall at the third. The core side drops its acknowledge
within about four ``core_clk`` cycles of that, while the ``cfg_clk`` side
stays in reset for four more edges after the pin rises. The first access
after it therefore never takes a stale acknowledge. We give it the same
40 ns so that one rule serves both pins. Both clocks must run during
either reset.

Scan and test
-------------

The kit's scan flops have no reset and its only reset flop has no scan
input. Every flop is therefore a scan flop with a synchronous reset,
except the four flops of each reset synchronizer, which stay off the
chains. The RTL leaves the chains unconnected. The layout swaps every
flop for its scan twin after the floorplan and stitches the chains by
location after placement. The kit's scan flops have an inverted output,
like the plain flops that synthesis uses, so every stage of a chain
inverts.

Clock gates (``l2pc_clock_gate``) sit on the fill buffers, target lists,
writeback buffers, pipeline stages, queues and counters. They are open
while their domain is in reset, so that gated flops see the reset, and
their test enable is ``scan_en``.

There are 36 chains, each within one clock domain: four in each slice
(``scan_in[4s+3:4s]`` for slice ``s``), three in the top on ``core_clk``
(32 to 34) and one on ``cfg_clk`` (35). In scan shift both clocks run at
10 ns, and ``scan_en`` and ``test_mode`` are 1. ``test_mode`` takes each
reset pin straight to the logic, past its synchronizer, so the tester
controls reset directly. The slices then skip the register at their reset
pin, but the reset still passes the top's ``SPINE_STAGES`` spine registers,
so it reaches them one cycle after the top. ``test_mode`` is tied to 0 in
functional mode.

Clocks and constraints
----------------------

===================== ========================================================
item                  value
===================== ========================================================
``core_clk``          909 ps (1.1 GHz), 27 ps setup and 8 ps hold uncertainty
``cfg_clk``           5 ns (200 MHz), asynchronous to ``core_clk``, 150 ps setup
                      and 8 ps hold uncertainty
scan shift            both clocks at 10 ns
corners               setup at SS (0.63 V, 100 C), hold at SS and FF
derates               5% on cells and nets, 10% on the typical-only SRAMs
===================== ========================================================

Port budgets count from the mean clock arrival at the port registers,
which is how sign-off times them, and every port has a register at the
pin. The clock tree must put all port registers near that mean. If the
balanced tree would clock the lookup port registers late, they are clocked
from an early branch instead.

================== ================= =========================================
interface          outside (delay)   inside: period less delay and uncertainty
================== ================= =========================================
lookup ports       455 ps            909 - 455 - 27 = 427 ps
DRAM port          364 ps            909 - 364 - 27 = 518 ps
register port      2.25 ns           5,000 - 2,250 - 150 = 2,600 ps
slice ports        60% (545 ps)      40% (364 ps), registered at both ends
================== ================= =========================================

The slice port split is our own. Every slice port is registered next to its
pin inside the slice, and each top-side end is registered too, so 364 ps
covers the slice's own pin-to-flop wire and 545 ps the spine or channel
wire outside. The only crossings between ``cfg_clk`` and ``core_clk`` are
the bridge's synchronized levels and its held data. Each carries a maximum
delay of one ``core_clk`` period, counted without clock latency, and no
hold check.

``core_clk`` enters at the notch's inner corner, near the die's centre. The
top's tree drives the eight slice clock pins and the top's own registers,
and it is balanced against each slice's insertion delay as read from the
slice's timing view. Flat timing across both levels is checked by a script
of our own.

Floorplan
---------

The die is a 1.5:1 landscape box, W wide and H tall, with its northeast
corner notched for the DRAM controller. The notch is 0.4 W wide and 0.5 H
tall, a fifth of the box. Five slices (``u_slice0`` to ``u_slice4``, west
to east) form the south row and three (``u_slice5`` to ``u_slice7``) the
north row, west of the notch. The north-row slices are mirrored about the
x axis, so every slice's port edge faces a horizontal spine between the
rows. The north row sits against the die's north edge, so the spine west
of the notch takes all the height that the box leaves over the two rows.
The sizes are derived in the RTL freeze section below.

====================================== ====== ==========================================
region                                 um     contents
====================================== ====== ==========================================
west column, wide                      30.24  port registers, skid buffers, arbitration,
                                              merge and output queues
spine west of the notch, tall          80.19  request and response spine registers, west
                                              fill copy, writeback chain, tenant policy
                                              unit, register bridge
spine under the notch, tall            39.96  east fill copy, the chain's end, DRAM port
                                              unit, AR and R pin registers
strip between ``u_slice7`` and the     48.82  AW, W and B pin registers
notch's west edge, wide
channels between slices, wide          11.664 routing only, kept free of cells
====================================== ====== ==========================================

Under the notch the spine carries the R data west to the west fill copy,
the writeback chain east to ``u_slice4``, the W data back to the notch's
west edge and ``u_slice4``'s requests and responses, about 1,350 wires
across x = 450 um. That cut sets the spine's 40 um there. At 30 um the
detailed route stopped with 10,098 violations at its third pass, and at
40 um it routes clean (run record "Top level routing: the spine and the
notch"). During global placement each fill copy is held to a box at the
mean x of its slices' fill pins, each slice's spine registers to a box
halfway between the west column and the slice, and the AW, W and B
registers to the strip.

Inside a slice
~~~~~~~~~~~~~~

Every signal pin of the slice is on its north edge, the port edge. The tag
SRAM stands in the north-east corner of that edge and the register file in
the north-west corner, both facing west into a 4.6 um pin channel. Between
them lie only cells, so east-west wiring above the bank rows crosses no
macro. The first layout had the tag SRAM in the middle of the port edge
with the register file under it, a wall 73 um tall that left global
routing with 8,284 short gcell edges (run record "Slice: clock tree and
global route").

The sixteen entry SRAMs lie along the south edge, the far edge, as two
rows of eight, bank 0 at the edge. Each column is 12.96 um wide (an 8.36 um
macro with its 4.6 um pin channel on the west, on the site grid). Their
pins escape on M4 into the channels and on M5 over the other row, since
the macros block only M1 to M4. The miss table and fill buffers sit
between the tag SRAM and the banks. Two placement rules keep the port edge
routable. The port buffers of the memory-side pins are held right under
the tag SRAM, because registers placed in the thin strip above it could
not be routed out. The cells under the tag SRAM's pin channel are held to
55% during global placement, because its 521 nets come down there (run
record "Slice: detailed route").

Layers
~~~~~~

The slice routes on M1 to M5. The top routes on M1 to M7 and crosses the
slices on M6 and M7. M8 and M9 carry only power.

Pins
~~~~

The slice's 823 signal pins are on M5 along its north edge, in nine groups
from west to east:

===== ============================================================================
group ports
===== ============================================================================
1     ``req_valid``, ``req_ready``, ``req_credit``, ``req_chan``, ``req_tag``,
      ``req_op``, ``req_tenant``, ``req_index``, ``req_line``, ``req_entry``
2     ``rsp_valid``, ``rsp_credit``, ``rsp_chan``, ``rsp_tag``, ``rsp_status``,
      ``rsp_ppn``
3     ``core_clk``, ``core_rst_n``
4     ``pol_select``, ``pol_promote``, ``pol_valid``, ``pol_tenant``, ``pol_miss``,
      ``pol_leader_a``, ``pol_leader_b``
5     ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
6     ``mem_rd_valid``, ``mem_rd_credit``, ``mem_rd_id``, ``mem_rd_line``
7     ``mem_fill_valid``, ``mem_fill_id``, ``mem_fill_error``, ``mem_fill_data``
8     ``mem_wb_valid``, ``mem_wb_credit``, ``mem_wb_id``, ``mem_wb_line``,
      ``mem_wb_data``
9     ``mem_wdone_valid``, ``mem_wdone_id``, ``mem_wdone_error``,
      ``mem_werr_valid``, ``mem_werr_line``, ``mem_flush``, ``mem_flush_done``
===== ============================================================================

Requests and responses are at the west end, towards the port column, and
the memory side at the east end, towards the DRAM port. Each bus runs from
bit 0 in the west. The pins are spread evenly over the M5 tracks that lie
at least 0.1 um from a strap, 2 um clear of each corner, with two spare
slots between groups (1,717 free tracks, a pin every 2.05 tracks). A pin
closer to a strap broke M5 spacing. Mirroring keeps the west-to-east order
in the north row.

The top's lookup and response ports are on the west edge, the DRAM port
on the two notch edges (AR and R on the south edge of the notch, AW, W and
B on its west edge), the core clock and reset at the notch's inner corner,
and the register port, ``cfg_clk``, ``cfg_rst_n`` and scan on the south
edge. Each top pin is a 0.4 um stub centred on a track of its layer. Pins
on the notch edges stop 0.096 um short of the notch, which the router
treats as a wide obstruction, so that they keep more than the 0.072 um of
wide-metal spacing. The integration notes give the counts and the order.

Power
-----

========== ============================================================
level      grid
========== ============================================================
slice      M1 and M2 rails, and M5 straps 0.12 um wide in VDD and VSS
           pairs every 2.976 um over the whole slice, macros included,
           where they take the macros' M4 supply pins. A second set at
           half pitch runs from the west edge to just past the register
           file (six pairs, x = 4.3 to 19.1 um). The M5 straps are the
           slice's supply pins.
top        M1 and M2 rails, M5 straps every 10.8 um over the top's own
           rows, M8 straps 0.6 um wide with one of each net every
           3.205 um, and M9 straps 1.6 um wide alternating between the nets
           every 2.857 um. Stacks into the slices' M5 straps keep eight
           rows of cuts (M6 pads 0.60 um tall, under the 0.64 um limit);
           the top's own keep two. Bumps are 16 um pads on a 20 um grid
           over the whole die but the notch, each net's pads 40 um apart
           along a row and rows of both nets every 20 um, and each pad
           covers three M9 straps of its net.
========== ============================================================

The register file's tap halo cuts the rails above it short, so the rails
east of it are fed from one side only. The half-pitch straps feed their
west ends and double the vias into the register file's M4 pins.

The static IR drop limit of 2.5% a rail is shared between the levels,
because their drops add: 0.5% inside a slice and 2.0% at the top. Each
entry SRAM is taken at 1.5 mW and each tag SRAM at 4 mW, active every
cycle. A slice's bank rows thus draw 16 x 1.5 = 24 mW over two rows of
104 x 42 um, about 2.8 W/mm2, which sets the 40 um bump pitch of each net. The eight
slices' SRAMs take 8 x (24 + 4) = 224 mW in all.

================ ================ ========================================
level            static drop      source
================ ================ ========================================
slice, VDD       0.244% (1.71 mV) run record "Slice: static drop beside
                                  the register file", at the register file
slice, VSS       0.19% (1.33 mV)  same run
top, VDD         1.53% (10.7 mV)  run record "Top sign-off after the
                                  reset and grid changes", at 754 mW
top, VSS         1.28% (8.96 mV)  same run
================ ================ ========================================

The M8 pitch is 1/85 of the 272.43 um between the slice rows' middle
lines, so that a strap of each net lies 0.8 um from both lines. The top's
drop analysis takes a slice's current at the middle and ends of each of
its strap pins, and the distance from those points to the nearest stack
set most of the first mesh's drop. If the slice rows move, the pitch and
the first bump row must be worked out again.

The slice's figures rest on the memories' Liberty power and the allowances
above, so they are estimates. The same run reads 92.2 mW for a slice on
the testbench's workload.

Vt mix
------

LVT is the base flavour, for flops and the clock tree too. SLVT is used
where timing needs it (the re-reference loop, the entry select and the
spine hops first) and is held to 28% of the cells at each level.

Protocol models
---------------

The slice's miss handling was model-checked in Murphi before its RTL was
written, in a message model and a cycle-by-cycle pipeline model, both at
one set, two ways, two miss entries, one writeback buffer and one
pending-write slot, with three lines so that evictions occur. Their
checks, results, broken variants and the testbench case that each
counterexample became are in the protocol model notes, with what the models leave out. The rules
that the models needed are built as follows:

- a fill takes three consecutive slots and the middle one carries no
  request (see Fills);
- a tag hit wins over a matching miss entry, and a request that matched an
  entry released without a tag write (an error fill) goes to the retry
  queue, because that entry no longer takes targets;
- the in-flight miss bypass compares with the two requests ahead, one more
  than the models need;
- the pending-write check covers every victim in a writeback buffer,
  because an eviction takes its pending-write slot before its buffer;
- a released entry goes only to a queued miss whose line is neither cached
  nor outstanding, and other queued requests replay (see Retry queue);
- the victim's dirty bit passes the same two-deep bypass as the
  re-reference values;
- a replayed request leaves the queue only when it hits, merges or
  allocates, and the next one replays at once.

The notes also ask that a write error on a line that a flush left cached
make the line dirty again. The 1.0 RTL does not do that. The write is lost
and counted, and the line stays cached and clean, as the interface document
says for every write error in 1.0. Release 1.1 adds it (see Release 1.1).

Sizing parameter
----------------

``MISS_ENTRIES`` in ``l2pc_pkg`` sets the miss entries and pending-write
slots of a slice (10 planned, 4 to 12 accepted). Each entry brings a
256-bit fill buffer and its target list, so it sets most of the slice's
flop count. At 4 the block falls to about 200,000 cells from about 300,000
(estimates), and the miss rate a slice sustains falls to one every 62.5
cycles. The slice is instanced with no parameter override, so the value
is a package constant and every slice is the same.

At 10 the slice synthesizes to 25,537 cells with 7,523 registers and the
top to 42,566 with 17,180 (the synthesis reports of the run of record).
Routed, the design holds 320,331 placed cells besides fill, taps and macros
(``make cell-census`` in the run of record at commit 03e84fb), 7% over the
estimate of about 300,000:

=================== ============ ========= ==============
cells               slice        top       design
=================== ============ ========= ==============
registers           7,523        17,180    77,364
clock gates         135          151       1,231
clock buffers       829          1,433     8,065
hold delay cells    920          4,238     11,598
port buffers        817          1,194     7,730
repair buffers      4,014        13,977    46,089
other logic         17,871       25,286    168,254
placed, in all      32,109       63,459    320,331
=================== ============ ========= ==============

The design counts eight slices and the top. Most of the growth over the
synthesized cells is repair buffering on the long wires of the spine and
the slices' port edges. The hold delay cells were about 52,700 before the
scan chains were ordered leaf by leaf on the built clock tree (run record
"Hold delay cells and scan chain order").

RTL freeze
----------

The RTL is frozen as of commit b28f977, which the README names.
After it, a change to the RTL needs a reason from a report, a review or a
failing test, and the commit that makes the change names that reason.

=================================================  ==========================================
change after the freeze                            reason
=================================================  ==========================================
reset bypass as kit cells in ``l2pc_reset_sync``   sign-off ``crossings`` of the top: ``core_rst_n``
                                                   reached eleven reset copies in functional mode
assertions enabled from a unit's first reset       sign-off ``gatesim`` of the top: slice assertions
                                                   fired from random start states before the reset
                                                   had reached the slices
assertions enabled after eight cycles of reset     sign-off ``gatesim`` of the top at commit 05a9b44:
                                                   from one random start state the reset pipeline
                                                   gave slice 4 a low of a few cycles before the
                                                   real reset, which armed its credit assertion
write-error lines of errors that a clear of        the project's register-port test on 1.1's RTL:
``WR_ERR_COUNT`` dropped are skipped (release      a clear in the five cycles after a failed
1.2, ``eco/g1200_rtl.patch``)                      write's B transfer left the line registers
                                                   naming a line that the count had dropped
=================================================  ==========================================

The outline below joins the sign-off limits at the
freeze. It is derived from the measured areas at the 62% starting
utilization.

Slice outline
~~~~~~~~~~~~~

The slice's floorplan script takes the width from the bank rows and the
height from the synthesized area. Every flop becomes its scan twin right
after the floorplan, so the flops are counted at the twin's size.

============================================================== ==================
item                                                           value
============================================================== ==================
synthesized cells, flops at their scan twin's size             4,722 um2
macros: 16 x 8.36 x 42 + 33.25 x 46.8 + 8.36 x 28              7,408 um2
core area at 62%: (4,722 + 7,408) / 0.62                       19,565 um2
core width: 8 columns of 12.96 um                              103.68 um
core height: 19,565 / 103.68 = 188.7, up to the 2.16 um grid   190.08 um
core: 103.68 x 190.08                                          19,707.5 um2
die: 1.08 um margin on each side                               105.84 x 192.24 um
============================================================== ==================

The 2.16 um grid is a multiple of both the row height and the M4 pitch, so
the macros' pins stay on track. The two bank rows, the tag SRAM and the
register file stacked would need only 170 um, so the area sets the height.
The placed and routed slice then reads:

=================== ============ ================ =====================
stage               cell area    utilization      source
=================== ============ ================ =====================
floorplan           4,722 um2    61.6%            floorplan report
routed              5,513 um2    65.6%            ``runs/signoff.csv``
=================== ============ ================ =====================

The routed utilization counts the cells added by the clock tree, hold
repair and setup repair, (5,513 + 7,408) / 19,707.5. The plan estimated
5,200 um2 of cells and a 110 x 185 um slice. The column pitch of 12.96 um
makes the built slice narrower and so taller.

Die outline
~~~~~~~~~~~

Two constraints size the die. The south row and the spine under the notch
must fit in 0.5 H. The west column, three north-row slices, their two
channels and the strip by the notch must fit in 0.6 W. The width sum
counts the 2.16 um core margin and the slice halo on the notch side, and
the height sum only the margin at the south edge.

======================================================== ===============
item                                                     um
======================================================== ===============
slice                                                    105.84 x 192.24
west column                                              30.24
channel, 27 steps of 0.432 um, under the 12 um limit     11.664
strip: 12.096 of rows, 1.0 slice halo and 2.16 margin,   15.552
rounded up to 0.432
spine under the notch                                    40
======================================================== ===============

The 0.432 um step is common to the sites (0.054 um) and the M5 tracks
(0.048 um), so a slice placed on it keeps its M5 pins on the top's tracks.

- width: 2.16 + 30.24 + 3 x 105.84 + 2 x 11.664 + 15.552 = 388.8 um must
  be at most 0.6 W, so W is at least 648.0 um;
- height: 2.16 + 192.24 + 40 = 234.4 um must be at most 0.5 H, so H is at
  least 468.8 um and W = 1.5 H at least 703.2 um.

The height binds. W is rounded up to the 0.432 um step and H = W / 1.5 up
to the 0.27 um row, which gives a box of 703.296 x 468.990 um (329,839 um2,
263,853 um2 without the notch). The notch's inner corner is at 0.6 W
rounded up to the 0.432 um step and 0.5 H rounded down to a row, at
(422.064, 234.360), so the notch is 281.232 x 234.630 um. The south row
needs 2.16 + 30.24 + 5 x 105.84 + 4 x 11.664 = 608.256 um of the width,
and the scan pins go on the south edge east of it. Because the height
binds, the strip by the notch is 48.816 um wide rather than 15.552 um.
The north row sits against the north edge, so the spine is 80.19 um tall
west of the notch and 39.96 um under it (the notch's row rounding takes
the rest of the 40 um). Under the notch the core margin leaves 36.72 um of
rows for cells, while wires use the whole 39.96 um.

The plan estimated 663 x 442 um with a 30 um spine, where the width
bound. The taller slice and the 40 um spine that the route under the
notch needed turned that round.

Slices are placed at a pitch of 105.84 + 11.664 = 117.504 um from the
west column's east edge. The origins are lower-left corners:

========== ===================== ===========
slice      origin (um)           orientation
========== ===================== ===========
u_slice0   (32.400, 2.160)       R0
u_slice1   (149.904, 2.160)      R0
u_slice2   (267.408, 2.160)      R0
u_slice3   (384.912, 2.160)      R0
u_slice4   (502.416, 2.160)      R0
u_slice5   (32.400, 274.590)     MX
u_slice6   (149.904, 274.590)    MX
u_slice7   (267.408, 274.590)    MX
========== ===================== ===========

Release 1.1: write error during a flush
---------------------------------------

In 1.0 a flush step's write that DRAM answers with an error is lost. The
line stays cached and clean, so DRAM keeps the older data and nothing
writes the line again. Release 1.1 makes such a line dirty again, as the
protocol model notes asked. It is a functional ECO of the routed slice
(the architecture, section Release 1.1). The top's RTL, layout and pins
stay those of 1.0. Requests see no change: a hit answers in 9 cycles, the
ports take 4.0 requests a cycle and a slice 1.0, and a slice sustains a
miss every 25 cycles at 10 entries. The flush itself changes even without
write errors, in how long it takes, in the order of its writes and in how
often it writes a line that changes during the flush (see Flush without
write errors).

Behaviour
~~~~~~~~~

A slice writes a line for one of two reasons, as the victim of a fill (an
eviction) or in a flush step. A write response with ``BRESP`` 2 (SLVERR)
or 3 (DECERR) is an error.

============ ======== ==========================================================
write        response outcome
============ ======== ==========================================================
eviction     OKAY     slot freed, line in DRAM (as in 1.0)
eviction     error    write lost and counted (as in 1.0)
flush step   OKAY     slot freed, line in DRAM (as in 1.0)
flush step   error    line dirty again and the error counted if the line is
                      still cached when its re-dirty reads the tag row,
                      otherwise write lost and counted (1.0 always loses it)
============ ======== ==========================================================

A line that is dirty again is written once more by a later pass of the same
flush if one follows and reaches it, by the next flush or by its eviction,
whichever comes first. An eviction during a flush is still an eviction, so
an error on its write loses the line.

In 1.0 each flush step took the lowest set that held a dirty line, and a
slice was done when no dirty line was left. With re-dirty added to that
walk, a DRAM that fails every write would have the same line written
forever, and ``FLUSH_DONE`` would never rise (the plan review, row E1).
From 1.1 a slice walks forward over its lines in set and way order, one
pass at a time. A pass starts at set 0, way 0, and ends after set 63, and
the walk never goes back within a pass, so each line is written at most
once a pass.

A forward walk alone misses dirty lines made behind it (the plan review,
row E2). A request that was still in the slice's input buffer when the
flush began can update a line in a set that the walk has passed, and a
fill for an earlier miss can install a dirty line there. Such a write sets
a flag, and a pass that ends with the flag set is followed by another
pass from set 0. A re-dirty never sets the flag. A slice reports done after
a pass that ended with the flag clear, once nothing is left in its
pipeline, buffers, miss table or pending-write table.

Termination rests on the ports, which stay closed during a flush as in
1.0. Writing ``CTRL.FLUSH`` = 1 clears ``accept_enable`` in the top, and every
port's ``req_ready`` falls two cycles after the write. The top raises
``flush_q``, which reaches each slice as ``mem_flush``, only once the
ports and the router are empty (``port_empty``, ``router_idle``). From then
on a line can be dirtied only by a request that is already inside a slice
(its input register and buffer, pipeline and retry queue) or by the fill
of a miss that is already outstanding. A slice therefore makes at most one
pass more than it sees such writes during its flush, and a flush ends even
when DRAM fails every write. The first pass writes each dirty line once,
every write fails, and each re-dirty lands behind the walk or, if it lands
ahead, is written once more in that pass. The lines whose last write
failed are still dirty after the flush.

``WR_ERR_COUNT`` counts every write answered with an error, and
``WR_ERR_LINE_LO``/``HI`` keep the line of the first one since
``WR_ERR_COUNT`` was last written or the core was reset, as in 1.0. The
count takes an error from the DRAM port one cycle after its B transfer,
while its line comes from the slice's pending-write table and the spine
five cycles after the count. From release 1.2 the register file therefore
counts the errors whose line is still on its way, and a clear of the count
marks them, so that their lines are skipped when they arrive and the line
registers always name an error that the count holds. In 1.0 and 1.1 a
clear in those five cycles drops the error from the count and then records
its line. The
count mixes lines that were kept and lines that were lost (the plan
review, row E4). Suppose a flush of 100 dirty lines during which 3 writes
fail. Two of the three lines are still cached and become dirty again. The
third was replaced by a late fill before its re-dirty and is lost. The
count reads 3, and the registers cannot say which line was lost unless it
was the first. A second flush writes the two kept lines, but the third
line's updates are gone, and a second flush that ends with the count at 0
does not show that. A count of lost writes would need a change of the top,
so it stays outside this ECO (the design review, row F8).

From 1.1 ``STATUS.FLUSH_DONE`` means that every slice has ended its walk
and nothing is outstanding. It means that every update is in DRAM only if
``WR_ERR_COUNT`` did not rise during the flush. Both are ``core_clk``
registers in ``l2pc_regs``, so no clock crossing lies between them. The
count rises one cycle after a failed write's B transfer, while
``FLUSH_DONE`` needs the DRAM port to hold no write and no B response
(``dram_idle``) and every pending-write slot to be free, so it rises at
least five cycles after the last B transfer. Software that reads
``FLUSH_DONE`` as 1 and then reads the count sees every error of the
flush. Any rise means that at least one write failed and that its line may
be lost. Software that sees a rise can drop ``CTRL.FLUSH`` and set it again
to start another flush, which writes every line that is still dirty. The
interface document gives the procedure.

Flush without write errors
~~~~~~~~~~~~~~~~~~~~~~~~~~

Without write errors a flush writes the same lines as in 1.0 and leaves
the same data in DRAM, but the ports show three differences (the design
review, row F13).

The flush takes longer. A pass spends one cycle on each set without a
dirty line, where 1.0 went straight to the next dirty set, and one cycle
to start. On a cache with no dirty line ``FLUSH_DONE`` therefore rises 65
cycles later than in 1.0. A flush step still takes three cycles from issue
to the next step.

The order changes only for lines made dirty during the flush. Each slice
writes the lines that are dirty when its flush begins in order of set and
then way, as 1.0 did. A line made dirty behind the walk is written in the
next pass, after the rest of the current one, where 1.0 went back to it at
its next step.

A line that a request changes after its flush write is written once more
in the next pass, however many updates reach it before that pass does,
where 1.0 could write it again after each of them. A line that nothing
changes during the flush is written exactly once, as in 1.0.

Mechanism
~~~~~~~~~

The change is confined to the slice's pending-write table
(``l2pc_writeback``), its pipeline control (``l2pc_slice_pipe``), the
re-reference loop (``l2pc_rrip``) and the wiring between them
(``l2pc_slice``).

Pending-write slots
  Each slot gains two bits. ``slot_flush`` is written at every allocation
  from ``alloc_flush`` (``s4_flush``), 1 for a flush step and 0 for an
  eviction, so an eviction that takes a slot after a flush step used it
  never inherits the flush's mark. It is cleared when the slot's re-dirty
  is issued. ``slot_marked`` is set when the response to a slot with
  ``slot_flush`` is an error (``mem_wdone_error``), and the slot then stays
  valid instead of being freed. A marked slot still counts for allocation
  (``room``) and for ``empty``, so it holds off flush done. It is left out
  of the pending-line compares (``issue_match`` and ``head_match``): its
  write has been answered, so a miss to its line need not wait (the plan
  review, row E3). It still holds back a writeback buffer with a later
  write of its line, as 1.0's check stands, but only for the few cycles
  until its re-dirty issues, which waits for nothing. A first layout of the
  ECO that left marked slots out of that check too missed setup by 50 ps
  on the path from the buffer's slot to its credits, so the check keeps
  1.0's logic. ``write_done`` still pulses for a marked slot, which releases
  any miss that was already waiting for that write. Every error is
  reported on ``mem_werr_valid`` and ``mem_werr_line`` as in 1.0. An
  eviction's slot is freed on an error, as in 1.0.

Candidate
  A registered candidate (``redirty_valid``, ``redirty_id`` and
  ``redirty_set``) holds a marked slot whose re-dirty has not been issued.
  It is loaded whenever it is empty or its re-dirty issues, with the lowest
  slot that is marked and still carries ``slot_flush``. In the cycle in
  which a re-dirty issues (``redirty_take``), the issuing slot is taken out
  of that choice (``waiting[redirty_id]`` is cleared), and its
  ``slot_flush`` clears at the same edge. Each marking therefore gives
  exactly one re-dirty, and marked slots are re-dirtied one in each free
  issue slot. The assertion ``redirty_of_marked`` would fail on a second
  issue. The tag SRAM's address takes the re-dirty's set from these flops
  rather than through a select of ten slot lines, because that path
  already gains a priority level for the re-dirty. The plan review left its
  slack unchecked, so the ECO's timing is what covers it.

  The slot number travels with the re-dirty. At issue ``redirty_id`` goes
  into ``s3_entry`` and the slot's line (``redirty_line``, selected by the
  registered ``redirty_id``) into the stage-3 record, away from the
  address path. ``s4_entry`` follows, and at stage 4 it names the slot to
  free (``redirty_free_id``). The candidate may have been reloaded by
  then, so the slot to free is never taken from it.

Re-dirty operation
  A re-dirty is issued when the candidate is valid, the reset sweep is
  done and no fill or flush step holds the slot. It goes ahead of installs,
  flush steps, replays and new requests, and it does not wait for
  writeback room, because it takes neither a buffer nor a slot. Marked
  slots count against room, so a re-dirty that waited for room could be
  blocked by the slots it is meant to free. A re-dirty never takes the
  middle slot of a fill, the fill's tag-write slot or a flush step's second
  slot. The tag SRAM's output must hold the row that the fill or step read
  until its stage 4 has taken the address of the line to write back. The
  fill's tag write then rebuilds the row from that held output, and its
  slot uses the SRAM's port.

  After a B transfer with an error at edge T, the top passes the response
  to the slice at T+1, the slice registers it at T+2 and marks the slot at
  T+3, and an empty candidate loads at T+4. The re-dirty then reads the
  tag row at T+5 at the earliest. A fill that has just started holds it
  back by up to two cycles, and each other marked slot of the slice that
  goes first by one. The interface document gives the resulting bound.

  The re-dirty reads the tag row and the register-file row of its set like
  a lookup. The loop compares the tag row with the line's tag and on a hit
  sets that way's dirty bit and nothing else. No re-reference value
  changes, nothing is answered, and no event goes to the tenant policy. The
  new row goes through the two-deep same-set bypass like an update's, so a
  request, fill or flush step right behind the re-dirty sees the bit. Its
  path through the loop is that of an update hit, a tag compare and an OR
  into the dirty bits. The line counts as still cached if its tag is in the
  set at the re-dirty's tag read. If it was evicted or replaced before
  that, the write is lost.

  A line that was evicted after its flush step cannot be fetched and
  installed again before its re-dirty reads the tag row. The fetch waits
  for the flush write's response, because the miss matches the slot while
  it is not yet marked (``issue_match``, then ``wait_write`` in the miss
  table), so its read leaves no earlier than the edge that marks the slot.
  From the next edge the candidate stays valid until every marked slot has
  issued, and no install issues while it is (``maintenance_ok`` needs
  ``redirty_valid`` low). A re-dirty that finds its line therefore finds
  the copy whose write failed, never a copy read back from DRAM (the
  design review, row F17).

  The slot is freed when the re-dirty leaves the loop at stage 4, hit or
  miss. Until then the slot stands for the re-dirty in ``room`` and
  ``empty``, and from then on the dirty bit is in the loop's flops.

Loop, tag SRAM and register file
  The loop gains two stage-3 inputs, both registered at issue:
  ``s3_redirty`` (``op_redirty``) and the flush step's way mask
  ``s3_ways`` (``op_ways``). Three inputs that it had in 1.0 take new
  sources: ``op_set`` (``s3_set``, now also from ``redirty_set`` and the
  walk's set), ``op_tag`` (the re-dirty's line in the stage-3 record) and
  the tag row, which the tag SRAM now also reads for re-dirties and at the
  walk's set. Inside the loop four functions change: a tag compare for the
  re-dirty (``redirty_match``), the way mask in the flush candidate, the OR
  of ``redirty_match`` into the next dirty bits, and the re-dirty in the
  write flag (``near_valid``). The loop's flops ``near_dirty``,
  ``near_valid``, ``pick_dirty``, ``pick_way`` and ``way_index`` therefore
  compute new functions.

  At the tag SRAM and the register file the read enable (``tag_read``) and
  the read address (``tag_addr``) gain the re-dirty and the walk. The
  register file's write enable and write data come from ``near_valid``
  and ``near_dirty``, so they gain the re-dirty's dirty bit and the flush
  step's masked pick. The write address (``state_set``) follows
  ``op_set``. The ECO's equivalence check must compare all of them, that
  is the whole patched slice and not only the new flops (the design
  review, row F14).

Flush walk
  A 9-bit pointer (``walk_set``, 6 bits, and ``walk_way``, 3 bits), a busy
  bit ``walk_busy`` (a pass is on) and an again bit ``walk_again`` replace
  1.0's search for the lowest set with a dirty line. The slice registers
  ``mem_flush`` as ``flush_request``. A core reset sets the pointer to set
  0, way 0, busy to 0 and again to 1, and the walk holds these values in
  every cycle in which ``flush_request`` is 0. A pass therefore starts only
  while the flush is requested, and dropping ``CTRL.FLUSH`` ends a pass at
  once, wherever the pointer is. A step that was already issued completes,
  and its write goes out as usual.

  A pass starts in a cycle with ``flush_request`` 1, busy 0 and again 1.
  At that edge busy is set, the pointer goes to set 0, way 0, and again
  takes the value of ``dirty_write`` in that cycle. A dirty-bit write in
  that cycle thus wins over the clear, and this is the only place where
  again clears.

  The summary's bit of the pointer's set is kept in a flop of its own
  (``walk_dirty``), loaded from the next pointer and the next summary, so
  that the 64-way select is not on the issue path. The first layout of the
  ECO, which selected it at issue, missed setup by 57 ps from ``walk_set``
  through ``issue_flush`` and the request select to the line compares. The
  assertion ``walk_dirty_follows`` holds it equal to
  ``set_dirty[walk_set]``.

  At the pointer's set, if the per-set dirty summary (``set_dirty``, as in
  1.0) shows no dirty line and no step is in flight, the pointer moves to
  the next set, one set a cycle. Otherwise a flush step is issued. It picks
  the first dirty way at or after the pointer's way through the way mask,
  which is decoded from the way pointer at issue. A step issued in cycle c
  reads the tag row and the register-file row at the end of c, passes the
  loop in c+1 and is in stage 4 in c+2. At the end of c+2 the pointer
  moves, to way v+1 when the step found way v below 7, and otherwise to way
  0 of the next set, and ``set_dirty`` takes the step's write at the same
  edge. Until then no other step issues (``issue_flush`` needs no step in
  stage 3 or 4 and the slot sequencer idle) and the pointer stays
  (``walk_next_set`` needs ``flush_in_flight`` low), so one step at most is
  in flight, and the next step can issue from c+3 with both the new
  pointer and the new summary. A step that finds no dirty way at or after
  the way pointer moves the pointer to the next set. That happens when the
  set's only dirty lines lie behind the way pointer.

  Busy clears at the edge at which the pointer leaves set 63. In the next
  cycle a new pass starts if again is set. Otherwise the walk waits with
  the pointer at set 0, and a dirty-bit write in any set sets again and
  starts another pass.

  During a pass, again is set by a dirty-bit write other than a re-dirty
  (``dirty_write``: an update or invalidate hit, or a fill that installs a
  dirty line) whose set is at or behind the pointer's set in the write's
  stage-4 cycle. ``set_dirty`` takes the write at the end of that cycle,
  while the walk may leave the pointer's set in the same cycle on the old
  summary, so the pointer's own set counts as behind. A write ahead of the
  pointer needs no flag, since the pointer moves one set a cycle at most
  and reads the new summary when it gets there.

  A re-dirty never sets again. Its bit reaches the same-set bypass at its
  stage 3 and ``set_dirty`` at the end of its stage 4. The walk writes the
  line once more in the same pass only if, in the re-dirty's stage-4
  cycle, the pointer is below the line's set, or is in the line's set at
  or before its way and does not leave the set in that cycle. Every step
  of that set is then issued after the re-dirty and sees the bit through
  the bypass. In any other case the line stays dirty until the next pass,
  flush or eviction. For example, if the pointer is at set 20, way 0 in
  that cycle and no other line of set 20 is dirty, the walk leaves set 20
  on the old summary, and the line waits.

Flush done
  ``mem_flush_done`` is registered from the flush request (``mem_flush``
  and ``flush_request``), no pass on, again clear, nothing in the pipeline
  (re-dirties included), the input buffer and retry queue empty, the miss
  table idle and the writeback side empty (marked slots included). The 1.0
  term for no dirty line is gone. The top forms ``STATUS.FLUSH_DONE`` from
  the slices' done as in 1.0.

  When ``CTRL.FLUSH`` is written 0, the top's ``flush_done`` falls at the
  next edge, ``flush_q`` too, ``mem_flush`` reaches the slices one spine
  register later, and each slice's walk takes its reset values at the
  fourth edge after the write. The next register write lands at least six
  ``cfg_clk`` cycles later, because each access passes both synchronizers
  of the bridge, so a drop of ``CTRL.FLUSH`` followed by a new write of 1
  always reaches every slice and restarts its walk from set 0. A
  ``FLUSH_DONE`` read after that write belongs to the new flush.

Core reset
  A core reset clears the slots and their marks, the candidate and the walk
  (set 0, way 0, busy 0, again 1). The register file ``l2pc_regs`` and the
  top's flush control are reset by the core reset only, so it also clears
  ``CTRL.FLUSH``, ``WR_ERR_COUNT``, the line registers and ``flush_done``.
  The flush is over, and ``FLUSH_DONE`` stays 0 until ``CTRL.FLUSH`` is
  written 1 again. A re-dirty not yet done is dropped. Nothing is lost by
  that beyond what the reset loses anyway, since it discards every cached
  line, dirty ones too.

  The walk does not wait for the reset sweep, and it need not. ``set_dirty``
  is reset to 0, so a flush requested during the sweep finds no dirty set,
  and flush steps and re-dirties issue only after the sweep
  (``sweep_done``).

  As in 1.0, the core reset is also the reset of the AXI link, and DRAM
  drops every transaction outstanding at it. ``axi_bready`` is 0 during the
  reset (``link_up``), and no B response of a write issued before the reset
  arrives after it, so a slot used again after the reset never receives
  the response of an older write. The block relies on that rule and does
  not check it. A stale B response would free a new write's slot early, or
  mark it if the new write were a flush step's.

Register-port reset
  ``CTRL.FLUSH``, ``STATUS.FLUSH_DONE`` and the error registers are
  ``core_clk`` registers, and neither the flush request nor the write-error
  event crosses a clock. A register-port reset alone clears only the
  bridge's ``cfg_clk`` side, so a flush goes on, the counts keep their
  values and ``FLUSH_DONE`` rises as it would have. A write of ``CTRL``
  that the reset cuts short has been performed on the core side or has
  not, as for any register.

Outcomes on one set, line or slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the table, X is a line whose flush write failed and R is its re-dirty.
"After R" means issued in a later slot than R. The last column names the
bench run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - meets
     - case
     - outcome
     - bench run
   * - fill
     - a fill for X's set issues its first slot after R
     - The fill's victim choice sees X dirty, through the bypass if it is
       one or two slots after R. If X is the victim it is written back as
       an eviction, and an error on that write loses it. Otherwise X stays
       dirty.
     - ``redirty_install_same_set``
   * - fill
     - the error response for X and an install for X's set reach the slice
       in one cycle
     - The install can issue before R, which issues only once the
       registered candidate holds X's slot. If the install picks X as its
       victim, X is clean (its flush step took the dirty bit) and is
       replaced without a write. R then misses and the write is lost. If
       the install picks another way, R reads the row that the fill wrote
       and sets X dirty.
     - ``redirty_install_same_set``
   * - fill
     - R and the slots that a fill or flush step holds
     - R never takes them. It waits and issues in the next free slot.
     - not run
   * - fill
     - X is evicted and fetched again before R
     - The fetch waits for X's flush write to be answered, and from the
       edge after the slot is marked no install issues until R has. R
       misses, and the write is lost. The new fetch reads the data from
       before the failed write.
     - ``redirty_miss``
   * - eviction
     - X is updated after its flush step and evicted before R
     - The eviction writes X with the update. An error on that write loses
       X and is counted too. R misses.
     - not run
   * - eviction
     - an eviction's write fails during a flush that also has flush write
       errors
     - The eviction's line is lost and the flush lines are kept. The count
       holds both.
     - ``evict_write_error``
   * - flush step
     - X is behind the pointer when R sets it, which is the usual case,
       since the walk passed X when it wrote it
     - X stays dirty after the pass. A later pass writes it if again is
       set, otherwise the next flush or its eviction does.
     - ``flush_write_error``
   * - flush step
     - R lands in a later pass while the pointer has not yet passed X
     - X is written again in this pass if the pointer is below X's set in
       R's stage-4 cycle, or in X's set at or before X's way and staying
       there. If the pointer leaves X's set in that cycle, X waits for the
       next pass, flush or eviction.
     - ``redirty_walk_leaves_set``
   * - flush step
     - a step on X's set issues after R while the way pointer is at or
       before X's way (a later pass)
     - The step sees X dirty, through the bypass if it is one or two slots
       after R, and writes it again in this pass with a new slot.
     - not run
   * - flush step
     - every write of the flush fails
     - Each line is written once a pass and made dirty again behind the
       pointer. The flush ends with the lines dirty, and ``WR_ERR_COUNT``
       equals the number of failed writes.
     - ``flush_all_errors``
   * - flush step
     - a step of a later pass writes X again while X's old slot is still
       marked (X was updated after its first flush step)
     - The new write is not held by the marked slot. R then sets X dirty
       even if the new write succeeds, which costs one extra write later.
     - not run
   * - flush step
     - a fill installs a dirty line, or a buffered update hits, at or
       behind the pointer (no re-dirty involved)
     - Again is set and another pass writes the line. A core reset after
       ``FLUSH_DONE`` loses nothing.
     - ``flush_late_dirty``
   * - miss
     - a miss to X (evicted) while X's slot is marked
     - The miss does not wait for the slot and reads X at once. DRAM
       returns the data from before the failed write. R misses and the
       write is lost.
     - ``redirty_miss``
   * - miss
     - a miss to X that was already waiting for X's flush write when the
       error came back
     - ``write_done`` releases it and its read goes out. R misses, because
       X is not cached, and the write is lost.
     - ``redirty_miss``
   * - miss
     - the retry queue's head for X takes a released entry while X's slot
       is marked
     - The hand-over's pending-write check leaves the marked slot out, so
       the new entry does not wait.
     - not run
   * - request
     - an update or invalidate hit to X one or two slots before or after R
     - Both reach the row through the bypass, and X ends dirty with the
       update. The update sets again if X's set is at or behind the
       pointer during a pass.
     - not run
   * - request
     - a lookup hit in X's set one or two slots before or after R
     - R writes back the values it read, through the bypass, so the
       lookup's promotion is kept. R sends no response and no policy event.
     - not run
   * - slot
     - a flush slot's write fails
     - The slot is marked and stays taken until R leaves the loop.
     - ``flush_write_error``
   * - slot
     - all ten slots are marked at once
     - There is no room, so fills and flush steps wait. The re-dirties need
       no room and free the slots, one in each free issue slot.
     - ``redirty_all_slots``
   * - slot
     - a new write takes the slot that R has just freed
     - The slot can be allocated again once R has left the loop. Its AXI
       ID has no transaction outstanding, because the old write was
       answered.
     - ``redirty_all_slots``
   * - slot
     - a flush slot's write fails after ``CTRL.FLUSH`` was dropped before
       ``FLUSH_DONE``
     - The slot keeps ``slot_flush``, so X is made dirty again with no flush
       on. No pass starts.
     - ``redirty_miss``, ``abandoned_flush``
   * - slot
     - a core reset while a slot is marked or R is in the pipeline, then
       an access in the first cycle after the reset
     - R is dropped, and the reset clears the cache, the count and
       ``CTRL.FLUSH`` as any core reset does. The access waits for the
       sweep, as after any core reset, and misses.
     - ``redirty_reset``

No run covers the cases marked not run yet. Those on one set that depend
on the exact slot (a fill, flush step or request next to R) are the
subject of the 1.1 pipeline model.

Protocol models of 1.1
~~~~~~~~~~~~~~~~~~~~~~

Two models of 1.1 stand beside those of 1.0 (the protocol models, section
Release 1.1; ``make model``). The message model (two sets of two ways, two
pending-write slots, one miss entry, one request in flight, any write
allowed to fail) checks that a flush ends, as a bound of one pass more than
the updates already inside the slice at the flush request, and as the
liveness of done, that an error-free flush loses no update, and that no
message arrives that a state does not expect (3,099,040 states). The
pipeline model puts a re-dirty into its issue slot beside a fill and a
flush step on one set with the two-deep bypass (17,716,887 states). Both
pass, and each of their sixteen broken variants is caught. They found no
case against the mechanism. They fixed six rules that the RTL follows:
installs wait for a pending re-dirty, a marked slot still releases the
misses that waited for it, a re-dirty never waits for writeback room,
"again" comes from the same register-file write that updates the per-set
dirty summary, the candidate skips the slot that issues at the edge it
loads, and the re-dirty's result is flagged as a register-file write so
that both bypasses carry it. The message model also gave a rule for
software: a flush abandoned before done can leave a failing write whose
error the next round's clear of the count hides (the interface, section
Write errors during a flush). The bench run ``abandoned_flush`` replays
that trace.

RTL change
~~~~~~~~~~

The RTL change is the patch ``eco/rtl.patch``, which ``make eco-rtl``
applies to a copy of ``rtl/`` in ``build/eco/rtl``. ``rtl/`` stays as it
was frozen for 1.0, so make still rebuilds the 1.0 database from it, and
the ECO starts from that database. The testbench change is
``eco/tb.patch``, applied the same way by ``make eco-tb``. The RTL patch
adds one assertion, ``redirty_of_marked``, which requires that a re-dirty
issues only from a valid candidate whose slot is marked and still carries
``slot_flush``.

The ECO synthesizes the patched RTL and copies into the routed slice the
fan-in cones of the changed registers and of the changed macro inputs
(the tag SRAM's and register file's address, enables and write data).
Copying only register cones would miss the macro inputs. The plan review
(row E6) wanted the change to enter the loop only at decoded stage-3
flops, so that the loop would not be placed again. As built, it also
changes the functions of the loop's own stage-4 flops (see Loop, tag SRAM
and register file), and the ECO's plan lists ``near_dirty``,
``near_valid``, ``pick_dirty``, ``pick_way`` and ``way_index`` among its
changed endpoints. The ECO keeps every gate of the layout that it can
match to the new netlist, so the loop's cells stay where they are and the
gates of the changed functions are added beside them. The loop's timing
after the ECO is read from the routed slice like the rest. New cells are
placed in
free space without moving any other cell, new flops become scan flops on
the nearest chain, and only the changed nets are routed again. The
slice's outline, pins, macros, grid and clock tree stay, apart from new
flops on existing leaves.

ECO netlist step
~~~~~~~~~~~~~~~~

No tool computes a functional patch for us, so the ECO pairs the nets of the
synthesized patched RTL with those of the routed 1.0 slice
(``scripts/eco_netlist.py``). Registers, memories, clock gates and ports pair
by name. Gates cannot: synthesis maps unchanged logic differently once the
RTL changes (the reset select, for one, came out as an AO21 in 1.0 and an OR2
in 1.1), and structural matching reused only 13% of the new gates. We
therefore simulate both netlists for twelve cycles from drawn states, with
the patched netlist setting the states, and pair nets whose values and
support agree. Simulation only proposes a pair. Each one, and each register
or macro input that looks unchanged, is proved by SAT sweeping of a miter,
and a pair without a proof counts as different. An endpoint whose source
differs from the layout's is changed, and the unpaired gates of its fan-in
cone are added. Layout cells left without loads are removed. A new pin on a
layout net takes the copy in that net's buffer tree whose driver is nearest,
so the tree's source does not gather the new loads (delay cells are left
alone). New registers become scan flops (SDFHx1), clocked from the leaf of
their own clock root with the nearest register, and each is stitched into
the scan link whose flop is nearest.

The edited netlist is checked twice before layout: a random screen of 300
cycles against the patched netlist (``scripts/eco_verify.py``) and the
formal check against the patched RTL (``make slice-equivalence`` on the
ECO's netlist). The plan of the run is in ``build/l2pc_slice_eco/plan``:

======================================  ======
Netlist step (``make eco-plan``)        Count
======================================  ======
Changed register and macro inputs       413
Cells added (gates, ties, 54 flops)     3,651
Layout cells removed as dead            2,665
======================================  ======

The change is larger than the few registers of the mechanism suggest. A
re-dirty takes its slot ahead of requests, so the select of the issued
request changes, and with it the line compared against the miss table and
the pending writes (about 1,200 of the added cells), the stage-3 record
and the buffer pointers. A rewiring ECO that moved only the select's loads
would cut this to roughly half. It is not built.

ECO placement and routing
~~~~~~~~~~~~~~~~~~~~~~~~~

Every 1.0 cell is locked while the new cells are placed. Legalized at their
rough places, the new cells crowd the address logic between the register
file and the tag SRAM's pin channel, and the incremental route of the
changed nets left an overflow of 10,483 and about 100,000 router
violations. Global placement now spreads them first, with every 1.0 cell a
blockage, at a target density of 0.65 (overflow 268). The new logic is then
repaired on placement estimates with every 1.0 cell held (a first layout
repaired only after routing still missed setup by 819 ps, as most repair
rounds on the routed layout could not route their cells). The changed nets are
routed incrementally, and a second detailed route goes on from the first's
wires where violations are left.

ECO targets
~~~~~~~~~~~

The ECO's own targets are goals of the ECO sign-off configurations. They
were set from the netlist step's plan above, before the layout run of
record:

================  =======  ====================================================
Figure            Slice    Reason
================  =======  ====================================================
cells_moved       0        every 1.0 cell keeps its place
cells_resized     0        repair works on new cells only
cells_added       4,020    the plan's 3,651 and a tenth more for repair buffers
cells_removed     2,665    exactly the plan's dead cells
nets_rerouted     16,675   half of the slice's 33,350 nets
================  =======  ====================================================

The top is not touched: cells added, removed and resized each have a limit
of 0. Its [frozen] table compares 1.0's final netlist (ports, every cell and
connection, clock tree and logic), because its DEF is 1.0's final DEF
itself, which sign-off refuses as a start. The figures of moved cells and
rerouted nets need a layout as the start, so the top has no goal on them.

The 1.2 GHz grade
-----------------

The controller's next product pairs the block with DDR5-4800, whose DFI
clock at 1:2 is 1.2 GHz. Release 1.2 is a grade of release 1.1 for that
clock. Every port sees 1.1's function in every cycle, but for the mended
write-error line registers below, and the block drops into the same chip
floorplan. The top keeps its outline, pins and pin
order, and each slice keeps its outline, its 17 SRAMs and its register
file, 136 SRAMs and eight register files in all. The grade is a new
implementation from synthesis to GDS, not an ECO, and 1.0 and 1.1 stay
buildable from the same checkout.

The grade's RTL and testbench are those of 1.1 (``rtl/`` and ``tb/`` with
``eco/rtl.patch`` and ``eco/tb.patch``), both locked, with the grade's own
patches ``eco/g1200_rtl.patch`` and ``eco/g1200_tb.patch`` applied after
them to copies under ``build/g1200/``. The RTL patch changes only the
register file's write-error line registers, which in 1.0 and 1.1 could name
a line whose error a clear of ``WR_ERR_COUNT`` had dropped (see Release
1.1: write error during a flush, Behaviour, and the interface, section
Write errors during a flush). The testbench patch adds the run part that
shows it. Any further patch for timing moves logic between the same
registers where it can, never changes what a port sees in any cycle, and
names the report that asked for it. The grade's netlists are proved equal
to the grade's RTL.

The grade has its own constraints in ``constraints/g1200/``, its own flow
targets in ``g1200.mk``, which build into ``build/g1200/``, and its own
sign-off configurations ``l2pc_slice_g1200`` and ``l2pc_top_g1200``. Their
locked limits differ from 1.1's only in the period and the SRAM power given
below. The figures of this section up to As built are estimates, 1.1's
records worked through at the new period. As built gives the grade's own
runs.

Clocks
~~~~~~

===================== ================================ ================================
item                  release 1.1                      grade
===================== ================================ ================================
``core_clk``          909 ps (1.1 GHz)                 833 ps (1.2 GHz)
uncertainty           27 ps setup and 8 ps hold on     unchanged
                      ``core_clk``, 150 ps and 8 ps on
                      ``cfg_clk``
``cfg_clk``           5 ns (200 MHz)                   unchanged
scan shift            both clocks at 10 ns             unchanged
corners and derates   as in Clocks and constraints     unchanged
===================== ================================ ================================

The period of 1.2 GHz is 833.3 ps, and we round it down to 833 ps, as 1.0
rounded 909.1 ps down to 909 ps. Every register-to-register path on
``core_clk`` loses 76 ps. The bounds on the bridge's crossings and on the
reset pins are one ``core_clk`` period, so they become 833 ps. The minimum
reset of 40 ns now takes 49 ``core_clk`` cycles, since 48 come to
39.98 ns. Its derivation in Resets
still comes to about 30 ns, because the ``cfg_clk`` side of the bridge sets
it.

Port budgets
~~~~~~~~~~~~

The lookup and DRAM budgets stay the same in picoseconds, because they are
wire across the die and to the neighbour, which does not get shorter with
the clock. The block's side of each port therefore takes the whole 76 ps.
As in Clocks and constraints, the inside is the period less the outside
delay and the setup uncertainty.

================== ================= ============================== ==============================
interface          outside (delay)   inside at 909 ps               inside at 833 ps
================== ================= ============================== ==============================
lookup ports       455 ps            909 - 455 - 27 = 427 ps        833 - 455 - 27 = 351 ps
DRAM port          364 ps            909 - 364 - 27 = 518 ps        833 - 364 - 27 = 442 ps
register port      2.25 ns           5,000 - 2,250 - 150 = 2,600 ps unchanged, on ``cfg_clk``
================== ================= ============================== ==============================

Note that the uncertainty comes off too. The period less the delay alone,
378 ps and 469 ps, overstates what is left inside by 27 ps.

Slice boundary
~~~~~~~~~~~~~~

The slice's port budgets are shares of the period, so both sides of a
slice interface shrink. At 833 ps the top's side (its register, the spine
or channel wire and the slice's pin) gets 60%, 499.8 ps, and the slice
keeps 40%, 333.2 ps, against 545.4 ps and 363.6 ps at 909 ps. A path across
the boundary therefore loses 45.6 ps on the top's side and 30.4 ps inside
the slice, the 76 ps between them.

The 60/40 split is our own choice, and only the flat path from register to
register is real. Flat timing across both levels is therefore a target of
the grade, like each level's own timing. In 1.1 the worst flat path across
a slice boundary kept +82.9 ps at SS in functional mode, which leaves about
+6.9 ps at 833 ps, the smallest margin of the grade. A slice interface's
budget may be re-split from the top's measured side towards the slice, but
only inside that interface's flat margin. Every picosecond given to the
slice is taken from the top, which must still close its side after the
slice is frozen.

Paths at 833 ps
~~~~~~~~~~~~~~~

1.1's sign-off timing at SS, with 5% OCV, gives the size of the job. A path
inside one level loses 76 ps, and a path from or to a slice port 30.4 ps.
The estimates below take that off 1.1's slack.

.. list-table::
   :header-rows: 1
   :widths: 36 13 13 38

   * - path
     - 1.1 at 909 ps
     - estimate at 833 ps
     - what limits it in 1.1
   * - flat, worst path across a slice boundary
     - +82.9 ps
     - +6.9 ps
     - it loses the whole 76 ps
   * - slice, fill port ``mem_fill_id`` to the miss table's entry state
     - +5.6 ps
     - -24.8 ps
     - 12 cells after the port, which the install select also reads
   * - slice, fill port to the clock gates of a miss entry's fill words
     - +6.1 ps
     - -24.3 ps
     - the gates are clocked about 100 ps ahead of their flops
   * - slice, re-reference loop, ``s3_record`` to ``near_valid``
     - +30.3 ps
     - -45.7 ps
     - the re-dirty's tag match joins the loop's write flag
   * - slice, tag SRAM address and enables
     - +24.5 ps
     - -51.5 ps
     - the install select with the re-dirty's priority
   * - slice, tag SRAM to the loop's flops
     - +136.9 ps
     - +60.9 ps
     - see Re-reference loop at 833 ps
   * - slice, entry SRAM to the response register
     - +152.7 ps
     - +76.7 ps
     - see SRAM read cycle
   * - top, lookup input to its port register
     - +49.0 ps
     - -27.0 ps
     - seven cells between the pin and the register
   * - top, ``req_valid`` to the skid buffer's clock gate
     - +57.6 ps
     - -18.4 ps
     - the gate is clocked about 135 ps early
   * - top, each spine hop
     - at least +59.1 ps
     - at least -16.9 ps
     - see Spine at 833 ps

The slacks are those of 1.1's run of record (its worst paths, the ECO's
path report and flat timing), except the two SRAM reads, which are 1.0's
(see SRAM read cycle).

The first job of the grade is to count, at each level, the endpoints of
1.1's sign-off timing that keep less than their loss (76 ps, or 30.4 ps at
a slice port), sorted by cause, against the SLVT headroom below. We then
try the levers in this order:

1. synthesis at 833 ps with SLVT where a path needs it, up to the cap at
   each level;
2. clock gates placed and clocked late enough for their enables, either
   cloned for each cluster of flops or with the tree built so that a gate's
   clock pin is not far ahead of its flops;
3. a re-split of a slice interface's budget from its measured top side,
   inside the interface's flat margin;
4. the re-dirty's tag match and the issue select placed beside their
   flops;
5. only then, RTL restructuring of the loop's write flag or of the issue
   select, as a patch of the kind described above.

Re-reference loop at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop's one-cycle update with its two-deep same-set bypass is a
requirement, and it stays one cycle. The budget of the section
Re-reference loop no longer fits at 833 ps:

===================================================== ========== ==========
item                                                  909 ps     833 ps
===================================================== ========== ==========
tag SRAM clock-to-output, 218 ps derated by 10%       240        240
17 gates at about 32 ps each, SLVT at SS              545        545
arrival                                               about 785  about 785
required: period less 27 uncertainty and flop setup   about 855  about 779
===================================================== ========== ==========

The built loop is shallower than 17 gates, though. Its path from the tag
SRAM arrives at 699 ps and keeps about +61 ps at 833 ps, so the SRAM read
is not where the work lies. 1.1's worst end of the loop starts at the
stage-3 record (``s3_record``) and ends at the write flag ``near_valid``,
which the re-dirty's tag match joins. It keeps +30.3 ps at 909 ps and about
-46 ps at 833 ps. The levers above aim at it and at the issue select into
the tag SRAM's address.

SRAM read cycle
~~~~~~~~~~~~~~~

The kit's Liberty gives the three memories (``fakeram7_256x32``,
``fakeram7_64x256`` and ``fakeregfile_64x64``) the same figures at every
input slew and load: 218 ps from the clock to the read data, 50 ps of setup
on every input and a minimum period of 157 ps. The models are typical only
(0.7 V, 25 C), so timing derates the access to 240 ps, as before, and every
figure that rests on it is an estimate. None of these depends on the
period, so the derated read now takes 29% of the cycle instead of 26%.

=========================================== ========= ============ =============
read, at SS                                 arrival   slack 909 ps slack 833 ps
=========================================== ========= ============ =============
entry SRAM to the response register         711.7 ps  +152.7 ps    about +77 ps
tag SRAM to a re-reference value flop       699 ps    +136.9 ps    about +61 ps
=========================================== ========= ============ =============

Both figures are 1.0's, the entry read from the run of record and the tag
read from the routed slice of the section Re-reference loop. The ECO of 1.1
moved no cell of 1.0 and routed again only the nets near its change, so we
take them for 1.1 as well. The entry select still takes its select lines
from the loop's flops a cycle ahead, and the read cycle needs no stage at
833 ps. The tighter end is at the SRAMs' inputs. The tag SRAM's address
and enables must arrive 50 ps before its clock, and they keep about
-51.5 ps (see Paths at 833 ps).

Spine at 833 ps
~~~~~~~~~~~~~~~

``SPINE_STAGES`` stays 1, and the hit latency stays 9 cycles. Each way, the
path between the west column and the farthest slice is two hops of about
280 um, with the slice's spine registers held halfway. In 1.1's sign-off of
the top the five worst setup paths at SS all start at the lookup ports, down
to +59.1 ps, so every hop keeps at least that at 909 ps and at least
-16.9 ps at 833 ps. In 1.0's first placement the hop at edge 8, from a
spine register to a merge queue's clock gate, was the worst at -31.3 ps.
A second spine stage would ease the wire, but it adds a register each way
and makes the hit latency 11 cycles, which changes what the ports see. It
is not open to the grade, and every hop must close at one stage at 833 ps.
The credits and merge queues stay as they are, since they follow
``SPINE_STAGES``.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Nearly all of the block's power is switching power, which grows with the
clock, so it rises by 909 / 833 = 1.091, about 9%. The SRAM allowances
rise the same way, to 1.64 mW an entry SRAM and 4.37 mW a tag SRAM, active
every cycle (1.5 and 4 mW scaled and rounded up), and the grade's limits
give these figures to the sign-off power analysis. A slice's bank rows then draw
16 x 1.64 = 26.2 mW, about 3.0 W/mm2, and the SRAMs of the eight slices
take 8 x (26.2 + 4.37) = 245 mW. The static drop is that current through
the same grid, so it rises by the same factor:

============================ ============ ================================ ======
figure                       release 1.1  grade, estimate                  limit
============================ ============ ================================ ======
slice power, workload        92.6 mW      92.6 x 1.091 = 101 mW
block power, top's sign-off  755.6 mW     755.6 x 1.091 = 825 mW
slice static drop, VDD       0.244%       0.244 x 1.091 = 0.27% (1.87 mV)  0.5%
top static drop, VDD         1.53%        1.53 x 1.091 = 1.67% (11.7 mV)   2.0%
============================ ============ ================================ ======

The figures of 1.1 are those of its run of record. Leakage does not rise
with the clock, so the estimates are a little high. The VSS drops are lower
at both levels and scale the same way. Both levels stay inside their
shares of the 2.5%, so the grade keeps 1.0's grid and bumps.

SLVT and hold
~~~~~~~~~~~~~

SLVT stays at most 28% of the cells at each level, and in the grade it is
the main budget. 1.1's final layouts hold 7,232 SLVT cells of 33,278 in a
slice (21.7%) and 2,713 of 63,459 at the top (4.3%). At those cell counts
the cap leaves room for about 2,000 more SLVT cells in a slice and about
15,000 at the top. ``scripts/check_slvt_share.tcl`` measures the share on
each final layout of the grade.

Hold does not depend on the period, and neither does the
spread of the port registers around their mean arrival (24.3 ps in 1.1,
against 5% of the period, now 41.65 ps). More SLVT makes short paths
shorter, though, so the grade's hold delay cells are counted by ``make
g1200-hold-cells`` and compared with 1.1's 897 in a slice and 4,238 at the top.

The outline stays that of 1.0, which was sized for 62% starting
utilization from 1.0's synthesized areas (see RTL freeze). The grade's
cells will take somewhat more area, and the slice's floorplan check reports
the placed utilization against its band of 56% to 70%.

Clock-path slew
~~~~~~~~~~~~~~~

Sign-off holds the registers' clock pins to 60 ps at TT, and says nothing
about the tree's own cells or the memories' clock pins. A production SDC at
1.2 GHz limits every pin of the clock network, so the grade's constraints
set ``set_max_transition -clock_path 60 [all_clocks]`` at both levels and in
both modes, and the limit holds at every corner, which in practice means SS.
Three things set the figure.

* The flops. The kit's scan flop (``SDFHx1``, LVT, SS) takes 77.5 ps from
  clock to output at 40 ps of clock slew and 83.5 ps at 80 ps, with a
  2.9 fF load. That is 0.15 ps for each ps of slew. Timing counts it, but it
  is delay that no path gets back, and sign-off already draws the line for
  these pins at 60 ps.
* The SRAMs. Their views give a clock-to-output of 218 ps for any clock
  slew from 9 to 227 ps, so timing cannot show what a slow edge costs inside
  the memory. We hold the memories' clock pins to the registers' figure,
  well inside the range of the views.
* The tree's skew. The tree's buffers (``BUFx12f``, SLVT, SS) take 0.08 ps
  longer for each ps of input slew, about 3.3 ps a stage between 40 and
  80 ps. The tree builder balances on its own estimate of the slew, and on
  the first routed top the trunk came out at 82 ps where it had aimed at
  45 ps. A stage that ends at 60 ps can therefore be off by about 5 ps from
  what was balanced, and two such stages on one side by 10 ps, under half of
  the tree's 25 ps skew bound.

So every clock pin gets the registers' 60 ps, at every corner. ``make
g1200-clock-slew`` reads the slew at every pin that a clock reaches (tree
buffers, clock gates, muxes and the clock pins of registers and memories)
from each level's final netlist and SPEF, at SS, TT and FF in both modes,
takes the limit from the constraints and fails on any pin over it. 1.0's and
1.1's constraints keep no such limit, and their trees stay as they were.

Throughput and DRAM latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hit latency, the rates and the miss interval are counted in cycles, and
they do not change. The testbench's DRAM model counts in cycles too (a read
answered 234 cycles after its AR, a write 200 cycles after its AW and W),
so the bench reports a fill round trip of 250 cycles at any clock. A DRAM
controller that answered reads in 213 ns, which met 1.1's 234 cycles at
909 ps, would take 256 cycles at 833 ps. The round trip would then be 272 cycles, and a slice
would miss only once every 27.2 cycles at ten entries. The grade therefore
needs reads answered within 195 ns of AR and writes within 167 ns, and at
the same rates in cycles the DRAM load rises to 24.6 GB/s. The integration
notes, section The 1.2 GHz grade, give this contract to the chip.

What stays, and how it is checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - kept from 1.1
     - check on the grade
   * - top outline, the 703.296 x 468.990 um box with its notch
     - the ``die_area_um2`` goal of the grade's top limits; the top's
       floorplan check (``scripts/check_top_floorplan.tcl``, which ``make
       g1200-top-checks`` runs) on the grade's placement and final DEF; the pin
       comparison in the next row
   * - top pins, their layers and positions, and their order on every edge
     - ``make g1200-top-pins`` (``scripts/check_top_pins.py``) compares the
       outline, every signal pin's layer, position and size, the order of
       pins along each edge and, on the final DEF, the supply straps with
       1.1's (``signoff/l2pc_top_eco.pins``), and fails on any difference
   * - slice outline, 105.84 x 192.24 um
     - the ``die_area_um2`` goal of the grade's slice limits; the slice's
       floorplan check (``scripts/check_floorplan.tcl``, which ``make
       g1200-slice-checks`` runs) on the grade's placement
   * - slice pins and macro places
     - the slice's floorplan check. A slice pin or macro may move only
       where a report shows the need, and the top's pins never move
   * - 136 SRAMs and eight register files, none of them 256x64
     - sign-off ``macros`` at both levels; ``scripts/check_no_256x64.sh``
       on the grade's netlists, DEFs and GDS
   * - power grid, bumps and routing layers
     - sign-off ``grid``, ``routing`` and ``ir`` of the grade's
       configurations, which keep 1.0's layers and read 1.0's bump array
   * - 36 scan chains, four in each slice
     - the scan shift simulation through every chain of the grade's final
       netlists (``make g1200-slice-scan-sim`` and ``make g1200-top-scan-sim``)
   * - function at every port in every cycle
     - equivalence of each of the grade's final netlists with the grade's RTL
       (sign-off ``rtl``, and our own formal check, ``make
       g1200-slice-equivalence`` and ``make g1200-top-equivalence``); the locked
       testbench on the grade's RTL (sign-off ``bench`` of both
       configurations)
   * - hit latency of 9 cycles, 4.0 and 1.0 requests a cycle, a miss every
       25 cycles at ten entries
     - the testbench's figures, which the grade's top limits bind; the hit
       latency on the grade's final netlists (``make g1200-netlist-latency``)

As built
~~~~~~~~

The grade closed at 833 ps without an RTL change for timing. Its one RTL
patch mends the write-error line registers (see above), and the layout of
the release was made anew with it. ``runs/l2pc_g1200_trial.rst`` records
how the grade closed, ``runs/l2pc_signoff_record_g1200.rst`` the first
whole sign-off runs, ``runs/l2pc_g1200_closure.rst`` the work on clock-path
slew and the top's margin that followed, ``runs/l2pc_signoff_record_12.rst``
the first delivery's run of record (commit 55a0d58, before the mend), and
``runs/l2pc_signoff_record_12b.rst`` the run of record of the release. These
changes against 1.0's flow were needed, each from a report of the grade:

* The fill interface (``mem_fill_*``) takes 55% of the period outside the
  slice instead of 60%. The first routed slices missed by up to 33 ps from
  the fill port to the miss table's word clock gates, which the tree clocks
  about 107 ps ahead of their flops, while flat timing read +89.6 ps through
  that interface. Flat timing of the released layouts reads +45.1 ps
  across the slice boundary at SS.
* The layout constraints no longer time ``scan_en``'s setup at speed,
  because at 833 ps its paths to the clock gates took over the repair and
  crowded the miss table until detailed routing needed ten minutes. It is
  held low in functional operation and changes only in scan shift. The
  grade's shift mode times it at both levels as a tester input, for setup
  and hold, with the scan ports' budget (60% of the 10 ns period outside
  the slice, and half of it at the top's pin against both clocks), and
  with the scan flops' SE pins and the clock gates' test enables as its
  endpoints. The layout repairs its hold at both levels, the slice's
  timing views keep its setup and hold arcs for the top, and sign-off's
  shift mode and the hand-off's shift views carry the bound. 1.0's and
  1.1's sign-off still hold it at 1 in shift.
* The slice's placement gives the setup slack above a 20 ps reserve back as
  LVT cells, because the repair at 833 ps took the routed slice to 28.3%
  SLVT, over the cap.
* The slice's entry SRAM banks stand one macro grid step (2.16 um) further
  apart, so four rows run between them. A bank-0 SRAM's clock pin lies at
  the top of its west edge, and with the least gap its leaf buffer stood
  46 um away, above bank 1, which took the pin to 62.1 ps at SS against the
  60 ps of Clock-path slew.
* The top has a clock tree stage of the grade's own. It cuts the trunk
  every 100 um, and then grows every tree driver whose net the stage
  estimates over 35 ps, up to ``BUFx24``. The tree builder aims only at the
  registers' pins, and the first signed-off trunk read 82.4 ps at SS.
* The top's hold repairs at the tree and global-route stages keep 40 ps of
  setup slack in hand. Without that they padded the lookup ports' shared
  input nets for the short paths into the skid registers, and put up to
  86 ps of delay cells on the top's worst setup paths.

The slice's outline is 1.0's, no longer derived from the synthesized area,
which is about 2% larger at 833 ps and made the first slice 2.16 um taller.
Copying clock gates and spending skew on data paths in the clock tree were
tried and gained nothing (the tree's reserve for routing takes up its skew
limit).

=================================== =================== ===================
figure (run of record)              slice               top
=================================== =================== ===================
setup at SS, sign-off               +19.4 ps            +12.5 ps
hold, sign-off                      +7.3 ps (FF)        +9.2 ps (FF)
``scan_en`` in shift, setup (SS)    +2,582.6 ps         +1,003.5 ps
``scan_en`` in shift, hold (FF)     +59.9 ps            +59.3 ps
flat timing at SS, functional       +45.1 ps across     +12.0 ps, both
                                    the slices          levels flat
clock-path slew at SS, every pin    51.7 ps             53.7 ps
clock-pin slew at TT, sign-off      31.2 ps             26.5 ps
SLVT share                          21.9%               8.2%
placed cells                        32,025              66,324
hold cells (1.1)                    1,131 (897)         5,693 (4,238)
power, sign-off                     100.8 mW            823.7 mW
static drop, VDD, sign-off          0.27%               1.67%
=================================== =================== ===================
