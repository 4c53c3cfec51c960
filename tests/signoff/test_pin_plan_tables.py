# ===========================================================================
# test_pin_plan_tables.py
# Generated tables of the pin and bank plan
# ===========================================================================
import sys

from conftest import ROOT, run

SCRIPT = ROOT / "scripts" / "pinplan.py"
DOC = ROOT / "doc" / "pin_plan.rst"


def check(doc):
    return run([sys.executable, str(SCRIPT), "--check", "--doc-file", str(doc)])


def test_committed_tables_match_a_fresh_generation():
    result = check(DOC)
    assert result.returncode == 0, result.stderr
    assert "tables of the pin and bank plan match" in result.stdout


def test_edited_table_fails(tmp_path):
    text = DOC.read_text()
    row = next(line for line in text.splitlines() if line.startswith("Total "))
    head, free = row.rsplit(" ", 1)
    doc = tmp_path / "pin_plan.rst"
    doc.write_text(text.replace(row, f"{head} {int(free) + 1}"))
    result = check(doc)
    assert result.returncode == 1
    assert "tables differ from a fresh generation" in result.stderr


def test_regeneration_restores_the_tables(tmp_path):
    text = DOC.read_text()
    row = next(line for line in text.splitlines() if line.startswith("``adc_dco[0]``"))
    doc = tmp_path / "pin_plan.rst"
    doc.write_text(text.replace(row, row.replace("PCLKT6_0", "PCLKT6_1")))
    assert check(doc).returncode == 1

    result = run([sys.executable, str(SCRIPT), "--doc", "--doc-file", str(doc)])
    assert result.returncode == 0, result.stderr
    assert doc.read_text() == DOC.read_text()


def test_missing_markers_fail(tmp_path):
    doc = tmp_path / "pin_plan.rst"
    doc.write_text(DOC.read_text().replace(".. Generated tables end", ""))
    result = check(doc)
    assert result.returncode == 1
    assert "markers" in result.stderr
