#!/usr/bin/env python3
"""Draws the static drop of one supply net from the sign-off command's node voltages as a PNG.

usage: drop_map.py VOLTAGE_CSV OUT_PNG SUPPLY_V [SCALE]

Each 10 um tile shows the largest drop of the nodes in it from SUPPLY_V (the power corner's supply
for VDD, 0 for VSS), scaled by SCALE (1.25 for the grid check's load), from blue (the smallest drop
of any tile) through green and yellow to red (the largest). Tiles without a node, over the macros,
stay white. The scale is printed, so that a record can quote it.
"""
import csv
import struct
import sys
import zlib

voltage_csv, out_png = sys.argv[1:3]
supply = float(sys.argv[3])
scale = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0
tile_um = 10.0
pixels_per_tile = 4

nodes = []
with open(voltage_csv) as handle:
    reader = csv.DictReader(handle)
    for row in reader:
        try:
            nodes.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
        except (KeyError, TypeError, ValueError):
            sys.exit(f"drop_map: unparsed row in {voltage_csv}: {row}")
if not nodes:
    sys.exit(f"drop_map: no node in {voltage_csv}")

width = int(max(x for x, _, _ in nodes) / tile_um) + 2
height = int(max(y for _, y, _ in nodes) / tile_um) + 2
drop = [[None] * width for _ in range(height)]
for x, y, voltage in nodes:
    value = abs(supply - voltage) * scale
    column = int(x / tile_um)
    line = height - 1 - int(y / tile_um)
    if drop[line][column] is None or value > drop[line][column]:
        drop[line][column] = value
largest = max(value for row in drop for value in row if value is not None)
smallest = min(value for row in drop for value in row if value is not None)


def color(fraction):
    stops = [(0.0, (0, 0, 255)), (0.33, (0, 200, 0)), (0.66, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return bytes(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


raw = bytearray()
span = largest - smallest
for row in drop:
    line = bytearray()
    for value in row:
        pixel = b"\xff\xff\xff" if value is None else color((value - smallest) / span if span > 0 else 0.0)
        line += pixel * pixels_per_tile
    raw += (b"\x00" + bytes(line)) * pixels_per_tile


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(out_png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * pixels_per_tile, height * pixels_per_tile, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    handle.write(chunk(b"IEND", b""))
print(f"drop_map: {len(nodes)} nodes in {width} x {height} tiles of {tile_um} um, "
      f"drop from {smallest * 1000:.2f} mV (blue) to {largest * 1000:.2f} mV (red) at {scale} times, {out_png}")
