Block mask ECO on e01 (run e02)
===============================

Run e02 is the functional ECO of revision 1.1, the egress block mask, on the hand-off layout e01.
``make block-eco`` built it at commit ``165d77c`` from e01's database, and the layout was judged
whole by ``signoff run signoff/epf_block.toml --record`` (run blk1) and by
``make own-checks LAYOUT=build/flow/block_eco SIGNOFF_OUT=build/signoff/epf_block`` with
``block-equivalence`` added.

.. code-block:: text

   SIGNOFF PASS epf-block: 31 passed; not applicable: antenna, levels, record
   PASS  goals        5 of 5 items passed      ir_drop_pct 1.549 (at most 1.6), cells_added 774 (at most 1500)
   PASS  frozen       5 of 5 items passed      placement: 0 changes
   PASS  faults       2 of 2 items passed      block_write_late caught by bench:run/test=block_order
   PASS  rebuilt      4 of 4 items passed
   own-checks: PASS

The own checks include the proof of e02's netlist against the patched RTL, the scan shift and
capture simulation, the four-state reset check and the clock report, and each passed.

Estimate
--------

Before the run on e01 the cells were estimated at 750, and the configuration's goal was set at
twice that. The netlist patch has 552 cells, as ``scripts/block_eco_patch`` counts them on e01's
netlist, and the mask flops' clock leaf one more. The repair was put at about 200 buffers, from
the trial runs of the same script on r10's database, which has the same netlist (they added 721
to 741 cells). The plan had put the patch at about 370 cells. It had not counted the mask
register's next-state gates (64), the block write's answer on the configuration unit's answer
register (64), the duplicated output-word copies of 30 bits, which need a gate each, or the
inverted ones, which need an inverter too (30).

Patch
-----

The patch generator reads e01's netlist and the kit's cell functions, and finds each changed net
by query:

- each lane's output word bit, as the one net of the retire stage, tables and split-horizon SRAM
  through which the output register and both skid registers see it (286 nets for 256 bits, since
  30 bits have a copy of their own for the output register, in inverted sense);
- the retire stall of lanes 1 to 3, as the input through which their retire reads lane 0's table
  writes. Lanes 1 and 3 read it in one NAND gate and lane 2 in one AND gate, both through the
  inverter of lane 0's isolation write. The block write joins there in a NOR gate beside that
  inverter, so the stall gains no gate level;
- lane 0's retire (the enable of its split-horizon SRAM, before its buffers), its head and
  retire-stage fields, the reset register and the waiting configuration packet.

.. code-block:: text

   block_eco_patch: lane 0 retires on _017034_ (enable of lane[0].u_egress.u_sh_ram.u_macro), before its buffers on _017028_, the reset register is rst_q$_DFF_P_
   block_eco_patch: lane 1 stalls on _017031_ through remap12745
   block_eco_patch: lane 2 stalls on ['_017031_', 'net11953'] at remap13043
   block_eco_patch: lane 3 stalls on _017031_ through remap12745
   block_eco_patch: 286 word points, 1 stall points, 803 pins moved, 552 cells
   block_eco: mask register centred at (289.1, 109.6) um
   block_eco: clock leaf BUFx6f_ASAP7_75t_SL on clknet_3_2__f_clock_tap_east_out, beside clkbuf_leaf_44_clock_tap_east_out
   block_eco: chain lengths 913 914 915
   block_eco: after the ECO setup worst 27.9 ps, total 0.0 ps; hold worst 12.8 ps
   block_eco: 0 router violations

The layout script applies the edits, places each new cell between the cells it drives and the
driver of its first input (the generator gives each gate's timing-critical net to that pin),
clocks the 32 mask flops from a leaf buffer of their own beside the east register tap's leaf
nearest them (review finding R18), joins their scan enables to the nearest scan flop's, and puts
two of them into each chain ahead of that chain's flop nearest the register. Only new cells are
legalized, changed nets are routed again, and the repair may size only new cells and add buffers.

The ECO netlist is proved equal to the resynthesized patched RTL (``make block-equivalence``,
exit 0), and sign-off's equiv and rtl checks pass on it.

Cause and fix of the misses on the way
--------------------------------------

The script was first run on r10's database, whose netlist equals e01's. The first placements
pulled each gate to the centre of all its neighbours, which put the word gates halfway to the
mask register, and the first decode fed the block write into lanes 1 to 3's stall through four
gates after lane 0's buffered retire: setup missed by 59 to 98 ps on lanes 1 to 3's retire paths
(``lane[0].u_reorder_buffer.head_q[2]`` through the decode to ``u_config.pending_q[5]``). Placing
each gate by its loads and first input, taking lane 0's retire before its buffers and joining the
write beside the isolation write's inverter met setup at +27.6 ps by the router's timer.

The first whole runs on e02 then failed twice:

- frozen placement: the repair's ``repair_design`` shifted one start cell (``rebuffer844``) by one
  site, though every start cell was marked do-not-touch. The start cells now stay LOCKED until the
  repair is legalized, and the script stops if one moved.
- parasitics: 102 nets had no full parasitics. The mask flops had been made with bare brackets in
  their names, which the other registers have escaped, so the DEF's flat names did not match. The
  patch now escapes them, and the script clears the old wires of every net that lost or gained a
  pin before the incremental route.

Before and after
----------------

=========================================  =======================  =======================
Figure                                     e01 (eco1)               e02 (blk1)
=========================================  =======================  =======================
Cells added (patch, clock leaf, repair)                             774 (552, 1, 221)
Cells added by kind                                                 225 AND2, 68 NOR2, 64 AO21,
                                                                    32 OA21, 32 OAI21, 35 NAND2,
                                                                    30 OR2, 39 INV (8 of repair),
                                                                    3 others, 32 SDFHx1, 213
                                                                    repair buffers, clock leaf
Cells moved, removed, resized                                       0, 0, 0
Nets rerouted (sign-off frozen)                                     1,405
Setup slack, func SS / TT / FF             +93.2 ps / n.r. / n.r.   +39.8 / +218.5 / +276.4 ps
Hold slack, FF / TT / SS                   +10.2 / +25.7 / +44.0    +10.2 / +25.7 / +44.0 ps
Latest register at SS (own report)         344.4 ps                 345.0 ps
Mean clock arrival at SS (sign-off)        334.9 ps                 336.6 ps
Skew at SS (own report)                    22.7 ps                  21.5 ps
Port registers from the mean, any corner   11.9 ps                  13.1 ps
Clock-pin slew at TT (own report)          27.5 ps                  32.8 ps, at a mask flop
VDD drop at virus power                    8.50 mV, 1.35%           9.76 mV, 1.55%
VSS drop at virus power                    8.58 mV, 1.36%           8.58 mV, 1.36%
VDD, VSS drop at 1.25 times virus power    1.69%, 1.70%             1.94%, 1.70%
Power at virus workload, SS                98.82 mW                 99.37 mW
Scan chains                                16 of 911 to 913 flops   16 of 913 to 915 flops
Hold buffers (own census)                  3,839                    3,973
Router violations, DRC violations          0, 0                     0, 0
=========================================  =======================  =======================

n.r.: not recorded for e01 in this table's source (``runs/ir_eco.rst``).

The own clock report's figures are those of e02 as blk1 and the release clone judged it. This
record first quoted 345.1 ps latest, 21.7 ps skew and 33.1 ps slew, which the report gave on the
layout of the ECO script before commit ``d4b700f`` (768 cells added, start cells not locked
through the repair). The report repeats exactly on one layout: it gave 345.0, 21.5 and 32.8 ps on
this build's and on the release clone's e02 (byte-identical databases) at 1, 4, 8 and 15 threads.

The worst setup path through the new logic is lane 1's untagged bit 30, whose output register
has a word copy of its own in inverted sense: ``lane[1].u_egress.retire_desc_q[18]`` through the
source-port decode and the new OR gate to ``lane[1].u_egress.out_data_q[126]``, +39.8 ps at SS.
The five worst paths of the router's timer after the ECO (+27.9 to +41.3 ps) all end at lanes 1
and 2's output registers through new word gates. The retire stall of lanes 1 to 3, which missed
by up to 98 ps on the trial runs, is not among them.

``doc/images/layout_e02.png`` (``scripts/block_picture.py``, from e02's DEF and the ECO's list of
added cells) shows the 774 cells in red: the word gates beside each lane's output registers at
the east edge, the mask register and answer logic between them, and buffers in the channels
between the banks.

What failed or went unchecked
-----------------------------

- The VDD peak moved to the mask flops' clock leaf buffer east of the split-horizon tables, where
  e01's VDD peak already was, and rose from 8.50 to 9.76 mV (1.55%, 0.05 points under the ECO's
  goal). The leaf was not moved, since the goal holds and a move would change its arrival.
- Two mask flops per chain keep e01's balance (911 to 913 flops there, 913 to 915 here: the slices
  differ by one flop, and the reset synchronizer's chain holds its second stage too), at the cost of scan
  links from every chain to the register, which cross most of the die for the western chains.
  59 of the 134 hold buffers sit on scan links. The 66 slew buffers sit mostly on the mask flops'
  outputs, which reach the word gates of all four lanes (a count by net of e02's netlist).
  Rebalancing the chains' ends instead was not tried.
- The hold census (``make hold-census``) counts 60 more hold buffers than e01 on scan SI pins, 75
  more on SRAM inputs and 6 more on register D pins (a buffer can serve more than one class). Why
  the SRAM inputs took 75 was not traced.
- The scan capture check of release 1.1 predicted the capture from a table of the release 1.0
  registers, so it printed "capture of u_config.block_q not predicted (32 flops)" and left the
  mask register's capture unchecked, and this record did not say so. The check now predicts every
  flop's capture from the RTL copy that the netlist was built from: on e02 it checks 14,620 of
  14,620 flops (43,956 scan_out bits against 43,924 before), and it fails on a copy with one
  block_q flop's D pin tied off.
- The trial runs on r10 were judged only by the router's timer and the equivalence check, not by
  sign-off.
- All timing and power figures rest on the SRAMs' typical-only views and are estimates.
