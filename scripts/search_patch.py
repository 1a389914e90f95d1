#!/usr/bin/env python3
import argparse
import collections
import itertools
import random
import re
import sys

sys.setrecursionlimit(100000)

# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01xXzZ]+|\[\s*\d+\s*\]|\d+|[(),;.=:{}\[\]]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.widths = {}
        stream = list(tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def net_reference():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(net_bits())
                    if take() == "}":
                        return bits
            if re.match(r"\d+'[bB]", token):
                return "1'b" + token[-1]
            name = plain(token)
            if position < len(stream) and stream[position].startswith("["):
                name += "[" + take().strip("[] ") + "]"
            return name

        def net_bits():
            if stream[position] == "{":
                return net_reference()
            name = net_reference()
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(stream):
            token = take()
            if token in ("input", "output", "wire", "inout"):
                width = None
                if stream[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                names = []
                while True:
                    names.append(plain(take()))
                    separator = take()
                    if separator == ";":
                        break
                if width:
                    for name in names:
                        self.widths[name] = width
                if token in ("input", "output"):
                    target = self.inputs if token == "input" else self.outputs
                    for name in names:
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                target.add(f"{name}[{bit}]")
                        else:
                            target.add(name)
            elif token == "assign":
                left = net_bits()
                take()
                right = net_bits()
                take()
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token in ("module", "endmodule"):
                if token == "module":
                    while take() != ";":
                        pass
            elif token == ";":
                continue
            else:
                master = token
                name = plain(take())
                if take() != "(":
                    raise ValueError(f"{path}: unexpected text near instance {name}")
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise ValueError(f"{path}: unexpected {token} in instance {name}")
                    pin = take()
                    take()
                    if stream[position] == ")":
                        take()
                        continue
                    bits = net_bits()
                    if take() != ")":
                        raise ValueError(f"{path}: unexpected text in a connection of {name}")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if take() != ";":
                    raise ValueError(f"{path}: missing ; after {name}")
                self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


# cell classes

def family(master):
    stem = master.split("_ASAP7")[0]
    return re.sub(r"x(p\d+|\d+(p\d+)?)[A-Za-z]*$", "", stem)


BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
TIES = {"TIEHI": "1'b1", "TIELO": "1'b0"}
SEQUENTIAL = {"DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ", "SDFH", "SDFL", "ICG", "DHL", "DLL", "ASYNC_DFFH"}
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR|MAJI?)\d*$")


class Graph:
    """Nets of one netlist with a structural key for each, in which sizes,
    threshold voltages, buffers, inverter pairs and swaps of like pins do
    not count."""

    def __init__(self, netlist, directions, leaf_masters):
        self.netlist = netlist
        self.directions = directions
        self.leaf_masters = leaf_masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                raise ValueError(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = directions[master].get(pin)
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        self.memo = {}

    def is_leaf(self, master):
        return master in self.leaf_masters or family(master) in SEQUENTIAL

    def key(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            value = ("const", net)
        elif net not in self.driver:
            if net in self.netlist.inputs:
                value = ("port", net)
            else:
                value = ("floating", net)
        else:
            name, pin = self.driver[net]
            master, pins = self.netlist.instances[name]
            kind = family(master)
            if self.is_leaf(master):
                value = ("leaf", name, pin)
            elif kind in TIES:
                value = ("const", TIES[kind])
            elif kind in BUFFERS:
                value = self.key(pins["A"])
            else:
                inputs = {p: n for p, n in pins.items() if self.directions[master].get(p) == "INPUT"}
                if kind == "INV":
                    inner = self.netlist.resolve(inputs["A"])
                    if inner in self.driver:
                        inner_name, _ = self.driver[inner]
                        inner_master, inner_pins = self.netlist.instances[inner_name]
                        if family(inner_master) == "INV":
                            value = self.key(inner_pins["A"])
                            self.memo[net] = value
                            return value
                groups = collections.defaultdict(list)
                for pin_name, input_net in inputs.items():
                    letter = pin_name.rstrip("0123456789")
                    if SYMMETRIC.match(kind) and len(pin_name) == 1:
                        letter = "*"
                    groups[letter].append(self.key(input_net))
                value = hash((kind, pin, tuple(sorted((letter, tuple(sorted(keys, key=repr))) for letter, keys in groups.items()))))
        self.memo[net] = value
        return value


class Miter:
    """A BLIF miter of the cones of two netlists, an XOR for each pair of
    endpoint nets, swept by ABC: each output that its SAT sweeping proves
    constant is an equal pair."""

    def __init__(self, functions):
        self.functions = functions
        self.tables = {}

    def table(self, master, pin):
        if (master, pin) not in self.tables:
            function, inputs = self.functions[master][pin]
            rows = []
            for code in range(1 << len(inputs)):
                values = {name: (code >> index) & 1 for index, name in enumerate(inputs)}
                if function(values) & 1:
                    rows.append("".join(str(values[name]) for name in inputs) + " 1")
            self.tables[(master, pin)] = (inputs, rows)
        return self.tables[(master, pin)]

    def cones(self, graph, nets, prefix, leaves, lines, substitutions=None, other=None):
        """Emits the cones and returns the signal of each net. A net named in
        substitutions is replaced by the cone of its partner in the other netlist."""
        names = {}
        outputs = []
        for net in nets:
            outputs.append(self.signal(graph, graph.netlist.resolve(net), prefix, leaves, lines, names,
                                       substitutions or {}, other))
        return outputs

    def signal(self, graph, net, prefix, leaves, lines, names, substitutions, other):
        stack = [(graph, net, prefix)]
        result = None
        while stack:
            current_graph, current, current_prefix = stack[-1]
            tag = (current_prefix, current)
            if tag in names:
                stack.pop()
                continue
            if current_graph is not other and current in substitutions:
                partner = other.netlist.resolve(substitutions[current])
                if ("S", partner) not in names:
                    stack.append((other, partner, "S"))
                    continue
                names[tag] = names[("S", partner)]
                stack.pop()
                continue
            key = current_graph.key(current)
            if isinstance(key, tuple):
                if key[0] == "const":
                    signal = f"{current_prefix}c{len(names)}"
                    lines.append(f".names {signal}" + ("\n1" if key[1].endswith("1") else ""))
                elif key[0] == "floating":
                    sys.exit(f"{current} has no driver")
                else:
                    signal = leaves.setdefault(key, f"L{len(leaves)}")
                names[tag] = signal
                stack.pop()
                continue
            name, pin = current_graph.driver[current]
            master, pins = current_graph.netlist.instances[name]
            inputs, rows = self.table(master, pin)
            pending = [current_graph.netlist.resolve(pins[p]) for p in inputs
                       if (current_prefix, current_graph.netlist.resolve(pins[p])) not in names]
            if pending:
                stack.extend((current_graph, p, current_prefix) for p in pending)
                continue
            signal = f"{current_prefix}{len(names)}"
            ins = [names[(current_prefix, current_graph.netlist.resolve(pins[p]))] for p in inputs]
            lines.append(f".names {' '.join(ins)} {signal}\n" + "\n".join(rows) if rows else f".names {signal}")
            names[tag] = signal
            stack.pop()
        return names[(prefix, net)]

    def differ(self, old, old_nets, new, new_nets, work, abc, substitutions=None, condition=None, inside=True,
               inverted=()):
        """Indices of the pairs whose functions ABC could not prove equal.
        With a condition, pairs are compared only where it holds (inside)
        or only where it fails; an inverted pair is proved complementary."""
        import os
        import subprocess
        os.makedirs(work, exist_ok=True)
        leaves = {}
        lines = []
        old_signals = self.cones(old, old_nets, "G", leaves, lines, substitutions, new)
        new_signals = self.cones(new, new_nets, "N", leaves, lines)
        care = ""
        if condition:
            literals = [leaves.setdefault(key, f"L{len(leaves)}") for key, _ in condition.literals]
            lines.append(f".names {' '.join(literals)} C\n" + "".join(str(value) for _, value in condition.literals) + " 1")
            care = "1" if inside else "0"
        for index, (a, b) in enumerate(zip(old_signals, new_signals)):
            rows = ["00", "11"] if index in inverted else ["10", "01"]
            if care:
                lines.append(f".names {a} {b} C D{index}\n" + "\n".join(f"{row}{care} 1" for row in rows))
            else:
                lines.append(f".names {a} {b} D{index}\n" + "\n".join(f"{row} 1" for row in rows))
        with open(f"{work}/miter.blif", "w") as out:
            out.write(".model miter\n.inputs " + " ".join(sorted(set(leaves.values()))) + "\n")
            out.write(".outputs " + " ".join(f"D{i}" for i in range(len(old_nets))) + "\n")
            out.write("\n".join(lines) + "\n.end\n")
        with open(f"{work}/sweep.abc", "w") as out:
            out.write(f"read_blif {work}/miter.blif\nstrash\nfraig -C 100000\nprint_stats\n"
                      f"write_aiger -s {work}/swept.aig\n")
        if os.path.exists(f"{work}/swept.aig"):
            os.remove(f"{work}/swept.aig")
        result = subprocess.run([abc, "-f", f"{work}/sweep.abc"], capture_output=True, text=True)
        with open(f"{work}/sweep.log", "w") as out:
            out.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(f"{work}/swept.aig"):
            sys.exit(f"ABC could not sweep the miter, see {work}/sweep.log")
        with open(f"{work}/swept.aig", "rb") as handle:
            header = handle.readline().split()
            if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(old_nets):
                sys.exit(f"{work}/swept.aig: unexpected header {header}")
            literals = [int(handle.readline()) for _ in range(len(old_nets))]
            symbols = handle.read().split(b"\n")
        order = {}
        for line in symbols:
            if line.startswith(b"o"):
                position, name = line[1:].split(b" ", 1)
                order[int(position)] = int(name[1:])
        if sorted(order.values()) != list(range(len(old_nets))):
            sys.exit(f"{work}/swept.aig does not name every output")
        return {order[index] for index, literal in enumerate(literals) if literal != 0}


class Condition:
    """A decode of registers or input ports, written NAME=VALUE or
    NAME[HIGH:LOW]=VALUE, as literals on the leaves of both netlists."""

    def __init__(self, text, graphs):
        match = re.fullmatch(r"([^=\[\]]+)(?:\[(\d+):(\d+)\])?=(\w+)", text)
        if not match:
            sys.exit(f"condition {text}: expected NAME=VALUE or NAME[HIGH:LOW]=VALUE")
        self.text = text
        base, high, low, value = match.groups()
        value = int(value, 0)
        resolved = [self.resolve(graph, base, high, low, value) for graph in graphs]
        if any(literals != resolved[0] for literals in resolved):
            sys.exit(f"condition {text}: the netlists name its bits differently")
        self.literals = resolved[0]
        self.forced = dict(self.literals)

    @staticmethod
    def resolve(graph, base, high, low, value):
        netlist = graph.netlist

        def bit_key(name):
            if name in netlist.inputs:
                return ("port", name)
            for instance, (master, pins) in netlist.instances.items():
                if (instance == name or instance.startswith(name + "$")) and graph.is_leaf(master):
                    outputs = [pin for pin in pins if graph.directions[master].get(pin) == "OUTPUT"]
                    if len(outputs) == 1:
                        return ("leaf", instance, outputs[0])
            return None

        if high is not None:
            bits = list(range(int(low), int(high) + 1))
        else:
            bits = sorted({int(m.group(1)) for name in list(netlist.inputs) + list(netlist.instances)
                           for m in [re.match(re.escape(base) + r"\[(\d+)\](\$|$)", name)] if m})
        literals = []
        for position, bit in enumerate(bits or [None]):
            key = bit_key(base if bit is None else f"{base}[{bit}]")
            if key is None:
                sys.exit(f"condition on {base}: no register or input port for bit {bit}")
            level = (value >> position) & 1
            literals.append((key, level ^ (key[0] == "leaf" and key[2] == "QN")))
        if value >> max(len(bits), 1):
            sys.exit(f"condition on {base}: {value} does not fit {len(bits)} bits")
        return literals


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python callables on
    integers whose bits are simulation patterns."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
                    body = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v['{m.group(0)}']", expression)
                    functions.setdefault(cell, {})[pin] = (eval(f"lambda v: {body}"), names)
    return functions


def mapping_libraries(paths, vt, dont_use, work):
    """Combinational views of one threshold voltage, without the cells that
    the flow does not use, for ABC to map with."""
    import fnmatch
    import gzip
    import os
    os.makedirs(work, exist_ok=True)
    written = []
    for path in paths:
        if f"_{vt}_" not in os.path.basename(path):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        kept = []
        depth = 0
        skipping = False
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if depth == 1 and match:
                    skipping = any(fnmatch.fnmatch(match.group(1), pattern) for pattern in dont_use)
                if not skipping or depth == 0:
                    kept.append(line)
                depth += line.count("{") - line.count("}")
                if depth == 1 and skipping and "}" in line:
                    skipping = False
        target = f"{work}/{os.path.basename(path).removesuffix('.gz')}"
        with open(target, "w") as out:
            out.writelines(kept)
        written.append(target)
    if not written:
        sys.exit(f"no {vt} views among the liberty files")
    return written


def popcount(value):
    return bin(value).count("1")


class Patch:
    """Finds the frozen netlist's nets that, driven by a net of the new
    synthesis, set every changed endpoint right, and builds those nets from
    new cells and reused nets. Where every endpoint behind such a net
    changed only under one condition, the net is instead driven by
    condition ? cofactor : old net, with the cofactor mapped anew by ABC on
    frozen nets. Random simulation proposes; the proof that follows decides."""

    def __init__(self, old, new, changed, functions, prefix, max_cells, miter, work, abc, banned=(),
                 covered=None, map_libraries=(), cell_vt="L", patterns=4096, seed="search"):
        self.covered = covered or {}
        self.cell_vt = cell_vt
        self.map_libraries = map_libraries
        self.accepted = []
        self.keyed = []
        self.net_count = 0
        self.cofactors = {}
        self.constants = {}
        self.levels = {}
        self.miter = miter
        self.work = work
        self.abc = abc
        self.banned = set(banned)
        self.reused = set()
        self.proofs = 0
        self.old = old
        self.new = new
        self.changed = changed
        self.bit = {endpoint: 1 << index for index, endpoint in enumerate(changed)}
        self.functions = functions
        self.prefix = prefix
        self.max_cells = max_cells
        self.width = patterns
        self.full = (1 << patterns) - 1
        self.seed = seed
        self.leaf_values = {}
        self.old_memo = {}
        self.new_memo = {}
        self.cells = []
        self.moves = []
        self.built = {}
        self.dirty = set()
        self.fixed = 0
        self.substitutions = []

        # An input port that the frozen netlist buffers is read only through its buffer.
        self.port_buffers = {}
        for net in sorted(old.netlist.inputs):
            for name, pin in sorted(old.loads.get(net, ())):
                master, pins = old.netlist.instances[name]
                if family(master) in BUFFERS:
                    self.port_buffers[net] = old.netlist.resolve(pins["Y"])
                    break

        # reusable nets of the frozen netlist by signature and by structure, a driver's own net first
        self.by_signature = collections.defaultdict(list)
        self.by_structure = collections.defaultdict(list)
        for net in sorted(old.driver):
            name, _ = old.driver[net]
            buffered = family(old.netlist.instances[name][0]) in BUFFERS
            self.by_signature[self.signature(old, net)].append((buffered, net))
            key = old.key(net)
            if not isinstance(key, tuple):
                self.by_structure[key].append((buffered, net))
        for net in sorted(old.netlist.inputs):
            if net not in self.port_buffers:
                self.by_signature[self.signature(old, net)].append((False, net))
        for table in (self.by_signature, self.by_structure):
            for nets in table.values():
                nets.sort()
        self.targets = {endpoint: self.signature(new, new.netlist.instances[endpoint[0]][1][endpoint[1]])
                        for endpoint in changed}
        self.old_fanout = {}
        self.new_fanout = {}

    def leaf_value(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random.Random(f"{self.seed}:{key!r}").getrandbits(self.width)
        return self.leaf_values[key]

    def signature(self, graph, net, memo=None, overrides=None, forced=None):
        memo = self.old_memo if memo is None and graph is self.old else self.new_memo if memo is None else memo
        net = graph.netlist.resolve(net)
        if overrides and net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        key = graph.key(net)
        if isinstance(key, tuple):
            if key[0] == "const":
                value = self.full if key[1].endswith("1") else 0
            elif key[0] == "floating":
                sys.exit(f"{net} has no driver")
            elif forced and key in forced:
                value = self.full if forced[key] else 0
            else:
                value = self.leaf_value(key)
        else:
            name, pin = graph.driver[net]
            master, pins = graph.netlist.instances[name]
            function, inputs = self.functions[master][pin]
            value = function({p: self.signature(graph, pins[p], memo, overrides, forced) for p in inputs}) & self.full
        memo[net] = value
        return value

    def fanout(self, graph, net, table):
        """Changed endpoints that the net reaches, as a mask, and whether it
        reaches anything else."""
        net = graph.netlist.resolve(net)
        if net in table:
            return table[net]
        table[net] = (0, True)
        mask, other = 0, net in graph.netlist.outputs
        for name, pin in graph.loads.get(net, ()):
            master, pins = graph.netlist.instances[name]
            if graph.is_leaf(master):
                if (name, pin) in self.bit:
                    mask |= self.bit[(name, pin)]
                else:
                    other = True
                continue
            for out_pin, out_net in pins.items():
                if graph.directions[master].get(out_pin) == "OUTPUT":
                    out_mask, out_other = self.fanout(graph, out_net, table)
                    mask |= out_mask
                    other = other or out_other
        table[net] = (mask, other)
        return table[net]

    def cone(self, graph, nets):
        seen = set()
        stack = [graph.netlist.resolve(net) for net in nets]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if isinstance(graph.key(net), tuple):
                continue
            name, _ = graph.driver[net]
            master, pins = graph.netlist.instances[name]
            for pin, pin_net in pins.items():
                if graph.directions[master].get(pin) == "INPUT":
                    stack.append(graph.netlist.resolve(pin_net))
        return seen

    def downstream(self, net):
        seen = set()
        stack = [self.old.netlist.resolve(net)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _ in self.old.loads.get(net, ()):
                master, pins = self.old.netlist.instances[name]
                if self.old.is_leaf(master):
                    continue
                for pin, out_net in pins.items():
                    if self.old.directions[master].get(pin) == "OUTPUT":
                        stack.append(self.old.netlist.resolve(out_net))
        return seen

    def reusable(self, net, excluded):
        value = self.signature(self.new, net)
        structural = self.new.key(net)
        best = None
        for _, candidate in self.by_signature.get(value, ()):
            if candidate in excluded or (net, candidate) in self.banned:
                continue
            if self.old.key(candidate) == structural:
                return candidate
            if best is None and 0 < popcount(value) < self.width:
                best = candidate
        return best

    def cost(self, net, excluded, seen=None):
        seen = set() if seen is None else seen
        net = self.new.netlist.resolve(net)
        if net in seen or net in self.built or self.reusable(net, excluded):
            return 0
        seen.add(net)
        if isinstance(self.new.key(net), tuple):
            return 0 if self.new.key(net)[0] == "const" else 10 ** 6
        name, _ = self.new.driver[net]
        master, pins = self.new.netlist.instances[name]
        return 1 + sum(self.cost(pin_net, excluded, seen) for pin, pin_net in pins.items()
                       if self.new.directions[master].get(pin) == "INPUT")

    def build(self, net, excluded):
        net = self.new.netlist.resolve(net)
        if net in self.built:
            return self.built[net]
        reused = self.reusable(net, excluded)
        if reused:
            self.reused.add((net, reused))
            return reused
        key = self.new.key(net)
        if isinstance(key, tuple):
            sys.exit(f"{net} of the new netlist is a leaf or constant with no match")
        name, out_pin = self.new.driver[net]
        master, pins = self.new.netlist.instances[name]
        new_net = self.new_net()
        self.built[net] = new_net
        connections = {pin: self.build(pin_net, excluded) for pin, pin_net in sorted(pins.items())
                       if self.new.directions[master].get(pin) == "INPUT"}
        connections[out_pin] = new_net
        self.cells.append((f"{self.prefix}_cell{len(self.cells)}", master, connections, f"synthesis {name}"))
        if len(self.cells) > self.max_cells:
            sys.exit(f"the patch passed {self.max_cells} cells")
        return new_net

    def endpoints_right(self, mask, overrides, stale):
        memo = {net: value for net, value in self.old_memo.items() if net not in stale}
        for endpoint, bit in self.bit.items():
            if mask & bit:
                name, pin = endpoint
                net = self.old.netlist.instances[name][1][pin]
                if self.signature(self.old, net, memo, overrides) != self.targets[endpoint]:
                    return False
        return True

    def substitute(self):
        all_mask = (1 << len(self.changed)) - 1
        old_region = self.cone(self.old, [self.old.netlist.instances[n][1][p] for n, p in self.changed])
        new_region = self.cone(self.new, [self.new.netlist.instances[n][1][p] for n, p in self.changed])
        by_mask = collections.defaultdict(list)
        for net in sorted(new_region):
            if isinstance(self.new.key(net), tuple) or self.reusable(net, set()):
                continue
            mask, _ = self.fanout(self.new, net, self.new_fanout)
            if mask:
                by_mask[mask].append(net)
        pairs = []
        for net in sorted(old_region):
            if isinstance(self.old.key(net), tuple):
                continue
            mask, other = self.fanout(self.old, net, self.old_fanout)
            if not mask or other or mask not in by_mask:
                continue
            name, _ = self.old.driver[net]
            buffered = family(self.old.netlist.instances[name][0]) in BUFFERS
            for candidate in by_mask[mask]:
                pairs.append((-popcount(mask), buffered, net, candidate))
        pairs.sort()
        self.pairs_tried = 0
        overrides = {}
        for _, _, net, candidate in pairs:
            mask, _ = self.old_fanout[net]
            if not mask & ~self.fixed:
                continue
            stale = self.downstream(net)
            if stale & set(overrides):
                continue
            excluded = self.dirty | stale
            if self.cost(candidate, excluded) >= 10 ** 6:
                continue
            self.pairs_tried += 1
            trial = dict(overrides)
            trial[net] = self.signature(self.new, candidate)
            if not self.endpoints_right(mask, trial, stale | self.dirty):
                continue
            endpoints = [endpoint for endpoint, bit in self.bit.items() if mask & bit]
            proposed = {entry[0]: entry[1] for entry in self.accepted}
            proposed[net] = candidate
            self.proofs += 1
            if self.miter.differ(self.old, [self.old.netlist.instances[n][1][p] for n, p in endpoints],
                                 self.new, [self.new.netlist.instances[n][1][p] for n, p in endpoints],
                                 f"{self.work}/substitution", self.abc, proposed):
                continue
            overrides = trial
            self.dirty |= stale
            self.fixed |= mask
            loads = sorted(self.old.loads.get(net, ()))
            self.accepted.append((net, candidate, mask, excluded, loads))
            if self.fixed == all_mask:
                break

    def rebuild_rest(self):
        self.rebuilt = []
        for endpoint, bit in self.bit.items():
            if self.fixed & bit:
                continue
            name, pin = endpoint
            old_net = self.old.netlist.resolve(self.old.netlist.instances[name][1][pin])
            candidate = self.new.netlist.resolve(self.new.netlist.instances[name][1][pin])
            self.accepted.append((old_net, candidate, bit, set(self.dirty), [endpoint]))
            self.rebuilt.append(endpoint)

    def realize(self):
        """Builds every accepted net: keyed where its endpoints share a proved
        condition and the keyed form proves, from copied cones otherwise."""
        groups = collections.defaultdict(list)
        plain = []
        for entry in self.accepted:
            conditions = {self.covered.get(endpoint) for endpoint, bit in self.bit.items() if entry[2] & bit}
            if len(conditions) == 1 and None not in conditions:
                groups[conditions.pop()].append(entry)
            else:
                plain.append(entry)
        for condition, entries in groups.items():
            plain += self.realize_keyed(condition, entries)
        for net, candidate, mask, excluded, loads in plain:
            new_net = self.build(candidate, excluded)
            self.substitutions.append((net, candidate, new_net, None))
            for name, pin in loads:
                self.moves.append((name, pin, net, new_net))

    def realize_keyed(self, condition, entries):
        """Keyed nets of one condition, proved on the patched netlist; returns
        the entries whose keyed form failed."""
        excluded = set(self.dirty)
        for entry in entries:
            excluded |= entry[3]
        failed = []
        while entries:
            outputs, cells = self.keyed_cells(condition, [(net, candidate) for net, candidate, *_ in entries], excluded)
            moves = [(name, pin, net, outputs[net]) for net, _, _, _, loads in entries for name, pin in loads]
            trial = apply_patch(self.old.netlist, self.moves + moves, self.cells + cells, [])
            graph = Graph(trial, self.old.directions, self.old.leaf_masters)
            endpoints = [endpoint for endpoint, bit in self.bit.items() if any(entry[2] & bit for entry in entries)]
            self.proofs += 1
            wrong = self.miter.differ(graph, [trial.instances[n][1][p] for n, p in endpoints],
                                      self.new, [self.new.netlist.instances[n][1][p] for n, p in endpoints],
                                      f"{self.work}/keyed", self.abc)
            wrong = {endpoints[index] for index in wrong}
            refuted = [entry for entry in entries if any(entry[2] & self.bit[endpoint] for endpoint in wrong)]
            if not refuted:
                self.cells += cells
                self.moves += moves
                for net, candidate, mask, _, _ in entries:
                    self.substitutions.append((net, candidate, outputs[net], condition))
                    self.keyed.append((condition, outputs[net], [e for e, bit in self.bit.items() if mask & bit]))
                break
            failed += refuted
            entries = [entry for entry in entries if entry not in refuted]
        return failed

    def new_net(self):
        self.net_count += 1
        return f"{self.prefix}_net{self.net_count - 1}"

    def frozen_leaf(self, key):
        if key[0] == "port":
            return self.port_buffers.get(key[1], key[1])
        _, name, pin = key
        return self.old.netlist.resolve(self.old.netlist.instances[name][1][pin])

    def cofactor_tables(self, condition):
        """Signatures of both netlists with the condition forced, and the
        frozen nets by their signature."""
        if condition.text not in self.cofactors:
            old_memo, new_memo = {}, {}
            index = collections.defaultdict(list)
            for net in sorted(self.old.driver):
                name, _ = self.old.driver[net]
                buffered = family(self.old.netlist.instances[name][0]) in BUFFERS
                index[self.signature(self.old, net, old_memo, None, condition.forced)].append((buffered, net))
            for nets in index.values():
                nets.sort()
            self.cofactors[condition.text] = (new_memo, index)
        return self.cofactors[condition.text]

    def constant(self, net, condition):
        """The value of a net of the new synthesis where the condition holds,
        if it is constant there by ternary simulation, else None."""
        memo = self.constants.setdefault(condition.text, {})
        net = self.new.netlist.resolve(net)
        if net in memo:
            return memo[net]
        key = self.new.key(net)
        if isinstance(key, tuple):
            if key[0] == "const":
                value = 1 if key[1].endswith("1") else 0
            else:
                value = condition.forced.get(key)
        else:
            name, pin = self.new.driver[net]
            master, pins = self.new.netlist.instances[name]
            function, inputs = self.functions[master][pin]
            known = {p: self.constant(pins[p], condition) for p in inputs}
            free = [p for p in inputs if known[p] is None]
            rows = 1 << len(free)
            mask = (1 << rows) - 1
            values = {p: mask if known[p] else 0 for p in inputs if known[p] is not None}
            for position, p in enumerate(free):
                values[p] = sum(1 << row for row in range(rows) if row >> position & 1)
            result = function(values) & mask
            value = 0 if result == 0 else 1 if result == mask else None
        memo[net] = value
        return value

    def level(self, net):
        """Gates between a frozen net and the registers, ports or macros."""
        net = self.old.netlist.resolve(net)
        if net not in self.levels:
            if isinstance(self.old.key(net), tuple) or net not in self.old.driver:
                self.levels[net] = 0
            else:
                name, _ = self.old.driver[net]
                master, pins = self.old.netlist.instances[name]
                self.levels[net] = 1 + max([self.level(n) for p, n in pins.items()
                                            if self.old.directions[master].get(p) == "INPUT"] or [0])
        return self.levels[net]

    def drive(self, net):
        if net not in self.old.driver:
            return 0.0
        master = self.old.netlist.instances[self.old.driver[net][0]][0]
        match = re.search(r"x(p?)(\d+)(?:p(\d+))?_ASAP7", master)
        if not match:
            return 1.0
        whole = float(f"{match.group(2)}.{match.group(3) or 0}")
        return whole / 10 if match.group(1) else whole

    def strongest(self, candidates):
        # A cut adds load to a frozen net, often on a critical path, so the
        # strongest driver of the signal is taken (a placement buffer rather
        # than an x1 gate), and the earliest among equals.
        return min(candidates, key=lambda net: (-self.drive(net), self.level(net), net), default=None)

    def cofactor_cut(self, net, condition, excluded):
        """A frozen net equal to a net of the new synthesis where the
        condition holds, whether it is the complement, and whether the
        match is structural."""
        key = self.new.key(net)
        if isinstance(key, tuple):
            return self.frozen_leaf(key), False, True
        candidate = self.strongest([n for _, n in self.by_structure.get(key, ()) if n not in excluded])
        if candidate:
            return candidate, False, True
        new_memo, index = self.cofactor_tables(condition)
        value = self.signature(self.new, net, new_memo, None, condition.forced)
        if 0 < popcount(value) < self.width:
            polarity = {}
            for inverted, target in ((True, self.full & ~value), (False, value)):
                for candidate in index.get(target, ()):
                    if candidate[1] not in excluded and (net, candidate[1]) not in self.banned:
                        polarity[candidate[1]] = inverted
            candidate = self.strongest(list(polarity))
            if candidate:
                return candidate, polarity[candidate], False
        return None

    def keyed_cells(self, condition, points, excluded):
        """Cells for condition ? cofactor : frozen net at each point, mapped
        by ABC; returns the new net of each point and the cells."""
        import os
        import subprocess
        work = f"{self.work}/keyed"
        os.makedirs(work, exist_ok=True)
        for attempt in range(8):
            inputs = {}
            lines = []
            names = {}
            cuts = []
            counter = itertools.count()

            def source(net):
                return inputs.setdefault(net, f"I{len(inputs)}")

            def visit(net):
                net = self.new.netlist.resolve(net)
                if net in names:
                    return names[net]
                value = self.constant(net, condition)
                signal = f"W{next(counter)}"
                if value is not None:
                    lines.append(f".names {signal}" + ("\n1" if value else ""))
                else:
                    cut = self.cofactor_cut(net, condition, excluded)
                    if cut:
                        frozen_net, inverted, exact = cut
                        if not exact:
                            cuts.append((net, frozen_net, inverted))
                        lines.append(f".names {source(frozen_net)} {signal}\n{0 if inverted else 1} 1")
                    else:
                        name, pin = self.new.driver[net]
                        master, pins = self.new.netlist.instances[name]
                        pin_names, rows = self.miter.table(master, pin)
                        ins = [visit(pins[p]) for p in pin_names]
                        lines.append(f".names {' '.join(ins)} {signal}\n" + "\n".join(rows) if rows else f".names {signal}")
                names[net] = signal
                return signal

            # ABC maps the inverted condition and, for each point, the
            # condition and its cofactor. The last gate is added afterwards,
            # so that the frozen net passes one gate only, because its path
            # often has no slack to spare.
            literals = [source(self.frozen_leaf(key)) for key, _ in condition.literals]
            lines.append(f".names {' '.join(literals)} C\n" + "".join(str(value) for _, value in condition.literals) + " 1")
            lines.append(".names C Cn\n0 1")
            outputs = ["Cn"]
            for number, (net, candidate) in enumerate(points):
                cofactor = visit(candidate)
                lines.append(f".names C {cofactor} H{number}\n11 1")
                outputs.append(f"H{number}")

            # cuts found by simulation are proved where the condition holds
            if not cuts:
                break
            wrong = self.miter.differ(self.old, [c[1] for c in cuts], self.new, [c[0] for c in cuts],
                                      f"{work}/cuts", self.abc, condition=condition, inside=True,
                                      inverted={i for i, c in enumerate(cuts) if c[2]})
            if not wrong:
                break
            self.banned |= {(cuts[index][0], cuts[index][1]) for index in wrong}
        else:
            sys.exit(f"no proved cuts for the cofactors under {condition.text}")

        with open(f"{work}/keyed.blif", "w") as out:
            out.write(".model keyed\n.inputs " + " ".join(inputs.values()) + "\n")
            out.write(".outputs " + " ".join(outputs) + "\n" + "\n".join(lines) + "\n.end\n")
        with open(f"{work}/map.abc", "w") as out:
            for number, library in enumerate(self.map_libraries):
                out.write(f"read_lib -s {'-m ' if number else ''}{library}\n")
            out.write(f"read_blif {work}/keyed.blif\nstrash\ndch\nmap\ntopo\nwrite_blif {work}/mapped.blif\n")
        if os.path.exists(f"{work}/mapped.blif"):
            os.remove(f"{work}/mapped.blif")
        result = subprocess.run([self.abc, "-f", f"{work}/map.abc"], capture_output=True, text=True)
        with open(f"{work}/map.log", "w") as out:
            out.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(f"{work}/mapped.blif"):
            sys.exit(f"ABC could not map the keyed cofactors, see {work}/map.log")

        # mapped gates into cells, ABC's inner nets into new nets
        frozen = {signal: net for net, signal in inputs.items()}
        nets = dict(frozen)
        aliases = {}
        cells = []
        text = open(f"{work}/mapped.blif").read().replace("\\\n", " ")
        statements = [line.split() for line in text.splitlines() if line.strip() and not line.startswith("#")]
        for position, words in enumerate(statements):
            if words[0] == ".names":
                body = statements[position + 1] if position + 1 < len(statements) else []
                if len(words) == 3 and body == ["1", "1"]:
                    aliases[words[2]] = words[1]
                else:
                    sys.exit(f"{work}/mapped.blif: unexpected constant or logic {' '.join(words)}")

        def net_of(signal):
            while signal in aliases:
                signal = aliases[signal]
            if signal not in nets:
                nets[signal] = self.new_net()
            return nets[signal]

        for words in statements:
            if words[0] != ".gate":
                continue
            master = words[1]
            connections = {}
            for binding in words[2:]:
                pin, signal = binding.split("=", 1)
                connections[pin] = net_of(signal)
            cells.append([f"{self.prefix}_cell{len(self.cells) + len(cells)}", master, connections,
                          f"cofactor under {condition.text}"])

        # A frozen net that feeds three or more new cells, or that a late x1
        # gate drives, feeds them through one buffer, so that a frozen path
        # gains one small load only.
        fed = collections.defaultdict(list)
        for cell in cells:
            for pin, net in cell[2].items():
                if net in frozen.values() and self.old.directions[cell[1]].get(pin) == "INPUT":
                    fed[net].append((cell, pin))
        for net, pins in sorted(fed.items()):
            if len(pins) < 3 and (self.drive(net) > 1 or self.level(net) < 10):
                continue
            buffered = self.new_net()
            for cell, pin in pins:
                cell[2][pin] = buffered
            cells.append([f"{self.prefix}_cell{len(self.cells) + len(cells)}", f"BUFx2_ASAP7_75t_{self.cell_vt}",
                          {"A": net, "Y": buffered}, f"buffer of {net} for the cofactors"])

        outputs = {}
        for number, (net, _) in enumerate(points):
            outputs[net] = self.new_net()
            cells.append([f"{self.prefix}_cell{len(self.cells) + len(cells)}", f"AO21x1_ASAP7_75t_{self.cell_vt}",
                          {"A1": net_of("Cn"), "A2": net, "B": net_of(f"H{number}"), "Y": outputs[net]},
                          f"{net} where {condition.text} fails, else the cofactor"])
        if len(self.cells) + len(cells) > self.max_cells:
            sys.exit(f"the patch passed {self.max_cells} cells")
        return outputs, [tuple(cell) for cell in cells]

    def sweep(self):
        """Gates of the frozen netlist that drive nothing once the loads have moved."""
        old = self.old
        loads = {net: set(pins) for net, pins in old.loads.items()}
        for name, pin, old_net, _ in self.moves:
            loads[old_net].discard((name, pin))
        used = collections.Counter(net for _, _, connections, _ in self.cells for net in connections.values())
        used.update(new_net for _, _, _, new_net in self.moves)
        removed = []
        pending = sorted({old_net for _, _, old_net, _ in self.moves})
        while pending:
            net = pending.pop()
            if loads.get(net) or used[net] or net in old.netlist.outputs or net not in old.driver:
                continue
            name, _ = old.driver[net]
            if name in removed:
                continue
            master, pins = old.netlist.instances[name]
            if old.is_leaf(master) or family(master) in TIES:
                continue
            outputs = [n for p, n in pins.items() if old.directions[master].get(p) == "OUTPUT"]
            if any(loads.get(old.netlist.resolve(n)) or used[old.netlist.resolve(n)] for n in outputs):
                continue
            removed.append(name)
            for pin, input_net in sorted(pins.items()):
                if old.directions[master].get(pin) == "INPUT":
                    input_net = old.netlist.resolve(input_net)
                    loads[input_net].discard((name, pin))
                    pending.append(input_net)
        return removed


def apply_patch(netlist, moves, cells, removed):
    patched = Netlist.__new__(Netlist)
    patched.inputs = netlist.inputs
    patched.outputs = netlist.outputs
    patched.aliases = netlist.aliases
    patched.widths = netlist.widths
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    for name, pin, old_net, new_net in moves:
        pins = patched.instances[name][1]
        if netlist.resolve(pins[pin]) != old_net:
            sys.exit(f"{name}/{pin} is not on {old_net}")
        pins[pin] = new_net
    for name, master, connections, _ in cells:
        patched.instances[name] = (master, dict(connections))
    for name in removed:
        del patched.instances[name]
    patched.touched = {new_net for _, _, _, new_net in moves} | {n for c in cells for n in c[2].values()}
    return patched


def endpoints_reached(graph, nets, skip_pins):
    reached = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in graph.loads.get(net, ()):
            master, pins = graph.netlist.instances[name]
            if graph.is_leaf(master):
                if pin not in skip_pins:
                    reached.add((name, pin))
                continue
            for out_pin, out_net in pins.items():
                if graph.directions[master].get(out_pin) == "OUTPUT":
                    stack.append(graph.netlist.resolve(out_net))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen database")
    parser.add_argument("--synth", required=True, help="netlist synthesised from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--skip-ports", nargs="*", default=[], help="output ports left out of the comparison")
    parser.add_argument("--skip-pins", nargs="*", default=["SI", "SE", "CLK"], help="leaf pins left out")
    parser.add_argument("--prefix", default="search")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, default=2000)
    parser.add_argument("--liberty", nargs="+", required=True, help="combinational cell views")
    parser.add_argument("--work", required=True, help="folder of the proof")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--condition", action="append", default=[],
                        help="decode NAME=VALUE or NAME[HIGH:LOW]=VALUE under which endpoints may have changed")
    parser.add_argument("--map-vt", default="LVT", help="threshold voltage of the views that map keyed cofactors")
    parser.add_argument("--dont-use", nargs="*", default=["*x1p*", "*xp*", "SDF*", "ICG*", "DFFHQx4*", "TIE*", "HB*"])
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    macros = {master for master in directions if master.startswith("fakeram")}
    frozen = Netlist(args.frozen)
    synth = Netlist(args.synth)
    old = Graph(frozen, directions, macros)
    new = Graph(synth, directions, macros)

    # registers, gates and macros of both netlists
    def leaves(graph):
        return {name for name, (master, _) in graph.netlist.instances.items() if graph.is_leaf(master)}

    old_leaves = leaves(old)
    new_leaves = leaves(new)
    if new_leaves - old_leaves:
        sys.exit("leaf cells only in the new netlist: " + " ".join(sorted(new_leaves - old_leaves)[:20]))
    dropped = old_leaves - new_leaves

    # endpoints whose function changed
    candidates = []
    compared = 0
    for name in sorted(new_leaves):
        new_master, new_pins = synth.instances[name]
        old_master, old_pins = frozen.instances[name]
        for pin, net in sorted(new_pins.items()):
            if directions[new_master].get(pin) != "INPUT" or pin in args.skip_pins:
                continue
            if pin not in old_pins:
                sys.exit(f"{name}/{pin} is not connected in the frozen netlist")
            compared += 1
            if new.key(net) != old.key(old_pins[pin]):
                candidates.append((name, pin))
    changed_ports = []
    for port in sorted(synth.outputs):
        if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in args.skip_ports):
            continue
        compared += 1
        if new.key(port) != old.key(port):
            changed_ports.append(port)
    if changed_ports:
        sys.exit("output ports whose function changed: " + " ".join(changed_ports))

    # Synthesis restructures far more than the RTL changed, so each endpoint
    # whose cone differs in structure is proved or found changed.
    functions = read_liberty_functions(args.liberty)
    miter = Miter(functions)
    changed = []
    if candidates:
        pairs = [(frozen.instances[name][1][pin], synth.instances[name][1][pin]) for name, pin in candidates]
        unproven = miter.differ(old, [p[0] for p in pairs], new, [p[1] for p in pairs], f"{args.work}/endpoints", args.abc)
        changed = [candidates[index] for index in sorted(unproven)]

    # An endpoint is covered by the first condition outside which it is proved unchanged.
    conditions = [Condition(spec, (old, new)) for spec in args.condition]
    covered = {}
    for number, condition in enumerate(conditions):
        if not changed:
            break
        outside = miter.differ(old, [frozen.instances[n][1][p] for n, p in changed],
                               new, [synth.instances[n][1][p] for n, p in changed],
                               f"{args.work}/condition{number}", args.abc, condition=condition, inside=False)
        for index, endpoint in enumerate(changed):
            if index not in outside:
                covered.setdefault(endpoint, condition)
    map_libraries = mapping_libraries(args.liberty, args.map_vt, args.dont_use, f"{args.work}/libraries")

    # the patch: rewiring at the lowest points that set every changed endpoint right
    # A reused net that the proof of the whole patch refutes is banned, and the patch made again.
    banned = set()
    for attempt in range(4):
        patch = Patch(old, new, changed, functions, args.prefix, args.max_cells, miter, args.work, args.abc, banned,
                      covered, map_libraries, {"LVT": "L", "RVT": "R", "SLVT": "SL"}[args.map_vt])
        patch.substitute()
        patch.rebuild_rest()
        patch.realize()
        moves, cells, removed = patch.moves, patch.cells, patch.sweep()
        patched = apply_patch(frozen, moves, cells, removed)
        patched_graph = Graph(patched, directions, macros)
        reached = endpoints_reached(patched_graph, patched.touched, args.skip_pins)
        check = sorted(set(candidates) | set(changed) | reached)
        failed = miter.differ(patched_graph, [patched.instances[n][1][p] for n, p in check],
                              new, [synth.instances[n][1][p] for n, p in check], f"{args.work}/patched", args.abc)
        print(f"attempt {attempt + 1}: {len(patch.substitutions)} substitutions, {len(patch.rebuilt)} endpoints rebuilt, "
              f"{len(cells)} cells added, {len(removed)} removed, {len(failed)} of {len(check)} endpoints differ")
        if not failed:
            break
        reused = sorted(patch.reused)
        refuted = miter.differ(old, [pair[1] for pair in reused], new, [pair[0] for pair in reused],
                               f"{args.work}/reused", args.abc)
        if not refuted:
            sys.exit("the patched netlist differs from the new synthesis at " +
                     " ".join(f"{check[index][0]}/{check[index][1]}" for index in sorted(failed)[:20]))
        banned |= {reused[index] for index in refuted}
    else:
        sys.exit("no proved patch after four attempts")

    # nets whose pins change
    touched = {old_net for _, _, old_net, _ in moves} | {new_net for _, _, _, new_net in moves}
    touched |= {n for c in cells for n in c[2].values()}
    for name in removed:
        touched |= {frozen.resolve(n) for n in frozen.instances[name][1].values()}
    touched = sorted(n for n in touched if not n.startswith("1'b"))

    # the edit as odb commands
    # The database keeps brackets of flattened names escaped, except in port names.
    def odb(name):
        if name in frozen.inputs or name in frozen.outputs:
            return name
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/search_patch.py\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        out.write("proc patch_net {name} {\n    set net [$::block findNet $name]\n"
                  "    if {$net eq \"NULL\"} { error \"patch: no net $name\" }\n    return $net\n}\n")
        new_nets = sorted({net for _, _, connections, _ in cells for net in connections.values()
                           if net.startswith(args.prefix + "_net")}, key=lambda net: int(net[len(args.prefix) + 4:]))
        for net in new_nets:
            out.write(f"odb::dbNet_create $block {{{odb(net)}}}\n")
        for name, master, connections, _ in cells:
            out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{odb(name)}}}]\n")
            for pin, net in sorted(connections.items()):
                out.write(f"[$inst findITerm {pin}] connect [patch_net {{{odb(net)}}}]\n")
        for name, pin, old_net, new_net in moves:
            out.write(f"set iterm [[$block findInst {{{odb(name)}}}] findITerm {pin}]\n")
            out.write(f"if {{[[$iterm getNet] getName] ne {{{odb(old_net)}}}}} {{ error {{patch: {name}/{pin} is not on {old_net}}} }}\n")
            out.write(f"$iterm disconnect\n$iterm connect [patch_net {{{odb(new_net)}}}]\n")
        for name in removed:
            out.write(f"odb::dbInst_destroy [$block findInst {{{odb(name)}}}]\n")
        out.write("set patch_cells {" + " ".join("{" + odb(c[0]) + "}" for c in cells) + "}\n")
        out.write("set patch_removed {" + " ".join("{" + odb(n) + "}" for n in removed) + "}\n")
        out.write("set patch_nets {" + " ".join("{" + odb(n) + "}" for n in touched) + "}\n")
        out.write("foreach name $patch_nets {\n    set net [$block findNet $name]\n"
                  "    if {$net ne \"NULL\" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {\n"
                  "        odb::dbNet_destroy $net\n    }\n}\n")

    with open(args.report, "w") as out:
        out.write(f"endpoints compared: {compared}\n")
        out.write(f"endpoints whose cones differ in structure: {len(candidates)}\n")
        out.write(f"endpoints changed in function: {len(changed)}\n")
        for name, pin in changed:
            out.write(f"  {name}/{pin}\n")
        out.write(f"leaf cells of the frozen netlist absent from the new one: {len(dropped)}\n")
        for name in sorted(dropped):
            out.write(f"  {name}\n")
        out.write(f"substitutions (frozen net driven by a net of the new synthesis): {len(patch.substitutions)}"
                  f" of {patch.pairs_tried} tried\n")
        for net, candidate, new_net, condition in patch.substitutions:
            keyed = f", under {condition.text} only" if condition else ""
            out.write(f"  {net} <- {new_net} (synthesis {candidate}{keyed})\n")
        out.write(f"conditions: {len(conditions)}\n")
        for condition in conditions:
            proved = sum(1 for c in covered.values() if c is condition)
            out.write(f"  {condition.text}: {proved} changed endpoints proved unchanged where it fails\n")
        rectified = [(condition, endpoint) for condition, _, endpoints in patch.keyed for endpoint in endpoints]
        out.write(f"endpoints rectified under a condition (condition ? cofactor : frozen net): {len(rectified)}\n")
        for condition, endpoint in rectified:
            out.write(f"  {endpoint[0]}/{endpoint[1]} under {condition.text}\n")
        out.write(f"endpoints rebuilt whole: {len(patch.rebuilt)}\n")
        for name, pin in patch.rebuilt:
            out.write(f"  {name}/{pin}\n")
        out.write(f"pins moved: {len(moves)}\n")
        out.write(f"endpoints proved against the new synthesis after the patch: {len(check)}\n")
        out.write(f"cells added: {len(cells)}\n")
        for name, master, connections, source in cells:
            out.write(f"  {name} {master} ({source})\n")
        out.write(f"cells removed: {len(removed)}\n")
        for name in removed:
            out.write(f"  {name} {frozen.instances[name][0]}\n")
        out.write(f"nets whose pins change: {len(touched)}\n")
        for net in touched:
            out.write(f"  {net}\n")
    print(f"{compared} endpoints compared, {len(changed)} changed, {len(cells)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
