# Sign-off configuration of the slice, l2pc_slice, for the release 1.1 ECO
include = ["signoff/l2pc_slice.limits.toml", "signoff/l2pc_slice_eco.frozen.toml"]
design = "designs/l2pc_slice_eco.json"

[files]
synth = "build/l2pc_slice_eco/synth.v"
def = "build/l2pc_slice_eco/final.def"
gds = "build/l2pc_slice_eco/final.gds"

# The ECO starts from 1.0's signed-off slice: outline, pins and their order,
# ports, placement and clock tree stay. The exceptions, in the generated file
# above, are the cells that the new cones leave dead and the new flops on
# existing clock leaves.
[frozen]
start = "build/l2pc_slice/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "a functional ECO removes the gates that the changed registers no longer read, and clocks its new flops from leaves of the 1.0 tree"

# ECO targets, from the plan (the specification, section Release 1.1, ECO targets)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 4020

[[goal]]
figure = "cells_removed"
max = 2665

[[goal]]
figure = "nets_rerouted"
max = 16675

# memories, with the project's own models behind the wrappers
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/l2pc_slice_clock.sdc", "constraints/l2pc_slice_func.sdc", "constraints/l2pc_slice_io.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2pc_slice_shift.sdc", "constraints/l2pc_slice_io.sdc"]

# Port budgets: the project gives the top 60% of the period outside the slice.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into four chains after the first placement"
