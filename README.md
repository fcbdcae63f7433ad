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

Release 1.1 is commit `caac3b6`. It recovers power at the same clock, function, outline and
targets as 1.0: each SRAM's clock is gated by the macro's chip enable, more register banks are
clock gated at both levels, and the top's stream 1 bus is split by row (run record "Power
recovery of release 1.1"). Release 1.0 is commit `c755633` and stays buildable from it.

The 1.1 figures come from the release build: `make signoff` from a clean clone at `caac3b6`,
which rebuilt both levels (the top's layout sources are those of `e426b5d`, the lane's of
`9fcb0d2`), ran the whole sign-off of the lane and then of the top, and ran the project's own
checks (run record "Release 1.1 sign-off and hand-off"). The 1.0 figures come from the release
build of `c755633` (run record "Release sign-off and hand-off"). Reports are in
`runs/signoff/`, figures in `runs/signoff.csv`, power by class in `runs/power_1.0.txt` and
`runs/power_1.1.txt`. Figures that rest on the SRAM's typical-only view are estimates.

| Target | Limit | 1.0 | 1.1 | Run |
|---|---|---|---|---|
| Power, lane (`power_mw`, 3 mW a macro) | at most 19.5 mW in 1.1 | 24.68 mW | 17.07 mW | lane sign-off `power`, `make power-report` |
| Power, top (`power_mw`, lanes included) | at most 170 mW in 1.1 | 210.50 mW | 145.92 mW | top sign-off `power`, `make power-report` |
| Sustained throughput, uniform sessions | at least 1.8 a cycle | 1.8665 | 1.8665 | bench `workload` |
| One session | at least 0.5 a cycle | 0.5 | 0.5 | bench `session` |
| Uncontended latency | at most 13 cycles | 12 | 12 | bench `session` |
| Setup, all modes and corners, lane | 0 or more | +122.2 ps | +73.7 ps | lane sign-off |
| Hold, all modes and corners, lane | 0 or more | +8.4 ps | +7.8 ps | lane sign-off |
| Setup, all modes and corners, top | 0 or more | +114.7 ps | +28.5 ps | top sign-off |
| Hold, all modes and corners, top | 0 or more | +6.2 ps | +8.8 ps | top sign-off |
| Setup and hold read flat, both modes at SS and FF | 0 or more | setup +86.7 ps, hold +6.0 ps | setup +16.6 ps, hold +7.6 ps | `make check-flat-timing` |
| Slew and capacitance, every corner | Liberty's limits | met at both levels | met at both levels | sign-off `electrical` |
| Clock insertion, every flop and macro pin | at most 595 ps | 416.8 ps at SS | 434.3 ps at SS (331.5 TT, 279.1 FF) | `make check-clock` |
| Clock skew, overall and within a lane | 100 ps, 80 ps | 64.7 ps, 33.1 ps (SS) | 73.7 ps, 67.2 ps (SS) | `make check-clock` |
| SLVT share at the routed top | at most 35% | 2.6% of 183,741 logic cells | 2.3% of 185,869 logic cells | `make check-vt` |
| Excluded cells, every netlist and layout | 0 | 0 | 0 in both levels' synthesized and final netlists and final DEFs | `make check-excluded` |
| Static IR drop, lane and top | 0.3% and 1.7%, 2% together | 0.104% and 0.480% | 0.107% and 0.366%; 0.473% together | sign-off `ir`, `make check-ir` |
| Lane utilization, at placement | 52%, within a point | 52.3% | 52.3% (53.5% after placement repair, 54.9% routed) | `make check-floorplan-lane`, `make check-final-lane` |
| Die area, lane and top | at most 11,550 and 137,900 um2 | 11,348 and 135,491 um2 | 11,354 and 135,491 um2 | sign-off `goals` |
| Channel width | at most 12 um | 11.88 um | 11.88 um | `make check-final-top` |
| Cells as placed, all levels | about 194,000 | 183,741 logic cells | 185,869 logic cells | `make check-vt` |
| Macros | 32 | 32 | 32 | |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS: lane 31 checks, top 32 | SIGNOFF PASS: lane 31 checks, top 32 | `make signoff` |
| Duration of `make signoff` from a clean clone | | 61 min 20 s, 15 cores | 64 min 36 s, 15 cores shared with other runs | `make signoff` |

The check counts of a sign-off run depend on where it runs. Where the sign-off command finds
the locked limits and testbench that the project's copies are held to, the lock check applies,
and a whole run passes 31 checks at the lane and 32 at the top, with frozen, antenna and levels
(lane) not applicable; that is the setting of both release builds above. In a plain clone
without them the lock check is not applicable, and the same runs pass 30 and 31 checks with
every figure equal.
A run with `--record` writes `runs/signoff.csv` instead of comparing with it, so its record
check is not applicable and it counts one check fewer.

## Status

Signed off: release 1.1 gives SIGNOFF PASS at both levels in its release build, with both
power goals met and every own check passing; `signoff run --release` passes at both levels,
and whole runs with `--seed 2` pass at both levels. Release 1.0 stays signed off at its commit.

Closed: the specification, the interface and the review table, with the review of the power
changes (P-1 to P-6); four protocol models; the lane and top RTL at full size, with the SRAM and
register clock gates of 1.1; the self-checking testbench with its reference model, coverage and
mutants, locked since release 1.0 and unchanged; constraints of both modes; the cell list;
synthesis, floorplans, power grids, scan insertion, clock trees, routing, the electrical ECO
stage and GDS of both levels; the views of both levels, committed in `views/` and held equal
to the rebuilt ones, with each setup and hold table raised to the worst path of its edge (run
record "Timing views raised by edge"); the power report; the bump plan; the project's own
checks; the hand-off; and CI.

Open: nothing is listed in [signoff/pending](signoff/pending). Weaknesses are listed in the
run record "Power recovery of release 1.1": mutants that survive in the 1.1 draws, one of which
shows that no testbench run reads the top's counter of accepted stream 1 descriptors exactly
(the testbench is locked since 1.0), and the electrical ECO's routing rounds, which did not
clear the router violations on an intermediate top (the 1.1 top needs no ECO).

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the tests of the project's scripts, the sign-off checks of lock, design, bench,
coverage and mutants at both levels, the lane's flow through scan stitching with its setup
check, the lane's equivalence proof, the early sign-off of both levels and the floorplan
check, and ends with a line `N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS and views, runs the whole
sign-off of the lane and then of the top, and runs the project's own checks (flat timing,
clock insertion and skew, SLVT share, excluded cells, utilization and channels, scan shift
simulation through every chain, the sum of both levels' static drops, the power report, the top's views against
the routed top, and the four-state reset check). `make power-report` writes each level's power by class of cell from its last whole sign-off run (`POWER_PROJECT` names another checkout, such as a release clone, whose build holds the runs), and `make sram-gates-lane` times the lane's SRAM clock gates at placement and after routing. `make bench` runs the testbench runs,
`make model` the protocol models, and `make handoff` builds and collects the hand-off views
(GDS, LEF, Liberty, netlist, SPEF, each mode's SDC and the excluded-cell list) with a manifest
into `build/handoff/`.

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout, Python 3,
rumur for the models, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. Build products go to
`build/`.
