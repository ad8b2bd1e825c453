# Slew at every pin of the clock network of one level, one corner and mode
#
# Reads the level's final netlist and SPEF, its constraints for the mode and
# the corner's libraries (a partition by its Liberty view). Every pin that the
# propagated clocks reach counts: tree buffers, clock gates, muxes and the
# clock pins of registers and memories. The limit is the constraints' own
# set_max_transition -clock_path, which must be given exactly once. Prints
# "clock_slew LEVEL CORNER MODE: worst S ps at PIN, N pins, at most L ps
# PASS|FAIL" and the pins over the limit. A missing input, a missing or
# repeated limit, or a clock that reaches no pin fails.

set level $::env(L2PC_LEVEL)
set corner $::env(L2PC_CORNER)
set mode $::env(L2PC_MODE)
set tag "clock_slew $level $corner $mode"
foreach path [concat $::env(L2PC_LEFS) $::env(L2PC_LIBS) $::env(L2PC_SDC) $::env(L2PC_NETLIST) $::env(L2PC_SPEF)] {
    if {![file readable $path]} {
        puts "$tag: missing $path FAIL"
        exit 1
    }
}

# limit from the constraints
set limits {}
foreach sdc $::env(L2PC_SDC) {
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_max_transition\s+-clock_path\s+(\S+)\s+\[all_clocks\]\s*$} $line -> value]} {
            lappend limits $value
        } elseif {[regexp {^\s*set_max_transition\M} $line]} {
            puts "$tag: unread line in $sdc: $line FAIL"
            exit 1
        }
    }
    close $file
}
if {[llength $limits] != 1 || ![string is double -strict [lindex $limits 0]]} {
    puts "$tag: [llength $limits] clock-path slew limits in $::env(L2PC_SDC), one asked FAIL"
    exit 1
}
set limit [lindex $limits 0]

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

# worst of each pin, and the pins over the limit
set worst 0.0
set worst_pin ""
set over {}
set unread 0
foreach pin $pins {
    set pin_worst ""
    foreach transition {rise fall} {
        set slew [get_property $pin slew_max_$transition]
        if {$slew ne "" && ($pin_worst eq "" || $slew > $pin_worst)} {
            set pin_worst $slew
        }
    }
    if {$pin_worst eq ""} {
        incr unread
        continue
    }
    if {$pin_worst > $worst} {
        set worst $pin_worst
        set worst_pin [get_full_name $pin]
    }
    if {$pin_worst > $limit} {
        lappend over [list $pin_worst [get_full_name $pin]]
    }
}
if {$unread > 0} {
    puts "$tag: no slew at $unread of [llength $pins] pins FAIL"
    exit 1
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "  over: %.1f ps at %s" {*}$entry]
}
set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
puts [format "%s: worst %.1f ps at %s, %d pins, %d over, at most %s ps %s" $tag $worst $worst_pin \
    [llength $pins] [llength $over] $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
