# Worst slack of a final DEF by corner under a set of constraints, and their hand-off SDC

set corners $::env(L2PC_CORNERS)
set inputs [concat $::env(L2PC_LEFS) $::env(L2PC_DEF) $::env(L2PC_SDC)]
foreach corner $corners {
  lappend inputs {*}$::env(L2PC_LIBS_$corner) $::env(L2PC_SPEF_$corner)
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "sdc timing: missing $path"
    exit 1
  }
}

foreach lef $::env(L2PC_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(L2PC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(L2PC_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(L2PC_SPEF_$corner)
}

# The project's constraints count port budgets on the built tree, and a load
# set after the SPEF is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
if {[catch {
  foreach sdc $::env(L2PC_SDC) {
    read_sdc $sdc
  }
} message]} {
  puts "sdc timing: $message"
  exit 1
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(L2PC_SPEF_$corner)
}

# worst slack over every path group at one corner
proc worst_slack {corner delay} {
  set worst ""
  foreach end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "sdc timing: no $delay path at $corner"
    exit 1
  }
  return $worst
}

foreach corner $corners {
  puts [format "worst %s setup %.2f hold %.2f" $corner [worst_slack $corner max] [worst_slack $corner min]]
}

if {![info exists ::env(L2PC_HANDOFF_SDC)]} {
  exit 0
}

# hand-off SDC
#
# The project's SDC counts port budgets from the mean clock arrival at the
# registers through a helper that chip integration does not have. The file
# written here names the reference pin that the helper chose, and its header
# says so. The helper picks the register nearest the mean at every corner
# loaded, so the file is written with its own corner alone, as the sign-off
# times it.
if {[llength $corners] != 1} {
  puts "sdc timing: a hand-off SDC is written with one corner loaded, not $corners"
  exit 1
}
set corner [lindex $corners 0]
set handoff $::env(L2PC_HANDOFF_SDC)
write_sdc -no_timestamp $handoff.body
set file [open $handoff.body]
set body [read $file]
close $file
file delete $handoff.body

set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*\-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  puts "sdc timing: no port delay has a reference pin; was the clock tree taken as built?"
  exit 1
}

set header [list \
  "[[ord::get_db_block] getName] hand-off constraints, mode $::env(L2PC_MODE), corner $corner, in ps and fF" \
  "" \
  "Every input and output delay counts from its clock's arrival at the" \
  "-reference_pin of its line, the register clock pin nearest the mean" \
  "arrival of that clock's registers at $corner on the final layout, so the" \
  "file is read with propagated clocks and the block's SPEF. Another corner" \
  "has another nearest register and reads its own file. The chip's" \
  "registers at the other end of each port should be clocked at the same mean." \
  ""]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    puts "sdc timing: $clock has more than one reference pin: [dict keys $pins]"
    exit 1
  }
  lappend header "$clock: reference pin [lindex [dict keys $pins] 0]" \
    [format "  mean arrival after the $clock pin: %.1f ps" [mean_clock_arrival $clock $corner]]
}

set file [open $handoff w]
foreach line $header {
  puts $file [string trimright "# $line"]
}
puts $file ""
puts -nonewline $file $body
close $file
