#!/usr/bin/env bash
# Routed-level check tests

set -u
cd "$(dirname "$0")/.."
out=build/checks/tests
cases=tests/cases/checks
lane=build/ct_lane
top=build/perlis_ct
rm -rf "$out"
mkdir -p "$out"
source tests/lib.sh

# Make a broken copy of a file and see that the edit changed it: tool, edit, source, copy
broken_copy() {
  local tool=$1 edit=$2 source=$3 copy=$4
  mkdir -p "$(dirname "$copy")"
  "$tool" -f "$edit" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "FAIL $(basename "$edit"): the edit changed nothing in $source"
    failed=$((failed + 1))
  fi
}

# Link a level's build products into a folder of broken copies
link_level() {
  local source=$1 copy=$2
  shift 2
  mkdir -p "$copy"
  for file in "$@"; do
    ln -sf "$PWD/$source/$file" "$copy/$file"
  done
}

for file in $lane/final.v $lane/final.def $lane/final.spef $lane/scan_chains.txt $top/final.v $top/final.def \
            $top/final.spef; do
  [ -f "$file" ] || { echo "FAIL: no $file, so the cases on the routed levels can't run"; exit 1; }
done

# Grades: the checks refuse a grade that has no period
check grade_unknown fail "GRADE 900mhz is none of 850mhz 1ghz" \
  make --no-print-directory check-flat-timing CHECKS=$out/flat GRADE=900mhz

# Flat timing: a cut period misses setup, and a lane without parasitics can't be timed
broken_copy sed $cases/core_period_cut.sed constraints/perlis_ct.sdc $out/period_cut.sdc
check flat_timing_period_cut fail "FAIL flat timing 1ghz func SS: setup WNS -" \
  make --no-print-directory check-flat-timing CHECKS=$out/flat GRADE=1ghz FLAT_MODES=func FLAT_CORNERS=SS \
  FLAT_SDC=$out/period_cut.sdc
link_level $lane $out/lane_without_spef final.v final.def scan_chains.txt
check flat_timing_no_lane_parasitics fail "FAIL flat timing 850mhz func SS: .*final.spef" \
  make --no-print-directory check-flat-timing CHECKS=$out/flat GRADE=850mhz FLAT_MODES=func FLAT_CORNERS=SS \
  LANE=$out/lane_without_spef

# Link budgets: a lane input budget below the top's share fails
broken_copy sed $cases/link_input_budget_cut.sed constraints/ct_lane.sdc $out/link_cut.sdc
check link_input_budget_cut fail "FAIL link budgets 1ghz SS: input share .* budgets 500 and" \
  make --no-print-directory link-budgets CHECKS=$out/links GRADE=1ghz LINK_LANE_SDC=$out/link_cut.sdc

# Clock insertion: a late clock source breaks the cap
broken_copy sed $cases/clock_source_late.sed constraints/perlis_ct.sdc $out/clock_late.sdc
check clock_source_late fail "miss: insertion" \
  make --no-print-directory check-clock CHECKS=$out/clock GRADE=1ghz CLOCK_CORNERS=SS FLAT_SDC=$out/clock_late.sdc

# SLVT share: too many SLVT cells, and a layout that can't be read
check vt_share_high fail "FAIL vt share: SLVT 80.0% of 5 logic cells" python3 scripts/vt_share.py $cases/vt_top.def $cases/vt_lane.def
check vt_share_short_def fail "COMPONENTS declares 5" python3 scripts/vt_share.py $cases/vt_top.def $cases/vt_lane_short.def
check vt_share_block_unplaced fail "the top places no" python3 scripts/vt_share.py $cases/vt_lane.def $cases/vt_top.def

# Excluded cells: a level whose files are missing can't be counted
check excluded_files_missing fail "count_excluded: FAIL: .*synth.v" \
  make --no-print-directory check-excluded LANE=$out/lane_without_spef

# Routed floorplan: decap counted as cells leaves the utilization window, and a taller die widens the north channel
link_level $lane $out/lane_decap final.v
broken_copy sed $cases/lane_decap_as_logic.sed $lane/final.def $out/lane_decap/final.def
check final_lane_utilization fail "FAIL utilization" make --no-print-directory check-final-lane CHECKS=$out/final LANE=$out/lane_decap
link_level $top $out/top_taller final.v
broken_copy awk $cases/top_die_taller.awk $top/final.def $out/top_taller/final.def
check final_top_channel fail "FAIL channel: north channel 13.880 um" \
  make --no-print-directory check-final-top CHECKS=$out/final TOP=$out/top_taller

# Scan shift: a chain recorded one flop short, and a scan input tied low in the netlist
link_level $lane $out/lane_chain_short final.v
broken_copy awk $cases/lane_chain_shortened.awk $lane/scan_chains.txt $out/lane_chain_short/scan_chains.txt
check scan_chain_short fail "FAIL scan shift: 1 of 20 chains wrong" \
  make --no-print-directory check-scan-lane CHECKS=$out/scan LANE=$out/lane_chain_short
link_level $lane $out/lane_scan_tied scan_chains.txt
broken_copy sed $cases/lane_scan_input_tied.sed $lane/final.v $out/lane_scan_tied/final.v
check scan_input_tied fail "FAIL scan shift: 1 of 20 chains wrong" \
  make --no-print-directory check-scan-lane CHECKS=$out/scan LANE=$out/lane_scan_tied

# IR sum: shares within budget pass, a top over its share fails, and a missing report or figure, or
# a run of another grade, fails
ir_sum="python3 scripts/ir_sum.py --grade 850mhz --period-ps 1176"
check ir_within 0 "PASS ir sum 850mhz (1176 ps): lane 0.210% + top 1.520% = 1.730%" \
  $ir_sum --lane $cases/ir_lane.json --top $cases/ir_top.json
check ir_top_over fail "FAIL ir sum 850mhz (1176 ps): .*top 1.830% over 1.7%" \
  $ir_sum --lane $cases/ir_lane.json --top $cases/ir_top_over.json
check ir_report_missing fail "FAIL ir sum 850mhz (1176 ps): cannot read the top's drop" \
  $ir_sum --lane $cases/ir_lane.json --top $out/no_such_report.json
check ir_figure_missing fail "gives no ir_drop_pct" \
  $ir_sum --lane $cases/ir_lane.json --top $cases/ir_top_no_figure.json
check ir_other_grade fail "FAIL ir sum 1ghz (1000 ps): cannot read the lane's drop: .*ir_lane.json is a run at period_ns 1.176, not the grade's 1.000" \
  python3 scripts/ir_sum.py --grade 1ghz --period-ps 1000 --lane $cases/ir_lane.json --top $cases/ir_top.json
check ir_through_make fail "FAIL ir sum 1ghz (1000 ps): cannot read the lane's drop: .*ct_lane_1ghz/report.json" \
  make --no-print-directory check-ir CHECKS=$out/ir GRADE=1ghz CHECK_SIGNOFF=$out/no_such_signoff

report
