# Adelaide-L2PC: synthesis and layout of the slice partition and the top

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all FORCE

all: slice-place

# technology: ASAP7, LVT first and SLVT where timing needs it
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef
VTS := LVT SLVT
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
cell_libs = $(foreach vt,$(VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# memories: the kit's set, less the 256x64 that the memory release withdrew
WITHDRAWN_MACROS := fakeram_256x64
KIT_MACROS := $(filter-out $(WITHDRAWN_MACROS),$(basename $(notdir $(wildcard $(LEF_DIR)/fake*.lef))))
macro_lefs = $(foreach macro,$(filter $(KIT_MACROS),$(1)),$(LEF_DIR)/$(macro).lef)
macro_libs = $(foreach macro,$(filter $(KIT_MACROS),$(1)),$(LIB_DIR)/$(macro).lib)

# Cells that synthesis must not use: the platform's congested small cells,
# flops without a rising-edge scan twin, latches, the scan flops themselves
# (placed by the swap after the floorplan) and clock gates (instanced in the
# RTL). Layout may resize scan flops.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* $(WITHDRAWN_MACROS)
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* $(WITHDRAWN_MACROS)

# RTL in compile order, from the design description
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# ---------------------------------------------------------------- slice

SLICE := build/l2pc_slice
SLICE_FLOW := flow/l2pc_slice
SLICE_MACROS := fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64
SLICE_RTL := $(call design_files,designs/l2pc_slice.json)
SLICE_SYNTH_SDC := constraints/l2pc_slice_clock.sdc constraints/l2pc_slice_flow.sdc constraints/l2pc_slice_io.sdc
SLICE_LAYOUT_SDC := constraints/l2pc_slice_clock.sdc constraints/l2pc_slice_flow.sdc constraints/l2pc_slice_io.sdc
# the shift constraints that the clock tree stage repairs hold in
SLICE_SHIFT_SDC := constraints/l2pc_slice_shift.sdc
SLICE_LIBS := $(call cell_libs,SS) $(call macro_libs,$(SLICE_MACROS))
SLICE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))
SLICE_COMMON := flow/common/setup.tcl flow/common/report.tcl flow/common/scan.tcl $(SLICE_FLOW)/setup.tcl

# From the clock tree on, both corners are loaded for repair. The memories
# have only a typical view, which serves both.
SLICE_LIBS_FF := $(call cell_libs,FF) $(call macro_libs,$(SLICE_MACROS))
SLICE_LIBS_TT := $(call cell_libs,TT) $(call macro_libs,$(SLICE_MACROS))
SLICE_CORNERS := L2PC_CORNERS='slow fast' L2PC_LIBS_SLOW='$(SLICE_LIBS)' L2PC_LIBS_FAST='$(SLICE_LIBS_FF)'
SLICE_BUILT := flow/common/corners.tcl $(SLICE_FLOW)/built.tcl
SLICE_VIEW_FILES := $(addprefix $(SLICE)/views/,l2pc_slice.lef l2pc_slice_ss.lib l2pc_slice_ff.lib l2pc_slice_tt.lib)
SLICE_STAMP_TEXT = $(TOOL_VERSIONS) $(SLICE_LEFS) $(SLICE_LIBS) $(SLICE_LIBS_FF) $(LAYOUT_DONT_USE)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-gds slice-views slice-early slice-checks slice-picture
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-place: $(SLICE)/place.odb
slice-cts: $(SLICE)/cts.odb
slice-grt: $(SLICE)/grt.odb
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE_VIEW_FILES)
slice-picture: $(SLICE)/place.png $(SLICE)/final.png

$(SLICE)/%: export L2PC_BUILD = $(SLICE)
$(SLICE)/%: export L2PC_PLATFORM = $(PLATFORM)
$(SLICE)/%: export L2PC_LEFS = $(SLICE_LEFS)
$(SLICE)/%: export L2PC_LIBS = $(SLICE_LIBS)
$(SLICE)/%: export L2PC_SDC = $(SLICE_LAYOUT_SDC)
$(SLICE)/%: export L2PC_DONT_USE = $(LAYOUT_DONT_USE)
$(SLICE)/%: export L2PC_THREADS = $(THREADS)

# The slice reads only its own files, so an edit of the top's RTL leaves the
# slice's stamp and layout alone. Stamps are written even under make -n, which
# then shows only the stages that would really run.
$(SLICE)/synth.stamp: FORCE
	+@$(if $(SLICE_RTL),,echo "designs/l2pc_slice.json is missing or lists no files: run scripts/make_designs.py" >&2; exit 1)
	+@scripts/stamp.sh $@ '$(TOOL_VERSIONS) $(SLICE_LIBS) $(SYNTH_DONT_USE)' tools/synth.tcl $(SLICE_RTL) $(SLICE_SYNTH_SDC)

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call synthesize,l2pc_slice,$(SLICE_RTL),$(SLICE_SYNTH_SDC),$(SLICE_LIBS),$(SYNTH_DONT_USE),$@,$(SLICE)/reports/synth,$(SLICE)/synth.log)
	scripts/check_no_256x64.sh $@
	scripts/check_slvt_share.tcl $@

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v FORCE
	+@scripts/stamp.sh $@ '$(TOOL_VERSIONS) $(SLICE_LEFS) $(SLICE_LIBS) $(LAYOUT_DONT_USE)' $< $(SLICE_COMMON) \
		$(SLICE_LAYOUT_SDC) $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/grid.tcl

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(call layout,$(SLICE_FLOW)/floorplan.tcl,$(SLICE)/floorplan.log)

$(SLICE)/place.stamp: $(SLICE)/floorplan.odb FORCE
	+@scripts/stamp.sh $@ '$(TOOL_VERSIONS) $(SLICE_LEFS) $(SLICE_LIBS) $(LAYOUT_DONT_USE)' $< $(SLICE_COMMON) \
		$(SLICE_LAYOUT_SDC) $(SLICE_FLOW)/place.tcl

$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(call layout,$(SLICE_FLOW)/place.tcl,$(SLICE)/place.log)
	scripts/check_no_256x64.sh $(SLICE)/place.def
	scripts/check_slvt_share.tcl $(SLICE)/place.def

$(SLICE)/place.png: $(SLICE)/place.odb flow/common/picture.tcl
	L2PC_DEF=$(SLICE)/place.def L2PC_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl > $(SLICE)/picture.log 2>&1

$(SLICE)/cts.stamp: $(SLICE)/place.odb FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< $(SLICE_COMMON) \
		$(SLICE_LAYOUT_SDC) $(SLICE_SHIFT_SDC) $(SLICE_BUILT) $(SLICE_FLOW)/cts.tcl

$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	$(SLICE_CORNERS) $(call layout,$(SLICE_FLOW)/cts.tcl,$(SLICE)/cts.log)

$(SLICE)/grt.stamp: $(SLICE)/cts.odb FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< $(SLICE_COMMON) $(SLICE_LAYOUT_SDC) $(SLICE_BUILT) $(SLICE_FLOW)/grt.tcl

$(SLICE)/grt.odb: $(SLICE)/grt.stamp
	$(SLICE_CORNERS) $(call layout,$(SLICE_FLOW)/grt.tcl,$(SLICE)/grt.log)

$(SLICE)/route.stamp: $(SLICE)/grt.odb FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< $(SLICE_COMMON) $(SLICE_LAYOUT_SDC) $(SLICE_BUILT) $(SLICE_FLOW)/route.tcl

$(SLICE)/route.odb: $(SLICE)/route.stamp
	$(SLICE_CORNERS) $(call layout,$(SLICE_FLOW)/route.tcl,$(SLICE)/route.log)

$(SLICE)/final.stamp: $(SLICE)/route.odb FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< $(SLICE_COMMON) $(SLICE_LAYOUT_SDC) $(SLICE_BUILT) $(SLICE_FLOW)/final.tcl

$(SLICE)/final.odb: $(SLICE)/final.stamp
	$(SLICE_CORNERS) $(call layout,$(SLICE_FLOW)/final.tcl,$(SLICE)/final.log)
	scripts/check_no_256x64.sh $(SLICE)/final.def
	scripts/check_slvt_share.tcl $(SLICE)/final.def

# GDS: the kit's cell layouts merged in; its memories ship none and stay empty
SLICE_CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
$(SLICE)/final.gds: $(SLICE)/final.odb flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd def_file=$(SLICE)/final.def -rd out=$@ \
		-rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(SLICE_LEFS)' -rd gds='$(SLICE_CELL_GDS)' \
		-rd allow_empty='fake.*' > $(SLICE)/gds.log 2>&1 || { tail -20 $(SLICE)/gds.log; exit 1; }

# abstract and timing views, one session a corner
$(SLICE_VIEW_FILES) &: $(SLICE)/final.odb $(SLICE_FLOW)/views.tcl $(SLICE_COMMON) $(SLICE_LAYOUT_SDC)
	L2PC_VIEW_CORNER=SS L2PC_LIBS='$(SLICE_LIBS)' $(call layout,$(SLICE_FLOW)/views.tcl,$(SLICE)/views_ss.log)
	L2PC_VIEW_CORNER=FF L2PC_LIBS='$(SLICE_LIBS_FF)' $(call layout,$(SLICE_FLOW)/views.tcl,$(SLICE)/views_ff.log)
	L2PC_VIEW_CORNER=TT L2PC_LIBS='$(SLICE_LIBS_TT)' $(call layout,$(SLICE_FLOW)/views.tcl,$(SLICE)/views_tt.log)

# small picture of the final layout for the run records
$(SLICE)/final.png: $(SLICE)/final.odb flow/common/picture.tcl
	L2PC_DEF=$(SLICE)/final.def L2PC_IMAGE=$@ L2PC_IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/common/picture.tcl > $(SLICE)/picture.log 2>&1

slice-early: $(SLICE)/place.odb
	signoff run signoff/l2pc_slice.toml --early $(SLICE)/place.def

slice-checks: $(SLICE)/place.odb
	scripts/check_no_256x64.sh $(SLICE)/synth.v $(SLICE)/floorplan.def $(SLICE)/place.def
	scripts/check_slvt_share.tcl $(SLICE)/place.def
	L2PC_LEFS='$(SLICE_LEFS)' L2PC_DEF=$(SLICE)/place.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# ---------------------------------------------------------------- other areas

-include flow/l2pc_top/top.mk
-include model/model.mk
-include tb/bench.mk

FORCE:
-include tools/equivalence.mk
-include tools/own_checks.mk
-include checks.mk
-include records.mk
-include handoff.mk
-include eco.mk
-include g1200.mk
