#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

CLASSES = ("logic", "spare", "tie", "fill", "tap", "block")
DIRECTIONS = ("in", "out", "inout")
SPARE_PREFIX = re.compile(r"spare_g(\d{2,})_")
SPARE_NAME = re.compile(r"spare_g(\d{2,})_([a-z][a-z0-9]*)_(\d+)$")
TIE_NAME = re.compile(r"spare_g(\d{2,})_tielo$")
MASTER_KIND = re.compile(r"(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$")
POINTS_PER_BIN = 64

Cell = collections.namedtuple("Cell", "name master cls x y pins")
Pin = collections.namedtuple("Pin", "name direction net others")
Box = collections.namedtuple("Box", "name x0 y0 x1 y1")


class TableError(Exception):
    pass


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_box(name, fields):
    x0, y0, x1, y1 = (number(field) for field in fields)
    if x1 < x0 or y1 < y0:
        raise TableError("box with its corners swapped")
    return Box(name, x0, y0, x1, y1)


def read_record(fields, table):
    kind = fields[0] if fields else ""
    if kind == "die" and len(fields) == 5:
        if table["die"] is not None:
            raise TableError("second die line")
        table["die"] = read_box("die", fields[1:])
    elif kind == "macro" and len(fields) == 6:
        table["macros"].append(read_box(fields[1], fields[2:]))
    elif kind == "inst" and len(fields) >= 6 and (len(fields) - 6) % 4 == 0:
        name, master, cls = fields[1:4]
        if cls not in CLASSES:
            raise TableError(f"unknown class {cls}")
        pins = []
        for start in range(6, len(fields), 4):
            pin, direction, net, others = fields[start:start + 4]
            if direction not in DIRECTIONS or not others.isdigit():
                raise TableError(f"pin {pin} is not PIN DIRECTION NET OTHERS")
            if net == "-" and others != "0":
                raise TableError(f"pin {pin} has no net but {others} other pins")
            pins.append(Pin(pin, direction, net, int(others)))
        if name in table["cells"]:
            raise TableError(f"second line of {name}")
        table["cells"][name] = Cell(name, master, cls, number(fields[4]), number(fields[5]), pins)
    elif kind == "unplaced" and len(fields) == 4:
        if fields[3] not in CLASSES:
            raise TableError(f"unknown class {fields[3]}")
        table["unplaced"].append(Cell(fields[1], fields[2], fields[3], None, None, []))
    else:
        raise TableError("not a die, macro, inst or unplaced record")


def read_table(path):
    table = {"die": None, "macros": [], "cells": {}, "unplaced": []}
    with open(path) as channel:
        for line_number, line in enumerate(channel, 1):
            try:
                read_record(line.split(), table)
            except (TableError, ValueError) as error:
                reason = str(error) if isinstance(error, TableError) else "a coordinate is not a number"
                raise TableError(f"{path} line {line_number}: {reason}: {line.strip()[:100]}")
    if not table["cells"] and table["die"] is None:
        raise TableError(f"{path} holds no records")
    if table["die"] is None:
        raise TableError(f"{path} has no die line")
    return table


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def master_kind(master):
    match = MASTER_KIND.match(master)
    return match.group(1) if match else None


def inside(box, x, y):
    return box.x0 <= x <= box.x1 and box.y0 <= y <= box.y1


def farthest_from_targets(points, targets):
    # A bin's bound is the distance from its nearest target to its farthest corner.
    # Bins are searched from the largest bound down until no bound can beat the best point.
    if not points or not targets:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    left = min(xs)
    bottom = min(ys)
    width = max(max(xs) - left, 1e-3)
    height = max(max(ys) - bottom, 1e-3)
    bins_wanted = max(1, len(points) // POINTS_PER_BIN)
    columns = max(1, round(math.sqrt(bins_wanted * width / height)))
    rows = max(1, round(bins_wanted / columns))
    bins = collections.defaultdict(list)
    for index, (x, y, _) in enumerate(points):
        column = min(columns - 1, int((x - left) / width * columns))
        row = min(rows - 1, int((y - bottom) / height * rows))
        bins[(column, row)].append(index)

    bounded = []
    for key, members in bins.items():
        x0 = min(xs[index] for index in members)
        x1 = max(xs[index] for index in members)
        y0 = min(ys[index] for index in members)
        y1 = max(ys[index] for index in members)
        bound = min(max(abs(tx - x0), abs(tx - x1)) + max(abs(ty - y0), abs(ty - y1)) for tx, ty in targets)
        near = [(tx, ty) for tx, ty in targets
                if max(x0 - tx, 0, tx - x1) + max(y0 - ty, 0, ty - y1) <= bound]
        bounded.append((-bound, key, members, near))
    bounded.sort()

    best = None
    for negative_bound, _, members, near in bounded:
        if best is not None and -negative_bound <= best[0]:
            break
        for index in members:
            x, y, name = points[index]
            distance = min(abs(x - tx) + abs(y - ty) for tx, ty in near)
            if best is None or distance > best[0]:
                best = (distance, name)
    return best


def columns_text(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a table written by scripts/spare_dump.tcl.")
    parser.add_argument("table")
    parser.add_argument("--max-distance", type=float, metavar="UM",
                        help="fail when a logic cell lies farther than UM from a free spare of some kind")
    parser.add_argument("--expect-used", nargs="*", metavar="NAME",
                        help="spares that must be used; every other spare must be free")
    parser.add_argument("--groups-csv", metavar="FILE", help="write group,x,y,cells")
    arguments = parser.parse_args()

    try:
        table = read_table(arguments.table)
    except OSError as error:
        print(f"spare report FAIL: cannot read {arguments.table}: {error.strerror}")
        return 1
    except TableError as error:
        print(f"spare report FAIL: {error}")
        return 1

    failures = []
    notes = []
    die = table["die"]
    macros = table["macros"]
    cells = table["cells"].values()

    # spares and tie cells by group
    spares = []
    groups = collections.defaultdict(lambda: {"spares": [], "tie": None})
    logic = []
    design_ties = 0
    for cell in cells:
        spare_name = SPARE_NAME.match(cell.name)
        tie_name = TIE_NAME.match(cell.name)
        if cell.cls == "spare" and spare_name:
            group, label, _ = spare_name.groups()
            kind = master_kind(cell.master)
            if kind is None:
                failures.append(f"{cell.name} is a {cell.master}, which has no known kind")
                continue
            if label != kind.lower():
                notes.append(f"{cell.name} is a {cell.master}, a {kind} and not the kind its name gives")
            spares.append((cell, group, kind))
            groups[group]["spares"].append(cell)
        elif cell.cls == "tie" and tie_name:
            if not cell.master.startswith("TIELO"):
                failures.append(f"{cell.name} is a {cell.master}, not a TIELO")
            groups[tie_name.group(1)]["tie"] = cell
        elif SPARE_PREFIX.match(cell.name) or cell.cls == "spare":
            failures.append(f"{cell.name} ({cell.cls}, {cell.master}) is named neither spare_gNN_KIND_K "
                            f"as a spare nor spare_gNN_tielo as a tie cell")
        elif cell.cls == "logic":
            logic.append((cell.x, cell.y, cell.name))
        elif cell.cls == "tie":
            design_ties += 1
    for cell in table["unplaced"]:
        if SPARE_PREFIX.match(cell.name):
            failures.append(f"{cell.name} is not placed")
    if table["unplaced"]:
        notes.append(f"{len(table['unplaced'])} cells are not placed")
    if not spares:
        failures.append(f"{arguments.table} holds no spare cells")
    if not logic:
        failures.append(f"{arguments.table} holds no logic cells")

    # free and used spares
    used = set()
    spare_inputs = collections.defaultdict(list)
    for cell, group, kind in spares:
        tie_net = f"spare_g{group}_tie"
        outputs = [pin for pin in cell.pins if pin.direction == "out"]
        if not outputs:
            failures.append(f"{cell.name} has no output pin in the table")
        if any(pin.net != "-" and pin.others > 0 for pin in outputs):
            used.add(cell.name)
        for pin in cell.pins:
            if pin.direction == "out":
                continue
            if pin.net == "-":
                failures.append(f"input {pin.name} of {cell.name} is unconnected")
                continue
            spare_inputs[pin.net].append(group)
            if cell.name not in used and pin.net != tie_net:
                failures.append(f"{cell.name} is free but its input {pin.name} is on {pin.net}, not {tie_net}")

    # place of every spare and tie cell
    for group, members in groups.items():
        for cell in members["spares"] + ([members["tie"]] if members["tie"] else []):
            if not inside(die, cell.x, cell.y):
                failures.append(f"{cell.name} at {cell.x:.2f} {cell.y:.2f} lies outside the die")
            for macro in macros:
                if inside(macro, cell.x, cell.y):
                    failures.append(f"{cell.name} at {cell.x:.2f} {cell.y:.2f} lies inside {macro.name}")

    # tie cells and their nets
    tie_rows = [("tie cell", "net", "fan-out", "flags")]
    for group in sorted(groups, key=lambda group: (int(group), group)):
        members = groups[group]
        tie = members["tie"]
        tie_net = f"spare_g{group}_tie"
        if tie is None:
            failures.append(f"group g{group} has no tie cell spare_g{group}_tielo")
            continue
        if not members["spares"]:
            failures.append(f"group g{group} has a tie cell and no spares")
        loads = spare_inputs.get(tie_net, [])
        own = sum(1 for load in loads if load == group)
        foreign = len(loads) - own
        flags = []
        outputs = [pin for pin in tie.pins if pin.direction == "out"]
        if len(outputs) != 1:
            failures.append(f"{tie.name} has {len(outputs)} outputs in the table")
            tie_rows.append((tie.name, "-", own, "outputs"))
            continue
        output = outputs[0]
        if output.net == "-":
            flags.append("unconnected")
            if loads:
                failures.append(f"{tie.name} is unconnected, so {tie_net} has no driver")
        elif output.net != tie_net:
            flags.append("other net")
            failures.append(f"{tie.name} drives {output.net}, not {tie_net}")
        elif output.others > len(loads):
            flags.append("drives other cells")
            extra = plural(output.others - len(loads), "pin")
            failures.append(f"{tie.name} drives {extra} on {tie_net} besides spare inputs")
        elif output.others < len(loads):
            failures.append(f"{tie.name} has {output.others} other pins on {tie_net}, "
                            f"but the table lists {len(loads)} spare inputs on it")
        if foreign:
            flags.append("other groups")
            failures.append(f"{tie.name} drives {plural(foreign, 'input')} of spares of other groups")
        if own == 0:
            flags.append("no load")
        tie_rows.append((tie.name, output.net, own, ",".join(flags) or "-"))

    # spares that must be used
    if arguments.expect_used is not None:
        spare_names = {cell.name for cell, _, _ in spares}
        expected = set(arguments.expect_used)
        for name in sorted(expected):
            if name not in spare_names:
                failures.append(f"{name} is expected to be used but is not a spare in the table")
            elif name not in used:
                failures.append(f"{name} is expected to be used but is free")
        for name in sorted(used - expected):
            failures.append(f"{name} is used but not expected to be")

    # counts by kind and master
    print(f"spare cells in {arguments.table}")
    print()
    masters = collections.Counter((kind, cell.master) for cell, _, kind in spares)
    rows = [("kind", "master", "spares")]
    rows += [(kind, master, count) for (kind, master), count in sorted(masters.items())]
    print("\n".join(columns_text(rows)))
    print()
    kinds = sorted({kind for _, _, kind in spares})
    rows = [("kind", "spares", "free", "used")]
    for kind in kinds:
        total = sum(1 for _, _, other in spares if other == kind)
        taken = sum(1 for cell, _, other in spares if other == kind and cell.name in used)
        rows.append((kind, total, total - taken, taken))
    rows.append(("all", len(spares), len(spares) - len(used), len(used)))
    print("\n".join(columns_text(rows)))
    print(f"groups: {len(groups)}")
    print(f"tie cells outside the groups: {design_ties}")
    print()

    # place of each group
    rows = [("group", "x (um)", "y (um)", "cells")]
    places = []
    for group in sorted(groups, key=lambda group: (int(group), group)):
        members = groups[group]["spares"] + ([groups[group]["tie"]] if groups[group]["tie"] else [])
        x = sum(cell.x for cell in members) / len(members)
        y = sum(cell.y for cell in members) / len(members)
        places.append((f"g{group}", f"{x:.2f}", f"{y:.2f}", len(members)))
    print("\n".join(columns_text(rows + places)))
    print()
    if arguments.groups_csv:
        try:
            with open(arguments.groups_csv, "w") as channel:
                channel.write("group,x,y,cells\n")
                for place in places:
                    channel.write(",".join(str(value) for value in place) + "\n")
        except OSError as error:
            failures.append(f"cannot write {arguments.groups_csv}: {error.strerror}")

    # distance to the nearest spare of each kind
    rows = [("kind", "all spares (um)", "logic cell", "free spares (um)", "logic cell")]
    worst = None
    for kind in kinds:
        every = [(cell.x, cell.y) for cell, _, other in spares if other == kind]
        free = [(cell.x, cell.y) for cell, _, other in spares if other == kind and cell.name not in used]
        far_every = farthest_from_targets(logic, every)
        far_free = farthest_from_targets(logic, free)
        row = [kind]
        for far in (far_every, far_free):
            row += [f"{far[0]:.2f}", far[1]] if far else ["-", "-"]
        rows.append(row)
        if logic and far_free is None:
            worst = (math.inf, kind)
        elif far_free and (worst is None or far_free[0] > worst[0]):
            worst = (far_free[0], kind)
        if arguments.max_distance is not None and logic:
            if far_free is None:
                failures.append(f"no {kind} spare is free")
            elif far_free[0] > arguments.max_distance:
                failures.append(f"{far_free[1]} lies {far_free[0]:.2f} um from the nearest free {kind}, "
                                f"over the limit of {arguments.max_distance:g} um")
    print("largest Manhattan distance from a logic cell to the nearest spare of each kind")
    print("\n".join(columns_text(rows)))
    print()

    print("\n".join(columns_text(tie_rows)))
    print()

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    ties = sum(1 for members in groups.values() if members["tie"])
    if worst is None:
        distance = "no distance"
    elif worst[0] == math.inf:
        distance = f"no free {worst[1]}"
    else:
        distance = f"largest distance to a free {worst[1]} {worst[0]:.2f} um"
    if arguments.max_distance is not None:
        distance += f" (limit {arguments.max_distance:g} um)"
    result = "FAIL" if failures else "PASS"
    print(f"spare report: {plural(len(groups), 'group')}, {plural(len(spares), 'spare')}, "
          f"{plural(ties, 'tie cell')}, "
          f"{len(used)} used, {distance}, result: {result}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
