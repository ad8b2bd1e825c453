# Hand-off views of both levels for chip integration (make handoff)

HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs

.PHONY: handoff handoff-views top-views top-views-check handoff-sdc handoff-sdc-corners handoff-pins

# Each level's flow runs in a make of its own, as for make signoff, because
# the top reads the slice's views and GDS only if they exist when its make starts.
handoff:
	$(MAKE) slice-final slice-gds slice-views
	$(MAKE) top-final
	$(MAKE) handoff-views

# ---------------------------------------------------------------- top views

TOP_VIEWS := $(TOP)/views
SLICE_LIB_TT := $(SLICE_VIEWS)/l2pc_slice_tt.lib
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,l2pc_top.lef l2pc_top_ss.lib l2pc_top_ff.lib l2pc_top_tt.lib)

top-views: $(TOP_VIEW_FILES)

# abstract and timing views, one session a corner
$(TOP_VIEW_FILES) &: $(TOP)/6_final.def $(TOP_FLOW)/views.tcl $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_LIB_TT)
	L2PC_VIEW_CORNER=SS SLICE_LIB=$(SLICE_LIB_SS) TOP_VIEWS=$(TOP_VIEWS) $(call layout,$(TOP_FLOW)/views.tcl,$(TOP)/views_ss.log)
	L2PC_VIEW_CORNER=FF SLICE_LIB=$(SLICE_LIB_FF) TOP_VIEWS=$(TOP_VIEWS) $(call layout,$(TOP_FLOW)/views.tcl,$(TOP)/views_ff.log)
	L2PC_VIEW_CORNER=TT SLICE_LIB=$(SLICE_LIB_TT) TOP_VIEWS=$(TOP_VIEWS) $(call layout,$(TOP_FLOW)/views.tcl,$(TOP)/views_tt.log)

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

$(TOP_VIEW_CHECK): $(TOP_VIEW_FILES) $(TOP)/6_final.def scripts/check_top_views.tcl scripts/check_top_views.py
	@mkdir -p $(@D)
	python3 scripts/check_top_views.py wrapper $(TOP)/6_final.v l2pc_top $(HANDOFF_LOGS)/l2pc_top_view_check.v
	for corner in SS FF; do \
		if [ $$corner = SS ]; then libs='$(call cell_libs,SS) $(SLICE_LIB_SS)'; spef=slow; \
		else libs='$(call cell_libs,FF) $(SLICE_LIB_FF)'; spef=fast; fi; \
		lower=$$(echo $$corner | tr A-Z a-z); \
		L2PC_VIEW=full L2PC_CORNER=$$corner L2PC_LIBS="$$libs" L2PC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)' \
			L2PC_NETLIST=$(TOP)/6_final.v L2PC_DESIGN=l2pc_top L2PC_SPEF=$(TOP)/6_final_$$spef.spef \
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
# port budgets resolved on the built tree, both corners loaded, in OpenROAD
# from the final DEF. The hand-off file must then give the same worst slacks
# there and name no folder of this machine.
#
# The layout tool's own choice of reference pin differs from OpenROAD's, by
# up to 3.9 ps of setup slack in the slice's shift mode, so the files are
# written in OpenROAD, which the sign-off also times in.
check_paths = if grep -nE '/(opt|work|var|root)\b' $(1); then echo "$(1) names a path of this machine" >&2; exit 1; fi
SDC_CHECK := scripts/handoff_sdc.tcl scripts/check_handoff_sdc.py

SLICE_SDC_func := constraints/l2pc_slice_clock.sdc constraints/l2pc_slice_func.sdc constraints/l2pc_slice_io.sdc
SLICE_SDC_shift := constraints/l2pc_slice_shift.sdc constraints/l2pc_slice_io.sdc
SLICE_SDC_TIMING := --lefs '$(SLICE_LEFS)' --def $(SLICE)/final.def --logs $(HANDOFF_LOGS) \
	--corner SS '$(SLICE_LIBS)' $(SLICE)/final_slow.spef --corner FF '$(SLICE_LIBS_FF)' $(SLICE)/final_fast.spef
TOP_SDC_TIMING := --lefs '$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)' --def $(TOP)/6_final.def --logs $(HANDOFF_LOGS) \
	--corner SS '$(call cell_libs,SS) $(SLICE_LIB_SS)' $(TOP)/6_final_slow.spef \
	--corner FF '$(call cell_libs,FF) $(SLICE_LIB_FF)' $(TOP)/6_final_fast.spef
HANDOFF_SDC_FILES := $(foreach mode,func shift,$(HANDOFF)/l2pc_slice/l2pc_slice_$(mode).sdc $(HANDOFF)/l2pc_top/l2pc_top_$(mode).sdc)

handoff-sdc: $(HANDOFF_SDC_FILES)

$(HANDOFF)/l2pc_slice/l2pc_slice_%.sdc: $(SLICE)/final.odb $(SLICE_SDC_func) $(SLICE_SDC_shift) $(SDC_CHECK)
	@mkdir -p $(@D)
	python3 scripts/check_handoff_sdc.py --name l2pc_slice_$* --sdc $@ --original '$(SLICE_SDC_$*)' --mode $* \
		$(SLICE_SDC_TIMING) --write --threads $(THREADS)
	@$(call check_paths,$@)

$(HANDOFF)/l2pc_top/l2pc_top_%.sdc: $(TOP)/6_final.def $(TOP_SDC) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SDC_CHECK)
	@mkdir -p $(@D)
	python3 scripts/check_handoff_sdc.py --name l2pc_top_$* --sdc $@ --original $(TOP_SDC) --mode $* \
		$(TOP_SDC_TIMING) --write --threads $(THREADS)
	@$(call check_paths,$@)

# The hand-off files against the originals one corner a session, as the
# sign-off reads them (not part of make handoff). The sign-off then picks a
# reference pin for each corner alone, where the hand-off names one for both.
# Pins as near the mean differ by a few picoseconds in the early and late
# arrivals of their derated clock paths, so the slack may move by that much.
handoff-sdc-corners: $(HANDOFF_SDC_FILES)
	status=0; \
	for mode in func shift; do \
		python3 scripts/check_handoff_sdc.py --name l2pc_slice_$${mode}_corners --sdc $(HANDOFF)/l2pc_slice/l2pc_slice_$$mode.sdc \
			--original "$$(if [ $$mode = func ]; then echo '$(SLICE_SDC_func)'; else echo '$(SLICE_SDC_shift)'; fi)" \
			--mode $$mode $(SLICE_SDC_TIMING) --tolerance 5 || status=1; \
		python3 scripts/check_handoff_sdc.py --name l2pc_top_$${mode}_corners --sdc $(HANDOFF)/l2pc_top/l2pc_top_$$mode.sdc \
			--original $(TOP_SDC) --mode $$mode $(TOP_SDC_TIMING) --tolerance 5 || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- pin order

HANDOFF_PIN_LOGS := $(HANDOFF_LOGS)/l2pc_slice_pins.log $(HANDOFF_LOGS)/l2pc_top_pins.log

handoff-pins: $(HANDOFF_PIN_LOGS)

# Each final DEF must keep the pins where the floorplan placed them.
$(HANDOFF_LOGS)/l2pc_slice_pins.log: $(SLICE)/final.odb scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py l2pc_slice $(SLICE)/final.def $(HANDOFF)/l2pc_slice/pins \
		--reference $(SLICE)/floorplan.def > $@ 2>&1 || { cat $@; exit 1; }
	cat $@

$(HANDOFF_LOGS)/l2pc_top_pins.log: $(TOP)/6_final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py l2pc_top $(TOP)/6_final.def $(HANDOFF)/l2pc_top/pins \
		--reference $(TOP)/1_floorplan.def > $@ 2>&1 || { cat $@; exit 1; }
	cat $@

# ---------------------------------------------------------------- views and manifest

# make target, hand-off file and the flow's file it is copied from
HANDOFF_COPIES := \
	slice-gds:l2pc_slice/l2pc_slice.gds:$(SLICE)/final.gds \
	slice-views:l2pc_slice/l2pc_slice.lef:$(SLICE)/views/l2pc_slice.lef \
	slice-views:l2pc_slice/l2pc_slice_ss.lib:$(SLICE)/views/l2pc_slice_ss.lib \
	slice-views:l2pc_slice/l2pc_slice_ff.lib:$(SLICE)/views/l2pc_slice_ff.lib \
	slice-views:l2pc_slice/l2pc_slice_tt.lib:$(SLICE)/views/l2pc_slice_tt.lib \
	slice-final:l2pc_slice/l2pc_slice.v:$(SLICE)/final.v \
	slice-final:l2pc_slice/l2pc_slice_slow.spef:$(SLICE)/final_slow.spef \
	slice-final:l2pc_slice/l2pc_slice_fast.spef:$(SLICE)/final_fast.spef \
	top-final:l2pc_top/l2pc_top.gds:$(TOP)/6_final.gds \
	top-views:l2pc_top/l2pc_top.lef:$(TOP_VIEWS)/l2pc_top.lef \
	top-views:l2pc_top/l2pc_top_ss.lib:$(TOP_VIEWS)/l2pc_top_ss.lib \
	top-views:l2pc_top/l2pc_top_ff.lib:$(TOP_VIEWS)/l2pc_top_ff.lib \
	top-views:l2pc_top/l2pc_top_tt.lib:$(TOP_VIEWS)/l2pc_top_tt.lib \
	top-final:l2pc_top/l2pc_top.v:$(TOP)/6_final.v \
	top-final:l2pc_top/l2pc_top_slow.spef:$(TOP)/6_final_slow.spef \
	top-final:l2pc_top/l2pc_top_fast.spef:$(TOP)/6_final_fast.spef

copy_target = $(word 1,$(subst :, ,$(1)))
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
		$(HANDOFF_SDC_FILES) $(HANDOFF_PIN_LOGS) $(TOP_VIEW_CHECK) scripts/write_manifest.py
	python3 scripts/write_manifest.py $(HANDOFF) \
		$(foreach entry,$(HANDOFF_COPIES),$(call copy_target,$(entry)):$(word 2,$(subst :, ,$(entry)))) \
		$(patsubst $(HANDOFF)/%,handoff-sdc:%,$(HANDOFF_SDC_FILES)) \
		$$(cd $(HANDOFF) && ls l2pc_*/pins/*.csv | sed 's/^/handoff-pins:/')
