#!/usr/bin/env python3
# ===========================================================================
# trim_carry.py
# Carry-chain ends that need no feed cell
# ===========================================================================
"""Disconnect carry ends of a synthesized netlist that nextpnr would feed.

nextpnr-ecp5 adds a whole CCU2C after every chain whose last COUT is
connected, even to a net nobody reads, and before every chain whose CIN is
tied to a constant. Each such cell takes two logic cells and lengthens the
chain. An unread COUT is disconnected. A constant CIN is disconnected when
the first half of the cell cannot pass it on: its LUT4 is zero for every
value of its live inputs, so the carry out of that half is the half's own
LUT2 term, and its sum S0, which would follow CIN, has no reader.
"""
import argparse
import json
import sys
from collections import Counter


def fail(message):
    print(f"trim_carry: {message}", file=sys.stderr)
    sys.exit(1)


def top_module(netlist):
    tops = [name for name, module in netlist.get("modules", {}).items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}")
    return netlist["modules"][tops[0]]


def read_counts(module):
    readers = Counter()
    for cell in module["cells"].values():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                readers.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            readers.update(bit for bit in port["bits"] if isinstance(bit, int))
    return readers


def parameter(cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        fail(f"CCU2C without {name}")
    if isinstance(value, int):
        return value
    if all(ch in "01" for ch in value):
        return int(value, 2)
    return value.strip()


def lut_always_zero(init, tied):
    # tied maps an input index (A=0 .. D=3) to its constant value
    for index in range(16):
        if all((index >> bit) & 1 == value for bit, value in tied.items()):
            if (init >> index) & 1:
                return False
    return True


def trim(module):
    readers = read_counts(module)
    carries = 0
    cut_out = 0
    cut_in = 0

    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        carries += 1
        ports = cell["connections"]

        # Unread carry out
        carry_out = ports.get("COUT", [])
        if len(carry_out) == 1 and isinstance(carry_out[0], int) and readers[carry_out[0]] == 0:
            ports["COUT"] = ["x"]
            cut_out += 1

        # Constant carry in that the first half never passes on
        carry_in = ports.get("CIN", [])
        if len(carry_in) != 1 or carry_in[0] not in ("0", "1"):
            continue
        if parameter(cell, "INJECT1_0") != "NO":
            continue
        sum_bits = ports.get("S0", [])
        if any(isinstance(bit, int) and readers[bit] for bit in sum_bits):
            continue
        tied = {}
        live = True
        for bit, name in enumerate("ABCD"):
            value = ports.get(f"{name}0", ["x"])
            if len(value) != 1:
                fail(f"CCU2C input {name}0 of width {len(value)}")
            if value[0] in ("0", "1"):
                tied[bit] = int(value[0])
            elif value[0] in ("x", "z"):
                live = False
        if not live:
            continue
        if lut_always_zero(parameter(cell, "INIT0"), tied):
            ports["CIN"] = ["x"]
            cut_in += 1

    return carries, cut_out, cut_in


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="yosys JSON netlist, rewritten in place unless --out is given")
    parser.add_argument("--out", help="output netlist")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")

    module = top_module(netlist)
    if "cells" not in module or "ports" not in module:
        fail("top module without cells or ports")
    carries, cut_out, cut_in = trim(module)

    with open(args.out or args.netlist, "w") as handle:
        json.dump(netlist, handle)
    print(f"trim_carry: {carries} carry cells, {cut_out} unread COUT and "
          f"{cut_in} constant CIN disconnected")


if __name__ == "__main__":
    main()
