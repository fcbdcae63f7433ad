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

Commit `8658aad` is the signed-off state of the project: release 3.0 with its reset entry mended
(run record "Reset entry"). In 3.0 each port flop fell on the edge at which the logic behind it
resets, so a port could take a transfer into logic in reset. Now the logic resets one register
behind each reset synchronizer, on the fourth edge after a raw reset falls, and every port is
gated by two flops alone (the ring ports by the ring's synchronizer, the top's core ports by a
synchronizer of their own at each edge). Every port is low from the third edge (the fourth where
a first flop goes metastable), at least one edge before the logic behind it resets
(specification, "Core reset alone" and "Ring reset alone"). Both levels are laid out anew at
1.000 ns, and each layout is signed off at both grades from the same databases: `ct_lane` and
`perlis_ct` at 850 MHz, `ct_lane_1ghz` and `perlis_ct_1ghz` at 1 GHz, the latter two with a goal
of at most 1.0 ns on `period_ns` (specification, "Speed grades"). No verdict changes, and `tb/`
equals the locked testbench.

The figures come from the release build of `8658aad`, `make signoff` with `SIGNOFF_RELEASE=1`
from a clean clone (3,956 s), which built both levels, signed off all four configurations with
the release bars, each whole run's `record` check comparing its figures with `runs/signoff.csv`,
and ran every project check at both grades (23 of 23 steps passing). The record was written by
whole runs with `--record` in a clean clone of `4c73e31`, whose layouts the release build
repeated byte for byte (`runs/signoff/record_4c73e31.txt`). The 3.0 columns are those of the 3.0
release build of `2eb4551`. Reports are in `runs/signoff/` (`*_8658aad.txt` and
`make_signoff_8658aad.txt`), figures in `runs/signoff.csv`, and power by class in
`runs/power_8658aad_850mhz.txt` and `runs/power_8658aad_1ghz.txt`. Figures that rest on the
SRAM's typical-only view are estimates.

| Target | Limit | 3.0, 850 MHz | 3.0, 1 GHz | `8658aad`, 850 MHz | `8658aad`, 1 GHz | Run |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `ct_lane` 31 checks, `perlis_ct` 32 | `ct_lane_1ghz` 31, `perlis_ct_1ghz` 32 | `ct_lane` 31 checks, `perlis_ct` 32 | `ct_lane_1ghz` 31, `perlis_ct_1ghz` 32 | `make signoff`, `--release` |
| Reset entry: no port high from the third edge after a raw reset falls | testbench `core_reset`, `ring_reset` | fails | fails | passes | passes | `make bench`, sign-off `bench` |
| Core period (`period_ns`) | at most 1.0 ns at the 1 GHz grade | 1.176 ns | 1.0 ns | 1.176 ns | 1.0 ns at both levels | sign-off `goals` |
| Power, lane (`power_mw`, 3 mW a macro) | at most 19.5 mW | 17.17 mW | 17.84 mW | 17.19 mW (17.186) | 17.86 mW (17.862) | lane sign-off `power` |
| Power, top (`power_mw`, lanes included) | at most 170 mW | 147.83 mW | 154.74 mW | 148.06 mW (148.064) | 155.01 mW (155.006) | top sign-off `power` |
| Sustained throughput, uniform sessions | at least 1.8 a cycle | 1.8665 | 1.8665 | 1.8665 | 1.8665 | bench `workload` |
| One session | at least 0.5 a cycle | 0.5 | 0.5 | 0.5 | 0.5 | bench `session` |
| Uncontended latency | at most 13 cycles | 12 | 12 | 12 | 12 | bench `session` |
| Setup, all modes and corners, lane | 0 or more | +226.4 ps | +50.4 ps | +268.6 ps | +92.6 ps | lane sign-off |
| Hold, all modes and corners, lane | 0 or more | +7.7 ps | +7.7 ps | +8.0 ps | +8.0 ps | lane sign-off |
| Setup, all modes and corners, top | 0 or more | +209.7 ps | +33.7 ps | +209.2 ps | +33.2 ps | top sign-off |
| Hold, all modes and corners, top | 0 or more | +5.3 ps | +5.3 ps | +7.2 ps | +7.2 ps | top sign-off |
| Setup and hold read flat, both modes at SS and FF | 0 or more | +194.4 ps, +3.0 ps | +18.4 ps, +3.0 ps | +181.1 ps, +5.7 ps | +5.1 ps, +5.7 ps | `make check-flat-timing` |
| Slew and capacitance, every corner | Liberty's limits | met at both levels | met at both levels | met at both levels | met at both levels | sign-off `electrical` |
| Port registers within 50 ps of the mean clock arrival | sign-off `clocks` | 16 of 16 items at both levels | the same | 16 of 16 items at both levels | the same | sign-off `clocks` |
| Clock insertion, every flop and macro pin | at most 595 ps | 411.1 ps at SS | the same | 441.7 ps at SS (351.2 TT, 309.9 FF) | the same | `make check-clock` |
| Clock skew, overall and within a lane | 100 ps, 80 ps | 41.4 ps, 17.1 ps (SS) | the same | 83.5 ps, 42.1 ps (SS) | the same | `make check-clock` |
| SLVT share at the routed top | at most 35% | 7.1% of 194,619 logic cells | the same layout | 6.2% of 193,790 logic cells | the same layout | `make check-vt` |
| Excluded cells, every netlist and layout | 0 | 0 | 0 | 0 | 0 | `make check-excluded` |
| Static IR drop, lane and top | 0.3% and 1.7%, 2% together | 0.071% + 0.363% = 0.434% | 0.083% + 0.405% = 0.488% | 0.068% + 0.447% = 0.515% | 0.080% + 0.504% = 0.584% | sign-off `ir`, `make check-ir` |
| Lane utilization, spares counted | 52% at placement, within a point | 52.7% (55.4% routed) | the same layout | 52.7% (55.3% routed) | the same layout | `make check-floorplan-lane`, `make check-final-lane` |
| Die area, lane and top | at most 11,550 and 137,900 um2 | 11,354 and 135,491 um2 | the same | 11,354 and 135,491 um2 | the same | sign-off `goals` |
| Channel width | at most 12 um | 11.88 um | the same | 11.88 um | the same | `make check-final-top` |
| Spare cells, every logic cell within 20 um of a cluster | specification, "Spare cells" | lane 340 in 20 clusters, top 1,811 in 163; farthest 17.01 and 19.55 um | the same layout | lane 340 in 20 clusters, top 1,811 in 163; farthest 16.82 and 19.66 um | the same layout | `make check-spares` |
| Scan shift through every chain | every chain | 192 and 20 | the same layout | 192 chains of the top, 20 of the lane | the same layout | `make check-scan-top`, `make check-scan-lane` |
| Cells as placed, all levels | about 194,000 | 194,619 logic cells, spares included | the same layout | 193,790 logic cells, spares included | the same layout | `make check-vt` |
| Macros | 32 | 32 | 32 | 32 | 32 | |
| Lane link budgets, in and out | one pair at both grades | 580 and 640 ps; top's shares 550.2 and 585.8 ps | the same | 580 and 640 ps; top's shares 544.9 and 626.4 ps | the same | `make link-budgets` |

The project's aims, measured on the layouts; they are no sign-off goals, so that a missed aim
would not block a release:

| Aim | 3.0 | `8658aad`, 850 MHz | `8658aad`, 1 GHz | Run |
|---|---|---|---|---|
| Lane skew at SS at most 50 ps | 17.1 ps (met) | 42.1 ps (met) | 42.1 ps (met) | `make check-clock` |
| Lane setup at SS at 1 GHz not below +15 ps | +50.4 ps (met) | | +92.6 ps (met) | lane sign-off |
| Top setup at SS at 1 GHz not below +20 ps | +33.7 ps (met) | | +33.2 ps (met) | top sign-off |
| SRAM clock pins after the lane registers' mean at SS (specification, "SRAM clock pins": 2 ps) | +2.4 ps (met) | +19.7 ps (missed) | the same layout | `make sram-gates-lane` |

Release 3.0, commit `2eb4551`, was the signed-off state before `8658aad`; its reset entry is the
fault above. To rebuild it, clone the repository, check out `2eb4551` and run `make signoff`
there. Beside the current locked testbench its clone fails the lock check only, because its
`tb/` is the testbench before the reset rule; run with the current testbench, its `core_reset`
and `ring_reset` runs fail (run record "Reset entry").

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

Signed off: `8658aad` at 850 MHz and 1 GHz, the figures above. Releases 3.0 (`2eb4551`), 2.1
(`6062d71`), 2.0 (`c8b4681`), 1.2 (`c54b8a2`) and 1.1 (`caac3b6`) were signed off before.

Closed since 3.0 (run record "Reset entry"): the reset entry of every port at both levels, with
the locked testbench's reset rule copied into `tb/` and its `core_reset` and `ring_reset` runs
passing in two-state and four-state simulation (review, RS-1); the hold repair after global
routing keeping the setup margin of the repair before it; the flow's 20 ps setup pad on the
top's core inputs, which closes them as the flat reading times them; new layouts of both levels;
the record runs in a clean clone of `4c73e31` and the release build of `8658aad`; `make handoff`
in a fresh clone of `8658aad` (24 files in 465 s, with the DEF, netlist and SPEF of both levels
equal to the release build's; `runs/handoff_manifest_8658aad.txt`); the documents: the reorder buffer's slot return and
`ROB_STALLS`, busy ring answers, when an install is seen, the miss port's rate, install message
bits 143:136, sessions met in mid-stream, and the reset entry (specification, interface,
integration notes, review table, and the clock owner's note and integration notes brought to
these layouts). In these layouts `verdict_ready` enters through a `BUFx6f` SLVT buffer, so the
slower input buffer that the hold repair left in 3.0 is gone. CI of `8658aad`: 11 of 11 steps in
779 s; CI of `35d9b80`, which adds documents and records only: 11 of 11 steps in 760 s.

Open, and listed as known limits or weaknesses:

- The challenge for an RST in the window that is not exact (RFC 5961, section 3.2) is left for a
  later function change, and E-2 (an RST after a segment lost beyond the lane) stands (review,
  E-2 and ME-2).
- Mutant survivors of the draws on the current sources: 9, 14, 18 and 93 of the top's first
  draw, and 20, 91, 92, 98 and 104 of the lane's first draw, all in the release build
  (`runs/signoff/*_8658aad.txt`). Most are reset or counter faults that the testbench's runs are
  too short or too quiet to see (a counter's carry into its upper half, a register that needs no
  reset). The `--seed 2` draws were not run on these sources.
- After `verdict_ready` has been low, a pair from the reorder buffer's skid may carry one verdict
  where 2.1 presented two. Order never changes (interface, "Verdict port"). The bench's runs that
  hold `verdict_ready` low at random pass with every verdict checked in order, but no test counts
  how the verdicts are paired after a stall.
- The lanes' SRAM clock pins arrive 19.7 ps after the registers' mean at SS, against the aim of
  2 ps, and the latest (SRAM D, whose best gate and net the clock tree stage found 36.4 ps late
  with placement wires) stands 13.0 ps after the latest register, outside the registers' spread
  that the specification asks them to keep (section "SRAM clock pins"). It widens the lane's skew
  to 42.1 ps and the overall skew to 83.5 ps at SS (41.4 and 17.1 ps in 3.0), within their limits
  and the lane's aim. The write into the SRAMs keeps +96.3 ps of setup at 1 GHz (`make
  sram-gates-lane`). The stage tries only the parent and grandparent of the nearest leaf
  buffer, and the gates of SRAMs A, B and D share one leaf (run record "Reset entry"); widening
  that choice is the next step.
- The flat reading at 1 GHz holds +5.1 ps of setup, at an `install_data` bit into the install
  head, the least margin of any check.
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
