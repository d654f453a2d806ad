#!/usr/bin/env python3
# ============================================================================
# gen_lane_vectors.py  Model-computed stimulus and response of one lane tile
# ============================================================================

"""Writes one line per cycle for the lane testbench, from the reference model.

The tile under test is lane 11 (hop 3 of the east half). Before each edge the
neighbours' phase terms, the outer partial sums and the tile's coefficient copy
are forced to the values the testbench drives, and the model's tile step then
gives the tile's registers after the edge.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.svr_model import LANES, LANES_BY_HOP, SvrModel, pack_word  # noqa: E402

HALF_UNDER_TEST = 1
HOP_UNDER_TEST = 3
LANE = LANES_BY_HOP[HALF_UNDER_TEST][HOP_UNDER_TEST]
INNER = LANES_BY_HOP[HALF_UNDER_TEST][HOP_UNDER_TEST - 1]
OUTER = LANES_BY_HOP[HALF_UNDER_TEST][HOP_UNDER_TEST + 1]

IDENTITY = (1024, 0, 0, 0, 1024, 0, 0, 0, 1024)
PERMUTATION = (0, 1024, 0, 0, 0, 1024, 1024, 0, 0)

# Bits of one line, most significant first
FIELDS = (("present", 1), ("check", 1), ("rst_core_n", 1), ("word_valid", 1), ("word_mark", 1), ("rx_stokes", 32),
          ("sum_in", 118), ("coef_in", 151), ("phase_from_outer", 11), ("phase_from_inner", 11),
          ("dec_data", 16), ("sum_out", 118), ("coef_out", 151), ("phase_to", 11))

# Lines after the first reset that are not compared: registers not yet loaded
SETTLE = 12


# ----------------------------------------------------------------------------
# Bus encodings
# ----------------------------------------------------------------------------

def encode_bus(bus):
    m, r, pm, qm, gain, enable, quadrant, hop, select = bus
    value = 0
    for k, coefficient in enumerate(m):
        value |= (coefficient & 0xFFF) << (12 * k)
    value |= (r & 0xFFF) << 108 | (pm & 0x3FF) << 120 | (qm & 0x3FF) << 130
    value |= (gain & 7) << 140 | (enable & 1) << 143 | (quadrant & 3) << 144
    value |= (hop & 15) << 146 | (select & 1) << 150
    return value


def encode_sum(fields):
    n, s0, p, g2, g3, d, word, valid, mark = fields
    value = n & 15 | (s0 & 0xFFFF) << 4 | (p & 0xFFFF) << 20 | (g2 & 0xFFFF) << 36
    value |= (g3 & 0xFFFF) << 52 | (d & 0xFFFF) << 68 | (word & 0xFFFF_FFFF) << 84
    return value | (valid & 1) << 116 | (mark & 1) << 117


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_sum(value):
    return (value & 15, value >> 4 & 0xFFFF, signed(value >> 20, 16), signed(value >> 36, 16),
            signed(value >> 52, 16), signed(value >> 68, 16), value >> 84 & 0xFFFF_FFFF,
            value >> 116 & 1, value >> 117 & 1)


def outward(bus):
    """The bus as the next tile outward receives it."""
    return bus[:7] + ((bus[7] - 1) & 15, bus[8] if bus[7] else 0)


# ----------------------------------------------------------------------------
# Cycle inputs
# ----------------------------------------------------------------------------

class Cycle:
    def __init__(self, bus, word=0, valid=0, mark=0, reset_n=1, sums=None, outer=(0, 0), inner=(0, 0)):
        self.bus = bus
        self.word = word
        self.valid = valid
        self.mark = mark
        self.reset_n = reset_n
        self.sums = sums or (0, 0, 0, 0, 0, 0, 0, 0, 0)
        self.outer = outer
        self.inner = inner


def bus_of(m=IDENTITY, r=256, pm=0, qm=0, gain=3, enable=1, quadrant=0, hop=0, select=0):
    return (tuple(m), r, pm, qm, gain, enable, quadrant, hop, select)


def random_word(rng):
    return pack_word(rng.randrange(256), rng.randrange(-128, 128), rng.randrange(-128, 128),
                     rng.randrange(-128, 128))


def random_bus(rng):
    m = tuple(rng.choice((rng.randrange(-2048, 2048), rng.randrange(-64, 64), 1024, -1024, 2047, -2048))
              for _ in range(9))
    return bus_of(m, rng.choice((rng.randrange(4096), 256, 4095, 0)), rng.randrange(1024), rng.randrange(1024),
                  rng.randrange(8), rng.randrange(4) != 0, rng.randrange(4), rng.randrange(16), rng.randrange(2))


def random_sums(rng):
    return (rng.randrange(16), rng.randrange(65536), rng.randrange(-32768, 32768), rng.randrange(-32768, 32768),
            rng.randrange(-32768, 32768), rng.randrange(-32768, 32768), rng.randrange(1 << 32), rng.randrange(2),
            rng.randrange(2))


def random_term(rng):
    return (rng.randrange(1024), rng.randrange(2))


def field_word(rng, target_i, target_q, r):
    """A word whose field under the identity matrix and reciprocal r is (target_i, target_q), if any."""
    candidates = []
    for s2 in range(-128, 128):
        if (2 * s2 * r + 128) >> 8 == target_i:
            candidates.append(s2)
    for s3 in range(-128, 128):
        if (-(2 * s3 * r) + 128) >> 8 == target_q and candidates:
            return pack_word(rng.randrange(256), rng.randrange(-128, 128), rng.choice(candidates), s3)
    return None


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

def reset(cycles, bus, length=6):
    cycles += [Cycle(bus, reset_n=0) for _ in range(length)]
    cycles += [Cycle(bus) for _ in range(4)]


def segment_rotation(rng, cycles):
    for matrix in (IDENTITY, PERMUTATION):
        bus = bus_of(matrix, enable=0)
        for _ in range(40):
            cycles.append(Cycle(bus, random_word(rng), valid=rng.randrange(4) != 0, mark=rng.randrange(8) == 0))


def segment_field(rng, cycles):
    for r in (0, 1, 128, 255, 256, 1000, 2048, 4095):
        bus = bus_of(r=r, enable=0)
        for _ in range(12):
            cycles.append(Cycle(bus, random_word(rng), valid=1))


def segment_slicer(rng, cycles):
    targets = (-129, -128, -127, -1, 0, 1, 7, 8, 9, -7, -8, -9, -24, -25, 23, 24, 25, 127, 128, 129,
               503, 504, 511, -504, -505, -512, 300, -300)
    bus = bus_of(enable=0)
    for target_i in targets:
        for r in (256, 128, 255, 257, 384, 512, 1024, 2048, 4095):
            target_q = rng.choice(targets)
            word = field_word(rng, target_i, target_q, r)
            if word is not None:
                cycles.append(Cycle(bus_of(r=r, enable=0), word, valid=1))
                break
    cycles += [Cycle(bus) for _ in range(10)]


def segment_saturation(rng, cycles):
    big = (2047, 2047, 2047, -2048, -2048, -2048, 2047, -2048, 2047)
    for matrix in (big, IDENTITY):
        for pm, qm in ((0, 0), (1023, 1023), (1023, 0), (0, 1023)):
            bus = bus_of(matrix, r=4095, pm=pm, qm=qm, enable=0)
            for s0, s in ((255, 127), (0, -128), (255, -128), (0, 127)):
                cycles.append(Cycle(bus, pack_word(s0, s, s, s), valid=1))
                cycles.append(Cycle(bus, pack_word(s0, s, -s - 1, s), valid=1))


def segment_sums(rng, cycles):
    bus = bus_of(enable=0)
    edges = ((15, 0xFFFF, 32767, -32768, 32767, -32768), (0, 0, -32768, 32767, -32768, 32767),
             (14, 0xFF00, 32700, -32700, 100, -100))
    for fields in edges:
        for _ in range(6):
            word = pack_word(rng.choice((255, 200, 0)), rng.randrange(-128, 128), rng.randrange(-128, 128),
                             rng.randrange(-128, 128))
            cycles.append(Cycle(bus, word, valid=rng.randrange(3) != 0, sums=fields + (rng.randrange(1 << 32), 1, 0)))


def segment_selector(rng, cycles):
    for hop, select in ((0, 1), (1, 1), (5, 1), (15, 1), (0, 0), (15, 0), (3, 0)):
        bus = bus_of(enable=0, hop=hop, select=select)
        for k in range(8):
            cycles.append(Cycle(bus, random_word(rng), valid=k % 3 != 0, mark=k % 4 == 1, sums=random_sums(rng)))


def segment_theta(rng, cycles):
    for gain in range(8):
        for outer, inner in (((0, 0), (0, 0)), ((0, 1), (0, 0)), ((0, 0), (0, 1)), ((0, 1), (0, 1))):
            bus = bus_of(gain=gain)
            for _ in range(6):
                term_outer = (rng.randrange(1024), outer[1])
                term_inner = (rng.randrange(1024), inner[1])
                cycles.append(Cycle(bus, random_word(rng), valid=1, outer=term_outer, inner=term_inner))
    bus = bus_of(enable=0)
    cycles += [Cycle(bus, random_word(rng), valid=1, outer=random_term(rng), inner=random_term(rng))
               for _ in range(10)]


def segment_random(rng, cycles, count):
    bus = random_bus(rng)
    for _ in range(count):
        if rng.randrange(8) == 0:
            bus = random_bus(rng)
        reset_n = 0 if rng.randrange(400) == 0 else 1
        cycles.append(Cycle(bus, random_word(rng), valid=rng.randrange(5) != 0, mark=rng.randrange(6) == 0,
                            reset_n=reset_n, sums=random_sums(rng), outer=random_term(rng), inner=random_term(rng)))


# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------

def run(cycles):
    model = SvrModel()
    tile_reset = 1
    lines = []
    for index, cycle in enumerate(cycles):
        words = [0] * LANES
        words[LANE] = cycle.word

        # inputs of this cycle, as the neighbours and the centre drive them
        model.broadcast_valid = cycle.valid
        model.broadcast_mark = cycle.mark
        model.stage8[OUTER] = cycle.outer
        model.stage8[INNER] = cycle.inner
        model.sum_out[OUTER] = cycle.sums

        state = model._step_tiles(words, tile_reset)
        (model.stage0, model.stage1, model.coef, model.stage2, model.stage3, model.stage4,
         model.stage5, model.sum_out, model.stage6, model.stage7, model.stage8, model.theta) = state
        model.coef[LANE] = cycle.bus
        tile_reset = 0 if cycle.reset_n else 1

        term = model.stage8[LANE]
        values = {
            "present": 1,
            "check": 1 if index >= SETTLE else 0,
            "rst_core_n": cycle.reset_n,
            "word_valid": cycle.valid,
            "word_mark": cycle.mark,
            "rx_stokes": cycle.word,
            "sum_in": encode_sum(cycle.sums),
            "coef_in": encode_bus(cycle.bus),
            "phase_from_outer": cycle.outer[1] << 10 | cycle.outer[0],
            "phase_from_inner": cycle.inner[1] << 10 | cycle.inner[0],
            "dec_data": model.stage7[LANE][0],
            "sum_out": encode_sum(model.sum_out[LANE]),
            "coef_out": encode_bus(outward(model.coef[LANE])),
            "phase_to": term[1] << 10 | term[0],
        }
        line = 0
        for name, width in FIELDS:
            line = line << width | (values[name] & ((1 << width) - 1))
        lines.append(line)
    return lines


def build(seed, random_cycles):
    rng = random.Random(seed)
    cycles = []
    start = bus_of(enable=0)
    reset(cycles, start)
    segment_rotation(rng, cycles)
    segment_field(rng, cycles)
    reset(cycles, start)
    segment_slicer(rng, cycles)
    segment_saturation(rng, cycles)
    segment_sums(rng, cycles)
    segment_selector(rng, cycles)
    reset(cycles, start, length=4)
    segment_theta(rng, cycles)
    segment_random(rng, cycles, random_cycles)
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-cycles", type=int, default=4000)
    arguments = parser.parse_args()
    lines = run(build(arguments.seed, arguments.random_cycles))
    width = sum(width for _, width in FIELDS)
    digits = (width + 3) // 4
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(f"{line:0{digits}x}\n" for line in lines))


if __name__ == "__main__":
    main()
