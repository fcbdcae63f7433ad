# Step runner of the check scripts

names=()
commands=()
passed=0
failed=0
rows=()

# Add one step: name, command
step() {
  names+=("$1")
  commands+=("$2")
}

# Run every step, even after a failure, and keep each one's output in the log folder. The
# optional second argument names a function that is called with each step's name once it ends.
run_steps() {
  local logs=$1 after=${2:-}
  local total=${#names[@]} index name command start status seconds verdict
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
    rows+=("$(printf '%-5s %-20s %6d s' "$verdict" "$name" "$seconds")")
    if [[ -n $after ]]; then
      "$after" "$name"
    fi
  done
}
