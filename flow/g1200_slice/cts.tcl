# Slice partition: clock tree, then setup and hold repair against the built tree

source [file join [file dirname [info script]] built.tcl]

read_corner_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_clock_wires
estimate_parasitics -placement

# one tree for registers and memories
#
# The tree builder balances the memories' clock pins with the registers, each
# behind a buffer of its own, so they stay on the tree. Kept off it, they
# would hang on far leaves, about 200 ps late.
#
# The grade holds every clock pin to 60 ps at SS. A bank-0 memory's clock pin
# lies at the top of its west edge, 46 um of channel below the nearest row, so
# its leaf buffer may be one of the two largest, and the builder aims 5 ps
# lower than 1.0's.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -no_inverters -max_skew 25 -max_slew 40 -apply_ndr none

estimate_parasitics -placement
detailed_placement

# scan chains taken leaf by leaf
reorder_scan_chains {0 1 2 3}

# constraints again, port budgets on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_clock_wires
estimate_parasitics -placement
report_clock_skew -digits 1

# setup and hold at both corners
unset_dont_use $hold_cells
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# hold in scan shift
#
# With test_mode high the reset pin reaches the memories' pins without a
# register between, which only the shift constraints time.
foreach sdc {constraints/g1200/l2pc_slice_shift.sdc constraints/g1200/l2pc_slice_io.sdc} {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
read_constraints
set_propagated_clock [all_clocks]
set_clock_wires
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_stage cts
save_stage cts
