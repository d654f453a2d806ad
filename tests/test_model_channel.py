# ============================================================================
# test_model_channel.py  Channel scaling, quantization and packing
# ============================================================================

import numpy as np

from model.channel import Channel, pack_words, powers_for_cspr, quantize, random_rotation
from model.svr_model import LANES, unpack_word


def test_quantization_rounds_half_up_and_saturates():
    stokes = np.array([[0.5, -0.5, -1.5, 126.5], [300.0, -200.0, 127.49, -128.5], [-3.0, 1.5, 0.49, -0.51]])
    assert quantize(stokes).tolist() == [[1, 0, -1, 127], [255, -128, 127, -128], [0, 2, 0, -1]]


def test_word_packing_matches_port_layout():
    quantized = np.array([[[200, -1, 127, -128]] * LANES])
    word = pack_words(quantized)[0][0]
    assert word == 0x807F_FFC8
    assert unpack_word(word) == (200, -1, 127, -128)


def test_default_scaling_uses_the_range_without_clipping():
    assert np.allclose(powers_for_cspr(10.0), (100.0, 10.0))
    channel = Channel(seed=3, rotation=random_rotation(np.random.default_rng(4)))
    _, _, stokes = channel.generate(2000)
    quantized = quantize(stokes)
    assert 105 <= quantized[..., 0].mean() <= 115
    assert quantized[..., 0].max() <= 127
    assert np.abs(quantized[..., 1:]).max() < 127
    vector_norm = np.linalg.norm(stokes[..., 1:], axis=-1)
    assert np.allclose(vector_norm, stokes[..., 0], rtol=1e-9)


def test_carrier_and_signal_powers():
    carrier_power, signal_power = powers_for_cspr(-1.94)
    assert abs(carrier_power / signal_power - 0.64) < 0.01
    channel = Channel(seed=5, carrier_power=carrier_power, signal_power=signal_power, noise=0.0)
    levels_i, levels_q, stokes = channel.generate(4000)
    s0, s1 = stokes[..., 0], stokes[..., 1]
    assert abs(np.mean((s0 + s1) / 2) - carrier_power) < 1e-9
    assert abs(np.mean((s0 - s1) / 2) - signal_power) < 0.02 * signal_power
    field = (stokes[..., 2] - 1j * stokes[..., 3]) / (2 * np.sqrt(carrier_power))
    assert np.allclose(field, np.sqrt(signal_power / 10) * (levels_i + 1j * levels_q))
