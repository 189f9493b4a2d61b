# Kempten-EPF egress port filter, 1.25 GHz grade: the specification's targets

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
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# West lanes
# The neighbouring stages keep their 355 and 445 ps at the boundary
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# East lanes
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
# 5.33 pJ a read for a 256x256 (6 mW at 1.125 GHz) is 6.67 mW at 1.25 GHz, of which its
# Liberty already charges 3.36 mW at the clock pin
macro_mw.fakeram7_256x256 = 3.31

[[goal]]
figure = "bench_throughput"
min = 3.5

[[goal]]
figure = "bench_latency_cycles"
max = 8

# Outline of the hand-off layout: die 310.338 x 207.36 um
[[goal]]
figure = "die_area_um2"
max = 64352
