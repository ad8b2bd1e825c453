# Equivalence of each level's final netlist with its RTL, and the scan shift simulation

.PHONY: slice-equivalence top-equivalence slice-scan-sim top-scan-sim

EQCHECK_WALL_S ?= 900

# The checker refuses paths through a symbolic link, and build is one.
BUILD_REAL := $(shell realpath -m build)
EQCHECK_DIR := $(BUILD_REAL)/eqcheck
SCAN_SIM_DIR := $(BUILD_REAL)/scan_shift

# What each check reads, named in full so that a later synthesis run can't
# change it. Release 1.1 gives its own netlists, RTL and chains.
SLICE_EQUIV_TOP ?= l2pc_slice
SLICE_EQUIV_RTL ?= $(SLICE_RTL)
SLICE_EQUIV_NETLIST ?= $(SLICE)/final.v
TOP_EQUIV_TOP ?= l2pc_top
TOP_EQUIV_RTL ?= $(TOP_RTL)
TOP_EQUIV_NETLIST ?= $(TOP)/6_final.v

# Stages of the synthesis run that the top's layout started from. Without them
# the checker found no register relation for the layout's netlists, whose scan
# flops hold the complement of each RTL register, within 900 s.
TOP_EQUIV_STAGES ?= $(TOP)/synth/stages

# scan shift, with NETLIST:COPIES for each partition under the top
SLICE_SCAN_TOP ?= l2pc_slice
SLICE_SCAN_NETLIST ?= $(SLICE)/final.v
SLICE_SCAN_CHAINS ?= 4
TOP_SCAN_TOP ?= l2pc_top
TOP_SCAN_NETLIST ?= $(TOP)/6_final.v
TOP_SCAN_PARTITIONS ?= $(SLICE_SCAN_NETLIST):8
TOP_SCAN_CHAINS ?= 36

# $(call equivalence,TOP,RTL,BLACKBOXES,LIBS,CLOCKS,NETLIST,DIR,STAGES)
define equivalence
	@test -f '$(6)' || { echo "$(1): no netlist $(6); run the flow first"; exit 1; }
	@rm -rf $(7)
	@mkdir -p $(7)/ref $(7)/netlist
	@echo "$(1): reference from the RTL, netlist copy without scan outputs"
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(3)) --remove-port scan_out \
		--findings $(7)/ref/findings.txt --threads $(THREADS) -o $(7)/ref/$(1).v $(2) > $(7)/ref.log 2>&1 \
		|| { tail -20 $(7)/ref.log; exit 1; }
	@tclsh tools/eqcheck_netlist.tcl $(6) $(7)/netlist/$(1).v scan_out
	$(if $(8),$(call stage_hints,$(1),$(8),$(7)))
	@tclsh tools/eqcheck_job.tcl $(7)/job.yaml $(1) '$(5)' '$(4)' $(EQCHECK_WALL_S) $(THREADS) $(if $(8),stages)
	@echo "$(1): $(EQUIV) on $(6), $(THREADS) threads, at most $(EQCHECK_WALL_S) s"
	@newer=$$(find $(2) -newer $(6)); test -z "$$newer" || echo "$(1): note: RTL newer than the netlist:" $$newer
	@cd $(7) && start=$$(date +%s) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; } ; \
		grep -o 'Verdict: .*' run.log | cut -c1-400; \
		echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

# $(call stage_hints,TOP,STAGES,DIR): synthesis stages as hints, beside the job
# The checker reads each stage file on its own and leaves the whole ladder out
# where a black box is defined nowhere, so every stage file gets the boxes'
# port declarations of the reference appended.
define stage_hints
@test -f $(2)/ladder.txt || { echo "$(1): no synthesis stages in $(2)"; exit 1; }
	@cp -r $(2) $(3)/stages
	@for stage in $$(awk '$$1 == "stage" {print $$3}' $(3)/stages/ladder.txt); do \
		cat $(3)/ref/$(1).v.boxes >> $(3)/stages/$$stage; done
endef

slice-equivalence:
	$(call equivalence,$(SLICE_EQUIV_TOP),$(SLICE_EQUIV_RTL),,$(SLICE_LIBS),core_clk,$(SLICE_EQUIV_NETLIST),$(EQCHECK_DIR)/l2pc_slice)

top-equivalence:
	$(call equivalence,$(TOP_EQUIV_TOP),$(TOP_EQUIV_RTL),l2pc_slice,$(call cell_libs,SS),core_clk cfg_clk,$(TOP_EQUIV_NETLIST),$(EQCHECK_DIR)/l2pc_top,$(TOP_EQUIV_STAGES))

# $(call scan_shift,TOP,CHAINS,NETLISTS,DIR): the top's netlist first, then NETLIST:COPIES of its partitions
define scan_shift
	@for netlist in $(foreach item,$(3),$(firstword $(subst :, ,$(item)))); do \
		test -f $$netlist || { echo "$(1): no netlist $$netlist; run the flow first"; exit 1; }; done
	@rm -rf $(4)
	@tclsh scripts/scan_shift.tcl $(4) $(1) $(2) $(3)
	@cd $(4) && start=$$(date +%s) && \
		{ $(SIM) sim -f files.f --top scan_shift_tb -nospecify --threads $(THREADS) > sim.log 2>&1; status=$$?; } ; \
		grep -E '^(chain|scan shift|ERROR)' sim.log || tail -20 sim.log; \
		echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

slice-scan-sim:
	$(call scan_shift,$(SLICE_SCAN_TOP),$(SLICE_SCAN_CHAINS),$(SLICE_SCAN_NETLIST),$(SCAN_SIM_DIR)/l2pc_slice)

top-scan-sim:
	$(call scan_shift,$(TOP_SCAN_TOP),$(TOP_SCAN_CHAINS),$(TOP_SCAN_NETLIST) $(TOP_SCAN_PARTITIONS),$(SCAN_SIM_DIR)/l2pc_top)
