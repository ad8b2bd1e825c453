# Timing view of one level in scan shift at one corner, from the final database

set corner $::env(L2PC_CORNER)
foreach path [concat $::env(L2PC_LEFS) $::env(L2PC_LIBS) $::env(L2PC_DB) $::env(L2PC_SDC) $::env(L2PC_SPEF)] {
  if {![file readable $path]} {
    puts "shift view: missing $path"
    exit 1
  }
}

foreach lef $::env(L2PC_LEFS) {
  read_lef $lef
}
foreach lib $::env(L2PC_LIBS) {
  read_liberty $lib
}
read_db $::env(L2PC_DB)

# shift constraints without the port drive
#
# As in the functional views, set_driving_cell is skipped while the
# constraints are read, because the timing model would count the driver of
# every input, the clock ports too, into each of its arcs.
rename ::set_driving_cell ::l2pc_set_driving_cell
proc ::set_driving_cell {args} {}
rename ::sta::set_driving_cell ::sta::l2pc_set_driving_cell
proc ::sta::set_driving_cell {args} {}
set ::L2PC_MODE shift
set ::clock_tree_built 1
foreach sdc $::env(L2PC_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(L2PC_PLATFORM)/setRC.tcl
rename ::set_driving_cell ""
rename ::l2pc_set_driving_cell ::set_driving_cell
rename ::sta::set_driving_cell ""
rename ::sta::l2pc_set_driving_cell ::sta::set_driving_cell

# test_mode must be held high, or the view is not shift's, and scan_en must
# be free, or the view has no arc at it.
set value [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports test_mode]]]
if {$value ne "1"} {
  puts "shift view: test_mode is $value, not held high by the constraints"
  exit 1
}
set value [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports scan_en]]]
if {$value in {0 1}} {
  puts "shift view: scan_en is held at $value by the constraints, so it would not be timed"
  exit 1
}

read_spef $::env(L2PC_SPEF)

set view $::env(L2PC_VIEW_FILE)
file mkdir [file dirname $view]
write_timing_model -library_name [file rootname [file tail $view]] -cell_name $::env(L2PC_CELL) $view
