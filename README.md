# Adelaide-L2PC

Adelaide-L2PC is the shared logical-to-physical map cache of a datacenter SSD
controller, built in ASAP7 at 1.1 GHz. Four request channels from the NVMe
front-end look up, update and invalidate 32-bit map entries. A router hashes
each line to one of eight identical slices (`l2pc_slice`, each an 8-way,
64-set cache of 256-bit lines with sixteen 256x32 entry SRAMs, a 64x256 tag
SRAM and a 64x64 register file), and the answers return out of order on four
response channels. Misses and dirty writebacks go to DRAM over one AXI4 port
at the die's notch, and a tenant policy unit at the top (`l2pc_top`) sets
insertion and promotion per tenant. The slice is hardened once and placed
eight times.

![Top level, release 1.1: placement with the slices named, and signal routing](runs/l2pc_top_eco_layout.png)

Release 1.1 is the signed-off release. A 1.2 GHz grade of it (release 1.2)
is under way and described next.

## Release 1.2: the 1.2 GHz grade (work under way)

The grade closes release 1.1's function at 833 ps (1.2 GHz, the DFI clock
of DDR5-4800 at 1:2) as a drop-in for the same chip floorplan: the same
RTL and locked testbench, the same top outline, pins and pin order, the same
slice outline, 136 SRAMs and eight register files, laid out anew from
synthesis (the specification, section The 1.2 GHz grade; the integration
notes, section The 1.2 GHz grade, for the DRAM contract in ns). Its
constraints are in `constraints/g1200/`, its slice scripts in
`flow/g1200_slice/` (the top runs 1.0's), its make targets in `g1200.mk`
and `g1200_checks.mk`, its builds in `build/g1200/`, and its sign-off
configurations are `signoff/l2pc_slice_g1200.toml` and
`signoff/l2pc_top_g1200.toml` with the locked limits of those names.

No RTL change was needed. The layout levers that closed it, from the
reports of the trial (`runs/l2pc_g1200_trial.rst`): the fill interface of
the slice re-split to 55% of the period outside the slice, inside its
measured flat margin of +89.6 ps; `scan_en`'s setup at speed taken out of
the layout constraints (it belongs to no mode); SLVT given back as LVT on
the slice's placement where slack allows; and the slice's die held at 1.0's
instead of derived from the area. Copying clock gates and spending skew in
the clock tree gained nothing.

The figures below come from commit `2f4c111` (layouts of the flow at
`f243b34`), built stage by stage, not by one `make signoff` on a clean
clone. Both whole sign-off runs ended SIGNOFF PASS
(`runs/l2pc_signoff_record_g1200.rst`), and `signoff/pending` is empty:

| Target | Limit | Measured, grade | Source |
|---|---|---|---|
| core_clk setup at SS, slice | 833 ps, slack >= 0 | +33.4 ps | slice sign-off, SIGNOFF PASS (28 checks) |
| core_clk setup at SS, top | slack >= 0 | +6.4 ps (lookup input to its port register) | top sign-off, SIGNOFF PASS (29 checks) |
| hold at FF | slack >= 0 | slice +7.9 ps, top +8.4 ps | sign-off |
| flat timing across both levels | slack >= 0 | +8.5 ps at SS, +90.6 ps across the slice boundary; passes at SS, TT and FF in both modes | `make g1200-flat-timing` |
| port registers' spread | within 41.65 ps of the mean | 13.4 ps (slice), 22.0 ps (top) at SS | sign-off `clocks` |
| clock-pin slew | at most 60 ps | 41.8 ps (slice), 32.1 ps (top) | sign-off `clocks` |
| static IR drop | slice 0.5%, top 2.0% | 0.265%, 1.667% (at 822.5 mW) | sign-off `ir` |
| SLVT share | at most 28% each level | slice 21.9%, top 7.9% | `make g1200-slice-checks g1200-top-checks` |
| outline, pins, pin order | 1.1's | equal | `make g1200-top-pins`, sign-off `goals` |
| hit latency, rates, miss interval | 9 (at most 11), 4.0, 1.0, 25 x 10 = 250 | 9, 4.0, 1.0, 250 (RTL); 9 (final netlists) | sign-off `bench`; `make g1200-netlist-latency` |
| equivalence with 1.1's RTL, scan | every flop, 36 chains | both levels equivalent; 77,792 flops shift | `make g1200-*-equivalence`, `make g1200-*-scan-sim` |
| hold cells (1.1's) | report | slice 1,081 (897), top 3,887 (4,238) | `make g1200-hold-cells` |
| placed cells, all levels | about 300,000 | 321,535 (8 x 31,898 + 66,351) | `runs/cell_census_g1200.rst` |

![Top level, 1.2 GHz grade: placement and signal routing](runs/l2pc_top_g1200_layout.png)

1.0 and 1.1 still rebuild from the same checkout: `make signoff-build
eco-build` on a clean clone of `1b952be`, which holds the grade's Makefile
changes, gave 1.0's and 1.1's final DEFs, netlists and views byte-equal to
1.1's run of record, and their GDS equal but for the dates in the headers.

Open for the grade:

- The grade is not released: `make signoff` has not run in one go on a
  clean clone, and there is no run of record. `make handoff` writes the
  grade's hand-off views (passed at `f82394e` on the grade's layouts: 39
  views, every SDC checked at its corner, the top's view and the new scan
  shift views of both levels within 1.2 ps of full timing), but the shift
  views are checked at a few ports of each level only, and the top's reset
  pins not at all, since their arcs follow the reset bound
  (`set_max_delay`) that the check's full timing does not set.
- The top's setup margin at SS is +6.4 ps, on the lookup inputs' paths to
  their port registers, the plan's predicted tightest path at the top.
- The clock slew at every pin of the top's clock tree reaches 73.2 ps at
  the typical corner on trunk buffer inputs (82.4 ps at SS); no limit binds
  those pins, sign-off's 60 ps binds the registers' clock pins (32.1 ps),
  and 1.1's top reads 79.6 ps on the same measure (`make g1200-clock-slew`,
  added at `fb26d4b` and run on the same layouts).
- The same mutants survive as in 1.1 (none visible at a port), and the
  weaknesses listed for 1.1 below that are not about the ECO carry over.

## Release 1.1

Release 1.1 makes a flush step's write that DRAM answers with an error dirty
its line again, where 1.0 left the line clean and the update lost, and walks
the flush forward over sets and ways in passes, so that a flush ends even
when every write fails (the specification, section Release 1.1; the
interface, section Write errors during a flush). It is a functional ECO of
the routed slice of 1.0: `rtl/`, the flow scripts, constraints and sign-off
configurations of 1.0 are unchanged, and the RTL and testbench changes are
patches in `eco/` that make applies to copies under `build/eco/`. The ECO
synthesizes the patched RTL, pairs its nets with the layout's (proved by SAT
sweeping), adds the unpaired fan-in cones of the 413 changed register and
macro inputs (3,651 cells with 54 scan flops), removes 2,665 dead cells,
places the new cells in free space with every 1.0 cell where it was, and
routes the changed nets again. The top keeps 1.0's netlist, placement,
routing and pins and takes the new slice views and GDS. The ECO is recorded
in `runs/l2pc_eco_record.rst`.

Release 1.1 is commit `ec924c9` (tag `release-1.1`). `make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` ran on a clean clone of it with an
empty build folder, in one go, and ended with exit 0 after 2 h 31 min (the
run of record, `runs/l2pc_signoff_record_11.rst`). It rebuilt 1.0's slice
and top, applied the ECO, and ended SIGNOFF PASS for `l2pc_slice_eco` with
29 checks and for `l2pc_top_eco` with 30, and the project's own scripts
passed on the ECO layouts. Its layouts, figures and records are byte-equal
to those of an earlier, split run at `494f44a` (the disk filled during the
top's sign-off), which the record also describes. `make handoff-1.1` builds
1.1's views from the ECO layouts (passed as `make handoff` at commit
`b20de4c` on the run of record's build in 22 min: 33 views, every SDC
checked at its corner; passed again as `make handoff-1.1` at `269b7dd` in
26 min on a copy of the project's build, its 33 views byte-equal to those
of the hand-off made at `33add1d`), and CI passed on `ec924c9` in 53 min 18 s.

The commits after `ec924c9` add fourteen parts to the bench run
`write_errors` (directed cases for review findings F2, F5, F11, F12, F13 and
F16 and the message model's abandoned-flush trace, and cases for the
mutants that survived a second mutant draw) and update the documents. They
change no RTL, constraint, flow script or layout. Sign-off's design, bench
and mutant checks ran on them with `--only` (`runs/l2pc_eco_bench.rst`) and
in `make ci` (passed at `d848017`), but a whole `make signoff` did not.

Closed for 1.1:

- The behaviour, for the chip side and the designers, in the specification
  and the interface document, with 1.0's kept as 1.0's; the protocol models
  of 1.1 (`make model`), which found no case against the mechanism and fixed
  six rules that the RTL follows; a review of the change by a reviewer who
  had no part in it, whose 19 findings are rows of the design review with
  their disposition.
- The RTL patch (`eco/rtl.patch`) and the testbench patch (`eco/tb.patch`):
  the eight write-error cases run as parts of the run `write_errors`, and
  each on its own, with fourteen later parts for review findings, the
  abandoned-flush trace and a second mutant draw; error-free runs give 1.0's figures (hit latency 9, 4.0
  and 1.0 requests a cycle, miss interval 25 at 10 entries); coverage 99.8%
  of lines and 99.3% of branches; mutants 93.3% and 90.0% in control logic
  (the same two survivors as 1.0).
- The slice ECO on 1.0's routed database: 3,834 cells added (3,651 by the
  netlist step, 183 by repair), 2,665 removed, none of 1.0's moved or
  resized, 12,456 nets with other wiring than 1.0's, no router violation;
  the ECO netlist proved equal to the patched RTL; scan shift through all 36
  chains with the 54 new flops of each slice (77,792 flops). The top is
  1.0's with the new slice views and GDS.
- The hand-off SDCs are written for each mode and corner and
  `make handoff-sdc-corners` passes as part of `make handoff-1.1`; the
  equivalence, scan shift and hand-off targets name their netlists.

Open, and known weaknesses:

- The slice's margins are smaller than 1.0's: setup +5.6 ps (1.0 +10.1),
  hold +4.5 ps at FF (1.0 +6.2), clock slew 49.0 ps (1.0 36.0, limit 60),
  because the new flops join the leaves of their nearest registers.
- The ECO is larger than the mechanism: the re-dirty takes its slot ahead
  of requests, so the request select changes and its line compares are
  copied. A rewiring ECO that moved only the select's loads would cut the
  change to roughly half; it is not built. Incremental routing closed only
  with the new cells spread by global placement and the crowded area west
  of the tag SRAM's channel held to 45%.
- The top's [frozen] table compares 1.0's final netlist only, because its
  DEF is 1.0's own, which sign-off refuses as a start; its moved cells and
  rerouted nets are not measured by sign-off (the DEF is a byte copy).
- The count of write errors mixes kept and lost lines, so a loss is never
  excluded once the count rose (review finding F8; a lost-write count needs
  a top change). Review finding F15 has no run, since the ports show the
  same either way, and seven outcome rows of the specification have no
  directed run yet (F18). `flush_idle_time` bounds the idle flush's 73
  cycles between 71 and 77, as the register port resolves about one
  `cfg_clk` period, and F2's case lands only an install, not an update or a
  re-dirty, at a pass start.
- Two mutants of the default draw survive that no port can show (as in
  1.0). A second draw (seed 2) fell below the bars in 1.0's logic; with
  seven new cases it passes them (top 28 of 30, slice 27 of 30), and eight
  survivors remain that no port can show (`runs/l2pc_eco_bench.rst`).
- The fourteen later bench parts have not been through a whole `make
  signoff`, only its function checks with `--only` and `make ci`.
- From 1.0 and unchanged: the top's Liberty keeps setup arcs to `scan_out`
  and needs the chip's 5% cell derate, TT is not compared with full timing,
  no shift-mode view, the top's LEF is its bounding box; the grid's via
  stacks are not checked for current density; DRC checks a fifth of the
  top's windows; hold margins were measured on one layout of 1.0.

## Release 1.0

Release 1.0 is commit `0b4aa64` (tag `release-1.0`), signed off on the
design inputs of commit `03e84fb` (`runs/l2pc_signoff_record.rst`): both
levels SIGNOFF PASS, the slice with 28 checks and the top with 29, and the
project's own scripts pass. The same checkout still rebuilds it: `make
signoff-1.0` runs its whole sign-off, and `make handoff-1.0` its hand-off
views.

## Targets and results

Every figure comes from the run of record at commit `ec924c9` (release 1.1),
unless the last column names another run; 1.0's figures of record are in
`runs/l2pc_signoff_record.rst`.

| Target (Adelaide-L2PC requirements) | Limit | Measured, release 1.1 | Source |
|---|---|---|---|
| core_clk setup at SS, slice | 909 ps, slack >= 0 | +5.6 ps (1.0: +10.1) | slice ECO sign-off, SIGNOFF PASS |
| core_clk hold at SS and FF, slice | slack >= 0 | +4.5 ps (FF), +14.1 ps (SS) | slice ECO sign-off |
| core_clk and cfg_clk setup at SS, top | slack >= 0 | +49.0 ps, both modes, every corner | top ECO sign-off |
| hold at SS and FF, top | slack >= 0 | +25.2 ps (SS), +9.4 ps (FF) | top ECO sign-off |
| port registers' clock arrival, top | within 5% of the period (45.5 ps) of the mean | within 24.3 ps (core_clk) at SS | top ECO sign-off, `clocks` |
| clock slew | at most 60 ps | 49.0 ps (slice), 37.1 ps (top) | sign-off `clocks` |
| flat timing across both levels | slack >= 0 | setup +2.2 ps (SS), hold +5.5 ps (FF), +11.8 ps (TT), both modes | `make flat-timing` on the ECO's slice |
| hit latency, sustained workload | at most 11 cycles | 9 (patched RTL), 9 (final netlists) | bench `workload`; `make netlist-latency` |
| requests a cycle at the ports, four slices, hits | at least 4.0 | 4.000 | bench `throughput` |
| requests a cycle by one slice | at least 1.0 | 1.000 | bench `throughput` |
| miss interval x miss entries | at most 250 | 25.0 x 10 = 250 | bench `miss_saturation` |
| fill round trip | at least 250 cycles | 250 | bench `miss_saturation` |
| static IR drop, slice share | at most 0.5% | 0.244% | slice ECO sign-off, `ir` |
| static IR drop, top share | at most 2.0% | 1.53% (worst rail), at 755.6 mW | top ECO sign-off, `ir` |
| SLVT share | at most 28% each level | slice 21.7%, top 4.3% | `scripts/check_slvt_share.tcl` on the final DEFs |
| outline | slice at most 20,347 um2, top at most 329,840 um2 | 20,346.7 um2, 329,839 um2 (1.0's) | sign-off `goals`, [frozen] outline |
| ECO: 1.0 cells moved or resized, slice | 0 | 0 | slice ECO sign-off, `goals` |
| ECO: cells added, removed, slice | at most 4,020 and 2,665 | 3,834 and 2,665 | slice ECO sign-off, `goals` |
| ECO: nets rerouted, slice | at most 16,675 | 12,456 | slice ECO sign-off, `goals` |
| ECO: cells added, removed, resized, top | 0 | 0 | top ECO sign-off, `goals` |
| 256x64 SRAM instances | none | none in any netlist, DEF or GDS | `scripts/check_no_256x64.sh` |
| placed cells, all levels | about 300,000 | 329,683 (8 x 33,278 + 63,459) | `make records-eco` (`runs/cell_census_11.rst`) |
| scan | 36 chains, every flop | 36 chains, 77,792 flops shift through | `make slice-scan-sim top-scan-sim` on the ECO netlists |

## Building and testing

The tools that the project needs are the installed `signoff` command (the
sign-off), a synthesis, layout, simulation and equivalence tool set, KLayout
and OpenROAD. Which tool runs each step, with versions, is in
`tools/README.rst`; nothing outside `tools/` names them.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, on the 1.2 GHz grade: lock, design description, testbench, coverage and mutants on the grade's RTL (1.1's) with the locked testbench, the four-state reset check and the project's checks on their small bad inputs (`make check-cases`), then the grade's slice and top through detailed routing with zero negative slack at 833 ps and no router violation, their floorplan, SLVT and memory-shape checks, the top's pins against 1.1's, equivalence of each level's final netlist with its RTL, scan shift through all 36 chains, and the early sign-off run of each level. 1.0's and 1.1's flows are not in CI: their scripts do not change, and `make signoff-1.0` and `make signoff-1.1` rebuild them |
| `make signoff` | the 1.2 GHz grade: builds the grade's slice and top to GDS and views (`make g1200-build`), runs the whole sign-off of `signoff/l2pc_slice_g1200.toml` and then `signoff/l2pc_top_g1200.toml`, the project's own scripts on the grade (`make own-checks-g1200`: four-state reset run, floorplan, SLVT and memory-shape checks, equivalence, scan shift through all 36 chains, flat timing at three corners in both modes, netlist hit latency, sign-off's clock figures by corner and mode, clock slew at every pin of the trees, the grade's check cases) and the records (`make records-g1200`); `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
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
`2f4c111` with an empty build folder and no HOME it passed in 32 min 1 s
(the grade's function checks 19 min, then its slice and top flows with
their checks), and the layouts it built were byte-equal to those of the
figures above. It passed again on `27c8298` in 33 min 26 s; the later
commits change only the README. With 1.0's and 1.1's flows in it, it took 53 min 18 s at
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
| `flow/` | floorplan, power grid, placement, clock tree, routing, final and view stages of each level, the slice ECO's netlist, placement, routing, repair and final stages, and the grade's slice stages (`flow/g1200_slice`) |
| `tools/` | the tool layer: synthesis script, make includes, equivalence jobs, tool notes and log excerpts |
| `scripts/` | the project's own checks, the hand-off scripts, the scripts behind `make records`, and the ECO's netlist step (`eco_netlist.py`), screen (`eco_verify.py`) and frozen list (`eco_frozen.py`) |
| `tests/` | the four-state reset check, the scan shift testbench, and the check cases: a bad input for every own check |
| `model/` | protocol models |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol model notes, integration notes |
| `runs/` | run records, the run table, layout pictures and recorded sign-off figures |
