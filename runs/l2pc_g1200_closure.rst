1.2 GHz grade: clock-path slew and the top's setup margin
=========================================================

The grade's first sign-off passed with trees that no limit bound
outside the registers' clock pins, and with +6.4 ps of setup at the top.
This record covers the two layout changes made before the run of record:
a clock-path slew limit of 60 ps at both levels, with trees built to it,
and one attempt at the cause of the top's small margin. The limit is
derived in the specification, section The 1.2 GHz grade (Clock-path slew).
Every run used ``make g1200-slice-views`` and ``make g1200-top-final`` at 4
threads. Clock-path slews are those of ``scripts/clock_slew.tcl`` (``make
g1200-clock-slew``) on the flow's final netlist and SPEF at SS, and flow
slacks are the final stage's own report. Sign-off figures name their run.

Slice
-----

The first sign-off's slice read 62.1 ps at SS on the clock pins of the bank-0 entry
SRAMs, and at most 41.8 ps at any register. A bank-0 SRAM's clock pin lies
at the top of its west edge, and with the banks stacked at the least gap of
the macro grid the nearest row lay above bank 1. The leaf buffer then
reached the pin over 46 um of M5 in the pin channel, and that wire with the
25 fF pin made the slew whatever the buffer:

=======================================================  =================
slice, worst clock pin at SS                             slew (ps)
=======================================================  =================
first sign-off, ``BUFx12f`` leaf buffers                 62.1
``BUFx16f`` and ``BUFx24`` allowed, sinks aimed at 40    59.8
the same on sign-off's own extraction (its ``SS.spef``)  63.5
double-width rule on the memory clock nets               59.0
bank 1 one grid step higher, four rows between banks     51.7
=======================================================  =================

The double-width rule changed nothing: the router keeps the least width on
M2 to M5 and writes such wires as taper (DRT-9973). The grade's floorplan
now stacks bank 1 2.16 um higher, so four rows run between the banks, and
each bank-0 leaf buffer stands beside its pin. The slice's worst clock pin
is now a miss-table clock gate at 51.7 ps, and the memories read less. The
die, pins and other macro places are unchanged. Sign-off's ``core_area_um2``
grew from 10,638 to 15,117 um2 because it spans the rows, which now begin
between the banks; placed utilization is unchanged at the floorplan check.

Top
---

The first sign-off's top read 82.4 ps at SS on trunk buffer inputs. The tree builder
aims its slew at the registers' pins only, and it left trunk wires of 160
to 273 um behind ``BUFx12f`` and ``BUFx8``, which were already at 45 to 54
ps in the clock stage's own estimate. The grade's top now has a clock tree
script of its own (``flow/g1200_top/cts.tcl``) and the runs below tried
the builder's distance between buffers and a sizing pass after it, on the
grade's slice views:

=============================================================  ==========  ======  ======
top variant (flow, final stage)                                slew, SS    setup   hold
=============================================================  ==========  ======  ======
cut every 120 um, largest buffers allowed                      67.2 ps     27.9    10.0
the same, then drivers grown while the estimate is over 35 ps  59.9 ps     23.6    9.0
the same, with trunk nets over 100 um at double width          69.2 ps     23.9    8.8
the same, with nets still over 35 ps split behind a copy       325.9 ps    17.0    10.6
the same, split only below a tree buffer                       155.9 ps    7.0     9.1
cut every 80 um, drivers grown                                 60.5 ps     15.5    8.9
cut every 120 um, drivers grown while over 30 ps               73.0 ps     18.8    9.8
**cut every 100 um, drivers grown while over 35 ps**           **53.7 ps** 15.8    10.0
=============================================================  ==========  ======  ======

Growing drivers took the trunk to ``BUFx24`` but left one 216 um net at
59.9 ps. Wider trunk wires routed longer, and splitting a net behind a copy
of its driver loaded parents that could not grow (a clock gate's output read
125 ps), and even below tree buffers the copies overloaded the trunk. The
100 um cut with the sizing pass is kept. Its worst pin is a clock gate's
output at 53.7 ps.

The top's setup margin
----------------------

The first sign-off's worst path ran from a lookup port through an XOR cone to a head
register of the port input, +6.4 ps at SS in its sign-off run. The first
layout with the new tree read +2.2 ps (sign-off ``--only slack`` on that
layout), on the same kind of path:

.. code-block:: text

   req_lpn[115] -> g_port[3].u_port_in.skid_data[83]$_DFF_P_/D   slack +2.2 ps at SS
     reference register clock   471.9 ps   capture register clock   393.6 ps
     hold14177  BUFx3   19.7 ps  (tree stage's hold repair)
     hold20709  BUFx2   22.7 ps  (global route's hold repair)
     hold20710  BUFx2   21.2 ps
     input459   BUFx3   25.4 ps  (port buffer)
     4 x XOR2, AND2             140.4 ps
     hold20697  BUFx2   22.4 ps

Four delay cells, 86 ps at SS, sat on that path: three on the port's
shared net ahead of the port buffer, put there by the hold repairs of the
tree and global-route stages for the short paths into the skid registers,
and sign-off read +24 to +30 ps of hold on those registers at FF. The first
sign-off's path had one such cell (29 ps). The port registers' clock arrives 70 to
78 ps before the register that the port budgets count from, which in both
runs is a register of the DRAM port's chain. The placement was not changed.

So the attempt was aimed at the delay cells. Hold repair at the tree and
global-route stages now keeps 40 ps of setup slack in hand
(``repair_timing -hold -setup_margin 40``, in ``flow/g1200_top/cts.tcl``
and ``flow/g1200_top/grt.tcl``), and the routed repair aims at 15 ps of
setup slack. With the tree cut every 120 um, the flow's worst setup slack
rose from 15.9 to 27.9 ps, the lookup paths to 37.9 ps, and sign-off's
``--only slack`` read +19.9 ps at SS and +9.8 ps of hold at FF on that
layout, with the lookup paths at +24.9 ps. The routed repair's aim alone,
without the hold repairs' margin, gained nothing on the grade's slice
views (15.9 ps either way). The kept tree, cut every 100 um, reads 15.8 ps
in the flow; its sign-off figures are those of the run of record below.

Run of record
-------------

The run of record at commit 55a0d58 (``runs/l2pc_signoff_record_12.rst``)
built the kept layouts on a clean clone and ended SIGNOFF PASS at both
levels. Against the first sign-off:

==================================  ===============  ===============
figure (sign-off unless named)      first sign-off   run of record
==================================  ===============  ===============
slice, clock-path slew at SS        62.1 ps          51.7 ps
top, clock-path slew at SS          82.4 ps          53.7 ps
slice, setup at SS                  +33.4 ps         +19.4 ps
top, setup at SS                    +6.4 ps          +10.9 ps
top, hold at FF                     +8.4 ps          +9.9 ps
top, hold cells                     3,887            7,298
flat timing at SS                   +8.5 ps          +12.1 ps
==================================  ===============  ===============

The top's worst path after the change is again a lookup input into a skid
register, now +10.9 ps:

.. code-block:: text

   req_lpn[3] -> g_port[0].u_port_in.skid_data[82]$_DFF_P_/D   slack +10.9 ps at SS
     reference register clock   487.5 ps   capture register clock   416.3 ps
     hold19704  BUFx4   31.1 ps  (global route's hold repair)
     input519   BUFx4f  24.5 ps  (port buffer)
     4 x XOR2, AND2             150.9 ps
     hold19696  BUFx2   22.2 ps  (global route's hold repair)
     hold19697  BUFx2   21.0 ps

Three delay cells (74 ps) remain on it. They came from the global-route
stage, where the flow's estimate of the path still lay more than 40 ps
above zero, while sign-off reads +10.9 ps. The next step would be a margin
that follows sign-off's view of these paths, such as timing the global
routes with sign-off's reference register for the port budgets, or a hold
margin for the lookup inputs alone. The release takes this layout, whose
margin (+10.9 ps) is larger than the first sign-off's (+6.4 ps) and than that of the
first layout with the new tree (+2.2 ps).
