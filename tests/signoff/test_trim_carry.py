# ===========================================================================
# test_trim_carry.py
# Carry ends disconnected before nextpnr
# ===========================================================================
import json
import sys

from conftest import ROOT, run

SCRIPT = ROOT / "scripts" / "trim_carry.py"

CCU2C_DIRECTIONS = {port: "input" for port in
                    ["CIN", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"]}
CCU2C_DIRECTIONS.update({"S0": "output", "S1": "output", "COUT": "output"})


def carry(init0, carry_in, carry_out, sum0, a0=10, c0="0"):
    return {
        "type": "CCU2C",
        "parameters": {"INIT0": format(init0, "016b"), "INIT1": format(0x96AA, "016b"),
                       "INJECT1_0": "NO", "INJECT1_1": "NO"},
        "port_directions": CCU2C_DIRECTIONS,
        "connections": {"CIN": [carry_in], "A0": [a0], "B0": ["0"], "C0": [c0], "D0": ["0"],
                        "A1": [11], "B1": [12], "C1": ["0"], "D1": ["1"],
                        "S0": [sum0], "S1": [13], "COUT": [carry_out]},
    }


def reader(bit):
    return {
        "type": "LUT4",
        "parameters": {"INIT": format(0xAAAA, "016b")},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": [bit], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [99]},
    }


def netlist(cells):
    return {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"sum": {"direction": "output", "bits": [13]}},
        "cells": cells,
    }}}


def trimmed(tmp_path, cells):
    source = tmp_path / "in.json"
    source.write_text(json.dumps(netlist(cells)))
    result = run([sys.executable, str(SCRIPT), str(source), "--out", str(tmp_path / "out.json")])
    assert result.returncode == 0, result.stderr
    return json.loads((tmp_path / "out.json").read_text())["modules"]["top"]["cells"]


def test_unread_carry_out_is_cut(tmp_path):
    cells = trimmed(tmp_path, {"chain": carry(0x96AA, 20, 21, 22)})
    assert cells["chain"]["connections"]["COUT"] == ["x"]


def test_read_carry_out_stays(tmp_path):
    cells = trimmed(tmp_path, {"first": carry(0x96AA, 20, 21, 22),
                               "second": carry(0x96AA, 21, 23, 24),
                               "compare": reader(23)})
    assert cells["first"]["connections"]["COUT"] == [21]
    assert cells["second"]["connections"]["COUT"] == [23]


def test_constant_carry_in_of_a_generating_half_is_cut(tmp_path):
    # INIT0 0x0000 clears F for every input, so the half injects INIT0[3:0]
    cells = trimmed(tmp_path, {"chain": carry(0x0000, "0", 21, 22)})
    assert cells["chain"]["connections"]["CIN"] == ["x"]


def test_function_cleared_by_a_tied_input(tmp_path):
    # 0x000A clears F only while C0 is high
    tied = trimmed(tmp_path, {"chain": carry(0x000A, "0", 21, 22, c0="1")})
    assert tied["chain"]["connections"]["CIN"] == ["x"]
    live = trimmed(tmp_path, {"chain": carry(0x000A, "0", 21, 22, c0=30)})
    assert live["chain"]["connections"]["CIN"] == ["0"]


def test_adder_bit_keeps_its_carry_in(tmp_path):
    # A full-adder half passes CIN on, so nextpnr must feed it
    cells = trimmed(tmp_path, {"chain": carry(0x96AA, "1", 21, 22)})
    assert cells["chain"]["connections"]["CIN"] == ["1"]


def test_read_sum_keeps_the_carry_in(tmp_path):
    cells = trimmed(tmp_path, {"chain": carry(0x0000, "0", 21, 22), "user": reader(22)})
    assert cells["chain"]["connections"]["CIN"] == ["0"]


def test_netlist_without_top_fails(tmp_path):
    source = tmp_path / "in.json"
    source.write_text(json.dumps({"modules": {"a": {"cells": {}, "ports": {}}}}))
    result = run([sys.executable, str(SCRIPT), str(source)])
    assert result.returncode != 0
    assert "top module" in result.stderr


def test_unreadable_netlist_fails(tmp_path):
    source = tmp_path / "in.json"
    source.write_text("{ not json")
    result = run([sys.executable, str(SCRIPT), str(source)])
    assert result.returncode != 0
