# Kempten-EPF

Kempten-EPF is the egress port filter of one egress pipe of a 51.2 Tb/s switch. Four lanes each
hand in one replicated copy a cycle as a 64-bit descriptor. For each copy the block reads the
VLAN's membership, untagged and spanning-tree state from one of eight VLAN-interleaved SRAM banks,
reads the split-horizon bitmap from its lane's own table, applies the isolation mask, the block
mask and source suppression, and hands the copy out on the same lane, in arrival order, with its
egress and untagged bitmaps. It is a flat block on ASAP7 at SS, 0.63 V, 100 C, with about 51,000
synthesized standard cells (63,300 to 63,600 after layout) and 12 SRAM macros, in two speed
grades: 1.125 GHz (889 ps) and 1.25 GHz (800 ps).

![Hand-off layout e02 with the cells of the block mask ECO in red](doc/images/layout_e02.png)

*Hand-off layout e02 (`make block-eco`, drawn by `scripts/block_picture.py`): SRAMs blue-grey,
standard cells grey, the 774 cells that the block mask ECO added in red. The eight VLAN banks
stand in two rows around the central channel, the split-horizon tables on the east edge. The
routing, clock and drop pictures, and the 1.25 GHz grade's picture, are in `doc/images/` and
`doc/ir_report.rst`.*

## Status

**Release 1.2 is signed off: `make signoff` in a clean clone of commit `f1ee7b9` gives SIGNOFF
PASS on the base layout r10, the drop ECO e01, the block mask ECO e02 and, with the release bars,
on e02 and on the 1.25 GHz grade g03, and every own check passes on all four**
(`runs/release_1.2.rst`). Release 1.0 is commit `dfff5ad` and release 1.1 commit `5d60377`.

Revision 1.1 adds the block mask (opcodes 6 and 7, `doc/interface.rst`) as the patch
`eco/block_mask.patch`, which make applies to a copy; the frozen RTL, model and bench in `rtl/`,
`model/` and `tb/` stay release 1.0. It comes in two speed grades with the same pins, pin order,
outline and macros:

| Pipe clock | Layout | How it is made | Views | Configuration |
|---|---|---|---|---|
| 1.125 GHz (889 ps) | e02 | functional ECO on e01 (`make block-eco`, `runs/block_eco.rst`) | `views/` | `signoff/epf_block.toml` |
| 1.25 GHz (800 ps) | g03 | new layout from the RTL copy (`make g125`, `runs/g125.rst`) | `views/g125/` | `signoff/epf_g125.toml` |

r10 and e01 are release 1.0 and answer opcodes 6 and 7 as reserved. The grade met 800 ps with
synthesis's own threshold mix at placement, without an RTL change; its grid, clock and routed
ECO scripts are its own (`flow/g125/`), so the released layouts rebuild byte for byte.

Known limits, none of them a failed check: the grade's lane output registers arrive up to 20 ps
before the mean at FF, so about 380 hold buffers sit on the out_data ports, which the hold
census traces (`runs/g125.rst`); e02's insertion delay meets its 350 ps limit by 5.0 ps and the
grade's by 7.7 ps; the lowered SRAM power pin is no sign-off fault, since sign-off's copies of the
project lack the run files that the drop figures read (`make signoff-figures-bad` shows the
script failing on it). All timing and power figures rest on the SRAMs' typical-only views. The
kit's SRAMs have no layout, so DRC and LVS take them as their LEF pins, and the kit has no LVS
deck. The two mutants that survive are the reorder-buffer data flops whose inversion cancels, as
in release 1.0 (`doc/design_review.rst`). Nothing stands in `signoff/pending`.

## Targets and results

Figures of e02 come from commit `165d77c` and its whole sign-off run blk1, figures of the grade
from commit `6999c68` and its whole sign-off run g03, each with the own checks on that layout.

| Target | Limit | e02 at 1.125 GHz | Grade g03 at 1.25 GHz | Source | State |
|---|---|---|---|---|---|
| Clock period, setup at SS | no negative slack | 889 ps, +39.8 ps | 800 ps, +52.7 ps | sign-off slack | met |
| Hold at every corner | no negative slack | +10.2 ps (FF) | +7.7 ps (FF) | sign-off slack | met |
| Sustained throughput | at least 3.5 copies a cycle | 3.987 | 3.987 | bench `+test=workload` | met |
| Latency without contention | at most 8 cycles | 7 | 7 | bench `+test=latency` | met |
| Cells | about 50,000 | 51,041 synthesized, 63,638 placed | 50,980 synthesized, 63,273 placed | sign-off size, cell census | met |
| Die area | at most 64,352 um2 | 64,351.7 um2 | 64,351.7 um2, e02's macros and pins | sign-off goals and frozen, floorplan check | met |
| Clock insertion delay at SS | at most 350 ps | 345.0 ps latest, 333.4 ps mean | 342.3 ps latest, 329.6 ps mean | own clock report | met |
| Clock skew | at most 80 ps | 21.5 / 19.7 / 23.7 ps (SS, TT, FF) | 20.2 / 25.5 / 33.2 ps | own clock report | met |
| Port registers from the mean | within 30 ps | 13.1 ps | 20.0 ps (FF) | own clock report | met |
| Clock-pin slew at TT | at most 60 ps | 32.8 ps | 30.4 ps | own clock report | met |
| SLVT share | at most 25% of instances | 3.8% | 5.5% (LVT 5.8%) | own clock report | met |
| Static IR drop at virus power, SS | at most 2.4% per rail | VDD 1.55%, VSS 1.36% | VDD 1.49%, VSS 1.41% | sign-off ir | met |
| Static IR drop at 1.25 times virus power | at most 3% per rail | VDD 1.94%, VSS 1.70% | VDD 1.86%, VSS 1.76% | `make signoff-figures` | met |
| Power at virus workload, SS | (recorded) | 99.37 mW | 111.36 mW | sign-off power | recorded |
| SRAM power per 256x256 | 6 mW (6.67 mW at 1.25 GHz) within 1 mW | 6.29 to 6.32 mW | 6.98 to 7.14 mW | `make signoff-figures` | met |
| Scan | 16 chains, every flop's capture checked | 913 to 915 flops, 14,620 flops predicted | 913 to 915 flops, 14,620 flops predicted | `make scan-sim-final` | met |
| Routing | no overflow, no violation | none | none | sign-off routing | met |
| Sign-off command | SIGNOFF PASS | blk1 | g03 | `signoff run` | met |
| Release | `make signoff` from a clean checkout | PASS | PASS | `runs/release_1.2.rst` | met |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the
RTL, and the bench on the revision 1.1 copy and, at 800 ps, on the grade's copy; the flow from RTL
through global placement, the floorplan and scan check, the grid drop estimate, the equivalence
check of the placed netlist against the RTL and the early sign-off run; the scan shift, capture
and four-state reset simulations; and the grade through placement with its early sign-off run and
the floorplan and scan check. On a clean clone of commit `6999c68` it took 11 minutes.

| Target | Result |
|---|---|
| `make final` | the base layout r10: synthesis to fill, `build/flow/final.def`, `.v`, `.gds` and pictures |
| `make ir-eco` | the drop ECO e01 on r10, from the base's sign-off run |
| `make block-rtl`, `make block-synth` | the revision 1.1 copy under `build/block` and its synthesis |
| `make block-eco`, `make block-equivalence` | the block mask ECO e02 on e01, and its proof against the patched RTL |
| `make views`, `make views-commit` | the hand-off views from `VIEW_SOURCE` (default e02), and the copy into `views/` |
| `make g125`, `make g125-views-commit` | the 1.25 GHz grade from the revision 1.1 copy in `build/g125`, and its views into `views/g125/` |
| `make g125-own-checks` | the own checks on the grade, with the floorplan against e02's and the hold census beside r10's |
| `make signoff` | r10, e01, e02 and the grade rebuilt and judged whole, each with the own checks (`make own-checks`) |

`build/` holds every result, and a stage reruns only when the content of an input changes.
In the release 1.2 run, on 15 cores, `make final` took 1.8 minutes from an empty build folder and
`make signoff` 130 minutes, about 25 to 30 of them for each of the four whole sign-off runs. Take
these as a rough guide.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Verilator, Yosys
and KLayout. Synthesis, layout, simulation and equivalence run on the tools named in
`tools/README.rst`, which also gives their versions and the step each one runs.

## Contents

| Folder | Holds |
|---|---|
| `rtl/`, `model/`, `tb/` | the release 1.0 RTL (one module a file), reference model, SRAM models and testbench |
| `eco/` | revision 1.1: the patch to the RTL, model and bench, and the design files of e02 and the grade |
| `tests/` | the scan and reset benches, the cell models they use and the project's faults |
| `constraints/`, `flow/` | the SDC by mode, and the layout scripts by stage, ECOs included; the grade's own in `flow/g125/` |
| `scripts/` | the project's own checks and the ECOs' generators |
| `signoff/` | the configurations of r10 (`epf`), e01 (`epf-ir`), e02 (`epf-block`) and the grade (`epf-g125`), the locked limits and the power sources |
| `doc/` | specification, interface, design review, integration notes, IR report, protocol models, pictures |
| `views/` | the committed abstract and Liberty models of e02 (`make views-commit`) and, in `views/g125/`, of the grade (`make g125-views-commit`) |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
