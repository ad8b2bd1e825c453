# Slice partition, 1.2 GHz grade: scan shift mode at 100 MHz (ps, fF)

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The tester holds test_mode high for the whole shift, so it is a constant
# here. scan_en is left free and timed like any other input: the port budgets
# of l2pc_slice_io.sdc give the top 60% of the period, so its paths to the
# scan flops' SE pins and the clock gates' test enables are bounded for setup
# and hold.
set_case_analysis 1 [get_ports test_mode]
