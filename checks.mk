# Landing checks (make ci) and the full sign-off (make signoff)
#
# Each level's flow runs in a make of its own, because the top takes the
# slice's views only once they exist.

CHECKS := build/checks
SIGNOFF_JOBS ?= $(THREADS)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

-include tests/cases/cases.mk

.PHONY: ci ci-function ci-slice ci-top signoff signoff-build signoff-slice signoff-top own-checks top-checks

ci: ci-function ci-slice ci-top
	@echo "ci: every check passed"

# function: lock, design description, testbench, coverage and mutants on the
# RTL, and the project's checks on their bad inputs
ci-function:
	signoff run signoff/l2pc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CHECKS)/top-function
	signoff run signoff/l2pc_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECKS)/slice-function
	$(MAKE) x-after-reset
	$(MAKE) check-cases

# slice: full-size flow through detailed routing and its own checks
ci-slice:
	$(MAKE) slice-final slice-gds slice-views
	python3 scripts/check_stage_result.py l2pc_slice build/l2pc_slice/reports/final.slack.rpt \
		--drc build/l2pc_slice/reports/route.drc.rpt
	$(MAKE) slice-checks
	$(MAKE) slice-equivalence
	$(MAKE) slice-scan-sim
	signoff run signoff/l2pc_slice.toml --early build/l2pc_slice/place.def --out $(CHECKS)/slice-early

# top: full-size flow on the slice's views through detailed routing and its own checks
ci-top:
	$(MAKE) top-final
	python3 scripts/check_stage_result.py l2pc_top build/top_flow/reports/6_final.slack.rpt \
		--drc build/top_flow/reports/6_final_drc.rpt
	$(MAKE) top-checks
	$(MAKE) top-equivalence
	$(MAKE) top-scan-sim
	signoff run signoff/l2pc_top.toml --early build/top_flow/3_place.def --out $(CHECKS)/top-early

# Sign-off: every level rebuilt to GDS, the whole sign-off run of each, one at
# a time, then the project's own scripts and the records (pictures, cell
# census, worst paths), in a make of its own so that it finds the slice's
# views. The runs end SIGNOFF OPEN while
# signoff/pending lists misses; only SIGNOFF PASS on both is signed off.
signoff: signoff-build signoff-slice signoff-top own-checks
	$(MAKE) records

signoff-build:
	$(MAKE) slice-final slice-gds slice-views
	$(MAKE) top-final

signoff-slice:
	signoff run signoff/l2pc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/l2pc_slice

signoff-top:
	signoff run signoff/l2pc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/l2pc_top

own-checks:
	$(MAKE) x-after-reset
	$(MAKE) slice-checks top-checks
	$(MAKE) slice-scan-sim top-scan-sim
	$(MAKE) flat-timing
	$(MAKE) netlist-latency
	$(MAKE) check-cases-build

# the top's floorplan, scan, memory-shape and threshold-voltage checks
top-checks:
	scripts/check_no_256x64.sh $(TOP)/synth/l2pc_top.v $(TOP)/3_place.def $(TOP)/6_final.def \
		$(TOP)/6_final.gds build/l2pc_slice/final.def build/l2pc_slice/final.gds
	scripts/check_slvt_share.tcl $(TOP)/6_final.def
	L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)' L2PC_DEF=$(TOP)/3_place.def \
		openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl
	L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)' L2PC_DEF=$(TOP)/6_final.def \
		openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl
