Clock tree
==========

The clock enters at the southwest corner, while 11,330 of the 14,588 registers sit in the east
region and the bank pairs, 250 to 500 um of Manhattan distance away. ``flow/cts.tcl`` builds
the tree from the floorplan by query:

- The clock mux moves to the southwest corner. A buffer beside it drives the trunk, which
  climbs the west region to the central channel and runs east along it. Trunk buffers
  (BUFx24) stand at the channel's west end, in its middle and in the east region, about
  117 um apart, so none of them sits in the crossbar's corner of the channel. The trunk nets
  carry a double-width, double-spacing rule and are held to M6 and M7.
- Each region (west, bank pair 0, bank pair 1, east) has a register tap for its free
  registers. Its clock gates are cut by height into groups of at most 16, each on a gate tap
  at the group's centre, so every gate sits at one depth. Each gate first moves to the centre
  of the registers it clocks and is sized to ICGx4.
- The tree builder works on the register taps and on every gated net (``-clk_nets``), with
  ``set_wire_rc -clock -layer M5``, a BUFx4 to BUFx12f list and a 25 ps skew bound.
- A script balances the branches (each register tap and each gate's registers) by pad
  buffers at their inputs until every branch mean is within 20 ps of the latest.
- The SRAM clock pins are taken off before the tree builder. Each region's SRAMs hang on a
  feed buffer at its taps, each SRAM on a buffer of its own, and each SRAM is balanced as a
  branch that arrives 50 ps ahead of the registers' mean.
- The registers on port paths are checked against the mean at the slow corner.

Figures are from ``make clock-report`` on the routed database, in the functional mode with
extracted wires. Insertion is the latest register's arrival, midway between early and late,
and skew is the spread of those arrivals over all registers.

Stock tree builder
------------------

A first trial (c01) ran the tree builder from the mux output with the same wire and buffer
settings and no trunk:

.. code-block:: text

   [INFO CTS-0901]  Latency 52.8 - 477.9 ps, skew 425.2 ps, largest slew at a register 38.2 ps
   [INFO CTS-0017]     Max level of the clock tree: 13.

The tree builder balanced neither the 72 gated branches against the free ones nor the east
region against the west, which confirms review findings R7 and R8.

Trunk and balancing
-------------------

The first trunk (c02) chained five trunk buffers 50 to 120 um apart and padded each branch in
steps of about 20 ps. Two faults showed:

- A pad buffer gives 17 to 40 ps at the slow corner, by its load, so branches with a small
  lag overshot the latest branch and the target rose by about 9 ps a round (449 to 523 ps in
  six rounds). Branches are now padded one buffer per 40 ps of lag, and only beyond a 20 ps
  tolerance.
- Hanging an SRAM's 25 fF clock pin on a shared tree net slowed that branch by 60 to 140 ps.
  The SRAMs now have buffers of their own behind a feed buffer per region.

Longer trunk stages (r02) saved little, since the latest branch is the east region's gated
one: its slow-corner path is about 55 ps of mux and root buffer, 180 ps of trunk, 35 ps of
gate tap, 25 ps of clock gate and 60 ps of tree below the gate.

The placement estimate and the extracted tree differ most in branches with long pad chains,
whose delay grows more from the fast to the slow corner than a wire's. The ECO stage
(``flow/eco.tcl``) therefore takes the branches again on the extracted wires and removes or
adds one pad buffer per 19 ps of offset (see ``routing.rst``).

====  ===============  ===========  =============  ============  ==============
Run   Insertion (ps)   Skew (ps)    Port gap (ps)  Clock slew    Cells after
      slow, latest     slow         slow           typical (ps)  the stage
====  ===============  ===========  =============  ============  ==============
r01   476.9            61.4         39.2           29.1          77,122
r02   435.7            65.1         39.4           28.8          70,747
r03   421.7            25.3         11.6           27.8          73,196
r04   418.5            33.4         16.4           27.3          66,755
r05   414.1            29.6         13.6           27.9          67,016
r06   443.4            102.5        57.5           28.9          65,110
r07   414.5            33.6         17.9           28.9          65,623
r08   344.9            23.9         11.6           28.6          62,965
r10   344.4            22.7         10.3           28.6          62,876
====  ===============  ===========  =============  ============  ==============

r06 and r07 are the first builds from an empty build folder, with the tree's buffers and nets
named apart. They share the clock tree and the route; they differ only in the ECO (below).

In r05 the typical corner reads 315.3 ps of insertion and 25.6 ps of skew, and the fast corner
262.4 ps and 30.3 ps; port registers stay within 20.3 ps of the mean at every corner, the
SRAMs arrive 43 to 60 ps ahead of the registers' mean at placement, and 1.1% of the instances
are SLVT.

ECO by rounds
-------------

On r06 the ECO took the branch offsets from a script in the open timer, which read the routed
DEF and put the west register tap 86 ps late; the ECO took 5 of its 12 pads off (and 2 each off
the pair taps), and sign-off then read
that tap's 33 lane input registers 60 ps early (``lane[1].u_ingress.desc_q[24]`` at 340.9 ps
against a mean of 401.1 ps at SS, 60.2 ps against the 44.45 ps limit). The router's timer, given
sign-off's own SS parasitics of the same layout, read the same register 60.2 ps off, and the
branches by clock root showed the cause:

.. code-block:: text

   clock_tap_west                       n    33 mean  -59.5  ports   33
   clock_tap_pair0                      n   224 mean  -15.0  ports  167
   clock_tap_pair1                      n   739 mean  -14.8  ports   62
   clock_tap_east                       n  3352 mean   +0.4  ports  572
   bank[5].u_bank.u_rmw_gate.u_icg      n   256 mean  +37.8  ports    0
   bank[1].u_bank.u_rmw_gate.u_icg      n   256 mean  +34.4  ports    0

The flow's own extraction had priced every via at zero, since the technology LEF gives the cut
layers no resistance; sign-off prices them at the kit's values. Every stage now sets those
values, and the ECO measures the branches itself in up to three rounds, routing the changed
nets between them. A late branch loses as many pads as its offset holds of its own measured pad
delay; an early one gains pads at 25 ps each. On r07 (same tree and route as r06):

.. code-block:: text

   eco: round 1, 76 branches, 14588 registers, slow-corner mean 401.3 ps, branches -18.5 to +39.4 ps
   eco: round 1 took out 14 pad buffers and added 0
   eco: round 2, 76 branches, 14588 registers, slow-corner mean 396.8 ps, branches -14.1 to +12.9 ps
   eco: round 2 took out 1 pad buffers and added 0
   eco: round 3, 76 branches, 14588 registers, slow-corner mean 396.5 ps, branches -13.8 to +10.8 ps

The open-timer script is gone from the flow. Its reading of the west tap was never reproduced
by the router's timer or by sign-off, and its cause was not found.

SLVT tree and the floor target
------------------------------

r07 left the insertion delay at 414.5 ps at SS (mean 396.3 ps) against 350 ps. Every branch but
one carried pad buffers (28 one, 38 two, the pair and west taps and the RMW gates four to ten),
since the tree stage pads each branch up to the latest one at the placement estimate, and the
ECO then balanced the branches about their mean rather than taking pads off all of them. The
clock path of the worst setup endpoint showed where the time goes at SS (late): clk in 7.6 ps,
port buffer 26.2, mux 55.4, trunk root 86.7, trunk stages 135.2, 192.2 and 252.6 ps, east gate
tap 290.9 ps, two pads, the clock gate and two tree levels, 431.5 ps at the register.

Two changes went into r08, on the same placement:

- The clock mux, trunk, taps, clock gates, tree buffers and pads take the SLVT flavour of their
  cells (``CLOCK_VT`` in ``flow/config.mk``). The branches' latest aim at the tree stage fell from
  454.1 to 389.7 ps, and SLVT instances rose from 518 to 2,083 (3.3%, against 25%).
- The ECO aims every branch at the latest branch less its own pads, the earliest time that all
  branches can share, and takes pads off every branch above it:

.. code-block:: text

   eco: round 1, 76 branches, 14588 registers, slow-corner mean 336.2 ps, target 333.0 ps, branches -9.5 to +39.4 ps
   eco: round 1 took out 17 pad buffers and added 0
   eco: round 2, 76 branches, 14588 registers, slow-corner mean 331.8 ps, target 333.0 ps, branches -9.5 to +9.9 ps

On r08 the clock report reads, on the final database:

.. code-block:: text

   clock_report: slow    insertion mean 331.5 ps, latest 344.9 ps (late 370.5), earliest 321.0 ps
   clock_report: slow    skew 23.9 ps, port registers within 11.6 ps of the mean
   clock_report: typical insertion mean 263.2 ps, latest 272.9 ps (late 292.8), earliest 253.5 ps
   clock_report: typical skew 19.3 ps, port registers within 6.3 ps of the mean
   clock_report: fast    insertion mean 226.9 ps, latest 236.1 ps (late 253.5), earliest 213.5 ps
   clock_report: fast    skew 22.6 ps, port registers within 11.8 ps of the mean
   clock_report: clock-pin slew 28.6 ps at typical
   clock_report: SLVT 2083 of 62952 instances, 3.3%
   clock_report: PASS

The SRAM clock pins arrive 36.7 to 55.3 ps ahead of the registers' mean at the tree stage, and
the hold buffers fell from 6,126 (r07) to 3,953.

Insertion margin
----------------

Insertion meets the 350 ps limit by 5.1 ps at the latest register of r08, and the power-virus
ECO will move clock buffers, so four changes aimed at 335 ps or less. The latest register belongs
to bank 7's RMW gate branch. Its path at SS on the routed r08 database (late arrival at each
output, from ``report_arrival`` on the extracted wires):

.. code-block:: text

   port buffer 23.6   clock mux 48.0   trunk root 73.5   west stage 116.2   middle stage 164.8
   pair 1 gate tap 199.7   one pad 236.8   clock gate 261.6
   tree below the gate 287.0, 325.6, 346.2, 369.1 ps at bank[7].u_bank.rmw_row_q[46]/CLK

That branch is late only because the ECO left it one 24 ps pad, 9.6 ps above the target. The
target of 333.0 ps is set by the latest branches without pads, all in the northeast: lane 3's
reorder-buffer entry 1 (332.7 ps, three levels below its gate), the east register tap (328.2 ps,
3,352 registers under three levels) and lane 3's entries 2 and 0 (324.7 and 323.2 ps, two
levels). The gates of lane 3 take the clock at 257.2 ps (late) from their gate tap, after four
trunk stages, and each entry's 128 registers spread over up to 80 by 57 um.

Each trial below was judged at the clock tree stage on r08's placement, against r08 at the same
stage (placement estimate, latest branch aim 389.7 ps, lane 3's gated branches 374.8 to
385.1 ps), and the last one on the routed database:

=====  ===========================================  ==============  ==========================================
Run    Change                                       Latest aim      What it showed
=====  ===========================================  ==============  ==========================================
c03    each gate drives eight leaf buffers itself;  406.2 ps        lane 3's gated branches 392 to 406 ps: the
       east register tap cut into four                              ICGx4 took 52 to 60 ps to drive eight
                                                                    leaves spread over the entry's area
c04    a root buffer beside each gate above the     443.9 ps        the wire from the middle stage to each
       eight leaves; east gate taps on the middle                   east gate tap, about 150 um, took 95 ps
       trunk stage
c05    tree builder's clusters up to 80 um          402.7 ps        lane 3 entry 2 rose from 376.0 to 394.3 ps
       (from 50)                                                    under larger clusters
r09    east register tap cut into four at their     target 342.5,   the four taps at their groups' centres
       groups' centres; the ECO takes a pad off at  latest 352.9    loaded the east stage, and lane 3's gated
       half its delay (routed, ``make final``)      ps (routed)     branches came 9 to 10 ps later
=====  ===========================================  ==============  ==========================================

None of the four reached 335 ps, so r10 keeps r08's tree (``flow/cts.tcl`` and ``flow/eco.tcl``
unchanged) and reads 344.4 ps at the latest register, 331.7 ps mean, at SS. What limits it is the
northeast corner: lane 3's reorder-buffer entries lie farthest along the trunk, and their
registers are spread so widely that the tree below each gate needs two or three levels. Keeping
each entry's registers together at placement, or a trunk stage of their own nearer the
northeast, are the untried steps. All timing figures rest on the SRAMs' typical-only views and
are estimates.
