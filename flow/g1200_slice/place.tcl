# Slice partition: scan chains and timing-driven placement

source [file join [file dirname [info script]] setup.tcl]

read_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers, those of the pins above the tag SRAM held right under it
#
# The placer would pull the registers of these pins into the strip above the
# tag SRAM, which leaves the router no way east or west. From under the macro
# their wires run straight up on M5. The buffers are spread over eight rows
# and let go once the registers are placed.
buffer_ports -inputs -outputs
set tag_box ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set tag_box [$inst getBBox]
    }
}
set held_buffers {}
foreach bterm [$block getBTerms] {
    set x [[$bterm getBBox] xCenter]
    if {$x < [$tag_box xMin] || $x > [$tag_box xMax]} continue
    foreach pin [[$bterm getNet] getITerms] {
        set inst [$pin getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || $inst in $held_buffers} continue
        set row [expr {[llength $held_buffers] % 8}]
        set y [expr {[$tag_box yMin] - round((1.5 + 0.54 * $row) * $dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held_buffers $inst
    }
}
puts "place: [llength $held_buffers] port buffers held under the tag SRAM"

# The tag SRAM's 521 nets come down out of its channel right above the middle
# bank columns, where the entry select and the fill buffers also sit. Placed
# at full density that area left the router 3,000 violations, so global
# placement holds cells there to 55%. The legalizer would take the partial
# blockage for a hard one, so it goes before that.
set funnel_density 55.0
set bank_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
    }
}
set funnel [odb::dbBlockage_create $block [expr {[$tag_box xMin] - round(21.0 * $dbu)}] $bank_top \
    [expr {[$tag_box xMin] + round(8.0 * $dbu)}] [$tag_box yMin]]
$funnel setMaxDensity $funnel_density

# first placement, for the chain order
set place_density 0.62
global_placement -density $place_density -skip_io
stitch_scan_chains 4 5.4

# The port buffers went in before the chains, so the stitch left each scan
# output's former tie cell and its buffer driving nothing. They go, or the
# netlist would keep a tied net under the port's name.
foreach net [$block getNets] {
    if {![regexp {^scan_out\[[0-9]+\]$} [$net getName]] || [llength [$net getBTerms]]} continue
    set orphans {}
    set dead_nets [list $net]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend orphans $inst
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
            set loaded [$output getNet]
            if {[llength [$loaded getITerms]] == 1 && ![llength [$loaded getBTerms]]} {
                lappend dead_nets $loaded
            }
        }
    }
    foreach inst $orphans {
        odb::dbInst_destroy $inst
    }
    foreach dead $dead_nets {
        odb::dbNet_destroy $dead
    }
}

# The last flop of a chain also drives logic, so each scan output gets a
# buffer of its own between that net and the pin.
set scan_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set chain_net [$bterm getNet]
    set port_net [odb::dbNet_create $block scan_out_port_$index]
    set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$index]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
}

# timing-driven placement with the chains in place
global_placement -density $place_density -skip_io -timing_driven -incremental
odb::dbBlockage_destroy $funnel
estimate_parasitics -placement

# electrical repair
foreach inst $held_buffers {
    $inst setPlacementStatus PLACED
}
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair at the slow corner
repair_timing -setup -skip_pin_swap

# SLVT back to LVT where slack allows
#
# At 833 ps the repair above leaves about +38 ps on the placement and most of
# the slice's SLVT cells, which took the first routed slices of the grade past
# the 28% cap. The slack beyond a reserve for the clock tree and the routes is
# given back as threshold voltage and area.
repair_timing -recover_power 100 -setup_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage place
save_stage place
