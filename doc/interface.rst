Adelaide-L2PC interface
=======================

Adelaide-L2PC caches the logical-to-physical map of an SSD. The NVMe
front-end sends lookups, updates and invalidates of single map entries on
four request channels and gets the answers back on four response channels.
The full map lives in DRAM, which the block reads and writes in 32-byte
lines over one AXI4 manager port. Software configures the block and reads
its status through a register port on its own clock.

This document gives everything that can be seen at the ports and
registers. The testbench and its reference model are written from it. It
describes release 1.0, and marks the places where release 1.1 differs. The
pins are the same in both releases.

Ports
-----

All ports are synchronous to ``core_clk`` except the register port and
``cfg_rst_n``, which belong to ``cfg_clk``, and the two reset pins, which
are asynchronous. Channel ``c`` of a bundled port occupies bits
``[c*W +: W]``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``core_clk``
     - 1
     - in
     - core clock, 1.1 GHz (909 ps)
   * - ``core_rst_n``
     - 1
     - in
     - core reset, active low, asynchronous at the pin; also the AXI link's reset
   * - ``req_valid``, ``req_ready``
     - 4, 4
     - in, out
     - request handshake per channel
   * - ``req_lpn``
     - 4 x 36
     - in
     - logical page
   * - ``req_tenant``
     - 4 x 4
     - in
     - tenant of the request
   * - ``req_op``
     - 4 x 2
     - in
     - 0 lookup, 1 update, 2 invalidate, 3 reserved (taken as a lookup)
   * - ``req_entry``
     - 4 x 32
     - in
     - new map entry, read by updates only
   * - ``req_tag``
     - 4 x 8
     - in
     - request tag, returned with the response
   * - ``rsp_valid``, ``rsp_ready``
     - 4, 4
     - out, in
     - response handshake per channel
   * - ``rsp_tag``
     - 4 x 8
     - out
     - tag of the request answered
   * - ``rsp_ppn``
     - 4 x 32
     - out
     - physical page of a lookup with status OK, otherwise 0
   * - ``rsp_status``
     - 4 x 2
     - out
     - 0 OK, 1 UNMAPPED, 2 ERROR
   * - ``axi_*``
     - see below
     -
     - AXI4 manager, single-beat 32-byte transfers
   * - ``cfg_clk``
     - 1
     - in
     - register clock, 200 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - 1
     - in
     - register-port reset, active low, asynchronous at the pin
   * - ``reg_req``, ``reg_ack``
     - 1, 1
     - in, out
     - four-phase register handshake
   * - ``reg_we``
     - 1
     - in
     - 1 write, 0 read
   * - ``reg_addr``
     - 16
     - in
     - byte address of a 32-bit register
   * - ``reg_wdata``, ``reg_rdata``
     - 32, 32
     - in, out
     - write and read data
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 36, 36
     - in, out
     - scan chains: 0 to 31 are the slices' (four each, slice ``s`` on ``4s`` to ``4s+3``), 32 to 34 the top's on ``core_clk``, 35 the top's on ``cfg_clk``

Request channels
----------------

A request is transferred on the rising edge of ``core_clk`` at which
``req_valid`` and ``req_ready`` are both 1. ``req_valid`` must not fall
and the request fields must not change while ``req_valid`` is 1 and
``req_ready`` is 0. ``req_ready`` is registered and does not depend on
``req_valid`` in the same cycle. It is 0 while the core is in reset,
during the line sweep that follows a core reset, and while a flush is
requested (``CTRL.FLUSH`` is 1).

The page splits into a line address ``line = lpn[35:3]`` and an entry
index ``lpn[2:0]``. Each line holds eight 32-bit map entries and lives in
DRAM at byte address ``{MAP_BASE[1:0], line, 5'b0}``, entry ``i`` in bytes
``4i`` to ``4i+3`` (AXI data bits ``[32i +: 32]``).

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - op
     - effect on the entry
     - response on success
   * - lookup (0), reserved (3)
     - none
     - OK with ``rsp_ppn`` = the entry, or UNMAPPED with ``rsp_ppn`` = 0 if the entry is ``32'hFFFF_FFFF``
   * - update (1)
     - entry := ``req_entry``
     - OK, ``rsp_ppn`` = 0
   * - invalidate (2)
     - entry := ``32'hFFFF_FFFF`` (the page is unmapped)
     - OK, ``rsp_ppn`` = 0

An update with ``req_entry = 32'hFFFF_FFFF`` has the same effect as an
invalidate. Every operation that misses fetches the line from DRAM first,
because the line's other seven entries must be kept. If the read of the
line returns an AXI error (``axi_rresp`` of 2 or 3), every request merged
into that read is answered with status ERROR and ``rsp_ppn`` = 0, no update
or invalidate among them takes effect, and the line is not cached. A merged
request is one that arrived while the read was outstanding and found room in
its miss entry, which holds four requests. A request that found no room was
held in the slice and is not merged. It and every later request to that line
fetch the line again and are answered from the new read.

Responses
~~~~~~~~~

Each request gets exactly one response, on the channel that carried it,
with the request's tag. A response is transferred at a rising edge of
``core_clk`` at which ``rsp_valid`` and ``rsp_ready`` are both 1, and is
held until then. Responses on one channel may come back in any order, so
the front-end must keep a tag unique among the outstanding requests of its
channel. ``rsp_ready`` may be held low for any time. The block then stops
accepting requests once its queues are full, and never loses a response.

Order and outcome where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block executes the requests to one entry in a single order, and every
response is the outcome in that order. Requests from one channel are
executed in the order in which they were accepted. Requests from different
channels to one entry may be executed in either order. Requests accepted
on different channels in the same cycle to one slice are taken in
round-robin order, which software cannot see, so the order between them
is free. A request accepted after the response to another request has been
transferred is executed after it.

In particular:

- a lookup after an update of the same entry on the same channel returns
  the updated entry, even while the line is still being fetched;
- a lookup after an invalidate on the same channel returns UNMAPPED;
- a lookup merged into a line fetch ahead of an update to the same entry
  returns the value from DRAM, not the update's;
- when a line fetch fails, every request merged into it gets ERROR, and a
  request to the line after that fetches it again.

The cache is write-back. A written entry reaches DRAM when its line is
evicted or flushed. The order in which DRAM sees writes of different lines
is free. A line is never read from DRAM while a write of that line is
outstanding, so a later fetch always sees the last write.

Hit latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in ``core_clk`` cycles from the edge at which the
request is transferred to the first edge at which its response can be
transferred. A request that hits, with no other traffic to its slice or
channel and ``rsp_ready`` held at 1, answers in 9 cycles; the limit is 11.
The ports accept up to four requests a cycle when they address four
different slices. Each slice accepts one request a cycle. The slice of a
line is the XOR of its eleven 3-bit groups:
``slice = line[2:0] ^ line[5:3] ^ ... ^ line[32:30]``, and its set within
the slice is ``line[8:3]``.

DRAM port
---------

The block is an AXI4 manager with 256-bit data. Every transfer is one beat
of 32 bytes at a 32-byte aligned address. The signals that would be
constant are left off the port, and the neighbour must take them as
follows: ``ARLEN``/``AWLEN`` 0, ``ARSIZE``/``AWSIZE`` 5 (32 bytes),
``ARBURST``/``AWBURST`` INCR, ``ARCACHE``/``AWCACHE`` 4'b0011,
``ARPROT``/``AWPROT`` 3'b000, ``WSTRB`` all ones and ``WLAST`` 1. The
subordinate must return exactly one R beat for each AR (``RLAST`` is not
read).

.. list-table::
   :header-rows: 1

   * - channel
     - signals
   * - AR
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[6:0]``, ``axi_araddr[39:0]``
   * - R
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid[6:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``
   * - AW
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid[6:0]``, ``axi_awaddr[39:0]``
   * - W
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``
   * - B
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[6:0]``, ``axi_bresp[1:0]``

IDs are ``{slice, entry}``: the slice number in bits [6:4] and, for a read,
the slice's miss entry, for a write, its pending-write slot, in bits [3:0].
Every ID is used by at most one outstanding transaction of its kind, so
responses may return in any order. ``axi_rready`` and ``axi_bready`` are 1
whenever the core is out of reset. The write data beat may come before,
with or after its address, and the neighbour must accept either order.
``axi_rresp`` and ``axi_bresp`` values 2 and 3 are errors. A read error is
answered as above and counted in ``RD_ERR_COUNT``. A write error is counted
in ``WR_ERR_COUNT``, and the first one's line address is kept in
``WR_ERR_LINE_LO``/``WR_ERR_LINE_HI``. In 1.0 every write error loses that
line's write, a flush's too. A flushed line stays cached and clean after
its write fails, so DRAM keeps the older data until the line is written
again, and software that sees ``WR_ERR_COUNT`` rise after a flush must
treat the recorded line as lost. From 1.1 an eviction's write error still
loses the line, while a flush's write that fails leaves its line dirty if
the line is still cached (see Write errors during a flush).

At most ``MISS_ENTRIES`` reads (10) and 10 writes are outstanding per slice.
Under a pure miss load each slice sustains one miss every 25 cycles, so the
block reads up to 0.32 lines a cycle and, with dirty victims, writes as
many, 22.5 GB/s in all. The block's throughput figures assume that a read
is answered so that a line's fetch takes 250 cycles from the miss to the
release of its miss entry, and that writes are answered within 200 cycles
of taking both AW and W.

``core_rst_n`` is also the reset of the AXI link and of the DRAM
controller's side of it. A core reset drops every outstanding transaction
on both sides: responses to transactions issued before the reset are never
delivered after it.

Register port
-------------

The register port runs on ``cfg_clk``. An access is a four-phase
handshake. Software sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and
raises ``reg_req``. The block performs the access and raises ``reg_ack``,
with ``reg_rdata`` valid for a read. Software then drops ``reg_req``, and
the block drops ``reg_ack``. ``reg_we``, ``reg_addr`` and ``reg_wdata``
must be held while ``reg_req`` is 1, and ``reg_rdata`` holds its value
while ``reg_ack`` is 1. A new access starts only after ``reg_ack`` has
fallen. An access takes a few cycles of each clock, because the request
and the acknowledge each cross a two-flop synchronizer. Reads of unused
addresses return 0, and writes to them or to read-only registers do
nothing. An address that is not a multiple of 4 is unused. Bits that the
table does not name read 0, and writing them has no effect. Every access
is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4C32_5043``
     - block identifier
   * - ``0x0004``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``FLUSH``: while 1, no request is accepted and every dirty line is written back; a write of 1 while ``FLUSH`` is 1 changes nothing
   * - ``0x0008``
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``READY``: the line sweep after reset is done; bit 1 ``FLUSH_DONE``: ``FLUSH`` is 1 and no miss, writeback or write remains anywhere in the block, in 1.0 with no dirty line left; from 1.1 every slice has also ended its walk, and a line whose last write failed can still be dirty (see Write errors during a flush)
   * - ``0x000C``
     - ``MAP_BASE``
     - RW
     - 0
     - bits [1:0]: DRAM address bits [39:38] of the map
   * - ``0x0010``
     - ``WINDOW``
     - RW
     - 4096
     - bits [15:0]: accesses per tenant in one measurement window (0 is taken as 1)
   * - ``0x0014``
     - ``RD_ERR_COUNT``
     - RW
     - 0
     - bits [15:0]: line reads that returned an error, saturating; any write clears it
   * - ``0x0018``
     - ``WR_ERR_COUNT``
     - RW
     - 0
     - bits [15:0]: line writes that returned an error, evictions and flushes alike, saturating; any write clears it together with the two registers below
   * - ``0x001C``
     - ``WR_ERR_LINE_LO``
     - RO
     - 0
     - line address bits [31:0] of the first write error since ``WR_ERR_COUNT`` was last written or the core was reset
   * - ``0x0020``
     - ``WR_ERR_LINE_HI``
     - RO
     - 0
     - bit 0: line address bit 32; bit 31: a write error has been recorded
   * - ``0x0040 + 4t``
     - ``TARGET[t]``
     - RW
     - 0x0100
     - bits [15:0]: tenant ``t``'s target, the misses allowed in one window
   * - ``0x0080 + 4t``
     - ``POLICY[t]``
     - RO
     - 0x0200_0001
     - bit 0: insertion policy in use (0 insert at 2, 1 insert at 3 with one in 32 at 2); bit 1: promotion rule in use (0 a hit sets the value to 0, 1 a hit lowers it by one); bits [25:16]: the tenant's 10-bit policy selector

Tenant policy
-------------

Every slice reports each request's outcome (hit or miss) once, from its
first tag lookup, with its tenant and whether its set is a leader set. A
request that waits in the slice and is first looked up after its line is
installed counts as a hit. For example, eight lookups of one line sent one
cycle apart while it is fetched give seven misses, and sent twenty cycles
apart five. In every slice, sets with
``set[5:3] == set[2:0]`` lead for insertion policy 0 and sets with
``set[5:3] == ~set[2:0]`` for policy 1. A miss by tenant ``t`` in a
policy-0 leader set raises its selector by one, a miss in a policy-1 leader
lowers it by one, both saturating at 0 and 1023.
Tenant ``t`` inserts with policy 1 in its other sets while the selector is
512 or more, else with policy 0. Leader sets always use their own policy.

Each tenant's accesses and misses are counted. When its access count
reaches ``WINDOW``, its promotion rule becomes 1 if its misses exceed
``TARGET[t]`` and 0 otherwise, and both counts restart. Events reach the
counts a few cycles after their requests, and the window closes two cycles
after the count reaches ``WINDOW``, so a window can hold up to sixteen
accesses more than ``WINDOW``. A line filled for
merged misses of several tenants is inserted at the lowest (most
protective) of their insertion values. Ways are never reserved for a
tenant. None of this changes the data that a request returns. It changes
only which lines stay cached, and so latency and DRAM traffic.

Flush
-----

Writing ``CTRL.FLUSH`` = 1 stops the ports from accepting requests.
``req_ready`` falls two ``core_clk`` cycles after the block performs the
write. Requests already accepted are answered. Every slice then writes
back each dirty line, which stays cached and becomes clean.
``STATUS.FLUSH_DONE`` rises once every write has been answered on B and
nothing is outstanding anywhere in the block. In 1.0 the flush is then
complete in DRAM. From 1.1 it is complete if ``WR_ERR_COUNT`` did not rise
during the flush (see below). Software then writes ``CTRL.FLUSH`` = 0 to
accept requests again, or may assert the core reset. A core reset before
``FLUSH_DONE`` can lose updates. Writing ``CTRL.FLUSH`` = 0 reopens the
ports two cycles after the write, even before ``FLUSH_DONE``, and
``FLUSH_DONE`` reads 0 from the cycle after it. Lines already written stay
clean, and the rest stay dirty. From 1.1 a line whose flush write fails
after that is still made dirty again. ``MAP_BASE`` must be written only
while no line is cached, that is after a core reset and before the first
request, because lines already cached keep the address that they were
read from.

Release 1.1 changes what a flush shows at the ports even when no write
fails:

- On an idle block with no dirty line, ``FLUSH_DONE`` rises 73
  ``core_clk`` cycles after the write of ``CTRL.FLUSH`` = 1 is performed,
  where 1.0 took 8. With dirty lines, each pass over a slice's sets adds
  about one cycle for each set that holds no dirty line.
- Each slice's flush steps issue the lines that are dirty when its flush
  begins on AW in order of set and then way, as in 1.0. A line that a
  request accepted before the flush makes dirty during it, in a set that
  the slice's current pass has already reached, is written in the next
  pass, after the rest of the current one. DRAM may complete writes of
  different lines in any order (see Order and outcome where requests meet).
- A slice writes a line at most once in each pass. A line that no request
  changes during the flush is written exactly once. A line that such a
  request changes after its flush write is written once more in the next
  pass, however many updates reach it first, where 1.0 could write it again
  after each of them.

Write errors during a flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section is new in 1.1. In 1.0 every write error loses its line (see
DRAM port).

A write answered with ``axi_bresp`` 2 or 3 has one of these outcomes:

.. list-table::
   :header-rows: 1

   * - write
     - outcome
   * - eviction of a line, during a flush or not
     - the write is lost and counted
   * - flush write of a line that is still cached when its slice handles
       the error
     - the line is dirty again and the error counted
   * - flush write of a line that was evicted before its slice handled the
       error
     - the write is lost and counted

A slice handles the error 5 to 16 ``core_clk`` cycles after the B
transfer: 5 at the earliest, up to 2 more while a fill that the slice has
just started holds its pipeline, and 1 more for each other failed flush
write of the same slice that it handles first. For an eviction of the line
that starts between the B transfer and that point, both outcomes are
allowed. A line that was evicted after its flush write is never cached
again before its slice handles the error, because its fetch waits for the
write's response. A line that is still cached at that point therefore
holds the data whose write failed.

A line that is dirty again is written by a later pass of the same flush if
one follows and reaches it, by the next flush or by its eviction. A lookup
of a cached line always returns its newest entry. A line whose write was
lost returns the older data from DRAM once it is fetched again.

A flush always ends, even when DRAM fails every write. Each slice writes a
line at most once in each pass over its sets, and it makes another pass
only after a request accepted before the flush has dirtied a line in a set
that the pass had already reached. A line can therefore be written more
than once in one flush. Lines whose last write failed are still dirty when
``FLUSH_DONE`` rises.

``WR_ERR_COUNT`` counts every write error, whether its line was kept or
lost, and ``WR_ERR_LINE_LO``/``HI`` hold the first one's line, which may be
either. A rise of the count means that at least one write failed and that
its line may be lost. A second flush recovers only the lines that were
kept, and nothing in the registers tells them from the lost ones. For
example, a flush in which three writes fail leaves the count at 3, with
two lines dirty again and one evicted before its slice handled the error.
A second flush writes the two dirty lines and ends with the count at 0.
The third line's updates are gone, and the registers name it only if it
was the first error.

``WR_ERR_COUNT`` rises one ``core_clk`` cycle after the B transfer of a
failed write, and ``FLUSH_DONE`` rises only after the last B transfer of
the flush. Both are read from the same register file, so a read of the
count made after ``FLUSH_DONE`` has read 1 includes every error of the
flush.

A write of ``WR_ERR_COUNT`` clears the count and both line registers on the
same ``core_clk`` edge. An error that the count took on or before that edge
is gone from all three, and one taken after it is counted and can be
recorded, although its line reaches the line registers a few cycles later
than the count. This holds from release 1.2 (the 1.2 GHz grade). In 1.0 and
1.1, a clear performed in the five cycles after a failed write's B transfer
drops the error from the count but still records its line, so the line
registers can name a line that the count does not hold.

To make sure that the kept lines reach DRAM, software repeats the flush:

#. Write ``WR_ERR_COUNT`` (any value) to clear it and the two line
   registers.
#. Write ``CTRL.FLUSH`` = 1 and read ``STATUS`` until ``FLUSH_DONE`` is 1.
#. Then read ``WR_ERR_COUNT``. At 0, every line that was still dirty when
   this flush began is now in DRAM, and so is every update accepted before
   it, apart from lines that an earlier round lost. Software may continue
   or assert the core reset.
#. Otherwise read ``WR_ERR_LINE_LO``/``HI`` if the line is to be logged,
   write ``CTRL.FLUSH`` = 0 and start again at step 1, as many times as
   software allows.

Software needs to wait for nothing between the write of ``CTRL.FLUSH`` = 0
and the next write of 1. ``FLUSH_DONE`` reads 0 from the cycle after the
write of 0, and every slice has stopped its flush four cycles after it,
while two register writes are performed at least six ``cfg_clk`` cycles
apart. The write of 1 therefore always starts a new flush from the first
set, and ``FLUSH_DONE`` read after it belongs to that flush.

Each round must run to ``FLUSH_DONE`` = 1 before ``CTRL.FLUSH`` is
written 0, since done also means that no write is outstanding. A flush that
is dropped earlier can leave a flush write outstanding. If that write fails
after the clear of step 1 and its re-dirty lands behind the next flush's
walk, the next round ends with the line dirty and the count at 1, and the
procedure repeats it. If it fails before the clear, the clear hides it, and
the round can end at 0 with the line dirty (the protocol models, section
Release 1.1, give the trace). Software that abandons a flush should
therefore wait for ``FLUSH_DONE`` of a full round before it trusts a count
of 0.

A count above 0 in any round must be reported as a possible loss, even
when a later round ends at 0. The later round shows only that the lines
kept by the earlier ones are now in DRAM. While ``CTRL.FLUSH`` is 0
the ports accept requests, so the front-end should send none until the
repeated flush is done. An eviction in that time would write a kept line
as an eviction, whose error loses it.

A core reset clears ``WR_ERR_COUNT`` and the line registers with the rest,
so software must read them before it asserts the core reset. As in 1.0, a
core reset during a flush also clears ``CTRL.FLUSH`` and discards every
cached line, dirty ones too. ``FLUSH_DONE`` then stays 0 until
``CTRL.FLUSH`` is written 1 again, and that flush finds nothing to write.
Software that polls ``FLUSH_DONE`` while a core reset can come from
elsewhere should also read ``CTRL``, whose ``FLUSH`` bit reads 0 after one.

A register port reset alone does not disturb a flush. ``CTRL``,
``STATUS`` and the error registers keep their values, and ``FLUSH_DONE``
rises as it would have. A write of ``CTRL`` that the reset cuts short may
or may not have been performed (see Resets), so software reads ``CTRL``
back after such a reset.

Resets
------

Both resets are active low and asynchronous at the pin. Inside, each is
asserted and released on an edge of its own clock, and both clocks must
run while a reset is asserted. ``cfg_clk`` may stop between register
accesses, outside a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 40 ns, which is 8 ``cfg_clk`` cycles and 45 ``core_clk`` cycles at
       909 ps (49 at the 833 ps of the 1.2 GHz grade)
     - every request and response in flight, every cached line (dirty ones too), the miss tables, every AXI transaction, all registers
   * - ``cfg_rst_n``
     - 40 ns
     - the register port's side of the bridge; ``reg_ack`` falls at the third ``cfg_clk`` edge after the pin falls

During a core reset the request ports are not ready and no response,
AXI request or ``axi_rready``/``axi_bready`` is asserted. After it ends
each slice clears its 64 sets, one a cycle, and ``req_ready`` rises once
every slice has finished (``STATUS.READY``). Requests are then accepted
from the first cycle, and all miss, since the cache is empty.

A core reset alone does not disturb the register port. An access that is
waiting when the core reset starts is performed after it ends and then
acknowledged. An access that the core side had already answered completes
with the data that it read. A register port reset alone clears only the
register port's side. The core keeps working, register contents stay, and
an access that was in progress on the core side completes there without
effect on the next access. Both resets together clear everything.

Scan and test
-------------

``scan_en`` and ``test_mode`` are 0 in functional operation. In scan shift
both clocks run at 10 ns with both held at 1. ``test_mode`` takes the reset
pins straight to the logic, past their synchronizers, so a tester controls
reset directly. Clock gates are open while ``scan_en`` is 1. Each of the 36
chains stays within one clock domain and ends at its ``scan_out`` bit.
