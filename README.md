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

STATE_11

## Release 1.0

Release 1.0 is commit `0b4aa64` (tag `release-1.0`), signed off on the
design inputs of commit `03e84fb` (`runs/l2pc_signoff_record.rst`): both
levels SIGNOFF PASS, the slice with 28 checks and the top with 29, and the
project's own scripts pass. The same checkout still rebuilds it: `make
signoff-1.0` runs its whole sign-off, and `make handoff-1.0` its hand-off
views.

## Targets and results

TARGETS_11

## Building and testing

The tools that the project needs are the installed `signoff` command (the
sign-off), a synthesis, layout, simulation and equivalence tool set, KLayout
and OpenROAD. Which tool runs each step, with versions, is in
`tools/README.rst`; nothing outside `tools/` names them.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design description, testbench, coverage and mutants on 1.0's RTL and on the patched RTL, the four-state reset check, the project's checks on their bad inputs (`make check-cases`), both levels' full-size 1.0 flows through detailed routing with zero negative slack and no router violation, floorplan and scan checks, equivalence of each level's final netlist with its RTL, scan shift through all 36 chains, the early sign-off run of each level, and the slice ECO through detailed routing with its own checks: zero negative slack, no router violation, the frozen exceptions against the change list, equivalence of the ECO netlist with the patched RTL and scan shift through its chains |
| `make signoff` | release 1.1: rebuilds 1.0's levels, applies the ECO (`make eco-build`), runs the whole sign-off of `signoff/l2pc_slice_eco.toml` and then `signoff/l2pc_top_eco.toml`, the project's own scripts on the ECO layouts (`make own-checks-eco`: four-state reset run on the patched RTL, floorplan, SLVT and memory-shape checks, equivalence, scan shift through all chains with the new flops, flat timing at three corners in both modes, netlist hit latency, the frozen list, the check cases) and the records (`make records-eco`); `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make signoff-1.0` | release 1.0's sign-off from the same checkout, with its own scripts and records |
| `make handoff` | release 1.1's hand-off views (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, an SDC for each mode and corner, pin lists) from the ECO layouts, in `build/handoff/` with a `MANIFEST`, each SDC checked at its corner and the top's Liberty against full timing (the integration notes, section Hand-off views); `make handoff-1.0` writes 1.0's to `build/handoff_1.0/` |
| `make eco-plan`, `make eco-slice`, `make eco-top` | the ECO's netlist plan, the slice ECO to its final layout, GDS and views, and the top's GDS with the new slice (`make eco-paths`: worst paths of the loop and the tag address path before and after) |
| `make eco-rtl eco-tb` | the patched RTL and testbench in `build/eco/`; `make bench-runs BENCH_DESIGN=designs/l2pc_top_eco.json` runs each bench run, and `BENCH_RUNS=flush_write_error` one of the eight write-error cases |
| `make check-cases-build` | the checks that need a whole build (scan shift, netlist hit latency, flat timing) on bad inputs derived from it |
| `make model` | the protocol models of 1.0 and 1.1 with their broken variants (outside CI) |
| `make slice-final slice-gds slice-views`, `make top-final` | release 1.0's slice and top to their final layouts, GDS and views |
| `make records` | from the final layouts and sign-off runs as they stand: layout pictures, a cell census by class and the worst paths of each mode, in `build/records/` (`make records-eco` for 1.1's, in `build/records_eco/`) |

The test command that CI runs is `make ci`. On a fresh clone of commit
`03e84fb` with an empty build folder and no HOME it passed in 26 min 52 s.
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
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, final and view stages of each level, and the slice ECO's netlist, placement, routing, repair and final stages |
| `tools/` | the tool layer: synthesis script, make includes, equivalence jobs, tool notes and log excerpts |
| `scripts/` | the project's own checks, the hand-off scripts, the scripts behind `make records`, and the ECO's netlist step (`eco_netlist.py`), screen (`eco_verify.py`) and frozen list (`eco_frozen.py`) |
| `tests/` | the four-state reset check, the scan shift testbench, and the check cases: a bad input for every own check |
| `model/` | protocol models |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol model notes, integration notes |
| `runs/` | run records, the run table, layout pictures and recorded sign-off figures |
