#!/usr/bin/env python3
"""Map of the detailed router's markers over the top's die and tiles, as a PNG.

usage: marker_map.py DEF TILE_LEF DRC_REPORT PNG

The die and the tiles come from the DEF (DIEAREA, and the components whose master is the LEF's macro, with its
SIZE); the markers from the report that detailed_route -output_drc writes. Each marker is drawn 2 um square, so that
a single one shows at the picture's scale.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "vdiv_array"))
from picture import Canvas  # noqa: E402

DIE = (40, 40, 40)
TILE = (150, 150, 150)
OUTLINE = (20, 20, 20)
MARKER = (230, 30, 30)


def read_def(path, macro):
    units = None
    die = None
    tiles = []
    pattern = re.compile(r"^-\s+\S+\s+" + re.escape(macro) + r"\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("- ") and macro in line:
                found = pattern.match(line)
                if found:
                    tiles.append((float(found.group(1)), float(found.group(2)), found.group(3)))
    if units is None or die is None:
        sys.exit(f"marker_map: {path} has no UNITS or DIEAREA")
    if not tiles:
        sys.exit(f"marker_map: {path} places no {macro}")
    die = [value / units for value in die]
    tiles = [(x / units, y / units, orient) for x, y, orient in tiles]
    return (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2])), tiles


def read_lef(path):
    macro = size = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"] and macro is None:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and size is None:
                size = (float(fields[1]), float(fields[3]))
    if macro is None or size is None:
        sys.exit(f"marker_map: {path} has no MACRO with a SIZE")
    return macro, size


def read_markers(path):
    markers = []
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as handle:
        for line in handle:
            if "bbox" not in line:
                continue
            found = box.search(line)
            if not found:
                sys.exit(f"marker_map: unparsed line in {path}: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return markers


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    macro, (width, height) = read_lef(sys.argv[2])
    die, tiles = read_def(sys.argv[1], macro)
    markers = read_markers(sys.argv[3])
    canvas = Canvas(die[2], die[3])
    canvas.fill(die, DIE)
    for x, y, orient in tiles:
        # A quarter turn swaps the outline's sides; the tiles stand upright or mirrored only
        w, h = (height, width) if orient in ("R90", "R270", "MXR90", "MYR90") else (width, height)
        canvas.fill((x, y, x + w, y + h), TILE)
        canvas.outline((x, y, x + w, y + h), OUTLINE)
    for x, y in markers:
        canvas.fill((x - 1, y - 1, x + 1, y + 1), MARKER)
    canvas.write(sys.argv[4])
    print(f"marker_map: {len(markers)} markers, {len(tiles)} tiles")


if __name__ == "__main__":
    main()
