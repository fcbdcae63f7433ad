Release 1.1 sign-off and hand-off
=================================

Release 1.1 is commit ``caac3b6``. Its layout sources are those of ``e426b5d`` for the top and
``9fcb0d2`` for the lane; the commits between add the power report to ``make signoff``, the
records and the documents.

make signoff from a clean clone
-------------------------------

``make signoff`` ran in a fresh clone of ``caac3b6`` with its own, empty build folder. It took
64 min 36 s on this machine (15 cores, sign-off with 8 jobs), beside whole sign-off runs with
``--seed 2`` on the working build, and ended with exit status 0. The summary it wrote
(``runs/signoff/make_signoff_caac3b6.txt``):

::

    PASS  build-lane          65 s
    PASS  build-top          252 s
    PASS  signoff-lane       716 s
    PASS  signoff-top       2211 s
    PASS  flat-timing         33 s
    PASS  clock               23 s
    PASS  vt                   2 s
    PASS  excluded             2 s
    PASS  floorplan-lane       6 s
    PASS  floorplan-top       22 s
    PASS  scan-lane           65 s
    PASS  scan-top           457 s
    PASS  ir                   0 s
    PASS  power                4 s
    PASS  top-views           16 s
    PASS  reset-x              1 s

    signoff-lane: SIGNOFF PASS ct_lane: 31 passed; not applicable: frozen, antenna, levels
    signoff-top: SIGNOFF PASS perlis_ct: 32 passed; not applicable: frozen, antenna
    power: PASS power report ct_lane: sum 17.066 mW, power_mw 17.066 mW
    power: PASS power report perlis_ct: sum 145.916 mW, power_mw 145.916 mW
    top-views: PASS top views: 1315 pins, 5246 arcs at SS and 5246 arcs at FF, largest gap +3.9 ps

Both levels are signed off, both power goals are met (the lane's ``power_mw`` at most 19.5 mW,
the top's at most 170 mW), and every own check passes. The reports' lines are in
``runs/signoff/ct_lane_1.1.txt`` and ``runs/signoff/perlis_ct_1.1.txt``, and the power by class
in ``runs/power_1.1.txt``. The build reproduced the working layouts exactly: the final DEFs and
netlists of both levels have the same SHA-256 as those that the working sign-off runs judged.

make handoff
------------

``make handoff`` then ran in the same clone and passed in 10 s. It collected the same 20 files
as in 1.0 and traced the lane's views to ``9fcb0d2`` and the top's to ``e426b5d``. Its manifest
is kept as ``runs/handoff_manifest_caac3b6.txt``.

``make handoff`` was also run alone in a second fresh clone of ``caac3b6``, with an empty build
folder. It built both levels and their views and passed in 6 min 46 s. Eighteen of the 20 files
are identical to the first clone's, byte for byte. The two GDS files differ only in the dates
of their library and structure headers: with those records blanked, their SHA-256 are equal.

signoff run --release and --seed 2
----------------------------------

``signoff run --release`` ran on the release build at both levels, into folders of their own
(``runs/signoff/ct_lane_1.1_release.txt``, ``runs/signoff/perlis_ct_1.1_release.txt``):

::

    SIGNOFF PASS ct_lane: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS perlis_ct: 32 passed; not applicable: frozen, antenna

Whole runs with ``--seed 2`` ran on the working build, whose layouts are the release build's,
byte for byte (``runs/signoff/ct_lane_1.1_seed2.txt``, ``runs/signoff/perlis_ct_1.1_seed2.txt``):

::

    SIGNOFF PASS ct_lane: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS perlis_ct: 32 passed; not applicable: frozen, antenna

The mutants that survive in these draws are traced in the run record *Power recovery of
release 1.1*.

CI
--

``.ci/run`` ran in a fresh clone of ``e04d267``, with an empty home folder: 9 passed, 0 failed,
in 701 s. The release adds to that commit only records, documents and the top's recorded
figures, none of which CI reads.
