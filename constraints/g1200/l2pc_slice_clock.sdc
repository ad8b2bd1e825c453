# Slice partition, 1.2 GHz grade: core clock at speed (ps, fF)
# The specification, section "The 1.2 GHz grade": 833 ps, the uncertainty of 1.0.

create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
