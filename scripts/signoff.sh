#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
record=""
if [[ ${SIGNOFF_RECORD:-0} == 1 ]]; then
  record="--record"
fi
logs=build/checks/logs
summary=build/checks/summary.txt
mkdir -p "$logs"

source scripts/steps.sh

# Build both levels of 2.0 to GDS and their views, then the ECO of release 2.1 on the routed 2.0
# lane, and sign off each level, the 2.0 and the ECO'd one side by side. The top's levels check
# reads the lane's run as it stood when the top's run began, so the lanes go first.
if [[ ${1:-} != --checks ]]; then
  step build-lane "make gds-lane abstract-lane"
  step build-top "make gds-top views"
  step build-eco "make eco eco-views eco-check-links eco-paths"
  step signoff-lanes "bash scripts/side_by_side.sh 'signoff run signoff/ct_lane.toml -j $jobs $record' 'signoff run signoff/ct_lane_eco.toml -j $jobs $record'"
  step signoff-tops "bash scripts/side_by_side.sh 'signoff run signoff/perlis_ct.toml -j $jobs $record' 'signoff run signoff/perlis_ct_eco.toml -j $jobs $record'"
fi

# Run the project's own checks of the routed levels, on the 2.0 layouts and on the ECO'd ones
eco_checks=$(make --no-print-directory -s print-eco-checks)
for release in 2.0 2.1; do
  prefix=""
  variables=""
  if [[ $release == 2.1 ]]; then
    prefix="eco-"
    variables=$eco_checks
  fi
  step ${prefix}flat-timing "make $variables check-flat-timing"
  step ${prefix}clock "make $variables check-clock"
  step ${prefix}vt "make $variables check-vt"
  step ${prefix}excluded "make $variables check-excluded"
  step ${prefix}floorplan-lane "make $variables check-final-lane"
  step ${prefix}floorplan-top "make $variables check-final-top"
  step ${prefix}scan-lane "make $variables check-scan-lane"
  step ${prefix}scan-top "make $variables check-scan-top"
  step ${prefix}ir "make $variables check-ir"
  step ${prefix}power "make $variables power-report"
  step ${prefix}top-views "make $variables check-top-views"
  step ${prefix}reset-x "make $variables bench-reset-x"
  step ${prefix}spares "make $variables check-spares"
done
step eco-layers "make layers-eco-lane"

# Keep the verdicts and figures of one step
figures=()
keep_figures() {
  local name=$1 line
  while IFS= read -r line; do
    figures+=("$name: $line")
  done < <(grep -E '^SIGNOFF [A-Z]+|^(PASS|FAIL) (flat timing|clock insertion|vt share|scan shift|ir sum|power report|utilization|channel|top views|reset_applied|core_reset_left_out|ring_reset_left_out|spares coverage|spares counts|spares used|layer comparison)|^spares [a-z_]+: [0-9]+ spare cells|^count_excluded: .*(excluded$|PASS|FAIL)|checks failed$' "$logs/$name.log")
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
