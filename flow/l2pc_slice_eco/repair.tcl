# Slice ECO: setup and hold repair on extracted wires, with the 1.0 cells held

source [file join [file dirname [info script]] eco.tcl]

read_built_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set changes [read_changes $build_dir/changes.txt]
set new_cells [new_cells $block $changes]
set reports $build_dir/reports
file mkdir $reports

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
proc time_extracted {} {
    extract_parasitics
    write_spef $::build_dir/repair.spef
    foreach corner $::env(L2PC_CORNERS) {
        read_spef -corner $corner $::build_dir/repair.spef
    }
    file delete $::build_dir/repair.spef
}

proc report_worst {name} {
    foreach corner $::env(L2PC_CORNERS) {
        report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 \
            > $::build_dir/reports/$name.$corner.setup.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
            > $::build_dir/reports/$name.$corner.hold.rpt
        puts "$name, $corner corner, setup:"
        report_checks -path_delay max -corner $corner -format slack_only -digits 1
        puts "$name, $corner corner, hold:"
        report_checks -path_delay min -corner $corner -format slack_only -digits 1
    }
}

time_extracted
report_worst repair_before

# hold the 1.0 cells
#
# Every cell of 1.0 is LOCKED and dont_touch, so the repair sizes and moves
# only new cells, and may still put new buffers on the nets of old ones. The
# clock tree's buffers are 1.0 cells too, so the tree stays as built.
set held [hold_old_cells $block $new_cells]
set masters {}
set dont_touch_before {}
foreach entry $held {
    set inst [lindex $entry 0]
    lappend masters [[$inst getMaster] getName]
    lappend dont_touch_before [$inst isDoNotTouch]
    $inst setDoNotTouch 1
}

# repair, each round routed again
unset_dont_use $hold_cells
source $::env(L2PC_ECO_REPAIR)

# let go of the 1.0 cells
set resized 0
foreach entry $held master $masters dont_touch $dont_touch_before {
    set inst [lindex $entry 0]
    $inst setDoNotTouch $dont_touch
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
release_old_cells $held
puts "repair: $resized cells of release 1.0 resized"

time_extracted
report_worst repair_after
check_placement -verbose

report_stage repair
save_stage repair
