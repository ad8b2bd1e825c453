# Repair of the grade's routed top on extracted wires, sourced by flow/l2pc_top/route.tcl
#
# Routed hold repair padded the lookup ports' shared input nets, ahead of the
# port buffer, for the short paths into the skid registers, and so put up to
# 67 ps of delay cells on the XOR paths into the head registers, the top's
# worst setup paths. Repair here aims 15 ps above zero setup slack, which
# keeps hold repair off those nets and lets setup repair size them.

unset_dont_use $hold_cells
repair_routed_timing -rounds 3 -setup_margin 15 -hold_margin $hold_margin \
  -repair_args {-skip_pin_swap -skip_buffer_removal} \
  -design_args {-slew_margin 10 -cap_margin 10} \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $reports/5_2_route_drc.rpt]
set_cell_choice
