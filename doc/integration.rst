Adelaide-L2PC integration notes
===============================

Adelaide-L2PC is a hard block of 703.296 x 468.990 um with its northeast
corner notched for the DRAM controller. The notch is 281.232 um wide and
234.630 um tall, with its inner corner at (422.064, 234.360) um from the
die's south-west corner. The block is delivered as a top
level (``l2pc_top``) that contains eight copies of one hardened slice
(``l2pc_slice``). The chip sees only the top. These notes give what chip
integration needs beyond the port and register behaviour, which is
specified in the interface document. Sizes and
budgets are derived in the specification.

Every figure below comes from release 1.0, whose layouts are those of the
run of record (``make signoff`` from a clean checkout at commit 03e84fb,
run record "Run of record"), where both levels end SIGNOFF PASS. Release
1.1 changes the slice only, and the section Release 1.1 says what that
means for the chip. The section The 1.2 GHz grade, at the end, gives what
changes when the block runs at 1.2 GHz.

Ports by edge
-------------

Every port has a register next to its pin. The budgets below are the delay
that the chip may spend outside the block, counted from the mean clock
arrival at the block's port registers, and the remainder is the block's.
The same convention must be used on the chip side, so the chip's own
registers at the other end should be clocked near the same mean.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - clock
     - outside budget, input and output
   * - west
     - ``req_*`` (4 channels)
     - 336
     - ``core_clk``
     - 455 ps
   * - west
     - ``rsp_*`` (4 channels)
     - 176
     - ``core_clk``
     - 455 ps
   * - notch, south edge
     - AR and R
     - 316
     - ``core_clk``
     - 364 ps
   * - notch, west edge
     - AW, W and B
     - 318
     - ``core_clk``
     - 364 ps
   * - notch, inner corner
     - ``core_clk``, ``core_rst_n``
     - 2
     -
     - reset asynchronous
   * - south
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``
     - 85
     - ``cfg_clk``
     - 2.25 ns
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 74
     - both, in scan shift
     - static in functional mode

That is 1,307 signal pins. The order along each edge is written in
``flow/l2pc_top/pins.tcl``, which the top's floorplan reads, and the top's
final DEF records the result. Lists run south to north on vertical edges
and west to east on horizontal ones. The pins of an edge are spread evenly
and alternate between two layers, and each pin is a 0.4 um stub centred
on a track of its layer:

- west (M4, M6): the 512 lookup pins over 320 um centred on the spine
  (y = 74.5 to 394.5 um), channel 0 southmost, each channel's request pins
  (valid, ready, op, tenant, tag, page, entry) followed by its response
  pins (valid, ready, status, tag, physical page);
- south, under the west column (M5, M7): ``cfg_clk``, ``cfg_rst_n``, the
  register port, then ``scan_in[35]`` and ``scan_out[35]``, because the
  ``cfg_clk`` chain's flops all sit in the west column;
- south, east of the south row (M5, M7): ``scan_en``, ``test_mode``, then
  ``scan_in`` and ``scan_out`` of chains 0 to 34 in pairs, because wires
  from pins under the slices would have no place for a buffer;
- notch, south edge (M5, M7): ``core_clk`` 1 um from the inner corner,
  then AR and R, with the 256 bits of ``axi_rdata`` last;
- notch, west edge (M4, M6): ``core_rst_n`` 1 um from the inner corner,
  then AW, W and B.

The pins on the notch edges stop 0.096 um short of the notch, on the
block's side, so the chip's wires reach them across that gap.

The slice's own pin order is in ``flow/l2pc_slice/pins.tcl``. It matters
only inside the block.

Clocks
------

``core_clk`` is 909 ps (1.1 GHz), the DFI clock of DDR5-4400 at 1:2, and
enters at the notch's inner corner, near the die's centre and next to the
DRAM controller. ``cfg_clk`` is 5 ns (200 MHz), asynchronous to
``core_clk``, and enters on the south edge. In scan shift both run at
10 ns.

The top's tree drives the eight slice clock pins and the top's own
registers. Each slice's insertion delay is read from its timing view, and
the top's tree is balanced so that the slices' internal registers and the
top's registers meet at one arrival. The port registers are kept near the
mean arrival of the top's registers, which is the reference of every port
budget. The chip's tree should treat the block's ``core_clk`` pin as one
sink whose insertion delay is in the top's timing view. On the final top
with extracted wires the clocks reach the top's registers at these mean
arrivals after their pins (sign-off's ``clocks`` check of the run of
record):

========== ============ ============ ==========================================
clock      mean at SS   mean at FF   port registers at SS, farthest from the mean
========== ============ ============ ==========================================
core_clk   398.2 ps     253.2 ps     24.3 ps (limit 45.5 ps)
cfg_clk    224.0 ps     155.5 ps     6.6 ps (limit 250 ps)
========== ============ ============ ==========================================

Sign-off's ``clocks`` check holds every port register within 5% of the
period of that mean at SS. The block's budgets count from the same mean,
so the chip's registers at the other end of each port should be clocked
near it. Each hand-off SDC names as its reference the register nearest
the mean at its own corner (see Constraints below).

Resets
------

Both resets are active low and asynchronous at the pin, and each is
synchronized inside the block. Both clocks must run during either reset.

============== =========== ==========================================================
reset          minimum     clears
============== =========== ==========================================================
``core_rst_n`` 40 ns       every request, response, cached line (dirty ones too),
                           miss, writeback and register, and every AXI transaction
``cfg_rst_n``  40 ns       the register port's side of the bridge only
============== =========== ==========================================================

After ``core_rst_n`` is released each slice clears its 64 sets, and
``req_ready`` rises about 75 ``core_clk`` cycles after the release, once
all are done.

``core_rst_n`` is also the reset of the AXI link. The DRAM controller must
take the same reset and drop every outstanding transaction with it, so
that no response to a transaction issued before the reset is delivered
after it.

A core reset discards dirty lines. For an orderly shutdown, software must
first write ``CTRL.FLUSH`` = 1 and wait for ``STATUS.FLUSH_DONE``, which
rises only after every write has been answered on B. In 1.0 the core reset
may then be asserted without losing updates. From 1.1 that holds if
``WR_ERR_COUNT`` did not rise during the flush, and otherwise software
repeats the flush first (see Release 1.1).

DRAM port
---------

The port is an AXI4 manager with 256-bit data, 40-bit addresses and 7-bit
IDs. Every transfer is one beat of 32 bytes at a 32-byte aligned address.
The signals that would be constant are left off the port, and the DRAM
controller must take them as:

======================== ==================
signal                   value
======================== ==================
``ARLEN``, ``AWLEN``     0
``ARSIZE``, ``AWSIZE``   5 (32 bytes)
``ARBURST``, ``AWBURST`` INCR
``ARCACHE``, ``AWCACHE`` ``4'b0011``
``ARPROT``, ``AWPROT``   ``3'b000``
``WSTRB``                all ones
``WLAST``                1
======================== ==================

``RLAST`` is not read, so the controller must return exactly one R beat
for each AR. A W beat may come before, with or after its AW. IDs are
``{slice, entry}`` and each is used by at most one outstanding transaction
of its kind, so responses may return in any order. ``axi_rready`` and
``axi_bready`` are held at 1 out of reset.

Load
~~~~

Each slice keeps up to ``MISS_ENTRIES`` (10) reads and 10 writes
outstanding. Under a pure miss load a slice misses once every 25 cycles,
so the block reads up to 8 x 10 / 250 = 0.32 lines a cycle, 11.3 GB/s at
1.1 GHz. With every victim dirty it writes as many, so the controller must
sustain up to 0.32 reads and 0.32 writes of 32 bytes a cycle, 22.5 GB/s in
all, in random 32-byte accesses with no locality between lines.

The block's throughput rests on two latency assumptions. A read must be
answered soon enough that a line's fetch takes 250 cycles from the miss to
the release of its miss entry. Writes must be answered within 200 cycles
of taking both their AW and their W, because a slice holds each of its ten
pending-write slots from the eviction until the write's response, and a
write first crosses the slice's writeback buffer and the top's writeback
chain. The testbench's
DRAM model answers a read 234 cycles after its AR handshake, chosen so that
with the block's own pipeline a fill's round trip comes to 250 cycles. It
answers a write 200 cycles after both its AW and its W have been taken, and
some runs stretch that to 300, 400 or 700 cycles. A read answered N cycles
after its AR handshake has ``axi_rvalid`` at 1 from the Nth ``core_clk``
edge after that handshake, so R transfers at the next edge at the earliest.
A write's N counts from the later of its AW and W handshakes to
``axi_bvalid``.

Scan and test
-------------

The block has 36 scan chains, each within one clock domain, on
``scan_in[35:0]`` and ``scan_out[35:0]``:

========== ====================== ===============
chains     where                  clock
========== ====================== ===============
0 to 31    slice ``s`` on 4s to   ``core_clk``
           4s+3
32 to 34   top                    ``core_clk``
35         top                    ``cfg_clk``
========== ====================== ===============

In scan shift both clocks run at 10 ns and ``scan_en`` and ``test_mode``
are 1. ``test_mode`` takes both reset pins straight to the logic, past
their synchronizers, so the tester controls reset. In the 1.2 GHz grade
``scan_en`` is timed like the scan ports: it may change up to half of the
10 ns period after a clock edge at the top's pins, and not before it (input
delay 0 to 5 ns from the mean clock arrival at the registers, against both
clocks). In functional mode the
chip must tie ``scan_en`` and ``test_mode`` to 0. The reset synchronizers'
own flops are not on any chain.

Power
-----

The block's grid is an M8 and M9 mesh fed from a bump array: M8 straps
0.6 um wide with one of each net every 3.205 um, and M9 straps 1.6 um wide
alternating between the nets every 2.857 um. The bumps are 16 um pads on
a 20 um grid over the whole die but the notch, each net's pads 40 um apart
along a row and rows of both nets every 20 um, because the bank rows of
each slice draw about 2.8 W/mm2. The array is in
``signoff/l2pc_top.bumps.toml``, written by ``flow/l2pc_top/bumps.tcl``. M8
and M9 carry only power, and the block routes signals on M1 to M7.

The static IR drop limit of 2.5% a rail is shared as 2.0% in the top's
mesh and 0.5% inside each slice, so the chip's own drop down to the bumps
is not part of that figure. Inside a slice the drop is 0.244% on VDD, and
the top's mesh drops 1.53% on VDD and 1.28% on VSS at 754.0 mW (sign-off
``ir`` of the run of record, estimates on the memories' Liberty power). A
slice takes 92.4 mW on the testbench's workload, and the SRAMs of all eight
take about 224 mW (estimate, at 1.5 mW an entry SRAM and 4 mW a tag SRAM,
active every cycle).

Hand-off views
--------------

Each release has a hand-off target of its own. ``make handoff`` gives
the views of the 1.2 GHz grade in ``build/handoff_g1200/``, ``make
handoff-1.1`` those of release 1.1 in ``build/handoff/`` and ``make
handoff-1.0`` those of release 1.0 in ``build/handoff_1.0/`` (the section
The 1.2 GHz grade says what its hand-off adds). Each target builds both
levels to their final layouts and gathers every view in its folder, one
folder a level (``l2pc_slice/`` and ``l2pc_top/``, whose files are named
after the level). Nothing of it is committed. The ``MANIFEST`` of each
folder names each file with the make target that built it, its sha256
checksum and the commit it was built from, and says whether the work tree
held uncommitted changes.

.. list-table::
   :header-rows: 1

   * - view
     - files of each level
     - make target, slice
     - make target, top
   * - GDS
     - ``LEVEL.gds``
     - ``slice-gds``
     - ``top-final``, merged with the slice's GDS
   * - LEF abstract
     - ``LEVEL.lef``
     - ``slice-views``
     - ``top-views``
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL_tt.lib``
     - ``slice-views``
     - ``top-views``
   * - netlist
     - ``LEVEL.v``
     - ``slice-final``
     - ``top-final``
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - ``slice-final``
     - ``top-final``
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, MODE ``func`` or ``shift``, CORNER
       ``ss``, ``ff`` or ``tt``
     - ``handoff-sdc``
     - ``handoff-sdc``
   * - pin order
     - ``pins/EDGE.csv``
     - ``handoff-pins``
     - ``handoff-pins``

The netlists are those of the final layouts, so they also list the fill
and tap cells, which have no timing view. ASAP7 has one set of extraction
rules, so both SPEF files of a level hold the same parasitics, and the
typical corner uses them too.

Timing views
~~~~~~~~~~~~

Each corner's Liberty is written in a session of its own, from the
functional mode (``scan_en`` and ``test_mode`` low) with the port drivers
left out, so the arcs start at the pins. The port registers are clocked
well after the ``core_clk`` pin, which the view gives as the clock tree
path of ``core_clk`` (about 300 to 400 ps at SS). The input hold checks are
therefore large and positive: data at an input must stay about 270 ps past
the edge at the pin at SS.

The clock-to-output arcs are written without derates, and the setup and
hold arcs with the block's own 5% cell and wire derates. The chip must
derate the block's cell as it derates its own cells
(``set_timing_derate -early -cell_delay 0.95`` and ``-late -cell_delay
1.05``), or its clock-to-output times come out about 5% short late and 5%
long early, about 30 ps at SS on both sides. With that derate the view
agrees with full timing of the final netlist within 1 ps at the ports
checked (run record "Top timing views and hand-off constraints").

The view keeps a setup arc to each ``scan_out`` pin, which the top's
functional constraints leave untimed, because the timing model drops
exceptions given with ``-to``. The chip should leave these paths untimed
in its functional mode as well.

The top's abstract is as large as the die's bounding box, 703.296 x
468.990 um, and blocks each layer in use only over the notched outline.
The kit's technology LEF has no OVERLAP layer, so the outline can't be
declared. A placer that takes the macro as its bounding box will see the
notch as taken, so the DRAM controller must be placed there by hand.

Constraints
~~~~~~~~~~~

The project's SDCs count every port budget from the mean clock arrival at
the block's registers, through a helper of the sign-off tool that the chip
does not have. The hand-off SDCs give the same constraints with each input
and output delay tied to a ``-reference_pin``, the register clock pin that
the helper chose on the final layout. The helper takes the register nearest
the mean at the corners loaded in its session, and the sign-off times one
corner a session, so each corner gets its own register. The hand-off
therefore holds one file for each mode and corner, ``LEVEL_MODE_CORNER.sdc``
(for example ``l2pc_top_func_ff.sdc``), each written in a session of its
corner alone. The files of one mode differ only in their reference pins.
Each header names its corner, its reference pins and the mean arrival of
each clock at that corner. The files must be read with propagated clocks
and the block's SPEF, the slow SPEF at TT.

We chose a file per mode and corner because chip timing binds a set of
constraints to each analysis view, a mode at a delay corner, and a plain
SDC for each view can be read by any timer. One file holding the pins of
every corner would need a Tcl switch on a corner variable, which each chip
flow names in its own way, and some SDC readers take no Tcl. The chip must
read each file at its own corner only. Read at another corner, a file puts
the port slacks a few picoseconds off (in the slice's functional mode,
-1.98 ps of setup at FF with the SS file and +1.06 ps at SS with the FF
file).

``make handoff-sdc`` writes the files and times each against the project's
constraints at its corner, in a fresh session of that corner, and fails on
a difference of worst setup or hold slack over 0.5 ps, on any error or new
warning, and on a path of the build machine in the file. ``make
handoff-sdc-corners``, which ``make handoff`` runs before it writes the
manifest, times every file against the originals again in sessions of its
own and allows 5 ps, the spread between registers equally near the mean. On the final layouts of
release 1.0 every file gives the originals' worst slacks to the 0.01 ps
printed:

=============  ======  =========  ========  =====================================================
level, mode    corner  setup, ps  hold, ps  ``core_clk`` reference register
=============  ======  =========  ========  =====================================================
slice, func    SS      9.10       22.06     ``u_miss.g_entry[7].g_target[0].data[40]$_DFF_P_``
slice, func    FF      141.08     6.69      ``u_miss.g_entry[6].g_target[0].data[19]$_DFF_P_``
slice, func    TT      96.30      13.57     ``u_miss.g_entry[6].g_word[3].data[10]$_DFF_P_``
slice, shift   SS      3270.55    27.34     ``u_writeback.b_slot[2]$_DFFE_PP_``
slice, shift   FF      3581.50    9.39      ``u_writeback.slot_line[3][28]$_DFFE_PP_``
slice, shift   TT      3473.24    15.27     ``u_writeback.slot_line[8][25]$_DFFE_PP_``
top, func      SS      48.17      25.16     ``u_reg_bridge.core_held_rdata[21]$_DFFE_PP_``
top, func      FF      214.12     9.44      ``u_dram_port.g_read[0].u_spine.g_stage[0].held[22]$_DFF_P_``
top, func      TT      158.76     13.91     ``u_werr.data[303]$_DFF_P_``
top, shift     SS      311.68     25.16     ``u_policy.owner[23]$_DFF_P_``
top, shift     FF      584.01     9.44      ``u_dram_port.fill_valid[7]$_DFF_P_``
top, shift     TT      490.29     13.91     ``u_policy.g_tenant[11].accesses_q[2]$_DFF_P_``
=============  ======  =========  ========  =====================================================

``cfg_clk`` counts from ``u_reg_bridge.held_addr[3]$_DFFE_PP_`` at every
corner. Note that OpenROAD 26Q2 can give each corner a mode of
its own in one session (``define_scene -mode``), but when we read the
slice's SS and FF files that way only the last corner defined reported any
path, and the order of the two reads moved the FF setup slack by 2 ps. We
therefore time one corner a session.

Pin lists
~~~~~~~~~

Each ``pins/EDGE.csv`` lists the signal pins of one edge from the final
DEF, with layer and position in um from the edge's south or west end. The
edges of the bounding box are called ``west``, ``north``, ``east`` and
``south``, and the two edges of the notch ``notch_west`` (at x = 422.064
um, facing east) and ``notch_south`` (at y = 234.36 um, facing north). A
file is written only for an edge that has pins. ``make handoff`` also
fails if a pin of the final DEF has left the place where the floorplan put
it.

The 1.2 GHz grade must fit the same chip floorplan as release 1.1, so its
top keeps 1.1's outline, pins and pin order exactly. ``make g1200-top-pins``
compares the grade's top floorplan and final DEF with
``signoff/l2pc_top_eco.pins``, which ``make g1200-top-pins-reference``
wrote from 1.1's final top, and fails on a changed outline, a missing or
extra pin, a pin on another layer, place, size or edge, or a change of
order along an edge. The power pins (the M8 and M9 straps of ``VDD`` and
``VSS``) are compared in the final DEF only, because the floorplan is
written before the grid.

Rebanked and assumed floorplans
-------------------------------

The architecture assumed eight ``fakeram_256x64`` for the entries of each
slice, which would lie in two rows of four, one row a bank. That shape was
withdrawn, and each slice now holds sixteen ``fakeram7_256x32`` in two rows
of eight. The rebank leaves the macro area as it was, because two 256x32
take exactly the area of one 256x64. The slice outline moved with the
measured cell area and the die with the spine under the notch, which the
specification derives.

===================================== ==================== ====================
per slice                             assumed, 8 x 256x64  built, 16 x 256x32
===================================== ==================== ====================
entry SRAMs                           8                    16
SRAMs in the block                    72                   136
entry SRAM area                       5,618 um2            5,618 um2
entry SRAM signal pins                1,112                1,200
bank row (four or eight macros, each  4 x 21.3 = 85 um     8 x 12.96 = 104 um
with a 4.6 um pin channel)
pin channel area                      1,546 um2            3,091 um2
an update writes                      half of a 64-bit     one whole 32-bit
                                      word                 word
slice outline                         110 x 185 um         105.84 x 192.24 um
                                      (estimate)
die                                   663 x 442 um         703.3 x 469.0 um
                                      (estimate)
===================================== ==================== ====================

The rebank costs a longer bank row, which sets the slice's 103.68 um core
width, and twice the pin channels, which come out of the free area at 62%
utilization. It adds 88 signal pins a slice and a 16:1 select of 32 bits
after the read. The requirement that hit latency stay at eleven cycles or
less is met unchanged, and no 256x64 appears in any netlist or layout.

The final layouts of the run of record give these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - run
   * - entry read path, SRAM clock to the response register, at SS
     - 711.7 ps of the 909 ps cycle, slack +152.7 ps (``u_data.g_macro[7]``
       to ``u_rsp.rsp_ppn[30]``)
     - extracted timing of the final slice in the layout tool, slow corner
   * - entry SRAM signal pins
     - 1,200 a slice (16 x 75)
     - the SRAM's LEF, 16 instances in the final DEF
   * - bank row
     - 8 SRAMs at a 12.96 um pitch over the 103.68 um core
     - final DEF of the slice
   * - slice outline
     - 105.84 x 192.24 um (20,346.7 um2)
     - sign-off ``size`` of the slice
   * - die
     - 703.296 x 468.990 um box with the notch (329,839 um2)
     - sign-off ``size`` of the top
   * - hit latency, sustained workload
     - 9 cycles on the RTL and on the final netlists
     - sign-off ``bench`` and ``make netlist-latency``
   * - 256x64 instances
     - none in any netlist, DEF or GDS
     - ``scripts/check_no_256x64.sh`` in ``make signoff``

Release 1.1
-----------

Release 1.1 is a functional ECO of the slice. When DRAM fails a flush's
write and the line is still cached, the slice makes the line dirty again
instead of leaving it clean, and its flush walk now moves forward in
passes, so that a flush ends even if every write fails. The interface
document gives the behaviour in its section Write errors during a flush.
Nothing changes at the pins. The pin order, port budgets, clocks, resets,
scan ports and power grid are those of 1.0.

At the DRAM port the signals, IDs, latency assumptions and load are those
of 1.0. A line whose flush write failed can be written again later in the
same flush or in the next one, so the controller can see one line written
more than once in a flush. Without write errors it sees the same lines
written as in 1.0, in the same order apart from lines that requests
already in the block dirty during the flush, which a later pass writes. A
slice still keeps at most 10 writes outstanding.

The register map is that of 1.0, and two meanings change. From 1.1
``STATUS.FLUSH_DONE`` says that every slice has ended its walk and nothing
is outstanding, and the data is complete in DRAM only if ``WR_ERR_COUNT``
did not rise during the flush. ``WR_ERR_COUNT`` counts the lost lines and
the lines kept for another write together. The firmware's shutdown should
follow the procedure of the interface document, which repeats the flush
after a rise and reads the error registers before the core reset. A flush
of a cache with no dirty line takes 65 ``core_clk`` cycles (59 ns) more
than in 1.0, and a flush with dirty lines up to about that much more in
each pass.

The slice's layout is the 1.0 layout with the ECO's cells added in free
space and only the changed nets routed again, so its outline, pins,
macros, grid and clock tree are those of 1.0, with the new flops on leaves
of that tree. The new flops join the
slice's existing scan chains, so the 36 chains keep their ports but the
slice's chains are longer. The top's netlist, placement, routing, pins and
abstract are those of 1.0, and it takes the new slice views.

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
   * - GDS
     - new, from the ECO layout
     - 1.0's layout, merged with the new slice GDS
   * - LEF abstract
     - 1.0's outline and pins
     - 1.0's
   * - Liberty
     - new
     - written again on the new slice views
   * - netlist
     - new
     - 1.0's, instancing the new slice
   * - SPEF
     - new
     - 1.0's
   * - SDC
     - 1.0's constraints
     - 1.0's constraints, written again on the new slice views
   * - pin order
     - 1.0's
     - 1.0's

The figures of the ECO's run of record (``runs/l2pc_signoff_record_11.rst``, at commit ec924c9) are these:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells added to each slice by the ECO
     - none
     - 3,834 (3,651 by the netlist step, 183 by repair), 2,665 removed
   * - flops added to each slice's scan chains
     - none
     - 54 a slice (432 in all), 77,792 scan flops
   * - slice setup slack at SS
     - +10.1 ps
     - +5.6 ps
   * - slice hold slack at FF
     - +6.2 ps
     - +4.5 ps
   * - top setup slack at SS, both modes
     - +49.0 ps
     - +49.0 ps
   * - top hold slack at FF
     - +9.4 ps
     - +9.4 ps
   * - ``core_clk`` mean arrival at the top's registers, SS and FF
     - 398.2 ps, 253.2 ps
     - 398.2 ps, 253.2 ps
   * - ``core_clk`` port registers at SS, farthest from the mean
     - 24.3 ps (limit 45.5 ps)
     - 24.3 ps (limit 45.5 ps)
   * - hit latency on the final netlists
     - 9 cycles
     - 9 cycles
   * - static IR drop inside a slice, VDD
     - 0.244%
     - 0.244%
   * - equivalence of the slice's ECO netlist with the patched RTL
     - not applicable
     - proved (sign-off equiv and the project's own check)
   * - sign-off of each level
     - SIGNOFF PASS
     - SIGNOFF PASS (slice 29 checks, top 30)
   * - release commit
     - 0b4aa64
     - the commit that declares it in the README (tag release-1.1)

The 1.2 GHz grade
-----------------

Release 1.2 is release 1.1 built again for ``core_clk`` at 833 ps
(1.2 GHz), for a chip whose DRAM is DDR5-4800 with its DFI clock at 1:2. It
is a new layout of both levels with 1.1's function at every port in every
cycle, but for the mended write-error line registers (the interface,
section Write errors during a flush), and the specification, section The 1.2 GHz grade, derives its
budgets. In the chip floorplan it replaces 1.1 without any change:

=================================== ==========================================
item                                grade against 1.1
=================================== ==========================================
outline and notch                   the same, 703.296 x 468.990 um with the
                                    notch of Ports by edge
signal pins                         the same names, layers, positions and
                                    order on every edge
power grid and bumps                the same M8 and M9 mesh and bump array
routing layers                      the same, signals on M1 to M7
port budgets outside the block      the same in ps (455 ps lookup, 364 ps
                                    DRAM, 2.25 ns register port)
scan                                the same 36 chains on the same ports
register map and port behaviour     1.1's, cycle for cycle
=================================== ==========================================

What changes for the chip is the clock and what follows from it. The
chip keeps 455 ps and 364 ps outside the lookup and DRAM ports, the same
time as for 1.1, and the block's side shrinks to 833 - 455 - 27 = 351 ps
and 833 - 364 - 27 = 442 ps. The grade's timing views give its own
insertion delay and port arcs, which differ from 1.1's although the pins
do not move. The block's port registers stay within 5% of the period of
their mean arrival, now 41.65 ps, so the chip's registers at the other end
should again be clocked near that mean.

The grade's constraints also hold every pin of the clock network to 60 ps
of slew at every corner (``set_max_transition -clock_path 60``), tree
buffers, clock gates and the memories' clock pins included, and both
levels' trees are built to it. The hand-off SDCs carry that line. Inside the
block the limit is met from the drive that the constraints give the clock
ports. The chip's tree should bring ``core_clk`` and ``cfg_clk`` to the
block's pins within the same 60 ps at SS, so that the block's first stage
sees no slower edge than its own tree passes on.

Times counted in cycles are shorter in ns. The minimum reset of 40 ns is
49 ``core_clk`` cycles, ``req_ready`` rises about 75 cycles (62 ns) after
the core reset is released, and a flush of a cache with no dirty line takes
65 cycles (54 ns) more than in 1.0.

DRAM contract
~~~~~~~~~~~~~

The block's throughput rests on the DRAM's latency counted in ``core_clk``
cycles, so at 833 ps the controller must answer in fewer nanoseconds. A
slice sustains a miss every 25 cycles at ten entries only if each read is
answered within 234 cycles of its AR handshake and each write within 200
cycles of taking both its AW and its W, as the testbench's DRAM model does.
The load follows from the same rates in cycles, 0.32 line reads and 0.32
line writes of 32 bytes a cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - in cycles
     - 1.1, 909 ps
     - grade, 833 ps
   * - read answered after AR, at most
     - 234
     - 212.7 ns
     - 194.9 ns (195 ns)
   * - write answered after AW and W, at most
     - 200
     - 181.8 ns
     - 166.6 ns (167 ns)
   * - line reads of eight slices
     - 0.32 a cycle
     - 11.3 GB/s
     - 12.3 GB/s
   * - line reads and writes, every victim dirty
     - 0.64 a cycle
     - 22.5 GB/s
     - 24.6 GB/s

The load is 0.64 x 32 bytes a cycle, 20.48 / 0.833 = 24.6 GB/s, which is
1.1's 22.5 GB/s scaled by 909 / 833. It is still random 32-byte accesses
with no locality between lines, and a slice still keeps at most 10 reads
and 10 writes outstanding.

The testbench counts these latencies in cycles, so its run
``miss_saturation`` passes at any clock and cannot show a slow controller.
For example, a controller that answers reads in 213 ns, which met 1.1's
234 cycles at 909 ps, takes 256 cycles at 833 ps. The fill round trip becomes 272 cycles, and a
slice misses only once every 27.2 cycles, 8% below the block's rate, while
the bench still reports 250. The chip must therefore hold the latencies
of the table in ns, at the load of the table.

Configurations and views
~~~~~~~~~~~~~~~~~~~~~~~~

The grade is built by the targets of ``g1200.mk`` into
``build/g1200/l2pc_slice`` and ``build/g1200/top_flow``, with the
constraints in ``constraints/g1200/``, and signed off by the configurations
``l2pc_slice_g1200`` and ``l2pc_top_g1200``. Every view of the grade comes
from those layouts:

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
   * - GDS
     - new
     - new, merged with the grade's slice GDS
   * - LEF abstract
     - new, with 1.1's outline and pins unless a report moved a slice pin
     - new, with 1.1's outline and pins
   * - Liberty (SS, FF, TT)
     - new
     - new, on the grade's slice views
   * - netlist
     - new
     - new, instancing the grade's slice
   * - SPEF
     - new
     - new
   * - SDC
     - the grade's constraints, ``core_clk`` at 833 ps
     - the grade's constraints, ``core_clk`` at 833 ps
   * - pin order
     - 1.1's unless a report moved a slice pin
     - 1.1's

The views of one release must not be mixed with another's. The top's tree
is balanced against the insertion delay in its own slice's timing view, so
the grade's slice views go only with the grade's top.

Hand-off of the grade
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` gathers the grade's views in ``build/handoff_g1200/``, with
the files and names of Hand-off views above, a shift-mode Liberty of each
level besides them and a ``MANIFEST``. It first runs ``make g1200-build``,
which rebuilds a layout of the grade only where its inputs changed, and
then reads the layouts as they stand. The logs of its checks go to ``build/handoff_g1200_logs/``. Release
1.1's views are built by ``make handoff-1.1``, into ``build/handoff/`` as
before and with the same commands that ``make handoff`` ran for 1.1.

=============================== ============================= =================================
item                            release 1.1                   grade
=============================== ============================= =================================
GDS, netlist, SPEF              1.1's layouts                 the grade's layouts
Liberty, SS, FF and TT          functional mode, 1.1's        functional mode, the grade's
                                insertion delay and arcs      insertion delay and arcs
Liberty in scan shift           none                          ``LEVEL_shift_CORNER.lib``
SDC, functional mode            ``core_clk`` at 909 ps        ``core_clk`` at 833 ps, the top's
                                                              reset and crossing bounds 833 ps
SDC, scan shift                 both clocks at 10 ns          unchanged
reference registers of the SDC  1.1's                         the grade's, see below
outline, pins and pin order     1.0's                         1.1's
=============================== ============================= =================================

The grade's pin lists are written from its final DEFs, and each DEF is
checked against the grade's own floorplan. ``make g1200-top-pins`` holds
the grade's top to 1.1's outline, pins and order (see Pin lists).

The grade's slice keeps the port budgets as shares of its period, so its
functional SDCs give 499.8 ps outside each slice port (60% of 833 ps) and
458.15 ps at the fill interface (``mem_fill_*``, 55%). The top keeps 455 ps,
364 ps and 2.25 ns outside its ports.

``make handoff`` ran on a build of release 1.2 whose layouts are
byte-equal to those of its run of record (commit a845663,
``runs/l2pc_signoff_record_12b.rst``) and gave 39 views. Its ``MANIFEST``
names a later commit, which changed only the shift views' check, and calls
the tree dirty because documents were being edited. Every hand-off SDC gave the original constraints'
worst slacks to the 0.01 ps printed, both when it was written and in
``handoff-sdc-corners``. These slacks come from OpenROAD, which the files
are written in, and differ by a few ps from sign-off's:

=============  ======  =========  ========  ==============================================================
level, mode    corner  setup, ps  hold, ps  ``core_clk`` reference register
=============  ======  =========  ========  ==============================================================
slice, func    SS      14.69      23.02     ``u_miss.g_entry[4].g_target[3].data[18]$_DFF_P_``
slice, func    FF      151.01     7.47      ``u_miss.g_entry[5].g_word[4].data[2]$_DFF_P_``
slice, func    TT      106.82     13.44     ``u_miss.g_entry[3].g_word[2].data[27]$_DFF_P_``
slice, shift   SS      2585.90    23.02     ``u_miss.g_entry[4].g_target[3].data[18]$_DFF_P_``
slice, shift   FF      3222.71    7.47      ``u_miss.g_entry[5].g_word[4].data[2]$_DFF_P_``
slice, shift   TT      3013.27    13.44     ``u_miss.g_entry[3].g_word[2].data[27]$_DFF_P_``
top, func      SS      12.33      25.01     ``u_router.g_slice[5].u_spine.g_stage[0].held[16]$_DFF_P_``
top, func      FF      162.39     9.46      ``u_regs.window[6]$_DFFE_PP_``
top, func      TT      111.06     13.62     ``u_dram_port.g_chain[2].u_node.g_local[1].value[225]$_DFF_P_``
top, shift     SS      280.49     25.01     ``u_router.g_slice[5].u_spine.g_stage[0].held[16]$_DFF_P_``
top, shift     FF      521.34     9.46      ``u_regs.window[6]$_DFFE_PP_``
top, shift     TT      436.53     13.62     ``u_dram_port.g_chain[2].u_node.g_local[1].value[225]$_DFF_P_``
=============  ======  =========  ========  ==============================================================

The ``cfg_clk`` reference register is ``u_reg_bridge.held_wdata[7]$_DFFE_PP_``
at SS and TT and ``u_reg_bridge.held_wdata[13]$_DFFE_PP_`` at FF, in both
modes. The reference registers change with the layout and the corner, so
the chip should read each file's header, which gives its reference pins and
mean arrivals.

The functional timing views are the grade's own, and their arcs differ
from 1.1's although the pins do not move. At the smallest input slew of
its table, the top's view gives the clock tree path of ``core_clk`` as
351.0 ps (min) to 421.3 ps (max) at SS and 233.6 to 286.6 ps at FF, where
1.1's gives 315.9 to 408.6 ps and 211.7 to 262.6 ps, and the slice's view
gives 224.4 ps (max) at SS against 207.4 ps. The grade's top cuts its
trunk every 100 um, which adds stages. ``top-views-check`` times
the top's view against full timing of its final netlist with ``core_clk``
at 833 ps, and its 100 figures at SS and FF agreed within 0.7 ps. The
pins and outline of both levels are 1.1's (``make g1200-top-pins`` and the
slice's floorplan check).

Scan shift views
^^^^^^^^^^^^^^^^

The grade also hands off a Liberty of each level in scan shift,
``LEVEL_shift_ss.lib``, ``LEVEL_shift_ff.lib`` and ``LEVEL_shift_tt.lib``,
for the chip's shift analysis. They are written like the functional views,
one corner a session and without the port drivers, from the mode's own
constraints: both clocks at 10 ns, ``test_mode`` held high and ``scan_en``
timed as a tester input (the grade's ``l2pc_slice_shift.sdc`` with its
port budgets, and the top's SDC in mode ``shift``). The script stops if
``test_mode`` is not a constant 1 or ``scan_en`` is a constant. The top's
shift views are written on the slice's.

A functional view is written with ``test_mode`` low, so it times
``core_rst_n`` into the reset synchronizer alone. In shift, ``test_mode``
takes the reset pin past the synchronizer to the flops, and that is where
the shift views differ. A one-off comparison of the SS files arc by arc,
made on the grade's earlier layouts (before the trees of release 1.2),
shows it. The slice's shift view gives ``core_rst_n`` a setup arc 549.2 ps larger than its
functional view (490.9 ps against -58.3 ps at the smallest slew), and its
other arcs agreed within 0.01 ps. That comparison was made while the shift
mode still held ``scan_en`` at 1. Both levels' shift views now have setup
and hold arcs at ``scan_en``, and so do the slice's functional views, whose
arcs the top's shift mode reads. The top's shift view adds a setup arc at each of the 36
``scan_in`` pins, which the functional constraints leave untimed for
setup, and the setup arcs of its reset pins grow by 456.7 ps
(``core_rst_n``) and 189.8 ps (``cfg_rst_n``). Its other arcs agree within
0.1 ps, apart from the minimum period of ``core_clk``, which does not bind
at 10 ns. The note on derates in Timing views applies to the shift views
too.

``make handoff`` times both levels' shift views against full timing of
their final netlists in shift (``shift-views-check``, the method of
``top-views-check``) at SS and FF, at the scan ports, ``scan_en``, a few
functional ports and the slice's ``core_rst_n``, and fails on a difference
over 5 ps. In the run above the slice's 40 figures and the top's 56 agreed
within 1.3 ps. Before ``scan_en`` was left free in that check's shift mode
it found no path from ``scan_en`` on the new views and stopped. On the grade's earlier layouts, with the slice's functional views
handed in as its shift views, the check failed at ``core_rst_n``, whose
setup slack was off by +542.9 ps at SS and +310.1 ps at FF.

The top's reset pins are not compared. The top's constraints bound each
path from a reset pin by one ``core_clk`` period (``set_max_delay``, with
no hold check), and the view turns that bound into a setup arc, which full
timing without the bound can't reproduce. At SS the view gives
``core_rst_n`` a setup slack of 9,907.0 ps at 10 ns, and full timing
without the bound gives 10,362.6 ps (on the grade's earlier layouts). The hand-off SDCs of mode ``shift``
carry the bound, and the chip should time the reset pins in shift by them
rather than by these arcs. The view has no hold arc at either reset pin.
