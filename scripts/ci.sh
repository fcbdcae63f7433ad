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

source scripts/steps.sh

step scripts "make test-scripts"
step signoff-lane "signoff run signoff/ct_lane.toml --only $only -j $cores --out $out/ct_lane"
step signoff-top "signoff run signoff/perlis_ct.toml --only $only -j $cores --out $out/perlis_ct"

# The 1 GHz grade's configurations differ in their design files, which give the bench its period, so
# their lock, design and bench checks run too, both levels side by side
step signoff-1ghz "bash scripts/side_by_side.sh \
  'signoff run signoff/ct_lane_1ghz.toml --only lock,design,bench -j $cores --out $out/ct_lane_1ghz' \
  'signoff run signoff/perlis_ct_1ghz.toml --only lock,design,bench -j $cores --out $out/perlis_ct_1ghz'"

step lane-flow "make synth-lane floorplan-lane stitch-lane check-setup-lane"
step equiv-lane "make equiv-lane"
step equiv-test "make test-equiv-lane"
step early-lane "test -f build/ct_lane/5_scan_stitch.def && signoff run signoff/ct_lane.toml --early build/ct_lane/5_scan_stitch.def -j $cores --out $out/ct_lane.early"
step early-top "make abstract-lane synth-top && signoff run signoff/perlis_ct.toml --early build/perlis_ct/synth.v -j $cores --out $out/perlis_ct.early"
step floorplan-lane "make check-floorplan-lane"
step spares-test "make test-spares"

# Run every step, even after a failure
run_steps "$logs"

# Summarize
echo "=== summary (logs in $logs)"
printf '%s\n' "${rows[@]}"
echo "$passed passed, $failed failed" | tee build/ci/count.txt
[[ $failed -eq 0 ]]
