# Top level l2pc_top: synthesis, floorplan, power grid, placement, clock tree, routing and GDS
# Each stage reruns only when the content of its inputs changes (scripts/stamp.sh).

-include tools/top.mk

TOP := build/top_flow
TOP_FLOW := flow/l2pc_top
TOP_CTS = $(TOP_FLOW)/cts.tcl
TOP_GRT = $(TOP_FLOW)/grt.tcl
TOP_SDC := constraints/l2pc_top.sdc
TOP_RTL := $(or $(call design_files,designs/l2pc_top.json),rtl/l2pc_pkg.sv $(filter-out rtl/l2pc_pkg.sv,$(wildcard rtl/*.sv)))

# Slice views: the slice flow's where they exist, else provisional ones made
# here from the slice's port list (flow/l2pc_top/slice_abstract.tcl).
SLICE_VIEWS ?= build/l2pc_slice/views
SLICE_LEF := $(or $(wildcard $(SLICE_VIEWS)/l2pc_slice.lef),$(TOP)/l2pc_slice.lef)
SLICE_LIB_SS := $(or $(wildcard $(SLICE_VIEWS)/l2pc_slice_ss.lib),$(TOP)/l2pc_slice_SS.lib)
SLICE_LIB_FF := $(or $(wildcard $(SLICE_VIEWS)/l2pc_slice_ff.lib),$(TOP)/l2pc_slice_FF.lib)
SLICE_GDS := $(wildcard build/l2pc_slice/final.gds)

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-final top-picture top-bumps top-early
top-synth: $(TOP)/synth/l2pc_top.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.gds
top-picture: $(TOP)/6_final.png

$(TOP)/%: export PLATFORM_DIR := $(PLATFORM)
$(TOP)/%: export TOP_BUILD := $(TOP)
$(TOP)/%: export TOP_FLOW := $(TOP_FLOW)
$(TOP)/%: export TOP_SDC := $(TOP_SDC)
$(TOP)/%: export TOP_NETLIST := $(TOP)/synth/l2pc_top.v
$(TOP)/%: export TOP_BUMPS := $(TOP)/bumps.toml
$(TOP)/%: export SLICE_LEF := $(SLICE_LEF)
$(TOP)/%: export SLICE_LIB_SS := $(SLICE_LIB_SS)
$(TOP)/%: export SLICE_LIB_FF := $(SLICE_LIB_FF)
$(TOP)/%: export SLICE_GDS := $(SLICE_GDS)
$(TOP)/%: export L2PC_MODE = flow
$(TOP)/%: export TOP_ROUTE_REPAIR := $(TOP_ROUTE_REPAIR)

# provisional slice views
$(TOP)/slice_views.stamp: FORCE
	@scripts/stamp.sh $@ '' $(TOP_FLOW)/slice_abstract.tcl rtl/l2pc_pkg.sv rtl/l2pc_slice.sv

$(TOP)/l2pc_slice.lef $(TOP)/l2pc_slice_SS.lib &: $(TOP)/slice_views.stamp
	tclsh $(TOP_FLOW)/slice_abstract.tcl rtl/l2pc_pkg.sv rtl/l2pc_slice.sv $(TOP) > $(TOP)/slice_views.log

# synthesis
# Only the provisional views are made here. The slice flow's views are read as
# they stand: the stamps hash their content, so new views rerun the top's
# stages, but the top's targets never rebuild the slice while its own flow is
# at work.
OWN_VIEWS = $(filter $(TOP)/%,$(1))
$(TOP)/synth.stamp: FORCE $(call OWN_VIEWS,$(SLICE_LIB_SS))
	@scripts/stamp.sh $@ '$(TOOL_VERSIONS)' tools/top_synth.tcl $(TOP_RTL) $(TOP_SDC) $(SLICE_LIB_SS)

$(TOP)/synth/l2pc_top.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/synth
	$(call top_synthesize,$(TOP_RTL),$(TOP_SDC),$(SLICE_LIB_SS),$(TOP)/synth,$(TOP)/synth.log)

# layout stages
$(TOP)/floorplan.stamp: $(TOP)/synth/l2pc_top.v FORCE $(call OWN_VIEWS,$(SLICE_LEF))
	@scripts/stamp.sh $@ '$(TOOL_VERSIONS)' $(TOP)/synth/l2pc_top.v $(SLICE_LEF) $(SLICE_LIB_SS) $(TOP_SDC) \
		$(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan.tcl flow/common/scan.tcl

$(TOP)/1_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP)/1_floorplan.log)

$(TOP)/pdn.stamp: $(TOP)/1_floorplan.odb FORCE
	@scripts/stamp.sh $@ '$(TOOL_VERSIONS)' $(TOP)/floorplan.stamp $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl

$(TOP)/2_pdn.odb: $(TOP)/pdn.stamp
	$(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP)/2_pdn.log)

$(TOP)/place.stamp: $(TOP)/2_pdn.odb FORCE
	@scripts/stamp.sh $@ '$(TOOL_VERSIONS)' $(TOP)/pdn.stamp $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan.tcl

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP)/3_place.log)

$(TOP)/cts.stamp: $(TOP)/3_place.odb FORCE
	@scripts/stamp.sh $@ '$(TOOL_VERSIONS)' $(TOP)/place.stamp $(SLICE_LIB_FF) $(TOP_FLOW)/corners.tcl $(TOP_CTS) flow/common/scan.tcl

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call layout,$(TOP_CTS),$(TOP)/4_cts.log)

$(TOP)/grt.stamp: $(TOP)/4_cts.odb FORCE
	@scripts/stamp.sh $@ '$(TOOL_VERSIONS)' $(TOP)/cts.stamp $(TOP_GRT)

$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	$(call layout,$(TOP_GRT),$(TOP)/5_1_grt.log)

$(TOP)/route.stamp: $(TOP)/5_1_grt.odb FORCE
	@scripts/stamp.sh $@ '$(TOOL_VERSIONS)' $(TOP)/grt.stamp $(TOP_FLOW)/route.tcl $(TOP_ROUTE_REPAIR)

$(TOP)/5_route.odb: $(TOP)/route.stamp
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP)/5_route.log)

# final database, DEF, netlist, SPEF, and the GDS merged with the slice's
$(TOP)/final.stamp: $(TOP)/5_route.odb FORCE
	@scripts/stamp.sh $@ '$(TOOL_VERSIONS)' $(TOP)/route.stamp $(TOP_FLOW)/final.tcl $(SLICE_GDS)

$(TOP)/6_final.def: $(TOP)/final.stamp
	$(call layout,$(TOP_FLOW)/final.tcl,$(TOP)/6_final.log)

# Without the slice's own GDS the slices stay empty cells, and the merge says so.
TOP_CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
$(TOP)/6_final.gds: $(TOP)/6_final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd def_file=$(TOP)/6_final.def -rd out=$@ \
		-rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(abspath $(SLICE_LEF))' \
		-rd gds='$(TOP_CELL_GDS) $(SLICE_GDS)' -rd allow_empty='$(if $(SLICE_GDS),fake.*,fake.*|l2pc_slice)' \
		> $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

# picture of a stage, drawn by OpenROAD from its DEF
$(TOP)/%.png: $(TOP)/%.def
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl > $(TOP)/picture.log 2>&1

# bump array for the drop analysis, committed beside the sign-off configuration
top-bumps: $(TOP)/2_pdn.odb
	cp $(TOP)/bumps.toml signoff/l2pc_top.bumps.toml

# constraints and taps of the placed top
top-early: $(TOP)/3_place.odb
	signoff run signoff/l2pc_top.toml --early $(TOP)/3_place.def
