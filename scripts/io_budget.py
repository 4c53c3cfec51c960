#!/usr/bin/env python3
# ===========================================================================
# io_budget.py
# Routed I/O and clock figures for the interface budgets
# ===========================================================================
import argparse
import json
import sys
from pathlib import Path

# RGMII data half-period and input delay tap, specification sections
# 18.1 and 18.4
RGMII_HALF_NS = 4.0
TAP_NS        = 0.025


def fail(message):
    print(f"io_budget: FAIL: {message}")
    sys.exit(1)


def load(path):
    try:
        nets = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(nets, list) or not nets:
        fail(f"{path} holds no nets")
    return {net["net"]: net for net in nets}


def delay(nets, name, user_type, user_port):
    net = nets.get(name)
    if net is None:
        fail(f"net {name} not found")
    delays = [user["delay_ns"] for user in net["users"]
              if user["type"] == user_type and user["port"] == user_port]
    if len(delays) != 1:
        fail(f"net {name} has {len(delays)} {user_type}.{user_port} users, expected 1")
    return delays[0]


def spread(values, label):
    if not values:
        fail(f"no {label} found")
    return min(values), max(values), len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("io_delays", help="io_delays.json of a routed seed")
    parser.add_argument("--run", default="", help="run name for the table caption")
    args = parser.parse_args()
    nets = load(args.io_delays)

    rows = []

    # RGMII receive: clock pad to its buffer against data pad to I/O logic
    clock = delay(nets, "eth_rxc$TRELLIS_IO_IN", "DCCA", "CLKI")
    data = [delay(nets, f"{name}$TRELLIS_IO_IN", "IOLOGIC", "PADDI")
            for name in ("eth_rxd[0]", "eth_rxd[1]", "eth_rxd[2]", "eth_rxd[3]", "eth_rx_ctl")]
    low, high, _ = spread(data, "RGMII receive data")
    insertion = clock - low
    # Data delayed by the insertion modulo a data half-period meet the
    # clock centred again, on the other edge after an odd number of them
    remainder = insertion % RGMII_HALF_NS
    swap = int(insertion // RGMII_HALF_NS) % 2 == 1
    taps = round(remainder / TAP_NS)
    rows += [
        ("eth_rxc pad to clock buffer", f"{clock:.3f}"),
        ("RGMII receive data pad to I/O logic", f"{low:.3f} to {high:.3f}"),
        ("eth_rxc insertion after data, routed part", f"{insertion:.3f}"),
        ("Receive data delay that centres the routed part", f"{taps} taps ({taps * TAP_NS:.3f} ns), edges {'swapped' if swap else 'as wired'}"),
    ]

    # SRAM: forwarded clock and the other outputs from I/O logic to pad
    for bank, letter in enumerate("abc"):
        clock_out = delay(nets, f"u_sram.g_bank[{bank}].u_bank.u_pins.clock_out", "TRELLIS_IO", "IOLDO")
        data_pad = f"u_sram.g_bank[{bank}].u_bank.u_pins.g_data["
        outputs = [user["delay_ns"] for net in nets.values() for user in net["users"]
                   if (user["cell"].startswith(f"sram_{letter}_") or user["cell"].startswith(data_pad))
                   and user["port"] == "IOLDO" and not user["cell"].startswith(f"sram_{letter}_clk")]
        inputs = [user["delay_ns"] for net in nets.values() for user in net["users"]
                  if net["driver"] is not None and net["driver"].startswith(data_pad)
                  and user["port"] == "PADDI"]
        low, high, count = spread(outputs, f"SRAM {letter} output pins")
        rows.append((f"SRAM {letter.upper()} clock, I/O logic to pad", f"{clock_out:.3f}"))
        rows.append((f"SRAM {letter.upper()} {count} other outputs, I/O logic to pad",
                     f"{low:.3f} to {high:.3f}"))
        low, high, count = spread(inputs, f"SRAM {letter} data inputs")
        rows.append((f"SRAM {letter.upper()} {count} data inputs, pad to I/O logic",
                     f"{low:.3f} to {high:.3f}"))

    # ADC edge clocks: DCO pad to ECLKSYNCB, then to the edge clock buffer
    for adc in range(4):
        pad = delay(nets, f"adc_dco[{adc}]$TRELLIS_IO_IN", "ECLKSYNCB", "ECLKI")
        sync = delay(nets, f"u_adc_capture.g_adc[{adc}].u_group.clk_edge", "TRELLIS_ECLKBUF", "ECLKI")
        tree = [user["delay_ns"] for name, net in nets.items()
                if name.startswith(f"u_adc_capture.g_adc[{adc}].u_group.clk_edge$")
                for user in net["users"] if user["type"] == "IOLOGIC" and user["port"] == "ECLK"]
        low, high, count = spread(tree, f"ADC {adc} edge clock sinks")
        rows.append((f"ADC {adc} DCO pad to ECLKSYNCB, to edge buffer, to {count} IDDRX2F",
                     f"{pad:.3f}, {sync:.3f}, {low:.3f} to {high:.3f}"))

    print(f"Routed I/O figures{' of ' + args.run if args.run else ''}, ns")
    print()
    print("| Item | Routed (ns) |")
    print("|---|---|")
    for item, value in rows:
        print(f"| {item} | {value} |")


if __name__ == "__main__":
    main()
