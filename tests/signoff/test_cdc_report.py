# ===========================================================================
# test_cdc_report.py
# Crossing classification on the small committed cases
# ===========================================================================
import json

from conftest import CASES, synthesize


# ---------------------------------------------------------------------------
# Clean cases
# ---------------------------------------------------------------------------
def test_two_flop_passes(cdc_report):
    report = cdc_report("two_flop", sources=["two_flop.sv"])
    assert report.returncode == 0, report.output
    assert report.kinds("level_a", "u_level_sync.meta") == {"sync_bit"}
    assert report.kinds("u_strobe.src_toggle", "u_strobe.u_sync.meta") == {"sync_bit"}
    assert report.kinds("arst", "u_rst_b.chain") == {"reset_sync"}
    assert "unsynchronized" not in report.markdown


def test_fifo_passes(cdc_report):
    report = cdc_report("fifo", sources=["fifo.sv"])
    assert report.returncode == 0, report.output
    assert report.kinds("u_fifo.wr_gray", "u_fifo.u_wr_sync.meta") == {"fifo_pointer"}
    assert report.kinds("u_fifo.rd_gray", "u_fifo.u_rd_sync.meta") == {"fifo_pointer"}
    assert report.kinds("u_fifo.storage", "b_data") == {"fifo_storage"}


def test_block_ram_fifo_passes(cdc_report):
    report = cdc_report("block_fifo", sources=["block_fifo.sv"])
    assert report.returncode == 0, report.output
    assert report.kinds("g_ram[0].u_ram", "g_ram[0].u_ram.DO") == {"fifo_storage"}
    assert report.kinds("write_gray", "g_sync.u_write_sync.meta") == {"sync_bit"}


def test_block_ram_without_pointer_synchronizer_is_reported(cdc_report):
    report = cdc_report("block_fifo_unsynchronized", sources=["block_fifo.sv"])
    assert report.returncode == 1
    assert "unsynchronized" in report.kinds("u_fifo.g_ram[0].u_ram", "u_fifo.g_ram[0].u_ram.DO")


def test_handshake_passes(cdc_report):
    report = cdc_report("handshake", sources=["handshake.sv"])
    assert report.returncode == 0, report.output
    assert report.kinds("u_command.held_word", "u_command.dst_word") == {"handshake_data"}
    assert report.kinds("u_command.request_toggle", "u_command.u_request_sync.meta") == {"sync_bit"}
    assert report.kinds("u_command.ack_toggle_dst", "u_command.u_ack_sync.meta") == {"sync_bit"}


def test_listed_handshake_passes(cdc_report):
    report = cdc_report("held_bus", sources=["held_bus.sv"], domains="held_domains.txt")
    assert report.returncode == 0, report.output
    assert report.kinds("held_address", "b_word") == {"handshake_data"}
    assert "u_request_sync" in report.markdown


# ---------------------------------------------------------------------------
# Cases that must fail
# ---------------------------------------------------------------------------
def test_unlisted_handshake_is_reported(cdc_report):
    report = cdc_report("held_bus", sources=["held_bus.sv"])
    assert report.returncode == 1
    assert report.kinds("held_address", "b_word") == {"unsynchronized"}


def test_stale_handshake_fails(cdc_report):
    report = cdc_report("held_bus", sources=["held_bus.sv"], domains="stale_held_domains.txt")
    assert report.returncode == 1
    assert "no sync_bit matches its synchronizer" in report.output


def test_unsynchronized_is_reported(cdc_report):
    report = cdc_report("unsynchronized", sources=["unsynchronized.sv"])
    assert report.returncode == 1
    assert report.kinds("count_a", "b_count") == {"unsynchronized"}
    assert "unsynchronized: count_a -> b_count" in report.output


def test_combinational_before_synchronizer_is_reported(cdc_report):
    report = cdc_report("comb_before_sync", sources=["comb_before_sync.sv"])
    assert report.returncode == 1
    assert report.kinds("ready_a", "u_go_sync.meta") == {"combinational"}
    assert report.kinds("armed_a", "u_go_sync.meta") == {"combinational"}
    assert "combinational: armed_a, ready_a -> u_go_sync.meta" in report.output


def test_missing_domain_fails(cdc_report, tmp_path):
    domains = tmp_path / "one_clock.txt"
    domains.write_text("clock a 10.0 port clk_a\n")
    report = cdc_report("two_flop", sources=["two_flop.sv"], domains=str(domains))
    assert report.returncode == 1
    assert "port clk_b has no domain" in report.output


def test_unmodelled_cell_fails(cdc_report, tmp_path):
    netlist = tmp_path / "odd.json"
    netlist.write_text(json.dumps({"modules": {"odd": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"clk_a": {"direction": "input", "bits": [2]}},
        "cells": {"u_odd": {"type": "SEDGA", "parameters": {}, "attributes": {},
                            "connections": {"SEDCLKIN": [2]}}},
        "netnames": {}}}}))
    report = cdc_report("odd", netlist=netlist)
    assert report.returncode == 1
    assert "does not model" in report.output


# ---------------------------------------------------------------------------
# Waivers
# ---------------------------------------------------------------------------
def test_waiver_accepts_listed_crossing(cdc_report):
    report = cdc_report("unsynchronized", sources=["unsynchronized.sv"], waivers="unsynchronized_waivers.txt")
    assert report.returncode == 0, report.output
    assert "unsynchronized (waived)" in report.markdown
    assert "read only while counting is stopped" in report.markdown


def test_unused_waiver_fails(cdc_report):
    report = cdc_report("two_flop", sources=["two_flop.sv"], waivers="unsynchronized_waivers.txt")
    assert report.returncode == 1
    assert "matches no crossing" in report.output


def test_waiver_without_reason_fails(cdc_report, tmp_path):
    waivers = tmp_path / "bare.txt"
    waivers.write_text("count_a b_count\n")
    report = cdc_report("unsynchronized", sources=["unsynchronized.sv"], waivers=str(waivers))
    assert report.returncode == 1
    assert "written reason" in report.output


# ---------------------------------------------------------------------------
# Synthesized netlists
# ---------------------------------------------------------------------------
def test_synthesized_fifo_passes(cdc_report, tmp_path):
    netlist = synthesize("fifo", ["fifo.sv"], tmp_path / "fifo.json")
    report = cdc_report("fifo", netlist=netlist)
    assert report.returncode == 0, report.output
    assert report.kinds("u_fifo.storage", "b_data") == {"fifo_storage"}
    assert report.kinds("", "u_fifo.u_wr_sync.meta") == {"fifo_pointer"}


def test_synthesized_unsynchronized_is_reported(cdc_report, tmp_path):
    netlist = synthesize("unsynchronized", ["unsynchronized.sv"], tmp_path / "unsynchronized.json")
    report = cdc_report("unsynchronized", netlist=netlist)
    assert report.returncode == 1
    assert report.kinds("count_a", "b_count") == {"unsynchronized"}


def test_synthesized_block_ram_fifo_passes(cdc_report, tmp_path):
    netlist = synthesize("memory_fifo", ["memory_fifo.sv", "../../../rtl/eth/ram_fifo.sv"],
                         tmp_path / "memory_fifo.json")
    cells = json.loads(netlist.read_text())["modules"]["memory_fifo"]["cells"].values()
    assert any(cell["type"] == "DP16KD" for cell in cells)
    report = cdc_report("memory_fifo", netlist=netlist)
    assert report.returncode == 0, report.output
    assert "fifo_storage" in report.markdown


def test_synthesized_block_ram_without_pointer_synchronizer_is_reported(cdc_report, tmp_path):
    netlist = synthesize("memory_unsynchronized", ["memory_fifo.sv"], tmp_path / "memory_unsynchronized.json")
    report = cdc_report("memory_unsynchronized", netlist=netlist)
    assert report.returncode == 1
    assert "unsynchronized" in report.markdown


def test_cases_folder_holds_every_case():
    for name in ("two_flop", "fifo", "block_fifo", "handshake", "held_bus", "unsynchronized", "comb_before_sync", "routed",
                 "memory_fifo"):
        assert (CASES / f"{name}.sv").exists()
