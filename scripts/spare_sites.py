#!/usr/bin/env python3
"""Places of the spare groups: a greedy cover of the logic cells, then extra
groups beside the units where late changes fall."""
import argparse
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="lines of 'cell NAME X Y SLACK', 'free X Y WIDTH', 'keepout X1 Y1 X2 Y2' and 'core X1 Y1 X2 Y2', in um and ps")
parser.add_argument("--radius", type=float, default=20.0, help="cover radius in um")
parser.add_argument("--step", type=float, default=3.0, help="pitch of the candidate grid in um")
parser.add_argument("--room", type=float, default=12.0, help="free row length in um that a candidate needs within --room-radius")
parser.add_argument("--room-radius", type=float, default=3.0)
parser.add_argument("--near-logic", type=int, default=1,
                    help="logic cells that a candidate needs within 4 um, which keeps groups out of areas with no logic")
parser.add_argument("--extra", action="append", default=[], metavar="PREFIX:COUNT",
                    help="extra groups beside the registers whose names start with PREFIX")
parser.add_argument("--strong-slack", type=float, default=40.0,
                    help="a group gets x2 cells where a logic cell within --strong-radius has less setup slack (ps)")
parser.add_argument("--strong-radius", type=float, default=8.0)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

cells = []
free = []
keepouts = []
core = None
with open(arguments.cells) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "cell" and len(fields) == 5:
                cells.append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
            elif fields[0] == "free" and len(fields) == 4:
                free.append(tuple(float(value) for value in fields[1:]))
            elif fields[0] == "keepout" and len(fields) == 5:
                keepouts.append(tuple(float(value) for value in fields[1:]))
            elif fields[0] == "core" and len(fields) == 5:
                core = tuple(float(value) for value in fields[1:])
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"{arguments.cells}:{number}: cannot read '{line.strip()}'")
if core is None or not cells or not free:
    sys.exit(f"{arguments.cells}: no core, cells or free sites")

# bins of 1 um
def bin_of(x, y):
    return int(x), int(y)

logic_bins = {}
for name, x, y, slack in cells:
    logic_bins.setdefault(bin_of(x, y), []).append((name, x, y, slack))
free_bins = {}
for x, y, width in free:
    key = bin_of(x, y)
    free_bins[key] = free_bins.get(key, 0.0) + width

def inside_keepout(x, y, margin=0.0):
    return any(x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin for x1, y1, x2, y2 in keepouts)

def room(x, y):
    reach = int(math.ceil(arguments.room_radius))
    total = 0.0
    for i in range(int(x) - reach, int(x) + reach + 1):
        for j in range(int(y) - reach, int(y) + reach + 1):
            total += free_bins.get((i, j), 0.0)
    return total

# candidates with room for a group
x1, y1, x2, y2 = core
candidates = []
y = y1 + arguments.step / 2
while y < y2:
    x = x1 + arguments.step / 2
    while x < x2:
        near = sum(1 for i in range(int(x) - 4, int(x) + 5) for j in range(int(y) - 4, int(y) + 5)
                   for _, cx, cy, _ in logic_bins.get((i, j), ()) if (cx - x) ** 2 + (cy - y) ** 2 <= 16)
        if near >= arguments.near_logic and not inside_keepout(x, y, arguments.room_radius) and room(x, y) >= arguments.room:
            candidates.append((x, y))
        x += arguments.step
    y += arguments.step

# cells within the radius of each candidate
radius = arguments.radius
reach = int(math.ceil(radius))
covers = []
for x, y in candidates:
    found = set()
    for i in range(int(x) - reach, int(x) + reach + 1):
        for j in range(int(y) - reach, int(y) + reach + 1):
            for name, cx, cy, slack in logic_bins.get((i, j), ()):
                if (cx - x) ** 2 + (cy - y) ** 2 <= radius * radius:
                    found.add(name)
    covers.append(found)

# greedy cover
uncovered = set(name for name, _, _, _ in cells)
coverable = set().union(*covers) if covers else set()
unreachable = uncovered - coverable
uncovered &= coverable
chosen = []
while uncovered:
    best = max(range(len(candidates)), key=lambda index: (len(covers[index] & uncovered), -index))
    gain = covers[best] & uncovered
    if not gain:
        break
    chosen.append((candidates[best], "cover"))
    uncovered -= gain

# groups whose cells the others cover too, latest first
index_of = {candidate: index for index, candidate in enumerate(candidates)}
for position in range(len(chosen) - 1, -1, -1):
    others = set()
    for other, _ in chosen[:position] + chosen[position + 1:]:
        others |= covers[index_of[other]]
    if covers[index_of[chosen[position][0]]] & coverable <= others:
        del chosen[position]

# extra groups at the centres of two clusters of each unit's registers
by_name = {name: (x, y) for name, x, y, _ in cells}
for entry in arguments.extra:
    prefix, _, count = entry.partition(":")
    points = [(x, y) for name, x, y, _ in cells if name.startswith(prefix)]
    if not points:
        sys.exit(f"no register matches {prefix}")
    count = int(count or 1)
    points.sort()
    centres = [points[int((index + 0.5) * len(points) / count)] for index in range(count)]
    for _ in range(20):
        clusters = [[] for _ in centres]
        for point in points:
            nearest = min(range(len(centres)), key=lambda index: (point[0] - centres[index][0]) ** 2 + (point[1] - centres[index][1]) ** 2)
            clusters[nearest].append(point)
        centres = [(sum(p[0] for p in cluster) / len(cluster), sum(p[1] for p in cluster) / len(cluster)) if cluster else centre
                   for cluster, centre in zip(clusters, centres)]
    taken = set(site for site, _ in chosen)
    for cx, cy in centres:
        site = min((c for c in candidates if c not in taken), key=lambda c: (c[0] - cx) ** 2 + (c[1] - cy) ** 2)
        taken.add(site)
        chosen.append((site, f"beside {prefix}"))

# drive strength from the slack of the logic around each group
with open(arguments.output, "w") as handle:
    handle.write("# group x y drive reason\n")
    strong = 0
    for number, ((x, y), reason) in enumerate(chosen, 1):
        worst = math.inf
        near = int(math.ceil(arguments.strong_radius))
        for i in range(int(x) - near, int(x) + near + 1):
            for j in range(int(y) - near, int(y) + near + 1):
                for name, cx, cy, slack in logic_bins.get((i, j), ()):
                    if (cx - x) ** 2 + (cy - y) ** 2 <= arguments.strong_radius ** 2:
                        worst = min(worst, slack)
        drive = "x2" if worst < arguments.strong_slack else "x1"
        strong += drive == "x2"
        handle.write(f"{number} {x:.3f} {y:.3f} {drive} {reason.replace(' ', '_')} {worst:.1f}\n")

print(f"spare sites: {len(candidates)} candidates, {len(chosen)} groups "
      f"({sum(1 for _, reason in chosen if reason == 'cover')} for cover, {strong} with x2 cells), "
      f"{len(unreachable)} logic cells beyond {radius} um of any candidate")
