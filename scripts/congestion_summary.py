#!/usr/bin/env python3
# ===========================================================================
# congestion_summary.py
# Router2 congestion maps summed by unit and tile block
# ===========================================================================
"""Summarize the router2 heat maps of one routing iteration.

Net names are cut after the cell suffix that nextpnr and yosys append and
then after DEPTH hierarchy levels, with indices folded, so that every
tracker or channel of a unit adds to one line.
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"_(LUT4|CCU2C|TRELLIS|DP16KD|PDPW16KD|MULT18X18D|DPR16X4)\b.*")
INDEX = re.compile(r"\[\d+\]")


def by_unit(path, depth):
    totals = collections.Counter()
    with open(path) as handle:
        for row in csv.reader(handle):
            if not row:
                continue
            if len(row) != 2 or not row[1].strip().isdigit():
                raise ValueError(f"{path}: unparsed line {row!r}")
            name = CELL_SUFFIX.sub("", row[0])
            unit = INDEX.sub("[*]", ".".join(name.split(".")[:depth]))
            totals[unit] += int(row[1])
    if not totals:
        raise ValueError(f"{path}: no net")
    return totals


def by_block(path, block):
    with open(path) as handle:
        grid = [[int(value) for value in row if value != ""] for row in csv.reader(handle) if row]
    if not grid:
        raise ValueError(f"{path}: empty map")
    columns = max(len(row) for row in grid)
    lines = []
    for x in range(0, len(grid), block):
        cells = []
        for y in range(0, columns, block):
            cells.append(sum(grid[i][j] for i in range(x, min(x + block, len(grid)))
                             for j in range(y, min(y + block, len(grid[i])))))
        lines.append(" ".join(f"{value:6d}" for value in cells))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="seed folder with heat_*.csv")
    parser.add_argument("--iteration", type=int, help="default: the last one written")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--block", type=int, default=8)
    args = parser.parse_args()

    iterations = sorted(int(path.stem.rsplit("_", 1)[1])
                        for path in args.folder.glob("heat_congestion_by_net_*.csv"))
    if not iterations:
        sys.exit(f"congestion_summary: no heat map in {args.folder}")
    iteration = args.iteration if args.iteration is not None else iterations[-1]

    units = by_unit(args.folder / f"heat_congestion_by_net_{iteration}.csv", args.depth)
    total = sum(units.values())
    print(f"Iteration {iteration}, {total} congestion units")
    print()
    print(f"{'units':>8s} {'share':>6s}  net group")
    for unit, count in units.most_common(args.top):
        print(f"{count:8d} {100 * count / total:5.1f}%  {unit}")
    print()
    print(f"By block of {args.block} x {args.block} tiles, one line per {args.block} columns:")
    for line in by_block(args.folder / f"heat_congestion_by_coordinate_{iteration}.csv", args.block):
        print(line)


if __name__ == "__main__":
    main()
