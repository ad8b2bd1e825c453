1.2 GHz grade: first whole sign-off of both levels
==================================================

The grade's layouts of ``runs/l2pc_g1200_trial.rst`` went through a whole
run of each sign-off configuration, the slice first and the top on the
slice's views, one at a time with ``-j 8``:

.. code-block:: text

   make signoff-slice-g1200 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record   (17 min 32 s)
   make signoff-top-g1200 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record     (94 min 50 s)

   SIGNOFF PASS l2pc_slice_g1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2pc_top_g1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layouts are those of commit f243b34 (flow and constraints) built on
the design inputs of that commit. The first slice run, without
``--record``, failed only its ``record`` check because ``runs/signoff.csv``
had no row for the new configuration yet, and the run with ``--record``
wrote it. ``signoff/pending`` is empty, so no check of either run is
waived.

================================  ===============  ===============  ===============
figure (sign-off)                 slice 1.1        slice grade      top grade
================================  ===============  ===============  ===============
period                            909 ps           833 ps           833 ps
setup at SS, worst                +5.6 ps          +33.4 ps         +6.4 ps
hold at FF, worst                 +4.5 ps          +7.9 ps          +8.4 ps
clock-pin slew at TT              49.0 ps          41.8 ps          32.1 ps
port registers' spread, SS        n/a              13.4 ps          22.0 ps
power                             92.6 mW          100.7 mW         822.5 mW
static drop, VDD                  0.244%           0.265%           1.667%
placed cells                      33,278           31,898           66,351
synthesized cells                 25,911           26,223           42,325
mutants, all and control          93.3%, 90.0%     93.3%, 90.0%     96.7%, 95.0%
================================  ===============  ===============  ===============

1.1's top read +49.0 ps of setup, 755.6 mW and a 1.53% drop at 909 ps. The
drop and the power came out as the plan's estimates (1.67% and 825 mW).
The top's worst setup path at SS runs from the lookup input ``req_lpn[142]``
to ``g_port[3].u_port_in.head_data[83]``, the path the plan put at about
-27 ps, and the slice's from ``mem_fill_id`` to a word clock gate of the
miss table. ``runs/l2pc_slice_g1200_paths.rst`` and
``runs/l2pc_top_g1200_paths.rst`` list the five worst paths of each mode.

Coverage of the grade's RTL (1.1's) by the locked testbench is 99.55% of
lines and 99.14% of branches. The mutant draws survive as in 1.1 with the
same mutants (slice 12, 13, 102 and 107, top 23 and 108), none of which a
port can show, as ``runs/l2pc_eco_bench.rst`` explains, so no new test was
written. The bench ran at 833 ps in the gate-level simulations of the top
(``+period_ns=0.833``).

Own scripts
-----------

``make own-checks-g1200`` ran in parts on the same build, during and after
the top's run:

.. code-block:: text

   grade RTL and bench: those of 1.1 PASS
   x_after_reset: PASS, no control output unknown after reset, no RTL assertion failure after the release at 44088 ps (0 before it; simulator exit 0)
   check_slvt_share: pass build/g1200/l2pc_slice/final.def: 6987 of 31898 cells SLVT (21.9%, limit 28%)
   check_floorplan: pass utilization 63.8% lies within 56% to 70%
   check_slvt_share: pass build/g1200/top_flow/6_final.def: 5225 of 66351 cells SLVT (7.9%, limit 28%)
   check_top_floorplan: all passed
   check_top_pins: build/g1200/top_flow/6_final.def: outline, 1307 signal pins (512 on west, 319 on notch_west, 317 on notch_south, 159 on south) and 2 power pins as in signoff/l2pc_top_eco.pins PASS
   Verdict: EQUIVALENT (exit 0) ...   (slice and top, each final netlist against 1.1's RTL)
   scan shift: 4 chains, 7577 scan flops PASS
   scan shift: 36 chains, 77792 scan flops PASS
   flat slow func: setup 8.5 ps (TNS 0.0), hold 23.5 ps (TNS 0.0), across slices setup 90.6 ps, hold 45.1 ps PASS
   flat fast func: setup 151.0 ps (TNS 0.0), hold 8.2 ps (TNS 0.0), across slices setup 393.6 ps, hold 24.5 ps PASS
   netlist latency: 9 cycles, at most 11 PASS
   clock figures l2pc_slice_g1200: 8 figures, none absent PASS
   clock figures l2pc_top_g1200: 14 figures, none absent PASS
   check cases: 8 of 8 checks failed on their bad inputs

Flat timing passed at all three corners in both modes (the trial record
has the six lines). The clock slew at every pin of each level's clock
network (``make g1200-clock-slew``), which no limit binds beyond sign-off's
60 ps at the registers' clock pins:

==========  ================================  ================================
corner      slice, worst pin                  top, worst pin
==========  ================================  ================================
slow        62.1 ps (an entry SRAM's clock)   82.4 ps (a tree buffer's input)
typical     57.5 ps                           73.2 ps
fast        55.2 ps                           69.8 ps
==========  ================================  ================================

Both modes read the same. On 1.1's layouts the same script reads 58.6 ps in
the slice and 79.6 ps in the top at the typical corner, so the top's trunk
was above 60 ps in 1.1 as well.

Hold cells, against 1.1's: slice 1,081 (897), top 3,887 (4,238)
(``make g1200-hold-cells``).

Releases 1.0 and 1.1 from the same checkout
-------------------------------------------

``make signoff-build eco-build THREADS=4`` on a clean clone of 1b952be,
which holds the grade's Makefile changes, rebuilt 1.0's slice and top and
1.1's ECO in 15 min 19 s. Against the run of record of 1.1 at ec924c9 the
final DEFs, netlists and views of 1.0's slice, 1.0's top and the slice ECO
are byte-equal, and the GDS files (1.0's slice and top, the ECO's slice and
top) are equal with the dates of their library and cell headers set aside.
The whole sign-off runs of 1.0 and 1.1 were not run again.

Not run
-------

No hand-off views of the grade were written, and ``make signoff`` was not
run in one go on a clean clone: the levels were built by ``make
g1200-slice-views`` and ``make g1200-top-final`` as they changed, and the
sign-off runs and own scripts followed on that build.
