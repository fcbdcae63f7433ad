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

# Build both levels to GDS and their views, and sign off each level. The top's levels check reads
# the lane's run as it stood when the top's run began, so the lane goes first.
if [[ ${1:-} != --checks ]]; then
  step build-lane "make gds-lane abstract-lane"
  step build-top "make gds-top views"
  step signoff-lane "signoff run signoff/ct_lane.toml -j $jobs $record"
  step signoff-top "signoff run signoff/perlis_ct.toml -j $jobs $record"
fi

# Run the project's own checks of the routed levels
step flat-timing "make check-flat-timing"
step clock "make check-clock"
step vt "make check-vt"
step excluded "make check-excluded"
step floorplan-lane "make check-final-lane"
step floorplan-top "make check-final-top"
step scan-lane "make check-scan-lane"
step scan-top "make check-scan-top"
step ir "make check-ir"
step power "make power-report"
step top-views "make check-top-views"
step reset-x "make bench-reset-x"
step spares "make check-spares"

# Keep the verdicts and figures of one step
figures=()
keep_figures() {
  local name=$1 line
  while IFS= read -r line; do
    figures+=("$name: $line")
  done < <(grep -E '^SIGNOFF [A-Z]+|^(PASS|FAIL) (flat timing|clock insertion|vt share|scan shift|ir sum|power report|utilization|channel|top views|reset_applied|core_reset_left_out|ring_reset_left_out|spares coverage|spares counts|spares used)|^spares [a-z_]+: [0-9]+ spare cells|^count_excluded: .*(excluded$|PASS|FAIL)|checks failed$' "$logs/$name.log")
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
