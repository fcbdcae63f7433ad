Release 3.0 build from a clean clone
====================================

Release 3.0 is commit ``2eb4551``. Its layouts equal, byte for byte, those built from the sources
of ``6cf1d70`` and ``d9c9f30`` (DEF, netlist and SPEF of both levels, and their abstracts and
timing views). ``9ec7037`` writes the routed views of the final and electrical ECO stages with one
procedure, and ``2eb4551`` commits the views again, since their header line names the commit of
their last changed source and sign-off's ``rebuilt`` check compares the LEF exactly. This record
gives the release build, ``make signoff`` with the release bars from a clean clone of
``2eb4551``, the ``--seed 2`` runs of both 1 GHz configurations, ``make handoff`` in a fresh clone,
and CI.

Recorded figures
----------------

``runs/signoff.csv`` holds the figures of all four configurations from their whole runs with
``--record`` on the 3.0 layouts of the working build (``runs/signoff/*_3.0_working.txt``), in place
of the 2.1 rows of ``ct_lane`` and ``perlis_ct``. The rows of ``ct_lane_eco`` and ``perlis_ct_eco``
stay as the 2.1 record. An earlier release build of ``d9c9f30`` passed with every figure of this one
(``runs/signoff/make_signoff_d9c9f30.txt``).

make signoff from a clean clone of 2eb4551
------------------------------------------

``make signoff`` ran in a fresh clone of ``2eb4551`` with its own, empty build folder,
``SIGNOFF_JOBS=8`` and ``SIGNOFF_RELEASE=1``, without ``SIGNOFF_RECORD``, so that each of the
four whole runs applied the release bars (``--release``) and its ``record`` check compared its
figures with ``runs/signoff.csv``. It built both levels, signed off the two lanes side by side and
then the two tops, each top reading its own grade's lane run, and ran the project's checks at
both grades. It took 4,063 s (67 min 43 s) on this machine, 15 cores, with ``make handoff`` in a
second clone beside its first steps and the ``--seed 2`` run of ``ct_lane_1ghz`` beside its tops,
and ended with exit status 0, 23 of 23 steps passing (``runs/signoff/make_signoff_2eb4551.txt``):

::

    PASS  build-lane               67 s
    PASS  build-top               291 s
    PASS  signoff-lanes           798 s
    PASS  signoff-tops           2330 s
    PASS  flat-timing-850mhz       24 s
    PASS  flat-timing-1ghz         24 s
    ...
    PASS  scan-top                380 s
    ...
    PASS  spares                    9 s

    signoff-lanes: SIGNOFF PASS ct_lane: 31 passed; not applicable: frozen, antenna, levels
    signoff-lanes: SIGNOFF PASS ct_lane_1ghz: 31 passed; not applicable: frozen, antenna, levels
    signoff-tops: SIGNOFF PASS perlis_ct: 32 passed; not applicable: frozen, antenna
    signoff-tops: SIGNOFF PASS perlis_ct_1ghz: 32 passed; not applicable: frozen, antenna

Each ``record`` check compared 18 of 18 figures, and ``rebuilt`` found the committed views equal
to those just built at both levels. ``goals`` passed at ``perlis_ct_1ghz`` with ``period_ns`` at
1.0, and its ``levels`` check read the run of ``ct_lane_1ghz``. The whole runs are in
``runs/signoff/ct_lane_2eb4551.txt``, ``ct_lane_1ghz_2eb4551.txt``, ``perlis_ct_2eb4551.txt`` and
``perlis_ct_1ghz_2eb4551.txt``. Every figure line of the summary, from flat timing to the spare
check, equals that of the earlier release build of ``d9c9f30``, and the DEFs, netlists and SPEFs
of both levels equal those of the working build byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ct_lane``
     - ``ct_lane_1ghz``
     - ``perlis_ct``
     - ``perlis_ct_1ghz``
   * - Setup, every mode and corner
     - +226.4 ps
     - +50.4 ps
     - +209.7 ps
     - +33.7 ps
   * - Hold, every mode and corner
     - +7.7 ps
     - +7.7 ps
     - +5.3 ps
     - +5.3 ps
   * - Power (``power_mw``)
     - 17.167 mW
     - 17.839 mW
     - 147.828 mW
     - 154.739 mW
   * - Period (``period_ns``)
     - 1.176
     - 1.0
     - 1.176
     - 1.0
   * - Mutant survivors
     - 20, 30 (all); 97, 103, 106 (control)
     - the same
     - 13 (all); 91 (control)
     - the same
   * - Wire length
     - 155,790 um
     - 155,790 um
     - 1,002,330 um
     - 1,002,330 um

The project's checks gave flat timing of +194.4 ps setup at 850 MHz and +18.4 ps at 1 GHz, with
+3.0 ps hold at FF; clock insertion 411.1 ps at SS with 41.4 ps of skew overall and 17.1 ps in a
lane; the link shares 550.2 and 585.8 ps against 580 and 640 ps; SLVT 7.1% of 194,619 logic
cells; no excluded cell; the lane's utilization 55.4% routed and channels of 11.88 um at most;
scan shift through all 192 chains of the top and the lane's 20; static drop 0.434% together at
850 MHz and 0.488% at 1 GHz; the power report adding up at both levels and grades; the top's
views within 3.9 ps of the flat top; the four-state reset check; and the spare check at both
levels.

Second-seed runs
----------------

Both 1 GHz configurations ran whole with ``--seed 2`` in the release clone after its build, each
with its own ``--out``, at the release commit's layouts. The top's lane macro read the release
build's run of ``ct_lane_1ghz``. The lane's run went beside the release build's two tops.

.. list-table::
   :header-rows: 1

   * - Run
     - ``ct_lane_1ghz``
     - ``perlis_ct_1ghz``
   * - ``--seed 2``
     - SIGNOFF PASS, 31 checks, ``record`` comparing 18 of 18; no mutant survivor; the DRC deck on
       36 of 132 windows drawn anew (``runs/signoff/ct_lane_1ghz_3.0_seed2.txt``, 2,302 s)
     - SIGNOFF PASS, 32 checks, ``record`` comparing 18 of 18; survivors 4 (all) and 95 (control),
       those of the seed 2 draw of 2.0 and 2.1; the DRC deck on 287 of 1,431 windows drawn anew
       (``runs/signoff/perlis_ct_1ghz_3.0_seed2.txt``, 2,066 s)

make handoff in a fresh clone
-----------------------------

``make handoff`` ran in a second fresh clone of ``2eb4551`` with nothing built before it, at a
lower priority beside the release build's first two steps. It built both levels and their views
in 6 min 6 s and collected its 24 files (``runs/handoff_manifest_2eb4551.txt``): for each level
the GDS, LEF, the Liberty views of SS, TT and FF, the netlist, the SPEF, and the SDC of each
grade and mode (``850mhz`` and ``1ghz``, ``func`` and ``shift``), and the excluded-cell list with
its script. Each Liberty view was written in a session of its own corner, from constraints
without input drivers. Its DEFs, netlists and SPEFs equal those of the release build byte for
byte.

CI
--

``.ci/run`` in a fresh clone of ``def83b2`` with an empty home folder passed 11 of 11 steps in
910 s, beside the ``--seed 2`` run of ``perlis_ct_1ghz``, under the aim of 20 minutes (718 s for
2.1 on an unloaded machine). ``def83b2`` differs from ``2eb4551`` in the documents and records
only. The lock, design and bench checks of both 1 GHz configurations took 48 s side by side:

::

    PASS  scripts                  25 s
    PASS  signoff-lane            191 s
    PASS  signoff-top             404 s
    PASS  signoff-1ghz             48 s
    PASS  lane-flow                45 s
    PASS  equiv-lane                7 s
    PASS  equiv-test               32 s
    PASS  early-lane               47 s
    PASS  early-top                86 s
    PASS  floorplan-lane            4 s
    PASS  spares-test              16 s
    11 passed, 0 failed
    CI took 910 s
