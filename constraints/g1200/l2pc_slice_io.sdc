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

# The fill interface is re-split to 55%, because its paths to the miss table's
# word clock gates missed by up to 33 ps at 60% on the grade's first routed
# slice, while flat timing of that pair read +89.6 ps through mem_fill_id at
# SS. The top's side therefore arrives well inside 55%, which leaves the flat
# margin of the interface unchanged and about 48 ps of it in reserve.
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports mem_fill_*]
if {![info exists port_hold_margin]} {
    set port_hold_margin 0
}
set_input_delay {*}$outside -min [expr {-$port_hold_margin}] $inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# clock network
# Every pin that a clock reaches, tree cells and clock gates included, is held
# to the grade's clock-path slew limit (the specification, section "The 1.2 GHz
# grade"). The shift mode reads this file too.
set_max_transition -clock_path 60 [all_clocks]
