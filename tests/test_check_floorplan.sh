#!/usr/bin/env bash
# Floorplan check on the placed lane and on broken copies of it
set -euo pipefail

def=${1:-build/ct_lane/7_detail_place.def}
placed=${2:-build/ct_lane/6_spare_cells.def}
routed=${3:-build/ct_lane/final.def}
work=build/tests/check_floorplan
mkdir -p "$work"
platform="$FLOW_HOME/platforms/asap7/lef"
export FLOW_CONFIG=flow/ct_lane.cfg.tcl
export CHECK_LIMITS=signoff/ct_lane.limits.toml
export CHECK_STAGE=placed
export CHECK_UTILIZATION_DEF=$placed
export CHECK_LEFS="$platform/asap7_tech_1x_201209.lef $platform/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/asap7sc7p5t_28_L_1x_220121a.lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef $platform/fakeram_256x64.lef"
failed=0

# Run the check on one layout and compare its outcome and first failure with what is expected
expect() {
  local name=$1 layout=$2 outcome=$3 message=$4
  echo "case $name: expecting $outcome"
  if CHECK_DEF=$layout openroad -exit -no_splash scripts/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [[ $result != "$outcome" ]] || ! grep -q "$message" "$work/$name.log"; then
    echo "case $name: got $result, expected $outcome with '$message'"
    grep -E '^(FAIL|PASS)' "$work/$name.log" | head -5 || true
    failed=1
  else
    echo "case $name: $result as expected"
  fi
}

[[ -f $def ]] || { echo "no placed lane at $def"; exit 1; }
expect placed "$def" pass "0 checks failed"
for case in lane_sram_turned lane_chain_cut lane_pin_moved; do
  sed -f "tests/cases/floorplan/$case.sed" "$def" > "$work/$case.def"
  if cmp -s "$def" "$work/$case.def"; then
    echo "case $case: the edit changed nothing"
    failed=1
    continue
  fi
  case $case in
    lane_sram_turned) message="FAIL macro orientation" ;;
    lane_chain_cut) message="FAIL scan chain 0:" ;;
    lane_pin_moved) message="FAIL pin sides: 1 ports" ;;
  esac
  expect "$case" "$work/$case.def" fail "$message"
done

# The routed lane, with its repair, clock and hold buffers, is over the placement target
[[ -f $routed ]] || { echo "no routed lane at $routed"; exit 1; }
CHECK_UTILIZATION_DEF=$routed expect lane_routed_as_placed "$def" fail "FAIL utilization"

# A layout whose component count is cut short can't be counted
sed '/^COMPONENTS/s/[0-9][0-9]*/1/' "$placed" > "$work/lane_components_short.def"
CHECK_UTILIZATION_DEF=$work/lane_components_short.def expect lane_components_short "$def" fail "declares 1 components"

exit $failed
