# Slice partition: detailed route, repair on extracted wires, fill

source [file join [file dirname [info script]] built.tcl]

read_built_stage grt
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/reports

# detailed route
detailed_route -output_drc $build_dir/reports/route.drc.rpt -verbose 1

# repair on extracted wires, each round routed again
repair_routed_timing -rounds 5 -hold_margin $hold_margin -all_gains \
    -repair_args {-skip_pin_swap} -route_args [list -output_drc $build_dir/reports/route.drc.rpt]

# markers the rounds left
finish_route

# fill and checks
#
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas
detailed_route -check_only -output_drc $build_dir/reports/route.drc.rpt

report_stage route
save_stage route
