Run of record
=============

The run of record is one ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` from a clean clone of commit 03e84fb with an empty
build folder. It rebuilt both levels from synthesis to GDS, ran the whole
sign-off of the slice and then of the top, the project's own scripts and the
records, and wrote the figures to ``runs/signoff.csv``. The sign-off runs and
the own scripts took 115 min 30 s in all. Its last step, the records, then
stopped with exit 2: the records read the slice's abstract through a make
variable that the top's make include fixes when make starts, before the
slice's views exist, so it named the provisional abstract. ``make records``
on the same build, in a make of its own, made them in 1 min 8 s, and
``make signoff`` now runs the records in a make of its own.

.. code-block:: text

   SIGNOFF PASS l2pc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2pc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own scripts on the same build
-----------------------------

.. code-block:: text

   x_after_reset: PASS, no control output unknown after reset, no RTL assertion failure after the release at 44088 ps
   check_no_256x64: pass (12 files: netlists, DEFs and GDS of both levels)
   check_slvt_share: pass build/l2pc_slice/final.def: 7074 of 32109 cells SLVT (22.0%, limit 28%)
   check_slvt_share: pass build/top_flow/6_final.def: 2713 of 63459 cells SLVT (4.3%, limit 28%)
   check_floorplan: all passed (slice: utilization 63.2% placed, macros, pin edge, four chains)
   check_top_floorplan: all passed (placed and final DEF: edges, channels, 36 chains)
   scan shift: 4 chains, 7523 scan flops PASS
   scan shift: 36 chains, 77360 scan flops PASS
   flat slow func: setup 39.0 ps, hold 22.1 ps, across slices setup 87.5 ps, hold 55.1 ps PASS
   flat slow shift: setup 311.8 ps, hold 22.1 ps PASS
   flat typical func: setup 158.7 ps, hold 13.6 ps, across slices setup 311.8 ps, hold 39.6 ps PASS
   flat typical shift: setup 490.3 ps, hold 13.6 ps PASS
   flat fast func: setup 213.4 ps, hold 6.7 ps, across slices setup 422.1 ps, hold 26.0 ps PASS
   flat fast shift: setup 584.1 ps, hold 6.7 ps PASS
   netlist latency: 9 cycles, at most 11 PASS
   check cases: 6 of 6 checks failed on their bad inputs

Runs before it
--------------

Two earlier runs of ``make signoff`` from clean clones did not end in a pass,
and each fault was fixed at its cause before the next.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - cause and fix
   * - 2a3de97
     - slice SIGNOFF PASS; the top failed ``electrical``:
       ``port_buffers: 1 ports meet logic with no buffer or pad between:
       reg_req``
     - Timing-driven global placement had taken out the buffer that
       ``buffer_ports`` put on ``reg_req``. The top's placement now puts a
       buffer back on every port that lost one (commit 05a9b44). The run
       was stopped after that result.
   * - 05a9b44
     - slice SIGNOFF PASS; the top failed ``gatesim`` from one of four
       random start states, in every test: slice 4's ``credits_bounded``
       assertion at 4 ns
     - The reset pipeline to the slices starts from any value and gave
       slice 4 a low of a few cycles before the real reset, which armed
       its assertions over an unreset top. The assertions now start after
       eight cycles of reset in a row (commit 03e84fb, in the
       specification's RTL freeze table). Both netlists stayed the same,
       byte for byte. The run was stopped after that result.

Two faults of the scan reordering were caught earlier, by the project's own
scan shift run and the workload on the final netlists, before any sign-off
run (run record "Hold delay cells and scan chain order").

Cells
-----

``make cell-census`` on the final layouts (``runs/cell_census.rst``):

=================== ============ ========= ==============
cells               slice        top       design
=================== ============ ========= ==============
hold delay cells    920          4,238     11,598
placed, in all      32,109       63,459    320,331
=================== ============ ========= ==============

The specification's sizing section now gives these figures. Hold delay
cells are 3.6% of the placed cells.

Worst paths
-----------

``make worst-paths`` lists the five worst setup paths at SS and hold paths
at FF of each mode (``runs/l2pc_slice_paths.rst``,
``runs/l2pc_top_paths.rst``).

In the slice, the worst setup paths run from the ``mem_fill_id`` port to
the enables of the miss table's word clock gates, at +10.1 ps. A clock gate
sits at the head of its branch, so its clock arrives about 105 ps before the
reference register of the port budgets, and the enable loses that time.
The worst hold paths are direct scan links between two leaves, at +6.2 ps,
whose capture clock is 12 to 14 ps later than the launch clock.

To gain setup margin in the slice, we would first move the word clock gates
later in their branch (a delay buffer ahead of each gate's clock pin, or a
tree that balances the gates with the registers behind them), which gives
the enable back most of the 105 ps. Decoding ``mem_fill_id`` into a
registered enable one cycle earlier would remove the path, at the cost of a
cycle of fill latency and an RTL change. To gain hold margin on the scan
links, the reordering could take the leaves in order of their clock arrival
within each chain's region, so that a link between leaves runs from a later
leaf to an earlier one, and give each such link a delay cell only where the
skew remains.

At the top, the worst setup paths run from the ``req_lpn`` ports into the
port heads' registers at +49.0 ps, limited by the logic depth of the hash
ahead of the register, and the worst hold paths are direct scan links at
+9.4 ps. The port registers sit within 24.3 ps of the mean clock arrival
at SS.

Pictures
--------

``make pictures`` draws each level: the placement with the macros outlined
and named, placement blockages hatched and the pin groups marked on the
edges, beside the signal routing with the supply nets hidden
(``runs/l2pc_slice_layout.png``, ``runs/l2pc_top_layout.png``).

Release 1.0
-----------

Release 1.0 rests on this run. For the release we ran, besides it:
``make handoff`` from a clean clone of commit 74aa082, whose design inputs
equal those of the run of record but for the last RTL change, which left
both netlists the same, byte for byte (24 min 27 s, every view and check
passed, final DEFs of both levels identical to the run of record's), and
``.ci/run`` with no HOME on clean clones of 03e84fb (26 min 52 s) and of
the release commit 0b4aa64 (28 min 1 s), both passed. We did not run ``make handoff`` again at the
release commit, the per-corner comparison of the hand-off SDCs
(``make handoff-sdc-corners``, which fails on the top's func FF setup by
0.07 ps beyond its 5 ps bound), or ``signoff run --release``.
