Top DRC markers in the spine
============================

The second whole sign-off run of the top was stopped while its DRC was at
work. The deck had reported on 39 of its 668 windows, all in the spine
between the slice rows (y = 199 to 250 um), and the window reports held
these markers beyond the stock classes:

========== ======= ===============================
rule       markers example (um)
========== ======= ===============================
GCUT.AUX.1 48      x 138.024 to 138.078, y 210.983
M4.W.5     40      x 425.303 to 425.341, y 210.960
M6.W.2     37      x 145.233, y 206.392 (grid)
M5.W.5     22      x 337.008, y 218.911 to 218.953
M2.A.1     7       x 88.538, y 208.620
V1.M2.EN.2 4       x 99.648, y 219.006
M3.A.1     1       x 464.292, y 230.098
========== ======= ===============================

The width rules count each edge, so M4.W.5 is 20 places and M5.W.5 is 11.

Cause
-----

None of these markers except M6.W.2 is in the layout. Sign-off cuts each
10 um window out of the merged GDS with a margin of 0.6 um: every shape
that touches the grown window is kept whole and every other shape is left
out. Where two shapes meet right at the edge of that margin, the clip holds
one of them without the other, and the deck reports the piece. Sign-off
then keeps only the markers that touch their window, so it would have
counted none of them. All 122 markers of the six rules lie 0.57 to 0.64 um
outside their window, on the margin's edge. The raw reports
(``window*.lyrdb``) hold them, while ``violations.txt``, which the stopped
run never wrote, would not.

The examples, with what the clip leaves out:

============ ====================== ==============================================================
rule         window (column, row)   full layout
============ ====================== ==============================================================
GCUT.AUX.1   14, 21 (west edge)     The gate cut belongs to an INVx1 whose own gate, at x = 138.041 to 138.061, ends 17 nm short of the margin.
M4.W.5       43, 21 (west edge)     The 38 nm M4 segment is the east end of a jog whose V3 and V4 pads reach x = 425.257, so the M4 is 84 nm wide.
M5.W.5       33, 22 (south edge)    The V4 and V5 pads under the 42 nm M5 piece extend it down to y = 218.869, for 84 nm.
M2.A.1       9, 20 (west edge)      An 18 nm M2 stub is kept, and the V1 and V2 pads that it overlaps, ending at x = 88.547, are not.
V1.M2.EN.2   9, 21 (east edge)      The V1 is kept, and the M2 that encloses it past the margin is not.
M3.A.1       46, 22 (north edge)    An 18 nm M3 stub is kept, and the V2 and V3 pads that it meets, from y = 230.107, are not.
============ ====================== ==============================================================

The same pieces turn up wherever a window's margin crosses cells and wires,
in the spine rows, the channels and at the slices' pin edges alike.

Clips
-----

We cut clips of ``build/top_flow/6_final.gds`` as sign-off cuts them (same
window grid, margin and nearest tap) with KLayout's Python and ran the
platform deck on each in batch. Our clips of windows 16 and 33 are the same
as sign-off's files on all 32 layers. A marker is counted when it touches
its window, as in sign-off. The clips and their reports are kept in
``build/drc_dev`` and are not part of the project.

=================================================================== ======= ===================== ===================== ==========
clips                                                               windows six rules, raw           six rules, counted     M6.W.2
=================================================================== ======= ===================== ===================== ==========
sign-off's own reports                                              39      122                   0                     34
the 29 of those with markers, each grown by 1.5 um on every side    29      152                   0                     32
slice pin edges, slice sides, notch, channels, die edges, a slice   22      4                     0                     24
grid sample, spine rows every fifth column, die edges, channels     98      114                   0                     114
=================================================================== ======= ===================== ===================== ==========

The grown clips put every old marker place at least 0.85 um inside a window,
and none of the six rules is found there. Their raw markers lie on the new
margin's edge. The grown and grid clips also hold a few markers of other
rules there (V7.M7.EN.1, V0.AUX.1-2, M2.S.2, M2.S.6 and M6.W.5), none of
them inside a window. Of the 116 further windows, 110 were not among
sign-off's 39.

Fix
---

No cell, net, wire, via or slice pin is at fault, so the layout scripts
stay as they are and the top was not built again. The final layout's
figures stand: setup +54.1 ps at SS, hold +12.2 ps at FF, TNS 0, and no
violation in the router's report or in ``check_drc`` after fillers.

Still open
----------

M6.W.2 is counted in most windows (up to four markers each), on the M6
pads of the grid's via stacks, and goes with the grid work. The clips cover
149 of the die's 3,337 windows; sign-off's draw of 668 has not been run to
the end, so its verdict on DRC is still missing.
