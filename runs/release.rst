Release sign-off and hand-off
=============================

Release 1.0 is commit ``c755633``. Its layout sources are those of ``14a5554``; the commits
between sharpen the testbench and add records.

make signoff from a clean clone
-------------------------------

``make signoff`` ran in a fresh clone of ``c755633`` with its own, empty build folder and an
empty home folder. It took 61 min 20 s on this machine (15 cores, sign-off with 8 jobs) and
ended with exit status 2, for the one listed miss. The summary it wrote
(``runs/signoff/make_signoff_c755633.txt``):

::

    PASS  build-lane          64 s
    PASS  build-top          279 s
    PASS  signoff-lane       721 s
    PASS  signoff-top       1986 s
    PASS  flat-timing         21 s
    PASS  clock               18 s
    PASS  vt                   1 s
    PASS  excluded             2 s
    PASS  floorplan-lane       5 s
    PASS  floorplan-top       23 s
    PASS  scan-lane           90 s
    PASS  scan-top           449 s
    PASS  ir                   0 s
    FAIL  top-views           20 s
    PASS  reset-x              1 s

    signoff-lane: SIGNOFF PASS ct_lane: 31 passed; not applicable: frozen, antenna, levels
    signoff-top: SIGNOFF PASS perlis_ct: 32 passed; not applicable: frozen, antenna
    top-views: FAIL top views: 1 faults; 1315 pins, 5246 arcs at SS and 5246 arcs at FF, largest
      gap -8.0 ps (hold rise of desc1_data[33] on clk at SS), allowed the larger of 5 ps and 1%

Both levels are signed off: each whole run gave ``SIGNOFF PASS`` (the reports' lines are in
``runs/signoff/ct_lane.txt`` and ``runs/signoff/perlis_ct.txt``). Every own check passed but the
top view check, whose one optimistic arc is listed in ``signoff/pending`` and traced in the run
record *Closure of both levels*. The build reproduced the working layouts exactly: the final
DEFs, netlists, SPEF and views of both levels have the same SHA-256 as those that the closure
runs judged.

An earlier ``make signoff`` from a clean clone at ``97ccf44``, before the testbench's new runs,
gave the same verdicts in 54 min 13 s (``runs/signoff/make_signoff_97ccf44.txt``).

make handoff
------------

``make handoff`` then ran in the same clone and passed in 13 s, since ``make signoff`` had
built every view. It collected 20 files (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
the SDC of each mode, for each level, and the excluded-cell list with its script) into
``build/handoff/``, and traced each view to commit ``14a5554``, the last change to its sources.
Its manifest, which the collector generates, is kept as ``runs/handoff_manifest_c755633.txt``
with each file's size, SHA-256, level and source commit.

``make handoff`` was also run alone in a second fresh clone of ``c755633``, with an empty
build folder. It built both levels and their views and passed in 8 min 52 s, with the same 20
files. Eighteen are identical to the first clone's, byte for byte. The two GDS files have the
same size and differ in 1,218 and more bytes, all in the date fields that the stream writer puts
in each cell's header.

Release runs of sign-off
------------------------

``signoff run --release`` holds a level to the release bars, with nothing open. In the release
build, after ``make signoff``, it gave ``SIGNOFF PASS`` at the lane with 31 checks
(``runs/signoff/ct_lane_release.txt``) and at the top with 32 (``runs/signoff/perlis_ct_release.txt``). Before that, on the working build,
whose layout files are the release build's, it had passed at both levels, with 31 and 32 checks
(``runs/signoff/ct_lane_release_working.txt`` and ``runs/signoff/perlis_ct_release_working.txt``).

Other draws
-----------

The whole runs with ``--seed 2``, which draw other mutants and other DRC windows, are in the run
record *Closure of both levels*. The lane passed. The top failed its mutants check (25 of 30),
and the sharper testbench runs that followed caught 29 of 30 of both draws at both levels. A
whole run of the top with ``--seed 2`` on the release testbench then gave ``SIGNOFF PASS`` with 32
checks (``runs/signoff/perlis_ct_seed2_final.txt``).

Open
----

* The top view check fails on one hold arc of the top's SS view, 8.0 ps optimistic
  (``signoff/pending``).
