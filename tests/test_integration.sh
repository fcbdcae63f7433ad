#!/usr/bin/env bash
# Bump and clock-cell script tests

set -u
cd "$(dirname "$0")/.."
out=build/integration/tests
cases=tests/cases/bumps
rm -rf "$out"
mkdir -p "$out"
source tests/lib.sh

# Feed each pad at the crossings of its own net's straps
bumps="python3 scripts/bump_sources.py --settings $cases/plan.tcl"
check bumps_crossings 0 '\["M9", 64.800, 24.200\]' $bumps --def $cases/straps.def
check bumps_own_net_only 1 '' grep -q '\["M9", 62.200' $out/bumps_crossings.log
check bumps_missed_pad 1 "no VSS M8 and M9 crossing under the pad at (64.800, 21.600)" $bumps --def $cases/missed_pad.def
check bumps_no_def 1 "FAIL bump sources" $bumps --def $cases/no_such.def
check bumps_no_plan 1 "no BUMP_PITCH, BUMP_SIZE, BUMP_ORIGIN" python3 scripts/bump_sources.py --def $cases/straps.def \
  --settings $cases/config.toml

# Write the table into a configuration twice, and refuse one with a [power] table of its own
cp $cases/config.toml $out/config.toml
check bumps_write 0 "PASS" $bumps --def $cases/straps.def --toml $out/config.toml
check bumps_write_again 0 "PASS" $bumps --def $cases/straps.def --toml $out/config.toml
check bumps_one_table 0 "" test "$(grep -c '^\[power\]' $out/config.toml)" -eq 1
cp $cases/own_power.toml $out/own_power.toml
check bumps_own_table 1 "did not write" $bumps --def $cases/straps.def --toml $out/own_power.toml

# Count the cells that drive clock nets, each block once a copy
clock="python3 scripts/clock_cells.py"
check clock_cells 0 "3 in all, RVT 0 (0.0%), LVT 1 (33.3%), SLVT 2 (66.7%)" $clock tests/cases/clock/top.def tests/cases/clock/block.def
check clock_cells_no_nets 1 "no DESIGN, COMPONENTS or NETS section" $clock $cases/straps.def tests/cases/clock/block.def
check clock_cells_unplaced 1 "the top places no top" $clock tests/cases/clock/top.def tests/cases/clock/top.def

report
