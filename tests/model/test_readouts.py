# ===========================================================================
# test_readouts.py
# Address record, peak-hold readouts and snapshot frame of the generator
# ===========================================================================

import zlib

import numpy as np
import pytest

from gen_case import frame_outcomes, play_peak_hold, snapshot_frame, user_sector
from wfd_model.flash import (DEFAULT_IP, DEFAULT_MAC, RECORD_MAGIC, address_record,
                             record_addresses, record_words)
from wfd_model.registers import FLAG_BIT

MAC = 0x025746441234
IP  = 0x0A000517
ADC_LOST = 1 << FLAG_BIT["ADC_LOST"]
ADC0 = 1 << FLAG_BIT["ADC0"]
SRAM_RESET = 1 << FLAG_BIT["SRAM_RESET"]


class Result:
    def __init__(self, amplitude, flags=0, generation=1):
        self.amplitude = amplitude
        self.flags = flags
        self.generation = generation


def test_record_crc_is_the_ethernet_crc_over_bytes_0_to_15():
    record = address_record(MAC, IP)
    assert len(record) == 20 and int.from_bytes(record[:4], "big") == RECORD_MAGIC
    assert int.from_bytes(record[16:], "big") == zlib.crc32(record[:16])
    assert record_addresses(record + b"\xff" * 236) == (True, MAC, IP)
    assert record_words(record)[1:4] == [MAC >> 32, MAC & 0xFFFFFFFF, IP]


@pytest.mark.parametrize("spec", [
    {"programmed_bytes": 18},
    {"programmed_bytes": 0},
    {"flip_bit": 101},
    {"flip_bit": 3},
    {"flip_bit": 159},
])
def test_damaged_records_give_the_build_defaults(spec):
    sector = user_sector(dict({"mac": "02:57:46:44:12:34", "ip": "10.0.5.23"}, **spec))
    assert len(sector) == 256 and sector[20:] == b"\xff" * 236
    assert record_addresses(sector) == (False, DEFAULT_MAC, DEFAULT_IP)


def test_peak_readout_skips_a_flagged_frame_unless_fold_flagged():
    clean = np.full((4, 8), 50)
    lost = np.full((4, 8), 20)
    lost[0, 0] = 90
    rules = [("exact", 0, 0, 0)] + [("silent", ADC0, ADC0 | ADC_LOST, 0)] * 2
    results = [Result(clean), Result(clean), Result(clean)]
    silent = lambda frame, mask: lost
    events = [("PEAK_SCAN", None), ("PEAK_READ", (2, 5)),
              ("FOLD_FLAGGED", (2, 5), True), ("PEAK_SCAN", (2, 5)), ("PEAK_READ", (3, 5))]
    (first, first_cut), (second, second_cut) = play_peak_hold(events, rules, results, silent, 3)
    assert first == first_cut and second == second_cut
    assert len(first) == 1 and first[0][4:8] == (0).to_bytes(4, "big")
    assert np.array_equal(np.frombuffer(first[0][24:], dtype=">u2").reshape(4, 8), clean)
    assert second[0][4:8] == (1 << 16).to_bytes(4, "big")
    assert np.array_equal(np.frombuffer(second[0][24:], dtype=">u2").reshape(4, 8), lost)


def test_peak_readout_that_depends_on_an_open_outcome_is_refused():
    clean = np.full((4, 8), 50)
    rules = [("exact", 0, 0, 0), ("recover", 0, ADC0 | ADC_LOST, 0)]
    results = [Result(clean), Result(clean)]
    events = [("FOLD_FLAGGED", None, True), ("PEAK_SCAN", None), ("PEAK_READ", (2, 5))]
    with pytest.raises(SystemExit, match="rules leave open"):
        play_peak_hold(events, rules, results, lambda frame, mask: clean // 2, 2)
    rules[1] = ("flags", ADC0, ADC0, 0)
    with pytest.raises(SystemExit, match="cannot give"):
        play_peak_hold(events, rules, results, lambda frame, mask: clean, 2)
    with pytest.raises(SystemExit, match="races"):
        play_peak_hold([("PEAK_READ", (1, 1))], rules, results, None, 2)


def test_fold_cut_by_an_sram_reset_leaves_either_value_and_is_counted():
    low = np.full((4, 8), 40)
    high = np.full((4, 8), 30)
    high[1, 2] = 70
    rules = [("exact", 0, 0, 0), ("flags", SRAM_RESET, SRAM_RESET, 0),
             ("flags", SRAM_RESET, SRAM_RESET, 0), ("exact", 0, 0, 0)]
    results = [Result(low), Result(high), Result(low), Result(high)]
    events = [("PEAK_SCAN", None), ("SRAM_RESET_FOLD", (2, 0)), ("PEAK_READ", (2, 10)),
              ("PEAK_READ", (4, 5))]
    (kept, reached), (after, after_cut) = play_peak_hold(events, rules, results, None, 4)
    body = lambda packet: np.frombuffer(packet[24:], dtype=">u2").reshape(4, 8)
    assert kept[0][:24] == reached[0][:24] and kept[0][4:8] == (1).to_bytes(4, "big")
    assert np.array_equal(body(kept[0]), low)
    assert np.array_equal(body(reached[0]), np.maximum(low, high))
    assert after == after_cut and np.array_equal(body(after[0]), np.maximum(low, high))
    with pytest.raises(SystemExit, match="firing 0 or 1"):
        play_peak_hold([("SRAM_RESET_FOLD", (2, 2))], rules, results, None, 4)


def test_cut_first_fold_leaves_zeros_and_the_next_fold_first():
    big = np.full((4, 8), 90)
    small = np.full((4, 8), 10)
    rules = [("exact", 0, 0, 0), ("flags", SRAM_RESET, SRAM_RESET, 0),
             ("flags", SRAM_RESET, SRAM_RESET, 0), ("exact", 0, 0, 0)]
    results = [Result(big), Result(big), Result(big), Result(small)]
    events = [("PEAK_SCAN", (1, 5)), ("SRAM_RESET_FOLD", (2, 1)), ("PEAK_READ", (2, 10)),
              ("PEAK_READ", (4, 5))]
    (kept, reached), (after, _) = play_peak_hold(events, rules, results, None, 4)
    assert kept == reached and not np.frombuffer(kept[0][24:], dtype=">u2").any()
    assert np.array_equal(np.frombuffer(after[0][24:], dtype=">u2").reshape(4, 8), small)


def test_outcomes_of_a_silent_frame_follow_its_adc_bits():
    outcomes = frame_outcomes(4, ("silent", ADC0, ADC0 | (ADC0 << 1) | ADC_LOST, 0), None,
                              lambda frame, mask: mask)
    assert sorted(image for _, image in outcomes) == [1, 3]


def test_snapshot_frame_is_the_one_after_the_request():
    assert snapshot_frame([("SNAP_REQUEST", None)], 3) == 0
    assert snapshot_frame([("SNAP_REQUEST", (0, 10))], 3) == 1
    with pytest.raises(SystemExit):
        snapshot_frame([("SNAP_REQUEST", (0, 31))], 3)
    with pytest.raises(SystemExit):
        snapshot_frame([("SNAP_REQUEST", (2, 3))], 3)


def test_snapshot_request_between_runs_takes_the_next_run_first_frame():
    assert snapshot_frame([("SNAP_REQUEST", (16, 2), True)], 18) == 16
    with pytest.raises(SystemExit):
        snapshot_frame([("SNAP_REQUEST", (16, 2), True)], 16)
