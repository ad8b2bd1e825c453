# Global route of l2pc_top for the 1.2 GHz grade, and timing repair at both corners on its estimates

source $::env(TOP_FLOW)/corners.tcl
load_built_stage 4_cts
set_cell_choice
set_layers
set reports $build/reports
file mkdir $reports

# global route
global_route -allow_congestion -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "corner $corner, first global route"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}

# repair on the global routes
# Sign-off's extraction read pins up to 3% over the 320 ps slew limit and a
# slice output 2.5% over its 23.04 fF load limit where the global routes left
# them just under, so the repair keeps 10% of both in hand.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -skip_buffer_removal
unset_dont_use $hold_cells
# hold repair keeps 40 ps of setup slack in hand, as in the tree's stage
repair_timing -hold -hold_margin $hold_margin -setup_margin 40
set_cell_choice
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def

# reports
report_clock_skew -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $reports/5_1_grt_hold.rpt
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
report_tns
report_wns
