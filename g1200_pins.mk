# Release 1.2: the grade's top against 1.1's outline and pins, and each level's hold cells
#
# The targets name no file of the flow as a prerequisite, so that they never
# start a layout run. The scripts fail on a missing DEF.

TOP_PINS_REFERENCE := signoff/l2pc_top_eco.pins
# 1.1's top layout, which is 1.0's
RELEASE_11_TOP_DEF := build/top_flow/6_final.def

.PHONY: g1200-top-pins-reference g1200-top-pins g1200-hold-cells

g1200-top-pins-reference:
	python3 scripts/check_top_pins.py $(TOP_PINS_REFERENCE) $(RELEASE_11_TOP_DEF) \
		--write 'make g1200-top-pins-reference (scripts/check_top_pins.py --write)'

# The floorplan is written before the power grid, so only the final DEF must
# carry the power pins. Both DEFs are checked even when the first fails.
g1200-top-pins:
	@status=0; \
	python3 scripts/check_top_pins.py $(TOP_PINS_REFERENCE) $(G1200_TOP)/1_floorplan.def || status=1; \
	python3 scripts/check_top_pins.py $(TOP_PINS_REFERENCE) $(G1200_TOP)/6_final.def --power || status=1; \
	exit $$status

# a report, not a check: it fails only on a DEF that it cannot read
g1200-hold-cells:
	python3 scripts/hold_cells.py --columns 'release 1.1' '1.2 GHz grade' \
		--level l2pc_slice $(ECO_SLICE)/final.def $(G1200_SLICE)/final.def \
		--level l2pc_top $(RELEASE_11_TOP_DEF) $(G1200_TOP)/6_final.def
