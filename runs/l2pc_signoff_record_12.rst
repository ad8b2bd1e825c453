Release 1.2: run of record
==========================

Release 1.2 is the 1.2 GHz grade at commit 55a0d58. Its run of record was
made on a clean clone of that commit with an empty build folder, in one
go, with the locked limits beside the clone for sign-off's lock check:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record
   exit 0, elapsed 2:39:21

   SIGNOFF PASS l2pc_slice_g1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2pc_top_g1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` built both levels of the grade from synthesis to GDS and
views, ran the whole sign-off of the slice and then of the top, the
project's own checks on the grade (``make own-checks-g1200``) and the
records (``make records-g1200``). ``signoff/pending`` is empty, so nothing
was waived. ``record`` is not applicable in a run with ``--record``, which
writes its figures to ``runs/signoff.csv`` instead of comparing them; the
file committed with this record is the one the run wrote. The layouts are
byte-equal to those built stage by stage in the working tree before the
run, and to those of ``make ci`` on a fresh clone of the same commit.

``make handoff`` ran on the same build (see Hand-off below). It was
started at 2 h 21 min into the run, when both levels' layouts were final
and the top's IR check had passed, so for the last 18 minutes it ran beside the end of the
top's sign-off run and the own checks. It reads the layouts and writes
only its own folders.

Figures
-------

==================================  ================  ================  ================  ================
figure                              slice, first      slice, 1.2        top, first        top, 1.2
==================================  ================  ================  ================  ================
setup at SS, worst                  +33.4 ps          +19.4 ps          +6.4 ps           +10.9 ps
hold at FF, worst                   +7.9 ps           +7.3 ps           +8.4 ps           +9.9 ps
clock-pin slew at TT (registers)    41.8 ps           31.2 ps           32.1 ps           28.4 ps
clock-path slew at SS, every pin    62.1 ps           51.7 ps           82.4 ps           53.7 ps
port registers' spread, SS          13.4 ps           13.1 ps           22.0 ps           26.2 ps
power (TT, workload)                100.7 mW          100.8 mW          822.5 mW          824.2 mW
static drop, VDD                    0.265%            0.265%            1.667%            1.669%
SLVT share                          21.9%             21.9%             7.9%              7.8%
placed standard cells               31,898            32,025            66,351            67,359
hold cells (1.1: 897 and 4,238)     1,081             1,131             3,887             7,298
==================================  ================  ================  ================  ================

The columns named first are the grade's first whole sign-off (``runs/l2pc_signoff_record_g1200.rst``).
The clock-path slew is that of ``make g1200-clock-slew`` on the flow's
SPEF; on sign-off's own extraction of the same layouts (its
``parasitics/SS.spef``) the same script reads 51.9 ps in the slice and
54.0 ps at the top. The whole design holds 323,559 placed standard cells
(``runs/cell_census_g1200.rst``).

The slice's setup margin fell from +33.4 to +19.4 ps with the new floorplan
and tree. Its worst path now runs from the retry counter to an entry SRAM's
write enable (``u_pipe.u_retry.count[1]`` to ``u_data.g_macro[7]``,
``we_in``). The top's rose from +6.4 to +10.9 ps, and its worst paths are
still the lookup inputs to the port input's skid and head registers
(``runs/l2pc_g1200_closure.rst``). The top's hold cells almost doubled:
with 40 ps of setup kept in hand, hold repair pads the short paths at their
loads and not on shared nets, which takes more cells. The worst paths of
each level and mode are in ``runs/l2pc_slice_g1200_paths.rst`` and
``runs/l2pc_top_g1200_paths.rst``, and the layout pictures in
``runs/l2pc_slice_g1200_layout.png`` and ``runs/l2pc_top_g1200_layout.png``.

Own checks
----------

.. code-block:: text

   x_after_reset: PASS, no control output unknown after reset, no RTL assertion failure after the release at 43734 ps
   run clock: core_clk 833 ps as asked, 2 core resets, the shortest 49 cycles (40.817 ns), at least 49 PASS
   check_floorplan: all passed            (slice, on the grade's own settings)
   check_top_floorplan: all passed        (top, placement and final DEF)
   check_slvt_share: pass build/g1200/l2pc_slice/final.def: 7026 of 32025 cells SLVT (21.9%, limit 28%)
   check_slvt_share: pass build/g1200/top_flow/6_final.def: 5242 of 67359 cells SLVT (7.8%, limit 28%)
   Verdict: EQUIVALENT (exit 0)           (slice and top, final netlists against 1.1's RTL, scan_en=0)
   scan shift: 4 chains, 7577 scan flops PASS
   scan shift: 36 chains, 77792 scan flops PASS
   flat slow func: setup 12.1 ps (TNS 0.0), hold 23.0 ps (TNS 0.0), across slices setup 59.6 ps, hold 52.6 ps PASS
   flat slow shift: setup 384.1 ps (TNS 0.0), hold 23.0 ps (TNS 0.0), across slices setup 3474.2 ps, hold 52.6 ps PASS
   flat typical func: setup 105.3 ps (TNS 0.0), hold 13.5 ps (TNS 0.0), across slices setup 272.2 ps, hold 35.6 ps PASS
   flat typical shift: setup 502.3 ps (TNS 0.0), hold 13.5 ps (TNS 0.0), across slices setup 3905.4 ps, hold 35.6 ps PASS
   flat fast func: setup 155.0 ps (TNS 0.0), hold 7.5 ps (TNS 0.0), across slices setup 378.5 ps, hold 19.8 ps PASS
   flat fast shift: setup 565.2 ps (TNS 0.0), hold 7.5 ps (TNS 0.0), across slices setup 4142.3 ps, hold 19.8 ps PASS
   netlist latency: 9 cycles, at most 11 PASS
   run clock: core_clk 833 ps as asked, 1 core reset, the shortest 52 cycles (43.733 ns), at least 49 PASS
   clock figures l2pc_slice_g1200: 8 figures, none absent PASS
   clock figures l2pc_top_g1200: 14 figures, none absent PASS
   clock_slew l2pc_slice slow func: worst 51.7 ps at u_miss.g_entry[3].g_target[3].u_gate.u_icg/CLK, 9591 pins, 0 over, at most 60 ps PASS
   clock_slew l2pc_top slow func: worst 53.7 ps at clkbuf_0__020652_/A, 20660 pins, 0 over, at most 60 ps PASS
   (and the same at SS in shift, and at TT and FF in both modes: slice 47.0 and 47.1 ps, top 44.3 and 42.4 ps)
   check cases: 11 of 11 checks failed on their bad inputs

Flat timing across both levels keeps +12.1 ps at SS, and +59.6 ps on
paths that cross a slice boundary (first sign-off: +8.5 and +90.6 ps). The hold
cell counts above were taken with ``make g1200-hold-cells`` on this build,
with 1.1's layouts from the rebuild below.

Not in ``make signoff`` at this commit: the comparison of the top's pins
and outline with 1.1's (``make g1200-top-pins``). It ran on this build
right after the run, and passed on the floorplan and the final DEF:

.. code-block:: text

   check_top_pins: build/g1200/top_flow/6_final.def: outline, 1307 signal pins (512 on west, 319 on notch_west,
     317 on notch_south, 159 on south) and 2 power pins as in signoff/l2pc_top_eco.pins PASS

Releases 1.0 and 1.1 from the same checkout
-------------------------------------------

On a second clean clone of 55a0d58, ``make signoff-build eco-build``
(1.0's slice and top, then 1.1's ECO) ran in 20 min 20 s. Every final DEF,
netlist, timing view and LEF of 1.0 and 1.1 came out byte-equal to those of
1.1's run of record, and their GDS equal once the dates in the GDS headers
(``BGNLIB`` and ``BGNSTR``) are set aside. Their whole sign-off runs were
not repeated.

Hand-off
--------

``make handoff`` on this build (the grade's views, ``build/handoff_g1200``)
ended with exit 0 after 29 min 28 s:

.. code-block:: text

   l2pc_slice_func: hand-off SDC PASS (tolerance 0.5 ps)        (and slice shift, top func, top shift)
   l2pc_top_shift_corners: hand-off SDC PASS (tolerance 5.0 ps) (each file at its own corner, all four sets)
   view check: 100 figures, tolerance 5.0 ps PASS               (top's functional views, at most 1.2 ps apart)
   view check: 36 figures, tolerance 5.0 ps PASS                (slice's shift views)
   view check: 52 figures, tolerance 5.0 ps PASS                (top's shift views, both at most 1.4 ps apart)
   manifest: 39 views of commit 55a0d584c626 (dirty, 1 tracked files changed)

The tree counts as dirty because the run of record had rewritten
``runs/signoff.csv``. Every hand-off SDC carries the clock-path slew limit.
The LEF abstracts and pin lists of both levels are byte-equal to those of
1.1's hand-off. The integration notes, section Hand-off of the grade, give
the SDCs' slacks and reference registers.
