#!/usr/bin/env bash
# Installed tool versions
set -euo pipefail

missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" > /dev/null; then
    echo "$tool: $("$tool" --version 2>&1 | head -1)"
  else
    echo "$tool: not installed"
    missing=1
  fi
done
exit $missing
