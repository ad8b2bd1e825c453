# Slice partition: global route, and timing repair on the routed estimates

source [file join [file dirname [info script]] built.tcl]

read_built_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# global route
#
# The tag SRAM's 521 pins escape west on M4 into a 4.6 um channel, which the
# global router counts a little short near the port edge (29 gcell edges,
# under one track each). The detailed router has the room there, so the
# route goes on with that overflow.
global_route -allow_congestion -congestion_report_file $build_dir/reports/grt.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# SLVT back to LVT where slack allows
#
# At 833 ps setup repair takes the slice past the 28% SLVT cap (28.3% on the
# first routed slice of the grade), so the slack beyond a reserve for the
# detailed route is given back as threshold voltage and area.
repair_timing -recover_power 100 -setup_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt.congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

report_stage grt
save_stage grt
