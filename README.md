# Kempten-EPF

Kempten-EPF is the egress port filter of one egress pipe of a 51.2 Tb/s switch. Each cycle, four
lanes each hand in a replicated copy as a 64-bit descriptor. The block reads the copy's VLAN entry
from one of eight SRAM banks and its lane's split-horizon table. It applies the isolation mask, the
block mask and source suppression (skipped by routed copies from revision 1.2), and sends the copy
out on its lane in arrival order with its egress and untagged bitmaps. It is a flat ASAP7 block
(SS, 0.63 V, 100 C) of about 51,000 standard cells and 12 SRAMs, in two speed grades: 1.125 GHz
(889 ps) and 1.25 GHz (800 ps).

![Hand-off layout p01: restitched flops blue, kept scan hold buffers red](doc/images/layout_p01.png)

## Status

Release 1.4 is signed off at commit `3537ce5`: in a clean clone, `make signoff` gave SIGNOFF PASS
on all seven layouts and every own check passed (`runs/release_1.4.rst`, which also holds the
SHA-256 of each released layout's final DEF and netlist). The hand-offs are p01 (1.125 GHz,
revision 1.2) and the grade g03 (1.25 GHz, revision 1.1). The p01 and g03 figures below come from
runs rec1 (commit `2ef146f`) and g03 (`6999c68`); their clock report is now read on the sign-off
run's parasitics (`runs/clock_report_signoff.rst`).

The column derivative (layout c02, revision 1.2 in a 2:3 outline with the lanes on the south and
north edges) is in progress and not released. Its whole sign-off run with the release bars (run
col2, commit `e263ea9`) is given below, with its open targets: the insertion delay, the hold
census and the spare rule are missed (`runs/column.rst`, `signoff/pending`). Release 1.5, one run
of `make signoff` over eight configurations, has not been made. `doc/layouts.rst` covers every
layout, its limits and how targets are judged.

## Targets and results

| Target | Limit | p01 at 1.125 GHz (revision 1.2) | Grade g03 at 1.25 GHz (revision 1.1) | Column derivative c02 (revision 1.2) | State |
|---|---|---|---|---|---|
| Clock period, setup at SS | no negative slack | 889 ps, +43.2 ps | 800 ps, +52.7 ps | 889 ps, +91.1 ps | met |
| Hold, every corner | no negative slack | +6.5 ps (FF) | +7.7 ps (FF) | +11.5 ps (FF) | met |
| Throughput, latency | at least 3.5 copies a cycle, at most 8 cycles | 3.987, 7 | 3.987, 7 | 3.987, 7 | met |
| Die | at most 64,352 um2 | 310.34 x 207.36 um | e02's outline, macros and pins | 207.36 x 309.96 um (64,273 um2), lanes south and north | met |
| Cells | about 50,000 | 51,229 synthesized, 63,851 placed | 50,980, 63,273 | 51,229, 65,351 | met |
| Insertion delay, SS (sign-off parasitics) | at most 350 ps | 346.9 ps latest, 336.3 ps mean | 343.9 ps, 330.6 ps | 364.9 ps, 350.5 ps | missed by c02 |
| Clock skew, SS / TT / FF | at most 80 ps | 19.5 / 23.5 / 27.2 ps | 23.7 / 28.8 / 36.4 ps | 26.7 / 32.2 / 35.7 ps | met |
| Port registers from the mean | within 30 ps | 16.3 ps (FF) | 22.2 ps (FF) | 16.9 ps (FF) | met |
| Clock-pin slew, TT | at most 60 ps | 31.2 ps | 29.6 ps | 26.6 ps | met |
| SLVT share | at most 25% | 3.8% | 5.5% | 5.0% | met |
| IR drop, virus power, SS | at most 2.4% per rail (goal 1.6%) | VDD 1.55%, VSS 1.36% | VDD 1.49%, VSS 1.41% | VDD 1.28%, VSS 0.98% | met |
| IR drop, 1.25 x virus power | at most 3% per rail | VDD 1.94%, VSS 1.70% | VDD 1.86%, VSS 1.76% | VDD 1.61%, VSS 1.22% | met |
| Power, virus, SS | (recorded) | 99.36 mW | 111.36 mW | 101.10 mW | recorded |
| SRAM power in IR analysis | 256x256 6 to 7 mW, 256x32 at least 1.5 mW (6.67 to 7.67, 1.67 mW at 1.25 GHz) | 6.29 to 6.32, 3.17 to 3.21 mW | 6.98 to 7.14, 3.50 to 3.55 mW | 6.28 to 6.33, 3.18 to 3.23 mW | met |
| Scan | 16 chains, every flop's capture checked | 913 to 915 flops | 913 to 915 flops | 913 to 914 flops, stitched along the clock tree's leaves | met |
| Hold buffers, SI pins / all | at most 300 / 2,300 (p01 and c02) | 191 / 2,026 | (not a target) | 186 / 2,503 | total missed by c02 |
| Spares | every cell within 25 um of a cluster | 23.3 um worst (e03's plan) | (not a target) | 27.2 um worst (one repair buffer) | missed by c02 |
| Routing | no overflow, no violation | none | none | none | met |
| Clock report against m01 | equal to m01's | within 0.2 ps | (not a target) | (not a target) | not equal |
| Sign-off command | SIGNOFF PASS | rec1, rec2 and release 1.4 (32 checks) | g03, releases 1.3 and 1.4 | col2 with the release bars (32 checks) | met |
| Release | `make signoff` from a clean checkout | release 1.4, `3537ce5` | release 1.4 | not released (release 1.5 not made) | open |

p01's and g03's clock rows are read on their sign-off runs' parasitics (`runs/clock_report_signoff.rst`);
c02's figures come from run col2 at commit `e263ea9` and its own checks (`runs/column.rst`).

## Test

`make ci` is the test command, and `.ci/run` calls it. It runs the sign-off command's function
checks with the benches of revisions 1.1 and 1.2 and of the grade, the flows of the base layout,
the grade and the column derivative through placement with their floorplan checks and early
sign-off runs, and the scan and reset simulations. It took 18 minutes in a clean clone of
`e0241e3` with an empty home folder, inside its 20-minute aim.
`doc/layouts.rst` lists the other make targets, `make own-checks` among them; `runs/README.rst`
gives run times.

## Tools

The project needs the `signoff` command, which is its sign-off. Only SIGNOFF PASS is signed off.
`tools/README.rst` names the other tools, their versions and the step each one runs.

## Contents

| Folder | Holds |
|---|---|
| `rtl/`, `model/`, `tb/`, `tests/` | release 1.0 RTL, model and bench; scan and reset benches, faults |
| `eco/`, `signoff/` | revisions 1.1 and 1.2 and the grade; sign-off configurations and limits |
| `constraints/`, `flow/`, `scripts/` | SDC, layout scripts, own checks, ECO generators |
| `doc/`, `views/` | documents and pictures; hand-off views |
| `runs/` | run table, sign-off figures, run records, run times |
| `tools/` | everything that names the four tools or passes them options |
