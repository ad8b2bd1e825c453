# Bump array: 16 um VDD and VSS pads on a 20 um grid over the whole die but the
# notch, written as the drop analysis' sources to TOP_BUMPS.
#
# Each row holds pads of both nets in turn, so a net has a pad every 40 um
# along a row and a row every 20 um. The rows start at 14.5 um, which puts a
# row within 3.8 um of the middle lines of both slice rows, where the analysis
# feeds the slices. A pad is centred on an M9 strap of its net and feeds every
# strap of that net wholly under it (three), with a source box every 1.6 um
# along its full 16 um (the boxes abut).

set pad_size 16.0
set pad_pitch 20.0
set first_row 14.5
set point_step 1.6
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# M9 straps of a net, west to east: centre, bottom, top and width in um
proc net_straps {net_name} {
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::m9} continue
      lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] \
        [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]]
    }
  }
  return [lsort -real -index 0 $straps]
}

# first VDD column: the first VDD strap with room for a whole pad
foreach strap [net_straps VDD] {
  set first_column [lindex $strap 0]
  if {$first_column >= $pad_size / 2 + 1.0} break
}

set lines {}
lappend lines "# Bump array of l2pc_top, written by flow/l2pc_top/bumps.tcl from the power grid."
lappend lines "# Generated: edit the script, not this file."
lappend lines "\[power\]"
foreach net_name {VDD VSS} shift {0.0 1.0} {
  set straps [net_straps $net_name]
  set points {}
  set pads 0
  for {set column [expr {$first_column + $shift * $pad_pitch}]} {$column + $pad_size / 2 < $die_width} {set column [expr {$column + 2 * $pad_pitch}]} {
    set centre [lindex [lsort -real -index 0 [lmap strap $straps {list [expr {abs([lindex $strap 0] - $column)}] [lindex $strap 0]}]] 0 1]
    set covered [lmap strap $straps {
      expr {abs([lindex $strap 0] - $centre) + [lindex $strap 3] / 2 <= $pad_size / 2 ? $strap : [continue]}
    }]

    # A pad is dropped where one of its straps ends under it, at the die's
    # edges and along the notch.
    set bottom [tcl::mathfunc::max {*}[lmap strap $covered {lindex $strap 1}]]
    set top [tcl::mathfunc::min {*}[lmap strap $covered {lindex $strap 2}]]
    for {set y $first_row} {$y + $pad_size / 2 <= $top} {set y [expr {$y + $pad_pitch}]} {
      if {$y - $pad_size / 2 < $bottom} continue
      incr pads
      foreach strap $covered {
        for {set offset [expr {($point_step - $pad_size) / 2}]} {$offset < $pad_size / 2} {set offset [expr {$offset + $point_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} [lindex $strap 0] [expr {$y + $offset}]]
        }
      }
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "bumps: $net_name $pads pads, [llength $points] points"
}

set handle [open $::env(TOP_BUMPS) w]
puts $handle [join $lines \n]
close $handle
