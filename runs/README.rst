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

============================  ======================================================
Record                        Subject
============================  ======================================================
``synth_depth.rst``           reorder-buffer depth against the synthesized cell count
``place_timing.rst``          setup repair at placement and the paths that fail
``grid_sizing.rst``           grid straps against the drop estimate
``flow_checks.rst``           the flow's stops and the floorplan check on bad inputs
``early_signoff.rst``         the constraints by mode against the early sign-off run
``equivalence.rst``           proving the placed netlist against the RTL
``clock_tree.rst``            the clock trunk, its taps and the balancing of branches
``routing.rst``               routing, the ECO on the routed database and the final layout
``signoff_full1.rst``         the first whole sign-off run, on an earlier routed layout
``signoff_final.rst``         the whole sign-off runs of r06 and r07, worst paths, own checks
``base_closure.rst``          the base layout r10, its hold buffers by class and its whole
                              sign-off run full6
``ir_hotspots.rst``           the hot spots of the static drop on r08 and their causes
``ir_eco.rst``                the drop ECO e01 on r10 and its whole sign-off run eco1
``release_1.0.rst``           the run of make signoff from a clean clone that made release 1.0
``block_eco.rst``             the block mask ECO e02 of revision 1.1 on e01 and its whole
                              sign-off run blk1
``release_1.1.rst``           the run of make signoff from a clean clone that made release 1.1
``g125.rst``                  the 1.25 GHz grade's runs g01 to g03, their clock, drop and hold
                              census, and its whole sign-off run g03
``release_1.2.rst``           the run of make signoff from a clean clone that made release 1.2
``release_1.3.rst``           the run of make signoff from a clean clone that made release 1.3
``release_1.4.rst``           the run of make signoff from a clean clone that made release 1.4,
                              the two earlier attempts that failed and why, and p01's whole
                              run rec2 with the release bars
``revision_1_2.rst``          the spare cells of e03 and the metal-only change m01 of revision
                              1.2, with their whole sign-off runs spr1 and met1
``timing_correlation.rst``    timing m01 as sign-off times it, endpoint by endpoint against
                              sign-off run met_slack, and why the flow's own timing differed
``recover_p01.rst``           the scan and hold recovery p01 on m01: its plans, the attempt
                              p01a with its sign-off trial rec_fault, the restitch, the hold
                              buffers removed and its whole sign-off run rec1
``clock_report_signoff.rst``  the clock report read on the sign-off runs' parasitics, and
                              every released layout's figures restated from them
``column.rst``                the column derivative: its floorplan and clock trials, the
                              layouts c01 and c02 and their whole sign-off runs col1 and col2
``signoff.csv``               the main figures of sign-off runs full6 (r10, epf), eco1 (e01,
                              epf-ir), blk1 (e02, epf-block), spr1 (e03, epf-spare), met1 (m01,
                              epf-metal), rec1 (p01, epf-recover), g03 (the grade, epf-g125)
                              and col1 (c01, epf-column), written by ``signoff run --record``
============================  ======================================================

Run times
---------

Take these times as a rough guide. Each release ran in a clean clone with an empty build folder,
on 15 cores. Releases 1.0 to 1.3 ran ``make final`` and then ``make signoff``, so two times are
given. Release 1.4 ran ``make signoff`` alone. Releases 1.0 to 1.3 are commits ``dfff5ad``,
``5d60377``, ``f1ee7b9`` and ``36cf124``, and release 1.4 is commit ``3537ce5``. The record of
each release names the commit that its clone was taken at.

=====================  ==============  ==========================================================
Run                    Time            Configurations, cores, memory and disk
=====================  ==============  ==========================================================
release 1.0            3.7 + 100 min   two configurations
release 1.1            2.1 + 91 min    three configurations
release 1.2            1.8 + 130 min   four configurations
release 1.3            2.8 + 242 min   six configurations, one after another
release 1.4            195 min         seven configurations. The grade is built beside the
                                       1.125 GHz chain. The five ECO layouts' and the grade's
                                       sign-offs run two at a time, with 7 cores each. At most
                                       37.6 GB of the machine's 48 GB was in use, and the build
                                       folder took about 50 GB of disk
rec1                   48 min          p01's whole sign-off run alone, on 15 cores, using 5.4
                                       cores on average and up to 28 GB
rec2                   45 min          p01's whole sign-off run with the release bars, on 15
                                       cores
full6                  56 min          r10's whole sign-off run, on 15 cores, with layout runs
                                       beside it
``make ci``            12 min          ``.ci/run`` in a clean clone of commit ``af84eaf``, with an
                                       empty home folder, on an otherwise idle machine. It passed
=====================  ==============  ==========================================================

A release run needs about 45 GB of free disk for its build folder and the faults' copies, so
remove earlier clones first (``release_1.4.rst``).
