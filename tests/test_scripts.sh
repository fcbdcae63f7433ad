#!/usr/bin/env bash
# Cell list script tests

set -u
cd "$(dirname "$0")/.."
out=build/cells/tests
cases=tests/cases
rm -rf "$out"
mkdir -p "$out"
source tests/lib.sh

# Derive a list from the project's own small libraries
check cell_list_rules 0 "9 excluded" python3 scripts/cell_list.py --lib-dir $cases/liberty --out-dir $out/rules
check cell_list_rules_exact 0 "" diff $cases/liberty/expected_excluded.tsv $out/rules/excluded.tsv

# Refuse inputs that can't be read
check cell_list_no_folder 1 "no Liberty folder" python3 scripts/cell_list.py --lib-dir $cases/no_such_folder --out-dir $out/none
check cell_list_no_files 1 "no RVT Liberty files" python3 scripts/cell_list.py --lib-dir $cases/netlists --out-dir $out/none
check cell_list_cut_file 1 "unbalanced braces" python3 scripts/cell_list.py --lib-dir $cases/liberty_cut --out-dir $out/none

# Derive the list from the installed kit
check cell_list_kit 0 "excluded, " python3 scripts/cell_list.py --out-dir $out/kit
for cell in NAND2xp5_ASAP7_75t_R HB1xp67_ASAP7_75t_L CKINVDCx9p33_ASAP7_75t_SL ICGx2p67DC_ASAP7_75t_R AO333x2_ASAP7_75t_R \
            OAI333xp33_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL ICGx1_ASAP7_75t_SL DHLx1_ASAP7_75t_SL; do
  check kit_excludes_$cell 0 "" grep -qx "$cell" $out/kit/excluded.txt
done

# Keep DFFHQx4 out of synthesis without counting it as excluded
check kit_dont_use_DFFHQx4 0 "" grep -qx DFFHQx4_ASAP7_75t_R $out/kit/dont_use.txt
check kit_counts_DFFHQx4 1 "" grep -qx DFFHQx4_ASAP7_75t_R $out/kit/excluded.txt
for cell in NAND2x1_ASAP7_75t_R AO332x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_R \
            BUFx4_ASAP7_75t_SL CKINVDCx8_ASAP7_75t_SL TIELOx1_ASAP7_75t_R; do
  check kit_keeps_$cell 1 "" grep -qx "$cell" $out/kit/excluded.txt
done

# Count excluded cells in netlists and layouts
list=$out/rules/excluded.txt
check count_clean_netlist 0 "PASS" python3 scripts/count_excluded.py --excluded $list $cases/netlists/clean.v
check count_excluded_netlist 1 "4 instances, 2 excluded" python3 scripts/count_excluded.py --excluded $list $cases/netlists/excluded.v
check count_clean_def 0 "PASS" python3 scripts/count_excluded.py --excluded $list $cases/netlists/clean.def
check count_excluded_def 1 "4 instances, 2 excluded" python3 scripts/count_excluded.py --excluded $list $cases/netlists/excluded.def
check count_one_bad_of_two 1 "FAIL" python3 scripts/count_excluded.py --excluded $list $cases/netlists/clean.v $cases/netlists/excluded.v

# Refuse inputs that can't be counted
check count_missing_file 2 "cannot\|No such file" python3 scripts/count_excluded.py --excluded $list $cases/netlists/no_such_file.v
check count_empty_file 2 "the file is empty" python3 scripts/count_excluded.py --excluded $list $cases/netlists/empty.v
check count_no_cells 2 "no cell instances" python3 scripts/count_excluded.py --excluded $list $cases/netlists/ports_only.v
check count_short_def 2 "COMPONENTS declares 3" python3 scripts/count_excluded.py --excluded $list $cases/netlists/short.def
check count_missing_list 2 "cannot read the excluded list" python3 scripts/count_excluded.py --excluded $out/no_such_list.txt $cases/netlists/clean.v

report
