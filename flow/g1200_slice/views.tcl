# Slice partition: abstract and timing view of one corner, from the final database
#
# Each corner is written in a session of its own: with several corners loaded,
# the fast view would get the slow clock-to-output and hide hold at the top.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(L2PC_VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_technology
read_db $build_dir/final.odb
check_withdrawn_macros

# constraints without the port drive
#
# The timing model would count the clock port's driving cell into every arc
# (about 25 ps), so set_driving_cell is skipped while the constraints are read.
# The top times the slice pins with its own drivers.
rename ::set_driving_cell ::l2pc_set_driving_cell
proc ::set_driving_cell {args} {}
rename ::sta::set_driving_cell ::sta::l2pc_set_driving_cell
proc ::sta::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
rename ::set_driving_cell ""
rename ::l2pc_set_driving_cell ::set_driving_cell
rename ::sta::set_driving_cell ""
rename ::sta::l2pc_set_driving_cell ::sta::set_driving_cell

# scan_en's setup, false at speed in the layout, is timed in the top's shift mode
unset_path_exceptions -setup -from [get_ports scan_en]

read_spef $build_dir/final_slow.spef
write_timing_model -library_name l2pc_slice_[string tolower $corner] \
    -cell_name l2pc_slice $views_dir/l2pc_slice_[string tolower $corner].lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/l2pc_slice.lef
}
