# Power grid of l2pc_top: M1 and M2 rails, M5 straps over the top's own rows,
# an M8 and M9 mesh from the bump array, and via stacks to the slices' M5 straps

source $::env(TOP_FLOW)/setup.tcl
read_db $build/1_floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7

# M8 mesh
# Almost all of the current goes to the slices, and most of the drop sits in
# the via stacks and the short M5 runs between a slice's pins and the nearest
# M8 strap, so M8 gets a strap of each net every 3.205 um. The drop analysis
# feeds each slice strap at its middle and its ends (the rectangles of the
# abstract's pins). The pitch is 1/85 of the 272.43 um between the middle lines
# of the two slice rows (98.28 and 370.71 um), and the offset puts a VSS strap
# 0.8 um below and a VDD strap 0.8 um above both lines. Straps are 0.6 um wide,
# just wide enough for the eight-row stacks, and 1.0 um apart.
add_pdn_stripe -grid top -layer M8 -width 0.6 -pitch 3.205 -offset 2.375 -extend_to_boundary

# M9 mesh
# VDD and VSS straps alternate every 2.857 um, so a 16 um bump pad lies over
# three straps of its own net. The pitch of 5.714 um (20/3.5) puts a strap of
# the other net 20 um east of every strap, and the pads of both nets fit on one
# 20 um grid (bumps.tcl).
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 5.714 -offset 2.0 -extend_to_boundary

# vias
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stack through M6 and M7 takes the V6 pitch of 78 nm, and M8 to M9 114 nm,
# because the default via arrays break the cut spacing rules there. The top's
# own rows draw about 15 mW, so their stacks keep two rows of cuts and leave
# the M6 tracks under the mesh free for the router.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# A slice's supply pins are its M5 straps. The top reaches them only by via stacks
# from its M8 straps, so no top wire of the grid runs inside a slice below M8.
# Eight rows of cuts keep each M6 pad of a stack 0.60 um tall, inside the
# deck's 0.64 um limit on the height of M6 (M6.W.2).
define_pdn_grid -name slice -voltage_domains CORE -macro -cells l2pc_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen -failed_via_report $build/2_pdn_failed_vias.rpt

# bump array for the drop analysis
source $::env(TOP_FLOW)/bumps.tcl

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
