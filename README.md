# Kempten-EPF

Kempten-EPF is the egress port filter of one egress pipe of a 51.2 Tb/s switch. Four lanes each
hand in one replicated copy a cycle as a 64-bit descriptor. For each copy the block reads the
VLAN's membership, untagged and spanning-tree state from one of eight VLAN-interleaved SRAM banks,
reads the split-horizon bitmap from its lane's own table, applies the isolation mask, the block
mask and source suppression (which a routed copy skips from revision 1.2 on), and hands the copy
out on the same lane, in arrival order, with its egress and untagged bitmaps. It is a flat block
on ASAP7 at SS, 0.63 V, 100 C, with about 51,000 synthesized standard cells (63,300 to 63,600
after layout, and 2,160 spare cells and ties in the 1.125 GHz layout) and 12 SRAM macros, in two
speed grades: 1.125 GHz (889 ps) and 1.25 GHz (800 ps).

![Hand-off layout m01 with its spare cells in red and those that revision 1.2 uses in blue](doc/images/layout_m01.png)

*Hand-off layout m01 (`make metal-eco`, drawn by `scripts/block_picture.py`): SRAMs blue-grey,
standard cells grey, the 1,908 unused spare cells in red and the 12 that the metal-only change of
revision 1.2 uses in blue, beside the four split-horizon tables on the east edge. The eight VLAN
banks stand in two rows around the central channel. The routing, clock and drop pictures, and the
1.25 GHz grade's picture, are in `doc/images/` and `doc/ir_report.rst`.*

## Status

**Release 1.3 is signed off: `make signoff` in a clean clone of commit `36cf124` gives SIGNOFF
PASS on r10, e01, e02, e03 and, with the release bars, on the 1.125 GHz hand-off m01 and the
1.25 GHz grade g03, and every own check passes on all six** (`runs/release_1.3.rst`). Releases
1.0, 1.1 and 1.2 are commits `dfff5ad`, `5d60377` and `f1ee7b9`.

Revision 1.2 lets a routed copy (descriptor bit 62 set) leave on the port it came in on
(`doc/interface.rst`). It is the patch `eco/routed_copy.patch`, applied after
`eco/block_mask.patch` to a copy; `rtl/`, `model/` and `tb/` stay release 1.0. It is made as a
metal-only ECO on e03, which is e02 with a reserve of 120 spare-cell clusters:

| Pipe clock | Layout | Revision | Spares | How it is made | Views | Configuration |
|---|---|---|---|---|---|---|
| 1.125 GHz (889 ps) | m01 | 1.2 | 120 clusters, 12 cells used | metal-only ECO on e03 (`make metal-eco`, `runs/revision_1_2.rst`) | `views/` | `signoff/epf_metal.toml` |
| 1.25 GHz (800 ps) | g03 | 1.1 | none | new layout from the revision 1.1 copy (`make g125`, `runs/g125.rst`) | `views/g125/` | `signoff/epf_g125.toml` |

e03 (`make spare-eco`, `signoff/epf_spare.toml`) is e02 with the spares and nothing else changed;
its timing, clock, drop, scan and hold figures equal e02's. m01 has e03's cells in e03's places,
fill included, and its wiring differs only on the 35 nets that the change connects, on M1 to M4;
nothing from M5 up changed. Sign-off passed on each: run spr1 for e03 (30 checks) and run met1 for
m01 (31 checks, views rebuilt equal, no cell added, moved or resized), both with `--record` and
without the release bars, on the layouts of commit `d7276c0`. The grade g03 stays revision 1.1
without spares, so it suppresses routed copies on their source port: a chip that sends it routed
copies loses the hairpin copies (`doc/integration.rst`). r10, e01 and e02 are the earlier layouts;
e02 (revision 1.1, no spares) was the 1.125 GHz hand-off of release 1.2.

Known limits, none of them a failed check: the grade's lane output registers arrive up to 20 ps
before the mean at FF, so about 380 hold buffers sit on the out_data ports, which the hold
census traces (`runs/g125.rst`); m01's insertion delay meets its 350 ps limit by 5.0 ps (as
e02's) and the grade's by 7.7 ps. Where m01 reroutes a net that had wiring from M5 up, that wiring
stays and the new M2 to M4 route joins its V4 vias, which leaves loops on M2 to M4
(`runs/revision_1_2.rst`). Sign-off plants no fault in the drop figures of
`make signoff-figures`, because its copies of the project hold only the top files of a sign-off
run's folder, not the drop and power files that the script reads. The own check
`make signoff-figures-bad` covers the script instead. It lowers one VDD pin to 0.60 V (a drop of
4.8%) in a copy of the run's voltage file and requires the script to fail on it. All timing and
power figures rest on the SRAMs' typical-only views. The kit's SRAMs have no layout, so DRC and
LVS take them as their LEF pins, and the kit has no LVS deck. The two mutants that survive are the
reorder-buffer data flops whose inversion cancels, as in release 1.0 (`doc/design_review.rst`),
also on the revision 1.2 copy. Nothing stands in `signoff/pending`.

## Targets and results

Figures of m01 come from the layouts of commit `d7276c0` and its whole sign-off run met1, figures
of the grade from commit `6999c68` and its whole sign-off run g03, each with the own checks on that
layout. e03's figures, all equal to e02's within the run's noise, are in `runs/revision_1_2.rst`.

| Target | Limit | m01 at 1.125 GHz (revision 1.2) | Grade g03 at 1.25 GHz (revision 1.1) | Source | State |
|---|---|---|---|---|---|
| Clock period, setup at SS | no negative slack | 889 ps, +39.5 ps | 800 ps, +52.7 ps | sign-off slack | met |
| Hold at every corner | no negative slack | +10.2 ps (FF) | +7.7 ps (FF) | sign-off slack | met |
| Sustained throughput | at least 3.5 copies a cycle | 3.987 | 3.987 | bench `+test=workload` | met |
| Latency without contention | at most 8 cycles | 7 | 7 | bench `+test=latency` | met |
| Cells | about 50,000 | 51,229 synthesized, 65,798 placed with 2,160 spares and ties | 50,980 synthesized, 63,273 placed | sign-off size, cell census | met |
| Die area | at most 64,352 um2 | 64,351.7 um2 | 64,351.7 um2, e02's macros and pins | sign-off goals and frozen, floorplan check | met |
| Clock insertion delay at SS | at most 350 ps | 345.0 ps latest, 333.4 ps mean | 342.3 ps latest, 329.6 ps mean | own clock report | met |
| Clock skew | at most 80 ps | 21.5 / 19.8 / 23.7 ps (SS, TT, FF) | 20.2 / 25.5 / 33.2 ps | own clock report | met |
| Port registers from the mean | within 30 ps | 13.1 ps (FF) | 20.0 ps (FF) | own clock report | met |
| Clock-pin slew at TT | at most 60 ps | 32.8 ps | 30.4 ps | own clock report | met |
| SLVT share | at most 25% of instances | 3.7% | 5.5% (LVT 5.8%) | own clock report | met |
| Static IR drop at virus power, SS | at most 2.4% per rail | VDD 1.56%, VSS 1.36% | VDD 1.49%, VSS 1.41% | sign-off ir | met |
| Static IR drop at 1.25 times virus power | at most 3% per rail | VDD 1.94%, VSS 1.70% | VDD 1.86%, VSS 1.76% | `make signoff-figures` | met |
| Power at virus workload, SS | (recorded) | 99.51 mW | 111.36 mW | sign-off power | recorded |
| SRAM power in the IR analysis | at least 6 mW per 256x256 and 1.5 mW per 256x32, each read every cycle (6.67 and 1.67 mW at 1.25 GHz) | 256x256 6.29 to 6.32 mW, 256x32 3.17 to 3.21 mW | 256x256 6.98 to 7.14 mW, 256x32 3.50 to 3.55 mW | `make signoff-figures` | met |
| Scan | 16 chains, every flop's capture checked | 913 to 915 flops, 14,620 flops predicted, 120 spare flops on no chain | 913 to 915 flops, 14,620 flops predicted | `make scan-sim-final` | met |
| Routing | no overflow, no violation | none | none | sign-off routing | met |
| Metal-only change | no cell added, moved or resized; nothing from M5 up changed | 0, 0, 0; 35 nets rerouted on M1 to M4 | (no spares) | sign-off frozen and goals, `make metal-compare` | met |
| Sign-off command | SIGNOFF PASS | met1, and with the release bars in release 1.3 | g03, and with the release bars in release 1.3 | `signoff run` | met |
| Release | `make signoff` from a clean checkout, all six configurations | PASS | PASS | `runs/release_1.3.rst` | met |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the
RTL, and the bench on the revision 1.1 and 1.2 copies and, at 800 ps, on the grade's copy; the flow from RTL
through global placement, the floorplan and scan check, the grid drop estimate, the equivalence
check of the placed netlist against the RTL and the early sign-off run; the scan shift, capture
and four-state reset simulations; and the grade through placement with its early sign-off run and
the floorplan and scan check. On a clean clone of commit `a347729` it took 15 minutes, beside a
sign-off run on the same machine.

| Target | Result |
|---|---|
| `make final` | the base layout r10: synthesis to fill, `build/flow/final.def`, `.v`, `.gds` and pictures |
| `make ir-eco` | the drop ECO e01 on r10, from the base's sign-off run |
| `make block-rtl`, `make block-synth` | the revision 1.1 copy under `build/block` and its synthesis |
| `make block-eco`, `make block-equivalence` | the block mask ECO e02 on e01, and its proof against the patched RTL |
| `make spare-eco`, `make spare-own-checks` | e03: the spare clusters on e02, with only their tie nets routed, and its own checks |
| `make metal-rtl`, `make metal-synth` | the revision 1.2 copy under `build/metal` and its synthesis |
| `make metal-eco`, `make metal-own-checks` | m01: revision 1.2 as a metal-only ECO on e03, and its own checks (wiring comparison with e03, proof against the revision 1.2 RTL) |
| `make views`, `make views-commit` | the hand-off views from `VIEW_SOURCE` (default m01), and the copy into `views/` |
| `make g125`, `make g125-views-commit` | the 1.25 GHz grade from the revision 1.1 copy in `build/g125`, and its views into `views/g125/` |
| `make g125-own-checks` | the own checks on the grade, with the floorplan against e02's and the hold census beside r10's |
| `make signoff` | r10, e01, e02, e03, m01 and the grade rebuilt and judged whole, each with the own checks (`make own-checks`); m01 and the grade with the release bars |

`build/` holds every result, and a stage reruns only when the content of an input changes.
In the release 1.3 run, on 15 cores, `make final` took 2.8 minutes from an empty build folder and
`make signoff` 242 minutes, about 25 to 35 of them for each of the six whole sign-off runs with its
own checks. Take these as a rough guide.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Verilator, Yosys
and KLayout. Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also gives their versions and the step each one runs.

## Contents

| Folder | Holds |
|---|---|
| `rtl/`, `model/`, `tb/` | the release 1.0 RTL (one module a file), reference model, SRAM models and testbench |
| `eco/` | revisions 1.1 and 1.2: the patches to the RTL, model and bench, and the design files of e02, m01 and the grade |
| `tests/` | the scan and reset benches, the cell models they use and the project's faults |
| `constraints/`, `flow/` | the SDC by mode, and the layout scripts by stage, ECOs included; the grade's own in `flow/g125/` |
| `scripts/` | the project's own checks and the ECOs' generators |
| `signoff/` | the configurations of r10 (`epf`), e01 (`epf-ir`), e02 (`epf-block`), e03 (`epf-spare`), m01 (`epf-metal`) and the grade (`epf-g125`), the locked limits and the power sources |
| `doc/` | specification, interface, design review, integration notes, IR report, protocol models, pictures |
| `views/` | the committed abstract and Liberty models of m01 (`make views-commit`) and, in `views/g125/`, of the grade (`make g125-views-commit`) |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
