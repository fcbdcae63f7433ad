#!/usr/bin/env bash
# Independent runs side by side
set -uo pipefail

# Start each command with its own log, then print the logs in order and fail if any run failed
folder=$(mktemp -d)
commands=("$@")
pids=()
index=0
for command in "$@"; do
  echo "starting: $command"
  bash -o pipefail -c "$command" > "$folder/$index.log" 2>&1 &
  pids+=($!)
  index=$((index + 1))
done
status=0
for index in "${!pids[@]}"; do
  wait "${pids[$index]}"
  result=$?
  echo "=== ${commands[$index]}: exit $result"
  cat "$folder/$index.log"
  if [[ $result -ne 0 ]]; then
    status=1
  fi
done
rm -rf "$folder"
exit $status
