Kempten-EPF design review
=========================

The plan was reviewed against the requirements before design work began. Each finding was worked
through a concrete case, and the plan was corrected without easing any requirement. Rows R1 to R15
are the findings of that review. R16 and R17 are cases found later, which changed the architecture
and were added with their fixes. The last column names the testbench run, the project's check or the
sign-off check that covers each row, and what it has shown so far.

The design has been taken to a routed layout (runs r07, r08 and r10), judged by whole sign-off runs
(``runs/signoff_final.rst``, ``runs/base_closure.rst``) and the project's own checks. Rows that rest on the final layout name
their run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - out_ready was registered before use and each lane had one output register. out_ready going
       high then low lost the held copy, going low then high sent it twice, and loading every other
       cycle held the block to 2.0 copies a cycle. The split-horizon word could not wait on the SRAM
       output either.
     - high
     - Output register and a two-entry skid buffer on each lane. out_ready drives only the output
       stage's enables, retire pops only while the skid buffer is empty (registered state), and the
       split-horizon word is captured at E6.
     - +test=backpressure passes, with out_ready toggling every cycle and at random and no copy lost
       or repeated. +test=workload passes at full rate.
   * - R2
     - in_ready is a flip-flop, so the copy it admits is pushed two edges after the count it was
       loaded from. With three replay entries, two more copies got in and the queue overflowed, under
       uniform traffic and on half the cycles with every lane on bank 0. Reorder-buffer credit had
       the same gap.
     - high
     - Ready only when entries after the edge, plus one for an occupied input register, plus one, is
       at most 4, and the same rule against ROB_DEPTH. The arbitration cycle model then gives 3.366,
       3.916 and 3.989 copies a cycle for 2, 3 and 4 entries.
     - +test=onebank and +test=random pass, with the RTL's overflow assertions on the replay queues
       and reorder buffers and the bench's check that in_ready stays high while a lane holds three
       copies or fewer. The cycle model reports no overflow. +test=workload passes.
   * - R3
     - The registered reset rose at one edge while in_ready still showed the 1 loaded there. A
       transfer completed at the next edge into logic held in reset and the copy was lost, and
       out_valid stayed high for that cycle.
     - high
     - in_ready and out_valid are cleared from the synchronizer's output, one edge ahead of the rest.
       in_ready rises only after the whole block has left reset, at the fifth edge after rst_n rises.
     - +test=reset passes, in mid-traffic with in_valid high. It drops the copies accepted at the
       three edges after rst_n falls, checks that nothing transfers from the fourth, and takes an
       access at the first edge with in_ready high. ``make xcheck`` and ``make xcheck-placed`` pass.
   * - R4
     - Reorder-buffer entries behind clock gates kept their done flags through a synchronous reset,
       because the gate never opened in reset. The first copy after a mid-traffic reset retired with
       an old bitmap.
     - high
     - The reorder buffer has done flags only, no valid flags, and its occupancy is the ingress
       counter. The done flags are ungated flip-flops with a synchronous reset. Only the data bits
       sit behind the gate.
     - +test=reset with completed entries waiting passes. ``make xcheck`` passes on the RTL and the
       synthesized netlist, and ``make xcheck-bad``, without the done flags' reset, fails as it must.
       Sign-off gatesim passes on the routed netlist (full4, full5), and ``make xcheck-final`` on r07 and r08.
   * - R5
     - The only state with scan_en 0 was func, reached by changing test_mode, which needs a reset that
       clears the shifted pattern. Full scan could capture nothing.
     - medium
     - Capture with test_mode 1 and scan_en 0 on scan_clk. A reset only when test_mode changes. The
       flow leaves scan_en and test_mode free.
     - ``make scan-sim`` passes, shifting all 16 chains of the placed netlist, capturing once and
       shifting out, and ``make scan-sim-final`` on the final netlists of r07 and r08 (43,860 bits).
       ``make scan-sim-bad``, with a flop cut out of one chain, fails as it must.
   * - R6
     - The kit's SRAM model ORs a write into the old word and drives unknowns after an idle cycle.
       A membership of 0x3 rewritten to 0x1 still forwarded port 1.
     - high
     - The project's model of each macro overwrites on a write and is undefined after an idle
       cycle, and sign-off is given it. No stage relies on read data holding.
     - +test=config, which clears a written bit and reads it back, passes. +test=backpressure
       passes.
   * - R7
     - A single trunk tap in the east region left the west corners about 360 µm away, about 150 ps of
       trunk and 160 to 240 ps of tree, near 450 ps against 350 ps.
     - high
     - Trunk taps with matched delay in the west region, the central channel and the east region.
     - Insertion delay, at most 350 ps at SS: 344.4 ps at the latest register of r10 (mean 331.7 ps),
       by ``make clock-report-final``, with an SLVT tree and every branch aimed at the latest branch
       less its pads. r07, with an LVT tree, read 414.5 ps (``runs/clock_tree.rst``).
   * - R8
     - 128 or more reorder-buffer clock gates below one tap with unbalanced gated branches. The kit
       records 84 ps of skew for 72 gates against the 80 ps limit.
     - high
     - Gates at one depth below the east tap, each gated net listed for the tree builder, gated and
       free branches balanced by script. At ROB_DEPTH 16 the block has 72 gates, 64 in the reorder
       buffers and 8 on the banks' RMW registers.
     - Skew 22.7 ps at SS on r10 (``make clock-report-final``), against 80 ps. Sign-off clocks passes
       on r07 (full4), r08 (full5) and r10 (full6).
   * - R9
     - The SRAMs' Liberty already charges about 3.0 mW each at the clock pin. Adding 6 and 1.5 mW on
       top put 90 mW of SRAM load into the analysis.
     - medium
     - 3.0 mW added to each 256x256, so it draws its specified 6 mW. Nothing added to the 256x32,
       whose 3.0 mW exceeds its 1.5 mW, a known conservatism.
     - ``make ir-estimate`` and sign-off's power settings add 3.0 mW to each 256x256 only. In full6
       each 256x256 draws 6.29 to 6.32 mW and each 256x32 3.17 to 3.21 mW
       (``make signoff-figures``).
   * - R10
     - The IR limit was derived at the typical corner. At 0.63 V the SRAMs' fixed power draws 11%
       more current and the limit is 15.1 mV, so a grid at 2.4% at typical reads about 2.5 to 2.8%
       at SS.
     - medium
     - Power and drop taken at SS, 2.4% of 0.63 V.
     - ``make ir-estimate`` prices the load at SS. Sign-off ir at SS passes in full6: VDD 1.35%,
       VSS 1.80%.
   * - R11
     - 12 bumps a rail carry about 11 mW each, against 4 mW a bump in the kit's 1.3% case. Scaling
       gives 2.0 to 3.7% against 2.4%, with die corners up to 90 µm from a bump of one rail.
     - high
     - Both rails' M9 straps under every pad, wide M8 and M9 straps, and a drop estimate at placement
       with the load spread by region, held to 2.0% before freeze, corners included.
     - ``make ir-estimate`` passes on run p07 at 1.27% on VDD and 1.38% on VSS, with the worst corner
       at 1.18%. Sign-off ir on +test=virus passes in full6 at 1.35% and 1.80% (limit 2.4%); the
       drop map is ``doc/images/ir_map.png``.
   * - R12
     - The SRAM inputs need 50 ps of hold, about five buffers on each of 2,296 inputs, and scan hold
       adds about 6,600 more. The laid-out block would be far above the synthesized count.
     - medium
     - SRAM clock pins arrive about 50 ps ahead of the register leaves, so hold is met by arrival.
       The laid-out count is reported beside the synthesized one.
     - Hold reads -2.3 ps at placement with ideal clocks (run p07), left to hold repair after the
       tree. 58,690 cells placed against 51,292 synthesized. On r10 the SRAM clock pins arrive 37 to
       55 ps ahead of the registers' mean at the clock tree stage, sign-off hold passes at every
       corner (full6), and the final layout of r10 holds 62,876 cells, 3,839 of them hold buffers, mostly
       on scan shift paths and SRAM inputs, against 51,223 synthesized (``make hold-census``).
   * - R13
     - A protocol model with one replay entry never lets a younger copy pass an older one, so its
       order and deadlock checks pass without any reordering.
     - medium
     - Two lanes, two banks, two replay entries and a four-entry reorder buffer, since two entries
       never reorder with two lanes.
     - ``make model``, whose four-entry run reaches a reordering after nine edges. +test=ordering
       drives that input sequence and passes with the order kept on both lanes. Results are in
       ``doc/protocol_models.rst``.
   * - R14
     - A copy is registered at E0 to E6 and taken by the next stage at E7, so the latency is seven
       cycles, not the six the plan stated.
     - low
     - Seven cycles stated, with the spare cycle kept for a crossbar repeater.
     - +test=latency passes and reports latency_cycles 7 against the limit of 8.
   * - R15
     - The SRAM read-data pins sit in the lower 37 µm of the macro. R0 and MY in the south row put
       them 47 to 84 µm from the central channel, past the read path's 150 µm wire budget.
     - low
     - South row placed R180 and MX, so the read data of each bank faces the channel.
     - ``make check-floorplan`` passes on run p07. ``make check-floorplan-bad``, with bank 5 turned
       to R0, fails as it must (``runs/flow_checks.rst``).
   * - R16
     - A VLAN write was answered as soon as its row write was done, while lanes 1 to 3 still held
       copies that had read the old entry. Software then wrote a split-horizon or isolation entry
       that depended on the new VLAN entry, and those copies left with the old VLAN entry and the
       new split-horizon or isolation value.
     - high
     - The answer is held until lanes 1 to 3 have retired what their reorder buffers held when the
       row write was done, by a counter per lane loaded with its count then and decremented at each
       retire. Lanes 1 to 3 retire nothing at the edge at which lane 0 retires a split-horizon or
       isolation write. A later packet on lane 0 retires behind the held answer. out_ready held low
       on lanes 1 to 3 then delays lane 0, which the interface states.
     - +test=ordering passes, with lanes 1 to 3 loaded across a VLAN write and a dependent
       split-horizon or isolation write sent right behind it. All runs check the rule across
       tables. +test=backpressure passes.
   * - R17
     - The RMW's read and write used the bank's single SRAM port outside the arbiter. A lookup
       granted on that bank in the same cycle needed the port too, so either the lookup got undefined
       data or the row write was lost.
     - high
     - Both RMW accesses go through the bank's arbiter above all lookups. The arbiter withholds
       lookups at the two RMW grant edges, and a lookup granted at the edge between them reads the
       old row.
     - +test=config, +test=ordering with lanes 1 to 3 loading the written bank, and +test=random
       pass.

Sign-off checks named above are those of the sign-off command. The insertion delay, skew and hold
buffer figures of each run from the first clock tree on are in ``runs/clock_tree.rst``.


Mutant survivors
----------------

Sign-off's mutant check passes. It caught 28 of 30 mutants and 20 of 20 control mutants. The two
survivors are of one kind, an inverted Q on one descriptor flip-flop of a reorder-buffer entry.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Flip-flop
     - Change
   * - ``lane[1].u_reorder_buffer.entry[1].desc_q[20]``
     - Q inverted
   * - ``lane[3].u_reorder_buffer.entry[3].desc_q[11]``
     - Q inverted

An entry keeps its descriptor whenever its clock gate opens without an allocation, so the flop's Q
also feeds the entry's hold path. With Q inverted, the stored bit therefore flips at each later clock
of that entry's gate. Between allocation and retire the gate opens exactly once more, at completion.
The two inversions cancel, so the head reads the bit as it was written, and no port shows a
difference in any reachable sequence. The gate opens at other times only with scan_en at 1. The
bench cannot reach these mutants, and they stand as survivors.


Revision 1.1 review
-------------------

Revision 1.1, the block mask as a functional ECO on e01, was checked against the requirements and
the released design by working concrete cases through it. Rows R18 to R21 are its findings. Each
was fixed in the design without easing any requirement, and the last column names the check that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The 32 mask flip-flops took their clock from the nearest leaf of the east register tap. Their
       clock pins and wire add about 23 fF to that leaf, which slows a BUFx4 at SS from 45.8 ps to
       about 70 ps and moves its registers from about 330 ps to about 355 ps, past the 350 ps
       insertion limit. Port registers on that leaf leave the 30 ps band around the mean. A clock
       gate below the leaf puts the flops one gate later, also near 355 ps, and no start cell may
       be moved to recover the time.
     - high
     - A leaf buffer of their own, driven from the east tap's net one level above the leaves and
       sized to arrive with that tap's other leaves. A clock gate, if one is used, hangs on an east
       gate tap at the depth of the reorder-buffer gates.
     - The project clock report on the extracted e02 database, with insertion at most 350 ps and
       skew at most 80 ps at SS, port registers within 30 ps of the mean and clock-pin slew within
       60 ps at TT. On e02 the mask flops' own leaf under the east tap gave insertion 345.0 ps latest
       and 333.4 ps mean at SS (e01: 344.4 ps), skew 21.5 ps, port registers within 10.1 ps and
       clock-pin slew 32.8 ps, worst at a mask flop (``make clock-report-final``).
   * - R19
     - Once the committed views are built from e02, their first line and the moved arcs differ
       from the views that the e01 configuration builds. Its comparison of committed and rebuilt
       views fails, its release run fails, and ``make signoff`` fails with it.
     - medium
     - e02 replaces e01 as the hand-off layout, and both ``[[rebuilt]]`` entries move from
       ``signoff/epf_ir.toml`` to ``signoff/epf_block.toml``.
     - ``make signoff`` from a clean checkout, with all three configurations passing. In release 1.1 it gave SIGNOFF PASS on epf, epf-ir and,
       with the release bars, epf-block, whose rebuilt check found the committed views equal to
       e02's (``runs/release_1.1.rst``).
   * - R20
     - A planted block write that takes effect one edge late cannot be seen at the ports. In that
       cycle lanes 1 to 3 retire nothing and lane 0's retire register holds the packet, whose answer
       is not masked, so no word reads the mask. The fault survives, and the faults check fails
       without testing the ordering rule.
     - medium
     - The planted write takes effect two edges late. A bench case holds out_ready[0] low across a
       block write, so that a younger lane-0 lookup retires in the cycle right after the packet.
     - The epf-block configuration's faults check, with the fault "block write two edges late",
       and the block_stall case of +test=block_order. The planted fault failed +test=block_order, and
       run alone the block_stall case caught it too (a copy younger than the write left unmasked).
   * - R21
     - While the egress queue manager holds out_ready[0] low, for instance because the failed
       port's queue is full, a block write can wait in lane 0 (``doc/interface.rst``, Time for a
       block write to take effect), and lanes 1 to 3 keep sending copies to the failed port until it
       retires, so the mask may not take effect within a few cycles.
     - medium
     - The time to take effect is given with out_ready[0] high. The queue manager must keep taking
       lane 0's words while a block write waits and drop the copies for the failed port itself
       meanwhile.
     - The block_time case of +test=block, which counts the edges from acceptance of a block write to the first
       masked copy on each lane with out_ready high, and the interface and integration notes
       (``doc/interface.rst``, ``doc/integration.rst``). The bench counted 10 edges on lane 0 and 8
       on lanes 1 to 3, each within the bound it checks.


Speed grade 1.25 GHz review
---------------------------

The design of the 1.25 GHz speed grade, a new layout of revision 1.1 at 800 ps in e02's slot, was
checked against the requirements and the released design by working concrete cases through it.
Rows R22 to R26 are its findings. Each was fixed without easing any requirement. The last column
names the check that covers it, and gives a result only where that check has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - Port budgets scaled with the period come to 320 ps of input and 401 ps of output delay.
       The neighbours keep their 355 ps and 445 ps at the boundary, so the replication engine's
       355 ps and the block's 480 ps make an 835 ps path, and the block's 399 ps and the queue
       manager's 445 ps make 844 ps, both against 800 ps. Each block would pass its own sign-off
       and the paths between them would fail.
     - high
     - The grade's limits keep 355 ps of input and 445 ps of output delay at 800 ps. Inside the
       block that leaves 800 - 355 - 27 = 418 ps after an input and 800 - 445 - 27 = 328 ps before
       an output, less setup and OCV. r10's worst path, lane 3's out_ready into its output valid
       flip-flop at +93.2 ps (full6), comes to about +4 ps with the same cells.
     - Sign-off timing of epf-g125 with the locked port budgets, func at SS. On g03 (run g03) the
       worst path is that one, lane 3's out_ready into its skid counter, at +52.7 ps.
   * - R23
     - The locked bench checks the ports to the cycle (latency exactly seven, the answer and grant
       times of configuration packets), so a pipeline stage added for the grade fails the latency
       and ordering runs. A configuration that judged the revision 1.1 RTL would also compare a
       netlist built from a grade patch with the unpatched RTL.
     - medium
     - An RTL change for the grade keeps every port's cycle behaviour and touches only ``rtl/``.
       It is a patch of its own, applied after ``eco/block_mask.patch``, with a reason from a
       placed timing report at 800 ps, and the grade's design file names the patched copy. A
       pipeline stage is outside the grade, and is listed as pending with its report if one
       proves necessary.
     - The locked bench's twelve runs at 800 ps, and sign-off rtl and equiv on epf-g125. Run g03
       passed all twelve runs with clk at 0.8 ns and latency 7, and rtl and equiv. The grade met
       800 ps without an RTL change, so it has no grade patch.
   * - R24
     - Every stage of the base flow is keyed to the hashes of ``constraints/epf.sdc``,
       ``flow/config.mk`` and ``flow/pdn.tcl``. Setting the period there, or adding e01's strap to
       ``flow/pdn.tcl``, rebuilds r10 differently. e01's ECO then finds no hot window at the top
       edge, e02 changes, and the record and rebuilt checks fail.
     - medium
     - The grade has constraints, flow settings, a grid script and a clock script of its own
       (``constraints/epf_g125.sdc``, ``flow/g125/``) and builds in ``build/g125``. The released
       files are not edited. The clock pad buffers are spread by a rule in the grade's clock
       script that finds them by query.
     - ``make signoff`` from a clean clone, rebuilding r10, e01 and e02 byte for byte, with all
       four configurations passing. The release 1.2 run at commit ``f1ee7b9`` did so
       (``runs/release_1.2.rst``).
   * - R25
     - An SRAM adder of 3.3 mW, rounded down from 6.667 - 2 × 1.345 pJ × 1.25 GHz = 3.304 mW,
       charges each 256x256 below its specified 6.67 mW at 1.25 GHz.
     - low
     - 3.31 mW in the grade's limits.
     - The per-instance power of the grade's sign-off run, which ``make signoff-figures`` holds to
       6.67 mW within 1 mW for each 256x256. Run g03 charged each 256x256 6.98 to 7.14 mW.
   * - R26
     - The ``[frozen]`` table has no key for the macros alone. Its placement key holds every cell
       of the start layout, which a new layout cannot keep. A grade floorplan with a bank moved or
       turned therefore passes a table that keeps ports, pins, pin_order and outline.
     - low
     - ``[frozen]`` proves the ports, pins, pin order and outline only. The floorplan check,
       given e02's DEF as its reference (``scripts/check_floorplan --reference``), holds every
       macro's position, orientation and status and every pin's side and layer to it. Final DEFs
       are compared, because the clock tree stage raises six macros by 24 nm onto the M4 tracks.
     - The floorplan check on the grade's final DEF against e02's (``make g125-own-checks``), which
       g03's passes. The final DEFs of r10, e01 and e02 pass it against e02's too. ``make check-floorplan-moved`` on
       e02's DEF failed as it must on bank 1 moved by one site
       ("bank[1].u_bank.u_vlan_ram.u_macro stands at (42.214, 121.2) where the reference has it at
       (42.16, 121.2)") and on table 2 turned to MX ("lane[2].u_egress.u_sh_ram.u_macro is MX
       where the reference has it R0").


Revision 1.2 review
-------------------

Revision 1.2, the routed flag made as a metal-only ECO on the spare-cell layout e03, was checked
against the requirements and the released design by working concrete cases through it. Rows R27 to
R30 are its findings. Each was fixed without easing any requirement. The last column names the
check or run that covers it, and gives a result only where that check has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - The routed flag gates the source-port decode, which lies on e02's worst setup path, +39.8 ps
       at SS (run blk1) from a lane's retire register through the decode to an output register. An
       RVT NAND2 spare adds about 35 ps at 3 fF, and the detour to the spare and back adds wire on
       top, which takes the whole slack. m01 cannot add, move or resize a cell, so no repair after
       routing can win the time back.
     - high
     - Every cluster holds LVT NAND2, NOR2 and INV spares at x2 drive, and each unit's clusters
       stand among its own cells. The cut is timed on e03's extracted database with the spares where
       they stand, before any routing, and a cut on the decode input with the most slack is
       preferred. After three failed attempts the change falls back to a base-layer ECO on e03, and
       the miss is listed.
     - The timing of the chosen cut with the spares where they stand, and sign-off timing of m01,
       func at SS. The cut taken gates the lines of ``source_port[4]`` with two LVT NAND2x2 spares
       a lane. On placement estimates the worst path through the new gates had -9.4 ps against the
       block's -69.4 ps. Timed on m01 as sign-off times it (``make eco-sta``), the worst path
       through the new gates has +56.4 ps, 17 ps more than the block's worst. m01's sign-off run
       met1 gives +39.5 ps at SS against e03's +39.7 ps, and the worst path (lane 1's isolation
       group to untagged bit 126) does not pass through the new gates. The first attempt stood.
       The 333.5 ps that this row first gave came from a timing that saw no wires and is withdrawn
       (record Spare cells (e03) and revision 1.2 (m01), section m01: timing before and after
       routing).
   * - R28
     - A spare count taken from the block's total alone, about 70 clusters, leaves cells 34 µm from
       the nearest spare, against the 25 µm that the spread rule allows. One inverter of bit 62
       cannot serve the four lanes, whose egress stages stand in separate quarters of the east
       region.
     - medium
     - Each unit instance gets clusters in proportion to its cells, one for about every 600 and at
       least one, about 105 in all, spread over the unit's cells. The 25 µm rule is checked, and
       clusters are added where it fails. Each lane has an inverter or buffer of its own
       retire_desc_q[62].
     - The floorplan check's spare rules on e03's final DEF (clusters per unit instance, the 25 µm
       distance), and m01's netlist, in which each lane's decode takes the flag of its own lane.
       e03 has 120 clusters: 102 from the count rule and 18 added for reach, at
       least one in each of the 27 unit instances. The floorplan check passes with the farthest
       cell 23.5 µm from a cluster (runs spr1 and met1), and fails on a floating spare input and
       on bank 3 without a cluster. Each lane's two gates take the flag from a spare buffer of
       that lane's own ``retire_desc_q[62]``.
   * - R29
     - Sign-off counts an added flip-flop as a change to the frozen clock tree, so e03's
       ``[frozen]`` table, which keeps e02's clock tree with no exception, fails on the spare
       flip-flops. The project's scan checks would report their tied scan enables and flip-flops on
       no chain.
     - medium
     - e03's ``[frozen]`` table excepts the spare flip-flops, with the reason. The scan shift and
       capture checks and the floorplan check's chain rule leave out the ``spare_*`` cells and
       report how many they left out.
     - Sign-off frozen on e03 and m01, and the scan shift and capture checks and the floorplan
       check on both, each with its count of spares left out. Sign-off frozen passes on e03 with the 120 spare flip-flops excepted and on
       m01; the scan shift and capture checks pass on both with 14,620 flops, leaving out 120
       spare flip-flops, and the floorplan check's chain rule leaves out 120.
   * - R30
     - The bench puts the lane number in metadata bits 33:32, descriptor bits 62:61, so under
       revision 1.2 every copy of lanes 2 and 3 would be routed and no copy of lanes 0 and 1. A
       patch that exempts lanes 2 and 3 from source suppression regardless of bit 62 then passes
       every run, and the equivalence check, which proves the netlist against that patched RTL,
       cannot see it.
     - high
     - The bench patch moves the lane tag out of bit 62, and a new run sets and clears bit 62 at
       random on every lane. A planted fault exempts one lane from source suppression regardless of
       the flag.
     - The revision 1.2 bench with the new run, and the faults check with the planted fault, which
       the bench must catch. The revision 1.2 bench passes its 12 runs on the revision 1.2 copy,
       and in run met1 the routed run checked 340 to 455 hairpin copies and 144 to 335
       suppressions a lane. Both planted faults (lane 0 exempt, lanes 1 to 3 ignoring the flag)
       fail the routed run in sign-off's faults check (run met1).


Scan and hold recovery review
-----------------------------

The plan of the scan and hold recovery p01, which restitches m01's scan chains and removes the hold
buffers that no link needs, was checked against the requirements and the released design by working
concrete cases through it. Rows R31 to R35 are its findings. Each was fixed in the plan before the
layout was made, and R34 replaced a power target that the removal could not reach. The last column
names the check or run that covers each row, and gives a result only where that check has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - The ECO's timing was to time shift with scan_en at 1. The flow's timer passes no edge through
       a clock gate whose test enable is held at 1, so the registers behind the 64 reorder-buffer
       gates and the 8 RMW gates would be unclocked, and the SI links among them would go untimed
       when their buffers are judged.
     - high
     - Shift is timed so that every flop that sign-off clocks is clocked. ``make eco-sta`` puts
       scan_en's constant on the other loads of its tree and leaves the gates' SE pins free, and the
       unclocked endpoints are counted and compared with sign-off's.
     - ``make eco-sta`` and ``make timing-correlate`` on m01 against run met_slack: unclocked 0
       against 0 in every session. The router there clocked the gated registers even with scan_en
       held at the port, and the workaround was kept (record Timing correlation with sign-off,
       section Shift mode and clock gates). On the restitched layout every session reports 0
       unclocked endpoints (record Scan and hold recovery (p01), section Timing).
   * - R32
     - Every SI pin hangs on a functional QN net. A full restitch in clock-tree order would change
       10,000 to 14,600 nets and could reroute the QN net that launches the worst path. No step
       timed setup again after routing.
     - high
     - Only links that need delay are restitched, by local moves. The QN nets of the flops that
       launch within 60 ps of the worst setup slack are held. The changed nets are routed with every
       other net held, and setup at SS is timed on the extracted wires before sign-off.
     - The restitch plan, which held the QN nets of 34 flops launching within 60 ps of 39.4 ps, and
       the comparison of ``make recover-compare``, which found 2,125 listed nets changed, no other
       net and no cell (record Scan and hold recovery (p01), sections The restitch and Routing).
       Setup at SS on the restitched layout's extracted wires is +43.1 ps against m01's +39.4 ps
       (section Timing), and sign-off run rec1 gives +43.2 ps.
   * - R33
     - Removal and repair had been decided on placement estimates before routing, which on m01 read
       -69.4 ps of worst setup against sign-off's +39.5 ps. A link within one leaf has about 20 ps
       of hold slack against the clock tree stage's margin of 10 ps, so an error of that size decides
       each removal and each repair either way.
     - medium
     - Restitch and remove, route and extract, then judge each removal and repair hold on the
       extracted timing. The repair's nets are routed and the layout is timed again.
     - ``flow/recover_hold.tcl`` on the restitched layout's extraction: worst hold 6.4 ps at FF, no
       endpoint under the 5 ps margin, no buffer added. It buffers each SI pin under the margin with
       a BUFx2 of its own, up to three rounds, and calls the router's repair only for other
       endpoints under the margin, since a trial on the attempt p01a that called it regardless
       added 1,439 buffers (record Scan and hold recovery (p01), sections Attempt p01a and Hold
       repair). The SI buffering has not yet had a pin to buffer.
   * - R34
     - The power target of 99.0 mW needed 0.28 µW from each of about 1,840 removed buffers. In the
       virus workload most flops are idle, so the removal saves about 0.1 to 0.3 mW.
     - medium
     - Area recovery first. Power must not exceed m01's, and the saving is compared with the removed
       buffers' share of m01's per-instance power.
     - Sign-off power and the power goal of epf-recover, run rec1: 99.36 mW against
       m01's 99.51 mW. The 1,947 removed buffers drew 0.158 mW of m01's per-instance power in m01's
       power run met_power (record Scan and hold recovery (p01), section p01 against m01).
   * - R35
     - The clock script balances the flops at the chain ends as port registers, and each scan-out
       gate is a start cell at its chain's last flop. New chain ends would be unbalanced port
       registers, a link into an old padded end needs delay even within one leaf, and a chain made
       only of reorder-buffer entries would end far from its gate.
     - medium
     - Every chain keeps m01's first and last flop and its own flops, and no link into or out of the
       last flop is moved. A hop over 50 µm may take a repeater.
     - The restitch plan and the scan chain order of p01: every chain starts and ends on m01's flops
       and holds 913 to 915 flops, and no link made by a move is longer than 50 µm (the longest
       48.2 µm), so none took a repeater. The clock report puts the port registers within 9.9 ps of
       the mean at SS (m01 10.0 ps) and 13.2 ps at FF (13.1 ps), and the scan shift and capture
       pass on all 16 chains (record Scan and hold recovery (p01), sections The restitch and p01
       against m01).


Column derivative review
------------------------

The plan of the column derivative, a layout of revision 1.2 in a 2:3 outline with the lanes on the
south and north edges (Kempten-EPF specification, Column derivative), was checked against the
requirements and against p01 by working concrete cases through it. Rows R36 to R40 are its
findings. Each was fixed in the plan before the first layout was placed. The last column names the
check or run that covers each row and gives what the floorplan trials c01a to c01g and the clock
trials A to G on c01d have shown (record Column derivative), and then what the check showed on
the layout c02, judged by the whole sign-off run col2 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - p01's latest registers are lane 3's reorder-buffer entries, 4.8 ps inside the 350 ps
       insertion limit, and p01's trunk costs about 0.39 ps a µm at SS. The first plan put the
       reorder buffers 20 to 30 µm further from the clock pin with p01's tree, about 8 ps more, so
       the latest register would arrive near 353 ps. It also hung all 72 clock gates on the north
       tap, although 8 of them gate the banks' RMW registers, which would then sit about 250 µm of
       tree beyond it.
     - high
     - The trunk gets stages of the derivative's own in the central column. The reorder buffers'
       64 gates are grouped by lane on gate taps fed from the channel stage, one stage from the
       root, and the 8 RMW gates hang on the gate taps of their bank pairs. Each entry's registers
       are to be kept together, and the insertion is judged at the first clock tree.
     - The own clock report on the first clock tree and on the final layout (insertion at most
       350 ps, skew at most 80 ps, port registers within 30 ps). Entries kept together by fences
       of their own cost 313 ps at placement (c01a), so the entries are left to the placer, and
       in c01d an entry's registers spread over a median of 210 µm against p01's 101 µm. In clock
       trial A the tree from a gate to its latest register took 100.9 ps against p01's 78.4 ps,
       and the gated branches of the reorder buffers ended latest. Over trials A to G the routed
       ECO's mean arrival at SS came to 348.8 to 360.5 ps. On c02 the project clock report fails:
       the latest register arrives at 364.9 ps at SS on col2's parasitics, with a mean of
       350.5 ps, and the latest registers are the reorder-buffer entries and lane 1's out_data
       registers. The skew (35.7 ps at FF) and the port registers (within 16.9 ps) are within
       their limits. The miss is an open row of ``signoff/pending``.
   * - R37
     - The first plan gave the north region about 60 µm, about 10,300 µm² of rows after the
       split-horizon tables. Its reorder-buffer, retire, output and skid flip-flops with their
       selects need about 5,900 µm², 57% before clock, repair, hold and spare cells, while the
       40 µm south region would sit near 15%. Cells spill into the pair channels and the central
       column, the entries spread, and the region's load density rises to about 3 W/mm².
     - high
     - The regions are sized from their cell area, with 22.14 µm for the south region, 35.07 µm
       for the central channel and 80.43 µm for the north region, which the cells planned there
       fill to about 41%.
     - The floorplan check's region figures and the placement's density and congestion, then the
       drop map. The floorplan of c01d has the heights of the fix. The trials that fenced the
       reorder buffers into the north region (c01a, c01a', c01b, c01e and c01g) overfilled the
       routes, up to 1,404% over capacity near the central column, and missed setup by 128.8 to
       868 ps at global routing (c01a by 313 ps at placement already). In c01d, which was taken, the
       placer puts the reorder buffers, egress units and configuration unit around the crossbar,
       and the entries spread as this row foresaw. The drop
       estimate at placement reads 1.17% on VDD and 1.25% on VSS against 2.0%. On c02 sign-off
       ir reads 1.28% on VDD and 0.98% on VSS (col2), 1.61% and 1.22% at 1.25 times virus power,
       and the hot-spot stage found no window above 90% of its goal of 1.6%. The worst VDD point
       lies at (155.7, 159.0) µm, near the east pair channel at the foot of the north row.
   * - R38
     - Every released configuration takes its bump feed points from
       ``signoff/power_sources.toml``, written for the 310 × 207 µm die. For the 207 × 310 µm die a
       third of the points lie beyond the east edge and the bump rows at 225 and 275 µm get none,
       so the ir check fails. Writing the shared file again breaks the ir checks of the released
       configurations.
     - medium
     - The derivative's drop estimate writes a feed-point file of its own
       (``signoff/epf_column_power_sources.toml``, ``make column-power-sources``), which only
       epf-column includes.
     - Sign-off ir of epf-column, and the released configurations' ir in a release run. The file
       holds the 12 bumps of each rail on the 4 by 6 grid, 150 points on VDD and 165 on VSS, and
       the drop estimate of c01d that wrote it reads 1.17% and 1.25%. The shared file is
       unchanged. On c02 epf-column's sign-off ir passed with the derivative's file, at 1.28% on
       VDD and 0.98% on VSS (col2).
   * - R39
     - e03's spare flip-flops are dont_touch, and a dont_touch flip-flop stops the tree builder.
       e03 added its spares after routing, but the derivative places its spares with the design,
       before the clock tree.
     - medium
     - The spare gates and ties go in with the design after placement
       (``flow/column/spares.tcl``). The spare flip-flops are added only after the clock tree is
       built (``flow/column/spare_flops.tcl``).
     - The derivative's clock tree stage, and the floorplan check's spare rules on the final
       layout. In c01d the tree was built with the spare gates in place, and the 105 spare
       flip-flops were added after it, 1,890 spare cells and 205.2 µm² in all. The 25 µm rule
       then failed on a port buffer that the clock tree stage had added, out_ready[2]'s at
       50.6 µm from the nearest cluster. The spare plan now also keeps the places of the port
       buffers in reach. On c01 (112 clusters) two cells stood 25.2 and 25.1 µm from a cluster
       (col1). c02's plan puts every cell within 23 µm of a cluster, with 118 clusters and 2,124
       spare gates and ties, and its 118 spare flip-flops were added after the tree. The
       floorplan check still fails on one cell: rebuffer2170, which a later stage moved 14 µm,
       stands 27.2 µm from the nearest cluster. Every other spare rule passes.
   * - R40
     - The first plan left the scan stitch to the base placement script, which stitches slices
       after global placement and ends the chains at the south edge. That is m01's method, which
       left about 2,140 hold buffers on SI pins against the target of 300, and the chain ends
       would lie about 200 µm from the scan ports on the west edge.
     - medium
     - The chains are stitched along the clock tree's leaves after the tree is built, as a stage
       of the derivative's own (``flow/column/scan_stitch.tcl``), and the base stitch is skipped.
     - The hold census of the final layout (at most 300 on SI pins and 2,300 in all) and the scan
       shift and capture simulation. In c01d the 16 chains hold 913 to 914 flip-flops, and of
       their 14,604 links 13,664 share a leaf, 727 the leaf's parent and 213 neither, with
       43,662 µm from flop to flop. The hold census after the clock tree stage counts 84 buffers
       on SI pins and 1,834 in all. On c02 the scan shift and capture pass on 16 chains of 913 to
       914 flip-flops, with 14,620 captures predicted. The hold census counts 186 buffers on SI
       pins, within the target of 300, and 2,503 in all, over the target of 2,300, mostly on the
       lane ports (1,089 on in_desc into the ingress registers fenced at the south edge) and on
       register D pins.
