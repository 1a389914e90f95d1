#!/usr/bin/env bash
# scripts/clock_spacing.py on small workload records written here
here=$(cd "$(dirname "$0")" && pwd)
tool="python3 $here/../../../scripts/clock_spacing.py"
source "$here/../harness.sh"

# A record in the form of tests/power/emt_power_record.sv: core_clk toggles every 500 ps from
# 200 ps, reg_clk every 3000 ps from REG_START ps, with an output line at each core_clk fall.
record() {
    python3 - "$1" "$2" <<'PY'
import sys
reg_start, path = int(sys.argv[1]), sys.argv[2]
rest = "0 0 0 00000000000000000000000000 00 0 0 0000 00000000 0 0 00"
events = {}
for k in range(40):
    events.setdefault(200 + 500 * k, {})["core"] = (k + 1) % 2
for k in range(6):
    events.setdefault(reg_start + 3000 * k, {})["reg"] = (k + 1) % 2
core = reg = 0
lines = [f"0 0 {core} {reg} {rest}"]
for time in sorted(events):
    core = events[time].get("core", core)
    reg = events[time].get("reg", reg)
    lines.append(f"0 {time} {core} {reg} {rest}")
    if events[time].get("core") == 0:
        lines.append(f"1 {time} 0 0 0 0 000000 00 00")
open(path, "w").write("\n".join(lines) + "\n")
PY
}

record 450 "$work/spaced.txt"
record 688 "$work/before.txt"
record 1211 "$work/after.txt"
record 1200 "$work/same.txt"
sed '4s/^0 \([0-9]*\) 0 /0 \1 x /' "$work/spaced.txt" > "$work/unreadable.txt"
grep -v '^0 [0-9]* [01] 1 ' "$work/spaced.txt" | sed 's/^\(0 [0-9]* [01]\) 1 /\1 0 /' > "$work/reg_stopped.txt"
cmp -s "$work/spaced.txt" "$work/unreadable.txt" && { echo "FAIL: unreadable.txt was not edited"; failed=$((failed + 1)); }

check spaced 0 "PASS: closest edges 250 ps apart .* limit 20 ps" "$work/spaced.txt" 20
check spaced_limit 1 "FAIL: closest edges 250 ps apart .* limit 251 ps" "$work/spaced.txt" 251
check before 1 "FAIL: closest edges 12 ps apart \(reg_clk at 688 ps, core_clk at 700 ps\)" "$work/before.txt" 20
check after 1 "FAIL: closest edges 11 ps apart \(reg_clk at 1211 ps, core_clk at 1200 ps\)" "$work/after.txt" 20
check same 1 "FAIL: closest edges 0 ps apart" "$work/same.txt" 20
check unreadable 1 "FAIL: cannot read line 4 " "$work/unreadable.txt" 20
check reg_stopped 1 "FAIL: .* fewer than two edges of reg_clk" "$work/reg_stopped.txt" 20
check missing 1 "FAIL: cannot open " "$work/missing.txt" 20
check limit_word 1 "FAIL: MIN_PS is not a whole number" "$work/spaced.txt" twenty

finish "clock_spacing: "
