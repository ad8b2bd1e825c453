# Slice ECO: new cells into free sites around the fixed 1.0 layout, new flops onto the built clock tree

source [file join [file dirname [info script]] eco.tcl]

read_stage netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changes [read_changes $build_dir/changes.txt]
set new_cells [new_cells $block $changes]
puts "place: [llength $new_cells] new cells, [llength [dict get $changes remove]] removed"

remove_fillers
set eco_density 0.75

# rough places
#
# A new cell that came without a place goes to the middle of the placed pins
# on its nets. Cells that reach only other unplaced cells wait a pass.
proc pin_middle {inst} {
    set x 0
    set y 0
    set count 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            set box [$neighbour getBBox]
            incr x [$box xCenter]
            incr y [$box yCenter]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced {}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        lappend unplaced $inst
    }
}
puts "place: [llength $unplaced] new cells without a place"
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set middle [pin_middle $inst]
        if {$middle eq ""} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$middle
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "no placed neighbour for [join [lmap inst $waiting {$inst getName}] {, }]"
    }
    set unplaced $waiting
}

# legalize the new cells alone
set rough {}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
    lappend rough [$inst getLocation]
}
set held [hold_old_cells $block $new_cells]

# The new cells gather where the issue logic and the loop already crowd the
# routing, so global placement spreads them over the free sites first, with
# every 1.0 cell held as a blockage.
global_placement -incremental -density $eco_density -skip_io
detailed_placement
release_old_cells $held

set moves {}
foreach inst $new_cells location $rough {
    lassign [$inst getLocation] x y
    lassign $location rough_x rough_y
    lappend moves [expr {double(abs($x - $rough_x) + abs($y - $rough_y)) / $dbu}]
}
set moves [lsort -real $moves]
puts [format "place: new cells moved %.1f um on average and %.1f um at most to legal sites" \
    [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [lindex $moves end]]

# new flops onto the clock tree
#
# Each new flop is clocked from the existing leaf net of its root (the core
# clock port or a clock gate) with the nearest register on it. The tree is not
# rebuilt, so the flop adds one load to a leaf buffer that was sized for its
# cluster.
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[regexp {^(SDF|DFF)} $master]}]
}

proc root_net {block root} {
    set port [$block findBTerm $root]
    if {$port ne "NULL"} {
        return [$port getNet]
    }
    set gate [$block findInst $root]
    if {$gate eq "NULL"} {
        error "clock root $root is neither a port nor a cell"
    }
    foreach pin [$gate getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "clock root $root drives no net"
}

# Leaf nets are those of the tree below the root, through buffers only, that
# clock registers. Clock gates further down start trees of their own.
proc leaf_nets {block root new_flops} {
    set leaves {}
    set queue [list [root_net $block $root]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[is_register $inst] && [lsearch -exact $new_flops [$inst getName]] < 0} {
                set box [$inst getBBox]
                lappend sinks [list [$box xCenter] [$box yCenter]]
            }
        }
        if {[llength $sinks]} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

set new_flops [lmap entry [dict get $changes flop] {lindex $entry 0}]
set clock_nets {}
foreach entry [dict get $changes flop] {
    lassign $entry name root
    set flop [$block findInst $name]
    if {$flop eq "NULL" || $name ni [dict get $changes add]} {
        error "the change list clocks $name, which is not a new cell of the database"
    }
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL"} {
        error "$name has no CLK pin"
    }
    set former [$clock_pin getNet]
    if {$former ne "NULL"} {
        $clock_pin disconnect
        lappend clock_nets [$former getName]
    }
    set box [$flop getBBox]
    set x [$box xCenter]
    set y [$box yCenter]

    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $block $root $new_flops] {
        lassign $leaf net sinks
        foreach sink $sinks {
            lassign $sink sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }

    # A root without registers yet, such as a new clock gate, clocks the flop itself.
    if {$best eq ""} {
        set best [root_net $block $root]
    }
    $clock_pin connect $best
    lappend clock_nets [$best getName]
    puts [format "place: %s on %s, %.1f um from its nearest register" $name [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

# nets to route again: the listed ones, the clock leaves and every net of a new cell
set routed_again {}
foreach name [concat [dict get $changes net] $clock_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "place: net $name is listed but gone, its wires with it"
        continue
    }
    lappend routed_again $name
}
foreach inst $new_cells {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend routed_again [$net getName]
        }
    }
}
set routed_again [lsort -unique $routed_again]
write_names $build_dir/place.nets $routed_again
puts "place: [llength $routed_again] nets to route again"

check_placement -verbose
save_stage place
