Power-virus IR report
=====================

This report gives the static supply drop of the Kempten-EPF block under its power-virus load, as
the chip's power analysis takes it. The figures come from the hand-off layout, the drop ECO e01
on the base r10, judged by the whole sign-off run eco1 at SS (0.63 V, 100 °C). The per-rail limit
is 3% at 1.25 times virus power, which the block's sign-off holds as 2.4% at virus power.

Workload
--------

The virus run of the testbench (``+test=virus``) keeps all four lanes full, puts the copies of
each cycle on different banks and toggles every read bus each cycle. Its activity is taken from
727.2 ns, after the tables are written, to 4283.2 ns, 3,556 ns of steady load at 1.125 GHz. The
activity comes from a simulation without cell delays, so glitch power is left out.

Power
-----

========================  ===========
Group                     Power (mW)
========================  ===========
SRAMs                     63.17
Combinational cells       18.62
Sequential cells          12.45
Clock network             4.58
Total                     98.82
========================  ===========

Of the total, 55.22 mW is internal power, 17.48 mW switching power and 2.12 mW leakage. Each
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
VDD           8.50 mV, 1.35%                10.62 mV, 1.69%               (291.6, 115.3) um
VSS           8.58 mV, 1.36%                10.73 mV, 1.70%               (159.2, 204.7) um
============  ============================  ============================  ====================

.. image:: images/ir_margin_map.png

The map shows both rails at 1.25 times virus power, VDD left and VSS right, 2 um a pixel, from
blue at 0 to red at 18.9 mV (3%), with the macros black and the scale at the right ticked at 1%
and 2%. A static solve is linear in current, so the drop at 1.25 times virus power is exactly the
virus drop times 1.25, and the map is scaled from the run's own voltage files
(``make signoff-figures``). VDD's worst point lies east of the split-horizon tables, 43.6 um from
the nearest VDD bump, where the tables and the output stage draw about three times the block's
mean current density. VSS's lies at the top edge beside the pair 1 channel, among a chain of
clock pad buffers. Before the ECO the VSS rail read 2.25% at the margin point at the top edge
beside bank 1 (``doc/images/ir_margin_map_r10.png``, ``runs/ir_eco.rst``).

What the figures rest on
------------------------

- The SRAMs have typical-only Liberty. Their power is what that Liberty and the locked 3.0 mW a
  bank state, at SS as at TT, so their share of the drop is an estimate.
- The drop is static, with ideal supplies at the feed points. Drops in the bumps, the package and
  any chip metal above the block's M9 add to it.
- The activity leaves out glitch power, and the drop is an average over the window, not a peak.
