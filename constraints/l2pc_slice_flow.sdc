# Slice partition: synthesis and layout, to be read after l2pc_slice_clock.sdc

# test_mode only hands the reset pin straight to the flops during scan, and is
# low in functional operation. Holding it low here keeps the bypass from
# passing for a path at speed. scan_en stays free, so the shift paths get
# their hold repair.
set_case_analysis 0 [get_ports test_mode]

# Hold on the port paths is repaired 3 ps beyond what sign-off asks, because
# the budgets' reference register is chosen at both corners here and at the
# fast corner alone in sign-off, which reads these paths up to 7 ps worse.
set port_hold_margin 3
