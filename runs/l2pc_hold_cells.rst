Hold delay cells and scan chain order
=====================================

The routed design carried about 52,700 hold delay cells, nearly one for
every scan link: 4,480 in a slice and 16,865 at the top, 14.9% of the
placed cells. That was most of the difference between the placed total
(351,746 in a build of the earlier flow at four threads) and the estimate
of about 300,000. The hold margins of the repair (8 ps in the slice, 10 ps
at the top, on top of the constraints' 8 ps hold uncertainty) had no
measured reason.

Scan links before repair
------------------------

We dumped the hold slack at FF of every scan input after the clock tree
and setup repair, before any hold repair, and split the links by whether
the two flops hang on the same leaf net of the tree.

.. list-table::
   :header-rows: 1

   * - level
     - links under one leaf
     - worst of those
     - links between leaves
     - below the margin
     - below 0
   * - slice
     - 1,962
     - +9.2 ps
     - 5,527
     - 2,706 (8 ps)
     - 250
   * - top
     - 5,851
     - +10.7 ps
     - 11,301
     - 6,470 (10 ps)
     - 996

Not one link under a single leaf needed a delay cell. A link between two
leaves loses the skew between them, up to the tree's 25 ps bound, against
about 18 ps that clock-to-output of an SDFH flop leaves over its scan input's
hold time and the uncertainty. The chains had been stitched by location
before the tree existed, so two neighbours in a chain sat on different
leaves two times in three.

What the margins must cover
---------------------------

On one routed layout of each level (the layouts of the earlier sign-off
runs), the flow's hold slack at its fast corner was compared endpoint by
endpoint with sign-off's FF corner, at every flop input whose flow slack
was under 25 ps. Data inputs were compared in the functional mode, scan
inputs in the shift mode.

.. list-table::
   :header-rows: 1

   * - level
     - paths
     - sign-off below the flow, worst
     - 99th percentile
   * - slice
     - register to register, data
     - 1.8 ps
     - 1.2 ps
   * - slice
     - register to register, scan
     - 3.1 ps
     - 1.4 ps
   * - slice
     - from the ports
     - 7.0 ps
     - 6.4 ps
   * - top
     - register to register, data
     - 5.6 ps
     - 3.9 ps
   * - top
     - register to register, scan
     - 4.1 ps
     - 1.9 ps
   * - top
     - from the ports
     - 6.9 ps
     - 5.9 ps

The port paths differ most because the budgets count from a reference
register near the mean clock arrival, which the flow chooses at both
corners and sign-off at the fast corner alone. In the slice's worst case
(``mem_wdone_error`` to ``u_writeback.done_error``) the flow's reference
register is clocked 4.6 ps later at FF than sign-off's. Flat timing of the
top with the routed slices read the slices' own paths no worse than the
slice alone (worst hold 8.2 ps flat against 6.2 ps in the slice's sign-off),
and the paths across the slice boundary had 18.9 ps.

Fix
---

* The clock tree stage reorders each chain on the built tree. A chain keeps
  its flops, and so its length and ports, but takes them leaf by leaf, in
  the order of the leaves' mean position in the old chain and nearest
  first inside a leaf. Links between leaves fell from 5,636 to 873 in the
  slice and from 11,506 to 1,187 at the top.
* The slice repairs hold with a 5 ps margin and the port paths with 3 ps
  more, through the flow's own input budgets (``port_hold_margin`` in
  ``l2pc_slice_flow.sdc``, which sign-off does not read). The top repairs
  with 7 ps.

Two faults of the first reordering were found by the project's own checks
before any sign-off run. It moved the end of a chain at the first repeater
on the way to the scan output, which in one slice chain also drove logic,
and the workload on the final netlists failed with reused DRAM write IDs.
The next version walked back from the port through an inverter whose
partner stayed on the old last flop, and the scan shift run read all 256
bits of chain 3 inverted. The reordering now moves only the input of a
buffer string that feeds the port alone, traces every chain with its
inverters, and stops if a chain's order, its polarity or any input outside
the chains changed. Both earlier rules fail those checks on the same
database.

Results
-------

Before is the earlier flow (commit be3b688) built again at four threads;
after is the run of record (see ``l2pc_signoff_record``). Cells are counted
by ``make cell-census`` from the final DEF and netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold delay cells, slice
     - 4,480 (4,076 on scan links)
     - 920 (378 on scan links)
   * - hold delay cells, top
     - 16,865 (13,991 on scan links)
     - 4,238 (618 on scan links)
   * - placed cells, slice
     - 34,941
     - 32,109
   * - placed cells, top
     - 72,218
     - 63,459
   * - placed cells, design (8 slices and the top)
     - 351,746
     - 320,331
   * - sign-off hold at FF, slice / top
     - +6.2 / +12.8 ps (earlier sign-off runs)
     - +6.2 / +9.4 ps (run of record)
   * - sign-off setup at SS, slice / top
     - +18.4 / +75.1 ps (earlier sign-off runs)
     - +10.1 / +49.0 ps (run of record)

The delay cells that remain are mostly on data paths: 3,620 of the top's
4,238 and 542 of a slice's 920 end on data pins, on paths from the ports,
from the slices' outputs and between nearby registers, which need them at
any chain order. The placed total of 320,331 is 7% over the estimate of
about 300,000, and the hold delay cells are 3.6% of it.

``scripts/hold_cells.py`` makes the same count from a final DEF alone: the
cells that hold repair inserted, by their name ``hold<N>``, whatever their
master. ``make g1200-hold-cells`` prints each level's count for release 1.1
beside the 1.2 GHz grade's (1.1 has 897 in the slice, 340 of them HB cells,
and 4,238 at the top, 3,179 HB).
