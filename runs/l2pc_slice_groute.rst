Slice: clock tree and global route
==================================

The first clock tree kept the seventeen memories' clock pins off the tree and
hung each on the nearest ungated leaf afterwards. Near the bank rows almost
every leaf is behind a clock gate, so the pins landed on two leaves up to
130 um away and arrived about 200 ps after the flops. Setup missed by 242 ps
at the entry SRAMs' write data, and hold repair stopped at its buffer limit
(6,534 buffers, hold still -307 ps). With the pins left on the tree, the tree
builder gave each memory a buffer of its own and clocked it with the
registers, so we kept that. At SS the memory clock pins then arrive at
184.3 to 204.8 ps and the flops at 200.6 to 226.8 ps, with 26.2 ps of skew
and 31,186 um of clock wire (the tree builder's line is in the tool notes,
Layout log excerpts, section Slice clock tree).

The first global route overflowed badly. The tag SRAM stood in the middle of
the port edge with the register file under it, a wall 73 um tall that left a
21 um gap above the bank rows for all east-west wiring (1,713 nets across
1,285 tracks). With the register file in the north-west corner the wall was
the tag SRAM alone, but its pin channel and the strip east of it still
overflowed. With the tag SRAM in the north-east corner nothing crossed it,
but the registers of the memory-side pins above it were placed in the thin
strip over the macro, from which the router found no way out (WNS -193 ps
at `mem_wb_data`). Holding those pins' port buffers right under the tag SRAM
during placement cured both.

===============================  ============  ===========  =========
Floorplan                        Short gcell   WNS at SS    Hold at
                                 edges         (ps)         FF (ps)
===============================  ============  ===========  =========
tag middle, register file under  8,284         n/a          n/a
tag middle, register file NW     850           n/a          n/a
tag NE, register file NW         29            -193.5       12.0
same, port buffers under tag     0             -7.4         12.0
===============================  ============  ===========  =========

At global route the layout has 38,490 cells and 66.4% utilization, TNS is
-53.6 ps, and the router still counts some gcells over 115% of what detailed
routing usually fills (up to 147% above bank column 4). Hold repair added
about 5,000 delay cells, nearly all on scan hops between neighbouring flops,
at a margin of 12 ps. The shift-mode pass found one further endpoint.
