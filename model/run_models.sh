#!/bin/bash
# Run the protocol models and their seeded faults

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
fault_threads=${MODEL_FAULT_THREADS:-1}
time_limit=${MODEL_TIMEOUT:-300}
rumur=${RUMUR:-rumur}
compiler=${MODEL_CC:-cc}

# Each line: model, variant, expected result, constant settings.
# The expected result is pass, or the property that the variant must
# break. Variants that only change a bound or a depth show that the
# figure in the model is the tightest that passes.
variants() {
  cat <<'EOF'
set_messages|correct|pass|
set_messages|forward_ends_at_write|a lookup sees a stale record|FAULT=1
set_messages|install_without_lock|a lookup misses the newest record of its session|FAULT=2
set_messages|install_ignores_signature|invariant "a session is in at most one way" failed|FAULT=3
set_messages|install_overwrites|an install that finds its session's record changes it|FAULT=4
set_messages|repair_other_way|an ECC repair rolls a record back|FAULT=5
set_messages|broken_way_aged|an install evicts a live record while a way is free|FAULT=6
set_messages|delete_without_lock|an install or delete takes a way that has a write in flight|FAULT=7
set_messages|install_needs_room|deadlock|FAULT=8
lane_pipeline|correct|pass|
lane_pipeline|correct_one_set|pass|OTHER_SETS=false DELETES=true
lane_pipeline|table_drops_at_write|a lookup sees a stale record|FAULT=1 OTHER_SETS=false DELETES=true
lane_pipeline|even_write_distance|a session at full rate loses its issue slot|FAULT=2
lane_pipeline|no_session_hold|a forwarded record is not ready for the window check|FAULT=3 OTHER_SETS=false DELETES=true
lane_pipeline|install_without_lock|a lookup misses the newest record of its session|FAULT=4
lane_pipeline|lookups_pass_install|an install waits longer than its bound|FAULT=5 OTHER_SETS=false DELETES=true
lane_pipeline|room_for_one|a verdict is lost|FAULT=6 OTHER_SETS=false DELETES=true
lane_pipeline|install_waits_for_room|an install waits longer than its bound|FAULT=7 OTHER_SETS=false DELETES=true
lane_pipeline|hold_sticks|the lane stops although its outputs drain|FAULT=8 OTHER_SETS=false DELETES=true
lane_pipeline|credit_ignores_input|the lane queue overflows|FAULT=9 OTHER_SETS=false DELETES=true
lane_pipeline|room_for_verdicts_only|a miss message is lost|FAULT=10 OTHER_SETS=false DELETES=true
lane_pipeline|victim_way_zero|an install evicts a live record while a way is free|FAULT=11 OTHER_SETS=false DELETES=true
lane_pipeline|install_bound_of_8|an install waits longer than its bound|INSTALL_BOUND=8
lane_pipeline|one_set_install_bound_of_4|an install waits longer than its bound|OTHER_SETS=false DELETES=true INSTALL_BOUND=4
lane_pipeline|fifo_depth_of_3|a session at full rate loses its issue slot|FIFO_DEPTH=3
dispatch_order|correct|pass|
dispatch_order|round_robin_collision|a lane receives its descriptors out of arrival order|FAULT=1
dispatch_order|heads_only|a lane receives its descriptors out of arrival order|FAULT=2
dispatch_order|joint_credit|the oldest descriptor waits although its lane has credit|FAULT=3
ring_handshake|correct|pass|
ring_handshake|core_reset_clears_handshake|a ring access runs twice|FAULT=1
ring_handshake|no_busy_check|a taken access is lost without an error|FAULT=2
EOF
}

# Check the tools
if ! command -v "$rumur" >/dev/null 2>&1; then
  echo "model: $rumur not found; install the Debian package rumur (apt-get install rumur)" >&2
  exit 1
fi
if ! command -v "$compiler" >/dev/null 2>&1; then
  echo "model: C compiler $compiler not found" >&2
  exit 1
fi
if ! command -v timeout >/dev/null 2>&1; then
  echo "model: timeout not found" >&2
  exit 1
fi
mkdir -p "$build" || exit 1
echo "model: $($rumur --version 2>&1 | head -1), $threads threads ($fault_threads for faults), $time_limit s limit, results in $build"

# Build and run one variant
run_variant() {
  local model=$1 variant=$2 expect=$3 settings=$4
  local name=${model}_${variant}
  local source=$model_dir/$model.m
  local copy=$build/$name.m
  local log=$build/$name.log
  local setting constant value count rc states found
  local checker_threads=$threads

  if [ ! -f "$source" ]; then
    echo "FAIL  $model/$variant: $source is missing"
    return 1
  fi

  # Set the constants of this variant
  cp "$source" "$copy" || return 1
  for setting in $settings; do
    constant=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c "^  $constant: .*;\$" "$copy")
    if [ "$count" != 1 ]; then
      echo "FAIL  $model/$variant: constant $constant is defined $count times"
      return 1
    fi
    sed -i "s/^  $constant: .*;\$/  $constant: $value;/" "$copy"
  done

  # Generate and compile the checker
  # A seeded fault runs on one thread, so its search order and its
  # counterexample repeat exactly from run to run.
  [ "$expect" = pass ] || checker_threads=$fault_threads
  if ! "$rumur" --threads "$checker_threads" --output "$build/$name.c" "$copy" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL  $model/$variant: rumur rejected the model (see $build/$name.rumur.log)"
    return 1
  fi
  if ! "$compiler" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL  $model/$variant: compilation failed (see $build/$name.cc.log)"
    return 1
  fi

  # Run the checker
  timeout "$time_limit" "$build/$name" > "$log" 2>&1
  rc=$?
  states=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$log" | tail -1)
  states=${states:-no state count}
  if [ "$rc" = 124 ]; then
    echo "FAIL  $model/$variant: timed out after $time_limit s"
    return 1
  fi

  found=$(sed -n '/error trace for the error:/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
  if [ "$expect" = pass ]; then
    if [ "$rc" = 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS  $model/$variant: no error, $states"
      return 0
    fi
    echo "FAIL  $model/$variant: exit $rc, ${found:-no error message} ($log)"
    return 1
  fi

  if [ "$rc" = 1 ] && grep -q 'error(s) found' "$log" && [ "$found" = "$expect" ]; then
    echo "PASS  $model/$variant: fails as intended ($found), $states"
    return 0
  fi
  echo "FAIL  $model/$variant: exit $rc, expected \"$expect\", got \"${found:-nothing}\" ($log)"
  return 1
}

passed=0
failed=0
while IFS='|' read -r model variant expect settings; do
  [ -n "$model" ] || continue
  if run_variant "$model" "$variant" "$expect" "$settings"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < <(variants)

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
