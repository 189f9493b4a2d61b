Kempten-EPF specification
=========================

Kempten-EPF is the egress port filter of one egress pipe of a 51.2 Tb/s switch, which holds sixteen
of them. Four lanes each hand in one replicated copy a cycle as a 64-bit descriptor. For each copy
the block reads the VLAN entry from one of eight banks, reads the split-horizon bitmap of the copy's
group, applies the isolation mask of its group, removes the source port unless the copy is routed,
and removes the ports of the block mask. The copy leaves on the output lane of the same number, in
arrival order, with its egress and untagged bitmaps.

The block is flat, on ASAP7, and runs at 1.125 GHz (889 ps) at SS, 0.63 V and 100 °C. It holds about
51,000 standard cells and 12 SRAM macros. You find the ports, formats, configuration packets and
ordering rules in ``doc/interface.rst`` and the chip-level rules in ``doc/integration.rst``.

The design has been taken to a routed layout and GDS and judged by the whole sign-off run, and
RTL freeze is declared (see RTL freeze below). A measured figure in this document names the run
that gave it. Runs s16 to s32 are the trial syntheses of ``runs/synth_depth.rst``, runs p01 to p07
and c01 to r10 the layout runs of ``runs/runs.csv``, and +test names a testbench run. A figure
without a run is a target or a planning estimate.

This document describes revision 1.2, in which a routed copy can leave on the port it came in on
(see `Revision 1.2`_). Revision 1.1 added the block mask to release 1.0 (see `Revision 1.1`_) and
has a speed grade for pipes clocked at 1.25 GHz (see `Speed grade 1.25 GHz`_). The 1.125 GHz
hand-off layout p01 carries revision 1.2 with its scan chains restitched and most scan hold buffers
removed (see `Scan and hold recovery`_). A derivative of revision 1.2 in a 2:3 outline, for pipes
whose stages stand in a column, has been built as the layout c02 and judged by its whole sign-off
run col2, but not released (see `Column derivative`_). The figures measured so far come from the
layouts of release 1.0, unless a section names a later run.

RTL freeze
----------

The RTL in ``rtl/`` is frozen, with ROB_DEPTH 16 and the outline below. The whole sign-off run of
the routed layout called for no RTL change: its misses lie in the clock tree. After freeze an RTL
change needs a reason from a report, a review finding or a failing test, and its commit names
that reason.


Revision 1.1
------------

Revision 1.1 adds the block mask, with which the egress queue manager stops all traffic to a port
whose link has failed. Rewriting the 4,096 VLAN entries would take far longer. The mask is one
32-bit register beside the isolation masks, written by opcode 6 and read by opcode 7.

The frozen RTL in ``rtl/`` stays release 1.0. Revision 1.1 is the patch ``eco/block_mask.patch``,
which make applies to a copy under ``build/block`` (``make block-rtl``) and synthesizes there
(``make block-synth``). The patch touches the opcode list, the configuration unit (the register,
its reset and opcode 6's answer value), the egress unit (the write at retire, the mask on the
bitmaps and opcode 7's answer value), the top's wiring, which also holds lanes 1 to 3 at a block
write's retire, and the reference model and bench.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Layout
     - Built as
     - Revision
   * - r10
     - base layout
     - release 1.0, opcodes 6 and 7 reserved
   * - e01
     - drop ECO on r10
     - release 1.0, opcodes 6 and 7 reserved
   * - e02
     - functional ECO on e01
     - 1.1

The functional ECO keeps every cell of e01 where it is, with the ports, pins, pin order and outline.
Its cells go into free rows. The netlist patch has 552 cells and the clock leaf one more, and
repair and hold add about 200 buffers. The 32 mask
flip-flops hang on a leaf buffer of their own, driven from the east register tap's net one level
above the leaves. On an existing leaf their clock pins would push that leaf's registers past the
350 ps insertion limit, and no start cell may be moved to win the time back. The flip-flops are
stitched into the scan chains, two into each, so that the chains keep e01's balance. The slices
differ by one flip-flop, and the chain of the reset synchronizer also holds its second stage, so
e01's chains hold 911 to 913 flip-flops and e02's 913 to 915. The mask
adds one gate level on the retire path from the split-horizon SRAM to the output and skid
registers, so the new gates are sized on the extracted timing at SS.

e02 is judged by its own sign-off configuration (``signoff/epf_block.toml``, name epf-block), on
the patched RTL and bench and the resynthesized netlist, with e01's DEF as the frozen start. Its
faults check plants a block write that takes effect two edges late. A write one edge late cannot be
seen at the ports, because in that cycle lanes 1 to 3 retire nothing and lane 0's retire register
holds the packet, whose answer is not masked. The patched bench adds these runs.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Run
     - Purpose
     - Figure or use
   * - +test=block
     - writes and reads of the mask, zero after reset (a reset in mid-traffic with the mask set and
       a block read in the first cycle after it), the mask on egress and untagged bits on every
       lane, then block writes with out_ready high on every lane (the block_time case)
     - block_time_lane0 to block_time_lane3, edges from acceptance to the first masked copy
   * - +test=block_order
     - a block write in mid-traffic against lookups on every lane, 30 block writes against random
       traffic and out_ready, a VLAN write followed by a dependent block write, then out_ready[0]
       held low across a block write, so that a younger lane-0 lookup retires in the cycle right
       after the packet (the block_stall case)
     - catches a block write that takes effect late


Speed grade 1.25 GHz
--------------------

Pipes clocked at 1.25 GHz (800 ps) take a speed grade of the block. It is a new layout of revision
1.1, block mask included, built from the RTL for 800 ps at SS. Its floorplan is made by the same
script as e02's (``flow/floorplan.tcl``), so it has e02's outline, ports, pins, pin order, macros
and macro placement and drops into the same slot in the pipe. The released layouts are not changed
by it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Layout
     - Pipe clock
     - Revision
   * - r10, e01
     - 1.125 GHz (889 ps)
     - release 1.0, opcodes 6 and 7 answered as reserved
   * - e02
     - 1.125 GHz (889 ps)
     - 1.1
   * - 1.25 GHz grade
     - 1.25 GHz (800 ps)
     - 1.1

The function is that of revision 1.1 and does not depend on the period. The grade's design file
(``eco/design_g125.json``) gives clk a period of 0.8 ns, which sign-off passes to every bench run,
so the twelve runs of the revision 1.1 bench, the power-virus run included, run at 800 ps. In func
clk has a period of 800 ps, and shift stays on scan_clk at 10 ns.

The grade is judged by its own sign-off configuration (``signoff/epf_g125.toml``, name epf-g125),
on its RTL copy, the revision 1.1 bench and its own synthesized netlist. ``make g125`` builds it in
``build/g125``, and its layout runs are named g01 onwards. The configuration's ``[frozen]`` table
takes e02's DEF as the start and keeps its ports, pins, pin order and outline. That table cannot
hold the macros, so the floorplan check compares the grade's final DEF with e02's and requires
every macro's position, orientation and status and every pin's side and layer to be the same.

Timing closure
~~~~~~~~~~~~~~

e02's worst path at 889 ps (+39.8 ps in run blk1) runs through the block-mask word gates into lane
1's output registers. With the same cells it would miss 800 ps by about 49 ps. A fresh synthesis
folds these gates into the egress logic. LVT is unrestricted and SLVT is allowed up to 25% of
instances, so the grade is closed first by threshold voltage and sizing at placement, then by
placement and the clock tree. The clock tree can give the output registers at most about 13 ps,
which is 350 ps less e02's mean arrival of 336.6 ps, because e02's latest register already arrives
at 345.0 ps on an SLVT tree.

The RTL is changed last. The locked bench checks the ports to the cycle (latency exactly seven,
the answer and grant times of configuration packets), so an RTL change for the grade must keep
every port's cycle behaviour. Logic restructured within a stage, a duplicated register, or a
register moved with the equivalence check told of it can be used. Each change needs a reason from
a placed timing report at 800 ps, touches only ``rtl/``, and is a patch of its own that make
applies after ``eco/block_mask.patch`` (G125_PATCHES in ``flow/g125/config.mk``). The grade's
design file names the patched copy. A pipeline stage would change the latency of seven and is
outside the grade.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The neighbouring stages keep their delays at the boundary, so the port budgets stay at 355 ps of
input delay and 445 ps of output delay, counted from the mean clock arrival at the port registers.
Uncertainty, OCV and the clock targets are those of `Timing budgets`_ and `Clocking`_. The case
against scaling the port budgets with the period is row R22 of the design review (Kempten-EPF
design review, Speed grade 1.25 GHz review).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at SS
   * - Lane input to input register
     - 800 - 355 - 27 = 418 ps, less setup and OCV
   * - out_ready to the output stage's enables
     - the same 418 ps, less setup and OCV. r10's worst path, lane 3's out_ready into its output
       valid flip-flop at +93.2 ps (full6), comes to about +4 ps with the same cells
   * - Schedule stage
     - about 710 ps for request decode, arbitration and the request register, 89 ps less than at
       889 ps
   * - Request register to SRAM
     - 800 - 50 - 27 = 723 ps, less clock-to-output and OCV, for up to 250 µm of wire and 55 ps of
       SRAM setup, in a cycle shortened by the 50 ps early SRAM clock
   * - SRAM to slot register
     - 800 + 50 - 27 - 240 = 583 ps, less setup and OCV, after the 240 ps derated access, for up
       to 150 µm of wire, half select, reduction and the 8:1 select
   * - Retire to output register
     - 800 + 50 - 27 - 240 = 583 ps, less setup and OCV, after the split-horizon SRAM's 240 ps
       derated access, for the bitmap AND, isolation, block mask, source suppression and the
       output and skid select
   * - Output register to lane output
     - 800 - 445 - 27 = 328 ps of clock-to-output and pin wire

Hold does not depend on the period, but faster cells on short paths need more hold buffers. The
hold census of the grade is therefore reported beside r10's, class by class.

SRAM power and drop
~~~~~~~~~~~~~~~~~~~

The SRAM power for the IR analysis follows the clock. A 256x256 is specified at 6 mW at 1.125 GHz,
which is 5.33 pJ a read and 6.67 mW at 1.25 GHz. Its Liberty charges 2 × 1.345 pJ × 1.25 GHz =
3.36 mW at the clock pin, so 3.31 mW is added on top (6.667 - 3.363 = 3.304, rounded up so that no
bank is charged below its specified power). The 256x32's 1.5 mW at 1.125 GHz becomes 1.67 mW,
which its Liberty's 3.36 mW already exceeds, so nothing is added to it.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 16 28

   * - Macro
     - Specified at 1.25 GHz
     - Liberty charges
     - Added
     - In the analysis
   * - fakeram7_256x256
     - 6.67 mW
     - 3.36 mW
     - 3.31 mW
     - 6.67 mW, 53.4 mW for eight
   * - fakeram7_256x32
     - 1.67 mW
     - 3.36 mW
     - none
     - 3.36 mW, 13.45 mW for four

As a planning estimate, dynamic power scales with the clock and leakage does not, so e02's
99.37 mW in run blk1, 2.12 mW of it leakage, becomes about 110 mW at 800 ps. Scaled by the same
ratio, e02's drop at 1.25 times virus power comes to about 2.15% on VDD and 1.89% on VSS, against
the limit of 3%. The grade's grid and clock scripts (``flow/g125/pdn.tcl``, ``flow/g125/cts.tcl``)
carry the drop ECO's fixes as rules from the start. A rail end farther than 3 µm from an M5 strap
of its net gets a strap of its own, and each chain of clock pad buffers is set out 1.5 µm apart
along its row. The drop map is read again on the grade's own run, because the hot spots move with
a new placement.

Views
~~~~~

The grade's views are kept in ``views/g125/`` (``epf.lef``, ``epf_slow.lib``, ``epf_typical.lib``,
``epf_fast.lib``). At the pins they equal e02's. The ports, pins, pin order and the abstract's
outline are the same, and the macros and their placement are e02's. The timing models differ.
They are built as e02's are, each corner's Liberty written in a session of its own from the func
constraints without the input driving cells. The constraints and the layout are the grade's own,
so the arcs and the setup and hold times follow the grade's paths and clock tree, with clk at
800 ps.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The grade's hand-off layout is g03 (``runs/g125.rst``). Its figures come from the whole sign-off
run g03 and the own checks on it. Timing and power rest on the SRAMs' typical-only views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - Target
     - Limit
     - g03
     - Judged by
   * - Clock period at SS
     - 800 ps, no negative setup slack
     - +52.7 ps (func, SS)
     - sign-off slack
   * - Hold at every corner
     - no negative slack
     - +7.7 ps (FF)
     - sign-off slack
   * - Clock insertion delay
     - at most 350 ps at SS
     - 342.3 ps latest, 329.6 ps mean
     - project clock report
   * - Clock skew
     - at most 80 ps
     - 20.2 ps at SS, 33.2 ps at FF
     - project clock report
   * - Registers on port paths
     - within 30 ps of the mean
     - 20.0 ps (FF)
     - project clock report, sign-off clocks
   * - Clock-pin slew at TT
     - at most 60 ps
     - 30.4 ps
     - project clock report
   * - SLVT share
     - at most 25% of instances
     - 5.5%
     - project clock report
   * - Static IR drop at virus power
     - 2.4% per rail
     - VDD 1.49%, VSS 1.41%
     - sign-off ir
   * - Static IR drop at 1.25 times virus power
     - 3% per rail
     - VDD 1.86%, VSS 1.76%
     - ``make signoff-figures``
   * - SRAM power in the analysis
     - at least 6.67 mW for each 256x256 and 1.67 mW for each 256x32
     - 256x256 6.98 to 7.14 mW, 256x32 3.50 to 3.55 mW
     - ``make signoff-figures``
   * - Throughput
     - at least 3.5 copies a cycle
     - 3.987
     - sign-off goals
   * - Latency
     - at most 8 cycles
     - 7
     - +test=latency, sign-off goals
   * - Die area
     - at most 64,352 µm², e02's outline
     - 64,352 µm², e02's macros and pins
     - sign-off goals and frozen, floorplan check against e02's DEF


Revision 1.2
------------

Revision 1.2 lets a routed copy leave on the port it came in on. The chip's multicast routing hands
the block routed copies, which leave in another VLAN and can go back out of their source port, so
source suppression must not drop them. The replication engine marks a routed copy by setting bit 62
of its lookup descriptor (metadata bit 33), which revision 1.1 carries as metadata and otherwise
ignores. From revision 1.2 on, the block removes the source port only from copies whose bit 62 is
clear, and the replication engine must clear bit 62 on every bridged copy.

Bit 62 is still carried unchanged into the output word. A configuration packet (lane 0 with bit 63
set) keeps bits 62:60 as its opcode, and its answer is not filtered. On lanes 1 to 3 bit 63 is not
decoded, so a descriptor with bits 63 and 62 set there is a routed lookup. Split horizon, isolation,
the block mask, the untagged bitmap, the port timing, the rates and the latency are those of revision
1.1. The formula and the descriptor are given in the interface (Kempten-EPF interface, Lookup
descriptor and Routed copies). In the RTL the change is confined to the egress unit's source-port
term, and the reference model and the bench follow it.

.. list-table::
   :header-rows: 1
   :widths: 10 32 18 12 28

   * - Layout
     - Built as
     - Pipe clock
     - Revision
     - Spare cells
   * - e02
     - functional ECO on e01
     - 1.125 GHz (889 ps)
     - 1.1
     - none
   * - e03
     - spare-cell ECO on e02's routed database
     - 1.125 GHz (889 ps)
     - 1.1
     - 120 clusters
   * - m01
     - metal-only ECO on e03
     - 1.125 GHz (889 ps)
     - 1.2
     - e03's, less those the change uses
   * - p01
     - scan and hold recovery on m01
     - 1.125 GHz (889 ps)
     - 1.2
     - m01's
   * - g03
     - new layout from the RTL copy
     - 1.25 GHz (800 ps)
     - 1.1
     - none

e03 adds a generic reserve of spare cells to e02 and keeps the function of revision 1.1. m01 makes
revision 1.2 on e03 by changing metal only, and it replaced e02 as the hand-off layout at 1.125 GHz
in release 1.3. p01 restitches m01's scan chains and removes hold buffers without changing the
function, and it replaces m01 as the hand-off layout from release 1.4, so the committed views in
``views/`` are p01's (see `Scan and hold recovery`_). The 1.25 GHz grade g03 stays at revision 1.1
and has no spares. It suppresses a routed copy on its source port like any other copy, so a chip that
sends routed copies to a g03 part loses the hairpin copies.

Metal-only rule
~~~~~~~~~~~~~~~

m01 has the same cells in the same places as e03, fill included, so the change costs only the masks
of M1 to M4 and V0 to V3. Only the changed nets are routed, and the wiring of every other net is
held. A gate that the change replaces stays in place, disconnected with its inputs tied, and becomes
a spare.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - In m01
   * - Cells (masters, places and orientations)
     - as in e03
   * - Fill cells
     - as in e03
   * - Power grid
     - as in e03
   * - Clock nets
     - as in e03
   * - M5 to M9 and V4 to V9
     - as in e03
   * - M1 to M4 and V0 to V3
     - may change, on the changed nets only

The change
~~~~~~~~~~

The change gates each lane's source-port decode with the routed flag. It uses spares of that lane's
egress clusters and one inverter or buffer of the lane's own ``retire_desc_q[62]``, so no flag net
runs from one lane to another. The cut is chosen by timing on e03's extracted database, with the
spares where they stand, before anything is routed. A cut on the decode input with the most slack is
preferred, because m01 cannot add, move or resize a cell to win time back. If three attempts
miss timing, the change falls back to a base-layer ECO on e03, and the miss is listed.

In e03's netlist, each lane's five source-port flip-flops feed 29 to 34 gates that depend on the
port alone, and 32 decode gates (OA211) join these lines to the other egress terms, one gate for
each port. Every decode gate takes one line of ``source_port[4]`` (descriptor bit 16), the bit or its
inverse, and sees a mismatch when that line is 1. Forcing both lines to 1 for a routed copy
therefore clears the source port for every port, so the cut is two nets a lane, each into 16 decode
gates. ``scripts/metal_eco_patch`` finds this by query: it works out each pure line's function over
the 32 port values, tries each bit's lines and the set of all decode inputs (18 to 22 nets a lane),
and keeps the cut with fewest gated nets. Each gated net is driven by an LVT NAND2x2 spare of the
lane's egress clusters, from the line's inverse and from a spare BUFx2 on the QN output of the
lane's ``retire_desc_q[62]``, which is the inverse of the flag, so the gate gives the line OR the
flag. The change uses 12 spares (two NAND2x2 and one BUFx2 a lane) and replaces no gate.

The decode inputs of bit 4 are far from the worst paths. On placement estimates, with the spares
where they stand, the worst path through the new gates had -9.4 ps against -69.4 ps for the whole
block. Timed on m01 as sign-off times it (``make eco-sta``, within 2 ps of sign-off run met_slack
at every endpoint), the worst setup path through the new gates has 56.4 ps at SS in func, from lane
1's flag register through its flag buffer and ``routed_gate_1_1`` to ``out_data_q[123]``. That is
17 ps more than the block's worst path. Sign-off run met1 gives +39.5 ps at SS for m01, against
e03's +39.7 ps, and its worst path, from lane 1's isolation group to untagged bit 126, does not pass
through the new gates. The figures that this section gave before (333.5 ps through the decode
inputs on e03, 312.8 ps through the new gates on m01 and 119.9 ps for e03's worst path) came from a
timing that saw no wires, and they are withdrawn (record Spare cells (e03) and revision 1.2 (m01),
section m01: timing before and after routing).

Spare cells
~~~~~~~~~~~

e03's spares stand in clusters of 16 spare cells and two ties. The cells are the kit's
``*_ASAP7_75t_R`` (RVT) and ``*_ASAP7_75t_L`` (LVT) cells. The kit's cell abstracts give the areas
and its TT Liberty the leakage, each cell's leakage_power without a state condition, in the
library's unit of 1 pW.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - Cell
     - Threshold
     - In a cluster
     - Area each (µm²)
     - Leakage each at TT (pW)
   * - NAND2x1
     - RVT
     - 2
     - 0.0875
     - 91.2
   * - NOR2x1
     - RVT
     - 2
     - 0.0875
     - 82.1
   * - INVx1
     - RVT
     - 2
     - 0.0437
     - 51.2
   * - BUFx2
     - RVT
     - 1
     - 0.0729
     - 136.4
   * - AND2x2
     - RVT
     - 1
     - 0.0875
     - 149.8
   * - OR2x2
     - RVT
     - 1
     - 0.0875
     - 150.2
   * - AOI22x1
     - RVT
     - 1
     - 0.1458
     - 176.3
   * - OAI22x1
     - RVT
     - 1
     - 0.1458
     - 175.9
   * - XOR2x1
     - RVT
     - 1
     - 0.1750
     - 232.1
   * - NAND2x2
     - LVT
     - 1
     - 0.1458
     - 1,705.1
   * - NOR2x2
     - LVT
     - 1
     - 0.1458
     - 1,613.5
   * - INVx2
     - LVT
     - 1
     - 0.0583
     - 1,006.2
   * - SDFHx1 (scan flip-flop)
     - RVT
     - 1
     - 0.3645
     - 270.6
   * - TIELOx1, TIEHIx1
     - RVT
     - 1 each
     - 0.0437
     - 1.7, 0.9

The LVT gates at x2 drive serve a change on a path with little slack. Each unit instance gets one
cluster for about every 600 of its instances, and at least one. The block has 27 unit instances:
the ingress, replay queue, reorder buffer and egress of each lane, the eight banks, the scheduler,
the read crossbar and the configuration unit. On e02's 60,752 cells that belong to a unit this
gives 102 clusters.

A unit instance's clusters go into free sites among its own cells, spread over the area those cells
cover. The netlist is flat, so each unit's cells are found by query, from its register names and
their connectivity. Every standard cell must lie within 25 µm of a cluster, and clusters are added
where one does not. On e02 the reach added 18, for 120 clusters, 1,920 spares and 240 ties (3.4%
of e02's 63,638 instances), and the farthest cell lies 23.3 µm from a cluster. Every spare input is tied to its cluster's tie-low cell, and the outputs are
left open. Each spare flip-flop's clock pin is tied low as well, so the clock tree gains no sink.

Spares and ties are marked dont_touch and named ``spare_<unit>_<k>_<role>``, with the unit
instance, the cluster's number k within it and the cell's role in the cluster. They are left out of
the scan chains and of timing repair. Sign-off counts an added flip-flop as a change to the frozen
clock tree even with its clock tied, so e03's ``[frozen]`` table excepts the spare flip-flops, with
the reason. The insertion removes fill only where a cluster goes and moves
or removes no start cell. The tie nets are routed with the wiring of every other net held, and the
fill and the GDS are then made again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - One cluster
     - 120 clusters
   * - Cells
     - 18
     - 2,160
   * - Area
     - 1.954 µm² (134 sites)
     - 234.5 µm²
   * - Leakage at TT
     - 6.07 nW
     - 0.728 µW

The three LVT gates draw 4.32 nW of a cluster's 6.07 nW. The core is 306.018 × 203.04 µm
(62,134 µm²), and e02 fills 54.89% of it, fill cells aside, which leaves 28,029 µm² free. The
clusters take 0.84% of that free area and raise the utilization by 0.38 points, to about 55.27%.
Sign-off's power run of e03 (run spr1) gives the cell area as 234.4 µm² more than e02's, and the
spares 5.30 µW of leakage in its power corner, 0.91% of the 580.5 µW that e03's standard cells
leak there.

The floorplan check gains rules for the spares: the mix of each cluster, the clusters of each unit
instance, every spare input tied, no spare in a scan chain and the 25 µm distance. The scan shift
and capture checks and the chain rule leave the ``spare_*`` cells out and report how many they
left out.

Testbench
~~~~~~~~~

The release 1.0 bench puts the lane number in metadata bits 33:32 (descriptor bits 62:61), so lanes
2 and 3 would carry only routed copies and lanes 0 and 1 none. The revision 1.2 bench moves the lane
tag out of bit 62 (to metadata bits 32:31, descriptor bits 61:60), and a new run (``+test=routed``)
sets and clears bit 62 at random on every lane. Two faults are planted, one lane exempt from source
suppression regardless of the flag and lanes 1 to 3 ignoring it, and the routed run must catch each.
Sign-off allows twelve bench runs, so one run holds the two block mask tests in turn
(``+test=block +then=block_order``).


Scan and hold recovery
----------------------

Layout p01 is an ECO on m01 that restitches the scan links that need hold delay and removes the hold
buffers that no link needs any longer. It is an area recovery first. The function, the revision 1.2
RTL, the clock tree, the macros, the pins, the power grid and the spare cells are those of m01, and
the grade g03 is not changed. The layout p01 is not the earlier placement run of the same name.

Hold buffers on the scan links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

m01 carries 3,973 hold buffers, and the hold census finds 2,138 of them on scan SI pins. The chains
were stitched in slices from west to east after the first global placement, before the clock tree
existed (see `Test`_). Two flops that follow each other in a chain therefore often hang on clock
branches that part near the trunk. At FF the 5% OCV on the clock path that they do not share, the
8 ps hold uncertainty and the repair's margin then ask for delay on the link between them. A link
whose flops hang on one leaf has about 20 ps of hold slack of its own at FF.

A link runs from a flop's QN output, through any buffers, to the SI pin of the next flop or to the
chain's scan-out gate. The table splits m01's 14,620 links by the clock path that their two flops
share. A hold buffer counts here only where it serves that link alone.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Flops share their clock down to
     - Links without hold buffers
     - Links with hold buffers
   * - the same leaf
     - 6,002
     - 0
   * - the leaf's parent
     - 1,845
     - 0
   * - a branch above the parent
     - 4,725
     - 2,032
   * - (link from a chain's last flop to its scan-out gate)
     - 16
     - 0

Every hold buffer that serves a single link therefore sits on a link whose flops part above the
leaf's parent. The 2,032 buffered links carry 2,091 hold buffers of their own. Timed in shift at FF
as sign-off times it, a link of m01 without hold buffers keeps at least 13 ps of hold slack at any
skew. Its slack is about 27 ps at zero skew (median) and falls by about 1 ps for each ps of skew.
Skew here is the late clock arrival at the capture less the early arrival at the launch, less the
reconvergence credit of their shared path. Most buffered links have 8 to 18 ps of skew. Their
buffers were placed by the clock tree stage's repair with a 10 ps margin on placement estimates, and
nothing took them out after routing.

Restitch rule
~~~~~~~~~~~~~

A link's slack without its buffers is its SI hold slack at FF in shift less the delay of its hold
buffers, which is the early arrival at the last buffer's output less the early arrival at the
launch's QN, both at FF. A link needs delay where that slack is under 6 ps, which is the base
flow's hold margin of 5 ps on extracted wires plus a guard of 1 ps. The guard is kept because the
plan derives the slack from arrivals instead of timing the link without its buffers. That
derivation errs on the safe side. On the attempt p01a, built with a guard of 3 ps, 99% of m01's
2,032 buffered links read at least 0.4 ps more than the plan's figure, with a median of 2.1 ps more
(record Scan and hold recovery (p01), section Attempt p01a). On m01, 274 of the 2,032 buffered
links need delay.

``scripts/restitch_plan`` treats the links of each chain as follows:

- A buffered link that does not need delay keeps its two flops and loses its hold buffers.
- A link that needs delay is mended by a move. The segment that the link enters, up to 40 flops
  long and ending at a flop whose outgoing link may change, is taken out and inserted into a link
  whose launch lies in the same 15 µm grid square as the segment's first flop or in one of the eight
  around it. The flop before the segment then links to the flop after it.
- Each of the three links that a move makes must join flops that share the clock down to a leaf or
  the leaf's parent, with no exception, and no such hop may be longer than 50 µm, so no new link
  needs a repeater.
- A new link counts as needing delay where its predicted slack is under 6 ps. The predicted slack
  is the launch's room (the slack without buffers of its old link plus that link's skew) less the
  new link's skew.
- A move is taken only when it leaves fewer links in the chain that need delay. Among such moves the
  plan takes the one that mends most, then the one that changes fewest QN nets, then the one that
  adds least wire, in up to four passes over the chain.
- A link that needs delay and finds no move keeps its hold buffers.

Some links and flops are held as they are.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Held
     - Reason
   * - The first and the last flop of each chain, and the links into and out of the last flop
     - The clock script balances the chain ends as port registers, and each scan-out gate is a start
       cell beside its chain's last flop. A new end would be an unbalanced port register, and a link
       into a padded old end needs delay even within one leaf.
   * - The QN nets of the flops that launch within 60 ps of the worst setup slack at SS in func
     - Every SI pin hangs on a functional QN net, and rerouting it moves the paths that the flop
       launches. On m01 these are 34 flops, within 60 ps of 39.4 ps.
   * - The link from a synchronizer's first stage to its second
     - The second stage follows the first in its chain (see `Test`_).
   * - A link whose buffer also drives other loads
     - The buffer cannot be removed. m01 has 12 such buffered links.
   * - The flops of each chain
     - Each chain keeps its own flops, so the chains keep m01's lengths of 913 to 915 and their
       balance. A chain made only of reorder-buffer entries would end far from its scan-out gate.
   * - The spare flops
     - They stay off the chains.

Flow
~~~~

``make recover-eco`` builds p01 from m01's database in these steps:

#. m01 is timed as sign-off times it (``make eco-sta``), and ``flow/clock_arrivals.tcl`` writes the
   arrivals at FF of every clock pin, clock cell and buffer output and of every scan flop's QN, on
   the same extraction.
#. ``scripts/restitch_plan`` (``make recover-plan``) reads m01's DEF, the launch slacks at SS, the SI
   hold slacks at FF and the arrivals. It writes the patch, the list of changed nets and a table of
   every link.
#. ``flow/recover_eco.tcl`` takes each changed link apart, removes its hold buffers with their nets
   and joins each SI pin to the QN net of its new launch. It stops on an open SI pin and on a start
   cell that moved or changed master.
#. The changed nets are routed on M2 to M7 with the wiring of every other net held. The 12 nets of
   the metal-only change that still have wiring above M4 are routed whole, which removes their loops
   at the kept V4 vias.
#. The restitched layout is extracted and timed as sign-off times it, setup at SS included.
#. ``flow/recover_hold.tcl`` judges hold at FF on those extracted wires, with scan_en and test_mode
   free so that both clocks reach every register. Each SI pin under the 5 ps margin takes a hold
   buffer of its own (BUFx2, ``RECOVER_HOLD_CELL``), and the layout is timed again, up to three
   rounds. The router's hold repair runs only for other endpoints under the margin, because it also
   pads endpoints that already meet the margin. New buffers go into the sites of the removed
   buffers, with every start cell locked. The freed sites are then filled, the new buffers' nets are
   routed with every other net held, and the layout is finished. In p01 no endpoint fell under the
   margin, so nothing was added.

p01 is not a metal-only change. The removed buffers and the new fill change the base layers, and
the rerouted nets change M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - In p01
   * - Cells other than the removed hold buffers (masters, places and orientations)
     - as in m01
   * - Fill cells
     - as in m01, with new fill in the sites of the removed buffers
   * - Clock nets, power grid, macros, ports and pins
     - as in m01
   * - Spare cells
     - as in m01
   * - Signal wiring
     - as in m01, except the changed nets, which are routed again on M2 to M7

p01 is judged by its own sign-off configuration (``signoff/epf_recover.toml``, name epf-recover) on
the revision 1.2 copy, its bench and its netlist. The ``[frozen]`` table takes m01's DEF as the start
and keeps its ports, pins, pin order, outline and clock tree. The rebuilt views are the abstract, the
three timing models and the scan chain order. A planted fault hangs the SI pin of the kept link
that needs most delay directly on its launch's QN net, without its buffer, and sign-off's hold check
must fail on it. ``make recover-own-checks`` runs m01's own checks on p01, with the hold census
beside m01's, the proof against the revision 1.2 RTL (``make recover-equivalence``) and the
comparison of the held wiring with the placed copy (``make recover-compare``).

Targets of the recovery
~~~~~~~~~~~~~~~~~~~~~~~

The limits below hold for p01, besides the locked limits that every 1.125 GHz layout meets. The
results are given in the record Scan and hold recovery (p01), section p01 against m01.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Target
     - Limit
     - Judged by
   * - Hold buffers on scan SI pins
     - at most 300 (m01: 2,138)
     - hold census beside m01's
   * - Hold buffers in all
     - at most 2,300 (m01: 3,973)
     - hold census beside m01's
   * - Standard-cell area
     - m01's 10,351.2 µm² less the area of the removed buffers, plus that of any added cell
     - sign-off power
   * - Power at the virus workload, SS
     - not above m01's 99.51 mW (run met1)
     - sign-off power and goals
   * - Start cells moved
     - none
     - sign-off goals, ``make recover-compare``
   * - Clock insertion, skew and port registers
     - equal to m01's (the clock nets are held)
     - project clock report
   * - Scan
     - shift and capture of all 16 chains pass
     - ``make scan-sim-final``
   * - Static IR drop at virus power
     - at most 1.6% per rail, the goal of the drop ECO e01
     - sign-off ir and goals

The SI limit follows from the 274 links that need delay. Left unmended they would keep about 280
buffers (m01 has 2,091 on 2,032 links), and the census counts 47 more SI buffers than the plan does
(2,138 against 2,091), since it also counts buffers that serve other loads. A limit of 300 therefore
requires the moves to mend at least about 30 of those links. The total keeps the other classes at
m01's figures: 3,973 less the 2,138 SI buffers, plus the 300 that may stay, gives 2,135. The other
165 up to 2,300 are a reserve for the buffers that the hold repair may add on the extracted wires.

Power is measured, not promised. Each removed buffer switches with the QN net of its link's launch,
and in the virus workload a reorder-buffer entry is written once in 16 cycles while the RMW
registers, masks and replay queues stay idle. The removal is expected to save about 0.1 to 0.3 mW.
The saving is set against the removed buffers' share of m01's per-instance power, which is 0.158 mW
in m01's sign-off power run met_power. The case against a target of 99.0 mW is row R34 of the
design review (Kempten-EPF design review, Scan and hold recovery review).


Column derivative
-----------------

In some switches the stages of an egress pipe stand in a column. The replication engine then lies
south of this block and the egress queue manager north of it, and the pipe's clock spine ends at
the block's southwest corner. The column derivative is a layout of revision 1.2 for that slot. It
has the function, ports (names, widths and directions), clocks, modes, port budgets and locked
limits of p01 and keeps p01's die area goal, but its outline is about 2:3 with the long side
north-south, and the lane inputs enter on the south edge and the lane outputs leave on the north
edge. It is a new layout from the revision 1.2 netlist, not an ECO, and the RTL is not changed.
p01, the grade and the earlier layouts are not changed by it.

A standard-cell layout cannot be given a quarter turn, because the rows, the routing directions
and the macros' M4 pins keep their orientation, and a mirror of p01 keeps the lanes on the west and
east edges. The floorplan, pins, grid and clock tree are therefore designed again. The
derivative's layouts are named c01 onwards and its floorplan trials c01a to c01g (record Column
derivative, ``runs/column.rst``). They are not the clock tree trials c01 to c05 of
``runs/clock_tree.rst``.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The short side keeps p01's 207.36 µm, so the core is 203.04 µm wide, which is 3,760 sites of
0.054 µm, and lies 2.16 µm inside the die on each side as in p01. The die area goal of at most
64,352 µm² then allows a die 310.34 µm high and a core of at most 306.02 µm. Rounded down to whole
row pairs of 0.54 µm, the core is 566 pairs (1,132 rows) or 305.64 µm high. The floorplan takes
the core from ``flow/column/config.mk`` (COLUMN_CORE_WIDTH, COLUMN_CORE_HEIGHT), and each
flip-flop counts at the area of its scan flip-flop, as in p01.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells, flip-flops as scan flip-flops
     - 8,926 µm²
   * - Tap cells
     - 220 µm²
   * - Macros
     - 23,748 µm²
   * - Spare cells
     - 205.2 µm² in the plan of c01d
   * - Core
     - 203.04 × 305.64 µm, 62,057 µm²
   * - Die
     - 207.36 × 309.96 µm, 64,273 µm², aspect 0.669
   * - Utilization at floorplan
     - 53.01% without the spares, 53.34% with c01d's spares
   * - Utilization of the final layout
     - 55.49% (c02, col2)

The utilization must lie in the band of 52.5% to 56% with the spare cells counted.

Pin plan
~~~~~~~~

The lane pins stand on M5, whose tracks run north-south and end at the south and north edges.
Each lane takes a quarter of the core's width (50.76 µm), and within a quarter the pins are spread
evenly in the order given below. The south edge carries 264 pins and the north edge 520, the
counts that p01 has on its west and east edges, on the same 207.36 µm.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 52

   * - Edge
     - Ports
     - Layer
     - Order
   * - South
     - in_valid, in_desc and in_ready of lanes 0 to 3 (264 pins)
     - M5
     - lanes 0 to 3 from west to east, each lane as in_valid, in_desc from bit 0 up, in_ready,
       about 0.77 µm apart
   * - North
     - out_valid, out_ready and out_data of lanes 0 to 3 (520 pins)
     - M5
     - lanes 0 to 3 from west to east, each lane as out_valid, out_ready, out_data from bit 0 up,
       about 0.39 µm apart
   * - West
     - clk and scan_clk
     - M4
     - clk 4.1 µm above the southwest corner, scan_clk 1 µm above it
   * - West
     - test_mode, rst_n and scan_en
     - M4
     - in that order, from 3 µm above clk, 2 µm apart
   * - West
     - scan_in and scan_out of chains 0 to 15 (32 pins)
     - M4
     - chains from south to north, each chain's two ports 1 µm apart, spread over the parts of
       the edge that no macro covers: chains 0 and 1 below bank 5, 2 to 8 beside the central
       channel and 9 to 15 above table 0

The derivative's floorplan check (``make column-check-floorplan``) requires clk within 5 µm of the
southwest corner, every lane pin on its edge and in its lane's quarter, and the chains' ports in
order from south to north. Hold at the ports is checked with zero minimum port delay, as in p01.

Regions and placement
~~~~~~~~~~~~~~~~~~~~~

::

   north: out lanes 0 to 3 from west to east
   +------------------------------------------------------------------+
   |           output registers and skid buffers by lane              |
   | [SH0]            [SH1]                      [SH2]          [SH3] |
   +-------------------------+------------+---------------------------+
   | [B1 MY]  ch  [B0 R0]    |            |    [B3 MY]  ch  [B2 R0]   |
   |------------ central channel: crossbar and slot registers --------|
   | [B5 R180] ch [B4 MX]    |   column   |    [B7 R180] ch [B6 MX]   |
   +-------------------------+------------+---------------------------+
   | ingress units and replay queues, fenced by lane quarter          |
   +------------------------------------------------------------------+
   clk at the southwest corner
   south: in lanes 0 to 3 from west to east

The banks keep p01's arrangement, two rows of four upright banks in facing pairs, with every bank's
read data facing the central channel. The pairs stand flush with the core's west and east edges.
Each pair channel (ch in the sketch) is 17.50 µm wide and holds its pair's request registers, half
select, reduction and RMW logic. The central column between the two pairs is 35.04 µm wide (x 86.16
to 121.20 µm). Each lane's split-horizon table stands just above the north row, at y 229.5 µm, in
its lane's quarter of the north region. Lanes 0 and 1 put their tables at the west end of their
quarters and lanes 2 and 3 at the east end.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Row
     - Macros, west to east
     - Orientation
   * - North
     - B1, B0, B3, B2
     - MY, R0, MY, R0
   * - South
     - B5, B4, B7, B6
     - R180, MX, R180, MX
   * - Tables
     - SH0, SH1, SH2, SH3
     - MY, MY, R0, R0

The bank rows and the central channel take 84 + 35.07 + 84 = 203.07 µm of the core's height, which
leaves 102.57 µm for the regions south and north of them. Their heights follow from the cells that
were planned for them.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Region
     - Height (y)
     - Planned cells and derivation
   * - North
     - 80.43 µm (227.37 to 307.80)
     - the reorder buffers' 8,192 data flip-flops and the 2,048 retire, output and skid
       flip-flops with their selects, about 5,900 µm², which fill about 41% of its rows once the
       tables and their halos are taken out
   * - Central channel
     - 35.07 µm (108.30 to 143.37)
     - the crossbar and slot registers, as in p01
   * - South
     - 22.14 µm (2.16 to 24.30)
     - the ingress units, replay queues, scheduler and configuration unit, about 1,300
       flip-flops, in 41 row pairs. A fence band of 17.9 µm lies between a 3.24 µm port strip
       along the south edge and the south row's 1 µm halo

The placement trials changed what the north region holds (``runs/column.rst``, section Floorplan
trials). Every floorplan that fenced the reorder buffers into the north region overfilled the
routes around the north row, whether the crossbar stood in the central channel or north of the
north row, and a configuration unit fenced into the southwest corner missed setup by 198 ps on its
paths to lane 3's egress unit. In the floorplan that was taken (c01d), only each lane's ingress
unit and replay queue are fenced, into the lane's quarter of the south region. The placer puts the
reorder buffers, the egress units and the configuration unit around the crossbar, in the central
channel, the central column and the pair channels. The north region holds the output registers,
the skid buffers and the tables, and it is filled far below the 41% that it was sized for.

A fence keeps every other cell out of its area. The lane fences therefore stop 3.24 µm above the
core's south edge, which leaves a strip for the port buffers of the lane inputs, and lane 0's
fence leaves the 10.8 µm at the southwest corner to the clock mux. Without that room the placer
pushed the port buffers and the clock mux about 35 µm away, which cost 41 ps before the trunk. The
fences are lifted once placement is done, before the spare cells go in.

North-row crossing
~~~~~~~~~~~~~~~~~~

With the reorder buffers in the north region, the lane results leave the central channel through
the central column and cross the north row. The crossing carries about 800 wires, the eight 64-bit
slots and the 256 descriptor bits that the reorder buffers take from the south region. Over a bank
only M5 to M7 are free, because the macros' obstructions reach M4, while the central column alone
offers about 1,100 free M5 and M7 tracks once the core straps are counted. The count fits, but the
placed trials did not. In c01a' the repeaters on the crossing stacked up in the north row's
channels, about 10,400 of its 17,831 repeaters in the band of the north row, and the wires fanned
out into the four lane quarters where they left the column at the top of the north row. Global
routing then found 40% of the die over its capacity, up to 1,210% at the central column's
north-east corner. Fences lifted after the timing-driven global placement (c01e) and the crossbar
moved north of the north row (c01g) failed in the same way. In c01d the reorder buffers take the slots where they arrive, and global
routing left 123 gcell edges over the adjusted capacity, all within the router's reserve.

Clock trunk
~~~~~~~~~~~

clk enters on the west edge 4.1 µm above the southwest corner, where the pipe's clock spine ends,
and epf_clock_mux stands in the corner that the fences leave free. The banks leave no room along
the core's west and east edges, so the trunk runs from the mux's root buffer to stages in the
central column. It keeps p01's rule of double width and double spacing on M6 and M7, and its
buffers are placed by script.

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 42

   * - Stage
     - Place
     - Fed from
     - Feeds
   * - Root
     - beside the clock mux at the southwest corner
     - clock mux
     - the lower and channel stages
   * - Lower
     - central column, middle of the south row (y 75 µm)
     - root
     - the register taps of the south region and of the south halves of the west pair, the
       column and the east pair
   * - Channel
     - central column, south edge of the central channel (y 110 µm), clear of the crossbar
     - root
     - the reorder buffers' gate taps, the upper stage and the north stage
   * - Upper
     - central column, middle of the north row (y 177 µm)
     - channel
     - the register taps of the north halves of the west pair, the column and the east pair
   * - North
     - central column, 12 µm above the north row (y 239 µm)
     - channel
     - a register tap in each lane's quarter of the north region (y 268 µm)

The clock gates are cut into groups of at most 16 by lane, so that the 16 entry gates of a lane's
reorder buffer share a gate tap, and the 8 RMW gates hang on gate taps of their bank pairs. The
SRAM clock pins are taken off the tree and fed about 50 ps ahead of the register leaves as in p01,
the banks from the lower and upper stages and the tables from the north stage.

The root lies about 205 µm of Manhattan distance from the channel stage, and the outer taps of the
north region about 440 µm from the clock pin. The core's far corner is about 510 µm from the pin,
as p01's is. The latest registers are the reorder-buffer entries, which in c01d lie up to about
400 µm from the pin (lane 3's entries reach x 171 µm and y 229 µm). p01's trunk costs about 0.39 ps a µm at
SS, and its latest register, an entry of lane 3's reorder buffer, arrives at 345.2 ps (run rec1),
4.8 ps inside the limit of 350 ps. The derivative's trunk to the reorder buffers is shorter, but
their entries are not kept together. An entry's registers spread over a median of 210 µm against
p01's 101 µm, and the tree from a gate to its latest register takes 100.9 ps against p01's 78.4 ps
(trial A). The gated branches of the reorder buffers therefore end latest, and their gate taps hang
on the channel stage, one stage from the root. In the clock trials the routed ECO's mean arrival
at SS came to 348.8 to 360.5 ps, against p01's mean of 333.5 ps (``runs/column.rst``, section
Clock trials). c02 takes trial E's plan, and its latest register arrives at 364.9 ps at SS, with a
mean of 350.5 ps (col2), so the insertion limit is missed by 14.9 ps. The latest registers are the
reorder-buffer entries and lane 1's out_data registers.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The bumps lie on p01's grid at (25 + 50i, 25 + 50j) µm from the die's lower-left corner, VDD where
i + j is even, each with a 16 µm pad. The 207.36 × 309.96 µm die holds i = 0 to 3 and j = 0 to 5,
which is 24 bumps, 12 a rail. The straps are those of `Grid`_, so the M9 straps, with both rails'
straps under every pad, now run along the die's long side.

The released configurations share ``signoff/power_sources.toml``, whose feed points follow p01's
die. The derivative therefore has a feed-point file of its own,
``signoff/epf_column_power_sources.toml``, which only its sign-off configuration reads. ``make
column-power-sources`` writes it from the drop estimate of the derivative's placement, and you must
write it again whenever the outline changes. It holds 150 points on VDD and 165 on VSS. The drop
estimate at placement of c01d reads 1.17% on VDD and 1.25% on VSS, within the 2.0% that `Budget`_
allows before freeze. After routing, the base drop ECO runs on the derivative's own hot spots,
with timing closed on the same database, and its goal is 1.6% per rail at virus power. On c02 the
routed layout read 1.28% on VDD and 0.98% on VSS, below 90% of the goal, so the stage found no hot
spot and changed nothing. The worst VDD point lies at (155.7, 159.0) µm, near the east pair
channel at the foot of the north row.

Scan stitch
~~~~~~~~~~~

The base flow stitches the chains after the first global placement (see `Test`_). The derivative
skips that step and stitches its 16 chains after the clock tree is built, along the tree's leaves,
so that the two flip-flops of a link share the clock down to a leaf or the leaf's parent wherever
a chain's length allows. This is the rule of `Scan and hold recovery`_, applied from the start.
The flip-flops are dealt into chains from south to north by the height of their parent groups and
leaves, in the order of the scan ports on the west edge. Each chain is then ordered from its
scan_in port to its scan_out port, with the legs to the ports weighted three times, so that it
starts and ends near its ports.

Each chain holds 913 or 914 flip-flops. A synchronizer's second stage follows its first, and the
spare flip-flops stay off the chains. Each chain's last flip-flop drives its scan_out port through
an AND gate with test_mode, as in p01. The chain order is one of the derivative's views.

Spares
~~~~~~

The spare clusters follow e03's rule (see `Spare cells`_). Each unit instance gets one cluster for
about every 600 of its cells, and at least one, and clusters are added where a standard cell or the
place of a signal pin's port buffer lies more than 25 µm from a cluster. The spare gates and ties
go in with the design right after placement, and their tie nets are routed with it. The spare
flip-flops are dont_touch, and a dont_touch flip-flop stops the tree builder, so they are added
only after the clock tree is built. The plan of c01d, made before the port buffers were held in
reach, had 105 clusters of 18 cells, which is 1,890 cells and 205.2 µm². c02's plan adds clusters
wherever a cell or a pin's buffer lies more than 23 µm from a cluster
(``scripts/spare_plan --pins --reach=23``, COLUMN_SPARE_REACH in ``flow/column/config.mk``), so
that a cell moved by a later stage still lies within 25 µm. It has 118 clusters, with 2,124 spare
gates and ties and 118 spare flip-flops.

Building and sign-off
~~~~~~~~~~~~~~~~~~~~~

``make column`` builds the derivative in ``build/column/flow`` from the revision 1.2 netlist
(``build/metal/synth.v``). The scripts in ``flow/column`` make its floorplan, pins, fences and grid,
its clock plan, its spare cells and its scan stitch. Every other stage runs the base flow's script
with the settings of ``flow/column/config.mk``. The derivative is judged by its own sign-off
configuration (``signoff/epf_column.toml``, name epf-column) on the revision 1.2 copy, its bench
and its netlist. The configuration's ``[frozen]`` table takes p01's DEF as the start and keeps only
its ports. ``make column-signoff`` runs it with the release bars, together with the own checks
(``make column-own-checks``). The views are built into ``build/column/flow/views/ir_eco`` and
committed under ``views/column/`` (see the Kempten-EPF integration notes, Column derivative).

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative must meet the locked limits of every 1.125 GHz layout and the targets below. p01's
figures come from its whole sign-off run rec1 and the own checks on it, and c02's from its whole
sign-off run col2 and the own checks on it.

.. list-table::
   :header-rows: 1
   :widths: 18 24 19 21 18

   * - Target
     - Limit
     - p01
     - c02
     - Judged by
   * - Outline
     - about 2:3 with the long side north-south, die at most 64,352 µm², utilization at floorplan
       52.5% to 56% with the spares
     - 310.338 × 207.36 µm, 64,351.7 µm², 52.96%
     - 207.36 × 309.96 µm, 64,273.3 µm², 55.49% at the final layout
     - ``make column-check-floorplan``, sign-off goals
   * - Pins
     - lane inputs south and lane outputs north, lanes 0 to 3 from west to east, clk within 5 µm
       of the southwest corner
     - lanes on the west and east edges, clk 4.1 µm above the southwest corner
     - lanes on the south and north edges, clk 4.1 µm above the southwest corner
     - ``make column-check-floorplan``
   * - Clock period at SS
     - 889 ps, no negative setup slack
     - +43.2 ps (func)
     - +91.1 ps (func)
     - sign-off slack
   * - Hold at every corner
     - no negative slack
     - +6.5 ps (FF)
     - +11.5 ps (FF)
     - sign-off slack
   * - Clock insertion delay
     - at most 350 ps at SS
     - 345.2 ps latest, 333.5 ps mean
     - 364.9 ps latest, 350.5 ps mean, missed
     - project clock report
   * - Clock skew
     - at most 80 ps
     - 21.7 ps at SS
     - 26.7 ps at SS
     - project clock report
   * - Registers on port paths
     - within 30 ps of the mean
     - 13.2 ps (FF)
     - 16.9 ps (FF)
     - project clock report
   * - Clock-pin slew at TT
     - at most 60 ps
     - 32.8 ps
     - 26.6 ps
     - project clock report
   * - SLVT share
     - at most 25% of instances
     - 3.8%
     - 5.0%
     - project clock report
   * - Static IR drop at virus power
     - 2.4% per rail, and 1.6% after the hot-spot stage
     - VDD 1.55%, VSS 1.36%
     - VDD 1.28%, VSS 0.98%
     - sign-off ir and goals
   * - Static IR drop at 1.25 times virus power
     - 3% per rail
     - VDD 1.94%, VSS 1.70%
     - VDD 1.61%, VSS 1.22%
     - ``make signoff-figures``
   * - Hold buffers on scan SI pins
     - at most 300
     - 191
     - 186
     - hold census beside p01's
   * - Hold buffers in all
     - at most 2,300
     - 2,026
     - 2,503, missed
     - hold census beside p01's
   * - Spare cells
     - every standard cell within 25 µm of a cluster
     - m01's clusters, farthest cell 23.5 µm (met1)
     - 118 clusters, rebuffer2170 27.2 µm away, missed
     - floorplan check with the spare rules
   * - Scan
     - shift and capture of all 16 chains pass
     - 913 to 915 flops, 14,620 captures predicted
     - 913 to 914 flops, 14,620 captures predicted, pass
     - ``make scan-sim-final``
   * - Power at the virus workload, SS
     - recorded beside p01's
     - 99.36 mW
     - 101.10 mW
     - sign-off power
   * - Throughput
     - at least 3.5 copies a cycle
     - 3.987
     - 3.987
     - sign-off goals
   * - Latency
     - at most 8 cycles
     - 7
     - 7
     - +test=latency, sign-off goals
   * - Cells
     - at most 100,000 synthesized
     - 51,229
     - 51,229
     - sign-off size
   * - Routing
     - no overflow, no violation
     - none
     - none
     - sign-off routing

The case for each rule of the derivative that differs from p01's is given in the design review
(Kempten-EPF design review, Column derivative review).


Function
--------

For each copy the block computes an egress bitmap from the VLAN entry's membership and spanning-tree
states, the split-horizon entry of the copy's group, the isolation mask of its group, its source
port and routed flag and the block mask, and an untagged bitmap from the entry's untagged field and
the egress bitmap. The formula, the formats and the VLAN entry layout are given in
``doc/interface.rst``. The tables are held as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Table
     - Size
     - Storage
   * - VLAN
     - 4,096 entries of 128 bits
     - eight banks, one fakeram7_256x256 each, two entries a row
   * - Split horizon
     - 256 groups of 32 bits
     - one fakeram7_256x32 per lane, the four written together
   * - Isolation
     - 16 groups of 32 bits
     - flip-flops in epf_config, reset to all ones
   * - Block mask
     - one entry of 32 bits
     - flip-flops in epf_config, reset to zero

Configuration packets arrive on lane 0 and are answered on output lane 0, one at a time. The banks
have no write mask, so a VLAN write is a read-modify-write (RMW) of the 256-bit row. The read and the
merge are done in the bank's channel, and no 256-bit write bus crosses the block. Both RMW accesses go
through the bank's arbiter above all lookups. The arbiter withholds lookups at the two edges that
grant the RMW's read and write, so no lookup meets the RMW in an SRAM cycle. A lookup granted at the
edge between them reads the old row.

Split-horizon, isolation and block writes take effect when the packet retires at lane 0. Lanes 1 to
3 retire nothing at that edge, for any of these tables, since a split-horizon write uses the single
port of all four tables there. Each copy of these lanes therefore retires wholly before or wholly
after the write.

The answer of a VLAN write is held until lanes 1 to 3 have retired the copies that their reorder
buffers held when the row write was done. Each of these lanes has an answer-hold counter. At the
edge at which the SRAM samples the row write, it is loaded with the lane's registered reorder-buffer
count, less one if the lane retires at that edge. It then counts down at each retire of the lane
until it reaches zero. The answer can retire at the first edge before which all three counters are
zero, one edge after the last counted copy retires. A second VLAN write reloads the counters, which
covers what the first still waits for, since each lane retires in order. A split-horizon, isolation
or block write that lane 0 accepts after the VLAN write retires behind the held answer. No copy of
lanes 1 to 3 that read the old VLAN entry therefore meets the newer split-horizon, isolation or
block value, whether or not software waits for the answer.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Unit
     - Module
     - Copies
     - Contents
   * - Ingress
     - epf_ingress
     - 4
     - input register, in_ready, reorder-buffer credit
   * - Scheduler
     - epf_scheduler
     - 1
     - request crossbar and eight bank arbiters
   * - Replay queue
     - epf_replay_queue
     - 4
     - four entries a lane
   * - Bank
     - epf_bank
     - 8
     - request register, epf_vlan_ram, half select, spanning-tree reduction, gated RMW register and
       merge
   * - Read crossbar
     - epf_read_crossbar
     - 1
     - eight slots (four lanes, two completion ports each), each an 8:1 select of 64 bits
   * - Reorder buffer
     - epf_reorder_buffer
     - 4
     - ROB_DEPTH entries of 128 gated data bits, a done flag each, two completion ports
   * - Egress
     - epf_egress
     - 4
     - retire, epf_sh_ram, isolation, source suppression, block mask, output register and skid
       buffer
   * - Configuration
     - epf_config
     - 1
     - decode, RMW sequence, isolation masks, block mask, answers, answer-hold counters
   * - Wrappers
     - epf_vlan_ram, epf_sh_ram, epf_clock_gate, epf_clock_mux, epf_sync
     -
     - SRAMs, ICG, scan clock select, two-flop synchronizer

SRAMs, clock gates and synchronizers are instantiated only through their wrappers. The kit has no
clock multiplexer cell, so epf_clock_mux holds a plain behavioural select, which synthesis maps to
ordinary gates. test_mode is static and changes only in reset, so the select cannot glitch in
operation.

The bank reduces its 128-bit entry to 64 bits beside the SRAM (membership AND forwarding, and the
untagged entry). The read crossbar therefore carries 512 read-data bits across the middle of the
block each cycle instead of 1,024. Configuration reads take the raw 32-bit field from the RMW
register over a separate narrow path.


Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Stage
     - Work
   * - E0
     - Accept
     - in_valid and in_ready sampled, descriptor into the input register
   * - E1
     - Schedule
     - bank decode, arbitration, grant into the bank's request register, loser into its replay
       queue, reorder-buffer entry allocated and descriptor written into it
   * - E2
     - Address
     - the request register drives the SRAM, which samples at E2
   * - E3
     - Read
     - SRAM data, half select and reduction beside the bank, read crossbar, slot register
   * - E4
     - Complete
     - slot register written into the reorder-buffer entry, done flag set
   * - E5
     - Retire
     - the head entry leaves in order while the lane's skid buffer is empty, and the
       split-horizon SRAM samples the copy's group
   * - E6
     - Output
     - split-horizon AND, isolation, source suppression, block mask, output register or skid
       buffer
   * - E7
     -
     - the egress queue manager samples out_data

A copy accepted at E0 is taken by the next stage at E7, so the latency without contention is seven
cycles against the limit of eight. The spare cycle is kept for a repeater stage on the read
crossbar. The lookup path carries only the VLAN ID, the groups, the source port and a tag. The
descriptor waits in the reorder buffer from E1 to E5, so a repeater on that transfer costs no
latency.

The output stage of a lane is the output register and a two-entry skid buffer. out_ready drives only
the output stage's flip-flop enables. Retire pops the reorder buffer only while the skid buffer is
empty, judged from registered state, so the copy in flight finds room and a stream of one copy a
cycle is not throttled while out_ready is high. The split-horizon word is captured at E6 and is not
held on the SRAM's output.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet waits in lane 0's input register, with in_ready[0] low, until every older
lane-0 copy has completed its lookup. It starts (edge S0) once lane 0's replay queue is empty and
lane 0 had no grant at either of the two edges before. The packet counts for reorder-buffer credit
while it waits, and is allocated its lane-0 entry when it is released (edge R). in_ready[0] can be
loaded high again at R, so younger lane-0 copies are accepted only after the packet's work is done,
which for a VLAN write is the row write.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Edge
     - Opcodes 2 to 7
     - VLAN write and read (opcodes 0 and 1)
   * - S0
     - start
     - start
   * - S0 + 1
     - release (R)
     - RMW read granted
   * - S0 + 2
     -
     - the SRAM reads the row
   * - S0 + 3
     -
     - RMW register captures the row, row write granted (opcode 0 only)
   * - S0 + 4
     -
     - the SRAM samples the write, release (R), answer-hold counters loaded (opcode 0), read value
       taken from the RMW register (opcode 1)
   * - R + 1
     - answer value into lane 0's read-crossbar slot
     - the same
   * - R + 5
     - earliest transfer of the answer on output lane 0
     - the same

The answer then retires from lane 0's reorder buffer like a lookup result. A write answers with the
data written. A split-horizon read reads lane 0's table at retire, and an isolation or block read
takes the mask at E6. In release 1.0 opcodes 6 and 7 answer 0. The resulting edges at the ports of
an idle block are given in ``doc/interface.rst``.


Arbitration and throughput
--------------------------

Each lane offers up to two requests a cycle, its new copy from the input register and the head of
its replay queue. Each bank's arbiter grants one request a cycle. RMW accesses win over lookups,
replay heads win over new copies, and the priority among lanes rotates by one each cycle, so a
replay head waits at most three cycles for its bank outside RMW cycles. Lane 0 leads at edge a + 5
(see Reset), the first edge that can grant a copy, and the lead moves from lane i to lane i + 1, and
from lane 3 to lane 0, at each edge whatever the traffic. A new copy that loses is pushed into its
lane's replay queue at E1, in the cycle of the grant. Each lane has two completion ports into its
reorder buffer, one for the new copy and one for the replay head.

in_ready is a flip-flop, so a copy accepted at one edge is scheduled, and pushed if it loses, at the
next. The value loaded at an edge therefore leaves room for two copies. With q the replay entries and
r the allocated reorder-buffer entries after the edge, and b = 1 when the input register then holds a
copy (else 0), in_ready[i] is loaded high when all of these hold:

- q + b + 1 ≤ 4,
- r + b + 1 ≤ ROB_DEPTH,
- on lane 0, no configuration packet is waiting or working,
- the block is out of reset.

A losing copy then always finds room in its replay queue. The first figure below is the expected
number of distinct banks among four requests. The others come from the arbitration cycle model
(``model/epf_arbitration_tb.sv``), which runs the reference model's arbiter with the registered ready,
all lanes full and banks drawn uniformly, over 20,000 cycles at a reorder-buffer depth of 32.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Replay entries
     - Copies a cycle
   * - Distinct banks among four single requests, 8(1 - (7/8)^4)
     - none
     - 3.31
   * - One request per lane, cycle model
     - none
     - 3.264
   * - Replay heads and registered ready, cycle model
     - 2
     - 3.366
   * -
     - 3
     - 3.916
   * -
     - 4
     - 3.989

With four replay entries the cycle model gives 3.990 copies a cycle at each reorder-buffer depth
from 12 to 48 that it runs (in steps of four), so full throughput needs no more than 12 entries.
Four replay entries are used, against the target of 3.5 copies a cycle. The RTL's figure is measured
by +test=workload and given under `Targets`_.


Reorder-buffer depth and size
-----------------------------

ROB_DEPTH is the parameter that moves the size most. Any value from 16 to 48 is accepted, and the
block uses the one whose synthesized cell count is nearest 50,000. Each entry holds 128 data
flip-flops in each of the four lanes, 8,192 flip-flops in all at 16 entries. Trial syntheses of one
RTL at depths 16 to 32 (``runs/synth_depth.rst``) show that an entry costs about 1,550 cells over the
four lanes with its write and read selects, not the 1,000 first estimated. The smallest accepted depth
is therefore already the nearest, and ROB_DEPTH is 16, the RTL's default. The throughput target
holds at any accepted depth (see `Arbitration and throughput`_).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Value
     - Source
   * - ROB_DEPTH
     - 16
     - run s16
   * - Synthesized cells at 16 entries, macros included
     - 51,292
     - run s16
   * - Registers and clock gates at 16 entries
     - 14,588 and 72
     - run s16
   * - Synthesized cells at 32 entries
     - 76,039
     - run s32
   * - Placed cells at 16 entries, taps aside
     - 58,690
     - run p07

The layout adds clock, repair and hold buffers, so the laid-out count is reported beside the
synthesized one. At placement, repair has added about 7,400 cells, most of them the scan_en tree
and slew buffers (``runs/place_timing.rst``). The clock tree and hold buffers are still to come.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 10 18 48

   * - Macro
     - Count
     - Size (µm)
     - Pins
   * - fakeram7_256x256
     - 8
     - 33.25 × 84.0
     - M4, one long edge, read data in the 37 µm nearest the lower end
   * - fakeram7_256x32
     - 4
     - 8.36 × 42.0
     - M4, one long edge

The macros' Liberty is typical only, so their timing carries a 10% derate and the figures that rest on
it are estimates. The kit's simulation model ORs a write into the old word and drives its output
unknown after a cycle without a read. The project's models (``model/fakeram7_256x256.sv`` and
``model/fakeram7_256x32.sv``) overwrite the word on a write and leave the output undefined after any
edge without a read, and these are the models named for sign-off. No stage relies on read data holding
across an idle cycle.


Floorplan
---------

Outline
~~~~~~~

The outline was derived from the synthesized netlist and frozen at RTL freeze. The floorplan
script (``flow/floorplan.tcl``) sized the core so that standard cells, tap cells and macros fill
53% of it. Each flip-flop counts at the area of the scan flip-flop that replaces it, so the scan
swap does not move the utilization. The die is a 3:2 rectangle with its long side east-west, and
the core lies 2.16 µm inside it on each side. The core height is rounded to two cell rows and the
width to a site. The frozen figures come from the synthesis of 51,223 cells at ROB_DEPTH 16 (run
r06 of ``runs/runs.csv``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells, flip-flops as scan flip-flops
     - 8,916 µm²
   * - Tap cells
     - 243 µm²
   * - Macros, 8 × 33.25 × 84.0 + 4 × 8.36 × 42.0
     - 23,748 µm²
   * - Core
     - 306.018 × 203.04 µm, 62,134 µm²
   * - Die
     - 310.338 × 207.36 µm, 64,351 µm²
   * - Utilization at floorplan
     - 52.96%
   * - Utilization of the final layout, fill cells aside
     - 54.77% (run r10)

The floorplan takes the frozen core from ``flow/config.mk`` (CORE_WIDTH, CORE_HEIGHT) and no longer
follows the synthesized area. An RTL change after freeze that moves the utilization at floorplan
outside 52.5% to 56% needs a new outline, which the floorplan check reports. The bump map and the
power grid's feed points below are counted from the die's lower-left corner.

Placement
~~~~~~~~~

::

   north
   +------+--------------------------------------+-----------------+
   |      | [B1 MY]ch[B0 R0]    [B3 MY]ch[B2 R0] | lane 3 ROB  SH3 |
   | in   |           north bank row             | lane 2 ROB  SH2 |
   | lanes|------------- central channel --------+ crossbar, slots |
   | sched|  requests east, reduced data east    |                 | out lanes
   | RQs  |           south bank row             | lane 1 ROB  SH1 |
   | cfg  | [B5 R180]ch[B4 MX] [B7 R180]ch[B6 MX]| lane 0 ROB  SH0 |
   +------+--------------------------------------+-----------------+
   clk at the southwest corner

The banks stand upright in two rows of four, flush with the north and south core edges, so the rows
and the central channel fill the core's height (84 + 35 + 84 = 203 µm). They are placed in facing
pairs, and each pair's pins open into a channel (ch in the sketch) of 14 µm that holds the request
registers, half select, reduction and RMW logic of both banks. The two pairs stand 2 µm apart. The
orientations put the read-data pins of each bank next to the central channel. A soft blockage keeps
bulk logic out of the central channel, which carries the requests and the reduced read data and is
left to buffers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Row
     - Banks, west to east
     - Orientation
   * - North
     - B1, B0, B3, B2
     - MY, R0, MY, R0
   * - South
     - B5, B4, B7, B6
     - R180, MX, R180, MX

The west region (40 µm) holds the ingress units, scheduler, replay queues and configuration unit.
The east region (about 103 µm, from the bank rows' east end to the core's east edge) holds the read
crossbar and slot registers at the channel's mouth and the four reorder buffers stacked by lane from
lane 0 in the south. Each lane's split-horizon SRAM stands in the middle of its lane's quarter of
the height, 18 µm from the core's east edge, with its pins facing its reorder buffer. The strip east
of the tables holds the output registers.

Signals route on M2 to M7. Routing crosses the macros on M5 to M7, since their obstructions stop at
M4. M8 and M9 carry power only.

Pins
~~~~

Lane inputs sit on the west edge and lane outputs on the east edge, lanes 0 to 3 from south to north
on both, each lane in its quarter of the core's height. clk is on the west edge 4.1 µm above the
southwest corner, with scan_clk 1 µm above it, and lane 0 starts 5 µm higher to clear them. The side
pins are on M4. The east edge carries 520 pins, about 0.38 µm or eight M4 tracks apart, a little
closer in lane 0, and the west edge carries 266. test_mode, rst_n and scan_en sit on M5 on the south
edge near the clock mux. The scan ports are spread along the parts of the south edge that no bank
covers, in chain order from west to east, with each chain's two ports side by side.


Clocking
--------

clk is the only functional clock. It enters at the southwest corner, where the pipe's clock spine
ends. epf_clock_mux sits at that corner and selects scan_clk when test_mode is 1, and all registers
and SRAM clock pins hang on its output. scan_clk (100 MHz) is asynchronous to clk. Since the select is
ordinary logic, the constraints define both clocks on their ports and set test_mode by case analysis
in each sign-off mode. The flow leaves test_mode free and declares the two clocks logically
exclusive. There scan_en and test_mode are timed on scan_clk from the registers' mean arrival, like
the scan ports, so hold repair adds no buffers on their paths to the scan enables and the
scan-out gates.

This section gives the clock tree's plan and targets; ``runs/clock_tree.rst`` records how the
built tree meets them (run r10: insertion 344.4 ps at the latest register at SS, skew 22.7 ps).

A trunk on M6 and M7, with double width and double spacing, runs from the mux through the west region
and east along the central channel. It has taps with matched delay in the west region, in the central
channel for the bank pairs and in the east region, so no tree below a tap spans more than about a
third of the block. A single tap in the east region would give about 450 ps of insertion at the west
corners. The trunk's buffers are placed by script and spread so that they do not stack in the east
region, where the drop estimate finds the worst drop of both rails.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Target at SS
   * - Insertion delay from the clk pin
     - at most 350 ps
   * - Skew
     - at most 80 ps
   * - Registers on port paths
     - within 30 ps of the mean arrival
   * - SRAM clock pins
     - about 50 ps ahead of the register leaves around them

The SRAM clock pins are kept off the tree builder's macro tree and hung on the register tree. Arriving
early, they meet the macros' 50 ps input hold without about five hold buffers on each of the 2,296
SRAM inputs, and the read path gains the same 50 ps from the request path, which has room.

Each reorder-buffer entry's 128 data bits are clocked through epf_clock_gate, with its test enable on
scan_en, which makes 4 × ROB_DEPTH gates. Eight more gate the banks' 256-bit RMW registers, one a
bank, so the block has 4 × ROB_DEPTH + 8 gates, 72 at 16 entries. The reorder-buffer gates sit at
one depth below the east tap, each gated net is listed for the tree builder, and gated and free
branches are balanced by script before timing repair. The kit records 84 ps of skew for 72
unbalanced gates, more than this block allows. The done flags stay on the free clock.

The clock mux, trunk, taps, clock gates, tree buffers and balancing pads use SLVT cells, which
took the insertion delay at SS from 414.5 to 344.9 ps together with a balancing that aims every
branch at the latest branch less its pads (runs r07 and r08). After routing, the branches are
measured on the extracted wires and rebalanced by pads in up to three rounds.


Power grid and IR drop
----------------------

Bumps
~~~~~

Package bumps lie on a 50 µm grid at (25 + 50i, 25 + 50j) µm from the die's lower-left corner, VDD
where i + j is even and VSS where it is odd, each with a 16 µm pad. The 310.338 × 207.36 µm die holds
i = 0 to 5 and j = 0 to 3, which is 24 bumps, 12 a rail. Along a row or a column a rail's bumps are
100 µm apart. Away from the edges no point is more than 50 µm from a bump of either rail. The die
corners are the farthest points. The table gives their distances and the drop that the estimate at
placement finds there (run p07, ``runs/grid_sizing.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Nearest VDD bump (µm)
     - Nearest VSS bump (µm)
     - VDD drop
     - VSS drop
   * - Southwest (0, 0)
     - 35
     - 79
     - 0.10%
     - 0.35%
   * - Southeast (310.34, 0)
     - 83
     - 43
     - 0.99%
     - 0.40%
   * - Northwest (0, 207.36)
     - 82
     - 41
     - 0.77%
     - 0.73%
   * - Northeast (310.34, 207.36)
     - 48
     - 90
     - 0.61%
     - 1.18%

The distances are those of the frozen outline; the drops are the estimate at placement of run
p07, whose die was 0.05 µm wider.

Grid
~~~~

Each pitch below holds one VDD and one VSS strap. The settings are in ``flow/config.mk``, and
``runs/grid_sizing.rst`` records how the drop estimate chose them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Layer
     - Straps
     - Use
   * - M1, M2
     -
     - rails along the cell rows
   * - M5
     - 0.216 µm at a 5.4 µm pitch, and 0.12 µm at a 1.2 µm pitch over each SRAM
     - core straps, and dense straps that reach the macros' M4 supply pins
   * - M6
     - 0.288 µm at 5.4 µm
     - straps
   * - M7
     - 0.544 µm at 10.8 µm
     - straps
   * - M8
     - 1.6 µm at 6 µm
     - wide straps east-west
   * - M9
     - 1.6 µm at 6 µm
     - wide straps north-south, both rails' straps under every pad

The macro grid has no halo, so the core straps reach the macros' edges and every rail is joined. Each
bump feeds the analysis at points on its rail's M9 straps inside its pad, no more than 4 µm apart.
The drop estimate writes these points for sign-off's power settings (``signoff/power_sources.toml``),
and they must be written again whenever the outline changes.

Budget
~~~~~~

The limit is 3% per rail at 1.25 times power-virus power. Static drop is linear in current, so the
limit at the virus's power is 3% / 1.25 = 2.4%, which is 15.1 mV of 0.63 V. Power and drop are
both taken at SS, like the other targets, because the SRAMs' fixed power draws 11% more current at
0.63 V than at the typical voltage. The drop estimated at placement, with the load spread by region,
must be at most 2.0% (12.6 mV) before the outline is frozen, corners included, and the straps are
widened until it is. That leaves 2.5 mV for routing, the clock tree and the difference between the
estimate and the sign-off analysis.

The SRAM power for the analysis is 6 mW per 256x256 and 1.5 mW per 256x32, each when read every cycle.
Both macros' Liberty charges 1.345 pJ at each clock edge, about 3.0 mW at 1.125 GHz whether the macro
is read or not.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 16 28

   * - Macro
     - Specified
     - Liberty charges
     - Added
     - In the analysis
   * - fakeram7_256x256
     - 6.0 mW
     - 3.0 mW
     - 3.0 mW
     - 6.0 mW, 48 mW for eight
   * - fakeram7_256x32
     - 1.5 mW
     - 3.0 mW
     - none
     - 3.0 mW, 12 mW for four

The 256x32 is left at its Liberty's 3.0 mW, 1.5 mW above its specified power, as a known
conservatism. The virus reads four banks a cycle, so charging all eight banks as if read every cycle
is conservative too. ``make signoff-figures`` takes each 256x256's figure in the sign-off power run
plus the added power, and requires it to lie between the specified power and 1 mW above it. The
1 mW is that check's own bound. It fails a power run that charges the clock pin or the added power
twice, which lands about 3 mW above, and passes the 0.26 to 0.47 mW that leakage and the data pins
add to the clock pin's charge in runs met1 and g03.

The virus load is taken at 130 mW, which is about 2 W/mm², 206 mA a rail and 11 mW a bump. The kit
records 1.3% for 4 mW a bump, so this grid needs wide M8 and M9 straps. The estimate at placement
(``make ir-estimate``) prices every net toggling half the cycles at SS and raises the cells' share so
that the load is at least 130 mW, spread evenly over the cells of each region. The east region draws
about 2.0 W/mm², where the reorder buffers hold half of the cells' load, and both rails' worst points
lie there, beside the split-horizon tables and east of the last column of bumps. That area is cleared
with added straps and vias and by spreading clock buffers, with timing closed on the same database.
The sign-off run of r10 gives 1.35% on VDD and 1.80% on VSS at 98.8 mW of virus power, with the
worst VSS point at the top edge beside bank 1 (``runs/base_closure.rst``, ``runs/ir_hotspots.rst``).
The drop ECO on r10 (``flow/ir_eco.tcl``, run e01) adds an M5 strap there and moves the clock pad
buffers out of it, and its own sign-off reads 1.35% and 1.36% against its goal of 1.6%
(``runs/ir_eco.rst``). ``make signoff-figures`` takes the worst drop per rail, at virus power and
at 1.25 times it, and the drop maps from the run's own voltage files.


Timing budgets
--------------

Setup uncertainty is 27 ps and hold uncertainty 8 ps, with 5% OCV on cells and nets and 10% on the
SRAMs. Port delays count from the mean clock arrival at the port registers, and hold is checked at FF
with zero minimum port delay.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at SS
   * - Lane input to input register
     - 889 - 355 - 27 = 507 ps, less setup and OCV, about 470 ps of pin wire
   * - Schedule stage
     - about 800 ps for request decode, arbitration and the request register
   * - Request register to SRAM
     - up to 250 µm of wire and 55 ps of SRAM setup, in a cycle shortened by the 50 ps early SRAM
       clock
   * - SRAM to slot register
     - 240 ps derated access (218 ps typical), up to 150 µm of wire, half select, reduction and
       the 8:1 select, in a cycle lengthened by the 50 ps early SRAM clock
   * - Output register to lane output
     - 889 - 445 - 27 = 417 ps of clock-to-output and pin wire

The 50 ps SRAM input hold is met at FF by the early SRAM clock. Synthesis may use RVT, LVT and SLVT
cells. SLVT is used only where a path needs it and in the clock tree, and stays at or below 25% of
instances, for the pipe's leakage budget. Run s16 came out 97% RVT, and met the clock by the
synthesis estimate; the final layout of r10 is 3.8% SLVT.


Test
----

All flip-flops are scan flip-flops (SDFH, with a QN output only, so a chain inverts from cell to
cell). The kit's scan flip-flops have no asynchronous reset, so all resets in the block are
synchronous. The flops are cut into sixteen slices of equal count from west to east, and each slice
is stitched as one chain after the first global placement, running north and back south so that it
starts and ends near its ports on the south edge. In run p07 the chains hold 911 to 913 flip-flops
each. Layout p01 reorders flops within a chain where a link needs hold delay, and each chain keeps
its own flops (see `Scan and hold recovery`_). A synchronizer's second stage follows its first stage
in the chain, so no chain ends on a first stage. Each chain's last flop drives its scan_out port
through an AND gate with test_mode, so scan_out is 0 outside test mode and is known after reset, as
the RTL's tied-low port is. scan_en has a separate buffer tree, built by the repair after placement.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Mode
     - test_mode
     - scan_en
     - Clock
     - Timing
   * - func
     - 0
     - 0
     - clk, 889 ps
     - sign-off mode
   * - shift
     - 1
     - 1
     - scan_clk, 10 ns
     - sign-off mode
   * - capture
     - 1
     - 0
     - scan_clk, 10 ns
     - covered by func, whose paths and tree below the mux it shares at a longer period

A scan test captures with test_mode 1 and scan_en 0 on scan_clk, so the clock mux does not switch
between shift and capture. A reset is needed only when test_mode changes. The flow leaves scan_en and
test_mode free, because a clock gate whose test enable is held at 1 passes no edge in the flow's
timer, and the sign-off modes set them by case analysis.


Reset
-----

rst_n passes through epf_sync, two flip-flops on the core clock, to rst_sync. One more flip-flop gives
rst_q, which is fanned out as a tree and resets the block synchronously. in_ready and out_valid are
cleared from rst_sync as well as rst_q, so they fall one edge ahead of the rest of the logic, and
in_ready rises only after rst_q has fallen. With b the first edge that samples rst_n low and a the
first edge that samples it high, the block moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - b + 1
     - rst_sync rises
   * - b + 2
     - in_ready and out_valid are cleared and rst_q rises. A copy can still be accepted at this edge.
   * - b + 3
     - the block is reset, and copies accepted up to b + 2 are dropped
   * - a + 1
     - rst_sync falls
   * - a + 2
     - rst_q falls
   * - a + 3
     - in_ready is loaded high
   * - a + 4
     - earliest acceptance of a copy

The reorder buffer has no valid flags. Its occupancy is the ingress unit's counter, and each entry
has a done flag. The done flags are ungated flip-flops with a synchronous reset, and only the data
bits of an entry sit behind its clock gate, so a reset clears all flags. What a reset does at the
ports is specified in ``doc/interface.rst``.


Protocol models
---------------

The replay, reorder and RMW rules are also checked in protocol models. The models, their sizes, what
they leave out, the decisions made in writing them and the tests made from their counterexamples are
described in ``doc/protocol_models.rst``. You run them with ``make model``.


Verification
------------

The reference model (``model/epf_ref.sv``) is written from this specification. The self-checking
testbench (``tb/epf_tb.sv``) is written from the specification by someone other than the RTL's author.
It checks each output word against the reference model, the order on each lane, the handshakes and
the reset edges given in ``doc/interface.rst``, and the rule across tables given there. Each figure is
printed by one run only. All ten runs pass in sign-off's bench check (``make function-ci``). The
revision 1.1 bench adds the runs +test=block and +test=block_order (see `Revision 1.1`_), and all
twelve pass on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Run
     - Purpose
     - Figure or use
   * - +test=workload
     - all lanes full, VLANs uniform over the banks, out_ready high
     - throughput
   * - +test=latency
     - single copies without contention, and the answer times of configuration packets
     - latency_cycles
   * - +test=virus
     - power virus in under 20,000 cycles, all lanes full, the copies of a cycle on different banks,
       read data toggling each cycle
     - virus_start_ns and virus_end_ns, the window for sign-off power and ir
   * - +test=onebank
     - all lanes on one bank, replay queues and reorder buffers full
     -
   * - +test=backpressure
     - out_ready toggling every cycle and at random
     -
   * - +test=config
     - each opcode, reserved ones included, clearing a written bit and reading it back, bit 63 on
       lanes 1 to 3
     -
   * - +test=ordering
     - configuration against lookups on each lane, the held VLAN-write answer with split-horizon and
       isolation writes behind it
     -
   * - +test=reset
     - reset in mid-traffic with completed entries waiting, an access in the first cycle after
     -
   * - +test=random
     - random traffic and configuration, seeds 1 and 2
     -

Sign-off's coverage check reads 100% of the RTL's lines and 114 of its 115 branches. The branch not
taken is the clock mux's scan_clk select, which the function bench does not use. The mutant check
passes with two survivors, which the design review lists with the reason they survive.

The project's checks run in CI (``make ci``), except ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Check
     - What it does
     - Result
   * - ``make check-floorplan``
     - outline, utilization, bank rows, orientations and channels, read-data pins facing the central
       channel, keep-outs, pin sides and lane order, routing layers, M9 straps under each pad, scan
       chains and the scan_en tree of the placed DEF
     - passes on run p07
   * - ``make check-floorplan-bad``
     - the same check on a copy with bank 5 turned from R180 to R0
     - fails, as it must
   * - ``make check-floorplan-moved``
     - with ``FLOORPLAN_REFERENCE`` set, the comparison of the macros and pin sides with a
       reference DEF, on copies with bank 1 moved by one site and table 2 turned to MX (run in the
       own checks of the grade, not in CI)
     - fails, as it must
   * - ``make ir-estimate``
     - drop per rail at placement at the virus load
     - see `Targets`_
   * - ``make scan-sim``
     - shifts all 16 chains of the placed netlist, captures once and unloads, 43,860 scan_out bits,
       with every flop's capture predicted by one scan_clk edge of the RTL copy the netlist was
       built from
     - passes
   * - ``make scan-sim-bad``
     - the same on a copy with one flop cut out of chain 5
     - fails, as it must
   * - ``make scan-sim-capture-bad``
     - the same on a copy with one flop's D pin tied to the value it must not capture
     - fails, as it must
   * - ``make g125-ci``
     - the 1.25 GHz grade through placement, its early sign-off run and the floorplan and scan
       check of its placed DEF
     - passes
   * - ``make xcheck``
     - resets the RTL and the synthesized netlist from unknown state in a four-state simulation and
       looks for unknown control outputs and words
     - passes
   * - ``make xcheck-placed``
     - the same on the placed netlist, with the chains stitched
     - passes
   * - ``make xcheck-bad``
     - the same on a copy of the RTL without the done flags' reset
     - fails, as it must
   * - ``make equivalence``
     - proves the placed netlist against the RTL (``runs/equivalence.rst``)
     - equivalent
   * - ``make early``
     - sign-off's checks of constraints and taps on the placed DEF (``runs/early_signoff.rst``)
     - passes
   * - ``make model``
     - the protocol models
     - see ``doc/protocol_models.rst``

The arbitration cycle model (``model/epf_arbitration_tb.sv``) gives the figures under `Arbitration
and throughput`_. The insertion delay, skew, port balance, clock-pin slew and SLVT share of the final
layout are measured by ``make clock-report-final``, and ``make own-checks`` runs every own check on
the final layout (see the README).


Targets
-------

The results below come from the final layout of run r10 and its whole sign-off run full6, unless
the source says otherwise. Paths and power that touch the SRAMs rest on their typical-only views,
so those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 18 26 16 20

   * - Target
     - Limit
     - Result
     - Source
     - Judged by
   * - Clock period at SS
     - 889 ps
     - worst setup slack +93.2 ps (func)
     - full6
     - sign-off slack and sdc
   * - Hold at every corner
     - no negative slack
     - worst hold slack +10.2 ps (FF)
     - full6
     - sign-off slack
   * - Lane input and output delays
     - 355 ps and 445 ps
     - constrained in func and shift from the registers' mean arrival
     - full6
     - sign-off sdc and slack
   * - Clock insertion delay
     - at most 350 ps
     - 344.4 ps at the latest register, 331.7 ps mean, at SS
     - r10
     - project clock report
   * - Clock skew
     - at most 80 ps
     - 22.7 ps at SS
     - r10
     - project clock report
   * - Registers on port paths
     - within 30 ps of the mean (sign-off: 5% of the period)
     - within 11.9 ps at every corner
     - r10, full6
     - project clock report, sign-off clocks
   * - SLVT share
     - at most 25% of instances
     - 3.8%
     - r10
     - project clock report
   * - Utilization
     - 53%
     - 52.96% at floorplan, 54.77% final, fill cells aside
     - r10
     - ``make check-floorplan``, sign-off placement
   * - Static IR drop
     - 2.4% per rail at virus power, 2.0% for the estimate before freeze
     - VDD 1.35%, VSS 1.80% at virus power (1.69% and 2.25% at 1.25 times virus power); estimate
       1.27% and 1.38% at placement (p07)
     - full6; p07
     - sign-off ir, ``make ir-estimate`` at placement
   * - Throughput
     - at least 3.5 copies a cycle
     - 3.987
     - +test=workload
     - sign-off goals
   * - Latency
     - at most 8 cycles
     - 7
     - +test=latency
     - sign-off goals
   * - Synthesized cells
     - about 50,000, at most 100,000
     - 51,211 (sign-off's count; 51,223 by ``scripts/cell_stats``), 62,876 after layout
     - full6, r10
     - sign-off size

Run records are kept in ``runs/`` and summarized in the README.
