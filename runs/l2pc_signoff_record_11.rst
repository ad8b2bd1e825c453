Run of record, release 1.1
==========================

The run of record of release 1.1 is ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit 494f44a
with an empty build folder. It rebuilt 1.0's slice and top, whose layouts
came out identical to those of 1.0's run of record, applied the ECO (the
slice's final DEF identical to the trial builds'), and ran the whole
sign-off of ``l2pc_slice_eco`` in 41 min from the start, while other full
runs shared the machine:

.. code-block:: text

   SIGNOFF PASS l2pc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's sign-off run then reported errors of the disk, which the other
runs had filled (``OSError(28, 'No space left on device')`` in ``bench``,
and OpenROAD ending with no output in ``placement``, ``macros``, ``grid``,
``antenna``, ``ir``). It was stopped, space was freed, and the rest of
``make signoff`` ran on the same build: ``make signoff-top-eco
own-checks-eco`` and then ``make records-eco``. Every build stage was up to
date by its content stamps, so nothing was built again. The top's run took
106 min:

.. code-block:: text

   SIGNOFF PASS l2pc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own scripts then stopped at the ECO's floorplan check, which read the
final DEF with its fill (utilization 79.3%, outside its 56% to 70% band)
instead of the placement, as 1.0's does. The check now reads the placement
DEF (65.5%, commit e2a5b89), and ``make own-checks-eco`` ran again on the
same build:

.. code-block:: text

   x_after_reset: PASS, no control output unknown after reset, no RTL assertion failure after the release at 44088 ps (0 before it; simulator exit 0)
   check_slvt_share: pass build/l2pc_slice_eco/final.def: 7232 of 33278 cells SLVT (21.7%, limit 28%)
   check_floorplan: pass utilization 65.5% lies within 56% to 70%
   check_no_256x64: pass build/l2pc_slice_eco/final.gds
   check_slvt_share: pass build/top_flow/6_final.def: 2713 of 63459 cells SLVT (4.3%, limit 28%)
   check_top_floorplan: all passed (final top DEF: edges, channels, notch, 36 chains)
   l2pc_slice (ECO netlist against the patched RTL): Verdict: EQUIVALENT (exit 0): the Lean checker accepted the  ...
   scan shift: 4 chains, 7577 scan flops PASS
   scan shift: 36 chains, 77792 scan flops PASS
   flat slow func: setup 2.2 ps (TNS 0.0), hold 14.8 ps (TNS 0.0), across slices setup 82.9 ps, hold 60.3 ps PASS
   flat slow shift: setup 311.8 ps (TNS 0.0), hold 14.8 ps (TNS 0.0), across slices setup 3525.4 ps, hold 60.3 ps PASS
   flat typical func: setup 158.7 ps (TNS 0.0), hold 11.8 ps (TNS 0.0), across slices setup 308.2 ps, hold 43.6 ps PASS
   flat typical shift: setup 490.3 ps (TNS 0.0), hold 11.8 ps (TNS 0.0), across slices setup 3923.4 ps, hold 43.6 ps PASS
   flat fast func: setup 213.4 ps (TNS 0.0), hold 5.5 ps (TNS 0.0), across slices setup 419.0 ps, hold 29.3 ps PASS
   flat fast shift: setup 584.1 ps (TNS 0.0), hold 5.5 ps (TNS 0.0), across slices setup 4137.9 ps, hold 29.3 ps PASS
   netlist latency: 9 cycles, at most 11 PASS
   eco-frozen: signoff/l2pc_slice_eco.frozen.toml matches the change list PASS
   check cases: 2 of 2 checks failed on their bad inputs
   check cases: 7 of 7 checks failed on their bad inputs

``make own-checks-eco`` took 10 min 34 s.

Figures
-------

=====================================  ===============  ===============
Figure                                 1.0 (03e84fb)    1.1 (494f44a)
=====================================  ===============  ===============
slice setup slack, SS func             +10.1 ps         +5.6 ps
slice hold slack, FF                   +6.2 ps          +4.5 ps
slice clock slew                       36.0 ps          49.0 ps
slice IR drop                          0.244%           0.244%
slice power, workload                  92.4 mW          92.6 mW
slice placed cells                     32,109           33,278
slice registers                        7,523            7,577
top setup slack, SS                    +49.0 ps         +49.0 ps
top hold slack, FF and SS              +9.4, +25.2 ps   +9.4, +25.2 ps
top port register spread               24.3 ps          24.3 ps
top IR drop                            1.53%            1.53%
top power                              754.0 mW         755.6 mW
ECO cells added, removed, moved        n/a              3,834, 2,665, 0
ECO nets rerouted (sign-off)           n/a              12,456
=====================================  ===============  ===============

The slice's figures with the records of this run are in
``l2pc_slice_eco_paths.rst``, ``l2pc_top_eco_paths.rst`` and
``cell_census_11.rst``; the pictures are ``l2pc_slice_eco_layout.png`` and
``l2pc_top_eco_layout.png``. ``runs/signoff.csv`` holds the figures of both
ECO configurations, written by this run.

Not run
-------

``make signoff`` was not seen to end in one go from an empty build folder at
this commit. ``make signoff-1.0`` was not run in this session; 1.0's levels
were rebuilt by this run with the same layouts as its run of record.
