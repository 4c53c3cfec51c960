#!/usr/bin/env python3
# ===========================================================================
# cdc_report.py
# Clock-crossing listing and checks from the netlist
# ===========================================================================
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF = ROOT / "build" / "signoff"

FAILING_KINDS = {"unsynchronized", "async_reset", "combinational", "structure"}
CONSTANTS = {"0", "1", "x", "z"}


class CheckError(Exception):
    pass


def glob_regex(pattern):
    # Only * and ? are wildcards, because instance names carry brackets
    parts = []
    for char in pattern:
        if char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        else:
            parts.append(re.escape(char))
    return re.compile("^" + "".join(parts) + "$")


def split_name(name):
    depth = 0
    for position in range(len(name) - 1, -1, -1):
        char = name[position]
        if char == "]":
            depth += 1
        elif char == "[":
            depth -= 1
        elif char == "." and depth == 0:
            return name[:position], name[position + 1:]
    return "", name


def parameter_int(value, default=0):
    if isinstance(value, int):
        return value
    if value is None:
        return default
    text = str(value).strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return default


def parameter_text(value):
    return str(value).strip() if value is not None else ""


def module_of_src(src):
    if not src:
        return None
    first = src.split("|")[0]
    path = first.split(":")[0]
    if "share/yosys" in path:
        return None
    stem = os.path.basename(path)
    for suffix in (".sv", ".v", ".svh", ".vh"):
        if stem.endswith(suffix):
            return stem[: -len(suffix)]
    return None


# ---------------------------------------------------------------------------
# Domain and waiver files
# ---------------------------------------------------------------------------
class Domains:
    def __init__(self, path):
        self.path = Path(path)
        self.clocks = []
        self.inputs = []
        self.handshakes = []
        self.periods = {}
        if not self.path.exists():
            raise CheckError(f"domain file {self.path} not found")
        for number, raw in enumerate(self.path.read_text().splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            try:
                if fields[0] == "clock" and fields[3] == "port" and len(fields) == 5:
                    name, period = fields[1], float(fields[2])
                    self.clocks.append((name, "port", glob_regex(fields[4]), None))
                elif fields[0] == "clock" and fields[3] == "cell" and len(fields) == 6:
                    name, period = fields[1], float(fields[2])
                    self.clocks.append((name, "cell", glob_regex(fields[4]), fields[5]))
                elif fields[0] == "input" and len(fields) == 3:
                    self.inputs.append((glob_regex(fields[1]), fields[2]))
                    continue
                elif fields[0] == "handshake" and len(fields) == 3:
                    self.handshakes.append(dict(line=number, held=fields[1], synchronizer=fields[2],
                                                pattern_held=glob_regex(fields[1]),
                                                pattern_synchronizer=glob_regex(fields[2]), used=0))
                    continue
                else:
                    raise IndexError
            except (IndexError, ValueError):
                raise CheckError(f"{self.path}:{number}: cannot parse '{raw.strip()}'")
            if name in self.periods and self.periods[name] != period:
                raise CheckError(f"{self.path}:{number}: domain {name} given two periods")
            self.periods[name] = period

    def clock_domain(self, source):
        kind, name, port = source
        for domain, match_kind, pattern, match_port in self.clocks:
            if kind == match_kind and pattern.match(name) and (match_port is None or match_port == port):
                return domain
        return None

    def input_domain(self, port_name):
        for pattern, domain in self.inputs:
            if pattern.match(port_name):
                return domain
        return "pin"


class Waivers:
    def __init__(self, path):
        self.path = Path(path) if path else None
        self.entries = []
        if self.path is None or str(path) == "none":
            self.path = None
            return
        if not self.path.exists():
            raise CheckError(f"waiver file {self.path} not found")
        for number, raw in enumerate(self.path.read_text().splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or len(fields[2].split()) < 4:
                raise CheckError(f"{self.path}:{number}: a waiver needs a source, a destination "
                                 f"and a written reason")
            self.entries.append(dict(line=number, source=fields[0], destination=fields[1],
                                     reason=fields[2], pattern_source=glob_regex(fields[0]),
                                     pattern_destination=glob_regex(fields[1]), used=0))

    def match(self, source, destination):
        for entry in self.entries:
            if entry["pattern_source"].match(source) and entry["pattern_destination"].match(destination):
                entry["used"] += 1
                return entry
        return None


# ---------------------------------------------------------------------------
# Netlist model
# ---------------------------------------------------------------------------
class Source:
    """A point where a signal is launched: a flop bit, a storage column, a pin."""

    def __init__(self, kind, name, register, index, domain=None, cell=None, module=None):
        self.kind = kind              # flop, storage, pin, async
        self.name = name              # display name with bit index
        self.register = register      # name without bit index
        self.index = index
        self.domain = domain
        self.cell = cell
        self.module = module
        self.clock = None
        self.inputs = []              # (pin class, net bit, cell port)
        self.output = None

    @property
    def prefix(self):
        return split_name(self.register)[0]

    @property
    def base(self):
        return split_name(self.register)[1]


# Pass-through and clocked primitives of the ECP5 library
CLOCK_PASS = {
    "DCCA": ("CLKO", ["CLKI"]),
    "ECLKSYNCB": ("ECLKO", ["ECLKI"]),
    "IB": ("O", ["I"]),
    "BB": ("O", ["B"]), "BBPU": ("O", ["B"]), "BBPD": ("O", ["B"]),
    "TRELLIS_IO": ("O", ["B"]),
    "DELAYF": ("Z", ["A"]), "DELAYG": ("Z", ["A"]), "DLLDELD": ("Z", ["A"]),
}
CLOCK_SOURCES = {
    "EHXPLLL": ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB"],
    "CLKDIVF": ["CDIVX"],
    "PCSCLKDIV": ["CDIV1", "CDIVX"],
    "DCSC": ["DCSOUT"],
    "ECLKBRIDGECS": ["ECSOUT"],
    "OSCG": ["OSC"],
    "EXTREFB": ["REFCLKO"],
}
ASYNC_OUTPUTS = {
    "EHXPLLL": ["LOCK", "INTLOCK", "REFCLK"],
    "DELAYF": ["CFLAG"], "DLLDELD": ["CFLAG"],
    "DTR": ["DTROUT*"],
}
SINKS = {"OB", "OBZ", "OBZPU", "OBZPD", "USRMCLK", "GSR", "SGSR", "PUR"}
# type: (clock port, outputs, captured inputs, pad inputs)
IO_REGISTERS = {
    "IDDRX1F": ("SCLK", ["Q0", "Q1"], ["ALIGNWD"], ["D"]),
    "IDDRX2F": ("SCLK", ["Q0", "Q1", "Q2", "Q3"], ["ALIGNWD"], ["D"]),
    "IDDR71B": ("SCLK", ["Q?"], ["ALIGNWD"], ["D"]),
    "ODDRX1F": ("SCLK", ["Q"], ["D0", "D1"], []),
    "ODDRX2F": ("SCLK", ["Q"], ["D0", "D1", "D2", "D3"], []),
    "ODDR71B": ("SCLK", ["Q"], ["D?"], []),
    "OSHX2A": ("SCLK", ["Q"], ["D0", "D1"], []),
    "IFS1P3BX": ("SCLK", ["Q"], ["SP", "PD"], ["D"]),
    "IFS1P3DX": ("SCLK", ["Q"], ["SP", "CD"], ["D"]),
    "IFS1P3IX": ("SCLK", ["Q"], ["SP", "CD"], ["D"]),
    "IFS1P3JX": ("SCLK", ["Q"], ["SP", "PD"], ["D"]),
    "OFS1P3BX": ("SCLK", ["Q"], ["SP", "PD", "D"], []),
    "OFS1P3DX": ("SCLK", ["Q"], ["SP", "CD", "D"], []),
    "OFS1P3IX": ("SCLK", ["Q"], ["SP", "CD", "D"], []),
    "OFS1P3JX": ("SCLK", ["Q"], ["SP", "PD", "D"], []),
}
FULL_COMB = {
    "LUT4": ["Z"], "PFUMX": ["Z"], "L6MUX21": ["Z"], "CCU2C": ["S0", "S1", "COUT"],
    "LUT2": ["Z"],
}

YOSYS_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
               "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bweqx",
           "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NOT_", "$_BUF_", "$_NAND_", "$_NOR_",
           "$_ANDNOT_", "$_ORNOT_"}
PREFIX = {"$add", "$sub", "$neg"}
SHIFTS = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"}
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair",
           "$meminit", "$meminit_v2", "$specify2", "$specify3", "$specrule", "$initstate"}


def port_match(pattern, port):
    return fnmatch.fnmatchcase(port, pattern) if any(c in pattern for c in "*?") else port == pattern


class Netlist:
    def __init__(self, data, domains, top=None):
        self.domains = domains
        modules = data.get("modules", {})
        if top is None:
            tops = [n for n, m in modules.items() if parameter_int(m.get("attributes", {}).get("top")) == 1]
            if len(tops) != 1:
                raise CheckError("cannot tell the top module, give --top")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"module {top} not in the netlist")
        self.top = top
        self.module = modules[top]
        self.unflattened = [n for n, m in modules.items() if n != top
                            and parameter_int(m.get("attributes", {}).get("blackbox")) != 1
                            and not m.get("attributes", {}).get("whitebox")]

        self.sources = []
        self.source_of_bit = {}
        self.comb = {}
        self.sinks = defaultdict(list)
        self.clock_users = []
        self.failures = []
        self.bit_names = defaultdict(list)
        self.cone_memo = {}
        self.inout_bits = {b for p in self.module.get("ports", {}).values() if p["direction"] == "inout"
                           for b in p["bits"] if not isinstance(b, str)}

        self._index_names()
        self._build()
        self._resolve_clocks()
        self._assign_modules()

    # -----------------------------------------------------------------------
    # Names
    # -----------------------------------------------------------------------
    def _index_names(self):
        for name, net in self.module.get("netnames", {}).items():
            if name.startswith("$") or parameter_int(net.get("hide_name")) == 1:
                continue
            bits = net["bits"]
            offset = parameter_int(net.get("offset"), 0)
            upto = parameter_int(net.get("upto"), 0) == 1
            width = len(bits)
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                index = (offset + width - 1 - position) if upto else (offset + position)
                self.bit_names[bit].append((name, index if width > 1 or offset else None))

    def display(self, register, index):
        return register if index is None else f"{register}[{index}]"

    def name_bit(self, bit, preferred=None):
        candidates = self.bit_names.get(bit, [])
        if preferred:
            for name, index in candidates:
                if name == preferred:
                    return name, index
        if not candidates:
            return f"$net{bit}", None
        return min(candidates, key=lambda c: (c[0].count("."), len(c[0]), c[0]))

    def port_bit_name(self, port, index, width):
        return port if width == 1 else f"{port}[{index}]"

    # -----------------------------------------------------------------------
    # Graph construction
    # -----------------------------------------------------------------------
    def _add_source(self, source, output=None):
        source.id = len(self.sources)
        self.sources.append(source)
        if output is not None:
            if output in self.source_of_bit or output in self.comb:
                raise CheckError(f"net bit {output} has two drivers ({source.name})")
            source.output = output
            self.source_of_bit[output] = source.id
        return source

    def _add_comb(self, output, inputs, cell):
        if isinstance(output, str):
            return
        if output in self.inout_bits:
            # A pad driver: reads of the pad see the pin, so the driver is a sink
            for bit in inputs:
                if bit is not None and not (isinstance(bit, str) and bit in CONSTANTS):
                    self.sinks[bit].append(("port", cell))
            return
        if output in self.comb or output in self.source_of_bit:
            raise CheckError(f"net bit {output} has two drivers ({cell})")
        inputs = tuple(b for b in inputs if b is not None and not (isinstance(b, str) and b in CONSTANTS))
        self.comb[output] = (inputs, cell)
        for bit in inputs:
            self.sinks[bit].append(("comb", output))

    def _capture(self, source, pin_class, bits, port=None):
        for bit in bits:
            if isinstance(bit, str) and bit in CONSTANTS:
                continue
            source.inputs.append((pin_class, bit, port))
            self.sinks[bit].append(("source", source.id))

    def _build(self):
        for port, info in self.module.get("ports", {}).items():
            bits = info["bits"]
            if info["direction"] in ("input", "inout"):
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    name = self.port_bit_name(port, index, len(bits))
                    pin = Source("pin", name, port, index if len(bits) > 1 else None,
                                 domain=self.domains.input_domain(name))
                    pin.port = port
                    self._add_source(pin, bit)
            if info["direction"] in ("output", "inout"):
                for bit in bits:
                    if not isinstance(bit, str):
                        self.sinks[bit].append(("port", port))

        memories = defaultdict(lambda: dict(writes=[], reads=[]))
        for name, cell in self.module.get("cells", {}).items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind in ("$memwr_v2", "$memwr", "$memrd_v2", "$memrd"):
                memory = parameter_text(cell["parameters"]["MEMID"]).lstrip("\\")
                memories[memory]["writes" if "wr" in kind else "reads"].append((name, cell))
            elif kind == "$mem_v2" or kind == "$mem":
                self._memory_cell(name, cell)
            elif kind in YOSYS_FLOPS:
                self._yosys_flop(name, cell)
            elif kind == "TRELLIS_FF":
                self._trellis_ff(name, cell)
            elif kind == "TRELLIS_DPR16X4":
                self._lutram(name, cell)
            elif kind in ("DP16KD", "PDPW16KD"):
                self._block_ram(name, cell)
            elif kind in ("MULT18X18D", "ALU54B"):
                self._dsp(name, cell)
            elif kind.startswith("$"):
                self._yosys_comb(name, cell)
            else:
                self._primitive(name, cell)

        for memory, ports in memories.items():
            self._split_memory(memory, ports["writes"], ports["reads"])

    def _flop_name(self, cell_name, cell, q_bit):
        preferred = None
        if cell_name.startswith("$driver$"):
            preferred = cell_name[len("$driver$"):]
        elif cell["type"] == "TRELLIS_FF":
            preferred = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
        return self.name_bit(q_bit, preferred)

    def _new_flop(self, cell_name, cell, q_bit):
        register, index = self._flop_name(cell_name, cell, q_bit)
        flop = Source("flop", self.display(register, index), register, index, cell=cell_name,
                      module=module_of_src(cell.get("attributes", {}).get("src")))
        flop.candidates = list(self.bit_names.get(q_bit, []))
        return flop

    def _yosys_flop(self, name, cell):
        kind = cell["type"]
        conn = cell["connections"]
        params = cell["parameters"]
        q_bits = conn["Q"]
        latch = "latch" in kind
        for index, q_bit in enumerate(q_bits):
            if isinstance(q_bit, str):
                continue
            flop = self._new_flop(name, cell, q_bit)
            if latch:
                flop.clock = (conn["EN"][0], parameter_int(params.get("EN_POLARITY"), 1))
            else:
                flop.clock = (conn["CLK"][0], parameter_int(params.get("CLK_POLARITY"), 1))
            self._add_source(flop, q_bit)
            self._capture(flop, "data", [conn["D"][index]], "D")
            if "EN" in conn and not latch:
                self._capture(flop, "enable", conn["EN"], "EN")
            if "SRST" in conn:
                self._capture(flop, "reset", conn["SRST"], "SRST")
            for port in ("ARST", "ALOAD"):
                if port in conn:
                    self._capture(flop, "async", conn[port], port)
            for port in ("SET", "CLR", "AD"):
                if port in conn:
                    self._capture(flop, "async", [conn[port][index]], port)
            self.clock_users.append(flop)

    def _trellis_ff(self, name, cell):
        conn = cell["connections"]
        params = cell["parameters"]
        q_bit = conn["Q"][0]
        flop = self._new_flop(name, cell, q_bit)
        flop.clock = (conn["CLK"][0], 0 if parameter_text(params.get("CLKMUX")) == "INV" else 1)
        self._add_source(flop, q_bit)
        self._capture(flop, "data", conn.get("DI", []), "DI")
        self._capture(flop, "data", conn.get("M", []), "M")
        if parameter_text(params.get("CEMUX", "CE")) in ("CE", "INV"):
            self._capture(flop, "enable", conn.get("CE", []), "CE")
        lsr_class = "async" if parameter_text(params.get("SRMODE")) == "ASYNC" else "reset"
        self._capture(flop, lsr_class, conn.get("LSR", []), "LSR")
        self.clock_users.append(flop)

    def _storage(self, memory, column, clock, cell):
        storage = Source("storage", self.display(memory, column), memory, column, cell=cell)
        storage.clock = clock
        storage.output = ("storage", memory, column, len(self.sources))
        storage.id = len(self.sources)
        self.sources.append(storage)
        self.source_of_bit[storage.output] = storage.id
        self.clock_users.append(storage)
        return storage

    def _split_memory(self, memory, writes, reads):
        width = min([len(c["connections"]["DATA"]) for _, c in writes + reads] or [1])
        columns = defaultdict(list)
        for name, cell in writes:
            conn = cell["connections"]
            params = cell["parameters"]
            if not parameter_int(params.get("CLK_ENABLE"), 1):
                raise CheckError(f"memory {memory} has an asynchronous write port")
            clock = (conn["CLK"][0], parameter_int(params.get("CLK_POLARITY"), 1))
            for position, data in enumerate(conn["DATA"]):
                storage = self._storage(memory, position % width, clock, name)
                self._capture(storage, "data", [data, conn["EN"][position]] + conn["ADDR"])
                columns[position % width].append(storage.output)
        for name, cell in reads:
            self._read_port(memory, name, cell, columns, width)

    def _read_port(self, memory, name, cell, columns, width):
        conn = cell["connections"]
        params = cell["parameters"]
        synchronous = parameter_int(params.get("CLK_ENABLE"), 0) == 1
        for position, data in enumerate(conn["DATA"]):
            stored = columns.get(position % width, [])
            if synchronous:
                register = Source("flop", self.display(memory + ".read", position), memory + ".read",
                                  position, cell=name)
                register.clock = (conn["CLK"][0], parameter_int(params.get("CLK_POLARITY"), 1))
                self._add_source(register, data)
                self._capture(register, "data", stored + conn["ADDR"])
                self._capture(register, "enable", conn.get("EN", []))
                self._capture(register, "reset", conn.get("SRST", []))
                self._capture(register, "async", conn.get("ARST", []))
                self.clock_users.append(register)
            else:
                self._add_comb(data, list(stored) + conn["ADDR"], name)

    def _memory_cell(self, name, cell):
        conn = cell["connections"]
        params = cell["parameters"]
        memory = parameter_text(params.get("MEMID")).lstrip("\\") or name
        width = parameter_int(params["WIDTH"])
        abits = parameter_int(params["ABITS"])
        writes = []
        for port in range(parameter_int(params.get("WR_PORTS"), 0)):
            writes.append((name, dict(parameters=dict(
                CLK_ENABLE=(parameter_int(params.get("WR_CLK_ENABLE")) >> port) & 1,
                CLK_POLARITY=(parameter_int(params.get("WR_CLK_POLARITY")) >> port) & 1),
                connections=dict(CLK=[conn["WR_CLK"][port]],
                                 DATA=conn["WR_DATA"][port * width:(port + 1) * width],
                                 EN=conn["WR_EN"][port * width:(port + 1) * width],
                                 ADDR=conn["WR_ADDR"][port * abits:(port + 1) * abits]))))
        reads = []
        for port in range(parameter_int(params.get("RD_PORTS"), 0)):
            reads.append((name, dict(parameters=dict(
                CLK_ENABLE=(parameter_int(params.get("RD_CLK_ENABLE")) >> port) & 1,
                CLK_POLARITY=(parameter_int(params.get("RD_CLK_POLARITY")) >> port) & 1),
                connections=dict(CLK=[conn["RD_CLK"][port]],
                                 DATA=conn["RD_DATA"][port * width:(port + 1) * width],
                                 EN=[conn["RD_EN"][port]] if "RD_EN" in conn else [],
                                 SRST=[conn["RD_SRST"][port]] if "RD_SRST" in conn else [],
                                 ARST=[conn["RD_ARST"][port]] if "RD_ARST" in conn else [],
                                 ADDR=conn["RD_ADDR"][port * abits:(port + 1) * abits]))))
        self._split_memory(memory, writes, reads)

    def _lutram(self, name, cell):
        conn = cell["connections"]
        memory = re.sub(r"(\.\d+)+$", "", name)
        clock = (conn["WCK"][0], 1)
        for position, data in enumerate(conn["DO"]):
            storage = self._storage(memory, position, clock, name)
            self._capture(storage, "data", [conn["DI"][position]] + conn["WAD"] + conn["WRE"])
            self._add_comb(data, [storage.output] + conn["RAD"], name)

    def _block_ram(self, name, cell):
        conn = cell["connections"]
        if cell["type"] == "DP16KD":
            sides = [("A", "CLKA", "DOA", "DIA|ADA|CEA|OCEA|WEA|CSA|RSTA"),
                     ("B", "CLKB", "DOB", "DIB|ADB|CEB|OCEB|WEB|CSB|RSTB")]
        else:
            sides = [("W", "CLKW", None, "DI|ADW|BE|CEW|CSW"),
                     ("R", "CLKR", "DO", "ADR|CER|OCER|CSR|RST")]
        stored = []
        for side, clock_port, _, input_ports in sides:
            if clock_port not in conn:
                continue
            inputs = [b for p, bits in conn.items() if re.match(f"^({input_ports})\\d*$", p) for b in bits]
            # A port whose write enable is tied low never writes, so it
            # launches nothing (the read port of a dual-clock FIFO)
            write_enable = conn.get(f"WE{side}", [])
            if side in ("A", "B") and write_enable and all(b == "0" for b in write_enable):
                continue
            if side in ("A", "B", "W"):
                storage = self._storage(name, side, (conn[clock_port][0], 1), name)
                self._capture(storage, "data", inputs)
                stored.append(storage.output)
        for side, clock_port, output_prefix, input_ports in sides:
            if output_prefix is None or clock_port not in conn:
                continue
            inputs = [b for p, bits in conn.items() if re.match(f"^({input_ports})\\d*$", p) for b in bits]
            for port, bits in sorted(conn.items()):
                if not re.match(f"^{output_prefix}\\d+$", port) or isinstance(bits[0], str):
                    continue
                register = Source("flop", f"{name}.{port}", f"{name}.{output_prefix}",
                                  int(port[len(output_prefix):]), cell=name)
                register.clock = (conn[clock_port][0], 1)
                self._add_source(register, bits[0])
                self._capture(register, "data", stored + inputs)
                self.clock_users.append(register)

    def _dsp(self, name, cell):
        conn = cell["connections"]
        params = cell["parameters"]
        clocks = {parameter_text(v) for k, v in params.items()
                  if re.match(r"^REG_.*_CLK$", k) and parameter_text(v) not in ("NONE", "")}
        directions = cell.get("port_directions", {})
        output_ports = [p for p in conn if directions.get(p) == "output"
                        or re.match(r"^(P|R|SIGNEDP|SIGNEDR|ROA|ROB|ROC|CO|EQ|OVER|UNDER)\d*$", p)]
        outputs = [b for p in sorted(output_ports) for b in conn[p]]
        inputs = [b for p, bits in conn.items() if p not in output_ports
                  and not re.match(r"^(CLK|CE|RST)\d$", p) for b in bits]
        if not clocks:
            for bit in outputs:
                self._add_comb(bit, inputs, name)
            return
        if len(clocks) > 1:
            raise CheckError(f"{name}: {cell['type']} with registers on several clocks is not supported")
        clock_port = clocks.pop()
        for position, bit in enumerate(outputs):
            if isinstance(bit, str):
                continue
            register = Source("flop", f"{name}.out[{position}]", f"{name}.out", position, cell=name)
            register.clock = (conn[clock_port][0], 1)
            self._add_source(register, bit)
            self._capture(register, "data", inputs)
            self.clock_users.append(register)

    def _yosys_comb(self, name, cell):
        kind = cell["type"]
        conn = cell["connections"]
        params = cell["parameters"]
        directions = cell.get("port_directions", {})
        outputs = [p for p in conn if directions.get(p) == "output"]
        inputs = [p for p in conn if directions.get(p) == "input"]
        if not outputs and kind not in IGNORED:
            if not directions:
                raise CheckError(f"cell {name} ({kind}) has no port directions")
            return

        def extend(port, position):
            bits = conn.get(port, [])
            if position < len(bits):
                return bits[position]
            signed = parameter_int(params.get(port + "_SIGNED"), 0)
            return bits[-1] if signed and bits else None

        if kind in BITWISE:
            for position, bit in enumerate(conn[outputs[0]]):
                self._add_comb(bit, [extend(p, position) for p in inputs], name)
        elif kind in ("$mux", "$_MUX_"):
            for position, bit in enumerate(conn["Y"]):
                self._add_comb(bit, [conn["A"][position], conn["B"][position]] + conn["S"], name)
        elif kind == "$bwmux":
            for position, bit in enumerate(conn["Y"]):
                self._add_comb(bit, [conn["A"][position], conn["B"][position], conn["S"][position]], name)
        elif kind == "$pmux":
            width = len(conn["Y"])
            cases = len(conn["S"])
            for position, bit in enumerate(conn["Y"]):
                choices = [conn["B"][k * width + position] for k in range(cases)]
                self._add_comb(bit, [conn["A"][position]] + choices + conn["S"], name)
        elif kind in ("$tribuf", "$_TBUF_"):
            enable = conn["EN"] if kind == "$tribuf" else conn["E"]
            for position, bit in enumerate(conn["Y"]):
                self._add_comb(bit, [conn["A"][position]] + enable, name)
        elif kind == "$bmux":
            width = len(conn["Y"])
            for position, bit in enumerate(conn["Y"]):
                choices = conn["A"][position::width]
                self._add_comb(bit, choices + conn["S"], name)
        elif kind == "$demux":
            width = len(conn["A"])
            for position, bit in enumerate(conn["Y"]):
                self._add_comb(bit, [conn["A"][position % width]] + conn["S"], name)
        elif kind in PREFIX:
            for position, bit in enumerate(conn["Y"]):
                fan_in = [extend(p, j) for p in inputs for j in range(position + 1)]
                self._add_comb(bit, fan_in, name)
        elif kind in SHIFTS and all(isinstance(b, str) and b in "01" for b in conn["B"]):
            self._constant_shift(name, kind, conn, params)
        else:
            fan_in = [b for p in inputs for b in conn[p]]
            for port in outputs:
                for bit in conn[port]:
                    self._add_comb(bit, fan_in, name)

    def _constant_shift(self, name, kind, conn, params):
        amount = int("".join(reversed(conn["B"])), 2) if conn["B"] else 0
        if parameter_int(params.get("B_SIGNED")) and conn["B"] and conn["B"][-1] == "1":
            amount -= 1 << len(conn["B"])
        if kind in ("$shl", "$sshl"):
            amount = -amount
        a_bits = conn["A"]
        signed = parameter_int(params.get("A_SIGNED"))
        for position, bit in enumerate(conn["Y"]):
            source = position + amount
            if 0 <= source < len(a_bits):
                self._add_comb(bit, [a_bits[source]], name)
            elif source >= len(a_bits) and signed and kind in ("$sshr", "$shift", "$shiftx") and a_bits:
                self._add_comb(bit, [a_bits[-1]], name)
            else:
                self._add_comb(bit, [], name)

    def _primitive(self, name, cell):
        kind = cell["type"]
        conn = cell["connections"]
        handled = set()
        if kind in CLOCK_PASS:
            output, inputs = CLOCK_PASS[kind]
            if output in conn:
                for position, bit in enumerate(conn[output]):
                    self._add_comb(bit, [conn[p][position] for p in inputs if p in conn], name)
            handled.add(output)
        if kind in CLOCK_SOURCES or kind in ASYNC_OUTPUTS:
            clock_ports = CLOCK_SOURCES.get(kind, [])
            for port, bits in conn.items():
                if any(port_match(p, port) for p in clock_ports):
                    kind_name = "clock"
                elif any(port_match(p, port) for p in ASYNC_OUTPUTS.get(kind, [])):
                    kind_name = "async"
                else:
                    continue
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    output = Source("async", f"{name}.{port}", f"{name}.{port}", None, domain="async",
                                    cell=name)
                    output.clock_source = ("cell", name, port) if kind_name == "clock" else None
                    self._add_source(output, bit)
                handled.add(port)
        if kind in IO_REGISTERS:
            clock_port, outputs, inputs, pads = IO_REGISTERS[kind]
            for port, bits in conn.items():
                if not any(port_match(p, port) for p in outputs):
                    continue
                letters = port.rstrip("0123456789")
                index = int(port[len(letters):]) if port != letters else None
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    register = Source("flop", f"{name}.{port}", f"{name}.{letters}", index, cell=name)
                    register.module = kind
                    register.clock = (conn[clock_port][0], 1)
                    self._add_source(register, bit)
                    for input_port, input_bits in conn.items():
                        if any(port_match(p, input_port) for p in inputs):
                            self._capture(register, "data", input_bits, input_port)
                        if any(port_match(p, input_port) for p in pads):
                            self._capture(register, "pad", input_bits, input_port)
                        if input_port == "RST":
                            self._capture(register, "async", input_bits, input_port)
                    self.clock_users.append(register)
                handled.add(port)
        if kind in FULL_COMB:
            outputs = FULL_COMB[kind]
            fan_in = [b for p, bits in conn.items() if p not in outputs for b in bits]
            for port in outputs:
                for bit in conn.get(port, []):
                    self._add_comb(bit, fan_in, name)
            return
        known = (kind in CLOCK_PASS or kind in CLOCK_SOURCES or kind in ASYNC_OUTPUTS
                 or kind in IO_REGISTERS or kind in SINKS)
        if not known:
            raise CheckError(f"cell {name} has type {kind}, which the crossing check does not model")

    # -----------------------------------------------------------------------
    # Clocks
    # -----------------------------------------------------------------------
    def clock_source(self, bit):
        seen = set()
        while True:
            if isinstance(bit, str):
                return ("constant", bit, None)
            if bit in seen:
                return ("logic", self.display(*self.name_bit(bit)), None)
            seen.add(bit)
            if bit in self.source_of_bit:
                source = self.sources[self.source_of_bit[bit]]
                if source.kind == "pin":
                    return ("port", source.name, None)
                if getattr(source, "clock_source", None):
                    return source.clock_source
                return ("logic", source.name, None)
            if bit not in self.comb:
                return ("undriven", self.display(*self.name_bit(bit)), None)
            inputs, cell = self.comb[bit]
            cell_type = self.module["cells"].get(cell, {}).get("type", "")
            passes = cell_type in CLOCK_PASS or cell_type in ("$not", "$pos", "$buf", "$_NOT_", "$_BUF_",
                                                              "LUT4", "$logic_not")
            if not passes or len(inputs) != 1:
                return ("logic", self.display(*self.name_bit(bit)), None)
            bit = inputs[0]

    def _resolve_clocks(self):
        self.clock_sources = {}
        self.domain_flops = defaultdict(int)
        for user in self.clock_users:
            source = self.clock_source(user.clock[0])
            user.clock_origin = source
            if source[0] == "constant":
                user.domain = None
                continue
            domain = self.domains.clock_domain(source)
            label = self.describe_clock(source)
            self.clock_sources.setdefault(label, domain)
            user.domain = domain if domain else f"?{label}"
            self.domain_flops[user.domain] += 1
        for label, domain in sorted(self.clock_sources.items()):
            if domain is None:
                self.failures.append(dict(source=label, destination="", kind="clock",
                                          problem=f"clock source {label} has no domain in "
                                                  f"{self.domains.path.name}"))

    @staticmethod
    def describe_clock(source):
        kind, name, port = source
        if kind == "port":
            return f"port {name}"
        if kind == "cell":
            return f"{name}.{port}"
        return f"{kind} {name}"

    def _assign_modules(self):
        # A flop bit can carry the name of a port alias in another instance
        # (synthesis names a flop after one of its nets), so each instance
        # takes the module that most of its flop names vote for, and a flop
        # is renamed to the alias that lies in the module of its source file.
        votes = defaultdict(lambda: defaultdict(int))
        for source in self.sources:
            if source.kind == "flop" and source.module:
                names = {name for name, _ in getattr(source, "candidates", [])}
                if source.register in names:
                    names = {source.register}
                for name in names:
                    votes[split_name(name)[0]][source.module] += 1
        self.instance_module = {"": self.top}
        for prefix, counts in votes.items():
            if prefix:
                ranked = sorted(counts.items(), key=lambda item: -item[1])
                if len(ranked) == 1 or ranked[0][1] > ranked[1][1]:
                    self.instance_module[prefix] = ranked[0][0]

        for source in self.sources:
            if source.kind != "flop" or not source.module or not getattr(source, "candidates", None):
                continue
            if self.instance_module.get(source.prefix) == source.module:
                continue
            fitting = [c for c in source.candidates
                       if self.instance_module.get(split_name(c[0])[0]) == source.module]
            if fitting:
                name, index = min(fitting, key=lambda c: (c[1] is None, c[0]))
                source.register, source.index = name, index
                source.name = self.display(name, index)

        for source in self.sources:
            if source.kind == "flop" and source.module is None and source.cell:
                source.module = self.instance_module.get(source.prefix)
            if source.kind == "storage":
                source.module = self.instance_module.get(source.prefix)

    # -----------------------------------------------------------------------
    # Cones
    # -----------------------------------------------------------------------
    def cone(self, bit):
        if isinstance(bit, str) and bit in CONSTANTS:
            return frozenset()
        memo = self.cone_memo
        if bit in memo:
            return memo[bit]
        state = {}
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if current in self.source_of_bit:
                memo[current] = frozenset((self.source_of_bit[current],))
                continue
            if current not in self.comb:
                memo[current] = frozenset()
                continue
            inputs = self.comb[current][0]
            if not expanded:
                if state.get(current) == "open":
                    raise CheckError(f"combinational loop through {self.display(*self.name_bit(current))}")
                state[current] = "open"
                stack.append((current, True))
                for item in inputs:
                    if item not in memo:
                        stack.append((item, False))
            else:
                result = set()
                for item in inputs:
                    result |= memo[item]
                memo[current] = frozenset(result)
                state[current] = "done"
        return memo[bit]

    def foreign_paths(self, bit, domain):
        """Cells in a cone that merge more than one input from another domain."""
        merges = []
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or current not in self.comb:
                continue
            seen.add(current)
            inputs, cell = self.comb[current]
            tainted = [i for i in inputs if any(self.sources[s].domain != domain for s in self.cone(i))]
            if len(tainted) > 1:
                merges.append(cell)
            stack.extend(inputs)
        return merges

    def reach(self, bit):
        """Sources and ports reached forward from a net bit through logic."""
        found = []
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, target in self.sinks.get(current, []):
                if kind == "comb":
                    stack.append(target)
                else:
                    found.append((kind, target))
        return found


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------
def is_sync_first(source):
    return source.kind == "flop" and source.module == "sync_bit" and source.base == "meta"


def within(name, prefix):
    return prefix == "" or name.startswith(prefix + ".")


GENERATE_BLOCK = re.compile(r"^g_\w*(\[\d+\])?$")


def owning_instance(prefix):
    """The module instance around a name, past any generate blocks."""
    while prefix:
        parent, last = split_name(prefix)
        if not GENERATE_BLOCK.match(last):
            return prefix
        prefix = parent
    return prefix


def find_fifos(netlist, raw):
    """Instances that hold a dual-clock FIFO, with their write and read domains.

    An async_fifo qualifies by its module. Another module qualifies when it
    holds a memory written in one domain and a multi-bit sync_bit that
    carries a pointer from that domain to the domain that reads the memory.
    A block RAM in a generate block belongs to the module around the block.
    """
    fifos = {}
    pointer_buses = defaultdict(set)
    for launch, capture, pin_class, _ in raw:
        if pin_class == "data" and is_sync_first(capture):
            pointer_buses[(capture.prefix, launch.domain, capture.domain)].add(capture.index)
    for source in netlist.sources:
        if source.kind == "flop" and source.module == "async_fifo" and source.base in ("rd_bin", "rd_gray"):
            fifos.setdefault(source.prefix, dict(module="async_fifo", read=set(), write=set()))
            fifos[source.prefix]["read"].add(source.domain)
        if source.kind == "flop" and source.module == "async_fifo" and source.base in ("wr_bin", "wr_gray"):
            fifos.setdefault(source.prefix, dict(module="async_fifo", read=set(), write=set()))
            fifos[source.prefix]["write"].add(source.domain)
    for source in netlist.sources:
        if source.kind != "storage" or source.prefix in fifos:
            continue
        # A block RAM that synthesis mapped from a memory is named after the
        # memory and its slice (storage.0.0), below the module's instance
        owner = source.prefix
        if re.search(r"\.\d+$", owner):
            owner = split_name(split_name(owner)[0])[0]
        owner = owning_instance(owner)
        for (sync, launch_domain, capture_domain), bits in pointer_buses.items():
            if (launch_domain == source.domain and len(bits) > 1
                    and within(sync, owner)):
                entry = fifos.setdefault(source.prefix, dict(module=source.module, read=set(), write=set()))
                entry["write"].add(source.domain)
                entry["read"].add(capture_domain)
    return fifos


# A listed handshake holds its registers from the request until the answer
# has returned, which a testbench assertion shows, so the destination may
# read them directly once its own synchronizer has seen the request.
def listed_handshake(netlist, launch, capture):
    for entry in netlist.domains.handshakes:
        if not entry["pattern_held"].match(launch.register):
            continue
        for instance, domain in netlist.sync_domains.items():
            if entry["pattern_synchronizer"].match(instance) and domain == capture.domain:
                entry["used"] += 1
                return instance
    return None


def check_handshakes(netlist, failures):
    for entry in netlist.domains.handshakes:
        if not any(entry["pattern_synchronizer"].match(i) for i in netlist.sync_domains):
            failures.append(dict(source=entry["held"], destination=entry["synchronizer"], kind="handshake",
                                 problem=f"handshake at line {entry['line']}: no sync_bit matches "
                                         f"its synchronizer"))
        elif entry["used"] == 0:
            failures.append(dict(source=entry["held"], destination=entry["synchronizer"], kind="handshake",
                                 problem=f"handshake at line {entry['line']} matches no crossing"))


def classify(netlist):
    failures = list(netlist.failures)
    netlist.sync_domains = {}
    for source in netlist.sources:
        if source.domain is not None and source.module == "sync_bit" and is_sync_first(source):
            netlist.sync_domains[source.prefix] = source.domain
    raw = []
    for capture in netlist.sources:
        if capture.domain is None or not capture.inputs:
            continue
        for pin_class, bit, port in capture.inputs:
            for source_id in netlist.cone(bit):
                launch = netlist.sources[source_id]
                if launch.domain is None or launch.domain == capture.domain:
                    continue
                raw.append((launch, capture, pin_class, port))

    fifos = find_fifos(netlist, raw)
    crossings = []
    for launch, capture, pin_class, port in raw:
        crossing = dict(source=launch, destination=capture, pin=pin_class, port=port,
                        synchronizer=capture.prefix)
        parent = split_name(capture.prefix)[0]
        fifo = fifos.get(launch.prefix) if launch.kind == "storage" else None
        if pin_class == "async":
            kind = "reset_sync" if capture.module == "reset_sync" else "async_reset"
        elif pin_class == "pad" and launch.kind == "pin":
            kind = "io_register"
            crossing["synchronizer"] = capture.cell
        elif is_sync_first(capture) and pin_class == "data":
            kind = "fifo_pointer" if parent in fifos else "sync_bit"
        elif fifo and launch.domain in fifo["write"] and capture.domain in fifo["read"]:
            kind = "fifo_storage"
            crossing["synchronizer"] = launch.prefix
        elif (launch.module == "word_handshake" and launch.base == "held_word"
              and capture.module == "word_handshake" and capture.prefix == launch.prefix
              and capture.base == "dst_word"):
            kind = "handshake_data"
            crossing["synchronizer"] = launch.prefix
        elif listed_handshake(netlist, launch, capture):
            kind = "handshake_data"
            crossing["synchronizer"] = listed_handshake(netlist, launch, capture)
        else:
            kind = "unsynchronized"
            crossing["synchronizer"] = ""
        crossing["kind"] = kind
        module = netlist.instance_module.get(crossing["synchronizer"]) if crossing["synchronizer"] else None
        crossing["module"] = module if kind != "io_register" else capture.module
        crossings.append(crossing)

    for capture in netlist.sources:
        if capture.domain is None or not is_sync_first(capture):
            continue
        data_bits = [b for c, b, _ in capture.inputs if c == "data"]
        foreign = set()
        for bit in data_bits:
            foreign |= {s for s in netlist.cone(bit) if netlist.sources[s].domain != capture.domain}
        merges = [cell for bit in data_bits for cell in netlist.foreign_paths(bit, capture.domain)]
        if len(foreign) > 1 or merges:
            names = sorted(netlist.sources[s].name for s in foreign)
            failures.append(dict(source=", ".join(names), destination=capture.name, kind="combinational",
                                 problem="logic merges signals from another domain ahead of the first "
                                         "synchronizer flop, so it can glitch"))
            for crossing in crossings:
                if crossing["destination"] is capture:
                    crossing["kind"] = "combinational"
        reached = netlist.reach(capture.output)
        targets = [netlist.sources[t] for k, t in reached if k == "source"]
        good = (len(reached) == 1 and len(targets) == 1 and targets[0].domain == capture.domain
                and targets[0].module == "sync_bit" and targets[0].prefix == capture.prefix)
        if not good:
            failures.append(dict(source=capture.name, destination=", ".join(sorted(
                t.name for t in targets)) or "a port", kind="structure",
                problem="the first synchronizer flop must drive only its second flop"))

    return crossings, failures


def apply_waivers(crossings, failures, waivers):
    waivable = FAILING_KINDS - {"combinational", "structure"}
    grouped = defaultdict(int)
    for crossing in crossings:
        crossing["waiver"] = None
        if crossing["kind"] not in waivable:
            continue
        launch = crossing["source"]
        capture = crossing["destination"]
        entry = waivers.match(launch.register, capture.register)
        if entry:
            crossing["waiver"] = entry
        else:
            grouped[(launch.register, capture.register, crossing["kind"], launch.domain, capture.domain)] += 1
    for (source, destination, kind, launch_domain, capture_domain), bits in sorted(grouped.items()):
        failures.append(dict(source=source, destination=destination, kind=kind,
                             problem=f"{kind.replace('_', ' ')} crossing from {launch_domain} to "
                                     f"{capture_domain}, {bits} bits"))
    for entry in waivers.entries:
        if entry["used"] == 0:
            failures.append(dict(source=entry["source"], destination=entry["destination"], kind="waiver",
                                 problem=f"waiver at line {entry['line']} matches no crossing"))
    return failures


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def group_rows(crossings):
    rows = defaultdict(lambda: dict(bits=0))
    for crossing in crossings:
        launch = crossing["source"]
        capture = crossing["destination"]
        synchronizer = crossing["synchronizer"]
        if synchronizer and crossing.get("module"):
            synchronizer = f"{synchronizer} ({crossing['module']})"
        key = (launch.domain, capture.domain, launch.register, capture.register, crossing["kind"],
               synchronizer, bool(crossing["waiver"]))
        rows[key]["bits"] += 1
    return sorted(rows.items(), key=lambda item: (item[0][0], item[0][1], item[0][2], item[0][3]))


def markdown(netlist, crossings, failures, netlist_path):
    lines = [f"# Clock-domain crossings of {netlist.top}", "",
             f"Netlist: `{netlist_path}`", "", "## Domains", "",
             "| Domain | Period (ns) | Clock source | Sequential bits |", "|---|---|---|---|"]
    for label, domain in sorted(netlist.clock_sources.items(), key=lambda x: (str(x[1]), x[0])):
        period = netlist.domains.periods.get(domain)
        shown = domain if domain else f"?{label}"
        lines.append(f"| {domain or 'unnamed'} | {period if period else ''} | {label} | "
                     f"{netlist.domain_flops.get(shown, 0)} |")

    lines += ["", "## Crossings", "",
              "| From | To | Source | Destination | Bits | Kind | Synchronizer |",
              "|---|---|---|---|---|---|---|"]
    for (launch, capture, source, destination, kind, synchronizer, waived), row in group_rows(crossings):
        shown = kind + (" (waived)" if waived else "")
        lines.append(f"| {launch} | {capture} | `{source}` | `{destination}` | {row['bits']} | {shown} | "
                     f"{synchronizer} |")

    waived = {id(c["waiver"]): c["waiver"] for c in crossings if c["waiver"]}
    if waived:
        lines += ["", "## Waivers", "", "| Source | Destination | Reason |", "|---|---|---|"]
        for entry in waived.values():
            lines.append(f"| `{entry['source']}` | `{entry['destination']}` | {entry['reason']} |")

    lines += ["", "## Failures", ""]
    if failures:
        lines += ["| Source | Destination | Kind | Problem |", "|---|---|---|---|"]
        for failure in failures:
            lines.append(f"| `{failure['source']}` | `{failure['destination']}` | {failure['kind']} | "
                         f"{failure['problem']} |")
    else:
        lines.append("None.")
    verdict = "FAIL" if failures else "PASS"
    lines += ["", f"Result: {verdict}, {len(group_rows(crossings))} crossing groups, "
                  f"{len(failures)} failures", ""]
    return "\n".join(lines)


def crossing_records(crossings):
    records = []
    for crossing in crossings:
        launch = crossing["source"]
        capture = crossing["destination"]
        records.append(dict(kind=crossing["kind"], waived=bool(crossing["waiver"]),
                            launch_domain=launch.domain, capture_domain=capture.domain,
                            source=launch.name, source_register=launch.register,
                            source_kind=launch.kind, source_cell=launch.cell,
                            destination=capture.name, destination_register=capture.register,
                            destination_cell=capture.cell, pin=crossing["pin"], port=crossing["port"],
                            synchronizer=crossing["synchronizer"], module=crossing.get("module"),
                            index=capture.index))
    return records


# ---------------------------------------------------------------------------
# Netlist generation
# ---------------------------------------------------------------------------
def elaborate(top, sources, file_list, out_json, log):
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    blackboxes = Path(cells.stdout.strip()) / "ecp5" / "cells_bb.v"
    inputs = f"-f {file_list}" if file_list else " ".join(str(s) for s in sources)
    script = (f"read_slang --empty-blackboxes {blackboxes} {inputs} --top {top}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {out_json}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys failed, see {log}\n{result.stderr.strip()[-2000:]}")


def analyse(netlist_path, domains_path, waivers_path, top=None):
    try:
        data = json.loads(Path(netlist_path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read netlist {netlist_path}: {error}")
    domains = Domains(domains_path)
    waivers = Waivers(waivers_path)
    netlist = Netlist(data, domains, top)
    if netlist.unflattened:
        raise CheckError(f"netlist is not flattened: {', '.join(netlist.unflattened[:5])}")
    crossings, failures = classify(netlist)
    check_handshakes(netlist, failures)
    failures = apply_waivers(crossings, failures, waivers)
    return netlist, crossings, failures


def main():
    parser = argparse.ArgumentParser(description="List and check the clock crossings of a netlist.")
    parser.add_argument("--json", help="yosys JSON netlist, flattened after proc or after synth_ecp5")
    parser.add_argument("--filelist", default="rtl/files.f", help="file list to elaborate when no --json")
    parser.add_argument("--sources", nargs="+", help="source files to elaborate instead of --json")
    parser.add_argument("--top", default="wfd_top")
    parser.add_argument("--domains", default=str(ROOT / "constraints" / "cdc_domains.txt"))
    parser.add_argument("--waivers", default=str(ROOT / "constraints" / "cdc_waivers.txt"))
    parser.add_argument("--out", default=str(SIGNOFF / "cdc_report.md"))
    parser.add_argument("--crossings", default=str(SIGNOFF / "cdc_crossings.json"))
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    try:
        if args.json:
            netlist_path = Path(args.json)
        else:
            file_list = None if args.sources else args.filelist
            if file_list and not (ROOT / file_list).exists() and not Path(file_list).exists():
                raise CheckError(f"file list {file_list} not found")
            netlist_path = out.parent / f"cdc_{args.top}.json"
            elaborate(args.top, args.sources, file_list, netlist_path, out.parent / f"cdc_{args.top}.log")
        netlist, crossings, failures = analyse(netlist_path, args.domains, args.waivers, args.top)
    except CheckError as error:
        print(f"cdc_report: FAIL: {error}", file=sys.stderr)
        return 1

    text = markdown(netlist, crossings, failures, netlist_path)
    out.write_text(text)
    Path(args.crossings).parent.mkdir(parents=True, exist_ok=True)
    Path(args.crossings).write_text(json.dumps(dict(
        top=netlist.top, netlist=str(netlist_path),
        periods=netlist.domains.periods, crossings=crossing_records(crossings)), indent=1))

    for failure in failures:
        print(f"cdc_report: {failure['kind']}: {failure['source']} -> {failure['destination']}: "
              f"{failure['problem']}")
    print(f"cdc_report: {'FAIL' if failures else 'PASS'}, {len(group_rows(crossings))} crossing groups, "
          f"{len(failures)} failures, report in {out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
