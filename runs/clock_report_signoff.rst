Clock report on sign-off parasitics
===================================

Every layout's clock tree must bring the latest register's clock in by 350 ps at SS. This mission
target is measured by the own clock report (``scripts/clock_report.tcl``), together with the
tree's skew, the port registers' spread, the clock-pin slew and the SLVT share.

Until now ``make clock-report-final`` timed each layout on its own extraction of the routed wires,
while the sign-off run extracts the same layout with settings of its own. On p01 the two gave the
latest register at 345.2 ps and 346.9 ps, so the own check showed 4.8 ps of margin where
sign-off's wires leave 3.1 ps (``recover_p01.rst``, section Clock nets measured apart). The clock
report of a layout now reads the parasitics of the sign-off run that it stands beside.

What changed
------------

``make clock-report-final`` reads each corner from its own file of the run in ``SIGNOFF_OUT``:

=======  ============================
Corner   File
=======  ============================
slow     ``parasitics/SS.spef``
typical  ``parasitics/TT.spef``
fast     ``parasitics/FF.spef``
=======  ============================

Before timing, each file must read without an error, give no warning of a net, pin or node that
the layout lacks, and hold one net for each routed net of the layout. Otherwise the report prints
a FAIL line for each bad file and stops without timing anything. It never falls back on its own
extraction. The report names every file with its net count and the date in its header:

.. code-block:: text

   clock_report: reading build/flow/recover_eco.odb
   clock_report: reading the slow parasitics build/signoff/epf_recover/parasitics/SS.spef, 64291 nets, dated 05:17:55 Thursday December 24, 2026
   clock_report: reading the typical parasitics build/signoff/epf_recover/parasitics/TT.spef, 64291 nets, dated 05:17:55 Thursday December 24, 2026
   clock_report: reading the fast parasitics build/signoff/epf_recover/parasitics/FF.spef, 64291 nets, dated 05:17:55 Thursday December 24, 2026

``make clock-report`` on a stage database is unchanged. It extracts a routed stage and estimates a
placed one (the clock tree stage), unless ``CLOCK_REPORT_SPEF`` names one file for all corners, as
``make recover-clock-splice`` does. Every layout's own checks already pass their own run's folder
as ``SIGNOFF_OUT`` (``mk/*.mk`` and the ``signoff`` target), so no include changed.

In each of the four run folders in the working tree (``epf``, ``epf_g125``, ``epf_recover`` and
``epf_recover_release``) the three files are equal byte for byte, and sign-off notes that one set
of RC rules serves the slow and the fast corner. Where a folder kept only ``SS.spef``, name that
file for the other corners too:

.. code-block:: text

   make clock-report-final LAYOUT=build/flow/ir_eco SIGNOFF_OUT=<run folder> \
     CLOCK_FINAL_SPEF_TYPICAL=<run folder>/parasitics/SS.spef CLOCK_FINAL_SPEF_FAST=<run folder>/parasitics/SS.spef

Failing cases
-------------

``make clock-report-spef-bad`` builds a run folder whose slow file is cut after 1,000 whole nets,
whose typical file is cut in the middle of a line and which has no fast file, and expects the
report to fail on all three. On r10 with ``build/signoff/epf`` it did, the typical file with the
timer's syntax error at its last line (1,935,915), cut here:

.. code-block:: text

   clock_report: FAIL the slow parasitics .../spef_bad/run/parasitics/SS.spef hold 1000 nets, the layout 65332 routed nets
   clock_report: FAIL the typical parasitics .../spef_bad/run/parasitics/TT.spef could not be read: ...
   clock_report: FAIL cannot read the fast parasitics '.../spef_bad/run/parasitics/FF.spef'
   clock-report-spef-bad: the report failed on each broken corner, as it must

p01 was also timed once on m01's parasitics (``make clock-report`` with ``CLOCK_REPORT_SPEF``
naming release 1.4's ``epf_metal`` file). Every corner failed on both rules. The slow read gave
3,004 warnings, the first for a pin of hold buffer ``hold16857`` that p01 removed, and the file
held 66,238 nets against p01's 64,291.

Runs
----

All reports ran in the working tree with this change, on commit ``93f9073`` and then ``5e5f50b``
(the column derivative's placement, which changes nothing that the report reads). Each took 17 to
22 s with 5 threads, three at a time, with ``LOGS`` and ``OWN_REPORTS`` in
``/var/cache/kempten-epf/clockrep/<layout>``. Each layout was reported twice, with
``make clock-report`` on its final database (own extraction) and with ``make clock-report-final``
(sign-off parasitics). The grade's reports used ``SDC_FILE=constraints/epf_g125.sdc``, as
``make g125-own-checks`` does.

The layouts in ``build/flow`` and ``build/g125/flow`` are those that release 1.4 rebuilt byte for
byte. Of release 1.4's runs only the ``SS.spef`` files were kept
(``/var/cache/kempten-epf/rel14_parasitics``), so e01, e02, e03 and m01 were timed on those at all
three corners. The parasitics read for each layout are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Layout
     - Database
     - Parasitics read, and the run that wrote them
   * - r10
     - ``build/flow/final.odb``
     - ``build/signoff/epf``, all three files. This folder holds a base run that ended FAIL (drc and
       lvs found no ``build/flow/final.gds``, and the faults check failed) with its parasitics
       check passed. Its file equals release 1.4's epf file but for the date line, and that file
       gave the same report.
   * - e01
     - ``build/flow/ir_eco.odb``
     - Release 1.4, epf-ir, ``SS.spef`` at all corners
   * - e02
     - ``build/flow/block_eco.odb``
     - Release 1.4, epf-block, ``SS.spef`` at all corners
   * - e03
     - ``build/flow/spare_eco.odb``
     - Release 1.4, epf-spare, ``SS.spef`` at all corners
   * - m01
     - ``build/flow/metal_eco.odb``
     - Release 1.4, epf-metal, ``SS.spef`` at all corners
   * - p01
     - ``build/flow/recover_eco.odb``
     - Run rec1, ``build/signoff/epf_recover``, all three files (report name epf-recover, verdict
       PASS). Release 1.4's epf-recover file is the same but for the date line and gave the same
       report.
   * - g03
     - ``build/g125/flow/final.odb``
     - ``build/signoff/epf_g125``, all three files. The folder holds no ``report.json``, and its log
       ends after the sdc check, so the run has no name or verdict. Its file equals release 1.4's
       epf-g125 file (PASS with the release bars) but for the date line, and that file gave the
       same report.

Results
-------

Every released layout and the grade pass on sign-off's parasitics. Sign-off's wires bring the
latest register in 0.4 to 1.8 ps later at SS. At TT and FF they raise the skew by 2.9 to 3.7 ps
and the port registers' distance from the mean by 2.2 to 4.1 ps, and they lower the clock-pin
slew by 0.8 to 1.6 ps.

======  ==========================  ==========================
Layout  Latest at SS, own           Latest at SS, sign-off
======  ==========================  ==========================
r10     344.4 ps (5.6 ps margin)    344.8 ps (5.2 ps margin)
e01     344.4 ps (5.6 ps margin)    344.8 ps (5.2 ps margin)
e02     345.0 ps (5.0 ps margin)    346.7 ps (3.3 ps margin)
e03     345.0 ps (5.0 ps margin)    346.8 ps (3.2 ps margin)
m01     345.0 ps (5.0 ps margin)    346.8 ps (3.2 ps margin)
p01     345.2 ps (4.8 ps margin)    346.9 ps (3.1 ps margin)
g03     342.3 ps (7.7 ps margin)    343.9 ps (6.1 ps margin)
======  ==========================  ==========================

e01 reads as r10 in every figure on either extraction, to the 0.1 ps that the report prints. The
own-extraction figures repeat those recorded for the own clock report before (``base_closure.rst``
for r10, ``recover_p01.rst`` for m01 and p01, ``g125.rst`` for e02 and g03). In the tables below,
insertion is given as mean, latest and earliest. Skew, the port registers' largest distance from
the mean and the clock-pin slew at TT follow. Every figure is in ps.

r10
~~~

===========================  ===================  ===================
r10                          Own extraction       Release 1.4, epf
===========================  ===================  ===================
Insertion SS                 331.7, 344.4, 321.7  334.6, 344.8, 326.0
Insertion TT                 263.4, 272.8, 254.1  266.4, 276.2, 254.4
Insertion FF                 227.1, 236.7, 214.0  230.1, 240.2, 214.6
Skew SS / TT / FF            22.7 / 18.7 / 22.7   18.8 / 21.7 / 25.6
Port registers SS / TT / FF  10.3 / 6.3 / 11.9    8.0 / 9.9 / 14.8
Clock-pin slew               28.6                 27.5
Report                       PASS                 PASS
===========================  ===================  ===================

e01
~~~

===========================  ===================  ===================
e01                          Own extraction       Release 1.4, epf-ir
===========================  ===================  ===================
Insertion SS                 331.7, 344.4, 321.7  334.6, 344.8, 326.0
Insertion TT                 263.4, 272.8, 254.1  266.4, 276.2, 254.4
Insertion FF                 227.1, 236.7, 214.0  230.1, 240.2, 214.6
Skew SS / TT / FF            22.7 / 18.7 / 22.7   18.8 / 21.7 / 25.6
Port registers SS / TT / FF  10.3 / 6.3 / 11.9    8.0 / 9.9 / 14.8
Clock-pin slew               28.6                 27.5
Report                       PASS                 PASS
===========================  ===================  ===================

e02
~~~

===========================  ===================  =====================
e02                          Own extraction       Release 1.4, epf-block
===========================  ===================  =====================
Insertion SS                 333.4, 345.0, 323.5  336.2, 346.7, 327.4
Insertion TT                 264.9, 274.5, 254.8  267.9, 277.9, 254.6
Insertion FF                 228.4, 238.3, 214.6  231.6, 241.8, 214.7
Skew SS / TT / FF            21.5 / 19.7 / 23.7   19.3 / 23.4 / 27.1
Port registers SS / TT / FF  10.1 / 7.2 / 13.1    7.3 / 11.3 / 16.3
Clock-pin slew               32.8                 31.2
Report                       PASS                 PASS
===========================  ===================  =====================

e03
~~~

===========================  ===================  =====================
e03                          Own extraction       Release 1.4, epf-spare
===========================  ===================  =====================
Insertion SS                 333.4, 345.0, 323.5  336.2, 346.8, 327.4
Insertion TT                 264.9, 274.6, 254.8  267.9, 278.0, 254.6
Insertion FF                 228.4, 238.3, 214.6  231.6, 241.9, 214.7
Skew SS / TT / FF            21.5 / 19.8 / 23.7   19.4 / 23.4 / 27.2
Port registers SS / TT / FF  10.1 / 7.2 / 13.1    7.3 / 11.3 / 16.3
Clock-pin slew               32.8                 31.2
Report                       PASS                 PASS
===========================  ===================  =====================

m01
~~~

===========================  ===================  =====================
m01                          Own extraction       Release 1.4, epf-metal
===========================  ===================  =====================
Insertion SS                 333.4, 345.0, 323.5  336.3, 346.8, 327.4
Insertion TT                 264.9, 274.6, 254.8  267.9, 278.0, 254.6
Insertion FF                 228.4, 238.3, 214.6  231.6, 241.9, 214.7
Skew SS / TT / FF            21.5 / 19.8 / 23.7   19.4 / 23.4 / 27.2
Port registers SS / TT / FF  10.0 / 7.2 / 13.1    7.3 / 11.3 / 16.3
Clock-pin slew               32.8                 31.2
Report                       PASS                 PASS
===========================  ===================  =====================

p01
~~~

===========================  ===================  ===================
p01                          Own extraction       Run rec1
===========================  ===================  ===================
Insertion SS                 333.5, 345.2, 323.5  336.3, 346.9, 327.4
Insertion TT                 265.0, 274.7, 254.8  268.0, 278.1, 254.6
Insertion FF                 228.5, 238.4, 214.6  231.6, 241.9, 214.7
Skew SS / TT / FF            21.7 / 19.9 / 23.8   19.5 / 23.5 / 27.2
Port registers SS / TT / FF  9.9 / 7.3 / 13.2     7.2 / 11.4 / 16.3
Clock-pin slew               32.8                 31.2
Report                       PASS                 PASS
===========================  ===================  ===================

On rec1's parasitics the latest register at SS is ``lane[2].u_reorder_buffer.entry[15].desc_q[13]``
(own extraction: ``bank[0].u_bank.rmw_row_q[58]``). The same holds for r10 to m01.

g03
~~~

===========================  ===================  =====================
g03                          Own extraction       Release 1.4, epf-g125
===========================  ===================  =====================
Insertion SS                 329.6, 342.3, 322.1  330.6, 343.9, 320.2
Insertion TT                 262.6, 275.0, 249.5  264.0, 277.4, 248.6
Insertion FF                 227.1, 240.3, 207.1  228.7, 243.0, 206.5
Skew SS / TT / FF            20.2 / 25.5 / 33.2   23.7 / 28.8 / 36.4
Port registers SS / TT / FF  6.4 / 13.1 / 20.0    9.5 / 15.4 / 22.2
Clock-pin slew               30.4                 29.6
Report                       PASS                 PASS
===========================  ===================  =====================

The grade's latest register at SS is ``lane[3].u_reorder_buffer.entry[5].result_q[50]`` on either
extraction. At 343.9 ps on sign-off's wires it stays under the 344 ps bound that the grade's
routed rebalancing works to.

Not checked
-----------

The cause of the 0.4 to 1.8 ps between the two extractions was not traced. The TT and FF files of
e01, e02, e03 and m01 were not kept, so those layouts were timed on ``SS.spef`` at all three
corners. That is what sign-off's own copies would give only if their runs copied the file as the
four runs in the working tree did. g03's own sign-off folder no longer exists, and g01 was not
kept, so the grade's figures come from release 1.4's extraction of the same layout. The column
derivative has no routed layout or sign-off run yet, so it has no figures here.
``make own-checks`` and ``make signoff`` were not run. ``make clock-report-spef-bad`` is not among
``OWN_CHECKS``. ``make recover-clock-splice`` passed with the changed report, run on release 1.4's
``epf_metal`` and rec1's ``SS.spef``. ``make recover-clock-splice-bad`` was not rerun.
