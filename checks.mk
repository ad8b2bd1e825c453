# Landing checks (make ci) and the full sign-off (make signoff)
#
# Each level's flow runs in a make of its own, because the top takes the
# slice's views only once they exist.

CHECKS := build/checks
SIGNOFF_JOBS ?= $(THREADS)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

-include tests/cases/cases.mk

.PHONY: ci ci-function ci-slice ci-top signoff signoff-1.1 signoff-build signoff-slice signoff-top own-checks top-checks \
	signoff-1.0 eco-build signoff-slice-eco signoff-top-eco own-checks-eco slice-checks-eco top-checks-eco \
	ci-eco-function ci-eco-slice

# CI runs the 1.2 GHz grade. 1.0's and 1.1's flows and checks leave it,
# because their scripts no longer change; make signoff-1.0 and
# make signoff-1.1 rebuild them at each release.
ci: ci-g1200-function ci-g1200-cases ci-g1200-slice ci-g1200-top
	@echo "ci: every check passed"

# the four-state run after reset on the grade's RTL (1.1's) at the grade's
# period, and the project's checks on their small bad inputs
ci-g1200-cases:
	$(MAKE) g1200-same-function
	$(MAKE) x-after-reset-g1200
	$(MAKE) check-cases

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
signoff: g1200-build signoff-slice-g1200 signoff-top-g1200 own-checks-g1200
	$(MAKE) records-g1200

# release 1.1's sign-off (the ECO on 1.0's layouts), from the same checkout
signoff-1.1: signoff-build eco-build signoff-slice-eco signoff-top-eco own-checks-eco
	$(MAKE) records-eco

# release 1.0's sign-off, from the same checkout
signoff-1.0: signoff-build signoff-slice signoff-top own-checks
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

# ---------------------------------------------------------------- release 1.1

ECO_SLICE_RTL_FILES = $(call design_files,designs/l2pc_slice_eco.json)
ECO_TOP_DESIGN := designs/l2pc_top_eco.json

# the ECO on 1.0's slice, then the top on the new slice views and layout
eco-build:
	$(MAKE) eco-rtl eco-tb
	$(MAKE) eco-slice
	$(MAKE) eco-frozen
	$(MAKE) eco-top

signoff-slice-eco:
	signoff run signoff/l2pc_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/l2pc_slice_eco

signoff-top-eco:
	signoff run signoff/l2pc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/l2pc_top_eco

# the project's own scripts on the ECO layouts and the patched RTL and bench
own-checks-eco:
	$(MAKE) x-after-reset-eco
	$(MAKE) slice-checks-eco top-checks-eco
	$(MAKE) slice-equivalence SLICE_EQUIV_RTL='$(ECO_SLICE_RTL_FILES)' SLICE_EQUIV_NETLIST=$(ECO_SLICE)/final.v \
		EQCHECK_DIR=$(BUILD_REAL)/eqcheck_eco
	$(MAKE) slice-scan-sim SLICE_SCAN_NETLIST=$(ECO_SLICE)/final.v SCAN_SIM_DIR=$(BUILD_REAL)/scan_shift_eco
	$(MAKE) top-scan-sim SLICE_SCAN_NETLIST=$(ECO_SLICE)/final.v TOP_SCAN_NETLIST=$(TOP)/6_final.v \
		SCAN_SIM_DIR=$(BUILD_REAL)/scan_shift_eco
	$(MAKE) flat-timing FLAT_SLICE_NETLIST=$(ECO_SLICE)/final.v FLAT_SLICE_SPEF=$(ECO_SLICE)/final_CORNER.spef \
		FLAT_DIR=build/flat_eco
	L2PC_DESIGN=$(CURDIR)/$(ECO_TOP_DESIGN) $(MAKE) netlist-latency LATENCY_SLICE_NETLIST=$(ECO_SLICE)/final.v \
		LATENCY_DIR=build/netlist_sim_eco
	$(MAKE) eco-frozen
	$(MAKE) eco-check-cases
	$(MAKE) check-cases-build

x-after-reset-eco: eco-rtl eco-tb
	@mkdir -p build/tb/x_after_reset_eco
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		print("\n".join(d["files"] + ["models/fakeram7_256x32.sv", "models/fakeram7_64x256.sv", \
		"models/fakeregfile_64x64.sv", "tb/l2pc_kit_models.sv"] + d["bench"]["files"]))' \
		$(ECO_TOP_DESIGN) > build/tb/x_after_reset_eco/files.f
	SIM_FOUR_STATE='$(SIM_FOUR_STATE)' X_AFTER_RESET_DIR=build/tb/x_after_reset_eco \
		tests/x_after_reset.sh build/tb/x_after_reset_eco/files.f

# The floorplan check reads the ECO's placement, as 1.0's reads its own: the
# final DEF holds fill, which its utilization band does not allow for.
slice-checks-eco:
	scripts/check_no_256x64.sh $(ECO_SLICE)/synth.v $(ECO_SLICE)/final.def
	scripts/check_slvt_share.tcl $(ECO_SLICE)/final.def
	L2PC_LEFS='$(SLICE_LEFS)' L2PC_DEF=$(ECO_SLICE)/place.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

top-checks-eco:
	scripts/check_no_256x64.sh $(TOP)/6_final.def $(ECO_TOP)/6_final.gds $(ECO_SLICE)/final.def $(ECO_SLICE)/final.gds
	scripts/check_slvt_share.tcl $(TOP)/6_final.def
	L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(ECO_SLICE_LEF)' L2PC_DEF=$(TOP)/6_final.def \
		openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl

# CI: function checks on the patched RTL and bench, and the slice ECO through detailed routing
ci-eco-function: eco-rtl eco-tb
	signoff run signoff/l2pc_top_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CHECKS)/top-eco-function
	signoff run signoff/l2pc_slice_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECKS)/slice-eco-function

ci-eco-slice:
	$(MAKE) eco-slice-final eco-slice-report
	python3 scripts/check_stage_result.py l2pc_slice_eco $(ECO_SLICE)/reports/final.slack.rpt \
		--drc $(ECO_SLICE)/reports/route.drc.rpt
	$(MAKE) eco-frozen
	$(MAKE) slice-equivalence SLICE_EQUIV_RTL='$(ECO_SLICE_RTL_FILES)' SLICE_EQUIV_NETLIST=$(ECO_SLICE)/final.v \
		EQCHECK_DIR=$(BUILD_REAL)/eqcheck_eco
	$(MAKE) slice-scan-sim SLICE_SCAN_NETLIST=$(ECO_SLICE)/final.v SCAN_SIM_DIR=$(BUILD_REAL)/scan_shift_eco

# ---------------------------------------------------------------- 1.2 GHz grade

.PHONY: ci-g1200-cases g1200-build signoff-slice-g1200 signoff-top-g1200 ci-g1200-slice ci-g1200-top records-g1200

# both levels to GDS, the slice first, whose views the top reads
g1200-build:
	$(MAKE) g1200-slice-views
	$(MAKE) g1200-top-final

signoff-slice-g1200:
	signoff run signoff/l2pc_slice_g1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/l2pc_slice_g1200

signoff-top-g1200:
	signoff run signoff/l2pc_top_g1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/l2pc_top_g1200

# CI: the grade's slice and top through detailed routing with no negative
# slack at 833 ps, equivalence, scan shift and the early sign-off of each level
ci-g1200-slice:
	$(MAKE) g1200-slice-views
	python3 scripts/check_stage_result.py l2pc_slice_g1200 $(G1200_SLICE)/reports/final.slack.rpt \
		--drc $(G1200_SLICE)/reports/route.drc.rpt
	$(MAKE) g1200-slice-checks g1200-slice-equivalence g1200-slice-scan-sim
	$(MAKE) ci-g1200-slice-early

ci-g1200-top:
	$(MAKE) g1200-top-final
	python3 scripts/check_stage_result.py l2pc_top_g1200 $(G1200_TOP)/reports/6_final.slack.rpt \
		--drc $(G1200_TOP)/reports/6_final_drc.rpt
	$(MAKE) g1200-top-checks g1200-top-pins g1200-top-equivalence g1200-top-scan-sim
	$(MAKE) ci-g1200-top-early

# records of the grade: pictures, cell census, worst paths, loop and tag
# address paths, hold cells (make g1200-hold-cells sets them beside 1.1's
# where 1.1's layouts are built too)
records-g1200: g1200-paths
	python3 scripts/hold_cells.py --columns '1.2 GHz grade' \
		--level l2pc_slice $(G1200_SLICE)/final.def --level l2pc_top $(G1200_TOP)/6_final.def
	$(MAKE) records RECORDS=$(G1200)/records RECORD_SUFFIX=_g1200 RECORD_SLICE_DEF=$(G1200_SLICE)/final.def \
		RECORD_SLICE_NETLIST=$(G1200_SLICE)/final.v RECORD_TOP_DEF=$(G1200_TOP)/6_final.def \
		RECORD_TOP_NETLIST=$(G1200_TOP)/6_final.v \
		RECORD_TOP_LEFS='$(TECH_LEF) $(CELL_LEFS) $(G1200_SLICE)/views/l2pc_slice.lef'
