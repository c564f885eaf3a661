#!/usr/bin/env python3
"""Draw a router2 congestion map, with the lane slots of the floorplan, as a small PNG."""

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_picture  # noqa: E402

SCALE = placement_picture.SCALE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", help="congestion_congestion_by_coordinate_N.csv of a router2 heat map")
    parser.add_argument("png")
    parser.add_argument("--floorplan", help="floorplan.json written by the pre-place script")
    args = parser.parse_args()

    # read the grid, one row per column of tiles
    with open(args.csv) as handle:
        rows = [[float(value) for value in row if value.strip()] for row in csv.reader(handle)]
    if not rows or not any(rows):
        sys.exit(f"congestion_picture: no figures in {args.csv}")
    columns, height_tiles = len(rows), max(len(row) for row in rows)
    peak = max(max(row) for row in rows if row)
    if peak <= 0:
        sys.exit(f"congestion_picture: {args.csv} shows no congestion")

    # shade each tile from dark to red by its overuse
    width, height = columns * SCALE, height_tiles * SCALE
    pixels = bytearray([24, 24, 24] * width * height)
    total = 0.0
    for x, row in enumerate(rows):
        for y, value in enumerate(row):
            if value <= 0:
                continue
            total += value
            level = value / peak
            colour = bytes((int(80 + 175 * level), int(60 * (1 - level)), int(60 * (1 - level))))
            for dy in range(SCALE - 1):
                for dx in range(SCALE - 1):
                    offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                    pixels[offset:offset + 3] = colour

    # outline the lane slots
    slots = 0
    if args.floorplan:
        with open(args.floorplan) as handle:
            floorplan = json.load(handle)
        for entry in floorplan.get("lanes", []):
            placement_picture.outline(pixels, width, height, entry["slot"], placement_picture.LANE_OUTLINE)
            slots += 1
    placement_picture.write_png(args.png, width, height, pixels)
    print(f"congestion_picture: {columns}x{height_tiles} tiles, peak {peak:.0f}, total {total:.0f}, "
          f"{slots} lane slots, {width}x{height} px")


if __name__ == "__main__":
    main()
