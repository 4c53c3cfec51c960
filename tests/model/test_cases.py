# ===========================================================================
# test_cases.py
# Committed test cases against a fresh generation
# ===========================================================================

import re
import shutil

import pytest

from conftest import REPOSITORY
from gen_case import generate

CASE_DIR = REPOSITORY / "tests" / "cases"
CASES = sorted(CASE_DIR.glob("*.json"))
REGEN = REPOSITORY / "build" / "model" / "regen"


# Cases too large to commit, which the make targets generate into the build
# folder; the Makefile's list is the only one
def generated_case_names():
    text = (REPOSITORY / "Makefile").read_text()
    match = re.search(r"^TB_GENERATED_CASES\s*:=\s*(.*)$", text, re.MULTILINE)
    assert match, "Makefile has no TB_GENERATED_CASES"
    return set(match.group(1).split())


GENERATED = generated_case_names()
COMMITTED_CASES = [case for case in CASES if case.stem not in GENERATED]
GENERATED_CASES = [case for case in CASES if case.stem in GENERATED]


def test_ci_cases_are_present():
    assert {"ci_points", "ci_commit"} <= {case.stem for case in CASES}


def test_every_case_is_committed_or_generated():
    assert GENERATED <= {case.stem for case in CASES}
    for case in CASES:
        folder = CASE_DIR / case.stem
        if case.stem in GENERATED:
            assert not folder.exists(), f"{case.stem} is generated into the build folder"
        else:
            assert folder.is_dir(), f"{case.stem} has no committed files"


@pytest.mark.parametrize("case", COMMITTED_CASES, ids=lambda case: case.stem)
def test_committed_files_equal_regeneration(case):
    fresh = REGEN / case.stem
    shutil.rmtree(fresh, ignore_errors=True)
    generate(case, fresh)

    committed = CASE_DIR / case.stem
    assert sorted(p.name for p in committed.iterdir()) == sorted(p.name for p in fresh.iterdir())
    for path in sorted(fresh.iterdir()):
        assert (committed / path.name).read_bytes() == path.read_bytes(), f"{path.name} is stale"


# A generated case must come out byte for byte the same every time, since
# no committed copy holds it still
@pytest.mark.parametrize("case", GENERATED_CASES, ids=lambda case: case.stem)
def test_generated_files_are_reproduced(case):
    runs = [REGEN / f"{case.stem}_{n}" for n in (1, 2)]
    for fresh in runs:
        shutil.rmtree(fresh, ignore_errors=True)
        generate(case, fresh)

    names = sorted(p.name for p in runs[0].iterdir())
    assert {"meta.txt", "adc.hex", "host.txt", "expected_image.hex"} <= set(names)
    assert names == sorted(p.name for p in runs[1].iterdir())
    for name in names:
        assert (runs[0] / name).read_bytes() == (runs[1] / name).read_bytes(), \
            f"{name} differs between two generations"
    for fresh in runs:
        shutil.rmtree(fresh)
