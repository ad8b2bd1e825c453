Top timing views and hand-off constraints
=========================================

The top's abstract and its Liberty at SS, FF and TT are now written from
the final database, one session a corner, and ``make handoff`` gathers them
in ``build/handoff/`` with the rest of both levels' views. Every figure
below comes from ``make handoff`` on the build of commit ``6293478``,
which rebuilt both levels from synthesis in 24 min 32 s. A fresh clone of
the same commit with an empty build folder ran it in 22 min 1 s with
``THREADS=4``, and all 25 files came out the same byte for byte, except
for the dates in the GDS structure headers.

Timing view against full timing
-------------------------------

We timed the final netlist of the top with its SPEF and the slice's views,
and the top's own Liberty cell placed in a wrapper netlist, in the same
way: both clocks propagated from their pins, ``scan_en`` and ``test_mode``
low, 5 fF on each output and port delays of zero. Setup and hold slack at
an input and the latest and earliest clock-to-output time at an output can
then be set side by side. We took 25 ports across the interfaces
(``req_*``, ``rsp_*``, the AR, R, AW, W and B channels and the register
port on ``cfg_clk``) at SS and FF.

Without derates on the view, its clock-to-output times came out about 5%
off on both sides, for example at SS::

    SS  axi_bready    clock to output, late    736.3 (full)   701.9 (view)   -34.4
    SS  axi_bready    clock to output, early   630.9 (full)   663.6 (view)   +32.8

The ratios are 1.05 and 0.95. The timing model writes its clock-to-output
arcs without the 5% derates of the top's constraints, and its setup and
hold arcs with them. A chip that derates every cell
(``set_timing_derate -cell_delay``, as the top's own SDC does) derates the
view's arcs too, which puts the clock-to-output back and leaves the checks
alone, because a cell-delay derate does not touch timing checks. With the
same derates in both sessions the view agrees with full timing:

::

    view check: 100 figures, tolerance 5.0 ps PASS

==================  ==========================  ===========  ============  ===========
port                figure (ps)                 full         no derate     derate
==================  ==========================  ===========  ============  ===========
``req_ready[0]``    SS clock to output, late    619.8        590.8         620.4
``req_ready[0]``    SS clock to output, early   535.7        563.8         535.6
``axi_araddr[39]``  SS clock to output, late    710.8        678.0         711.9
``axi_araddr[39]``  SS clock to output, early   612.1        644.4         612.1
``axi_bready``      FF clock to output, late    448.9        427.8         449.2
``axi_bready``      FF clock to output, early   390.7        410.9         390.3
``reg_rdata[5]``    SS clock to output, late    771.5        735.4         772.1
``reg_rdata[5]``    SS clock to output, early   666.0        701.1         666.0
==================  ==========================  ===========  ============  ===========

Setup and hold at all 12 inputs agree to 0.05 ps at both corners, with or
without the derate. The clock-to-output times agree within -0.4 and +1.1
ps. The input hold figures are large and negative against a port delay of
zero (-272.9 ps at ``req_valid[0]`` at SS) because the port registers are
clocked about 396 ps after the ``core_clk`` pin. The view carries that
insertion delay as the clock tree path of ``core_clk``.

The integration notes now ask the chip to derate the block's cell like its
own. The model also drops the exceptions given with ``-to`` (the session
warns so), which keeps a setup arc to each ``scan_out`` pin that the
functional constraints leave untimed. That errs on the safe side.

Hand-off constraints
--------------------

Each mode's hand-off SDC is the project's SDC as the sign-off reads it,
written back in OpenROAD from the final DEF with both corners loaded, so
that every port delay names the reference pin that the clock arrival helper
chose. Timed against the originals on the same DEF, both corners in one
session, all four files give the same worst slacks to the 0.01 ps printed:

==============  ======  ========  ========  ========  ========
file            corner  setup     hold      setup     hold
                        original  original  hand-off  hand-off
==============  ======  ========  ========  ========  ========
slice, func     SS      12.57     22.06     12.57     22.06
slice, func     FF      142.72    6.69      142.72    6.69
slice, shift    SS      3273.10   27.34     3273.10   27.34
slice, shift    FF      3581.91   9.39      3581.91   9.39
top, func       SS      46.67     25.99     46.67     25.99
top, func       FF      208.19    9.93      208.19    9.93
top, shift      SS      326.35    25.99     326.35    25.99
top, shift      FF      585.76    9.93      585.76    9.93
==============  ======  ========  ========  ========  ========

Read one corner a session, as the sign-off reads the originals
(``make handoff-sdc-corners``), the helper picks a pin for each corner
alone, and the port paths move. Hold did not move in any file, and setup
moved by:

==============  ==========  ==========
file            SS (ps)     FF (ps)
==============  ==========  ==========
slice, func     +3.47       +1.64
slice, shift    +2.55       +0.41
top, func       +3.76       -5.07
top, shift      0.00        0.00
==============  ==========  ==========

A positive figure means more slack with the hand-off file. Pins equally
near the mean arrival can differ in their early and late arrivals, which
follow the share of wire and cell delay on their derated clock paths. On
the earlier layouts of commit ``9ea366d``, in the slice's functional mode
at SS, the original's pin and the hand-off's both lay within 0.05 ps of the
mean of 203.8 ps, but spanned 186.20 to 221.33 ps and 188.59 to 219.00 ps
from early to late, and setup read 16.75 ps against 19.08 ps. The target
holds these differences to 5 ps and failed on the top's functional setup at
FF, where the hand-off file is the more pessimistic.

The first hand-off files were written in the layout tool, whose own choice
of pin differed from OpenROAD's in the slice's shift mode on the layouts of
commit ``9ea366d``: -3.90 ps of setup at SS and +1.47 ps of hold at FF
against the originals in OpenROAD, both corners loaded. Its ``write_sdc``
with two corners loaded also named the slow corner's library in every
``set_driving_cell``, which a session at FF alone could not read. The
files are now written in OpenROAD, where the sign-off and the chip time
them.

Pin order
---------

The pin lists from the final DEFs keep every pin where the floorplan put
it (823 slice pins, 1,307 top pins), and their order matches the lists of
the pin scripts of both levels pin for pin:

===============  ====  =======  ===================================================
edge             pins  layers   first and last pin, um from the south or west end
===============  ====  =======  ===================================================
west             512   M4, M6   ``req_valid[0]`` 74.508 to ``rsp_ppn[127]`` 394.512
south            159   M5, M7   ``cfg_clk`` 3.180 to ``scan_out[34]`` 700.112
notch_south      317   M5, M7   ``core_clk`` 1.020 to ``axi_rdata[255]`` 278.240
notch_west       319   M4, M6   ``core_rst_n`` 0.996 to ``axi_bresp[1]`` 231.640
slice, north     823   M5       ``req_valid`` 2.028 to ``mem_flush_done`` 103.500
===============  ====  =======  ===================================================

The layers alternate within each group that the pin script places at
once, and each group starts on the first layer again, so ``core_clk`` and
``axi_arvalid`` are both on M5.

Not checked
-----------

The TT views were not compared with full timing, and no view was written
for the shift mode. The abstract's notch rests on its obstructions alone,
since the kit has no OVERLAP layer. The hand-off files were read only in
OpenROAD and the layout tool.
