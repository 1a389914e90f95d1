#!/usr/bin/env bash
# usage: scripts/idle_power.sh ODB PARASITICS
# PARASITICS is a SPEF file, or "estimate" to try the script on a placed database.
set -u

project_dir=$(cd "$(dirname "$0")/.." && pwd)
cd "$project_dir" || exit 1
odb_file=${1:-build/emt/final.odb}
parasitics=${2:-build/emt/final.spef}
work_dir=${CHECKS_DIR:-build/checks}/idle
sdc_file=${SDC_FILE:-flow/constraints/emt_func.sdc}
limit_pct=${LIMIT_PCT:-15}
workload=${WORKLOAD:-+test=workload}
figure_names="load_start_ns load_end_ns idle_start_ns idle_end_ns"

fail() {
  echo "idle FAIL: $*"
  exit 1
}

design_json=${DESIGN_JSON:-design.json}
for file in "$odb_file" "$sdc_file" "$design_json" tests/power/emt_power_record.sv \
  tests/power/emt_power_replay.sv; do
  [ -f "$file" ] || fail "missing $file"
done
[ "$parasitics" = estimate ] || [ -f "$parasitics" ] || fail "missing $parasitics"
rm -rf "$work_dir"
mkdir -p "$work_dir"

# The database and parasitics are copied first, so that a flow run meanwhile cannot mix two layouts.
cp "$odb_file" "$work_dir/design.odb" || fail "cannot copy $odb_file"
odb_file=$work_dir/design.odb
if [ "$parasitics" != estimate ]; then
  cp "$parasitics" "$work_dir/$(basename "$parasitics")" || fail "cannot copy $parasitics"
  parasitics=$work_dir/$(basename "$parasitics")
fi

# final netlist, written from the database so that its names are the database's
printf 'read_db {%s}\nwrite_verilog {%s}\n' "$odb_file" "$work_dir/netlist.v" > "$work_dir/write_netlist.tcl"
openroad -no_init -no_splash -exit "$work_dir/write_netlist.tcl" > "$work_dir/write_netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $work_dir/write_netlist.log"
python3 scripts/sim_models.py "$work_dir/models" 2> "$work_dir/models.log" \
  || fail "$(cat "$work_dir/models.log")"

# workload on the RTL, recording the stimulus at the ports
# Icarus cannot compile the bench, and Verilator stops with an internal error when it traces it, so
# the bench runs untraced in Verilator and its stimulus is replayed on the netlist in Icarus.
design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
  || fail "cannot read $design_json"
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json") \
  || fail "cannot read $design_json"
# The workload runs core_clk at the period of the constraints that the power analysis reads
# ("set core_period" in ps), so that each speed grade is measured at its own clock.
sdc_period_ns=$(python3 -c '
import re, sys
found = re.findall(r"^set core_period ([0-9]+)\s*$", open(sys.argv[1]).read(), re.M)
print(int(found[0]) / 1000 if len(found) == 1 else "")' "$sdc_file") \
  || fail "cannot read $sdc_file"
[ -n "$sdc_period_ns" ] || fail "$sdc_file does not set core_period once"
period_ns=$sdc_period_ns
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module emt_power_record -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  -Mdir "$work_dir/obj" -o emt_power_record $design_files $bench_files tests/power/emt_power_record.sv \
  tests/xcheck/ICGx2_ASAP7_75t_R.v "$work_dir/models/fakeram.v" > "$work_dir/build.log" 2>&1 \
  || fail "verilator stopped, see $work_dir/build.log"
# The netlist replay compares every output sample with the RTL run, but its flop models carry a
# clock-to-output delay (scripts/sim_models.py) that the RTL does not have. Where a reg_clk edge
# falls within that delay of a core_clk edge, a flop's new value crosses the register port's
# synchronizers one cycle later on the netlist than in the RTL, and the two runs part. The
# workload therefore runs reg_clk at six core_clk periods (4.998 to 5.454 ns for 833 to 909 ps,
# against the register port's 5 ns), with its edges a quarter core period after core_clk's,
# which the bench starts at 200 ps. The bench's own runs keep the two clocks asynchronous.
read -r reg_period_ns reg_phase_ns <<< "$(python3 -c '
import sys
period_ps = round(float(sys.argv[1]) * 1000)
print(6 * period_ps / 1000, (200 + period_ps // 4) / 1000)' "$period_ns")" \
  || fail "cannot derive the register clock from $period_ns ns"
[ -n "$reg_phase_ns" ] || fail "cannot derive the register clock from $period_ns ns"
timeout 3600 "$work_dir/obj/emt_power_record" $workload +period_ns=$period_ns \
  +reg_period_ns=$reg_period_ns +reg_phase_ns=$reg_phase_ns \
  +record_file="$work_dir/workload.txt" > "$work_dir/workload.log" 2>&1 \
  || fail "the workload stopped with status $?, see $work_dir/workload.log"
grep -q '^BENCH PASS' "$work_dir/workload.log" \
  && ! grep -q '^BENCH FAIL\|^BENCH ERROR\|%Error' "$work_dir/workload.log" \
  || fail "the workload does not pass, see $work_dir/workload.log"
grep -q "^run .*, core_clk $period_ns[0-9]* ns, reg_clk $reg_period_ns[0-9]* ns from $reg_phase_ns[0-9]* ns\$" \
  "$work_dir/workload.log" || fail "the workload did not take the clocks $period_ns and $reg_period_ns ns, see $work_dir/workload.log"
clock_to_output_ps=$(cat "$work_dir/models/clock_to_output_ps") || fail "the models do not give their clock-to-output delay"
python3 scripts/clock_spacing.py "$work_dir/workload.txt" "$clock_to_output_ps" > "$work_dir/clock_spacing.log" 2>&1
spacing_status=$?
grep '^clock spacing \(PASS\|FAIL\):' "$work_dir/clock_spacing.log" \
  || fail "scripts/clock_spacing.py stopped with status $spacing_status, see $work_dir/clock_spacing.log"
[ $spacing_status -eq 0 ] || fail "the replay needs the two clocks' edges further apart, see $work_dir/clock_spacing.log"

windows=$(for name in $figure_names; do
  sed -n "s/^FIGURE $name \([0-9.]*\)\$/\1/p" "$work_dir/workload.log"
done)
[ "$(echo $windows | wc -w)" -eq 4 ] || fail "$work_dir/workload.log does not give each of $figure_names once"
read -r load_start load_end idle_start idle_end <<< "$(echo $windows)"
dump_from=$(python3 -c "print(min($load_start, $idle_start))")

# replay on the netlist
iverilog -g2012 -s emt_power_replay -o "$work_dir/replay.vvp" tests/power/emt_power_replay.sv \
  "$work_dir/netlist.v" "$work_dir/models/cells.v" "$work_dir/models/fakeram.v" \
  > "$work_dir/replay_compile.log" 2>&1
compile_status=$?
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work_dir/replay_compile.log" \
  > "$work_dir/replay_unexpected.log"
[ $compile_status -eq 0 ] && [ ! -s "$work_dir/replay_unexpected.log" ] \
  || fail "iverilog stopped with status $compile_status, see $work_dir/replay_compile.log"
timeout 7200 vvp -n "$work_dir/replay.vvp" +record_file="$work_dir/workload.txt" \
  +dump_file="$work_dir/workload.vcd" +dump_from_ns="$dump_from" > "$work_dir/replay.log" 2>&1 \
  || fail "the replay stopped with status $?, see $work_dir/replay.log"
grep '^REPLAY mismatch' "$work_dir/replay.log"
unparsed=$(grep -v -e '^REPLAY ' -e '^VCD info' -e '\$finish called at' "$work_dir/replay.log" | head -n 1)
[ -z "$unparsed" ] || fail "unexpected line in $work_dir/replay.log: $unparsed"
grep -q '^REPLAY PASS' "$work_dir/replay.log" \
  || fail "the netlist does not repeat the workload: $(grep '^REPLAY FAIL' "$work_dir/replay.log")"

python3 scripts/vcd_window.py "$work_dir/workload.vcd" emt_power_replay/dut \
  "$load_start:$load_end:$work_dir/load.vcd,$idle_start:$idle_end:$work_dir/idle.vcd" "$work_dir/scope.txt" \
  || fail "cannot cut the windows from $work_dir/workload.vcd"
rm -f "$work_dir/workload.vcd"

ODB_FILE=$odb_file SDC_FILE=$sdc_file PARASITICS=$parasitics LIMIT_PCT=$limit_pct \
  LOAD_VCD=$work_dir/load.vcd IDLE_VCD=$work_dir/idle.vcd VCD_SCOPE=$(cat "$work_dir/scope.txt") \
  openroad -no_init -no_splash -exit scripts/idle_power.tcl > "$work_dir/power.log" 2>&1
status=$?
verdict=$(grep '^idle \(PASS\|FAIL\):' "$work_dir/power.log")
[ -n "$verdict" ] || fail "openroad stopped with status $status and no verdict, see $work_dir/power.log"
echo "$verdict, windows $load_start to $load_end ns and $idle_start to $idle_end ns, core_clk $period_ns ns, reg_clk $reg_period_ns ns"
[ $status -eq 0 ] && [ "${verdict#idle PASS}" != "$verdict" ]
