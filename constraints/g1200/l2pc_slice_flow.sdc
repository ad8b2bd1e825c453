# Slice partition, 1.2 GHz grade: synthesis and layout, to be read after the clock

# test_mode only hands the reset pin straight to the flops during scan, and is
# low in functional operation. Holding it low here keeps the bypass from
# passing for a path at speed. scan_en stays free, so the shift paths get
# their hold repair.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low in functional operation and only changes in scan shift,
# whose mode (l2pc_slice_shift.sdc of the grade) times it at 10 ns, so its
# setup at speed belongs to no mode. At 833 ps the paths from it to the clock
# gates' SE pins took over the repair and filled the miss table's rows. The
# timing views take the exception back, so that they keep the setup arc that
# the top's shift mode reads.
set_false_path -setup -from [get_ports scan_en]

# Hold on the port paths is repaired 3 ps beyond what sign-off asks, because
# the budgets' reference register is chosen at both corners here and at the
# fast corner alone in sign-off, which reads these paths up to 7 ps worse.
set port_hold_margin 3
