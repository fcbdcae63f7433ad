# Perlis-CT

Perlis-CT is an eight-lane TCP connection tracker with session-ordered verdicts, built in
ASAP7 at 850 MHz on a reduced cell list. It takes two 224-bit descriptor streams, finds each
packet's session in one of eight lanes, checks the segment against the session's window and
state, and returns 24-bit verdicts in arrival order, two a cycle. Each lane is one hardened
partition (`ct_lane`, placed eight times) with a two-way session cache in four 256 x 64
SRAMs. The top level (`perlis_ct`) holds the dispatcher, the reorder buffer, the miss and
install heads and the register ring.

![Routed top level](runs/perlis_ct_route.png)

The specification, the interface, the review table, the integration notes and the clock
owner's note are in [doc/](doc/). The run records and the run table are in [runs/](runs/).

## Targets and results

Layout and sign-off figures come from the layouts built at commit `66d8b29` and their
whole sign-off runs (`signoff run`, records in `runs/signoff/` and `runs/signoff.csv`); the
testbench figures from the same runs. Figures that rest on the SRAM's typical-only view are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, uniform sessions | at least 1.8 a cycle | 1.8665 | bench `workload` |
| One session | at least 0.5 a cycle | 0.5 | bench `session` |
| Uncontended latency | at most 13 cycles | 12 | bench `session` |
| Setup, all modes and corners, lane | 0 or more | +117.9 ps | lane sign-off |
| Hold, all modes and corners, lane | 0 or more | +8.0 ps | lane sign-off |
| Setup, all modes and corners, top | 0 or more | +67.1 ps | top sign-off |
| Hold, all modes and corners, top | 0 or more | +8.1 ps | top sign-off |
| Clock insertion, every flop and macro pin | at most 595 ps | 421.8 ps at SS (330.2 TT, 280.0 FF) | `make check-clock` |
| Clock skew, overall and within a lane | 100 ps, 80 ps | 71.1 ps overall, 25.6 ps worst in a lane | `make check-clock` |
| SLVT share at the routed top | at most 35% | 1.9% of logic cells | `make check-vt` |
| Excluded cells, every netlist and layout | 0 | 0 in both levels' synthesized and final netlists and final DEFs | `make check-excluded` |
| Static IR drop, lane and top | 0.3% and 1.7%, 2% together | 0.196% and 0.479%; 0.675% together | sign-off `ir`, `make check-ir` |
| Lane utilization | 52% | 54.7% | lane sign-off |
| Channel width | at most 12 um | 11.88 um | `make check-final-top` |
| Cells as placed, all levels | about 194,000 | 183,639 logic cells | `make check-vt` |
| Macros | 32 | 32 | |
| Sign-off | SIGNOFF PASS at every level | lane PASS; top SIGNOFF FAIL on 6 slew pins, listed as pending (28 other checks pass) | `make signoff` |

## Status

Closed: the specification, the interface and the review table; four protocol models; the
lane and top RTL at full size, frozen at commit `3e18a7e`; the self-checking testbench with
its reference model, coverage and mutants; constraints of both modes; the cell list;
synthesis, floorplans, power grids, scan insertion, clock trees, routing and GDS of both
levels; the lane's views; the bump plan; the project's own checks; and CI.

Open, each in [signoff/pending](signoff/pending) with its figure:

- the top's slew limit at SS: 6 pins over, worst 0.371 ns against 0.32 ns, on two nets from
  lane 4's miss link that the router detours over lane 4 (run record "Second sign-off runs");
- flat timing in shift mode at FF: hold -3.2 ps at the head of lane 3's ring chain, seen only
  when both levels are read flat.

Mutant survivors that no test reaches are listed in the run record of the second sign-off
runs.

The design is not signed off: the lane gives SIGNOFF PASS, the top does not yet.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the tests of the project's scripts, the sign-off checks of lock, design, bench,
coverage and mutants at both levels, the lane's flow through scan stitching with its setup
check, the lane's equivalence proof, the early sign-off of both levels and the floorplan
check, and ends with a line `N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the whole sign-off of
the lane and then of the top, and runs the project's own checks (flat timing, clock insertion
and skew, SLVT share, excluded cells, utilization and channels, scan shift simulation through
every chain, and the sum of both levels' static drops). It takes about an hour and a half and
runs outside CI. `make bench` runs the twelve testbench runs, `make model` the protocol
models, and `make handoff` collects the hand-off views (GDS, LEF, Liberty, netlist, SPEF and
each mode's SDC) into `build/handoff/`.

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout, Python 3,
rumur for the models, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. Build products go to
`build/`.
