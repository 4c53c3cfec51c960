# ===========================================================================
# test_io_budget.py
# Routed I/O figure table from a synthetic delay file
# ===========================================================================
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "io_budget.py"


def net(name, driver, driver_type, users):
    return {"net": name, "driver": driver, "driver_type": driver_type, "driver_port": "O",
            "users": [{"cell": cell, "type": kind, "port": port, "delay_ns": delay}
                      for cell, kind, port, delay in users]}


def design(rxc_delay=0.25):
    nets = [net("eth_rxc$TRELLIS_IO_IN", "eth_rxc$tr_io", "TRELLIS_IO",
                [("$gbuf", "DCCA", "CLKI", rxc_delay)])]
    for name in ("eth_rxd[0]", "eth_rxd[1]", "eth_rxd[2]", "eth_rxd[3]", "eth_rx_ctl"):
        nets.append(net(f"{name}$TRELLIS_IO_IN", f"{name}$tr_io", "TRELLIS_IO",
                        [(f"{name}$tr_io$IOL", "IOLOGIC", "PADDI", 0.05)]))
    for bank, letter in enumerate("abc"):
        nets.append(net(f"u_sram.g_bank[{bank}].u_bank.u_pins.clock_out", f"sram_{letter}_clk$tr_io$IOL",
                        "SIOLOGIC", [(f"sram_{letter}_clk$tr_io", "TRELLIS_IO", "IOLDO", 0.1)]))
        nets.append(net(f"sram_{letter}_addr[0]$TRELLIS_IO_OUT", f"sram_{letter}_addr[0]$tr_io$IOL",
                        "SIOLOGIC", [(f"sram_{letter}_addr[0]$tr_io", "TRELLIS_IO", "IOLDO", 0.12)]))
        pad = f"u_sram.g_bank[{bank}].u_bank.u_pins.g_data[0].u_pad"
        nets.append(net(f"dq{bank}_out", f"{pad}$IOL", "SIOLOGIC", [(pad, "TRELLIS_IO", "IOLDO", 0.1)]))
        nets.append(net(f"dq{bank}_in", pad, "TRELLIS_IO", [(f"{pad}$IOL", "SIOLOGIC", "PADDI", 0.05)]))
    for adc in range(4):
        nets.append(net(f"adc_dco[{adc}]$TRELLIS_IO_IN", f"adc_dco[{adc}]$tr_io", "TRELLIS_IO",
                        [("sync", "ECLKSYNCB", "ECLKI", 0.25)]))
        nets.append(net(f"u_adc_capture.g_adc[{adc}].u_group.clk_edge", "sync", "ECLKSYNCB",
                        [("buffer", "TRELLIS_ECLKBUF", "ECLKI", 0.1)]))
        nets.append(net(f"u_adc_capture.g_adc[{adc}].u_group.clk_edge$eclk", "buffer", "TRELLIS_ECLKBUF",
                        [(f"lane{lane}", "IOLOGIC", "ECLK", 0.0) for lane in range(9)]))
    return nets


def run(tmp_path, nets):
    path = tmp_path / "io_delays.json"
    path.write_text(json.dumps(nets))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_table(tmp_path):
    result = run(tmp_path, design())
    assert result.returncode == 0, result.stdout
    assert "| eth_rxc insertion after data, routed part | 0.200 |" in result.stdout
    assert "| Receive data delay that centres the routed part | 8 taps (0.200 ns), edges as wired |" in result.stdout
    assert "| SRAM B 2 other outputs, I/O logic to pad | 0.100 to 0.120 |" in result.stdout
    assert "| SRAM C 1 data inputs, pad to I/O logic | 0.050 to 0.050 |" in result.stdout
    assert "to 9 IDDRX2F | 0.250, 0.100, 0.000 to 0.000 |" in result.stdout


def test_edges_swap_after_odd_half_periods(tmp_path):
    result = run(tmp_path, design(rxc_delay=4.55))
    assert result.returncode == 0, result.stdout
    assert "| Receive data delay that centres the routed part | 20 taps (0.500 ns), edges swapped |" in result.stdout


def test_missing_net_fails(tmp_path):
    nets = [entry for entry in design() if not entry["net"].startswith("adc_dco[2]")]
    result = run(tmp_path, nets)
    assert result.returncode == 1
    assert "io_budget: FAIL: net adc_dco[2]$TRELLIS_IO_IN not found" in result.stdout


def test_empty_file_fails(tmp_path):
    result = run(tmp_path, [])
    assert result.returncode == 1
    assert "holds no nets" in result.stdout
