# Slice ECO: what the layout stages share

source [file join [file dirname [info script]] ../l2pc_slice/built.tcl]

# changes.txt has one change a line: add INSTANCE, remove INSTANCE, net NET or
# flop INSTANCE CLOCKROOT. Names are taken as written, escapes and all, so the
# lines are split on spaces and never read as Tcl lists.
proc read_changes {file} {
    set changes [dict create add {} remove {} net {} flop {}]
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^(add|remove|net)\s+(\S+)$} $line -> kind name]} {
            dict lappend changes $kind $name
        } elseif {[regexp {^flop\s+(\S+)\s+(\S+)$} $line -> name root]} {
            dict lappend changes flop [list $name $root]
        } else {
            close $channel
            error "$file:$number: can't read '$line'"
        }
    }
    close $channel
    return $changes
}

# Net lists between the stages hold one name a line.
proc write_names {file names} {
    set channel [open $file w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

proc new_cells {block changes} {
    set cells {}
    foreach name [dict get $changes add] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "the change list adds $name, which the database does not hold"
        }
        lappend cells $inst
    }
    return $cells
}

# Every other cell is LOCKED while the legalizer or repair runs, so only the new
# cells can move. The previous status, place and orientation of each are kept
# to be put back and checked.
proc hold_old_cells {block new_cells} {
    foreach inst $new_cells {
        set new([$inst getName]) 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[info exists new([$inst getName])]} {
            continue
        }
        lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus LOCKED
    }
    return $held
}

# Puts the statuses back and stops the run if a held cell has moved.
proc release_old_cells {held} {
    set moved 0
    foreach entry $held {
        lassign $entry inst status location orient
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            puts "moved: [$inst getName] from $location $orient to [$inst getLocation] [$inst getOrient]"
            incr moved
        }
    }
    if {$moved} {
        error "$moved cells of release 1.0 moved"
    }
}

# Global route of the named nets alone, on a layout that keeps the wires of all
# others. Their old wires go first, so the detailed router takes them anew.
proc reroute_nets {names} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name to route again"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::build_dir/reports/route.congestion.rpt
}

# signal nets named in a violation report of the detailed router
proc violating_nets {report} {
    set block [ord::get_db_block]
    set names {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend names $name
            }
        }
    }
    close $channel
    return [lsort -unique $names]
}
