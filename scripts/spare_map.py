#!/usr/bin/env python3
"""A picture of the spare groups over the logic, from the spare dump of
scripts/spare_dump.tcl: macros with their halos in blue, logic density in
grey, free spares in green and used spares in red."""
import argparse
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("dump")
parser.add_argument("output")
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
arguments = parser.parse_args()

die = None
macros = []
logic = []
spares = []
with open(arguments.dump) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[2:6]])
        elif fields[0] == "inst" and fields[3] in ("logic", "spare"):
            x, y = float(fields[4]), float(fields[5])
            if fields[3] == "logic":
                logic.append((x, y))
            else:
                pins = fields[6:]
                used = any(pins[index + 1] == "out" and pins[index + 2] != "-" and pins[index + 3] != "0"
                           for index in range(0, len(pins), 4))
                spares.append((x, y, used))
if die is None:
    sys.exit(f"{arguments.dump}: no die line")

scale = arguments.scale
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]

def box(x1, y1, x2, y2, colour):
    for row in range(max(0, int((die[3] - y2) * scale)), min(height, int((die[3] - y1) * scale) + 1)):
        for column in range(max(0, int((x1 - die[0]) * scale)), min(width, int((x2 - die[0]) * scale) + 1)):
            pixels[row][column] = colour

for x1, y1, x2, y2 in macros:
    box(x1, y1, x2, y2, (170, 190, 230))

# logic density in bins of 2 um
counts = {}
for x, y in logic:
    key = (int(x / 2), int(y / 2))
    counts[key] = counts.get(key, 0) + 1
peak = max(counts.values()) if counts else 1
for (i, j), count in counts.items():
    shade = int(235 - 175 * min(1.0, count / (0.6 * peak)))
    box(i * 2, j * 2, i * 2 + 2, j * 2 + 2, (shade, shade, shade))

for x, y, used in spares:
    box(x - 0.5, y - 0.5, x + 0.5, y + 0.5, (220, 30, 30) if used else (20, 160, 40))

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(arguments.output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"spare map: {len(spares)} spares ({sum(used for _, _, used in spares)} used), {len(logic)} logic cells, {width} x {height} pixels")
