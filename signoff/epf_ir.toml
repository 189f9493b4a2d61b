include = ["signoff/epf.limits.toml", "signoff/power_sources.toml"]
name = "epf-ir"
design = "design.json"
patience = 3

# Layout folder; -D layout=DIR judges a saved copy
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/ir_eco.def"
gds = "$layout/ir_eco.gds"

# Base layout
# The drop ECO starts from the signed-off base layout and moves only the clock pad buffers that
# cluster in its hot windows.
[frozen]
start = "$layout/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["clock_balance*"]
reason = "the drop ECO moves the clock pad buffers out of the hot windows, each within its branch and on its own nets"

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

# Drop at virus power after the ECO
[[goal]]
figure = "ir_drop_pct"
max = 1.6

# Hand-off views
# The block mask ECO replaced this layout for hand-off, so its configuration compares the views.
