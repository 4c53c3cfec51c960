#!/usr/bin/env python3
# ===========================================================================
# lut_depth.py
# Logic levels from register to register in a synth_ecp5 netlist
# ===========================================================================
"""Count the logic levels in front of every register input of a yosys
JSON netlist written by synth_ecp5, and list the deepest endpoint groups.

A level is a LUT4, a PFUMX or L6MUX21 multiplexer, a CCU2C carry cell or
the asynchronous read of a TRELLIS_DPR16X4. A carry chain counts one level
for the cell that its inputs enter and none for the ripple. Flip-flop
outputs, block RAM and multiplier outputs and top-level ports are level
zero. An endpoint is a flip-flop input (data, clock enable, local reset),
a block RAM or multiplier input or a LUT RAM write input. Endpoints are
grouped by cell name with bit indices and yosys suffixes removed.

usage: lut_depth.py NETLIST.json [--top wfd_top] [--min 5] [--count 40]
       [--match TEXT]
"""

import argparse
import json
import re
import sys
from collections import defaultdict

COMB = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
}
SEQ_SINK_TYPES = ("TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "TRELLIS_DPR16X4")


def group_name(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
    name = re.sub(r"\$.*$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wfd_top")
    parser.add_argument("--min", type=int, default=5)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--match", default="")
    parser.add_argument("--trace", default="",
                        help="print the deepest path into the first group containing this text")
    parser.add_argument("--clock", default="",
                        help="keep endpoints whose clock net name contains this text")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    if args.top not in netlist.get("modules", {}):
        sys.exit(f"lut_depth: module {args.top} not in {args.netlist}")
    module = netlist["modules"][args.top]
    cells = module["cells"]

    # Driver of every net bit: (cell, kind, input bits)
    driver = {}
    owner = {}
    for name, cell in cells.items():
        kind = cell["type"]
        conns = cell["connections"]
        if kind in COMB:
            ins, outs = COMB[kind]
            bits = [b for port in ins for b in conns.get(port, [])]
            for port in outs:
                for bit in conns.get(port, []):
                    driver[bit] = (1, bits)
                    owner[bit] = name
        elif kind == "CCU2C":
            data = [b for port in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
                    for b in conns.get(port, [])]
            cin = conns.get("CIN", [])
            for port in ("S0", "S1", "COUT"):
                for bit in conns.get(port, []):
                    driver[bit] = ("carry", data, cin)
                    owner[bit] = name
        elif kind == "TRELLIS_DPR16X4":
            addr = [b for port in ("RAD",) for b in conns.get(port, [])]
            for bit in conns.get("DO", []):
                driver[bit] = (1, addr)
                owner[bit] = name
        # Every other output is a level-zero source.

    depth = {}
    unknown = set()
    sys.setrecursionlimit(100000)

    def level(bit):
        if isinstance(bit, str):
            return 0
        if bit in depth:
            return depth[bit]
        entry = driver.get(bit)
        if entry is None:
            depth[bit] = 0
            return 0
        depth[bit] = 0  # breaks a combinational loop, reported below
        if entry[0] == "carry":
            _, data, cin = entry
            value = max([level(b) + 1 for b in data] + [level(b) for b in cin] + [1])
        else:
            value = max([level(b) for b in entry[1]] + [0]) + entry[0]
        depth[bit] = value
        return value

    # Clock net names, public names first
    clock_name = {}
    for net, info in sorted(module["netnames"].items(),
                            key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for bit in info["bits"]:
            clock_name.setdefault(bit, net)

    sinks = defaultdict(lambda: [0, 0, ""])
    for name, cell in cells.items():
        kind = cell["type"]
        if args.clock and kind in SEQ_SINK_TYPES:
            clocks = [clock_name.get(b, "") for port in ("CLK", "CLKA", "CLKB", "WCK")
                      for b in cell["connections"].get(port, [])]
            if not any(args.clock in c for c in clocks):
                continue
        if kind not in SEQ_SINK_TYPES:
            if kind not in COMB and kind not in ("CCU2C",):
                unknown.add(kind)
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input":
                continue
            if port in ("CLK", "CLKA", "CLKB", "WCK"):
                continue
            if kind == "TRELLIS_DPR16X4" and port == "RAD":
                continue
            worst = max([level(b) for b in bits] + [0])
            key = group_name(name)
            entry = sinks[key]
            if worst > entry[0]:
                entry[0], entry[2] = worst, port
            entry[1] += 1

    if args.trace:
        net_name = {}
        for net, info in module["netnames"].items():
            for bit in info["bits"]:
                net_name.setdefault(bit, net)
        for name, cell in cells.items():
            if cell["type"] in SEQ_SINK_TYPES and args.trace in name:
                ports = [(max([level(b) for b in bits] + [0]), port, bits)
                         for port, bits in cell["connections"].items()
                         if cell.get("port_directions", {}).get(port) == "input"]
                d, port, bits = max(ports, key=lambda x: x[0])
                print(f"path into {name}.{port}, {d} levels")
                bit = max(bits, key=level)
                while bit in driver:
                    entry = driver[bit]
                    ins = entry[1] + (entry[2] if entry[0] == "carry" else [])
                    print(f"  {level(bit):>3} {cells[owner[bit]]['type']:<8} {net_name.get(bit, bit)}")
                    if not ins:
                        break
                    bit = max(ins, key=level)
                print(f"  {level(bit):>3} source   {net_name.get(bit, bit)}")
                break

    rows = sorted(((d, n, k, p) for k, (d, n, p) in sinks.items()
                   if d >= args.min and args.match in k), reverse=True)
    print(f"{'levels':>6} {'inputs':>7} {'pin':<5} endpoint group")
    for d, n, k, p in rows[: args.count]:
        print(f"{d:>6} {n:>7} {p:<5} {k}")
    histogram = defaultdict(int)
    for d, _, _ in sinks.values():
        histogram[d] += 1
    print("groups by deepest input:",
          ", ".join(f"{d}: {histogram[d]}" for d in sorted(histogram)))
    other = sorted(unknown - {"TRELLIS_IO", "$scopeinfo"})
    if other:
        print("cells taken as level-zero sources:", ", ".join(other))


if __name__ == "__main__":
    main()
