Runs
====

One row for each layout run that decided something, in the order they were
made. Setup and hold are the flow's own figures at SS (and FF for hold where
given), in ps, unless the row names a sign-off run. Overflow counts gcell
edges short of tracks at global route, and DRC the router's violations left
after detailed route. Area is the standard-cell area in um2 without fill and
taps (for the top, its own cells and taps: the design area less the eight
slices). The records named in the last column hold the report lines, cause
and fix.

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 8 7 12 7 8 9 10

   * - level
     - run
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - slice
     - first placement (10 miss entries, 25,555 synthesized cells)
     - placed
     - 0 (+30.6)
     - 0
     - +12.5 (ideal clocks)
     - n/a
     - n/a
     - 5,098
     - ``l2pc_slice_groute``
   * - slice
     - tag SRAM mid-edge, register file under it
     - global route
     - n/a
     - n/a
     - n/a
     - 8,284 edges
     - n/a
     - n/a
     - ``l2pc_slice_groute``
   * - slice
     - tag SRAM north-east, register file north-west
     - global route
     - -193.5
     - n/a
     - +12.0 FF
     - 29 edges
     - n/a
     - n/a
     - ``l2pc_slice_groute``
   * - slice
     - port buffers held under the tag SRAM
     - global route
     - -7.4
     - -53.6
     - +12.0 FF
     - 0
     - n/a
     - n/a
     - ``l2pc_slice_groute``
   * - slice
     - density 0.70, hold margin 12 ps
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,972
     - n/a
     - ``l2pc_slice_route``
   * - slice
     - density 0.62, cells held to 55% under the tag wires, pins clear of the straps
     - routed
     - 0 (+3.6)
     - 0
     - +8.1 FF
     - 0
     - 0
     - 5,506
     - ``l2pc_slice_route``
   * - slice
     - first whole sign-off
     - sign-off
     - +6.3
     - 0
     - +6.5
     - 0
     - 0
     - 5,591
     - ``l2pc_slice_signoff`` (drop 0.501%)
   * - slice
     - half-pitch straps over the register file's corner
     - sign-off (power, ir, slack)
     - +18.4
     - 0
     - +6.2
     - 0
     - 0
     - 5,513
     - ``l2pc_slice_ir`` (drop 0.244%)
   * - top
     - first placement, provisional slice views
     - placed
     - -517.7
     - -11,062
     - +6.3
     - n/a
     - n/a
     - n/a
     - ``l2pc_top_place``
   * - top
     - policy events, reset copies and fill registers pipelined
     - placed
     - -103.4
     - -161
     - -7.6
     - n/a
     - n/a
     - n/a
     - ``l2pc_top_place``
   * - top
     - same, clock tree
     - clock tree
     - +4.6
     - 0
     - +20.4 / +10.0 FF
     - n/a
     - n/a
     - n/a
     - ``l2pc_top_place``
   * - top
     - same, global route (the spine asks 148% of its tracks)
     - global route
     - -48.6
     - -852
     - +17.8 / +10.0 FF
     - 0
     - 13,473 (stopped)
     - n/a
     - ``l2pc_top_place``
   * - top
     - router capacity cut to what detailed routing fills, north row at the north edge, 40 um spine under the notch, fill copies split
     - routed
     - 0 (+14.9)
     - 0
     - +35.3 / +13.0 FF
     - 0
     - 0
     - n/a
     - ``l2pc_top_route``
   * - top
     - rebuilt on the strapped slice, port buffers kept through repair, cfg_clk chain under the west column
     - routed
     - 0 (+64.1)
     - 0
     - +31.0 / +12.2 FF
     - 0
     - 0
     - 11,863 (cells and taps)
     - ``l2pc_top_signoff``
   * - top
     - reset bypass as kit cells in the RTL, assertions from each unit's first reset
     - routed
     - 0 (+30.8)
     - 0
     - +13.0
     - n/a
     - 0
     - n/a
     - ``l2pc_top_signoff2``
   * - top
     - M8 strap of each net every 3.2 um, M9 every 2.9 um, eight-row stacks into the slices, 16 um pads on a 20 um grid
     - routed
     - 0 (+79.5)
     - 0
     - +13.0
     - 0 (1,298 edges over the adjusted capacity, all with free tracks)
     - 0
     - 11,637 (cells and taps)
     - ``l2pc_top_signoff2``
   * - slice
     - scan chains reordered leaf by leaf on the built tree, first version, hold margin still 8 ps
     - routed
     - 0 (+4.2)
     - 0
     - +9.1 FF
     - n/a
     - 0
     - n/a
     - ``l2pc_hold_cells`` (workload on the final netlists failed: a chain's end moved a buffer that also drove logic)
   * - slice
     - hold margin 5 ps, 3 ps more on the port paths; chain ends moved through buffers only
     - routed
     - 0 (+11.7)
     - 0
     - +6.7 FF
     - n/a
     - 0
     - 5,340
     - ``l2pc_hold_cells`` (one version before this one failed scan shift: chain 3 inverted)
   * - top
     - scan chains reordered leaf by leaf on the built tree, hold margin 7 ps
     - routed
     - 0 (+57.3)
     - 0
     - +9.9 FF
     - n/a
     - 0
     - n/a
     - ``l2pc_hold_cells``
   * - top
     - run of record at 2a3de97
     - sign-off
     - passed, stopped before its figures
     - 0
     - passed
     - n/a
     - 0
     - n/a
     - ``l2pc_signoff_record`` (electrical failed: ``reg_req`` without a port buffer)
   * - top
     - port buffers put back after timing-driven placement
     - routed
     - 0 (+61.1)
     - 0
     - +9.4 FF
     - n/a
     - 0
     - 10,972 (cells and taps)
     - ``l2pc_signoff_record`` (run of record at 05a9b44: gatesim failed from one start state, fixed in the RTL's assertions)
   * - slice
     - run of record at 03e84fb
     - sign-off
     - +10.1
     - 0
     - +6.2
     - n/a
     - 0
     - 5,340
     - ``l2pc_signoff_record``, SIGNOFF PASS
   * - top
     - run of record at 03e84fb
     - sign-off
     - +49.0
     - 0
     - +9.4
     - n/a
     - 0
     - 10,972 (cells and taps)
     - ``l2pc_signoff_record``, SIGNOFF PASS
   * - slice
     - ECO layout stages on a stand-in edit (210 cells in, 20 out)
     - routed
     - 0 (+2.3)
     - 0
     - +5.8 FF
     - n/a
     - 0
     - 5,363
     - ``l2pc_slice_eco_trial`` (sign-off slack and electrical alone: +10.8, +6.2)
   * - slice
     - ECO, new cells legalized where the netlist step put them (3,559 in, 2,769 out)
     - routed
     - n/a
     - n/a
     - n/a
     - 10,483
     - about 100,000
     - n/a
     - ``l2pc_eco_record`` (spread by global placement at 0.65: overflow 268, routed clean)
   * - slice
     - ECO spread, repaired after routing only
     - repair
     - -819.4
     - -1,034,149
     - -4.0 FF
     - n/a
     - 0
     - n/a
     - ``l2pc_eco_record`` (new reset loads on the tree's source; repair on placement estimates added)
   * - slice
     - ECO with nearest tree copies and placement repair
     - repair
     - -56.8
     - -2,086
     - +5.0 FF
     - n/a
     - 0
     - n/a
     - ``l2pc_eco_record`` (walk and same-line paths; RTL patch changed)
   * - slice
     - ECO of the changed RTL patch, crowded area held to 45% (3,651 in, 2,665 out)
     - routed
     - 0 (+1.8)
     - 0
     - +5.5 FF
     - 268
     - 0
     - n/a
     - ``l2pc_eco_record``; sign-off trial: 29 checks pass, record not yet written
   * - slice
     - first run of record of release 1.1 at 494f44a, split (the disk filled during the top's run, which ran again on the same build)
     - sign-off
     - +5.6
     - 0
     - +4.5
     - n/a
     - 0
     - 5,485
     - ``l2pc_signoff_record_11``, SIGNOFF PASS (l2pc_slice_eco)
   * - top
     - first run of record of release 1.1 at 494f44a, split (the disk filled during the top's run, which ran again on the same build)
     - sign-off
     - +49.0
     - 0
     - +9.4
     - n/a
     - 0
     - n/a
     - ``l2pc_signoff_record_11``, SIGNOFF PASS (l2pc_top_eco)
   * - slice
     - run of record of release 1.1 at ec924c9, ``make signoff`` in one go from an empty build folder
     - sign-off
     - +5.6
     - 0
     - +4.5
     - n/a
     - 0
     - 5,485
     - ``l2pc_signoff_record_11``, SIGNOFF PASS (l2pc_slice_eco); figures and records byte-equal to the run at 494f44a
   * - top
     - run of record of release 1.1 at ec924c9, ``make signoff`` in one go from an empty build folder
     - sign-off
     - +49.0
     - 0
     - +9.4
     - n/a
     - 0
     - n/a
     - ``l2pc_signoff_record_11``, SIGNOFF PASS (l2pc_top_eco); figures and records byte-equal to the run at 494f44a
   * - slice
     - 1.2 GHz grade, first run: 1.0's slice flow on 1.1's RTL at 833 ps (its die grew to 194.40 um tall)
     - routed
     - -21.5
     - -883.4
     - +6.9
     - n/a
     - 0
     - n/a
     - ``l2pc_g1200_trial``
   * - slice
     - 1.2 GHz grade, 1.0's die kept; clock gate cloning and useful skew tried at the clock tree, no gain
     - routed
     - -33.1
     - -2850.9
     - +6.1
     - n/a
     - 0
     - n/a
     - ``l2pc_g1200_trial``
   * - slice
     - 1.2 GHz grade, fill interface re-split to 55%
     - routed
     - -0.2
     - -0.2
     - +8.0
     - 531 at repair
     - 0
     - n/a
     - ``l2pc_g1200_trial``; 598 s of detailed routing, SLVT 28.3% (over the cap)
   * - slice
     - 1.2 GHz grade, scan_en's at-speed setup out of the layout constraints, SLVT given back on the placement
     - routed
     - 0 (+22.9)
     - 0
     - +8.2
     - 0
     - 0
     - 5,380
     - ``l2pc_g1200_trial``; SLVT 21.9%
   * - top
     - 1.2 GHz grade on the final grade slice's views
     - routed
     - 0 (+15.8)
     - 0
     - +7.7
     - 0
     - 0
     - n/a
     - ``l2pc_g1200_trial``; flat timing +90.6 ps across the slices at SS
   * - slice
     - 1.2 GHz grade, whole sign-off run of ``l2pc_slice_g1200`` with ``--record``
     - sign-off
     - +33.4
     - 0
     - +7.9
     - n/a
     - 0
     - 5,380
     - ``l2pc_signoff_record_g1200``, SIGNOFF PASS (l2pc_slice_g1200)
   * - slice
     - 1.2 GHz grade, clock-path slew limit of 60 ps: largest buffers allowed, sinks aimed at 40 ps (bank-0 SRAM clock pins 59.8 ps at SS, 63.5 ps on sign-off's extraction)
     - routed
     - 0 (+18.3)
     - 0
     - +8.0
     - n/a
     - 0
     - n/a
     - ``l2pc_g1200_closure``
   * - slice
     - 1.2 GHz grade, bank 1 one grid step higher, four rows between the banks (worst clock pin 51.7 ps at SS)
     - routed
     - 0 (+14.7)
     - 0
     - +7.5
     - n/a
     - 0
     - n/a
     - ``l2pc_g1200_closure``
   * - top
     - 1.2 GHz grade on that slice, tree cut every 120 um, routed repair aimed at 15 ps (clock pin 67.2 ps at SS)
     - routed
     - 0 (+15.9)
     - 0
     - +9.0
     - n/a
     - 0
     - n/a
     - ``l2pc_g1200_closure``; sign-off ``--only slack`` +2.2 ps, four delay cells on the worst lookup path
   * - top
     - hold repair at the tree and global route keeps 40 ps of setup in hand
     - routed
     - 0 (+27.9)
     - 0
     - +10.0
     - n/a
     - 0
     - n/a
     - ``l2pc_g1200_closure``; sign-off ``--only slack`` +19.9 ps, hold +9.8 ps
   * - top
     - tree drivers grown while the estimate is over 35 ps (clock pin 59.9 ps at SS)
     - routed
     - 0 (+23.6)
     - 0
     - +9.0
     - n/a
     - 0
     - n/a
     - ``l2pc_g1200_closure``; wider and split trunk nets read worse
   * - top
     - tree cut every 100 um, drivers grown (clock pin 53.7 ps at SS), kept
     - routed
     - 0 (+15.8)
     - 0
     - +10.0
     - n/a
     - 0
     - n/a
     - ``l2pc_g1200_closure``
   * - slice
     - release 1.2 run of record at 55a0d58 (clean clone, make signoff), whole sign-off of ``l2pc_slice_g1200`` with ``--record``
     - sign-off
     - +19.4
     - 0
     - +7.3
     - n/a
     - 0
     - 5,402
     - ``l2pc_signoff_record_12``, SIGNOFF PASS (l2pc_slice_g1200); clock-path slew 51.7 ps at SS
   * - top
     - release 1.2 run of record, whole sign-off of ``l2pc_top_g1200`` with ``--record``
     - sign-off
     - +10.9
     - 0
     - +9.9
     - n/a
     - 0
     - n/a
     - ``l2pc_signoff_record_12``, SIGNOFF PASS (l2pc_top_g1200); clock-path slew 53.7 ps at SS, flat timing +12.1 ps
   * - top
     - release 1.2 mended: register file with the write-error line mend, ``scan_en`` hold bound in the flow mode (working build)
     - routed
     - 0 (+16.1)
     - 0
     - +9.5
     - n/a
     - 0
     - n/a
     - ``l2pc_signoff_record_12b``
   * - top
     - the same layout, sign-off ``--only slack,electrical,sdc,constrained,clocks`` with ``scan_en`` timed in shift
     - sign-off
     - +12.5
     - 0
     - +9.2
     - n/a
     - 0
     - n/a
     - ``l2pc_signoff_record_12b``; shift mode met at both levels
   * - slice
     - release 1.2 run of record at a845663 (clean clone, make signoff), whole sign-off of ``l2pc_slice_g1200`` with ``--record``; the tree stage repairs hold in the grade's shift mode
     - sign-off
     - +19.4
     - 0
     - +7.3
     - n/a
     - 0
     - 5,402
     - ``l2pc_signoff_record_12b``, SIGNOFF PASS (l2pc_slice_g1200)
   * - top
     - release 1.2 run of record at a845663, whole sign-off of ``l2pc_top_g1200`` with ``--record``
     - sign-off
     - +12.5
     - 0
     - +9.2
     - n/a
     - 0
     - n/a
     - ``l2pc_signoff_record_12b``, SIGNOFF PASS (l2pc_top_g1200); clock-path slew 53.7 ps at SS, flat timing +12.0 ps
