# Scan insertion by database edits: flop swap after the floorplan, chains by location after placement
#
# The kit's scan flops (SDFH) have only an inverted output, like the plain
# flops that synthesis uses (DFFHQN), so a swap keeps every register's stored
# value, and a chain inverts at every stage.

proc scan_twin {master} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set master [[ord::get_db] findMaster $twin]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for their scan twins"
}

# The flops are cut into chains of equal length by x, and each chain runs down
# the west half of its column and back up the east half, so that both of its
# ends lie near the scan pins on the port edge. Inside a half, the flops are
# taken in bands of a few rows, alternately west to east and east to west.
proc stitch_scan_chains {chains band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set band_dbu [expr {round($band * $dbu)}]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set column [lrange $flops $first $last]
        set half [expr {[llength $column] / 2}]
        set order {}
        foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] \
                direction {down up} {
            set rows {}
            foreach flop $part {
                lassign $flop x y inst
                dict lappend rows [expr {$y / $band_dbu}] $flop
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} {
                set keys [lreverse $keys]
            }
            set flip 0
            foreach key $keys {
                set row [lsort -integer -index 0 [dict get $rows $key]]
                if {$flip} {
                    set row [lreverse $row]
                }
                foreach flop $row {
                    lappend order [lindex $flop 2]
                }
                set flip [expr {!$flip}]
            }
        }

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The RTL ties scan_out low; the tie cell goes once its net is unloaded.
        set output [$block findBTerm "scan_out\[$chain\]"]
        set tied [$output getNet]
        $output disconnect
        $output connect $previous
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
            set driver [[lindex [$tied getITerms] 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tied
            }
        }
        puts "scan: chain $chain has [llength $order] flops"
    }
}

# Reordering the chains on the built tree
#
# After the tree is built, each chain keeps its flops but takes them leaf by
# leaf: a link between two flops on one leaf buffer sees no skew and needs no
# hold delay, while a link between leaves can lose the whole skew of the
# tree. Leaves follow the chain's old order (the mean position of their flops
# in it), and inside a leaf the flops are taken nearest first.

proc repeater_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[regexp {^(BUF|INV|HB)} $master] && [llength [$inst getITerms]] <= 4}]
}

# Scan inputs and output ports reached from a net through repeaters, each
# with the number of inverters on the way
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry current inversions
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
            } elseif {[repeater_cell $inst]} {
                set step [string match INV* [[$inst getMaster] getName]]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [list [$out getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

# A chain's flops from its input port, and the number of inverters between
# them, ports included
proc trace_chain {block chain} {
    set head [$block findBTerm "scan_in\[$chain\]"]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        error "scan: scan_in\[$chain\] is not connected"
    }
    set flops {}
    set inverters 0
    set net [$head getNet]
    while 1 {
        set loads [scan_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        if {[llength $next] == 1} {
            lassign [lindex $next 0] kind flop inversions
            if {$flop in $flops} {
                error "scan: chain $chain loops at [$flop getName]"
            }
            lappend flops $flop
            incr inverters $inversions
            set net [[$flop findITerm QN] getNet]
            continue
        }
        foreach load [lsearch -all -inline -index 0 $loads port] {
            lassign $load kind port inversions
            if {[llength $next] == 0 && [$port getName] eq "scan_out\[$chain\]"} {
                return [list $flops [expr {$inverters + $inversions}]]
            }
        }
        error "scan: chain $chain forks or ends without its port after [llength $flops] flops"
    }
}

# The input that carries a chain to its output port: the port itself, or the
# input of the buffer string in front of it. A repeater whose output also
# drives logic is never taken, because moving its input would hand that logic
# another flop's value, and neither is an inverter, whose partner would stay
# behind and turn the chain's polarity.
proc tail_sink {port} {
    set sink [list bterm $port]
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || ![repeater_cell $driver] || [string match INV* [[$driver getMaster] getName]]
            || $loads != 1} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set sink [list iterm $input]
        set net [$input getNet]
    }
    return $sink
}

proc leaf_order {flops} {
    set leaves {}
    set index 0
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
        incr index
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend ranked [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }

    set order {}
    set last ""
    foreach group [lsort -real -index 0 $ranked] {
        set left [lindex $group 1]
        if {$last eq ""} {
            set last [lindex $left 0]
            lappend order $last
            set left [lrange $left 1 end]
        }
        while {[llength $left]} {
            lassign [$last getLocation] x0 y0
            set best 0
            set best_distance ""
            set position 0
            foreach flop $left {
                lassign [$flop getLocation] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            set last [lindex $left $best]
            lappend order $last
            set left [lreplace $left $best $best]
        }
    }

    # no chain may end on a synchronizer's first stage
    for {set turn 0} {$turn < [llength $order]} {incr turn} {
        set tail [lindex $order end]
        if {![string match *sync.stage1* [$tail getName]]} break
        set order [linsert [lrange $order 0 end-1] 0 $tail]
    }
    return $order
}

# Whether a repeater's output reaches nothing but output ports, through repeaters
proc feeds_ports_only {inst} {
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![repeater_cell $load] || ![feeds_ports_only $load]} {
                return 0
            }
        }
    }
    return 1
}

# Every input other than a scan input, with its net, to show that the
# reordering touched nothing but the chains
proc logic_connections {block} {
    set found {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getNet] eq "NULL"} continue
            dict set found "[$inst getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName]
        }
    }
    return $found
}

proc reorder_scan_chains {chains} {
    set block [ord::get_db_block]
    set logic [logic_connections $block]
    set moved {}
    set crossings_before 0
    set crossings_after 0
    foreach chain $chains {
        lassign [trace_chain $block $chain] flops inverters
        set port [$block findBTerm "scan_out\[$chain\]"]
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set tail [tail_sink $port]
        set order [leaf_order $flops]

        set previous $head
        set previous_leaf ""
        foreach flop $order {
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr crossings_after
            }
            set previous_leaf $leaf
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        lassign $tail kind sink
        if {$kind eq "iterm"} {
            lappend moved "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
        $sink disconnect
        $sink connect $previous

        set previous_leaf ""
        foreach flop $flops {
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr crossings_before
            }
            set previous_leaf $leaf
        }
        lassign [trace_chain $block $chain] read_back inverters_after
        if {$read_back ne $order} {
            error "scan: chain $chain does not read back in its new order"
        }
        if {($inverters - $inverters_after) % 2} {
            error "scan: chain $chain changed its polarity ($inverters inverters before, $inverters_after after)"
        }
    }

    # repeaters that served old links and now drive nothing
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![repeater_cell $inst] || [[$inst getMaster] isBlock]} continue
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                    set used 1
                }
            }
            if {!$used} {
                set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
                odb::dbInst_destroy $inst
                foreach net $nets {
                    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
                incr removed
                set again 1
            }
        }
    }
    dict for {pin net} [logic_connections $block] {
        if {$pin ni $moved && (![dict exists $logic $pin] || [dict get $logic $pin] ne $net)} {
            error "scan: the reordering changed $pin, which is outside the chains"
        }
    }
    foreach pin $moved {
        if {![feeds_ports_only [$block findInst [file dirname $pin]]]} {
            error "scan: the reordering moved $pin, whose repeater also drives logic"
        }
    }
    puts "scan: chains reordered by leaf, links between leaves $crossings_before -> $crossings_after, $removed repeaters removed"
}
