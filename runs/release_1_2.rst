Release 1.2 sign-off and hand-off
=================================

Release 1.2 is commit ``c54b8a2``. Its RTL and testbench changes are ``eco/rst_exact_rtl.patch``
and ``eco/rst_exact_tb.patch``, its ECO stage is ``flow/lane_eco.tcl``, and ``rtl/``, ``tb/`` and
every script and setting of the 1.1 layouts are those of release 1.1 (``caac3b6``). The commits
after it add records and documents, none of which a build reads.

make signoff from a clean clone
-------------------------------

``make signoff`` ran in a fresh clone of ``c54b8a2`` with its own, empty build folder. It took
125 min 23 s on this machine (15 cores, each sign-off run with 7 jobs, two side by side), beside
``make handoff`` in a second clone for its first 11 minutes, and ended with exit status 0. It
built the 1.1 levels, then the ECO, signed off ``ct_lane`` and ``ct_lane_eco`` side by side and
then ``perlis_ct`` and ``perlis_ct_eco``, and ran the project's own checks on the 1.1 layouts
and again on the ECO'd ones (the steps named ``eco-``). The summary it wrote
(``runs/signoff/make_signoff_c54b8a2.txt``):

::

    PASS  build-lane         124 s
    PASS  build-top          479 s
    PASS  build-eco          138 s
    PASS  signoff-lanes     1329 s
    PASS  signoff-tops      3696 s
    PASS  flat-timing         47 s
    PASS  clock               37 s
    PASS  vt                   3 s
    PASS  excluded             6 s
    PASS  floorplan-lane      10 s
    PASS  floorplan-top       33 s
    PASS  scan-lane          101 s
    PASS  scan-top           664 s
    PASS  ir                   1 s
    PASS  power                6 s
    PASS  top-views           28 s
    PASS  reset-x              2 s
    PASS  eco-flat-timing     43 s
    PASS  eco-clock           33 s
    PASS  eco-vt               3 s
    PASS  eco-excluded         4 s
    PASS  eco-floorplan-lane     12 s
    PASS  eco-floorplan-top     30 s
    PASS  eco-scan-lane       99 s
    PASS  eco-scan-top       536 s
    PASS  eco-ir               1 s
    PASS  eco-power           11 s
    PASS  eco-top-views       32 s
    PASS  eco-reset-x          2 s

    signoff-lanes: SIGNOFF PASS ct_lane: 31 passed; not applicable: frozen, antenna, levels
    signoff-lanes: SIGNOFF PASS ct_lane_eco: 32 passed; not applicable: antenna, levels
    signoff-tops: SIGNOFF PASS perlis_ct: 32 passed; not applicable: frozen, antenna
    signoff-tops: SIGNOFF PASS perlis_ct_eco: 33 passed; not applicable: antenna

    29 passed, 0 failed

All four configurations give SIGNOFF PASS, and ``frozen`` is applicable and passes in both ECO
configurations. The sign-off lines are in ``runs/signoff/ct_lane_1.2.txt`` and
``runs/signoff/perlis_ct_1.2.txt`` (the 1.1 configurations gave the lines of
``runs/signoff/ct_lane_1.1.txt`` and ``runs/signoff/perlis_ct_1.1.txt`` again, with every figure
equal), and the power by class is in ``runs/power_1.2.txt``.

The 1.1 levels rebuilt unchanged. Their final DEFs and netlists have the same SHA-256 in this
build as in the hand-off clone below, and ``make handoff-1.1`` in the same clone collected the
1.1 hand-off: 18 of its 20 files have the SHA-256 that the manifest of the 1.1 release build
(``runs/handoff_manifest_caac3b6.txt``) gives, and the two GDS files have the same sizes and
differ in their bytes. The GDS files of the 1.1 release build are no longer on this machine, so
the dates in their headers were not compared; between the two clones of this release the 1.1 GDS
files are equal once those dates are blanked.

The ECO'd levels are those that the working build signed off: the committed views in
``views/eco/`` equal the rebuilt ones (sign-off ``rebuilt``), and the sign-off figures of both ECO
configurations equal those of the working runs that wrote their rows of ``runs/signoff.csv``
(sign-off ``record`` passes in both).

make handoff
------------

``make handoff`` then ran in the same clone and passed in 35 s. It collected 20 files, the
ECO'd lane's GDS, LEF, netlist, SPEF, Liberty of each corner and SDC of each mode, the top's
files with the ECO'd lanes, and the excluded-cell list. Its manifest is kept as
``runs/handoff_manifest_c54b8a2.txt``. The lane's views trace to ``8d9ce99`` and the
top's to ``e426b5d``, the last commits that changed a source each was built from.

``make handoff`` was also run alone in a second fresh clone of ``c54b8a2``, with an empty build
folder. It built the 1.1 levels, the ECO and the views of both ECO'd levels, and passed in
652 s (10 min 52 s), beside the first 11 minutes of ``make signoff`` above. Eighteen of the 20
files are identical to the first clone's, byte for byte. The two GDS files differ only in the dates of their library and
structure headers: with those records blanked, their SHA-256 are equal.

A first ``make handoff`` in a fresh clone of ``0582ce3`` failed after building everything: the
top's copies under ``build/eco/perlis_ct`` carry the record of its last stage (``12_eco.sum``),
which the tracing of the top's views reads, and the hand-off did not ask for them. ``c54b8a2``
makes the hand-off depend on the top's copies; nothing else changed.

signoff run --release and --seed 2
----------------------------------

``signoff run --release`` and whole runs with ``--seed 2`` ran on the release build, in the
same clone after ``make signoff``, each into a folder of its own under ``build/runs12/``
(``runs/signoff/ct_lane_1.2_release.txt``, ``runs/signoff/ct_lane_1.2_seed2.txt``,
``runs/signoff/perlis_ct_1.2_release.txt``, ``runs/signoff/perlis_ct_1.2_seed2.txt``). The top's
two runs, with 5 jobs each, started once the sign-off runs of ``make signoff`` had ended, beside
its own checks, and the lane's two, with 2 jobs each, once ``make signoff`` had ended:

::

    --release   SIGNOFF PASS ct_lane_eco: 32 passed; not applicable: antenna, levels
    --seed 2    SIGNOFF PASS ct_lane_eco: 32 passed; not applicable: antenna, levels
    --release   SIGNOFF PASS perlis_ct_eco: 33 passed; not applicable: antenna
    --seed 2    SIGNOFF PASS perlis_ct_eco: 33 passed; not applicable: antenna

``frozen`` passes in all four, with the figures of the release build's runs. The mutants that
survive are those that survive the same draws of the 1.1 configurations (lane, release draw:
survivors 20, 30, 97, 103 and 106; lane, seed 2: none; top, release draw: 13 and 91; top,
seed 2: 2, 4 and 95), each traced in the run record *Power recovery of release 1.1*. None lies
in the logic that the patch changes.

CI
--

``.ci/run`` ran in two fresh clones of ``f622d0a`` side by side, each with an empty home
folder. In one the sign-off command found the locked limits and testbench beside the clone, and
the lock check passed in all six sign-off runs, those of the two ECO configurations on the
patched copy included (2 of 2 items each): 12 passed, 0 failed, in 1,067 s. In the other, a
plain clone without them, the lock check was not applicable: 12 passed, 0 failed, in 1,076 s.
Both ran beside each other on the 15 cores, under the 20-minute aim. The commits after
``f622d0a`` change records and documents only, none of which CI reads.
