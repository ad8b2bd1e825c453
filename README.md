# Adelaide-L2PC

Adelaide-L2PC is the shared logical-to-physical map cache of a datacenter SSD
controller, built in ASAP7. Four request channels from the NVMe front-end
look up, update and invalidate 32-bit map entries. A router hashes each line
to one of eight identical slices (`l2pc_slice`, each an 8-way, 64-set cache
of 256-bit lines with sixteen 256x32 entry SRAMs, a 64x256 tag SRAM and a
64x64 register file), and the answers return out of order on four response
channels. Misses and dirty writebacks go to DRAM over one AXI4 port at the
die's notch, and a tenant policy unit at the top (`l2pc_top`) sets insertion
and promotion per tenant. The slice is hardened once and placed eight times.

![Top level, release 1.2: placement with the slices named, and signal routing](runs/l2pc_top_g1200_layout.png)

Release 1.2, the 1.2 GHz grade, is the signed-off release: commit
`55a0d58`, with figures and records from its run of record. Releases 1.1
(commit `ec924c9`, 1.1 GHz) and 1.0 (commit `0b4aa64`) follow; both still
rebuild from the same checkout. A clone holds no tags, so each release is
named here by its commit.

## Release 1.2: the 1.2 GHz grade

The grade closes release 1.1's function at 833 ps (1.2 GHz, the DFI clock
of DDR5-4800 at 1:2) as a drop-in for the same chip floorplan: the same RTL
and locked testbench, the same top outline, pins and pin order, the same
slice outline, 136 SRAMs and eight register files, laid out anew from
synthesis (the specification, section The 1.2 GHz grade; the integration
notes, section The 1.2 GHz grade, for the DRAM contract in ns and the
grade's hand-off). Its constraints are in `constraints/g1200/`, its layout
scripts in `flow/g1200_slice/` and `flow/g1200_top/` (the top's other
stages are 1.0's), its make targets in `g1200.mk` and `g1200_checks.mk`, its
builds in `build/g1200/`, and its sign-off configurations are
`signoff/l2pc_slice_g1200.toml` and `signoff/l2pc_top_g1200.toml` with the
locked limits of those names. No RTL change was needed.

The run of record: `make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record` on a clean clone of `55a0d58` with an empty build
folder, in one go, ended with exit 0 after 2 h 39 min 21 s
(`runs/l2pc_signoff_record_12.rst`). It built both levels, and ended
SIGNOFF PASS for `l2pc_slice_g1200` with 28 checks and for `l2pc_top_g1200`
with 29; `signoff/pending` is empty, and the project's own checks passed.
The comparison of the top's pins and outline with 1.1's (`make
g1200-top-pins`), not yet part of `make signoff` at that commit, passed on
the same build right after it.
`make handoff` then built the grade's 39 views on that build in 29 min 28 s,
each SDC checked at its corner and the functional and shift views against
full timing.
`make ci` passed on a fresh clone of `55a0d58` with no HOME in
38 min 20 s, its layouts byte-equal to those of the run of record.

| Target | Limit | Measured, release 1.2 | Source |
|---|---|---|---|
| core_clk setup at SS, slice | 833 ps, slack >= 0 | +19.4 ps | slice sign-off, SIGNOFF PASS (28 checks) |
| core_clk setup at SS, top | slack >= 0 | +10.9 ps (lookup input to a skid register; first sign-off: +6.4) | top sign-off, SIGNOFF PASS (29 checks) |
| hold at FF | slack >= 0 | slice +7.3 ps, top +9.9 ps | sign-off |
| flat timing across both levels | slack >= 0 | setup +12.1 ps at SS, +59.6 ps across the slice boundary; hold +7.5 ps at FF; SS, TT and FF in both modes | `make g1200-flat-timing` |
| clock-path slew, every pin of both trees | at most 60 ps at every corner (the specification, section The 1.2 GHz grade) | slice 51.7 ps, top 53.7 ps at SS (51.9 and 54.0 ps on sign-off's extraction) | `make g1200-clock-slew` |
| clock-pin slew at registers | at most 60 ps at TT | slice 31.2 ps, top 28.4 ps | sign-off `clocks` |
| port registers' spread | within 41.65 ps of the mean | slice 13.1 ps, top 26.2 ps at SS | sign-off `clocks` |
| static IR drop | slice 0.5%, top 2.0% | 0.265%, 1.669% (at 824.2 mW) | sign-off `ir` |
| SLVT share | at most 28% each level | slice 21.9%, top 7.8% | `make g1200-slice-checks g1200-top-checks` |
| outline, pins, pin order | 1.1's | equal | `make g1200-top-pins`, sign-off `goals` |
| hit latency, rates, miss interval | 9 (at most 11), 4.0, 1.0, 25 x 10 = 250 | 9, 4.0, 1.0, 250 (RTL); 9 at 833 ps (final netlists) | sign-off `bench`; `make g1200-netlist-latency` |
| function, scan | 1.1's RTL, 36 chains | both levels equivalent to 1.1's RTL; 77,792 flops shift | `make g1200-*-equivalence`, `make g1200-*-scan-sim` |
| hold cells (1.1's) | report | slice 1,131 (897), top 7,298 (4,238) | `make g1200-hold-cells` |
| placed cells, all levels | about 300,000 | 323,559 (8 x 32,025 + 67,359) | `runs/cell_census_g1200.rst` |

![Slice, release 1.2: placement with the memories named, and signal routing](runs/l2pc_slice_g1200_layout.png)

Since the grade's first sign-off (`runs/l2pc_signoff_record_g1200.rst`)
three layout changes were made, each from a report
(`runs/l2pc_g1200_closure.rst`):

- The grade's constraints limit the slew at every clock pin to 60 ps
  (`set_max_transition -clock_path 60`, derived in the specification from
  the flops' and SRAMs' views and the tree's skew bound), and `make
  g1200-clock-slew` fails any pin of either tree over it at any corner or
  mode. The first sign-off's trees read 82.4 ps at the top's trunk and 62.1 ps at the
  slice's bank-0 SRAM clock pins.
- Slice: the two entry SRAM banks stand one grid step further apart, so four
  rows run between them and each bank-0 SRAM's leaf clock buffer stands
  beside its clock pin instead of 46 um away; the tree may use `BUFx16f` and
  `BUFx24`.
- Top: a clock tree script of the grade's own (`flow/g1200_top/cts.tcl`)
  cuts the trunk every 100 um and grows tree drivers until the stage's
  estimate reads 35 ps or less; the hold repairs of the tree and
  global-route stages keep 40 ps of setup slack in hand
  (`flow/g1200_top/grt.tcl`), which took the delay cells off the lookup
  ports' shared nets. The top's setup at SS went from +6.4 ps (first sign-off) and
  +2.2 ps (first layout with the new tree) to +10.9 ps.

Closed for release 1.2:

- The clock-path slew limit in the grade's constraints of both levels and
  modes, both trees built to it at SS, and its check at every tree pin,
  corner and mode in `make signoff`, with check cases for a limit cut to
  10 ps, no limit in the constraints and a missing SPEF.
- The top's setup margin, worked at its cause (delay cells on the lookup
  ports' shared nets), from +6.4 ps to +10.9 ps at sign-off.
- The slice's floorplan check reads the grade's own settings; the
  four-state run after reset and the netlist latency run at 833 ps, with a
  clock monitor whose period and reset length a check holds (49 cycles at
  833 ps, since 48 come to 39.98 ns); the interface and the other documents
  give the 40 ns reset in the grade's cycles and in 1.1's (45; the 44 given
  before came to 39.996 ns).
- Hand-off views of the grade, with a Liberty of each level in scan shift
  for the first time (`make handoff`; `make handoff-1.1` builds 1.1's, and
  `make handoff-1.0` 1.0's).
- The run of record above, and 1.0's and 1.1's layouts rebuilt from the same
  checkout: `make signoff-build eco-build` on a clean clone of `55a0d58` gave
  every final DEF, netlist, timing view and LEF of both byte-equal to 1.1's
  run of record, and their GDS equal but for the header dates.

Open, and known weaknesses:

- Smallest margins: the top's setup is +10.9 ps at SS, on lookup inputs to
  the port input's skid and head registers, which still carry three delay
  cells from the global-route stage's hold repair (74 ps at SS), whose
  estimate of those paths is more optimistic than sign-off's. Slice hold is
  +7.3 ps at FF, and the slice's setup fell from +33.4 to +19.4 ps with the
  new floorplan and tree.
- The top's hold cells rose to 7,298 (1.1: 4,238), since hold repair now
  pads short paths at their loads.
- The clock-path limit is checked by our own script on the flow's SPEF
  (and once, by hand, on sign-off's extraction); sign-off's electrical check
  reports the Liberty slew limit and does not list the clock-path limit.
- The routed repair's aim of 15 ps of setup slack (the tool notes) gained
  nothing on its own on the final slice's views.
- The bench holds a core reset for 40 ns and up to the next falling edge, so
  no run holds exactly the minimum (49 and 52 cycles at 833 ps), and its
  workload figures at 833 ps differ from those at 909 ps (sign-off's bench
  counts 7,833 cycles against 1.1's 7,664), since the `cfg_clk` side and the
  bench's delays are in ns.
- Hand-off: the shift views are checked at a few ports of each level, and the
  top's reset pins are left out of that check (their arcs come from the
  `set_max_delay` bound, which full timing there does not apply); the
  slice's functional views are written from the layout constraints, with
  `scan_en` free. From 1.0 and unchanged: the top's Liberty keeps setup arcs to
  `scan_out` and needs the chip's 5% cell derate, and the top's LEF is its
  bounding box.
- The same mutants survive as in 1.1, none visible at a port. Review
  findings F8 (the write-error count mixes kept and lost lines), F15 (no
  run) and F18 (seven outcome rows without a directed run) stay open.
- From earlier releases: the grid's via stacks are not checked for current
  density; DRC checks a fifth of the top's windows; `make -n` lists every
  stage of the top's flow even when it is up to date, because its stamp
  rules are not marked to run under `-n`.

## Release 1.1

Release 1.1 is commit `ec924c9`, at 909 ps (1.1 GHz). It makes a flush
step's write that DRAM answers with an error dirty its line again, where
1.0 left the line clean and the update lost, and walks the flush forward
over sets and ways in passes, so that a flush ends even when every write
fails (the specification, section Release 1.1; the interface, section Write
errors during a flush). It is a functional ECO of the routed slice of 1.0:
the RTL and testbench changes are patches in `eco/` that make applies to
copies under `build/eco/`, and the top keeps 1.0's netlist, placement,
routing and pins with the new slice views and GDS
(`runs/l2pc_eco_record.rst`).

Its run of record, `make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record` on a clean clone of `ec924c9` in one go (2 h 31 min,
`runs/l2pc_signoff_record_11.rst`), ended SIGNOFF PASS for `l2pc_slice_eco`
with 29 checks and for `l2pc_top_eco` with 30. That command is now `make
signoff-1.1`, and `make handoff-1.1` builds its views. Its figures: slice
setup +5.6 ps and hold +4.5 ps at FF, top setup +49.0 ps and hold +9.4 ps,
flat timing +2.2 ps at SS, clock-pin slew 49.0 ps (slice) and 37.1 ps (top),
IR drop 0.244% and 1.53% at 755.6 mW, SLVT 21.7% and 4.3%, 329,683 placed
cells, hit latency 9. The commits after `ec924c9` up to the grade added
bench parts and documents, and ran through sign-off's function checks with
`--only` and `make ci`, not a whole `make signoff`. 1.1's open items are
the last two of the list above and its ECO's own: the ECO is larger than
the mechanism (a rewiring ECO is not built), and the top's [frozen] table
compares 1.0's final netlist only.

## Release 1.0

Release 1.0 is commit `0b4aa64`, signed off on the design inputs of commit
`03e84fb` (`runs/l2pc_signoff_record.rst`): both levels SIGNOFF PASS, the
slice with 28 checks and the top with 29. The same checkout still rebuilds
it: `make signoff-1.0` runs its whole sign-off, and `make handoff-1.0` its
hand-off views.

## Building and testing

The tools that the project needs are the installed `signoff` command (the
sign-off), a synthesis, layout, simulation and equivalence tool set, KLayout
and OpenROAD. Which tool runs each step, with versions, is in
`tools/README.rst`; nothing outside `tools/` names them.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, on the 1.2 GHz grade: lock, design description, testbench, coverage and mutants on the grade's RTL (1.1's) with the locked testbench, the four-state reset check and the project's checks on their small bad inputs (`make check-cases`), then the grade's slice and top through detailed routing with zero negative slack at 833 ps and no router violation, their floorplan, SLVT and memory-shape checks, the top's pins against 1.1's, equivalence of each level's final netlist with its RTL, scan shift through all 36 chains, and the early sign-off run of each level. 1.0's and 1.1's flows are not in CI: their scripts do not change, and `make signoff-1.0` and `make signoff-1.1` rebuild them |
| `make signoff` | the 1.2 GHz grade: builds the grade's slice and top to GDS and views (`make g1200-build`), runs the whole sign-off of `signoff/l2pc_slice_g1200.toml` and then `signoff/l2pc_top_g1200.toml`, the project's own scripts on the grade (`make own-checks-g1200`: four-state reset run at 833 ps, floorplan, SLVT and memory-shape checks, the top's pins and outline against 1.1's, equivalence, scan shift through all 36 chains, flat timing at three corners in both modes, netlist hit latency, sign-off's clock figures by corner and mode, clock-path slew at every pin of both trees against the constraints' limit, the grade's check cases) and the records (`make records-g1200`); `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make signoff-1.1` | release 1.1: rebuilds 1.0's levels, applies the ECO (`make eco-build`), runs the whole sign-off of `signoff/l2pc_slice_eco.toml` and `signoff/l2pc_top_eco.toml`, the own scripts on the ECO layouts (`make own-checks-eco`) and the records (`make records-eco`) |
| `make g1200-slice-views`, `make g1200-top-final` | the grade's slice to its final layout, GDS and views, and the grade's top on them; `make g1200-slice-causes` and `make g1200-top-causes CAUSE_STAGE=... CAUSE_BOUND=...` count a stage's setup endpoints below a bound by cause and list every spine hop; `make g1200-paths` gives the loop's and the tag SRAM address's worst paths; `make g1200-top-pins` and `make g1200-hold-cells` hold the top to 1.1's outline, pins and order, and count hold cells beside 1.1's |
| `make signoff-1.0` | release 1.0's sign-off from the same checkout, with its own scripts and records |
| `make handoff` | the 1.2 GHz grade's hand-off views (GDS, LEF, Liberty at SS, FF and TT in functional mode and in scan shift, netlist, SPEF, an SDC for each mode and corner, pin lists) from the grade's layouts, in `build/handoff_g1200/` with a `MANIFEST`, each SDC checked at its corner against the grade's constraints and the top's and the shift Liberty against full timing (the integration notes, section Hand-off of the grade); `make handoff-1.1` writes release 1.1's to `build/handoff/` from the ECO layouts, as `make handoff` did, and `make handoff-1.0` writes 1.0's to `build/handoff_1.0/` |
| `make eco-plan`, `make eco-slice`, `make eco-top` | the ECO's netlist plan, the slice ECO to its final layout, GDS and views, and the top's GDS with the new slice (`make eco-paths`: worst paths of the loop and the tag address path before and after) |
| `make eco-rtl eco-tb` | the patched RTL and testbench in `build/eco/`; `make bench-runs BENCH_DESIGN=designs/l2pc_top_eco.json` runs each bench run, and `BENCH_RUNS=flush_write_error` one of the eight write-error cases |
| `make check-cases-build` | the checks that need a whole build (scan shift, netlist hit latency, flat timing) on bad inputs derived from it |
| `make model` | the protocol models of 1.0 and 1.1 with their broken variants (outside CI) |
| `make slice-final slice-gds slice-views`, `make top-final` | release 1.0's slice and top to their final layouts, GDS and views |
| `make records` | from the final layouts and sign-off runs as they stand: layout pictures, a cell census by class and the worst paths of each mode, in `build/records/` (`make records-eco` for 1.1's, in `build/records_eco/`) |

The test command that CI runs is `make ci`. On a fresh clone of commit
`55a0d58` (release 1.2) with an empty build folder and no HOME it passed in
38 min 20 s, and the layouts it built were byte-equal to those of the run
of record. It passed again on `d72f0ea` in 41 min 3 s; the commits after
that change only records and wording. With 1.0's and 1.1's flows in it, it took 53 min 18 s at
`d848017`.
`build/` holds everything made; link it to a cache folder if you like, since
every stage reruns when the content of its inputs changes. The flows repeat
exactly at a fixed thread count (`THREADS`, 4 by default).

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels as frozen for release 1.0, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | release 1.1's RTL and testbench patches, applied to copies under `build/eco/` |
| `models/` | simulation models of the three memory shapes |
| `tb/` | the self-checking testbench, reference model, DRAM model and register driver |
| `designs/` | the design descriptions for sign-off, written by `scripts/make_designs.py` |
| `constraints/` | SDC by level and mode; `constraints/g1200/` those of the 1.2 GHz grade |
| `flow/` | floorplan, power grid, placement, clock tree, routing, final and view stages of each level, the slice ECO's netlist, placement, routing, repair and final stages, and the grade's slice stages (`flow/g1200_slice`) and top clock tree and global-route stages (`flow/g1200_top`) |
| `tools/` | the tool layer: synthesis script, make includes, equivalence jobs, tool notes and log excerpts |
| `scripts/` | the project's own checks, the hand-off scripts, the scripts behind `make records`, and the ECO's netlist step (`eco_netlist.py`), screen (`eco_verify.py`) and frozen list (`eco_frozen.py`) |
| `tests/` | the four-state reset check, the scan shift testbench, and the check cases: a bad input for every own check |
| `model/` | protocol models |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol model notes, integration notes |
| `runs/` | run records, the run table, layout pictures and recorded sign-off figures |
