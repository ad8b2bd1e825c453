# Slice partition: what the stages from the clock tree on share

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl

# The platform estimates clock wires at 51 ohm/um, where the tree's M5 has 19.
proc set_clock_wires {} {
    set_wire_rc -clock -layer M5
}

# hold repair
#
# The memories' pins ask about 50 ps of hold at every corner, so their inputs
# take delay cells. The platform bars the small HB delay cells, which hold
# repair gets back because a chain of buffers would cost far more area.
#
# On one routed layout, sign-off's fast corner read register-to-register hold
# at most 3.1 ps below this flow's (scan links included), so the margin is
# 5 ps. Paths from the ports read up to 7.0 ps worse, because sign-off takes
# the budget's reference register at the fast corner alone, and they get
# 3 ps more through the port budgets (l2pc_slice_flow.sdc). Flat timing of
# the top reads the slice's own paths no worse than the slice alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
