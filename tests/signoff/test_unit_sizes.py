# ===========================================================================
# test_unit_sizes.py
# Per-instance totals of a hierarchical stat report
# ===========================================================================
import sys

from conftest import ROOT, run

SCRIPT = ROOT / "scripts" / "unit_sizes.py"

STAT = """
=== leaf ===

        +----------Local Count, excluding submodules.
        |
       10 cells
        3   CCU2C
        2   LUT4
        1   TRELLIS_DPR16X4
        5   TRELLIS_FF

=== top ===

        +----------Local Count, excluding submodules.
        |
       12 cells
        7   LUT4
        1   DP16KD
        2 submodules
        2   leaf

=== design hierarchy ===

        +----------Count including submodules.
        |
       32 top
"""


def test_totals_follow_the_hierarchy(tmp_path):
    stat = tmp_path / "stat.txt"
    stat.write_text(STAT)
    result = run([sys.executable, str(SCRIPT), str(stat), "--top", "top", "--min-cells", "0"])
    assert result.returncode == 0, result.stderr
    rows = [line.split() for line in result.stdout.splitlines()[2:]]
    # top: 7 + 2 * (2 + 2 * 3 + 4 * 1) logic cells, 10 flip-flops, 1 EBR
    assert rows[0] == ["top", "31", "11", "6", "2", "10", "1", "0"]
    assert rows[1] == ["leaf", "12", "2", "3", "1", "5", "0", "0"]


def test_report_without_statistics_fails(tmp_path):
    stat = tmp_path / "stat.txt"
    stat.write_text("ERROR: nothing synthesized\n")
    result = run([sys.executable, str(SCRIPT), str(stat)])
    assert result.returncode != 0


def test_missing_submodule_fails(tmp_path):
    stat = tmp_path / "stat.txt"
    stat.write_text(STAT.split("=== top ===")[0].replace("=== leaf ===", "=== other ===")
                    + "=== top ===" + STAT.split("=== top ===")[1])
    result = run([sys.executable, str(SCRIPT), str(stat), "--top", "top"])
    assert result.returncode != 0
