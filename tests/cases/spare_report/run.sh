#!/usr/bin/env bash
# scripts/spare_report.py on small tables in the form that scripts/spare_dump.tcl writes
here=$(cd "$(dirname "$0")" && pwd)
tool="python3 $here/../../../scripts/spare_report.py"
source "$here/../harness.sh"

check base 0 "2 groups, 5 spares, 2 tie cells, 0 used, largest distance to a free AO21 77.00 um, result: PASS" \
    "$here/base.txt"
check base_counts 0 "^NAND2 +2 +2 +0$" "$here/base.txt"
check base_groups 0 "^g01 +21.50 +20.00 +4$" "$here/base.txt"
check base_distance 0 "^INV +52.00 +u_update.n4 +52.00 +u_update.n4$" "$here/base.txt"
check base_fanout 0 "^spare_g01_tielo +spare_g01_tie +6 +-$" "$here/base.txt"
check base_limit 0 "AO21 77.00 um \(limit 80 um\), result: PASS" --max-distance 80 "$here/base.txt"
check base_none_used 0 "result: PASS" --expect-used -- "$here/base.txt"
check used 0 "1 used, largest distance to a free NAND2 79.00 um, result: PASS" \
    --expect-used spare_g02_nand2_1 -- "$here/used.txt"
check used_distance 0 "^NAND2 +51.00 +u_update.n4 +79.00 +u_result.n3$" "$here/used.txt"
check used_unexpected 1 "FAIL: spare_g02_nand2_1 is used but not expected to be" --expect-used -- "$here/used.txt"
check used_wrong 1 "FAIL: spare_g01_nand2_1 is expected to be used but is free" \
    --expect-used spare_g01_nand2_1 spare_g02_nand2_1 -- "$here/used.txt"
check foreign 1 "FAIL: spare_g01_inv_1 is free but its input A is on u_hash.h3, not spare_g01_tie" "$here/foreign.txt"
check floating 1 "FAIL: input A of spare_g01_inv_1 is unconnected" "$here/floating.txt"
check no_tie 1 "FAIL: group g02 has no tie cell spare_g02_tielo" "$here/no_tie.txt"
check tie_logic 1 "FAIL: spare_g01_tielo drives 1 pin on spare_g01_tie besides spare inputs" "$here/tie_logic.txt"
check in_macro 1 "FAIL: spare_g02_inv_1 at 61.00 44.00 lies inside u_count.u_ram" "$here/in_macro.txt"
check over_limit 1 "FAIL: u_result.n3 lies 77.00 um from the nearest free AO21, over the limit of 60 um" \
    --max-distance 60 "$here/base.txt"
check unparsable 1 "FAIL: .*unparsable.txt line 5: a coordinate is not a number" "$here/unparsable.txt"
check empty 1 "FAIL: .*empty.txt holds no records" "$here/empty.txt"
check missing 1 "FAIL: cannot read .*missing.txt" "$here/missing.txt"

# group places written as CSV
check groups_csv 0 "result: PASS" --groups-csv "$work/groups.csv" "$here/base.txt"
printf 'group,x,y,cells\ng01,21.50,20.00,4\ng02,60.00,20.00,3\n' > "$work/groups_expected.csv"
if cmp -s "$work/groups.csv" "$work/groups_expected.csv"; then
    echo "pass: groups_csv content"
    passed=$((passed + 1))
else
    echo "FAIL: groups_csv content"
    cat "$work/groups.csv"
    failed=$((failed + 1))
fi

finish "spare_report: "
