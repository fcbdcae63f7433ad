Release 2.0 build from a clean clone
====================================

The layouts of release 2.0 come from the sources of commit ``33b87fe``; the commits after it
change only ``make signoff``'s order of runs, the records and the documents. This record gives
the whole sign-off runs of the working build and the release build, ``make signoff`` from a clean
clone of ``966a8c7``.

Whole runs on the working build
-------------------------------

Both levels were signed off side by side with ``--seed 2 --record``
(``runs/signoff/ct_lane_2.0_seed2_working.txt``, ``runs/signoff/perlis_ct_2.0_seed2_working.txt``).
The lane gave SIGNOFF PASS with 30 checks (``record`` not applicable with ``--record``). The top
passed 30 checks and failed ``levels``:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ct_lane: no run of its own has judged this GDS; see 'signoff help levels'

The top's run reads the lane's run as it stands when the top's run begins, and the lane's run
ended 29 minutes after the top's began. The same reading counted each lane's power as zero, so
the top's ``power_mw`` came out at 8.67 mW. A run of ``levels`` alone after the lane's run passed,
and a run of ``power`` and ``ir`` gave 145.68 mW and a worst static drop of 0.383%
(``runs/signoff/perlis_ct_2.0_power_ir_working.txt``). ``make signoff`` now signs off the lane
before the top (``966a8c7``); until then it ran the two side by side, as the 1.2 build did with
pairs of runs of one level.

make signoff from a clean clone
-------------------------------

``make signoff`` ran in a fresh clone of ``966a8c7`` with its own, empty build folder, with
``SIGNOFF_RECORD=1 SIGNOFF_JOBS=14``, so that both whole runs wrote ``runs/signoff.csv``, which
the commits after ``966a8c7`` hold. It took 79 min 36 s on this machine (15 cores) and ended with
exit status 2, 16 of 17 steps passing. The summary it wrote
(``runs/signoff/make_signoff_966a8c7.txt``):

::

    PASS  build-lane         101 s
    PASS  build-top          601 s
    PASS  signoff-lane       769 s
    PASS  signoff-top       2425 s
    PASS  flat-timing         39 s
    PASS  clock               30 s
    PASS  vt                   3 s
    PASS  excluded             7 s
    PASS  floorplan-lane      14 s
    PASS  floorplan-top       40 s
    PASS  scan-lane           80 s
    PASS  scan-top           629 s
    PASS  ir                   1 s
    FAIL  power                1 s
    PASS  top-views           20 s
    PASS  reset-x              1 s
    PASS  spares              14 s

The lane and the top gave SIGNOFF PASS with 30 and 31 checks (``runs/signoff/ct_lane_2.0.txt``,
``runs/signoff/perlis_ct_2.0.txt``), ``record`` not applicable with ``--record``. The layouts it
built equal those of the working build: the final netlists, DEFs and SPEFs of both levels and the
views are the same byte for byte. The GDS files differ in bytes and were not compared with their
header dates blanked.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ct_lane``
     - ``perlis_ct``
   * - Setup, every mode and corner (SS, ``func``)
     - +88.3 ps
     - +116.5 ps
   * - Hold, every mode and corner (FF)
     - +7.4 ps
     - +8.7 ps
   * - Power (``power_mw``)
     - 17.126 mW
     - 145.681 mW, the lanes counted with their run's 17.13 mW
   * - Worst static drop
     - 0.077%
     - 0.383%
   * - Mutants caught (all, control)
     - 100%, 100%
     - 96.7% (29 of 30), 95% (19 of 20)
   * - Cell area, utilization
     - 3,334.2 um2, 55.0%
     - 6,882.7 um2, 72.7% with the lanes

The power step failed in the project's report script, not in the design:

::

    FAIL power report: build/ct_lane/final.v: BUFx2_ASAP7_75t_R spare_000_bufx2_1 has no A or Y connection

The script refused a buffer with an open output, which a spare buffer is by design. It now passes
over the spare cells when it follows the clock nets, and its tests still pass (22 of 22).
``make power-report POWER_PROJECT=`` the release clone, with the mended script, then passed at
both levels, each level's classes adding up to its ``power_mw`` (``runs/power_2.0.txt``). The
other own checks passed in the release build: flat timing +78.7 ps setup and +8.0 ps hold, clock
insertion 415.8 ps at SS with 66.9 ps of skew overall and 22.9 ps in a lane, SLVT 4.0% of
189,268 logic cells, no excluded cell, the scan shift through all 192 chains, static drop 0.460%
together, the top's views within 2.4 ps of the flat top, the four-state reset check and the
spare check at both levels. ``make handoff`` in the release clone then collected its 20 files
(``runs/handoff_manifest_966a8c7.txt``).

What was not run
----------------

``signoff run signoff/ct_lane.toml --release`` ran in the release clone after ``make signoff``,
with the figures that the release build had recorded, and gave SIGNOFF PASS with 31 checks,
``record`` comparing 18 of 18 figures (``runs/signoff/ct_lane_2.0_release.txt``).

The top's ``--release`` run has not run on 2.0, nor a whole run of the top with ``--seed 2`` after
the lane's run, nor ``make signoff`` from a clean clone of a commit that holds the recorded
figures, so that its ``record`` check compares; ``make handoff`` ran in the release clone only.
These come before 2.0 is named as a release.
