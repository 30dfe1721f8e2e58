#!/usr/bin/env python3
# ============================================================================
# place_image.py  Placement and routing-demand pictures from the reports
# ============================================================================

import argparse
import csv
import struct
import zlib

SCALE = 4

COLOURS = {
    "u_tracker": (70, 130, 255),
    "u_lookup": (255, 150, 40),
    "u_inflight": (220, 70, 200),
    "u_mesh_ingress": (60, 200, 90),
    "u_mesh_egress": (40, 200, 200),
    "u_d2d": (240, 220, 60),
    "u_summary": (150, 100, 60),
    "top": (200, 200, 200),
}
WAY_COLOUR = (255, 90, 90)
OTHER_COLOUR = (150, 150, 150)
MACRO_COLOUR = (90, 90, 100)
TAP_COLOUR = (60, 60, 60)
PIN_COLOUR = (255, 255, 255)
BLOCKAGE_COLOUR = (160, 30, 30)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        image.write(chunk(b"IEND", b""))


def unit_colour(unit):
    if unit.startswith("u_way"):
        return WAY_COLOUR
    return COLOURS.get(unit, OTHER_COLOUR)


def placement(cells_csv, png):
    with open(cells_csv) as handle:
        rows = list(csv.DictReader(handle))
    width_um = max(float(row["ux"]) for row in rows) + 1
    height_um = max(float(row["uy"]) for row in rows) + 1
    width, height = int(width_um * SCALE), int(height_um * SCALE)
    pixels = bytearray(width * height * 3)

    def fill(row, colour, outline=False):
        lx, ly = int(float(row["lx"]) * SCALE), int(float(row["ly"]) * SCALE)
        ux, uy = max(lx + 1, int(float(row["ux"]) * SCALE)), max(ly + 1, int(float(row["uy"]) * SCALE))
        for y in range(max(0, ly), min(height, uy)):
            for x in range(max(0, lx), min(width, ux)):
                if outline and lx < x < ux - 1 and ly < y < uy - 1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    order = {"macro": 0, "blockage": 1, "tap": 2, "cell": 3, "pin": 4}
    for row in sorted(rows, key=lambda item: order[item["kind"]]):
        if row["kind"] == "macro":
            fill(row, MACRO_COLOUR)
        elif row["kind"] == "blockage":
            fill(row, BLOCKAGE_COLOUR, outline=True)
        elif row["kind"] == "tap":
            fill(row, TAP_COLOUR)
        elif row["kind"] == "cell":
            fill(row, unit_colour(row["unit"]))
        else:
            grown = dict(row, lx=float(row["lx"]) - 0.2, ux=float(row["ux"]) + 0.2,
                         ly=float(row["ly"]) - 0.6, uy=float(row["uy"]) + 0.6)
            fill(grown, PIN_COLOUR)
    write_png(png, pixels, width, height)


def demand(demand_csv, png):
    with open(demand_csv) as handle:
        header = handle.readline().split()
        grid = [[float(value) for value in line.split(",")] for line in handle if line.strip()]
    bin_um = float(header[2])
    columns, rows = len(grid[0]), len(grid)
    cell = int(bin_um * SCALE)
    width, height = columns * cell, rows * cell
    peak = max(max(line) for line in grid) or 1.0
    pixels = bytearray(width * height * 3)
    for row, line in enumerate(grid):
        for column, value in enumerate(line):
            level = value / peak
            colour = (int(255 * min(1, 2 * level)), int(255 * min(1, 2 * (1 - level))), 40)
            for y in range(row * cell, (row + 1) * cell):
                offset = ((height - 1 - y) * width + column * cell) * 3
                pixels[offset:offset + cell * 3] = bytes(colour) * cell
    write_png(png, pixels, width, height)
    print("demand peak %.2f um/um2 in bins of %.1f um" % (peak, bin_um))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--demand", required=True)
    parser.add_argument("--placement-png", required=True)
    parser.add_argument("--demand-png", required=True)
    arguments = parser.parse_args()
    placement(arguments.cells, arguments.placement_png)
    demand(arguments.demand, arguments.demand_png)


if __name__ == "__main__":
    main()
