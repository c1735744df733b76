#!/usr/bin/env python3
# ============================================================================
# route_marker_tiles.py  Detailed-route markers counted in 10 um tiles
# ============================================================================
# route_marker_tiles.py REPORT [TILES]
# Counts the markers of a detailed-route violation report by layer and by
# 10 um tile (marker centre), and prints the 25 tiles with the most, each
# with its cell and new-cell share from a table of scripts/tile_density.tcl
# (PFA_BIN=10) when one is given. A report without markers, or a marker
# line that does not parse, is an error. Used by runs/023.

import collections
import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: route_marker_tiles.py REPORT [TILES]")
    tiles = collections.Counter()
    layers = collections.Counter()
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            if "bbox =" not in line:
                continue
            match = BOX.search(line)
            if not match:
                sys.exit(f"route_marker_tiles: line {number} does not parse: {line.strip()}")
            x = (float(match[1]) + float(match[3])) / 2
            y = (float(match[2]) + float(match[4])) / 2
            tiles[(int(x // 10), int(y // 10))] += 1
            layers[match[5]] += 1
    if not tiles:
        sys.exit("route_marker_tiles: no markers in the report")
    density = {}
    if len(sys.argv) == 3:
        with open(sys.argv[2]) as handle:
            for line in handle:
                key, cells, new = line.split()
                column, row = key.split(",")
                density[(int(column), int(row))] = f"cells {cells}%, new {new}%"
    print(f"markers {sum(tiles.values())}: " + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))
    for (column, row), count in tiles.most_common(25):
        print(f"tile {column * 10}-{column * 10 + 10} um, {row * 10}-{row * 10 + 10} um: {count}"
              f"  {density.get((column, row), 'no rows')}")


if __name__ == "__main__":
    main()
