Release 1.2
===========

Release 1.2 is the run of ``make final`` and then ``make signoff`` in a clean clone of the
repository at commit ``f1ee7b9``, with an empty build folder: 1.8 and 130 minutes on 15 cores.
The later commits change records, documents and ``tools/README.rst`` only.

.. code-block:: text

   SIGNOFF PASS epf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: PASS
   SIGNOFF PASS epf-ir: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: PASS
   SIGNOFF PASS epf-block: 32 passed; not applicable: antenna, levels     (--release)
   own-checks: PASS
   SIGNOFF PASS epf-g125: 32 passed; not applicable: antenna, levels      (--release)
   own-checks: PASS

The clone rebuilt r10's final DEF and netlist, e01's DEF, e02's DEF and netlist and the grade
g03's final DEF and netlist byte for byte as those of the working tree's runs (``runs/g125.rst``
for g03), and the views of e02 and of the grade equal the committed ones (rebuilt check). The
record check of each configuration compared its figures with ``runs/signoff.csv`` and passed.

The grade's run, with the release bars, found nothing open, and its own checks passed: scan
shift and capture of all 14,620 flops, the four-state reset check, the floorplan check against
e02's DEF with its moved-bank and turned-table cases failing as they must, the clock report
(342.3 ps latest, 329.6 ps mean, skew 20.2 ps at SS), the cell census, the hold census beside
r10's, the drop figures at 1.25 GHz and the proof of its final netlist against its RTL copy.
