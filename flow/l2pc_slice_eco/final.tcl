# Slice ECO: fill, checks, extraction, final database, netlist and SPEF by corner

source [file join [file dirname [info script]] eco.tcl]

read_built_stage repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/reports

# fill and checks, as in the 1.0 route stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_antennas
detailed_route -check_only -output_drc $build_dir/reports/final.drc.rpt

# ASAP7 has one set of extraction rules, so both corners get the same SPEF.
extract_parasitics
foreach corner $::env(L2PC_CORNERS) {
    write_spef $build_dir/final_$corner.spef
}
foreach corner $::env(L2PC_CORNERS) {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

report_stage final
foreach corner $::env(L2PC_CORNERS) {
    report_checks -path_delay min_max -corner $corner -digits 1 > $build_dir/reports/final.$corner.rpt
}
report_clock_skew -digits 1 > $build_dir/reports/final.skew.rpt
save_stage final
