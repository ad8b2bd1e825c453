Top level routing: the spine and the notch
==========================================

The first top layout went through global routing without a short gcell edge,
but detailed routing was stopped after ten minutes with 13,473 violations at
its fifth pass. Nearly all of them sat in the cell rows next to the slices'
pin edges, at y = 186 to 194 um and 212 to 224 um, on M2, M4 and M6. The
middle of the spine was almost clean.

Cause
-----

We read the global router's guides gcell by gcell. Across the spine it filled
M2 to 60% of its tracks and M4 and M6 to 86%, which detailed routing managed
in the middle of the spine but not beside the pin edges, where the slices' M5
pins drop onto M4 and rise to M6 and the spine registers crowd against the
pins. The global router took every track as free (no layer adjustment), so it
never moved wires onto M6 over the slices, which the abstracts leave open.
The die is 1.5:1 and its width is set by the north row, so about 36 um of
height was left unused above the north row while the spine was 36 um tall.

With the slice's own views the slice is 105.84 x 192.24 um, taller than the
provisional 110.16 x 185.22, and the spine under the notch shrank to 30 um.
The route then ran into a new wall under the notch (14,700 violations early
on and 10,098 at the third pass, 86% of them between x = 400 and 500 um). At
that cut the spine carries the R data west, the writeback chain east to slice
4 and the W data back to the notch's west edge. Two placement faults added to
it. Both fill data copies sat by the R registers at the notch, 420 um from
slice 0's pins (slack -205 ps at SS), and the W registers sat at the chain's
end under slice 4, 400 um from their pins (-219 ps, also 73 ps late on the
clock behind their clock gate).

Fixes
-----

* The north row sits against the die's north edge, so the spine west of the
  notch takes all the spare height (80 um now).
* The spine height in the die's derivation goes from 30 to 40 um, which sets
  the die at 703.3 x 469.0 um (was 669.6 x 446.6). The box stays 1.5:1, the
  notch 0.4 W x 0.5 H, and the channels 11.664 um.
* The global router's capacity is cut to what detailed routing filled: M2 by
  0.40, M3 to M6 by 0.20 and M7 by 0.10.
* Placement density 0.50 instead of 0.60.
* The fill copy west of the notch now serves slices 0, 1, 2, 5, 6 and 7, and
  the copy under the notch only slices 3 and 4 (``EAST_HALF`` in
  ``l2pc_dram_port``), so one fill bus runs under the notch instead of three.
  During global placement each copy is held to a box at the mean x of its
  slices' fill pins, and the AW, W and B registers to the strip along the
  notch's west edge.
* Pins sit on their layer's tracks, which most of them missed before, and the
  notch pins stop 0.096 um short of the notch, which the router counts as a
  wide obstruction. Off-track pins and pins touching the notch left 1,267
  violations that no wire could mend.

We also weighed a writeback node shared by two neighbouring slices. The chain
passes at most half a line a cycle against one line per 25 cycles from each
slice, so the function allows it, but each slice's two credits still need two
local entries, so it saves only 4 of the 24 registers of 296 bits and no wire.
The spine routes without it, so it was left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - spine west / under notch (um)
     - global route WNS / TNS at SS (ps)
     - crowding at global route
     - detailed route
   * - first
     - provisional
     - 36 / 36
     - -48.6 / -852
     - 148% of fillable, 5% of the die over
     - 13,473 at pass 5, stopped
   * - north row up, capacity, density
     - provisional
     - 72 / 36
     - 0 / 0
     - 109%, none of the die over
     - 0 but 1,267 at the notch pins
   * - slice's own views
     - own
     - 60 / 30
     - -218.6 / -56,607
     - 7,419 tracks over adjusted capacity
     - 10,098 at pass 3, stopped
   * - 40 um spine, guides, fill split
     - own
     - 80 / 40
     - 0 / 0
     - 2,492 tracks over adjusted capacity, none over the tracks
     - 0
   * - port buffers, slew margin
     - own
     - 80 / 40
     - 0 / 0
     - 3,862 tracks over adjusted capacity, none over the tracks
     - 0

The first sign-off timing run on this layout passed every setup and hold
item in both modes and at all corners. Its electrical check failed on 160
ports that meet logic with no buffer (inputs such as ``axi_arready`` and
``req_entry[0]`` into skid and arbiter logic) and on two pins 3% over the
320 ps slew limit at SS (``load_slew10260/A`` 330.2 ps, ``u_slice4/rsp_chan[0]``
328.9 ps), which the flow's estimate had left just under. Every port now gets
a buffer before placement (683 inputs, 586 outputs), each of the top's scan
outputs one of its own after stitching, and the repair on the global routes
keeps 10% of the slew limit in hand. The rerun routes clean again.

The second sign-off timing run, on the layout with port buffers, again
passed every setup and hold item. The electrical check failed on fewer but
sharper items. Slice 4's ``rsp_chan[0]`` output drives 23.6 to 23.7 fF
against its 23.04 fF limit, so its slew reaches 460 ps at SS (5 pins over
320 ps in func, worst ``load_slew11331/A`` 464.4 ps), and setup repair had
taken out the buffer of ``rsp_ready[3]``. The repair on the global routes
now keeps 10% of the load limit in hand as well. Keeping the nets at the
pins untouched, to save the port buffers, was tried and taken back: the
placer had drawn 31 input buffers away from their pins, and the untouchable
wires left them at up to 423 ps of slew. The layout with the load margin has
not had its own sign-off run.

The final run (port buffers, 10% of slew and load in hand) by stage, in the
flow's mode (scan enable free), at SS and FF:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - TNS (ps)
   * - clock tree
     - +17.9
     - +15.3
     - +184.1
     - +10.0
     - 0
   * - global route
     - +10.5
     - +18.3
     - +204.1
     - +10.0
     - 0
   * - final, extracted
     - +14.9
     - +35.3
     - +210.0
     - +13.0
     - 0

At global route 1,279 gcell edges ask more than the adjusted capacity, by
1,349 tracks, and none more than its tracks. Detailed routing starts from
6,794 violations and ends with none, and the repair on extracted wires keeps
its first round with no pin at a slew or load limit. The final check of the
routed database finds no violation.

Synthesis gives 42,565 cells with 17,180 registers. The routed top holds
75,309 cells: the registers, 17,185 hold delay cells (mostly on scan links),
151 clock gates and 40,793 others with the port and clock buffers, besides
11,619 taps and the fillers. The GDS is merged with the slice's own layout.
The clock figures below were taken on the run before, which differs only in
the load margin.

Clocks at the port registers
----------------------------

We measured the clock arrival at every register on a port path against the
mean over all 17,105 core_clk registers, on the final SPEF:

.. list-table::
   :header-rows: 1

   * - corner
     - mean (ps)
     - lookup port registers (ps)
     - latest DRAM port register (ps)
   * - SS
     - 458.3
     - 427.2 to 442.8 (-31.1 to -15.5)
     - 495.5 (+37.2, ``u_dram_port.aw_line[30]``)
   * - FF
     - 295.7
     - 270.7 to 281.6 (-25.0 to -14.1)
     - 326.6 (+30.9, ``g_chain[7].u_node.node_valid``)

The lookup port registers in the west column are clocked early, not late, so
the port budgets count in their favour. The AW and W registers sit behind
their own clock gates in the strip, up to 230 um north of the clock pin, and
arrive 37 ps after the mean at SS. Both ends are inside 5% of the period
(45 ps) but not inside 30 ps. A separate branch of the tree for the port
registers was not tried in this run.

Not checked
-----------

The whole sign-off (DRC, LVS, antenna, grid and drop) has not run on this
GDS. The final layout was built on the slice views and GDS of the slice's
first whole sign-off run.

The equivalence check of the final netlist first ended without an answer
after 665 s, because no relation was found between the registers. Each scan
flop keeps only the complement of its RTL register, and the check had not
been given the stages of the synthesis run. With them the final netlist is
proved equal to the RTL in 9 s, with scan held off (``make top-equivalence``),
and a copy with one NAND2 changed into a NOR2 fails in 53 s at
``rsp_ppn[82]``.
