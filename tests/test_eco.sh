#!/usr/bin/env bash
# Layer comparison of an ECO'd DEF on a small layout and on broken copies of it

set -u
cd "$(dirname "$0")/.."
source tests/lib.sh
cases=tests/cases/eco
out=build/tests/eco
rm -rf "$out"
mkdir -p "$out"
compare() {
  python3 scripts/compare_layers.py --start "$cases/start.def" --final "$1" --changed "${2:-$cases/changed.txt}" \
    --report "$out/report.txt"
}

# Build a broken copy of the ECO'd layout and make sure that the edit took
broken() {
  local name=$1 script=$2
  sed -e "$script" "$cases/final.def" > "$out/$name.def"
  if cmp -s "$cases/final.def" "$out/$name.def"; then
    echo "FAIL $name: the edit changed nothing"
    failed=$((failed + 1))
    return 1
  fi
}

# The ECO'd layout passes, with only M2 changed
check eco 0 "layers whose shapes differ: M2$" compare "$cases/final.def"

# A net outside the changed set rerouted
broken outside 's/( 0 1400 ) ( 1200 \* )/( 0 1400 ) ( 1100 * )/' &&
  check outside fail "FAIL 1 nets outside the changed set differ, first in" compare "$out/outside.def"

# A cell moved
broken moved 's/- second INVx1_ASAP7_75t_R + PLACED ( 4320 1080 )/- second INVx1_ASAP7_75t_R + PLACED ( 4536 1080 )/' &&
  check moved fail "FAIL 1 cells differ, first second" compare "$out/moved.def"

# A supply wire changed
broken grid 's/( 0 1080 ) ( 10000 1080 )/( 0 1080 ) ( 9000 1080 )/' &&
  check grid fail "FAIL section SPECIALNETS differs" compare "$out/grid.def"

# A routing word that the comparison can't read
broken unread 's/( 4400 \* ) RECT/( 4400 * ) BOGUS RECT/' &&
  check unread fail "unread routing word 'BOGUS'" compare "$out/unread.def"

# A changed net that the ECO'd layout lacks
printf 'middle\nspare_000_tie\nvanished\n' > "$out/changed.txt"
check missing fail "FAIL 1 nets of the changed set are not in the final DEF, first vanished" \
  compare "$cases/final.def" "$out/changed.txt"

report
