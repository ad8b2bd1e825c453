Top sign-off after the reset and grid changes
=============================================

The top's earlier sign-off runs left five items open: the reset crossing
into the copies of the core reset, gate-level simulation from random start
states, the clocks check, the static drop and the DRC and LVS of the merged
GDS. This record covers the RTL change of the reset path, the runs that
closed the first four, and the new power grid.

Reset path
----------

Crossings failed on ``reset/core_rst_n``. Synthesis had folded the
``test_mode`` multiplexer of the core reset synchronizer into the logic of
the reset copies as an OA222. Its consensus term kept ``core_rst_n`` as an
input of eleven copies (``u_core_reset_copy.data[11]`` to ``[21]``) in
functional mode, so the raw pin reached about 175 registers each. The
bypass is now an AO22 and an inverter of the kit, instantiated in
``l2pc_reset_sync``, which synthesis keeps as they are.

Gate-level simulation failed from three of four start states. The slices'
assertions fired at the first clock edge, because a slice takes its reset
through the spine's reset flops, which start at any value and hold the
slice out of reset over a random state for a few cycles. The assertions
are now enabled in each unit once it has seen its reset at a clock edge.
The flop that remembers this has no load, so the slice's synthesized
netlist is unchanged, byte for byte.

.. code-block:: text

   signoff run signoff/l2pc_top.toml --only crossings,gatesim (rebuilt top)
   FAIL  crossings    9 of 10 items passed
         pass reset/core_rst_n 4 crossings
         fail pending/reset/core_rst_n nothing fails under the pending row ...
   FAIL  gatesim      22 of 23 items passed
         pass final/test=resets passes from seed1, seed2, seed3, ones
         fail pending/* nothing fails under the pending row l2pc_top:gatesim ...

Both rows were removed from the pending list. The slice's whole run on the
new RTL ends SIGNOFF PASS with 28 checks, so ``levels`` at the top finds it.
Coverage of the top's RTL is 99.5% of lines (1,210 of 1,216) and 99.0% of
branches (413 of 417), and mutants are caught 29 of 30 and 19 of 20 in
control logic, with the same two survivors as before.

Clocks, LVS and the grid check
------------------------------

The clocks check, which had not finished in the earlier whole runs, ran on
its own on the routed top before the reset rebuild (same flow and tree) and
took 56 minutes:

.. code-block:: text

   pass port_skew/func/SS/core_clk 0.024075 ns (at most 0.04545),
        u_dram_port.axi_wdata[11]$_DFF_P_/CLK at 0.4256, mean 0.4015; 0 of 1526 port registers over
   pass port_skew/func/SS/cfg_clk 0.014212 ns (at most 0.25), ...; 0 of 69 port registers over
   pass slew/func/TT 33.45 ps (at most 60), swept$_DFF_P_/CLK; 0 of 17180 pins over

LVS, the grid, placement, routing, size, structure and levels pass on the
rebuilt top (``--only lvs,grid,placement,routing,levels,size,structure``):
the GDS's metal and vias reach every pin of every cell and slice.

Power grid
----------

The first mesh had an M8 and an M9 strap of each net every 20 um and
bumps every 40 um along each M9 strap. It dropped 3.56% on VDD and 5.21%
on VSS at 754 mW. Nearly all of that current goes into the slices. The
top's analysis takes a slice's current at the middle and the two ends of
each of its M5 strap pins (the rectangles of the abstract's pins), so the
drop it reports sits between those points and the nearest via stack of
the net, which could be 10 um away along a 0.12 um M5 strap. Widening the
M9 straps to 2.0 um gained only 0.2 mV in an analysis of our own with the
sign-off resistances, which reproduced the old 5.21% before any change.
Each micrometre between the nearest stack and a slice row's middle line
cost about 5 mV, and so did the distance to the nearest bump row of the
net (19 um for VSS over the north row). The old array also put VDD and
VSS pads 10 um apart at the same height, where two 16 um pads overlap.

The new grid has an M8 strap of each net every 3.205 um (0.6 um wide,
1.0 um apart), with the pitch taken as 1/85 of the 272.43 um between the
slice rows' middle lines, so that a VSS strap lies 0.8 um below and a VDD
strap 0.8 um above both lines. M9 has 1.6 um straps of alternating nets
every 2.857 um. The stacks into the slices keep eight rows of cuts, so
their M6 pads are 0.60 um tall and meet M6.W.2 (0.64 um), which the old
1.536 um pads broke in every window with a stack; the top's own stacks
keep two rows, since its cells draw about 15 mW. The bumps are 16 um pads
on a 20 um grid, rows of both nets every 20 um and each net's pads 40 um
apart along a row, and each pad feeds the three M9 straps of its net under
it with a source box every 1.6 um.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
   * - sign-off ``power,ir``, first mesh
     - 3.56% (24.9 mV, ``u_slice4``)
     - 5.21% (36.5 mV, ``u_slice6``)
   * - sign-off ``power,ir``, new grid
     - 1.53% (10.7 mV, ``u_slice4``)
     - 1.28% (8.96 mV, ``u_slice5``)

The worst top cell drops 3.7 mV. The figures depend on where the analysis
feeds the slices, so the M8 pitch, its offset and the first bump row must
be worked out again if the slice rows move. VDD has less margin than the
aim of 1.6% that we set. Current density in the stacks was not checked,
since the kit gives no limit. The grid now has about 44,000 stacks
instead of 7,000, and over the slices they take about 37% of the M6
tracks under the M8 straps; the top still routes with no violation, and
its flow's worst setup slack is +79.5 ps and hold +13.0 ps.

DRC
---

The earlier stopped run had left markers of GCUT.AUX.1, M4.W.5, M5.W.5,
M2.A.1, M3.A.1 and V1.M2.EN.2 in its window reports. All of them are
pieces cut apart at the edge of a window's 0.6 um margin, outside the
window, which sign-off does not count (run record "Top DRC markers in the
spine"). M6.W.2 was the one real rule, in the grid's stacks. On clips of
the new GDS cut as sign-off cuts them (98 windows over the spine, the die
edges, the slice rows' edges and the channels), no marker of a non-stock
rule lies inside its window, where the old GDS had 114 of M6.W.2. The
whole run's drc then checked 668 of the die's 3,337 windows in 31 minutes
at 12 cores and found no rule beyond those that stock blocks break
(283,388 markers in 15 stock rules). The other four fifths of the windows
were not checked, as sign-off draws them.

Whole run
---------

A first whole run on this layout passed drc, lvs, slack, electrical,
crossings, power, grid and macros, but each of them also failed on the
pending row that nothing failed under any more. It was stopped after drc,
the last row was removed, and the whole run was made again from the start
(``signoff run signoff/l2pc_top.toml -j 12 --record``, 1 h 25 min on 12
cores), on the build of commit 9faa844:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 361 s
   PASS  crossings    9 of 9 items passed, 510 s
   PASS  mutants      2 of 2 items passed, 662 s
   PASS  grid         7 of 7 items passed, 686 s
   PASS  lvs          7 of 7 items passed, 820 s
   PASS  drc          3 of 3 items passed, 1861 s
   PASS  slack        42 of 42 items passed, 2390 s
   PASS  power        4 of 4 items passed, 3408 s
   PASS  clocks       16 of 16 items passed, 3993 s
   PASS  ir           2 of 2 items passed, 4749 s
   PASS  routing      6 of 6 items passed, 5103 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS l2pc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and all corners
     - +75.1 ps (func, SS, ``u_reg_bridge.held_addr[6]`` to ``core_addr[6]``)
   * - hold slack
     - +12.8 ps (FF), +33.4 ps (SS)
   * - port registers from their mean clock arrival, SS
     - 24.6 ps on ``core_clk`` (bar 45.5), 3.3 ps on ``cfg_clk``
   * - clock slew, worst pin
     - 33.7 ps (limit 60)
   * - power, workload at TT
     - 753.7 mW
   * - static drop
     - VDD 1.53% (10.7 mV), VSS 1.28% (8.96 mV)
   * - synthesized cells, top
     - 42,566
   * - DRC markers beyond the stock rules
     - 0 in 668 windows

The figures are recorded in ``runs/signoff.csv``. The slack check times
the slices by their Liberty views, so paths inside a slice are not in its
figure; flat timing of both levels (``make flat-timing`` on the same
build) reads +24.4 ps of setup at SS and +8.2 ps of hold at FF, both
inside a slice.

Own checks
----------

The project's own scripts ran on the same build (the top's final layout
after the grid change):

.. code-block:: text

   scan shift: 36 chains, 77360 scan flops PASS          (make top-scan-sim)
   flat slow func: setup 24.4 ps (TNS 0.0), hold 18.2 ps (TNS 0.0) ... PASS
   flat fast func: setup 225.1 ps (TNS 0.0), hold 8.2 ps (TNS 0.0) ... PASS
   flat slow shift / fast shift ... PASS                 (make flat-timing)
   netlist latency: 9 cycles, at most 11 PASS            (make netlist-latency)
   x_after_reset: PASS, no control output unknown after reset
   check_slvt_share: pass build/top_flow/6_final.def: 2964 of 75084 cells SLVT (3.9%, limit 28%)
   check_top_floorplan: all passed                       (make top-checks)

The final netlist was proved equal to the RTL (``make top-equivalence``).
The checker's verdict is kept with the tool notes (Equivalence log excerpts,
section Top, final netlist).

The worst flat paths lie inside a slice, so they are the same as before
the top's changes.
