# Slow and fast corners, for the stages from the clock tree on

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(SLICE_LEF)

define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner name} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${name}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  }
  read_liberty -corner $corner $::env(SLICE_LIB_$name)
}

# The platform estimates clock wires at 51 ohm/um, where the tree's M5 has 19.
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# Behind the tree the constraints are read again with the tree built, so that
# the port budgets count from the port registers' mean clock arrival.
proc load_built_stage {stage} {
  read_db $::build/$stage.odb
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  set_clock_wires
}

proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* FAx1_ASAP7* ICG*}
}

# signal layers and router capacity, as in setup.tcl
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3-M6 0.20
  set_global_routing_layer_adjustment M7 0.10
}

# hold repair
# The small HB delay cells, which the platform bars, come back for hold repair,
# because a chain of buffers costs far more area.
#
# On one routed layout, sign-off's fast corner read hold at most 5.6 ps below
# this flow's on register-to-register paths and 6.9 ps below on paths from the
# ports, so the margin is 7 ps.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 7
