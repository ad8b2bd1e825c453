1.2 GHz grade: trial and closure of placed and routed timing
============================================================

The grade is release 1.1's RTL (``rtl/`` with ``eco/rtl.patch``) laid out
anew at 833 ps. Every run below used ``make g1200-slice-views`` and
``make g1200-top-final`` at 4 threads, so synthesis, scan, clock tree,
routing and repair are 1.0's flow with the grade's constraints, and with the
changes of the grade's slice scripts (``flow/g1200_slice``) as they were made.
Setup is at SS with scan flops, clock gates, the 5% derates and 27 ps of
uncertainty in. Endpoints are counted by ``make g1200-slice-causes`` and
``make g1200-top-causes`` (``scripts/endpoint_causes.tcl``), which time a
saved stage at SS alone with the sign-off constraints of the functional mode,
so their figures can differ by a few ps from the flow's own, which loads both
corners.

No RTL change was needed. Every path closed with the layout levers below, so
the grade has no patch after ``eco/rtl.patch``.

Slice
-----

The first run took 1.0's slice flow unchanged. Placement met 833 ps with
+12.8 ps on ideal clocks and 19.1% SLVT cells. Behind the clock tree the fill
port's paths to the miss table's word clock gates missed, as the plan said
they would:

======================================  =========  ==========
Cause, first routed slice (final, SS)   Endpoints  Worst (ps)
======================================  =========  ==========
fill port to miss table clock gate      78         -22.8
fill port to miss table state or data   5          -4.8
======================================  =========  ==========

The clock gates' clock pins sit 107 ps ahead of their flops (the layout tool's
``report_failing_paths`` gives logic 69 ps, buffers 65 ps, wire 34 ps and
skew -107 ps on the worst), because each gate drives its 32 flops through two
levels of tree buffers. This run also showed the slice's outline growing: the
1.0 floorplan derives the height from the synthesized area, which is 2% larger
at 833 ps, and the die came out 194.40 um tall instead of 192.24 um. The top
then grew to 709.776 x 473.31 um and the pin check failed on 1,219 moved pins.
The grade's floorplan now keeps 1.0's die and prints the utilization that
results (62.1% with scan twins).

Levers, in the order of the plan:

1. **SLVT.** Synthesis at 833 ps mixes LVT and SLVT freely (10.5% SLVT in
   the netlist). No path needed more than the cap allowed, so this lever
   closed nothing on its own.
2. **Clock gates.** The tree builder's options to copy clock gates
   (``-clone_clock_gates``) and to spend skew on data paths
   (``-useful_skew 40``) changed nothing at 25 ps or 45 ps of ``-max_skew``.
   The builder reports that its reserve for routing (36 ps) already takes up
   the skew limit, and at 45 ps no tree with skew on purpose fit either
   (CTS-0911). WNS behind the tree stayed at -24.3 ps and -23.7 ps. This lever
   was dropped.
3. **Port budget re-split.** With the outline kept, the routed slice missed
   by 20.1 ps at SS (33.1 ps by the flow, which takes the budgets' reference
   at both corners). Flat timing of that slice in the grade's top read
   +89.6 ps through ``mem_fill_id`` at SS (``mem_fill_data`` +91.1,
   ``mem_fill_valid`` +117.6). The top's side of the fill interface therefore
   arrives more than 100 ps inside its 60% budget, and the slice's input
   delay of ``mem_fill_*`` was cut to 55% of the period (41.65 ps more
   inside). This leaves about 48 ps of the interface's flat margin in reserve.
   Every other interface keeps 60%.
4. Placement of the re-dirty match and the issue select was not needed: the
   loop and the tag SRAM address never came below +42 ps at the slow corner.

Two more changes came from the routed results:

* The re-split slice routed with 0 violations only after 22 minutes of
  detailed routing (614 violations at the seventh pass), because global-route
  repair had filled the miss table's rows to 68.4%. That repair was chasing
  paths from ``scan_en`` to the clock gates' SE pins at 833 ps, which no mode
  has (scan_en is held low in functional operation and shifts at 10 ns). The
  grade's layout constraints take scan_en's setup out, and the detailed route
  went back to 40 s.
* That slice ended at 28.3% SLVT, over the 28% cap (the SLVT check failed on
  the final DEF). The placement's setup repair had left +38 ps and 25.8% SLVT.
  The grade's placement now gives slack above a 20 ps reserve back as LVT
  (``repair_timing -recover_power``), which took the placement to 8.2% and
  the routed slice to 21.9%.

============================  ==========  ==========  =============  ===========
Slice, flow at SS             first run   outline     fill re-split  final
                                          kept        (60% → 55%)
============================  ==========  ==========  =============  ===========
die (um)                      105.84 x    105.84 x    105.84 x       105.84 x
                              194.40      192.24      192.24         192.24
setup, clock tree (ps)        -24.9       -19.4       0              0 (+23.9)
setup, routed (ps)            -21.5       -33.1       -0.2 (scan)    0 (+22.9)
hold, routed FF (ps)          +6.9        +6.1        +8.0           +8.2
detailed route                31 s        31 s        598 s          40 s
router violations             0           0           0              0
SLVT, final                   --          --          28.3%          21.9%
============================  ==========  ==========  =============  ===========

With the final scripts, sign-off's functional constraints leave no endpoint
below 0 ps at SS, on the placement or the routed slice. Endpoints below the
76 ps that the grade takes from every path:

========================================  ========  ==========  ========  ==========
Cause (slice, SS)                         placed    worst (ps)  routed    worst (ps)
========================================  ========  ==========  ========  ==========
fill port to miss table clock gate        0         --          80        +32.9
fill port to miss table state or data     15        +60.8       28        +51.6
tag SRAM address and enables              6         +44.1       5         +57.9
other port inputs                         0         --          12        +59.8
paths to output ports                     51        +55.2       88        +49.3
miss table, other                         14        +44.3       7         +61.2
other                                     85        +43.5       86        +45.5
========================================  ========  ==========  ========  ==========

The placement is timed on ideal clocks, so the clock gates' early clock pins
show only on the routed slice. The SLVT headroom that the plan counted (about
2,000 cells between 1.1's 21.7% and the cap) was not spent: the routed slice
has 6,987 SLVT cells of 31,898 (21.9%).

Top
---

A first placement of the top at 833 ps on 1.1's slice views met with +67.0 ps
on ideal clocks. On the grade's own slice views every routed run met, and the
last one (on the final slice) ended at +15.8 ps setup and +7.7 ps hold, with
no router violation and 7.9% SLVT (5,225 of 66,351 cells).

========================================  ========  ==========  ========  ==========
Cause (top, SS, below 76 ps)              placed    worst (ps)  routed    worst (ps)
========================================  ========  ==========  ========  ==========
lookup input to port register             3         +61.7       50        +8.5
merge queue clock gate                    0         --          48        +37.2
other port inputs                         0         --          43        +15.0
paths to output ports                     1         +69.6       0         --
other                                     58        +58.3       52        +38.8
========================================  ========  ==========  ========  ==========

No top endpoint is below 0 ps. The skid buffers' clock gates, which the plan
put at about -18 ps, are all above +76 ps. Every spine hop closes at one
stage (worst setup slack at SS on the routed top, in ps):

==============================  ======  ======  ==============================  ======  ======
spine registers                 into    out of  spine registers                 into    out of
==============================  ======  ======  ==============================  ======  ======
``u_router.g_slice[0]``         124.0   236.5   ``u_merge.g_slice[0]``          453.8   155.8
``u_router.g_slice[1]``         161.6   344.4   ``u_merge.g_slice[1]``          398.5   111.4
``u_router.g_slice[2]``         163.4   254.7   ``u_merge.g_slice[2]``          237.6   126.5
``u_router.g_slice[3]``         131.9   131.6   ``u_merge.g_slice[3]``          177.5   79.0
``u_router.g_slice[4]``         120.7   96.4    ``u_merge.g_slice[4]``          113.3   37.2
``u_router.g_slice[5]``         118.6   280.2   ``u_merge.g_slice[5]``          473.1   119.4
``u_router.g_slice[6]``         126.3   316.3   ``u_merge.g_slice[6]``          438.2   109.8
``u_router.g_slice[7]``         137.7   304.5   ``u_merge.g_slice[7]``          203.4   126.9
``u_dram_port.g_read[0]``       126.9   169.0   ``u_dram_port.g_read[4]``       410.3   124.7
``u_dram_port.g_read[1]``       228.6   168.3   ``u_dram_port.g_read[5]``       185.7   147.5
``u_dram_port.g_read[2]``       403.6   142.9   ``u_dram_port.g_read[6]``       299.4   139.8
``u_dram_port.g_read[3]``       409.0   124.8   ``u_dram_port.g_read[7]``       447.9   176.8
==============================  ======  ======  ==============================  ======  ======

The tightest hop is the one out of slice 4's response spine register into the
merge queue (+37.2 ps), the hop that the plan's review flagged.

Across the boundary
-------------------

``make flat-timing`` on the final pair of layouts (the grade's top and slice
netlists and SPEFs, the grade's top constraints) passed at every corner and
mode:

======================  ===========  ==========  ==================  =================
corner, mode            setup (ps)   hold (ps)   across slices,      across slices,
                                                 setup (ps)          hold (ps)
======================  ===========  ==========  ==================  =================
slow, func              +8.5         +23.5       +90.6               +45.1
slow, shift             +278.4       +23.5       +3348.5             +45.1
typical, func           +100.0       +13.8       +297.9              +33.7
typical, shift          +451.8       +13.8       +3828.7             +33.7
fast, func              +151.0       +8.2        +393.6              +24.5
fast, shift             +540.5       +8.2        +4089.1             +24.5
======================  ===========  ==========  ==================  =================

The plan expected about +7 ps across the boundary at SS, scaled from 1.1's
+82.9 ps. The grade's layouts give +90.6 ps, because the grade's top, laid
out for 833 ps, reaches the slices' pins earlier than 1.1's did. The fill
interface alone reads +90.6 ps (``mem_fill_data``) after its re-split.

Hold cells, counted by ``make g1200-hold-cells`` (the cells that hold repair
inserted, by name):

==========  ============================  ============================
level       release 1.1                   1.2 GHz grade
==========  ============================  ============================
l2pc_slice  897 (340 HB, 557 BUF)         1,081 (287 HB, 794 BUF)
l2pc_top    4,238 (3,179 HB, 1,059 BUF)   3,887 (3,135 HB, 752 BUF)
==========  ============================  ============================

Not run here: the whole sign-off runs, which have records of their own. The
tree builder's experiments were judged behind the clock tree only, and the
placement seed was never varied.
