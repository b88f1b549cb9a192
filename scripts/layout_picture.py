#!/usr/bin/env python3
# Layout picture

import argparse
import struct
import sys
import zlib

import os

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_labels import label_cells  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--tile", type=int, default=4)
arguments = parser.parse_args()

# Colours of the units, as scripts/unit_labels.py labels the cells
COLOURS = {
    "descriptor lane 0": (230, 120, 40),
    "descriptor lane 1": (240, 170, 60),
    "descriptor lane 2": (230, 120, 40),
    "descriptor lane 3": (240, 170, 60),
    "descriptor control": (220, 60, 60),
    "writeback": (60, 160, 220),
    "classifier": (90, 190, 90),
    "config": (150, 210, 110),
    "ingress": (120, 200, 160),
    "ring manager": (170, 110, 210),
    "scheduler": (200, 140, 230),
    "doorbell": (240, 220, 80),
}
OTHER = (170, 170, 170)
MACRO = (70, 70, 80)
STRAP = (235, 235, 235)

# Load the database
tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
if block is None:
    sys.exit(f"layout_picture: no block in {arguments.odb}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = arguments.width / die.dx()
width = arguments.width
height = max(1, int(die.dy() * scale))
print(f"layout_picture: die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, picture {width} x {height}")
try:
    label = label_cells(block)
except ValueError as error:
    sys.exit(f"layout_picture: {error}")

# Accumulate cell area and colour in each pixel
area = [[0.0] * width for _ in range(height)]
colour = [[[0.0, 0.0, 0.0] for _ in range(width)] for _ in range(height)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.isFiller() or not inst.isPlaced():
        continue
    tint = COLOURS.get(label.get(inst.getId()), OTHER)
    x = min(width - 1, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale))
    y = min(height - 1, int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale))
    weight = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
    area[y][x] += weight
    for channel in range(3):
        colour[y][x][channel] += weight * tint[channel]

# Shade each tile by its cell density
tile = arguments.tile
tile_area = (tile / scale) ** 2
image = [[(20, 20, 28)] * width for _ in range(height)]
for tile_y in range(0, height, tile):
    for tile_x in range(0, width, tile):
        total = 0.0
        mixed = [0.0, 0.0, 0.0]
        for y in range(tile_y, min(height, tile_y + tile)):
            for x in range(tile_x, min(width, tile_x + tile)):
                total += area[y][x]
                for channel in range(3):
                    mixed[channel] += colour[y][x][channel]
        if total == 0:
            continue
        density = min(1.0, total / tile_area)
        rgb = tuple(int(mixed[c] / total * (0.25 + 0.75 * density)) for c in range(3))
        for y in range(tile_y, min(height, tile_y + tile)):
            for x in range(tile_x, min(width, tile_x + tile)):
                image[y][x] = rgb

# Draw the macros and the M7 straps
def fill(box, rgb):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
    for y in range(y0, y1):
        for x in range(x0, x1):
            image[y][x] = rgb

for box in macros:
    fill(box, MACRO)
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M7":
                middle = (wire.xMin() + wire.xMax()) // 2
                fill(odb.Rect(middle, wire.yMin(), middle + 1, wire.yMax()), STRAP)

# Write the PNG
rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
with open(arguments.png, "wb") as out:
    out.write(png)
print(f"layout_picture: wrote {arguments.png}")
