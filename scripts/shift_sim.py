#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

chains_expected = 8
scan_flop = re.compile(r"SDFHx\d+_ASAP7_75t_(R|L|SL)$")
inverter = re.compile(r"INVx\w+_ASAP7_75t_(R|L|SL)$")
buffer = re.compile(r"(BUFx\w+|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$")
and_gate = re.compile(r"AND2x\w+_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser()
source_group = parser.add_mutually_exclusive_group(required=True)
source_group.add_argument("--netlist")
source_group.add_argument("--odb")
parser.add_argument("--chains", required=True)
parser.add_argument("--work", default="build/checks/shift")
arguments = parser.parse_args()


def fail(message):
    print(f"shift FAIL: {message}")
    sys.exit(1)


sys.excepthook = lambda kind, value, trace: fail(f"{kind.__name__}: {value}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + re.sub(r"\s+", "", rest)
    return re.sub(r"\s+", "", text)


project_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(project_dir)
work_dir = arguments.work
os.makedirs(work_dir, exist_ok=True)

# a database is written out as Verilog first
if arguments.odb:
    if not os.path.isfile(arguments.odb):
        fail(f"missing {arguments.odb}")
    arguments.netlist = f"{work_dir}/netlist.v"
    with open(f"{work_dir}/write_netlist.tcl", "w") as handle:
        handle.write(f"read_db {{{arguments.odb}}}\nwrite_verilog {{{arguments.netlist}}}\n")
    writer = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", f"{work_dir}/write_netlist.tcl"],
                            capture_output=True, text=True)
    if writer.returncode != 0 or not os.path.isfile(arguments.netlist):
        fail(f"openroad could not write {arguments.netlist}: {(writer.stdout + writer.stderr).strip()[-300:]}")

# cell models, and the pin directions taken from them
models = subprocess.run([sys.executable, "scripts/sim_models.py", f"{work_dir}/models"],
                        capture_output=True, text=True)
if models.returncode != 0:
    fail(models.stderr.strip())
output_pins = {}
for name, body in re.findall(r"^module\s+(\w+)\b(.*?)^endmodule", read(f"{work_dir}/models/cells.v"),
                             re.M | re.S):
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", body, re.M):
        outputs.update(pin.strip() for pin in declaration.split(","))
    output_pins[name] = outputs

# chain list: "CHAIN POSITION INSTANCE" rows, positions from scan_in to scan_out
listed = {}
for number, line in enumerate(read(arguments.chains).splitlines(), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
        fail(f"{arguments.chains}:{number}: cannot read '{line}'")
    chain, position = int(fields[0]), int(fields[1])
    flops = listed.setdefault(chain, [])
    if position != len(flops):
        fail(f"{arguments.chains}:{number}: chain {chain} position {position} follows {len(flops)} flops")
    flops.append(net_name(fields[2]))
if sorted(listed) != list(range(chains_expected)):
    fail(f"{arguments.chains} lists chains {sorted(listed)}, not 0 to {chains_expected - 1}")

# netlist: drivers of every net
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(arguments.netlist), flags=re.S)
if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
    fail(f"{arguments.netlist} must hold one flat module")
alias = {}
driver = {}
instances = {}
for statement in text.split(";"):
    statement = statement.strip()
    if not statement or re.match(r"(module|endmodule|input|output|inout|wire|supply[01])\b", statement):
        continue
    match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
    if match:
        alias[net_name(match.group(1))] = net_name(match.group(2))
        continue
    match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if not match:
        fail(f"cannot read netlist statement '{statement[:80]}'")
    cell, instance, connections = match.group(1), net_name(match.group(2)), match.group(3)
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
        pins[pin] = net_name(net)
    instances[instance] = (cell, pins)
    for pin in output_pins.get(cell, ()):
        if pins.get(pin):
            driver[pins[pin]] = (instance, pin)


def source(net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


# the port behind a net, through buffers
def buffered_port(net):
    net = source(net)
    while net in driver and buffer.match(instances[driver[net][0]][0]):
        net = source(instances[driver[net][0]][1]["A"])
    return net


# trace each chain back from its scan_out, counting inversions
traced = {}
for chain in range(chains_expected):
    net = source(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    steps = 0
    while net != f"scan_in[{chain}]":
        steps += 1
        if steps > len(instances):
            fail(f"chain {chain} loops")
        if net not in driver:
            fail(f"chain {chain}: net {net} has no driver, after {len(flops)} flops from scan_out")
        instance, pin = driver[net]
        cell, pins = instances[instance]
        if scan_flop.match(cell):
            if pins.get("SE") is None or pins.get("SI") is None:
                fail(f"chain {chain}: {instance} has no SE or SI connection")
            flops.append(instance)
            inversions += 1
            net = source(pins["SI"])
        elif inverter.match(cell):
            inversions += 1
            net = source(pins["A"])
        elif buffer.match(cell):
            net = source(pins["A"])
        elif and_gate.match(cell) and buffered_port(pins["B"]) == "test_mode":
            net = source(pins["A"])
        elif and_gate.match(cell) and buffered_port(pins["A"]) == "test_mode":
            net = source(pins["B"])
        else:
            fail(f"chain {chain}: {cell} {instance} lies on the chain")
    flops.reverse()
    traced[chain] = (flops, inversions % 2)

# the netlist must match the list, and hold no scan flop off the chains
for chain in range(chains_expected):
    flops = traced[chain][0]
    expected = listed[chain]
    if flops != expected:
        position = next((i for i, (a, b) in enumerate(zip(flops, expected)) if a != b),
                        min(len(flops), len(expected)))
        netlist_name = flops[position] if position < len(flops) else "the end"
        listed_name = expected[position] if position < len(expected) else "the end"
        fail(f"chain {chain} stage {position}: netlist has {netlist_name}, list has {listed_name}")
on_chains = {flop for flops, _ in traced.values() for flop in flops}
all_scan_flops = {name for name, (cell, _) in instances.items() if scan_flop.match(cell)}
if all_scan_flops - on_chains:
    fail(f"{len(all_scan_flops - on_chains)} scan flops are on no chain, for example "
         f"{sorted(all_scan_flops - on_chains)[0]}")

with open(f"{work_dir}/shift_chains.svh", "w") as handle:
    handle.write("// generated by scripts/shift_sim.py\n")
    for chain in range(chains_expected):
        flops, inverts = traced[chain]
        handle.write(f"chain_length[{chain}] = {len(flops)};\nchain_inverts[{chain}] = {inverts};\n")

# simulate
compile_run = subprocess.run(
    ["iverilog", "-g2012", "-s", "emt_shift_tb", "-I", work_dir, "-o", f"{work_dir}/shift.vvp",
     "tests/scan/emt_shift_tb.sv", arguments.netlist, f"{work_dir}/models/cells.v",
     f"{work_dir}/models/fakeram.v"], capture_output=True, text=True)
with open(f"{work_dir}/compile.log", "w") as handle:
    handle.write(compile_run.stdout + compile_run.stderr)
# the kit's cell models carry specify paths that Icarus skips
unexpected = [line for line in (compile_run.stdout + compile_run.stderr).splitlines()
              if "sorry: ifnone with an edge-sensitive path is not supported" not in line]
if compile_run.returncode != 0 or unexpected:
    print("\n".join(unexpected[:20]))
    fail(f"iverilog stopped with status {compile_run.returncode}, see {work_dir}/compile.log")

try:
    run = subprocess.run(["vvp", "-n", f"{work_dir}/shift.vvp"], capture_output=True, text=True,
                         timeout=3600)
except subprocess.TimeoutExpired:
    fail("vvp did not finish within an hour")
with open(f"{work_dir}/sim.log", "w") as handle:
    handle.write(run.stdout + run.stderr)
if run.returncode != 0:
    fail(f"vvp stopped with status {run.returncode}, see {work_dir}/sim.log")
verdicts = []
for line in (run.stdout + run.stderr).splitlines():
    if line.startswith("SHIFT mismatch"):
        print(line)
    elif line.startswith(("SHIFT PASS", "SHIFT FAIL")):
        verdicts.append(line)
    elif "$finish called at" not in line:
        fail(f"unexpected line in {work_dir}/sim.log: {line}")
if len(verdicts) != 1:
    fail(f"the bench gave {len(verdicts)} verdicts, see {work_dir}/sim.log")

lengths = " ".join(str(len(traced[chain][0])) for chain in range(chains_expected))
polarity = "".join("I" if traced[chain][1] else "T" for chain in range(chains_expected))
summary = f"{len(on_chains)} flops in chains of {lengths}, polarity {polarity} (I inverted, T true)"
if verdicts[0].startswith("SHIFT PASS"):
    print(f"shift PASS: {summary}, {verdicts[0][len('SHIFT PASS '):]}")
else:
    fail(f"{summary}, {verdicts[0][len('SHIFT FAIL '):]}")
