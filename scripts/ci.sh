#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

only=${CI_SIGNOFF_ONLY:-lock,design,bench,coverage,mutants}
cores=12
logs=build/ci/logs
out=build/signoff-ci
rm -rf "$logs" build/ci/count.txt
mkdir -p "$logs" "$out"

names=()
commands=()

# Add one step: name, command
step() {
  names+=("$1")
  commands+=("$2")
}

step scripts "make test-scripts"
step signoff-lane "signoff run signoff/ct_lane.toml --only $only -j $cores --out $out/ct_lane"
step signoff-top "signoff run signoff/perlis_ct.toml --only $only -j $cores --out $out/perlis_ct"
step lane-flow "make synth-lane floorplan-lane stitch-lane check-setup-lane"
step equiv-lane "make equiv-lane"
step equiv-test "make test-equiv-lane"
step early-lane "test -f build/ct_lane/5_scan_stitch.def && signoff run signoff/ct_lane.toml --early build/ct_lane/5_scan_stitch.def -j $cores --out $out/ct_lane.early"
step early-top "make abstract-lane synth-top && signoff run signoff/perlis_ct.toml --early build/perlis_ct/synth.v -j $cores --out $out/perlis_ct.early"
step floorplan-lane "make check-floorplan-lane"

# Run every step, even after a failure, and keep each one's output
passed=0
failed=0
summary=()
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
  summary+=("$(printf '%-5s %-15s %6d s' "$verdict" "$name" "$seconds")")
done

# Summarize
echo "=== summary (logs in $logs)"
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed" | tee build/ci/count.txt
[[ $failed -eq 0 ]]
