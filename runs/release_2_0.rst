Release 2.0 build from a clean clone
====================================

Release 2.0 is commit ``c8b4681``. Its lane equals, byte for byte, the lane built from the
sources of ``33b87fe``. Its top was laid out again from global routing after ``3916234``, which
holds ``verdict_ready``'s net and stem in the hold repair after global routing (run record
*Release 2.0 layout*, section "Hold on verdict_ready's stem"); ``c8b4681`` adds the views of
those layouts. This record gives the release build, ``make signoff`` from a clean clone of
``c8b4681``, the ``--release`` and ``--seed 2`` runs of both levels in that clone, ``make handoff``
alone in a second fresh clone, and CI of the release commit. The runs on the layouts of
``33b87fe`` that came before, the working build's whole runs and a first release build from a
clean clone of ``966a8c7``, follow under `Earlier runs`_.

make signoff from a clean clone of c8b4681
------------------------------------------

``make signoff`` ran in a fresh clone of ``c8b4681`` with its own, empty build folder and
``SIGNOFF_JOBS=14``, without ``SIGNOFF_RECORD``, so that each whole run's ``record`` check compared
its figures with ``runs/signoff.csv``, which the build of ``966a8c7`` recorded. It signed off the
lane and then the top, took 84 min 7 s on this machine (15 cores; the hand-off clone's build
ran beside its first 10 minutes, and both CI runs below beside most of the rest, each at a lower
priority) and ended with exit status 0, 17 of 17
steps passing. The summary it wrote (``runs/signoff/make_signoff_c8b4681.txt``):

::

    PASS  build-lane          92 s
    PASS  build-top          481 s
    PASS  signoff-lane       941 s
    PASS  signoff-top       2266 s
    PASS  flat-timing         55 s
    PASS  clock               38 s
    PASS  vt                   2 s
    PASS  excluded             5 s
    PASS  floorplan-lane       9 s
    PASS  floorplan-top       33 s
    PASS  scan-lane           69 s
    PASS  scan-top           982 s
    PASS  ir                   2 s
    PASS  power               13 s
    PASS  top-views           40 s
    PASS  reset-x              3 s
    PASS  spares              16 s

The lane gave SIGNOFF PASS with 31 checks and the top with 32 (``runs/signoff/ct_lane_2.0.txt``,
``runs/signoff/perlis_ct_2.0.txt``), each ``record`` check comparing 18 of 18 figures within 2% of
the recorded ones. The final netlists, DEFs and SPEFs of both levels equal, byte for byte, those
of the working build and of the hand-off clone below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ct_lane``
     - ``perlis_ct``
   * - Setup, every mode and corner (SS, ``func``)
     - +88.3 ps
     - +117.8 ps
   * - Hold, every mode and corner (FF)
     - +7.4 ps
     - +8.7 ps
   * - Power (``power_mw``)
     - 17.126 mW
     - 145.682 mW, the lanes counted with their run's 17.13 mW
   * - Worst static drop
     - 0.077%
     - 0.384%
   * - Mutants caught (all, control)
     - 93.3% (28 of 30), 85% (17 of 20)
     - 96.7% (29 of 30), 95% (19 of 20)
   * - Cell area, utilization
     - 3,334.2 um2, 55.0%
     - 6,882.7 um2, 72.7% with the lanes

The own checks: flat timing +78.7 ps setup and +8.0 ps hold, clock insertion 415.2 ps at SS with
65.6 ps of skew overall and 22.9 ps in a lane, SLVT 4.0% of 189,269 logic cells, no excluded
cell, the scan shift through all 192 chains of the top and the lane's 20, static drop 0.461%
together, the power report adding up at both levels (``runs/power_2.0.txt``), the top's views
within 2.4 ps of the flat top, the four-state reset check, and the spare check at both levels
(``runs/spares_ct_lane_2.0.txt``, ``runs/spares_perlis_ct_2.0.txt``).

Release and second-seed runs
----------------------------

In the same clone, after ``make signoff``, ``signoff run --release`` and ``signoff run --seed 2``
ran at both levels, each with its own ``--out``, the four side by side; the top's two runs read
the lane's run of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``ct_lane``
     - ``perlis_ct``
   * - ``--release``
     - SIGNOFF PASS, 31 checks, ``record`` comparing 18 of 18 (``runs/signoff/ct_lane_2.0_release.txt``)
     - SIGNOFF PASS, 32 checks, ``record`` comparing 18 of 18 (``runs/signoff/perlis_ct_2.0_release.txt``)
   * - ``--seed 2``
     - SIGNOFF PASS, 31 checks, ``record`` comparing 18 of 18; mutants 100% (30 of 30) and 100%
       (20 of 20) (``runs/signoff/ct_lane_2.0_seed2.txt``)
     - SIGNOFF PASS, 32 checks, ``record`` comparing 18 of 18, ``levels`` passing; mutants 93.3% (28 of
       30) and 95% (19 of 20), survivors 2, 4 and 95 as in 1.1 and 1.2
       (``runs/signoff/perlis_ct_2.0_seed2.txt``)

make handoff alone in a fresh clone
-----------------------------------

``make handoff`` ran alone in a second fresh clone of ``c8b4681``, with nothing built before it. It
built both levels and their views in 9 min 45 s and collected its 20 files
(``runs/handoff_manifest_c8b4681.txt``). Its final netlists, DEFs and SPEFs equal those of the
release build byte for byte; its manifest differs from that of ``966a8c7`` in the top's files, in
the lane's abstract and timing views, whose first line names the commit, in the commit given for
each file, and in the GDS files, whose bytes differ from build to build; the lane's netlist,
SPEF and SDC files are the same.

CI of the release commit
------------------------

``.ci/run`` in a fresh clone of ``c8b4681`` with an empty home folder passed 10 of 10 steps in
2,841 s, at a lower priority beside the release build and its four later runs. A first attempt, with the
whole environment cleared as well, failed 8 of 10 steps because the flow's home folder was no
longer named (``cell_list: FAIL: no Liberty folder at $FLOW_HOME/platforms/asap7/lib/NLDM``); CI
keeps the machine's environment and gives it an empty home folder only. The CI run of the last
landing before, ``9981096``, took 1,117 s on the unloaded machine.

Earlier runs
------------

The layouts of ``33b87fe`` were signed off twice before the release commit: by whole runs on the
working build and by a first release build from a clean clone of ``966a8c7``. Their top differs
from that of ``c8b4681`` only from global routing on, by the hold buffer on ``verdict_ready``'s
stem.

Whole runs on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

make signoff from a clean clone of 966a8c7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The lane and the top gave SIGNOFF PASS with 30 and 31 checks (``runs/signoff/ct_lane_2.0_966a8c7.txt``,
``runs/signoff/perlis_ct_2.0_966a8c7.txt``), ``record`` not applicable with ``--record``. The layouts it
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
     - 93.3% (28 of 30), 85% (17 of 20)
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
(``runs/handoff_manifest_966a8c7.txt``). ``signoff run signoff/ct_lane.toml --release`` in that
clone gave SIGNOFF PASS with 31 checks, ``record`` comparing 18 of 18 figures
(``runs/signoff/ct_lane_2.0_release_966a8c7.txt``).

What was not run
----------------

The GDS files of the builds were compared by their hashes only, which differ from build to build;
they were not compared with their header dates blanked. The earlier version of this record gave
the lane's mutant figures of the ``966a8c7`` build as 100% and 100%; that run caught 28 of 30 and
17 of 20, as the table above now says.
