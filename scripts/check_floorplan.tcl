# Holds a placed slice and the flow's settings to the floorplan and scan targets.
# Run in openroad with L2PC_LEFS (technology first) and L2PC_DEF set; exits 1 on a failure.

set failures 0
proc expect {ok text} {
    if {$ok} {
        puts "check_floorplan: pass $text"
    } else {
        puts "check_floorplan: FAIL $text"
        incr ::failures
    }
}

foreach lef $::env(L2PC_LEFS) {
    read_lef $lef
}
read_def $::env(L2PC_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]

# flow settings, 1.0's unless L2PC_FLOW names other slice scripts
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow l2pc_slice]
if {[info exists ::env(L2PC_FLOW)]} {
    set flow_dir [file normalize $::env(L2PC_FLOW)]
}
set text [read [open $flow_dir/setup.tcl]]
expect [regexp {set signal_layers M2-M5\M} $text] "flow routes signals on M2 to M5"
expect [regexp {set clock_layers M4-M5\M} $text] "flow routes clocks on M4 to M5"
set text [read [open $flow_dir/floorplan.tcl]]
if {[regexp {set die_width_kept ([0-9.]+)} $text -> kept_width]} {
    # The 1.2 GHz grade keeps 1.0's die instead of sizing the core from the
    # area, so its setting is held to that outline and the layout to the setting.
    set kept_height none
    regexp {set die_height_kept ([0-9.]+)} $text -> kept_height
    expect [expr {$kept_width == 105.84 && $kept_height == 192.24}] \
        "flow keeps 1.0's die of 105.84 x 192.24 um ($kept_width x $kept_height)"
    set layout_die [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]
    expect [expr {[string is double -strict $kept_height]
                  && abs([um [$die dx]] - $kept_width) < 0.001 && abs([um [$die dy]] - $kept_height) < 0.001}] \
        "the layout's die, $layout_die um, is the flow's ($kept_width x $kept_height)"
} else {
    expect [regexp {set target_utilization 0\.62\M} $text] "flow sizes the core for 62% utilization"
}
if {![regexp {set core_margin ([0-9.]+)} $text -> core_margin]} {
    puts "check_floorplan: FAIL no core margin in $flow_dir/floorplan.tcl"
    exit 1
}
expect [regexp {set pin_channel 4\.6\M} $text] "flow keeps 4.6 um pin channels"
expect [regexp {stitch_scan_chains 4 } [read [open $flow_dir/place.tcl]]] "flow stitches four chains"

# utilization: cells, taps and macros over the core; repair adds a few points
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The core is the die less its margin; rows cut around the macros don't mark it.
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect] 
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
expect [expr {$utilization >= 56.0 && $utilization <= 70.0}] \
    [format "utilization %.1f%% lies within 56%% to 70%%" $utilization]

# macros: count, orientation, rows and keep-outs
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend cells $inst
    }
}
set entries [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? $inst : [continue]} }]
expect [expr {[llength $entries] == 16}] "16 entry SRAMs ([llength $entries])"
expect [expr {[llength $macros] == 18}] "18 macros in all ([llength $macros])"
foreach inst $macros {
    expect [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is R0 ([$inst getOrient])"
    expect [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
}

set rows {}
foreach inst $entries {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
expect [expr {[dict size $rows] == 2 && [lsort -unique [lmap {y insts} $rows {llength $insts}]] eq "8"}] \
    "entry SRAMs stand in two rows of eight"
set lowest [tcl::mathfunc::min {*}[dict keys $rows]]
expect [expr {[um [expr {$lowest - [$core yMin]}]] < 2.2}] "the bank rows start at the south edge of the core"

foreach {name distance} {fakeram7_64x256 2.2 fakeregfile_64x64 55.0} {
    set inst [lindex [lsearch -inline [lmap i $macros {list [[$i getMaster] getName] $i}] "$name *"] 1]
    expect [expr {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] < $distance}] "$name lies within $distance um of the port edge"
}

# Every macro's west channel is free of standard cells, and no cell lies within 1 um of a macro.
set overlaps 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round(4.6 * $dbu)}]
    set x1 [expr {[$box xMax] + round(1.0 * $dbu)}]
    set y0 [expr {[$box yMin] - round(1.0 * $dbu)}]
    set y1 [expr {[$box yMax] + round(1.0 * $dbu)}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            incr overlaps
        }
    }
}
expect [expr {$overlaps == 0}] "pin channels and macro keep-outs hold no cell ($overlaps found)"

# pins: every signal pin on the north edge, on M5 at most
set off_edge 0
set high_layer 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] != [$die yMax]} { incr off_edge }
            if {[[$box getTechLayer] getRoutingLevel] > 5} { incr high_layer }
        }
    }
}
expect [expr {$off_edge == 0}] "all signal pins on the north edge ($off_edge elsewhere)"
expect [expr {$high_layer == 0}] "all signal pins on M5 or below ($high_layer above)"

# power grid on M5 at most
set high_supply 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} continue
            if {[$layer getRoutingLevel] > 5} { incr high_supply }
        }
    }
}
expect [expr {$high_supply == 0}] "supply wires on M5 or below ($high_supply above)"

# scan: four chains from scan_in to scan_out through every scan flop
proc next_loads {net} {
    # loads of a net, through buffers and inverters that repair inserted
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[next_loads [$out getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads $bterm
        }
    }
    return $loads
}

set flops [llength [lmap inst $cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set plain [llength [lmap inst $cells { expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
expect [expr {$plain == 0}] "every flop is a scan flop ($plain plain)"
set stitched 0
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set length 0
    set ends ""
    while {$net ne "NULL" && $length <= $flops} {
        set step [lsearch -all -inline -regexp [lmap load [next_loads $net] {
            expr {[string match *ITerm* $load] ? "[[$load getMTerm] getName] $load" : "port [$load getName]"}
        }] {^(SI|port) }]
        if {[llength $step] != 1} break
        lassign [lindex $step 0] kind object
        if {$kind eq "port"} {
            set ends $object
            break
        }
        incr length
        set net [[[$object getInst] findITerm QN] getNet]
    }
    expect [expr {$ends eq "scan_out\[$chain\]" && $length > 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    incr stitched $length
    incr chains
}
expect [expr {$chains == 4}] "four scan chains ($chains)"
expect [expr {$stitched == $flops}] "every scan flop is on a chain ($stitched of $flops)"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
