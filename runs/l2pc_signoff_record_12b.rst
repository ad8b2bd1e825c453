Release 1.2: run of record of the mended release
================================================

Release 1.2's first delivery (commit 55a0d58, ``l2pc_signoff_record_12``)
had two faults. A clear of ``WR_ERR_COUNT`` in the five ``core_clk``
cycles after a failed write's B transfer dropped the error from the count
but still recorded its line, because the line reaches the register file
five cycles after the count. And no mode of the grade timed ``scan_en``:
the slice's layout false-paths its setup at speed, sign-off's slice shift
mode held it at 1, and the top held it at 1 in shift with no input delay.
The release at commit a845663 carries the grade's RTL patch
(``eco/g1200_rtl.patch``) and bench patch (``eco/g1200_tb.patch``) and
times ``scan_en`` as a tester input in scan shift at both levels. Both
levels were laid out anew from synthesis; no ECO or metal change was made.

Cause and fix
-------------

The count took the error from the DRAM port's ``write_error`` one cycle
after the B transfer. The line came from the slice's pending-write table
and the top's ``u_werr`` delay, five cycles later, and a clear in between
only reset the line registers before the line arrived. The register file
now counts the errors whose line is on its way (at most
``SPINE_STAGES + 4``, one report each, in order) and, at a clear, marks
those as stale, so their lines are skipped. Two assertions hold that a
line never arrives with nothing on its way and that no more are on their
way than the delay allows. The count keeps its timing, so a read of it
after ``FLUSH_DONE`` still includes every error of the flush.

The bench part ``write_error_clear`` (in the ``write_errors`` run) places
the clear at each core edge from one before the failed write's B transfer
to six after it, from the pins alone, and checks that all eight offsets
were reached. Then five rounds of failed flush writes on consecutive edges
leave one to five lines on their way at the clear. In the simulator, seed 1:

.. code-block:: text

   RTL                                   833 ps              909 ps
   grade, with eco/g1200_rtl.patch       PASS                PASS
   grade, without it                     FAIL, 21 errors     FAIL, 21 errors

Without the patch the failures are exactly the clears one to five edges
after the B transfer and the five burst rounds. Eighteen faults made by
hand in the new logic each fail the run; two of them (bit 2 of the count
of lines on their way, bit 1 of the stale count) survived its first
version, which is why the burst runs five times. Sign-off's own mutant
draw on the grade's RTL drew none of the new lines. Sign-off takes a
request raised at a ``cfg_clk`` edge at that edge, where the simulator takes
it at the next, so the grade's register driver raises a clear's request a
quarter period after the edge; every other access keeps its timing.

For ``scan_en`` the grade has its own slice shift mode
(``constraints/g1200/l2pc_slice_shift.sdc``), with only ``test_mode``
constant; the port budgets of the grade's io constraints give ``scan_en``
60% of the 10 ns period outside the slice and 0 for hold. The clock tree
stage repairs shift hold in it. The top's shift mode gives ``scan_en`` the
scan ports' budget from both clocks (half of 10 ns), and its flow mode a
hold bound at the functional clocks with the setup false at speed there
alone. The slice's timing views take the layout's setup exception back, so
they carry the pin's setup and hold arcs to the top.

Before the run, both levels were built stage by stage in the working tree.
The top's flow ended at +16.1 ps setup and +9.5 ps hold, and sign-off's
``slack``, ``electrical``, ``sdc``, ``constrained`` and ``clocks`` checks on
that build passed at both levels with ``scan_en`` timed in shift (top
+12.5 ps setup at SS and +9.2 ps hold at FF). The run of record's layouts
came out byte-equal to that build's (DEFs, netlists, SPEFs and views; GDS
equal but for the header dates), and to those of ``make ci`` on a fresh
clone of the same commit.

Run of record
-------------

The run was made on a clean clone of a845663 with an empty build folder,
in one go, with the locked limits beside the clone for sign-off's lock check:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record
   exit 0, elapsed 2:30:17

   SIGNOFF PASS l2pc_slice_g1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2pc_top_g1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` is empty, so nothing was waived. ``record`` is not
applicable in a run with ``--record``, which writes its figures to
``runs/signoff.csv``; the file committed with this record is the one the
run wrote. ``make ci`` ran beside it on a fresh clone of the same commit.

Figures
-------

==================================  ================  ================  ================  ================
figure                              slice, 55a0d58    slice, a845663    top, 55a0d58      top, a845663
==================================  ================  ================  ================  ================
setup at SS, worst                  +19.4 ps          +19.4 ps          +10.9 ps          +12.5 ps
hold at FF, worst                   +7.3 ps           +7.3 ps           +9.9 ps           +9.2 ps
setup in shift at SS, worst         +3,261 ps         +2,611.5 ps       +384 ps           +300.8 ps
clock-pin slew at TT (registers)    31.2 ps           31.2 ps           28.4 ps           26.5 ps
clock-path slew at SS, every pin    51.7 ps           51.7 ps           53.7 ps           53.7 ps
port registers' spread, SS          13.1 ps           13.1 ps           26.2 ps           18.4 ps
power (TT, workload)                100.8 mW          100.8 mW          824.2 mW          823.7 mW
static drop, VDD                    0.265%            0.265%            1.669%            1.669%
SLVT share                          21.9%             21.9%             7.8%              8.2%
placed standard cells               32,025            32,025            67,359            66,324
hold cells (1.1: 897 and 4,238)     1,131             1,131             7,298             5,693
==================================  ================  ================  ================  ================

The shift figures of 55a0d58 are those of its hand-off SDCs, with
``scan_en`` held at 1; those of a845663 are sign-off's, with ``scan_en``
timed. The whole design holds 322,524 placed standard cells
(``runs/cell_census_g1200.rst``); the top's six new flops are the mend's two
counters.

The column 55a0d58 is the first delivery's run of record
(``runs/l2pc_signoff_record_12.rst``). The slice's layout gives the same
sign-off figures as that delivery's, and its hand-off SDCs the same
functional slacks and reference registers. The top was synthesized again
with the mended register file and laid out anew, and its hold cells fell
from 7,298 to 5,693. The worst paths of each level and mode are in
``runs/l2pc_slice_g1200_paths.rst`` and ``runs/l2pc_top_g1200_paths.rst``,
and the layout pictures in ``runs/l2pc_slice_g1200_layout.png`` and
``runs/l2pc_top_g1200_layout.png``.

``scan_en`` in shift
--------------------

``make g1200-scan-en`` on the run's build, from each level's final netlist
and SPEF in the grade's shift mode (the top on the slice's views):

.. code-block:: text

   scan_en_paths l2pc_slice slow max 2582.6 u_miss.g_entry[2].g_word[1].data[17]$_DFF_P_/SE
   scan_en_paths l2pc_slice slow min 112.8 u_miss.g_entry[6].g_word[3].data[21]$_DFF_P_/SE
   scan_en_paths l2pc_top slow max 1003.5 u_slice5/scan_en
   scan_en_paths l2pc_top slow min 151.1 u_dram_port.g_chain[6].u_node.node_data[145]$_DFF_P_/SE
   scan_en_paths l2pc_slice fast max 3218.3 u_miss.g_entry[2].g_word[1].data[17]$_DFF_P_/SE
   scan_en_paths l2pc_slice fast min 59.9 u_miss.g_entry[4].g_word[1].data[21]$_DFF_P_/SE
   scan_en_paths l2pc_top fast max 2759.2 u_slice5/scan_en
   scan_en_paths l2pc_top fast min 59.3 u_dram_port.g_chain[6].u_node.node_data[189]$_DFF_P_/SE

The slice's ``scan_en`` reaches its 7,577 scan flops through a chain of
about fifteen buffers, 1.3 ns at SS, which the layout never repaired for
setup because its setup at speed is false there. At 10 ns that leaves
2.6 ns in the slice and 1.0 ns at the top, whose worst path ends at a
slice's pin through the slice's setup arc.

Own checks
----------

.. code-block:: text

   grade RTL and bench: 1.1's files, changed only by the grade's patches (rtl/l2pc_regs.sv, tb/l2pc_reg_driver.sv, tb/l2pc_tb.sv) PASS
   x_after_reset: PASS, no control output unknown after reset, no RTL assertion failure after the release at 43734 ps (0 before it; simulator exit 0)
   run clock: core_clk 833 ps as asked, 2 core resets, the shortest 49 cycles (40.817 ns), at least 49 PASS
   check_floorplan: all passed            (slice, on the grade's own settings)
   check_top_floorplan: all passed        (top, placement and final DEF)
   check_top_pins: build/g1200/top_flow/6_final.def: outline, 1307 signal pins ... and 2 power pins as in signoff/l2pc_top_eco.pins PASS
   check_slvt_share: pass build/g1200/l2pc_slice/final.def: 7026 of 32025 cells SLVT (21.9%, limit 28%)
   check_slvt_share: pass build/g1200/top_flow/6_final.def: 5440 of 66324 cells SLVT (8.2%, limit 28%)
   Verdict: EQUIVALENT (exit 0) ...       (slice and top, final netlists against the grade's RTL, scan_en=0)
   scan shift: 4 chains, 7577 scan flops PASS
   scan shift: 36 chains, 77798 scan flops PASS
   flat slow func: setup 12.0 ps (TNS 0.0), hold 23.0 ps (TNS 0.0), across slices setup 45.1 ps, hold 56.8 ps PASS
   flat slow shift: setup 280.4 ps (TNS 0.0), hold 23.0 ps (TNS 0.0), across slices setup 997.6 ps, hold 56.8 ps PASS
   flat typical func: setup 110.8 ps (TNS 0.0), hold 13.5 ps (TNS 0.0), across slices setup 263.8 ps, hold 40.5 ps PASS
   flat typical shift: setup 436.3 ps (TNS 0.0), hold 13.5 ps (TNS 0.0), across slices setup 2151.3 ps, hold 40.5 ps PASS
   flat fast func: setup 161.6 ps (TNS 0.0), hold 7.5 ps (TNS 0.0), across slices setup 374.3 ps, hold 24.5 ps PASS
   flat fast shift: setup 521.2 ps (TNS 0.0), hold 7.5 ps (TNS 0.0), across slices setup 2753.0 ps, hold 24.5 ps PASS
   netlist latency: 9 cycles, at most 11 PASS
   clock figures l2pc_slice_g1200: 8 figures, none absent PASS
   clock figures l2pc_top_g1200: 14 figures, none absent PASS
   clock_slew l2pc_slice slow func: worst 51.7 ps at u_miss.g_entry[3].g_target[3].u_gate.u_icg/CLK, 9591 pins, 0 over, at most 60 ps PASS
   clock_slew l2pc_top slow func: worst 53.7 ps at clkbuf_0__020598_/A, 20470 pins, 0 over, at most 60 ps PASS
   (and the same at SS in shift, and at TT and FF in both modes: slice 47.0 and 47.1 ps, top 48.9 and 48.3 ps)
   check cases: 12 of 12 checks failed on their bad inputs

Flat timing now crosses the slice boundary with +45.1 ps at SS (55a0d58:
+59.6 ps), since the top was laid out anew; the flat shift figures time
``scan_en`` too.

Function checks after the run
-----------------------------

Sign-off's mutant draw on the grade's RTL in this run left three
survivors at the top: an inverted clock at one target slot's clock gate
and a lost reset of ``s3_flush``, both as in 1.1 and invisible at a port,
and ``WINDOW`` bit 1 stuck at 0 in the register's hold path, which the
register port can show. Commit bdd2c51 adds a check to the registers run
(write ``WINDOW`` with every bit at 1 once, write another register, read
``WINDOW`` back). A copy of the register file with that fault passes the
run before the check and fails it after (0x5A58 read for 0x5A5A).
``signoff run signoff/l2pc_top_g1200.toml --only
lock,design,bench,coverage,mutants`` on that commit passed with two
survivors left, the two of 1.1:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1140 s
         note: survivor 22 (all): ... clk inverted at pin CLK of u_slice4.u_miss.g_entry[4].g_target[2].u_gate.u_icg
         note: survivor 108 (control): ... u_slice6.u_pipe.u_buffer.rst_n stuck at 1 in 'if (!rst_n) begin'

The whole ``make signoff`` was not repeated on bdd2c51, whose change is
the bench's alone, so its new check ran on the RTL only. The run's
gate-level simulations (``gatesim``, on both levels' synthesized and final
netlists) ran the bench of a845663, ``write_error_clear`` included.
``make ci`` passed on fresh clones of a845663 (40 min 8 s, beside the run)
and of 8f893c1 (36 min 47 s), its layouts byte-equal to the run's both
times.

Hand-off
--------

``make handoff`` ran on the working build, whose layouts are byte-equal to
the run's, and gave 39 views. Its first pass stopped at the shift views'
check, which still held ``scan_en`` at 1 in shift and so found no path from
it (commit 8f893c1 leaves it free there); the views and check then passed:

.. code-block:: text

   l2pc_slice_func: hand-off SDC PASS (tolerance 0.5 ps)        (and slice shift, top func, top shift)
   l2pc_top_shift_corners: hand-off SDC PASS (tolerance 5.0 ps) (each file at its own corner, all four sets)
   view check: 100 figures, tolerance 5.0 ps PASS               (top's functional views, at most 0.7 ps apart)
   view check: 40 figures, tolerance 5.0 ps PASS                (slice's shift views, scan_en included)
   view check: 56 figures, tolerance 5.0 ps PASS                (top's shift views, both at most 1.3 ps apart)
   manifest: 39 views of commit 8f893c19b3e9 (dirty, 4 tracked files changed)

The slice's functional and shift views and the top's shift views have
setup and hold arcs at ``scan_en``; the top's functional views have none,
since ``scan_en`` is 0 in that mode.

Not run or not checked
----------------------

- The whole sign-off runs of 1.0 and 1.1 were not repeated; their sign-off
  shift modes still hold ``scan_en`` at 1.
- No ECO script or metal change was made for this release, so none was
  retired.
