# Top level: abstract and timing view of one corner, from the final database

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)

# One corner a session: with several loaded, the fast view would get the slow
# clock-to-output and hide hold at the chip.
set corner $::env(L2PC_VIEW_CORNER)
set views_dir $::env(TOP_VIEWS)
file mkdir $views_dir

# technology, cells and the slice of this corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(SLICE_LEF)

set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(SLICE_LIB)

read_db $build/6_final.odb

# functional constraints without the port drive
#
# The chip times the block at speed in the functional mode only, so the views
# take that mode, with scan_en and test_mode held low. The timing model would
# count the driving cell of every input, the clock ports too, into each of its
# arcs, so set_driving_cell is skipped while the constraints are read. The
# chip times the pins with its own drivers.
rename ::set_driving_cell ::l2pc_set_driving_cell
proc ::set_driving_cell {args} {}
rename ::sta::set_driving_cell ::sta::l2pc_set_driving_cell
proc ::sta::set_driving_cell {args} {}
set ::L2PC_MODE func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
rename ::set_driving_cell ""
rename ::l2pc_set_driving_cell ::set_driving_cell
rename ::sta::set_driving_cell ""
rename ::sta::l2pc_set_driving_cell ::sta::set_driving_cell

# ASAP7 has one set of extraction rules, so the slow SPEF serves the typical corner too.
set spef [dict get {SS slow TT slow FF fast} $corner]
read_spef $build/6_final_$spef.spef

write_timing_model -library_name l2pc_top_[string tolower $corner] \
  -cell_name l2pc_top $views_dir/l2pc_top_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/l2pc_top.lef

  # The abstract blocks every layer over the die's bounding box, the notch too.
  # The obstructions are redrawn as the die's outline, so that the DRAM
  # controller can be placed and routed in the notch. The kit's technology LEF
  # has no OVERLAP layer, so the outline itself can't be declared.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [format "RECT  0 0 %s %s ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
    lmap coordinate $point { ord::dbu_to_microns $coordinate }
  }]
  set polygon "POLYGON [join [concat {*}$outline]] ;"

  set file [open $views_dir/l2pc_top.lef]
  set text [read $file]
  close $file
  set obs_start [string first "\n  OBS\n" $text]
  if {$obs_start < 0 || [string first $box $text $obs_start] < 0} {
    error "no obstruction over the die's box in $views_dir/l2pc_top.lef"
  }
  set text [string replace $text $obs_start end [string map [list $box $polygon] [string range $text $obs_start end]]]
  set file [open $views_dir/l2pc_top.lef w]
  puts -nonewline $file $text
  close $file
}
