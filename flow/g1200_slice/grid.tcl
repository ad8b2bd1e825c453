# Slice partition: power grid
#
# M1 and M2 rails follow the rows, and M5 straps cross the whole slice, over
# the macros too, where they take the macros' M4 supply pins. The straps are
# the slice's supply pins, which the top reaches from above.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch 2.976
set strap_offset 1.5
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

# straps at half pitch over the register file
#
# The register file's tap halo cuts the rails above it short, so the rails
# east of it are fed from one side only, and their west ends were the worst
# point of the static drop. A second set of straps, halfway between the
# others, runs from the west edge to the first one past the start of those
# rails. It also doubles the vias into the register file's M4 pins.
set regfile_east [um [[$regfile getBBox] xMax]]
set rail_start [expr {$regfile_east + $pin_channel + 0.1}]
set half_offset [expr {$strap_offset + $strap_pitch / 2}]
set half_straps [expr {int(floor(($rail_start - $core_margin - $half_offset) / $strap_pitch)) + 2}]
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $half_offset \
    -number_of_straps $half_straps -extend_to_boundary

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {0 0 0 0} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
