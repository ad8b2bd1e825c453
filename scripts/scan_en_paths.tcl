# Worst setup and hold paths from scan_en in scan shift, one level and corner
#
# Prints "scan_en_paths LEVEL CORNER KIND SLACK ENDPOINT" for max and min.
# A missing input, or no timed path from the pin, fails the run.

set level $::env(L2PC_LEVEL)
set corner $::env(L2PC_CORNER)
foreach path [concat $::env(L2PC_LEFS) $::env(L2PC_LIBS) $::env(L2PC_SDC) $::env(L2PC_NETLIST) $::env(L2PC_SPEF)] {
    if {![file readable $path]} {
        puts "scan_en_paths $level $corner: missing $path FAIL"
        exit 1
    }
}

foreach lef $::env(L2PC_LEFS) {
    read_lef $lef
}
foreach lib $::env(L2PC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(L2PC_NETLIST)
link_design $::env(L2PC_TOP)
set ::L2PC_MODE shift
set ::clock_tree_built 1
foreach sdc $::env(L2PC_SDC) {
    read_sdc $sdc
}
read_spef $::env(L2PC_SPEF)
set_propagated_clock [all_clocks]

set status 0
foreach kind {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "scan_en_paths $level $corner $kind: no timed path FAIL"
        set status 1
        continue
    }
    set path [lindex $paths 0]
    set slack [format %.1f [expr {[get_property $path slack] * 1.0}]]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts "scan_en_paths $level $corner $kind $slack $endpoint"
    report_checks -from [get_ports scan_en] -path_delay $kind -digits 1 -format full_clock_expanded
}
exit $status
