# Worst paths of the re-reference loop and of the issue path into the tag SRAM, one corner and mode
#
# Reads a routed slice netlist and its SPEF and prints one line a group:
# "eco_paths CORNER MODE GROUP SLACK STARTPOINT ENDPOINT". A group without a
# timed path, or a missing input, fails the run.

set corner $::env(L2PC_CORNER)
set mode $::env(L2PC_MODE)
foreach path [concat $::env(L2PC_LEFS) $::env(L2PC_LIBS) $::env(L2PC_SDC) $::env(L2PC_NETLIST) $::env(L2PC_SPEF)] {
    if {![file readable $path]} {
        puts "eco_paths $corner $mode: missing $path FAIL"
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
link_design l2pc_slice
set ::clock_tree_built 1
foreach sdc $::env(L2PC_SDC) {
    read_sdc $sdc
}
read_spef $::env(L2PC_SPEF)
set_propagated_clock [all_clocks]

# loop: the data pins of the loop's stage-4 flops; issue path: the tag
# SRAM's address, read enable and chip enable
set loop_pins {}
set tag_pins {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^u_rrip\.(near_|pick_|way_index|hit)} $name]} {
        lappend loop_pins [get_pins $name/D]
    } elseif {$name eq "u_tag.u_sram.u_macro"} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp {/(addr_in|ce_in|we_in)} [get_full_name $pin]]} {
                lappend tag_pins $pin
            }
        }
    }
}
set status 0
foreach {group pins} [list loop $loop_pins tag_address $tag_pins] {
    if {[llength $pins] == 0} {
        puts "eco_paths $corner $mode $group: no pins FAIL"
        set status 1
        continue
    }
    foreach kind {max min} {
        set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "eco_paths $corner $mode $group $kind: no timed path FAIL"
            set status 1
            continue
        }
        set path [lindex $paths 0]
        puts "eco_paths $corner $mode $group $kind [sta::format_time [$path slack] 1]\
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]"
    }
}
exit $status
