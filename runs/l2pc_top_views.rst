Top timing views and hand-off constraints
=========================================

The top's abstract and its Liberty at SS, FF and TT are now written from
the final database, one session a corner, and ``make handoff`` gathers them
in ``build/handoff/`` with the rest of both levels' views. Every figure
below comes from ``make handoff`` on the build of commit ``8f1dd93``, whose
layouts are those of commit ``9ea366d`` (no layout script, constraint or
RTL changed). It ran in 16 min 48 s with both flows current.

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

The first comparison had the view's clock-to-output about 5% off on both
sides, for example at SS::

    SS  axi_bready    clock to output, late    705.8 (full)   672.8 (view)   -32.9
    SS  axi_bready    clock to output, early   615.1 (full)   647.2 (view)   +32.1

The ratios are 1.05 and 0.95. The timing model writes its
clock-to-output arcs without the 5% derates of the top's constraints, and
its setup and hold arcs with them. A chip that derates every cell
(``set_timing_derate -cell_delay``, as the top's own SDC does) derates the
view's arcs too, which puts the clock-to-output back and leaves the checks
alone, because a cell-delay derate does not touch timing checks. With the
same derates in both sessions the view agrees with full timing:

::

    view check: 100 figures, tolerance 5.0 ps PASS

==================  ==========================  ===========  ============  ===========
port                figure (ps)                 full         no derate     derate
==================  ==========================  ===========  ============  ===========
``req_ready[0]``    SS clock to output, late    600.5        572.2         600.9
``req_ready[0]``    SS clock to output, early   518.3        545.3         518.0
``axi_araddr[39]``  SS clock to output, late    680.1        648.6         681.0
``axi_araddr[39]``  SS clock to output, early   581.2        611.6         581.0
``axi_bready``      FF clock to output, late    451.7        430.5         452.0
``axi_bready``      FF clock to output, early   390.4        410.6         390.0
``reg_rdata[5]``    SS clock to output, late    787.6        750.8         788.3
``reg_rdata[5]``    SS clock to output, early   688.1        724.2         688.0
==================  ==========================  ===========  ============  ===========

Setup and hold at all 12 inputs agree to 0.05 ps at both corners, with or
without the derate. The clock-to-output times agree within -0.4 and +1.0 ps.
The input hold
figures are large and negative against a port delay of zero (-280.3 ps at
``req_valid[0]`` at SS) because the port registers are clocked about
387 ps after the ``core_clk`` pin. The view carries that insertion delay
as the clock tree path of ``core_clk``.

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
slice, func     SS      19.08     18.19     19.08     18.19
slice, func     FF      143.59    7.33      143.59    7.33
slice, shift    SS      3281.79   18.19     3281.79   18.19
slice, shift    FF      3600.91   6.39      3600.91   6.39
top, func       SS      73.88     32.60     73.88     32.60
top, func       FF      223.96    12.95     223.96    12.95
top, shift      SS      289.68    34.92     289.68    34.92
top, shift      FF      574.28    12.95     574.28    12.95
==============  ======  ========  ========  ========  ========

Read one corner a session, as the sign-off reads the originals
(``make handoff-sdc-corners``), the helper picks a pin for each corner
alone. The largest differences were in the slice's functional mode at SS,
where the original gives 16.75 ps of setup and 17.01 ps of hold slack and
the hand-off file 19.08 and 18.19 (+2.33 and +1.18 ps). Both pins lie
within 0.05 ps of the mean arrival of 203.8 ps, but the original's spans
186.20 to 221.33 ps between early and late and the hand-off's 188.59 to
219.00 ps. Elsewhere the differences were 0.31 ps at most.

The first hand-off files were written in the layout tool, whose own choice
of pin differed from OpenROAD's in the slice's shift mode: -3.90 ps of
setup at SS and +1.47 ps of hold at FF against the originals in OpenROAD.
Its ``write_sdc`` with two corners loaded also named the slow corner's
library in every ``set_driving_cell``, which the FF session could not
read. The files are now written in OpenROAD, where the sign-off and the
chip time them.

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
since the kit has no OVERLAP layer. The hand-off files were not read in a
tool other than OpenROAD and the layout tool, and ``make handoff`` has not
been timed on a fresh clone in this record.
