Perlis-CT 1.0 release notes
===========================

Perlis-CT is the eight-lane TCP connection tracker, built in ASAP7 at 850 MHz on the reduced
cell list. Release 1.0 hands off the hardened lane ``ct_lane`` and the top level ``perlis_ct``
as laid out from the sources of commit ``14a5554``. The Perlis-CT integration notes tell you
how to place and connect the block, and the Perlis-CT note for the clock owner gives its
threshold flavours and clock insertion.

Release commit: see the README.

Delivered
---------

``make handoff`` writes the release into ``build/handoff/``, with a ``MANIFEST`` that gives each
file's size, SHA-256 and the commit of its sources. ``scripts/collect_handoff.py``, run with the
arguments that ``make handoff`` gives it on the layouts of ``14a5554``, traced every view of
both levels to commit ``14a5554``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``ct_lane/``
     - ``ct_lane.gds``, ``ct_lane.lef``, ``ct_lane_SS.lib``, ``ct_lane_TT.lib``,
       ``ct_lane_FF.lib``, ``ct_lane.v``, ``ct_lane.spef``, ``ct_lane_func.sdc``,
       ``ct_lane_shift.sdc``
   * - ``perlis_ct/``
     - ``perlis_ct.gds`` (with the lane's layout merged), ``perlis_ct.lef``,
       ``perlis_ct_SS.lib``, ``perlis_ct_TT.lib``, ``perlis_ct_FF.lib``, ``perlis_ct.v``,
       ``perlis_ct.spef``, ``perlis_ct_func.sdc``, ``perlis_ct_shift.sdc``
   * - ``cells/``
     - ``excluded.txt``, the excluded cell list, and ``cell_list.py``, the script that derives it

The abstracts and timing views of both levels are also committed in ``views/``. The timing
views are written in the flow's constraint mode, so they hold the scan ports' checks and arcs.
Each GDS holds the SRAM ``fakeram_256x64`` as an empty cell, which you replace with the
memory's layout.

Main figures
------------

Every figure comes from the layouts of ``14a5554``. The lane's whole sign-off run is ``signoff
run signoff/ct_lane.toml``. The top had two whole runs, ``signoff run signoff/perlis_ct.toml``
(the first) and ``signoff run signoff/perlis_ct.toml --seed 2 --record`` (the second), and its
figures come from the second. The other figures come from the project's own checks, each run by
the ``make`` target named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Sign-off, lane
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 30 checks passed and 4 not applicable
     - lane's run
   * - Sign-off, top
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL`` in both runs. The first failed ``levels``, because it ran beside the
       lane's run and found no passing report of it, and ``record``, because its figures
       differed from those recorded for earlier layouts. The second failed ``mutants`` alone
       (see `Known limits`_).
     - top's first and second runs
   * - Throughput, uniform sessions
     - at least 1.8 a cycle
     - 1.8665
     - testbench ``workload``, in the lane's and the top's second run
   * - One session
     - at least 0.5 a cycle
     - 0.5
     - testbench ``session``, the same runs
   * - Uncontended latency
     - at most 13 cycles
     - 12
     - testbench ``session``, the same runs
   * - Setup, every mode and corner
     - 0 or more
     - lane +122.2 ps, top +114.7 ps (lanes by their timing views)
     - lane's run, top's second run
   * - Hold, every mode and corner
     - 0 or more
     - lane +8.4 ps, top +6.2 ps
     - lane's run, top's second run
   * - Flat timing, top with its lanes
     - 0 or more
     - setup +86.7 ps (``func``, SS), hold +6.0 ps (both modes, FF)
     - ``make check-flat-timing``
   * - Clock insertion, every flop and SRAM pin
     - at most 595 ps
     - 416.8 ps at SS (327.0 ps at TT, 278.0 ps at FF)
     - ``make check-clock``
   * - Clock skew, overall and within a lane
     - 100 ps and 80 ps
     - 64.7 ps and 33.1 ps at SS
     - ``make check-clock``
   * - SLVT share at the routed top
     - at most 35%
     - 2.6% of 183,741 logic cells
     - ``make check-vt``
   * - Excluded cells, every netlist and routed layout
     - 0
     - 0 in both levels' synthesized and final netlists and final DEFs
     - ``make check-excluded``
   * - Static IR drop
     - lane 0.3%, top 1.7%, together 2%
     - lane 0.104%, top 0.480%, together 0.584%
     - lane's run, top's second run, ``make check-ir``
   * - Lane utilization
     - 52%
     - 54.8%
     - lane's run
   * - Channel width
     - at most 12 um
     - 11.88 um (north, centre and south), 11.72 um between lanes
     - ``make check-final-top``
   * - Die area
     - lane at most 11,550 um2, top at most 137,900 um2
     - lane 11,348 um2, top 135,491 um2
     - lane's run, top's second run
   * - Power, workload at TT
     -
     - 210.5 mW, each lane 24.68 mW
     - top's second run, lane's run
   * - DRC
     - 0
     - 0 in the windows judged
     - lane's run, both top runs
   * - Scan shift through every chain
     - every chain
     - 192 chains of the top with its lanes, 20 of the lane
     - ``make check-scan-top``, ``make check-scan-lane``
   * - Top's own views against the routed top
     - the larger of 5 ps and 1% an arc
     - pins and FF view equal; SS view 8.0 ps optimistic on the rising hold check of
       ``desc1_data[33]``
     - ``make check-top-views``

Known limits
------------

* ``fakeram_256x64`` has a typical timing view only. Sign-off derates it by 10% at every
  corner, so every timing figure through an SRAM, the clock insertion at the SRAM pins, the
  power and the static drops are estimates.
* The DRC deck runs on sampled windows of each die: 36 of the lane's 132 windows, and 287 of
  the top's 1,431 (a fifth) in each top run, the second drawn with ``--seed 2``. ``signoff run
  --seed`` draws other windows. Markers in the rules that the kit's stock blocks break too are
  counted but not judged (28,309 in 12 rules in the lane's run and 430,781 in 14 rules in the
  top's second).
* Mutants that survive. The lane's run caught 29 of 30 and 19 of 20 control mutants:

  * the clock of lane queue entry 6's clock gate inverted. The entry is written half a cycle
    early with the same data and is never read in that cycle, so no output changes (run record
    *Second sign-off runs*, section Mutants).
  * bit 8 of the upper half of a lane event counter, bit 24 of the counter, stuck at 0 in its
    increment. It takes 2\ :sup:`24` events to reach, and a counter can only be cleared.

  The top's first run caught 29 of 30 and all 20 control mutants. Its survivor is the starting
  preference of the miss merge stage of column 2 inverted after reset. The order of misses
  between lanes is free by the Perlis-CT specification (section *Miss and install messages*), so
  no test can tell. The top's second run drew other mutants and caught 25 of 30, below the bar of 85%,
  and 19 of 20 control mutants. No cause is recorded yet for its survivors:

  * ``u_lane6.u_window.below[1]`` stuck at 0 (``rtl/ct_window_check.sv``, line 111)
  * ``u_lane2``'s synchronized core reset inverted in the carry logic of its event counters
    (``rtl/ct_ring_regs.sv``, line 33)
  * bit 11 of ``u_lane3``'s age prescaler stuck at 0 in its epoch tick
    (``rtl/ct_lane_registers.sv``, line 72)
  * ``u_verdict_arb.favour_odd[0]`` stuck at 0 in the grant of write port 0
    (``rtl/ct_verdict_arb.sv``, line 55)
  * the value that a clearing write gives the carry of a top event counter, stuck at 0
    (``rtl/ct_ring_regs.sv``, line 37)
  * the reset term of reorder-buffer entry 49's clock gate enable stuck at 0, a control mutant
    (``rtl/ct_rob.sv``, line 75)

Open items
----------

Open items are listed at the end of the release run record.
