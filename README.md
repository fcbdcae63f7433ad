# Perlis-CT

Perlis-CT is an eight-lane TCP connection tracker with session-ordered verdicts, built in
ASAP7 at 850 MHz on a reduced cell list. It takes two 224-bit descriptor streams, finds each
packet's session in one of eight lanes, checks the segment against the session's window and
state, and returns 24-bit verdicts in arrival order, two a cycle. Each lane is one hardened
partition (`ct_lane`, placed eight times) with a two-way session cache in four 256 x 64
SRAMs. The top level (`perlis_ct`) holds the dispatcher, the reorder buffer, the miss and
install heads and the register ring.

![Placed top level](runs/perlis_ct_place.png)

The specification, the interface, the review table and the integration notes are in
[doc/](doc/). The run records are in [runs/](runs/).

## Targets and results

The figures come from commit `99712b8` (layout) and `18beeb0` (testbench) unless a row says
otherwise. Timing at placement uses ideal clocks and estimated wires, and rests on the SRAM's
typical-only view, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, uniform sessions | at least 1.8 a cycle | 1.8725 | bench `workload` |
| One session | at least 0.5 a cycle | 0.5000 | bench `session` |
| Uncontended latency | at most 13 cycles | 12 | bench `session` |
| Setup at SS, func, lane (placed) | at least -59 ps at placement | +133.9 ps, TNS 0 | runs/placement.rst |
| Setup at SS, func, top (placed) | at least -59 ps at placement | +135.2 ps, TNS 0 | runs/placement.rst |
| Lane utilization | 52% | 52.9% | runs/placement.rst |
| Channel width | at most 12 um | 11.88 um | runs/placement.rst |
| Excluded cells | 0 | 0 in both synthesized netlists | `make check-cells` |
| Cells, lane (synthesized) | about 22,000 | 14,802 with 4 macros | `make synth-lane` |
| Cells, top's own (synthesized) | about 18,000 | 24,438 | `make synth-top` |
| Macros | 32 | 32 | |
| Clock insertion, skew | 595 ps; 100 ps, 80 ps in a lane | not yet measured | |
| SLVT share at the routed top | at most 35% | not yet measured | |
| Static IR drop | 2% (0.3% lane, 1.7% top) | not yet measured | |
| Sign-off | SIGNOFF PASS at both levels | not yet run in full | |

## Status

Closed: the specification and interface, the lane and top RTL at full size, the
self-checking testbench with its reference model, constraints of both modes, the cell list,
synthesis, floorplans, power grids, scan insertion and placement of both levels, the lane's
equivalence proof, and CI.

Open: clock trees, routing and GDS of both levels, the views of the routed lane, a whole
sign-off run of each level, flat timing, IR analysis, coverage and RTL freeze. Every miss
that sign-off reports stands in [signoff/pending](signoff/pending).

The design is not signed off.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the tests of the project's scripts, the sign-off checks of lock, design, bench and
mutants at both levels, the lane's flow through scan stitching with its setup check, the
equivalence proof, the early sign-off of both levels and the floorplan check, and ends with a
line `N passed, N failed`.

Other targets: `make bench` runs the twelve testbench runs, `make model` runs the protocol
models (outside CI), and `make place-lane place-top` lay out both levels through placement.

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout, Python 3, and
the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions. Build products go to `build/`.
