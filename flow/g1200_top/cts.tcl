# Clock tree of l2pc_top for the 1.2 GHz grade, then setup and hold repair at both corners against the built tree

source $::env(TOP_FLOW)/corners.tcl
read_db $build/3_place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_clock_wires
set_cell_choice
set_layers
estimate_parasitics -placement

# core_clk enters at the notch's inner corner and cfg_clk on the south edge.
# The tree reaches the eight slice clock pins and the top's registers, and
# balances each slice pin against the slice's own insertion delay, which its
# timing view gives. The skew bound keeps the port registers near their mean.
#
# The grade holds every clock pin to 60 ps at SS. The builder aims its slew at
# the registers only, and left trunk wires of up to 270 um that read 82 ps
# once routed, so the trunk is cut every 100 um and may take the two largest
# buffers. Cuts every 120 um left nets of 216 um, and every 80 um put a clock
# gate's output over the limit.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -no_inverters -max_skew 25 -max_slew 40 -distance_between_buffers 100 -apply_ndr none
estimate_parasitics -placement
detailed_placement

# clock nets to the grade's slew limit
#
# The builder sizes the trunk on its own wire model: nets that this stage's
# estimate put at 45 to 54 ps read 59 to 67 ps at SS once routed. The driver
# of every tree net whose estimate lies over 35 ps therefore grows a size, up
# to BUFx24, until none does. A lower bound grew more cells and moved the
# routes, and read worse.
estimate_parasitics -placement
set tree_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
for {set round 1} {$round <= 5} {incr round} {
  set grown 0
  set stuck {}
  foreach net [get_nets -hierarchical clknet_*] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set size [lsearch -exact $tree_sizes [get_property [get_lib_cells -of_objects $inst] name]]
    if {$size < 0} {
      continue
    }
    set worst 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max_rise]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= 35.0} {
      continue
    }
    if {$size == [llength $tree_sizes] - 1} {
      lappend stuck [get_full_name $net]
      continue
    }
    replace_cell $inst [lindex $tree_sizes [expr {$size + 1}]]
    incr grown
  }
  estimate_parasitics -placement
  puts "clock net sizing, round $round: $grown drivers grown, [llength $stuck] at BUFx24 over 35 ps"
  if {$grown == 0} {
    break
  }
}

detailed_placement

# the top's own scan chains taken leaf by leaf
source [file dirname $::env(TOP_FLOW)]/common/scan.tcl
reorder_scan_chains {32 33 34 35}

# constraints again, with port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_clock_wires
estimate_parasitics -placement
report_clock_skew -digits 1

# setup and hold at both corners
repair_timing -setup -skip_pin_swap -skip_buffer_removal
unset_dont_use $hold_cells
# Hold repair keeps 40 ps of setup slack in hand. Without it, the fast
# corner's short paths from the lookup ports to the skid registers got delay
# cells on the ports' shared nets, up to 86 ps at SS on the XOR paths into
# the head and skid registers, the top's worst.
repair_timing -hold -hold_margin $hold_margin -setup_margin 40
set_cell_choice
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/4_cts.odb
write_def $build/4_cts.def

# reports
set reports $build/reports
file mkdir $reports
report_clock_skew -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded > $reports/4_cts_hold.rpt
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_tns
report_wns
