Base closure (runs r09 and r10)
===============================

Run r10 is the signed-off base layout from which the power-virus IR ECO starts. It was built by
``make final`` at commit ``00ffc2d`` on r08's placement and clock scripts, with one constraint
changed for the flow's own mode, and judged whole by ``signoff run signoff/epf.toml --record``
(run full6) and by ``make own-checks`` on the same files. Run r09 and the clock tree trials c03
to c05 are recorded in ``clock_tree.rst``; none of them is kept.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS epf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       7 of 7 items passed, 207 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed, 2082 s
   PASS  slack        36 of 36 items passed, 1708 s
   PASS  clocks       10 of 10 items passed, 2691 s

The whole run took 56 minutes on 15 cores with layout runs beside it. The record check wrote
the 17 figures of ``runs/signoff.csv``. The checks that moved against r08 (full5) are goals, which
now holds the outline goal of 64,352 um2 (the die is 64,351.7 um2), and faults, which now judges
seven faults of the project's own and passes all of them.

Hold buffers by class
---------------------

``make hold-census`` follows each hold buffer back to the port or cell that drives its chain and
forward to the timing endpoints that it delays. A buffer that serves several classes counts under
each of them.

====================  ======  ======  ===============================================================
Class                 r08     r10     Needed in the signed-off modes because
====================  ======  ======  ===============================================================
SRAM inputs           949     998     the macros' 50 ps pin hold at FF, in func and shift
scan SI pins          2,071   2,078   shift times each chain link from QN to SI with no logic between
register D pins       237     224     func, register to register
lane ports            623     602     both modes check hold with zero minimum port delay
scan ports            98      56      shift times scan_in to the first SI and the last flop to scan_out
test controls         88      0       (none: scan_en and test_mode are constant in both modes)
Total                 3,953   3,839
Shared                77      81
====================  ======  ======  ===============================================================

In the flow's own mode scan_en and test_mode were timed from the bare scan_clk edge, while every
other port counts from the registers' mean arrival. Hold then asked each path from them for the
whole insertion delay: 48 buffers on scan_en before the scan enables, and on test_mode's path to
scan_out 40 before the scan-out AND gates (counted as test controls) and 40 after them (counted
as scan ports, since the gate is their source). The constraints now time the test controls from
the mean arrival like the scan ports, with no new exception. The test controls' class is gone and
the scan ports keep 56 buffers, on scan_in's paths to the first SI pins. The SRAM and lane classes
moved by about 50 and 20 buffers with the repair's order, and the total fell by 114.

Shift mode needs the SI class: the worst hold path at TT in both modes is a chain link,
``lane[0].u_reorder_buffer.entry[4].result_q[4]`` QN to ``entry[2].result_q[4]`` SI at
+25.7 ps. The worst at FF is an SRAM input, ``bank[5].u_bank.rmw_row_q[155]`` to the macro's
``wd_in[155]`` at +10.2 ps.

Clock insertion
---------------

Four changes aimed the latest register at 335 ps or less at SS. None reached it (see
``clock_tree.rst``, section Insertion margin), so r10 keeps r08's tree. Sign-off reads a mean
arrival of 334.9 ps at SS, a skew of 25.6 ps and port registers within 14.9 ps of the mean. The
own clock report gives 344.4 ps at the latest register (late 370.5 ps), 331.7 ps mean, 22.7 ps
of skew, port registers within 10.3, 6.3 and 11.9 ps of the mean at SS, TT and FF, and 28.6 ps
of clock-pin slew at TT.

Worst paths
-----------

Setup at SS in func, +93.2 ps, from the output-ready input of lane 3 into its output valid flop
(abridged from ``timing/func/SS/setup.rpt``):

.. code-block:: text

   0.3613 ^ lane[1].u_reorder_buffer.entry[3].desc_q[61]$_DFFE_PP_/CLK   (reference of the budget)
   0.7163 v input external delay
   0.7430 v port_buffer11839/Y (BUFx2_ASAP7_75t_L)
   0.8010 v hold13402/Y (BUFx2_ASAP7_75t_R)
   0.9101 ^ _059964_/Y (INVx4_ASAP7_75t_R)          fanout 43
   1.0600 v lane[3].u_egress.out_valid_q$_DFFE_PP_/D
   1.1531   data required time
   0.0932   slack (MET)

Hold at FF in both modes, +10.2 ps, into the SRAM of bank 5 (``timing/func/FF/hold.rpt``).

Figures against r08
-------------------

==================================  ===============  ===============
Figure                              r08 (full5)      r10 (full6)
==================================  ===============  ===============
Setup slack, func SS                +74.1 ps         +93.2 ps
Hold slack, FF                      +11.7 ps         +10.2 ps
Mean clock arrival, SS              333.1 ps         334.9 ps
Latest register, SS (own report)    344.9 ps         344.4 ps
Clock skew (sign-off)               25.0 ps          25.6 ps
Port registers from the mean        13.9 ps          14.9 ps
Static drop VDD, virus power        1.35% (8.49 mV)  1.35% (8.50 mV)
Static drop VSS, virus power        1.91% (12.0 mV)  1.80% (11.3 mV)
Power at virus workload, SS         98.74 mW         98.82 mW
Leakage                             2.08 mW          2.12 mW
Cells after layout                  62,965           62,876
Hold buffers                        3,953            3,839
SLVT share                          3.3%             3.8%
Wire                                786,865 um       787,990 um
Router violations, DRC violations   0, 0             0, 0
==================================  ===============  ===============

The SLVT share rose from 2,083 to 2,385 instances, all of them chosen by the repairs after the
tree, and leakage rose with it. The worst VSS drop stays at the same pad buffer at the top edge
beside bank 1 and fell by 0.7 mV; its cause was not traced.

Own checks
----------

``make own-checks SIGNOFF_OUT=build/signoff/full6`` passed: the scan shift and capture
simulation on the final netlist (16 chains, 43,860 bits), the four-state reset check, the
floorplan check on the final DEF (utilization 54.77%), the clock report, the cell census, the hold
census and the sign-off figures with their check on a lowered pin.

Not done
--------

The lowered SRAM power pin is not one of sign-off's faults: its copies of the project hold only
the top files of a sign-off run's folder, not ``ir/`` or ``power/``, so the drop figures cannot
run in them. ``make signoff-figures-bad`` still shows the script failing on it. All timing
figures rest on the SRAMs' typical-only views and are estimates.
