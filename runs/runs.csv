run,stage,rob_depth,synth_cells,placed_cells,wns_ps,tns_ps,hold_ps,overflow,drc,core_um2,utilization_pct,ir_vdd_pct,ir_vss_pct,record,change
p01,place (stopped),32,76011,,,,,,,71190,,,,flow_checks.rst,rst_n without an input delay left the synchronizer's first stage unconstrained
p02,place,32,76011,88716,-92.4,-830.4,-9.7,,,71190,54.30,,,place_timing.rst,first placement with the draft RTL
p03,place,16,50887,59183,-89.0,-501.1,-9.0,,,61991,53.98,,,place_timing.rst,ROB_DEPTH 16
p04,place,16,51292,58993,60.7,0.0,-2.3,,,62145,54.01,1.71,2.00,place_timing.rst,setup repair at placement
p05,place,16,51292,58588,-47.0,-75.7,-2.0,,,62145,53.93,1.69,1.77,grid_sizing.rst,M5 straps over the SRAMs at 1.2 um
p06,place,16,51292,58794,-20.2,-20.2,5.2,,,62145,53.91,1.27,1.41,grid_sizing.rst,M8 and M9 pairs at 6 um
p07,place,16,51292,58690,85.8,0.0,-2.3,,,62145,54.15,1.27,1.38,place_timing.rst,synchronizer's second stage follows its first in the chain
c01,cts (trial),16,51292,,,,,,,62145,,,,clock_tree.rst,stock tree builder from the mux: latency 53 to 478 ps and 425 ps of skew
c02,cts,16,51292,71552,4.2,0.0,10.2,,,62145,,,,clock_tree.rst,trunk with taps and gate taps; SRAMs on shared tree nets; 11469 hold buffers
r01,final,16,51292,77122,10.9,0.0,5.7,0,0,62145,,,,routing.rst,first routed layout; macros moved onto the M4 tracks; SRAM clock buffers of their own
r02,final,16,51292,70747,45.3,0.0,10.8,0,0,62145,,,,clock_tree.rst,longer trunk stages; SRAMs as branches 50 ps ahead; clock gates moved to their registers
e01,eco,16,51292,73485,30.6,0.0,10.8,0,0,62145,,,,routing.rst,late port registers moved up a level: skew 84 ps and 76 ps clock slew; withdrawn
r03,final,16,51292,73196,3.7,0.0,12.8,0,0,62145,,,,routing.rst,branches rebalanced on the extracted tree; input ports buffered
r04,final,16,51223,66755,36.0,0.0,12.7,0,0,62134,55.21,,,routing.rst,same flow on the placement with the AND-OR clock mux; func mode at both corners
r05,final,16,51223,67016,30.2,0.0,12.9,0,0,62134,55.21,,,routing.rst,port nets and their buffers kept from repair; outputs driven by logic buffered
r06,final,16,51223,65110,60.7,0.0,13.7,0,0,62134,55.03,1.30,1.77,signoff_final.rst,first build from an empty folder; tree nets named apart; ECO by a second timer's offsets took 5 pads off the west tap (sign-off port skew 60.2 ps)
r07,final,16,51223,65623,58.3,0.0,13.7,0,0,62134,55.08,1.30,1.77,signoff_final.rst,cuts priced at the kit's resistance; ECO measures the branches itself in rounds; SIGNOFF PASS (run full4)
r08,final,16,51223,62965,63.1,0.0,13.0,0,0,62134,54.75,1.35,1.91,signoff_final.rst,SLVT clock tree; ECO aims every branch at the latest branch less its pads; insertion 344.9 ps; SIGNOFF PASS (run full5)
c03,cts,16,51223,60687,29.2,0.0,10.0,,,62134,,,,clock_tree.rst,every clock gate drives eight leaf buffers itself; east register tap cut in four; latest branch aim 406.2 ps against r08's 389.7 at the same stage
c04,cts,16,51223,62881,17.9,0.0,10.0,,,62134,,,,clock_tree.rst,a root buffer beside each gate above eight leaves; east gate taps on the middle trunk stage; latest branch aim 443.9 ps
c05,cts,16,51223,60488,28.9,0.0,10.0,,,62134,,,,clock_tree.rst,tree builder's clusters up to 80 um; latest branch aim 402.7 ps
r09,final,16,51223,,93.1,0.0,13.1,,,62134,,,,clock_tree.rst,east register tap cut in four; the ECO takes a pad off at half its delay; target 342.5 ps and latest register 352.9 ps; not kept
r10,final,16,51223,62876,88.2,0.0,12.9,0,0,62134,54.77,1.35,1.80,base_closure.rst,test controls timed from the registers' mean arrival in the flow's mode; 3839 hold buffers; SIGNOFF PASS (run full6); base of the IR ECO
e01,ir_eco,16,51223,62876,88.2,0.0,12.9,0,0,62134,54.77,1.35,1.36,ir_eco.rst,drop ECO on r10: one VSS M5 strap and 31 vias at the top edge beside bank 1 and seven clock pad buffers moved; SIGNOFF PASS (run eco1); hand-off layout of release 1.0
e02,block_eco,16,51041,63638,27.9,0.0,12.8,0,0,62134,54.89,1.55,1.36,block_eco.rst,revision 1.1 block mask as a functional ECO on e01: 552 patch cells and a clock leaf of their own for the 32 mask flops; 774 cells added; SIGNOFF PASS (run blk1); hand-off layout
g01,final,16,50980,64987,33.4,0.0,10.2,0,0,62134,55.02,1.34,1.49,g125.rst,1.25 GHz grade at 800 ps from the revision 1.1 RTL: rail-end M5 straps and every pad chain spread; latest register 349.4 ps; SIGNOFF all but record (run g01)
g02,final,16,50980,62744,43.1,0.0,10.1,0,0,62134,,,,g125.rst,trial on g01: M6 straps at the core edges and only edge pad chains spread; latest register 353.7 ps fails the clock report; three variants of the rebalancing and tree also failed
g03,final,16,50980,63273,47.3,0.0,10.1,0,0,62134,54.85,1.49,1.41,g125.rst,g02 with the grade's routed rebalancing (6 ps tolerance and a 344 ps bound on the latest register); latest register 342.3 ps; SIGNOFF PASS (run g03); the grade's hand-off layout
e03,spare_eco,16,51041,65798,39.7,0.0,10.2,0,0,62134,55.27,1.55,1.36,revision_1_2.rst,120 spare clusters (1920 spares and 240 ties) on e02 in fill among each unit's cells; only the tie nets routed with every other net held; slacks from sign-off; SIGNOFF PASS (run spr1)
m01,metal_eco,16,51229,65798,39.5,0.0,10.2,0,0,62134,55.27,1.56,1.36,revision_1_2.rst,revision 1.2 as a metal-only ECO on e03: 12 spares gate each lane's bit-4 decode lines with the routed flag; 35 nets rerouted on M2 to M4 and nothing from M5 up changed; slacks from sign-off; SIGNOFF PASS (run met1); hand-off layout
p01,recover_eco,16,51229,63851,43.2,0.0,6.5,0,0,62134,55.04,1.55,1.36,recover_p01.rst,scan and hold recovery on m01: 274 chain links that need delay mended by 149 local moves; 2113 links changed and 1947 hold buffers removed (hold census 3973 to 2026; 191 on SI pins); 2125 nets routed with every other net held; no cell moved; slacks from sign-off; SIGNOFF PASS (run rec1); hand-off layout of release 1.4
c01,ir_eco,16,51229,65462,80.4,0.0,12.1,0,0,62057,55.29,1.26,0.98,column.rst,column derivative of revision 1.2 in a 207.36 x 309.96 um outline with the lanes on the south and north edges; floorplan c01d and clock plan E; spares planned with the pins held in reach; slacks from sign-off; run col1 passed 30 checks and failed the clock-off-corner fault's clean copy on the spare rule
c02,ir_eco,16,51229,65351,91.1,0.0,11.5,0,0,62057,55.49,1.28,0.98,column.rst,c01 with the spares planned within 23 um; hot-spot stage found nothing over 90% of the 1.6% goal; slacks from sign-off; SIGNOFF PASS with the release bars (run col2); own clock report 364.9 ps latest against 350 ps; not released
