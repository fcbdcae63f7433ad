#!/usr/bin/env bash
# Setup check on the stitched lane and on broken copies of it
set -euo pipefail

def=${1:-build/ct_lane/5_scan_stitch.def}
sdc=constraints/ct_lane.sdc
work=build/tests/check_setup
mkdir -p "$work"
export FLOW_CONFIG=flow/ct_lane.cfg.tcl
export SIGNOFF_MODE=flow
failed=0

# Take the grade's core period, which each case passes to the constraints itself
period=${CORE_PERIOD_PS:?give the core period of the speed grade in ps}
export -n CORE_PERIOD_PS

# Run the check on one layout and constraint file at a core period, none if empty, and compare its
# outcome with what is expected
expect() {
  local name=$1 layout=$2 constraints=$3 core_period=$4 outcome=$5 message=$6 result
  echo "case $name: expecting $outcome at core period ${core_period:-none}"
  if env ${core_period:+CORE_PERIOD_PS=$core_period} CHECK_DEF=$layout CHECK_SDC=$constraints \
       openroad -exit -no_splash scripts/check_setup.tcl > "$work/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [[ $result != "$outcome" ]] || ! grep -q "$message" "$work/$name.log"; then
    echo "case $name: got $result, expected $outcome with '$message'"
    grep -E '^(FAIL|PASS)' "$work/$name.log" | head -8 || true
    failed=1
  else
    echo "case $name: $result as expected"
  fi
}

# Apply one edit to a copy, and stop if it changed nothing
edit() {
  local case=$1 source=$2 copy=$3
  sed -f "tests/cases/setup/$case.sed" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "case $case: the edit changed nothing"
    failed=1
    return 1
  fi
}

[[ -f $def ]] || { echo "no stitched lane at $def"; exit 1; }
expect placed "$def" "$sdc" "$period" pass "0 checks failed"

# The constraints stop without a core period, and at one that is no grade's
expect period_missing "$def" "$sdc" "" fail "ct_lane.sdc: CORE_PERIOD_PS is not set"
expect period_off_grade "$def" "$sdc" 1100 fail "ct_lane.sdc: CORE_PERIOD_PS 1100 is the period of no speed grade"

# Broken layouts
for case in lane_sram_outside lane_sram_stacked lane_supply_cut; do
  edit "$case" "$def" "$work/$case.def" || continue
  case $case in
    lane_sram_outside) message="FAIL macros: .*outside the core" ;;
    lane_sram_stacked) message="FAIL macros: .*overlaps" ;;
    lane_supply_cut) message="FAIL supply pins" ;;
  esac
  expect "$case" "$work/$case.def" "$sdc" "$period" fail "$message"
done

# Broken constraints
for case in lane_port_unmatched lane_verdict_unbudgeted; do
  edit "$case" "$sdc" "$work/$case.sdc" || continue
  case $case in
    lane_port_unmatched) message="FAIL constraint objects: 1 queries" ;;
    lane_verdict_unbudgeted) message="FAIL timing setup" ;;
  esac
  expect "$case" "$def" "$work/$case.sdc" "$period" fail "$message"
done

exit $failed
