Top sign-off on the slice with straps
=====================================

The top was built again from synthesis on the slice's views after the slice
grid gained its half-pitch straps (signal pins up to 3 um further east, same
edges and order) and on the RTL with the merge pointer and reset copy
changes. Synthesis gives 43,331 cells with 17,180 registers.

Cfg_clk scan chain
------------------

The first rebuild closed timing (setup +26.3 ps, hold +12.8 ps) and routed
clean, but the flow's electrical report kept one pin that the repair on
extracted wires could not mend::

  Pin                                    Limit    Slew   Slack
  load_slew20800/A                      320.00  476.78 -156.78 (VIOLATED)

The pin is on ``scan_in[35]``, the chain of the 73 ``cfg_clk`` flops, all
of which sit in the west column by the register port. Its scan pins were
placed with the other scan pins east of the south row (x = 609 um), so the
wire ran 580 um along the south edge under the slices, with 58 fF between a
BUFx24 at the pin and a BUFx2 at the first flop and no row for a repeater in
between. Chain 35's two pins now follow the register port under the west
column. The other three top chains keep their pins east of the south row.

Port buffers and load margin
----------------------------

The second sign-off timing run had found ``rsp_ready[3]`` without a port
buffer, which setup repair had taken out. Every setup repair (placement,
clock tree, global route and the repair on extracted wires) now runs with
``-skip_buffer_removal``, so the 683 input and 586 output buffers of
``buffer_ports`` stay in place. The repair on extracted wires also keeps
10% of the slew and load limits in hand when it mends them, as the repair
on the global routes already did.

Results
-------

The final layout (with the stitching fix below) by stage, in the flow's
mode, at SS and FF:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - TNS (ps)
   * - clock tree
     - +14.1
     - +22.9
     - +195.6
     - +10.0
     - 0
   * - global route
     - +33.1
     - +25.9
     - +213.7
     - +10.0
     - 0
   * - final, extracted
     - +54.1
     - +31.2
     - +221.1
     - +12.2
     - 0

At global route 2,007 gcell edges ask more than the adjusted capacity, by
2,091 tracks, and none more than its tracks. Detailed routing starts from
7,799 violations and ends with none, the repair on extracted wires keeps its
first round with no pin at a limit, and the final check of the routed
database finds no violation.

The sign-off timing run (slack, electrical, clocks) was made on the
layout before the stitching fix (setup +64.1 ps and hold +12.2 ps in the
flow), which differs only in the placement. Against the second sign-off
timing run on the layout before:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - pins over the slew limit at SS
     - 5, worst 464.4 ps
     - none, worst 265.1 ps (``load_slew28919/A``)
   * - worst load against its limit
     - 23.62 fF of 23.04 (``u_slice4/rsp_chan[0]``)
     - 14.15 fF of 23.04 (``rebuffer6448/Y``)
   * - ports that meet logic without a buffer
     - 1 (``rsp_ready[3]``)
     - 0
   * - sign-off electrical
     - fail
     - pass
   * - sign-off slack
     - pass
     - pass, 42 of 42 items

The port registers' clock arrival was not measured again. The sign-off bar
is 5% of the period (45.5 ps), not the 30 ps that the last record used, and
the layout before this one had its port registers at -31.1 to +37.2 ps at
SS, inside that bar. The clocks check had not finished its per-corner
audits after 40 minutes and was stopped, so the tree was left as it is.

Whole sign-off
--------------

A first whole run, on the layout before the stitching fix, was stopped
after its first checks had found three faults that no earlier run had
reached:

.. code-block:: text

   FAIL  structure    3 of 6 items passed
         fail constant_output: 10 constant outputs ... axi_araddr[0] ...
         fail unread_input: 18 unread inputs ... axi_bresp[0], axi_rresp[0], reg_wdata[16] ...
         fail drivers: 4 nets with drivers that can fight ... scan_out[32] ... scan_out[35]
   FAIL  crossings    6 of 8 items passed
         fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_slice7.scan_in[3]
         fail reset/core_rst_n: ... stage 1 of 2 (u_core_reset_copy.data[11]) must feed one flip-flop
              of its own clock and nothing else, and feeds g_port[0].u_port_in.head_data[0] ... and 172 more

The constant bits are the line offset of the AXI addresses, and the unread
ones are bit 0 of the AXI responses and the upper half of ``reg_wdata``,
which no register uses. Both are now listed with their reasons, as is the
path from ``scan_in[31:0]`` into the slices' chains in functional mode.

The fighting drivers came from stitching. Each top ``scan_out`` had got a
port buffer before its chain was stitched, and the stitch left that buffer
in place with its output net still named after the port bit, so a netlist
written from the DEF has two drivers on ``scan_out[32]`` to ``[35]``. The
stitch now takes the old buffer and its tie out. The layout built with this
fix is the final layout above.

The reset fault is in the RTL. Eleven of the reset copies (``data[11]`` to
``data[21]``) come out of synthesis as flops without a reset, so the raw
``core_rst_n`` reaches them through the synchronizer and each copy fans out
to about 175 registers. This needs a change of the reset copies and stays
in the pending list.

The second whole run, on the final layout, passes structure, design,
equivalence, the RTL comparison, the bench and coverage. Its gate-level
simulation fails every test from the seed1, seed3 and all-ones start states
(seed2 passes), on both netlists, at the first clock edge:

.. code-block:: text

   [1000] %Error: l2pc_slice_retry.sv:97: Assertion failed in
          l2pc_tb.dut.u_u_slice0.u_pipe.u_retry.no_overflow
   [1000] %Error: l2pc_writeback.sv:239: Assertion failed in
          l2pc_tb.dut.u_u_slice0.u_writeback.alloc_with_room

Each slice takes its reset through the spine's reset flops, which have no
reset of their own, so for the first cycles a slice can see its reset high
over a random state. The four-state RTL runs start with the reset unknown,
which holds the assertions off. This is the same reset path as the
crossings fault, and needs an RTL change.

Not checked
-----------

The second whole run was stopped after 35 minutes, with gate-level
simulation failed and the rest still running. DRC takes a fifth of the
die's 10 um windows (668) and had checked about 40 of them in 15 minutes,
so it needs about three hours on its own. The first 36 windows hold, besides
the stock classes, markers of M4.W.5 (40), M5.W.5 (22), M6.W.2 (37) and
GCUT.AUX.1 (46) in the spine at y = 210 to 227 um. All but M6.W.2 lie
outside their windows and are pieces cut apart by the clip's margin, which
sign-off does not count (``l2pc_top_drc.rst``). LVS, the grid, power, drop,
levels, goals, mutants, crossings and the clocks audits did not report, and
the top's figures are not yet in runs/signoff.csv.
