#!/usr/bin/env python3
# ===========================================================================
# wire_demand.py
# Placement wire demand map, summed by tile block and unit
# ===========================================================================
"""Estimate the routing demand of a placement from its net bounding boxes.

Each net adds (w + h) / (w * h) times a pin-count factor to every tile of
its bounding box (the RUDY estimate). The map is summed over square blocks
of tiles, and the nets of the densest blocks are summed by unit, with names
cut as in scripts/congestion_summary.py.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"_(LUT4|CCU2C|TRELLIS|DP16KD|PDPW16KD|MULT18X18D|DPR16X4)\b.*")
INDEX = re.compile(r"\[\d+\]")


# Steiner length over half the bounding box perimeter, by pin count
def pin_factor(pins):
    table = {2: 1.0, 3: 1.0, 4: 1.08, 5: 1.15, 6: 1.22, 7: 1.28, 8: 1.34, 9: 1.40, 10: 1.45}
    if pins in table:
        return table[pins]
    if pins <= 50:
        return 1.45 + (pins - 10) * (2.79 - 1.45) / 40
    return 2.79 + 0.02616 * (pins - 50)


def unit_of(name, depth):
    name = CELL_SUFFIX.sub("", name)
    return INDEX.sub("[*]", ".".join(name.split(".")[:depth]))


def load(path):
    try:
        nets = json.load(open(path))
    except (OSError, ValueError) as error:
        raise SystemExit(f"wire_demand: {path}: {error}")
    if not isinstance(nets, list) or not nets:
        raise SystemExit(f"wire_demand: {path}: no net")
    for row in nets:
        if (not isinstance(row, list) or len(row) != 6 or not isinstance(row[0], str)
                or not all(isinstance(value, int) for value in row[1:])):
            raise SystemExit(f"wire_demand: {path}: unparsed entry {row!r}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", type=Path, help="nets.json of flow/dump_placement.py")
    parser.add_argument("--block", type=int, default=8, help="tiles per block side")
    parser.add_argument("--top", type=int, default=5, help="densest blocks to break down")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels of a unit")
    args = parser.parse_args()

    nets = load(args.nets)
    width = max(row[3] for row in nets) + 1
    height = max(row[4] for row in nets) + 1
    grid = [[0.0] * height for _ in range(width)]
    blocks = collections.defaultdict(collections.Counter)

    for name, x0, y0, x1, y1, pins in nets:
        w = x1 - x0 + 1
        h = y1 - y0 + 1
        density = (w + h) / (w * h) * pin_factor(pins)
        unit = unit_of(name, args.depth)
        for x in range(x0, x1 + 1):
            column = grid[x]
            for y in range(y0, y1 + 1):
                column[y] += density
        for bx in range(x0 // args.block, x1 // args.block + 1):
            for by in range(y0 // args.block, y1 // args.block + 1):
                tiles = ((min(x1, bx * args.block + args.block - 1) - max(x0, bx * args.block) + 1) *
                         (min(y1, by * args.block + args.block - 1) - max(y0, by * args.block) + 1))
                blocks[(bx, by)][unit] += density * tiles

    totals = {key: sum(counter.values()) for key, counter in blocks.items()}
    peak = max(max(column) for column in grid)
    mean = sum(sum(column) for column in grid) / (width * height)
    print(f"wire_demand: {len(nets)} nets, grid {width} x {height}, "
          f"tile demand mean {mean:.1f}, peak {peak:.1f}")

    print(f"block sums ({args.block} x {args.block} tiles, rows are y, columns x):")
    for by in range((height + args.block - 1) // args.block):
        cells = [totals.get((bx, by), 0.0) for bx in range((width + args.block - 1) // args.block)]
        print(f"  y{by * args.block:3d} " + " ".join(f"{value:6.0f}" for value in cells))

    for key in sorted(totals, key=totals.get, reverse=True)[:args.top]:
        bx, by = key
        print(f"block x{bx * args.block}-{bx * args.block + args.block - 1} "
              f"y{by * args.block}-{by * args.block + args.block - 1}: {totals[key]:.0f}")
        for unit, value in blocks[key].most_common(6):
            print(f"  {value / totals[key] * 100:5.1f}%  {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
