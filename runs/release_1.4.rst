Release 1.4 (open)
==================

Release 1.4 is to be one run of ``make signoff`` in a clean clone, with an empty build folder,
that gives SIGNOFF PASS on r10, e01, e02, e03, m01, p01 and the grade g03, p01 and the grade with
the release bars, and passes every own check. It has not been made yet. Two runs were started and
both failed in the way ``make signoff`` ran the configurations side by side and in the machine's
room, not in a check of the design.

First run, commit ``14cf0cf``
-----------------------------

The base layout's run passed beside the grade's build, and the clone rebuilt the final DEFs and
netlists of r10, e01, e02, e03 and m01, and the grade's final DEF and netlist, byte for byte as
the working tree's builds of the same scripts. The scripts of those layouts are unchanged since
release 1.3 (``git diff 36cf124`` adds files to ``flow/`` and changes none).

.. code-block:: text

   SIGNOFF PASS epf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: PASS

The table of the five ECO layouts' runs was expanded before the includes that set their output
folders, so each run was called with an empty ``--out`` and stopped at once (exit 2). Commit
``4c6ff86`` looks the folders up when each run starts and fails a run that has none.

Second run, commit ``4c6ff86``
------------------------------

The base layout passed again (30 checks, own checks passed). The three runs of e01, e02 and e03
then started with 5 cores each while the grade's run was still going. Each run's own process holds
about 10 GB, so with four runs the machine's 48 GB ran out (48.3 GB in use and swap at 08:46), and
the runs of e01, e02 and e03 were killed (exit 137) after 8 or 9 of their checks had passed. The
runs of m01, p01 (with the release bars) and the grade went on.

The grade's run failed its frozen check: its configuration compares the grade's floorplan with
e02's DEF, which the chain had not built yet when the grade's run started beside the base layout's
(``error run: frozen.start: there is no file build/flow/block_eco.def``). Its other 31 checks
passed. Release 1.3 had judged the grade after the chain, so this did not show there.

p01's run with the release bars passed 31 checks and failed only its faults: the disk was full,
so none of the three faults could copy the project (``No space left on device``). The clean
clone's build folder (40 GB), the first clone's (23 GB), the working tree's (36 GB) and a swap
file took the room. The run of m01 was stopped after 29 passed checks, when the release could no
longer pass.

Commit ``e04e989`` started the ECO layouts' runs only once the grade's run had ended, and
``76ce2d3`` builds the grade beside the chain but judges it with the five ECO layouts, once e02
exists, two runs at a time with 7 cores each. A release run needs about 45 GB of free disk for
its build folder and the faults' copies, so earlier clones must be removed first.

A run with two at a time is expected to take about three and a half hours, which did not fit the
time left, so release 1.4 stays open. The released layouts and p01 are unchanged by both commits.

p01 with the release bars
-------------------------

p01's configuration was then run whole with the release bars in the working tree, on the layouts
that commit ``2ef146f`` built, with the scripts of ``76ce2d3`` (run rec2, 45 minutes on 15 cores):

.. code-block:: text

   signoff run signoff/epf_recover.toml --release --out build/signoff/epf_recover_release
   SIGNOFF PASS epf-recover: 32 passed; not applicable: antenna, levels

Nothing was open, the committed views equalled the rebuilt ones, the record check passed against
rec1's figures, and the fault restitch_buffer_removed failed hold as it must. This is not the
release run, which must judge all seven configurations from one clean clone.
