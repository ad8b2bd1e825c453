# Slew at every pin of the clock network of one level, one corner and mode
#
# Reads the level's final netlist and SPEF, its constraints for the mode and
# the corner's libraries (a partition by its Liberty view), and prints
# "clock_slew LEVEL CORNER MODE: worst S ps at PIN, N pins, ...". Every pin
# that the propagated clocks reach counts: tree buffers, clock gates and the
# clock pins of registers and memories. L2PC_SLEW_LIMIT binds where given
# (the typical corner, where sign-off holds clock pins to 60 ps); elsewhere
# the figure is printed alone, since the constraints set no slew limit on
# clock paths. A missing input or a clock that reaches no pin fails.

set level $::env(L2PC_LEVEL)
set corner $::env(L2PC_CORNER)
set mode $::env(L2PC_MODE)
set limit $::env(L2PC_SLEW_LIMIT)
set tag "clock_slew $level $corner $mode"
foreach path [concat $::env(L2PC_LEFS) $::env(L2PC_LIBS) $::env(L2PC_SDC) $::env(L2PC_NETLIST) $::env(L2PC_SPEF)] {
    if {![file readable $path]} {
        puts "$tag: missing $path FAIL"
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
set L2PC_MODE $mode
set ::clock_tree_built 1
foreach sdc $::env(L2PC_SDC) {
    read_sdc $sdc
}
read_spef $::env(L2PC_SPEF)
set_propagated_clock [all_clocks]

# every pin on the clock network, both directions, through the tree's cells
set pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach pin [get_pins -quiet [get_fanout -from $source -trace_arcs all]] {
            lappend pins $pin
        }
    }
}
set pins [lsort -unique $pins]
if {[llength $pins] == 0} {
    puts "$tag: the clocks reach no pin FAIL"
    exit 1
}

set worst 0.0
set worst_pin ""
foreach pin $pins {
    foreach transition {rise fall} {
        set slew [get_property $pin slew_max_$transition]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$limit eq ""} {
    puts [format "%s: worst %.1f ps at %s, %d pins, figure only" $tag $worst $worst_pin [llength $pins]]
    exit 0
}
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "%s: worst %.1f ps at %s, %d pins, at most %s ps %s" $tag $worst $worst_pin [llength $pins] $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
