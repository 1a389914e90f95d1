#!/usr/bin/env python3
"""Closest approach of core_clk and reg_clk edges in a recorded workload.

usage: clock_spacing.py RECORD_FILE MIN_PS

The record is the one that tests/power/emt_power_record.sv writes. Its input lines are
"0 TIME_PS CORE_CLK REG_CLK ..."; output lines start with 1 or 2 and are skipped. Any edge of
one clock counts against any edge of the other. The check fails when two edges lie less than
MIN_PS apart, and on any line it cannot read.
"""
import bisect
import sys


def fail(message):
    print(f"clock spacing FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: clock_spacing.py RECORD_FILE MIN_PS")
record_path = sys.argv[1]
try:
    min_ps = int(sys.argv[2])
except ValueError:
    fail(f"MIN_PS is not a whole number: {sys.argv[2]}")

edges = {"core_clk": [], "reg_clk": []}
last = {"core_clk": None, "reg_clk": None}
try:
    handle = open(record_path)
except OSError as error:
    fail(f"cannot open {record_path}: {error}")
with handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) < 2 or fields[0] not in ("0", "1", "2") or not fields[1].isdigit():
            fail(f"cannot read line {number} of {record_path}")
        if fields[0] != "0":
            continue
        if len(fields) != 16 or fields[2] not in ("0", "1") or fields[3] not in ("0", "1"):
            fail(f"cannot read line {number} of {record_path}")
        time_ps = int(fields[1])
        for name, value in (("core_clk", fields[2]), ("reg_clk", fields[3])):
            if last[name] is not None and value != last[name]:
                edges[name].append(time_ps)
            last[name] = value

for name, times in edges.items():
    if len(times) < 2:
        fail(f"{record_path} has fewer than two edges of {name}")

core = edges["core_clk"]
closest = None
for time_ps in edges["reg_clk"]:
    index = bisect.bisect_left(core, time_ps)
    for neighbour in core[max(index - 1, 0):index + 1]:
        distance = abs(neighbour - time_ps)
        if closest is None or distance < closest[0]:
            closest = (distance, time_ps, neighbour)

distance, reg_time, core_time = closest
summary = (f"closest edges {distance} ps apart (reg_clk at {reg_time} ps, core_clk at {core_time} ps) "
           f"over {len(core)} core_clk and {len(edges['reg_clk'])} reg_clk edges, limit {min_ps} ps")
if distance < min_ps:
    fail(summary)
print(f"clock spacing PASS: {summary}")
