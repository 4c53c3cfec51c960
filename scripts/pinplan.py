#!/usr/bin/env python3
# ===========================================================================
# pinplan.py
# Check the pin plan, write the pin LPF and tables
# ===========================================================================
"""Check the pin plan against the device database, write the pin LPF and
the generated tables of doc/pin_plan.rst."""

import argparse
import tempfile
import csv
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

# ---------------------------------------------------------------------------
# Top-level ports and their widths
# ---------------------------------------------------------------------------
PORTS = {
    "ref_clk": 1, "adc_dco": 4, "adc_fco": 4, "adc_data": 32,
    "adc_sclk": 1, "adc_sdio": 1, "adc_csn": 4, "adc_sync": 1, "adc_pdn": 1,
    "pulse_trig": 32, "interlock_n": 1, "status_led": 4,
    "eth_txc": 1, "eth_tx_ctl": 1, "eth_txd": 4, "eth_rxc": 1, "eth_rx_ctl": 1,
    "eth_rxd": 4, "eth_mdc": 1, "eth_mdio": 1, "eth_rstn": 1, "eth_intn": 1,
    "flash_csn": 1, "flash_mosi": 1, "flash_miso": 1, "reconfig_n": 1,
}
for sram in "abc":
    PORTS.update({f"sram_{sram}_clk": 1, f"sram_{sram}_addr": 21, f"sram_{sram}_dq": 36,
                  f"sram_{sram}_cen": 1, f"sram_{sram}_wen": 1, f"sram_{sram}_adv": 1,
                  f"sram_{sram}_bwn": 4})

VOLTAGE = {"LVCMOS25": 2.5, "LVDS": 2.5, "LVCMOS33": 3.3}
SIDE_BANKS = {2, 3, 6, 7}
FLASH_FUNCTION = {"flash_csn": "CSSPIN", "flash_mosi": "MOSI", "flash_miso": "MISO"}
ADC_BANK_BY_SIDE = {"left": (0, 1), "right": (2, 3)}


def load_device():
    db = json.loads(IODB.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    pins = {}
    for name, site in db["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        pins[name] = dict(meta[key], name=name)
    by_site = {(p["row"], p["col"], p["pio"]): p["name"] for p in pins.values()}
    return pins, by_site


def complement(pin, by_site):
    partner = {"A": "B", "C": "D"}.get(pin["pio"])
    if partner is None:
        return None
    return by_site.get((pin["row"], pin["col"], partner))


def signal_name(row):
    return f"{row['port']}[{row['bit']}]" if row["bit"] != "" else row["port"]


def check(rows, pins, by_site):
    errors = []
    used = {}
    seen = set()
    bank_voltage = defaultdict(set)

    # Pins, banks and standards
    for row in rows:
        name = signal_name(row)
        port = row["port"]
        if port not in PORTS:
            errors.append(f"{name}: not a top-level port")
            continue
        width = PORTS[port]
        if (width == 1) != (row["bit"] == ""):
            errors.append(f"{name}: bit index does not match width {width}")
        elif width > 1 and not 0 <= int(row["bit"]) < width:
            errors.append(f"{name}: bit outside 0 to {width - 1}")
        if name in seen:
            errors.append(f"{name}: listed twice")
        seen.add(name)

        pin = pins.get(row["pin"])
        if pin is None:
            errors.append(f"{name}: pin {row['pin']} is not a {PACKAGE} I/O")
            continue
        if str(pin["bank"]) != row["bank"]:
            errors.append(f"{name}: pin {row['pin']} is in bank {pin['bank']}, not {row['bank']}")
        standard = row["io_standard"]
        if standard not in VOLTAGE:
            errors.append(f"{name}: unknown I/O standard {standard}")
            continue
        bank_voltage[pin["bank"]].add(VOLTAGE[standard])

        claimed = [row["pin"]]
        if standard == "LVDS":
            partner = complement(pin, by_site)
            if pin["bank"] not in SIDE_BANKS:
                errors.append(f"{name}: LVDS input in bank {pin['bank']}, which is not on a side")
            if partner is None:
                errors.append(f"{name}: {row['pin']} is not the true pin of a pair")
            else:
                claimed.append(partner)
        for site in claimed:
            if site in used:
                errors.append(f"{name}: pin {site} already taken by {used[site]}")
            used[site] = name

    for bank, volts in bank_voltage.items():
        if len(volts) > 1:
            errors.append(f"bank {bank}: mixed I/O voltages {sorted(volts)}")

    for port, width in PORTS.items():
        bits = [""] if width == 1 else [str(b) for b in range(width)]
        for bit in bits:
            name = f"{port}[{bit}]" if bit else port
            if name not in seen:
                errors.append(f"{name}: no pin")

    # Clock inputs and configuration pins
    lookup = {signal_name(r): pins.get(r["pin"]) for r in rows}
    function = lambda n: (lookup.get(n) or {}).get("function", "")

    if not re.search(r"GPLL\dT_IN", function("ref_clk")) or (lookup.get("ref_clk") or {}).get("bank") != 7:
        errors.append("ref_clk: not on a PLL input of bank 7")
    if not function("eth_rxc").startswith("PCLKT"):
        errors.append("eth_rxc: not on a PCLK true pin")
    for port, token in FLASH_FUNCTION.items():
        if token not in function(port).split("/") or (lookup.get(port) or {}).get("bank") != 8:
            errors.append(f"{port}: not on the {token} configuration pin")

    # Both ADCs of a side in one bank, each bit clock on its own PCLK pair
    for side, adcs in ADC_BANK_BY_SIDE.items():
        clocks = [f"adc_dco[{a}]" for a in adcs]
        banks = {(lookup.get(c) or {}).get("bank") for c in clocks}
        if len(banks) != 1:
            errors.append(f"{side} ADCs: bit clocks in banks {sorted(map(str, banks))}, not one")
            continue
        bank = banks.pop()
        indices = set()
        for c in clocks:
            match = re.fullmatch(rf"PCLKT{bank}_(\d)", function(c))
            if not match:
                errors.append(f"{c}: not on a PCLK true pin of bank {bank}")
            else:
                indices.add(match.group(1))
        if len(indices) != 2:
            errors.append(f"{side} ADCs: bit clocks share one PCLK pair")
        for a in adcs:
            lanes = [f"adc_fco[{a}]"] + [f"adc_data[{a * 8 + l}]" for l in range(8)]
            for lane in lanes:
                if (lookup.get(lane) or {}).get("bank") != bank:
                    errors.append(f"{lane}: not in bank {bank} with its bit clock")

    for name, pin in lookup.items():
        if name.startswith("reconfig_n") and pin and pin["bank"] == 8:
            errors.append("reconfig_n: must be a 2.5 V pin outside bank 8")
    return errors


def write_lpf(rows, path):
    lines = [
        "# ===========================================================================",
        "# wfd_pins.lpf",
        "# Pin locations and I/O standards from the pin plan",
        "# ===========================================================================",
    ]
    groups = defaultdict(list)
    for row in rows:
        groups[row["port"].split("_")[0]].append(row)
    titles = {"ref": "Sample reference", "adc": "ADC lanes and control", "pulse": "Pulser triggers",
              "interlock": "Interlock and status", "status": "Interlock and status",
              "sram": "SRAM banks", "eth": "RGMII and PHY management",
              "flash": "Configuration flash", "reconfig": "Reconfiguration"}
    last_title = None
    for group in ["ref", "adc", "pulse", "interlock", "status", "sram", "eth", "flash", "reconfig"]:
        if titles[group] != last_title:
            lines += ["", "# " + "-" * 75, f"# {titles[group]}", "# " + "-" * 75]
            last_title = titles[group]
        for row in groups.get(group, []):
            name = signal_name(row)
            attributes = f"IO_TYPE={row['io_standard']}"
            if row["io_standard"] == "LVDS":
                attributes += " DIFFRESISTOR=100"
            if row["port"] == "reconfig_n":
                attributes += " OPENDRAIN=ON"
            quoted = f'"{name}"'
            lines.append(f"LOCATE COMP {quoted:<18} SITE {row['pin']};")
            lines.append(f"IOBUF  PORT {quoted:<18} {attributes};")
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Tables of the pin and bank plan
# ---------------------------------------------------------------------------
DOC_BEGIN = ".. Generated tables begin"
DOC_END = ".. Generated tables end"
DOC_COMMAND = "python3 scripts/pinplan.py --doc"

CLOCK_AND_CONFIGURATION = ("ref_clk", "adc_dco", "eth_rxc", "flash_csn", "flash_mosi", "flash_miso")
ADC_CONTROL = {"adc_sclk", "adc_sdio", "adc_csn", "adc_sync", "adc_pdn"}
RGMII = {"eth_txc", "eth_tx_ctl", "eth_txd", "eth_rxc", "eth_rx_ctl", "eth_rxd"}
PHY_MANAGEMENT = {"eth_mdc", "eth_mdio", "eth_rstn", "eth_intn"}


def interface_of(row):
    port = row["port"]
    if port in ("adc_dco", "adc_fco"):
        return f"ADC {row['bit']} lanes"
    if port == "adc_data":
        return f"ADC {int(row['bit']) // 8} lanes"
    if port in ADC_CONTROL:
        return "ADC control"
    if port == "pulse_trig":
        return "pulser triggers"
    if port in ("interlock_n", "status_led"):
        return "interlock and status"
    if port == "ref_clk":
        return "sample reference"
    if port.startswith("sram_"):
        return f"SRAM {port[5].upper()}"
    if port in RGMII:
        return "RGMII"
    if port in PHY_MANAGEMENT:
        return "PHY management"
    if port.startswith("flash_"):
        return "configuration flash"
    if port == "reconfig_n":
        return "reconfiguration"
    raise ValueError(f"no interface for port {port}")


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits):
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(ranges)]


def signal_list(rows):
    ports = {}
    for row in rows:
        ports.setdefault(row["port"], []).append(row["bit"])
    names = []
    for port, bits in ports.items():
        if bits == [""]:
            names.append(f"``{port}``")
        else:
            names += [f"``{port}[{text}]``" for text in bit_ranges(int(b) for b in bits)]
    return ", ".join(names)


def pins_of(row):
    return 2 if row["io_standard"] == "LVDS" else 1


def rst_table(headers, rows, wrap=None):
    """Simple reStructuredText table, the last column wrapped at wrap characters."""
    rows = [[str(cell) for cell in row] for row in rows]
    lines_of = []
    for row in rows:
        last = textwrap.wrap(row[-1], wrap) if wrap and row[-1] else [row[-1]]
        lines_of.append([row[:-1] + [last[0]]] + [[""] * (len(row) - 1) + [more] for more in last[1:]])
    widths = [len(h) for h in headers]
    for lines in lines_of:
        for line in lines:
            widths = [max(w, len(cell)) for w, cell in zip(widths, line)]
    rule = "  ".join("=" * w for w in widths)

    def text(cells):
        return "  ".join(cell.ljust(w) for cell, w in zip(cells, widths)).rstrip()

    out = [rule, text(headers), rule]
    for lines in lines_of:
        out += [text(line) for line in lines]
    return out + [rule]


def bank_geometry(pins):
    db = json.loads(IODB.read_text())
    last_row = max(m["row"] for m in db["pio_metadata"])
    last_column = max(m["col"] for m in db["pio_metadata"])
    banks = {}
    for pin in pins.values():
        entry = banks.setdefault(pin["bank"], dict(rows=set(), columns=set(), sides=set(), pins=[]))
        entry["rows"].add(pin["row"])
        entry["columns"].add(pin["col"])
        entry["pins"].append(pin["name"])
        if pin["row"] == 0:
            entry["sides"].add("top")
        elif pin["row"] == last_row:
            entry["sides"].add("bottom")
        elif pin["col"] == 0:
            entry["sides"].add("left")
        elif pin["col"] == last_column:
            entry["sides"].add("right")
    for bank, entry in banks.items():
        if len(entry["sides"]) != 1:
            raise ValueError(f"bank {bank} lies on sides {sorted(entry['sides'])}")
        entry["side"] = entry["sides"].pop()
        if entry["side"] in ("left", "right"):
            entry["span"] = f"rows {min(entry['rows'])} to {max(entry['rows'])}"
        else:
            entry["span"] = f"columns {min(entry['columns'])} to {max(entry['columns'])}"
    return banks


def paragraph(text):
    return textwrap.wrap(text, 76, break_long_words=False, break_on_hyphens=False) + [""]


def pin_order(name):
    match = re.fullmatch(r"([A-Z]+)(\d+)", name)
    return (len(match.group(1)), match.group(1), int(match.group(2))) if match else (9, name, 0)


def doc_tables(rows, pins, by_site):
    banks = bank_geometry(pins)
    used = defaultdict(set)
    standards = defaultdict(set)
    interfaces = defaultdict(lambda: defaultdict(list))
    for row in rows:
        pin = pins[row["pin"]]
        used[pin["bank"]].add(row["pin"])
        if row["io_standard"] == "LVDS":
            used[pin["bank"]].add(complement(pin, by_site))
        standards[pin["bank"]].add(row["io_standard"])
        interfaces[pin["bank"]][interface_of(row)].append(row)

    total_pins = sum(len(b["pins"]) for b in banks.values())
    total_used = sum(len(u) for u in used.values())
    out = paragraph(
        "The tables of this section are generated from ``constraints/pinplan.csv`` and the "
        "package and bank data of the Trellis database (``iodb.json`` of the LFE5U-85F) by "
        f"``{DOC_COMMAND}``, and ``make pins`` fails when they differ from a fresh "
        "generation. To change them, the pin plan is edited and the tables are generated again.")
    out += ["2.1 Banks", "---------", ""]
    out += paragraph(
        f"The package bonds {total_pins} user I/O, which lie in the banks listed below. The span "
        "gives the device rows or columns that the pins of a bank occupy. A pin counts as used "
        "when a signal or the complement of an LVDS pair takes it.")
    table = []
    for bank in sorted(banks):
        entry = banks[bank]
        volts = {VOLTAGE[s] for s in standards[bank]}
        vccio = f"{volts.pop():.1f} V" if len(volts) == 1 else "not set"
        count = len(entry["pins"])
        table.append([bank, entry["side"], entry["span"], vccio,
                      ", ".join(sorted(standards[bank])) or "none",
                      count, len(used[bank]), count - len(used[bank])])
    table.append(["Total", "", "", "", "", total_pins, total_used, total_pins - total_used])
    out += rst_table(["Bank", "Side", "Span", "VCCIO", "Standards", "Pins", "Used", "Free"], table)

    out += ["", "2.2 Interfaces by bank", "----------------------", ""]
    out += paragraph("The signals of each interface are listed below by bank. An LVDS input is "
                     "named by its true pin and takes two pins.")
    table = []
    for bank in sorted(interfaces):
        for name, members in interfaces[bank].items():
            table.append([bank, name, sum(pins_of(r) for r in members), signal_list(members)])
    out += rst_table(["Bank", "Interface", "Pins", "Signals"], table, wrap=52)

    out += ["", "2.3 Clock and configuration pins", "--------------------------------", ""]
    out += paragraph("The clock inputs and the flash signals take pins with the dedicated "
                     "functions below, named as in the database.")
    table = []
    for port in CLOCK_AND_CONFIGURATION:
        for row in rows:
            if row["port"] != port:
                continue
            pin = pins[row["pin"]]
            partner = complement(pin, by_site) if row["io_standard"] == "LVDS" else ""
            table.append([f"``{signal_name(row)}``", row["pin"], partner, pin["bank"], pin.get("function", "")])
    out += rst_table(["Signal", "Pin", "Complement", "Bank", "Function"], table)

    out += ["", "2.4 Free pins", "-------------", ""]
    out += paragraph("The pins that no signal uses are listed below with their dedicated "
                     "function, where the database gives one.")
    table = []
    for bank in sorted(banks):
        for name in sorted(set(banks[bank]["pins"]) - used[bank], key=pin_order):
            table.append([bank, name, pins[name].get("function", "")])
    out += rst_table(["Bank", "Pin", "Function"], table)
    return "\n".join(out) + "\n"


def replace_tables(text, tables):
    begin = text.find(DOC_BEGIN)
    end = text.find(DOC_END)
    if begin < 0 or end < begin:
        raise ValueError(f"markers '{DOC_BEGIN}' and '{DOC_END}' not found in order")
    start = text.index("\n", begin) + 1
    return text[:start] + "\n" + tables + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", type=Path, default=ROOT / "constraints" / "pinplan.csv")
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "wfd_pins.lpf")
    parser.add_argument("--doc-file", type=Path, default=ROOT / "doc" / "pin_plan.rst")
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("--check", action="store_true",
                        help="also require the committed LPF and tables to equal generated ones")
    parser.add_argument("--doc", action="store_true", help="write the tables of the pin and bank plan")
    args = parser.parse_args()

    if not IODB.exists():
        print(f"pinplan: {IODB} not found", file=sys.stderr)
        return 1
    with args.plan.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    pins, by_site = load_device()
    errors = check(rows, pins, by_site)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        print(f"pinplan: {len(errors)} violations, LPF not written", file=sys.stderr)
        return 1

    per_bank = defaultdict(int)
    for row in rows:
        per_bank[row["bank"]] += 2 if row["io_standard"] == "LVDS" else 1
    summary = ", ".join(f"bank {b}: {n}" for b, n in sorted(per_bank.items()))
    print(f"pinplan: {len(rows)} signals on {sum(per_bank.values())} pins ({summary})")
    if args.doc or args.check:
        if not args.doc_file.exists():
            print(f"pinplan: {args.doc_file} not found", file=sys.stderr)
            return 1
        committed = args.doc_file.read_text()
        try:
            fresh = replace_tables(committed, doc_tables(rows, pins, by_site))
        except ValueError as error:
            print(f"pinplan: {args.doc_file}: {error}", file=sys.stderr)
            return 1

    if args.doc:
        args.doc_file.write_text(fresh)
        print(f"pinplan: wrote the tables of {args.doc_file}")
    elif args.check:
        with tempfile.TemporaryDirectory() as folder:
            lpf = Path(folder) / "wfd_pins.lpf"
            write_lpf(rows, lpf)
            if not args.lpf.exists() or lpf.read_text() != args.lpf.read_text():
                print(f"pinplan: {args.lpf} differs from the pin plan", file=sys.stderr)
                return 1
        print("pinplan: LPF matches the pin plan")

        # First differing line of the tables
        if fresh != committed:
            for number, (old, new) in enumerate(zip(committed.splitlines() + [""],
                                                    fresh.splitlines() + [""]), 1):
                if old != new:
                    break
            print(f"pinplan: {args.doc_file}:{number}: tables differ from a fresh generation "
                  f"({DOC_COMMAND})", file=sys.stderr)
            print(f"pinplan:   committed: {old}", file=sys.stderr)
            print(f"pinplan:   generated: {new}", file=sys.stderr)
            return 1
        print("pinplan: tables of the pin and bank plan match the pin plan")
    elif not args.check_only:
        write_lpf(rows, args.lpf)
        print(f"pinplan: wrote {args.lpf.relative_to(ROOT) if args.lpf.is_relative_to(ROOT) else args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
