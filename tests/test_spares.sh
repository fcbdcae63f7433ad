#!/usr/bin/env bash
# Spare cell check on the placed lane and on broken copies of it
set -euo pipefail

def=${1:-build/ct_lane/7_detail_place.def}
plan=${2:-build/ct_lane/spare_cells.txt}
routed=${3:-build/ct_lane/final.def}
work=build/tests/spares
mkdir -p "$work"
platform="$FLOW_HOME/platforms/asap7/lef"
export FLOW_CONFIG=flow/ct_lane.cfg.tcl
export SPARE_LEVEL=ct_lane
export SPARE_PLAN=$plan
export SPARE_LEFS="$platform/asap7_tech_1x_201209.lef $platform/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/asap7sc7p5t_28_L_1x_220121a.lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef $platform/fakeram_256x64.lef"
export DONT_USE=build/cells/dont_use.txt
failed=0

# Run the check on one layout and compare its outcome and message with what is expected
expect() {
  local name=$1 layout=$2 outcome=$3 message=$4
  echo "case $name: expecting $outcome"
  if SPARE_DEF=$layout SPARE_REPORT=$work/$name.txt openroad -exit -no_splash scripts/check_spares.tcl \
    > "$work/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [[ $result != "$outcome" ]] || ! grep -q -- "$message" "$work/$name.log"; then
    echo "case $name: got $result, expected $outcome with '$message'"
    grep -E '^FAIL' "$work/$name.log" | head -5 || true
    failed=1
  else
    echo "case $name: $result as expected"
  fi
}

# Build a broken copy and make sure that the edit took
broken() {
  local name=$1
  shift
  if ! "$@" > "$work/$name.def"; then
    echo "case $name: the edit failed"
    failed=1
    return 1
  fi
  if cmp -s "$def" "$work/$name.def"; then
    echo "case $name: the edit changed nothing"
    failed=1
    return 1
  fi
}

[[ -f $def ]] || { echo "no placed lane at $def"; exit 1; }
[[ -f $plan ]] || { echo "no spare plan at $plan"; exit 1; }
expect placed "$def" pass "spares ct_lane: 0 checks failed"

# Remove one cluster, components and connections
if broken cluster_removed awk -v cluster=spare_005 -f tests/cases/spares/cluster_removed.awk "$def" "$def"; then
  expect cluster_removed "$work/cluster_removed.def" fail "FAIL spares clusters: 1 of .*spare_005 missing from the layout"
fi

# Leave one spare gate input open
if broken gate_input_open sed -f tests/cases/spares/gate_input_open.sed "$def"; then
  expect gate_input_open "$work/gate_input_open.def" fail "FAIL spares ties: 1 of .*spare_003_nand2x1_1 A open"
fi

# Use one spare gate, unlisted and listed, and list one that is not used
if broken gate_used sed -f tests/cases/spares/gate_used.sed "$def"; then
  expect used_unlisted "$work/gate_used.def" fail "FAIL spares used: 1 spare gates used, 0 listed: spare_003_nand2x1_1"
  echo spare_003_nand2x1_1 > "$work/used.txt"
  SPARE_USED=$work/used.txt expect used_listed "$work/gate_used.def" fail "PASS spares used: 1 spare gates used, 1 listed"
fi
echo spare_005_nor2x1_1 > "$work/unused.txt"
SPARE_USED=$work/unused.txt expect listed_unused "$def" fail "FAIL spares used: .*spare_005_nor2x1_1 is listed, and not used"

# Check a plan with a line that can't be read, and a layout from before the spare stage
sed '$a spare_999 full 1.00 2.00 eighteen cells 3 ties' "$plan" > "$work/plan_unreadable.txt"
SPARE_PLAN=$work/plan_unreadable.txt expect plan_unreadable "$def" fail "FAIL spares plan: .*1 lines unread"
unspared=$(dirname "$def")/5_scan_stitch.def
if [[ -f $unspared ]]; then
  expect no_spares "$unspared" fail "FAIL spares layout: 0 clusters of 0 spare cells"
else
  echo "case no_spares: skipped, no layout from before the spare stage at $unspared"
fi

# Check the routed lane too, once it is built
if [[ -f $routed ]]; then
  expect routed "$routed" pass "spares ct_lane: 0 checks failed"
else
  echo "case routed: skipped, no routed lane at $routed"
fi

exit $failed
