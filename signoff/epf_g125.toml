include = ["signoff/epf_g125.limits.toml", "signoff/power_sources.toml"]
name = "epf-g125"
design = "eco/design_g125.json"
patience = 3

# Layout folder; -D layout=DIR judges a saved copy
[vars]
layout = "build/g125/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Slot of the hand-off layout
# The grade is a new layout in e02's slot. This table proves the ports, pins, pin order and
# outline only; the floorplan check holds every macro's position and orientation to e02's DEF.
[frozen]
start = "build/flow/block_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/epf_g125.sdc"]
vars = { EPF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/epf_g125.sdc"]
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
period_ns = 0.8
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

# Hand-off views of the grade
[[rebuilt]]
committed = "views/g125/epf.lef"
built = "build/g125/flow/views/final/epf.lef"

[[rebuilt]]
committed = "views/g125/epf_*.lib"
built = "build/g125/flow/views/final/epf_*.lib"

# Faults
# The grade's constraints falling back to the 1.125 GHz period
[[fault]]
name = "g125_period_889"
patch = "tests/faults/g125_period_889.patch"
fails = "sdc"
