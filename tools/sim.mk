# Four-state simulation of the testbench, for the reset check in tb/bench.mk
SIM_FOUR_STATE = $(SIM) sim --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# ---------------------------------------------------------------- bench runs

# Every run of a design description's bench, or those named in BENCH_RUNS,
# in a simulator run of its own. Each prints its verdict and FIGURE lines,
# and the target fails if any run does.
BENCH_DESIGN ?= designs/l2pc_top.json
BENCH_DIR ?= build/bench/$(basename $(notdir $(BENCH_DESIGN)))
BENCH_MODELS := models/fakeram7_256x32.sv models/fakeram7_64x256.sv models/fakeregfile_64x64.sv tb/l2pc_kit_models.sv
bench_field = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(BENCH_DESIGN) 2>/dev/null)
BENCH_RUNS ?= $(call bench_field,*[entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]])
BENCH_PERIOD = $(call bench_field,design["clocks"][0]["period_ns"])

.PHONY: bench-runs

bench-runs:
	@test -n '$(BENCH_RUNS)' -a -n '$(BENCH_PERIOD)' || { echo "bench runs: no runs or no clock in $(BENCH_DESIGN) FAIL"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		print("\n".join(design["files"] + sys.argv[2:] + design["bench"]["files"]))' \
		$(BENCH_DESIGN) $(BENCH_MODELS) > $(BENCH_DIR)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		if $(SIM) sim -f $(BENCH_DIR)/files.f --top l2pc_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS) \
			+test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && tail -1 $$log | grep -q '^BENCH PASS'; then \
			verdict=PASS; \
		else \
			verdict=FAIL; status=1; \
		fi; \
		echo "bench $$run: $$verdict $$(grep '^FIGURE' $$log | cut -d' ' -f2- | paste -sd ' ' -) (log $$log)"; \
		[ $$verdict = PASS ] || grep -m 3 'cycle [0-9]*: ' $$log; \
	done; \
	exit $$status
