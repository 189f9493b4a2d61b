Release 1.4
===========

Release 1.4 is the run of ``make signoff`` in a clean clone of the repository at commit
``3537ce5``, with an empty build folder: 195 minutes on 15 cores (10:47 to 14:01 UTC), the grade
built beside the 1.125 GHz chain and the six later sign-offs run two at a time with 7 cores each.
The later commits change records and documents, and add ``scripts/clock_net_caps`` with the make
targets ``recover-clock-caps`` and ``recover-clock-splice``, which no layout or sign-off step
uses. Two earlier attempts, at ``14cf0cf`` and
``4c6ff86``, failed in the way the runs were set side by side and in the machine's room, and are
recorded below.

.. code-block:: text

   SIGNOFF PASS epf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own-checks: PASS
   SIGNOFF PASS epf-ir: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS epf-block: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS epf-spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS epf-metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS epf-recover: 32 passed; not applicable: antenna, levels         (--release)
   SIGNOFF PASS epf-g125: 32 passed; not applicable: antenna, levels            (--release)
   own-checks: PASS                                  (e01, e02, e03, m01, p01, grade, in turn)
   signoff: epf_ir exit 0 ... signoff: epf_g125 exit 0

Each run's report gives the verdict PASS and no check left unrun; the two runs with the release
bars report ``release: true``. The record check of every configuration compared its figures with
``runs/signoff.csv`` and passed, so p01's figures equal those of run rec1 (setup +43.2 ps at SS,
hold +6.5 ps at FF, 99.36 mW, 10,207.8 um2, drop 1.55%, 0 moved, 1,947 removed) and the grade's
those of run g03. The rebuilt check of epf-recover found p01's views, the chain order among them,
equal to the committed ones, and that of epf-g125 the grade's. The faults of epf-recover
(the recovery's own restitch_buffer_removed and revision 1.2's routed_ignored_lanes and
routed_lane_exempt) and the grade's
g125_period_889 were caught.

The clone rebuilt the final DEFs and netlists of r10, e01, e02, e03, m01, p01 and the grade byte
for byte as the working tree's builds (``cmp`` on ``final``, ``ir_eco``, ``block_eco``,
``spare_eco``, ``metal_eco`` and ``recover_eco``, ``.def`` and ``.v``, and on the grade's
``final.def`` and ``final.v``): r10 to m01 and the grade from scripts unchanged since release
1.3, and p01 as built at commit ``2ef146f`` and signed off in runs rec1 and rec2.

The own checks passed on each layout. On p01: scan shift and capture of the 16 chains of 913 to
915 flops, the capture of 14,620 of 14,620 flops predicted from the revision 1.2 RTL and 43,956
scan_out bits checked, with the 120 spare flops on no chain; the four-state reset check; the
floorplan check with the spare and chain rules; the clock report; the hold census beside m01's;
the drop figures and their failing case; the wiring comparison with m01; and the proof of p01's
netlist against the revision 1.2 RTL.

Sampled every five minutes, the run held at most 37.6 GB of the machine's 48 GB (12:35 UTC, two
sign-offs side by side) and at most 1.3 GB of swap (11:55 to 12:05, while the base layout's own
checks and the chain's ECOs ran beside the grade's build). The clone's build folder took 50 GB of
disk, the faults' copies included.

Checksums of the released layouts
---------------------------------

The byte-for-byte comparison above set the clone's layouts beside the working tree's builds of the
same commit, which shows that the build repeats, not that a released layout stays unchanged
later. ``runs/release_1.4.sha256`` therefore holds the SHA-256 of every final DEF and netlist of
release 1.4, taken from the clone's build of ``3537ce5`` before the clone was removed. ``make
release-compare`` checks the working tree's builds against them with ``sha256sum -c`` and runs
at the end of ``make signoff``, so that a later release compares its rebuilt layouts with release
1.4's. ``make release-compare-bad`` changes one byte of a copy of p01's netlist and shows the
comparison failing. At commit ``032b621`` the working tree's builds matched all 14 sums.

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
``build/flow/final.def``        0c2f3e7ee909686c4888fbefb0053db42dbadc9de51e796514b8182f9542b468
``build/flow/final.v``          f923faf2db177bbd15983457b8e0e544c4e58cc1aa3a407db58186f6f2cad3f7
``build/flow/ir_eco.def``       f1aab2b12dc4aa853c90d4d032d3dc5d1fbff4f502395a1c1975fac515e97ca8
``build/flow/ir_eco.v``         f923faf2db177bbd15983457b8e0e544c4e58cc1aa3a407db58186f6f2cad3f7
``build/flow/block_eco.def``    e8cdf8eb282cbf8cb877bc732fa2d79dd8cf9a93867dadb13be7d2a836ad95f9
``build/flow/block_eco.v``      85db22ec3f43d0d3fa607c43141220bcd45275909795cc30f54e798b65c297c4
``build/flow/spare_eco.def``    e100b7528cba129bb3b4aeea71ec695e751358541bb1298ce09de4e747477a0b
``build/flow/spare_eco.v``      27c2b555f4f27eec702afee9d0353c9d8910e881046715ec9fdfa4db2dae7708
``build/flow/metal_eco.def``    9ed3b1c96076b88f9954e31c698acf6ae66ff8b80e7ed417da58c7feb3e83b74
``build/flow/metal_eco.v``      8402db44a7c7e8b8654c9c70bc0663f7e5020e518a474457e67d44ddb9e2ddbe
``build/flow/recover_eco.def``  8c4d2d910ff3c175e9858b5c034b499c5674f835a770bd38c2cfaf24ec7f2a2b
``build/flow/recover_eco.v``    fbbf0f17fb9c2fab279362b07d5834be724a69b01eff8434e6246f6af27c2292
``build/g125/flow/final.def``   3a48a981c7ba195926ae0f4020f25792c5c3ccb705edbf09166e521a061ec664
``build/g125/flow/final.v``     ce3060405b5f1929fb62b4f696b636d962041e26fdc5f38d491a4d760dd887db
==============================  ================================================================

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

A run with two at a time was expected to take about three and a half hours, which did not fit
the time left of that session. The released layouts and p01 are unchanged by both commits. The
third run, above, is the release.

p01 with the release bars
-------------------------

p01's configuration was then run whole with the release bars in the working tree, on the layouts
that commit ``2ef146f`` built, with the scripts of ``76ce2d3`` (run rec2, 45 minutes on 15 cores):

.. code-block:: text

   signoff run signoff/epf_recover.toml --release --out build/signoff/epf_recover_release
   SIGNOFF PASS epf-recover: 32 passed; not applicable: antenna, levels

Nothing was open, the committed views equalled the rebuilt ones, the record check passed against
rec1's figures, and the fault restitch_buffer_removed failed hold as it must. This was not the
release run, which judged all seven configurations from one clean clone (above).
