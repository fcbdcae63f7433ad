# Perlis-CT

Perlis-CT is an eight-lane TCP connection tracker with session-ordered verdicts, built in
ASAP7 at 850 MHz on a reduced cell list. It takes two 224-bit descriptor streams, finds each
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

Release 2.1, commit `6062d71`, is the signed-off state of the project. It gives a SYN or SYN-ACK
that hits a session in ESTABLISHED, FIN_WAIT_O, FIN_WAIT_R or LAST_ACK the result CHALLENGE (5)
in place of DROP_STATE (4), as RFC 5961, section 4, asks (specification, "Challenge rule"), and
leaves every other verdict as it was. In 2.1 the change was made in the metal layers alone on the
routed lane of release 2.0: seven spare gates of one cluster wired to the window check's
registers and the verdict code's bit 0, and only the 17 changed nets routed again (run record
"Challenge ECO of release 2.1"), with the RTL and testbench changes kept as patches applied to a
copy of the sources.

The main tree has since folded those patches into `rtl/` and `tb/`, which are byte for byte the
copies that the 2.1 build patched (`tb/` now equals the locked testbench), and no longer holds the
ECO stage, its configurations or its checks. It is the start of release 3.0, a new base layout of
both levels closed at 1 GHz and signed off at 850 MHz and 1 GHz (specification, "Speed grades"),
and it is not signed off again until 3.0 is. Layouts built from the main tree now carry the
challenge rule in their RTL, and no figure of them is recorded yet.

To rebuild release 2.1, clone the repository, check out `6062d71` and run `make signoff` there
(it builds 2.0, then the ECO, and judges `ct_lane`, `perlis_ct`, `ct_lane_eco` and
`perlis_ct_eco`). Beside the current locked limits and testbench, its clone fails the lock check
only, because its `tb/` is the 2.0 bench (`signoff lock` in a checkout of `6062d71`: 2 of 15
locked files changed, `tb/perlis_ct_model.sv` and `tb/perlis_ct_rules.sv`); every other check
judges as in its release build. Releases 2.0 (`c8b4681`), 1.2 (`c54b8a2`) and 1.1 (`caac3b6`)
build from their release commits the same way; their `tb/` is an earlier bench, so their lock
check fails as well.

The figures below are those of release 2.1. Both columns come from its release build, `make
signoff` from a clean clone of `6062d71` (94 min 45 s), which judged all four configurations of
that commit: `ct_lane` and `perlis_ct` (2.0), `ct_lane_eco` and `perlis_ct_eco` (2.1). Each whole
run's `record` check compared its 18 figures with `runs/signoff.csv`, and all 32 steps passed (run
record "Release 2.1 build from a clean clone"). The 2.0 column equals, figure for figure, that of
the 2.0 release build of `c8b4681`. Reports are in `runs/signoff/` (`*_2.1*.txt`,
`*_6062d71.txt` and `make_signoff_6062d71.txt`), figures in `runs/signoff.csv`, and pictures of
the ECO'd lane with its used spares and changed wires in `runs/ct_lane_eco_2_1.png` and
`runs/ct_lane_eco_2_1_zoom.png`. Figures that rest on the SRAM's typical-only view are estimates.

![ECO'd lane of 2.1, used spares in red and changed wires in blue](runs/ct_lane_eco_2_1_zoom.png)

| Target | Limit | 2.0 | 2.1 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `ct_lane` 31 checks, `perlis_ct` 32 | `ct_lane_eco` 32 checks, `perlis_ct_eco` 33, `frozen` passing in both | `make signoff` |
| Metal-only change | no cell added, removed, resized or moved; base layers kept | | 0, 0, 0 and 0 cells; 17 nets rerouted; M1 to M6 and V1 to V5 changed, M7 to M9 and V6 to V8 held | lane sign-off `frozen`, `make layers-eco-lane` |
| Equal to the patched RTL | `equiv` and `rtl` | | both pass at `ct_lane_eco` | lane sign-off |
| Power, lane (`power_mw`, 3 mW a macro) | at most 19.5 mW | 17.13 mW (17.126) | 17.13 mW (17.126) | lane sign-off `power` |
| Power, top (`power_mw`, lanes included) | at most 170 mW | 145.68 mW (145.682) | 145.68 mW (145.682) | top sign-off `power` |
| Sustained throughput, uniform sessions | at least 1.8 a cycle | 1.8665 | 1.8665 | bench `workload` |
| One session | at least 0.5 a cycle | 0.5 | 0.5 | bench `session` |
| Uncontended latency | at most 13 cycles | 12 | 12 | bench `session` |
| Setup, all modes and corners, lane | 0 or more | +88.3 ps | +88.3 ps | lane sign-off |
| Hold, all modes and corners, lane | 0 or more | +7.4 ps | +7.4 ps | lane sign-off |
| Setup, all modes and corners, top | 0 or more | +117.8 ps | +117.8 ps | top sign-off |
| Hold, all modes and corners, top | 0 or more | +8.7 ps | +8.7 ps | top sign-off |
| Setup and hold read flat, both modes at SS and FF | 0 or more | setup +78.7 ps, hold +8.0 ps | setup +78.7 ps, hold +8.0 ps | `make check-flat-timing` |
| Slew and capacitance, every corner | Liberty's limits | met at both levels | met at both levels | sign-off `electrical` |
| Clock insertion, every flop and macro pin | at most 595 ps | 415.2 ps at SS (320.0 TT, 271.0 FF) | 415.2 ps at SS (320.0 TT, 271.0 FF) | `make check-clock` |
| Clock skew, overall and within a lane | 100 ps, 80 ps | 65.6 ps, 22.9 ps (SS) | 65.6 ps, 22.9 ps (SS) | `make check-clock` |
| SLVT share at the routed top | at most 35% | 4.0% of 189,269 logic cells | 4.0% of 189,269 logic cells | `make check-vt` |
| Excluded cells, every netlist and layout | 0 | 0 | 0 | `make check-excluded` |
| Static IR drop, lane and top | 0.3% and 1.7%, 2% together | 0.077% and 0.384%; 0.461% together | 0.077% and 0.384%; 0.461% together | sign-off `ir`, `make check-ir` |
| Lane utilization, spares counted | 52% at placement, within a point | 52.7% at placement (55.0% routed) | placement of 2.0 (55.0% routed) | `make check-floorplan-lane` |
| Die area, lane and top | at most 11,550 and 137,900 um2 | 11,354 and 135,491 um2 | 11,354 and 135,491 um2 | sign-off `goals` |
| Channel width | at most 12 um | 11.88 um | 11.88 um | `make check-final-top` |
| Spare cells, every logic cell within 20 um of a cluster | specification, "Spare cells" | lane 340 cells in 20 clusters (2.0% of its logic cells), top 1,879 in 167 (4.2%); farthest logic cell 18.90 and 18.68 um | the same, with 7 gates of the lane's `spare_019` used and listed | `make check-spares` |
| Scan shift through every chain | every chain | 192 chains of the top, 20 of the lane | 192 chains of the top, 20 of the lane | `make check-scan-top`, `make check-scan-lane` |
| Cells as placed, all levels | about 194,000 | 189,269 logic cells, spares included | 189,269 logic cells, spares included | `make check-vt` |
| Macros | 32 | 32 | 32 | |
| Duration of `make signoff` from a clean clone | | 94 min 45 s for 2.0 and 2.1 together, 15 cores | | `make signoff` |

The project's aims of 2.0, measured again on the 2.1 layouts; they are no sign-off goals, so that
a missed aim would not block the release:

| Aim | 2.0 | 2.1 | Run |
|---|---|---|---|
| Lane skew at SS at most 50 ps | 22.9 ps (met) | 22.9 ps (met) | `make check-clock` |
| Lane setup at SS not below +50 ps | +88.3 ps (met) | +88.3 ps (met) | lane sign-off |
| Top setup at SS in `func` at least +80 ps | +117.8 ps (met) | +117.8 ps (met) | top sign-off |
| SRAM clock pins after the lane registers' mean at SS (specification, "SRAM clock pins": 8 ps) | +8.5 ps | clock tree held by `frozen`; not measured again | `make sram-gates-lane` |

In the release build of 2.1, where the sign-off command found the locked limits and testbench,
a whole run passed 31 checks at `ct_lane`, 32 at `perlis_ct` and `ct_lane_eco`, and 33 at
`perlis_ct_eco`, with antenna (every configuration), frozen (the 2.0 ones) and levels (both
lanes) not applicable. In a plain clone without the locked files the lock check is not
applicable, and the same runs pass one check fewer with every figure equal. A run with `--record`
writes `runs/signoff.csv` instead of comparing with it, so its record check is not applicable and
it counts one check fewer.

## Status

Signed off: release 2.1 (`6062d71`), the figures above. Releases 2.0 (`c8b4681`), 1.2 (`c54b8a2`)
and 1.1 (`caac3b6`) were signed off before.

Release 3.0 (1 GHz and 850 MHz from one layout per level) is built and judged at commit `d9c9f30`
but not yet named a release. `make signoff` with `SIGNOFF_RELEASE=1` in a clean clone of `d9c9f30`
took 4,369 s, passed 23 of 23 steps and gave SIGNOFF PASS with the release bars at `ct_lane` and
`ct_lane_1ghz` (31 checks each) and at `perlis_ct` and `perlis_ct_1ghz` (32 each), `record`
comparing with the rows recorded from the working build (`runs/signoff/make_signoff_d9c9f30.txt`;
whole runs in `runs/signoff/*_3.0_working.txt`). Figures of that build, 850 MHz and 1 GHz:

| Figure | 850 MHz | 1 GHz | Run |
|---|---|---|---|
| Setup, lane / top (sign-off) | +226.4 / +209.7 ps | +50.4 / +33.7 ps | sign-off `slack` |
| Hold, lane / top | +7.7 / +5.3 ps | +7.7 / +5.3 ps | sign-off `slack` |
| Setup and hold read flat | +194.4 / +3.0 ps | +18.4 / +3.0 ps | `make check-flat-timing` |
| Power, lane / top | 17.17 / 147.83 mW | 17.84 / 154.74 mW | sign-off `power`, `make power-report` |
| Insertion, skew overall / lane (SS) | 411.1 ps, 41.4 / 17.1 ps | the same | `make check-clock` |
| Link shares against the pair 580 / 640 ps | 550.2 / 585.8 ps | the same | `make link-budgets` |
| SLVT share | 7.1% of 194,619 logic cells | | `make check-vt` |
| Static IR together | 0.434% | 0.488% | `make check-ir` |
| Lane utilization | 52.7% at placement, 55.4% routed | | `make check-floorplan-lane` |
| Channels | 11.88 um at most | | `make check-final-top` |
| Throughput, one session, latency | 1.8665, 0.5, 12 cycles | the same | bench |

The aims are met at 1 GHz (lane setup +50.4 ps against +15, top +33.7 against +20, lane skew
17.1 ps against 50). Closed for 3.0: the fold of 2.1 with its CI (`runs/fold_2_1.txt`), the core
period as one variable without a default at every step and check, the configurations and design
files of both grades, the trial at 1 GHz (run record "Trial at 1 GHz"), the two RTL changes at
the top that its flat report called for (ungated install entries, reorder buffer output skid,
which also removes the slower `verdict_ready` hold buffer of 2.0 from the head pointers' path),
the lane link budget pair, the fixed lane outline, the SRAM clock offset derived at 1 GHz, the
spare settings in one file, the documents brought to 3.0. CI of `d9c9f30`: 11 of 11 in 953 s.

Open for 3.0: `--seed 2` runs of the 1 GHz configurations, `make handoff` from a fresh clone, the
worst-path tables of both grades, the closure run record, the clock owner's note figures and the
release note's figures, and naming the release. Known limits and weaknesses as for 2.1: the RST
challenge of RFC 5961 section 3.2 (later function change), E-2, and the mutant survivors 13 and
91, which the 3.0 runs show again. After a stall of `verdict_ready` a pair from the skid may carry
one verdict where 2.1 presented two; order never changes (interface, "Verdict port").

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the tests of the project's scripts, the sign-off checks of lock, design, bench,
coverage and mutants at both levels, the lane's flow through scan stitching with its setup
check, the lane's equivalence proof, the early sign-off of both levels, the floorplan check and
the spare check's test, and ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, signs off the lane
and then the top, and runs the project's own checks on the routed layouts (flat timing, clock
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
SPEF, each mode's SDC and the excluded-cell list) with a manifest into `build/handoff/`.

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout, Python 3, GNU
patch, rumur for the models, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. Build products go to
`build/`.
