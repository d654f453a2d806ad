# ============================================================================
# test_model_loop.py  Closed-loop tracking behaviour of the reference model
# ============================================================================

import math

import numpy as np
import pytest

from model.channel import Channel, carrier_rotation, random_rotation
from model.loop import carrier_angle, row_norms, run_channel
from model.svr_model import ADDRESS_QUADRANT, HALF

DRIFT_LSB_PER_CYCLE = 0.05
COEFFICIENT_LSB = 2.0 ** -10


def norm_and_angle(rotation):
    def observe(model, cycle):
        return row_norms(model), carrier_angle(model, rotation)
    return observe


def worst_norm_error(trace):
    return max(float(np.max(np.abs(norms - 1.0))) for _, (norms, _) in trace.samples)


def half_spread(model):
    angles = [model.theta[lane] >> 8 for lane in range(2 * HALF)]
    spreads = []
    for half in range(2):
        values = angles[half * HALF:(half + 1) * HALF]
        offsets = [((value - values[0] + 512) % 1024) - 512 for value in values]
        spreads.append(max(offsets) - min(offsets))
    return spreads


# ----------------------------------------------------------------------------
# Acquisition at CSPR 10 dB
# ----------------------------------------------------------------------------

ACQUISITION = {
    "plus_s1": (carrier_rotation([1.0, 0.0, 0.0], twist=0.3), 2500),
    "plus_s2": (carrier_rotation([0.0, 1.0, 0.0]), 6500),
    "plus_s3": (carrier_rotation([0.0, 0.0, 1.0], twist=-0.8), 6500),
    "random": (random_rotation(np.random.default_rng(11)), 4500),
}


@pytest.mark.parametrize("start", list(ACQUISITION))
def test_acquisition_from_each_axis(start):
    rotation, cycles = ACQUISITION[start]
    channel = Channel(seed=21, rotation=rotation)
    model, trace = run_channel(channel, cycles, sample_every=50, observe=norm_and_angle(rotation))
    assert worst_norm_error(trace) < 0.02
    errors, _ = trace.symbol_errors(cycles - 1000, cycles - 8)
    assert errors == [0, 0]
    assert carrier_angle(model, rotation) < 0.5
    assert model.flip_count == 0


@pytest.mark.parametrize("direction", [(-1.0, 0.0, 0.0), (-0.3, 0.8, 0.5)])
def test_acquisition_from_antipode(direction):
    rotation = carrier_rotation(direction, twist=1.2)
    channel = Channel(seed=22, rotation=rotation)
    model, trace = run_channel(channel, 3500, sample_every=50, observe=norm_and_angle(rotation))
    assert model.flip_count == 1
    assert worst_norm_error(trace) < 0.02
    errors, _ = trace.symbol_errors(2500, 3492)
    assert errors == [0, 0]
    assert carrier_angle(model, rotation) < 0.5


def test_slow_drift_residual_angle():
    start = random_rotation(np.random.default_rng(31))
    carrier = start @ np.array([1.0, 0.0, 0.0])
    axis = np.cross(carrier, [0.0, 0.0, 1.0])
    rate = DRIFT_LSB_PER_CYCLE * COEFFICIENT_LSB
    channel = Channel(seed=32, rotation=start, drift_axis=axis, drift_rate=rate)

    def observe(model, cycle):
        return carrier_angle(model, channel.rotation_at(cycle))

    model, trace = run_channel(channel, 7000, sample_every=20, observe=observe)
    residual = [angle for cycle, angle in trace.samples if cycle >= 4000]
    assert math.degrees(rate * 7000) > 15
    assert max(residual) < 0.5
    errors, _ = trace.symbol_errors(4000, 6992)
    assert errors == [0, 0]


# ----------------------------------------------------------------------------
# Carrier power against signal power
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("carrier_power, signal_power, direction", [
    (32.0, 50.0, None), (32.0, 50.0, (-1.0, 0.0, 0.0)), (44.0, 44.0, None), (44.0, 44.0, (-0.3, 0.8, 0.5))])
def test_weak_and_equal_carrier(carrier_power, signal_power, direction):
    if direction is None:
        rotation = random_rotation(np.random.default_rng(41))
    else:
        rotation = carrier_rotation(direction, twist=0.5)
    channel = Channel(seed=42, carrier_power=carrier_power, signal_power=signal_power, rotation=rotation)
    model, trace = run_channel(channel, 3500, sample_every=50, observe=norm_and_angle(rotation))
    assert carrier_angle(model, rotation) < 0.5
    assert worst_norm_error(trace) < 0.02
    errors, _ = trace.symbol_errors(2500, 3492)
    assert errors == [0, 0]
    pm, qm = model.bus[0][2:4]
    assert abs(pm - 4 * carrier_power) <= 0.03 * 4 * carrier_power
    assert abs(qm - 4 * signal_power) <= 0.05 * 4 * signal_power


# ----------------------------------------------------------------------------
# Lane phase loops
# ----------------------------------------------------------------------------

def perturbed_run(offsets, seed=51):
    """Converge, offset every lane's θ at cycle 1500 and return spreads and the trace."""
    channel = Channel(seed=seed, rotation=carrier_rotation([1.0, 0.0, 0.0], twist=0.25))
    spreads = {}

    def before_step(model, cycle):
        if cycle in (1500, 1600, 2000):
            spreads[cycle - 1] = half_spread(model)
        if cycle == 1500:
            for lane, offset in enumerate(offsets):
                model.theta[lane] = (model.theta[lane] + (offset << 8)) & 0x3FFFF
            spreads[cycle] = half_spread(model)

    _, trace = run_channel(channel, 2600, before_step=before_step)
    return spreads, trace


def test_alternating_lane_phases_decay():
    offsets = [9 if lane % 2 else -9 for lane in range(2 * HALF)]
    spreads, trace = perturbed_run(offsets)
    assert min(spreads[1500]) >= 16
    assert max(spreads[1599]) <= max(spreads[1499]) + 2
    assert max(spreads[1999]) <= 4
    errors, _ = trace.symbol_errors(1700, 2592)
    assert errors == [0, 0]


def test_noisy_lane_phases_decay():
    offsets = np.random.default_rng(52).integers(-25, 26, size=2 * HALF).tolist()
    spreads, trace = perturbed_run(offsets)
    assert min(spreads[1500]) >= 20
    assert max(spreads[1999]) <= 4
    errors, _ = trace.symbol_errors(1700, 2592)
    assert errors == [0, 0]


@pytest.mark.parametrize("pattern", ["outer_group", "inner_group", "single_lane"])
def test_lanes_ninety_degrees_apart_pulled_together(pattern):
    if pattern == "outer_group":
        offsets = [256 if lane % HALF < 4 else 0 for lane in range(2 * HALF)]
    elif pattern == "inner_group":
        offsets = [256 if 2 <= lane % HALF < 6 or lane == 9 else 0 for lane in range(2 * HALF)]
    else:
        offsets = [256 if lane in (3, 12) else 0 for lane in range(2 * HALF)]
    spreads, trace = perturbed_run(offsets)
    assert max(spreads[1500]) >= 256
    assert max(spreads[1999]) <= 4
    errors, _ = trace.symbol_errors(1800, 2592)
    assert errors == [0, 0]


def test_quadrant_offset_restores_turn_about_s1():
    channel = Channel(seed=61, rotation=carrier_rotation([0.6, 0.0, 0.8], twist=0.2))
    turn_cycle = 1800

    def before_step(model, cycle):
        if cycle == turn_cycle:
            channel.phase += math.pi / 2
        if cycle == 2400:
            model.schedule_write(model.cycle + 1, ADDRESS_QUADRANT, 0b0101)

    _, trace = run_channel(channel, 3000, chunk=100, before_step=before_step)
    errors_before, quadrants_before = trace.symbol_errors(1500, turn_cycle)
    errors_turned, quadrants_turned = trace.symbol_errors(turn_cycle + 100, 2390)
    errors_after, quadrants_after = trace.symbol_errors(2420, 2992)
    assert errors_before == [0, 0] and errors_turned == [0, 0] and errors_after == [0, 0]
    assert quadrants_turned == [(q + 1) % 4 for q in quadrants_before]
    assert quadrants_after == quadrants_before


# ----------------------------------------------------------------------------
# Gaps in rx_valid
# ----------------------------------------------------------------------------

def test_half_rate_and_long_gaps():
    rotation = random_rotation(np.random.default_rng(71))
    gaps = ((3000, 3600), (4200, 4260))

    def valid(cycle):
        if any(first <= cycle < last for first, last in gaps):
            return 0
        return 1 if cycle % 2 == 0 else 0

    held = {}

    def observe(model, cycle):
        return model.bus[0][1:4]

    def before_step(model, cycle):
        if cycle in (3040, 3590):
            held[cycle] = (model.reciprocal, model.power_mean, model.zero_mean, model.spread_mean)

    full_model, _ = run_channel(Channel(seed=72, rotation=rotation), 3000)
    model, trace = run_channel(Channel(seed=72, rotation=rotation), 5500, valid=valid,
                               before_step=before_step, sample_every=100, observe=observe)
    assert held[3040] == held[3590]
    reference = full_model.bus[0][1:4]
    for cycle, means in trace.samples:
        if cycle >= 2500:
            for value, expected in zip(means, reference):
                assert abs(value - expected) <= 0.03 * expected
    assert carrier_angle(model, rotation) < 0.5
    errors, _ = trace.symbol_errors(2500, 5492)
    assert errors == [0, 0]
    assert int(np.sum(trace.valid[2500:5492])) > 1000
