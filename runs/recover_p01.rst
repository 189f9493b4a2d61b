Scan and hold recovery (p01)
============================

p01 is an ECO on m01 that restitches the scan links that need hold delay and removes the hold
buffers that no link needs any longer (Kempten-EPF specification, Scan and hold recovery). It was
built by ``make recover-eco`` at commit ``7bd120a`` in the build folder ``build/flow``. An earlier
build, the attempt p01a, came from the working tree on top of commit ``a9ca7b1`` with a looser plan
and was judged by the sign-off trial rec_fault before it was replaced (section Attempt p01a). The
sign-off figures of p01 come from the whole run rec1 of its configuration epf-recover
(``signoff/epf_recover.toml``).

m01's scan hold buffers
-----------------------

The hold census of m01 counts 3,973 hold buffers, 2,138 of them on scan SI pins. The planner traced
m01's 16 chains from its DEF and split the links by the clock path that their flops share, with the
arrivals at FF from ``flow/clock_arrivals.tcl`` and the slacks of ``make eco-sta`` on m01, which
agree with sign-off run met_slack within 2 ps (record Timing correlation with sign-off, section
Results). The lines below are from p01's plan.

.. code-block:: text

   restitch_plan: 14620 scan flops, 66243 nets in build/flow/metal_eco.def
   restitch_plan: worst launch slack 39.4 ps; 34 flops launch within 60 ps of it and keep their QN nets
   restitch_plan: 274 links fall under 6 ps of hold slack at FF without their hold buffers
   restitch_plan: 14620 links, 2032 with 2091 hold buffers of their own
   restitch_plan:   clock shared to leaf: 6002 links without hold buffers, 0 with
   restitch_plan:   clock shared to parent: 1845 links without hold buffers, 0 with
   restitch_plan:   clock shared to above parent: 4725 links without hold buffers, 2032 with
   restitch_plan:   clock shared to none: 0 links without hold buffers, 0 with
   restitch_plan:   clock shared to port: 16 links without hold buffers, 0 with

The 16 port links run from each chain's last flop to its scan-out gate. No link whose flops share
a leaf or its parent has a hold buffer. In shift at FF, the links without hold buffers keep at
least 13 ps of hold slack at any skew, with a median of about 27 ps at zero skew that falls by
about 1 ps for each ps of skew. The buffered links mostly have 8 to 18 ps of skew. Their buffers
come from the clock tree stage's repair, which worked with a 10 ps margin on placement estimates,
and no later step took them out. Without its buffers, a buffered link keeps its SI hold slack at FF
less the buffers' delay. 274 of the 2,032 buffered links then fall under 6 ps (the 5 ps margin
plus a 1 ps guard), and 3 of the 34 critical launches drive a buffered link.

Plans
-----

Four plans were made. The first two were dropped before any layout was made, the third was built
as the attempt p01a, and the fourth is p01.

The first plan was made on the base layout r10 and early figures of m01. It reordered whole runs of
flops within a chain and judged each new link by whether its flops share a leaf or a parent, then by
its skew. Each run of flops begins just past a link into a later branch and ends just before one,
so every head arrives late and every tail early. No order of whole runs could join a late tail to a
late head, and the plan left about 750 to 850 new links that it predicted to need delay.

The second plan moved short segments locally, as p01 does, but counted a new link as needing delay
where its skew exceeded 8 ps. It left about 250 to 270 links predicted to need delay. The
calibration above then showed that a link without buffers keeps at least 13 ps at FF whatever its
skew, so skew alone said little about the need for delay.

The third plan judged each link by its slack without its buffers, with a guard of 3 ps over the
margin, and a new link by its launch's room less the new skew. A new pair whose flops part above
the leaf's parent counted as needing delay, but a move could still make one where it mended more
links than it made. The fourth plan keeps that judgement with a guard of 1 ps and lets a move make
only links whose flops share the clock down to a leaf or the leaf's parent.

Attempt p01a
------------

p01a was built by ``make recover-eco`` from the third plan, with the recovery scripts of the working
tree on top of commit ``a9ca7b1``. Its repair called the router's hold repair wherever an endpoint
fell under the 5 ps margin. None did, so nothing was added, and 5,931 fill cells went into the freed
sites. A trial that called the repair whatever the slack had added 1,439 buffers, although no
endpoint was under the margin, because the repair also pads endpoints that meet it narrowly. The
table sets p01a beside p01. The timing is ``make eco-sta`` on each restitched layout.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - p01a
     - p01
   * - Guard over the 5 ps margin
     - 3 ps
     - 1 ps
   * - Buffered links judged to need delay
     - 511
     - 274
   * - Links changed (keep their flops, new pairs)
     - 2,319 (1,475, 844)
     - 2,113 (1,725, 388)
   * - New pairs sharing a leaf, the parent, neither
     - 497, 286, 61
     - 263, 125, 0
   * - Hold buffers removed
     - 1,974 (145.54 µm²)
     - 1,947 (143.48 µm²)
   * - Nets routed
     - 2,331
     - 2,125
   * - Chains flop to flop (m01 43,866 µm)
     - 48,604 µm (+10.8%)
     - 45,523 µm (+3.8%)
   * - Setup at SS, hold at FF, func
     - 42.7 ps, 5.7 ps
     - 43.1 ps, 6.4 ps
   * - Hold census, SI pins and total
     - 164, 1,999
     - 191, 2,026

p01a's worst hold path at FF ran from the QN of ``u_read_crossbar.address_tag_q[27]`` to the SI pin
of ``lane[3].u_reorder_buffer.entry[9].result_q[40]`` at 5.65 ps. It was one of the 61 new pairs
that part above the parent, made by a move in chain 5. Its launch hangs on a leaf of the east tap
and its capture behind entry 9's clock gate.

p01a was judged by slack and the planted faults alone in the sign-off trial rec_fault::

   signoff run signoff/epf_recover.toml --only slack,faults --out build/signoff/rec_fault

Slack passed 36 of 36 items, with setup +42.8 ps at SS and hold +5.6 ps at FF on the path above.
The three faults were caught. Both faults of the routed flag failed the bench's routed run, and
``restitch_buffer_removed`` hung the SI pin of ``bank[5].u_bank.rmw_row_q[64]`` on the QN net of
``lane[0].u_ingress.desc_q[46]`` without its hold buffer, which failed hold in all six sessions,
by 0.9 ps at SS, 4.8 ps at TT and 9.0 ps at FF:

.. code-block:: text

   hold/func/FF fail -0.009023 ns (at least 0), lane[0].u_ingress.desc_q[46]$_DFFE_PP_/QN to bank[5].u_bank.rmw_row_q[64]$_DFF_P_/SI; 1 of 31607 endpoints miss, by 0.009023 ns in all
   hold/shift/FF fail -0.009023 ns (at least 0), lane[0].u_ingress.desc_q[46]$_DFFE_PP_/QN to bank[5].u_bank.rmw_row_q[64]$_DFF_P_/SI; 1 of 31607 endpoints miss, by 0.009023 ns in all

The run's verdict was PARTIAL, as for any run of chosen checks. p01 picks the same link for this
fault, which its plan judges at -10.1 ps without the buffer.

p01a was replaced for two reasons. Its 61 new pairs that part above the parent broke the rule that
every link a move makes joins flops sharing the clock down to a leaf or the leaf's parent, and its
worst hold path was one of them. Its data also showed the plan's judgement of a link without its
buffers to be conservative. Over m01's 2,032 buffered links, the slack measured on p01a read at
least 0.4 ps above the judgement for 99% of them, with a median of 2.1 ps above, so the guard over
the 5 ps margin was cut from 3 ps to 1 ps. p01 was then built from the fourth plan, with a repair
that buffers the SI pins itself (section Hold repair).

The restitch
------------

.. code-block:: text

   restitch_plan: 2113 links change, 1947 hold buffers go; 1725 of them keep their flops
   restitch_plan: links with hold buffers kept: 3 critical launch, 12 shares a buffer with other loads
   restitch_plan: 388 new pairs by hold slack predicted at FF: 387 with 6 ps over 6 ps, 1 over 6 ps, 0 under
   restitch_plan: new pairs by shared clock: 263 to leaf, 125 to parent
   restitch_plan: 0 new pairs hop over 50 um; longest 48.2 um
   restitch_plan: chains flop to flop: 43866 um before, 45523 um after

2,113 links change. 1,725 are buffered links that did not need delay, which keep their flops and
lose their buffers. The other 388 are new pairs made by 149 moves in chains 0 to 13. 263 share a
leaf and 125 the leaf's parent, and none parts above the parent. The plan predicts at least 12 ps of
hold at FF for 387 of them and 6 to 12 ps for one. No new pair is longer than 50 µm (the longest
is 48.2 µm), so none takes a repeater. Four of the pairs that keep their flops have m01's hops of
over 50 µm, the longest 73.4 µm.

1,947 hold buffers go, with 143.48 µm² of cell area. 127 buffered links keep their 144 hold buffers.
Among them are the links of the 3 critical launches and the 12 links whose buffer also drives other
loads, and the plan counts 125 of the 127 as still needing delay. The moves mended 149 of the 274
links that needed delay. Every chain keeps its flops, its first flop and its last flop, and chains
14 and 15 keep their order.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 24 20 20

   * - Chain
     - Flops
     - Moves
     - Links left that need delay
     - Flop to flop before (µm)
     - Flop to flop after (µm)
   * - 0
     - 913
     - 8
     - 12
     - 4,985
     - 5,079
   * - 1
     - 915
     - 4
     - 4
     - 7,277
     - 7,299
   * - 2
     - 914
     - 6
     - 3
     - 5,543
     - 5,534
   * - 3
     - 913
     - 15
     - 3
     - 3,052
     - 3,055
   * - 4
     - 914
     - 3
     - 8
     - 2,079
     - 2,080
   * - 5
     - 914
     - 6
     - 9
     - 1,838
     - 1,931
   * - 6
     - 913
     - 16
     - 8
     - 1,790
     - 1,938
   * - 7
     - 914
     - 7
     - 16
     - 1,771
     - 1,915
   * - 8
     - 914
     - 21
     - 16
     - 2,129
     - 2,335
   * - 9
     - 913
     - 16
     - 12
     - 1,864
     - 2,097
   * - 10
     - 914
     - 20
     - 12
     - 1,896
     - 2,146
   * - 11
     - 914
     - 18
     - 12
     - 2,101
     - 2,431
   * - 12
     - 913
     - 2
     - 8
     - 1,977
     - 2,020
   * - 13
     - 914
     - 7
     - 2
     - 2,035
     - 2,134
   * - 14
     - 914
     - 0
     - 0
     - 2,036
     - 2,036
   * - 15
     - 914
     - 0
     - 0
     - 1,492
     - 1,492
   * - all
     - 14,620
     - 149
     - 125
     - 43,866
     - 45,523

The moves lengthen the chains' flop-to-flop wire by 3.8%, most of it in chains 6 to 11.

Routing
-------

.. code-block:: text

   recover_eco: 1947 hold buffers removed (143.48 um2), 1947 of their nets removed, 2113 links made
   recover_eco: 12 nets of the metal-only change keep wiring above M4 and are routed whole
   recover_eco: 2125 nets to route
   route_held: nets routed 2125 of 2125
   route_held: router violations 0 (from build/flow/recover_eco/route_held_drc.rpt)

The 2,113 changed QN nets and the 12 nets of the metal-only change that kept wiring from M5 up were
routed on M2 to M7 with every other net held. The 12 are routed whole here, so their loops at the
kept V4 vias are gone (record Spare cells (e03) and revision 1.2 (m01), section m01: routing).
Summed over the routed segments of the two DEFs, the 12 nets hold 732.8 µm of wire in m01 and
483.1 µm in p01, 159.5 and 177.3 µm of it from M5 up.
The comparison that ``make recover-compare`` runs was run on this build, from the restitched copy
before routing to the routed DEF, and passed. The 964,305 components, the 823 pins and the special
nets had no change, and of the 64,296 nets the 2,125 listed ones changed and no other. The table
gives the shapes of the listed nets by layer.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Shapes removed
     - Shapes added
   * - M2
     - 5,867
     - 4,765
   * - M3
     - 4,524
     - 5,168
   * - M4
     - 975
     - 1,579
   * - M5
     - 298
     - 611
   * - M6
     - 70
     - 127
   * - M7
     - 25
     - 38
   * - V1 to V6
     - 10,036
     - 9,788

Timing
------

The restitched layout was extracted and timed as sign-off times it (``make eco-sta`` on
``build/flow/recover_eco/restitched.odb``). m01's figures come from the same target (record Timing
correlation with sign-off, section Results).

.. code-block:: text

   eco_sta: func slow setup worst 43.1 ps, hold worst 32.9 ps, unclocked endpoints 0
   eco_sta: func fast setup worst 276.4 ps, hold worst 6.4 ps, unclocked endpoints 0
   eco_sta: shift slow setup worst 777.4 ps, hold worst 32.9 ps, unclocked endpoints 0
   eco_sta: shift fast setup worst 833.3 ps, hold worst 6.4 ps, unclocked endpoints 0

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, corner
     - Setup, m01
     - Setup, restitched
     - Hold, m01
     - Hold, restitched
   * - func, SS
     - 39.4 ps
     - 43.1 ps
     - 44.0 ps
     - 32.9 ps
   * - func, FF
     - 275.9 ps
     - 276.4 ps
     - 11.2 ps
     - 6.4 ps
   * - shift, SS
     - 777.4 ps
     - 777.4 ps
     - 44.0 ps
     - 32.9 ps
   * - shift, FF
     - 833.3 ps
     - 833.3 ps
     - 11.2 ps
     - 6.4 ps

No endpoint is unclocked in either layout. Setup at SS on the extracted wires rose by 3.7 ps, and
the QN nets of the 34 critical launches were not touched. The worst hold path at FF, at 6.43 ps,
runs from the QN of ``lane[2].u_reorder_buffer.entry[2].result_q[30]`` to the SI pin of
``lane[2].u_reorder_buffer.done_q[15]`` in chain 10. It is a pair that kept its flops and lost its
buffer, which the plan judged at 6.1 ps without it.

Hold repair
-----------

.. code-block:: text

   recover_hold: restitched, extracted: hold worst 6.4 ps, 0 endpoints under 5 ps
   recover_hold: 0 hold buffers added and legalized, no start cell moved
   recover_hold: 5850 fill cells added
   recover_hold: 0 nets to route

``flow/recover_hold.tcl`` times hold at FF alone on the restitched layout's extraction, with scan_en
and test_mode free. Each SI pin under the 5 ps margin would take a BUFx2 of its own
(``RECOVER_HOLD_CELL``), and the layout would be timed again, up to three rounds. The router's
repair is called only for other endpoints under the margin, because of the padding seen in p01a's
trial. No endpoint of p01 fell under the margin, so nothing was added, and 5,850 fill cells went
into the freed sites. With no net to route, the placed layout is the finished one
(``build/flow/recover_eco.odb``).

p01 against m01
---------------

The hold census of p01, beside m01's, counts a buffer that serves more than one class in each of its
classes (87 in p01).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - m01
     - p01
     - Change
   * - SRAM inputs
     - 1,073
     - 1,073
     - 0
   * - Scan SI pins
     - 2,138
     - 191
     - -1,947
   * - Register D pins
     - 230
     - 230
     - 0
   * - Lane ports
     - 602
     - 602
     - 0
   * - Scan ports
     - 56
     - 56
     - 0
   * - Test controls
     - 0
     - 0
     - 0
   * - Total
     - 3,973
     - 2,026
     - -1,947

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - m01 (met1)
     - p01 (rec1)
   * - Setup at SS, hold at FF
     - +39.5, +10.2 ps
     - +43.2, +6.5 ps
   * - Cells without taps and fill
     - 65,810
     - 63,863
   * - Cell area
     - 10,351.2 µm²
     - 10,207.8 µm² (10,351.2 less 143.48 is 10,207.7 µm²)
   * - Power at virus workload
     - 99.51 mW
     - 99.36 mW
   * - Removed buffers' share of m01's per-instance power
     - 0.158 mW (met_power)
     -
   * - Drop VDD, VSS
     - 1.56%, 1.36%
     - 1.55%, 1.36%
   * - Wire length
     - 808,215 µm
     - 808,914 µm
   * - Start cells moved
     - 0
     - 0

The repair added no cell, so the cell area falls by the removed buffers' 143.48 µm². The removed
buffers' share was taken from m01's sign-off power run met_power
(``signoff run signoff/epf_metal.toml --only power --out build/signoff/met_power``), which gives the
same 99.508 mW as met1. Of the instances' 75.51 mW there, the 1,947 buffers that p01 removes draw
0.158 mW (0.155 mW of it dynamic) and all 3,973 hold buffers 0.699 mW. The rest of the 99.51 mW is
the SRAMs' added power. At the virus workload p01 draws 99.36 mW against m01's
99.51 mW.

The clock nets' wiring is held, and the clock report of p01 reads within 0.2 ps of m01's. The
difference comes from the extraction of the clock nets alone, as measured after release 1.4 (section
Clock nets measured apart). The own checks of rec1 timed each layout on its own extraction. The
clock report now reads the parasitics of the layout's sign-off run (``clock_report_signoff.rst``),
which for p01 are rec1's and for m01 those of release 1.4's epf-metal. Both columns are given.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Clock report
     - m01, own
     - p01, own
     - m01, epf-metal
     - p01, rec1
   * - SS, mean and latest insertion
     - 333.4, 345.0 ps
     - 333.5, 345.2 ps
     - 336.3, 346.8 ps
     - 336.3, 346.9 ps
   * - SS, earliest insertion
     - 323.5 ps
     - 323.5 ps
     - 327.4 ps
     - 327.4 ps
   * - SS, skew and port registers from the mean
     - 21.5, 10.0 ps
     - 21.7, 9.9 ps
     - 19.4, 7.3 ps
     - 19.5, 7.2 ps
   * - TT, mean and latest insertion
     - 264.9, 274.6 ps
     - 265.0, 274.7 ps
     - 267.9, 278.0 ps
     - 268.0, 278.1 ps
   * - TT, skew and port registers from the mean
     - 19.8, 7.2 ps
     - 19.9, 7.3 ps
     - 23.4, 11.3 ps
     - 23.5, 11.4 ps
   * - FF, mean and latest insertion
     - 228.4, 238.3 ps
     - 228.5, 238.4 ps
     - 231.6, 241.9 ps
     - 231.6, 241.9 ps
   * - FF, skew and port registers from the mean
     - 23.7, 13.1 ps
     - 23.8, 13.2 ps
     - 27.2, 16.3 ps
     - 27.2, 16.3 ps

The clock-pin slew of p01 at TT is 32.8 ps on its own extraction and 31.2 ps on rec1's parasitics.
``make recover-own-checks`` passed on p01 after run rec1 (scan shift and capture, four-state check,
floorplan check, clock report on its own extraction, cell census, hold census beside m01's, drop
figures and their failing case, wiring comparison, equivalence). The scan shift
and capture simulation (``make scan-sim-final``) found 16 chains of 913 to 915 flops, each shifting
as traced, and the capture of 14,620 of 14,620 flops matched the revision 1.2 RTL. The four-state
check passed. The equivalence check proved p01's netlist equivalent to the revision 1.2 RTL, and the
floorplan check with the spare and chain rules passed.

``make views`` built p01's views from ``build/flow/recover_eco.odb`` into
``build/flow/views/recover_eco``. Each session reports its own worst slacks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Session
     - Setup
     - Hold
   * - Slow model
     - 31.2 ps
     - 24.5 ps
   * - Typical model
     - 210.1 ps
     - 18.6 ps
   * - Fast model
     - 265.5 ps
     - 5.0 ps
   * - func constraints
     - 31.2 ps
     - 6.8 ps
   * - shift constraints
     - 776.6 ps
     - 6.8 ps

Sign-off run rec1 gave SIGNOFF PASS with 31 checks passed (antenna, levels and record not
applicable; the figures were written to runs/signoff.csv).

Clock nets measured apart
-------------------------

After release 1.4, the clock nets of m01 and p01 were compared from the DEFs and the parasitics
of the release run's sign-off runs of epf-metal and epf-recover (clean clone of ``3537ce5``,
``build/signoff/epf_metal`` and ``build/signoff/epf_recover``), with ``scripts/clock_net_caps``
(``make recover-clock-caps``):

.. code-block:: text

   clock_net_caps: 1324 clock nets in build/flow/metal_eco.def, 1324 in build/flow/recover_eco.def
   clock_net_caps: 0 clock nets differ in pins or wiring
   clock_net_caps: clock nets 5633.3 fF in .../epf_metal/parasitics/SS.spef, 5672.2 fF in .../epf_recover/parasitics/SS.spef, +38.9 fF (+0.69%)
   clock_net_caps: 570 clock nets changed by more than 0.01 fF, 432 rose, 138 fell
   clock_net_caps:    -0.14 fF  clknet_leaf_8__016775_  3.95 -> 3.81 fF
   clock_net_caps:    +1.00 fF  clknet_leaf_4__016798_  8.71 -> 9.72 fF

The sign-off extraction writes coupling capacitances to neighbouring nets, so a clock net whose
wires are unchanged still reads more or less capacitance where the restitched SI nets were routed
past it or the removed buffers' wires left it. The largest changes are on the leaves behind the
reorder buffers' clock gates (nets ``_0167xx_``), where most links changed.

``make recover-clock-splice`` then splices m01's clock-net sections into p01's parasitics (each
coupling capacitance grounded at the clock net's own node) and runs the clock report on p01 with
them, and on m01 with its own parasitics. The two reports were equal line for line at all three
corners (insertion, skew, port registers, slew): with m01's clock-net parasitics, p01's clock
arrivals are m01's. Grounding the coupling changed nothing: p01 and m01 each timed on their own
clock sections so spliced gave their unspliced reports exactly. ``make recover-clock-splice-bad``,
which times p01 on its own parasitics, fails the comparison as it must (slow skew 19.5 against
19.4 ps, latest at TT 278.1 against 278.0 ps, and so on). The 0.2 ps is therefore the clock nets'
coupling to the rerouted and removed neighbours, not a change of the tree.

With sign-off's parasitics in place of its own extraction, the clock report reads p01's insertion
higher: 336.3 ps mean and 346.9 ps latest at SS (m01 346.8 ps), against 333.5 and 345.2 ps from
its own ``extract_parasitics -for_timing``. The limit of 350 ps is then met by 3.1 ps rather than
4.8 ps. Sign-off's own clock arrival at SS for p01 is 336.7 ps (run rec1 and the release run).
The clock report has since been changed to read the sign-off run's parasitics, so p01's own check
now reads 346.9 ps (``clock_report_signoff.rst``).

Not checked
-----------

In rec1 the planted fault failed on p01 itself as on p01a: with the hold buffer taken off
lane[0].u_ingress.desc_q[46] to bank[5].u_bank.rmw_row_q[64], hold fails by 8.9 ps at FF (0.7 ps
at SS, 4.6 ps at TT) in both modes, and the committed views equalled the rebuilt ones. The repair's own SI
buffers were never inserted, neither on p01 nor on p01a, since no endpoint fell under the margin.
The new pairs' predicted slacks were not compared with the extracted ones link by link, and the
guard's calibration rests on p01a's buffered links alone. The four pairs that kept hops over 50 µm
(longest 73.4 µm) lost their buffers and have no repeater. Their timing passed, and their slew was
left to sign-off. The restitched layout was timed at SS and
FF only, not at TT, and p01 was not timed again by ``make eco-sta`` after the fill. The fast
model's session reads 5.0 ps of hold, at the repair's margin. That session leaves out the input
driving cells, and its worst path was not traced.
