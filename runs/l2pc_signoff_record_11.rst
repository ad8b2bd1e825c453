Run of record, release 1.1
==========================

The run of record of release 1.1 is ``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit ec924c9
with an empty build folder, with nothing else running on the machine at
its start. It ran in one go and ended with exit 0 after 2 h 30 min 40 s
(12:59 to 15:29). It rebuilt 1.0's slice and top (7 min), applied the ECO
and built the top's ECO folder (9 min), and ran the whole sign-off of
``l2pc_slice_eco`` (17 min) and of ``l2pc_top_eco`` (105 min), the own
scripts on the ECO layouts (12 min) and the records:

.. code-block:: text

   SIGNOFF PASS l2pc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2pc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own scripts (``make own-checks-eco``) passed:

.. code-block:: text

   x_after_reset: PASS, no control output unknown after reset, no RTL assertion failure after the release at 44088 ps (0 before it; simulator exit 0)
   check_slvt_share: pass build/l2pc_slice_eco/final.def: 7232 of 33278 cells SLVT (21.7%, limit 28%)
   check_floorplan: pass utilization 65.5% lies within 56% to 70%
   check_floorplan: all passed
   check_no_256x64: pass build/l2pc_slice_eco/final.gds
   check_slvt_share: pass build/top_flow/6_final.def: 2713 of 63459 cells SLVT (4.3%, limit 28%)
   check_top_floorplan: all passed
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ...   (ECO netlist against the patched RTL)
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

The 1.0 layouts, the ECO's final DEF and netlist, the sign-off figures
written to ``runs/signoff.csv``, the cell census, the worst-path records
and both pictures came out byte-equal to those of the earlier run at
494f44a below and to the committed files. The top's merged GDS differs
only in the time stamps that the GDS writer puts into each structure.

Earlier run at 494f44a
----------------------

The first run of record, at commit 494f44a, was split. It ended SIGNOFF
PASS for ``l2pc_slice_eco``, and then the top's sign-off reported errors
of the disk, which other runs on the machine had filled
(``OSError(28, 'No space left on device')`` in ``bench``, and the layout
tool ending with no output in ``placement``, ``macros``, ``grid``,
``antenna``, ``ir``). It was stopped, space was freed, and ``make
signoff-top-eco own-checks-eco`` ran on the same build (SIGNOFF PASS,
30 checks, 106 min). The own scripts then stopped at the ECO's floorplan
check, which read the final DEF with its fill (utilization 79.3%, outside
its 56% to 70% band) instead of the placement, as 1.0's does. The check now
reads the placement DEF (65.5%, commit e2a5b89). The run at ec924c9 above
replaces that split run.

Figures
-------

=====================================  ===============  ===============
Figure                                 1.0 (03e84fb)    1.1 (ec924c9)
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

``make signoff-1.0`` was not run with this run. The 1.0 layouts that it
rebuilt are byte-equal to those of the run at 494f44a, whose record found
them identical to 1.0's run of record. ``make handoff`` ran afterwards on
this run's build, checked out at b20de4c (whose later commits change only
the bench and documents), and passed in 22 min: 33 views, every hand-off
SDC equal to the original within 0.5 ps at each corner, 100 view figures
within 5 ps.

The commits after ec924c9 add fourteen parts to the bench run
``write_errors`` (``l2pc_eco_bench.rst``) and change documents. Their bench
and mutant checks ran with ``--only`` and in ``make ci``, not in a whole
``make signoff``.
