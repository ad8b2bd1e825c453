# Repair of the slice's ECO on extracted wires, sourced by flow/l2pc_slice_eco/repair.tcl

# Hold is repaired only at endpoints under the margin. Without -hold_missed_only
# the repair also pads endpoints that meet it narrowly, and on the trial edit it
# added 215 hold buffers where no endpoint missed the margin. Buffers are not
# removed, so the netlist keeps the cells that the netlist step named.
repair_routed_timing -rounds 5 -hold_margin $hold_margin -all_gains \
    -repair_args {-skip_pin_swap -skip_buffer_removal} -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -output_drc $reports/repair.drc.rpt]
finish_route
