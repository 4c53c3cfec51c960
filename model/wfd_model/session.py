# ===========================================================================
# session.py
# Commit generations and frame-by-frame imaging
# ===========================================================================

from dataclasses import dataclass

import numpy as np

from .chain import condition, frame_sum
from .envelope import correct, envelope, gate_results
from .geometry import convert, one_way_delays
from .registers import COMMIT_CODE, FLAG_BIT, RegisterFile

# Firings of frame F+1 after which the envelope has surely started frame F.
ENVELOPE_SETTLED_FIRING = 2


@dataclass
class Generation:
    number:      int
    first_frame: int
    settings:    object
    geometry:    object
    delays:      object = None

    def frame_delays(self):
        if self.delays is None:
            self.delays = one_way_delays(self.geometry)
        return self.delays


@dataclass
class FrameResult:
    frame:       int
    generation:  int
    flags:       int
    frame_sum:   np.ndarray
    in_phase:    np.ndarray
    quadrature:  np.ndarray
    magnitude:   np.ndarray
    amplitude:   np.ndarray
    gate_peak:   np.ndarray
    gate_row:    np.ndarray


class CommitModel:
    """Shadow registers, commits and the generation that each frame uses.

    The time of a commit is given by advance(frame, firing), the latest
    trigger seen by the host, and None before RUN. stop(frames) marks a run
    that has ended after frame frames - 1 and been sent in full.
    """

    def __init__(self):
        self.shadow = RegisterFile()
        settings = self.shadow.settings()
        self.generations = [Generation(0, 0, settings, convert(settings)[1])]
        self.now = None
        self.stopped = False

    def advance(self, frame, firing=0):
        self.now = (frame, firing)
        self.stopped = False

    def stop(self, frames):
        # Every stage has switched to the generations of the stopped run, and
        # frame `frames`, the first of the next run, has not started
        self.now = (frames, ENVELOPE_SETTLED_FIRING)
        self.stopped = True

    def write(self, name, value):
        self.shadow.write_named(name, value)

    def commit(self, target_frame):
        if self._busy():
            return COMMIT_CODE["BUSY"]

        settings = self.shadow.settings()
        code, geometry = convert(settings)
        if code != COMMIT_CODE["OK"]:
            return code
        if self.now is not None and (target_frame < self.now[0] or
                                     target_frame == self.now[0] and not self.stopped):
            return COMMIT_CODE["LATE"]

        number = self.generations[-1].number + 1
        self.generations.append(Generation(number, target_frame, settings, geometry))
        return COMMIT_CODE["OK"]

    def _busy(self):
        pending = self.generations[-1]
        if pending.number == 0:
            return False
        if self.now is None or self.now[0] <= pending.first_frame:
            return True
        settled = (pending.first_frame + 1, ENVELOPE_SETTLED_FIRING)
        if self.now[0] == pending.first_frame + 1 and self.now < settled:
            raise ValueError(f"commit at frame {self.now[0]} firing {self.now[1]} races the "
                             f"envelope switch to generation {pending.number}")
        return False

    def generation_for(self, frame):
        return [g for g in self.generations if g.first_frame <= frame][-1]


def image_frame(generation, raw_records, frame=0, flags=0, left_out=None, silent=None):
    """Image one frame from its raw records (firings, channels, RECORD_LEN).

    silent is a boolean (firings, channels) mask of records taken while the
    channel's ADC was lost or untrained, which hold conditioned zeros.
    """
    settings = generation.settings
    records = condition(raw_records, settings.offset, settings.gain)
    if silent is not None:
        records[np.asarray(silent, dtype=bool)] = 0
    total = frame_sum(records, generation.frame_delays(), settings, left_out,
                      generation.geometry.phases)
    if left_out and any(np.any(mask) for mask in left_out.values()):
        flags |= 1 << FLAG_BIT["PASS_CUT"]

    in_phase, quadrature, magnitude = envelope(total, settings.env_shift)
    amplitude = correct(magnitude, settings.curve)
    gate_peak, gate_row = gate_results(amplitude, settings.gates)
    return FrameResult(frame, generation.number, flags, total, in_phase, quadrature,
                       magnitude, amplitude, gate_peak, gate_row)
