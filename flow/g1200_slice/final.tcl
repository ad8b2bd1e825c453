# Slice partition: extraction, final database, netlist and SPEF by corner

source [file join [file dirname [info script]] built.tcl]

read_built_stage route
set_extraction_rules_file $platform_dir/rcx_patterns.rules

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
