# Slice ECO: global and detailed route of the changed nets on the routed 1.0 layout

source [file join [file dirname [info script]] eco.tcl]

read_built_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
set drc_report $build_dir/reports/route.drc.rpt

reroute_nets [read_names $build_dir/place.nets]
detailed_route -output_drc $drc_report -verbose 1

# Where violations are left, the nets in them are taken up and routed once
# more, old neighbours too. That is the known cure for a pin without access
# (DRT-1231) after an ECO.
for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set stuck [violating_nets $drc_report]
    if {![llength $stuck]} {
        break
    }
    puts "route: [llength $stuck] nets with violations routed again"
    reroute_nets $stuck
    detailed_route -output_drc $drc_report -verbose 1
}
check_placement -verbose

save_stage route
