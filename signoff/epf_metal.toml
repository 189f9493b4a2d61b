include = ["signoff/epf.limits.toml", "signoff/power_sources.toml"]
name = "epf-metal"
design = "eco/design_metal.json"
patience = 3

# Layout folder; -D layout=DIR judges a saved copy
[vars]
layout = "build/flow"

[files]
synth = "build/metal/synth.v"
def = "$layout/metal_eco.def"
gds = "$layout/metal_eco.gds"

# Metal-only change on e03
# Revision 1.2 connects spare cells of e03 on M1 to M4. The cells, fill, grid, clock tree and
# every shape from M5 up are e03's.
[frozen]
start = "$layout/spare_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/epf.sdc"]
vars = { EPF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/epf.sdc"]
vars = { EPF_MODE = "shift" }

# Memories
[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# Reset input
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters through the two-flop reset synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# Budgets the locked limits leave out
# In func the scan ports are timed on clk at the lane budgets, and in shift every port is timed
# on scan_clk, since the first scan flops' SI pins and the scan outputs need a delay in each mode.
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Virus window
# The power run takes the virus run's steady part, after the tables are written.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Drop at virus power
[[goal]]
figure = "ir_drop_pct"
max = 1.6

# No cell added, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Faults
# Each plants a bug in the revision 1.2 copy under build/metal, which the bench reads.
[[fault]]
name = "routed_lane_exempt"
patch = "tests/faults/routed_lane_exempt.patch"
fails = "bench:run/test=routed"

[[fault]]
name = "routed_ignored_lanes"
patch = "tests/faults/routed_ignored_lanes.patch"
fails = "bench:run/test=routed"
