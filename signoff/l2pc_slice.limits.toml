# Adelaide-L2PC slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 105.84 x 192.24 um, from the measured areas at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20347
