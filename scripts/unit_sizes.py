#!/usr/bin/env python3
# ===========================================================================
# unit_sizes.py
# Per-instance cell totals from yosys stat
# ===========================================================================
"""Sum the cells of every instance of a hierarchical yosys stat report.

Logic cells are counted as the packer places them: one per LUT4, two per
CCU2C and four per TRELLIS_DPR16X4, whose write port also takes a RAMW
site of its own.
"""

import argparse
import collections
import re
import sys

# ---------------------------------------------------------------------------
# Parsing
# ---------------------------------------------------------------------------
MODULE = re.compile(r"^=== (.+) ===$")
COUNT = re.compile(r"^\s+(\d+)\s+(\S+)$")


def parse(text):
    modules = {}
    name = None
    for line in text.splitlines():
        match = MODULE.match(line)
        if match:
            name = match.group(1)
            if name == "design hierarchy":
                name = None
                continue
            modules[name] = (collections.Counter(), collections.Counter())
            in_submodules = False
            continue
        if name is None:
            continue
        match = COUNT.match(line)
        if not match:
            continue
        number, kind = int(match.group(1)), match.group(2)
        if kind == "submodules":
            in_submodules = True
        elif in_submodules:
            modules[name][1][kind] += number
        else:
            modules[name][0][kind] += number
    if not modules:
        raise ValueError("no module statistics found")
    return modules


def totals(modules, name, memo):
    if name not in memo:
        cells, children = modules[name]
        total = collections.Counter(cells)
        for child, number in children.items():
            if child not in modules:
                raise ValueError(f"submodule {child} of {name} has no statistics")
            for kind, count in totals(modules, child, memo).items():
                total[kind] += count * number
        memo[name] = total
    return memo[name]


def logic_cells(total):
    return total["LUT4"] + 2 * total["CCU2C"] + 4 * total["TRELLIS_DPR16X4"]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def report(modules, top, depth, min_cells):
    memo = {}
    header = (f"{'instance':58s} {'logic':>7s} {'LUT4':>7s} {'CCU2C':>6s} "
              f"{'DPR16X4':>7s} {'FF':>7s} {'EBR':>4s} {'MULT':>4s}")
    lines = [header, "-" * len(header)]

    def visit(name, path, level):
        total = totals(modules, name, memo)
        ebr = total["DP16KD"] + total["PDPW16KD"]
        lines.append(f"{'  ' * level + path:58s} {logic_cells(total):7d} {total['LUT4']:7d} "
                     f"{total['CCU2C']:6d} {total['TRELLIS_DPR16X4']:7d} "
                     f"{total['TRELLIS_FF']:7d} {ebr:4d} {total['MULT18X18D']:4d}")
        if level >= depth:
            return
        children = [child for child in modules[name][1] if child in modules]
        children.sort(key=lambda child: -logic_cells(totals(modules, child, memo)))
        for child in children:
            if logic_cells(totals(modules, child, memo)) >= min_cells:
                visit(child, child.split(".")[-1], level + 1)

    visit(top, top, 0)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat")
    parser.add_argument("--top", default="wfd_top")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--min-cells", type=int, default=300)
    args = parser.parse_args()

    modules = parse(open(args.stat).read())
    if args.top not in modules:
        sys.exit(f"unit_sizes: top {args.top} not in {args.stat}")
    print(report(modules, args.top, args.depth, args.min_cells))


if __name__ == "__main__":
    main()
