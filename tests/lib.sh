# Shared helpers of the script tests

passed=0
failed=0

# Run one case into its log under $out and hold its exit status and output to what is expected:
# name, exit status (or "fail" for any but 0), text to find (or nothing), command
check() {
  local name=$1 want=$2 text=$3
  shift 3
  local log=$out/$name.log status
  echo "case $name"
  "$@" >"$log" 2>&1
  status=$?
  if [ "$status" = "$want" ] || { [ "$want" = fail ] && [ "$status" -ne 0 ]; }; then
    if [ -z "$text" ] || grep -q -- "$text" "$log"; then
      echo "PASS $name (exit $status)"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "FAIL $name: exit $status, wanted $want and '$text'; see $log"
  failed=$((failed + 1))
}

# Print the counts, and fail if any case failed
report() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
