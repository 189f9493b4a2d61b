include = ["signoff/epf.limits.toml", "signoff/power_sources.toml"]
name = "epf-recover"
design = "eco/design_metal.json"
patience = 3

# Layout folder; -D layout=DIR judges a saved copy
[vars]
layout = "build/flow"

[files]
synth = "build/metal/synth.v"
def = "$layout/recover_eco.def"
gds = "$layout/recover_eco.gds"

# Scan and hold recovery on m01
# The chains are restitched where a link needed delay and the hold buffers that no link needs
# any longer are gone. Ports, pins, outline and clock tree are m01's.
[frozen]
start = "$layout/metal_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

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

# No start cell moved
[[goal]]
figure = "cells_moved"
max = 0

# Power at the virus workload not above m01's (run met1)
[[goal]]
figure = "power_mw"
max = 99.5081

# Hand-off views
# The committed abstract and timing models must equal the ones just built from this layout.
[[rebuilt]]
committed = "views/epf.lef"
built = "build/flow/views/recover_eco/epf.lef"

[[rebuilt]]
committed = "views/epf_*.lib"
built = "build/flow/views/recover_eco/epf_*.lib"

[[rebuilt]]
committed = "views/epf_scan_chains.txt"
built = "build/flow/views/recover_eco/epf_scan_chains.txt"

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

# A chain link across two clock branches that loses its hold buffer fails hold at FF
[[fault]]
name = "restitch_buffer_removed"
build = "python3 tests/faults/restitch_buffer_removed.py build/flow/recover_eco.def build/flow/recover_eco"
fails = "slack"
needs = ["build/flow/recover_eco.def", "build/flow/recover_eco/plan.json", "build/flow/recover_eco/links.tsv"]
