#!/usr/bin/env python3
"""Global route demand by tile as a small PNG, with the spare clusters marked.

Usage: congestion_map.py DENSITY_TSV SPARE_FIELD_TXT OUTPUT_PNG
Each 4.32 um tile shows the highest guide demand over its tracks on M2 to M7: white below 40%,
then yellow, orange and red up to 100% and over. Cluster centres are black squares.
"""

import struct
import sys
import zlib

TILE_UM = 4.32
SCALE = 5

density, plan, output = sys.argv[1:4]
usage = {}
with open(density) as table:
    next(table)
    for line in table:
        layer, column, row, demand, tracks = line.split("\t")
        key = (int(column), int(row))
        usage[key] = max(usage.get(key, 0.0), float(demand) / float(tracks))
columns = max(column for column, _ in usage) + 1
rows = max(row for _, row in usage) + 1

clusters = []
with open(plan) as field:
    for line in field:
        words = line.split()
        if words and words[0] == "cluster":
            clusters.append((float(words[3]), float(words[4])))


def colour(value):
    if value < 0.4:
        return (255, 255, 255)
    if value < 0.6:
        return (255, 240, 150)
    if value < 0.8:
        return (255, 170, 60)
    if value < 1.0:
        return (230, 60, 30)
    return (120, 0, 0)


width, height = columns * SCALE, rows * SCALE
pixels = [[colour(usage.get((x // SCALE, (height - 1 - y) // SCALE), 0.0)) for x in range(width)] for y in range(height)]
for cx, cy in clusters:
    px, py = int(cx / TILE_UM * SCALE), height - 1 - int(cy / TILE_UM * SCALE)
    for dy in range(-3, 4):
        for dx in range(-3, 4):
            if 0 <= px + dx < width and 0 <= py + dy < height:
                pixels[py + dy][px + dx] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(output, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

busy = sorted(usage.values(), reverse=True)
print(f"wrote {output}: {columns} x {rows} tiles, highest {busy[0]:.0%}, "
      f"{sum(value >= 0.8 for value in busy)} tiles at 80% or more")
