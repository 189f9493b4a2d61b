include = ["signoff/epf_column.limits.toml", "signoff/epf_column_power_sources.toml"]
name = "epf-column"
design = "eco/design_metal.json"
patience = 3

# Layout folder and stage; -D layout_stage=final judges the layout before the hot-spot stage
[vars]
layout = "build/column/flow"
layout_stage = "ir_eco"

[files]
synth = "build/metal/synth.v"
def = "$layout/$layout_stage.def"
gds = "$layout/$layout_stage.gds"

# Column derivative of revision 1.2
# A new layout of the revision 1.2 netlist in a 2:3 outline with the lanes on the south and north
# edges. Only the ports are p01's.
[frozen]
start = "build/flow/recover_eco.def"
keep = ["ports"]
reason = "the derivative keeps p01's ports, names, widths and directions, on other edges of a new outline"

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
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched along the clock tree's leaves"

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

# Drop at virus power after the hot-spot stage
[[goal]]
figure = "ir_drop_pct"
max = 1.6

# Hand-off views
# The committed abstract, timing models and chain order must equal the ones just built.
[[rebuilt]]
committed = "views/column/epf.lef"
built = "build/column/flow/views/ir_eco/epf.lef"

[[rebuilt]]
committed = "views/column/epf_*.lib"
built = "build/column/flow/views/ir_eco/epf_*.lib"

[[rebuilt]]
committed = "views/column/epf_scan_chains.txt"
built = "build/column/flow/views/ir_eco/epf_scan_chains.txt"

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

# The clock pin moved away from the southwest corner fails the derivative's floorplan check
[[fault]]
name = "clock_off_corner"
build = "sh tests/faults/column_clock_corner.sh"
command = "make column-check-floorplan COLUMN_FLOORPLAN_DEF=build/column/flow/ir_eco.def COLUMN_FLOORPLAN_ONLY=1"
says = "um from the southwest corner"
needs = ["build/column/flow/ir_eco.def"]
