# Adelaide-L2PC top level, 1.2 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks, functional mode: core_clk at 1.2 GHz, the DFI clock of DDR5-4800 at 1:2
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Lookup request and response channels, west edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# DRAM port, notch edges
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Register port, south edge, on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clocks, resets, scan and test ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Hit latency and throughput, from the testbench
[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

[[goal]]
figure = "bench_port_requests_per_cycle"
min = 4.0

[[goal]]
figure = "bench_slice_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_fill_round_trip_cycles"
min = 250

[[goal]]
figure = "miss_entries_round_trip"
value = "bench_miss_interval_cycles * bench_miss_entries"
max = 250

# outline of releases 1.0 and 1.1, kept by the grade: 703.296 x 468.990 um box with the northeast notch
[[goal]]
figure = "die_area_um2"
max = 329840
