# Release 1.2: the 1.2 GHz grade, a new implementation of 1.1's function
#
# The grade runs the slice's and the top's flows of 1.0 in makes of their own,
# with its own build folders, constraints and RTL given on the command line,
# so that no file of 1.0 or 1.1 changes and their stamps stay as they were.
# The RTL and bench are 1.1's (rtl/ and tb/ with eco/rtl.patch and
# eco/tb.patch, under build/eco/) with the grade's own patches after them,
# copied and patched under build/g1200/.

G1200 := build/g1200
G1200_SLICE := $(G1200)/l2pc_slice
G1200_TOP := $(G1200)/top_flow
G1200_SDC := constraints/g1200
G1200_SLICE_FLOW := flow/g1200_slice
G1200_SLICE_SDC := $(G1200_SDC)/l2pc_slice_clock.sdc $(G1200_SDC)/l2pc_slice_flow.sdc $(G1200_SDC)/l2pc_slice_io.sdc
G1200_TOP_SDC := $(G1200_SDC)/l2pc_top.sdc
G1200_SLICE_RTL = $(addprefix $(G1200)/,$(SLICE_RTL))
G1200_RTL_PATCH := eco/g1200_rtl.patch
G1200_TB_PATCH := eco/g1200_tb.patch
G1200_TOP_RTL = $(call design_files,designs/l2pc_top_g1200.json)

# the slice's make variables for the grade
G1200_SLICE_VARS = SLICE=$(G1200_SLICE) SLICE_FLOW=$(G1200_SLICE_FLOW) SLICE_RTL='$(G1200_SLICE_RTL)' \
	SLICE_SYNTH_SDC='$(G1200_SLICE_SDC)' SLICE_LAYOUT_SDC='$(G1200_SLICE_SDC)' SLICE_SHIFT_SDC=$(G1200_SDC)/l2pc_slice_shift.sdc
# the top's, on the grade's slice views and GDS
G1200_TOP_VARS = TOP=$(G1200_TOP) TOP_SDC=$(G1200_TOP_SDC) TOP_CTS=flow/g1200_top/cts.tcl TOP_GRT=flow/g1200_top/grt.tcl TOP_ROUTE_REPAIR=$(G1200_TOP_ROUTE_REPAIR) TOP_RTL='$(G1200_TOP_RTL)' \
	SLICE_VIEWS=$(G1200_SLICE)/views SLICE_GDS=$(G1200_SLICE)/final.gds

.PHONY: g1200-rtl g1200-slice-synth g1200-slice-place g1200-slice-final g1200-slice-views g1200-slice \
	g1200-top-synth g1200-top-place g1200-top-final g1200-top

g1200-rtl:
	$(MAKE) eco-rtl eco-tb
	$(MAKE) $(G1200)/rtl.done $(G1200)/tb.done

# copy 1.1's patched sources, then patch again; the stamps follow the content
$(G1200)/rtl.stamp: FORCE
	+@scripts/stamp.sh $@ '' $(wildcard rtl/*.sv) $(ECO_RTL_PATCH) $(G1200_RTL_PATCH)

$(G1200)/rtl.done: $(G1200)/rtl.stamp $(ECO)/rtl.done
	rm -rf $(G1200)/rtl && mkdir -p $(G1200) && cp -r $(ECO)/rtl $(G1200)/rtl
	if [ -s $(G1200_RTL_PATCH) ]; then cd $(G1200) && patch --batch --forward -p1 < $(CURDIR)/$(G1200_RTL_PATCH) > rtl.patch.log; fi
	touch $@

$(G1200)/tb.stamp: FORCE
	+@scripts/stamp.sh $@ '' $(wildcard tb/*.sv) $(ECO_TB_PATCH) $(G1200_TB_PATCH)

$(G1200)/tb.done: $(G1200)/tb.stamp $(ECO)/tb.done
	rm -rf $(G1200)/tb && mkdir -p $(G1200) && cp -r $(ECO)/tb $(G1200)/tb
	if [ -s $(G1200_TB_PATCH) ]; then cd $(G1200) && patch --batch --forward -p1 < $(CURDIR)/$(G1200_TB_PATCH) > tb.patch.log; fi
	touch $@

# the design descriptions and bench runs read the grade's copies too
designs bench-runs: $(G1200)/rtl.done $(G1200)/tb.done

g1200-slice-synth g1200-slice-place g1200-slice-final: g1200-%: g1200-rtl
	$(MAKE) $(G1200_SLICE_VARS) $*

g1200-slice-views: g1200-rtl
	$(MAKE) $(G1200_SLICE_VARS) slice-final slice-gds slice-views

g1200-slice: g1200-slice-views

g1200-top-synth g1200-top-place g1200-top-final: g1200-%: g1200-rtl
	@test -f $(G1200_SLICE)/views/l2pc_slice_ss.lib || { echo "g1200: the grade's slice views are missing: make g1200-slice" >&2; exit 1; }
	$(MAKE) $(G1200_TOP_VARS) $*

g1200-top: g1200-top-final

# Setup endpoints below a bound at SS, counted by cause (the specification,
# section "The 1.2 GHz grade"). CAUSE_STAGE is place, cts, grt or final for
# the slice, 3_place, 4_cts, 5_1_grt or 6_final for the top.
CAUSE_STAGE ?= place
CAUSE_BOUND ?= 0
CAUSE_BUILT = $(if $(filter place 3_place,$(CAUSE_STAGE)),0,1)
.PHONY: g1200-slice-causes g1200-top-causes
g1200-slice-causes:
	@mkdir -p $(G1200_SLICE)/reports
	L2PC_LEFS='$(SLICE_LEFS)' L2PC_LIBS='$(SLICE_LIBS)' L2PC_ODB=$(G1200_SLICE)/$(CAUSE_STAGE).odb \
	L2PC_SDC='$(G1200_SDC)/l2pc_slice_clock.sdc constraints/l2pc_slice_func.sdc $(G1200_SDC)/l2pc_slice_io.sdc' L2PC_MODE=func L2PC_LEVEL=slice L2PC_SLACK_BOUND=$(CAUSE_BOUND) \
	L2PC_SPEF=$(if $(filter final,$(CAUSE_STAGE)),$(G1200_SLICE)/final_slow.spef) L2PC_PROPAGATED=$(CAUSE_BUILT) \
	L2PC_PLATFORM=$(PLATFORM) L2PC_REPORT=$(G1200_SLICE)/reports/$(CAUSE_STAGE).causes_$(CAUSE_BOUND).rpt \
		$(PNR) -exit -no_init -no_splash -threads $(THREADS) scripts/endpoint_causes.tcl \
		> $(G1200_SLICE)/causes.log 2>&1 || { tail -20 $(G1200_SLICE)/causes.log; exit 1; }
	@cat $(G1200_SLICE)/reports/$(CAUSE_STAGE).causes_$(CAUSE_BOUND).rpt

g1200-top-causes:
	@mkdir -p $(G1200_TOP)/reports
	L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(G1200_SLICE)/views/l2pc_slice.lef' \
	L2PC_LIBS='$(SLICE_LIBS) $(G1200_SLICE)/views/l2pc_slice_ss.lib' L2PC_ODB=$(G1200_TOP)/$(CAUSE_STAGE).odb \
	L2PC_SDC='$(G1200_TOP_SDC)' L2PC_MODE=func L2PC_LEVEL=top L2PC_SLACK_BOUND=$(CAUSE_BOUND) \
	L2PC_SPEF=$(if $(filter 6_final,$(CAUSE_STAGE)),$(G1200_TOP)/6_final_slow.spef) L2PC_PROPAGATED=$(CAUSE_BUILT) \
	L2PC_PLATFORM=$(PLATFORM) L2PC_REPORT=$(G1200_TOP)/reports/$(CAUSE_STAGE).causes_$(CAUSE_BOUND).rpt \
		$(PNR) -exit -no_init -no_splash -threads $(THREADS) scripts/endpoint_causes.tcl \
		> $(G1200_TOP)/causes.log 2>&1 || { tail -20 $(G1200_TOP)/causes.log; exit 1; }
	@cat $(G1200_TOP)/reports/$(CAUSE_STAGE).causes_$(CAUSE_BOUND).rpt

-include g1200_pins.mk

# The re-reference loop's and the tag SRAM address's worst paths on the
# grade's routed slice, at SS and FF in both modes (the ECO's path script)
G1200_PATHS_DIR := $(G1200)/records/paths
G1200_SDC_func = $(G1200_SDC)/l2pc_slice_clock.sdc constraints/l2pc_slice_func.sdc $(G1200_SDC)/l2pc_slice_io.sdc
G1200_SDC_shift = $(G1200_SDC)/l2pc_slice_shift.sdc $(G1200_SDC)/l2pc_slice_io.sdc
.PHONY: g1200-paths
g1200-paths:
	@mkdir -p $(G1200_PATHS_DIR)
	@rm -f $(G1200_PATHS_DIR)/paths.txt
	@for corner in slow fast; do for mode in func shift; do \
		case $$corner in slow) libs='$(SLICE_LIBS)';; *) libs='$(SLICE_LIBS_FF)';; esac; \
		case $$mode in func) sdc='$(G1200_SDC_func)';; *) sdc='$(G1200_SDC_shift)';; esac; \
		log=$(G1200_PATHS_DIR)/$${corner}_$$mode.log; \
		L2PC_CORNER=$$corner L2PC_MODE=$$mode L2PC_LIBS="$$libs" L2PC_LEFS='$(SLICE_LEFS)' L2PC_SDC="$$sdc" \
			L2PC_NETLIST=$(G1200_SLICE)/final.v L2PC_SPEF=$(G1200_SLICE)/final_$$corner.spef \
			$(call layout,scripts/eco_paths.tcl,$$log); \
		sed -n "s/^eco_paths /l2pc_slice_g1200 /p" $$log >> $(G1200_PATHS_DIR)/paths.txt; \
	done; done
	@cat $(G1200_PATHS_DIR)/paths.txt
# Worst setup and hold from scan_en in the grade's shift mode, at SS and FF
# on each level's final netlist and SPEF (the top on the slice's views)
G1200_SCAN_EN_DIR := $(G1200)/records/scan_en
.PHONY: g1200-scan-en
g1200-scan-en:
	@mkdir -p $(G1200_SCAN_EN_DIR)
	@rm -f $(G1200_SCAN_EN_DIR)/paths.txt
	@for corner in slow fast; do \
		case $$corner in slow) libs='$(SLICE_LIBS)'; top_libs='$(call cell_libs,SS) $(G1200_SLICE)/views/l2pc_slice_ss.lib';; \
		*) libs='$(SLICE_LIBS_FF)'; top_libs='$(call cell_libs,FF) $(G1200_SLICE)/views/l2pc_slice_ff.lib';; esac; \
		log=$(G1200_SCAN_EN_DIR)/slice_$$corner.log; \
		L2PC_LEVEL=l2pc_slice L2PC_TOP=l2pc_slice L2PC_CORNER=$$corner L2PC_LIBS="$$libs" L2PC_LEFS='$(SLICE_LEFS)' \
			L2PC_SDC='$(G1200_SDC_shift)' L2PC_NETLIST=$(G1200_SLICE)/final.v L2PC_SPEF=$(G1200_SLICE)/final_$$corner.spef \
			$(call layout,scripts/scan_en_paths.tcl,$$log); \
		grep '^scan_en_paths ' $$log >> $(G1200_SCAN_EN_DIR)/paths.txt; \
		log=$(G1200_SCAN_EN_DIR)/top_$$corner.log; \
		L2PC_LEVEL=l2pc_top L2PC_TOP=l2pc_top L2PC_CORNER=$$corner L2PC_LIBS="$$top_libs" \
			L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(G1200_SLICE)/views/l2pc_slice.lef' \
			L2PC_SDC='$(G1200_TOP_SDC)' L2PC_NETLIST=$(G1200_TOP)/6_final.v L2PC_SPEF=$(G1200_TOP)/6_final_$$corner.spef \
			$(call layout,scripts/scan_en_paths.tcl,$$log); \
		grep '^scan_en_paths ' $$log >> $(G1200_SCAN_EN_DIR)/paths.txt; \
	done; cat $(G1200_SCAN_EN_DIR)/paths.txt

-include g1200_checks.mk
