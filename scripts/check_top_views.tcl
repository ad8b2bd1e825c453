# Port timing of a level at one corner, from the final netlist or from its timing view

set view $::env(L2PC_VIEW)
set corner $::env(L2PC_CORNER)

foreach path [concat $::env(L2PC_LIBS) $::env(L2PC_NETLIST)] {
  if {![file readable $path]} {
    puts "view check: missing $path"
    exit 1
  }
}
foreach lef $::env(L2PC_LEFS) {
  read_lef $lef
}
foreach lib $::env(L2PC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(L2PC_NETLIST)
link_design $::env(L2PC_DESIGN)
if {$view eq "full"} {
  read_spef $::env(L2PC_SPEF)
}

# Both views take the same clocks, case analysis, derates, loads and port
# delays of zero, so that their figures can be set side by side. The chip
# derates the view's cell as it derates its own cells.
set shift [expr {[info exists ::env(L2PC_MODE)] && $::env(L2PC_MODE) eq "shift"}]
set core_period 909
if {[info exists ::env(L2PC_CORE_PERIOD)]} {
  set core_period $::env(L2PC_CORE_PERIOD)
}
set cfg_period 5000
if {$shift} {
  set core_period 10000
  set cfg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {[llength [get_ports -quiet cfg_clk]]} {
  create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
}
set_propagated_clock [all_clocks]
# scan_en is low in functional mode and a timed input in shift
if {!$shift} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis $shift [get_ports test_mode]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$view eq "full"} {
  read_spef $::env(L2PC_SPEF)
}

# port delays of zero
foreach {port clock} $::env(L2PC_PORTS) {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
}

# Inputs: setup and hold slack against a port delay of zero. Outputs: the
# latest and earliest arrival at the port after the clock's edge at its pin,
# from the slack against an output delay of zero.
foreach {port clock} $::env(L2PC_PORTS) {
  set object [get_ports $port]
  set input [expr {[get_property $object direction] eq "input"}]
  set period [get_property [get_clocks $clock] period]
  foreach delay {max min} {
    if {$input} {
      set ends [find_timing_paths -from $object -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $object -path_delay $delay -group_path_count 1]
    }
    if {![llength $ends]} {
      puts "view check: no $delay path at $port"
      exit 1
    }
    set value [get_property [lindex $ends 0] slack]
    if {!$input && $delay eq "max"} {
      set value [expr {$period - $value}]
    }
    puts [format "port %s %s %s %s %s %s %.2f" $corner $view $port $clock [expr {$input ? "input" : "output"}] $delay $value]
  }
}
