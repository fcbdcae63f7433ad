#!/usr/bin/env bash
# Four-state simulation of a file list

set -u
if [ $# -lt 2 ]; then
  echo "usage: tools/simulator.sh FILE_LIST TOP [PLUSARG ...]" >&2
  exit 2
fi
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" "$@"
