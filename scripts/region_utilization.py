#!/usr/bin/env python3
# ===========================================================================
# region_utilization.py
# Used and total sites of each floorplan region
# ===========================================================================
"""Count the logic cells, flip-flops, block RAMs and multipliers placed in
each region of flow/floorplan.py against the sites of the region.

The placement and the sites are the placement.json and sites.json that
flow/dump_placement.py writes before routing. A region counts every cell
placed inside its box, held there or not, and the box includes its edges
as nextpnr's rectangular regions do.
"""

import argparse
import ast
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

KINDS = [
    ("Logic cells", "TRELLIS_COMB"),
    ("Flip-flops", "TRELLIS_FF"),
    ("Block RAM", "DP16KD"),
    ("Multipliers", "MULT18X18D"),
]

# Parts of the floorplan that bind cells to sites instead of boxes
SITE_PARTS = {"pinned", "records"}


def fail(message):
    print(f"region_utilization: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def literal(tree, name, path):
    for node in tree.body:
        if (isinstance(node, ast.Assign) and len(node.targets) == 1
                and isinstance(node.targets[0], ast.Name) and node.targets[0].id == name):
            try:
                return ast.literal_eval(node.value)
            except ValueError:
                fail(f"{path}: {name} is not a literal")
    fail(f"{path}: no top-level {name}")


def regions_of(floorplan, parts):
    """Boxes of the regions that the named parts apply, read without running the file."""
    try:
        tree = ast.parse(Path(floorplan).read_text())
    except (OSError, SyntaxError) as error:
        fail(f"cannot read {floorplan}: {error}")
    boxes = literal(tree, "REGIONS", floorplan)
    part_regions = literal(tree, "PARTS", floorplan)
    unknown = set(parts) - set(part_regions) - SITE_PARTS
    if unknown:
        fail(f"unknown floorplan parts {sorted(unknown)}")
    names = [region for part in parts if part in part_regions for region in part_regions[part]]
    if not names:
        fail(f"parts {','.join(parts)} apply no region")
    for name in names:
        box = boxes.get(name)
        if not (isinstance(box, tuple) and len(box) == 4 and all(isinstance(v, int) for v in box)):
            fail(f"{floorplan}: region {name} has no box of four integers")
    return {name: boxes[name] for name in names}


def count(placement, sites, regions):
    types = {kind for _, kind in KINDS}
    capacity = {}
    for entry in sites:
        if len(entry) != 4:
            fail(f"site entry {entry!r} is not [type, x, y, count]")
        kind, x, y, number = entry
        capacity[(kind, x, y)] = capacity.get((kind, x, y), 0) + number

    totals = {name: dict.fromkeys(types, 0) for name in regions}
    totals["Device"] = dict.fromkeys(types, 0)
    for (kind, x, y), number in capacity.items():
        if kind not in types:
            continue
        totals["Device"][kind] += number
        for name, (x0, y0, x1, y1) in regions.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                totals[name][kind] += number

    used = {name: dict.fromkeys(types, 0) for name in totals}
    per_tile = {}
    for entry in placement:
        if len(entry) != 4:
            fail(f"placement entry {entry!r} has no cell type; flow/dump_placement.py "
                 "writes [name, x, y, type]")
        name, x, y, kind = entry
        if kind not in types:
            continue
        per_tile[(kind, x, y)] = per_tile.get((kind, x, y), 0) + 1
        if per_tile[(kind, x, y)] > capacity.get((kind, x, y), 0):
            fail(f"cell {name} ({kind}) at ({x}, {y}) exceeds the sites of its tile")
        used["Device"][kind] += 1
        for region, (x0, y0, x1, y1) in regions.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                used[region][kind] += 1
    if not any(used["Device"].values()):
        fail("no logic cell, flip-flop, block RAM or multiplier is placed")
    return used, totals


def table(regions, used, totals):
    def cell(region, kind):
        total = totals[region][kind]
        share = f" ({100 * used[region][kind] / total:.0f}%)" if total else ""
        return f"{used[region][kind]:,} / {total:,}{share}"

    rows = [[name, f"{box[0]} to {box[2]}", f"{box[1]} to {box[3]}"] +
            [cell(name, kind) for _, kind in KINDS] for name, box in regions.items()]
    rows.append(["Device", "", ""] + [cell("Device", kind) for _, kind in KINDS])
    headers = ["Region", "Columns", "Rows"] + [label for label, _ in KINDS]
    widths = [max(len(row[i]) for row in rows + [headers]) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("placement", help="placement.json of flow/dump_placement.py")
    parser.add_argument("sites", help="sites.json of flow/dump_placement.py")
    parser.add_argument("--floorplan", default=str(ROOT / "flow" / "floorplan.py"))
    parser.add_argument("--parts", default=os.environ.get("WFD_FLOORPLAN", "sram,halves,pinned"),
                        help="floorplan parts whose regions are counted, as in WFD_FLOORPLAN")
    args = parser.parse_args()

    parts = [part for part in args.parts.split(",") if part]
    if parts == ["none"]:
        fail("floorplan none applies no region")
    regions = regions_of(args.floorplan, parts)
    used, totals = count(load_json(args.placement), load_json(args.sites), regions)
    sys.stdout.write(table(regions, used, totals))
    return 0


if __name__ == "__main__":
    sys.exit(main())
