# ============================================================================
# channel.py  16QAM self-coherent transmitter and fibre channel
# ============================================================================

import numpy as np

from .svr_model import LANES

LEVELS = np.array([-3, -1, 1, 3])
GRAY_BITS = {-3: 0b00, -1: 0b01, 1: 0b11, 3: 0b10}


# ----------------------------------------------------------------------------
# Rotations of (S1, S2, S3)
# ----------------------------------------------------------------------------

def axis_rotation(axis, angle):
    axis = np.asarray(axis, dtype=float)
    axis = axis / np.linalg.norm(axis)
    x, y, z = axis
    cross = np.array([[0, -z, y], [z, 0, -x], [-y, x, 0]])
    return np.eye(3) + np.sin(angle) * cross + (1 - np.cos(angle)) * cross @ cross


def random_rotation(generator):
    quaternion = generator.normal(size=4)
    w, x, y, z = quaternion / np.linalg.norm(quaternion)
    return np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ])


def carrier_rotation(direction, twist=0.0):
    """Rotation that takes +S1 to `direction`, after a turn of `twist` about S1."""
    target = np.asarray(direction, dtype=float)
    target = target / np.linalg.norm(target)
    first = np.array([1.0, 0.0, 0.0])
    base = axis_rotation(first, twist)
    axis = np.cross(first, target)
    if np.linalg.norm(axis) < 1e-12:
        if target[0] > 0:
            return base
        return axis_rotation([0.0, 0.6, 0.8], np.pi) @ base
    angle = np.arccos(np.clip(first @ target, -1.0, 1.0))
    return axis_rotation(axis, angle) @ base


# ----------------------------------------------------------------------------
# Transmitter and channel
# ----------------------------------------------------------------------------

def powers_for_cspr(cspr_db, peak_s0=118.0):
    """Carrier and signal power whose largest noiseless S0 (outer 16QAM corner) is peak_s0.

    S0 equals |(S1, S2, S3)| for a polarized signal, so a peak under 128 keeps S1 to S3
    unclipped for every rotation.
    """
    ratio = 10.0 ** (cspr_db / 10.0)
    signal_power = peak_s0 / (ratio + 1.8)
    return ratio * signal_power, signal_power


class Channel:
    """Carrier of power A^2 on Ex, 16QAM of mean power signal_power on Ey, Stokes in LSB."""

    def __init__(self, seed, carrier_power=100.0, signal_power=10.0, rotation=None,
                 drift_axis=None, drift_rate=0.0, phase=0.0, phase_rate=0.0, noise=0.05):
        self.generator = np.random.default_rng(seed)
        self.carrier = np.sqrt(carrier_power)
        self.unit = np.sqrt(signal_power / 10.0)
        self.rotation = np.eye(3) if rotation is None else np.asarray(rotation, dtype=float)
        self.drift_axis = drift_axis
        self.drift_rate = drift_rate
        self.phase = phase
        self.phase_rate = phase_rate
        self.noise = noise

    def rotation_at(self, cycle):
        """Fibre rotation in a given cycle (drift in rad per cycle)."""
        if self.drift_axis is None or self.drift_rate == 0.0:
            return self.rotation
        return axis_rotation(self.drift_axis, self.drift_rate * cycle) @ self.rotation

    def generate(self, cycles, start_cycle=0):
        """Return (levels_i, levels_q, stokes) for `cycles` words of LANES symbols."""
        generator = self.generator
        levels_i = LEVELS[generator.integers(0, 4, size=(cycles, LANES))]
        levels_q = LEVELS[generator.integers(0, 4, size=(cycles, LANES))]
        symbol_index = (np.arange(cycles)[:, None] + start_cycle) * LANES + np.arange(LANES)[None, :]
        angle = self.phase + self.phase_rate * symbol_index / LANES
        signal = self.unit * (levels_i + 1j * levels_q) * np.exp(1j * angle)
        shape = (cycles, LANES)
        field_x = self.carrier + self.noise * (generator.normal(size=shape) + 1j * generator.normal(size=shape))
        field_y = signal + self.noise * (generator.normal(size=shape) + 1j * generator.normal(size=shape))
        s0 = np.abs(field_x) ** 2 + np.abs(field_y) ** 2
        cross = field_x * np.conj(field_y)
        vector = np.stack([np.abs(field_x) ** 2 - np.abs(field_y) ** 2, 2 * cross.real, 2 * cross.imag], axis=-1)
        if self.drift_axis is None or self.drift_rate == 0.0:
            vector = vector @ self.rotation.T
        else:
            for c in range(cycles):
                vector[c] = vector[c] @ self.rotation_at(start_cycle + c).T
        stokes = np.concatenate([s0[..., None], vector], axis=-1)
        return levels_i, levels_q, stokes


# ----------------------------------------------------------------------------
# Quantization and packing
# ----------------------------------------------------------------------------

def quantize(stokes):
    """S0 unsigned 8-bit, S1 to S3 signed 8-bit, round half up with saturation."""
    rounded = np.floor(stokes + 0.5).astype(np.int64)
    s0 = np.clip(rounded[..., 0], 0, 255)
    vector = np.clip(rounded[..., 1:], -128, 127)
    return np.concatenate([s0[..., None], vector], axis=-1)


def pack_words(quantized):
    """One 32-bit word per lane, S0 in bits 7:0 up to S3 in bits 31:24."""
    q = quantized.astype(np.int64) & 255
    return (q[..., 0] | q[..., 1] << 8 | q[..., 2] << 16 | q[..., 3] << 24).tolist()


def gray_decision(levels_i, levels_q):
    """Hard bits 3:0 of the decision for given levels."""
    return GRAY_BITS[int(levels_i)] | GRAY_BITS[int(levels_q)] << 2
