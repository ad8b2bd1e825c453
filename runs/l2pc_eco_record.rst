Release 1.1: the slice ECO
==========================

Release 1.1 makes a flush step's failed write dirty its line again (the
specification, section Release 1.1). It is built as a functional ECO on the
routed slice of 1.0: ``make eco-slice`` takes 1.0's final database, which
``make`` rebuilds from the frozen RTL and scripts, and the top takes the new
slice views and GDS with its own layout unchanged (``make eco-top``). This
record gives what the ECO changed, the paths before and after, and what
failed on the way. The figures of the run of record are in
``l2pc_signoff_record_11.rst``.

Netlist step
------------

Synthesis of the patched RTL gives 18,199 gates. Paired with the layout's
nets by simulation over twelve cycles and proved by SAT sweeping, 9,885 of
them reuse a layout net. Structural matching alone had reused 13%.

=======================================  ======
``make eco-plan``                        Count
=======================================  ======
Changed register, memory and gate inputs 413
Cells added (gates, ties, 54 scan flops) 3,651
Layout cells removed as dead             2,665
Nets named in the change list            9,952
=======================================  ======

The edited netlist passed a random screen of 300 cycles against the patched
netlist, and the formal check proved it equal to the patched RTL before
layout.

Layout
------

==============================================  ==========  ==========
``make eco-slice`` (flow's own figures)         Before      After
==============================================  ==========  ==========
Setup at SS, placement estimate                 -204.8 ps   +16.7 ps
Setup at SS, routed (repair stage)              -57.2 ps    +1.7 ps
Hold at FF, routed (repair stage)               -3.5 ps     +5.6 ps
Router violations, first call                               0
==============================================  ==========  ==========

========================================  =======
Change report (``changes.rpt``)           Count
========================================  =======
1.0 cells moved, turned or resized        0
Cells added by the netlist step           3,651
Cells added by repair                     183
Cells removed by the netlist step         2,665
1.0 nets routed again                     5,947
  of them on the change list              3,620
  of them neighbours or repair            2,327
  of them clock nets                      85
New nets                                  3,841
Router violations                         0
========================================  =======

Loop and issue paths
--------------------

``make eco-paths`` times the paths into the re-reference loop's stage-4
flops and into the tag SRAM's address and enables on both layouts, each from
its own SPEF (func mode):

=========================  =========  =========  =========  =========
Worst slack (ps), func     1.0, SS    1.1, SS    1.0, FF    1.1, FF
=========================  =========  =========  =========  =========
Loop, setup                +52.1      +30.3      +311.8     +310.1
Loop, hold                 +60.8      +92.9      +27.0      +43.4
Tag address, setup         +39.0      +24.5      +386.4     +377.1
Tag address, hold          +110.3     +75.3      +34.2      +18.6
=========================  =========  =========  =========  =========

In shift mode every setup slack is above 3 ns and the hold slacks are those
of func mode. The loop's worst setup path now starts at the stage-3 record
(``s3_record``, the tag compare) and ends at ``near_valid``, which the
re-dirty's match joins, and the tag address's at the miss table's state
through the install select. Both keep more than 24 ps at SS. The worst
setup path of the whole slice is elsewhere: +1.8 ps in the flow, from the
fill port ``mem_fill_id`` to the miss table's entry state, a port path that
the install select now also reads.

What failed on the way
----------------------

Each of these was a layout of the ECO before the one of record:

- Legalized where the netlist step put them, the new cells filled the
  address logic between the register file and the tag SRAM's pin channel.
  The incremental route of the changed nets left an overflow of 10,483 and
  about 100,000 router violations, and a route of every data net on that
  placement did not close either. Global placement with every 1.0 cell held
  now spreads the new cells first, at a density of 0.65 (overflow 268).
- Repaired only after routing, that layout missed setup by 819 ps on the
  reset tree: every new reset load had gone onto the unbuffered source of
  the tree, and most repair rounds on the routed layout could not route
  their cells and were undone. New pins now take the nearest copy in a
  net's tree of buffers and inverter pairs, and the new logic is repaired on
  placement estimates before routing (-281.9 to +14.7 ps on that netlist).
- That layout routed clean and missed setup by 57 ps, from ``walk_set``
  through ``issue_flush`` and the request select to the line compares, and
  by 50 ps from the writeback buffer's slot to its credits. The RTL patch
  now keeps the pointer's dirty bit in a flop (``walk_dirty``) and the
  buffer's same-line check as in 1.0.
- With the new netlist the route closed in one trial and not in the next
  (1,731 violations): the area west of the tag SRAM's channel is now held to
  45% while the new cells spread, and the changed nets route in one call.
- Sign-off read 162 nets of new registers without parasitics, and a scan
  link missed hold at FF by 3.3 ps: the registers had been created with
  their brackets unescaped, which timing read as bus bits. The netlist step
  now escapes them as the netlist reader does.
- The eight new bench runs made nineteen, and sign-off takes twelve a bench:
  they run as parts of one run, ``write_errors``.

Not done
--------

A rewiring ECO that moved only the loads of the request select would have
cut the change to roughly half; it is not built. The top's layout is 1.0's
own, so its [frozen] table compares only its netlist.
