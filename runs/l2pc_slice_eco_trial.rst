Slice ECO: layout stages on a stand-in edit
===========================================

Release 1.1's layout stages (``flow/l2pc_slice_eco``) were tried before the
real netlist step existed, on a stand-in edit of about its size that
``tests/eco/dummy_eco.tcl`` makes on 1.0's routed slice. It puts a pair of
buffers on 100 data nets and adds 10 scan flops (SDFHx1), seven on the core
clock and three behind clock gates, fed from existing nets with their outputs
left open. It also takes out 20 buffers, most of them hold buffers as drawn.
Twenty of the new cells come without a place. The change list names 352 nets.
We ran ``make eco-slice-test-netlist`` and then
``make ECO_SLICE=build/l2pc_slice_eco_test eco-slice`` at 4 threads, with
``flow/l2pc_slice_eco/eco_layout.mk`` given to make by ``-f``.

Placement legalized the 210 new cells around the locked 1.0 layout. They
moved 0.6 um on average and 7.2 um at most, and no 1.0 cell moved. The new
flops went onto the nearest leaf of their root, between 0.3 and 20.8 um from
the nearest register already on it::

    place: new cells moved 0.6 um on average and 7.2 um at most to legal sites
    place: eco_flop_7 on clknet_leaf_1__08358_, 13.0 um from its nearest register
    place: 361 nets to route again

The incremental route of those 361 nets closed with no violation in 4.4 s. The
router also rewired 659 nets outside the list to make way, changing a median
13% of each one's segments.

Repair started from -75.0 ps of setup at SS, on paths through the new buffer
pairs (``u_miss.drain_ptr[1]`` to ``u_rsp.rsp_ppn[30]``). The first round
resized 14 cells and reached -21.7 ps, the second added 54 buffers and
resized 47 cells, none of them from 1.0. Hold at FF was 5.8 ps, above the
5 ps margin, at ``mem_wdone_id[0]``, whose path lost one of the removed hold
buffers. The first try of the repair still added 215 hold buffers, because
the layout tool pads endpoints that meet the margin narrowly. We now repair
hold only where it misses the margin, and the repair added 57 cells in all.

=====================================  ==========  ==========
Worst slack (ps), flow's extraction    Before      After
                                       repair      repair
=====================================  ==========  ==========
Setup at SS                            -75.0       +2.3
Hold at SS                             +22.1       +22.1
Setup at FF                            +92.6       +117.4
Hold at FF                             +5.8        +5.8
=====================================  ==========  ==========

The final layout has no router violation or antenna fault and passes the
placement check. Sign-off's slack and electrical checks, run alone on its DEF,
pass in both modes at all three corners, with +10.8 ps of setup and +6.2 ps
of hold (1.0's run of record: +10.1 and +6.2). Its placement, grid, macro and
routing checks pass as well, and so does DRC on the GDS, which the deck ran
on 44 of the die's 220 windows.

==========================================  =======
What changed against 1.0 (``changes.rpt``)  Count
==========================================  =======
1.0 cells moved or turned                   0
1.0 cells resized                           0
Cells added by the netlist step             210
Cells added by repair                       57
Cells removed by the netlist step           20
1.0 nets rerouted                           1,041
Of them listed as changed                   150
Of them clock nets                          21
Router violations                           0
==========================================  =======

=======================  ========
Stage                    Wall (s)
=======================  ========
Stand-in edit            1.2
Place                    1.6
Route                    7.3
Repair                   15.3
Final                    8.2
GDS                      22.5
Views (three corners)    11.2
Change report            4.5
=======================  ========

Not checked: the other sign-off checks (LVS, frozen placement, clock tree,
equivalence) on this layout, because the stand-in edit is not a function of
the design. Hold in scan shift is not repaired by these stages.
The flow's constraints leave ``scan_en`` free, so the new scan links get
their hold repair in the functional constraints, and sign-off's shift mode
passed here.
