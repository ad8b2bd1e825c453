# Slice partition: what every layout stage shares

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl

set design l2pc_slice

# The slice routes on M2 to M5 only, so the top keeps M6 and M7 over it.
set signal_layers M2-M5
set clock_layers M4-M5
