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

Every other chain with a constant CIN is given a first half that ignores
CIN. When the last half of the chain is unused, every half moves up by one
and a half that injects the constant takes the first place. Otherwise the
first half injects its own carry out, and its sum moves to a LUT4. Each
rewritten chain is simulated against the original before it is written.
"""
import argparse
import json
import random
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
    module.setdefault("trimmed_carry_in", [])

    for name, cell in module["cells"].items():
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
        for bit, letter in enumerate("ABCD"):
            value = ports.get(f"{letter}0", ["x"])
            if len(value) != 1:
                fail(f"CCU2C input {letter}0 of width {len(value)}")
            if value[0] in ("0", "1"):
                tied[bit] = int(value[0])
            elif value[0] in ("x", "z"):
                live = False
        if not live:
            continue
        if lut_always_zero(parameter(cell, "INIT0"), tied):
            ports["CIN"] = ["x"]
            cut_in += 1
            module["trimmed_carry_in"].append(name)

    return carries, cut_out, cut_in


# ---------------------------------------------------------------------------
# Chain starts
# ---------------------------------------------------------------------------
HALF_PORTS = ("A", "B", "C", "D")


def half_of(cell, index):
    ports = cell["connections"]
    return {
        "init": parameter(cell, f"INIT{index}"),
        "inputs": [ports.get(f"{name}{index}", ["0"])[0] for name in HALF_PORTS],
        "sum": ports.get(f"S{index}", ["x"])[0],
    }


def set_half(cell, index, half):
    cell["parameters"][f"INIT{index}"] = format(half["init"], "016b")
    for name, bit in zip(HALF_PORTS, half["inputs"]):
        cell["connections"][f"{name}{index}"] = [bit]
    cell["connections"][f"S{index}"] = [half["sum"]]


def lut(init, inputs):
    return (init >> sum(bit << position for position, bit in enumerate(inputs))) & 1


def simulate(halves, carry_in, values):
    # yosys CCU2C model with INJECT1 off: F = LUT4, S = F ^ carry,
    # carry out = F ? carry : INIT[{B,A}]
    sums = {}
    carry = carry_in
    for half in halves:
        inputs = [int(bit) if bit in ("0", "1") else values.get(bit, 0) for bit in half["inputs"]]
        function = lut(half["init"], inputs)
        generate = lut(half["init"] & 0xF, inputs[:2])
        if isinstance(half["sum"], int):
            sums[half["sum"]] = function ^ carry
        carry = carry if function else generate
    return sums, carry


def chains_of(cells, readers):
    by_carry_out = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            bit = cell["connections"].get("COUT", ["x"])[0]
            if isinstance(bit, int):
                by_carry_out[bit] = name
    following = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            bit = cell["connections"].get("CIN", ["x"])[0]
            if isinstance(bit, int) and bit in by_carry_out:
                following[by_carry_out[bit]] = name
    chains = []
    for name, cell in cells.items():
        if cell["type"] != "CCU2C" or cell["connections"].get("CIN", ["x"])[0] not in ("0", "1"):
            continue
        chain = [name]
        while chain[-1] in following:
            bit = cells[chain[-1]]["connections"]["COUT"][0]
            if readers[bit] != 1:
                break
            chain.append(following[chain[-1]])
        chains.append(chain)
    return chains


def generator(constant):
    # D high reads INIT[15:8], which stays clear, so the half injects INIT[0]
    return {"init": constant, "inputs": ["0", "0", "0", "1"], "sum": "x"}


def rewrite_chain_starts(module, vectors=64):
    cells = module["cells"]
    readers = read_counts(module)
    moved = 0
    split = 0
    extra = {}
    module.setdefault("rewritten_chains", [])

    for chain in chains_of(cells, readers):
        members = [cells[name] for name in chain]
        if any(parameter(cell, key) != "NO" for cell in members for key in ("INJECT1_0", "INJECT1_1")):
            continue
        if any(len(bits) != 1 for cell in members for bits in cell["connections"].values()):
            continue
        constant = int(members[0]["connections"]["CIN"][0])
        halves = [half_of(cell, index) for cell in members for index in (0, 1)]
        last = members[-1]["connections"]
        carry_out = last.get("COUT", ["x"])[0]
        if isinstance(carry_out, int) and readers[carry_out]:
            continue
        last_sum = halves[-1]["sum"]
        spare = not (isinstance(last_sum, int) and readers[last_sum])

        first = halves[0]
        sum_cell = None
        if spare:
            rewritten = [generator(constant)] + halves[:-1]
        elif all(bit in ("0", "1") for bit in first["inputs"][2:]):
            tied = [int(bit) for bit in first["inputs"][2:]]
            carry_table = 0
            sum_table = 0
            for index in range(4):
                a, b = index & 1, index >> 1
                function = lut(first["init"], [a, b] + tied)
                generate = lut(first["init"] & 0xF, [a, b])
                carry_table |= (constant if function else generate) << index
                sum_table |= (function ^ constant) << index
            # D high reads INIT[15:8], which stays clear, so F is clear
            injecting = {"init": carry_table, "inputs": first["inputs"][:2] + ["0", "1"], "sum": "x"}
            rewritten = [injecting] + halves[1:]
            if isinstance(first["sum"], int) and readers[first["sum"]]:
                sum_cell = {
                    "type": "LUT4",
                    "parameters": {"INIT": format(sum_table, "016b")},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                        "Z": "output"},
                    "connections": {"A": [first["inputs"][0]], "B": [first["inputs"][1]],
                                    "C": ["0"], "D": ["0"], "Z": [first["sum"]]},
                }
        else:
            continue

        # Same sums and carry out as the original chain
        inputs = sorted({bit for half in halves for bit in half["inputs"] if isinstance(bit, int)})
        generator_random = random.Random(len(chain) * 7919 + len(inputs))
        for trial in range(vectors):
            if trial < 2:
                values = {bit: trial for bit in inputs}
            else:
                values = {bit: generator_random.getrandbits(1) for bit in inputs}
            before, carry_before = simulate(halves, constant, values)
            after, carry_after = simulate(rewritten, 1 - constant, values)
            if sum_cell is not None:
                a = values.get(first["inputs"][0], 0) if isinstance(first["inputs"][0], int) else int(first["inputs"][0])
                b = values.get(first["inputs"][1], 0) if isinstance(first["inputs"][1], int) else int(first["inputs"][1])
                after[first["sum"]] = lut(int(sum_cell["parameters"]["INIT"], 2), [a, b, 0, 0])
            used = [bit for bit in before if readers[bit]]
            if any(before[bit] != after.get(bit) for bit in used):
                fail(f"chain at {chain[0]} changes its sums when rewritten")
            if spare is False and carry_before != carry_after and isinstance(carry_out, int) and readers[carry_out]:
                fail(f"chain at {chain[0]} changes its carry out when rewritten")

        for position, cell in enumerate(members):
            set_half(cell, 0, rewritten[2 * position])
            if 2 * position + 1 < len(rewritten):
                set_half(cell, 1, rewritten[2 * position + 1])
            else:
                set_half(cell, 1, {"init": 0, "inputs": ["0", "0", "0", "0"], "sum": "x"})
        members[0]["connections"]["CIN"] = ["x"]
        if sum_cell is not None:
            extra[f"{chain[0]}$first_sum"] = sum_cell
        module["rewritten_chains"].append(chain)
        if spare:
            moved += 1
        else:
            split += 1

    cells.update(extra)
    return moved, split


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="yosys JSON netlist, rewritten in place unless --out is given")
    parser.add_argument("--out", help="output netlist")
    parser.add_argument("--changes", help="JSON list of the cells whose carry ends were changed")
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
    moved, split = rewrite_chain_starts(module)
    changes = {"carry_in": module.pop("trimmed_carry_in"), "chains": module.pop("rewritten_chains")}

    with open(args.out or args.netlist, "w") as handle:
        json.dump(netlist, handle)
    if args.changes:
        with open(args.changes, "w") as handle:
            json.dump(changes, handle, indent=1)
    print(f"trim_carry: {carries} carry cells, {cut_out} unread COUT and "
          f"{cut_in} constant CIN disconnected, {moved} chains moved up a half, "
          f"{split} first sums moved to a LUT4")


if __name__ == "__main__":
    main()
