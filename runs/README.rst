Runs
====

``runs.csv`` holds one line for each layout run that reached or tried a stage, with its worst
setup and hold slack, total negative slack, the core and its utilization and, from run p04 on,
the grid drop estimate per rail. Runs p01 to p07 stop at placement, so their overflow and DRC
counts stay empty; from r06 on the drop columns hold sign-off's static drop at virus power. Slack
at placement is taken with ideal clocks; later slack is the flow's own at its last stage. All
runs use 27 ps of setup uncertainty, 5% derates and 10% on the SRAMs, whose Liberty is typical
only: every timing figure here is an estimate.

A record (``.rst``) beside the table explains each run that decided something.

==========================  ======================================================
Record                      Subject
==========================  ======================================================
``synth_depth.rst``         reorder-buffer depth against the synthesized cell count
``place_timing.rst``        setup repair at placement and the paths that fail
``grid_sizing.rst``         grid straps against the drop estimate
``flow_checks.rst``         the flow's stops and the floorplan check on bad inputs
``early_signoff.rst``       the constraints by mode against the early sign-off run
``equivalence.rst``         proving the placed netlist against the RTL
``clock_tree.rst``          the clock trunk, its taps and the balancing of branches
``routing.rst``             routing, the ECO on the routed database and the final layout
``signoff_full1.rst``       the first whole sign-off run, on an earlier routed layout
``signoff_final.rst``       the whole sign-off runs of r06 and r07, worst paths, own checks
``base_closure.rst``        the base layout r10, its hold buffers by class and its whole
                            sign-off run full6
``ir_hotspots.rst``         the hot spots of the static drop on r08 and their causes
``ir_eco.rst``              the drop ECO e01 on r10 and its whole sign-off run eco1
``release_1.0.rst``         the run of make signoff from a clean clone that made release 1.0
``block_eco.rst``           the block mask ECO e02 of revision 1.1 on e01 and its whole
                            sign-off run blk1
``release_1.1.rst``         the run of make signoff from a clean clone that made release 1.1
``g125.rst``                the 1.25 GHz grade's runs g01 to g03, their clock, drop and hold
                            census, and its whole sign-off run g03
``release_1.2.rst``         the run of make signoff from a clean clone that made release 1.2
``release_1.3.rst``         the run of make signoff from a clean clone that made release 1.3
``release_1.4.rst``         the run of make signoff from a clean clone that made release 1.4,
                            the two earlier attempts that failed and why, and p01's whole
                            run rec2 with the release bars
``revision_1_2.rst``        the spare cells of e03 and the metal-only change m01 of revision
                            1.2, with their whole sign-off runs spr1 and met1
``timing_correlation.rst``  timing m01 as sign-off times it, endpoint by endpoint against
                            sign-off run met_slack, and why the flow's own timing differed
``recover_p01.rst``         the scan and hold recovery p01 on m01: its plans, the attempt
                            p01a with its sign-off trial rec_fault, the restitch, the hold
                            buffers removed and its whole sign-off run rec1
``signoff.csv``             the main figures of sign-off runs full6 (r10, epf), eco1 (e01,
                            epf-ir), blk1 (e02, epf-block), spr1 (e03, epf-spare), met1 (m01,
                            epf-metal), rec1 (p01, epf-recover) and g03 (the grade,
                            epf-g125), written by
                            ``signoff run --record``
==========================  ======================================================
