Drop ECO on r10 (run e01)
=========================

Run e01 is the power-virus drop ECO on the signed-off base r10. ``make ir-eco`` ran on r10's final
database with the drop of the base's whole sign-off run full6 (commit ``9ee76a1``, the ECO script
and settings as committed there), and the ECO layout was judged whole by
``signoff run signoff/epf_ir.toml --record`` (run eco1) and by
``make own-checks LAYOUT=build/flow/ir_eco SIGNOFF_OUT=build/signoff/eco1``.

.. code-block:: text

   SIGNOFF PASS epf-ir: 30 passed; not applicable: antenna, levels, faults, record
   PASS  goals        4 of 4 items passed      ir_drop_pct 1.3619 (at most 1.6)
   PASS  frozen       8 of 8 items passed      placement: 0 changes outside frozen.except
   PASS  rebuilt      4 of 4 items passed      views/epf.lef equals the one just built

Cause
-----

The hot-spot analysis (``make ir-hotspots``, ``runs/ir_hotspots.rst`` for the same cause on r08)
found one window over 90% of the 1.6% goal, on VSS at the top edge beside bank 1, where r10 read
11.32 mV (1.80%). The rows there start at x 76.4 um, but the nearest VSS M5 strap that reaches
them is at x 81.4 um, and the strap at 75.95 um stops at y 200.4 um, below the top rows. The top
rows' current therefore ran about 5 um along the 18 nm M1 and M2 rails. A chain of seven clock
pad buffers sat on those rows.

Fix
---

.. code-block:: text

   ir_eco: hot window VSS (66.8, 194.1) to (86.8, 207.4), 11.32 mV at (76.8, 204.1)
   ir_eco: VSS M5 strap at x 76.812 um from 200.116 to 205.212 um, 10 rails, 9 nets displaced
   ir_eco: 1 straps and 31 vias added, 9 signal nets displaced
   ir_eco: 7 clock pad buffers moved
   ir_eco: 0 router violations
   ir_eco: summary 1 straps, 31 vias, 7 pad buffers moved (up to 9.34 um), 0 cells added, 9 nets displaced, 0 router violations

The strap runs from the nearest VSS M6 strap past the ten hot rail ends, on the M5 track that
displaces the fewest signal nets, with the vias copied from the grid's own stacks (114 cuts). The
pad buffers moved out of the window as one chain, 1.5 um apart in arrival order; each pad's
output arrives 1.0 to 2.8 ps later at SS than before. The router's timer read setup +88.2 ps and
hold +12.9 ps before and after, so no repair ran.

Before and after
----------------

=========================================  =======================  =======================
Figure                                     r10 (full6)              e01 (eco1)
=========================================  =======================  =======================
VSS drop at virus power                    1.80% (11.32 mV) at      1.36% (8.58 mV) at
                                           (76.8, 204.1)            (159.2, 204.7)
VDD drop at virus power                    1.35% (8.50 mV) at       1.35% (8.50 mV) at
                                           (291.6, 115.3)           (291.6, 115.3)
VSS drop at 1.25 times virus power         2.25% (14.15 mV)         1.70% (10.73 mV)
VDD drop at 1.25 times virus power         1.69% (10.62 mV)         1.69% (10.62 mV)
Power at virus workload, SS                98.82 mW                 98.82 mW
Setup slack, func SS                       +93.2 ps                 +93.2 ps
Hold slack, FF                             +10.2 ps                 +10.2 ps
Mean clock arrival at SS (sign-off)        334.9 ps                 334.9 ps
Latest register at SS (own report)         344.4 ps                 344.4 ps
Skew at SS (own report)                    22.7 ps                  22.7 ps
Port registers from the mean, any corner   11.9 ps                  11.9 ps
Clock-pin slew at TT                       27.5 ps                  27.5 ps
Cells added, moved, resized, removed                                0, 7, 0, 0
Straps and vias added                                               1 M5 strap, 31 vias
Nets routed again                                                   18 (sign-off frozen)
Router violations, DRC violations          0, 0                     0, 0
=========================================  =======================  =======================

The worst VSS point moves to the top edge beside the pair 1 channel (8.58 mV), at another pad
chain, and
VDD's stays east of the split-horizon tables, 43.6 um from the nearest VDD bump, both under the
goal. Neither was treated, since no tile there reaches 90% of the goal.

The margin-point maps before and after are ``doc/images/ir_margin_map_r10.png`` and
``doc/images/ir_margin_map.png`` (``make signoff-figures`` on full6 and eco1). A static solve is
linear in current, so the drop at 1.25 times virus power is exactly the virus drop times 1.25.

Own checks
----------

On the ECO layout the scan shift and capture simulation (43,860 bits), the four-state reset check,
the floorplan check, the clock report, the cell census, the hold census (3,839, unchanged) and the
sign-off figures pass.

Not done
--------

The ECO was tried on r10 once and met its goal in that round, so no further round was needed.
Its timing repair did not run, because the changes left setup and hold as they were. All figures
rest on the SRAMs' typical-only views and on their power as the locked limits give it, so they
are estimates.
