# Release 1.2: the 1.2 GHz grade, a new implementation of 1.1's function
#
# The grade runs the slice's and the top's flows of 1.0 in makes of their own,
# with its own build folders, constraints and RTL given on the command line,
# so that no file of 1.0 or 1.1 changes and their stamps stay as they were.
# The RTL is 1.1's (rtl/ with eco/rtl.patch, under build/eco/).

G1200 := build/g1200
G1200_SLICE := $(G1200)/l2pc_slice
G1200_TOP := $(G1200)/top_flow
G1200_SDC := constraints/g1200
G1200_SLICE_SDC := $(G1200_SDC)/l2pc_slice_clock.sdc constraints/l2pc_slice_flow.sdc $(G1200_SDC)/l2pc_slice_io.sdc
G1200_TOP_SDC := $(G1200_SDC)/l2pc_top.sdc
G1200_SLICE_RTL = $(addprefix $(ECO)/,$(SLICE_RTL))
G1200_TOP_RTL = $(call design_files,designs/l2pc_top_g1200.json)

# the slice's make variables for the grade
G1200_SLICE_VARS = SLICE=$(G1200_SLICE) SLICE_RTL='$(G1200_SLICE_RTL)' \
	SLICE_SYNTH_SDC='$(G1200_SLICE_SDC)' SLICE_LAYOUT_SDC='$(G1200_SLICE_SDC)'
# the top's, on the grade's slice views and GDS
G1200_TOP_VARS = TOP=$(G1200_TOP) TOP_SDC=$(G1200_TOP_SDC) TOP_RTL='$(G1200_TOP_RTL)' \
	SLICE_VIEWS=$(G1200_SLICE)/views SLICE_GDS=$(G1200_SLICE)/final.gds

.PHONY: g1200-rtl g1200-slice-synth g1200-slice-place g1200-slice-final g1200-slice-views g1200-slice \
	g1200-top-synth g1200-top-place g1200-top-final g1200-top

g1200-rtl:
	$(MAKE) eco-rtl eco-tb

g1200-slice-synth g1200-slice-place g1200-slice-final: g1200-%: g1200-rtl
	$(MAKE) $(G1200_SLICE_VARS) $*

g1200-slice-views: g1200-rtl
	$(MAKE) $(G1200_SLICE_VARS) slice-final slice-gds slice-views

g1200-slice: g1200-slice-views

g1200-top-synth g1200-top-place g1200-top-final: g1200-%: g1200-rtl
	@test -f $(G1200_SLICE)/views/l2pc_slice_ss.lib || { echo "g1200: the grade's slice views are missing: make g1200-slice" >&2; exit 1; }
	$(MAKE) $(G1200_TOP_VARS) $*

g1200-top: g1200-top-final
-include g1200_pins.mk
