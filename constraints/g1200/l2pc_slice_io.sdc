# Slice partition, 1.2 GHz grade: derates, port drive and load, and port budgets; read after the clock of the mode

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# port budgets: the top's register and wire take 60% of the period, the slice 40%
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks core_clk] period]
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $inputs
if {![info exists port_hold_margin]} {
    set port_hold_margin 0
}
set_input_delay {*}$outside -min [expr {-$port_hold_margin}] $inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
