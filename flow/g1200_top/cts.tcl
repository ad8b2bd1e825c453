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
# once routed, so the trunk is cut every 120 um and may take the two largest
# buffers.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -no_inverters -max_skew 25 -max_slew 40 -distance_between_buffers 120 -apply_ndr none
estimate_parasitics -placement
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
