#!/usr/bin/env python3
"""Compare the wiring of every net between two routed databases.

Each net's regular wiring (segments, vias, patches, virtual wires) and
special wiring (paths, rectangles, polygons, vias) is read from the DEF and
split into elements, each with its own layer, width or rule, ends and mask,
so that the order of paths and of the ends of a segment does not matter.
Nets are then compared as multisets of elements. An .odb is written to DEF
by openroad first.

Exit status: 0 when every net that differs is allowed, 1 when another net
differs, 2 when an input cannot be read.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

# layers of every via read, for the summary of layers that differ
VIA_LAYERS = {}

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SPECIAL_INLINE = {"SHAPE", "STYLE", "MASK"}


class DefError(Exception):
    pass


def odb_to_def(path, folder, side):
    """Write a DEF of an .odb with openroad and return its path."""
    out = os.path.join(folder, "%s_%s.def" % (side, os.path.basename(path)))
    script = os.path.join(folder, "write_def_%s.tcl" % side)
    with open(script, "w") as channel:
        channel.write("read_db {%s}\nwrite_def {%s}\n" % (path, out))
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", script],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        raise DefError("openroad could not write a DEF of %s:\n%s" % (path, result.stdout[-2000:]))
    return out


def lef_via_layers(paths):
    """Layers of each via in the LEF files, in the order given."""
    vias = {}
    for path in paths:
        name = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and name is None:
                    name = words[1]
                    vias[name] = []
                elif name is not None and words[0] == "LAYER" and len(words) >= 2:
                    vias[name].append(words[1].rstrip(";"))
                elif name is not None and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    return vias


def section(text, keyword):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (keyword, keyword), text, re.S | re.M)
    return match.group(1) if match else ""


def def_via_layers(text):
    vias = {}
    for statement in section(text, "VIAS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
        else:
            for index, word in enumerate(words):
                if word == "RECT" and index + 1 < len(words) and words[index + 1] not in layers:
                    layers.append(words[index + 1])
        vias[words[1]] = layers
    return vias


def next_layer(via_layers, via, layer):
    """The routing layer a path continues on after a via."""
    layers = via_layers.get(via, [])
    if len(layers) >= 2:
        if layer == layers[0]:
            return layers[-1]
        if layer == layers[-1]:
            return layers[0]
    return "%s>%s" % (layer, via)


def point_value(word, previous):
    return previous if word == "*" else int(word)


class NetParser:
    def __init__(self, words, via_layers, special):
        self.words = words
        self.index = 0
        self.via_layers = via_layers
        self.special = special
        self.elements = collections.Counter()

    def peek(self, offset=0):
        index = self.index + offset
        return self.words[index] if index < len(self.words) else None

    def take(self):
        word = self.peek()
        if word is None:
            raise DefError("statement ends early")
        self.index += 1
        return word

    def parse(self):
        if self.take() != "-":
            raise DefError("a net statement must start with '-'")
        name = self.take()
        while self.peek() == "(":
            while self.take() != ")":
                pass
        while self.peek() is not None:
            if self.take() != "+":
                raise DefError("unexpected '%s' in net %s" % (self.words[self.index - 1], name))
            keyword = self.take()
            if keyword in WIRING:
                if keyword == "SHIELD":
                    self.take()
                self.wiring(keyword)
            elif keyword == "RECT" and self.special:
                layer = self.take()
                points = self.points(2)
                self.elements[("rect", layer, tuple(sorted(points)))] += 1
            elif keyword == "POLYGON" and self.special:
                layer = self.take()
                points = []
                while self.peek() == "(":
                    points.extend(self.points(1))
                self.elements[("polygon", layer, tuple(points))] += 1
            elif keyword == "VIA" and self.special:
                via = self.take()
                orient = self.take() if self.peek() in ORIENTATIONS else "N"
                while self.peek() == "(":
                    self.elements[("via", via, orient, self.points(1)[0])] += 1
            elif keyword == "NONDEFAULTRULE":
                self.elements[("rule", self.take())] += 1
            else:
                while self.peek() not in (None, "+"):
                    self.index += 1
        return name

    def points(self, count):
        points = []
        for _ in range(count):
            if self.take() != "(":
                raise DefError("a point must start with '('")
            x = int(self.take())
            y = int(self.take())
            if self.take() != ")":
                raise DefError("a point must end with ')'")
            points.append((x, y))
        return points

    def wiring(self, kind):
        state = {"layer": self.take()}
        self.path_start(kind, state)
        while True:
            word = self.peek()
            if word is None:
                return
            if word == "+":
                if self.special and self.peek(1) in SPECIAL_INLINE:
                    self.index += 1
                    self.path_option(state)
                    continue
                if self.special and self.peek(1) == "(":
                    self.index += 1
                    continue
                return
            self.index += 1
            if word == "NEW":
                state = {"layer": self.take()}
                self.path_start(kind, state)
            elif word == "(":
                x = point_value(self.take(), state.get("x"))
                y = point_value(self.take(), state.get("y"))
                extension = None
                if self.peek() != ")":
                    extension = int(self.take())
                self.take()
                end = (x, y, extension)
                if state.get("point") is not None:
                    ends = tuple(sorted([state["point"], end], key=lambda item: (item[0], item[1], -1 if item[2] is None else item[2])))
                    self.elements[("segment", kind, state["layer"], state["style"], state.pop("mask", None), ends)] += 1
                state["point"] = end
                state["x"], state["y"] = x, y
            elif word == "MASK":
                state["mask"] = self.take()
            elif word == "RECT":
                values = self.take_values(4)
                x, y = state["x"], state["y"]
                box = (x + values[0], y + values[1], x + values[2], y + values[3])
                self.elements[("patch", kind, state["layer"], state.pop("mask", None), box)] += 1
            elif word == "VIRTUAL":
                values = self.take_values(2)
                end = (values[0], values[1], None)
                ends = tuple(sorted([state["point"], end], key=lambda item: (item[0], item[1])))
                self.elements[("virtual", kind, state["layer"], ends)] += 1
                state["point"] = end
                state["x"], state["y"] = values
            elif word in ("TAPER", "TAPERRULE", "STYLE"):
                value = word if word == "TAPER" else word + " " + self.take()
                state["style"] = state["style"] + (value,)
            else:
                orient = self.take() if self.peek() in ORIENTATIONS else "N"
                array = ()
                if self.peek() == "DO":
                    array = tuple(self.take() for _ in range(7))[1:]
                self.elements[("via", kind, word, orient, (state["x"], state["y"]), state.pop("mask", None), state["style"], array)] += 1
                state["layer"] = next_layer(self.via_layers, word, state["layer"])
                state["point"] = (state["x"], state["y"], None)

    def path_start(self, kind, state):
        state["style"] = ()
        state["point"] = None
        if self.special:
            state["style"] = ("width " + self.take(),)

    def path_option(self, state):
        keyword = self.take()
        if keyword == "MASK":
            state["mask"] = self.take()
        else:
            state["style"] = state["style"] + (keyword + " " + self.take(),)

    def take_values(self, count):
        if self.take() != "(":
            raise DefError("values must start with '('")
        values = [int(self.take()) for _ in range(count)]
        if self.take() != ")":
            raise DefError("values must end with ')'")
        return values


def read_wiring(path, lef_vias):
    with open(path) as channel:
        text = channel.read()
    via_layers = dict(lef_vias)
    via_layers.update(def_via_layers(text))
    VIA_LAYERS.update(via_layers)
    nets = {}
    for keyword, special in (("SPECIALNETS", True), ("NETS", False)):
        body = section(text, keyword)
        if not body and not re.search(r"^\s*%s\s+0\s*;" % keyword, text, re.M) and keyword == "NETS":
            raise DefError("%s has no NETS section" % path)
        for statement in re.split(r"(?<=\s);(?=\s|$)", body):
            words = statement.split()
            if not words:
                continue
            parser = NetParser(words, via_layers, special)
            try:
                name = parser.parse()
            except (DefError, ValueError) as error:
                raise DefError("%s: %s in '%s'" % (path, error, " ".join(words[:6])))
            key = (name, "special" if special else "regular")
            nets.setdefault(key, collections.Counter()).update(parser.elements)
    return nets


def read_names(path):
    names = set()
    with open(path) as channel:
        for line in channel:
            name = line.strip()
            if name and not name.startswith("#"):
                names.add(name.replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="DEF or .odb")
    parser.add_argument("after", help="DEF or .odb")
    parser.add_argument("--allow", metavar="FILE", help="nets expected to change, one a line")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the technology's vias (repeatable)")
    parser.add_argument("--show", type=int, default=3, metavar="N", help="elements shown for each of the first nets that differ")
    arguments = parser.parse_args()

    allowed = read_names(arguments.allow) if arguments.allow else set()
    try:
        lef_vias = lef_via_layers(arguments.lef)
        with tempfile.TemporaryDirectory() as folder:
            files = [odb_to_def(path, folder, side) if path.endswith(".odb") else path
                     for side, path in (("before", arguments.before), ("after", arguments.after))]
            before = read_wiring(files[0], lef_vias)
            after = read_wiring(files[1], lef_vias)
    except (DefError, OSError) as error:
        print("compare_wires: %s" % error, file=sys.stderr)
        return 2

    differences = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key)
        new = after.get(key)
        if old == new:
            continue
        if old is None:
            status = "added"
        elif new is None:
            status = "removed"
        elif not old and new:
            status = "added"
        elif old and not new:
            status = "removed"
        else:
            status = "changed"
        old = old or collections.Counter()
        new = new or collections.Counter()
        differences.append((key, status, old - new, new - old))

    regular = sum(1 for name, kind in set(before) | set(after) if kind == "regular")
    print("nets compared: %d regular, %d special" % (regular, len(set(before) | set(after)) - regular))
    counts = collections.Counter(status for _, status, _, _ in differences)
    print("nets that differ: %d (added %d, removed %d, changed %d)" % (
        len(differences), counts["added"], counts["removed"], counts["changed"]))
    unexpected = []
    for index, ((name, kind), status, gone, new) in enumerate(differences):
        expected = name.replace("\\", "") in allowed
        if not expected:
            unexpected.append(name)
        print("%-8s %-8s %s  (-%d +%d elements)%s" % (
            status, kind, name, sum(gone.values()), sum(new.values()), "" if expected else "  NOT ALLOWED"))
        if not expected and index < 20:
            for element in list(gone)[:arguments.show]:
                print("    - %s" % (element,))
            for element in list(new)[:arguments.show]:
                print("    + %s" % (element,))
    layers = set()
    for _, _, gone, new in differences:
        for element in list(gone) + list(new):
            if element[0] in ("rect", "polygon"):
                layers.add(element[1])
            elif element[0] == "via":
                name = element[1] if len(element) == 4 else element[2]
                layers.update(VIA_LAYERS.get(name, [name]))
            else:
                layers.add(element[2])
    print("layers that differ: %s" % (" ".join(sorted(layers, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name))) or "none"))
    print("nets that differ outside the allowed list: %d" % len(unexpected))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
