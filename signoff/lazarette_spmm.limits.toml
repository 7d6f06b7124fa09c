# Lazarette-SPMM sign-off limits, from the block specification
kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the 52,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop on each rail

# Clock: 1.0 GHz functional, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports: east 500 ps outside (activation unit across a channel), every other port
# 400 ps (fabric router alongside). The first entry that matches a port and mode binds.
[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "e_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Layers: signals to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop at the slow corner, with the specification's SRAM power
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "lane_utilization"
value = "bench_products_per_cycle / bench_lanes"
min = 0.95

[[goal]]
figure = "bench_merge_elements_per_cycle"
min = 0.95

[[goal]]
figure = "bench_ip_latency_cycles"
max = 22

# Outline, fixed at RTL freeze: a core of 353 x 177 um holds the placed cells
# and macros at 46% utilization, 2:1 with the long side east-west; the die is
# 357.264 x 181.440 um and does not grow
[[goal]]
figure = "die_area_um2"
max = 64822
