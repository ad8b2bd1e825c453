# The project's own checks on the 1.2 GHz grade, and its CI pieces

G1200_SLICE_LEF = $(G1200_SLICE)/views/l2pc_slice.lef
G1200_SLICE_DESIGN := designs/l2pc_slice_g1200.json
G1200_TOP_DESIGN := designs/l2pc_top_g1200.json
G1200_SLICE_RTL_FILES = $(call design_files,$(G1200_SLICE_DESIGN))
G1200_SLICE_REPORT ?= build/signoff/l2pc_slice_g1200/report.json
G1200_TOP_REPORT ?= build/signoff/l2pc_top_g1200/report.json

.PHONY: own-checks-g1200 g1200-same-function x-after-reset-g1200 g1200-slice-checks g1200-top-checks \
	g1200-slice-equivalence g1200-top-equivalence g1200-slice-scan-sim g1200-top-scan-sim \
	g1200-flat-timing g1200-netlist-latency g1200-clock-figures g1200-clocks g1200-check-cases g1200-clock-slew \
	ci-g1200-function ci-g1200-slice-early ci-g1200-top-early

own-checks-g1200:
	$(MAKE) g1200-same-function
	$(MAKE) x-after-reset-g1200
	$(MAKE) g1200-slice-checks g1200-top-checks g1200-top-pins
	$(MAKE) g1200-slice-equivalence g1200-top-equivalence
	$(MAKE) g1200-slice-scan-sim g1200-top-scan-sim
	$(MAKE) g1200-flat-timing
	$(MAKE) g1200-netlist-latency
	$(MAKE) g1200-clock-figures
	$(MAKE) g1200-clock-slew
	$(MAKE) g1200-check-cases

# The grade's RTL and bench are 1.1's, locked, changed only by the grade's
# own patches after eco/rtl.patch and eco/tb.patch.
g1200-same-function: g1200-rtl
	python3 scripts/check_grade_files.py --pair designs/l2pc_slice_eco.json $(G1200_SLICE_DESIGN) \
		--pair $(ECO_TOP_DESIGN) $(G1200_TOP_DESIGN) --patch $(G1200_RTL_PATCH) --patch $(G1200_TB_PATCH)

# four-state run after reset
# The grade's runs of the bench take the period of its design description,
# with the clock monitor bound into the bench. The bench holds each core
# reset for 40 ns and up to the next falling clock edge, so the length in
# cycles follows the period (49 at 833 ps). The monitor's lines must show the
# period asked and no core reset shorter than the interface's 49 cycles.
G1200_PERIOD_NS := $(shell python3 -c 'import json, sys; print(*[clock["period_ns"] \
	for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "core_clk"])' $(G1200_TOP_DESIGN) 2>/dev/null)
G1200_RESET_CYCLES := 49
G1200_SIM_PERIOD_NS = $(G1200_PERIOD_NS)
CLOCK_MONITOR := tests/clock_reset_monitor.sv
CHECK_RUN_CLOCK = python3 scripts/check_run_clock.py --period-ns '$(G1200_PERIOD_NS)' --reset-cycles $(G1200_RESET_CYCLES)
X_AFTER_RESET_G1200_DIR := build/tb/x_after_reset_g1200

x-after-reset-g1200: g1200-rtl
	@mkdir -p $(X_AFTER_RESET_G1200_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		print("\n".join(d["files"] + ["models/fakeram7_256x32.sv", "models/fakeram7_64x256.sv", \
		"models/fakeregfile_64x64.sv", "tb/l2pc_kit_models.sv"] + d["bench"]["files"] + sys.argv[2:]))' \
		$(G1200_TOP_DESIGN) $(CLOCK_MONITOR) > $(X_AFTER_RESET_G1200_DIR)/files.f
	SIM_FOUR_STATE='$(SIM_FOUR_STATE)' X_AFTER_RESET_DIR=$(X_AFTER_RESET_G1200_DIR) \
		X_AFTER_RESET_PERIOD_NS=$(G1200_SIM_PERIOD_NS) tests/x_after_reset.sh $(X_AFTER_RESET_G1200_DIR)/files.f
	$(CHECK_RUN_CLOCK) $(X_AFTER_RESET_G1200_DIR)/run.log

# layouts
# The floorplan check reads the placement, as for 1.0 and 1.1: the final DEF
# holds fill, which its utilization band does not allow for. It reads the
# grade's flow settings, which keep 1.0's die.
g1200-slice-checks:
	scripts/check_no_256x64.sh $(G1200_SLICE)/synth.v $(G1200_SLICE)/final.def $(G1200_SLICE)/final.gds
	scripts/check_slvt_share.tcl $(G1200_SLICE)/final.def
	L2PC_LEFS='$(SLICE_LEFS)' L2PC_DEF=$(G1200_SLICE)/place.def L2PC_FLOW=$(G1200_SLICE_FLOW) \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

g1200-top-checks:
	scripts/check_no_256x64.sh $(G1200_TOP)/synth/l2pc_top.v $(G1200_TOP)/3_place.def $(G1200_TOP)/6_final.def \
		$(G1200_TOP)/6_final.gds $(G1200_SLICE)/final.def $(G1200_SLICE)/final.gds
	scripts/check_slvt_share.tcl $(G1200_TOP)/6_final.def
	L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(G1200_SLICE_LEF)' L2PC_DEF=$(G1200_TOP)/3_place.def \
		openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl
	L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(G1200_SLICE_LEF)' L2PC_DEF=$(G1200_TOP)/6_final.def \
		openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl

# equivalence and scan shift
g1200-slice-equivalence:
	$(MAKE) slice-equivalence SLICE_EQUIV_RTL='$(G1200_SLICE_RTL_FILES)' SLICE_EQUIV_NETLIST=$(G1200_SLICE)/final.v \
		EQCHECK_DIR=$(BUILD_REAL)/eqcheck_g1200

g1200-top-equivalence:
	$(MAKE) top-equivalence TOP_EQUIV_RTL='$(G1200_TOP_RTL)' TOP_EQUIV_NETLIST=$(G1200_TOP)/6_final.v \
		TOP_EQUIV_STAGES=$(G1200_TOP)/synth/stages EQCHECK_DIR=$(BUILD_REAL)/eqcheck_g1200

g1200-slice-scan-sim:
	$(MAKE) slice-scan-sim SLICE_SCAN_NETLIST=$(G1200_SLICE)/final.v SCAN_SIM_DIR=$(BUILD_REAL)/scan_shift_g1200

g1200-top-scan-sim:
	$(MAKE) top-scan-sim SLICE_SCAN_NETLIST=$(G1200_SLICE)/final.v TOP_SCAN_NETLIST=$(G1200_TOP)/6_final.v \
		SCAN_SIM_DIR=$(BUILD_REAL)/scan_shift_g1200

# flat timing and hit latency
g1200-flat-timing:
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(G1200_TOP)/6_final.v FLAT_TOP_SPEF=$(G1200_TOP)/6_final_CORNER.spef \
		FLAT_SLICE_NETLIST=$(G1200_SLICE)/final.v FLAT_SLICE_SPEF=$(G1200_SLICE)/final_CORNER.spef \
		FLAT_SDC=$(G1200_TOP_SDC) FLAT_DIR=build/flat_g1200

G1200_LATENCY_SIM_ARGS = '+period_ns=$(G1200_SIM_PERIOD_NS) $(CURDIR)/$(CLOCK_MONITOR)'
g1200-netlist-latency:
	L2PC_DESIGN=$(CURDIR)/$(G1200_TOP_DESIGN) $(MAKE) netlist-latency LATENCY_TOP_NETLIST=$(G1200_TOP)/6_final.v \
		LATENCY_SLICE_NETLIST=$(G1200_SLICE)/final.v LATENCY_LIMITS=signoff/l2pc_top_g1200.limits.toml \
		LATENCY_DIR=build/netlist_sim_g1200 LATENCY_SIM_ARGS=$(G1200_LATENCY_SIM_ARGS)
	$(CHECK_RUN_CLOCK) build/netlist_sim_g1200/sim.log

# clock figures
# Port-register arrival and clock-pin slew are sign-off's own figures, so
# they are read from its reports rather than measured again. Both levels are
# printed even when the first fails.
g1200-clock-figures:
	@status=0; \
	python3 scripts/clock_figures.py signoff/l2pc_slice_g1200.toml $(G1200_SLICE_REPORT) || status=1; \
	python3 scripts/clock_figures.py signoff/l2pc_top_g1200.toml $(G1200_TOP_REPORT) || status=1; \
	exit $$status

# The clocks check alone, where no whole sign-off run has been made. Its exit
# status is left to the figures, which fail on a missing report.
g1200-clocks:
	rm -rf $(CHECKS)/slice-g1200-clocks $(CHECKS)/top-g1200-clocks
	-signoff run signoff/l2pc_slice_g1200.toml --only clocks -j $(SIGNOFF_JOBS) --out $(CHECKS)/slice-g1200-clocks
	-signoff run signoff/l2pc_top_g1200.toml --only clocks -j $(SIGNOFF_JOBS) --out $(CHECKS)/top-g1200-clocks
	$(MAKE) g1200-clock-figures G1200_SLICE_REPORT=$(CHECKS)/slice-g1200-clocks/report.json \
		G1200_TOP_REPORT=$(CHECKS)/top-g1200-clocks/report.json

# ---------------------------------------------------------------- check cases

# The grade's own checks on bad inputs: the clock figures on a missing report,
# on one with figures taken out and on one made from another layout, the hit
# latency against a limits file without the goal and against the grade's
# limit cut to 2 cycles, the comparison with 1.1's RTL on a grade top
# without its package, the clock slew without its SPEF, against a limit of
# 10 ps and with no limit in the constraints, the slice's floorplan on flow
# settings whose die is taller than the layout's, and the four-state run after
# reset at 1.1's period.
G1200_CASES := build/cases/g1200
DERIVE_G1200 := python3 $(CASES)/derive_g1200.py

g1200-check-cases:
	@rm -rf $(G1200_CASES)
	@mkdir -p $(G1200_CASES)
	-@$(EXPECT_FAILURE) $(G1200_CASES) clock-figures-no-report \
		'no report $(G1200_CASES)/none/report.json' ' FAIL' -- \
		python3 scripts/clock_figures.py signoff/l2pc_slice_g1200.toml $(G1200_CASES)/none/report.json
	@$(DERIVE_G1200) drop $(G1200_SLICE_REPORT) $(G1200_CASES)/dropped/report.json \
		clock_arrival_core_clk_func_SS_ns slew/shift/TT
	-@$(EXPECT_FAILURE) $(G1200_CASES) clock-figures-absent \
		'2 absent from the report (clock_arrival_core_clk_func_SS_ns, slew/shift/TT) FAIL' -- \
		python3 scripts/clock_figures.py signoff/l2pc_slice_g1200.toml $(G1200_CASES)/dropped/report.json
	@$(DERIVE_G1200) other-layout signoff/l2pc_slice_g1200.toml $(G1200_SLICE_REPORT) $(G1200_CASES)/other_layout/report.json
	-@$(EXPECT_FAILURE) $(G1200_CASES) clock-figures-other-layout \
		'report.json was made from another ' 'l2pc_slice/final.def FAIL' -- \
		python3 scripts/clock_figures.py signoff/l2pc_slice_g1200.toml $(G1200_CASES)/other_layout/report.json
	-@$(EXPECT_FAILURE) $(G1200_CASES) latency-no-limit \
		'no hit latency limit in signoff/l2pc_slice_g1200.limits.toml FAIL' -- \
		$(MAKE) --no-print-directory netlist-latency LATENCY_LIMITS=signoff/l2pc_slice_g1200.limits.toml \
		LATENCY_DIR=$(G1200_CASES)/latency_no_limit
	@$(DERIVE_G1200) limit signoff/l2pc_top_g1200.limits.toml $(G1200_CASES)/limits_2.toml bench_hit_latency_cycles 2
	-@$(EXPECT_FAILURE) $(G1200_CASES) latency-over-grade-limit \
		'BENCH PASS' 'cycles, at most 2 (log $(G1200_CASES)/latency_over_limit/sim.log) FAIL' -- \
		env L2PC_DESIGN=$(CURDIR)/$(G1200_TOP_DESIGN) $(MAKE) --no-print-directory netlist-latency \
		LATENCY_TOP_NETLIST=$(G1200_TOP)/6_final.v LATENCY_SLICE_NETLIST=$(G1200_SLICE)/final.v \
		LATENCY_LIMITS=$(G1200_CASES)/limits_2.toml LATENCY_DIR=$(G1200_CASES)/latency_over_limit \
		LATENCY_SIM_ARGS=$(G1200_LATENCY_SIM_ARGS)
	@$(DERIVE_G1200) design-file $(G1200_TOP_DESIGN) $(G1200_CASES)/top_without_package.json build/g1200/rtl/l2pc_pkg.sv
	-@$(EXPECT_FAILURE) $(G1200_CASES) same-function-other-rtl \
		"missing ['build/g1200/rtl/l2pc_pkg.sv']" "grade RTL and bench: not 1.1's files with the grade's patches FAIL" -- \
		$(MAKE) --no-print-directory g1200-same-function G1200_TOP_DESIGN=$(G1200_CASES)/top_without_package.json
	-@$(EXPECT_FAILURE) $(G1200_CASES) clock-slew-no-spef \
		'clock_slew l2pc_slice slow func: missing $(G1200_CASES)/none.spef FAIL' -- \
		env L2PC_LEVEL=l2pc_slice L2PC_TOP=l2pc_slice L2PC_CORNER=slow L2PC_MODE=func \
		L2PC_LEFS='$(SLICE_LEFS)' L2PC_LIBS='$(SLICE_LIBS)' L2PC_SDC='$(G1200_SDC_func)' \
		L2PC_NETLIST=$(G1200_SLICE)/final.v L2PC_SPEF=$(G1200_CASES)/none.spef \
		$(PNR) -exit -no_init -no_splash -threads $(THREADS) scripts/clock_slew.tcl
	@sed 's/^set_max_transition -clock_path 60 /set_max_transition -clock_path 10 /' $(G1200_SDC)/l2pc_slice_io.sdc \
		> $(G1200_CASES)/io_limit_10.sdc
	-@$(EXPECT_FAILURE) $(G1200_CASES) clock-slew-over-limit \
		'clock_slew l2pc_slice typical func: worst' 'at most 10 ps FAIL' -- \
		env L2PC_LEVEL=l2pc_slice L2PC_TOP=l2pc_slice L2PC_CORNER=typical L2PC_MODE=func \
		L2PC_LEFS='$(SLICE_LEFS)' L2PC_LIBS='$(SLICE_LIBS_TT)' \
		L2PC_SDC='$(G1200_SDC)/l2pc_slice_clock.sdc constraints/l2pc_slice_func.sdc $(G1200_CASES)/io_limit_10.sdc' \
		L2PC_NETLIST=$(G1200_SLICE)/final.v L2PC_SPEF=$(G1200_SLICE)/final_slow.spef \
		$(PNR) -exit -no_init -no_splash -threads $(THREADS) scripts/clock_slew.tcl
	-@$(EXPECT_FAILURE) $(G1200_CASES) clock-slew-no-limit \
		'clock_slew l2pc_slice slow func: 0 clock-path slew limits in' 'one asked FAIL' -- \
		env L2PC_LEVEL=l2pc_slice L2PC_TOP=l2pc_slice L2PC_CORNER=slow L2PC_MODE=func \
		L2PC_LEFS='$(SLICE_LEFS)' L2PC_LIBS='$(SLICE_LIBS)' \
		L2PC_SDC='$(G1200_SDC)/l2pc_slice_clock.sdc constraints/l2pc_slice_func.sdc constraints/l2pc_slice_io.sdc' \
		L2PC_NETLIST=$(G1200_SLICE)/final.v L2PC_SPEF=$(G1200_SLICE)/final_slow.spef \
		$(PNR) -exit -no_init -no_splash -threads $(THREADS) scripts/clock_slew.tcl
	@$(DERIVE_G1200) flow-setting $(G1200_SLICE_FLOW) $(G1200_CASES)/flow_taller floorplan.tcl die_height_kept 194.40
	-@$(EXPECT_FAILURE) $(G1200_CASES) floorplan-other-die \
		"check_floorplan: FAIL the layout's die, 105.840 x 192.240 um, is the flow's (105.84 x 194.40)" \
		'check_floorplan: 2 failed' -- \
		env L2PC_LEFS='$(SLICE_LEFS)' L2PC_DEF=$(G1200_SLICE)/place.def L2PC_FLOW=$(G1200_CASES)/flow_taller \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	-@$(EXPECT_FAILURE) $(G1200_CASES) x-after-reset-other-period \
		'x_after_reset: PASS' 'run clock: core_clk ran at 909 ps, not the 833 ps asked' \
		'run clock: the shortest core reset held 45 cycles (40.905 ns), fewer than 49' -- \
		$(MAKE) --no-print-directory x-after-reset-g1200 G1200_SIM_PERIOD_NS=0.909 \
		X_AFTER_RESET_G1200_DIR=$(G1200_CASES)/x_after_reset_909
	-@$(EXPECT_FAILURE) $(G1200_CASES) shift-view-scan-en-held \
		'shift view: scan_en is held at 1 by the constraints, so it would not be timed' -- \
		env L2PC_CORNER=SS L2PC_LEFS='$(SLICE_LEFS)' L2PC_LIBS='$(SLICE_LIBS)' L2PC_DB=$(G1200_SLICE)/final.odb \
		L2PC_SDC='constraints/l2pc_slice_shift.sdc $(G1200_SDC)/l2pc_slice_io.sdc' L2PC_SPEF=$(G1200_SLICE)/final_slow.spef \
		L2PC_PLATFORM=$(PLATFORM) L2PC_CELL=l2pc_slice L2PC_VIEW_FILE=$(G1200_CASES)/shift_view_held/l2pc_slice_shift_ss.lib \
		$(PNR) -exit -no_init -no_splash -threads $(THREADS) scripts/shift_view.tcl
	$(call tally,$(G1200_CASES),12)

# ---------------------------------------------------------------- CI

# function: lock, design description, testbench, coverage and mutants on 1.1's RTL and bench
ci-g1200-function: g1200-rtl
	signoff run signoff/l2pc_top_g1200.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CHECKS)/top-g1200-function
	signoff run signoff/l2pc_slice_g1200.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECKS)/slice-g1200-function

# early sign-off of each level on its placement
ci-g1200-slice-early:
	signoff run signoff/l2pc_slice_g1200.toml --early $(G1200_SLICE)/place.def --out $(CHECKS)/slice-g1200-early

ci-g1200-top-early:
	signoff run signoff/l2pc_top_g1200.toml --early $(G1200_TOP)/3_place.def --out $(CHECKS)/top-g1200-early

# ---------------------------------------------------------------- clock slew

# Slew at every pin of each level's clock network, at each corner and mode,
# from the final netlist and SPEF, against the clock-path slew limit that the
# grade's constraints set (the specification, section "The 1.2 GHz grade").
# Sign-off's clocks check reads the registers' clock pins at the typical
# corner alone; this reads every pin of both trees at every corner.
G1200_SLEW_DIR := $(G1200)/clock_slew
g1200-clock-slew:
	@mkdir -p $(G1200_SLEW_DIR)
	@status=0; \
	for corner in slow typical fast; do \
		case $$corner in slow) libs='$(SLICE_LIBS)'; view=ss; spef=slow;; \
			typical) libs='$(SLICE_LIBS_TT)'; view=tt; spef=slow;; \
			*) libs='$(SLICE_LIBS_FF)'; view=ff; spef=fast;; esac; \
		for mode in func shift; do \
			case $$mode in func) sdc='$(G1200_SDC_func)';; *) sdc='$(G1200_SDC_shift)';; esac; \
			L2PC_LEVEL=l2pc_slice L2PC_TOP=l2pc_slice L2PC_CORNER=$$corner L2PC_MODE=$$mode \
			L2PC_LEFS='$(SLICE_LEFS)' L2PC_LIBS="$$libs" L2PC_SDC="$$sdc" \
			L2PC_NETLIST=$(G1200_SLICE)/final.v L2PC_SPEF=$(G1200_SLICE)/final_$$spef.spef \
				$(PNR) -exit -no_init -no_splash -threads $(THREADS) scripts/clock_slew.tcl \
				> $(G1200_SLEW_DIR)/slice_$${corner}_$$mode.log 2>&1 || status=1; \
			grep -E '^(clock_slew |  over: )' $(G1200_SLEW_DIR)/slice_$${corner}_$$mode.log \
				|| { echo "clock_slew l2pc_slice $$corner $$mode: no result FAIL"; status=1; }; \
			L2PC_LEVEL=l2pc_top L2PC_TOP=l2pc_top L2PC_CORNER=$$corner L2PC_MODE=$$mode \
			L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(G1200_SLICE_LEF)' \
			L2PC_LIBS="$$libs $(G1200_SLICE)/views/l2pc_slice_$$view.lib" L2PC_SDC=$(G1200_TOP_SDC) \
			L2PC_NETLIST=$(G1200_TOP)/6_final.v L2PC_SPEF=$(G1200_TOP)/6_final_$$spef.spef \
				$(PNR) -exit -no_init -no_splash -threads $(THREADS) scripts/clock_slew.tcl \
				> $(G1200_SLEW_DIR)/top_$${corner}_$$mode.log 2>&1 || status=1; \
			grep -E '^(clock_slew |  over: )' $(G1200_SLEW_DIR)/top_$${corner}_$$mode.log \
				|| { echo "clock_slew l2pc_top $$corner $$mode: no result FAIL"; status=1; }; \
		done; \
	done; \
	exit $$status
