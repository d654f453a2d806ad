# ============================================================================
# test_model_pipeline.py  Directed cycle tests of the reference model
# ============================================================================

from model.channel import Channel, carrier_rotation, pack_words, quantize
from model.svr_model import (ADDRESS_CAPTURE, ADDRESS_CAPTURE_DATA, ADDRESS_CONTROL, ADDRESS_COEF,
                             ADDRESS_GAINS, ADDRESS_HISTORY, ADDRESS_ID, ADDRESS_QUADRANT,
                             ADDRESS_RECIPROCAL, ADDRESS_STATUS, LANES_BY_HOP, LANES, SvrModel,
                             pack_word)

RESET_LOW = 8
FIRST_TAKEN = RESET_LOW + 19
QUIET = [pack_word(0, 0, 0, 0)] * LANES


def started_model(cycles=40):
    model = SvrModel()
    for c in range(cycles):
        model.step(0 if c < RESET_LOW else 1, 0, 0, QUIET)
    return model


def valid_trace(pulse_cycle, cycles=60):
    model = SvrModel()
    model.schedule_write(RESET_LOW + 4, ADDRESS_CONTROL, 0xF)
    outputs = []
    for c in range(cycles):
        model.step(0 if c < RESET_LOW else 1, 1 if c == pulse_cycle else 0, 1 if c == pulse_cycle else 0, QUIET)
        outputs.append((model.dec_valid, model.dec_mark))
    return outputs


# ----------------------------------------------------------------------------
# Reset, valid hold and latency
# ----------------------------------------------------------------------------

def test_reset_release_counts():
    model = SvrModel()
    seen = {}
    for c in range(RESET_LOW + 40):
        model.step(0 if c < RESET_LOW else 1, 0, 0, QUIET)
        seen[c + 1] = (model.core_reset, model.tile_reset, model.since_reset)
    assert seen[RESET_LOW + 2][0] == 1 and seen[RESET_LOW + 3][0] == 0
    assert seen[RESET_LOW + 3][1] == 1 and seen[RESET_LOW + 4][1] == 0
    assert all(seen[RESET_LOW + 3 + j][2] == j for j in range(30))


def test_first_valid_word_after_reset():
    assert all(valid == 0 for valid, _ in valid_trace(FIRST_TAKEN - 1))
    outputs = valid_trace(FIRST_TAKEN)
    assert [line for line, (valid, _) in enumerate(outputs) if valid] == [FIRST_TAKEN + 7]
    assert [line for line, (_, mark) in enumerate(outputs) if mark] == [FIRST_TAKEN + 7]


def test_decision_latency_and_packing():
    model = SvrModel()
    probe = 30
    lines = []
    for c in range(50):
        words = list(QUIET)
        if c == probe:
            words[5] = pack_word(0, 0, 64, 0)
        model.step(0 if c < RESET_LOW else 1, 0, 0, words)
        lines.append(model.dec_data)
    assert lines[probe + 7][5] == 0x008E
    assert all(lines[line][5] == 0x000F for line in range(probe, probe + 7))
    assert lines[probe + 8][5] == 0x000F
    assert lines[probe + 7][4] == 0x000F


# ----------------------------------------------------------------------------
# Datapath limits, forced at the stage registers
# ----------------------------------------------------------------------------

def forced_step(model, lane, stage, value, bus=None):
    getattr(model, stage)[lane] = value
    if bus is not None:
        model.coef[lane] = bus
    model.step(1, 0, 0, QUIET)


def test_share_saturation():
    model = started_model()
    lane = 3
    bus = model.coef[lane][:2] + (1023, 0) + model.coef[lane][4:]
    forced_step(model, lane, "stage3", (-512, 511, -512, 0, 1), bus)
    assert model.stage4[lane][3] == (1, 0, -512, -2048, 2047, 1535 - 512)
    forced_step(model, lane, "stage3", (-512, 511, -512, 0, 0), bus)
    assert model.stage4[lane][3] == (0, 0, 0, 0, 0, 0)


def test_rotation_and_field_saturation():
    model = started_model()
    lane = 10
    large = (2047,) * 9
    bus = (large, 4095) + model.coef[lane][2:]
    forced_step(model, lane, "stage1", (0, 0, 127, 127, 127, 1, 0), bus)
    assert model.stage2[lane][:3] == (511, 511, 511)
    forced_step(model, lane, "stage3", (0, 511, -512, 0, 1), bus)
    model.step(1, 0, 0, QUIET)
    assert model.stage5[lane][:2] == (511, 511)


# ----------------------------------------------------------------------------
# Inward sums and outward bus
# ----------------------------------------------------------------------------

def test_partial_sums_ripple_by_hop():
    model = started_model(20)
    shares = []
    arrived = []
    for c in range(120):
        words = [pack_word(100 + lane, lane - 8, 3 * lane - 20, 40 - lane) for lane in range(LANES)]
        model.step(1, 1 if c % 3 else 0, 0, words)
        shares.append([model.stage4[lane][3] for lane in range(LANES)])
        arrived.append(list(model.inputs_sum))
    for e in range(30, 120):
        for half in range(2):
            expected = [0] * 6
            for hop, lane in enumerate(LANES_BY_HOP[half]):
                share = shares[e - 2 - hop][lane]
                expected = [expected[i] + share[i] for i in range(6)]
            assert list(arrived[e][half][:6]) == expected


def test_bus_reaches_each_hop_one_cycle_later():
    model = started_model(60)
    edge = model.cycle + 5
    model.schedule_write(edge, ADDRESS_QUADRANT, 0b1101)
    first_seen = {}
    for _ in range(20):
        model.step(1, 0, 0, QUIET)
        for lane in range(LANES):
            if model.coef[lane][6] and lane not in first_seen:
                first_seen[lane] = model.cycle
    for half, quadrant in ((0, 1), (1, 3)):
        for hop, lane in enumerate(LANES_BY_HOP[half]):
            assert first_seen[lane] == edge + 2 + hop
            assert model.coef[lane][6] == quadrant


# ----------------------------------------------------------------------------
# Register file and engines
# ----------------------------------------------------------------------------

def test_register_file_reset_values_and_masks():
    model = started_model()
    assert model.read_register(ADDRESS_ID) == 0x5356_0010
    assert model.read_register(ADDRESS_CONTROL) == 0x7
    assert model.read_register(ADDRESS_GAINS) == 0x3367
    assert model.read_register(ADDRESS_COEF) == 1024
    assert model.read_register(ADDRESS_RECIPROCAL) == 256
    assert model.read_register(0x0042) == 0
    edge = model.cycle + 2
    model.schedule_write(edge, ADDRESS_GAINS, 0xFFFF_FFFF)
    model.schedule_write(edge, ADDRESS_ID, 0)
    model.schedule_write(edge, ADDRESS_QUADRANT, 0xFFFF_FFFF)
    for _ in range(4):
        model.step(1, 0, 0, QUIET)
    assert model.read_register(ADDRESS_GAINS) == 0x377F
    assert model.read_register(ADDRESS_QUADRANT) == 0xF
    assert model.read_register(ADDRESS_ID) == 0x5356_0010
    for c in range(8):
        model.step(0 if c < 4 else 1, 0, 0, QUIET)
    assert model.read_register(ADDRESS_GAINS) == 0x3367
    assert model.read_register(ADDRESS_QUADRANT) == 0


def test_capture_of_one_lane_from_mark():
    for lane in (0, 5, 8, 15):
        model = started_model()
        model.schedule_write(model.cycle + 2, ADDRESS_CAPTURE, lane | 1 << 4 | 1 << 8)
        sent = []
        mark_cycle = model.cycle + 30
        c = model.cycle
        while model.read_register(ADDRESS_CAPTURE) >> 17 == 0 and c < 2400:
            words = [pack_word(c & 255, lane_index, -(c & 127), c >> 8) for lane_index in range(LANES)]
            valid = 1 if c % 2 == 0 else 0
            mark = 1 if c in (mark_cycle, mark_cycle + 500) else 0
            if c >= mark_cycle and valid:
                sent.append(words[lane])
            model.step(1, valid, mark, words)
            c += 1
        status = model.read_register(ADDRESS_CAPTURE)
        assert status == lane | 1 << 4 | 1 << 17
        captured = [model.read_register(ADDRESS_CAPTURE_DATA + w) for w in range(1024)]
        assert captured == sent[:1024]


def test_history_entry_holds_bus_before_wrap():
    rotation = carrier_rotation([0.3, 0.5, 0.8])
    _, _, stokes = Channel(seed=81, rotation=rotation).generate(RESET_LOW + 3 + 2060)
    words = pack_words(quantize(stokes))
    model = SvrModel()
    bus_before = []
    for c, row in enumerate(words):
        if model.history_count == 1023 and not model.core_reset:
            bus_before.append(model.bus[0])
        model.step(0 if c < RESET_LOW else 1, 1, 0, row)
    assert len(bus_before) == 2 and bus_before[0][0] != bus_before[1][0]
    for entry_index, bus in enumerate(bus_before):
        words = [model.read_register(ADDRESS_HISTORY + 4 * entry_index + i) for i in range(4)]
        entry = words[0] | words[1] << 32 | words[2] << 64 | words[3] << 96
        for i in range(9):
            assert (entry >> (12 * i) & 0xFFF) == bus[0][i] & 0xFFF
        assert entry >> 108 & 0xFFF == bus[1]
        assert entry >> 120 == 0
    assert model.read_register(ADDRESS_STATUS) & 0xFF00FF == 1 | 2 << 16
