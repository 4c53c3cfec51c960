# ===========================================================================
# test_packets.py
# Peak-hold scan rules and the type 3 and 4 packet layouts
# ===========================================================================

import struct

import numpy as np

from wfd_model import PeakHold, peak_packets, snapshot_blocks
from wfd_model.registers import FLAG_BIT

SRAM_RESET = 1 << FLAG_BIT["SRAM_RESET"]
CUT        = 1 << FLAG_BIT["PASS_CUT"]


def fields(packet):
    return struct.unpack(">HBBIHH5HH", packet[:24])


def test_first_fold_of_a_scan_writes_without_comparing():
    hold = PeakHold()
    hold.scan_start()
    hold.fold(np.full((4, 8), 900), 0, False)
    hold.scan_start()
    assert not hold.image().any()
    small = np.arange(32).reshape(4, 8)
    hold.fold(small, 0, False)
    assert np.array_equal(hold.image(), small)
    hold.fold(31 - small, 0, False)
    assert np.array_equal(hold.image(), np.maximum(small, 31 - small))


def test_abandoned_first_fold_leaves_the_next_one_first():
    hold = PeakHold()
    hold.scan_start()
    hold.fold(np.full((4, 8), 900), 0, False)
    hold.scan_start()
    hold.abandon()
    assert hold.first_pending and hold.counts() == 1
    hold.fold(np.ones((4, 8), dtype=np.int64), 0, False)
    assert np.array_equal(hold.image(), np.ones((4, 8)))


def test_abandoned_fold_that_reached_every_pixel_keeps_the_first_fold_state():
    hold = PeakHold()
    hold.scan_start()
    hold.fold(np.full((4, 8), 40), 0, False)
    image = np.arange(32).reshape(4, 8) * 3
    hold.abandon(reached=image)
    assert hold.counts() == 1 and not hold.first_pending
    assert np.array_equal(hold.image(), np.maximum(40, image))
    hold.scan_start()
    hold.abandon(reached=image)
    assert hold.first_pending and not hold.image().any()


def test_counts_saturate_and_clear_at_scan_start():
    hold = PeakHold()
    hold.scan_start()
    for _ in range(0x10002):
        hold.fold(np.zeros((4, 8), dtype=np.int64), CUT, True)
        hold.abandon()
    assert hold.counts() == 0xFFFF_FFFF
    hold.scan_start()
    assert hold.counts() == 0


def test_snapshot_frames_are_never_folded():
    hold = PeakHold()
    snap = 1 << FLAG_BIT["SNAPSHOT"]
    assert not hold.fold(np.ones((4, 8)), snap, True)


def test_peak_packets_carry_the_held_image_in_column_order():
    hold = PeakHold()
    hold.scan_start()
    image = np.arange(16 * 9).reshape(16, 9) * 257
    hold.fold(image, CUT, True, generation=7)
    hold.abandon()
    packets = peak_packets(hold)
    assert len(packets) == 4
    for index, packet in enumerate(packets):
        magic, version, kind, number, generation, flags, first, columns, rows, packet_index, \
            count, reserved = fields(packet)
        assert (magic, version, kind) == (0x5749, 1, 3)
        assert number == (1 << 16) | 1 and generation == 7 and flags == 0
        assert (first, columns, rows, packet_index, count, reserved) == (4 * index, 4, 9, index, 4, 0)
        body = np.frombuffer(packet[24:], dtype=">u2").reshape(4, 9)
        assert np.array_equal(body, image[4 * index:4 * index + 4])


def test_lost_clock_marks_peak_packets_until_scan_start():
    hold = PeakHold()
    assert fields(peak_packets(hold)[0])[5] == SRAM_RESET
    hold.scan_start()
    hold.fold(np.ones((16, 8), dtype=np.int64), 0, False)
    assert fields(peak_packets(hold)[0])[5] == 0
    hold.clock_lost()
    assert fields(peak_packets(hold)[0])[5] == SRAM_RESET
    hold.scan_start()
    assert fields(peak_packets(hold)[0])[5] == 0


def test_snapshot_blocks_split_records_at_512_samples():
    rng = np.random.default_rng(5)
    records = rng.integers(-(1 << 15), 1 << 15, size=(2, 3, 1100))
    blocks = snapshot_blocks(records, 41, 3, 1 << FLAG_BIT["SNAPSHOT"])
    assert len(blocks) == 2 * 3 * 3
    number = 0
    for firing in range(2):
        for channel in range(3):
            for k in range(3):
                packet = blocks[number]
                _, _, kind, frame, generation, flags, i, j, first, b, total, _ = fields(packet)
                assert (kind, frame, generation, i, j, first, b, total) == \
                    (4, 41, 3, firing, channel, 512 * k, number, 18)
                samples = np.frombuffer(packet[24:], dtype=">i2")
                assert np.array_equal(samples, records[firing, channel, 512 * k:512 * k + 512])
                number += 1


def test_img_reset_abandons_the_fold_and_marks_the_image():
    hold = PeakHold()
    hold.scan_start()
    image = np.full((16, 8), 77)
    hold.fold(image, 0, False)
    hold.img_reset(folding=True)
    assert hold.counts() == 1 and not hold.valid
    assert np.array_equal(hold.image(), image)
    assert fields(peak_packets(hold)[0])[5] == SRAM_RESET
