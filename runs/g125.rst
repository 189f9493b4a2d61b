Speed grade 1.25 GHz (runs g01 to g03)
======================================

The grade is a new layout of revision 1.1 at 800 ps, built by ``make g125`` in ``build/g125``
from the RTL copy, in e02's outline, macros and pins. Runs g01 and g03 were built in the working
tree at commits ``812d306`` and ``6999c68`` and judged whole by ``signoff run
signoff/epf_g125.toml`` (g03 with ``--record``) and by the own checks. The g02 trials were built
from the same scripts with one setting or script line changed each, and judged only by the own
clock report, which they failed. Every run used 8 router threads and 4 synthesis threads.

Closing the period
------------------

Synthesis for 800 ps with every threshold voltage allowed, as for the released layouts, picked
LVT and SLVT for its critical paths (2.8% and 2.1% of 50,992 cells) and met the period at
placement: g01 placed at +20.3 ps with ideal clocks, scan flops, clock gates, OCV and
uncertainty, well within 5% of the period. A trial with RVT barred (all LVT) placed at +20.1 ps
but took 70,820 cells after routing, about 6,000 more hold buffers, so it was not taken. No RTL
change was needed, so ``G125_PATCHES`` is empty and the grade's design file names the plain
revision 1.1 copy.

The worst setup path at sign-off is the one review finding R22 predicted, out_ready into the
output stage:

.. code-block:: text

   g01  out_ready[2] -> lane[2].u_egress.out_valid_q          +37.9 ps  func SS
   g03  out_ready[3] -> lane[3].u_egress.skid_count_q[1]       +52.7 ps  func SS
   g03  in_valid[3] -> lane[3].u_ingress.ready_q               +62.1 ps
   g03  bank[5].u_bank.rmw_row_q[241] -> u_config.inject_value_q[17]  +64.8 ps (worst register path)
   g03  hold: scan_in[3] -> lane[0].u_reorder_buffer.entry[1].desc_q[29]  +7.7 ps  func FF

g01
---

g01 used the grade's first grid and clock scripts: the released grid plus an M5 strap at every
rail end farther than 3 um from a strap of its net (20 straps and 9,488 vias, e01's strap at
x 76.812 um among them), and every clock pad chain set out 1.5 um apart. Sign-off passed every
check but the record, which had no row yet (31 passed). Its own checks passed, but the latest
register sat at 349.4 ps against the 350 ps limit, and the hold census counted 5,405 buffers,
41% over r10's.

The drop map put the worst VSS spot on the top row of pair channel 0:

.. code-block:: text

   VSS hot spot 1: 9.36 mV (1.49%, 1.86% at the margin point) at (84.02, 205.20) on rebuffer1611
     M1 and M2 rail y 205.20 from x 76.41 to 88.40 (12.0 um), 0.207 mA (17.3 uA/um, rail average 1.0),
     3 ties to M5 from x 76.81 to 86.86, nearest 2.56 um away, longest gap 5.40 um, M5 to M6 4.94 to 4.94 um

The stock grid's VSS M6 straps stop 4.9 um below the top row and 3.7 um above the bottom one, so
the edge rows' current ran along M5 to them. The worst VDD spot (8.46 mV, 1.34%) lay west of
table 2, two thirds of its window's current being the table's own.

g02 trials
----------

g02 added an M6 strap of the net at each core edge whose outermost rail lies farther than the
reach from an M6 strap (VSS at the top and bottom, 70 vias), and spread only the pad chains
within 12 um of the top or bottom edge, away from the edge. Its latest register came to 353.7 ps
and failed the clock report. The branch arrivals on the extracted layout showed why: the latest
registers belong to the banks' read-modify-write gate branches, whose 256 registers spread up to
12 ps along the channel, and the routed rebalancing of ``flow/eco.tcl`` leaves a branch alone
while it is within 12 ps of the common target.

.. code-block:: text

   bank[1].u_bank.u_rmw_gate.u_icg   256 registers, mean 349.9, latest 354.0 ps, 6 pads
   bank[6].u_bank.u_rmw_gate.u_icg   256 registers, mean 351.9, latest 353.3 ps, 5 pads
   bank[3].u_bank.u_rmw_gate.u_icg   256 registers, mean 343.9, latest 352.3 ps, 1 pad

Three changes were tried on g02, one at a time, and all failed the 350 ps limit:

===================================================  ============  ==========
Trial                                                Latest at SS  Skew at SS
===================================================  ============  ==========
rebalancing tolerance 6 ps, pads removed rounded up  352.1 ps      29.9 ps
tree builder's skew bound 10 ps (was 25)             352.8 ps      25.2 ps
skew bound 10 ps and cluster diameter 30 um          379.0 ps      29.9 ps
===================================================  ============  ==========

A tighter tree raised the mean by 9 to 25 ps, so the tree settings stayed as released.

g03
---

g03 keeps g02's grid and pad rule and the 6 ps tolerance, and its own copy of the routed ECO
(``flow/g125/eco.tcl``) also takes pads off any branch whose latest register is later than
344 ps at SS. The ECO's rounds show the bound at work:

.. code-block:: text

   eco: round 1, 76 branches, 14620 registers, slow-corner mean 334.6 ps, target 341.0 ps, branches -15.8 to +31.3 ps, latest register 374.7 ps
   eco: round 2, 76 branches, 14620 registers, slow-corner mean 330.1 ps, target 341.0 ps, branches -15.8 to +1.0 ps, latest register 345.2 ps
   eco: round 3, 76 branches, 14620 registers, slow-corner mean 329.8 ps, target 341.0 ps, branches -15.8 to +0.0 ps, latest register 342.5 ps

Global routing left no overflow (1,084 gcell edges over the router's 25% reserve, all with free
tracks; r10 had 407), and detailed routing, the ECO and fill left no router violation. The whole
sign-off run g03 passed with ``--record``:

.. code-block:: text

   SIGNOFF PASS epf-g125: 31 passed; not applicable: antenna, levels, record
   figures: power_mw=111.36 period_ns=0.8 setup_slack_ns=0.052692 hold_slack_ns=0.007737


The grade's clock and ECO scripts
---------------------------------

``flow/g125/cts.tcl`` and ``flow/g125/eco.tcl`` are copies of ``flow/cts.tcl`` and
``flow/eco.tcl``. Besides the title line and the path to ``corners.tcl``, one folder up, the clock
script adds one step, "Spread the pad chains at the core edges" (``spread_pad_chains``). It runs
after the first balancing of the branches and again after the second ("Balance again once the pads
are legal"), each time before ``detailed_placement``, and sets every chain of two or more pads whose
branch input lies within 12 um of the top or bottom core edge out 1.5 um apart, away from the edge.
The ECO script adds the procedure ``arrival_range`` after ``mean_arrival``, and its rebalancing
rounds use it: a branch also loses pads when its latest register is later than 344 ps at SS, the
late tolerance is 6 ps instead of the fixed 12 ps, the pads to remove are rounded up instead of to
the nearest, four rounds are allowed instead of three, and each round's line reports the latest
register. The values come from ``flow/g125/config.mk``.

The base scripts must stay byte for byte as released, so that r10, e01 and e02 rebuild byte for
byte, and nothing ties the copies to them. A fix to the part that a copy shares with its base
script must therefore be made in both.

Before and after
----------------

==========================================  ===================  ===================  ===================
Figure                                      e02 (blk1)           g01                  g03
==========================================  ===================  ===================  ===================
Clock                                       889 ps               800 ps               800 ps
Setup slack, func SS (sign-off)             +39.8 ps             +37.9 ps             +52.7 ps
Hold slack, worst corner (sign-off)         +10.2 ps (FF)        +10.1 ps (FF)        +7.7 ps (FF)
Cells after layout                          63,638               64,987               63,273
LVT, SLVT, RVT share of instances           2.6, 3.8, 93.6%      6.1, 4.8, 89.1%      5.8, 5.5, 88.7%
Latest register at SS (own report)          345.0 ps             349.4 ps             342.3 ps
Mean insertion at SS (own report)           333.4 ps             333.0 ps             329.6 ps
Skew at SS / TT / FF (own report)           21.5 / 19.7 / 23.7   26.8 / 19.4 / 25.0   20.2 / 25.5 / 33.2
Port registers from the mean, SS / TT / FF  10.1 / 7.2 / 13.1    10.3 / 7.7 / 13.9    6.4 / 13.1 / 20.0
Clock-pin slew at TT (own report)           32.8 ps              29.0 ps              30.4 ps
Latest register at SS (sign-off RC)         346.7 ps             not measured         343.9 ps
Mean insertion at SS (sign-off RC)          336.2 ps             not measured         330.6 ps
Skew at SS / TT / FF (sign-off RC)          19.3 / 23.4 / 27.1   not measured         23.7 / 28.8 / 36.4
Port registers, SS / TT / FF (sign-off RC)  7.3 / 11.3 / 16.3    not measured         9.5 / 15.4 / 22.2
Clock-pin slew at TT (sign-off RC)          31.2 ps              not measured         29.6 ps
Power at virus workload, SS                 99.37 mW             111.12 mW            111.36 mW
VDD drop at virus power                     9.76 mV, 1.55%       8.46 mV, 1.34%       9.38 mV, 1.49%
VSS drop at virus power                     8.58 mV, 1.36%       9.36 mV, 1.49%       8.88 mV, 1.41%
VDD, VSS at 1.25 times virus power          1.94%, 1.70%         1.68%, 1.86%         1.86%, 1.76%
Hold buffers (own census; r10 3,839)        3,973                5,405                3,861
Scan chains                                 913 to 915 flops     913 to 915 flops     913 to 915 flops
Router violations                           0                    0                    0
==========================================  ===================  ===================  ===================

The rows marked sign-off RC were measured after release 1.4 by ``make clock-report-final`` on the
parasitics of release 1.4's runs epf-block and epf-g125 (``clock_report_signoff.rst``). g01 was not
kept.

g03's worst points are VDD 9.38 mV at (291.8, 44.0) east of table 0, on an east tree buffer,
with 1.94 mA of its window's 3.30 mA drawn by the table, and VSS 8.88 mV at (293.9, 164.2), also
east of the tables. e02's VDD peak sat in the same strip at (291.9, 109.3), on the mask flops'
own clock leaf, which the grade does not have. The VSS spot of g01 at the top of channel 0 fell
from 9.36 to 8.23 mV. Neither strip was treated further, since both rails stay under 1.5%
against the 2.4% limit. The SRAM power of the analysis was each 256x256 at 6.98 to 7.14 mW
(Liberty plus 3.31 mW) and each 256x32 at 3.50 to 3.55 mW, estimates on the typical-only SRAM
views.

Hold census
-----------

``make g125-own-checks`` sets the census beside r10's. On g03:

.. code-block:: text

   class                              this    ref   change
   SRAM inputs                         996    998    -0.2%
   scan SI pins                       1858   2078   -10.6%
   register D pins                     550    224  +145.5%
   lane ports                          877    602   +45.7%
   scan ports                           62     56   +10.7%
   total                              3861   3839   +0.6%
   hold_census: register D pins grows by 326 buffers (+145.5%), traced:
     ends on      lane[*].u_egress SDFH/D                                        400    12  +388
     ends on      port out_data                                                  380     0  +380
     driven from  lane[*].u_egress                                               380     0  +380

The growth in register D pins and lane ports is one set of about 380 buffers, each on an output
register's Q net, which feeds both its out_data port and its own D pin through the hold mux of the
output stage. At FF the lane output registers arrive up to 20.0 ps before the registers' mean,
against 13.1 ps on e02, and the outputs' hold check counts from that mean with a zero minimum
output delay, so the ports needed hold delay. The scan ports class grows by 6 buffers, on
scan_in paths into reorder-buffer and bank flops. In g01 the SRAM inputs class had grown by 69%
(652 more on the banks' write data) and scan SI pins by 44% (570 more into reorder-buffer
entries); in g03 both are at or under r10's counts. The cause of g01's growth was not traced
further, since g01 was not kept.

Own checks on g03
-----------------

All passed: scan shift and capture through every chain (the capture of 14,620 of 14,620 flops
predicted from the RTL copy, 43,956 scan_out bits), the four-state reset check, the floorplan
check with e02's DEF as reference (die area, 12 macros, 823 pins), its moved-bank and
turned-table cases failing as they must, the clock report on its own extraction, the cell
census, the hold census and the equivalence check of the final netlist against the grade's RTL
copy. The clock report on release 1.4's epf-g125 parasitics also passes, with the latest register
at 343.9 ps at SS. The drop figures (``make signoff-figures``) passed on g03's run.

Not checked: the g02 trials were not taken to sign-off; the hold growth on the output ports was
not reduced, since no limit binds it.
