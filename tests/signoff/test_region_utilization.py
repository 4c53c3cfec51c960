# ===========================================================================
# test_region_utilization.py
# Region counts from a synthetic placement
# ===========================================================================
import json
import sys

from conftest import ROOT, run

SCRIPT = ROOT / "scripts" / "region_utilization.py"

FLOORPLAN = """
import os

REGIONS = {
    "low":  (0, 0, 4, 4),
    "high": (3, 3, 9, 9),
    "side": (8, 0, 9, 2),
}

PARTS = {
    "pair":  ("low", "high"),
    "other": ("side",),
}

parts = set(os.environ.get("WFD_FLOORPLAN", "pair").split(","))
ctx.createRectangularRegion("never", 0, 0, 1, 1)
"""


def device():
    # 10 x 10 tiles, two logic cells and two flops a tile, block RAM on
    # row 5 and multipliers on row 7, one site each
    sites = []
    for x in range(10):
        for y in range(10):
            if y == 5:
                sites.append(["DP16KD", x, y, 1])
            elif y == 7:
                sites.append(["MULT18X18D", x, y, 1])
            else:
                sites += [["TRELLIS_COMB", x, y, 2], ["TRELLIS_FF", x, y, 2]]
    sites.append(["TRELLIS_IO", 0, 0, 4])
    return sites


def write(tmp_path, placement, sites=None, floorplan=FLOORPLAN):
    (tmp_path / "floorplan.py").write_text(floorplan)
    (tmp_path / "placement.json").write_text(json.dumps(placement))
    (tmp_path / "sites.json").write_text(json.dumps(sites if sites is not None else device()))


def utilization(tmp_path, parts="pair"):
    result = run([sys.executable, str(SCRIPT), str(tmp_path / "placement.json"),
                  str(tmp_path / "sites.json"), "--floorplan", str(tmp_path / "floorplan.py"),
                  "--parts", parts])
    rows = {}
    for line in result.stdout.splitlines():
        if line and not line.startswith("=") and not line.startswith("Region"):
            name, rest = line.split(None, 1)
            rows[name] = [cell.strip() for cell in rest.split("  ") if cell.strip()]
    return result, rows


PLACEMENT = [
    ["a", 0, 0, "TRELLIS_COMB"], ["b", 0, 0, "TRELLIS_COMB"], ["c", 0, 0, "TRELLIS_FF"],
    ["d", 4, 4, "TRELLIS_COMB"], ["e", 9, 9, "TRELLIS_FF"], ["f", 2, 5, "DP16KD"],
    ["g", 6, 5, "DP16KD"], ["h", 6, 7, "MULT18X18D"], ["i", 0, 0, "TRELLIS_IO"],
]


def test_counts_and_totals(tmp_path):
    write(tmp_path, PLACEMENT)
    result, rows = utilization(tmp_path)
    assert result.returncode == 0, result.stderr

    # low: 25 tiles, row 5 not in it, so 2 x 25 logic cells and flops
    assert rows["low"] == ["0 to 4", "0 to 4", "3 / 50 (6%)", "1 / 50 (2%)", "0 / 0", "0 / 0"]

    # high: 49 tiles, rows 5 and 7 hold 7 RAM and 7 multiplier sites
    assert rows["high"] == ["3 to 9", "3 to 9", "1 / 70 (1%)", "1 / 70 (1%)", "1 / 7 (14%)",
                            "1 / 7 (14%)"]

    # whole device: 80 tiles of logic, 10 sites of each block, pads left out
    assert rows["Device"] == ["3 / 160 (2%)", "2 / 160 (1%)", "2 / 10 (20%)", "1 / 10 (10%)"]
    assert "side" not in rows


def test_parts_choose_the_regions(tmp_path):
    write(tmp_path, PLACEMENT)
    result, rows = utilization(tmp_path, parts="other,pinned")
    assert result.returncode == 0, result.stderr
    assert set(rows) == {"side", "Device"}
    # side: 2 x 3 tiles
    assert rows["side"][2:] == ["0 / 12 (0%)", "0 / 12 (0%)", "0 / 0", "0 / 0"]


def test_committed_floorplan_parses(tmp_path):
    write(tmp_path, PLACEMENT)
    result = run([sys.executable, str(SCRIPT), str(tmp_path / "placement.json"),
                  str(tmp_path / "sites.json"), "--parts", "sram,halves,pinned"])
    assert result.returncode == 0, result.stderr
    names = [line.split()[0] for line in result.stdout.splitlines()[3:-1]]
    assert names == ["bank_a", "bank_b", "bank_c", "left", "right", "Device"]


def test_placement_without_types_fails(tmp_path):
    write(tmp_path, [[name, x, y] for name, x, y, _ in PLACEMENT])
    result, _ = utilization(tmp_path)
    assert result.returncode == 1
    assert "no cell type" in result.stderr


def test_cell_without_a_site_fails(tmp_path):
    write(tmp_path, PLACEMENT + [["j", 1, 1, "DP16KD"]])
    result, _ = utilization(tmp_path)
    assert result.returncode == 1
    assert "exceeds the sites" in result.stderr


def test_unknown_part_fails(tmp_path):
    write(tmp_path, PLACEMENT)
    result, _ = utilization(tmp_path, parts="pair,halves")
    assert result.returncode == 1
    assert "unknown floorplan parts" in result.stderr


def test_empty_placement_fails(tmp_path):
    write(tmp_path, [["i", 0, 0, "TRELLIS_IO"]])
    result, _ = utilization(tmp_path)
    assert result.returncode == 1


def test_floorplan_without_regions_fails(tmp_path):
    write(tmp_path, PLACEMENT, floorplan=FLOORPLAN.replace("REGIONS = {", "BOXES = {"))
    result, _ = utilization(tmp_path)
    assert result.returncode == 1
    assert "no top-level REGIONS" in result.stderr
