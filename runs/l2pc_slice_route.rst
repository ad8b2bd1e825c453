Slice: detailed route
=====================

The first detailed route of the slice stopped with 15,972 violations, nearly
all on M2 and M4 in one area above the middle bank columns, below and west
of the tag SRAM. Placement had packed that area to 90-95% once the tree,
hold repair (1,956 delay cells there alone) and setup repair had added their
cells. The router gave up on it after 9 rounds with 15,972 violations
left, because the count fell too slowly to reach zero (14,592 to 12,097 in
16 passes). Its messages are in the tool notes (Layout log excerpts, section
Slice detailed route).

We lowered the placement density from 0.70 to 0.62 and the hold margin from
12 to 8 ps, which left 3,117 violations in the same place. The tag SRAM's
521 nets come down out of its pin channel right there, so global placement
now holds cells in that area to 55% with a partial blockage, which is removed
before legalization. That left 19 violations, all at the port edge: three
pins stood beside M5 straps (metal spacing), and the router's way into
sixteen more left M4 stubs under the minimum area. The pins are now placed
on the M5 tracks that lie at least 0.1 um from a strap, after the grid.

=====================================  ==========  =========  =========
Change                                 Router      SS setup   FF hold
                                       violations  (ps)       (ps)
=====================================  ==========  =========  =========
density 0.70, hold margin 12           15,972      n/a        n/a
density 0.62, hold margin 8            3,117       +6.3       +8.2
cells held to 55% under the tag wires  19          +3.6       +8.1
pins clear of the straps               0           +3.6       +8.1
scan outputs buffered apart            0           -7.2       +8.1
=====================================  ==========  =========  =========

The last change gave each scan output a buffer of its own, since the last
flop of two chains also drives logic and sign-off's electrical check wants a
buffer at every switching port. The layout moved with it, and the worst path
is now the fill-id decode from `mem_fill_id` into the fill buffers' clock
gates. Those gates are clocked about 100 ps ahead of the registers, so the
path keeps less than the 364 ps that the port budget leaves inside the slice.
A setup margin at global route and high repair effort each made it worse
(-10.1 and -11.5 ps), so both were taken back.

::

    Startpoint: mem_fill_id[3] (input port clocked by core_clk)
    Endpoint: u_miss.g_entry[6].g_word[4].u_gate.u_icg
              (rising clock gating-check end-point clocked by core_clk)

After extraction the repair kept its first round, at -7.177 ps of setup
slack (-44.077 ps in all) and +8.099 ps of hold.

The final layout has 36,378 cells besides fill and taps (5,591 um2, 66.0% of
the core with the macros), no router violation and no antenna violation (the
kit has no antenna rules). The flow's own timing reads WNS -7.2 ps and TNS
-42.3 ps at SS, hold +18.6 ps at SS and +8.1 ps at FF. Both corners use the
same extraction, because ASAP7 has one set of rules. Paths through the
memories are estimates, since their Liberty is typical only.
