Layouts
=======

The block has seven finished layouts. At 1.125 GHz there is a base layout and a chain of ECOs on
it, and at 1.25 GHz there is a layout of its own. A derivative in a 2:3 outline has the layouts
c01 and c02, of which c02 is the current one. It is neither handed off nor released. Each layout carries one revision, two layouts are handed off, and the known limits listed
for a layout are not failed checks. The revisions are specified in the Kempten-EPF specification
(sections Revision 1.1, Speed grade 1.25 GHz, Revision 1.2, Scan and hold recovery and Column
derivative), and you find the rules for the chip in the Kempten-EPF integration notes. Each figure
names the run or the record that gave it, and ``runs/README.rst`` lists the runs and their
records.

Lineage
-------

.. list-table::
   :header-rows: 1
   :widths: 7 12 12 25 14 18 12

   * - Layout
     - Pipe clock
     - Revision
     - Built as
     - Spare cells
     - Sign-off configuration
     - Whole sign-off run
   * - r10
     - 1.125 GHz (889 ps)
     - release 1.0
     - base layout, synthesis to fill
     - none
     - ``signoff/epf.toml`` (epf)
     - full6
   * - e01
     - 1.125 GHz (889 ps)
     - release 1.0
     - drop ECO on r10
     - none
     - ``signoff/epf_ir.toml`` (epf-ir)
     - eco1
   * - e02
     - 1.125 GHz (889 ps)
     - 1.1
     - block mask ECO on e01
     - none
     - ``signoff/epf_block.toml`` (epf-block)
     - blk1
   * - e03
     - 1.125 GHz (889 ps)
     - 1.1
     - spare-cell ECO on e02
     - 120 clusters
     - ``signoff/epf_spare.toml`` (epf-spare)
     - spr1
   * - m01
     - 1.125 GHz (889 ps)
     - 1.2
     - metal-only ECO on e03
     - 120 clusters, 12 cells used
     - ``signoff/epf_metal.toml`` (epf-metal)
     - met1
   * - p01
     - 1.125 GHz (889 ps)
     - 1.2
     - scan and hold recovery on m01
     - m01's 120 clusters, 12 cells used
     - ``signoff/epf_recover.toml`` (epf-recover)
     - rec1, and rec2 with the release bars
   * - g03
     - 1.25 GHz (800 ps)
     - 1.1
     - new layout from the revision 1.1 copy
     - none
     - ``signoff/epf_g125.toml`` (epf-g125)
     - g03
   * - c01
     - 1.125 GHz (889 ps)
     - 1.2
     - new layout from the revision 1.2 netlist in a 2:3 outline
     - 112 clusters
     - ``signoff/epf_column.toml`` (epf-column)
     - col1
   * - c02
     - 1.125 GHz (889 ps)
     - 1.2
     - c01 with its spares planned within 23 µm
     - 118 clusters
     - ``signoff/epf_column.toml`` (epf-column)
     - col2 with the release bars

The frozen RTL, reference model and bench in ``rtl/``, ``model/`` and ``tb/`` are release 1.0.
Revision 1.1 (the block mask) is the patch ``eco/block_mask.patch``. Revision 1.2 is the patch
``eco/routed_copy.patch``. The Makefile applies it after ``eco/block_mask.patch`` to a copy under
``build/metal``. With revision 1.2, a routed copy (descriptor bit 62 set) can leave on the port it
came in on (Kempten-EPF interface, Routed copies).

After layout, the layouts hold 62,876 cells (layout runs r10 and e01) to 65,798 (e03 and m01,
with 2,160 spare cells and ties). e02 holds 63,638 cells (blk1), p01 63,851 (rec1) and g03 63,273
(g03). These counts come from ``runs/runs.csv`` and the Kempten-EPF integration notes.

A picture of p01 is given in its section below. ``doc/images/README.rst`` lists the other
pictures (routing, clock and drop, and those of m01 and the 1.25 GHz grade). The drop maps are also
shown in the Power-virus IR report (``doc/ir_report.rst``).

Hand-off
--------

Two layouts are handed off, one for each pipe clock. They have the same pins, pin order, outline
and macros (Kempten-EPF integration notes, Hand-off views and Pipe clock and revision):

- p01 at 1.125 GHz, revision 1.2. Its views are committed in ``views/``.
- the grade g03 at 1.25 GHz, revision 1.1. Its views are committed in ``views/g125/``.

Earlier 1.125 GHz hand-offs were e01 in release 1.0, e02 in releases 1.1 and 1.2, and m01 in
release 1.3, whose views were then the committed ones. p01 replaces m01 from release 1.4. r10
and e03 were not handed off. Each was the start of the next ECO. Release 1.4 signed off all seven
layouts at commit ``3537ce5`` (``runs/release_1.4.rst``).

r10 and e01
-----------

r10 is the base layout. ``make final`` takes it from synthesis to fill. e01 is the drop ECO on
r10. ``make ir-eco`` makes it from r10's sign-off run. Both layouts carry release 1.0 and answer
opcodes 6 and 7 as reserved. Their records are ``runs/base_closure.rst`` and ``runs/ir_eco.rst``.
The limits under `Limits of every layout`_ apply to them.

e02
---

e02 adds the block mask of revision 1.1 to e01 as a functional ECO. Its new cells go into free
rows. Its record is ``runs/block_eco.rst`` (run blk1).

e03
---

e03 is e02 with a reserve of 120 spare-cell clusters. Only their tie nets are routed. It keeps the
function of revision 1.1. Its figures equal e02's within the run's noise (runs spr1 and blk1,
``runs/revision_1_2.rst``).

m01
---

m01 makes revision 1.2 on e03 as a metal-only ECO. It uses 12 of e03's spare cells. Its figures
(run met1) are in ``runs/revision_1_2.rst``. Its figures against the targets of the recovery are
in ``runs/recover_p01.rst`` (section p01 against m01). m01's timing as sign-off times it is compared
endpoint by endpoint with run met_slack in ``runs/timing_correlation.rst``.

As a known limit, m01 keeps loops on M2 to M4 where its rerouted nets rejoin kept V4 vias (record
Spare cells (e03) and revision 1.2 (m01), section m01: routing). p01 routes those 12 nets whole.

p01
---

.. figure:: images/layout_p01.png
   :width: 60%

   p01, drawn by ``make recover-eco`` (``scripts/block_picture.py``). SRAMs are blue-grey and
   standard cells grey. The 2,113 flops whose scan link the recovery changed are blue, and the
   144 hold buffers that stay on scan links are red. Most of them sit among the reorder buffers and
   RMW registers, between the bank rows and the four split-horizon tables on the east edge. The
   eight VLAN banks stand in two rows around the central channel.

p01 restitches m01's scan chains where a link needed hold delay. It also removes the hold buffers
that no link needs any longer. It keeps m01's function, clock tree, macros, pins, grid, spare cells
and every cell in its place. Of m01's 2,032 chain links that carry hold buffers of their own, 274
still need delay once extracted without them. Each of these is mended by moving the chain segment
that it enters to a nearby link whose flops share the clock down to a leaf or its parent. The
chains keep their ends and lengths. The other buffered links only lose their buffers
(Kempten-EPF specification, Restitch rule, and record Scan and hold recovery (p01), section m01's
scan hold buffers).

In p01, 2,113 links change and 1,947 hold buffers go. 2,125 nets are routed again, with every
other net held. The hold census falls from 3,973 to 2,026 buffers, 191 of them on SI pins
(``runs/recover_p01.rst``, run rec1). Before any buffer was judged, the ECO's own timing was made
to agree with sign-off's within 2 ps at every endpoint (``make eco-sta``,
``runs/timing_correlation.rst``). The chain order changed, so the chip's scan patterns must come
from p01's chain order, ``views/epf_scan_chains.txt`` (Kempten-EPF integration notes, Test).

One target of p01 is still open. Its clock report should equal m01's in insertion, skew and port
registers, and it is within 0.2 ps of it. p01's latest register arrives at 345.2 ps against
345.0 ps, and its port registers 9.9 ps against 10.0 ps from the mean at SS (run rec1). The clock
wiring is unchanged. With m01's clock-net parasitics spliced in, p01's report equals m01's line for
line (``make recover-clock-splice``, on the release run's parasitics). The 0.2 ps therefore comes
from the clock nets' coupling to the rerouted neighbours (record Scan and hold recovery (p01),
section Clock nets measured apart).

Known limits:

- p01's insertion delay meets its 350 ps limit by 4.8 ps (345.2 ps, run rec1). When the clock
  report reads sign-off's parasitics in place of its own extraction, the margin is 3.1 ps
  (346.9 ps on the release 1.4 run's parasitics, record Scan and hold recovery (p01), section
  Clock nets measured apart).
- p01's worst hold at FF is +6.5 ps (rec1), against m01's +10.2 ps (met1). The recovery keeps the
  base flow's 5 ps margin on extracted wires.
- The recovery judged only the hold buffers on scan links. The 1,835 others (on SRAM inputs,
  register D pins, lane ports and scan ports) were not judged for removal.
- 127 buffered links keep their 144 hold buffers. These are the links of the 3 critical launches,
  the 12 links whose buffer also drives other loads, and links that need delay but found no move.
  A move must land within the segment's 15 µm grid square or the eight around it and meet the
  leaf-or-parent rule. The plan counts 125 of the 127 as still needing delay (record Scan and hold
  recovery (p01), section The restitch).
- Four links that lost their buffers span more than 50 µm and have no repeater. The longest is
  73.4 µm. Their timing passed, and their slew was left to sign-off (same record, section Not
  checked).

g03, the 1.25 GHz grade
-----------------------

g03 is a new layout of revision 1.1 from the RTL copy, built for 800 ps at SS (``make g125``). Its
floorplan, macros and pins are e02's. It stays at revision 1.1 without spare cells. It therefore
suppresses routed copies on their source port, and a chip that sends it routed copies loses the
hairpin copies. Its record is ``runs/g125.rst`` (runs g01 to g03).

Known limits:

- The grade's lane output registers arrive up to 20.0 ps before the mean at FF (run g03), and
  about 380 hold buffers sit on the out_data ports because of it. The hold census traces them
  (record Speed grade 1.25 GHz (runs g01 to g03), section Hold census).
- The grade's insertion delay meets its 350 ps limit by 7.7 ps (342.3 ps, run g03).

c01 and c02, the column derivative
----------------------------------

c01 is a new layout of revision 1.2 for pipes whose stages stand in a column, with the replication
engine south of the block and the egress queue manager north of it (``make column``). Its die of
207.36 × 309.96 µm keeps p01's area in a 2:3 outline. The lane inputs enter on the south edge and
the lane outputs leave on the north edge, while clk keeps p01's place at the southwest corner. Its
floorplan was taken from the trial c01d and its clock plan from trial E, and its record is
``runs/column.rst``. Its whole sign-off run col1 failed only on the faults check, because two cells
stood 25.2 and 25.1 µm from the nearest spare cluster.

c02 is c01 with its spares planned within 23 µm, 118 clusters. It is the derivative's current
layout. Its whole sign-off run col2 passed with the release bars at commit ``e263ea9`` (setup
+91.1 ps at SS, hold +11.5 ps at FF, 101.10 mW, drop 1.28% on VDD and 0.98% on VSS), and its views
are committed in ``views/column/``. It has not been handed off, and no release has signed it off.
``doc/images/layout_c02.png`` shows it with its spare cells in red, and
``doc/images/ir_margin_map_c02.png`` its drop margin.

Open items of c02 (own checks on col2):

- The insertion delay misses its limit of 350 ps. The latest register, a reorder-buffer entry or
  one of lane 1's out_data registers, arrives at 364.9 ps at SS, with a mean of 350.5 ps, because
  the reorder-buffer entries spread over a median of 210 µm against p01's 101 µm.
  ``signoff/pending`` holds the row with this cause.
- The hold census counts 2,503 hold buffers against the target of 2,300, mostly on the lane ports
  and register D pins. The 186 on SI pins are within the target of 300.
- The spare rule of 25 µm fails on one cell, rebuffer2170 at 27.2 µm, which a stage after the
  spare plan moved 14 µm.

Limits of every layout
----------------------

- All timing and power figures rest on the SRAMs' typical-only views, so they are estimates.
- The kit's SRAMs have no layout, so DRC and LVS take them as their LEF pins. The kit also has no
  LVS deck.
- Two mutants survive. They are reorder-buffer data flops whose inversion cancels, as in release
  1.0 (Kempten-EPF design review, Mutant survivors). They also survive on the revision 1.2 copy
  (``runs/revision_1_2.rst``).
- Sign-off plants no fault in the drop figures of ``make signoff-figures``. Its copies of the
  project hold only the top files of a sign-off run's folder, not the drop and power files that
  the script reads. The own check ``make signoff-figures-bad`` covers the script instead. It
  lowers one VDD pin to 0.60 V (a drop of 4.8%) in a copy of the run's voltage file and requires
  the script to fail on it.
- Nothing stands in ``signoff/pending``.

Targets of the hand-off layouts
-------------------------------

The README's table gives the limits and the measured figures of p01 (run rec1) and of the grade
(run g03). The table below says what judges each target. The Kempten-EPF specification gives the
targets of the base layout, of the grade and of the recovery (sections Targets, Targets of the
grade and Targets of the recovery).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Judged by
   * - Setup at SS and hold at every corner
     - sign-off slack
   * - Sustained throughput and latency without contention
     - the bench runs ``+test=workload`` and ``+test=latency``
   * - Cells
     - sign-off size and the cell census
   * - Die area
     - sign-off goals and frozen, and the floorplan check
   * - Clock insertion delay, skew, port registers from the mean, clock-pin slew, SLVT share
     - the project's own clock report
   * - Static IR drop at virus power
     - sign-off ir
   * - Static IR drop at 1.25 times virus power, and SRAM power in the IR analysis
     - ``make signoff-figures``
   * - Power at the virus workload
     - sign-off power (recorded, no limit)
   * - Scan
     - ``make scan-sim-final``
   * - Routing
     - sign-off routing
   * - Hold buffers on scan SI pins and in all (p01 only)
     - ``make hold-census``
   * - Standard-cell area (p01 only)
     - sign-off placement
   * - Power against m01 (p01 only)
     - sign-off power and goals
   * - Start cells moved (p01 only)
     - sign-off frozen and goals
   * - Clock report against m01 (p01 only)
     - the project's own clock report and ``make recover-clock-splice``
   * - Sign-off command
     - ``signoff run``
   * - Release
     - ``runs/release_1.4.rst``

Making the layouts
------------------

``build/`` holds every result. A stage runs again only when the content of one of its inputs
changes. ``tools/README.rst`` gives the tool and the script for each step.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Make target
     - Result
   * - ``make final``
     - the base layout r10 from synthesis to fill, with ``build/flow/final.def``, ``.v``, ``.gds``
       and pictures
   * - ``make ir-eco``
     - the drop ECO e01 on r10, from the base's sign-off run
   * - ``make block-rtl``, ``make block-synth``
     - the revision 1.1 copy under ``build/block`` and its synthesis
   * - ``make block-eco``, ``make block-equivalence``
     - the block mask ECO e02 on e01, and its proof against the patched RTL
   * - ``make spare-eco``, ``make spare-own-checks``
     - e03, the spare clusters on e02 with only their tie nets routed, and its own checks
   * - ``make metal-rtl``, ``make metal-synth``
     - the revision 1.2 copy under ``build/metal`` and its synthesis
   * - ``make metal-eco``, ``make metal-own-checks``
     - m01, revision 1.2 as a metal-only ECO on e03, and its own checks (wiring comparison with
       e03, proof against the revision 1.2 RTL)
   * - ``make eco-sta``, ``make timing-correlate``
     - a layout (``STA_INPUT``, default m01) timed in each mode and corner as sign-off times it,
       and the endpoint-by-endpoint comparison with a sign-off run
   * - ``make recover-plan``, ``make recover-eco``
     - the restitch plan from m01's timing, and the scan and hold recovery p01 on m01
   * - ``make recover-own-checks``
     - p01's own checks, with the hold census beside m01's, the wiring comparison and the proof
       against the revision 1.2 RTL
   * - ``make recover-clock-caps``, ``make recover-clock-splice``
     - p01's clock nets against m01's, from their sign-off runs' DEFs and parasitics, and p01's
       clock report with m01's clock-net parasitics against m01's
       (``make recover-clock-splice-bad`` shows the comparison failing)
   * - ``make views``, ``make views-commit``
     - the hand-off views from ``VIEW_SOURCE`` (default p01), with the chain order, and their copy
       into ``views/``
   * - ``make g125``, ``make g125-views-commit``
     - the 1.25 GHz grade from the revision 1.1 copy in ``build/g125``, and its views copied into
       ``views/g125/``
   * - ``make g125-own-checks``
     - the own checks on the grade, with the floorplan against e02's and the hold census beside
       r10's
   * - ``make signoff``
     - all eight layouts rebuilt and judged whole, each with its own checks (``make own-checks``),
       p01, the grade and the derivative with the release bars, and the released layouts compared
       with release 1.4's checksums
   * - ``make column``, ``make column-signoff``
     - the column derivative c02 in ``build/column/flow``, and its whole sign-off run with its own
       checks
