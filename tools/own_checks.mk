# Flat timing across both levels, and the hit latency on the final netlists

.PHONY: flat-timing netlist-latency

# ---------------------------------------------------------------- flat timing

FLAT_DIR := build/flat
FLAT_CORNERS := slow typical fast
FLAT_MODES := func shift

# CORNER stands for slow or fast. ASAP7 has one set of extraction rules, so
# the typical corner reads the slow SPEF.
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/6_final_CORNER.spef
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_SLICE_SPEF ?= $(SLICE)/final_CORNER.spef
FLAT_SDC ?= $(TOP_SDC)

# One session of the layout tool for each corner and mode. All six run even
# when one fails, so that every line is printed.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
		case $$corner in slow) libs='$(SLICE_LIBS)';; typical) libs='$(SLICE_LIBS_TT)';; *) libs='$(SLICE_LIBS_FF)';; esac; \
		spef=$$corner; [ $$corner = typical ] && spef=slow; \
		for mode in $(FLAT_MODES); do \
			log=$(FLAT_DIR)/$${corner}_$$mode.log; \
			L2PC_CORNER=$$corner L2PC_MODE=$$mode L2PC_LIBS="$$libs" L2PC_LEFS='$(SLICE_LEFS)' \
			L2PC_SDC=$(FLAT_SDC) L2PC_REPORT=$(FLAT_DIR)/$${corner}_$$mode.rpt \
			L2PC_TOP_NETLIST=$(FLAT_TOP_NETLIST) L2PC_TOP_SPEF=$(subst CORNER,$$spef,$(FLAT_TOP_SPEF)) \
			L2PC_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) L2PC_SLICE_SPEF=$(subst CORNER,$$spef,$(FLAT_SLICE_SPEF)) \
			$(PNR) -exit -no_init -no_splash -threads $(THREADS) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
			grep '^flat ' $$log || { grep -m 3 'ERROR' $$log; echo "flat $$corner $$mode: no result (log $$log) FAIL"; status=1; }; \
		done; \
	done; \
	exit $$status

# ---------------------------------------------------------------- hit latency

# The testbench's sustained workload on the top's final netlist with the
# slice's final netlist in all eight places, the kit's cell models and the
# memory models, from X and without timing. Its own port wiring holds
# scan_en, test_mode and scan_in at 0. LATENCY_SIM_ARGS adds plusargs and
# files to the simulator's command line (the 1.2 GHz grade's period).
LATENCY_DIR := build/netlist_sim
LATENCY_TOP_NETLIST ?= $(TOP)/6_final.v
LATENCY_SLICE_NETLIST ?= $(SLICE)/final.v
LATENCY_LIMITS ?= signoff/l2pc_top.limits.toml
HIT_LATENCY_LIMIT := $(shell python3 -c 'import sys, tomllib; \
	print(*[goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] \
	if goal.get("figure") == "bench_hit_latency_cycles"])' $(LATENCY_LIMITS) 2>/dev/null)

netlist-latency:
	@test -n '$(HIT_LATENCY_LIMIT)' || { echo "netlist latency: no hit latency limit in $(LATENCY_LIMITS) FAIL"; exit 1; }
	@rm -rf $(LATENCY_DIR)
	@tclsh scripts/netlist_bench.tcl $(LATENCY_DIR) $(LATENCY_TOP_NETLIST) $(LATENCY_SLICE_NETLIST)
	@cd $(LATENCY_DIR) && start=$$(date +%s) && \
		{ $(SIM) sim -f files.f --top l2pc_tb -nospecify --timescale-override 1ns/1ps --threads $(THREADS) \
			+test=workload$(if $(LATENCY_SIM_ARGS), $(LATENCY_SIM_ARGS)) > sim.log 2>&1; status=$$?; }; \
		grep -E '^(FIGURE hit_latency_cycles|BENCH )' sim.log || tail -5 sim.log; \
		echo "netlist latency: exit $$status after $$(( $$(date +%s) - start )) s"; \
		latency=$$(sed -n 's/^FIGURE hit_latency_cycles \([0-9]*\)$$/\1/p' sim.log); \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' sim.log && [ -n "$$latency" ] && [ $$latency -le $(HIT_LATENCY_LIMIT) ]; then \
			echo "netlist latency: $$latency cycles, at most $(HIT_LATENCY_LIMIT) PASS"; \
		else \
			echo "netlist latency: $${latency:-no figure} cycles, at most $(HIT_LATENCY_LIMIT) (log $(LATENCY_DIR)/sim.log) FAIL"; exit 1; \
		fi
