include = ["signoff/epf.limits.toml", "signoff/power_sources.toml"]
name = "epf-block"
design = "eco/design.json"
patience = 3

# Layout folder; -D layout=DIR judges a saved copy
[vars]
layout = "build/flow"

[files]
synth = "build/block/synth.v"
def = "$layout/block_eco.def"
gds = "$layout/block_eco.gds"

# Block mask ECO on e01
# The functional ECO adds the block mask's cells in free rows and moves no start cell. The new
# flops hang on a leaf buffer of their own under the east register tap, so the clock tree and
# the logic differ from the start by design.
[frozen]
start = "$layout/ir_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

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

# Cells added by the ECO
# The run record estimates 750 cells before the run: 553 from the netlist patch and its clock
# leaf, and about 200 repair and hold buffers.
[[goal]]
figure = "cells_added"
max = 1500

# Faults
# Each plants a bug in the patched copy under build/block, which the bench reads.
[[fault]]
name = "block_untagged_unmasked"
patch = "tests/faults/block_untagged_unmasked.patch"
fails = "bench:run/test=block"

[[fault]]
name = "block_write_late"
patch = "tests/faults/block_write_late.patch"
fails = "bench:run/test=block_order"
