# Placement of the top's cells around the fixed slices, timing-driven, at the slow corner

source $::env(TOP_FLOW)/setup.tcl
load_design 2_pdn
set_cell_choice
set_layers

# Spine registers
# A slice's request and response registers on the spine sit between the port
# registers in the west column and the slice's port edge, and the slice's pin
# leaves them only 60% of the period. Left alone, the placer put slice 4's at
# its pins, 560 um from the arbiters, so each slice's set is held to a box
# halfway along its span and both cycles of the hop get half of the wire.
# Slices above one another share a box. The boxes keep other cells out, so
# they go once global placement is done.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc guide_spine_registers {column_width box_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south_top 0
  set north_bottom [[$block getDieArea] yMax]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l2pc_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    regexp {(\d+)} [$inst getName] -> index
    dict set slices $index [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set west [expr {[[$block getCoreArea] xMin] + round($column_width * $dbu)}]
  set half [expr {round($box_width * $dbu / 2)}]
  set inset [expr {round(1.5 * $dbu)}]

  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_(router|merge)\.g_slice\[(\d)\]\.u_spine\.} [plain_name $inst] -> unit index]} {
      dict lappend members $index $inst
    }
  }
  set columns {}
  dict for {index middle} $slices {
    dict lappend columns [expr {($west + $middle) / 2}] $index
  }
  dict for {x indices} $columns {
    set region [odb::dbRegion_create $block spine_[join $indices _]]
    odb::dbBox_create $region [expr {$x - $half}] [expr {$south_top + $inset}] \
      [expr {$x + $half}] [expr {$north_bottom - $inset}]
    $region setRegionType INCLUSIVE
    set count 0
    foreach index $indices {
      foreach inst [dict get $members $index] {
        $region addInst $inst
        incr count
      }
    }
    puts [format "spine guide for slices %s: %d cells at x = %.1f um" $indices $count [expr {double($x) / $dbu}]]
  }
}

proc drop_guides {} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match spine_* [$region getName]] || [string match guide_* [$region getName]]} {
      foreach inst [$region getRegionInsts] {
        $region removeInst $inst
      }
      odb::dbRegion_destroy $region
    }
  }
}

# port buffers
# Sign-off wants a buffer at every port that meets logic (160 ports in the
# first routed top, mostly inputs into skid and arbiter logic). Setup repair
# at every later stage runs with -skip_buffer_removal, because it had taken
# the buffer of rsp_ready[3] out again.
buffer_ports -inputs -outputs

# Ports whose net touches only buffers, inputs and outputs alike
proc buffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
    set buffered 1
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      lappend found [$bterm getName]
    }
  }
  return $found
}
set port_buffered [buffered_ports]

guide_spine_registers 30.24 24.0

# DRAM port registers
# The fill data has one register copy for the six slices west of the notch and
# one for the two under it (3, 4). Left alone, the placer kept both next to the
# R registers at the notch, 420 um from slice 0's pins. Each copy is held to a
# box at the mean x of its slices' fill data pins, across the spine, so that
# the copy's hop to the slices stays short and the long wire falls into the
# cycle from the R registers. The AW, W and B registers go into the strip
# along the notch's west edge, beside their pins, instead of at the end of the
# writeback chain under slice 4.
proc guide_box {name left bottom right top insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $bottom $right $top
  $region setRegionType INCLUSIVE
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "guide %s: %d cells in (%.1f %.1f) (%.1f %.1f) um" $name [llength $insts] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]]
}

proc guide_dram_registers {box_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set margin [expr {[$core yMin] - [$die yMin]}]
  set inset [expr {round(1.5 * $dbu)}]
  set half [expr {round($box_width * $dbu / 2)}]

  # inner corner of the notch: the die's one point off its bounding box
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch_x $x
      set notch_y $y
    }
  }

  # slice rows and centres
  set south_top 0
  set centres {}
  set strip_left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l2pc_slice"} {
      continue
    }
    set box [$inst getBBox]
    regexp {(\d+)} [$inst getName] -> index
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[string match mem_fill_data* [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr count
      }
    }
    dict set centres $index [expr {$sum / $count}]
    if {[$inst getOrient] eq "R0"} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set strip_left [expr {max($strip_left, [$box xMax])}]
    }
  }

  # fill copies, under the notch's south edge at most
  set members {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^u_dram_port\.half_(fill|done)_(data|id|error)\[(\d+)\]} $name -> kind field bit]} {
      set width [dict get {data 256 id 4 error 1} $field]
      dict lappend members [expr {$bit / $width}] $inst
    }
  }
  foreach {copy slices} {0 {0 1 2 5 6 7} 1 {3 4}} {
    set x [expr {round([tcl::mathop::+ {*}[lmap slice $slices {dict get $centres $slice}]] / double([llength $slices]))}]
    guide_box guide_fill_$copy [expr {$x - $half}] [expr {$south_top + $inset}] \
      [expr {$x + $half}] [expr {$notch_y - $margin - $inset}] [dict get $members $copy]
  }

  # write address, write data and write response registers
  set strip {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_dram_port\.(axi_wdata|axi_wvalid|axi_awvalid|aw_slice|aw_id|aw_line|b_valid_q|b_id_q|b_error_q)} [plain_name $inst]]} {
      lappend strip $inst
    }
  }
  guide_box guide_write [expr {$strip_left + $inset}] [expr {$notch_y + $inset}] \
    [expr {$notch_x - $margin}] [expr {[$die yMax] - $margin}] $strip
}

guide_dram_registers 30.0

# The top's cells fill only about 13% of their rows, but timing pulls them to
# the slices' pin edges, which reached the target density of 0.60 in the first
# layout and left too little of M2 to M4 for the pin escapes. A target of 0.50
# spreads them further into the spine.
global_placement -timing_driven -density 0.50 -pad_left 1 -pad_right 1
drop_guides

# Timing-driven placement can take a port buffer out again (reg_req in one
# layout, which sign-off's electrical check then failed), so every port that
# had one gets a new one.
set still_buffered [buffered_ports]
set rebuffered 0
foreach name $port_buffered {
  if {$name in $still_buffered} continue
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buffer -net_name port_net
  incr rebuffered
}
puts "port buffers put back: $rebuffered"

# scan chains of the top's own registers, by location
source $::env(TOP_FLOW)/scan.tcl
stitch_top_chains 32 10.0

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 40 -format end > $reports/3_place_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_wns
report_tns
report_worst_slack -min

# spine paths: top registers into the slices' request pins, and the slices'
# response pins into the merge
set slice_inputs [get_pins -of_objects [get_cells -filter "ref_name == l2pc_slice" *] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells -filter "ref_name == l2pc_slice" *] -filter "direction == output"]
report_checks -path_delay max -to $slice_inputs -group_path_count 5 > $reports/3_place_spine_in.rpt
report_checks -path_delay max -from $slice_outputs -group_path_count 5 > $reports/3_place_spine_out.rpt
foreach {label pins direction} [list "into slices" $slice_inputs -to "out of slices" $slice_outputs -from] {
  set path [lindex [find_timing_paths -path_delay max $direction $pins] 0]
  puts [format "spine %s: worst slack %.1f ps, %s" $label [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

write_db $build/3_place.odb
write_def $build/3_place.def
