# Release 1.1: layout of the slice's ECO, from the edited 1.0 database to GDS and views

ECO_SLICE := build/l2pc_slice_eco
ECO_SLICE_FLOW := flow/l2pc_slice_eco
ECO_SLICE_COMMON := $(SLICE_COMMON) $(SLICE_BUILT) $(SLICE_LAYOUT_SDC) $(ECO_SLICE_FLOW)/eco.tcl
ECO_SLICE_REPAIR := tools/slice_eco_repair.tcl
ECO_SLICE_VIEW_FILES := $(addprefix $(ECO_SLICE)/views/,l2pc_slice.lef l2pc_slice_ss.lib l2pc_slice_ff.lib l2pc_slice_tt.lib)

# A stand-in for the netlist step, of about the real edit's size, to try these
# stages on: make eco-slice-test-netlist, then make ECO_SLICE=$(ECO_SLICE_TEST) eco-slice.
ECO_SLICE_TEST := build/l2pc_slice_eco_test

.PHONY: eco-slice eco-slice-place eco-slice-route eco-slice-repair eco-slice-final eco-slice-gds eco-slice-views \
	eco-slice-report eco-slice-test-netlist
eco-slice: eco-slice-final eco-slice-gds eco-slice-views eco-slice-report
eco-slice-place: $(ECO_SLICE)/place.odb
eco-slice-route: $(ECO_SLICE)/route.odb
eco-slice-repair: $(ECO_SLICE)/repair.odb
eco-slice-final: $(ECO_SLICE)/final.odb
eco-slice-gds: $(ECO_SLICE)/final.gds
eco-slice-views: $(ECO_SLICE_VIEW_FILES)
eco-slice-report: $(ECO_SLICE)/reports/changes.rpt
eco-slice-test-netlist: $(ECO_SLICE_TEST)/netlist.odb

$(ECO_SLICE)/% $(ECO_SLICE_TEST)/%: export L2PC_PLATFORM = $(PLATFORM)
$(ECO_SLICE)/% $(ECO_SLICE_TEST)/%: export L2PC_LEFS = $(SLICE_LEFS)
$(ECO_SLICE)/% $(ECO_SLICE_TEST)/%: export L2PC_LIBS = $(SLICE_LIBS)
$(ECO_SLICE)/% $(ECO_SLICE_TEST)/%: export L2PC_SDC = $(SLICE_LAYOUT_SDC)
$(ECO_SLICE)/% $(ECO_SLICE_TEST)/%: export L2PC_DONT_USE = $(LAYOUT_DONT_USE)
$(ECO_SLICE)/% $(ECO_SLICE_TEST)/%: export L2PC_THREADS = $(THREADS)
$(ECO_SLICE)/%: export L2PC_BUILD = $(ECO_SLICE)
$(ECO_SLICE_TEST)/%: export L2PC_BUILD = $(ECO_SLICE_TEST)

$(ECO_SLICE_TEST)/netlist.stamp: $(SLICE)/final.odb FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< flow/common/setup.tcl tests/eco/dummy_eco.tcl

$(ECO_SLICE_TEST)/netlist.odb: $(ECO_SLICE_TEST)/netlist.stamp
	L2PC_ECO_SOURCE=$(SLICE)/final.odb $(call layout,tests/eco/dummy_eco.tcl,$(ECO_SLICE_TEST)/netlist.log)

# Stages from the netlist step's database and change list. Every cell of 1.0
# keeps its place, only new cells are placed and only changed nets are routed.
$(ECO_SLICE)/place.stamp: $(ECO_SLICE)/netlist.odb FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< $(ECO_SLICE)/changes.txt $(ECO_SLICE_COMMON) $(ECO_SLICE_FLOW)/place.tcl

$(ECO_SLICE)/place.odb: $(ECO_SLICE)/place.stamp
	$(SLICE_CORNERS) $(call layout,$(ECO_SLICE_FLOW)/place.tcl,$(ECO_SLICE)/place.log)

$(ECO_SLICE)/route.stamp: $(ECO_SLICE)/place.odb FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< $(ECO_SLICE_COMMON) $(ECO_SLICE_FLOW)/route.tcl

$(ECO_SLICE)/route.odb: $(ECO_SLICE)/route.stamp
	$(SLICE_CORNERS) $(call layout,$(ECO_SLICE_FLOW)/route.tcl,$(ECO_SLICE)/route.log)

$(ECO_SLICE)/repair.stamp: $(ECO_SLICE)/route.odb FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< $(ECO_SLICE)/changes.txt $(ECO_SLICE_COMMON) \
		$(ECO_SLICE_FLOW)/repair.tcl $(ECO_SLICE_REPAIR)

$(ECO_SLICE)/repair.odb: $(ECO_SLICE)/repair.stamp
	$(SLICE_CORNERS) L2PC_ECO_REPAIR=$(ECO_SLICE_REPAIR) $(call layout,$(ECO_SLICE_FLOW)/repair.tcl,$(ECO_SLICE)/repair.log)

$(ECO_SLICE)/final.stamp: $(ECO_SLICE)/repair.odb FORCE
	+@scripts/stamp.sh $@ '$(SLICE_STAMP_TEXT)' $< $(ECO_SLICE_COMMON) $(ECO_SLICE_FLOW)/final.tcl

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/final.stamp
	$(SLICE_CORNERS) $(call layout,$(ECO_SLICE_FLOW)/final.tcl,$(ECO_SLICE)/final.log)
	scripts/check_no_256x64.sh $(ECO_SLICE)/final.def
	scripts/check_slvt_share.tcl $(ECO_SLICE)/final.def

# GDS and views as for 1.0, from the ECO's final layout
$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd def_file=$(ECO_SLICE)/final.def -rd out=$@ \
		-rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(SLICE_LEFS)' -rd gds='$(SLICE_CELL_GDS)' \
		-rd allow_empty='fake.*' > $(ECO_SLICE)/gds.log 2>&1 || { tail -20 $(ECO_SLICE)/gds.log; exit 1; }

$(ECO_SLICE_VIEW_FILES) &: $(ECO_SLICE)/final.odb flow/l2pc_slice/views.tcl $(SLICE_COMMON) $(SLICE_LAYOUT_SDC)
	L2PC_VIEW_CORNER=SS L2PC_LIBS='$(SLICE_LIBS)' $(call layout,flow/l2pc_slice/views.tcl,$(ECO_SLICE)/views_ss.log)
	L2PC_VIEW_CORNER=FF L2PC_LIBS='$(SLICE_LIBS_FF)' $(call layout,flow/l2pc_slice/views.tcl,$(ECO_SLICE)/views_ff.log)
	L2PC_VIEW_CORNER=TT L2PC_LIBS='$(SLICE_LIBS_TT)' $(call layout,flow/l2pc_slice/views.tcl,$(ECO_SLICE)/views_tt.log)

# what moved, was added, removed and routed again against 1.0
$(ECO_SLICE)/reports/changes.rpt: $(ECO_SLICE)/final.odb $(SLICE)/final.odb scripts/eco_layout_report.py
	scripts/eco_layout_report.py $(SLICE)/final.def $(ECO_SLICE)/final.def $(ECO_SLICE)/changes.txt \
		$(ECO_SLICE)/reports/final.drc.rpt $@
