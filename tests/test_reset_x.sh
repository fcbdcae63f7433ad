#!/usr/bin/env bash
# Unknown control outputs after reset, in a four-state simulation

set -u
cd "$(dirname "$0")/.."
design=${RESET_X_DESIGN:-designs/perlis_ct.json}
bench=${RESET_X_BENCH:-tb}
out=${RESET_X_OUT:-build/bench/reset_x}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# List the design's sources and the models of its cells and macros
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" > "$out/files.f" || {
  echo "FAIL cannot read the file list of $design"
  exit 1
}
ls "$bench"/models/*.sv >> "$out/files.f"
echo "$bench/perlis_ct_reset_tb.sv" >> "$out/files.f"

# Run one case and hold its verdict to what is expected
check() {
  local name=$1 want=$2
  shift 2
  local log=$out/$name.log
  echo "running $name"
  tools/simulator.sh "$out/files.f" perlis_ct_reset_tb "$@" >"$log" 2>&1
  local status=$?
  local verdict=none
  grep -q '^BENCH PASS' "$log" && verdict=pass
  grep -q '^BENCH FAIL' "$log" && verdict=fail
  if [ "$verdict" = "$want" ]; then
    echo "PASS $name (the check says $verdict, exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check says $verdict, expected $want; see $log"
    failed=$((failed + 1))
  fi
}

# Both resets applied: no control output may be unknown
check reset_applied pass

# Leave each reset out: the outputs stay unknown and the check must see it
check core_reset_left_out fail +skip_core_reset
check ring_reset_left_out fail +skip_ring_reset

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
