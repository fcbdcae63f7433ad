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

names=()
commands=()

# Add one step: name, command
step() {
  names+=("$1")
  commands+=("$2")
}

# Build the lane to GDS and its views, then the top, and sign off each level alone
if [[ ${1:-} != --checks ]]; then
  step build-lane "make gds-lane abstract-lane"
  step build-top "make gds-top"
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

# Run every step, even after a failure, and keep each one's output
passed=0
failed=0
rows=()
figures=()
total=${#names[@]}
for index in "${!names[@]}"; do
  name=${names[$index]}
  command=${commands[$index]}
  echo "=== step $((index + 1)) of $total, $name: $command"
  start=$(date +%s)
  bash -o pipefail -c "$command" 2>&1 | tee "$logs/$name.log"
  status=${PIPESTATUS[0]}
  seconds=$(($(date +%s) - start))
  if [[ $status -eq 0 ]]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "=== step $((index + 1)) of $total, $name: $verdict (exit $status) in $seconds s"
  rows+=("$(printf '%-5s %-15s %6d s' "$verdict" "$name" "$seconds")")

  # Keep the verdicts and figures of the step
  while IFS= read -r line; do
    figures+=("$name: $line")
  done < <(grep -E '^SIGNOFF [A-Z]+|^(PASS|FAIL) (flat timing|clock insertion|vt share|scan shift|ir sum|utilization|channel)|^count_excluded: .*(excluded$|PASS|FAIL)|checks failed$' "$logs/$name.log")
done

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
