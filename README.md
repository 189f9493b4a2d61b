# Kempten-EPF

Kempten-EPF is the egress port filter of one egress pipe of a 51.2 Tb/s switch. Four lanes each
hand in one replicated copy a cycle as a 64-bit descriptor. For each copy the block reads the
VLAN's membership, untagged and spanning-tree state from one of eight VLAN-interleaved SRAM banks,
reads the split-horizon bitmap from its lane's own table, applies the isolation mask and source
suppression, and hands the copy out on the same lane, in arrival order, with its egress and
untagged bitmaps. It is a flat block on ASAP7 at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, with
about 51,000 synthesized standard cells (63,000 after layout) and 12 SRAM macros. The block is
flat, so there is no hierarchy to time flat: sign-off times the whole layout in one piece.

![Hand-off layout e01: macros, signal and clock routing, supply straps and fill hidden](doc/images/layout.png)

*Hand-off layout e01, the drop ECO on the base layout r10 (`make ir-eco`, drawn by
`scripts/layout_picture.tcl`). The eight VLAN
banks stand in two rows around the central channel, the split-horizon tables on the east edge,
the lanes' logic and reorder buffers in the east region.*

![Clock tree of e01](doc/images/layout_clock.png)

*The clock tree of e01 alone: the trunk from the southwest corner along the central channel, the
taps and the branches.*

![Static drop map of e01 at virus power, VDD left and VSS right](doc/images/ir_map.png)

*Static drop of each rail at virus power at SS, from the sign-off run's own voltage files
(`make signoff-figures`, `scripts/signoff_figures`); blue is 0 and red 15.1 mV (2.4%), 2 um a
pixel, SRAMs black. `doc/images/ir_margin_map.png` shows the same drop at the margin point, 1.25
times virus power, on a scale to 3%, and `doc/images/ir_margin_map_r10.png` the base's before the
ECO.*

## Status

**Signed off: the sign-off command gives SIGNOFF PASS on the base layout r10 and on the hand-off
layout e01, the drop ECO on r10, and every own check passes on both.** RTL freeze is declared; the
outline is frozen at a core of 306.018 x 203.04 um and a die of 310.338 x 207.36 um (see the
specification, sections RTL freeze and Floorplan), and the locked limits hold it as a goal on the
die area.

Run r10 is the base layout, built by `make final` at commit `00ffc2d` and judged by the whole
sign-off run `signoff run signoff/epf.toml --record` (run full6, `runs/base_closure.rst`) and by
the own checks. Sign-off passed 29 checks, faults (seven of the project's own) and goals (the
outline) among them. r10 is the start database of the drop ECO.

Run e01 is the drop ECO on r10 (`make ir-eco`, `flow/ir_eco.tcl`, commit `9ee76a1`): one VSS M5
strap with 31 vias and seven clock pad buffers moved, at the one hot spot over 90% of its goal. Its
own configuration `signoff/epf_ir.toml` (run eco1, `runs/ir_eco.rst`) passed 30 checks, among them
the goal of at most 1.6% drop per rail (1.36%), the frozen base (logic, ports, pins, pin order,
outline, placement and clock tree but the pad buffers) and the committed views in `views/`, which
are built from e01. `doc/ir_report.rst` is the IR report for the chip. Nothing stands in
`signoff/pending`.

**Release 1.0**: `make signoff` in a clean clone gave SIGNOFF PASS on both configurations, the
ECO's with `--release` (nothing open), and every own check passed on both layouts; it rebuilt r10
and e01 byte for byte (`runs/release_1.0.rst`, built files from commit `89787a7`).

Closed: the bench, coverage and mutants; sign-off's rtl and equiv checks of the synthesized and
routed netlists against the RTL; gate-level simulation; structure and crossings; placement,
macros, grid, routing, DRC and LVS as sign-off runs them; parasitics; timing in both modes at all
three corners; clock-pin slew and port balance; electrical rules; the constraints' checks; power
and IR drop with the ECO's goal; the project's faults; the frozen base and the rebuilt views; and
the own checks on both layouts: scan shift and capture, the four-state reset check, the floorplan
check, insertion delay, skew, the SLVT share, the hold buffers by class, the SRAM power of review
finding R9, the worst drop per rail at virus power and at the margin point, and the latency.

Known limits, none of them a failed check: all timing and power figures rest on the SRAMs'
typical-only views; the kit's SRAMs have no layout, so DRC and LVS take them as their LEF pins;
sign-off's DRC ran on 135 of the die's 672 windows, and 149,286 markers of 13 rules that stock
blocks break too were not judged; the kit has no LVS deck, so LVS traced metal and vias to the
cells' pins; the insertion delay meets its limit by 5.6 ps, and four attempts at 335 ps failed
(`runs/clock_tree.rst`); the lowered SRAM power pin is no sign-off fault, since sign-off's copies
of the project lack the run files that the drop figures read (`make signoff-figures-bad` shows
it); the two mutants that survive (reorder-buffer data flops whose inversion cancels) are
explained in the design review.

## Targets and results

Figures come from the hand-off layout e01 (the drop ECO at commit `9ee76a1` on the base r10,
built at commit `00ffc2d`) and its whole sign-off run eco1, unless the source says otherwise; the
ECO leaves every figure but the drop as r10 and full6 read it. Timing paths that touch the SRAMs are estimates, since their views
are typical only. The block is flat, so there is no hierarchy to time flat: sign-off times the
whole layout in one piece.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| Sustained throughput, VLANs uniform | at least 3.5 copies a cycle | 3.987 | bench `+test=workload`, full6 | met |
| Latency without contention | at most 8 cycles | 7 | bench `+test=latency`, full6 | met |
| Cells | about 50,000, at most 100,000 | 51,211 synthesized at ROB_DEPTH 16 (sign-off's count); 58,149 placed; 62,876 after layout | sign-off size, full6; r10 | met |
| Die area | at most 64,352 um2 (frozen outline) | 64,351.7 um2 | sign-off goals, full6 | met |
| Utilization | 53% at floorplan | 52.96% at floorplan, 54.77% final (fill aside) | r10, `make floorplan-final` | met |
| Setup at placement, SS | within 5% of the period (-44 ps) | +23.1 ps (flow's timer, ideal clocks) | r10 placement | met |
| Grid drop estimate at placement | at most 2.0% before freeze | VDD 1.27%, VSS 1.38% | p07, `make ir-estimate` | met |
| Clock, setup at SS | 889 ps, no negative slack | +93.2 ps (func, SS) | sign-off slack, full6 | met |
| Hold at every corner | no negative slack | +10.2 ps (FF); +44.0 ps at SS | sign-off slack, full6 | met |
| Hold buffers | only where a signed-off mode needs them | 3,839, none on the test controls (r08: 3,953) | `make hold-census`, r10 | met |
| Clock insertion delay | at most 350 ps at SS | 344.4 ps latest, 331.7 ps mean | `make clock-report-final`, r10 | met |
| Clock skew | at most 80 ps | 22.7 ps at SS, 18.7 ps at TT, 22.7 ps at FF | `make clock-report-final`, r10 | met |
| Port registers against the mean arrival | within 30 ps (sign-off: 44.45 ps) | 11.9 ps (own, any corner); 7.9, 9.9, 14.9 ps at SS, TT, FF (sign-off) | clock report r10; sign-off clocks, full6 | met |
| Clock-pin slew at TT | at most 60 ps | 28.6 ps | clock report, r10 | met |
| SLVT share | at most 25% of instances | 3.8% | clock report, r10 | met |
| Static IR drop per rail at virus power, SS | at most 2.4% (ECO goal 1.6%) | VDD 1.35% (8.50 mV), VSS 1.36% (8.58 mV); r10: VSS 1.80% | sign-off ir and goals, eco1; full6 | met |
| Static IR drop per rail at 1.25 times virus power | at most 3% | VDD 1.69% (10.6 mV), VSS 1.70% (10.7 mV); r10: VSS 2.25% | `make signoff-figures`, eco1; full6 | met |
| Power at virus workload, SS | (recorded) | 98.82 mW, of which 63.2 mW SRAMs | sign-off power, full6 | recorded |
| SRAM power (R9) | about 6 mW a 256x256, at least 1.5 mW a 256x32 | 6.29 to 6.32 mW each 256x256, 3.17 to 3.21 mW each 256x32 | `make signoff-figures`, full6 | met |
| Scan | 16 chains, shift and capture checked | 16 chains of 911 to 913 flops, 43,860 bits checked | `make scan-sim-final`, r10 | met |
| Routing | no overflow, no violation | no overflow; no router marker, open or short | r10; sign-off routing, full6 | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS on r10 and on e01 | full6, eco1 | met |
| Release | `make signoff` from a clean checkout, the ECO with `--release` | SIGNOFF PASS on both, own checks pass | `runs/release_1.0.rst` | met |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the
flow from RTL through global placement, the floorplan and scan check, the grid drop estimate,
the equivalence check of the placed netlist against the RTL, the early sign-off run, and the
scan shift and four-state reset simulations.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/flow/synth.v` |
| `make floorplan`, `make place` | floorplan with grid and scan flops, placement with stitched chains |
| `make cts`, `make route`, `make eco` | clock tree, routing, clock rebalancing and repair on the routed database |
| `make final` | fill, `final.def`, `final.v`, `final.gds`, abstract, parasitics and the layout pictures |
| `make views` | from the database `VIEW_SOURCE` (default the final one): abstract, Liberty model and parasitics per corner, constraints per mode, GDS and netlist, in `build/flow/views/NAME` |
| `make views-commit` | copies the abstract and the three Liberty models into `views/` |
| `make hold-census`, `make ir-hotspots` | the hold buffers by class; the drop's hot spots with the grid and load around each |
| `make signoff` | the whole sign-off run in both modes at every corner, then the own checks (`make own-checks`) |
| `make check-floorplan`, `make ir-estimate`, `make equivalence`, `make early` | checks on the placed design |
| `make model` | the protocol models (outside CI) |

`build/` holds every result. A stage reruns only when the content of one of its inputs changes.
From an empty build folder `make final` takes about 17 minutes on 8 threads and the whole
sign-off run about 40 minutes.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Verilator, Yosys
and KLayout. Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also gives their versions and the step each one runs.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file |
| `model/` | the reference model, the arbitration cycle model, the SRAM simulation models, the protocol models |
| `tb/` | the self-checking testbench |
| `tests/` | the scan and reset benches, the cell models they use and the project's faults for sign-off |
| `constraints/` | the SDC for the flow and the func and shift modes |
| `flow/` | the layout scripts, by stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits, the power sources and, while an item is open, the pending list |
| `doc/` | specification, interface, design review, integration notes, protocol models, pictures |
| `views/` | the committed abstract and Liberty models, generated by `make views-commit` |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
