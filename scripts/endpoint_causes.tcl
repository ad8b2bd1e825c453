# Setup endpoints below a slack bound at the slow corner, counted by cause
#
# Environment: L2PC_LEFS, L2PC_LIBS (slow corner, macros and partitions
# included), L2PC_ODB, L2PC_SDC (files in order), L2PC_MODE (func or flow for
# the top's SDC), L2PC_LEVEL (slice or top), L2PC_SLACK_BOUND (ps),
# L2PC_SPEF (optional; without it wires are estimated from the placement),
# L2PC_PROPAGATED (1 once the clock tree is built), L2PC_REPORT (output).
# Each endpoint takes the first cause whose start and end patterns match its
# worst path; endpoints that match none are counted as "other" and listed.

foreach lef $::env(L2PC_LEFS) {
    read_lef $lef
}
foreach lib $::env(L2PC_LIBS) {
    read_liberty $lib
}
read_db $::env(L2PC_ODB)
set L2PC_MODE $::env(L2PC_MODE)
source $::env(L2PC_PLATFORM)/setRC.tcl
if {[info exists ::env(L2PC_SPEF)] && $::env(L2PC_SPEF) ne ""} {
    read_spef $::env(L2PC_SPEF)
} else {
    estimate_parasitics -placement
}

# Behind the tree, port budgets count from the registers' mean clock arrival,
# which the constraints measure as they are read.
set clock_tree_built $::env(L2PC_PROPAGATED)
foreach sdc $::env(L2PC_SDC) {
    read_sdc $sdc
}
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# causes of the plan's table, by level: name, startpoint pattern, endpoint pattern
set causes(slice) {
    {fill port to miss table clock gate} {^mem_fill} {u_miss\..*u_gate\.u_icg}
    {fill port to miss table state or data} {^mem_fill} {^u_miss\.}
    {loop, s3_record to near_valid} {s3_record} {near_valid}
    {loop, other paths into near_valid} {.} {near_valid}
    {tag SRAM address and enables} {.} {^u_tag.*fakeram|^u_tag.*u_sram|u_tag.*/(addr|ce|we|wd|A|CE|WE)}
    {other port input} {^[a-z_]+(\[[0-9]+\])?$} {.}
    {to an output port} {.} {^[a-z_]+(\[[0-9]+\])?$}
    {miss table, other} {.} {^u_miss\.}
    {clock gate, other} {.} {u_gate\.u_icg}
}
set causes(top) {
    {skid buffer clock gate} {.} {u_port_in\..*u_gate\.u_icg}
    {lookup input to port register} {^(req_|rsp_ready)} {^g_port\[[0-9]+\]\.u_port_in\.}
    {spine hop into a slice} {.} {^u_slice[0-7]/}
    {spine hop out of a slice} {^u_slice[0-7]/} {.}
    {merge queue clock gate} {.} {^u_merge\..*u_gate\.u_icg}
    {other clock gate} {.} {u_gate\.u_icg}
    {other port input} {^[a-z_]+(\[[0-9]+\])?$} {.}
    {to an output port} {.} {^[a-z_]+(\[[0-9]+\])?$}
}
set level $::env(L2PC_LEVEL)
set bound $::env(L2PC_SLACK_BOUND)

proc pin_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_property $pin instance]]/[get_property $pin lib_pin_name]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
array set count {}
array set worst {}
set others {}
foreach path $paths {
    set start [pin_name [get_property $path startpoint]]
    set end [pin_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set cause other
    foreach {name start_pattern end_pattern} $causes($level) {
        if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
            set cause $name
            break
        }
    }
    incr count($cause)
    if {![info exists worst($cause)] || $slack < $worst($cause)} {
        set worst($cause) $slack
    }
    if {$cause in {other "other port input" "to an output port"} && [llength $others] < 60} {
        lappend others [format "  %8.1f  %s -> %s (%s)" $slack $start $end $cause]
    }
}

set out [open $::env(L2PC_REPORT) w]
puts $out "endpoints below $bound ps at the slow corner: [llength $paths]"
puts $out [format "%-44s %9s %11s" cause endpoints "worst (ps)"]
foreach {name start_pattern end_pattern} [concat $causes($level) {other . .}] {
    if {[info exists count($name)]} {
        puts $out [format "%-44s %9d %11.1f" $name $count($name) $worst($name)]
    }
}
if {[llength $others]} {
    puts $out "other, other port input and output port, worst first:"
    puts $out [join $others \n]
}

# Each spine hop: into the spine registers of a unit and slice, and out of them
if {$level eq "top"} {
    set groups {}
    foreach cell [get_cells -hierarchical *u_spine*] {
        if {![get_property $cell is_sequential]} continue
        regexp {^(.*\.u_spine)\.} [get_full_name $cell] -> group
        dict lappend groups $group $cell
    }
    puts $out "spine hops, worst setup slack at the slow corner (ps):"
    puts $out [format "%-40s %9s %9s" "spine registers" into "out of"]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set cells [dict get $groups $group]
        set into [find_timing_paths -path_delay max -to $cells -group_path_count 1]
        set from [find_timing_paths -path_delay max -from $cells -group_path_count 1]
        puts $out [format "%-40s %9.1f %9.1f" $group [get_property [lindex $into 0] slack] \
            [get_property [lindex $from 0] slack]]
    }
}
close $out
set handle [open $::env(L2PC_REPORT)]
puts [read $handle]
close $handle
