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

The main tree is on its way to release 2.0, the next base layout of both levels, and is not
signed off. The signed-off releases are 1.2 (commit `c54b8a2`) and 1.1 (commit `caac3b6`), and
every figure below comes from their release builds. Release 2.0 takes the 1.2 reset rule into
`rtl/` and `tb/`, adds spare cells to both levels, and lays out the lane's clock tree and the
top's reorder buffer anew.

Release 1.2 changes one session rule: an RST closes a session only at its sender's exact next
expected sequence, and a responder's RST in SYN_SENT only when it acknowledges the SYN exactly
(specification, "Reset rule"). It was made as an ECO on the signed-off 1.1 layout, with the RTL
and testbench changes as patches that its build applied to copies, and the ECO stage added 36
cells to the routed 1.1 lane with every 1.1 cell locked (run record "Exact-sequence RST by ECO
on the routed lane"). Those patches are now folded into `rtl/` and `tb/`, and the folded files
equal, byte for byte, the copies that the 1.2 release build patched (`runs/fold_2_0.txt`).
`tb/` equals the locked testbench, which is the 1.2 bench.

The 1.2 figures come from the release build: `make signoff` from a clean clone at
`c54b8a2`, which rebuilt the 1.1 levels and the ECO, signed off all four configurations
and ran the project's own checks on the 1.1 and the ECO'd layouts (run record "Release 1.2
sign-off and hand-off"). The 1.1 figures come from the release build of `caac3b6` (run record
"Release 1.1 sign-off and hand-off"). Reports are in `runs/signoff/`, figures in
`runs/signoff.csv`, power by class in `runs/power_1.1.txt` and `runs/power_1.2.txt`. Figures
that rest on the SRAM's typical-only view are estimates.

| Target | Limit | 1.1 | 1.2 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `ct_lane` 31 checks, `perlis_ct` 32 | `ct_lane_eco` 32 checks, `perlis_ct_eco` 33, `frozen` passing in both | `make signoff` |
| Power, lane (`power_mw`, 3 mW a macro) | at most 19.5 mW | 17.07 mW | 17.07 mW (17.067) | lane sign-off `power`, `make power-report` |
| Power, top (`power_mw`, lanes included) | at most 170 mW | 145.92 mW | 145.92 mW (145.924) | top sign-off `power`, `make power-report` |
| Sustained throughput, uniform sessions | at least 1.8 a cycle | 1.8665 | 1.8665 | bench `workload` |
| One session | at least 0.5 a cycle | 0.5 | 0.5 | bench `session` |
| Uncontended latency | at most 13 cycles | 12 | 12 | bench `session` |
| Setup, all modes and corners, lane | 0 or more | +73.7 ps | +73.5 ps | lane sign-off |
| Hold, all modes and corners, lane | 0 or more | +7.8 ps | +7.8 ps | lane sign-off |
| Setup, all modes and corners, top | 0 or more | +28.5 ps | +28.5 ps | top sign-off |
| Hold, all modes and corners, top | 0 or more | +8.8 ps | +8.8 ps | top sign-off |
| Setup and hold read flat, both modes at SS and FF | 0 or more | setup +16.6 ps, hold +7.6 ps | setup +20.2 ps, hold +7.6 ps | `make check-flat-timing` |
| Slew and capacitance, every corner | Liberty's limits | met at both levels | met at both levels | sign-off `electrical` |
| Clock insertion, every flop and macro pin | at most 595 ps | 434.3 ps at SS (331.5 TT, 279.1 FF) | 434.3 ps at SS (331.5 TT, 279.1 FF) | `make check-clock` |
| Clock skew, overall and within a lane | 100 ps, 80 ps | 73.7 ps, 67.2 ps (SS) | 73.7 ps, 67.2 ps (SS) | `make check-clock` |
| SLVT share at the routed top | at most 35% | 2.3% of 185,869 logic cells | 2.3% of 186,157 logic cells | `make check-vt` |
| Excluded cells, every netlist and layout | 0 | 0 | 0, the ECO'd lane's netlist and DEF and the patched resynthesis included | `make check-excluded` |
| Static IR drop, lane and top | 0.3% and 1.7%, 2% together | 0.107% and 0.366%; 0.473% together | 0.107% and 0.366%; 0.473% together | sign-off `ir`, `make check-ir` |
| Lane utilization | 52% at placement, within a point | 52.3% (54.9% routed) | 54.9% routed (the ECO adds 3.7 um2) | `make check-final-lane` |
| Die area, lane and top | at most 11,550 and 137,900 um2 | 11,354 and 135,491 um2 | 11,354 and 135,491 um2 | sign-off `goals` |
| Channel width | at most 12 um | 11.88 um | 11.88 um | `make check-final-top` |
| Cells as placed, all levels | about 194,000 | 185,869 logic cells | 186,157 logic cells | `make check-vt` |
| Macros | 32 | 32 | 32 | |
| Duration of `make signoff` from a clean clone | | 64 min 36 s (1.1 alone) | 125 min 23 s (1.1 and 1.2), 15 cores | `make signoff` |

The ECO's own targets, from the frozen check of each ECO configuration against the database
that the 1.1 sign-off judges:

| ECO target | Goal | 1.2 | Run |
|---|---|---|---|
| Lane: cells added, repair buffers included | at most 100 | 36 | `ct_lane_eco` `frozen`, `goals` |
| Lane: 1.1 cells moved, removed, resized | 0 moved; removed or resized only where listed | 0, 0, 0 (none listed) | `ct_lane_eco` `frozen` |
| Lane: clock tree, ports, pins, pin order, placement, outline | unchanged | unchanged (6 of 6 kept items) | `ct_lane_eco` `frozen` |
| Top: cells added, removed, moved; nets rerouted | 0 | 0, 0, 0; 0 (25 of 25 items) | `perlis_ct_eco` `frozen`, `goals` |
| ECO'd lane against the patched RTL | equal | `equiv` against the resynthesized patched RTL and `rtl` pass | `ct_lane_eco` |
| Patched bench on the patched RTL and ECO'd netlists | passes, with coverage and mutants | passes at both levels; the fault `rst_in_window` (the 1.1 rule) is caught | `ct_lane_eco`, `perlis_ct_eco` |
| Changed paths, SS setup (flow timing, before and after) | 0 or more | record update +156.8 to +134.8 ps, counter gate enable +110.9 to +98.0 ps; in the sign-off sessions the gate enable reads +128.2 to +116.6 ps | `make eco-paths`, `make trace-paths` |

The check counts of a sign-off run depend on where it runs. Where the sign-off command finds
the locked limits and testbench that the project's copies are held to, the lock check applies,
and a whole run passes 31 checks at the 1.1 lane and 32 at the 1.1 top, with frozen, antenna and
levels (lane) not applicable. The ECO configurations add `frozen`, so they pass 32 and 33. That
is the setting of both release builds above. In a plain clone without the locked files the lock
check is not applicable, and the same runs pass one check fewer with every figure equal. A run
with `--record` writes `runs/signoff.csv` instead of comparing with it, so its record check is
not applicable and it counts one check fewer.

## Status

Signed off: release 1.2 at `c54b8a2` gives SIGNOFF PASS for `ct_lane`, `perlis_ct`,
`ct_lane_eco` and `perlis_ct_eco` in its release build, with `frozen` applicable and passing in
both ECO configurations, every ECO target met, and every own check passing on the 1.1 and the
ECO'd layouts (29 of 29 steps). `signoff run --release` and whole runs with `--seed 2` pass for
both ECO configurations, and `make handoff` passes in the release clone and alone in a second
fresh clone. Release 1.1 stays signed off at `caac3b6`.

Not signed off: the main tree. It builds and signs off release 2.0 alone, under the
configurations `signoff/ct_lane.toml` and `signoff/perlis_ct.toml`, and its layouts have not yet
been through sign-off.

Releases 1.1 and 1.2 build from their release commits: clone `caac3b6` or `c54b8a2` and run
`make signoff` (1.2 builds 1.1 and its ECO). Beside the current locked limits and testbench, a
clone of either commit fails the lock check only, because its `tb/` is the 1.1 bench (`signoff
lock` in a clone of `c54b8a2`: 2 of 15 locked files changed). Their run records stay in `runs/`.

Closed: the specification, the interface and the review table, with the reset rule and its
review (E-1 to E-12); four protocol models; the lane and top RTL at full size, with the 1.2
reset rule; the self-checking testbench with its reference model, coverage and mutants, equal to
the locked 1.2 bench; constraints of both modes; the cell list; synthesis, floorplans, power
grids, scan insertion, clock trees, routing, the electrical ECO stage and GDS of both levels;
the power report; the bump plan; the project's own checks; the hand-off; and CI.

Open: release 2.0 (spare cells at both levels, the lane's SRAM clock pins, the reorder buffer's
region, the 2.0 layouts and their sign-off). The views in `views/` are those of release 1.1 until
2.0 is built, so the `rebuilt` check of the main tree fails until they are replaced. Known limits
and weaknesses of 1.2: an RST at the peer's acknowledgment after a segment that the lane accepted
was lost beyond it is dropped on every retry (specification, "Reset rule"; review E-2); the top's
setup margin is +28.5 ps at `u_rob.head_second`, whose cause and remedy the run record "Worst
paths of the release builds" gives; the SRAM clock gates stand about 40 ps after the registers'
mean at SS in the lane's tree (67.2 ps of the 80 ps lane skew); neither level holds spare cells;
and the mutants that survive in the draws are those of 1.1 (run record "Power recovery of
release 1.1"), with two hand-planted mutants of the exact compares that change no output (run
record "Exact-sequence RST by ECO on the routed lane").

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the tests of the project's scripts, the sign-off checks of lock, design, bench,
coverage and mutants at both levels, the lane's flow through scan stitching with its setup
check, the lane's equivalence proof, the early sign-off of both levels and the floorplan check,
and ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, signs off the lane
and the top side by side, and runs the project's own checks on the routed levels (flat timing,
clock insertion and skew, SLVT share, excluded cells, utilization and channels, scan shift
simulation through every chain, the sum of both levels' static drops, the power report, the
top's views against the routed top, and the four-state reset check). `make sram-gates-lane`
times the lane's SRAM clock gates and the two-cycle loop. `make power-report` writes each
level's power by class of cell from its last whole sign-off run (`POWER_PROJECT` names another
checkout, such as a release clone, whose build holds the runs). `make bench` runs the testbench
runs and `make model` the protocol models. `make handoff` builds and collects the hand-off views
(GDS, LEF, Liberty, netlist, SPEF, each mode's SDC and the excluded-cell list) with a manifest
into `build/handoff/`.

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout, Python 3,
rumur for the models, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. Build products go to
`build/`.
