#!/usr/bin/env bash
# Sign-off of both levels at both speed grades and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
record=""
if [[ ${SIGNOFF_RECORD:-0} == 1 ]]; then
  record="--record"
fi

# Apply the release bars to every run of a release build
if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
  record="$record --release"
fi
logs=build/checks/logs
summary=build/checks/summary.txt
mkdir -p "$logs"

source scripts/steps.sh

# Read the speed grades, their lane and top sign-off runs and the flow's grade from the Makefile
table=$(make --no-print-directory -s print-grades) || { echo "FAIL cannot read the speed grades from the Makefile"; exit 1; }
grades=()
lane_runs=()
top_runs=()
flow_grade=""
while read -r grade period lane top flow; do
  echo "grade $grade: core period $period ps, sign-off runs $lane and $top"
  grades+=("$grade")
  lane_runs+=("'signoff run signoff/$lane.toml -j $jobs $record'")
  top_runs+=("'signoff run signoff/$top.toml -j $jobs $record'")
  if [[ $flow == flow ]]; then
    flow_grade=$grade
  fi
done <<< "$table"
if [[ ${#grades[@]} -eq 0 || -z $flow_grade ]]; then
  echo "FAIL the Makefile names no speed grade or no flow grade"
  exit 1
fi

# Build both levels to GDS and their views, and sign off each level at every grade, the grades side
# by side. Each top's levels check reads its own grade's lane run as it stood when the top's run
# began, so the lanes go first.
if [[ ${1:-} != --checks ]]; then
  step build-lane "make gds-lane abstract-lane"
  step build-top "make gds-top views"
  step signoff-lanes "bash scripts/side_by_side.sh ${lane_runs[*]}"
  step signoff-tops "bash scripts/side_by_side.sh ${top_runs[*]}"
fi

# Run the project's own checks of the routed levels, those that depend on the core period once at
# each grade. The top's views are written at the flow's grade and are checked at that grade.
for grade in "${grades[@]}"; do
  step flat-timing-$grade "make check-flat-timing GRADE=$grade"
done
for grade in "${grades[@]}"; do
  step clock-$grade "make check-clock GRADE=$grade"
done
for grade in "${grades[@]}"; do
  step links-$grade "make link-budgets GRADE=$grade"
done
step vt "make check-vt"
step excluded "make check-excluded"
step floorplan-lane "make check-final-lane"
step floorplan-top "make check-final-top"
step scan-lane "make check-scan-lane"
step scan-top "make check-scan-top"
for grade in "${grades[@]}"; do
  step ir-$grade "make check-ir GRADE=$grade"
done
for grade in "${grades[@]}"; do
  step power-$grade "make power-report GRADE=$grade"
done
step top-views-$flow_grade "make check-top-views"
step reset-x "make bench-reset-x"
step spares "make check-spares"

# Keep the verdicts and figures of one step
figures=()
keep_figures() {
  local name=$1 line
  while IFS= read -r line; do
    figures+=("$name: $line")
  done < <(grep -E '^SIGNOFF [A-Z]+|^(PASS|FAIL) (flat timing|clock insertion|link budgets|vt share|scan shift|ir sum|power report|utilization|channel|top views|reset_applied|core_reset_left_out|ring_reset_left_out|spares coverage|spares counts|spares used)|^spares [a-z_]+: [0-9]+ spare cells|^count_excluded: .*(excluded$|PASS|FAIL)|checks failed$' "$logs/$name.log")
}

# Run every step, even after a failure, and keep each one's output
run_steps "$logs" keep_figures

# Write the summary
{
  echo "Perlis-CT sign-off summary, $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  printf '%s\n' "${rows[@]}"
  echo
  printf '%s\n' "${figures[@]}"
  echo
  echo "$passed passed, $failed failed"
} > "$summary"
echo "=== summary in $summary"
cat "$summary"
[[ $failed -eq 0 ]]
