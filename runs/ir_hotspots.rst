Static drop hot spots of r08
============================

The block is fed from 24 bumps on a 50 um grid, 12 a rail, through M8 and M9 straps at a 6 um
pitch, M7 at 10.8 um, M6 and M5 at 5.4 um and the M1 and M2 rails of the cell rows. The M5 straps
reach the rails through V2 to V4 stacks and join the upper grid only where they cross an M6
strap. This record looks at where that grid loses its drop on r08, the layout of commit
``59bb30c``, as the whole sign-off run full5 solved it at SS under the virus load (98.74 mW, the
locked 3 mW per 256x256 included). No sign-off was run for it: every figure comes from full5's
own files and from r08's final DEF.

Running the analysis
--------------------

``make ir-hotspots`` reads the final DEF, the run's voltage files, its branch currents
(``ir/VDD.current.csv``, ``ir/VSS.current.csv``) and the per-instance load that the run gave the
solver, and writes ``ir_hotspots.txt`` and ``ir_hotspots.json`` to the build folder's reports.
To look at full5, give it the run folder and a build folder whose ``final.def`` is r08's:

.. code-block:: text

   make ir-hotspots SIGNOFF_OUT=build/signoff/full5 BUILD=<folder holding r08's final.def>

A hot spot is a local maximum of drop, the worst pin within 25 um of itself, and five are kept a
rail. Around each one the script takes a 20 um window (clipped at the die edge) and gives:

- the distance to the rail's nearest bump, with bumps placed from ``BUMP_PITCH``, ``BUMP_OFFSET``
  and ``BUMP_PAD`` as the drop estimate places them, and checked against the run's own feed
  points,
- the rail's special wires and via cuts on each layer in the window, against the whole die,
- the largest branch current of each layer and cut layer in the window, against the rail's
  largest anywhere,
- the current drawn in the window by clock buffers, pad buffers, SRAMs, registers and other cells,
  and the largest contributors by name,
- the M1 and M2 rail segment under the worst pin, the current it carries and its ties to M5, with
  the distance each tie runs on M5 to reach M6.

The JSON holds the same per hot spot, with the window, the M5 to M9 straps crossing it and the x of
every tie, so that an ECO script can place straps or vias from it. An SRAM's current is counted by
the share of its outline inside the window, which is an approximation, since it draws through its
M4 pins. The script fails on any missing or unreadable input. With ``ir/VSS.voltage.csv`` removed
from a copy of the run folder it stopped before reading anything:

.. code-block:: text

   ir_hotspots: FAIL /var/cache/kempten-epf/ir_hotspots/bad/run/ir/VSS.voltage.csv is missing

A voltage value changed to text failed with ``line 3 does not parse``. While this record was made,
``build/flow/final.def`` was replaced by a new build, and the script refused it with ``differs
from the layout that the run judged``, as it must. The figures below therefore come from full5's own
copy of the layout, which is byte for byte r08's final DEF.

Margin point
------------

The specification's limit is 3% per rail at 1.25 times virus power. The static solve is linear in
current, so the drop at the margin point is exactly 1.25 times the virus drop. ``make
signoff-figures`` now prints both and writes the margin map from the run's voltage files:

=====  ==========================  ===========================  ============
Rail   Virus power (limit 2.4%)    1.25 x virus power           Limit
=====  ==========================  ===========================  ============
VDD    8.49 mV, 1.35%              10.61 mV, 1.68%              3.0%
VSS    12.04 mV, 1.91%             15.05 mV, 2.39%              3.0%
=====  ==========================  ===========================  ============

The worst VDD pin of r08 is at (291.6, 115.3), on ``clkbuf_leaf_86_clock_tap_east_out``, 3.3 um
north of r07's (291.4, 112.0) in run full4. The worst VSS pin is at (76.8, 204.1).

.. image:: ../doc/images/ir_margin_map.png

The map shows VDD on the left and VSS on the right, 2 um a pixel. Each pixel holds its worst drop
times 1.25, from blue at zero to red at 3% (18.9 mV), and the bar at the right gives the scale
with a white tick at 1% and 2%. Because the drop and the limit are scaled alike, the picture matches
``ir_map.png`` at 2.4% but for one pixel of rounding.

Hot spots
---------

"Floor" is the least drop of the window, "rail" the current per um of the rail segment under the
worst pin (0.84 uA/um over all rails), and "M5 to M6" how far that segment's ties run on M5 before
they join M6.

====  ===============  ========  ======  =======  ======  =========  =========  ========
Rail  Place (um)       Drop mV   Margin  Floor    Bump    Window mA  Rail       M5 to M6
                                         mV       um      (even)     uA/um      um
====  ===============  ========  ======  =======  ======  =========  =========  ========
VSS   (76.8, 204.1)    12.04     2.39%   3.31     56.3    0.97       7.6        3.86
                                                          (0.64)
VSS   (159.2, 204.7)   8.80      1.75%   3.30     45.2    0.62       10.7       4.40
                                                          (0.62)
VSS   (307.9, 95.6)    8.30      1.65%   5.60     44.2    0.92       3.3        2.08
                                                          (0.60)
VSS   (280.4, 200.3)   8.09      1.60%   4.88     60.9    1.32       0.6        0.08
                                                          (0.83)
VSS   (206.5, 204.1)   7.86      1.56%   2.21     34.5    0.63       0.5        3.86
                                                          (0.64)
VDD   (291.6, 115.3)   8.49      1.68%   4.89     43.6    2.93       3.0        1.27
                                                          (0.97)
VDD   (291.8, 45.6)    7.56      1.50%   5.33     33.8    2.97       4.2        0.73
                                                          (0.97)
VDD   (291.9, 145.0)   7.41      1.47%   5.06     34.5    2.84       3.6        1.43
                                                          (0.97)
VDD   (88.2, 204.9)    7.41      1.47%   2.13     32.7    0.89       17.5       1.97
                                                          (0.61)
VDD   (206.6, 204.9)   5.91      1.17%   3.37     43.5    0.59       0.7        1.97
                                                          (0.61)
====  ===============  ========  ======  =======  ======  =========  =========  ========

Top of the pair channels
~~~~~~~~~~~~~~~~~~~~~~~~

The worst VSS point lies in the top rows of the 14 um channel between bank 1 and bank 0. Of its
12.04 mV, 8.73 mV is gained within the window, so the cause is local. The top VSS M6 strap is at
y = 200.26 um, 4.9 um below the top row edge at 205.2 um, while the top VDD M6 strap is at 202.96
um. The VSS rails above it reach the grid only down the channel's two VSS M5 straps (x = 81.46
and 86.86 um). The channel's top rows draw far more than their share: the rail segment under the
worst pin carries 7.6 uA/um against 0.84 on average. In the window, rebuffers draw 0.280 mA, hold
buffers 0.123 mA and the lane registers 0.118 mA, against 0.020 mA for the pad buffers, so the pad
buffers beside the pair taps are not the cause. The report shows the current leaving on those two
straps:

.. code-block:: text

   M5         10      13.60     5.14         5.92  0.395 at (81.46, 201.69), rail 0.395
   V5       20     46         17.4             18.8  0.297 at (81.46, 200.26), rail 0.297
   M1 and M2 rail y 204.12 from x 76.41 to 88.40 (12.0 um), 0.091 mA (7.6 uA/um, rail average 0.8), 2 ties to M5 from x 81.46 to 86.86, nearest 4.64 um away, longest gap 5.40 um, M5 to M6 3.86 to 3.86 um

The M5 branch and the V5 via at x = 81.46 um carry the largest current of their layers on the
whole VSS rail. The 3.3 mV floor comes from the distance to the feed: the point lies above the
VDD bump at (75, 175), and the nearest VSS bump is 56.3 um away. The same cause gives VSS hot spot
2 in the channel between bank 3 and bank 2 (5.51 mV gained in the window, 10.7 uA/um, 4.40 um on
M5) and VSS hot spot 5 at the top edge beside bank 2, where the rail also runs 4.9 um from its end
at x = 206.17 um to its first tie. The VDD rail in the first channel carries even more (17.5
uA/um) but reaches M6 in 1.97 um, so its hot spot stops at 7.41 mV.

East edge
~~~~~~~~~

The last VSS M5 strap is at x = 302.86 um and the rails end at 308.18 um, so the last 5.3 um of
each VSS rail has no tie (VDD's last M5 strap is at 305.56 um). In the window of VSS hot spot 3
the VSS M5 cover is 1.74% against 5.92% over the die and V4 has 14.9 cuts per 100 um2 against
97.2. The floor of 5.60 mV comes from the distance to the bumps, since the point lies 33 um east of
the last bump column.

Beside the split-horizon tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three worst VDD points lie in the strip east of the tables (x = 281.8 to 290.2 um), past the
last bump column at x = 275 um, where VDD has bumps only at y = 75 and 175 um (the bump at
(275, 125) is VSS). Their floors are 4.9 to 5.3 mV, and the windows draw 2.84 to 2.97 mA, about
three times an even share, of which 1.56 to 2.07 mA is the tables'. These are distance and load,
not a gap in the grid: no layer is missing in these windows, and every cover and cut density lies
within 25% of the die's. VSS hot spot 4 at the top of lane 3's table is the same case on VSS, 60.9 um
from the nearest VSS bump with 1.25 mA of the table's current in the window.

What was not done
-----------------

No ECO was tried and nothing was run again through sign-off. The numbers point at a VSS strap
above y = 200.26 um that the channels' M5 straps can join, and at a VSS M5 strap nearer the east
edge, but neither has been placed or checked against the kit's rules or the routing. The window
size and separation are the script's defaults and were not varied. ``make signoff-figures`` and
``make signoff-figures-bad`` were run on full5 after the margin point was added: the first
passed, the second failed on the lowered pin as it must, and ``ir_map.png`` was unchanged byte for
byte.
