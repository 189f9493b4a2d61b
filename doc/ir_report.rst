Power-virus IR report
=====================

This report gives the static supply drop of the Kempten-EPF block under its power-virus load, as
the chip's power analysis takes it. The figures come from the hand-off layout of revision 1.1,
the functional ECO e02 that adds the block mask to the drop ECO e01, judged by its whole sign-off
run blk1 at SS (0.63 V, 100 °C). The per-rail limit is 3% at 1.25 times virus power, which the
block's sign-off holds as 2.4% at virus power. The ECO itself has a goal of 1.6% per rail at
virus power.

Workload
--------

The virus run of the testbench (``+test=virus``) keeps all four lanes full, puts the copies of
each cycle on different banks and toggles every read bus each cycle. Its activity is taken from
727.2 ns, after the tables are written, to 4283.2 ns, 3,556 ns of steady load at 1.125 GHz. The
activity comes from a simulation without cell delays, so glitch power is left out.

Power
-----

========================  ==============  ==============
Group                     e02, blk1 (mW)  e01, eco1 (mW)
========================  ==============  ==============
SRAMs                     63.17           63.17
Combinational cells       19.09           18.62
Sequential cells          12.51           12.45
Clock network             4.60            4.58
Total                     99.37           98.82
========================  ==============  ==============

Of e02's total, 55.43 mW is internal power, 17.82 mW switching power and 2.12 mW leakage. Each
SRAM's power is its Liberty figure plus, for the 256x256 banks, the 3.0 mW that the locked limits
add, so that each bank draws its specified 6 mW:

==========================================  ==========
SRAM                                        Power (mW)
==========================================  ==========
bank[0] to bank[7], fakeram7_256x256        6.29 to 6.32 each
lane[0] and lane[1], fakeram7_256x32        3.21 each
lane[2], fakeram7_256x32                    3.17
lane[3], fakeram7_256x32                    3.18
==========================================  ==========

Feed
----

The block is fed from 24 package bumps on a 50 um grid at (25 + 50i, 25 + 50j) um from the lower
left corner of its die, VDD where i + j is even and VSS where it is odd, 12 a rail, each with a
16 um pad. The analysis feeds each rail at 160 points on its M9 straps inside the pads, five on
each strap 4 um apart (``signoff/power_sources.toml``), at the ideal supply. The supply pins in
the abstract are the M9 straps of VDD and VSS.

Drop
----

============  ============================  ============================  ====================
Rail          At virus power                At 1.25 times virus power     Where
============  ============================  ============================  ====================
VDD           9.76 mV, 1.55%                12.20 mV, 1.94%               (291.9, 109.3) um
VSS           8.58 mV, 1.36%                10.73 mV, 1.70%               (159.2, 204.7) um
============  ============================  ============================  ====================

.. image:: images/ir_margin_map_e02.png

The map shows both rails at 1.25 times virus power, VDD left and VSS right, 2 um a pixel, from
blue at 0 to red at 18.9 mV (3%), with the macros black and the scale at the right ticked at 1%
and 2%. A static solve is linear in current, so the drop at 1.25 times virus power is exactly the
virus drop times 1.25, and the map is scaled from blk1's own voltage files
(``make signoff-figures``). The map at virus power is ``images/ir_map_e02.png``, from blue at 0
to red at 15.1 mV (2.4%). The maps of e01, the layout before the block mask, are
``images/ir_margin_map.png`` and ``images/ir_map.png``.

VDD's worst point is now the mask flops' new clock leaf buffer (``block_mask_clock_leaf``) east
of the split-horizon tables. It reads 9.76 mV, against 8.50 mV (1.35%) at (291.6, 115.3) um in
the same region in e01, and stays under the 1.6% goal by 0.05 points. It was not treated. VSS's
worst point is where it was in e01, at the top edge beside the pair 1 channel among a chain of
clock pad buffers. Before the drop ECO, in r10, the VSS rail read 2.25% at the margin point at
the top edge beside bank 1 (``doc/images/ir_margin_map_r10.png``, ``runs/ir_eco.rst``).

Speed grade 1.25 GHz
--------------------

The 1.25 GHz grade (g03, whole sign-off run g03, ``runs/g125.rst``) has the same bumps and the
released grid plus the straps of its own grid script: an M5 strap at each rail end farther than
3 um from a strap of its net, and a VSS M6 strap along the top and bottom core edges. Its virus
run at 800 ps draws 111.36 mW at SS, of which 70.28 mW is the SRAMs'. Each 256x256 is charged its
Liberty figure plus 3.31 mW, 6.98 to 7.14 mW, against the specification's 6.67 mW at 1.25 GHz,
and each 256x32 its Liberty figure alone, 3.50 to 3.55 mW. These SRAM figures, and the drop that
rests on them, are estimates on the typical-only SRAM views.

============  ============================  ============================  ====================
Rail          At virus power                At 1.25 times virus power     Where
============  ============================  ============================  ====================
VDD           9.38 mV, 1.49%                11.73 mV, 1.86%               (291.8, 44.0) um
VSS           8.88 mV, 1.41%                11.10 mV, 1.76%               (293.9, 164.2) um
============  ============================  ============================  ====================

.. image:: images/ir_margin_map_g125.png

The map is drawn like e02's, at 1.25 times virus power. Both worst points lie in the strip east of
the split-horizon tables, where e02's VDD peak also sat. VDD's is on a tree buffer of the east
register tap east of table 0, with two thirds of its window's current drawn by the table, and
VSS's lies east of table 3. The grade's first layout g01 had its worst VSS point at 9.36 mV on
the top row of pair channel 0, whose rails lay 4.9 um from a VSS M6 strap; the edge strap took
that point to 8.23 mV in g03.

What the figures rest on
------------------------

- The SRAMs have typical-only Liberty. Their power is what that Liberty and the locked 3.0 mW a
  bank state, at SS as at TT, so their share of the drop is an estimate.
- The drop is static, with ideal supplies at the feed points. Drops in the bumps, the package and
  any chip metal above the block's M9 add to it.
- The activity leaves out glitch power, and the drop is an average over the window, not a peak.
