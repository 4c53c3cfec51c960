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


def test_adder_start_takes_its_own_carry(tmp_path):
    # The chain's last half is read, so the first sum moves to a LUT4 and
    # the first half injects the carry of bit 0
    cells = trimmed(tmp_path, {"chain": carry(0x96AA, "1", 21, 22), "user": reader(22)})
    assert cells["chain"]["connections"]["CIN"] == ["x"]
    assert cells["chain"]["connections"]["S0"] == ["x"]
    moved = [cell for name, cell in cells.items() if name.endswith("$first_sum")]
    assert len(moved) == 1 and moved[0]["connections"]["Z"] == [22]


def test_read_sum_keeps_a_passing_carry_in(tmp_path):
    # A half that passes CIN on and whose first input is live is left alone
    cells = trimmed(tmp_path, {"chain": carry(0x96AA, "0", 21, 22, c0=30), "user": reader(22)})
    assert cells["chain"]["connections"]["CIN"] == ["0"]


# ---------------------------------------------------------------------------
# Equivalence with the yosys cell models
# ---------------------------------------------------------------------------
def synthesize(tmp_path, sources, top):
    netlist = tmp_path / f"{top}.json"
    command = (f"read_slang -D SYNTHESIS {' '.join(str(source) for source in sources)} --top {top}; "
               f"synth_ecp5 -top {top} -nowidelut -json {netlist}")
    result = run(["yosys", "-q", "-p", command])
    assert result.returncode == 0, result.stderr
    return netlist


def module_of(path):
    data = json.loads(path.read_text())
    return [module for module in data["modules"].values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1][0]


def flattened(tmp_path, module, name):
    # Disconnected carry ins become free inputs, so the proof covers every
    # value they can take, and disconnected outputs get nets of their own
    source = tmp_path / f"{name}.json"
    source.write_text(json.dumps({"modules": {name: module}}))
    rtlil = tmp_path / f"{name}.il"
    command = ("read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh; "
               "setattr -mod -unset lib_whitebox; "
               f"read_json {source}; hierarchy -top {name}; proc; flatten; memory; opt_clean; "
               f"write_rtlil {rtlil}")
    result = run(["yosys", "-q", "-p", command])
    assert result.returncode == 0, result.stderr
    return rtlil


def free_ports(gold, gate):
    bits = {bit for module in (gold, gate)
            for cell in module["cells"].values()
            for connection in cell["connections"].values()
            for bit in connection if isinstance(bit, int)}
    bits |= {bit for module in (gold, gate) for port in module["ports"].values()
             for bit in port["bits"] if isinstance(bit, int)}
    next_bit = max(bits) + 1
    free = 0
    for cell in gate["cells"].values():
        for port, connection in cell["connections"].items():
            if connection != ["x"]:
                continue
            cell["connections"][port] = [next_bit]
            if cell["port_directions"][port] == "input":
                gate["ports"][f"free_{free}"] = {"direction": "input", "bits": [next_bit]}
                free += 1
            next_bit += 1
    for index in range(free):
        gold["ports"][f"free_{index}"] = {"direction": "input", "bits": [next_bit]}
        next_bit += 1


def combinational_proof(tmp_path, gold, gate):
    free_ports(gold, gate)
    gold_il = flattened(tmp_path, gold, "gold")
    gate_il = flattened(tmp_path, gate, "gate")
    command = (f"read_rtlil {gold_il}; read_rtlil {gate_il}; miter -equiv -flatten gold gate miter; "
               "hierarchy -top miter; sat -verify -prove trigger 0 miter")
    return run(["yosys", "-q", "-p", command])


def test_rewritten_chains_are_equivalent(tmp_path):
    netlist = synthesize(tmp_path, [ROOT / "tests" / "cases" / "trim" / "carry_mix.sv"], "carry_mix")
    output = tmp_path / "trimmed.json"
    changes = tmp_path / "changes.json"
    result = run([sys.executable, str(SCRIPT), str(netlist), "--out", str(output),
                  "--changes", str(changes)])
    assert result.returncode == 0, result.stderr
    assert len(json.loads(changes.read_text())["chains"]) >= 3

    proof = combinational_proof(tmp_path, module_of(netlist), module_of(output))
    assert proof.returncode == 0, proof.stdout + proof.stderr


def test_equivalence_check_finds_a_changed_function(tmp_path):
    netlist = synthesize(tmp_path, [ROOT / "tests" / "cases" / "trim" / "carry_mix.sv"], "carry_mix")
    output = tmp_path / "trimmed.json"
    assert run([sys.executable, str(SCRIPT), str(netlist), "--out", str(output)]).returncode == 0
    gate = module_of(output)
    first = next(cell for cell in gate["cells"].values()
                 if cell["type"] == "CCU2C" and cell["connections"]["CIN"] == ["x"])
    first["parameters"]["INIT1"] = "0" * 16

    proof = combinational_proof(tmp_path, module_of(netlist), gate)
    assert proof.returncode != 0


def test_tracker_is_equivalent(tmp_path):
    # Sequential: every register and output of the tracker is matched by
    # name, except the carry ins that were disconnected
    sources = [ROOT / "rtl" / "pdg" / name for name in ("carry_chain.sv", "root_step.sv", "delay_tracker.sv")]
    netlist = synthesize(tmp_path, sources, "delay_tracker")
    output = tmp_path / "trimmed.json"
    changes = tmp_path / "changes.json"
    result = run([sys.executable, str(SCRIPT), str(netlist), "--out", str(output),
                  "--changes", str(changes)])
    assert result.returncode == 0, result.stderr
    cut = json.loads(changes.read_text())["carry_in"]
    assert cut

    gold, gate = module_of(netlist), module_of(output)
    free_ports(gold, gate)
    gold_il = flattened(tmp_path, gold, "gold")
    gate_il = flattened(tmp_path, gate, "gate")
    blacklist = tmp_path / "blacklist.txt"
    blacklist.write_text("".join(f"{name}.CIN\n{name}.gated_cin_0\n" for name in cut))
    command = (f"read_rtlil {gold_il}; read_rtlil {gate_il}; "
               f"equiv_make -blacklist {blacklist} gold gate equiv; hierarchy -top equiv; "
               "async2sync; equiv_simple -seq 2; equiv_induct; equiv_status -assert")
    proof = run(["yosys", "-q", "-p", command])
    assert proof.returncode == 0, proof.stdout[-2000:] + proof.stderr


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
