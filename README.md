# Kempten-EPF

Kempten-EPF is the egress port filter of one egress pipe of a 51.2 Tb/s switch. Four lanes each
hand in one replicated copy a cycle as a 64-bit descriptor. For each copy the block reads the
VLAN's membership, untagged and spanning-tree state from one of eight VLAN-interleaved SRAM banks,
reads the split-horizon bitmap from its lane's own table, applies the isolation mask, the block
mask and source suppression, and hands the copy out on the same lane, in arrival order, with its
egress and untagged bitmaps. It is a flat block on ASAP7 at 1.125 GHz (889 ps) at SS, 0.63 V,
100 C, with about 51,000 synthesized standard cells (63,600 after layout) and 12 SRAM macros.

![Hand-off layout e02 with the cells of the block mask ECO in red](doc/images/layout_e02.png)

*Hand-off layout e02 (`make block-eco`, drawn by `scripts/block_picture.py`): SRAMs blue-grey,
standard cells grey, the 774 cells that the block mask ECO added in red. The eight VLAN banks
stand in two rows around the central channel, the split-horizon tables on the east edge. The
routing, clock and drop pictures are in `doc/images/` and `doc/ir_report.rst`.*

## Status

**Release 1.1 is signed off: `make signoff` in a clean clone gives SIGNOFF PASS on the base layout
r10, on the drop ECO e01 and, with the release bars, on the block mask ECO e02, and every own check
passes on all three** (`runs/release_1.1.rst`, built files from commit `1374b04`).

Revision 1.1 adds the block mask (opcodes 6 and 7, `doc/interface.rst`). The frozen RTL, model
and bench in `rtl/`, `model/` and `tb/` stay release 1.0; the change is the patch
`eco/block_mask.patch`, which make applies to a copy, and the layout change is the ECO e02
(`make block-eco`) on e01's database: 774 cells added, none moved, the mask flops on a clock leaf
of their own, two of them in each scan chain (`runs/block_eco.rst`). Its configuration
`signoff/epf_block.toml` judges the patched RTL, bench and resynthesized netlist, e01 as the
frozen start, its two goals and faults and the committed views, which are e02's. e02 is the
hand-off layout; r10 and e01 are release 1.0 and answer opcodes 6 and 7 as reserved.

Closed on e02: the bench (12 runs), coverage and mutants of the patched RTL; equivalence and the
rtl check of the resynthesized and routed netlists; gate-level simulation; structure and
crossings; the frozen start; placement, macros, grid, routing, DRC and LVS as sign-off runs them;
timing in both modes at all three corners; clocks, electrical rules and constraints; power and
drop with the ECO's goal; the cells goal; both faults; the rebuilt views; and the own checks (scan
shift and capture, the four-state reset check, the floorplan check, the clock report, the hold
census, the drop figures and the ECO's proof against the patched RTL). Release 1.0 (tag `v1.0`,
`runs/release_1.0.rst`) signed off r10 and e01.

Known limits, none of them a failed check: the clock insertion delay meets its 350 ps limit by 4.9 ps, and four attempts at 335 ps
failed (`runs/clock_tree.rst`); the VDD peak of e02 sits at the mask flops' clock leaf, 0.05 points
under the ECO's drop goal (`runs/block_eco.rst`); the lowered SRAM power pin is no sign-off fault,
since sign-off's copies of the project lack the run files that the drop figures read
(`make signoff-figures-bad` shows the script failing on it). All timing and power figures rest on
the SRAMs' typical-only views. The kit's SRAMs have no layout, so DRC and LVS take them as their
LEF pins, and the kit has no LVS deck. The two mutants that survive are the reorder-buffer data
flops whose inversion cancels, as in release 1.0 (`doc/design_review.rst`). Nothing stands in
`signoff/pending`.

## Targets and results

Figures come from the hand-off layout e02 (commit `165d77c`) and its whole sign-off run blk1,
and from the own checks on e02, unless the source says otherwise.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| Sustained throughput, VLANs uniform | at least 3.5 copies a cycle | 3.987 | bench `+test=workload`, blk1 | met |
| Latency without contention | at most 8 cycles | 7 | bench `+test=latency`, blk1 | met |
| Block write to the first masked copy, out_ready high | (recorded) | 10 edges on lane 0, 8 on lanes 1 to 3 | bench `+test=block`, blk1 | recorded |
| Cells | about 50,000 | 51,041 synthesized (patched RTL); 63,638 placed, 774 of them added by the ECO (goal at most 1,500) | sign-off size and goals, blk1 | met |
| Die area | at most 64,352 um2 (frozen outline) | 64,351.7 um2, e01's outline, ports and placement kept | sign-off goals and frozen, blk1 | met |
| Clock, setup at SS | 889 ps, no negative slack | +39.8 ps (func, SS); e01 +93.2 ps | sign-off slack, blk1 | met |
| Hold at every corner | no negative slack | +10.2 ps (FF), +44.0 ps (SS) | sign-off slack, blk1 | met |
| Clock insertion delay | at most 350 ps at SS | 345.0 ps latest, 333.4 ps mean | `make clock-report-final`, e02 | met |
| Clock skew | at most 80 ps | 21.5 ps at SS, 19.7 ps at TT, 23.7 ps at FF | `make clock-report-final`, e02 | met |
| Port registers against the mean arrival | within 30 ps | 13.1 ps (own, any corner); 7.3, 11.3, 16.3 ps at SS, TT, FF (sign-off) | clock report, e02; sign-off clocks, blk1 | met |
| Clock-pin slew at TT | at most 60 ps | 32.8 ps, at a mask flop | clock report, e02 | met |
| SLVT share | at most 25% of instances | 3.8% | clock report, e02 | met |
| Static IR drop per rail at virus power, SS | at most 2.4% (ECO goal 1.6%) | VDD 1.55% (9.76 mV), VSS 1.36% (8.58 mV) | sign-off ir and goals, blk1 | met |
| Static IR drop per rail at 1.25 times virus power | at most 3% | VDD 1.94% (12.2 mV), VSS 1.70% (10.7 mV) | `make signoff-figures`, blk1 | met |
| Power at virus workload, SS | (recorded) | 99.37 mW, of which 63.2 mW SRAMs | sign-off power, blk1 | recorded |
| SRAM power (R9) | about 6 mW a 256x256, at least 1.5 mW a 256x32 | 6.29 to 6.32 mW each 256x256, 3.17 to 3.21 mW each 256x32 | `make signoff-figures`, blk1 | met |
| Scan | 16 chains, balanced as in e01, shift and capture checked | 16 chains of 913 to 915 flops (e01: 911 to 913), 43,924 bits checked | `make scan-sim-final`, e02 | met |
| Routing | no overflow, no violation | no router marker, open or short | sign-off routing, blk1 | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS on r10, e01 and e02 | full6, eco1, blk1 | met |
| Release | `make signoff` from a clean checkout, e02 with `--release` | SIGNOFF PASS on all three, own checks pass | `runs/release_1.1.rst` | met |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the
RTL and the bench on the revision 1.1 copy, the flow from RTL through global placement, the
floorplan and scan check, the grid drop estimate, the equivalence check of the placed netlist
against the RTL, the early sign-off run, and the scan shift and four-state reset simulations.

| Target | Result |
|---|---|
| `make final` | the base layout r10: synthesis to fill, `build/flow/final.def`, `.v`, `.gds` and pictures |
| `make ir-eco` | the drop ECO e01 on r10, from the base's sign-off run |
| `make block-rtl`, `make block-synth` | the revision 1.1 copy under `build/block` and its synthesis |
| `make block-eco`, `make block-equivalence` | the block mask ECO e02 on e01, and its proof against the patched RTL |
| `make views`, `make views-commit` | the hand-off views from `VIEW_SOURCE` (default e02), and the copy into `views/` |
| `make signoff` | r10, e01 and e02 rebuilt and judged whole, each with the own checks (`make own-checks`) |

`build/` holds every result, and a stage reruns only when the content of an input changes.
In the release 1.1 run, on 15 cores, `make final` took 2.1 minutes from an empty build folder and
`make signoff` 91 minutes, about 25 to 30 of them for each whole sign-off run. Take these as a
rough guide.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Verilator, Yosys
and KLayout. Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also gives their versions and the step each one runs.

## Contents

| Folder | Holds |
|---|---|
| `rtl/`, `model/`, `tb/` | the release 1.0 RTL (one module a file), reference model, SRAM models and testbench |
| `eco/` | revision 1.1: the patch to the RTL, model and bench, and its design file |
| `tests/` | the scan and reset benches, the cell models they use and the project's faults |
| `constraints/`, `flow/` | the SDC by mode, and the layout scripts by stage, ECOs included |
| `scripts/` | the project's own checks and the ECOs' generators |
| `signoff/` | the configurations of r10 (`epf`), e01 (`epf-ir`) and e02 (`epf-block`), the locked limits and the power sources |
| `doc/` | specification, interface, design review, integration notes, IR report, protocol models, pictures |
| `views/` | the committed abstract and Liberty models of e02, generated by `make views-commit` |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
