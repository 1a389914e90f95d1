#!/usr/bin/env python3
import re
import sys

units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"vcd_window: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: vcd_window.py INPUT.vcd SCOPE FROM_NS:TO_NS:OUTPUT.vcd[,...] SCOPE_FILE")
input_path, scope_suffix, window_text, scope_file = sys.argv[1:]
windows = []
for item in window_text.split(","):
    from_ns, to_ns, path = item.split(":", 2)
    windows.append({"from": float(from_ns), "to": float(to_ns), "path": path})

# header: keep only the variables under the scope that ends in SCOPE
header = []
scope = []
kept = set()
dut_path = None
tick_ns = None
handle = open(input_path)
for line in handle:
    text = line.strip()
    if text.startswith("$enddefinitions"):
        break
    if text.startswith("$timescale"):
        while "$end" not in text:
            text += " " + next(handle).strip()
        match = re.match(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if not match or match.group(2) not in units:
            fail(f"cannot read '{text}'")
        tick_ns = int(match.group(1)) * units[match.group(2)]
        header.append(f"$timescale {match.group(1)}{match.group(2)} $end\n")
        continue
    fields = text.split()
    if fields[:1] == ["$scope"]:
        scope.append(fields[2])
        if dut_path is None and "/".join(scope).endswith(scope_suffix):
            dut_path = "/".join(scope)
        header.append(line)
    elif fields[:1] == ["$upscope"]:
        scope.pop()
        header.append(line)
    elif fields[:1] == ["$var"]:
        path = "/".join(scope)
        if dut_path is not None and (path == dut_path or path.startswith(dut_path + "/")):
            kept.add(fields[3])
            header.append(line)
if tick_ns is None or dut_path is None or not kept:
    fail(f"{input_path} has no timescale or no variables under {scope_suffix}")

# value changes, with the state at each window's start
# A window takes the changes after its start up to and including its end, so that a clock
# contributes two edges for each of its cycles.
for window in windows:
    window["from_tick"] = round(window["from"] / tick_ns)
    window["to_tick"] = round(window["to"] / tick_ns)
values = {}
time = None
open_windows = []
pending = sorted(windows, key=lambda window: window["from_tick"])


def close_window(window):
    window["output"].write(f"#{window['to_tick']}\n")
    window["output"].close()
    open_windows.remove(window)


# value lines are copied as they stand, and the last line of each variable is its value
for line in handle:
    first = line[:1]
    if first == "#":
        new_time = int(line[1:])
        for window in [window for window in open_windows if window["to_tick"] < new_time]:
            close_window(window)
        while pending and pending[0]["from_tick"] < new_time:
            window = pending.pop(0)
            if time is None or time > window["from_tick"]:
                fail(f"the dump starts after {window['from']} ns")
            output = open(window["path"], "w")
            output.write("$date\n$end\n")
            output.writelines(header)
            output.write(f"$enddefinitions $end\n#{window['from_tick']}\n$dumpvars\n")
            output.writelines(values.values())
            output.write("$end\n")
            window["output"] = output
            open_windows.append(window)
        for window in open_windows:
            window["output"].write(line)
        time = new_time
    elif first in "01xzXZ":
        code = line[1:].rstrip()
        if code in kept:
            values[code] = line
            for window in open_windows:
                window["output"].write(line)
    elif first in "brBR":
        code = line.split()[1]
        if code in kept:
            values[code] = line
            for window in open_windows:
                window["output"].write(line)
    elif line.strip() and first != "$":
        fail(f"cannot read '{line.strip()}' in {input_path}")
handle.close()

for window in list(open_windows):
    if time >= window["to_tick"]:
        close_window(window)
if pending or open_windows:
    fail(f"the dump ends at {time * tick_ns if time is not None else 0} ns, before a window ends")
with open(scope_file, "w") as output:
    output.write(dut_path + "\n")
