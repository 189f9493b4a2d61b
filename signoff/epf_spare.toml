include = ["signoff/epf.limits.toml", "signoff/power_sources.toml"]
name = "epf-spare"
design = "eco/design.json"
patience = 3

# Layout folder; -D layout=DIR judges a saved copy
[vars]
layout = "build/flow"

[files]
synth = "build/block/synth.v"
def = "$layout/spare_eco.def"
gds = "$layout/spare_eco.gds"

# Spare cells on e02
# The spare clusters go in free sites and move no start cell. Their flip-flops are new cells
# whose clock pins are tied low, not sinks of the tree, so they are left out of the clock tree
# comparison.
[frozen]
start = "$layout/block_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop"]
reason = "spare flip-flops are added cells with their clock pin on the cluster's tie-low cell, outside the clock tree"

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
# Each of the plan's 120 clusters holds 16 spare cells and two ties. Its flip-flop stands under
# the except list, so sign-off counts 17 cells a cluster. The floorplan check's spare rules check
# the mix of every cluster.
[[goal]]
figure = "cells_added"
min = 2040
max = 2040

# Faults
# The spare flip-flop of one cluster takes its clock from a leaf of the tree in a copy of the
# layout, which the floorplan check's tie rule must find.
[[fault]]
name = "spare_flop_clocked"
build = "python3 tests/faults/spare_flop_clocked.py build/flow/spare_eco.def"
command = "make --no-print-directory check-floorplan-as-built FLOORPLAN_DEF=build/flow/spare_eco.def FLOORPLAN_SPARES=1"
needs = ["build/flow/spare_eco.def"]
says = "FAIL spare ties"
