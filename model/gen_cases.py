# ============================================================================
# gen_cases.py  Writes the model-compared testbench cases
# ============================================================================

import argparse
import pathlib

import numpy as np

from .channel import Channel, carrier_rotation, pack_words, quantize, random_rotation
from .svr_model import (ADDRESS_BRIDGE_STATUS, ADDRESS_CAPTURE, ADDRESS_CAPTURE_DATA, ADDRESS_COEF,
                        ADDRESS_CONTROL, ADDRESS_GAINS, ADDRESS_HISTORY, ADDRESS_ID, ADDRESS_QUADRANT,
                        ADDRESS_MEANS, ADDRESS_RECIPROCAL, ADDRESS_STATUS, CONTROL_DECISION, CONTROL_RESET,
                        GAINS_RESET, LANES, SvrModel, pack_word, unpack_word)

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Register writes land in the model this many cycles after their start cycle.
WRITE_LANDING = 20

# Decisions of stim line c appear in expect line c + 7.
DECISION_LATENCY = 7

# Expect lines from a reset to this many cycles after rst_core_n rises are not compared.
RESET_FILL = 16

# Register transfers start at least this many cycles apart, so each starts on time.
TRANSFER_SPACING = 100

# A checked read must return the same value over this many cycles after its start.
READ_WINDOW = 64

# Firmware's first write after reset: CONTROL at its reset value with DEC_EN set
BRING_UP_START = 24
BRING_UP_CONTROL = CONTROL_RESET | CONTROL_DECISION


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, cycles):
        self.name = name
        self.cycles = cycles
        self.reset_n = np.ones(cycles, dtype=np.int64)
        self.valid = np.zeros(cycles, dtype=np.int64)
        self.mark = np.zeros(cycles, dtype=np.int64)
        self.words = [[0] * LANES for _ in range(cycles)]
        self.sent = np.full((cycles, LANES, 2), 0, dtype=np.int64)
        self.transfers = []
        self.quiet = []

    def hold_reset(self, first, last):
        """rst_core_n low in stim lines first..last."""
        self.reset_n[first:last + 1] = 0

    def fill(self, first, words):
        for offset, row in enumerate(words):
            if first + offset < self.cycles:
                self.words[first + offset] = row

    def read(self, start, address, check=True):
        self.transfers.append((start, 0, address, 0, check))

    def write(self, start, address, data):
        self.transfers.append((start, 1, address, data, False))

    def decision_write(self, start, data=BRING_UP_CONTROL):
        """CONTROL write that may change DEC_EN in traffic.

        The RTL lands it before the model does, so the flags of the lines in
        between are not compared.
        """
        self.write(start, ADDRESS_CONTROL, data)
        self.quiet.append((start, start + WRITE_LANDING))

    def gap_write(self, start, address, data):
        """Configuration write inside a gap of rx_valid, with the gap's decisions not compared."""
        last_valid = max(c for c in range(start) if self.valid[c])
        next_valid = min(c for c in range(start, self.cycles) if self.valid[c])
        assert start - last_valid >= 24 and next_valid - start >= 40, (self.name, start)
        self.write(start, address, data)
        self.quiet.append((last_valid + 1 + DECISION_LATENCY, next_valid - 1 + DECISION_LATENCY))


def channel_words(channel, cycles, start_cycle=0):
    levels_i, levels_q, stokes = channel.generate(cycles, start_cycle)
    return pack_words(quantize(stokes)), levels_i, levels_q


# ----------------------------------------------------------------------------
# Running the model on a case
# ----------------------------------------------------------------------------

def reset_windows(reset_n):
    """Expect-line windows not compared around each core reset."""
    windows = []
    cycles = len(reset_n)
    c = 0
    while c < cycles:
        if reset_n[c] == 0:
            first = c
            while c < cycles and reset_n[c] == 0:
                c += 1
            windows.append((first, c + RESET_FILL - 1))
        else:
            c += 1
    return windows


def run_case(case):
    """Return (expect rows, register rows) for a case."""
    model = SvrModel()
    transfers = sorted(case.transfers, key=lambda item: item[0])
    for previous, current in zip(transfers, transfers[1:]):
        assert current[0] - previous[0] >= TRANSFER_SPACING, (case.name, previous, current)
    reads = {}
    for start, we, address, data, check in transfers:
        if we:
            model.schedule_write(start + WRITE_LANDING, address, data)
        elif check:
            for edge in range(start, start + READ_WINDOW + 1, 4):
                reads.setdefault(edge, []).append((start, address))
        else:
            reads.setdefault(start + WRITE_LANDING, []).append((start, address))
    read_data = {}
    read_values = {}

    windows = reset_windows(case.reset_n) + case.quiet
    compare = np.ones(case.cycles, dtype=np.int64)
    for first, last in windows:
        compare[max(first, 0):min(last + 1, case.cycles)] = 0

    expect = []
    for c in range(case.cycles):
        for start, address in reads.get(c + 1, ()):
            value = model.read_register(address)
            read_values.setdefault((start, address), set()).add(value)
            if c + 1 == start + WRITE_LANDING:
                read_data[(start, address)] = value
        valid, mark, data = model.step(int(case.reset_n[c]), int(case.valid[c]), int(case.mark[c]),
                                       case.words[c])
        expect.append((int(compare[c]), valid, mark, data))

    for start, we, address, data, check in transfers:
        if check:
            assert len(read_values[(start, address)]) == 1, (case.name, start, hex(address))

    registers = []
    for start, we, address, data, check in transfers:
        value = 0 if we else read_data[(start, address)]
        registers.append((start, we, address, data, 1 if check else 0, value))
    return expect, registers, model


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def stim_line(reset_n, valid, mark, words):
    value = int(reset_n) << 514 | int(valid) << 513 | int(mark) << 512
    for lane, word in enumerate(words):
        value |= int(word) << (32 * lane)
    return f"{value:0129x}"


def expect_line(check, valid, mark, data):
    value = check << 258 | valid << 257 | mark << 256
    for lane, decision in enumerate(data):
        value |= decision << (16 * lane)
    return f"{value:065x}"


def register_line(start, we, address, data, check, rdata):
    value = start << 82 | we << 81 | address << 65 | data << 33 | check << 32 | rdata
    return f"{value:026x}"


def write_case(case, directory=CASES_DIRECTORY):
    expect, registers, model = run_case(case)
    folder = directory / case.name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stim.hex", "w") as handle:
        for c in range(case.cycles):
            handle.write(stim_line(case.reset_n[c], case.valid[c], case.mark[c], case.words[c]) + "\n")
    with open(folder / "expect.hex", "w") as handle:
        for row in expect:
            handle.write(expect_line(*row) + "\n")
    with open(folder / "reg.hex", "w") as handle:
        for row in registers:
            handle.write(register_line(*row) + "\n")
        handle.write("0" * 26 + "\n")
    return expect, registers, model


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_smoke():
    case = Case("smoke", 2000)
    case.hold_reset(0, 7)
    case.decision_write(BRING_UP_START)
    case.valid[8:] = 1
    words, _, _ = channel_words(Channel(seed=101), case.cycles)
    case.fill(0, words)
    case.read(200, ADDRESS_GAINS)
    case.read(300, ADDRESS_CONTROL)
    case.read(400, ADDRESS_QUADRANT)
    case.read(500, ADDRESS_STATUS)
    case.read(600, ADDRESS_COEF)
    case.read(700, ADDRESS_COEF + 1)
    case.read(800, ADDRESS_BRIDGE_STATUS)
    case.read(900, 0x0042)
    case.read(1000, ADDRESS_ID)
    case.read(1300, ADDRESS_STATUS)
    for word in range(4):
        case.read(1400 + 100 * word, ADDRESS_HISTORY + word)
    return case


def segment(case, channel, first, count):
    """Fill stim lines first..first + count - 1 from the channel."""
    words, levels_i, levels_q = channel_words(channel, count, first)
    case.fill(first, words)
    case.sent[first:first + count, :, 0] = levels_i
    case.sent[first:first + count, :, 1] = levels_q


def marks_every(case, period, offset=0):
    for c in range(offset, case.cycles, period):
        if case.valid[c]:
            case.mark[c] = 1


# Each burst drives the phase error to its limits with inner points scaled by
# 1.2, which stay inside the inner decision square. The innermost lanes' angles
# then move by more than 45 degrees in the two updates between a term's angle
# in use and its own update, so that the next term can lie two quadrants from
# theta. That needs theta at some positions within its quadrant only, so the
# channel's phase drifts through 100 degrees while the bursts repeat.
BURST_PATTERNS = ((20, -40, -40, -40, -40), (-20, 40, 40, 40, 40),
                  (20, -40, 40, 40, -40, 40), (-20, -40, 40, 40, 20, 20))


def burst_words(channel, cycle, offsets, scale=1.2):
    """Inner 16QAM points at the channel's phase plus offsets (degrees), scaled up by `scale`."""
    count = len(offsets)
    generator = channel.generator
    levels = generator.choice([-1, 1], size=(count, LANES)) + 1j * generator.choice([-1, 1], size=(count, LANES))
    angle = channel.phase + channel.phase_rate * (cycle + np.arange(count)[:, None] + np.arange(LANES) / LANES)
    angle = angle + np.radians(np.asarray(offsets, dtype=float))[:, None]
    field_x = np.full((count, LANES), channel.carrier)
    field_y = channel.unit * scale * levels * np.exp(1j * angle)
    cross = field_x * np.conj(field_y)
    vector = np.stack([np.abs(field_x) ** 2 - np.abs(field_y) ** 2, 2 * cross.real, 2 * cross.imag], axis=-1)
    stokes = np.concatenate([(np.abs(field_x) ** 2 + np.abs(field_y) ** 2)[..., None],
                             vector @ channel.rotation.T], axis=-1)
    return pack_words(quantize(stokes))


def phase_bursts(case, channel, first, last, spacing):
    """Overwrite the channel's words with a burst every `spacing` cycles from first to last."""
    for index, start in enumerate(range(first, last, spacing)):
        offsets = BURST_PATTERNS[index % len(BURST_PATTERNS)]
        case.fill(start, burst_words(channel, start, offsets))


def case_workload():
    case = Case("workload", 10000)
    case.hold_reset(0, 7)
    case.decision_write(BRING_UP_START)
    case.valid[8:] = 1
    marks_every(case, 512, 40)
    rotation = random_rotation(np.random.default_rng(202))
    segment(case, Channel(seed=202, rotation=rotation), 0, case.cycles)
    case.read(130, ADDRESS_ID)
    for i, entry in enumerate((5, 6, 7)):
        for word in range(4):
            case.read(8400 + 400 * i + 100 * word, ADDRESS_HISTORY + 4 * entry + word)
    case.read(9700, ADDRESS_STATUS)
    return case


def case_track_axes():
    case = Case("track_axes", 8000)
    case.hold_reset(0, 7)
    case.decision_write(BRING_UP_START)
    case.valid[8:] = 1
    marks_every(case, 1000, 500)
    channel = Channel(seed=303, rotation=carrier_rotation([-1.0, 0.0, 0.0]))
    segment(case, channel, 0, 3000)
    channel.rotation = carrier_rotation([0.0, 1.0, 0.0], twist=0.4)
    segment(case, channel, 3000, 2500)
    channel.rotation = carrier_rotation([0.0, 0.0, -1.0], twist=-1.1)
    segment(case, channel, 5500, 2500)
    case.read(2500, ADDRESS_STATUS)
    case.read(7800, ADDRESS_CONTROL)
    return case


def case_track_oblique():
    case = Case("track_oblique", 6000)
    case.hold_reset(0, 9)
    case.decision_write(BRING_UP_START)
    case.valid[10:] = 1
    marks_every(case, 700, 300)
    segment(case, Channel(seed=404, rotation=carrier_rotation([-0.3, 0.8, 0.5], twist=0.7)), 0, case.cycles)

    # Lane 0's S0 one lower in cycle 1715 puts Pm_x ten LSBs above a rounding step
    # at the flip in cycle 1822, so Qm after the flip, and r from it, depend on the
    # low bits of the flipped mean. The MEANS read falls inside the hold-off.
    s0, s1, s2, s3 = unpack_word(case.words[1715][0])
    case.words[1715][0] = pack_word(s0 - 1, s1, s2, s3)
    case.read(1824, ADDRESS_MEANS)
    case.read(4000, ADDRESS_STATUS)

    # Phase loop at its highest gain, driven by bursts of inner points
    case.valid[4300:4380] = 0
    case.gap_write(4330, ADDRESS_GAINS, GAINS_RESET & ~0x700)
    channel = Channel(seed=405, rotation=carrier_rotation([-0.3, 0.8, 0.5], twist=0.7),
                      phase_rate=np.radians(100) / 1600)
    segment(case, channel, 4300, case.cycles - 4300)
    phase_bursts(case, channel, 4400, case.cycles - 40, 25)
    return case


def case_weak_carrier():
    case = Case("weak_carrier", 6000)
    case.hold_reset(0, 7)
    case.decision_write(BRING_UP_START)
    case.valid[8:] = 1
    marks_every(case, 600, 100)
    rotation = random_rotation(np.random.default_rng(505))
    segment(case, Channel(seed=505, carrier_power=32.0, signal_power=50.0, rotation=rotation),
            0, case.cycles)
    case.read(5500, ADDRESS_STATUS)
    return case


def case_gaps():
    case = Case("gaps", 10000)
    case.hold_reset(0, 7)
    case.decision_write(BRING_UP_START)
    case.valid[8::2] = 1
    for first, last in ((2400, 2549), (4600, 4799), (6500, 6599), (8000, 8299)):
        case.valid[first:last + 1] = 0
    case.mark[1000] = case.mark[2000] = case.mark[3000] = 1
    rotation = random_rotation(np.random.default_rng(606))
    channel = Channel(seed=606, rotation=rotation)
    segment(case, channel, 0, 4700)
    channel.phase += np.pi / 2
    segment(case, channel, 4700, case.cycles - 4700)
    case.gap_write(4640, ADDRESS_QUADRANT, 0b0101)
    case.gap_write(8040, ADDRESS_GAINS, 0x3267)
    case.write(2900, ADDRESS_CAPTURE, 5 | 1 << 4 | 1 << 8)
    case.read(5500, ADDRESS_CAPTURE)
    for i, word in enumerate((0, 1, 2, 511, 512, 1023)):
        case.read(5600 + 100 * i, ADDRESS_CAPTURE_DATA + word)
    case.read(6300, ADDRESS_QUADRANT)
    case.read(9000, ADDRESS_GAINS)
    return case


def case_reset_mid():
    case = Case("reset_mid", 8000)
    case.hold_reset(0, 7)
    case.decision_write(BRING_UP_START)
    case.valid[8:] = 1
    case.valid[2900:3060] = 0
    case.valid[6400:6600] = 0
    marks_every(case, 400, 150)
    rotation = random_rotation(np.random.default_rng(707))
    segment(case, Channel(seed=707, rotation=rotation), 0, case.cycles)
    case.gap_write(2930, ADDRESS_QUADRANT, 0b1010)
    case.read(3100, ADDRESS_QUADRANT)
    case.hold_reset(3500, 3503)
    case.hold_reset(6450, 6453)

    # Both resets clear DEC_EN, and firmware sets it again about 100 cycles
    # after each, so words leave with their flags low until then.
    case.decision_write(3600)
    case.read(3700, ADDRESS_QUADRANT)
    case.read(3800, ADDRESS_STATUS)
    case.read(3900, ADDRESS_CONTROL)
    case.read(6550, ADDRESS_CONTROL)
    case.decision_write(6700)
    case.read(6800, ADDRESS_CONTROL)
    return case


def case_saturation():
    case = Case("saturation", 6000)
    case.hold_reset(0, 7)
    case.decision_write(BRING_UP_START)
    case.valid[8:] = 1
    marks_every(case, 500, 20)
    generator = np.random.default_rng(808)

    def extremes(count):
        vector = generator.choice([-128, 127], size=(count, LANES, 3))
        s0 = np.full((count, LANES, 1), 255)
        return pack_words(np.concatenate([s0, vector], axis=-1))

    def constant(count, s0, s1, s2, s3):
        return [[pack_word(s0, s1, s2, s3)] * LANES for _ in range(count)]

    case.fill(0, extremes(1500))
    case.fill(1500, constant(500, 1, 0, 1, -1))
    case.fill(2000, extremes(600))
    case.fill(2600, constant(400, 0, 127, 0, 0))
    case.fill(3000, constant(400, 0, -128, 0, 0))

    # With the tracker gain at k = 0, lanes alternating between full S1 and full
    # S3 keep the steering steps at their limit with alternating signs. M then
    # outgrows the frame's correction until m21 and m33 saturate at -2.0.
    case.valid[3400:3480] = 0
    case.gap_write(3430, ADDRESS_GAINS, 0x3360)
    alternating = [pack_word(255, 127, 0, 0) if lane % 2 else pack_word(255, 0, 0, 127) for lane in range(LANES)]
    case.fill(3400, [alternating] * 1600)
    words, _, _ = channel_words(Channel(seed=808, carrier_power=100.0, signal_power=10.0), 1000, 5000)
    case.fill(5000, words)
    case.read(1900, ADDRESS_RECIPROCAL)
    return case


CASES = {
    "smoke": case_smoke,
    "workload": case_workload,
    "track_axes": case_track_axes,
    "track_oblique": case_track_oblique,
    "weak_carrier": case_weak_carrier,
    "gaps": case_gaps,
    "reset_mid": case_reset_mid,
    "saturation": case_saturation,
}


def main():
    parser = argparse.ArgumentParser(description="Write the model-compared cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", type=pathlib.Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()
    for name in arguments.names or list(CASES):
        case = CASES[name]()
        write_case(case, arguments.output)
        print(f"{name}: {case.cycles} cycles")


if __name__ == "__main__":
    main()
