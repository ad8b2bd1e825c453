# Slice partition: pin order on the port edge
#
# All signal pins lie on the north edge, which faces the spine. Requests and
# responses sit at the west end, towards the top's port column, and the memory
# side at the east end, towards the DRAM port. The clock, policy and scan pins
# lie between. The top mirrors the north row of slices about the x axis, which
# keeps this order from west to east. Buses run from bit 0 westward to the
# highest bit eastward.

set port_groups {
    {req_valid req_ready req_credit req_chan req_tag req_op req_tenant req_index req_line req_entry}
    {rsp_valid rsp_credit rsp_chan rsp_tag rsp_status rsp_ppn}
    {core_clk core_rst_n}
    {pol_select pol_promote pol_valid pol_tenant pol_miss pol_leader_a pol_leader_b}
    {scan_en test_mode scan_in scan_out}
    {mem_rd_valid mem_rd_credit mem_rd_id mem_rd_line}
    {mem_fill_valid mem_fill_id mem_fill_error mem_fill_data}
    {mem_wb_valid mem_wb_credit mem_wb_id mem_wb_line mem_wb_data}
    {mem_wdone_valid mem_wdone_id mem_wdone_error mem_werr_valid mem_werr_line mem_flush mem_flush_done}
}

# bits of each port, lowest first
proc port_bits {block port} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend bits [list -1 $name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $port} {
            lappend bits [list $index $name]
        }
    }
    lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

set pin_order {}
set group_starts {}
foreach group $port_groups {
    lappend group_starts [llength $pin_order]
    foreach port $group {
        set bits [port_bits $block $port]
        if {![llength $bits]} {
            error "port $port is not in the netlist"
        }
        lappend pin_order {*}$bits
    }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {[llength $pin_order] != $signal_pins} {
    error "the pin order names [llength $pin_order] pins, the slice has $signal_pins"
}

# M5 tracks along the edge: pins spread evenly over the tracks that the M5
# straps leave free, with two spare slots between groups, leaving the corners
# free
#
# A pin beside a strap breaks M5 spacing, and the router's way into it leaves
# M4 stubs under the minimum area, so tracks within 0.1 um of a strap are
# skipped.
set pin_layer M5
set track_pitch 0.048
set track_offset 0.012
set edge_margin 2.0
set strap_clearance 0.1
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer} {
                lappend straps [list [um [$box xMin]] [um [$box xMax]]]
            }
        }
    }
}
set first_track [expr {int(ceil(($edge_margin - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($die_width - $edge_margin - $track_offset) / $track_pitch))}]
set free_tracks {}
for {set track $first_track} {$track <= $last_track} {incr track} {
    set x [expr {$track_offset + $track * $track_pitch}]
    set blocked 0
    foreach strap $straps {
        lassign $strap x0 x1
        if {$x > $x0 - $strap_clearance && $x < $x1 + $strap_clearance} {
            set blocked 1
            break
        }
    }
    if {!$blocked} {
        lappend free_tracks $track
    }
}
set slots [expr {[llength $pin_order] + 2 * ([llength $port_groups] - 1)}]
set pitch [expr {double([llength $free_tracks]) / $slots}]
if {$pitch < 1} {
    error "[llength $pin_order] pins do not fit on the [llength $free_tracks] free tracks of the edge"
}
set slot 0
set index 0
foreach name $pin_order {
    if {$index in $group_starts && $index > 0} {
        incr slot 2
    }
    set track [lindex $free_tracks [expr {int($slot * $pitch)}]]
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
    incr slot
    incr index
}
puts [format "pins: %d on %s, %d free tracks, %.2f free tracks apart" \
    [llength $pin_order] $pin_layer [llength $free_tracks] $pitch]
