# Slice ECO: the netlist edits of the plan, on the signed-off slice

source [file join [file dirname [file dirname [file normalize [info script]]]] l2pc_slice setup.tcl]

read_technology
read_db $::env(L2PC_ECO_START)
check_withdrawn_macros

set db [ord::get_db]
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO plan: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO plan: no net $name"
    }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO plan: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# The plan's lines: net NAME, inst NAME CELL X Y, conn INST PIN NET, disc INST PIN, del INST.
# A removed cell is taken off its nets first, so a net that loses every pin goes too.
set counts [dict create net 0 inst 0 conn 0 disc 0 del 0]
set file [open $::env(L2PC_ECO_PLAN)]
while {[gets $file line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 0} {
        continue
    }
    set verb [lindex $words 0]
    switch -- $verb {
        net {
            if {[$block findNet [lindex $words 1]] ne "NULL"} {
                error "ECO plan: net [lindex $words 1] exists"
            }
            odb::dbNet_create $block [lindex $words 1]
        }
        inst {
            lassign $words - name cell x y
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "ECO plan: no cell $cell"
            }
            if {[$block findInst $name] ne "NULL"} {
                error "ECO plan: instance $name exists"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        conn {
            lassign $words - name pin net
            set iterm [find_pin [find_inst $name] $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "ECO plan: $name/$pin is already on [[$iterm getNet] getName]"
            }
            $iterm connect [find_net $net]
        }
        disc {
            lassign $words - name pin
            [find_pin [find_inst $name] $pin] disconnect
        }
        del {
            set inst [find_inst [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                $iterm disconnect
                if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
        default {
            error "ECO plan: unknown line: $line"
        }
    }
    dict incr counts $verb
}
close $file
puts "ECO plan applied: $counts"

# every signal net keeps one driver; an output left without loads is only counted
set problems 0
set unloaded 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers == 0 && $loads == 0} {
        odb::dbNet_destroy $net
    } elseif {$drivers != 1} {
        puts "ECO net [$net getName]: $drivers drivers, $loads loads"
        incr problems
    } elseif {$loads == 0} {
        incr unloaded
    }
}
puts "ECO nets with a driver and no load: $unloaded"
if {$problems > 0} {
    error "ECO plan leaves $problems nets without exactly one driver"
}

global_connect
write_db $build_dir/netlist.odb
write_verilog $build_dir/netlist.v
