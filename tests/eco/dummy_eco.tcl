# Stand-in for the ECO netlist step: an edit of about the real size on 1.0's routed slice

set flow_dir [file normalize [file join [file dirname [info script]] ../../flow]]
source $flow_dir/common/setup.tcl

read_technology
read_db $::env(L2PC_ECO_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# A fixed seed, so that every run makes the same edit.
expr {srand(1101)}

set changes {}
set touched [dict create]

proc note {kind name} {
    lappend ::changes "$kind $name"
}

proc note_net {net} {
    if {![dict exists $::touched [$net getName]]} {
        dict set ::touched [$net getName] 1
        note net [$net getName]
    }
}

proc pick {items} {
    return [lindex $items [expr {int(rand() * [llength $items])}]]
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# A data net has one cell output as its driver, cell inputs as its loads, and
# no port, memory or clock pin. Ties, clock trees and the scan ports' buffers
# are left alone.
proc data_net {net} {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        return 0
    }
    set drivers 0
    set loads 0
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TIE|ICG)} [$master getName]]} {
            return 0
        }
        if {[string match clk* [$inst getName]] || [string match scan_out_buffer* [$inst getName]]} {
            return 0
        }
        if {[$pin isOutputSignal]} {
            incr drivers
        } elseif {[[$pin getMTerm] getName] eq "CLK"} {
            return 0
        } else {
            incr loads
        }
    }
    return [expr {$drivers == 1 && $loads >= 1}]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

set candidates {}
foreach net [$block getNets] {
    if {[data_net $net]} {
        lappend candidates $net
    }
}
puts "dummy ECO: [llength $candidates] data nets to draw from"

proc draw_net {} {
    while 1 {
        set net [pick $::candidates]
        if {![dict exists $::touched [$net getName]]} {
            return $net
        }
    }
}

# The netlist step leaves some new cells near their drivers, overlapping, and
# some without any place.
proc rough_place {inst near} {
    if {rand() < 0.1} {
        return
    }
    lassign [[$near getInst] getLocation] x y
    $inst setLocation [expr {$x + int(rand() * 2000)}] $y
    $inst setPlacementStatus PLACED
}

# buffers taken out
set buffer_count 0
set buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^BUFx} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        continue
    }
    if {[data_net $input] && [data_net $output]} {
        lappend buffers $inst
    }
}
while {$buffer_count < 20} {
    set inst [pick $buffers]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[dict exists $touched [$input getName]] || [dict exists $touched [$output getName]]} {
        continue
    }
    note_net $input
    dict set touched [$output getName] 1
    note remove [$inst getName]
    set loads {}
    foreach pin [$output getITerms] {
        if {[$pin getInst] ne $inst} {
            lappend loads $pin
        }
    }
    odb::dbInst_destroy $inst
    foreach pin $loads {
        $pin disconnect
        $pin connect $input
    }
    odb::dbNet_destroy $output
    incr buffer_count
}

# buffer pairs
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 100} {incr index} {
    set net [draw_net]
    note_net $net
    set driver [driver_of $net]
    set loads {}
    foreach pin [$net getITerms] {
        if {$pin ne $driver} {
            lappend loads $pin
        }
    }
    set middle [odb::dbNet_create $block eco_pair_${index}_middle]
    set output [odb::dbNet_create $block eco_pair_${index}_out]
    set first [odb::dbInst_create $block $buffer_master eco_pair_${index}_a]
    set second [odb::dbInst_create $block $buffer_master eco_pair_${index}_b]
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    foreach pin $loads {
        $pin disconnect
        $pin connect $output
    }
    rough_place $first $driver
    rough_place $second $driver
    foreach inst [list $first $second] {
        note add [$inst getName]
    }
    foreach new [list $middle $output] {
        note_net $new
    }
}

# scan flops with open outputs, on the core clock and behind clock gates
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set flops {}
set gates {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
for {set index 0} {$index < 10} {incr index} {
    set flop [odb::dbInst_create $block $flop_master eco_flop_$index]
    set data [draw_net]
    set scan_in [draw_net]
    set enable [[[pick $flops] findITerm SE] getNet]
    [$flop findITerm D] connect $data
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect $enable
    foreach net [list $data $scan_in $enable] {
        note_net $net
    }
    rough_place $flop [driver_of $data]
    note add [$flop getName]

    # Three flops are left on their root net, as the netlist step may leave
    # them, and the others unclocked.
    if {$index < 7} {
        set root core_clk
        set root_net [[$block findBTerm core_clk] getNet]
    } else {
        set gate [pick $gates]
        set root [$gate getName]
        set root_net [[$gate findITerm GCLK] getNet]
    }
    if {$index % 3 == 0} {
        [$flop findITerm CLK] connect $root_net
        note_net $root_net
    }
    lappend changes "flop [$flop getName] $root"
}
global_connect

file mkdir $build_dir
write_db $build_dir/netlist.odb
set out [open $build_dir/changes.txt w]
puts $out [join $changes \n]
close $out
puts "dummy ECO: [llength [lsearch -all $changes add*]] cells added, [llength [lsearch -all $changes remove*]] removed,\
 [llength [lsearch -all $changes net*]] nets changed"
