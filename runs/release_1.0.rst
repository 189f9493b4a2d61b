Release 1.0
===========

Release 1.0 is the run of ``make signoff`` in a clean clone of the repository (an empty build
folder, ``make final`` and then ``make signoff``, 3.7 and 100 minutes on 15 cores). The clone was
taken at commit ``42f0a47``; the one-line Makefile fix of commit ``89787a7``, which makes the
ECO's rule read the base's run rather than ``SIGNOFF_OUT``, was pulled into it while the base's
sign-off ran, before the ECO stage read the Makefile. No later commit changes a built file.

.. code-block:: text

   SIGNOFF PASS epf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: PASS
   SIGNOFF PASS epf-ir: 31 passed; not applicable: antenna, levels, faults     (--release)
   own-checks: PASS

The clone's final DEF of the base and its ECO DEF are byte for byte those of r10 and e01, and the
record check of both configurations compared their figures with ``runs/signoff.csv`` and passed.
The ECO's run, with the release bars, found nothing open: VSS 1.36% and VDD 1.35% at virus power
(1.70% and 1.69% at 1.25 times it), setup +93.2 ps, hold +10.2 ps, the committed views equal to
the ones just built.
