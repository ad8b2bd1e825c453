# Check cases: each of the project's own checks run on a bad input, where it must fail

.PHONY: check-cases check-cases-build

CASES := tests/cases
CASES_OUT := build/cases
EXPECT_FAILURE := $(CASES)/expect_failure.sh
DERIVE := python3 $(CASES)/derive.py

# $(call tally,DIR,COUNT): every case in DIR failed as expected
define tally
	@failed=$$(grep -c ' failed as expected ' $(1)/summary.txt); \
	echo "check cases: $${failed:-0} of $(2) checks failed on their bad inputs"; \
	test "$${failed:-0}" -eq $(2)
endef

# ---------------------------------------------------------------- small inputs

SMALL_OUT := $(CASES_OUT)/small
TOP_CASE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(CASES)/top_floorplan_slice.lef
TOP_PINS_CASES := $(SMALL_OUT)/top_pins
CHECK_TOP_PINS = python3 scripts/check_top_pins.py $(TOP_PINS_REFERENCE)

check-cases: model-install
	@rm -rf $(SMALL_OUT)
	@mkdir -p $(SMALL_OUT)
# memory shape
	-@$(EXPECT_FAILURE) $(SMALL_OUT) memory-in-netlist \
		'check_no_256x64: FAIL $(CASES)/entry_sram_256x64.v: 1 lines name fakeram_256x64' -- \
		scripts/check_no_256x64.sh $(CASES)/entry_sram_256x64.v
	-@$(EXPECT_FAILURE) $(SMALL_OUT) memory-in-def \
		'check_no_256x64: FAIL $(CASES)/entry_sram_256x64.def: 1 lines name fakeram_256x64' -- \
		scripts/check_no_256x64.sh $(CASES)/entry_sram_256x64.def
# threshold voltage share
	-@$(EXPECT_FAILURE) $(SMALL_OUT) slvt-share-def \
		'check_slvt_share: FAIL $(CASES)/slvt_share_high.def: 4 of 9 cells SLVT (44.4%, limit 28%)' -- \
		scripts/check_slvt_share.tcl $(CASES)/slvt_share_high.def
	-@$(EXPECT_FAILURE) $(SMALL_OUT) slvt-share-netlist \
		'check_slvt_share: FAIL $(CASES)/slvt_share_high.v: 3 of 6 cells SLVT (50.0%, limit 28%)' -- \
		scripts/check_slvt_share.tcl $(CASES)/slvt_share_high.v
# slice floorplan
	-@$(EXPECT_FAILURE) $(SMALL_OUT) slice-macro-moved \
		'check_floorplan: FAIL entry SRAMs stand in two rows of eight' 'check_floorplan: 1 failed' -- \
		env L2PC_LEFS='$(SLICE_LEFS)' L2PC_DEF=$(CASES)/slice_floorplan_macro_moved.def \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	-@$(EXPECT_FAILURE) $(SMALL_OUT) slice-pin-off-edge \
		'check_floorplan: FAIL all signal pins on the north edge (1 elsewhere)' 'check_floorplan: 1 failed' -- \
		env L2PC_LEFS='$(SLICE_LEFS)' L2PC_DEF=$(CASES)/slice_floorplan_pin_off_edge.def \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	-@$(EXPECT_FAILURE) $(SMALL_OUT) slice-chains-crossed \
		'check_floorplan: FAIL chain 0 runs from scan_in[0] to scan_out[0]' \
		'check_floorplan: FAIL chain 1 runs from scan_in[1] to scan_out[1]' 'check_floorplan: 2 failed' -- \
		env L2PC_LEFS='$(SLICE_LEFS)' L2PC_DEF=$(CASES)/slice_floorplan_chains_crossed.def \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
# top floorplan
	-@$(EXPECT_FAILURE) $(SMALL_OUT) top-slice-moved \
		'check_top_floorplan: FAIL south row channels lie within 0 to 12 um (11.664, 16.664, 6.664, 11.664)' \
		'check_top_floorplan: 1 failed' -- \
		env L2PC_LEFS='$(TOP_CASE_LEFS)' L2PC_DEF=$(CASES)/top_floorplan_slice_moved.def \
		openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl
	-@$(EXPECT_FAILURE) $(SMALL_OUT) top-pin-off-edge \
		'check_top_floorplan: FAIL axi_ar* axi_r* on the notch south edge (2 pins, 1 off: axi_arvalid on west)' \
		'check_top_floorplan: 1 failed' -- \
		env L2PC_LEFS='$(TOP_CASE_LEFS)' L2PC_DEF=$(CASES)/top_floorplan_pin_off_edge.def \
		openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl
# top pins against release 1.1's, on DEFs written from the reference; the good one must pass
	@$(DERIVE) top-pins $(TOP_PINS_REFERENCE) $(TOP_PINS_CASES)/good.def
	@$(CHECK_TOP_PINS) $(TOP_PINS_CASES)/good.def --power > $(SMALL_OUT)/top-pins-good.log 2>&1 \
		|| { cat $(SMALL_OUT)/top-pins-good.log; echo "check cases: check_top_pins failed its good input"; exit 1; }
	@$(DERIVE) top-pins $(TOP_PINS_REFERENCE) $(TOP_PINS_CASES)/moved.def --move cfg_rst_n 100 0
	-@$(EXPECT_FAILURE) $(SMALL_OUT) top-pin-moved \
		'check_top_pins: FAIL pin cfg_rst_n moved from (3.472, 0.2) to (3.572, 0.2) um' ': 1 difference from' -- \
		$(CHECK_TOP_PINS) $(TOP_PINS_CASES)/moved.def --power
	@$(DERIVE) top-pins $(TOP_PINS_REFERENCE) $(TOP_PINS_CASES)/swapped.def --swap axi_arvalid axi_arready
	-@$(EXPECT_FAILURE) $(SMALL_OUT) top-pins-swapped \
		'check_top_pins: FAIL notch_south edge order: axi_arready is pin 2 of 317, the reference has axi_arvalid there (2 places differ)' \
		': 3 differences from' -- \
		$(CHECK_TOP_PINS) $(TOP_PINS_CASES)/swapped.def --power
	@$(DERIVE) top-pins $(TOP_PINS_REFERENCE) $(TOP_PINS_CASES)/missing.def --drop 'scan_out[34]'
	-@$(EXPECT_FAILURE) $(SMALL_OUT) top-pin-missing \
		'check_top_pins: FAIL pin scan_out[34] of the reference is missing' ': 1 difference from' -- \
		$(CHECK_TOP_PINS) $(TOP_PINS_CASES)/missing.def --power
	@$(DERIVE) top-pins $(TOP_PINS_REFERENCE) $(TOP_PINS_CASES)/outline.def --die-east 703512
	-@$(EXPECT_FAILURE) $(SMALL_OUT) top-outline-changed \
		'check_top_pins: FAIL die outline (0, 0) (0, 468.99) (422.064, 468.99) (422.064, 234.36) (703.512, 234.36) (703.512, 0) um' \
		': 1 difference from' -- \
		$(CHECK_TOP_PINS) $(TOP_PINS_CASES)/outline.def --power
	@$(DERIVE) top-pins $(TOP_PINS_REFERENCE) $(TOP_PINS_CASES)/unreadable.def --append 'req_valid[0]' '+ ANTENNAPINDIFFAREA 1000'
	-@$(EXPECT_FAILURE) $(SMALL_OUT) top-pins-unreadable \
		'check_top_pins: FAIL $(TOP_PINS_CASES)/unreadable.def: pin req_valid[0]: unknown keyword ANTENNAPINDIFFAREA' -- \
		$(CHECK_TOP_PINS) $(TOP_PINS_CASES)/unreadable.def --power
# stage results, against an empty pending list
	-@$(EXPECT_FAILURE) $(SMALL_OUT) stage-negative-slack \
		'FAIL l2pc_slice: negative slack that signoff/pending does not list' -- \
		python3 scripts/check_stage_result.py l2pc_slice $(CASES)/stage_negative_slack.rpt --pending /dev/null
	-@$(EXPECT_FAILURE) $(SMALL_OUT) stage-router-violations \
		'l2pc_slice: router violations 2' 'FAIL l2pc_slice: router violations that signoff/pending does not list' -- \
		python3 scripts/check_stage_result.py l2pc_slice $(CASES)/stage_router_violation.slack.rpt \
		--drc $(CASES)/stage_router_violation.drc.rpt --pending /dev/null
	-@$(EXPECT_FAILURE) $(SMALL_OUT) stage-missing-hold \
		'FAIL $(CASES)/stage_missing_hold.rpt: missing hold_worst' -- \
		python3 scripts/check_stage_result.py l2pc_slice $(CASES)/stage_missing_hold.rpt --pending /dev/null
# reset, on the RTL with one line changed
	@$(DERIVE) reset-kept $(SMALL_OUT)/reset_kept
	-@$(EXPECT_FAILURE) $(SMALL_OUT) reset-kept \
		'rsp_valid xxxx' 'x_after_reset: FAIL' 'reports of an unknown control output' -- \
		env SIM_FOUR_STATE='$(SIM_FOUR_STATE)' X_AFTER_RESET_DIR=$(SMALL_OUT)/reset_kept \
		tests/x_after_reset.sh $(SMALL_OUT)/reset_kept/files.f
# protocol model
	-@$(EXPECT_FAILURE) $(SMALL_OUT) model-double-allocation \
		' FAIL ' 'invariant "one miss entry a line" failed' -- \
		env MODEL_TIMEOUT=60 model/check.sh miss_table_no_lookup $(CASES)/miss_table_no_lookup.m $(SMALL_OUT)/model
# release 1.1 bench on the RTL of release 1.0, which loses a failed flush write
	@$(DERIVE) bench-on-old-rtl $(SMALL_OUT)/bench_old_rtl/design.json
	-@$(EXPECT_FAILURE) $(SMALL_OUT) flush-write-lost \
		'bench flush_write_error: FAIL' 'second flush: 0 lines written, expected 1' -- \
		$(MAKE) --no-print-directory bench-runs BENCH_DESIGN=$(SMALL_OUT)/bench_old_rtl/design.json \
		BENCH_RUNS=flush_write_error BENCH_DIR=$(SMALL_OUT)/bench_old_rtl
	$(call tally,$(SMALL_OUT),20)

# ---------------------------------------------------------------- inputs derived from the build

# Each bad input is a final netlist or the top's SDC with one fault put in.
BUILD_OUT := $(CASES_OUT)/build

check-cases-build:
	@rm -rf $(BUILD_OUT)
	@mkdir -p $(BUILD_OUT)
# scan shift on the slice's final netlist
	@$(DERIVE) scan-cross $(SLICE)/final.v $(BUILD_OUT)/scan_crossed.v
	@$(DERIVE) scan-break $(SLICE)/final.v $(BUILD_OUT)/scan_broken.v
	-@$(EXPECT_FAILURE) $(BUILD_OUT) scan-chains-crossed \
		'bits wrong FAIL' 'scan shift: 2 failures' -- \
		$(MAKE) --no-print-directory slice-scan-sim SLICE_SCAN_NETLIST=$(BUILD_OUT)/scan_crossed.v \
		SCAN_SIM_DIR=$(CURDIR)/$(BUILD_OUT)/scan_crossed
	-@$(EXPECT_FAILURE) $(BUILD_OUT) scan-chain-broken \
		'chain 2: length unknown' 'scan flops FAIL' -- \
		$(MAKE) --no-print-directory slice-scan-sim SLICE_SCAN_NETLIST=$(BUILD_OUT)/scan_broken.v \
		SCAN_SIM_DIR=$(CURDIR)/$(BUILD_OUT)/scan_broken
# hit latency on the final netlists
	@$(DERIVE) output-inverted $(TOP)/6_final.v 'rsp_ppn[0]' $(BUILD_OUT)/rsp_inverted.v
	-@$(EXPECT_FAILURE) $(BUILD_OUT) latency-wrong-answer \
		'BENCH FAIL' '(log $(BUILD_OUT)/latency_wrong_answer/sim.log) FAIL' -- \
		$(MAKE) --no-print-directory netlist-latency LATENCY_TOP_NETLIST=$(BUILD_OUT)/rsp_inverted.v \
		LATENCY_DIR=$(BUILD_OUT)/latency_wrong_answer
	-@$(EXPECT_FAILURE) $(BUILD_OUT) latency-over-limit \
		'BENCH PASS' 'cycles, at most 2 (log $(BUILD_OUT)/latency_over_limit/sim.log) FAIL' -- \
		$(MAKE) --no-print-directory netlist-latency HIT_LATENCY_LIMIT=2 LATENCY_DIR=$(BUILD_OUT)/latency_over_limit
# flat timing, slow corner in functional mode only
	@$(DERIVE) period $(TOP_SDC) $(BUILD_OUT)/l2pc_top_850ps.sdc
	@$(DERIVE) rename-module $(SLICE)/final.v l2pc_slice l2pc_slice_old $(BUILD_OUT)/slice_renamed.v
	-@$(EXPECT_FAILURE) $(BUILD_OUT) flat-negative-slack \
		'flat slow func: setup -' 'negative slack FAIL' -- \
		$(MAKE) --no-print-directory flat-timing FLAT_CORNERS=slow FLAT_MODES=func \
		FLAT_SDC=$(BUILD_OUT)/l2pc_top_850ps.sdc FLAT_DIR=$(BUILD_OUT)/flat_negative_slack
	-@$(EXPECT_FAILURE) $(BUILD_OUT) flat-slice-missing \
		'flat slow func: no result' -- \
		$(MAKE) --no-print-directory flat-timing FLAT_CORNERS=slow FLAT_MODES=func \
		FLAT_SLICE_NETLIST=$(BUILD_OUT)/slice_renamed.v FLAT_DIR=$(BUILD_OUT)/flat_slice_missing
# hand-off SDCs of the slice's functional mode, SS file without its reference pins
	@$(MAKE) --no-print-directory $(HANDOFF)/l2pc_slice/l2pc_slice_func_ss.sdc
	@$(DERIVE) reference-dropped $(HANDOFF)/l2pc_slice/l2pc_slice_func_ss.sdc $(BUILD_OUT)/handoff/l2pc_slice/l2pc_slice_func_ss.sdc
	@cp $(HANDOFF)/l2pc_slice/l2pc_slice_func_ff.sdc $(HANDOFF)/l2pc_slice/l2pc_slice_func_tt.sdc $(BUILD_OUT)/handoff/l2pc_slice
	-@$(EXPECT_FAILURE) $(BUILD_OUT) handoff-sdc-no-reference \
		'l2pc_slice_func_corners SS setup: ' 'l2pc_slice_func_corners: hand-off SDC FAIL (tolerance 5.0 ps)' -- \
		$(MAKE) --no-print-directory handoff-sdc-corners HANDOFF=$(BUILD_OUT)/handoff \
		HANDOFF_LOGS=$(BUILD_OUT)/handoff_logs HANDOFF_SDC_SETS=l2pc_slice:func
	$(call tally,$(BUILD_OUT),7)
