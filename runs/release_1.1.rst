Release 1.1
===========

Release 1.1 is the run of ``make final`` and then ``make signoff`` in a clean clone of the
repository at commit ``1374b04``, with an empty build folder: 2.1 and 91 minutes on 15 cores.
The later commits change records and documents, and the name of the equivalence check's working
folder for e02, which no layout or view reads.

.. code-block:: text

   SIGNOFF PASS epf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: PASS
   SIGNOFF PASS epf-ir: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: PASS
   SIGNOFF PASS epf-block: 32 passed; not applicable: antenna, levels     (--release)
   own-checks: PASS

e02's own checks include the proof of its netlist against the patched RTL, which passed. The
clone rebuilt the base r10's final DEF, the drop ECO e01's DEF and the block mask ECO e02's
DEF and netlist byte for byte as those of the runs recorded in ``runs/base_closure.rst``,
``runs/ir_eco.rst`` and ``runs/block_eco.rst``, and its views of e02 equal the committed ones.
The record check of each configuration compared its figures with ``runs/signoff.csv`` and
passed. e02's run, with the release bars, found nothing open: setup +39.8 ps, hold +10.2 ps,
VDD 1.55% and VSS 1.36% at virus power against the ECO's goal of 1.6%, 774 cells added against
at most 1,500, both planted faults caught, the committed views equal to the ones just built.

e01's configuration no longer compares the views, which are e02's now (review finding R19), so
its rebuilt check has nothing to judge.
