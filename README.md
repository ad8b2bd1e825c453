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

![Top level: placement with the slices named, and signal routing](runs/l2pc_top_layout.png)

## Release 1.0

Release 1.0 is commit `0b4aa64` (tag `release-1.0`), which added this section. Its design
inputs are those of commit `03e84fb`, on which `make signoff` ran from a clean
checkout with an empty build folder (the run of record,
`runs/l2pc_signoff_record.rst`): both levels end SIGNOFF PASS, the slice with
28 checks and the top with 29, and the project's own scripts pass. The inputs
compared are the RTL, models, design descriptions, constraints, flow scripts,
tool layer, sign-off configurations and locked limits and the make files
(`git diff 03e84fb -- rtl models designs constraints flow tools signoff
Makefile` is empty). The later commits change documents, run records and
the record scripts, and `checks.mk` only so that `make signoff` runs the
records in a make of its own after the sign-off runs and own scripts. The hand-off views are
built by `make handoff` (below).

## Targets and results

Every figure comes from the run of record at commit `03e84fb`, unless the
last column names another run. Run records are in `runs/`.

| Target (Adelaide-L2PC requirements) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, slice | 909 ps, slack >= 0 | +10.1 ps | slice sign-off, SIGNOFF PASS |
| core_clk hold at SS and FF, slice | slack >= 0 | +6.2 ps (FF), +22.3 ps (SS) | slice sign-off |
| core_clk and cfg_clk setup at SS, top | slack >= 0 | +49.0 ps, both modes, every corner | top sign-off, SIGNOFF PASS |
| hold at SS and FF, top | slack >= 0 | +25.2 ps (SS), +9.4 ps (FF) | top sign-off |
| port registers' clock arrival, top | within 5% of the period (45.5 ps) of the mean | within 24.3 ps (core_clk) and 6.6 ps (cfg_clk) at SS | top sign-off, `clocks` |
| clock slew | at most 60 ps | 36.0 ps (slice), 37.1 ps (top) | sign-off `clocks` |
| flat timing across both levels | slack >= 0 | setup +39.0 ps (SS), hold +6.7 ps (FF), +13.6 ps (TT), both modes | `make flat-timing` |
| hit latency, sustained workload | at most 11 cycles | 9 (RTL), 9 (final netlists) | bench `workload`; `make netlist-latency` |
| requests a cycle at the ports, four slices, hits | at least 4.0 | 4.000 | bench `throughput` |
| requests a cycle by one slice | at least 1.0 | 1.000 | bench `throughput` |
| miss interval x miss entries | at most 250 | 25.0 x 10 = 250 | bench `miss_saturation` |
| fill round trip | at least 250 cycles | 250 | bench `miss_saturation` |
| static IR drop, slice share | at most 0.5% | 0.244% | slice sign-off, `ir` |
| static IR drop, top share | at most 2.0% | VDD 1.53%, VSS 1.28%, at 754.0 mW | top sign-off, `ir` |
| SLVT share | at most 28% each level | slice 22.0%, top 4.3% | `scripts/check_slvt_share.tcl` on the final DEFs |
| outline at RTL freeze | slice at most 20,347 um2, top at most 329,840 um2 | 20,346.7 um2 (105.84 x 192.24 um), 329,839 um2 | sign-off `goals` |
| starting utilization, slice | 62% | 63.2% placed, 64.7% routed | `scripts/check_floorplan.tcl`, flow summary |
| channels between slices | at most 12 um | 11.664 um | `scripts/check_top_floorplan.tcl` |
| routing layers | slice M1 to M5, top M1 to M7, M8/M9 power | met | floorplan checks, sign-off `routing` |
| 256x64 SRAM instances | none | none in any netlist, DEF or GDS | `scripts/check_no_256x64.sh` |
| placed cells, all levels | about 300,000 | 320,331 (8 x 32,109 + 63,459), 11,598 of them hold delay cells | `make cell-census` (`runs/cell_census.rst`) |
| scan | 36 chains, every flop | 36 chains, 77,360 flops shift through | `make slice-scan-sim top-scan-sim`, floorplan checks |

## State

Closed: both levels are signed off in one `make signoff` from a clean
checkout at commit `03e84fb` (115 min 30 s with `THREADS=4` and
`SIGNOFF_JOBS=12` to the end of the own scripts; its last step, the records,
stopped on a make variable read too early and ran on its own in 1 min 8 s,
as the run record says). The slice's whole sign-off run ends SIGNOFF PASS with 28
checks and the top's with 29 checks (DRC on the merged GDS, LVS, the grid,
static drop from the bump array, the clocks check, gate simulation from random
start states and `levels`), and `signoff/pending` is empty. The project's own
scripts pass on the same build: flat timing at the three corners in both
modes, scan shift through all 36 chains, the four-state reset run, the
floorplan, SLVT and memory-shape checks of both levels, the hit latency of the
sustained workload on the final netlists, and every own check on its bad input.
Both final netlists are proved equal to the RTL. The hold delay cells fell from
52,705 to 11,598 once the scan chains are ordered leaf by leaf on the built
clock tree (`runs/l2pc_hold_cells.rst`), and the placed total is 320,331
against an estimate of about 300,000.
The RTL is frozen as of commit `b28f977`, with three later changes of the reset
path and of when the assertions start, each listed with its reason in the
specification. `make handoff` builds every hand-off view of both levels from a
clean checkout (24 min 27 s at commit `74aa082`, with layouts identical to the
run of record's).

Open, and known weaknesses:

- Two mutants survive that no port can show: an inverted clock on one
  target-list register, which only a write and a read in the same cycle would
  expose and which the miss table never does, and a lost reset of the slice's
  flush issue register, which its own reset clears one cycle later within any
  legal reset.
- The protocol models' rule that a failed flush write makes its line dirty
  again is not built (the interface states the loss instead).
- The top's grid is sized against a drop analysis that takes each slice's
  current at the middle and ends of its strap pins, so its M8 pitch and first
  bump row must be worked out again if the slice rows move. Current density in
  the grid's via stacks is not checked, since the kit gives no limit. DRC checks
  a fifth of the top's windows, as sign-off draws them.
- The hand-off SDCs name one reference register for both corners. Timed one
  corner at a time, as sign-off times them, they read up to 3.8 ps more setup
  slack at SS and 5.1 ps less at FF than the project's constraints (`make
  handoff-sdc-corners`, which fails on the top's func FF setup at -5.07 ps
  against its 5 ps bound and is not part of `make handoff`). The top's Liberty
  keeps setup arcs to `scan_out`, its clock-to-output arcs need the chip's 5%
  cell derate to agree with full timing, the TT view was not compared with full
  timing, and no view is written for the shift mode. The top's LEF is the
  die's bounding box, since the kit has no OVERLAP layer for the notch
  (`runs/l2pc_top_views.rst`).
- The flow repairs hold with margins measured on one layout (5 ps in the slice
  with 3 ps more on port paths, 7 ps at the top); a much changed layout should
  be measured again.
- The equivalence and scan shift targets take each level's newest netlist by
  file date. After synthesis is rerun on a finished layout (as for the last
  RTL change, whose netlists came out the same), they pick the synthesized
  netlist, and the top's scan shift then fails; give `TOP_FINAL_NETLIST` or
  rebuild from a clean folder.
- The cell census classes are read from instance names and DEF source marks,
  and the limit of each worst path in the path excerpts is a rule of thumb.

## Building and testing

The tools that the project needs are the installed `signoff` command (the
sign-off), a synthesis, layout, simulation and equivalence tool set, KLayout
and OpenROAD. Which tool runs each step, with versions, is in
`tools/README.rst`; nothing outside `tools/` names them.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design description, testbench and mutants, the four-state reset check, the project's checks on their bad inputs (`make check-cases`), both levels' full-size flows through detailed routing with zero negative slack and router violations unless pending, floorplan and scan checks, equivalence of each level's last netlist with its RTL, scan shift simulation through all 36 chains, and the early sign-off run of each level |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of the slice and then of the top, the project's own scripts (flat timing, netlist hit latency, scan shift, floorplan checks, the build-derived check cases) and the records; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | both levels to their final layouts, then every hand-off view of both (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, an SDC for each mode, pin lists) in `build/handoff/` with a `MANIFEST`, each SDC and the top's Liberty checked against full timing (see the integration notes, section Hand-off views) |
| `make check-cases-build` | the checks that need a whole build (scan shift, netlist hit latency, flat timing) on bad inputs derived from it |
| `make model` | the two protocol models of the miss handling (outside CI) |
| `make slice-final slice-gds slice-views` | the slice to its final layout, GDS, abstract and per-corner timing views |
| `make top-final` | the top on those views to its final layout and merged GDS |
| `make records` | from the final layouts and sign-off runs as they stand: layout pictures (`make pictures`), a cell census by class (`make cell-census`) and the worst setup and hold paths of each mode (`make worst-paths`), all in `build/records/` |

The test command that CI runs is `make ci`. On a fresh clone of commit
`03e84fb` with an empty build folder and no HOME it passed in 26 min 52 s.
`build/` holds everything made; link it to a cache folder if you like, since
every stage reruns when the content of its inputs changes. The flows repeat
exactly at a fixed thread count (`THREADS`, 4 by default).

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the three memory shapes |
| `tb/` | the self-checking testbench, reference model, DRAM model and register driver |
| `designs/` | the design descriptions for sign-off, written by `scripts/make_designs.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, final and view stages of each level |
| `tools/` | the tool layer: synthesis script, make includes, equivalence jobs, tool notes and log excerpts |
| `scripts/` | the project's own checks, the hand-off scripts and the scripts behind `make records` |
| `tests/` | the four-state reset check, the scan shift testbench, and the check cases: a bad input for every own check |
| `model/` | protocol models |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol model notes, integration notes |
| `runs/` | run records, the run table, layout pictures and recorded sign-off figures |
