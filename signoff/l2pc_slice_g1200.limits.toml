# Adelaide-L2PC slice partition, 1.2 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# 1.5 and 4 mW at 1.1 GHz, scaled with the clock
macro_mw.fakeram7_256x32 = 1.64
macro_mw.fakeram7_64x256 = 4.37

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline of releases 1.0 and 1.1, kept by the grade: 105.84 x 192.24 um
[[goal]]
figure = "die_area_um2"
max = 20347
