Slice: first whole sign-off
===========================

The first whole sign-off of the routed slice ran for about 30 minutes with
four jobs. Every check that ran on the layout passed its own items. What
failed was the list of pending rows, which still described a slice without a
tree or routing, plus three findings of its own::

    OPEN  structure    fail drivers: 4 nets with drivers that can fight ...: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    OPEN  ir           fail drop/VDD: 0.50114 % (at most 0.5), 3.51 mV at clkbuf_leaf_43_core_clk (19.386, 189.27)
    ERROR record       error run: runs/signoff.csv has no row for l2pc_slice: run once with --record, and commit it
    SIGNOFF FAIL l2pc_slice (not signed off): 9 passed; failed: gatesim, equiv, rtl, crossings, placement, macros,
        grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, record; open: structure, ir

Placing the port buffers before the scan chains had left each scan output's
former tie cell and its buffer in the layout, driving a net under the port's
name, so the netlist read as two drivers on the port. Place now removes them
after stitching. A run of structure, placement, routing, slack, clocks and
electrical on the new layout passed all their items.

The drop misses its 0.5% share by 0.001 points, beside the register file's
north-east corner at the port edge. It was measured on the earlier layout,
whose grid is unchanged. A closer M5 strap pitch there would cure it, but it
moves the pins and needs a new route and a new power run, which this run did
not include.

=====================  ==================  ==================
Figure                 Whole run           Layout since
=====================  ==================  ==================
setup slack (SS)       +6.3 ps             +6.4 ps
hold slack             +6.5 ps             +4.6 ps
clock skew             36 ps               n/a
port skew              19 ps               n/a
cell area              5,591 um2           5,506 um2
power (workload)       92.0 mW             not run
static drop, VDD       0.501%              not run
DRC markers judged     0                   not run
=====================  ==================  ==================

The record check had no row to compare with. A run of placement, routing and
slack with ``--record`` on the current layout wrote the seven figures that
those checks give into runs/signoff.csv. Power and drop have no recorded
figure yet.

Unchecked on the current layout: drc, lvs, power, ir, gatesim, equiv and rtl,
which passed on the earlier layout of the same flow.


Whole run on the final layout
-----------------------------

After the half-pitch straps, the slice's whole sign-off run (``-j 4``, with
``--record``, about 28 minutes) passed every check that applies, and wrote
its figures to runs/signoff.csv::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  lvs          7 of 7 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 295 s
    PASS  crossings    2 of 2 items passed, 496 s
    PASS  rtl          6 of 6 items passed, 784 s
    PASS  routing      6 of 6 items passed, 867 s
    PASS  macros       15 of 15 items passed, 875 s
    PASS  parasitics   3 of 3 items passed, 939 s
    PASS  electrical   13 of 13 items passed, 939 s
    PASS  slack        36 of 36 items passed, 940 s
    PASS  corners      11 of 11 items passed, 940 s
    PASS  power        3 of 3 items passed, 1001 s
    PASS  coverage     3 of 3 items passed, 1088 s
    PASS  bench        14 of 14 items passed, 1091 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  exceptions   3 of 3 items passed, 1526 s
    PASS  constrained  19 of 19 items passed, 1526 s
    PASS  clocks       10 of 10 items passed, 1526 s
    PASS  sdc          20 of 20 items passed, 1526 s
    PASS  gatesim      22 of 22 items passed, 1545 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  mutants      2 of 2 items passed, 1692 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS l2pc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ==========
figure                         value
=============================  ==========
setup_slack_ns                 0.018413
hold_slack_ns                  0.006196
power_mw                       92.331
cell_area_um2                  5512.8
synth_cells                    25537
bench_hit_latency_cycles       9
bench_miss_interval_cycles     25
bench_fill_round_trip_cycles   250
wire_length_um                 3.8966e+05
=============================  ==========

Paths through the three memories and their power rest on typical-only
Liberty and the specification's power allowances, so those figures are
estimates. The deck checked 44 of the die's 220 windows, as the command
draws them, and its markers of the classes that stock blocks also break are
not judged.

Rerun on the reset-path RTL
---------------------------

The two RTL changes of the reset path (the bypass cells in the top's
reset synchronizer and the assertions enabled from each unit's first
reset) leave the slice's synthesized netlist unchanged, byte for byte, so
its layout, GDS and views stand. The top's ``levels`` check needs the
slice's whole run on the same RTL, so it was run again on the new RTL:

.. code-block:: text

    PASS  gatesim      22 of 22 items passed, 1523 s
    PASS  mutants      2 of 2 items passed, 1678 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS l2pc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure is within the recorded 2% of ``runs/signoff.csv``, with the
same slack, power and cell area as above.
