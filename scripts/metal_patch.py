#!/usr/bin/env python3
"""The metal revision's netlist difference, written as edits on spare cells
for flow/metal.tcl, and checked against the new synthesis by simulation."""
import argparse
import collections
import random
import re
import sys

import search_patch
from search_patch import SEQUENTIAL, Netlist, family, read_lef_directions, read_liberty_functions

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="netlist of the 1.3 base")
parser.add_argument("--synth", required=True, help="synthesis of the metal revision's RTL")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--edits", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

directions = read_lef_directions(arguments.lef)
functions = read_liberty_functions(arguments.liberty)
width = arguments.patterns
mask = (1 << width) - 1
lines = []


def say(text):
    print(text)
    lines.append(text)


class Design:
    """A netlist evaluated on bit-parallel patterns: input ports and register
    states are free, every other net is computed from its cell's function."""

    def __init__(self, netlist, patterns=None):
        self.netlist = netlist
        self.mask = (1 << (patterns or width)) - 1
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            sequential = family(master) in SEQUENTIAL or master not in functions
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = directions.get(master, {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                    if sequential:
                        self.registers[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def reset(self, inputs, states):
        self.values = dict(inputs)
        for net, (name, pin) in self.registers.items():
            if self.netlist.instances[name][0] in functions:
                value = states.get(name, 0)
            else:
                value = random.Random(f"{arguments.seed}:{name}/{pin}").getrandbits(width)
            self.values[net] = value if pin in ("Q", "GCLK") else ~value & self.mask

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                raise KeyError(f"net {current} has no driver and no value")
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            function, names = functions[master][pin]
            missing = [self.netlist.resolve(pins[input_pin]) for input_pin in names
                       if self.netlist.resolve(pins[input_pin]) not in self.values
                       and self.netlist.resolve(pins[input_pin]) not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            known = {}
            for input_pin in names:
                input_net = self.netlist.resolve(pins[input_pin])
                known[input_pin] = 0 if input_net == "1'b0" else self.mask if input_net == "1'b1" else self.values[input_net]
            self.values[current] = function(known) & self.mask
            stack.pop()
        return self.values[net]


def register(design, pattern):
    found = [name for name in design.netlist.instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"metal: {len(found)} registers match {pattern}")
    return found[0]


def pin_net(design, instance, pin):
    return design.netlist.resolve(design.netlist.instances[instance][1][pin])


base = Design(Netlist(arguments.base))
synth = Design(Netlist(arguments.synth))
random_source = random.Random(arguments.seed)

# patterns: every input and register random, and the register address at
# word 0 (ID) in half of them, so that the ID read is well exercised
inputs = {}
address_words = [0 if random_source.random() < 0.5 else random_source.getrandbits(14) for _ in range(width)]
for port in sorted(base.netlist.inputs):
    match = re.fullmatch(r"reg_addr\[(\d+)\]", port)
    if match and int(match.group(1)) >= 2:
        bit = int(match.group(1)) - 2
        inputs[port] = sum(((word >> bit) & 1) << index for index, word in enumerate(address_words))
    elif port in ("scan_en", "test_mode"):
        inputs[port] = 0
    else:
        inputs[port] = random_source.getrandbits(width)
states = {}
for name, (master, _) in sorted(base.netlist.instances.items()):
    if family(master) in SEQUENTIAL:
        states[name] = random_source.getrandbits(width)
base.reset(inputs, states)
synth.reset(inputs, states)
select_id = sum(1 << index for index, word in enumerate(address_words) if word == 0)

# registers that the change reaches
done_set = [register(base, rf"u_update\.done_set\[{bit}\]\$.*") for bit in range(8)]
main_set = [register(base, rf"u_update\.main_set\[{bit}\]\$.*") for bit in range(8)]
done_code = [register(base, rf"u_update\.done_code\[{bit}\]\$.*") for bit in range(4)]
read_data = [register(base, rf"u_host\.u_reg_block\.reg_rdata\[{bit}\]\$.*") for bit in range(2)]
for name in done_set + main_set + done_code + read_data:
    if directions[base.netlist.instances[name][0]].get("QN") != "OUTPUT" or "Q" in base.netlist.instances[name][1]:
        sys.exit(f"metal: {name} is not a flop with QN alone")

# the ID decode: a net equal to reg_addr[15:2] == 0 on every pattern, then
# on every address with the rest held
def cone_nets(design, roots, depth):
    seen = set()
    frontier = [design.netlist.resolve(net) for net in roots]
    for _ in range(depth):
        following = []
        for net in frontier:
            if net in seen or net not in design.driver or net in design.registers:
                continue
            seen.add(net)
            name, _ = design.driver[net]
            for pin, input_net in design.netlist.instances[name][1].items():
                if directions[design.netlist.instances[name][0]].get(pin) == "INPUT":
                    following.append(design.netlist.resolve(input_net))
        frontier = following
    return seen


def support(design, net):
    seen = set()
    found = set()
    stack = [design.netlist.resolve(net)]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.registers or current not in design.driver:
            found.add(current)
            continue
        name, _ = design.driver[current]
        master, pins = design.netlist.instances[name]
        for pin, input_net in pins.items():
            if directions[master].get(pin) == "INPUT":
                stack.append(design.netlist.resolve(input_net))
    return found


# A candidate must depend on reg_addr[15:2] alone, and is then evaluated on
# all 16,384 words.
address_ports = [f"reg_addr[{bit}]" for bit in range(2, 16)]
every_word = Design(base.netlist, 1 << 14)
every_word.reset({port: sum(((word >> bit) & 1) << word for word in range(1 << 14)) for bit, port in enumerate(address_ports)}, {})
data_nets = [pin_net(base, name, "D") for name in read_data]
decode = []
for net in sorted(cone_nets(base, data_nets, 12)):
    if base.value(net) != select_id or not support(base, net) <= set(address_ports):
        continue
    if every_word.value(net) == 1:
        decode.append(net)
if not decode:
    sys.exit("metal: no net of the base equals the ID decode")
select_net = min(decode, key=lambda net: (len(base.loads.get(net, [])), net))
say(f"ID decode: {select_net} ({len(base.loads.get(select_net, []))} loads), of {len(decode)} nets equal to reg_addr[15:2] == 0")

# The read data flops load the ID where the load net and the decode are both
# high: the load net is the one net near their D pins for which the flipped
# D matches the new synthesis on every pattern.
new_data = [synth.value(pin_net(synth, register(synth, re.escape(name)), "D")) for name in read_data]
old_data = [base.value(net) for net in data_nets]
loads = []
for net in sorted(cone_nets(base, data_nets, 4)):
    term = base.value(net) & select_id
    if term and all(old ^ term == new for old, new in zip(old_data, new_data)):
        loads.append(net)
if not loads:
    sys.exit("metal: no net of the base loads the ID into reg_rdata[1:0]")
load_net = min(loads, key=lambda net: (len(base.loads.get(net, [])), net))
say(f"read data load: {load_net} ({len(base.loads.get(load_net, []))} loads), of {len(loads)} candidates")

# edits
# spare LABEL KIND ANCHOR... places a free spare of KIND nearest the anchors,
# pin LABEL PIN NET joins one of its inputs, out LABEL NET its output, and
# move INSTANCE PIN NET moves a pin of the base.
edits = []
code_nets = [pin_net(base, name, "QN") for name in done_code]
edits += [
    f"spare full_low nor2 {done_code[0]} {done_code[1]}",
    f"pin full_low A {code_nets[0]}",
    f"pin full_low B {code_nets[1]}",
    "out full_low metal_full_low",
    f"spare full_top inv {done_code[3]}",
    f"pin full_top A {code_nets[3]}",
    "out full_top metal_full_top",
    f"spare full_high nor2 {done_code[2]} {done_code[3]}",
    f"pin full_high A {code_nets[2]}",
    "pin full_high B metal_full_top",
    "out full_high metal_full_high",
    f"spare full_n nand2 {' '.join(done_code)}",
    "pin full_n A metal_full_low",
    "pin full_n B metal_full_high",
    "out full_n metal_full_n",
]
moved = []
for bit in range(8):
    # The new term goes on the one net of the register's buffer tree that
    # feeds the completion side, so that hold buffers stay on that side. The
    # register's own hold path and the scan chain keep the registered value.
    own = set(base.driver[net][0] for net in cone_nets(base, [pin_net(base, done_set[bit], "D")], 64) if net in base.driver)
    # Buffers and inverters after the register are followed, with the
    # polarity of each net (1 where it carries done_set, 0 where its inverse).
    tree = {pin_net(base, done_set[bit], "QN"): 0}
    chain = set()
    pending = list(tree)
    while pending:
        net = pending.pop()
        for name, pin in base.loads.get(net, []):
            master, pins = base.netlist.instances[name]
            kind = family(master)
            if kind in search_patch.BUFFERS or kind == "INV":
                chain.add(name)
                output = base.netlist.resolve(pins["Y"])
                tree[output] = tree[net] ^ (kind == "INV")
                pending.append(output)
    feeding = {}
    for net in tree:
        for name, pin in base.loads.get(net, []):
            if pin != "SI" and name not in own and name not in chain:
                feeding.setdefault(net, []).append((name, pin))
    if len(feeding) != 1:
        sys.exit(f"metal: done_set[{bit}] reaches the completion side from {len(feeding)} nets")
    old_net, foreign = next(iter(feeding.items()))
    if tree[old_net] == 0:
        # inverse of done_set: (~full | ~main_set) & ~done_set
        edits += [
            f"spare set_{bit} oa21 {done_set[bit]} {main_set[bit]}",
            f"pin set_{bit} A1 metal_full_n",
            f"pin set_{bit} A2 {pin_net(base, main_set[bit], 'QN')}",
            f"pin set_{bit} B {old_net}",
            f"out set_{bit} metal_set_{bit}",
        ]
    else:
        # done_set itself, from an inverter: ~((~full | ~main_set) & ~done_set)
        name, _ = base.driver[old_net]
        inverse = base.netlist.resolve(base.netlist.instances[name][1]["A"])
        if family(base.netlist.instances[name][0]) != "INV":
            sys.exit(f"metal: done_set[{bit}] reaches the completion side through {name}, not an inverter")
        edits += [
            f"spare set_{bit} oai21 {done_set[bit]} {main_set[bit]}",
            f"pin set_{bit} A1 metal_full_n",
            f"pin set_{bit} A2 {pin_net(base, main_set[bit], 'QN')}",
            f"pin set_{bit} B {inverse}",
            f"out set_{bit} metal_set_{bit}",
        ]
    for name, pin in sorted(foreign):
        edits.append(f"move {name} {pin} metal_set_{bit}")
        moved.append((name, pin, old_net, f"metal_set_{bit}"))
edits += [
    f"spare id_n nand2 {' '.join(read_data)}",
    f"pin id_n A {load_net}",
    f"pin id_n B {select_net}",
    "out id_n metal_id_n",
    f"spare id inv {' '.join(read_data)}",
    "pin id A metal_id_n",
    "out id metal_id",
]
for bit in range(2):
    edits += [
        f"spare read_{bit} xor2 {read_data[bit]}",
        f"pin read_{bit} A {data_nets[bit]}",
        "pin read_{0} B metal_id".format(bit),
        f"out read_{bit} metal_read_{bit}",
        f"move {read_data[bit]} D metal_read_{bit}",
    ]
    moved.append((read_data[bit], "D", data_nets[bit], f"metal_read_{bit}"))

# reply_served: after a core reset the reply stays not served until the core
# takes a request, so the D pin gets old D & (served | take). The take is
# the one net near the bridge's registers, of either polarity, with which
# that term matches the new synthesis on every pattern.
reply = register(base, r"u_host\.u_bridge_core\.reply_served\$.*")
reply_d = pin_net(base, reply, "D")
reply_qn = pin_net(base, reply, "QN")
new_reply = synth.value(pin_net(synth, register(synth, re.escape(reply)), "D"))
old_reply = base.value(reply_d)
served = ~base.value(reply_qn) & mask
bridge = [register(base, rf"u_host\.u_bridge_core\.{name}\$.*") for name in ("stat_pending", "running", "request_ack")]
takes = []
for net in sorted(cone_nets(base, [pin_net(base, name, "D") for name in bridge], 6)):
    value = base.value(net)
    if old_reply & (served | value) & mask == new_reply:
        takes.append((len(base.loads.get(net, [])), 0, net))
    if old_reply & (served | ~value) & mask == new_reply:
        takes.append((len(base.loads.get(net, [])), 1, net))
if not takes:
    sys.exit("metal: no net of the base gives the take of reply_served")
_, inverted, take_net = min(takes)
say(f"take: {take_net} ({'inverse' if inverted else 'true'} polarity, {len(base.loads.get(take_net, []))} loads), of {len(takes)} candidates")
if inverted:
    not_take = take_net
else:
    edits += [
        f"spare reply_take inv {reply}",
        f"pin reply_take A {take_net}",
        "out reply_take metal_reply_not_take",
    ]
    not_take = "metal_reply_not_take"
edits += [
    f"spare reply_keep nand2 {reply}",
    f"pin reply_keep A {reply_qn}",
    f"pin reply_keep B {not_take}",
    "out reply_keep metal_reply_keep",
    f"spare reply_load oa21 {reply}",
    "pin reply_load A1 metal_reply_keep",
    f"pin reply_load B {reply_d}",
    "out reply_load metal_reply_load",
    f"move {reply} D metal_reply_load",
]
moved.append((reply, "D", reply_d, "metal_reply_load"))

# the edited base against the new synthesis
# Each new cell is evaluated in order, then every register's D pin and every
# output port is compared on all patterns.
cell_functions = {
    "nor2": lambda a: ~(a["A"] | a["B"]),
    "nand2": lambda a: ~(a["A"] & a["B"]),
    "inv": lambda a: ~a["A"],
    "oa21": lambda a: (a["A1"] | a["A2"]) & a["B"],
    "oai21": lambda a: ~((a["A1"] | a["A2"]) & a["B"]),
    "xor2": lambda a: a["A"] ^ a["B"],
}
kinds = {}
connections = {}
outputs = {}
for edit in edits:
    words = edit.split()
    if words[0] == "spare":
        kinds[words[1]] = words[2]
        connections[words[1]] = {}
    elif words[0] == "pin":
        connections[words[1]][words[2]] = words[3]
    elif words[0] == "out":
        outputs[words[1]] = words[2]
# with the moves applied, nets are evaluated again from the moved pins on
moved_pins = {(name, pin): new_net for name, pin, _, new_net in moved}
for (name, pin), new_net in moved_pins.items():
    base.netlist.instances[name][1][pin] = new_net
patched_design = Design(base.netlist)
patched_design.reset(inputs, states)
for label in kinds:
    # inputs that no edit joined stay on the tie net
    known = collections.defaultdict(int)
    known.update({pin: patched_design.value(net) if net not in patched_design.values and not net.startswith("metal_")
                  else patched_design.values[net] for pin, net in connections[label].items()})
    patched_design.values[outputs[label]] = cell_functions[kinds[label]](known) & mask

checked = 0
differ = []
for name, (master, pins) in sorted(patched_design.netlist.instances.items()):
    if family(master) not in SEQUENTIAL or family(master) == "ICG" or "D" not in pins:
        continue
    if name not in synth.netlist.instances:
        differ.append(f"{name} (not in the synthesis)")
        continue
    checked += 1
    if patched_design.value(pins["D"]) != synth.value(synth.netlist.instances[name][1]["D"]):
        differ.append(name)
for port in sorted(patched_design.netlist.outputs):
    if port.startswith("scan_out"):
        continue
    checked += 1
    if patched_design.value(port) != synth.value(port):
        differ.append(port)
say(f"registers and outputs compared on {width} patterns: {checked}, differing: {len(differ)}")
for name in differ[:20]:
    say(f"  differs: {name}")
say(f"spares used: {len(kinds)} ({', '.join(f'{kind} {list(kinds.values()).count(kind)}' for kind in sorted(set(kinds.values())))})")
say(f"pins moved: {len(moved)}")
for name, pin, old_net, new_net in moved:
    say(f"  {name}/{pin}: {old_net} -> {new_net}")

with open(arguments.edits, "w") as handle:
    handle.write("\n".join(edits) + "\n")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
if differ:
    sys.exit("metal: the edited base differs from the new synthesis")
