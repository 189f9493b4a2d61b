Spare cells (e03) and revision 1.2 (m01)
========================================

e03 is e02 with a generic reserve of spare cells, and m01 makes revision 1.2 on e03 by changing
metal only. Both were built by ``make spare-eco`` and ``make metal-eco`` with the scripts of commit
``d7276c0`` and judged by their own configurations of that commit: run spr1
(``signoff/epf_spare.toml``) and run met1 (``signoff/epf_metal.toml``). The later commit ``36cf124``
changed only the failing case of the wiring comparison.

Spare plan on e02
-----------------

``scripts/spare_plan`` found each unit's cells in e02's DEF by query: the registers name their
unit, and every other cell takes the unit of the nearest register over the netlist, leaving out
nets of more than 64 pins, the clock, the scan inputs and enables, and the port buffers. 2,886
cells belong to no unit (clock tree, pad and port buffers). The count rule gave 102 clusters, and
the 25 um reach added 18 where a cell stood farther from every cluster, 13 of them in the ingress
and egress stages of lanes 0 and 3.

.. code-block:: text

   unit                           cells  macros  clusters  added
   lane[0].u_ingress                879       0         4      3
   lane[0].u_reorder_buffer        6863       0        12      1
   lane[0].u_egress                2301       1         7      3
   lane[1].u_egress                2010       1         3      0
   lane[3].u_ingress                637       0         6      5
   lane[3].u_egress                2101       1         6      2
   u_read_crossbar                 4170       0         7      0
   u_config                        3190       0         5      0
   total                          60752      12       120     18
   Worst distance of a standard cell from its nearest cluster: 23.33 um (limit 25 um)

Every replay queue and the scheduler have one cluster, every reorder buffer 12, and the banks two
to five (``build/flow/spare_eco/plan.txt`` holds every row).

e03: placement and tie nets
---------------------------

``flow/spare_eco.tcl`` recorded and removed the fill, placed each cluster at its point with every
start cell locked, and put back every fill cell that no spare covers, with its name, master, place
and orientation. A spare legalized onto a site under routed M2, or with an input pin that no free
M2 track reaches, stops the router (a first trial stopped on 46 pins without access, DRT-0073), so
230 of the 2,160 new cells were moved on a spiral around their cluster's point until none clashed.

.. code-block:: text

   spare_eco: 230 cells moved clear of routed M2 in 735 rounds, clashing cells left: 0
   spare_eco: 63638 start cells held through the legalization
   spare_eco: fill removed 8490, restored 891512, added 594
   spare_eco: worst displacement 6.55 um (spare_config_3_flop) from its cluster's point
   route_held: nets routed 120 of 120
   route_held: router violations 0
   held_route: PASS: only the listed nets changed

The 120 tie nets were routed on M2 to M4 in a scratch copy in which every other net was special
wiring (``scripts/held_route``, ``flow/route_held.tcl``), and their wiring was spliced into the
DEF. A database read back from DEF first lacked the layers' resistance and capacitance, which
stopped the view sessions; ``flow/held_finish.tcl`` now gives them e02's values, checked equal
layer by layer.

e03 against e02
---------------

The first whole run failed two checks: faults, since the fault's command remade the layout in
sign-off's copy of the project, which lacks the large built files, and record, since
``runs/signoff.csv`` had no row for epf-spare. The fault now checks the DEF as built and names it
under needs, and run spr1, made with ``--record``, passed with 30 checks (antenna, rebuilt and
levels not applicable). Sign-off counts 2,040 added cells, the 120 spare flip-flops standing under the
frozen table's except list, and no moved or removed start cell. Nothing that carries a signal or a
clock changed, and every figure equals e02's within the run's noise:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - e02 (run blk1)
     - e03 (run spr1)
   * - Setup at SS, hold at FF
     - +39.8 ps, +10.2 ps
     - +39.7 ps, +10.2 ps
   * - Power at virus workload
     - 99.37 mW
     - 99.39 mW
   * - Cell area
     - 10,116.8 µm²
     - 10,351.2 µm²
   * - Drop VDD, VSS
     - 1.55%, 1.36%
     - 1.55%, 1.36%
   * - Clock: latest register, mean, skew at SS
     - 345.0, 333.4, 21.5 ps
     - 345.0, 333.4, 21.5 ps
   * - Hold buffers (census)
     - 3,973
     - 3,973
   * - Scan
     - 14,620 flops, 43,956 bits
     - 14,620 flops, 43,956 bits, 120 spare flops left out

The own checks passed on e03, among them the floorplan check with the spare rules (120 clusters
of 18 cells, at least 106 needed, every unit with one, worst reach 23.5 um from a cluster's
centre), its two failing cases (a floating spare input and bank 3 without a cluster), the wiring
comparison with the placed copy and the proof of e03's netlist against the revision 1.1 RTL. The
planted fault (a spare flip-flop clocked from a leaf of the tree) failed the floorplan check's tie
rule, as it must. The spares leak 5.30 µW in sign-off's power corner, 0.91% of the standard
cells' 580.5 µW.

m01: the cut
------------

``scripts/metal_eco_patch`` read e03's netlist and DEF. In each lane it follows the five
``retire_desc_q`` source-port flops (QN outputs) through the gates that depend on the port alone
(29 to 34 a lane) and works out each such line's function over the 32 port values. 32 gates a lane
(OA211) join these lines to the other egress terms, each differing from its usual output for one
or two port values: these are the decode gates. The 15 to 17 other gates that the lines enter carry
port bits into the output word and are left alone. A cut is a set of decode-gate pins that, forced
to constants when the copy is routed, gives every decode gate its usual output for every port.

.. code-block:: text

   metal_eco_patch: lane 0: cut 4 gates 2 nets, 32 pins
   metal_eco_patch: lane 0: cut all gates 18 nets, 64 pins
   metal_eco_patch: lane 0: 29 pure decode cells, 32 decode gates, 17 gates carry port bits on; cut 4 taken
   metal_eco_patch: lane 1: cut all gates 22 nets, 64 pins

In every lane only the lines of ``source_port[4]`` (descriptor bit 16) form a single-bit cut: each
decode gate takes the bit or its inverse on its A2 pin, and a 1 there is a mismatch. Forcing both
lines to 1 takes two gated nets a lane; the full cut of every decode input takes 18 to 22. The
bit-4 cut was taken. Each gated net is a spare NAND2x2 (LVT) of the lane's egress clusters, whose
inputs are the line's inverse and a spare BUFx2 on the QN of the lane's ``retire_desc_q[62]``, so
its output is the line OR the flag. No gate lost all its loads, so none was freed.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 38

   * - Lane
     - Spares used (NAND2x2 LVT, then BUFx2)
     - Decode pins
     - Distance from their centre
   * - 0
     - lane0_egress_0, lane0_egress_2; buffer lane0_egress_0
     - 16, 16
     - 15.2, 36.8 µm
   * - 1
     - lane1_egress_2, lane1_egress_0; buffer lane1_egress_0
     - 16, 16
     - 20.0, 36.3 µm
   * - 2
     - lane2_egress_2, lane2_egress_1; buffer lane2_egress_2
     - 16, 16
     - 23.3, 31.8 µm
   * - 3
     - lane3_egress_3, lane3_egress_0; buffer lane3_egress_3
     - 16, 16
     - 2.0, 30.5 µm

Each egress stage has one NAND2x2 a cluster, so a lane's second gate stands in another cluster,
30 to 37 µm from its 16 decode gates, which themselves spread over the lane's egress area. The
timing allowed it, so the first attempt stood and no other was needed.

m01: timing before and after routing
------------------------------------

``flow/metal_eco.tcl`` timed e03 before the edits and the patched netlist on placement estimates
with the spares where they stand (the changed nets have no wires then), in the flow's own mode
with both corners in one session.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Setup on placement estimates
     - Before (e03)
     - After (m01)
   * - Whole block, worst
     - -69.4 ps
     - -69.4 ps (total -1,951 to -1,963 ps)

The worst path through the new gates under the estimates was -9.4 ps (lane 3's flag to
out_data_q[120]), 60 ps better than the block's worst under the same estimates.

The routed m01 was timed afterwards as sign-off times it, with ``make eco-sta``, which agrees with
sign-off run met_slack within 2 ps at every endpoint (record Timing correlation with sign-off,
section Paths through the revision 1.2 gates). The worst setup path through the new gates at SS in
func has 56.4 ps, from lane 1's flag register retire_desc_q[62] through its flag buffer and the
NAND2 of routed_gate_1_1 to out_data_q[123], 17 ps more than the block's worst. That is sign-off's
worst path (lane 1's iso_group bit 1 to the untagged bit 126, through the isolation mask), which
passes none of the new gates and moved from +39.7 to +39.5 ps. Hold through the new gates at FF is
at least 129.6 ps, and in shift, on scan_clk, their setup exceeds 9 ns and their hold is as in
func. The extracted-wire figures that this section first gave (333.5 ps on e03 and 312.8 ps
through the new gates on m01, with e03's worst at 119.9 ps) came from a timer that saw none of the
extracted wires, and they are withdrawn.

m01: routing
------------

The 35 nets whose pins changed (8 gated nets, 4 flag nets, the 11 bit-4 lines and 4 flag QN nets
that lost or gained pins, and the 8 tie nets of the clusters whose spares were used) were routed on M2 to M4 with every other net
held. Twelve of them had wiring on M5 to M7; those shapes stay as they were, and the router joins
each net's new wiring to their 51 V4 vias, which stand in the scratch copy as pins of the net.

.. code-block:: text

   held_route: kept layers V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9: 12 listed nets keep 193 shapes
   route_held: nets routed 35 of 35
   route_held: router violations 0
   held_route: NETS compared: 66243, listed nets changed: 35, other nets changed: 0
   held_route:   V1 (M1/M2)       177     187
   held_route:   M2               303     409
   held_route:   V2 (M2/M3)       266     455
   held_route:   M3               240     488
   held_route:   V3 (M3/M4)        83     377
   held_route:   M4                83     265
   held_route: PASS: only the listed nets changed, and nothing on M5,M6,M7,M8,M9,V4,V5,V6,V7,V8,V9

Because the router does not know that the kept V4 vias of one net are already joined above, a net
with several of them gets loops on M2 to M4, which explains most of the added M3 and V3 shapes.
Sign-off's wire length grew by 920 µm over e03's.

m01 against e03 and e02
-----------------------

Sign-off run met1 passed with 31 checks (with ``--record``; antenna and levels not applicable). Its
frozen table found no cell added, removed, moved or resized, the base layers as in e03 and no
change on M5 to M9 and V4 to V9, with 35 nets rerouted. The rebuilt views equal the committed
``views/``, and both faults of the routed flag failed the routed run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - e02 (blk1)
     - e03 (spr1)
     - m01 (met1)
   * - Setup at SS, hold at FF
     - +39.8, +10.2 ps
     - +39.7, +10.2 ps
     - +39.5, +10.2 ps
   * - Power at virus workload
     - 99.37 mW
     - 99.39 mW
     - 99.51 mW
   * - Drop VDD, VSS
     - 1.55%, 1.36%
     - 1.55%, 1.36%
     - 1.56%, 1.36%
   * - Drop at 1.25 times virus power
     - 1.94%, 1.70%
     - 1.94%, 1.70%
     - 1.94%, 1.70%
   * - Clock: latest, mean, skew at SS
     - 345.0, 333.4, 21.5 ps
     - 345.0, 333.4, 21.5 ps
     - 345.0, 333.4, 21.5 ps
   * - Hold buffers
     - 3,973
     - 3,973
     - 3,973
   * - Cells added, moved, resized
     - 774, 0, 0 (on e01)
     - 2,040, 0, 0
     - 0, 0, 0

The power run's activity comes from the revision 1.2 bench, whose virus run flips every metadata
bit, so half of its copies are now routed and may leave on their source port too. The rise of
0.12 mW is put down to that; it was not measured apart. The own checks
passed on m01: scan shift and capture (14,620 flops, 43,956 bits, 120 spare flops left out), the
four-state check, the floorplan check with the 12 used spares exempt from the tie rule, the clock
report, the hold census beside e02's, the drop figures, the wiring comparison with e03 and its
failing case (one M5 segment moved), and the proof of m01's netlist against the revision 1.2 RTL.

The paths through the new gates were timed after these runs with ``make eco-sta``, as sign-off
times them, and checked against sign-off run met_slack. The mutant check on the
revision 1.2 copy left the two reorder-buffer survivors of release 1.0 and no other.
