Runs
====

Each row is one layout run that decided something, with the record that describes it. Slack
is the worst of the functional mode, setup at SS and hold at FF, in picoseconds. Placed rows use
ideal clocks and placement wires, and routed rows the final stage's extraction. A sign-off
figure in a layout row comes from ``signoff run`` with the groups ``slack`` and ``electrical``
only; the rows of whole sign-off runs give that run's figures. Overflow is that of global
routing against the raw tracks; where a row gives gcell edges over the adjusted capacity, the
router kept a quarter of each layer back and every such edge still had free tracks. DRC gives
the router's own count of violations after detailed routing. For a whole sign-off run it also
gives the result of the flow's KLayout DRC deck for the kit, which sign-off runs on sampled
windows of 10 um (36 of the lane's 110, a fifth of the top's), drawn anew with each seed. Area is the cell area without fill, decap and taps, with the core's use by
cells, taps and macros. Figures that rest on the SRAM's typical-only view, in the lane and
through the lanes' views at the top, are estimates.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``ct_lane``, first placement
     - detailed placement
     - 0 (+120.8)
     - 0
     - n/a
     - n/a
     - n/a
     - 52.9% of the core
     - Placement of the lane and the top
   * - ``ct_lane``, routed
     - final, GDS, views
     - 0 (+93.0; sign-off +106.7)
     - 0
     - +7.8 (sign-off +7.6)
     - none
     - 0
     - 3,319.4 um2, 54.9%
     - Clock tree and routing of the lane
   * - ``perlis_ct``, eight miss links
     - detailed placement
     - 0 (+119.0)
     - 0
     - n/a
     - 11% of the die, up to 504%
     - n/a
     - 72.3% with the lanes
     - Placement of the lane and the top
   * - ``perlis_ct``, miss chain, regions unchanged
     - detailed placement
     - not timed
     - not timed
     - n/a
     - 10% of the die, up to 452%
     - n/a
     - n/a
     - Miss chain in the centre channel
   * - ``perlis_ct``, receivers fenced at the miss pins
     - detailed placement
     - 0 (+159.9)
     - 0
     - n/a
     - 740 gcell edges, up to 163%
     - n/a
     - 72.1% with the lanes
     - Miss chain in the centre channel
   * - ``perlis_ct``, merge in the gaps, stages at their head
     - detailed placement
     - 0 (+167.0)
     - 0
     - n/a
     - none
     - n/a
     - 5,882.8 um2, 71.9% with the lanes
     - Miss chain in the centre channel
   * - ``perlis_ct``, routed, last chain stage in the east region
     - final, GDS
     - 0 (+63.5; sign-off +72.6)
     - 0
     - +11.2 (sign-off +8.9)
     - none
     - 0 (sign-off: 9 slew faults)
     - 6,927.3 um2, 72.6% with the lanes
     - Routing of the top
   * - ``perlis_ct``, routed
     - final, GDS
     - 0 (+76.8; sign-off +81.8)
     - 0
     - +6.7 (sign-off +6.8)
     - none
     - 0
     - 7,003.3 um2, 72.7% with the lanes
     - Routing of the top
   * - ``perlis_ct``, routed, M8 and M9 under the bumps
     - final, GDS
     - 0 (+88.6)
     - 0
     - +6.0
     - none
     - 0
     - 7,196.0 um2, 72.8% with the lanes
     - IR drop and bumps of the top
   * - ``ct_lane``, whole sign-off
     - sign-off, SIGNOFF PASS
     - +106.7
     - 0
     - +7.6
     - none
     - 0 (kit deck: pass)
     - 3,319.4 um2, 54.9%
     - First whole sign-off runs
   * - ``perlis_ct``, whole sign-off, bump-fed grid
     - sign-off, FAIL (slack, exceptions)
     - +89.0
     - 0
     - -0.5 (shift, FF)
     - none
     - 0 (kit deck: pass)
     - 7,196.0 um2, 72.8% with the lanes
     - First whole sign-off runs
   * - ``perlis_ct``, clean clone at ``c7aa497``
     - sign-off, stopped after mutants; electrical failed (7 slew pins)
     - 0 or more (slack passed; no report written)
     - 0
     - 0 or more (slack passed)
     - none
     - 0
     - not recorded
     - Second sign-off runs
   * - ``ct_lane``, BUFx4 on output ports, at ``66d8b29``
     - sign-off, SIGNOFF PASS
     - +117.9
     - 0
     - +8.0
     - none
     - 0 (kit deck: pass)
     - 3,300.7 um2, 54.7%
     - Second sign-off runs
   * - ``perlis_ct``, BUFx4 outputs and routing rounds, at ``66d8b29``
     - sign-off, FAIL (electrical: 6 slew pins, pending)
     - +67.1
     - 0
     - +8.1
     - none
     - 0 (kit deck: pass)
     - 7,059.9 um2, 72.7% with the lanes
     - Second sign-off runs
   * - ``perlis_ct``, lane miss pins on the east edge, first route
     - detailed routing stopped: 664 lane pins without access (M4 off the top's tracks)
     - n/a
     - n/a
     - n/a
     - 2,926 gcell edges over the adjusted capacity
     - n/a
     - n/a
     - Closure of both levels
   * - ``perlis_ct``, M4 tracks on the lanes', views in the flow mode
     - global route: setup -132.5 ps before repair, on ``scan_en`` into the lanes
     - -17.0 after repair
     - n/a
     - n/a
     - 2,944 gcell edges over the adjusted capacity
     - n/a
     - n/a
     - Closure of both levels
   * - ``ct_lane``, closure layout of ``14a5554``
     - final, GDS, views; whole sign-off with seeds 1 and 2
     - 0 (+117.2; sign-off +122.2)
     - 0
     - +8.5 (sign-off +8.4)
     - none
     - 0 (kit deck: pass, both seeds)
     - 3,314.4 um2, 54.8% (52.3% at placement)
     - Closure of both levels
   * - ``perlis_ct``, closure layout of ``14a5554``
     - final, GDS, views; whole sign-off with seeds 1 and 2
     - 0 (+112.0; sign-off +114.7)
     - 0
     - +6.0 (sign-off +6.2)
     - none against the raw tracks; 2,786 gcell edges over the adjusted capacity
     - 0 (kit deck: pass, both seeds)
     - 6,761.0 um2, 72.5% with the lanes
     - Closure of both levels
   * - ``ct_lane``, release build, clean clone at ``c755633``
     - ``make signoff``: SIGNOFF PASS; ``--release``: SIGNOFF PASS
     - +122.2
     - 0
     - +8.4
     - none
     - 0 (kit deck: pass)
     - 3,314.4 um2, 54.8% (52.3% at placement)
     - Release sign-off and hand-off
   * - ``perlis_ct``, release build, clean clone at ``c755633``
     - ``make signoff``: SIGNOFF PASS; ``--release``: SIGNOFF PASS; ``--seed 2``: SIGNOFF PASS
     - +114.7
     - 0
     - +6.2
     - none against the raw tracks
     - 0 (kit deck: pass)
     - 6,761.0 um2, 72.5% with the lanes
     - Release sign-off and hand-off
   * - ``ct_lane``, SRAM clock gates as written (``ICGx1``)
     - final
     - 0 (+134.4)
     - 0
     - +7.1
     - n/a
     - 0
     - 55.4% of the core
     - Power recovery of release 1.1
   * - ``ct_lane``, SRAM clock gates upsized to ``ICGx4``
     - final; sign-off ``power`` only: 17.83 mW
     - 0 (+168.8)
     - 0
     - +7.7
     - n/a
     - 0
     - 3,323.1 um2, 54.9%
     - Power recovery of release 1.1
   * - ``perlis_ct``, gated lanes under the 1.0 top
     - ECO stopped on 15 router violations, 20 after its rounds (11 pins over the slew limit)
     - not timed
     - not timed
     - n/a
     - n/a
     - 15, then 20
     - n/a
     - Power recovery of release 1.1
   * - ``ct_lane``, working build of the 1.1 sources
     - final, GDS, views; whole sign-off: SIGNOFF PASS, 17.07 mW
     - 0 (+54.2; sign-off +73.7)
     - 0
     - +7.9 (sign-off +7.8)
     - none
     - 0 (kit deck: pass)
     - 3,323.9 um2, 54.9% (52.3% at placement)
     - Power recovery of release 1.1
   * - ``perlis_ct``, working build of the 1.1 sources
     - final, GDS, views; whole sign-off: SIGNOFF PASS, 145.92 mW
     - 0 (+25.2; sign-off +28.5)
     - 0
     - +8.9 (sign-off +8.8)
     - 2,014 report entries over the adjusted capacity, none left by detailed routing
     - 0 (kit deck: pass)
     - 6,959.4 um2, 72.7% with the lanes
     - Power recovery of release 1.1
   * - ``ct_lane``, release build, clean clone at ``caac3b6``
     - ``make signoff``: SIGNOFF PASS; ``--release``: SIGNOFF PASS; ``--seed 2``: SIGNOFF PASS
     - +73.7
     - 0
     - +7.8
     - none
     - 0 (kit deck: pass)
     - 3,323.9 um2, 54.9% (52.3% at placement)
     - Release 1.1 sign-off and hand-off
   * - ``perlis_ct``, release build, clean clone at ``caac3b6``
     - ``make signoff``: SIGNOFF PASS; ``--release``: SIGNOFF PASS; ``--seed 2``: SIGNOFF PASS
     - +28.5
     - 0
     - +8.8
     - none left by detailed routing
     - 0 (kit deck: pass)
     - 6,959.4 um2, 72.7% with the lanes
     - Release 1.1 sign-off and hand-off
   * - ``ct_lane``, ECO of 1.2, first edit (sequence sign forced)
     - ECO stage, routed; ``make eco-paths``
     - -132.7 (counter gate enable)
     - not measured
     - +15.1 (paths of the edit)
     - none (incremental route)
     - 0
     - 36 cells added
     - Exact-sequence RST by ECO on the routed lane
   * - ``ct_lane``, ECO of 1.2 (working build)
     - whole sign-off of ``ct_lane_eco``: SIGNOFF PASS, ``frozen`` passing
     - +73.5
     - 0
     - +7.8
     - none (incremental route)
     - 0 (kit deck: pass)
     - 3,327.6 um2, 54.9%
     - Exact-sequence RST by ECO on the routed lane
   * - ``perlis_ct``, 1.2 with the ECO'd lanes (working build)
     - whole sign-off of ``perlis_ct_eco``: SIGNOFF PASS, ``frozen`` passing
     - +28.5
     - 0
     - +8.8
     - the 1.1 top's routes, unchanged
     - 0 (kit deck: pass)
     - 6,959.4 um2, 72.7% with the lanes
     - Exact-sequence RST by ECO on the routed lane
   * - ``ct_lane``, ECO of 1.2, release build, clean clone at ``c54b8a2``
     - ``make signoff`` of ``ct_lane_eco``: SIGNOFF PASS, ``frozen`` passing; ``--release``: SIGNOFF PASS; ``--seed 2``: SIGNOFF PASS
     - +73.5
     - 0
     - +7.8
     - none (incremental route)
     - 0 (kit deck: pass)
     - 3,327.6 um2, 54.9%
     - Release 1.2 sign-off and hand-off
   * - ``perlis_ct``, 1.2 with the ECO'd lanes, release build, clean clone at ``c54b8a2``
     - ``make signoff`` of ``perlis_ct_eco``: SIGNOFF PASS, ``frozen`` passing; ``--release``: SIGNOFF PASS; ``--seed 2``: SIGNOFF PASS
     - +28.5
     - 0
     - +8.8
     - the 1.1 top's routes, unchanged
     - 0 (kit deck: pass)
     - 6,959.4 um2, 72.7% with the lanes
     - Release 1.2 sign-off and hand-off
   * - ``perlis_ct``, 2.0, reorder buffer region, regions by all neighbours
     - detailed placement
     - -290.5
     - -463.2
     - +21.1
     - not routed
     - not routed
     - 5,882.7 um2
     - Release 2.0 layout
   * - ``perlis_ct``, 2.0, regions by loads first
     - detailed placement
     - +201.7
     - 0
     - +21.1
     - not routed
     - not routed
     - not recorded
     - Release 2.0 layout
   * - ``perlis_ct``, 2.0, two spare clusters in the north channel's mouth
     - detailed routing, stopped after 20 minutes with 28 violations
     - not timed
     - not timed
     - not timed
     - 3,117 gcell edges over the adjusted capacity
     - 28 (stopped)
     - not recorded
     - Release 2.0 layout
   * - ``ct_lane``, 2.0 with the 1.2 SRAM clock tree
     - sign-off ``slack`` and ``clocks``
     - +137.1
     - 0
     - +6.8
     - not recorded
     - 0
     - not recorded
     - Release 2.0 layout
   * - ``perlis_ct``, 2.0, repair margin 20 ps
     - routed; flat timing
     - flat +29.5 (flow +58.4)
     - 0
     - flat +5.9
     - not recorded
     - 0
     - 7,205.8 um2 (flow)
     - Release 2.0 layout
   * - ``perlis_ct``, 2.0, repair margin 110 ps, regions thinned
     - routed; flat timing, spare check failed (167 cells beyond 20 um)
     - flat +78.7 (flow +138.0)
     - 0
     - flat +6.3
     - not recorded
     - 0
     - not recorded
     - Release 2.0 layout
   * - ``perlis_ct``, 2.0, every region point kept
     - routed; flat timing
     - flat +47.8 (flow +53.6)
     - 0
     - flat +8.0
     - not recorded
     - 0
     - not recorded
     - Release 2.0 layout
   * - ``ct_lane``, 2.0 (working build, sources of ``33b87fe``)
     - whole sign-off, ``--seed 2 --record``: SIGNOFF PASS
     - +88.3
     - 0
     - +7.4
     - 5 gcell edges over the adjusted capacity
     - 0 (kit deck: pass)
     - 3,334.2 um2, 55.0%
     - Release 2.0 layout
   * - ``perlis_ct``, 2.0 (working build, sources of ``33b87fe``)
     - whole sign-off, ``--seed 2 --record``: 30 checks passed, ``levels`` failed (the lane's run
       ended after the top's began), power counted the lanes as zero
     - +116.5
     - 0
     - +8.7
     - 2,437 gcell edges over the adjusted capacity
     - 0 (kit deck: pass)
     - 6,882.7 um2, 72.7% with the lanes
     - Release 2.0 layout
   * - ``perlis_ct``, 2.0, ``verdict_ready``'s stem held after global routing (sources of
       ``3916234``)
     - routed; sign-off ``--only timing``
     - +117.8
     - 0
     - +8.7
     - 2,463 gcell edges over the adjusted capacity
     - 0
     - not recorded
     - Release 2.0 layout
   * - ``ct_lane``, 2.0 release build (clean clone of ``c8b4681``)
     - whole sign-off from ``make signoff``: SIGNOFF PASS, 31 checks, ``record`` comparing
     - +88.3
     - 0
     - +7.4
     - 5 gcell edges over the adjusted capacity
     - 0 (kit deck: pass)
     - 3,334.2 um2, 55.0%
     - Release 2.0 build from a clean clone
   * - ``perlis_ct``, 2.0 release build (clean clone of ``c8b4681``)
     - whole sign-off from ``make signoff``: SIGNOFF PASS, 32 checks, ``record`` comparing
     - +117.8
     - 0
     - +8.7
     - 2,463 gcell edges over the adjusted capacity
     - 0 (kit deck: pass)
     - 6,882.7 um2, 72.7% with the lanes
     - Release 2.0 build from a clean clone
   * - ``ct_lane``, challenge ECO on the routed 2.0 lane (``13_eco``, working build of ``4b58e9b``)
     - ECO route of the 17 changed nets, other wires held
     - +78.6 (flow timer, ``make eco-paths``)
     - 0
     - +7.6
     - 5 gcell edges over the adjusted capacity, as in 2.0
     - 0 (after 2 router iterations)
     - 3,334.2 um2, 55.0% (no cell added)
     - Challenge ECO of release 2.1
   * - ``ct_lane_eco``, 2.1 release build (clean clone of ``6062d71``)
     - whole sign-off from ``make signoff``: SIGNOFF PASS, 32 checks, ``frozen`` and ``record``
       passing
     - +88.3
     - 0
     - +7.4
     - 5 gcell edges over the adjusted capacity
     - 0 (kit deck: pass)
     - 3,334.2 um2, 55.0%
     - Release 2.1 build from a clean clone
   * - ``perlis_ct_eco``, 2.1 release build (clean clone of ``6062d71``)
     - whole sign-off from ``make signoff``: SIGNOFF PASS, 33 checks, ``frozen`` and ``record``
       passing
     - +117.8
     - 0
     - +8.7
     - 2,463 gcell edges over the adjusted capacity (the 2.0 top's wires)
     - 0 (kit deck: pass)
     - 6,882.7 um2, 72.7% with the lanes
     - Release 2.1 build from a clean clone
   * - ``ct_lane``, routed 2.0 lane timed at 1.000 ns
     - routed (2.0 layout, flow timer)
     - -97.3
     - not recorded
     - +7.6
     - as in 2.0
     - as in 2.0
     - as in 2.0
     - Trial at 1 GHz
   * - ``perlis_ct``, routed 2.0 top timed at 1.000 ns
     - routed (2.0 layout, flow timer)
     - -62.8
     - not recorded
     - +9.1
     - as in 2.0
     - as in 2.0
     - as in 2.0
     - Trial at 1 GHz
   * - ``ct_lane``, folded 2.1 sources synthesized and laid out at 1.000 ns
     - routed; sign-off ``slack``, ``clocks`` and ``electrical`` at 1 GHz
     - +26.5 (flow), +39.3 (sign-off)
     - 0
     - +7.9 (flow), +7.4 (sign-off)
     - not recorded
     - not recorded
     - 52.7% at placement with spares
     - Trial at 1 GHz
   * - ``perlis_ct``, folded sources at 1.000 ns, repair margin 20 ps
     - routed; flat timing at 1.000 ns
     - +17.9 (flow), -19.5 (flat)
     - -1,444.8 (flat)
     - +8.6 (flow)
     - not recorded
     - not recorded
     - not recorded
     - Trial at 1 GHz
   * - ``perlis_ct``, ungated install entries and reorder buffer skid (``d377ff5``)
     - routed; flat timing at 1.000 ns
     - +36.4 (flow), +8.3 (flat)
     - 0 (flat)
     - +6.3 (flow), +0.2 (flat)
     - not recorded
     - not recorded
     - not recorded
     - Closure of release 3.0
   * - both levels, lane link pair 580 and 640 ps and fixed lane outline (``6cf1d70``)
     - routed; flat timing at 1.000 ns
     - lane +47.0, top +27.0 (flow); +18.4 (flat)
     - 0 (flat)
     - lane +8.5, top +3.0 (flow); +3.0 (flat)
     - lane 6, top 3,423 gcell edges over the adjusted capacity
     - 0 at both levels
     - lane 3,385.7 um2, 55.4% routed; top 7,429.6 um2, 73.1% with the lanes
     - Closure of release 3.0
   * - ``ct_lane`` and ``ct_lane_1ghz``, 3.0 release build (clean clone of ``2eb4551``)
     - whole sign-off from ``make signoff`` with the release bars: SIGNOFF PASS, 31 checks each,
       ``record`` comparing
     - +226.4 (850 MHz), +50.4 (1 GHz)
     - 0
     - +7.7
     - 6 gcell edges over the adjusted capacity
     - 0 (kit deck: pass)
     - 3,385.7 um2, 55.4%
     - Release 3.0 build from a clean clone
   * - ``perlis_ct`` and ``perlis_ct_1ghz``, 3.0 release build (clean clone of ``2eb4551``)
     - whole sign-off from ``make signoff`` with the release bars: SIGNOFF PASS, 32 checks each,
       ``record`` comparing
     - +209.7 (850 MHz), +33.7 (1 GHz)
     - 0
     - +5.3
     - 3,423 gcell edges over the adjusted capacity
     - 0 (kit deck: pass)
     - 7,429.6 um2, 73.1% with the lanes
     - Release 3.0 build from a clean clone
   * - both levels, ports gated by the synchronized reset (``5087ce1``)
     - routed; sign-off ``slack`` and ``electrical`` at 1 GHz; flat timing at 1.000 ns
     - lane +47.6, top +4.4 (sign-off); -17.8 (flat)
     - -785.0 (flat)
     - lane +6.6, top +9.2 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - Reset entry
   * - the same with the hold repair after global routing keeping its setup margin
     - routed; sign-off ``slack`` and ``electrical`` at 1 GHz; flat timing at 1.000 ns
     - top +3.6 (sign-off); -21.4 (flat)
     - -56.1 (flat)
     - top +4.3 (sign-off)
     - not recorded
     - not recorded
     - not recorded
     - Reset entry
   * - top, inputs padded by 20 ps in the flow, then the logic reset one register later
     - routed; three runs judged by the flow's figures at placement and global routing
     - -159.0, -448.7 and -185.2 (flow, placed); -114.9 (flow, routed)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - Reset entry
   * - both levels, core ports gated by synchronizers of their own (``033abfe``, ``9f17fb9``)
     - routed; sign-off ``slack`` and ``electrical`` at 1 GHz; flat timing at both grades
     - lane +92.6, top +33.2 (sign-off); +5.1 (flat, 1 GHz)
     - 0
     - lane +8.0, top +7.2 (sign-off); +5.7 (flat)
     - not recorded
     - not recorded
     - lane 3,367.7 um2, top 7,674.9 um2 (sign-off)
     - Reset entry
   * - ``ct_lane`` and ``ct_lane_1ghz``, release build (clean clone of ``8658aad``)
     - whole sign-off from ``make signoff`` with the release bars: SIGNOFF PASS, 31 checks each,
       ``record`` comparing
     - +268.6 (850 MHz), +92.6 (1 GHz)
     - 0
     - +8.0
     - not recorded
     - 0 (kit deck: pass)
     - 3,367.7 um2, 55.3%
     - Reset entry
   * - ``perlis_ct`` and ``perlis_ct_1ghz``, release build (clean clone of ``8658aad``)
     - whole sign-off from ``make signoff`` with the release bars: SIGNOFF PASS, 32 checks each,
       ``record`` comparing
     - +209.2 (850 MHz), +33.2 (1 GHz)
     - 0
     - +7.2
     - not recorded
     - 0 (kit deck: pass)
     - 7,674.9 um2, 73.2% with the lanes
     - Reset entry

