Hand-off SDCs by corner, and checks on named netlists
=====================================================

Until now the hand-off gave one SDC per mode. Its port delays counted from
one reference register, which the clock arrival helper chose with SS and FF
loaded together: the register whose larger distance from the mean arrival
over both corners was least. The sign-off loads one corner a session, and
the helper then takes the register nearest the mean at that corner alone.
Registers equally near the mean differ by a few picoseconds in the early
and late arrivals of their derated clock paths, so the port slacks moved
between the two readings. On the layouts of commit ``6293478`` this came
to +3.76 ps of setup at SS and -5.07 ps at FF, and ``make
handoff-sdc-corners`` failed its 5 ps bound.

We now write one file for each mode and corner (SS, FF and TT), each in an
OpenROAD session of that corner alone, so the helper picks the register
that the sign-off picks. ``make handoff-sdc`` holds each file to the
originals at its corner within 0.5 ps, and ``make handoff`` now runs
``make handoff-sdc-corners`` before it writes the manifest. The files of
one mode differ only in their reference pins. All figures below come from
final layouts built from the design inputs of release 1.0.

Before and after
----------------

Setup slack of the hand-off file less that of the originals, one corner a
session (``make handoff-sdc-corners``). Hold did not move in any file,
before or after.

==============  ===============  ===============  ==========================
file            single file, SS  single file, FF  per-corner files, SS to TT
==============  ===============  ===============  ==========================
slice, func     +3.47            +1.64            0.00
slice, shift    +2.55            +0.41            0.00
top, func       +0.92            -1.04            0.00
top, shift      0.00             0.00             0.00
==============  ===============  ===============  ==========================

On these layouts the single files stay inside the 5 ps bound, so the old
check passed here, but five of the eight readings are further off than
the 0.5 ps that ``make handoff-sdc`` allows. The per-corner files give the
originals' worst slacks to the 0.01 ps printed, for example::

    l2pc_top_func_corners SS     setup     48.17     48.17  +0.00 ok
    l2pc_top_func_corners FF     setup    214.12    214.12  +0.00 ok
    l2pc_top_func_corners TT     setup    158.76    158.76  +0.00 ok
    l2pc_top_func_corners: hand-off SDC PASS (tolerance 5.0 ps)

The ``core_clk`` reference register differs between corners in every file.
``cfg_clk`` keeps ``u_reg_bridge.held_addr[3]`` at all three. The
integration notes list the registers and slacks of all twelve files.

A file read at the wrong corner is off by about as much as the single file
was. In a one-off run in the slice's functional mode, the SS file read at
FF gave 139.10 ps of setup against 141.08 ps, and the FF file read at SS
10.16 ps against 9.10 ps.

Bad input
---------

The check case ``handoff-sdc-no-reference`` drops every ``-reference_pin``
from the slice's functional SS file, so its port budgets count from the
clock pin, 192.5 ps before the registers' mean arrival at SS. The FF and TT
files are the real ones. ``make check-cases-build`` gave 7 of 7 cases
failed as expected, this one with::

    l2pc_slice_func_corners SS     setup      9.10   -121.33 -130.43 over
    l2pc_slice_func_corners SS     hold      22.06   -138.36 -160.42 over
    l2pc_slice_func_corners FF     setup    141.08    141.08  +0.00 ok
    l2pc_slice_func_corners: hand-off SDC FAIL (tolerance 5.0 ps)

The single file of release 1.0 could not serve as this bad input, because
it passes the 5 ps bound on these layouts.

OpenROAD 26Q2 can bind its own mode to each corner in one session
(``define_scene -mode``, ``read_sdc -mode``), which is how a chip would
read files by corner. We tried it with the slice's SS and FF files. Only
the corner defined last reported any path, and reading the SS file after
the FF file moved the FF setup slack from 141.08 to 139.10 ps, so the
checks keep one corner a session.

Named netlists
--------------

The equivalence and scan shift targets now take each netlist, RTL file
list, design top and chain count from make variables, by default the final
netlists. We made the top's synthesized netlist and the slice's placed
netlist the newest files of their flows, which the old targets would have
checked, and the targets still named ``build/top_flow/6_final.v`` and
``build/l2pc_slice/final.v``. A named netlist that does not exist stops the
target (``l2pc_slice: no netlist build/l2pc_slice_eco/final.v; run the flow
first``).

Runs
----

Wall times with ``THREADS=4``. The SDC sessions load one corner each and
run up to four at a time, on four threads in all.

==============================  ==========  ====================================================
command                         wall time   result
==============================  ==========  ====================================================
``make slice-equivalence``      0:51        equivalent, checker 49 s
``make top-equivalence``        0:24        equivalent, checker 15 s, 8 slice boxes
``make slice-scan-sim``         0:02        4 chains, 7,523 scan flops PASS
``make top-scan-sim``           0:27        36 chains, 77,360 scan flops PASS
``make handoff-sdc``            10:59       12 files, every reading within 0.5 ps (0.00)
``make handoff-sdc-corners``    11:29       12 files, every reading within 5 ps (0.00)
``make check-cases-build``      3:31        7 of 7 cases failed as expected
``make handoff``                24:26       SDCs written and checked again, same files byte
                                            for byte, manifest of 33 views at ``4d97fa2``
==============================  ==========  ====================================================

In the last run both layouts and the other views were up to date, so
``make handoff`` wrote and checked only the twelve SDCs. Before the change,
writing the four single files (``make handoff-sdc``) took 15:51 and ``make
handoff-sdc-corners`` 7:10 on the same layouts.

Not checked
-----------

The TT files are compared with the originals at TT on the slow SPEF, but
the sign-off times only SS and FF. The sign-off extracts its own
parasitics, so its slacks differ a little from these sessions on the
flow's SPEF (slice setup at SS +10.1 ps in the run of record's sign-off,
9.10 ps here). Both files of each comparison are timed on the same SPEF,
so the check does not depend on it. The files were read only in OpenROAD.
The hand-off targets also take their layout folders and netlists from make
variables (``SLICE_HANDOFF_LAYOUT``, ``TOP_HANDOFF_LAYOUT`` and their
``_NETLIST``), which were run here only with their defaults.
