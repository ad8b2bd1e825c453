# Sign-off configuration of the slice, l2pc_slice, 1.2 GHz grade
include = "signoff/l2pc_slice_g1200.limits.toml"
design = "designs/l2pc_slice_g1200.json"

[files]
synth = "build/g1200/l2pc_slice/synth.v"
def = "build/g1200/l2pc_slice/final.def"
gds = "build/g1200/l2pc_slice/final.gds"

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
sdc = ["constraints/g1200/l2pc_slice_clock.sdc", "constraints/l2pc_slice_func.sdc", "constraints/g1200/l2pc_slice_io.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1200/l2pc_slice_shift.sdc", "constraints/g1200/l2pc_slice_io.sdc"]

# Port budgets: the project gives the top 60% of the period outside the slice,
# and 55% on the fill interface, whose top side flat timing measures well
# inside that (the specification, section "The 1.2 GHz grade").
[[timing.port]]
name = "mem_fill_*"
input_pct = [0.0, 55.0]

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
