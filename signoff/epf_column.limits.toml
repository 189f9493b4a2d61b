# Kempten-EPF column derivative: the specification's targets

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 50,000 cells
cells = 100000

[limits]
# 3% per rail at 1.25 times virus power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# South lanes
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# North lanes
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Power virus at the slow corner
[power]
workload = "test=virus"
corner = "SS"
# 6 mW per 256x256, of which its Liberty already charges 3.0 mW at the clock pin
macro_mw.fakeram7_256x256 = 3.0

[[goal]]
figure = "bench_throughput"
min = 3.5

[[goal]]
figure = "bench_latency_cycles"
max = 8

# The derivative keeps the frozen block's die area in a 2:3 outline, long side north-south
[[goal]]
figure = "die_area_um2"
max = 64352
