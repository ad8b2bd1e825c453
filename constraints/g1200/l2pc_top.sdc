# Adelaide-L2PC top level, 1.2 GHz grade, in ps and fF

# Mode: func, shift, or flow. The flow mode has func clocks with scan_en and
# test_mode left free, so that layout repairs hold on the shift paths too.
if {[info exists ::L2PC_MODE]} {
  set mode $::L2PC_MODE
} elseif {[info exists ::env(L2PC_MODE)]} {
  set mode $::env(L2PC_MODE)
} else {
  set mode func
}

# clocks
set core_period 833
set cfg_period 5000
if {$mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Every pin that a clock reaches, tree cells and clock gates included, is held
# to the grade's clock-path slew limit in both modes (the specification,
# section "The 1.2 GHz grade").
set_max_transition -clock_path 60 [all_clocks]

# test controls
# test_mode is static in each mode: low in func, high in shift. scan_en is low
# in func, and in shift it is a tester input, timed with the scan ports below.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# In shift the tester takes half of the 10 ns period on every port.
set lookup_budget 455
set dram_budget 364
set register_budget 2250
if {$mode eq "shift"} {
  set lookup_budget [expr {$core_period / 2}]
  set dram_budget [expr {$core_period / 2}]
  set register_budget [expr {$cfg_period / 2}]
}

# lookup requests and responses, west edge
set lookup_inputs [get_ports {req_valid* req_lpn* req_tenant* req_op* req_entry* req_tag* rsp_ready*}]
set lookup_outputs [get_ports {req_ready* rsp_valid* rsp_tag* rsp_ppn* rsp_status*}]
set_input_delay {*}$core_outside -max $lookup_budget $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max $lookup_budget $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# DRAM port, notch edges
set dram_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set dram_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_rready axi_awvalid axi_awid* axi_awaddr* axi_wvalid axi_wdata* axi_bready}]
set_input_delay {*}$core_outside -max $dram_budget $dram_inputs
set_input_delay {*}$core_outside -min 0 $dram_inputs
set_output_delay {*}$core_outside -max $dram_budget $dram_outputs
set_output_delay {*}$core_outside -min 0 $dram_outputs

# register port, south edge, on cfg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_outside -max $register_budget $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max $register_budget $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# scan, south edge
# Scan ports carry data only in shift. Chain 35 holds the cfg_clk registers,
# so its ports count from cfg_clk and the other 35 from core_clk.
set scan_budget [expr {$mode eq "shift" ? $core_period / 2 : 0}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[35]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[35]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[35]}]
if {$mode ne "shift"} {
  # Outside shift the scan inputs are not selected and no one samples the scan
  # outputs, so only their hold check stays.
  set_false_path -setup -from [get_ports scan_in*]
  # Scan outputs outside shift, see above.
  set_false_path -setup -to [get_ports scan_out*]
}

# scan_en reaches the scan flops and clock gates of both clocks, so it counts
# from each. In shift it has the scan ports' budget, and the flow repairs its
# hold at the func clocks.
if {$mode ne "func"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$cfg_outside -max $scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
}
if {$mode eq "flow"} {
  # scan_en changes only in shift, whose mode times its setup at 10 ns, so its
  # setup at speed belongs to no mode.
  set_false_path -setup -from [get_ports scan_en]
}

# resets
# Both reset pins are asynchronous, and each enters its own reset synchronizer
# (the slices take the core reset from the spine). A path is bounded by one
# core_clk period, which also covers the test_mode bypass to every register in shift.
set reset_bound 833
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# No hold check from the asynchronous reset pins, see above.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# register bridge, between cfg_clk and core_clk
# Only two levels cross, each into a two-flop synchronizer, and each is bounded by
# one core_clk period so that a level settles before the next edge of either clock.
set crossing_bound 833
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_reg_bridge.cfg_request*}] -to [get_cells {u_reg_bridge.u_request_sync.stage1*}]
# No hold check into the request synchronizer, whose first stage may go metastable by design.
set_false_path -hold -from [get_cells {u_reg_bridge.cfg_request*}] -to [get_cells {u_reg_bridge.u_request_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_reg_bridge.core_ack*}] -to [get_cells {u_reg_bridge.u_ack_sync.stage1*}]
# No hold check into the acknowledge synchronizer, see above.
set_false_path -hold -from [get_cells {u_reg_bridge.core_ack*}] -to [get_cells {u_reg_bridge.u_ack_sync.stage1*}]

# The held access (write flag, address, data) is loaded before the request level
# rises and stays until the acknowledge has dropped, so the core side reads it at
# least two core_clk edges after it settled. It is bounded like the levels.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_reg_bridge.held_*}] -to [get_clocks core_clk]
# No hold check on the held access, which is stable while the core side reads it.
set_false_path -hold -from [get_cells {u_reg_bridge.held_*}] -to [get_clocks core_clk]

# The read data is held by the core side from its acknowledge until the request
# drops, and the cfg side takes it only after the synchronized acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_reg_bridge.core_held_rdata*}] -to [get_clocks cfg_clk]
# No hold check on the held read data, see above.
set_false_path -hold -from [get_cells {u_reg_bridge.core_held_rdata*}] -to [get_clocks cfg_clk]
