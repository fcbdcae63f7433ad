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

Release 1.0 is commit `c755633`. Its figures come from the release build: `make signoff` from
a clean clone at that commit, which rebuilt both levels (their layout sources are unchanged
since `14a5554`), ran the whole sign-off of the lane and then of the top, and ran the project's
own checks (run record "Release sign-off and hand-off", reports in `runs/signoff/`, figures in
`runs/signoff.csv`). Figures that rest on the SRAM's typical-only view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, uniform sessions | at least 1.8 a cycle | 1.8665 | bench `workload` |
| One session | at least 0.5 a cycle | 0.5 | bench `session` |
| Uncontended latency | at most 13 cycles | 12 | bench `session` |
| Setup, all modes and corners, lane | 0 or more | +122.2 ps | lane sign-off |
| Hold, all modes and corners, lane | 0 or more | +8.4 ps | lane sign-off |
| Setup, all modes and corners, top | 0 or more | +114.7 ps | top sign-off |
| Hold, all modes and corners, top | 0 or more | +6.2 ps | top sign-off |
| Setup and hold read flat, both modes at SS and FF | 0 or more | setup +86.7 ps, hold +6.0 ps | `make check-flat-timing` |
| Slew and capacitance, every corner | Liberty's limits | met at both levels | sign-off `electrical` |
| Clock insertion, every flop and macro pin | at most 595 ps | 416.8 ps at SS (327.0 TT, 278.0 FF) | `make check-clock` |
| Clock skew, overall and within a lane | 100 ps, 80 ps | 64.7 ps overall, 33.1 ps worst in a lane (SS) | `make check-clock` |
| SLVT share at the routed top | at most 35% | 2.6% of 183,741 logic cells | `make check-vt` |
| Excluded cells, every netlist and layout | 0 | 0 in both levels' synthesized and final netlists and final DEFs | `make check-excluded` |
| Static IR drop, lane and top | 0.3% and 1.7%, 2% together | 0.104% and 0.480%; 0.584% together | sign-off `ir`, `make check-ir` |
| Lane utilization, at placement | 52%, within a point | 52.3%: met (53.5% after placement repair, 54.8% routed) | `make check-floorplan-lane`, `make check-final-lane` |
| Die area, lane and top | at most 11,550 and 137,900 um2 | 11,348 and 135,491 um2 | sign-off `goals` |
| Channel width | at most 12 um | 11.88 um | `make check-final-top` |
| Cells as placed, all levels | about 194,000 | 183,741 logic cells | `make check-vt` |
| Macros | 32 | 32 | |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS: lane 31 checks, top 32 | `make signoff` |
| Duration of `make signoff` from a clean clone | | 61 min 20 s, 15 cores | `make signoff` |

## Status

Signed off: both levels give SIGNOFF PASS in the release build, `signoff run --release`
passes at both levels, and whole runs with `--seed 2` pass at both levels. In the release
build every own check passed but the top view check, which is mended below.

Closed: the specification, the interface and the review table; four protocol models; the
lane and top RTL at full size, frozen at commit `3e18a7e`; the self-checking testbench with
its reference model, coverage and mutants; constraints of both modes; the cell list;
synthesis, floorplans, power grids, scan insertion, clock trees, routing, the electrical ECO
stage and GDS of both levels; the views of both levels, committed in `views/` and held equal
to the rebuilt ones; the bump plan; the project's own checks; the hand-off; and CI.

Mended since the release: the top's own Liberty view gave the rising hold check of
`desc1_data[33]` 8.0 ps optimistic at SS against flat timing, because the view writer left an
inverting path out. The abstract step now raises each setup and hold table to the worst path of
its edge, and the views rebuilt so from the release build's layouts pass `make check-top-views`
(run record "Timing views raised by edge"). The views in `views/` are still those of the release.
Nothing is listed in [signoff/pending](signoff/pending).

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
simulation through every chain, the sum of both levels' static drops, the top's views against
the routed top, and the four-state reset check). `make bench` runs the testbench runs,
`make model` the protocol models, and `make handoff` builds and collects the hand-off views
(GDS, LEF, Liberty, netlist, SPEF, each mode's SDC and the excluded-cell list) with a manifest
into `build/handoff/`.

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout, Python 3,
rumur for the models, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. Build products go to
`build/`.
