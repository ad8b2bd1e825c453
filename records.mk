# Records of a finished build: layout pictures, cell census and worst paths
#
# The targets name no file of the flow as a prerequisite, because make would
# then rebuild the layout (the slice's views hang off its final database).
# They read the final layouts and sign-off runs as they stand, every time, and
# the scripts fail on a missing input.

RECORDS := build/records
RECORD_SIGNOFF ?= build/signoff
RECORD_SLICE_DEF ?= $(SLICE)/final.def
RECORD_SLICE_NETLIST ?= $(SLICE)/final.v
RECORD_TOP_DEF ?= $(TOP)/6_final.def
RECORD_TOP_NETLIST ?= $(TOP)/6_final.v
RECORD_TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF)
RECORD_SUFFIX ?=

# release 1.1: the same records from the ECO's layouts and sign-off runs
.PHONY: records-eco
records-eco: eco-paths
	$(MAKE) records RECORDS=build/records_eco RECORD_SUFFIX=_eco RECORD_SLICE_DEF=$(ECO_SLICE)/final.def \
		RECORD_SLICE_NETLIST=$(ECO_SLICE)/final.v RECORD_TOP_LEFS='$(TECH_LEF) $(CELL_LEFS) $(ECO_SLICE_LEF)'

.PHONY: records pictures cell-census worst-paths

records: pictures cell-census worst-paths

# pictures
pictures:
	@mkdir -p $(RECORDS)
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(RECORD_SLICE_DEF) -rd lefs='$(SLICE_LEFS)' \
		-rd title=l2pc_slice -rd image=$(RECORDS)/l2pc_slice_layout.png \
		-rd small_image=$(RECORDS)/l2pc_slice_layout_small.png > $(RECORDS)/l2pc_slice_layout.log 2>&1 \
		|| { grep -v '^Warning' $(RECORDS)/l2pc_slice_layout.log | tail -20; exit 1; }
	@grep '^layout_picture:' $(RECORDS)/l2pc_slice_layout.log
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(RECORD_TOP_DEF) -rd lefs='$(RECORD_TOP_LEFS)' \
		-rd title=l2pc_top -rd gap_label=spine -rd image=$(RECORDS)/l2pc_top_layout.png \
		-rd small_image=$(RECORDS)/l2pc_top_layout_small.png > $(RECORDS)/l2pc_top_layout.log 2>&1 \
		|| { grep -v '^Warning' $(RECORDS)/l2pc_top_layout.log | tail -20; exit 1; }
	@grep '^layout_picture:' $(RECORDS)/l2pc_top_layout.log

# cell census: both levels and the whole design
cell-census:
	@mkdir -p $(RECORDS)
	python3 scripts/cell_census.py --lef $(sort $(SLICE_LEFS) $(RECORD_TOP_LEFS)) \
		--level l2pc_slice $(RECORD_SLICE_DEF) $(RECORD_SLICE_NETLIST) \
		--level l2pc_top $(RECORD_TOP_DEF) $(RECORD_TOP_NETLIST) --out $(RECORDS)/cell_census.rst

# worst paths of each sign-off run
worst-paths:
	@mkdir -p $(RECORDS)
	python3 scripts/worst_paths.py $(RECORD_SIGNOFF)/l2pc_slice$(RECORD_SUFFIX) l2pc_slice$(RECORD_SUFFIX) \
		--out $(RECORDS)/l2pc_slice$(RECORD_SUFFIX)_paths.rst
	python3 scripts/worst_paths.py $(RECORD_SIGNOFF)/l2pc_top$(RECORD_SUFFIX) l2pc_top$(RECORD_SUFFIX) \
		--out $(RECORDS)/l2pc_top$(RECORD_SUFFIX)_paths.rst
