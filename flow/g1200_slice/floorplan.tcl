# Slice partition: outline, macros, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]

read_netlist $build_dir/synth.v $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline of releases 1.0 and 1.1
#
# The grade is a drop-in for the same chip floorplan, so the die is 1.0's
# (105.84 x 192.24 um) and is no longer derived from the area. Every flop
# becomes its scan twin right after the floorplan, so the cell area is
# counted with the twins' size for the utilization printed below.
set die_width_kept 105.84
set die_height_kept 192.24
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set macro_grid 2.16
set macro_gap 2.16

proc um {value} { expr {double($value) / $::dbu} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The width is set by the bank rows: eight entry SRAMs, each with its pin
# channel on the west. The height follows from the area.
set entry_master [[ord::get_db] findMaster fakeram7_256x32]
set entry_width [um [$entry_master getWidth]]
set entry_height [um [$entry_master getHeight]]
set pin_channel 4.6
set columns 8
set column_pitch [snap_up [expr {$pin_channel + $entry_width}] $site_width]
set core_width [expr {$columns * $column_pitch}]
set core_height [expr {$die_height_kept - 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height $die_height_kept
if {abs($die_width - $die_width_kept) > 1e-6} {
    error [format "floorplan: the bank rows give a die %.3f um wide, not 1.0's %.2f um" $die_width $die_width_kept]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# entry SRAMs: two rows of eight along the south edge, bank 0 at the edge
#
# The rows are stacked one step of the grid further apart than the least gap
# (3.36 um, not 1.2 um), so bank 1 still escapes into the same channels and
# four rows of cells run between the banks. A bank-0 memory's clock pin lies
# at the top of its west edge, and its leaf buffer stands in those rows. With
# the least gap the nearest row lay 46 um away, above bank 1, and that wire
# took the pin to the grade's clock-path slew limit at SS.
# Macro origins sit on a 2.16 um grid in y, a multiple of both the row height
# and the M4 pitch, so the macros' M4 pins stay on track. All macros are R0,
# which keeps their pins on the west edge facing the pin channel.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

proc entry_slot {inst index} {
    # bank and column from the instance's indices (g_bank[b].g_column[c], or
    # g_macro[m] with m = 8 b + c), else from its rank by name
    set numbers [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]]
    set numbers [lmap {match number} $numbers { set number }]
    if {[llength $numbers] >= 2} {
        return [lrange $numbers end-1 end]
    }
    if {[llength $numbers] == 1} {
        set index [lindex $numbers 0]
    }
    return [list [expr {$index / 8}] [expr {$index % 8}]]
}

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

set channels {}
set entries [macros_of fakeram7_256x32]
if {[llength $entries] != 16} {
    error "expected 16 entry SRAMs, found [llength $entries]"
}
set bank_y0 [snap_up $core_y0 $macro_grid]
set index 0
foreach inst $entries {
    lassign [entry_slot $inst $index] bank column
    set x [snap_down [expr {$core_x0 + ($column + 1) * $column_pitch - $entry_width}] $site_width]
    set y [snap_up [expr {$bank_y0 + $bank * ($entry_height + $macro_grid)}] $macro_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    lappend channels [list [expr {$x - $pin_channel}] $y $x [expr {$y + $entry_height}]]
    incr index
}

# tag SRAM and register file against the port edge
#
# Both face west, towards the request registers and the re-reference logic.
# The tag SRAM stands in the north-east corner and the register file in the
# north-west one, so that east-west wiring crosses no macro above the bank
# rows. With the tag SRAM in the middle and the register file under it, the
# two made a wall 73 um tall, and global routing overflowed on either side.
# The memory-side pins above the tag SRAM reach their registers on M5.
set tag [lindex [macros_of fakeram7_64x256] 0]
set tag_height [um [[$tag getMaster] getHeight]]
set tag_width [um [[$tag getMaster] getWidth]]
set tag_x [snap_down [expr {$core_x1 - $tag_width}] $site_width]
set tag_y [snap_down [expr {$core_y1 - $tag_height}] $macro_grid]
place_macro -macro_name [$tag getName] -location [list $tag_x $tag_y] -orientation R0 -exact
lappend channels [list [expr {$tag_x - $pin_channel}] $tag_y $tag_x [expr {$tag_y + $tag_height}]]

set regfile [lindex [macros_of fakeregfile_64x64] 0]
set regfile_height [um [[$regfile getMaster] getHeight]]
set regfile_x [snap_up [expr {$core_x0 + $pin_channel}] $site_width]
set regfile_y [snap_down [expr {$core_y1 - $regfile_height}] $macro_grid]
place_macro -macro_name [$regfile getName] -location [list $regfile_x $regfile_y] -orientation R0 -exact
lappend channels [list [expr {$regfile_x - $pin_channel}] $regfile_y $regfile_x [expr {$regfile_y + $regfile_height}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus FIRM
    }
}

# pin channels and keep-outs
#
# The channel west of every macro takes its M4 pin escapes, so no cell is
# placed there. The tap halo is as wide as a channel, so the rows and their
# end caps stop outside it.
foreach box $channels {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$pin_channel + 0.1}] -halo_width_y 1.08

# power grid, then the pins between its straps
source [file join [file dirname [info script]] grid.tcl]
source [file join [file dirname [info script]] pins.tcl]

# scan flops
swap_scan_flops

report_stage floorplan
save_stage floorplan
