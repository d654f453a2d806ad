# ============================================================================
# test_model_arithmetic.py  Rounding, saturation and controller arithmetic
# ============================================================================

import math

from model.svr_model import (COS_TABLE, NEWTON_SEED, SIN_TABLE, decision_word, orthonormal_correction,
                             phase_error, reciprocal_update, round_shift, sat, slice_axis, steering_step,
                             usat, wrap)


# ----------------------------------------------------------------------------
# Rounding and limits
# ----------------------------------------------------------------------------

def test_round_half_up_on_negatives():
    assert round_shift(-3, 1) == -1
    assert round_shift(-5, 2) == -1
    assert round_shift(-6, 2) == -1
    assert round_shift(-7, 2) == -2
    assert round_shift(-128, 8) == 0
    assert round_shift(-129, 8) == -1
    assert round_shift(3, 1) == 2
    assert round_shift(-1, 0) == -1


def test_saturation_and_wrap():
    assert sat(600, 10) == 511
    assert sat(-600, 10) == -512
    assert sat(-512, 10) == -512
    assert usat(-1, 10) == 0
    assert usat(1024, 10) == 1023
    assert usat(4096 * 7, 12) == 4095
    assert wrap(1023, 10) == -1
    assert wrap(512, 10) == -512
    assert wrap(-1025, 10) == -1
    assert wrap(0x1_7FFF, 16) == 32767


# ----------------------------------------------------------------------------
# Tile arithmetic
# ----------------------------------------------------------------------------

def test_phase_table():
    assert COS_TABLE[0] == 256 and SIN_TABLE[0] == 0
    assert COS_TABLE[64] == 0 and SIN_TABLE[64] == 256
    assert COS_TABLE[128] == -256 and SIN_TABLE[192] == -256
    assert COS_TABLE[32] == 181 and SIN_TABLE[32] == 181
    for i in range(256):
        exact = 256 * math.cos(2 * math.pi * i / 256)
        assert abs(COS_TABLE[i] - exact) <= 0.5
        assert COS_TABLE[i] == math.floor(exact + 0.5)


def test_slicer_levels_and_soft_limits():
    assert [slice_axis(z) for z in (-129, -128, -1, 0, 127, 128)] == [
        (-3, 0b00), (-1, 0b01), (-1, 0b01), (1, 0b11), (1, 0b11), (3, 0b10)]
    word, level_i, level_q = decision_word(511, -512)
    assert (level_i, level_q) == (3, -3)
    assert word & 15 == 0b0010
    assert word >> 4 & 63 == 31
    assert word >> 10 & 63 == 32
    word, _, _ = decision_word(-8, 8)
    assert word >> 4 & 63 == 0 and word >> 10 & 63 == 1


def test_phase_error_in_angle_units():
    for units in (5, 40, -60):
        angle = 2 * math.pi * units / 1024
        for level_i, level_q in ((1, 1), (3, 1), (3, 3), (-1, 3)):
            field = 64 * complex(level_i, level_q) * complex(math.cos(angle), math.sin(angle))
            error = phase_error(round(field.real), round(field.imag), level_i, level_q)
            assert abs(error - units * math.sin(angle) / angle) <= 1.5, (units, level_i, level_q)
    assert phase_error(511, -512, 1, 1) == -128
    assert phase_error(-512, 511, 1, 1) == 127


# ----------------------------------------------------------------------------
# Controller arithmetic
# ----------------------------------------------------------------------------

def test_steering_step_limits():
    assert steering_step(0, 400, 40, 7) == 0
    assert steering_step(-100000, 400, 40, 7) == 65536
    assert steering_step(100000, 400, 40, 7) == -65535
    assert steering_step(3, 1, 1, 0) == -65535
    assert steering_step(-3, 1023, 1023, 15) == 0
    assert steering_step(-4, 1023, 1023, 12) == 0
    assert steering_step(-5, 1023, 1023, 12) == 1


def test_orthonormal_correction():
    assert orthonormal_correction((1024, 0, 0, 0, 1024, 0, 0, 0, 1024)) == (0,) * 9
    scaled = orthonormal_correction((1034, 0, 0, 0, 1024, 0, 0, 0, 1024))
    assert scaled[1:] == (0,) * 8
    assert -scaled[0] == round((1034 ** 2 - 2 ** 20) * 1034 / 2 ** 9)
    limited = orthonormal_correction((1100, 0, 0, 0, 1024, 0, 0, 0, 1024))
    assert limited[0] == round_shift(-32768 * 1100, 9)


def test_reciprocal_matches_ideal_value():
    for pm, qm in ((400, 40), (400, 41), (128, 195), (1023, 1023), (2, 2), (37, 900), (1, 1)):
        ideal = 51811 / math.sqrt(pm * qm)
        assert abs(reciprocal_update(pm, qm) - min(ideal, 4095)) <= 1.0, (pm, qm)
    assert reciprocal_update(0, 40) is None


def test_reciprocal_steady_across_power_of_four():
    below = reciprocal_update(400, 40)
    above = reciprocal_update(400, 41)
    assert 16000 < 4 ** 7 < 16400
    assert abs(below - above * math.sqrt(41 / 40)) <= 1.0


def test_newton_seed_table():
    for i, seed in enumerate(NEWTON_SEED, start=4):
        a = (i / 4) ** -0.5
        b = ((i + 1) / 4) ** -0.5
        assert seed == math.floor(2 ** 16 * a * b / (a + b) + 0.5)
