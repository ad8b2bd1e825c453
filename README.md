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

Release 1.2, the 1.2 GHz grade, is the signed-off release. Its design
inputs are those of commit `a845663`, whose run of record gives the figures
and records below; `bdd2c51` adds one check to the registers run of its
bench, and the commits after it change the shift views' check, records and
documents. It replaces
1.2's first delivery (commit `55a0d58`), which had the write-error defect
listed under release 1.1 below and did not time `scan_en` in scan shift.
Releases 1.1 (commit `ec924c9`, 1.1 GHz) and 1.0 (commit `0b4aa64`) follow;
both still rebuild from the same checkout. A clone holds no tags, so each
release is named here by its commit.

## Release 1.2: the 1.2 GHz grade

The grade closes release 1.1's function at 833 ps (1.2 GHz, the DFI clock
of DDR5-4800 at 1:2) as a drop-in for the same chip floorplan: the same top
outline, pins and pin order, the same slice outline, 136 SRAMs and eight
register files, laid out anew from synthesis (the specification, section
The 1.2 GHz grade; the integration notes, section The 1.2 GHz grade, for
the DRAM contract in ns and the grade's hand-off). Its RTL and testbench
are 1.1's, locked, with one patch each of the grade's own
(`eco/g1200_rtl.patch` and `eco/g1200_tb.patch`, applied to copies under
`build/g1200/`): the write-error line registers skip the line of an error
that a clear of `WR_ERR_COUNT` dropped, and the bench shows it. Its
constraints are in `constraints/g1200/`, its layout scripts in
`flow/g1200_slice/` and `flow/g1200_top/` (the top's other stages are
1.0's), its make targets in `g1200.mk` and `g1200_checks.mk`, its builds in
`build/g1200/`, and its sign-off configurations are
`signoff/l2pc_slice_g1200.toml` and `signoff/l2pc_top_g1200.toml` with the
locked limits of those names.

The run of record: `make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record` on a clean clone of `a845663` with an empty build
folder, in one go, ended with exit 0 after 2 h 30 min 17 s
(`runs/l2pc_signoff_record_12b.rst`). It built both levels, and ended
SIGNOFF PASS for `l2pc_slice_g1200` with 28 checks and for
`l2pc_top_g1200` with 29; `signoff/pending` is empty, and the project's
own checks passed. `make handoff` built the grade's 39 views on a build
whose layouts are byte-equal to the run of record's, each SDC checked at
its corner and the functional and shift views against full timing, with
`scan_en` among the shift views' ports.
`make ci` passed on fresh clones with no HOME of `a845663` (40 min 8 s,
beside the run of record, its layouts byte-equal to the run's) and of
`8f893c1` (36 min 47 s).

| Target | Limit | Measured, release 1.2 | Source |
|---|---|---|---|
| core_clk setup at SS, slice | 833 ps, slack >= 0 | +19.4 ps | slice sign-off, SIGNOFF PASS (28 checks) |
| core_clk setup at SS, top | slack >= 0 | +12.5 ps (lookup input `req_lpn[15]` to a skid register; first delivery +10.9) | top sign-off, SIGNOFF PASS (29 checks) |
| hold at FF | slack >= 0 | slice +7.3 ps, top +9.2 ps | sign-off |
| scan shift at 10 ns, both levels | slack >= 0 in every mode | setup +2,611.5 ps (slice) and +300.8 ps (top) at SS, hold as in func; from `scan_en`: setup +2,582.6 and +1,003.5 ps at SS, hold +59.9 and +59.3 ps at FF | sign-off `slack`; `make g1200-scan-en` |
| flat timing across both levels | slack >= 0 | setup +12.0 ps at SS, +45.1 ps across the slice boundary; hold +7.5 ps at FF; SS, TT and FF in both modes | `make g1200-flat-timing` |
| clock-path slew, every pin of both trees | at most 60 ps at every corner (the specification, section The 1.2 GHz grade) | slice 51.7 ps, top 53.7 ps at SS | `make g1200-clock-slew` |
| clock-pin slew at registers | at most 60 ps at TT | slice 31.2 ps, top 26.5 ps | sign-off `clocks` |
| port registers' spread | within 41.65 ps of the mean | slice 13.1 ps, top 18.4 ps at SS | sign-off `clocks` (`make g1200-clock-figures`) |
| static IR drop | slice 0.5%, top 2.0% | 0.265%, 1.669% (at 823.7 mW) | sign-off `ir` |
| SLVT share | at most 28% each level | slice 21.9%, top 8.2% | `make g1200-slice-checks g1200-top-checks` |
| outline, pins, pin order | 1.1's | equal | `make g1200-top-pins`, sign-off `goals` |
| hit latency, rates, miss interval | 9 (at most 11), 4.0, 1.0, 25 x 10 = 250 | 9, 4.0, 1.0, 250 (RTL); 9 at 833 ps (final netlists) | sign-off `bench`; `make g1200-netlist-latency` |
| function, scan | the grade's RTL, 36 chains | both levels equivalent to the grade's RTL; 77,798 flops shift | `make g1200-*-equivalence`, `make g1200-*-scan-sim` |
| hold cells (1.1's) | report | slice 1,131 (897), top 5,693 (4,238) | `make g1200-hold-cells` |
| placed cells, all levels | about 300,000 | 322,524 (8 x 32,025 + 66,324) | `runs/cell_census_g1200.rst` |

![Slice, release 1.2: placement with the memories named, and signal routing](runs/l2pc_slice_g1200_layout.png)

Closed for this release, since the first delivery at `55a0d58`:

- `WR_ERR_COUNT` and the line registers take a write error that races a
  clear on the same side of it. The register file counts the errors whose
  line is still on its way from the slices and skips their lines after a
  clear (`eco/g1200_rtl.patch`; the interface, section Write errors during
  a flush). The bench part `write_error_clear` of the `write_errors` run
  clears the count at each core edge from one before a failed write's B
  transfer to six after it, then in bursts with one to five lines on their
  way, and reads the three registers back; without the patch it fails with
  21 errors at 833 ps and at 909 ps, and with it the whole bench passes, in
  the simulator and in sign-off's.
- `scan_en` is timed as a tester input in scan shift at both levels, setup
  and hold, to the scan flops' SE pins and the clock gates' test enables
  (`constraints/g1200/l2pc_slice_shift.sdc` and the top's shift mode). The
  layout repairs its hold, the slice's timing views carry its arcs to the
  top, and the shift views and their check include it. On the run of
  record's build (`make g1200-scan-en`), the worst setup slack from
  `scan_en` in shift is +2,582.6 ps in the slice and +1,003.5 ps at the top
  at SS, and the worst hold slack +59.9 ps and +59.3 ps at FF.
- Sign-off's mutant draw on the grade's RTL left `WINDOW` bit 1 stuck at 0
  in the register's hold path alive, a fault that the register port can
  show. The registers run now writes `WINDOW` with every bit at 1 once,
  writes another register and reads `WINDOW` back (`bdd2c51`), and
  sign-off's function checks on that commit kill the mutant.
- Documents: writes must be answered within 200 cycles of taking both AW
  and W for the rated throughput (the "same or a shorter latency" given
  before was not enough), how an answer latency in cycles is counted, and
  nine rules that were unstated (`reg_ack` after `cfg_rst_n`, victim
  choice with an invalid way, policy 1's phase after reset, when a
  request's outcome is taken, flush write order, unnamed bits and
  addresses, a repeated `FLUSH` write, `cfg_clk` stopping between accesses).
- The earlier closure of the grade (clock-path slew limit at every tree
  pin, the top's setup margin, shift views in the hand-off) is recorded in
  `runs/l2pc_g1200_closure.rst` and `runs/l2pc_signoff_record_12.rst`.

Open, and known weaknesses:

- Smallest margins: the top's setup is +12.5 ps at SS, on lookup inputs to
  the port input's skid registers, and the slice's hold +7.3 ps at FF.
- The top's hold cells are 5,693 (1.1: 4,238), since hold repair pads
  short paths at their loads.
- The clock-path limit is checked by our own script on the flow's SPEF;
  sign-off's electrical check reports the Liberty slew limit and does not
  list the clock-path limit.
- The routed repair's aim of 15 ps of setup slack (the tool notes) gained
  nothing on its own on the final slice's views.
- The bench holds a core reset for 40 ns and up to the next falling edge, so
  no run holds exactly the minimum (49 and 52 cycles at 833 ps), and its
  workload figures at 833 ps differ from those at 909 ps, since the
  `cfg_clk` side and the bench's delays are in ns. The grade's register
  driver raises the request of a `WR_ERR_COUNT` clear a quarter `cfg_clk`
  period after its edge, because simulators differ on whether the bridge
  takes a request raised at the edge itself; every other access keeps the
  locked bench's timing.
- Hand-off: the shift views are checked at a few ports of each level
  (`scan_en` among them), and the top's reset pins are left out of that
  check (their arcs come from the `set_max_delay` bound, which full timing
  there does not apply); the slice's functional views are written from the
  layout constraints, with `scan_en` free. From 1.0 and unchanged: the
  top's Liberty keeps setup arcs to `scan_out` and needs the chip's 5% cell
  derate, and the top's LEF is its bounding box.
- Mutants: sign-off's draw on the grade's top leaves two survivors in
  1.0's logic, which no port can show (an inverted clock at one target
  slot's clock gate and a lost reset of `s3_flush`), as in 1.1. The slice's
  draw survives as in 1.1. Review findings F8 (the write-error count mixes
  kept and lost lines), F15 (no run) and F18 (seven outcome rows without a
  directed run) stay open.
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

Known defects of 1.1, both also in 1.0 and in 1.2's first delivery, and
mended only in release 1.2 (`a845663`):

- A write of `WR_ERR_COUNT` performed in the five `core_clk` cycles after a
  failed write's B transfer drops that error from the count but still
  records its line, because the line reaches the register file five cycles
  after the count. `WR_ERR_LINE_LO` and `WR_ERR_LINE_HI` can then name a
  line that the count does not hold (bit 31 of `WR_ERR_LINE_HI` reads 1
  with a count of 0), and software that repeats a flush can log the wrong
  line for a round. 1.0's `rtl/` and 1.1's patches stay frozen, so the
  defect stays in both.
- Sign-off's shift mode holds `scan_en` at 1 and its functional mode at 0,
  so no sign-off run bounds the paths from `scan_en` to the SE pins and
  clock-gate test enables. The slice's layout times them at speed in the
  functional constraints; the top's leaves them untimed.

## Release 1.0

Release 1.0 is commit `0b4aa64`, signed off on the design inputs of commit
`03e84fb` (`runs/l2pc_signoff_record.rst`): both levels SIGNOFF PASS, the
slice with 28 checks and the top with 29. The same checkout still rebuilds
it: `make signoff-1.0` runs its whole sign-off, and `make handoff-1.0` its
hand-off views. It has both defects listed under release 1.1.

## Building and testing

The tools that the project needs are the installed `signoff` command (the
sign-off), a synthesis, layout, simulation and equivalence tool set, KLayout
and OpenROAD. Which tool runs each step, with versions, is in
`tools/README.rst`; nothing outside `tools/` names them.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, on the 1.2 GHz grade: lock, design description, testbench, coverage and mutants on the grade's RTL and testbench (1.1's with the grade's patches), the four-state reset check and the project's checks on their small bad inputs (`make check-cases`), then the grade's slice and top through detailed routing with zero negative slack at 833 ps and no router violation, their floorplan, SLVT and memory-shape checks, the top's pins against 1.1's, equivalence of each level's final netlist with its RTL, scan shift through all 36 chains, and the early sign-off run of each level. 1.0's and 1.1's flows are not in CI: their scripts do not change, and `make signoff-1.0` and `make signoff-1.1` rebuild them |
| `make signoff` | the 1.2 GHz grade: builds the grade's slice and top to GDS and views (`make g1200-build`), runs the whole sign-off of `signoff/l2pc_slice_g1200.toml` and then `signoff/l2pc_top_g1200.toml`, the project's own scripts on the grade (`make own-checks-g1200`: four-state reset run at 833 ps, floorplan, SLVT and memory-shape checks, the top's pins and outline against 1.1's, equivalence, scan shift through all 36 chains, flat timing at three corners in both modes, netlist hit latency, sign-off's clock figures by corner and mode, clock-path slew at every pin of both trees against the constraints' limit, the grade's check cases) and the records (`make records-g1200`); `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make signoff-1.1` | release 1.1: rebuilds 1.0's levels, applies the ECO (`make eco-build`), runs the whole sign-off of `signoff/l2pc_slice_eco.toml` and `signoff/l2pc_top_eco.toml`, the own scripts on the ECO layouts (`make own-checks-eco`) and the records (`make records-eco`) |
| `make g1200-slice-views`, `make g1200-top-final` | the grade's slice to its final layout, GDS and views, and the grade's top on them; `make g1200-slice-causes` and `make g1200-top-causes CAUSE_STAGE=... CAUSE_BOUND=...` count a stage's setup endpoints below a bound by cause and list every spine hop; `make g1200-paths` gives the loop's and the tag SRAM address's worst paths, and `make g1200-scan-en` the worst setup and hold from `scan_en` in shift at both levels; `make g1200-top-pins` and `make g1200-hold-cells` hold the top to 1.1's outline, pins and order, and count hold cells beside 1.1's |
| `make signoff-1.0` | release 1.0's sign-off from the same checkout, with its own scripts and records |
| `make handoff` | the 1.2 GHz grade's hand-off views (GDS, LEF, Liberty at SS, FF and TT in functional mode and in scan shift, netlist, SPEF, an SDC for each mode and corner, pin lists) from the grade's layouts, in `build/handoff_g1200/` with a `MANIFEST`, each SDC checked at its corner against the grade's constraints and the top's and the shift Liberty against full timing (the integration notes, section Hand-off of the grade); `make handoff-1.1` writes release 1.1's to `build/handoff/` from the ECO layouts, as `make handoff` did, and `make handoff-1.0` writes 1.0's to `build/handoff_1.0/` |
| `make eco-plan`, `make eco-slice`, `make eco-top` | the ECO's netlist plan, the slice ECO to its final layout, GDS and views, and the top's GDS with the new slice (`make eco-paths`: worst paths of the loop and the tag address path before and after) |
| `make eco-rtl eco-tb` | the patched RTL and testbench in `build/eco/`; `make bench-runs BENCH_DESIGN=designs/l2pc_top_eco.json` runs each bench run, and `BENCH_RUNS=flush_write_error` one of the eight write-error cases |
| `make check-cases-build` | the checks that need a whole build (scan shift, netlist hit latency, flat timing) on bad inputs derived from it |
| `make model` | the protocol models of 1.0 and 1.1 with their broken variants (outside CI) |
| `make slice-final slice-gds slice-views`, `make top-final` | release 1.0's slice and top to their final layouts, GDS and views |
| `make records` | from the final layouts and sign-off runs as they stand: layout pictures, a cell census by class and the worst paths of each mode, in `build/records/` (`make records-eco` for 1.1's, in `build/records_eco/`) |

The test command that CI runs is `make ci`. On a fresh clone of commit
`8f893c1` (release 1.2) with an empty build folder and no HOME it passed in
36 min 47 s, and the layouts it built were byte-equal to those of the run
of record; the commits after it change only records and documents. With
1.0's and 1.1's flows in it, it took 53 min 18 s at `d848017`.
`build/` holds everything made; link it to a cache folder if you like, since
every stage reruns when the content of its inputs changes. The flows repeat
exactly at a fixed thread count (`THREADS`, 4 by default).

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels as frozen for release 1.0, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | release 1.1's RTL and testbench patches, applied to copies under `build/eco/`, and the 1.2 GHz grade's own patches after them (`g1200_rtl.patch`, `g1200_tb.patch`), applied to copies under `build/g1200/` |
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
