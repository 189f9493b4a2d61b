include = ["signoff/epf.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# Layout folder; -D layout=DIR judges a saved copy
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# Faults
# The own checks run make with -o on the built file they read, since the copy's dates could
# otherwise make the stamps rebuild the layout.
[[fault]]
name = "turned_bank"
build = "sh tests/faults/turn_bank.sh"
command = "make -o build/flow/placed.def check-floorplan"
says = "is R0, not R180"
needs = ["build/flow/placed.def"]

[[fault]]
name = "scan_gate_or"
build = "sh tests/faults/scan_gate_or.sh"
command = "make -o build/flow/placed.def check-floorplan"
says = "chain 3 forks or breaks"
needs = ["build/flow/placed.def"]

[[fault]]
name = "cut_chain"
build = "sh tests/faults/cut_chain.sh"
command = "make -o build/flow/final.v scan-sim SCAN_NETLIST=build/flow/final.v"
says = "scan flops on no chain"
needs = ["build/flow/final.v"]

[[fault]]
name = "no_done_reset"
patch = "tests/xcheck/no_done_reset.patch"
command = "make -o build/flow/synth.v xcheck"
says = "xcheck: FAIL on the RTL"
needs = ["build/flow/synth.v"]

[[fault]]
name = "answer_not_held"
patch = "tests/faults/answer_not_held.patch"
fails = "bench:run/test=ordering"

[[fault]]
name = "lookup_at_rmw_read"
patch = "tests/faults/lookup_at_rmw_read.patch"
fails = "bench:run/test=ordering"

[[fault]]
name = "retire_at_table_write"
patch = "tests/faults/retire_at_table_write.patch"
fails = "bench:run/test=config"
