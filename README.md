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

Release 2.0, commit `c8b4681`, is the next base layout of both levels and the signed-off state
of the main tree. The exact-sequence RST rule of release 1.2 is folded into `rtl/` and `tb/` (the
folded files equal, byte for byte, the copies that the 1.2 release build patched,
`runs/fold_2_0.txt`, and `tb/` equals the locked 1.2 bench), both levels carry spare clusters for
changes in the metal layers alone, the lane's SRAM clock pins stand inside the registers' spread,
and the reorder buffer has a region of its own at the verdict pins (specification, "Release 2.0";
run record "Release 2.0 layout"). The function, ports, clocks, modes, outline and budgets are
those of 1.2. Releases 1.2 (commit `c54b8a2`) and 1.1 (commit `caac3b6`) were signed off before.

The 2.0 figures come from the release build, `make signoff` from a clean clone of `c8b4681`
(84 min 7 s): SIGNOFF PASS at `ct_lane` (31 checks) and `perlis_ct` (32 checks), each `record`
check comparing its run's 18 figures with `runs/signoff.csv`, and all 17 steps passing (run
record "Release 2.0 build from a clean clone"). Its lane equals, byte for byte, the lane built
from the sources of `33b87fe`; its top was laid out again from global routing after `3916234`,
which holds `verdict_ready`'s stem in the hold repair there too. The 1.2 figures come from the
release build of `c54b8a2` (run record "Release 1.2 sign-off and hand-off"). Reports are in
`runs/signoff/` (`*_2.0.txt` and `make_signoff_c8b4681.txt`), figures in `runs/signoff.csv`
(recorded by the first 2.0 release build, of `966a8c7`), power by class in `runs/power_1.2.txt`
and `runs/power_2.0.txt`, worst paths in `runs/worst_paths_2_0.txt`. Figures that rest on the
SRAM's typical-only view are estimates.

| Target | Limit | 1.2 | 2.0 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `ct_lane_eco` 32 checks, `perlis_ct_eco` 33, `frozen` passing in both | `ct_lane` 31 checks, `perlis_ct` 32, `record` comparing | `make signoff` |
| Power, lane (`power_mw`, 3 mW a macro) | at most 19.5 mW | 17.07 mW (17.067) | 17.13 mW (17.126) | lane sign-off `power` |
| Power, top (`power_mw`, lanes included) | at most 170 mW | 145.92 mW (145.924) | 145.68 mW (145.682) | top sign-off `power` |
| Sustained throughput, uniform sessions | at least 1.8 a cycle | 1.8665 | 1.8665 | bench `workload` |
| One session | at least 0.5 a cycle | 0.5 | 0.5 | bench `session` |
| Uncontended latency | at most 13 cycles | 12 | 12 | bench `session` |
| Setup, all modes and corners, lane | 0 or more | +73.5 ps | +88.3 ps | lane sign-off |
| Hold, all modes and corners, lane | 0 or more | +7.8 ps | +7.4 ps | lane sign-off |
| Setup, all modes and corners, top | 0 or more | +28.5 ps | +117.8 ps | top sign-off |
| Hold, all modes and corners, top | 0 or more | +8.8 ps | +8.7 ps | top sign-off |
| Setup and hold read flat, both modes at SS and FF | 0 or more | setup +20.2 ps, hold +7.6 ps | setup +78.7 ps, hold +8.0 ps | `make check-flat-timing` |
| Slew and capacitance, every corner | Liberty's limits | met at both levels | met at both levels | sign-off `electrical` |
| Clock insertion, every flop and macro pin | at most 595 ps | 434.3 ps at SS (331.5 TT, 279.1 FF) | 415.2 ps at SS (320.0 TT, 271.0 FF) | `make check-clock` |
| Clock skew, overall and within a lane | 100 ps, 80 ps | 73.7 ps, 67.2 ps (SS) | 65.6 ps, 22.9 ps (SS) | `make check-clock` |
| SLVT share at the routed top | at most 35% | 2.3% of 186,157 logic cells | 4.0% of 189,269 logic cells | `make check-vt` |
| Excluded cells, every netlist and layout | 0 | 0 | 0 | `make check-excluded` |
| Static IR drop, lane and top | 0.3% and 1.7%, 2% together | 0.107% and 0.366%; 0.473% together | 0.077% and 0.384%; 0.461% together | sign-off `ir`, `make check-ir` |
| Lane utilization, spares counted | 52% at placement, within a point | 52.3% at placement (54.9% routed) | 52.7% at placement (55.0% routed) | `make check-floorplan-lane` |
| Die area, lane and top | at most 11,550 and 137,900 um2 | 11,354 and 135,491 um2 | 11,354 and 135,491 um2 | sign-off `goals` |
| Channel width | at most 12 um | 11.88 um | 11.88 um | `make check-final-top` |
| Spare cells, every logic cell within 20 um of a cluster | specification, "Spare cells" | none | lane 340 cells in 20 clusters (2.0% of its logic cells), top 1,879 in 167 (4.2%); farthest logic cell 18.90 and 18.68 um | `make check-spares` |
| Cells as placed, all levels | about 194,000 | 186,157 logic cells | 189,269 logic cells, spares included | `make check-vt` |
| Macros | 32 | 32 | 32 | |
| Duration of `make signoff` from a clean clone | | 125 min 23 s (1.1 and 1.2), 15 cores | 84 min 7 s (2.0), 15 cores | `make signoff` |

The project's aims for 2.0, measured by its own checks and the worst-path record; they are no
sign-off goals, so that a missed aim would not block the release:

| Aim | 1.2 | 2.0 | Run |
|---|---|---|---|
| Lane skew at SS at most 50 ps | 67.2 ps | 22.9 ps (met) | `make check-clock` |
| Lane setup at SS not below +50 ps | +73.5 ps | +88.3 ps (met) | lane sign-off |
| Top setup at SS in `func` at least +80 ps | +28.5 ps | +117.8 ps (met) | top sign-off |
| SRAM clock pins after the lane registers' mean at SS (specification, "SRAM clock pins": 8 ps) | +40.1 ps | +8.5 ps (SS), +2.9 ps (TT), -0.3 ps (FF) | `make sram-gates-lane` |

Releases 1.1 (`caac3b6`) and 1.2 (`c54b8a2`) build from their release commits: clone the commit
and run `make signoff` (1.2 builds 1.1 and its ECO). Beside the current locked limits and
testbench, a clone of either commit fails the lock check only, because its `tb/` is the 1.1
bench (`signoff lock` in a clone of `c54b8a2`: 2 of 15 locked files changed). Their run records
stay in `runs/`.

Where the sign-off command finds the locked limits and testbench that the project's copies are
held to, the lock check applies, and a whole run passes 31 checks at the lane and 32 at the
top, with frozen and antenna (both levels) and levels (lane) not applicable. That is the setting
of the release build. In a plain clone without the locked files the lock
check is not applicable, and the same runs pass one check fewer with every figure equal. A run
with `--record` writes `runs/signoff.csv` instead of comparing with it, so its record check is
not applicable and it counts one check fewer.

## Status

Signed off: release 2.0 (`c8b4681`), with SIGNOFF PASS at `ct_lane` (31 checks) and `perlis_ct`
(32 checks) in its release build and every own check passing (run record "Release 2.0 build
from a clean clone"); releases 1.2 (`c54b8a2`) and 1.1 (`caac3b6`), each with SIGNOFF PASS at
every level in its release build (run records "Release 1.2 sign-off and hand-off" and "Release
1.1 sign-off and hand-off"). The figures above come from the release build of `c8b4681`; the commits
after it change only the run records and the documents.

Closed for 2.0: the fold of the 1.2 patches, shown exact, with `tb/` equal to the locked bench and
the 1.x machinery retired (CI of the fold commit `80063b3`: 9 passed, 0 failed); the spare stage
at both levels and `make check-spares`, seen to fail on a lane with one cluster removed and on one
with a spare input open (`make test-spares`); the lane's SRAM clock pins at 8.5 ps after the
registers' mean at SS, with the lane skew at 22.9 ps; the reorder buffer's region, the region
rule by loads and the hold branch of `verdict_ready`, held in both hold repairs, with the top's
setup at +117.8 ps; the specification, interface, review table (BL-1 to BL-5), integration notes,
clock owner's note and release note for 2.0; the views of 2.0 in `views/`, held by `rebuilt`;
`make signoff` from a clean clone of `c8b4681` (17 of 17 steps, `record` comparing at both
levels); `signoff run --release` at the lane (SIGNOFF PASS, 31 checks) and SIGNOFF PASS (32 checks) at the top;
`--seed 2` at the lane (SIGNOFF PASS, 31 checks) and SIGNOFF PASS (32 checks) at the top; `make handoff` alone in a
fresh clone of `c8b4681` (20 files, `runs/handoff_manifest_c8b4681.txt`); CI of `c8b4681` (10 of
10 passed, 2,841 s beside the release build; 1,117 s unloaded for `9981096`).

Open: the hold repair after global routing holds `verdict_ready`'s net and stem but not their
driver, and swapped the input buffer to a slower cell (`BUFx4` RVT, 43.3 ps at SS, against
`BUFx3` SLVT before), so the stem still carries hold delay as a slower driver; the path to the
head pointers stands at +121.4 ps (run record "Worst paths of the release builds"). Known limits
and weaknesses: an RST at the peer's acknowledgment after a segment that the lane accepted was
lost beyond it is dropped on every retry (specification, "Reset rule"; review E-2); the mutants
that survive in the draws are those of 1.1; the spare settings stand twice, once in each level's
settings file; and the routed case of `make test-spares` is skipped in CI, which builds the lane
only through placement.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs the tests of the project's scripts, the sign-off checks of lock, design, bench,
coverage and mutants at both levels, the lane's flow through scan stitching with its setup
check, the lane's equivalence proof, the early sign-off of both levels, the floorplan check and
the spare check's test, and ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, signs off the lane
and then the top, and runs the project's own checks on the routed levels (flat timing,
clock insertion and skew, SLVT share, excluded cells, utilization and channels, scan shift
simulation through every chain, the sum of both levels' static drops, the power report, the
top's views against the routed top, the four-state reset check and the spare cells).
`make check-spares` checks the spare clusters of both routed levels and writes their lists, and
`make test-spares` sees it fail on broken copies of the lane. `make sram-gates-lane` times the
lane's SRAM clock gates and the two-cycle loop. `make picture-spares` draws both levels with
their spare cells. `make power-report` writes each level's power by class of cell from its last
whole sign-off run (`POWER_PROJECT` names another checkout, such as a release clone, whose build
holds the runs). `make bench` runs the testbench runs and `make model` the protocol models.
`make handoff` builds and collects the hand-off views (GDS, LEF, Liberty, netlist, SPEF, each
mode's SDC and the excluded-cell list) with a manifest into `build/handoff/`.

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout, Python 3,
rumur for the models, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions. Build products go to
`build/`.
