Release 1.3
===========

Release 1.3 is the run of ``make final`` and then ``make signoff`` in a clean clone of the
repository at commit ``36cf124``, with an empty build folder: 2.8 and 242 minutes on 15 cores.
The later commits change records, documents and ``tools/README.rst`` only.

.. code-block:: text

   SIGNOFF PASS epf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: PASS
   SIGNOFF PASS epf-ir: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: PASS
   SIGNOFF PASS epf-block: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: PASS
   SIGNOFF PASS epf-spare: 31 passed; not applicable: antenna, rebuilt, levels
   own-checks: PASS
   SIGNOFF PASS epf-metal: 32 passed; not applicable: antenna, levels           (--release)
   own-checks: PASS
   SIGNOFF PASS epf-g125: 32 passed; not applicable: antenna, levels            (--release)
   own-checks: PASS

The clone rebuilt the final DEFs and netlists of r10, e01 (DEF and netlist), e02, e03 and m01 byte
for byte as those of the working tree's runs (spr1 and met1 for e03 and m01), and the grade's
final DEF and netlist equal those of a build of the same commit in the working tree. The rebuilt check of epf-metal found m01's views equal to the committed ones, and the
record check of each configuration compared its figures with ``runs/signoff.csv`` and passed.

m01's run, with the release bars, found nothing open. Its own checks passed: scan shift and
capture of 14,620 flops with the 120 spare flops left out, the four-state reset check, the
floorplan check with the spare rules and the 12 used spares exempt, the clock report, the hold
census beside e02's, the drop figures and their failing case, the wiring comparison with e03 and
its moved-M5 case, and the proof of m01's netlist against the revision 1.2 RTL. e03's own checks
passed with the spare rules' two failing cases, the wiring comparison with its placed copy and the
proof of its netlist against the revision 1.1 RTL.
