#!/usr/bin/env python3
# ===========================================================================
# placement_picture.py
# PNG picture of a placed design, one colour per unit
# ===========================================================================
#
# Reads the cell locations that flow/dump_placement.py saves before routing
# ([name, x, y, type] per cell, or [name, x, y] from older runs), or the JSON
# that nextpnr writes with --write, and paints each tile in the colour of the
# unit that holds most of its cells. Tiles with no cell stay dark. The
# picture is scaled up by a whole factor and written with zlib, so no
# imaging package is needed.
#
#   placement_picture.py PLACEMENT_JSON OUT_PNG [--scale N]

import argparse
import collections
import json
import re
import struct
import sys
import zlib

COLUMNS = 127
ROWS = 96

# Units by instance prefix, first match wins, with their colours
UNITS = [
    ("path-delay trackers",  r"^u_path_delay_gen\.lanes\[\d+\]\.lane_unit\.trackers", (230, 90, 60)),
    ("path-delay control",   r"^u_path_delay_gen\.",                                  (250, 170, 120)),
    ("delay-and-sum lanes",  r"^u_das_core\.g_lane",                                  (70, 140, 230)),
    ("records",              r"^u_das_core\.u_records",                               (120, 200, 250)),
    ("SRAM controllers",     r"^u_sram\.",                                            (90, 200, 90)),
    ("ADC capture",          r"^u_adc_capture\.",                                     (240, 220, 70)),
    ("Ethernet",             r"^u_eth_port\.",                                        (200, 110, 220)),
    ("envelope and gates",   r"^u_(envelope|gates)\.",                                (150, 240, 200)),
    ("other",                r".",                                                    (170, 170, 170)),
]
EMPTY = (25, 25, 30)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            return index
    return len(UNITS) - 1


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement_json")
    parser.add_argument("out_png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.placement_json))
    if isinstance(design, list):
        cells = [(entry[0], entry[1], entry[2]) for entry in design]
    else:
        modules = design["modules"]
        top = modules["wfd_top"] if "wfd_top" in modules else next(iter(modules.values()))
        cells = []
        for name, cell in top["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = BEL.match(bel)
            if not match:
                raise SystemExit(f"unparsed BEL {bel!r} of cell {name}")
            cells.append((name, int(match.group(1)), int(match.group(2))))

    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, x, y in cells:
        if not (0 <= x < COLUMNS and 0 <= y < ROWS):
            raise SystemExit(f"cell {name} at ({x}, {y}) is off the device grid")
        tiles[(x, y)][unit_of(name)] += 1
        placed += 1
    if placed == 0:
        raise SystemExit("no placed cell in the netlist; was it written after placement?")

    scale = args.scale
    width, height = COLUMNS * scale, ROWS * scale
    pixels = []
    counts = collections.Counter()
    for y in range(ROWS):
        row = []
        for x in range(COLUMNS):
            colour = EMPTY
            if (x, y) in tiles:
                unit = tiles[(x, y)].most_common(1)[0][0]
                colour = UNITS[unit][2]
                counts[unit] += 1
            row.extend(colour * scale)
        for _ in range(scale):
            pixels.append(row)
    write_png(args.out_png, width, height, pixels)

    print(f"{placed} placed cells on {len(tiles)} tiles, {args.out_png} {width}x{height}")
    for index, (label, _, colour) in enumerate(UNITS):
        print(f"  {label:22s} rgb{colour}  {counts[index]} tiles")


if __name__ == "__main__":
    sys.exit(main())
