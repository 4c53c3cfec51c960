# ===========================================================================
# test_netlist_models.py
# ECP5 cell models against the RTL they were synthesized from
# ===========================================================================
import json
import os
import re

import pytest

from conftest import LIBRARY, ROOT, run, yosys_datdir

CASES = ROOT / "tests" / "cases" / "netlist"
MODELS = sorted((ROOT / "tb" / "ecp5_netlist").glob("*.sv"))
PERIODS = {"clk_a": 10000, "clk_b": 6250}


def harness(ports):
    """Random stimulus on both copies and a compare of every output."""
    lines = ["`timescale 1ps/1ps", "", "module compare;", ""]
    for name, direction, width in ports:
        if direction == "input":
            lines.append(f"  logic [{width - 1}:0] {name} = '0;")
        else:
            lines.append(f"  wire [{width - 1}:0] {name}_rtl, {name}_netlist;")
    rtl = ", ".join(f".{n}({n})" if d == "input" else f".{n}({n}_rtl)" for n, d, _ in ports)
    netlist = ", ".join(f".{n}({n})" if d == "input" else f".{n}({n}_netlist)" for n, d, _ in ports)
    lines += ["", f"  cells u_rtl ({rtl});", f"  cells_netlist u_netlist ({netlist});", ""]
    for clock, period in PERIODS.items():
        lines.append(f"  always #{period // 2} {clock} = !{clock};")
    lines += ["", "  int mismatches = 0;", "",
              "  initial begin", "    rst_a = 1'b1;", "    rst_b = 1'b1;", "    #200000;",
              "    rst_a = 1'b0;", "    rst_b = 1'b0;", "    #20000000;",
              "    $display(\"COMPARE %0d mismatches\", mismatches);", "    $finish;", "  end", "",
              "  always begin", "    #1000;"]
    for name, direction, width in ports:
        if direction == "input" and name not in PERIODS and not name.startswith("rst"):
            lines.append(f"    if (($urandom % 3) == 0) for (int i = 0; i < {width}; i++) {name}[i] = $urandom;")
    lines += ["    #500;", "    if ($time > 300000) begin"]
    for name, direction, _ in ports:
        if direction == "output":
            lines += [f"      if ({name}_rtl !== {name}_netlist) begin",
                      "        mismatches++;",
                      f"        if (mismatches < 10) $display(\"%0t {name} rtl %h netlist %h\", $time, "
                      f"{name}_rtl, {name}_netlist);",
                      "      end"]
    lines += ["    end", "  end", "", "endmodule", ""]
    return "\n".join(lines)


@pytest.fixture(scope="module")
def synthesized(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cells")
    design = " ".join(LIBRARY + [str(CASES / "cells.sv")])
    script = (f"read_slang --empty-blackboxes {yosys_datdir()}/ecp5/cells_bb.v {design} --top cells; "
              f"synth_ecp5 -top cells -json {folder}/cells.json; rename cells cells_netlist; "
              f"write_verilog -noattr {folder}/cells_netlist.v")
    result = run(["yosys", "-q", "-p", script])
    assert result.returncode == 0, result.stderr
    module = json.loads((folder / "cells.json").read_text())["modules"]["cells"]
    ports = [(n, p["direction"], len(p["bits"])) for n, p in module["ports"].items()]
    (folder / "compare.sv").write_text(harness(ports))
    used = {c["type"] for c in module["cells"].values()}
    return folder, used


def compare(folder, models, name):
    build = folder / name
    sources = LIBRARY + [str(CASES / "cells.sv"), str(folder / "cells_netlist.v")]
    sources += [str(m) for m in models] + [str(folder / "compare.sv")]
    result = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "--x-assign", "0", "--x-initial", "0", "--timescale", "1ps/1ps", "-O1",
                  "--build-jobs", str(os.cpu_count() or 1), "--Mdir", str(build), "-o", "compare",
                  "--top-module", "compare"] + sources)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    result = run([str(build / "compare")])
    match = re.search(r"COMPARE (\d+) mismatches", result.stdout)
    assert match, result.stdout[-2000:] + result.stderr[-2000:]
    return int(match.group(1)), result.stdout


def test_design_uses_every_cell_family(synthesized):
    _, used = synthesized
    for cell in ("LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"):
        assert cell in used, f"{cell} not in the synthesized cells {sorted(used)}"


def test_models_match_rtl(synthesized):
    folder, _ = synthesized
    mismatches, output = compare(folder, MODELS, "good")
    assert mismatches == 0, output[-2000:]


def test_broken_model_is_caught(synthesized):
    folder, _ = synthesized
    models = [m for m in MODELS if m.name != "wide_muxes.sv"] + [CASES / "broken_wide_muxes.sv"]
    mismatches, _ = compare(folder, models, "broken")
    assert mismatches > 0


# ---------------------------------------------------------------------------
# Bidirectional pads
# ---------------------------------------------------------------------------
def compare_pad(folder, model, name):
    build = folder / name
    sources = [str(ROOT / "tb" / "ecp5" / "io_buffers.sv"), str(model), str(CASES / "pad_compare.sv")]
    result = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "--timescale", "1ps/1ps", "-O1", "--build-jobs", str(min(os.cpu_count() or 1, 4)),
                  "--Mdir", str(build), "-o", "compare", "--top-module", "pad_compare"] + sources)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    result = run([str(build / "compare")])
    match = re.search(r"COMPARE (\d+) mismatches in (\d+) samples", result.stdout)
    assert match and int(match.group(2)) > 0, result.stdout[-2000:] + result.stderr[-2000:]
    return int(match.group(1)), result.stdout


def test_bidirectional_pad_matches_bb(tmp_path):
    mismatches, output = compare_pad(tmp_path, ROOT / "tb" / "ecp5_netlist" / "TRELLIS_IO.sv", "good")
    assert mismatches == 0, output[-2000:]


def test_zero_delay_pad_is_caught(tmp_path):
    mismatches, _ = compare_pad(tmp_path, CASES / "zero_delay_trellis_io.sv", "broken")
    assert mismatches > 0
