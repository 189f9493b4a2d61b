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

![Hand-off layout p01 with the flops whose scan link changed in blue and the hold buffers that stay on scan links in red](doc/images/layout_p01.png)

*Hand-off layout p01 (`make recover-eco`, drawn by `scripts/block_picture.py`): SRAMs blue-grey,
standard cells grey, the 2,113 flops whose scan link the recovery changed in blue and the 144 hold
buffers that stay on scan links in red, most of them among the reorder buffers and RMW registers
between the bank rows and the four split-horizon tables on the east edge. The eight VLAN banks
stand in two rows around the central channel. The routing, clock and drop pictures, and the
pictures of m01 and the 1.25 GHz grade, are in `doc/images/` and `doc/ir_report.rst`.*

## Status

**Release 1.4 is signed off: `make signoff` in a clean clone of commit `3537ce5` gives SIGNOFF
PASS on r10, e01, e02, e03, m01 and, with the release bars, on the 1.125 GHz hand-off p01 and the
1.25 GHz grade g03, and every own check passes on all seven** (195 minutes on 15 cores,
`runs/release_1.4.rst`). The clone rebuilt the final DEFs and netlists of all seven layouts byte
for byte as the working tree's builds, and p01's and the grade's views equal the committed ones.
p01, the scan and hold recovery of m01, replaces m01 as the 1.125 GHz hand-off; its figures are
those of run rec1, which the release run's record check matched. Releases 1.0, 1.1, 1.2 and 1.3
are commits `dfff5ad`, `5d60377`, `f1ee7b9` and `36cf124`. Two earlier attempts at release 1.4
(commits `14cf0cf` and `4c6ff86`) failed in the way the runs were set side by side and in the
machine's memory and disk, not in a check of the design; they are recorded with the release.
Open: one target of the recovery, p01's clock report against m01's, is within 0.2 ps but not
equal (targets table). The difference was measured after the release: the clock wiring is
unchanged, and p01 timed with m01's clock-net parasitics gives m01's clock report exactly, so it
is the clock nets' coupling to the rerouted neighbours (`make recover-clock-splice`). The known
limits below are not failed checks.

Revision 1.2 lets a routed copy (descriptor bit 62 set) leave on the port it came in on
(`doc/interface.rst`). It is the patch `eco/routed_copy.patch`, applied after
`eco/block_mask.patch` to a copy; `rtl/`, `model/` and `tb/` stay release 1.0. It is made as a
metal-only ECO (m01) on e03, which is e02 with a reserve of 120 spare-cell clusters, and p01
restitches m01's scan chains where a link needed hold delay and removes the hold buffers that no
link needs any longer:

| Pipe clock | Layout | Revision | Spares | How it is made | Views | Configuration |
|---|---|---|---|---|---|---|
| 1.125 GHz (889 ps) | p01 | 1.2 | 120 clusters, 12 cells used | scan and hold recovery on m01 (`make recover-eco`, `runs/recover_p01.rst`) | `views/` | `signoff/epf_recover.toml` |
| 1.125 GHz (889 ps) | m01 | 1.2 | 120 clusters, 12 cells used | metal-only ECO on e03 (`make metal-eco`, `runs/revision_1_2.rst`) | (release 1.3) | `signoff/epf_metal.toml` |
| 1.25 GHz (800 ps) | g03 | 1.1 | none | new layout from the revision 1.1 copy (`make g125`, `runs/g125.rst`) | `views/g125/` | `signoff/epf_g125.toml` |

p01 keeps m01's function, clock tree, macros, pins, grid, spares and every cell in its place. Of
m01's 2,032 chain links that carry hold buffers of their own, 274 still need delay once extracted
without them. Each is mended by moving the chain segment that it enters to a nearby link whose
flops share the clock down to a leaf or its parent, with the chains' ends and lengths kept. The
others only lose their buffers. 2,113 links change, 1,947 hold buffers go and 2,125 nets are routed
again with every other net held. The hold census falls from 3,973 to 2,026 buffers, 191 of them on
SI pins (`runs/recover_p01.rst`). Before any buffer was judged, the ECO's own timing was made to
agree with sign-off's within 2 ps at every endpoint (`make eco-sta`, `runs/timing_correlation.rst`).
The chain order changed, so the chip's scan patterns must come from p01's chain-order view,
`views/epf_scan_chains.txt` (`doc/integration.rst`). The grade g03 stays revision 1.1 without
spares, so it suppresses routed copies on their source port: a chip that sends it routed copies
loses the hairpin copies. r10, e01, e02 and e03 are the earlier layouts; m01 was the 1.125 GHz
hand-off of release 1.3 and e02 that of release 1.2.

Known limits, none of them a failed check: the grade's lane output registers arrive up to 20 ps
before the mean at FF, so about 380 hold buffers sit on the out_data ports, which the hold
census traces (`runs/g125.rst`); p01's insertion delay meets its 350 ps limit by 4.8 ps (by 3.1 ps when the
clock report reads sign-off's parasitics in place of its own extraction, `runs/recover_p01.rst`)
and the grade's by 7.7 ps. p01's worst hold at FF is +6.5 ps, against m01's +10.2 ps, since the recovery
keeps the base flow's 5 ps margin on extracted wires. The recovery judged only the scan links'
hold buffers; the 1,835 others (SRAM inputs, register D pins, lane and scan ports) were not
judged for removal. 125 links that still need delay keep their buffers because no move within
15 um met the leaf-or-parent rule, and four links that lost their buffers span 50 to 73 um
without a repeater. m01 keeps its loops on M2 to M4 where its rerouted nets rejoin kept V4 vias;
p01 routes those 12 nets whole. Sign-off plants no fault in the drop figures of
`make signoff-figures`, because its copies of the project hold only the top files of a sign-off
run's folder, not the drop and power files that the script reads. The own check
`make signoff-figures-bad` covers the script instead. It lowers one VDD pin to 0.60 V (a drop of
4.8%) in a copy of the run's voltage file and requires the script to fail on it. All timing and
power figures rest on the SRAMs' typical-only views. The kit's SRAMs have no layout, so DRC and
LVS take them as their LEF pins, and the kit has no LVS deck. The two mutants that survive are the
reorder-buffer data flops whose inversion cancels, as in release 1.0 (`doc/design_review.rst`),
also on the revision 1.2 copy. Nothing stands in `signoff/pending`.

## Targets and results

Figures of p01 come from the layout of commit `2ef146f` and its whole sign-off run rec1, figures of
the grade from commit `6999c68` and its whole sign-off run g03, each with the own checks on that
layout; the release 1.4 run at commit `3537ce5` rebuilt both layouts byte for byte and its record
check matched these figures. m01's figures (run met1) are in `runs/revision_1_2.rst` and its target rows in
`runs/recover_p01.rst`; e03's equal e02's within the run's noise.

| Target | Limit | p01 at 1.125 GHz (revision 1.2) | Grade g03 at 1.25 GHz (revision 1.1) | Source | State |
|---|---|---|---|---|---|
| Clock period, setup at SS | no negative slack | 889 ps, +43.2 ps | 800 ps, +52.7 ps | sign-off slack | met |
| Hold at every corner | no negative slack | +6.5 ps (FF) | +7.7 ps (FF) | sign-off slack | met |
| Sustained throughput | at least 3.5 copies a cycle | 3.987 | 3.987 | bench `+test=workload` | met |
| Latency without contention | at most 8 cycles | 7 | 7 | bench `+test=latency` | met |
| Cells | about 50,000 | 51,229 synthesized, 63,851 placed with 2,160 spares and ties | 50,980 synthesized, 63,273 placed | sign-off size, cell census | met |
| Die area | at most 64,352 um2 | 64,351.7 um2 | 64,351.7 um2, e02's macros and pins | sign-off goals and frozen, floorplan check | met |
| Clock insertion delay at SS | at most 350 ps | 345.2 ps latest, 333.5 ps mean | 342.3 ps latest, 329.6 ps mean | own clock report | met |
| Clock skew | at most 80 ps | 21.7 / 19.9 / 23.8 ps (SS, TT, FF) | 20.2 / 25.5 / 33.2 ps | own clock report | met |
| Port registers from the mean | within 30 ps | 13.2 ps (FF) | 20.0 ps (FF) | own clock report | met |
| Clock-pin slew at TT | at most 60 ps | 32.8 ps | 30.4 ps | own clock report | met |
| SLVT share | at most 25% of instances | 3.8% | 5.5% (LVT 5.8%) | own clock report | met |
| Static IR drop at virus power, SS | at most 2.4% per rail | VDD 1.55%, VSS 1.36% | VDD 1.49%, VSS 1.41% | sign-off ir | met |
| Static IR drop at 1.25 times virus power | at most 3% per rail | VDD 1.94%, VSS 1.70% | VDD 1.86%, VSS 1.76% | `make signoff-figures` | met |
| Power at virus workload, SS | (recorded) | 99.36 mW | 111.36 mW | sign-off power | recorded |
| SRAM power in the IR analysis | at least 6 mW and at most 7 mW per 256x256 and at least 1.5 mW per 256x32, each read every cycle (6.67 to 7.67 and 1.67 mW at 1.25 GHz) | 256x256 6.29 to 6.32 mW, 256x32 3.17 to 3.21 mW | 256x256 6.98 to 7.14 mW, 256x32 3.50 to 3.55 mW | `make signoff-figures` | met |
| Scan | 16 chains, every flop's capture checked | 913 to 915 flops, 14,620 flops predicted, 120 spare flops on no chain | 913 to 915 flops, 14,620 flops predicted | `make scan-sim-final` | met |
| Routing | no overflow, no violation | none | none | sign-off routing | met |
| Hold buffers on scan SI pins | at most 300 (m01: 2,138) | 191 | (not a target) | `make hold-census` | met |
| Hold buffers in all | at most 2,300 (m01: 3,973) | 2,026 | (not a target) | `make hold-census` | met |
| Standard-cell area | below m01's by the removed buffers' area less the added cells' | 10,207.8 um2, m01 10,351.2 less 143.5 removed, nothing added | (not a target) | sign-off placement | met |
| Power against m01 | not above m01's 99.51 mW | 99.36 mW, 0.15 mW less; the removed buffers drew 0.158 mW in m01 | (not a target) | sign-off power and goals | met |
| Start cells moved | none | 0 moved, 1,947 removed, clock tree unchanged | (not a target) | sign-off frozen and goals | met |
| Clock report against m01 | insertion, skew and port registers equal m01's | within 0.2 ps of m01's (latest 345.2 against 345.0 ps, port registers 9.9 against 10.0 ps at SS); the clock wiring is unchanged, and with m01's clock-net parasitics spliced in p01's report equals m01's line for line, so the 0.2 ps is the clock nets' coupling to the rerouted neighbours (release run's parasitics) | (not a target) | own clock report, `make recover-clock-splice` | not equal, by 0.2 ps at most |
| Sign-off command | SIGNOFF PASS | rec1 (31 checks), and with the release bars in rec2 and the release 1.4 run (32 checks) | g03, and with the release bars in releases 1.3 and 1.4 (32 checks) | `signoff run` | met |
| Release | `make signoff` from a clean checkout, all seven configurations | release 1.4, commit `3537ce5`, 195 minutes on 15 cores | release 1.4, same run | `runs/release_1.4.rst` | met |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the
RTL, and the bench on the revision 1.1 and 1.2 copies and, at 800 ps, on the grade's copy; the flow from RTL
through global placement, the floorplan and scan check, the grid drop estimate, the equivalence
check of the placed netlist against the RTL and the early sign-off run; the scan shift, capture
and four-state reset simulations; and the grade through placement with its early sign-off run and
the floorplan and scan check. On a clean clone of commit `af84eaf`, with an empty home folder, `.ci/run`
passed in 12 minutes on an otherwise idle machine.

| Target | Result |
|---|---|
| `make final` | the base layout r10: synthesis to fill, `build/flow/final.def`, `.v`, `.gds` and pictures |
| `make ir-eco` | the drop ECO e01 on r10, from the base's sign-off run |
| `make block-rtl`, `make block-synth` | the revision 1.1 copy under `build/block` and its synthesis |
| `make block-eco`, `make block-equivalence` | the block mask ECO e02 on e01, and its proof against the patched RTL |
| `make spare-eco`, `make spare-own-checks` | e03: the spare clusters on e02, with only their tie nets routed, and its own checks |
| `make metal-rtl`, `make metal-synth` | the revision 1.2 copy under `build/metal` and its synthesis |
| `make metal-eco`, `make metal-own-checks` | m01: revision 1.2 as a metal-only ECO on e03, and its own checks (wiring comparison with e03, proof against the revision 1.2 RTL) |
| `make eco-sta`, `make timing-correlate` | a layout (`STA_INPUT`, default m01) timed in each mode and corner as sign-off times it, and the comparison with a sign-off run, endpoint by endpoint |
| `make recover-plan`, `make recover-eco` | p01: the restitch plan from m01's timing, and the scan and hold recovery on m01 |
| `make recover-own-checks` | p01's own checks, with the hold census beside m01's, the wiring comparison and the proof against the revision 1.2 RTL |
| `make recover-clock-caps`, `make recover-clock-splice` | p01's clock nets against m01's from their sign-off runs' DEFs and parasitics, and p01's clock report with m01's clock-net parasitics against m01's (`make recover-clock-splice-bad` shows the comparison failing) |
| `make views`, `make views-commit` | the hand-off views from `VIEW_SOURCE` (default p01), the chain order among them, and the copy into `views/` |
| `make g125`, `make g125-views-commit` | the 1.25 GHz grade from the revision 1.1 copy in `build/g125`, and its views into `views/g125/` |
| `make g125-own-checks` | the own checks on the grade, with the floorplan against e02's and the hold census beside r10's |
| `make signoff` | r10, e01, e02, e03, m01, p01 and the grade rebuilt and judged whole, each with the own checks (`make own-checks`); p01 and the grade with the release bars |

`build/` holds every result, and a stage reruns only when the content of an input changes.
In the release 1.4 run, on 15 cores, `make signoff` took 195 minutes from an empty build folder
for seven configurations: it builds the grade beside the 1.125 GHz chain and runs the five ECO
layouts' and the grade's sign-offs two at a time, with 7 cores each, and held at most 37.6 GB of
the machine's 48 GB (release 1.3 took 242 minutes for six configurations one after another).
p01's whole run alone took 48 minutes on 15 cores (run rec1), using 5.4 cores on average and up
to 28 GB. A release run's build folder takes about 50 GB of disk.
Take these as a rough guide.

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
| `signoff/` | the configurations of r10 (`epf`), e01 (`epf-ir`), e02 (`epf-block`), e03 (`epf-spare`), m01 (`epf-metal`), p01 (`epf-recover`) and the grade (`epf-g125`), the locked limits and the power sources |
| `doc/` | specification, interface, design review, integration notes, IR report, protocol models, pictures |
| `views/` | the committed abstract, Liberty models and scan chain order of p01 (`make views-commit`) and, in `views/g125/`, the grade's abstract and Liberty models (`make g125-views-commit`) |
| `runs/` | the run table, the sign-off figures and the records of runs that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
