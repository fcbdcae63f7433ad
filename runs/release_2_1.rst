Release 2.1 build from a clean clone
====================================

Release 2.1 is commit ``6062d71``. Its layouts are those of ``4b58e9b``, the commit of the ECO
stage: the 2.0 lane and top rebuilt unchanged, the ECO'd lane and the top's database read with
its abstract. ``6062d71`` adds the testbench patch, the documents and the figures of the ECO
configurations. This record gives the release build, ``make signoff`` from a clean clone of
``6062d71``, the ``--release`` and ``--seed 2`` runs of both ECO configurations, ``make handoff``
alone in a fresh clone, and CI.

Recorded figures
----------------

``runs/signoff.csv`` held the 1.2 figures of ``ct_lane_eco`` and ``perlis_ct_eco``. They were
replaced from the working build of the 2.1 layouts before ``6062d71``: the lane's 16 figures by
its whole run with ``--record`` (SIGNOFF PASS, 31 checks, ``record`` not applicable with
``--record``), and the top's by ``--record`` runs of the checks that give them, the last of them
``bench``, ``power`` and ``levels`` after the lane's whole run, so that the top's power counts
each lane with the 17.13 mW of its run.

make signoff from a clean clone of 6062d71
------------------------------------------

``make signoff`` ran in a fresh clone of ``6062d71`` with its own, empty build folder and
``SIGNOFF_JOBS=8``, without ``SIGNOFF_RECORD``, so that each whole run's ``record`` check compared
its figures with ``runs/signoff.csv``. It built 2.0 and then the ECO, signed off the two lanes
side by side and then the two tops, ran the project's checks on the 2.0 and the ECO'd layouts,
took 94 min 45 s on this machine (15 cores; ``make handoff`` in a second clone and runs of the
ECO configurations in the working tree ran beside it, at a lower priority) and ended with exit
status 0, 32 of 32 steps passing. The summary it wrote (``runs/signoff/make_signoff_6062d71.txt``):

::

    PASS  build-lane          73 s
    PASS  build-top          359 s
    PASS  build-eco          104 s
    PASS  signoff-lanes     1108 s
    PASS  signoff-tops      2699 s
    PASS  flat-timing         22 s
    ...
    PASS  spares              11 s
    PASS  eco-flat-timing     28 s
    ...
    PASS  eco-scan-top       508 s
    ...
    PASS  eco-spares           8 s
    PASS  eco-layers           2 s

    signoff-lanes: SIGNOFF PASS ct_lane: 31 passed; not applicable: frozen, antenna, levels
    signoff-lanes: SIGNOFF PASS ct_lane_eco: 32 passed; not applicable: antenna, levels
    signoff-tops: SIGNOFF PASS perlis_ct: 32 passed; not applicable: frozen, antenna
    signoff-tops: SIGNOFF PASS perlis_ct_eco: 33 passed; not applicable: antenna

Each ``record`` check compared 18 of 18 figures within 2% of the recorded ones
(``runs/signoff/ct_lane_6062d71.txt``, ``runs/signoff/perlis_ct_6062d71.txt``,
``runs/signoff/ct_lane_eco_2.1.txt``, ``runs/signoff/perlis_ct_eco_2.1.txt``). ``frozen`` passed
12 of 12 items at the lane, with ``base_layers``, the clock tree, ports, pins, pin order, outline
and the layers M7 to M9 and V6 to V8 held and ``nets_rerouted`` at 17, and 25 of 25 at the top.
The 2.0 lane's and top's final netlists, DEFs and SPEFs equal those of the working build byte for
byte, and so does the ECO'd lane's DEF (SHA-256 ``224319f3260599ae…``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ct_lane`` (2.0)
     - ``ct_lane_eco`` (2.1)
     - ``perlis_ct`` (2.0)
     - ``perlis_ct_eco`` (2.1)
   * - Setup, every mode and corner (SS, ``func``)
     - +88.3 ps
     - +88.3 ps
     - +117.8 ps
     - +117.8 ps
   * - Hold, every mode and corner (FF)
     - +7.4 ps
     - +7.4 ps
     - +8.7 ps
     - +8.7 ps
   * - Power (``power_mw``)
     - 17.126 mW
     - 17.126 mW
     - 145.682 mW
     - 145.682 mW
   * - Mutants caught (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Line coverage
     - 99.7%
     - 99.7%
     - 99.8%
     - 99.8%
   * - Wire length
     - 152,447 um
     - 152,527 um
     - 993,946 um
     - 993,946 um

The lane's setup slack moves from +88.34 to +88.26 ps and its wires grow by 80 um. The top is timed
with the lanes' timing views, whose changed paths lie inside the lane, so its figures do not move;
flat, with the lanes' netlists and parasitics, its worst setup path stays at +78.7 ps and moves
from ``u_lane4`` to ``u_lane2``, the same path of another placement. The own checks give the same
figures on both layouts: flat timing +78.7 ps setup and +8.0 ps hold, clock insertion 415.2 ps
at SS with 65.6 ps of skew overall and 22.9 ps in a lane, SLVT 4.0% of 189,269 logic cells, no
excluded cell, the scan shift through all 192 chains of the top and the lane's 20, static drop
0.461% together, the power report adding up at both levels, the top's views within 2.4 ps of
the flat top, the four-state reset check, and the spare check at both levels. On the ECO'd lane
the spare check lists the seven used gates of ``spare_019`` and finds them all listed.

Release and second-seed runs
----------------------------

``signoff run --release`` and ``--seed 2`` of both ECO configurations ran in the working tree at
``6062d71``, whose build holds the same layouts byte for byte, while the release build ran; the
seed 2 runs had their own ``--out``, and the top's runs read the lane's ``--release`` run. A
first ``--release`` run of the top, started beside the release build's two tops, was stopped by
the kernel for lack of memory (exit 137) after its ``corners`` check, and ran again once the
release build's tops had ended.

.. list-table::
   :header-rows: 1

   * - Run
     - ``ct_lane_eco``
     - ``perlis_ct_eco``
   * - ``--release``
     - SIGNOFF PASS, 32 checks, ``record`` comparing 18 of 18
       (``runs/signoff/ct_lane_eco_2.1_release.txt``)
     - SIGNOFF PASS, 33 checks, ``frozen``, ``levels`` and ``record`` passing
       (``runs/signoff/perlis_ct_eco_2.1_release.txt``)
   * - ``--seed 2``
     - SIGNOFF PASS, 32 checks; mutants 30 of 30 and 20 of 20
       (``runs/signoff/ct_lane_eco_2.1_seed2.txt``)
     - SIGNOFF PASS, 33 checks, ``record`` comparing 18 of 18; mutants 29 of 30 and 19 of 20,
       survivor 2 caught by ``rules``, survivors 4 and 95 as in 2.0
       (``runs/signoff/perlis_ct_eco_2.1_seed2.txt``)

Bench time of the counter test
------------------------------

The ``rules`` run of the patched testbench grows from 20,441 cycles in 2.0 to 163,222, of which
about 132,000 drive 65,552 packets of one session through lane 2 and read four of its counters.
In the lane's ``--release`` run its CPU time was 16.6 s at RTL (``bench``), 22.0 to 26.0 s on the
synthesized netlist and 38.6 to 44.0 s on the ECO'd lane's final netlist (``gatesim``, three
random starts and all ones each):

::

    bench/run.test=rules.log                 - Verilator: cpu 16.607 s on 1 threads
    gatesim/final/run.test=rules.seed3.log   - Verilator: cpu 38.596 s on 1 threads
    gatesim/final/run.test=rules.seed2.log   - Verilator: cpu 43.997 s on 1 threads
    [162269] counter carry: lane 2 STATE_DROPS reads 00010010

The seed 2 draw of ``perlis_ct_eco`` no longer keeps survivor 2, the inverted reset in the carry
of ``u_lane2``'s counters; ``rules`` kills it.

make handoff alone in a fresh clone
-----------------------------------

``make handoff`` ran alone in a second fresh clone of ``6062d71``, with nothing built before it.
It built 2.0, the ECO and both levels' views in 7 min 51 s and collected its 20 files
(``runs/handoff_manifest_6062d71.txt``), the lane's from ``build/eco/ct_lane`` and the top's from
``build/eco/perlis_ct``. Its ECO'd lane's DEF and the 2.0 lane's DEF equal those of the release
build byte for byte.

CI
--

``.ci/run`` in a fresh clone of ``77ed680`` with an empty home folder passed 13 of 13 steps in
949 s, at a lower priority beside a whole sign-off run of the ECO'd lane. ``77ed680`` differs from
``6062d71`` in the documents and the recorded figures only. The ECO configurations' lock, design
and bench checks took 43 s each:

::

    PASS  scripts             29 s
    PASS  signoff-lane       216 s
    PASS  signoff-top        407 s
    PASS  eco-sources          1 s
    PASS  signoff-lane-eco     43 s
    PASS  signoff-top-eco     43 s
    PASS  lane-flow           38 s
    PASS  equiv-lane           6 s
    PASS  equiv-test          21 s
    PASS  early-lane          46 s
    PASS  early-top           79 s
    PASS  floorplan-lane       4 s
    PASS  spares-test         12 s
    13 passed, 0 failed
    CI took 949 s

``.ci/run`` in a fresh clone of ``263faab``, the commit that names the release, passed 13 of 13
steps in 718 s on the unloaded machine, under the aim of 20 minutes (1,117 s for 2.0):

::

    PASS  scripts             22 s
    PASS  signoff-lane       144 s
    PASS  signoff-top        296 s
    PASS  eco-sources          1 s
    PASS  signoff-lane-eco     37 s
    PASS  signoff-top-eco     38 s
    PASS  lane-flow           36 s
    PASS  equiv-lane           5 s
    PASS  equiv-test          17 s
    PASS  early-lane          40 s
    PASS  early-top           65 s
    PASS  floorplan-lane       3 s
    PASS  spares-test         11 s
    13 passed, 0 failed
    CI took 718 s
