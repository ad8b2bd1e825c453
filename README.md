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

![Top level after routing](runs/l2pc_top.png)

## Targets and results

Figures come from the build of commit `9faa844` (the flows and runs
named in the last column; run records are in `runs/`). Both levels are
signed off: the whole sign-off run of each ends SIGNOFF PASS. What is open
besides is listed below the table.

| Target (Adelaide-L2PC requirements) | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, slice | 909 ps, slack >= 0 | +18.4 ps | whole sign-off run, SIGNOFF PASS (`runs/l2pc_slice_signoff.rst`) |
| core_clk hold at SS and FF, slice | slack >= 0 | +6.2 ps (FF), +16.8 ps (SS) | whole sign-off run, SIGNOFF PASS (`runs/l2pc_slice_signoff.rst`) |
| core_clk and cfg_clk setup at SS, top | slack >= 0 | +75.1 ps, both modes, every corner | whole sign-off run (`runs/l2pc_top_signoff2.rst`) |
| hold at SS and FF, top | slack >= 0 | +33.4 ps (SS), +12.8 ps (FF) | whole sign-off run (`runs/l2pc_top_signoff2.rst`) |
| port registers' clock arrival, top | within 5% of the period (45.5 ps) of the mean | within 24.6 ps (core_clk) and 3.3 ps (cfg_clk) at SS | whole sign-off run, `clocks` |
| flat timing across both levels, SS setup / FF hold | slack >= 0 | +24.4 ps / +8.2 ps, both modes pass | `make flat-timing` |
| hit latency, sustained workload | at most 11 cycles | 9 (RTL), 9 (final netlists) | bench `workload`; `make netlist-latency` |
| requests a cycle at the ports, four slices, hits | at least 4.0 | 4.000 | bench `throughput` |
| requests a cycle by one slice | at least 1.0 | 1.000 | bench `throughput` |
| miss interval x miss entries | at most 250 | 25.0 x 10 = 250 | bench `miss_saturation` |
| fill round trip | at least 250 cycles | 250 | bench `miss_saturation` |
| static IR drop, slice share | at most 0.5% | 0.244% | `runs/l2pc_slice_ir.rst` |
| static IR drop, top share | at most 2.0% | VDD 1.53%, VSS 1.28%, at 753.7 mW | whole sign-off run (`runs/l2pc_top_signoff2.rst`) |
| SLVT share | at most 28% each level | slice 16.3%, top 3.9% | `scripts/check_slvt_share.tcl` on the final DEFs |
| starting utilization, slice | 62% | 61.6% at the floorplan, 65.6% routed | flow summaries, `scripts/check_floorplan.tcl` |
| channels between slices | at most 12 um | 11.664 um | `scripts/check_top_floorplan.tcl` |
| routing layers | slice M1 to M5, top M1 to M7, M8/M9 power | met | floorplan checks, sign-off `routing` |
| 256x64 SRAM instances | none | none in any netlist, DEF or GDS | `scripts/check_no_256x64.sh` |
| placed cells, all levels | about 300,000 | 354,612 (8 x 34,941 + 75,084), the excess mostly hold delay cells on the scan links (about 5,000 a slice) | flow summaries, `scripts/check_slvt_share.tcl` |

## State

Closed: both levels are signed off. `signoff run signoff/l2pc_slice.toml`
ends SIGNOFF PASS on the slice's final layout, GDS, abstract and per-corner
timing views, with the current RTL. `signoff run signoff/l2pc_top.toml`
ends SIGNOFF PASS (29 checks) on the top's final layout and the GDS merged with the
slice's, in both modes and at every corner, with DRC on 668 windows, LVS,
the grid, static drop from the bump array, the clocks check and the
slice's run found by `levels`; `signoff/pending` is empty. Both final
netlists are proved equal to the RTL. The testbench's eleven runs pass on
the RTL and in gate simulation of both levels from random start states,
with every throughput and latency goal met; mutants are caught 29 of 30
and 19 of 20 in control logic, and coverage of the top's RTL is 99.5% of
lines and 99.0% of branches. The two protocol models pass and each of their
sixteen broken variants fails. Flat timing of both levels, the scan shift
through all 36 chains, the four-state reset run and the floorplan checks of
both levels pass. The RTL is frozen as of commit `b28f977`, with two later
changes of the reset path that the top's sign-off called for (listed with
their reasons in the specification); the specification derives the die
outline from the measured areas.

Open, and known weaknesses: two mutants survive that no port can show: an
inverted clock on one target-list register, which only a write and a read
in the same cycle would expose and which the miss table never does, and a
lost reset of the slice's flush issue register, which its own reset clears
one cycle later within any legal reset. The protocol models' rule that a
failed flush write makes its line dirty again is not built (the interface
states the loss instead). The placed cell total is about 18% above the
estimate because of hold delay cells on the scan links. The top's grid is
sized against a drop analysis that takes each slice's current at the
middle and ends of its strap pins, so its M8 pitch and first bump row must
be worked out again if the slice rows move; VDD reads 1.53% against 2.0%,
and current density in the grid's via stacks is not checked, since the kit
gives no limit. DRC checks a fifth of the top's windows, as sign-off draws
them.

## Building and testing

The tools that the project needs are the installed `signoff` command (the
sign-off), a synthesis, layout, simulation and equivalence tool set, KLayout
and OpenROAD. Which tool runs each step, with versions, is in
`tools/README.rst`; nothing outside `tools/` names them.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design description, testbench and mutants, the four-state reset check, the project's checks on their bad inputs (`make check-cases`), both levels' full-size flows through detailed routing with zero negative slack and router violations unless pending, floorplan and scan checks, equivalence of each level's last netlist with its RTL, scan shift simulation through all 36 chains, and the early sign-off run of each level |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of the slice and then of the top, and the project's own scripts (flat timing, netlist hit latency, scan shift, floorplan checks) |
| `make check-cases-build` | the checks that need a whole build (scan shift, netlist hit latency, flat timing) on bad inputs derived from it; `make signoff` runs it last |
| `make model` | the two protocol models of the miss handling (outside CI) |
| `make slice-final slice-gds slice-views` | the slice to its final layout, GDS, abstract and per-corner timing views |
| `make top-final` | the top on those views to its final layout and merged GDS |
| `make records` | from the final layouts and sign-off runs as they stand: layout pictures (`make pictures`), a cell census by class (`make cell-census`) and the worst setup and hold paths of each mode (`make worst-paths`), all in `build/records/` |
| `make handoff` | both levels to their final layouts, then every hand-off view of both (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, an SDC for each mode, pin lists) in `build/handoff/` with a `MANIFEST`, each SDC and the top's Liberty checked against full timing (see the integration notes, section Hand-off views) |

The test command that CI runs is `make ci`. On a fresh clone of commit
`5f33777` with an empty build folder and no HOME it passed in 25 minutes.
`make handoff` took 22 minutes on a fresh clone of commit `6293478` with an
empty build folder and `THREADS=4`, both flows included.
The top's whole sign-off run took 1 h 25 min with `SIGNOFF_JOBS=12`, most
of it in DRC and the clocks check. `build/` holds everything made;
link it to a cache folder if you like, since every stage reruns when the
content of its inputs changes.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the three memory shapes |
| `tb/` | the self-checking testbench, reference model, DRAM model and register driver |
| `designs/` | the design descriptions for sign-off, written by `scripts/make_designs.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and final stages of each level |
| `tools/` | the tool layer: synthesis script, make include, equivalence jobs, tool notes |
| `scripts/` | the project's own checks and the scripts behind `make records` |
| `tests/` | the four-state reset check, the scan shift testbench, and the check cases: a bad input for every own check |
| `model/` | protocol models |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol model notes, integration notes |
| `runs/` | run records, the run table, layout pictures and recorded sign-off figures |
