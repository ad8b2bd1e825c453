# Sign-off configuration of the top level, l2pc_top, 1.2 GHz grade
# The grade keeps 1.0's grid and bump array, so it reads 1.0's bump file.
include = ["signoff/l2pc_top_g1200.limits.toml", "signoff/l2pc_top.bumps.toml"]
design = "designs/l2pc_top_g1200.json"
# Eight slices and 41,000 top cells: every tool gets longer.
patience = 3

# The grade slice's own views and layout
[vars]
slice_views = "build/g1200/l2pc_slice/views"

[files]
synth = "build/g1200/top_flow/synth/l2pc_top.v"
def = "build/g1200/top_flow/6_final.def"
gds = "build/g1200/top_flow/6_final.gds"

# hardened slice, placed eight times
[[macro]]
name = "l2pc_slice"
lef = "$slice_views/l2pc_slice.lef"
gds = "build/g1200/l2pc_slice/final.gds"
lib = { SS = "$slice_views/l2pc_slice_ss.lib", TT = "$slice_views/l2pc_slice_tt.lib", FF = "$slice_views/l2pc_slice_ff.lib" }

# memories inside the slices, with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Port budgets in scan shift, which the limits leave open: the tester takes
# half of the 10 ns period on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# constant and unread port bits
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every DRAM access moves one 32-byte line, so the byte offset of its address is zero"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "only the error bit of the AXI response is used; no exclusive access is issued, so OKAY and EXOKAY, SLVERR and DECERR need not be told apart"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the register map is wider than 16 bits, so the upper half of a write is dropped"

# modes
[[mode]]
name = "func"
sdc = ["constraints/g1200/l2pc_top.sdc"]
vars = { L2PC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/g1200/l2pc_top.sdc"]
vars = { L2PC_MODE = "shift" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched after placement; the slices' chains are inside their layouts"

# crossings between cfg_clk and core_clk, all in the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.cfg_request*"]
reason = "request level of the four-phase bridge, cfg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.core_ack*"]
reason = "acknowledge level of the four-phase bridge, core_clk to cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_*"]
reason = "access held on the cfg side from before the request level rises until the acknowledge drops; the core side reads it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_held_rdata*"]
reason = "read data held on the core side while its acknowledge is high; the cfg side takes it only behind the synchronized acknowledge"

# scan inputs of the slices' chains
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in[31:0] go straight to the slices' chains, whose scan muxes take them only while scan_en is asserted; in functional mode scan_en is held low"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode hands both reset pins straight to the logic, so the tester holds them steady while it shifts"
