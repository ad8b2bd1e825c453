# Hand-off views of both levels for chip integration (make handoff)

HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs

.PHONY: handoff handoff-1.1 handoff-1.0 handoff-views top-views top-views-check handoff-sdc handoff-sdc-corners \
	handoff-pins shift-views shift-views-check

# Final layouts that the views come from, named in full. The ECO of release
# 1.1 names its own folders and netlists, and its slice views in SLICE_VIEWS.
SLICE_HANDOFF_LAYOUT ?= $(SLICE)
SLICE_HANDOFF_NETLIST ?= $(SLICE_HANDOFF_LAYOUT)/final.v
TOP_HANDOFF_LAYOUT ?= $(TOP)
TOP_HANDOFF_NETLIST ?= $(TOP_HANDOFF_LAYOUT)/6_final.v
SLICE_FINAL := $(SLICE_HANDOFF_LAYOUT)/final
TOP_FINAL := $(TOP_HANDOFF_LAYOUT)/6_final

# Each level's flow runs in a make of its own, as for make signoff, because
# the top reads the slice's views and GDS only if they exist when its make starts.
# The manifest comes last, so that it is written only once every check passed.
#
# make handoff gives the 1.2 GHz grade's views, in a folder of their own;
# make handoff-1.1 gives release 1.1's, from the ECO's layouts, in
# build/handoff as before, and make handoff-1.0 gives release 1.0's.
ECO_HANDOFF_VARS = SLICE_HANDOFF_LAYOUT=$(ECO_SLICE) TOP_HANDOFF_LAYOUT=$(ECO_TOP) SLICE_VIEWS=$(ECO_SLICE)/views

# The grade's layouts have no rule in these makes, so they are read as they
# stand and never rebuilt here. Its pins are checked against its own
# floorplans, and its top views are checked at 833 ps.
G1200_HANDOFF_VARS = HANDOFF=build/handoff_g1200 HANDOFF_LOGS=build/handoff_g1200_logs \
	SLICE_HANDOFF_LAYOUT=$(G1200_SLICE) TOP_HANDOFF_LAYOUT=$(G1200_TOP) SLICE_VIEWS=$(G1200_SLICE)/views \
	TOP_SDC=$(G1200_TOP_SDC) SDC_ORIGINAL_l2pc_slice_func='$(G1200_SDC_func)' \
	SDC_ORIGINAL_l2pc_slice_shift='$(G1200_SDC_shift)' VIEW_CHECK_PERIOD=833 \
	SLICE_PINS_FLOORPLAN=$(G1200_SLICE)/floorplan.def TOP_PINS_FLOORPLAN=$(G1200_TOP)/1_floorplan.def \
	HANDOFF_SHIFT_VIEWS=yes HANDOFF_TARGET_NAMES='$(G1200_HANDOFF_TARGETS)'
G1200_HANDOFF_TARGETS := slice-gds:g1200-slice-views slice-views:g1200-slice-views slice-final:g1200-slice-views \
	top-final:g1200-top-final top-views:handoff handoff-sdc:handoff handoff-pins:handoff shift-views:handoff

handoff:
	$(MAKE) g1200-build
	$(MAKE) handoff-sdc-corners $(G1200_HANDOFF_VARS)
	$(MAKE) handoff-views $(G1200_HANDOFF_VARS)

handoff-1.1:
	$(MAKE) slice-final slice-gds slice-views
	$(MAKE) top-final
	$(MAKE) eco-build
	$(MAKE) handoff-sdc-corners $(ECO_HANDOFF_VARS)
	$(MAKE) handoff-views $(ECO_HANDOFF_VARS)

handoff-1.0:
	$(MAKE) slice-final slice-gds slice-views
	$(MAKE) top-final
	$(MAKE) handoff-sdc-corners HANDOFF=build/handoff_1.0 HANDOFF_LOGS=build/handoff_1.0_logs
	$(MAKE) handoff-views HANDOFF=build/handoff_1.0 HANDOFF_LOGS=build/handoff_1.0_logs

# ---------------------------------------------------------------- top views

TOP_VIEWS := $(TOP_HANDOFF_LAYOUT)/views
SLICE_LIB_TT := $(SLICE_VIEWS)/l2pc_slice_tt.lib
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,l2pc_top.lef l2pc_top_ss.lib l2pc_top_ff.lib l2pc_top_tt.lib)
TOP_VIEW_SETUP = PLATFORM_DIR=$(PLATFORM) TOP_BUILD=$(TOP_HANDOFF_LAYOUT) TOP_SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) TOP_VIEWS=$(TOP_VIEWS)

top-views: $(TOP_VIEW_FILES)

# abstract and timing views, one session a corner
$(TOP_VIEW_FILES) &: $(TOP_FINAL).def $(TOP_FLOW)/views.tcl $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_LIB_TT)
	L2PC_VIEW_CORNER=SS SLICE_LIB=$(SLICE_LIB_SS) $(TOP_VIEW_SETUP) $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_HANDOFF_LAYOUT)/views_ss.log)
	L2PC_VIEW_CORNER=FF SLICE_LIB=$(SLICE_LIB_FF) $(TOP_VIEW_SETUP) $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_HANDOFF_LAYOUT)/views_ff.log)
	L2PC_VIEW_CORNER=TT SLICE_LIB=$(SLICE_LIB_TT) $(TOP_VIEW_SETUP) $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_HANDOFF_LAYOUT)/views_tt.log)

# Timing view against full timing of the final netlist, at a few ports of
# each interface: lookup requests and responses, the five DRAM channels and
# the register port.
TOP_VIEW_CHECK_PORTS := \
	req_valid[0] core_clk req_lpn[143] core_clk rsp_ready[3] core_clk \
	req_ready[0] core_clk rsp_valid[2] core_clk rsp_ppn[127] core_clk \
	axi_arready core_clk axi_arvalid core_clk axi_araddr[39] core_clk \
	axi_rvalid core_clk axi_rdata[255] core_clk axi_rready core_clk \
	axi_awready core_clk axi_awvalid core_clk axi_awaddr[20] core_clk \
	axi_wready core_clk axi_wvalid core_clk axi_wdata[255] core_clk \
	axi_bvalid core_clk axi_bid[0] core_clk axi_bready core_clk \
	reg_req cfg_clk reg_wdata[7] cfg_clk reg_ack cfg_clk reg_rdata[5] cfg_clk
TOP_VIEW_CHECK := $(HANDOFF_LOGS)/top_views_check.txt

top-views-check: $(TOP_VIEW_CHECK)

ifdef VIEW_CHECK_PERIOD
$(TOP_VIEW_CHECK): export L2PC_CORE_PERIOD = $(VIEW_CHECK_PERIOD)
endif

$(TOP_VIEW_CHECK): $(TOP_VIEW_FILES) $(TOP_FINAL).def scripts/check_top_views.tcl scripts/check_top_views.py
	@mkdir -p $(@D)
	python3 scripts/check_top_views.py wrapper $(TOP_HANDOFF_NETLIST) l2pc_top $(HANDOFF_LOGS)/l2pc_top_view_check.v
	for corner in SS FF; do \
		if [ $$corner = SS ]; then libs='$(call cell_libs,SS) $(SLICE_LIB_SS)'; spef=slow; \
		else libs='$(call cell_libs,FF) $(SLICE_LIB_FF)'; spef=fast; fi; \
		lower=$$(echo $$corner | tr A-Z a-z); \
		L2PC_VIEW=full L2PC_CORNER=$$corner L2PC_LIBS="$$libs" L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)' \
			L2PC_NETLIST=$(TOP_HANDOFF_NETLIST) L2PC_DESIGN=l2pc_top L2PC_SPEF=$(TOP_FINAL)_$$spef.spef \
			L2PC_PORTS='$(TOP_VIEW_CHECK_PORTS)' \
			$(call layout,scripts/check_top_views.tcl,$(HANDOFF_LOGS)/top_views_full_$$lower.log); \
		L2PC_VIEW=view L2PC_CORNER=$$corner L2PC_LIBS=$(TOP_VIEWS)/l2pc_top_$$lower.lib L2PC_LEFS= \
			L2PC_NETLIST=$(HANDOFF_LOGS)/l2pc_top_view_check.v L2PC_DESIGN=l2pc_top_view_check \
			L2PC_PORTS='$(TOP_VIEW_CHECK_PORTS)' \
			$(call layout,scripts/check_top_views.tcl,$(HANDOFF_LOGS)/top_views_view_$$lower.log); \
	done
	python3 scripts/check_top_views.py compare $(HANDOFF_LOGS)/top_views_full_ss.log $(HANDOFF_LOGS)/top_views_view_ss.log \
		$(HANDOFF_LOGS)/top_views_full_ff.log $(HANDOFF_LOGS)/top_views_view_ff.log > $@ 2>&1 || { cat $@; exit 1; }
	tail -1 $@

# ---------------------------------------------------------------- constraints

# Each mode's constraints as the sign-off reads them are written out with the
# port budgets resolved on the built tree, in OpenROAD from the final DEF. The
# clock arrival helper picks the reference register nearest the mean at the
# corners loaded, and the sign-off loads one corner at a time, so every mode
# gets a file for each corner (LEVEL_MODE_CORNER.sdc), each written in a
# session of that corner alone. A file must then give the same worst slacks
# as the original at its corner and name no folder of this machine.
#
# The layout tool's own choice of reference pin differs from OpenROAD's, by
# up to 3.9 ps of setup slack in the slice's shift mode, so the files are
# written in OpenROAD, which the sign-off also times in.
check_paths = if grep -nE '/(opt|work|var|root)\b' $(1); then echo "$(1) names a path of this machine" >&2; exit 1; fi
SDC_CHECK := scripts/handoff_sdc.tcl scripts/check_handoff_sdc.py
SDC_CORNERS := ss ff tt

# project's constraints of each level and mode
SDC_ORIGINAL_l2pc_slice_func := constraints/l2pc_slice_clock.sdc constraints/l2pc_slice_func.sdc constraints/l2pc_slice_io.sdc
SDC_ORIGINAL_l2pc_slice_shift := constraints/l2pc_slice_shift.sdc constraints/l2pc_slice_io.sdc
SDC_ORIGINAL_l2pc_top_func := $(TOP_SDC)
SDC_ORIGINAL_l2pc_top_shift := $(TOP_SDC)

# final layout and corners of each level
# ASAP7 has one set of extraction rules, so TT reads the slow SPEF.
SDC_TIMING_l2pc_slice = --lefs '$(SLICE_LEFS)' --def $(SLICE_FINAL).def --logs $(HANDOFF_LOGS) \
	--corner SS '$(SLICE_LIBS)' $(SLICE_FINAL)_slow.spef --corner FF '$(SLICE_LIBS_FF)' $(SLICE_FINAL)_fast.spef \
	--corner TT '$(SLICE_LIBS_TT)' $(SLICE_FINAL)_slow.spef
SDC_TIMING_l2pc_top = --lefs '$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)' --def $(TOP_FINAL).def --logs $(HANDOFF_LOGS) \
	--corner SS '$(call cell_libs,SS) $(SLICE_LIB_SS)' $(TOP_FINAL)_slow.spef \
	--corner FF '$(call cell_libs,FF) $(SLICE_LIB_FF)' $(TOP_FINAL)_fast.spef \
	--corner TT '$(call cell_libs,TT) $(SLICE_LIB_TT)' $(TOP_FINAL)_slow.spef

# LEVEL:MODE of the files, which a check case can narrow
HANDOFF_SDC_SETS ?= l2pc_slice:func l2pc_slice:shift l2pc_top:func l2pc_top:shift
sdc_level = $(word 1,$(subst :, ,$(1)))
sdc_files = $(foreach corner,$(SDC_CORNERS),$(HANDOFF)/$(call sdc_level,$(1))/$(subst :,_,$(1))_$(corner).sdc)
HANDOFF_SDC_FILES := $(foreach set,$(HANDOFF_SDC_SETS),$(call sdc_files,$(set)))

handoff-sdc: $(HANDOFF_SDC_FILES)

# $(call write_sdc,LEVEL,MODE): the files of every corner of one mode, in one run
define write_sdc
	@mkdir -p $(HANDOFF)/$(1)
	python3 scripts/check_handoff_sdc.py --name $(1)_$(2) --sdc $(HANDOFF)/$(1)/$(1)_$(2)_{corner}.sdc \
		--original '$(SDC_ORIGINAL_$(1)_$(2))' --mode $(2) $(SDC_TIMING_$(1)) --write --threads $(THREADS)
	@for corner in $(SDC_CORNERS); do $(call check_paths,$(HANDOFF)/$(1)/$(1)_$(2)_$$corner.sdc); done
endef

$(foreach corner,$(SDC_CORNERS),$(HANDOFF)/l2pc_slice/l2pc_slice_%_$(corner).sdc): \
		$(SLICE_FINAL).odb $(SDC_ORIGINAL_l2pc_slice_func) $(SDC_ORIGINAL_l2pc_slice_shift) $(SDC_CHECK)
	$(call write_sdc,l2pc_slice,$*)

$(foreach corner,$(SDC_CORNERS),$(HANDOFF)/l2pc_top/l2pc_top_%_$(corner).sdc): \
		$(TOP_FINAL).def $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_LIB_TT) $(SDC_CHECK)
	$(call write_sdc,l2pc_top,$*)

# The hand-off files against the originals again, one corner a session, in
# sessions of their own. Registers near the mean can differ by a few
# picoseconds in the early and late arrivals of their derated clock paths, so
# a file that names another register than the sign-off's moves the port
# slacks by that much, and 5 ps is allowed.
handoff-sdc-corners: $(HANDOFF_SDC_FILES)
	@status=0; \
	$(foreach set,$(HANDOFF_SDC_SETS),python3 scripts/check_handoff_sdc.py --name $(subst :,_,$(set))_corners \
		--sdc $(HANDOFF)/$(call sdc_level,$(set))/$(subst :,_,$(set))_{corner}.sdc \
		--original '$(SDC_ORIGINAL_$(subst :,_,$(set)))' --mode $(lastword $(subst :, ,$(set))) \
		$(SDC_TIMING_$(call sdc_level,$(set))) --tolerance 5 --threads $(THREADS) || status=1;) \
	exit $$status

# ---------------------------------------------------------------- pin order

HANDOFF_PIN_LOGS := $(HANDOFF_LOGS)/l2pc_slice_pins.log $(HANDOFF_LOGS)/l2pc_top_pins.log
SLICE_PINS_FLOORPLAN ?= $(SLICE)/floorplan.def
TOP_PINS_FLOORPLAN ?= $(TOP)/1_floorplan.def

handoff-pins: $(HANDOFF_PIN_LOGS)

# Each final DEF must keep the pins where the floorplan placed them.
$(HANDOFF_LOGS)/l2pc_slice_pins.log: $(SLICE_FINAL).odb scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py l2pc_slice $(SLICE_FINAL).def $(HANDOFF)/l2pc_slice/pins \
		--reference $(SLICE_PINS_FLOORPLAN) > $@ 2>&1 || { cat $@; exit 1; }
	cat $@

$(HANDOFF_LOGS)/l2pc_top_pins.log: $(TOP_FINAL).def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py l2pc_top $(TOP_FINAL).def $(HANDOFF)/l2pc_top/pins \
		--reference $(TOP_PINS_FLOORPLAN) > $@ 2>&1 || { cat $@; exit 1; }
	cat $@

# ---------------------------------------------------------------- scan shift views

# Timing views of each level in scan shift, with test_mode high, scan_en
# timed as a tester input and the mode's own constraints, written like the functional views: one
# corner a session and without the port drive. The top's read the slice's
# shift views, because a functional view has test_mode low and times the
# reset pin into the synchronizer only. Only the grade hands them off.
SHIFT_CORNERS := SS FF TT
SLICE_SHIFT_VIEWS := $(foreach corner,ss ff tt,$(SLICE_HANDOFF_LAYOUT)/views/l2pc_slice_shift_$(corner).lib)
TOP_SHIFT_VIEWS := $(foreach corner,ss ff tt,$(TOP_VIEWS)/l2pc_top_shift_$(corner).lib)
# a corner's files in the recipes' loops, which set corner and lower
SLICE_SHIFT_LIB = $(SLICE_HANDOFF_LAYOUT)/views/l2pc_slice_shift_$${lower}.lib
SLICE_SHIFT_FULL_LIBS = $(call cell_libs,$${corner}) $(call macro_libs,$(SLICE_MACROS))
TOP_SHIFT_FULL_LIBS = $(call cell_libs,$${corner}) $(SLICE_SHIFT_LIB)

shift-views: $(SLICE_SHIFT_VIEWS) $(TOP_SHIFT_VIEWS)

# ASAP7 has one set of extraction rules, so the slow SPEF serves TT too.
$(SLICE_SHIFT_VIEWS) &: $(SLICE_FINAL).odb $(SDC_ORIGINAL_l2pc_slice_shift) scripts/shift_view.tcl
	@mkdir -p $(HANDOFF_LOGS)
	for corner in $(SHIFT_CORNERS); do \
		lower=$$(echo $$corner | tr A-Z a-z); spef=$$([ $$corner = FF ] && echo fast || echo slow); \
		L2PC_CORNER=$$corner L2PC_LEFS='$(SLICE_LEFS)' \
		L2PC_LIBS="$(SLICE_SHIFT_FULL_LIBS)" \
		L2PC_DB=$(SLICE_FINAL).odb L2PC_SDC='$(SDC_ORIGINAL_l2pc_slice_shift)' L2PC_SPEF=$(SLICE_FINAL)_$$spef.spef \
		L2PC_PLATFORM=$(PLATFORM) L2PC_CELL=l2pc_slice L2PC_VIEW_FILE=$(SLICE_SHIFT_LIB) \
			$(call layout,scripts/shift_view.tcl,$(HANDOFF_LOGS)/shift_view_slice_$${lower}.log); \
	done

$(TOP_SHIFT_VIEWS) &: $(TOP_FINAL).def $(TOP_SDC) $(SLICE_LEF) $(SLICE_SHIFT_VIEWS) scripts/shift_view.tcl
	@mkdir -p $(HANDOFF_LOGS) $(TOP_VIEWS)
	for corner in $(SHIFT_CORNERS); do \
		lower=$$(echo $$corner | tr A-Z a-z); spef=$$([ $$corner = FF ] && echo fast || echo slow); \
		L2PC_CORNER=$$corner L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)' \
		L2PC_LIBS="$(TOP_SHIFT_FULL_LIBS)" \
		L2PC_DB=$(TOP_FINAL).odb L2PC_SDC='$(TOP_SDC)' L2PC_SPEF=$(TOP_FINAL)_$$spef.spef \
		L2PC_PLATFORM=$(PLATFORM) L2PC_CELL=l2pc_top L2PC_VIEW_FILE=$(TOP_VIEWS)/l2pc_top_shift_$${lower}.lib \
			$(call layout,scripts/shift_view.tcl,$(HANDOFF_LOGS)/shift_view_top_$${lower}.log); \
	done

# Shift views against full timing of each final netlist in shift, at the
# scan ports and a few functional ports of each level, at SS and FF. The two
# levels are compared apart, since both have scan_in[0]. The slice's reset
# is where its shift view differs from the functional one, through the
# test_mode bypass. The top's resets are left out, because their arcs come
# from the reset bound (set_max_delay), which the full timing here does not set.
SLICE_SHIFT_CHECK_PORTS := core_rst_n core_clk scan_en core_clk \
	scan_in[0] core_clk scan_in[3] core_clk scan_out[0] core_clk scan_out[3] core_clk \
	req_valid core_clk mem_fill_id[0] core_clk rsp_valid core_clk mem_rd_line[32] core_clk
TOP_SHIFT_CHECK_PORTS := scan_en core_clk \
	scan_in[0] core_clk scan_in[31] core_clk scan_in[34] core_clk scan_in[35] cfg_clk \
	scan_out[0] core_clk scan_out[31] core_clk scan_out[34] core_clk scan_out[35] cfg_clk \
	req_valid[0] core_clk rsp_valid[2] core_clk axi_arvalid core_clk reg_req cfg_clk reg_ack cfg_clk
SHIFT_VIEW_CHECK := $(HANDOFF_LOGS)/shift_views_check.txt

shift-views-check: $(SHIFT_VIEW_CHECK)

# $(call shift_timing,LEVEL,VIEW,LIBS,LEFS,NETLIST,DESIGN,SPEF,PORTS): one corner's figures
shift_timing = L2PC_MODE=shift L2PC_VIEW=$(2) L2PC_CORNER=$$corner L2PC_LIBS="$(3)" L2PC_LEFS='$(4)' \
	L2PC_NETLIST=$(5) L2PC_DESIGN=$(6) L2PC_SPEF=$(7) L2PC_PORTS='$(8)' \
	$(call layout,scripts/check_top_views.tcl,$(HANDOFF_LOGS)/shift_views_$(2)_$(1)_$${lower}.log)
SLICE_SHIFT_WRAPPER := $(HANDOFF_LOGS)/l2pc_slice_view_check.v
TOP_SHIFT_WRAPPER := $(HANDOFF_LOGS)/l2pc_top_view_check.v
shift_logs = $(foreach corner,ss ff,$(foreach view,full view,$(HANDOFF_LOGS)/shift_views_$(view)_$(1)_$(corner).log))

$(SHIFT_VIEW_CHECK): $(SLICE_SHIFT_VIEWS) $(TOP_SHIFT_VIEWS) scripts/check_top_views.tcl scripts/check_top_views.py
	@mkdir -p $(@D)
	python3 scripts/check_top_views.py wrapper $(SLICE_HANDOFF_NETLIST) l2pc_slice $(SLICE_SHIFT_WRAPPER)
	python3 scripts/check_top_views.py wrapper $(TOP_HANDOFF_NETLIST) l2pc_top $(TOP_SHIFT_WRAPPER)
	for corner in SS FF; do \
		lower=$$(echo $$corner | tr A-Z a-z); spef=$$([ $$corner = FF ] && echo fast || echo slow); \
		$(call shift_timing,slice,full,$(SLICE_SHIFT_FULL_LIBS),$(SLICE_LEFS),$(SLICE_HANDOFF_NETLIST),l2pc_slice,$(SLICE_FINAL)_$$spef.spef,$(SLICE_SHIFT_CHECK_PORTS)); \
		$(call shift_timing,slice,view,$(SLICE_SHIFT_LIB),,$(SLICE_SHIFT_WRAPPER),l2pc_slice_view_check,,$(SLICE_SHIFT_CHECK_PORTS)); \
		$(call shift_timing,top,full,$(TOP_SHIFT_FULL_LIBS),$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF),$(TOP_HANDOFF_NETLIST),l2pc_top,$(TOP_FINAL)_$$spef.spef,$(TOP_SHIFT_CHECK_PORTS)); \
		$(call shift_timing,top,view,$(TOP_VIEWS)/l2pc_top_shift_$${lower}.lib,,$(TOP_SHIFT_WRAPPER),l2pc_top_view_check,,$(TOP_SHIFT_CHECK_PORTS)); \
	done
	@status=0; \
	python3 scripts/check_top_views.py compare $(call shift_logs,slice) > $@ 2>&1 || status=1; \
	python3 scripts/check_top_views.py compare $(call shift_logs,top) >> $@ 2>&1 || status=1; \
	cat $@; exit $$status

# ---------------------------------------------------------------- views and manifest

# make target, hand-off file and the flow's file it is copied from
HANDOFF_COPIES := \
	slice-gds:l2pc_slice/l2pc_slice.gds:$(SLICE_FINAL).gds \
	slice-views:l2pc_slice/l2pc_slice.lef:$(SLICE_VIEWS)/l2pc_slice.lef \
	slice-views:l2pc_slice/l2pc_slice_ss.lib:$(SLICE_VIEWS)/l2pc_slice_ss.lib \
	slice-views:l2pc_slice/l2pc_slice_ff.lib:$(SLICE_VIEWS)/l2pc_slice_ff.lib \
	slice-views:l2pc_slice/l2pc_slice_tt.lib:$(SLICE_VIEWS)/l2pc_slice_tt.lib \
	slice-final:l2pc_slice/l2pc_slice.v:$(SLICE_HANDOFF_NETLIST) \
	slice-final:l2pc_slice/l2pc_slice_slow.spef:$(SLICE_FINAL)_slow.spef \
	slice-final:l2pc_slice/l2pc_slice_fast.spef:$(SLICE_FINAL)_fast.spef \
	top-final:l2pc_top/l2pc_top.gds:$(TOP_FINAL).gds \
	top-views:l2pc_top/l2pc_top.lef:$(TOP_VIEWS)/l2pc_top.lef \
	top-views:l2pc_top/l2pc_top_ss.lib:$(TOP_VIEWS)/l2pc_top_ss.lib \
	top-views:l2pc_top/l2pc_top_ff.lib:$(TOP_VIEWS)/l2pc_top_ff.lib \
	top-views:l2pc_top/l2pc_top_tt.lib:$(TOP_VIEWS)/l2pc_top_tt.lib \
	top-final:l2pc_top/l2pc_top.v:$(TOP_HANDOFF_NETLIST) \
	top-final:l2pc_top/l2pc_top_slow.spef:$(TOP_FINAL)_slow.spef \
	top-final:l2pc_top/l2pc_top_fast.spef:$(TOP_FINAL)_fast.spef
ifdef HANDOFF_SHIFT_VIEWS
HANDOFF_COPIES += \
	$(foreach corner,ss ff tt,shift-views:l2pc_slice/l2pc_slice_shift_$(corner).lib:$(SLICE_HANDOFF_LAYOUT)/views/l2pc_slice_shift_$(corner).lib) \
	$(foreach corner,ss ff tt,shift-views:l2pc_top/l2pc_top_shift_$(corner).lib:$(TOP_VIEWS)/l2pc_top_shift_$(corner).lib)
HANDOFF_CHECKS := $(SHIFT_VIEW_CHECK)
endif

# The manifest names the targets of the flow that built each file, which
# HANDOFF_TARGET_NAMES maps (TARGET:NAME) where another flow builds them.
manifest_target = $(or $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_TARGET_NAMES))),$(1))
copy_target = $(call manifest_target,$(word 1,$(subst :, ,$(1))))
copy_file = $(HANDOFF)/$(word 2,$(subst :, ,$(1)))
copy_source = $(word 3,$(subst :, ,$(1)))

define handoff_copy
$(call copy_file,$(1)): $(call copy_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

# The manifest is written on every run, so that it names the commit at hand.
handoff-views: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: FORCE $(foreach entry,$(HANDOFF_COPIES),$(call copy_file,$(entry))) \
		$(HANDOFF_SDC_FILES) $(HANDOFF_PIN_LOGS) $(TOP_VIEW_CHECK) $(HANDOFF_CHECKS) scripts/write_manifest.py
	python3 scripts/write_manifest.py $(HANDOFF) \
		$(foreach entry,$(HANDOFF_COPIES),$(call copy_target,$(entry)):$(word 2,$(subst :, ,$(entry)))) \
		$(patsubst $(HANDOFF)/%,$(call manifest_target,handoff-sdc):%,$(HANDOFF_SDC_FILES)) \
		$$(cd $(HANDOFF) && ls l2pc_*/pins/*.csv | sed 's/^/$(call manifest_target,handoff-pins):/')
