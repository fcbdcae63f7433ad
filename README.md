# Perlis-CT

Perlis-CT is an eight-lane TCP connection tracker with session-ordered verdicts, built in
ASAP7 on a reduced cell list at two speed grades, 850 MHz and 1 GHz, from one layout. It takes two 224-bit descriptor streams, finds each
packet's session in one of eight lanes, checks the segment against the session's window and
state, and returns 24-bit verdicts in arrival order, two a cycle. Each lane is one hardened
partition (`ct_lane`, placed eight times) with a two-way session cache in four 256 x 64
SRAMs. The top level (`perlis_ct`) holds the dispatcher, the reorder buffer, the miss and
install heads and the register ring.

![Routed top level](runs/perlis_ct_route.png)

The specification, the interface, the review table, the integration notes, the clock owner's
note and the release note are in [doc/](doc/). The run records and the run table are in
[runs/](runs/).

## Targets and results

Release 3.0, commit `2eb4551`, is the signed-off state of the project. It adds a second speed
grade, `clk` at 1.000 ns (1 GHz), beside the specification's 850 MHz (1.176 ns). Both levels are
laid out anew, once, with the flow at 1.000 ns, and each layout is signed off at both grades from
the same databases: `ct_lane` and `perlis_ct` at 850 MHz, `ct_lane_1ghz` and `perlis_ct_1ghz` at
1 GHz, the latter two with a goal of at most 1.0 ns on `period_ns` (specification, "Speed
grades"). The function is that of 2.1, whose challenge rule now stands in `rtl/` and `tb/`, and
`tb/` equals the locked testbench. No verdict changes.

The 3.0 figures come from its release build, `make signoff` with `SIGNOFF_RELEASE=1` from a clean
clone of `2eb4551` (4,063 s), which built both levels, signed off all four configurations
with the release bars, each whole run's `record` check comparing its figures with
`runs/signoff.csv`, and ran every project check at both grades (23 of 23 steps passing; run
record "Release 3.0 build from a clean clone"). The 2.1 column is that of the 2.1 release build
of `6062d71` (`ct_lane_eco`, `perlis_ct_eco`). Reports are in `runs/signoff/` (`*_2eb4551*.txt`
and `make_signoff_2eb4551.txt`), figures in `runs/signoff.csv`, power by class in
`runs/power_3.0_850mhz.txt` and `runs/power_3.0_1ghz.txt`, and the worst paths of both grades in
`runs/worst_paths_3_0_850mhz.txt` and `runs/worst_paths_3_0_1ghz.txt`. Figures that rest on the
SRAM's typical-only view are estimates.

| Target | Limit | 2.1, 850 MHz | 3.0, 850 MHz | 3.0, 1 GHz | Run |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `ct_lane_eco` 32 checks, `perlis_ct_eco` 33 | `ct_lane` 31 checks, `perlis_ct` 32 | `ct_lane_1ghz` 31 checks, `perlis_ct_1ghz` 32 | `make signoff`, `--release` |
| Core period (`period_ns`) | at most 1.0 ns at the 1 GHz grade | 1.176 ns | 1.176 ns | 1.0 ns at both levels | sign-off `goals` |
| Power, lane (`power_mw`, 3 mW a macro) | at most 19.5 mW | 17.13 mW | 17.17 mW (17.167) | 17.84 mW (17.839) | lane sign-off `power` |
| Power, top (`power_mw`, lanes included) | at most 170 mW | 145.68 mW | 147.83 mW (147.828) | 154.74 mW (154.739) | top sign-off `power` |
| Sustained throughput, uniform sessions | at least 1.8 a cycle | 1.8665 | 1.8665 | 1.8665 | bench `workload` |
| One session | at least 0.5 a cycle | 0.5 | 0.5 | 0.5 | bench `session` |
| Uncontended latency | at most 13 cycles | 12 | 12 | 12 | bench `session` |
| Setup, all modes and corners, lane | 0 or more | +88.3 ps | +226.4 ps | +50.4 ps | lane sign-off |
| Hold, all modes and corners, lane | 0 or more | +7.4 ps | +7.7 ps | +7.7 ps | lane sign-off |
| Setup, all modes and corners, top | 0 or more | +117.8 ps | +209.7 ps | +33.7 ps | top sign-off |
| Hold, all modes and corners, top | 0 or more | +8.7 ps | +5.3 ps | +5.3 ps | top sign-off |
| Setup and hold read flat, both modes at SS and FF | 0 or more | +78.7 ps, +8.0 ps | +194.4 ps, +3.0 ps | +18.4 ps, +3.0 ps | `make check-flat-timing` |
| Slew and capacitance, every corner | Liberty's limits | met at both levels | met at both levels | met at both levels | sign-off `electrical` |
| Port registers within 50 ps of the mean clock arrival | sign-off `clocks` | | 16 of 16 items at both levels | 16 of 16 items at both levels | sign-off `clocks` |
| Clock insertion, every flop and macro pin | at most 595 ps | 415.2 ps at SS | 411.1 ps at SS (323.6 TT, 280.3 FF) | the same | `make check-clock` |
| Clock skew, overall and within a lane | 100 ps, 80 ps | 65.6 ps, 22.9 ps | 41.4 ps, 17.1 ps (SS) | the same | `make check-clock` |
| SLVT share at the routed top | at most 35% | 4.0% of 189,269 logic cells | 7.1% of 194,619 logic cells | the same layout | `make check-vt` |
| Excluded cells, every netlist and layout | 0 | 0 | 0 | 0 | `make check-excluded` |
| Static IR drop, lane and top | 0.3% and 1.7%, 2% together | 0.077% + 0.384% = 0.461% | 0.071% + 0.363% = 0.434% | 0.083% + 0.405% = 0.488% | sign-off `ir`, `make check-ir` |
| Lane utilization, spares counted | 52% at placement, within a point | 52.7% (55.0% routed) | 52.7% (55.4% routed) | the same layout | `make check-floorplan-lane`, `make check-final-lane` |
| Die area, lane and top | at most 11,550 and 137,900 um2 | 11,354 and 135,491 um2 | 11,354 and 135,491 um2 | the same | sign-off `goals` |
| Channel width | at most 12 um | 11.88 um | 11.88 um | the same | `make check-final-top` |
| Spare cells, every logic cell within 20 um of a cluster | specification, "Spare cells" | lane 340 in 20 clusters, top 1,879 in 167 | lane 340 in 20 clusters, top 1,811 in 163; farthest logic cell 17.01 and 19.55 um | the same layout | `make check-spares` |
| Scan shift through every chain | every chain | 192 chains of the top, 20 of the lane | 192 and 20 | the same layout | `make check-scan-top`, `make check-scan-lane` |
| Cells as placed, all levels | about 194,000 | 189,269 logic cells | 194,619 logic cells, spares included | the same layout | `make check-vt` |
| Macros | 32 | 32 | 32 | 32 | |
| Lane link budgets, in and out | one pair at both grades | 560 and 700 ps | 580 and 640 ps; top's shares 550.2 and 585.8 ps | the same | `make link-budgets` |

The project's aims, measured on the 3.0 layouts; they are no sign-off goals, so that a missed aim
would not block the release:

| Aim | 2.1 | 3.0, 850 MHz | 3.0, 1 GHz | Run |
|---|---|---|---|---|
| Lane skew at SS at most 50 ps | 22.9 ps (met) | 17.1 ps (met) | 17.1 ps (met) | `make check-clock` |
| Lane setup at SS at 1 GHz not below +15 ps | | | +50.4 ps (met) | lane sign-off |
| Top setup at SS at 1 GHz not below +20 ps | | | +33.7 ps (met) | top sign-off |
| SRAM clock pins after the lane registers' mean at SS (specification, "SRAM clock pins": 8 ps in 2.x, 2 ps in 3.0) | +8.5 ps | +2.4 ps (aim 2 ps) | the same layout | `make sram-gates-lane` |

Release 2.1, commit `6062d71`, was the signed-off state before 3.0. Its challenge rule was made in
the metal layers alone on the routed 2.0 lane (run record "Challenge ECO of release 2.1"). To
rebuild it, clone the repository, check out `6062d71` and run `make signoff` there (it builds 2.0,
then the ECO, and judges `ct_lane`, `perlis_ct`, `ct_lane_eco` and `perlis_ct_eco`). Beside the
current locked limits and testbench, its clone fails the lock check only, because its `tb/` is the
2.0 bench; every other check judges as in its release build. Releases 2.0 (`c8b4681`), 1.2
(`c54b8a2`) and 1.1 (`caac3b6`) build from their release commits the same way, and their lock
check fails as well.

In a plain clone without the locked files the lock check is not applicable, and the same runs
pass one check fewer with every figure equal. A run with `--record` writes `runs/signoff.csv`
instead of comparing with it, so its record check is not applicable and it counts one check
fewer.

## Status

Signed off: release 3.0 (`2eb4551`) at 850 MHz and 1 GHz, the figures above. Releases 2.1
(`6062d71`), 2.0 (`c8b4681`), 1.2 (`c54b8a2`) and 1.1 (`caac3b6`) were signed off before.

Closed for 3.0 (run records "Trial at 1 GHz", "Closure of release 3.0", "Worst paths of the
release builds" and "Release 3.0 build from a clean clone"): the fold of 2.1 with its CI
(`runs/fold_2_1.txt`); the core period as one variable without a default at every flow stage and
check; the configurations and design files of both grades, each top reading its own grade's lane
run; the trial at 1 GHz; the two RTL changes at the top that its flat report called for (ungated
install entries, and the reorder buffer's output skid, which takes `verdict_ready` off the head
pointers, so that the slower input buffer of 2.0 no longer slows them); the lane link budget pair; the fixed lane
outline; the SRAM clock offset derived at 1 GHz; the spare settings in one file and the routed
views written by one procedure; the release build; `--release` of all four configurations;
`--seed 2` of both 1 GHz configurations; `make handoff` from a fresh clone
(`runs/handoff_manifest_2eb4551.txt`); the documents brought to 3.0. CI of `def83b2`, which differs from `2eb4551` in the documents and
records only: 11 of 11 steps in 910 s.

Open, and listed as known limits or weaknesses:

- The challenge for an RST in the window that is not exact (RFC 5961, section 3.2) is left for a
  later function change, and E-2 (an RST after a segment lost beyond the lane) stands (review,
  E-2 and ME-2).
- Mutant survivors as in 2.1: 13 and 91 of the top's first draw, 4 and 95 of its seed 2 draw,
  and 20, 30, 97, 103 and 106 of the lane's first draw (review, ME-5).
- After `verdict_ready` has been low, a pair from the reorder buffer's skid may carry one verdict
  where 2.1 presented two. Order never changes (interface, "Verdict port"). The bench's runs that
  hold `verdict_ready` low at random pass with every verdict checked in order, but no test counts
  how the verdicts are paired after a stall.
- The top's hold repair still swaps `verdict_ready`'s input buffer from `BUFx3` SLVT to `BUFx4`
  RVT (41.9 ps at SS), as in 2.0. The path no longer reaches the head pointers and holds +49.4 ps
  at 1 GHz in sign-off, above the top's worst, so the buffer was not held (run record "Closure of
  release 3.0").
- The routed case of `make test-spares` is skipped in CI, which builds the lane through
  placement only, and is printed as skipped.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the tests of the project's scripts, the sign-off checks of lock, design, bench,
coverage and mutants at both levels, the lane's flow through scan stitching with its setup
check, the lane's equivalence proof, the early sign-off of both levels, the floorplan check and
the spare check's test, and ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, signs off the lanes
of both grades side by side and then the tops, and runs the project's own checks on the routed layouts (flat timing, clock
insertion and skew, SLVT share, excluded cells, utilization and channels, scan shift simulation
through every chain, the sum of both levels' static drops, the power report, the top's views
against the routed top, the four-state reset check and the spare cells).
`make check-spares` checks the spare clusters of both routed levels and writes their lists, and
`make test-spares` sees it fail on broken copies of the lane. `make sram-gates-lane` times the
lane's SRAM clock gates and the two-cycle loop. `make picture-spares` draws both levels with
their spare cells. `make power-report` writes each level's power by class of cell from its last
whole sign-off run (`POWER_PROJECT` names another checkout, such as a release clone, whose build
holds the runs). `make bench` runs the testbench runs and `make model` the protocol models.
`make handoff` builds and collects the hand-off views of both levels (GDS, LEF, Liberty, netlist,
SPEF, the SDC of each speed grade and mode, and the excluded-cell list) with a manifest into
`build/handoff/`. The checks whose figures depend on the core period run once for each grade
(`850mhz`, `1ghz`), and `GRADE=` limits them to one. `make link-budgets` holds the routed top's
share of every lane link to the lane's budget pair, and `make worst-paths` tables the worst paths
of every sign-off timing session of both grades.

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout, Python 3, GNU
patch, rumur for the models, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. Build products go to
`build/`.
