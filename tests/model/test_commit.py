# ===========================================================================
# test_commit.py
# Commit generation tests
# ===========================================================================

import json

import numpy as np
import pytest

from conftest import REPOSITORY
from wfd_model import COMMIT_CODE, CommitModel, image_frame
from wfd_model.registers import FIRINGS

OK, BUSY, LATE = COMMIT_CODE["OK"], COMMIT_CODE["BUSY"], COMMIT_CODE["LATE"]
GRID = {"COLUMNS": 16, "ROWS": 20, "X0": -3000, "DX": 100000, "Z0": 8000, "DZ": 38400,
        "RECORD_LEN": 256, "START_DELAY": 100, "ENV_SHIFT": 3}


def started_model():
    model = CommitModel()
    for name, value in GRID.items():
        model.write(name, value)
    assert model.commit(0) == OK
    model.advance(0, 0)
    return model


def test_commit_waits_for_the_envelope_of_the_previous_generation():
    model = started_model()
    model.write("CURVE", [0x0200] * 20)
    model.advance(0, 31)
    assert model.commit(1) == BUSY
    model.advance(1, 0)
    with pytest.raises(ValueError):
        model.commit(2)
    model.advance(1, 2)
    assert model.commit(2) == OK
    assert model.commit(3) == BUSY
    model.advance(3, 5)
    assert model.commit(4) == OK


def test_late_and_refused_commits_leave_the_generations_alone():
    model = started_model()
    model.advance(2, 0)
    model.write("DZ", 151040)
    assert model.commit(5) == COMMIT_CODE["ROW_STEP"]
    model.write("DZ", 38400)
    assert model.commit(2) == LATE
    assert [g.number for g in model.generations] == [0, 1]
    assert model.commit(3) == OK
    assert [(g.number, g.first_frame) for g in model.generations] == [(0, 0), (1, 0), (2, 3)]


def test_commits_between_runs():
    model = started_model()
    model.stop(1)
    model.write("DZ", 512000)
    assert model.commit(1) == COMMIT_CODE["ROW_STEP"]
    model.write("DZ", 38400)
    assert model.commit(0) == LATE
    assert model.commit(1) == OK
    assert model.commit(1) == BUSY
    model.stop(2)
    assert model.commit(2) == OK
    assert [(g.number, g.first_frame) for g in model.generations] == [(0, 0), (1, 0), (2, 1),
                                                                       (3, 2)]


def test_each_frame_uses_its_own_generation():
    model = started_model()
    model.advance(1, 8)
    model.write("CURVE", [0x0200] * 20)
    model.write("START_DELAY", 104)
    assert model.commit(3) == OK
    assert [model.generation_for(f).number for f in range(5)] == [1, 1, 1, 2, 2]

    # A record shifted by the start-delay change images the same, and the
    # doubled curve doubles the amplitude.
    rng = np.random.default_rng(11)
    raw = rng.integers(-300, 300, size=(FIRINGS, 32, 256))
    raw[..., :8] = 0
    raw[..., -8:] = 0
    old = image_frame(model.generation_for(2), raw, 2)
    new = image_frame(model.generation_for(3), np.roll(raw, -4, axis=2), 3)
    assert np.array_equal(new.frame_sum, old.frame_sum)
    assert np.array_equal(new.amplitude, np.minimum(65535, 2 * old.magnitude))
    assert not np.array_equal(image_frame(model.generation_for(3), raw, 3).frame_sum, old.frame_sum)


def test_commit_case_frames_follow_the_host_script():
    from gen_case import run_script
    case = json.loads((REPOSITORY / "tests" / "cases" / "ci_commit.json").read_text())
    model, lines = run_script(case)
    assert [line for line in lines if line[0] == "C"] == ["C 0", "CX 1 2", "CX 1 3", "C 2", "CX 3 2"]
    settings = [model.generation_for(f).settings for f in range(case["frames"])]
    assert [s.start_delay for s in settings] == [141, 141, 117]
    assert [s.z0 for s in settings] == [8500, 8500, 12000]
