Kempten-EPF integration notes
=============================

epf is handed to the chip as one flat hardened block on ASAP7, placed once in each of the sixteen
egress pipes. Its west edge faces the replication engine and its east edge the egress queue manager.
This document lists what you receive and the rules you follow when you place, clock, power, test
and configure it. The ports and their behaviour are specified in ``doc/interface.rst``.


Hand-off views
--------------

The block is handed off as two layouts with the same pins, pin order, outline and macros, one for
each pipe clock (see `Pipe clock and revision`_). The layout for pipes at 1.125 GHz is p01, which
carries revision 1.2. It was built on the drop ECO e01 (release 1.0, itself an ECO on the base
layout r10) in four steps, each of which keeps the ports, pins, pin order, outline and placement
of the layout it starts from:

- e02 adds the block mask of revision 1.1 as a functional ECO, with its new cells in free rows.
- e03 adds a reserve of spare cells to e02 and keeps the function of revision 1.1.
- m01 makes revision 1.2 on e03 in metal only. Its cells, fill, power grid, clock nets and layers
  from M5 up are e03's, and it differs from e03 only in the M1 to M4 and V0 to V3 wiring of the
  changed nets (Kempten-EPF specification, Revision 1.2).
- p01 restitches m01's scan chains where a link needed hold delay and removes 1,947 hold buffers
  that no link needs. Its other cells stand where m01's stand, and its function, clock tree, power
  grid and spare cells are m01's (Kempten-EPF specification, Scan and hold recovery).

The figures in these notes are e02's, from its whole sign-off run blk1 (SIGNOFF PASS, 31 checks),
unless they name another layout. m01's timing, clock tree, drop, scan chains and hold buffers equal
e02's within the run's noise (runs spr1 and met1, ``runs/revision_1_2.rst``): setup +39.5 ps at SS
against +39.8 ps, hold +10.2 ps at FF, the same clock report (latest register 345.0 ps, mean 333.4
ps, skew 21.5 ps at SS), VDD drop 1.56% against 1.55% and VSS 1.36%. p01's clock report is m01's
within 0.2 ps, and its hold census counts 2,026 hold buffers against m01's 3,973. Its sign-off run
rec1 gives setup +43.2 ps at SS, hold +6.5 ps at FF, a drop of
1.55% on VDD and 1.36% on VSS, and 99.36 mW
at the virus workload (record Scan and hold recovery (p01)).

=================================  ===========================  ===========================  ===========================
Figure                             e02 (blk1)                   m01 (met1)                   p01 (rec1)
=================================  ===========================  ===========================  ===========================
Cells added                        774, the block mask patch    0 (e03 added 2,160 spare     0, besides fill in the
                                   with its clock leaf and      cells and ties to e02)       freed sites
                                   221 repair buffers
Cells moved, removed, resized      0, 0, 0                      0, 0, 0                      0, 1,947 hold buffers, 0
Cells placed                       63,638                       65,798                       m01's less 1,947
Nets routed again                  1,405                        35, on M1 to M4 only         2,125, on M2 to M7
Router and DRC violations          0, 0                         0, 0                         0, 0
=================================  ===========================  ===========================  ===========================

Every view is built by ``make views`` from the hand-off layout's database. The abstract, the three
timing models and the scan chain order are also committed in ``views/`` at the top of the
repository, so you can place the block, time the chip and build its scan patterns without building
the layout. The committed views are p01's, built from ``build/flow/recover_eco.odb`` into
``build/flow/views/recover_eco``. p01 carries revision 1.2, as m01 does, with the same ports, pins,
outline and port budgets, but its timing models are new, since its hold buffers and scan links
changed, and so is its chain order (see `Test`_). Run rec1 compared the committed views with a fresh
build (all five equal). The slow model's session reads setup +31.2 ps and hold +24.5 ps,
against m01's +27.6 ps and +24.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content and use
   * - GDS (``epf.gds``)
     - the full layout with the kit's cell layouts merged, for the chip's GDS; the SRAM cells
       stay empty, since the kit has no layout for them
   * - LEF (``epf.lef``)
     - the abstract for placing and routing the block: outline, pins, routing obstructions on M1 to
       M7 and the power straps on M8 and M9
   * - Liberty (``epf_slow.lib``, ``epf_typical.lib``, ``epf_fast.lib``)
     - a timing model of the func mode for each corner (SS at 0.63 V and 100 °C, TT at 0.70 V and
       25 °C, FF at 0.77 V and 0 °C), for chip-level timing with the block as one cell
   * - Netlist (``epf.v``)
     - the final Verilog without taps and fillers, with scan stitched and the SRAMs as fakeram7
       instances, for gate-level simulation and flat timing
   * - SPEF (``epf_slow.spef``, ``epf_typical.spef``, ``epf_fast.spef``)
     - the parasitics of the final layout for each corner, for flat timing with the netlist
   * - SDC (``epf_func.sdc``, ``epf_shift.sdc``)
     - the block's sign-off constraints of each mode, written flat, for timing the block alone
       with its netlist and SPEF
   * - Scan chain order (``epf_scan_chains.txt``)
     - the flops of each scan chain in shift order with their polarity, for the chip's scan patterns
       (see `Test`_)
   * - IR report
     - ``make signoff-figures`` on the sign-off run: worst drop per rail, the drop map and each
       SRAM's power; sign-off's ``power/instances.tsv`` holds the power of every instance

The Liberty views are written one corner a session, so that each corner's model keeps its own
clock-to-output delays. They are made from the block's func constraints without the input driving
cells, so that the clock port's driver is not counted into each arc. Their arcs count from the clk
pin with the block's tree propagated, so they include its insertion delay, and you must not add it
again. The SRAMs have a typical-only Liberty, so the timing figures that rest on them carry a 10%
derate and are estimates.

Each corner's SPEF comes from an extraction of its own, but the kit has one set of extraction rules
and the flow gives the vias fixed resistances (17.2 Ω on V1 to V3 down to 6.3 Ω on V8 and V9). The
three files therefore describe the same wires. In run r10 they agreed on all but 12 of the 65,332
nets, and on those the total resistance and capacitance differ by less than 0.1%. Only the cells'
Liberty differs between corners. Note that the wire resistance at SS is not raised for its 100 °C.

The mode SDCs are the constraints that sign-off judges, with ``EPF_MODE`` set to func or shift
and every query expanded. They keep the BUFx2 input drivers of the SS library and the 4 fF output
loads, which you replace with the real neighbours when you time the block in place. The lane and
scan budgets count from the clock pin of one register near the tree's mean arrival at SS and FF,
which the files name as a fixed reference pin.

To rebuild the views after a change to the layout, run ``make views`` and then
``make views-commit``, which copies the abstract, the three Liberty files and the chain order to
``views/``. Commit them with the change. Each committed file's first line names the database or
netlist it was built from. When sign-off checks the committed views, the abstract must equal the one
just built, comment lines included, the Liberty figures must agree within 1% or 0.5 ps, and the
chain order is compared with the one just built as well. To build the views from another
saved database, set ``VIEW_SOURCE`` (for example ``make views VIEW_SOURCE=build/flow/NAME.odb``).
The netlist and GDS are then taken from ``NAME.v`` and ``NAME.gds`` beside it, and the views go to
``build/flow/views/NAME``. ``make views`` took about four minutes for e02 on 8 threads, beside other runs.


Pipe clock and revision
-----------------------

The two hand-off layouts have the same configuration interface, but not the same revision. Take
the views of the layout that matches your pipe's clock, and note which revision it carries.

.. list-table::
   :header-rows: 1
   :widths: 18 9 10 23 40

   * - Pipe clock
     - Layout
     - Revision
     - Spare cells
     - Committed views
   * - 1.125 GHz (889 ps)
     - p01
     - 1.2
     - 120 clusters from e03, 12 cells used by revision 1.2
     - ``views/`` (``epf.lef``, ``epf_slow.lib``, ``epf_typical.lib``, ``epf_fast.lib``,
       ``epf_scan_chains.txt``)
   * - 1.25 GHz (800 ps)
     - g03
     - 1.1
     - none
     - ``views/g125/`` (``epf.lef`` and the three Liberty files)

Only the revision 1.2 layouts m01 and p01 let a routed copy leave on its source port (see `Routed
copies`_). The 1.25 GHz layout g03 is a speed grade of revision 1.1, a layout of its own built from
the RTL. Its pins, pin order and abstract outline equal those of e02, m01 and p01, and its macros
stand where theirs stand, so it takes the same slot without a change to the chip's floorplan or
bump map. Its Liberty models are
its own, with arcs and setup and hold times from the grade's layout and clk at 800 ps. Do not time
a 1.25 GHz pipe with p01's models. ``make g125-views`` builds the grade's full set of
views into ``build/g125/flow/views/final``, and ``make g125-views-commit`` copies the abstract and
the three Liberty files to ``views/g125/``.

The grade needs clk at 800 ps, with e02's lane budgets (see `Pins`_). The clock, power, test and
reset rules below hold for both grades. Take the lengths and order of the grade's scan chains from
its own netlist.

On the grade's hand-off layout g03 the clock report reads 342.3 ps at the latest register and
329.6 ps mean insertion at SS, skew 20.2, 25.5 and 33.2 ps at SS, TT and FF, and port registers
within 6.4, 13.1 and 20.0 ps of the mean. Its virus load is 111.36 mW at SS, against e02's
99.37 mW (``runs/g125.rst``).


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Pins
   * - West
     - clk within 5 µm of the southwest corner, scan_clk beside it, then in_valid, in_desc and
       in_ready of lanes 0 to 3 from south to north
     - 266
   * - East
     - out_valid, out_data and out_ready of lanes 0 to 3 from south to north
     - 520
   * - South
     - test_mode, scan_en, scan_in, scan_out, rst_n
     - 35

The die is 310.338 × 207.36 µm, with the core 2.16 µm inside it on each side. The outline is
frozen (see the specification, Floorplan).

Lane pins are on M4 and the south pins on M5. The LEF gives each pin's layer and position, including
the order of bits within a lane. Place the block so that its lanes line up with the lanes of its
neighbours.

The block's lane budgets are 355 ps of input delay and 445 ps of output delay in the 889 ps cycle,
and in the 800 ps cycle of the 1.25 GHz grade, counted from the mean clock arrival at its port
registers. Outside the block, a neighbour has 355 ps from its clock edge to the block's input pins,
and the block's outputs leave you 445 ps from its pins to the capturing register. Hold at the
block's ports is met with zero delay outside.


Clock
-----

clk enters on the west edge within 5 µm of the southwest corner, where the pipe's clock spine ends.
From that pin the block's insertion delay is at most 350 ps and its skew at most 80 ps at SS, to
match the neighbouring stages, and its port registers are within 30 ps of their mean arrival. The
clock report on the extracted e02 (``make clock-report-final``) reads:

==================================  ========  ========  ========
Figure                              SS        TT        FF
==================================  ========  ========  ========
Insertion at the latest register    345.0 ps
Mean insertion                      333.4 ps
Skew                                21.5 ps   19.7 ps   23.7 ps
Port registers from the mean        10.1 ps   7.2 ps    13.1 ps
==================================  ========  ========  ========

The recovery p01 holds m01's clock nets as they are. Its report reads within 0.2 ps of m01's, with
345.2 ps at the latest register, 333.5 ps mean insertion and 21.7 ps of skew at SS, and its port
registers within 9.9 ps of the mean at SS and 13.2 ps at FF. The difference is the clock nets'
coupling to the rerouted neighbours in the extraction: timed with m01's clock-net parasitics, p01's
clock report equals m01's line for line (record Scan and hold recovery (p01), section Clock nets
measured apart). Read with sign-off's parasitics instead of the report's own extraction, the latest
register of p01 arrives at 346.9 ps at SS, 3.1 ps under the 350 ps limit.

The 32 mask flip-flops have a leaf buffer of their own, driven from the east register tap's net
one level above the other leaves.

scan_clk enters beside clk. The block selects it with a clock mux inside the block when test_mode is
1, so the chip adds no clock mux for it. The block has no clock output.


Power
-----

The block is fed from package bumps on a 50 µm grid over it, at (25 + 50i, 25 + 50j) µm from the
lower-left corner of its die, VDD where i + j is even and VSS where it is odd, each with a 16 µm pad.
The present outline holds 24 of them, 12 a rail. Place the block so that the chip's bump grid meets
these positions with these rails. Both rails' M9 straps run under every pad, and the bumps land on
them directly.

The block is signed off at a static drop of 2.4% per rail at power-virus power, which is 3% at 1.25
times that power, fed at its pads. Drops outside the block, in the bumps, the package and any chip
metal between a bump and the block's M9, add to the block's drop. In a hierarchy the IR limit is
therefore shared out between the levels. If the chip feeds the block through a chip-level grid, the
chip's drop to the block's M9 plus the block's drop must stay within the chip's limit, and the block's
share is then tightened in its sign-off limits. Until that split is agreed, the block uses the whole
3% from its pads.

The IR report is made with the block's power-virus run (+test=virus), which keeps all lanes full,
puts the copies of a cycle on different banks and toggles every read bus each cycle. Sign-off's
analysis of e02 at SS (run blk1), fed at the pads, reads as follows at 99.37 mW. The figures at
1.25 times that power come from ``make signoff-figures`` on blk1.

======  ========================  ===========================
Rail    At virus power            At 1.25 times virus power
======  ========================  ===========================
VDD     9.76 mV, 1.55%            12.20 mV, 1.94%
VSS     8.58 mV, 1.36%            10.73 mV, 1.70%
======  ========================  ===========================

This is the drop that the block takes of the rail. ``doc/ir_report.rst`` is the report for the
chip's power analysis, with the workload, the power by group and by SRAM, the feed points and the
margin-point map.


Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - test_mode
     - scan_en
     - Clock
   * - function
     - 0
     - 0
     - clk
   * - shift
     - 1
     - 1
     - scan_clk, up to 100 MHz
   * - capture
     - 1
     - 0
     - scan_clk

The block has 16 scan chains, from scan_in[k] to scan_out[k], which together hold every flip-flop
of the block except the spares. In e02, and so in e03, m01 and p01, they hold 913 to 915 flip-flops
each, two of them mask flip-flops (911 to 913 in e01). The spare flip-flops, one in each cluster of
e03, m01 and p01, are on no chain, and their inputs and clock pins are tied low. The scan flip-flops
have a QN output only, so each cell inverts, and a chain of odd length delivers its input inverted.
These are chains 0, 1, 3, 6, 9 and 12, as in e01. Each chain ends in an AND gate with test_mode, so
scan_out is 0 while test_mode is 0. test_mode and scan_en are static in each mode. Change
test_mode only in a reset, in the order that ``doc/interface.rst`` gives in its Reset section.

p01 keeps each chain's flops, first flop and last flop, but reorders the flops within chains 0 to 13
(Kempten-EPF specification, Scan and hold recovery). Patterns made for m01 or an earlier layout
therefore load the wrong flops of p01. Build the chip's scan patterns from p01's chain order, which
is committed as ``views/epf_scan_chains.txt``.

``make views`` writes that file from the hand-off netlist with ``scripts/scan_chains order``. The
script traces each chain back from scan_out, through buffers, inverters and the test_mode gate, to
scan_in, and writes nothing when a chain breaks, forks or misses a scan flop. The first line names
the generator and the netlist (``# Generated by make views from build/flow/recover_eco.v with
scripts/scan_chains order``), and two more comment lines give the format. Each chain then has a
chain line, followed by a flop line for each of its flops from scan_in to scan_out.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Line
     - Fields, separated by spaces
     - Example
   * - chain
     - chain number, scan_in port, scan_out port, number of flops, polarity of scan_out
     - ``chain 0 scan_in[0] scan_out[0] 913 inverted``
   * - flop
     - chain number, position from 0 at scan_in, instance name, polarity of the flop
     - ``flop 0 1 lane[0].u_ingress.desc_q[41]$_DFFE_PP_ inverted``

The polarity is ``inverted`` where the flop, or scan_out on a chain line, holds the complement of
the bit shifted in at scan_in, and ``true`` where it holds the bit itself. In p01 the first flop of
every chain is ``true``, and the polarity alternates from flop to flop. The instance names are those
of the netlist ``epf.v`` without Verilog's escape character. p01's chains hold the following
numbers of flops.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Flops
     - scan_out
   * - 0
     - 913
     - inverted
   * - 1
     - 915
     - inverted
   * - 2
     - 914
     - true
   * - 3
     - 913
     - inverted
   * - 4
     - 914
     - true
   * - 5
     - 914
     - true
   * - 6
     - 913
     - inverted
   * - 7
     - 914
     - true
   * - 8
     - 914
     - true
   * - 9
     - 913
     - inverted
   * - 10
     - 914
     - true
   * - 11
     - 914
     - true
   * - 12
     - 913
     - inverted
   * - 13
     - 914
     - true
   * - 14
     - 914
     - true
   * - 15
     - 914
     - true


Reset
-----

rst_n is asynchronous and active low, and is synchronized inside the block to the selected clock
(clk, or scan_clk in test mode). Keep that clock running while rst_n is low, and hold it low for at
least two of its periods. The block goes on transferring for three edges after rst_n falls, and the
copies it accepts then are dropped. It can accept its first copy at the fifth rising edge after
rst_n rises. ``doc/interface.rst`` gives the edges in full, and the order of rst_n and test_mode
when the mode changes. When the egress queue manager is in reset, hold out_ready low. The block then
keeps its words until out_ready rises.


Configuration software
----------------------

Configuration packets go in on lane 0 and are answered on output lane 0, where an answer has bit 63
set. Lane 0 is held while a packet works, so configuration traffic takes from lane 0's rate. Follow
these rules:

- After power-up, write all four fields of each VLAN entry and each split-horizon group
  before lookups use them. The tables are not cleared by reset.
- The isolation masks are all ones after each reset. Write the masks you restrict after it.
- Send a split-horizon, isolation or block write that depends on a VLAN write after it on lane 0.
  The later packet takes effect only after the VLAN write's answer, which waits for lanes 1 to 3,
  so lookups on those lanes do not combine the old VLAN entry with the new split-horizon, isolation
  or block value. You need not wait for the answer first.
- Lookups on lane 0 see a write from the first copy after its packet. Lookups on lanes 1 to 3 see it
  for certain once its answer has been transferred.
- On the release 1.0 layouts (r10 and e01), do not send opcodes 6 and 7.
- After a reset, rewrite each entry whose write you had sent but not seen answered.
- Do not make out_ready of lanes 1 to 3 wait for words on output lane 0. A VLAN-write answer waits
  for those lanes to retire their earlier copies, and the lanes can otherwise deadlock.


Blocking a failed port
----------------------

From revision 1.1 on (layouts e02, e03, m01, p01 and g03) the egress queue manager stops all traffic to
a port whose link has failed with one configuration packet. A block write (opcode 6) loads the
block mask, and each set bit p removes port p from the egress and untagged bitmaps of every copy on
every lane. A block read (opcode 7) answers with the mask. Answers are not masked. The mask is zero
after each reset, so until the first block write the block filters as release 1.0 does.

A block write takes effect only after lane 0 has accepted it and retired every older lane-0 copy.
While out_ready[0] is held low, lane 0 retires a block write if it holds at most one older copy or
packet. Otherwise the write waits until out_ready[0] rises, and lanes 1 to 3 go on sending copies to
the failed port until it retires. A block write behind a VLAN write also waits for that write's held
answer. Follow these rules while a block write waits:

- Keep out_ready[0] high and take lane 0's words, even while the failed port's queue is full.
- Drop the copies for the failed port yourself until the mask has taken effect on every lane.
  ``doc/interface.rst`` gives the time from the acceptance of a block write to the first masked
  copy on each lane, with out_ready high.
- After a reset, write the mask again if a port is still down.


Routed copies
-------------

The chip's multicast routing sends the block routed copies, which leave in another VLAN and can go
back out of the port they came in on. The replication engine marks a routed copy by setting bit 62
of its descriptor. On m01 and p01 (revision 1.2) the block then keeps the source port in the copy's egress
bitmap, and split horizon, isolation and the block mask apply as to any other copy. Bit 62 leaves
unchanged in the output word. On lane 0 a descriptor with bit 63 set is still a configuration
packet, whose bits 62:60 are its opcode. Lanes 1 to 3 do not decode bit 63, so a descriptor with
bits 63 and 62 set there is a routed lookup. Follow these rules:

- Clear bit 62 on every bridged copy. m01 and p01 would send a bridged copy with bit 62 set back out
  of its source port.
- Do not count on hairpin copies in a 1.25 GHz pipe. g03 carries revision 1.1 and suppresses a
  routed copy on its source port like any other copy, so the routed copies that should leave
  through their source port are lost.


Column derivative
-----------------

Some switches stand the stages of an egress pipe in a column, with the replication engine south of
the block, the egress queue manager north of it and the pipe's clock spine ending at the block's
southwest corner. For that slot there is a derivative of revision 1.2, the layout c02
(Kempten-EPF specification, Column derivative). It has p01's function, ports, clocks and modes in
an outline of about 2:3 with the lanes on the south and north edges. Its whole sign-off run col2
passed with the release bars, but its own clock report misses the insertion limit (364.9 ps at
SS against 350 ps), and it has not been released or handed off. Its views are committed in
``views/column/`` from c02:

- ``epf.lef``, the abstract with the derivative's pins, outline and obstructions,
- ``epf_slow.lib``, ``epf_typical.lib`` and ``epf_fast.lib``, the Liberty models at SS, TT and FF,
- ``epf_scan_chains.txt``, the order of the 16 scan chains.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - p01
     - Column derivative
   * - Die
     - 310.338 × 207.36 µm, 64,351.7 µm², core 2.16 µm inside
     - 207.36 × 309.96 µm, 64,273.3 µm², core 2.16 µm inside
   * - Lane inputs
     - west edge on M4, lanes 0 to 3 from south to north
     - south edge on M5, lanes 0 to 3 from west to east
   * - Lane outputs
     - east edge on M4, lanes 0 to 3 from south to north
     - north edge on M5, lanes 0 to 3 from west to east
   * - clk and scan_clk
     - west edge, clk 4.1 µm above the southwest corner, scan_clk 1 µm above it
     - the same
   * - test_mode, rst_n, scan_en and the scan ports
     - south edge on M5, chains from west to east
     - west edge on M4, chains from south to north
   * - Bumps
     - 6 columns by 4 rows, 12 a rail
     - 4 columns by 6 rows, 12 a rail
   * - Scan chains
     - 16 chains of 913 to 915 flip-flops
     - 16 chains of 913 or 914 flip-flops, stitched anew (c02)
   * - Views
     - ``views/``
     - ``views/column/`` (``epf.lef``, ``epf_slow.lib``, ``epf_typical.lib``, ``epf_fast.lib``,
       ``epf_scan_chains.txt``)
   * - Sign-off configuration
     - ``signoff/epf_recover.toml`` (epf-recover)
     - ``signoff/epf_column.toml`` (epf-column)

The port names, widths and directions are p01's, and so are the lane budgets (355 ps of input delay
and 445 ps of output delay at 889 ps, from the mean clock arrival at the port registers), the clock
targets, the power rules, the test modes, the reset and the configuration rules of these notes.
Each lane's pins stand in its quarter of the edge (50.76 µm). Place the block with its south edge
against the replication engine and its north edge against the egress queue manager, so that the
lanes line up from west to east. The LEF gives each pin's layer and place. The bumps lie on the
same 50 µm grid, counted from the lower-left corner of the derivative's die with VDD where i + j is
even, and the chip's bump grid must meet them at the derivative's positions, not at p01's.

The derivative is a layout of its own, so the chip must take its timing and its scan from its own
views:

- Time a column pipe with the derivative's Liberty models in ``views/column/``, not with
  p01's. Their arcs come from the derivative's layout and include its own insertion delay.
- Build the scan patterns from ``views/column/epf_scan_chains.txt``. The chains were stitched along
  the derivative's clock tree, so their flops and order differ from p01's, and patterns made for
  p01 load the wrong flops.
- Place and route the block with ``views/column/epf.lef``, whose pins, outline and obstructions
  are the derivative's.

``make column-views`` builds the views from the derivative's final database into
``build/column/flow/views/ir_eco``, and ``make column-views-commit`` copies the abstract, the three
Liberty files and the chain order into ``views/column/``. Sign-off of epf-column compares the
committed files with the ones just built, as it does for p01. The views of c02 were committed at
``e263ea9``, the commit that col2 judged.
