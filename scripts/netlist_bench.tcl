# File list of the testbench on the final netlists, with cell models for each Vt
#
# usage: tclsh netlist_bench.tcl OUT_DIR TOP_NETLIST SLICE_NETLIST

package require json

lassign $argv out_dir top_netlist slice_netlist
set out_dir [file normalize $out_dir]
set platform $env(FLOW_HOME)/platforms/asap7
set project [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir

foreach netlist [list $top_netlist $slice_netlist] {
    if {![file readable $netlist]} {
        puts stderr "netlist bench: missing $netlist"
        exit 1
    }
}

# cell models
# The kit has Verilog models for RVT only, so we rename them for every Vt.
# Their user primitives, repeated in every file, are written once.
set primitives {}
set cells {}
foreach path [lsort [glob $platform/verilog/stdcell/asap7sc7p5t_*.v]] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach primitive [regexp -all -inline {\nprimitive.*?\nendprimitive} $text] {
        regexp {primitive\s+(\w+)} $primitive -> name
        dict set primitives $name $primitive
    }
    regsub -all {\nprimitive.*?\nendprimitive} $text "" text
    append cells $text \n
}
set file [open $platform/verilog/stdcell/empty.v]
append cells [read $file]
close $file

set model_files [list $out_dir/primitives.v]
set file [open $out_dir/primitives.v w]
puts $file "`timescale 1ns/10ps"
puts $file [join [dict values $primitives] \n]
close $file
foreach vt {R L SL} {
    set file [open $out_dir/cells_$vt.v w]
    puts $file [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $cells]
    close $file
    lappend model_files $out_dir/cells_$vt.v
}

# bench files from the top's design description
# The package stays for the bench's imports. The netlists replace the rest of
# the RTL, and the memories run on their models.
# The design description names the RTL and bench; L2PC_DESIGN picks another
# (release 1.1's patched copies).
set design_file $project/designs/l2pc_top.json
if {[info exists env(L2PC_DESIGN)]} {
    set design_file $env(L2PC_DESIGN)
}
set file [open $design_file]
set design [json::json2dict [read $file]]
close $file
set package [lsearch -inline [dict get $design files] *_pkg.sv]
set bench [dict get $design bench files]

set file [open $out_dir/files.f w]
puts $file [join $model_files \n]
puts $file [join [lsort [glob $project/models/*.sv]] \n]
puts $file $project/$package
puts $file [file normalize $slice_netlist]
puts $file [file normalize $top_netlist]
foreach path $bench {
    puts $file $project/$path
}
close $file
