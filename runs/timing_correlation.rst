Timing correlation with sign-off (m01)
======================================

The ECO layouts are timed in the flow before sign-off sees them, and on m01 that timing disagreed
with sign-off by tens of picoseconds. ``make eco-sta`` now times a layout as sign-off times it, and
``make timing-correlate`` compares the result with a sign-off run, endpoint by endpoint. Every
figure below comes from commit ``a9ca7b1`` with ``flow/eco_sta.tcl``, ``mk/timing.mk`` and
``scripts/timing_compare`` added in the working tree, on m01 as ``make metal-eco`` built it
(``build/flow/metal_eco.odb`` and ``.def``). The sign-off figures come from run met_slack::

   signoff run signoff/epf_metal.toml --only slack -j 3 --out build/signoff/met_slack

Old disagreement
----------------

``flow/eco_timing.tcl`` timed m01 in one router session with both corners, the constraints in the
flow's own mode (``EPF_MODE`` unset) and the router's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - m01
     - Flow's own timing
     - Sign-off (met1, met_slack)
   * - Worst setup, SS
     - +119.9 ps
     - +39.5 ps
   * - Worst hold, FF
     - -63.1 ps
     - +10.2 ps

What differed
-------------

The causes were found by timing m01 with one difference removed at a time and comparing every
endpoint with met_slack. The first two cover the figures above. The others remain once each mode
and corner has its own session.

#. The router hands an extraction to its timer only by way of a written and read SPEF, or with an
   option of its own. ``flow/eco_timing.tcl`` did neither, so its timer saw no wires at all: lane
   2's ``retire_desc_q[62]`` had its clock 225 ps after the edge, against 361 ps on the extracted
   tree.
#. The flow's mode leaves ``scan_en`` and ``test_mode`` free and times them on scan_clk. The
   -63.1 ps hold is the path from ``scan_en`` to ``bank[1].u_bank.capture_q``, which is a constant
   in func and shift. With both corners in one session, the port budgets also count from one
   register chosen for both corners.
#. The router's own extractor reads about 15% more capacitance on m01's wires than the sign-off
   extraction (median over 66,238 nets), and none of its options or engine versions tried on the
   base layout came nearer. The parasitics now come from OpenROAD on the layout's DEF, with the
   kit's rules, the cut resistances of ``flow/corners.tcl`` and extraction corner 0, as sign-off
   extracts them. The two SPEF files give the same capacitance and resistance on every net.
#. The router's timer adds a delay where several inputs of a gate switch together (8.7 ps on the
   AO32 of one path at SS). The sign-off timer times them one at a time. A hook under ``tools/``
   sets the router's timer alike.
#. For an output delay with a reference pin, the router's timer prices the reference register as a
   capture clock (early arrival for setup and late for hold, with reconvergence credit), while the
   sign-off timer adds its late arrival for setup and its early arrival for hold. The 520 output
   ports read 12 to 28 ps worse at SS. The script now sets these budgets itself from the
   reference register's arrival, as sign-off counts it.

Derates, the SRAM derate and the clock uncertainties are read from ``constraints/epf.sdc`` in both
and gave no gap. The gated-clock and recovery checks are switched on as in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - m01, func
     - Setup SS
     - Hold FF
     - Endpoints over 2 ps (SS setup, FF hold)
     - Largest gap
   * - One session a mode and corner, router's extraction
     - 27.6 ps
     - 12.8 ps
     - 22,730, 11,960
     - 42.3 ps
   * - Sign-off's extraction
     - 38.7 ps
     - 11.2 ps
     - 1,051, 7,108
     - 28.2 ps
   * - Gate inputs one at a time
     - 39.4 ps
     - 11.2 ps
     - 520, 520
     - 28.2 ps
   * - Output budgets as sign-off counts them (``make eco-sta``)
     - 39.4 ps
     - 11.2 ps
     - 0, 0
     - 1.9 ps
   * - Sign-off, met_slack
     - 39.5 ps
     - 10.2 ps
     -
     -

Shift mode and clock gates
--------------------------

Design review finding R31 held that the router's timer passes no clock through a clock gate whose
SE pin is held at 1, which in shift would leave the 10,240 registers behind the 64 reorder-buffer
gates and the 8 RMW gates unclocked. ``flow/eco_sta.tcl`` therefore reads the shift constraints
with ``scan_en`` taken off the port and puts the constant on the 14,294 other loads of the
``scan_en`` tree, leaving the gates' SE pins free. On m01 this made no difference: timed with
``scan_en`` held at the port, as the constraints say, the router clocked every gated register too,
in one-corner and two-corner sessions alike, and every endpoint slack was the same. The gates' 72
SE pins now count as unconstrained endpoints, which sign-off does not list. Besides these, the
router lists four full-adder CON pins (``_088903_`` and three more) as endpoints that sign-off does
not list.

The unclocked count is that of register clock pins that no clock reaches and no constant holds.
The 120 spare flops have their clock tied off and count in neither.

Results
-------

``make eco-sta STA_SESSIONS="func_slow func_fast shift_slow shift_fast func_typical shift_typical"``
took about two minutes on m01, and ``make timing-correlate`` with the same sessions passed.

.. code-block:: text

   eco_sta: func slow setup worst 39.4 ps, hold worst 44.0 ps, unclocked endpoints 0
   eco_sta: func fast setup worst 275.9 ps, hold worst 11.2 ps, unclocked endpoints 0
   eco_sta: shift slow setup worst 777.4 ps, hold worst 44.0 ps, unclocked endpoints 0
   eco_sta: shift fast setup worst 833.3 ps, hold worst 11.2 ps, unclocked endpoints 0
   eco_sta: func typical setup worst 219.0 ps, hold worst 25.6 ps, unclocked endpoints 0
   eco_sta: shift typical setup worst 814.6 ps, hold worst 25.6 ps, unclocked endpoints 0
   timing_compare: ok func slow setup sample of 300 endpoints: largest gap 1.29 ps, 0 over 2 ps, 0 missing
   timing_compare: PASS, every comparison within tolerance

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Mode, corner
     - Setup, ours
     - Setup, sign-off (gap)
     - Hold, ours
     - Hold, sign-off (gap)
     - Unclocked, ours and sign-off
   * - func, SS
     - 39.4 ps
     - 39.5 ps (-0.1)
     - 44.0 ps
     - 44.0 ps (0.0)
     - 0, 0
   * - func, TT
     - 219.0 ps
     - 218.5 ps (+0.5)
     - 25.6 ps
     - 25.7 ps (-0.1)
     - 0, 0
   * - func, FF
     - 275.9 ps
     - 276.4 ps (-0.6)
     - 11.2 ps
     - 10.2 ps (+1.0)
     - 0, 0
   * - shift, SS
     - 777.4 ps
     - 777.4 ps (0.0)
     - 44.0 ps
     - 44.0 ps (0.0)
     - 0, 0
   * - shift, TT
     - 814.6 ps
     - 814.6 ps (0.0)
     - 25.6 ps
     - 25.7 ps (-0.1)
     - 0, 0
   * - shift, FF
     - 833.3 ps
     - 833.3 ps (0.0)
     - 11.2 ps
     - 10.2 ps (+1.0)
     - 0, 0

Sign-off writes each endpoint's slack to ``timing/MODE/CORNER/sta.tsv``, and its ``report.json`` gives
the same worst slacks. The comparison takes every 128th common endpoint by name and sign-off's 50
worst, for setup and for hold: 300 to 302 endpoints a side in each session, 3,614 in all, the
largest gap 1.35 ps (shift, SS, setup). Over all endpoints, about 32,130 a session, no gap exceeds
1.9 ps and the mean gap is under 0.05 ps. The gaps of about 1 ps that remain were not traced. At FF
the largest hold gaps (+1.0 ps) are at the SRAMs' write-data pins, which hold sign-off's worst hold
path (``bank[5].u_bank.rmw_row_q[155]`` to ``wd_in[155]``). The port budgets of the two timers
count from different registers near the mean clock arrival (``lane[0].u_ingress.desc_q[63]``
against ``lane[1].u_reorder_buffer.entry[3].desc_q[56]`` at SS), because the procedure that the
constraints source chooses it by other means in each timer.

``make timing-correlate-bad`` raised the worst setup slack of func at SS by 5 ps in a copy, and the
comparison failed, naming the endpoint:

.. code-block:: text

   timing_compare: FAIL func slow setup lane[1].u_egress.out_data_q[126]$_DFFE_PP_/D: ours 44.4 ps, sign-off 39.5 ps, gap +4.9 ps
   timing-correlate-bad: the comparison failed on lane[1].u_egress.out_data_q[126]$_DFFE_PP_/D shifted by 5 ps, as it must

A missing or cut short ``sta.tsv`` fails it as well. The same targets on the base layout r10
(``final.odb``) against run sta_base_slack (``signoff/epf.toml``, slack only) passed with every
endpoint within 1.2 ps.

The launch slack of the 14,740 scan flops at SS (``func_slow/scan_flops.tsv``) has no counterpart
in sign-off, which lists only each endpoint's worst path. None of them is more than 0.3 ps above
the least slack that sign-off gives to a path the flop launches, and for 852 they agree within
2 ps. In shift at FF
the hold slack of all 14,620 SI pins is within 0.8 ps of sign-off's, the least 13.0 ps
(``lane[0].u_reorder_buffer.entry[2].result_q[46]``).

Paths through the revision 1.2 gates
------------------------------------

The eight ``routed_gate`` nets are the outputs of the spare NAND2 gates that revision 1.2 connected.
Each slack is the worst of all paths through the gate's output, from the eco-sta run of m01
(``nets.tsv`` and ``nets.rpt`` of each session). In shift the paths run on scan_clk.

.. list-table::
   :header-rows: 1
   :widths: 18 30 13 13 13 13

   * - Net
     - Gate
     - Setup SS, func
     - Hold FF, func
     - Setup SS, shift
     - Hold FF, shift
   * - routed_gate_0_0
     - spare_lane0_egress_0_fast_nand2
     - 143.7 ps
     - 129.6 ps
     - 9,254.7 ps
     - 129.6 ps
   * - routed_gate_0_1
     - spare_lane0_egress_2_fast_nand2
     - 102.8 ps
     - 168.1 ps
     - 9,213.8 ps
     - 168.1 ps
   * - routed_gate_1_0
     - spare_lane1_egress_2_fast_nand2
     - 66.8 ps
     - 181.0 ps
     - 9,177.8 ps
     - 181.0 ps
   * - routed_gate_1_1
     - spare_lane1_egress_0_fast_nand2
     - 56.4 ps
     - 187.3 ps
     - 9,167.4 ps
     - 187.3 ps
   * - routed_gate_2_0
     - spare_lane2_egress_2_fast_nand2
     - 120.0 ps
     - 196.3 ps
     - 9,231.0 ps
     - 196.3 ps
   * - routed_gate_2_1
     - spare_lane2_egress_1_fast_nand2
     - 81.1 ps
     - 155.4 ps
     - 9,192.1 ps
     - 155.4 ps
   * - routed_gate_3_0
     - spare_lane3_egress_3_fast_nand2
     - 92.1 ps
     - 144.2 ps
     - 9,203.1 ps
     - 144.2 ps
   * - routed_gate_3_1
     - spare_lane3_egress_0_fast_nand2
     - 57.1 ps
     - 196.6 ps
     - 9,168.1 ps
     - 196.6 ps

The worst setup paths start at a lane's flag register ``u_egress.retire_desc_q[62]`` and pass its
flag buffer, except lane 2's first, which starts at ``retire_desc_q[16]``, and all end at
``u_egress.out_data_q``. Five of the eight are the worst path of their endpoint, and there sign-off
gives the same slack within 0.1 ps (56.39 ps against 56.35 ps at lane 1's ``out_data_q[123]``). The
hold paths start at ``retire_desc_q[16]`` (lane 2's first gate at ``[62]``) and end at
``u_egress.skid_data_q``, whose worst hold paths come from elsewhere.

Not checked
-----------

The runs here took the router's timer setting from ``build/flow/eco_sta/sta_hook.tcl``. It equals
``tools/sta_hook.tcl``, which ``mk/timing.mk`` reads and which was committed afterwards in
``7a0edb6``. The typical corner was compared in this run only, since the default sessions are SS
and FF. Sign-off's pulse-width and minimum-period items were not compared.
