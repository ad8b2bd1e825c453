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
