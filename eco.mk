# Release 1.1: the functional ECO of the slice
#
# rtl/ and tb/ stay those of release 1.0. Every change for 1.1 is a patch in
# eco/, applied here to a copy under build/eco/, so that make still rebuilds
# 1.0 from rtl/ and the 1.1 checks read the patched copy.

ECO := build/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch

.PHONY: eco-rtl eco-tb

eco-rtl: $(ECO)/rtl.done
eco-tb: $(ECO)/tb.done

# copy, then patch; the stamp follows the content of the sources and the patch
$(ECO)/rtl.stamp: FORCE
	+@scripts/stamp.sh $@ '' $(wildcard rtl/*.sv) $(ECO_RTL_PATCH)

$(ECO)/rtl.done: $(ECO)/rtl.stamp
	rm -rf $(ECO)/rtl && mkdir -p $(ECO) && cp -r rtl $(ECO)/rtl
	if [ -s $(ECO_RTL_PATCH) ]; then cd $(ECO) && patch --batch --forward -p1 < $(CURDIR)/$(ECO_RTL_PATCH) > rtl.patch.log; fi
	touch $@

$(ECO)/tb.stamp: FORCE
	+@scripts/stamp.sh $@ '' $(wildcard tb/*.sv) $(ECO_TB_PATCH)

$(ECO)/tb.done: $(ECO)/tb.stamp
	rm -rf $(ECO)/tb && mkdir -p $(ECO) && cp -r tb $(ECO)/tb
	if [ -s $(ECO_TB_PATCH) ]; then cd $(ECO) && patch --batch --forward -p1 < $(CURDIR)/$(ECO_TB_PATCH) > tb.patch.log; fi
	touch $@

# the ECO's design descriptions and bench runs read the patched copies
designs bench-runs: $(ECO)/rtl.done $(ECO)/tb.done

# ---------------------------------------------------------------- slice ECO

ECO_SLICE := build/l2pc_slice_eco
ECO_SLICE_RTL = $(addprefix $(ECO)/,$(SLICE_RTL))
ECO_START := $(SLICE)/final.odb
ECO_LEFS := $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))
ECO_FUNCTION_LIBS := $(foreach kind,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
	OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(kind))

.PHONY: eco-synth eco-plan eco-netlist

eco-synth: $(ECO_SLICE)/synth.v
eco-plan: $(ECO_SLICE)/plan/plan.txt
eco-netlist: $(ECO_SLICE)/netlist.odb

$(ECO_SLICE)/%: export L2PC_BUILD = $(ECO_SLICE)
$(ECO_SLICE)/%: export L2PC_PLATFORM = $(PLATFORM)
$(ECO_SLICE)/%: export L2PC_LEFS = $(SLICE_LEFS)
$(ECO_SLICE)/%: export L2PC_LIBS = $(SLICE_LIBS)
$(ECO_SLICE)/%: export L2PC_SDC = $(SLICE_LAYOUT_SDC)
$(ECO_SLICE)/%: export L2PC_DONT_USE = $(LAYOUT_DONT_USE)
$(ECO_SLICE)/%: export L2PC_THREADS = $(THREADS)

# the patched RTL, synthesized as the slice of 1.0 was
$(ECO_SLICE)/synth.stamp: $(ECO)/rtl.done FORCE
	+@scripts/stamp.sh $@ '$(TOOL_VERSIONS) $(SLICE_LIBS) $(SYNTH_DONT_USE)' tools/synth.tcl $(ECO_SLICE_RTL) $(SLICE_SYNTH_SDC)

$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.stamp
	$(call synthesize,l2pc_slice,$(ECO_SLICE_RTL),$(SLICE_SYNTH_SDC),$(SLICE_LIBS),$(SYNTH_DONT_USE),$@,$(ECO_SLICE)/reports/synth,$(ECO_SLICE)/synth.log)
	scripts/check_no_256x64.sh $@

# what to add, reconnect and remove, against the signed-off slice
$(ECO_SLICE)/plan.stamp: $(ECO_SLICE)/synth.v $(ECO_START) FORCE
	+@scripts/stamp.sh $@ '$(ECO_LEFS) $(ECO_FUNCTION_LIBS)' $< $(SLICE)/final.v $(SLICE)/final.def scripts/eco_netlist.py

$(ECO_SLICE)/plan/plan.txt: $(ECO_SLICE)/plan.stamp
	python3 scripts/eco_netlist.py --old $(SLICE)/final.v --def $(SLICE)/final.def --new $(ECO_SLICE)/synth.v \
		--lef $(ECO_LEFS) --lib $(ECO_FUNCTION_LIBS) --macro $(SLICE_MACROS) --out $(ECO_SLICE)/plan \
		> $(ECO_SLICE)/plan.log 2>&1 || { tail -20 $(ECO_SLICE)/plan.log; exit 1; }
	cat $(ECO_SLICE)/plan/summary.txt | head -3

# the edits on a copy of the database, then a random screen against the patched netlist
$(ECO_SLICE)/netlist.stamp: $(ECO_SLICE)/plan/plan.txt FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< $(ECO_START) $(SLICE_COMMON) flow/l2pc_slice_eco/netlist.tcl scripts/eco_verify.py

$(ECO_SLICE)/netlist.odb: $(ECO_SLICE)/netlist.stamp
	L2PC_ECO_START=$(ECO_START) L2PC_ECO_PLAN=$(ECO_SLICE)/plan/plan.txt \
		$(call layout,flow/l2pc_slice_eco/netlist.tcl,$(ECO_SLICE)/netlist.log)
	cp $(ECO_SLICE)/plan/changes.txt $(ECO_SLICE)/changes.txt
	python3 scripts/eco_verify.py --eco $(ECO_SLICE)/netlist.v --new $(ECO_SLICE)/synth.v --lef $(ECO_LEFS) \
		--lib $(ECO_FUNCTION_LIBS) --macro $(SLICE_MACROS) --cycles 300 --patterns 64

-include flow/l2pc_slice_eco/eco_layout.mk

# The exceptions of the [frozen] check follow from the change list. The
# committed copy is what sign-off reads, so a change list that no longer
# matches it stops here; make eco-frozen-update writes it again.
ECO_FROZEN := signoff/l2pc_slice_eco.frozen.toml

.PHONY: eco-frozen eco-frozen-update
eco-frozen: $(ECO_SLICE)/netlist.odb
	python3 scripts/eco_frozen.py $(ECO_SLICE)/changes.txt $(ECO_SLICE)/frozen.toml
	@diff -q $(ECO_FROZEN) $(ECO_SLICE)/frozen.toml > /dev/null || \
		{ echo "eco-frozen: $(ECO_FROZEN) differs from the change list; run make eco-frozen-update FAIL"; exit 1; }
	@echo "eco-frozen: $(ECO_FROZEN) matches the change list PASS"

eco-frozen-update: $(ECO_SLICE)/netlist.odb
	python3 scripts/eco_frozen.py $(ECO_SLICE)/changes.txt $(ECO_FROZEN)

# ---------------------------------------------------------------- top ECO

# The top keeps 1.0's netlist, placement, routing and pins. It takes the new
# slice views for timing and the new slice layout for its GDS.
ECO_TOP := build/top_eco
ECO_SLICE_LEF := $(ECO_SLICE)/views/l2pc_slice.lef

.PHONY: eco-top
ECO_TOP_COPIES := 6_final.def 6_final.odb 6_final.v 6_final_slow.spef 6_final_fast.spef

# The copies are made here, by a recipe, so that a make that reads the ECO's
# slice views (make handoff) never sees a rule back into the top's flow.
eco-top:
	$(MAKE) top-final
	@mkdir -p $(ECO_TOP)
	@for file in $(ECO_TOP_COPIES); do cmp -s $(TOP)/$$file $(ECO_TOP)/$$file || cp $(TOP)/$$file $(ECO_TOP)/$$file; done
	$(MAKE) $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_SLICE)/final.gds $(ECO_SLICE_LEF) flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd def_file=$(ECO_TOP)/6_final.def -rd out=$@ \
		-rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(abspath $(ECO_SLICE_LEF))' \
		-rd gds='$(TOP_CELL_GDS) $(ECO_SLICE)/final.gds' -rd allow_empty='fake.*' \
		> $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

# ---------------------------------------------------------------- ECO check cases

# The ECO's own checks on bad inputs: the random screen on 1.0's netlist
# against the patched one, and the frozen list with one removed cell left out.
ECO_CASES := build/cases/eco

.PHONY: eco-check-cases
eco-check-cases: $(ECO_SLICE)/netlist.odb
	@rm -rf $(ECO_CASES)
	@mkdir -p $(ECO_CASES)
	-@$(EXPECT_FAILURE) $(ECO_CASES) eco-screen-unpatched 'differ' -- \
		python3 scripts/eco_verify.py --eco $(SLICE)/final.v --new $(ECO_SLICE)/synth.v --lef $(ECO_LEFS) \
		--lib $(ECO_FUNCTION_LIBS) --macro $(SLICE_MACROS) --patterns 64
	@awk 'BEGIN { dropped = 0 } /^    "/ && !dropped { dropped = 1; next } { print }' $(ECO_FROZEN) > $(ECO_CASES)/frozen_short.toml
	-@$(EXPECT_FAILURE) $(ECO_CASES) eco-frozen-stale 'differs from the change list' -- \
		$(MAKE) --no-print-directory eco-frozen ECO_FROZEN=$(ECO_CASES)/frozen_short.toml
	$(call tally,$(ECO_CASES),2)

# ---------------------------------------------------------------- loop and issue paths

# Worst paths into the re-reference loop's stage-4 flops and into the tag
# SRAM's address and enables, on 1.0's slice and on the ECO's, at SS and FF
# in both modes, from each layout's own SPEF.
ECO_PATHS_DIR := build/records_eco/eco_paths
ECO_SDC_func := constraints/l2pc_slice_clock.sdc constraints/l2pc_slice_func.sdc constraints/l2pc_slice_io.sdc
ECO_SDC_shift := constraints/l2pc_slice_shift.sdc constraints/l2pc_slice_io.sdc

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@rm -f $(ECO_PATHS_DIR)/paths.txt
	@for level in l2pc_slice l2pc_slice_eco; do for corner in slow fast; do for mode in func shift; do \
		case $$corner in slow) libs='$(SLICE_LIBS)';; *) libs='$(SLICE_LIBS_FF)';; esac; \
		case $$mode in func) sdc='$(ECO_SDC_func)';; *) sdc='$(ECO_SDC_shift)';; esac; \
		log=$(ECO_PATHS_DIR)/$${level}_$${corner}_$$mode.log; \
		L2PC_CORNER=$$corner L2PC_MODE=$$mode L2PC_LIBS="$$libs" L2PC_LEFS='$(SLICE_LEFS)' L2PC_SDC="$$sdc" \
			L2PC_NETLIST=build/$$level/final.v L2PC_SPEF=build/$$level/final_$$corner.spef \
			$(call layout,scripts/eco_paths.tcl,$$log); \
		sed -n "s/^eco_paths /$$level /p" $$log >> $(ECO_PATHS_DIR)/paths.txt; \
	done; done; done
	@cat $(ECO_PATHS_DIR)/paths.txt
