# ============================================================================
# test_model_capture.py  Capture starts of the reference model
# ============================================================================

import pytest

from model.svr_model import (ADDRESS_CAPTURE, ADDRESS_CAPTURE_DATA, ADDRESS_ID, CAPTURE_WORDS, SvrModel,
                             hop_of_lane)

RESET_LOW = 8
START = 1 << 8
SYNC_MARK = 1 << 4
BUSY = 1 << 16
DONE = 1 << 17


def tagged(cycle, lanes):
    """Words that name their lane in S3 and their cycle in S0 to S2."""
    return [lane << 24 | (cycle & 0xFF_FFFF) for lane in range(lanes)]


def started_model(lanes):
    model = SvrModel(lanes)
    for c in range(RESET_LOW + 30):
        model.step(0 if c < RESET_LOW else 1, 0, 0, [0] * lanes)
    return model


def run_to(model, edge, valid=1):
    """Step with a valid word in every cycle up to clk_core edge `edge`."""
    while model.cycle < edge:
        model.step(1, valid, 0, tagged(model.cycle, model.lanes))


def run_while_busy(model, limit=3000):
    last = model.cycle + limit
    while model.read_register(ADDRESS_CAPTURE) & BUSY and model.cycle < last:
        model.step(1, 1, 0, tagged(model.cycle, model.lanes))
    return model.cycle


def captured(model):
    return [model.read_register(ADDRESS_CAPTURE_DATA + word) for word in range(CAPTURE_WORDS)]


def lane_words(lane, first_cycle):
    return [lane << 24 | (first_cycle + word) for word in range(CAPTURE_WORDS)]


# ----------------------------------------------------------------------------
# Settling after a START
# ----------------------------------------------------------------------------

def test_settle_count_by_hop():
    model = SvrModel(16)
    model.schedule_write(RESET_LOW + 12, ADDRESS_CAPTURE, START | 2)
    for c in range(RESET_LOW + 12):
        model.step(0 if c < RESET_LOW else 1, 0, 0, [0] * 16)
    assert model.capture_busy and model.capture_settle == 2 * 5 + 4
    assert [hop_of_lane(lane, 12) for lane in range(12)] == [5, 4, 3, 2, 1, 0, 0, 1, 2, 3, 4, 5]


# A capture of the first lane ends at E, clearing BUSY, and a START of the
# second takes effect at U = E + gap, while words of the first still stand in
# the partial sums. Every stored word must be the second lane's, from its
# word of cycle U + h on.
@pytest.mark.parametrize("lanes, first, second, gap", [
    (16, 0, 2, 8),
    (16, 12, 9, 1),
    (16, 4, 11, 1),
    (12, 11, 7, 2),
    (14, 0, 2, 1),
])
def test_start_after_capture_end(lanes, first, second, gap):
    model = started_model(lanes)
    first_update = model.cycle + 20
    model.schedule_write(first_update, ADDRESS_CAPTURE, START | first)
    run_to(model, first_update)
    first_end = run_while_busy(model)
    assert first_end == first_update + 2 * hop_of_lane(first, lanes) + 4 + CAPTURE_WORDS

    update = first_end + gap
    model.schedule_write(update, ADDRESS_CAPTURE, START | second)
    run_to(model, update)
    if (first < lanes // 2) == (second < lanes // 2):
        word, valid, _ = model.inputs_sum[0 if second < lanes // 2 else 1][6:]
        assert valid and word >> 24 == first
    run_while_busy(model)
    assert model.read_register(ADDRESS_CAPTURE) == DONE | second
    assert captured(model) == lane_words(second, update + hop_of_lane(second, lanes))


# A capture of lane 15 stopped by a core reset of 4 cycles, with rst_core_n
# high from cycle c, and a START of lane 9 that waited through it and takes
# effect at edge c + 4. The first word that the block takes after the reset
# is the one of cycle c + 19.
def test_start_after_core_reset():
    model = started_model(16)
    first_update = model.cycle + 20
    model.schedule_write(first_update, ADDRESS_CAPTURE, START | 15)
    run_to(model, first_update + 300)
    fall = model.cycle
    release = fall + 4
    while model.cycle < release:
        model.step(0, 1, 0, tagged(model.cycle, 16))
    model.schedule_write(release + 4, ADDRESS_CAPTURE, START | 9)
    run_to(model, release + 4)
    assert model.read_register(ADDRESS_CAPTURE) == BUSY | 9
    word, valid, _ = model.inputs_sum[1][6:]
    assert valid and word >> 24 == 15
    run_while_busy(model)
    assert model.read_register(ADDRESS_CAPTURE) == DONE | 9
    assert captured(model) == lane_words(9, release + 19)


# A core reset stops a capture, and a pair that the engine completes at the
# first edge of R is still written.
@pytest.mark.parametrize("offset", [0, 1])
def test_pair_at_first_reset_edge(offset):
    model = started_model(16)
    update = model.cycle + 20
    model.schedule_write(update, ADDRESS_CAPTURE, START | 3)
    run_to(model, update + 200 + offset)
    while not model.core_reset:
        model.step(0, 1, 0, tagged(model.cycle, 16))
    count = model.capture_count
    word, valid, _ = model.inputs_sum[0][6:]
    assert model.capture_busy and valid and word >> 24 == 3
    model.step(0, 1, 0, tagged(model.cycle, 16))
    assert not model.capture_busy
    expected = lane_words(3, update + hop_of_lane(3, 16))
    stored = captured(model)
    assert stored[:count] == expected[:count]
    assert stored[count] == (expected[count] if count % 2 else 0)
    assert stored[count + 1:] == [0] * (CAPTURE_WORDS - count - 1)


# ----------------------------------------------------------------------------
# Lanes that the block lacks
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", [12, 14])
def test_start_of_absent_lane(lanes):
    model = started_model(lanes)
    assert model.read_register(ADDRESS_ID) == 0x5356_0000 | lanes
    ram = list(model.capture_ram)
    for done in (0, DONE):
        for lane in range(lanes, 16):
            sync = SYNC_MARK if lane % 2 else 0
            update = model.cycle + 5
            model.schedule_write(update, ADDRESS_CAPTURE, START | sync | lane)
            run_to(model, update + 40)
            assert model.read_register(ADDRESS_CAPTURE) == done | sync | lane
            assert all(model.bus[half][8] == 0 for half in range(2))
            assert model.capture_ram == ram

        # A START of an existing lane then runs to its end without a reset.
        lane = lanes - 1 if not done else 0
        update = model.cycle + 5
        model.schedule_write(update, ADDRESS_CAPTURE, START | lane)
        run_to(model, update)
        run_while_busy(model)
        assert model.read_register(ADDRESS_CAPTURE) == DONE | lane
        ram = captured(model)
        assert ram == lane_words(lane, update + hop_of_lane(lane, lanes))
