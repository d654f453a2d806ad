# ============================================================================
# loop.py  Closed-loop runs of the model with channel traces
# ============================================================================

import numpy as np

from .channel import pack_words, quantize
from .svr_model import HALF, LANES, SvrModel

LEVEL_OF_BITS = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
DECISION_LATENCY = 7


def rotate_levels(levels_i, levels_q, quadrant):
    """Levels of (I + jQ)·j^quadrant."""
    for _ in range(quadrant % 4):
        levels_i, levels_q = -levels_q, levels_i
    return levels_i, levels_q


class Trace:
    """Decisions of valid words against the transmitted levels, and periodic samples of the loop."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.sent_i = np.zeros((cycles, LANES), dtype=np.int64)
        self.sent_q = np.zeros((cycles, LANES), dtype=np.int64)
        self.valid = np.zeros(cycles, dtype=bool)
        self.hard = np.zeros((cycles, LANES), dtype=np.int64)
        self.samples = []

    def decided_levels(self, first, last):
        """Transmitted and decided levels of valid words driven in cycles first..last - 1."""
        rows = [c for c in range(first, last) if self.valid[c] and c + DECISION_LATENCY < self.cycles]
        hard = self.hard[[c + DECISION_LATENCY for c in rows]]
        decided_i = np.vectorize(LEVEL_OF_BITS.get)(hard & 3)
        decided_q = np.vectorize(LEVEL_OF_BITS.get)(hard >> 2 & 3)
        return self.sent_i[rows], self.sent_q[rows], decided_i, decided_q

    def symbol_errors(self, first, last):
        """Errors per half after the best quadrant of that half, and the quadrants."""
        sent_i, sent_q, decided_i, decided_q = self.decided_levels(first, last)
        errors = []
        quadrants = []
        for half in range(2):
            lanes = slice(half * HALF, (half + 1) * HALF)
            best = None
            for quadrant in range(4):
                rotated_i, rotated_q = rotate_levels(sent_i[:, lanes], sent_q[:, lanes], quadrant)
                count = int(np.sum((rotated_i != decided_i[:, lanes]) | (rotated_q != decided_q[:, lanes])))
                if best is None or count < best[0]:
                    best = (count, quadrant)
            errors.append(best[0])
            quadrants.append(best[1])
        return errors, quadrants


def carrier_angle(model, rotation):
    """Angle in degrees between row 1 of the bus matrix and the received carrier direction."""
    matrix = np.array(model.bus[0][0], dtype=float).reshape(3, 3) / 1024
    carrier = rotation @ np.array([1.0, 0.0, 0.0])
    row = matrix[0]
    cosine = row @ carrier / np.linalg.norm(row)
    return float(np.degrees(np.arccos(np.clip(cosine, -1.0, 1.0))))


def row_norms(model):
    state = np.array(model.state, dtype=float).reshape(3, 3) / (1 << 22)
    return np.linalg.norm(state, axis=1)


def run_channel(channel, cycles, model=None, valid=None, reset_low=8, chunk=500,
                sample_every=0, observe=None, before_step=None):
    """Drive the model from the channel. valid(c) gives rx_valid of cycle c (1 by default)."""
    model = model or SvrModel()
    trace = Trace(cycles)
    for first in range(0, cycles, chunk):
        count = min(chunk, cycles - first)
        levels_i, levels_q, stokes = channel.generate(count, first)
        words = pack_words(quantize(stokes))
        trace.sent_i[first:first + count] = levels_i
        trace.sent_q[first:first + count] = levels_q
        for offset in range(count):
            c = first + offset
            reset_n = 0 if c < reset_low else 1
            rx_valid = 1 if valid is None else valid(c)
            if before_step is not None:
                before_step(model, c)
            model.step(reset_n, rx_valid, 0, words[offset])
            trace.valid[c] = bool(rx_valid) and c >= reset_low + 19
            trace.hard[c] = [decision & 15 for decision in model.dec_data]
            if sample_every and c % sample_every == 0:
                trace.samples.append((c, observe(model, c) if observe else None))
    return model, trace
