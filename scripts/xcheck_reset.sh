#!/usr/bin/env bash
# usage: scripts/xcheck_reset.sh [rtl | netlist FILE]
set -u

project_dir=$(cd "$(dirname "$0")/.." && pwd)
cd "$project_dir" || exit 1
mode=${1:-rtl}
work_dir=${CHECKS_DIR:-build/checks}/xreset_$mode
bench=tests/xcheck/emt_reset_xcheck.sv
design_json=${DESIGN_JSON:-design.json}

fail() {
  echo "xreset FAIL ($mode): $*"
  exit 1
}

# sources
case $mode in
  rtl)
    design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
      || fail "cannot read $design_json"
    sources="$design_files tests/xcheck/ICGx2_ASAP7_75t_R.v"
    ;;
  netlist)
    netlist=${2:-build/emt/synth.v}
    sources="$netlist $work_dir/models/cells.v"
    ;;
  *)
    fail "unknown mode, give rtl or netlist FILE"
    ;;
esac
for file in $bench $sources; do
  case $file in
    $work_dir/*) ;;
    *) [ -f "$file" ] || fail "missing $file" ;;
  esac
done

rm -rf "$work_dir"
mkdir -p "$work_dir"
python3 scripts/sim_models.py "$work_dir/models" 2> "$work_dir/models.log" \
  || fail "$(cat "$work_dir/models.log")"

# compile
# Two messages are expected: the kit's cell models carry specify paths that Icarus skips, and a
# part-select in an always_comb makes the block sensitive to the whole vector, which is harmless.
iverilog -g2012 -s emt_reset_xcheck -o "$work_dir/sim.vvp" \
  $bench $sources "$work_dir/models/fakeram.v" > "$work_dir/compile.log" 2>&1
compile_status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' \
  -e 'sorry: constant selects in always_\* processes are not fully supported' \
  "$work_dir/compile.log" > "$work_dir/compile_unexpected.log"
if [ $compile_status -ne 0 ] || [ -s "$work_dir/compile_unexpected.log" ]; then
  head -n 20 "$work_dir/compile_unexpected.log"
  fail "iverilog stopped with status $compile_status and $(wc -l < "$work_dir/compile_unexpected.log") messages, see $work_dir/compile.log"
fi

# simulate
timeout 1200 vvp -n "$work_dir/sim.vvp" > "$work_dir/sim.log" 2>&1
sim_status=$?
[ $sim_status -eq 0 ] || fail "vvp stopped with status $sim_status, see $work_dir/sim.log"
grep 'XCHECK unknown\|XCHECK high' "$work_dir/sim.log"

unparsed=$(grep -v -e '^XCHECK unknown' -e '^XCHECK high in reset' -e '^XCHECK PASS' -e '^XCHECK FAIL' \
  -e 'warning: ce_in=1' -e '\$finish called at' "$work_dir/sim.log" | head -n 1)
[ -z "$unparsed" ] || fail "unexpected line in $work_dir/sim.log: $unparsed"
macro_warnings=$(grep -c 'warning: ce_in=1' "$work_dir/sim.log")
[ "$macro_warnings" -eq 0 ] || fail "$macro_warnings macro accesses with an unknown address or write enable"

verdict=$(grep -c '^XCHECK \(PASS\|FAIL\)' "$work_dir/sim.log")
[ "$verdict" -eq 1 ] || fail "the bench gave $verdict verdicts, see $work_dir/sim.log"
result=$(grep '^XCHECK \(PASS\|FAIL\)' "$work_dir/sim.log")
case $result in
  "XCHECK PASS "*) echo "xreset PASS ($mode): no control output unknown from the third edge of reset on, ${result#XCHECK PASS }" ;;
  *) fail "${result#XCHECK FAIL }" ;;
esac
