# ===========================================================================
# envelope.py
# Envelope, amplitude correction, gates and peak hold
# ===========================================================================

import numpy as np

from .chain import saturate
from .geometry import isqrt_array
from .registers import FLAG_BIT, HILBERT, MAX_COLUMNS, MAX_ROWS

ENV_BITS      = 18
AMPLITUDE_MAX = 0xFFFF
NO_ROW        = 0xFFFF
TAP_REACH     = max(HILBERT)


def shift_round(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def envelope(frame_sum, env_shift):
    """In-phase, quadrature and magnitude along depth, shape (columns, rows)."""
    in_phase = saturate(shift_round(np.asarray(frame_sum, dtype=np.int64), env_shift), ENV_BITS)
    rows = in_phase.shape[1]
    padded = np.pad(in_phase, ((0, 0), (TAP_REACH, TAP_REACH)))
    total = np.zeros_like(in_phase)
    for k, tap in HILBERT.items():
        earlier = padded[:, TAP_REACH - k:TAP_REACH - k + rows]
        later = padded[:, TAP_REACH + k:TAP_REACH + k + rows]
        total += tap * (earlier - later)
    quadrature = saturate((total + (1 << 14)) >> 15, ENV_BITS)
    magnitude = isqrt_array(in_phase * in_phase + quadrature * quadrature)
    return in_phase, quadrature, magnitude


def correct(magnitude, curve):
    rows = magnitude.shape[1]
    gain = np.asarray(curve[:rows], dtype=np.int64)[None, :]
    return np.minimum(AMPLITUDE_MAX, (magnitude * gain + (1 << 7)) >> 8)


def gate_results(amplitude, gates):
    """Peak amplitude and first row of the peak, each (columns, gates)."""
    columns, rows = amplitude.shape
    peak = np.zeros((columns, len(gates)), dtype=np.int64)
    where = np.full((columns, len(gates)), NO_ROW, dtype=np.int64)
    for gate, (start, length) in enumerate(gates):
        if length == 0 or start >= rows:
            continue
        window = amplitude[:, start:min(start + length, rows)]
        peak[:, gate] = window.max(axis=1)
        where[:, gate] = start + window.argmax(axis=1)
    return peak, where


class PeakHold:
    """Pixel maxima since scan start, kept by pixel sequence number.

    A scan's first fold writes its amplitudes without comparing, so until a
    fold of the scan completes the held image reads as zero. A fold cut by a
    reset is counted and leaves the first-fold state as it was.
    """

    COUNT_MAX = 0xFFFF

    def __init__(self):
        self.values = np.zeros(MAX_COLUMNS * MAX_ROWS, dtype=np.int64)
        self.first_pending = True
        self.flagged_folded = 0
        self.abandoned = 0
        self.valid = False
        self.generation = 0
        self.columns = MAX_COLUMNS
        self.rows = MAX_ROWS

    def scan_start(self):
        self.first_pending = True
        self.flagged_folded = 0
        self.abandoned = 0
        self.valid = True

    @staticmethod
    def folded(flags, fold_flagged):
        return not (flags & (1 << FLAG_BIT["SNAPSHOT"]) or (flags and not fold_flagged))

    def fold(self, amplitude, flags, fold_flagged, generation=0):
        """Fold one frame's corrected image and report whether it was folded."""
        if not self.folded(flags, fold_flagged):
            return False
        amplitude = np.asarray(amplitude)
        flat = amplitude.ravel()
        if self.first_pending:
            self.values[:flat.size] = flat
        else:
            self.values[:flat.size] = np.maximum(self.values[:flat.size], flat)
        self.first_pending = False
        if flags:
            self.flagged_folded = min(self.COUNT_MAX, self.flagged_folded + 1)
        self.generation = generation
        self.columns, self.rows = amplitude.shape
        return True

    def abandon(self, reached=None):
        """A fold that a reset of sram or img cut short.

        reached, when given, is the frame's image, which the fold then gives
        to every pixel as if it had reached them all. The first-fold state
        stays as it was either way.
        """
        self.abandoned = min(self.COUNT_MAX, self.abandoned + 1)
        if reached is None:
            return
        flat = np.asarray(reached).ravel()
        if self.first_pending:
            self.values[:flat.size] = flat
        else:
            self.values[:flat.size] = np.maximum(self.values[:flat.size], flat)

    def clock_lost(self):
        self.valid = False

    def img_reset(self, folding):
        """A reset of img, abandoning the fold in progress if there is one."""
        if folding:
            self.abandon()
        self.valid = False

    def counts(self):
        return (self.flagged_folded << 16) | self.abandoned

    def image(self, columns=None, rows=None):
        columns = self.columns if columns is None else columns
        rows = self.rows if rows is None else rows
        if self.first_pending:
            return np.zeros((columns, rows), dtype=np.int64)
        return self.values[:columns * rows].reshape(columns, rows)
