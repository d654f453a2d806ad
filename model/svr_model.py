# ============================================================================
# svr_model.py  Cycle-accurate reference model of moosomin_svr
# ============================================================================

import math

LANES = 16
HALF = LANES // 2

CONTROL_RESET = 0x7
CONTROL_DECISION = 0x8
GAINS_RESET = 0x3367
QUADRANT_RESET = 0x0

ADDRESS_ID = 0x0000
ADDRESS_CONTROL = 0x0001
ADDRESS_GAINS = 0x0002
ADDRESS_QUADRANT = 0x0003
ADDRESS_CAPTURE = 0x0004
ADDRESS_STATUS = 0x0005
ADDRESS_COEF = 0x0010
ADDRESS_RECIPROCAL = 0x0019
ADDRESS_MEANS = 0x001A
ADDRESS_HISTORY = 0x1000
ADDRESS_CAPTURE_DATA = 0x2000
ADDRESS_BRIDGE_STATUS = 0x8000

SETTLE_CYCLES = 1024
VALID_HOLD_CYCLES = 16
SUM_FLUSH_CYCLES = 32
FRAME_CYCLES = 64
HOLD_OFF_CYCLES = 64
HISTORY_PERIOD = 1024
CAPTURE_WORDS = 1024

# A START waits 2h + 4 edges for the selector to reach the lane's tile, h hops
# out, and for its first word to come back to C0.
CAPTURE_SETTLE_EXTRA = 4

IDENTITY_STATE = (1 << 22, 0, 0, 0, 1 << 22, 0, 0, 0, 1 << 22)
IDENTITY_BUS = (1024, 0, 0, 0, 1024, 0, 0, 0, 1024)


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------

def round_shift(x, k):
    """round(x / 2^k), half up, for k >= 0."""
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return low if x < low else high if x > high else x


def usat(x, n):
    high = (1 << n) - 1
    return 0 if x < 0 else high if x > high else x


def wrap(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def floor_log2(x):
    return x.bit_length() - 1 if x > 0 else 0


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def pack_word(s0, s1, s2, s3):
    return (s0 & 255) | (s1 & 255) << 8 | (s2 & 255) << 16 | (s3 & 255) << 24


def unpack_word(word):
    return (word & 255, signed8(word >> 8 & 255), signed8(word >> 16 & 255), signed8(word >> 24 & 255))


# ----------------------------------------------------------------------------
# Phase table and slicer constants
# ----------------------------------------------------------------------------

def _table_entry(value):
    return math.floor(value + 0.5)


COS_TABLE = tuple(_table_entry(256 * math.cos(2 * math.pi * i / 256)) for i in range(256))
SIN_TABLE = tuple(_table_entry(256 * math.sin(2 * math.pi * i / 256)) for i in range(256))

ERROR_WEIGHT = {2: 326, 10: 65, 18: 36}
AVERAGE_WEIGHT = (0, 256, 128, 85)


def slice_axis(z):
    """Return (level, Gray bits) of one axis."""
    if z < -128:
        return -3, 0b00
    if z < 0:
        return -1, 0b01
    if z < 128:
        return 1, 0b11
    return 3, 0b10


def decision_word(z_i, z_q):
    level_i, bits_i = slice_axis(z_i)
    level_q, bits_q = slice_axis(z_q)
    soft_i = sat(round_shift(z_i, 4), 6) & 63
    soft_q = sat(round_shift(z_q, 4), 6) & 63
    return bits_i | bits_q << 2 | soft_i << 4 | soft_q << 10, level_i, level_q


def phase_error(z_i, z_q, level_i, level_q):
    x = z_q * level_i - z_i * level_q
    weight = ERROR_WEIGHT[level_i * level_i + level_q * level_q]
    return sat(round_shift(x * weight, 8), 8)


# ----------------------------------------------------------------------------
# Controller arithmetic
# ----------------------------------------------------------------------------

def broadcast_means(power_mean, zero_mean):
    pm = usat(round_shift(power_mean, 12), 10)
    qm = usat(round_shift(2 * zero_mean - power_mean, 12), 10)
    return pm, qm


def steering_step(gradient, pm, qm, gain_code):
    sigma = 27 - floor_log2(pm) - floor_log2(qm) - gain_code
    if sigma >= 0:
        scaled = gradient << sigma
    else:
        scaled = round_shift(gradient, -sigma)
    return -sat(scaled, 17)


def orthonormal_correction(snapshot):
    error = [[0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(3):
            dot = sum(snapshot[3 * i + c] * snapshot[3 * j + c] for c in range(3))
            error[i][j] = sat((1 << 20 if i == j else 0) - dot, 16)
    correction = []
    for i in range(3):
        for c in range(3):
            total = sum(error[i][k] * snapshot[3 * k + c] for k in range(3))
            correction.append(round_shift(total, 9))
    return tuple(correction)


NEWTON_SEED = (30942, 27974, 25724, 23944, 22488, 21270, 20231, 19330, 18540, 17840, 17213, 16648)


def reciprocal_update(pm, qm):
    """Carrier reciprocal r from the frame's snapshot of Pm and Qm, or None when x = 0."""
    x = pm * qm
    if x == 0:
        return None
    k = floor_log2(x) // 2
    m = (x << 14) >> (2 * k)
    y = NEWTON_SEED[(m >> 12) - 4]
    for _ in range(2):
        t = round_shift(y * y, 15)
        v = 3 * (1 << 15) - round_shift(m * t, 14)
        y = usat(round_shift(y * v, 16), 16)
    return usat(round_shift(51811 * y, 15 + k), 12)


# ----------------------------------------------------------------------------
# Lane geometry
# ----------------------------------------------------------------------------

def lane_of_hop(half, hop, lanes=LANES):
    return lanes // 2 - 1 - hop if half == 0 else lanes // 2 + hop


def hop_of_lane(lane, lanes=LANES):
    return lanes // 2 - 1 - lane if lane < lanes // 2 else lane - lanes // 2


def lanes_by_hop(lanes):
    """Lanes of each half by hop count, innermost tile first."""
    return [[lane_of_hop(half, h, lanes) for h in range(lanes // 2)] for half in range(2)]


LANES_BY_HOP = lanes_by_hop(LANES)


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.gains = GAINS_RESET
        self.quadrant = QUADRANT_RESET
        self.capture_lane = 0
        self.capture_sync = 0

    @property
    def track_enable(self):
        return self.control & 1

    @property
    def phase_enable(self):
        return self.control >> 1 & 1

    @property
    def history_enable(self):
        return self.control >> 2 & 1

    @property
    def decision_enable(self):
        return self.control >> 3 & 1

    @property
    def tracker_gain(self):
        return self.gains & 0xF

    @property
    def averaging(self):
        return self.gains >> 4 & 0x7

    @property
    def phase_gain(self):
        return self.gains >> 8 & 0x7

    @property
    def flip_shift(self):
        return self.gains >> 12 & 0x3


class SvrModel:
    """State after each clk_core edge. step() applies one cycle's inputs and clocks one edge."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.half = lanes // 2
        self.lanes_by_hop = lanes_by_hop(lanes)
        self.cycle = 0
        self.sync_first = 0
        self.sync_second = 0
        self.core_reset = 1
        self.tile_reset = 1
        self.registers = RegisterFile()
        self.history_ram = [0] * 256
        self.capture_ram = [0] * CAPTURE_WORDS
        self.pending_writes = {}
        self._reset_core()
        self._reset_tiles()
        self._clear_data()

    # ------------------------------------------------------------------------
    # Reset state
    # ------------------------------------------------------------------------

    def _reset_core(self):
        self.since_reset = 0
        self.frame = 0
        self.history_count = 0
        self.broadcast_valid = 0
        self.broadcast_mark = 0
        self.decision_delay = [(0, 0)] * 7
        self.halves_sum = (0, 0, 0, 0, 0, 0)
        self.power_mean = 0
        self.zero_mean = 0
        self.spread_mean = 0
        self.steer = (0, 0)
        self.rotation_step = (0,) * 9
        self.state = IDENTITY_STATE
        self.hold_off = 0
        self.flip_count = 0
        self.snapshot = IDENTITY_BUS
        self.snapshot_means = (0, 0)
        self.reciprocal = 256
        self.history_pointer = 0
        self.capture_busy = 0
        self.capture_done = 0
        self.capture_count = 0
        self.capture_synced = 0
        self.capture_settle = 0
        self.registers.reset()
        self.bus = [self._reset_bus(half) for half in range(2)]

    def _reset_bus(self, half):
        return (IDENTITY_BUS, 256, 0, 0, self.registers.phase_gain, self.registers.phase_enable,
                self.registers.quadrant >> (2 * half) & 3, 0, 0)

    def _reset_tiles(self):
        self.theta = [0] * self.lanes

    def _clear_data(self):
        zero_bus = self._reset_bus(0)
        self.stage0 = [(0, 0, 0, 0, 0)] * self.lanes
        self.stage1 = [(0, 0, 0, 0, 0, 0, 0)] * self.lanes
        self.coef = [zero_bus] * self.lanes
        self.stage2 = [(0, 0, 0, 0, 0)] * self.lanes
        self.stage3 = [(0, 0, 0, 0, 0)] * self.lanes
        self.stage4 = [(0, 0, 0, (0, 0, 0, 0, 0, 0))] * self.lanes
        self.stage5 = [(0, 0, 0)] * self.lanes
        self.sum_out = [(0, 0, 0, 0, 0, 0, 0, 0, 0)] * self.lanes
        self.stage6 = [(0, 0, 0, 0)] * self.lanes
        self.stage7 = [(0, 0, 0, 1, 1, 0, 0)] * self.lanes
        self.stage8 = [(0, 0)] * self.lanes
        self.inputs_sum = [(0, 0, 0, 0, 0, 0, 0, 0, 0)] * 2

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    @property
    def dec_valid(self):
        return self.decision_delay[-1][0]

    @property
    def dec_mark(self):
        return self.decision_delay[-1][1]

    @property
    def dec_data(self):
        return [entry[0] for entry in self.stage7]

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def schedule_write(self, edge, address, data):
        """Apply a register write at clk_core edge `edge` (the edge that starts cycle `edge`)."""
        self.pending_writes.setdefault(edge, []).append((address, data))

    def read_register(self, address):
        registers = self.registers
        if address == ADDRESS_ID:
            return 0x5356_0000 | self.lanes
        if address == ADDRESS_CONTROL:
            return registers.control
        if address == ADDRESS_GAINS:
            return registers.gains
        if address == ADDRESS_QUADRANT:
            return registers.quadrant
        if address == ADDRESS_CAPTURE:
            return (registers.capture_lane | registers.capture_sync << 4
                    | self.capture_busy << 16 | self.capture_done << 17)
        if address == ADDRESS_STATUS:
            settled = 1 if self.since_reset == SETTLE_CYCLES else 0
            return settled | (self.flip_count & 255) << 8 | (self.history_pointer & 255) << 16
        if ADDRESS_COEF <= address < ADDRESS_COEF + 9:
            return self.bus[0][0][address - ADDRESS_COEF] & 0xFFFF_FFFF
        if address == ADDRESS_RECIPROCAL:
            return self.bus[0][1]
        if address == ADDRESS_MEANS:
            return self.bus[0][2] | self.bus[0][3] << 16
        if ADDRESS_HISTORY <= address < ADDRESS_HISTORY + 0x400:
            entry = self.history_ram[(address >> 2) & 255]
            return entry >> (32 * (address & 3)) & 0xFFFF_FFFF
        if ADDRESS_CAPTURE_DATA <= address < ADDRESS_CAPTURE_DATA + 0x400:
            return self.capture_ram[address & 0x3FF]
        if address == ADDRESS_BRIDGE_STATUS:
            return 1 if self.core_reset else 0
        return 0

    def _write_register(self, address, data):
        registers = self.registers
        if address == ADDRESS_CONTROL:
            registers.control = data & 0xF
        elif address == ADDRESS_GAINS:
            registers.gains = data & 0x377F
        elif address == ADDRESS_QUADRANT:
            registers.quadrant = data & 0xF
        elif address == ADDRESS_CAPTURE and not self.capture_busy:
            registers.capture_lane = data & 0xF
            registers.capture_sync = data >> 4 & 1
            # A START of a lane that the block lacks starts nothing.
            if data >> 8 & 1 and registers.capture_lane < self.lanes:
                self.capture_busy = 1
                self.capture_done = 0
                self.capture_count = 0
                self.capture_synced = 0 if registers.capture_sync else 1
                self.capture_settle = 2 * hop_of_lane(registers.capture_lane, self.lanes) + CAPTURE_SETTLE_EXTRA

    # ------------------------------------------------------------------------
    # One clk_core edge
    # ------------------------------------------------------------------------

    def step(self, reset_n, rx_valid, rx_mark, words):
        """Apply the inputs of cycle c and clock edge c + 1."""
        self.cycle += 1
        core_reset = self.core_reset
        tile_reset = self.tile_reset

        # reset synchronizer, top and tile reset registers
        sync_output = self.sync_second if reset_n else 0
        if reset_n:
            self.sync_second = self.sync_first
            self.sync_first = 1
        else:
            self.sync_first = 0
            self.sync_second = 0
        next_core_reset = 0 if sync_output else 1

        # tiles (values below are computed from the state before the edge)
        next_tiles = self._step_tiles(words, tile_reset)

        # controller, centre and engines
        self._step_controller(rx_valid, rx_mark, core_reset)

        (self.stage0, self.stage1, self.coef, self.stage2, self.stage3, self.stage4,
         self.stage5, self.sum_out, self.stage6, self.stage7, self.stage8, self.theta) = next_tiles

        self.tile_reset = core_reset
        self.core_reset = next_core_reset
        return self.dec_valid, self.dec_mark, self.dec_data

    # ------------------------------------------------------------------------
    # Lane tiles
    # ------------------------------------------------------------------------

    def _step_tiles(self, words, tile_reset):
        stage0, stage1, coef = self.stage0, self.stage1, self.coef
        stage2, stage3, stage4 = self.stage2, self.stage3, self.stage4
        stage5, sum_out, stage6 = self.stage5, self.sum_out, self.stage6
        stage7, stage8, theta = self.stage7, self.stage8, self.theta
        word_valid = self.broadcast_valid
        word_mark = self.broadcast_mark
        keep = 0 if tile_reset else 1
        cos_table, sin_table = COS_TABLE, SIN_TABLE
        lanes, half_lanes, by_hop = self.lanes, self.half, self.lanes_by_hop

        next0 = [None] * lanes
        next1 = [None] * lanes
        next_coef = [None] * lanes
        next2 = [None] * lanes
        next3 = [None] * lanes
        next4 = [None] * lanes
        next5 = [None] * lanes
        next_sum = [None] * lanes
        next6 = [None] * lanes
        next7 = [None] * lanes
        next8 = [None] * lanes
        next_theta = [0] * lanes

        for half in range(2):
            order = by_hop[half]
            for hop in range(half_lanes):
                lane = order[hop]
                bus = coef[lane]
                (m, r, pm, qm, gain, phase_enable, quadrant, select_hop, select) = bus

                # L0 sample register
                word = words[lane]
                s0 = word & 255
                s1 = (word >> 8 & 255) - (256 if word & 0x8000 else 0)
                s2 = (word >> 16 & 255) - (256 if word & 0x80_0000 else 0)
                s3 = (word >> 24 & 255) - (256 if word & 0x8000_0000 else 0)
                next0[lane] = (word, s0, s1, s2, s3)

                # L1 alignment and coefficient registers
                word0, a0, a1, a2, a3 = stage0[lane]
                next1[lane] = (word0, a0, a1, a2, a3, word_valid & keep, word_mark & keep)
                if hop == 0:
                    next_coef[lane] = self.bus[half]
                else:
                    inner = coef[order[hop - 1]]
                    next_coef[lane] = inner[:7] + ((inner[7] - 1) & 15, inner[8] if inner[7] else 0)

                # L2 rotation products, rounded to u here since L3 only rounds
                word1, b0, b1, b2, b3, valid1, mark1 = stage1[lane]
                u1 = (m[0] * b1 + m[1] * b2 + m[2] * b3 + 256) >> 9
                u2 = (m[3] * b1 + m[4] * b2 + m[5] * b3 + 256) >> 9
                u3 = (m[6] * b1 + m[7] * b2 + m[8] * b3 + 256) >> 9
                u1 = -512 if u1 < -512 else 511 if u1 > 511 else u1
                u2 = -512 if u2 < -512 else 511 if u2 > 511 else u2
                u3 = -512 if u3 < -512 else 511 if u3 > 511 else u3
                next2[lane] = (u1, u2, u3, b0, valid1 & keep)

                # L3 row sums
                next3[lane] = stage2[lane][:4] + (stage2[lane][4] & keep,)

                # L4 field products and share
                v1, v2, v3, c0, valid3 = stage3[lane]
                if valid3:
                    power = 2 * c0 + v1
                    delta_p = power - pm
                    delta_q = 2 * c0 - v1 - qm
                    g2 = (delta_p * v2 + 128) >> 8
                    g3 = (delta_p * v3 + 128) >> 8
                    spread = abs(delta_p) - abs(delta_q)
                    g2 = -2048 if g2 < -2048 else 2047 if g2 > 2047 else g2
                    g3 = -2048 if g3 < -2048 else 2047 if g3 > 2047 else g3
                    spread = -2048 if spread < -2048 else 2047 if spread > 2047 else spread
                    share = (1, c0, power, g2, g3, spread)
                else:
                    share = (0, 0, 0, 0, 0, 0)
                next4[lane] = (v2 * r, -(v3 * r), valid3 & keep, share)

                # L5 field rounding and partial sums
                product_i, product_q, valid4, share4 = stage4[lane]
                field_i = (product_i + 128) >> 8
                field_q = (product_q + 128) >> 8
                field_i = -512 if field_i < -512 else 511 if field_i > 511 else field_i
                field_q = -512 if field_q < -512 else 511 if field_q > 511 else field_q
                next5[lane] = (field_i, field_q, valid4 & keep)
                if hop == half_lanes - 1:
                    incoming = (0, 0, 0, 0, 0, 0, 0, 0, 0)
                else:
                    incoming = sum_out[order[hop + 1]]
                n_in, s0_in, p_in, g2_in, g3_in, d_in = incoming[:6]
                n_sum = (n_in + share4[0]) & 15
                s0_sum = (s0_in + share4[1]) & 0xFFFF
                p_sum = wrap(p_in + share4[2], 16)
                g2_sum = wrap(g2_in + share4[3], 16)
                g3_sum = wrap(g3_in + share4[4], 16)
                d_sum = wrap(d_in + share4[5], 16)
                if select and select_hop == 0:
                    capture = (word1, valid1, mark1)
                else:
                    capture = incoming[6:]
                next_sum[lane] = (n_sum, s0_sum, p_sum, g2_sum, g3_sum, d_sum) + capture

                # L6 phase rotation products, rounded to z here since L7 only rounds
                field_i5, field_q5, valid5 = stage5[lane]
                angle = theta[lane] >> 8
                index = (((angle + 256 * quadrant) & 1023) + 2) >> 2 & 255
                c = cos_table[index]
                s = sin_table[index]
                z_i = (field_i5 * c + field_q5 * s + 128) >> 8
                z_q = (field_q5 * c - field_i5 * s + 128) >> 8
                z_i = -512 if z_i < -512 else 511 if z_i > 511 else z_i
                z_q = -512 if z_q < -512 else 511 if z_q > 511 else z_q
                next6[lane] = (z_i, z_q, angle, valid5 & keep)

                # L7 slicer and decision register
                z_i6, z_q6, angle6, valid6 = stage6[lane]
                decision, level_i, level_q = decision_word(z_i6, z_q6)
                next7[lane] = (decision, z_i6, z_q6, level_i, level_q, angle6, valid6 & keep)

                # L8 phase term
                _, z_i7, z_q7, level_i7, level_q7, angle7, valid7 = stage7[lane]
                error = phase_error(z_i7, z_q7, level_i7, level_q7)
                next8[lane] = ((angle7 + error) & 1023, valid7 & keep)

                # L9 theta update from own and neighbour terms
                if not keep:
                    next_theta[lane] = 0
                    continue
                current = theta[lane]
                own_phase, own_valid = stage8[lane]
                if not (own_valid and phase_enable):
                    next_theta[lane] = current
                    continue
                angle_now = current >> 8
                inner_lane = order[hop - 1] if hop else None
                terms = [own_phase]
                reference = own_phase
                if inner_lane is not None and stage8[inner_lane][1]:
                    reference = stage8[inner_lane][0]
                    terms.append(reference)
                if hop < half_lanes - 1 and stage8[order[hop + 1]][1]:
                    terms.append(stage8[order[hop + 1]][0])
                total = 0
                for phase in terms:
                    aligned = reference + wrap(phase - reference, 8)
                    total += wrap(aligned - angle_now, 10)
                count = len(terms)
                step = round_shift(total * AVERAGE_WEIGHT[count], 8)
                next_theta[lane] = (current + step * (1 << (7 - gain))) & 0x3FFFF

        return (next0, next1, next_coef, next2, next3, next4, next5, next_sum,
                next6, next7, next8, next_theta)

    # ------------------------------------------------------------------------
    # Controller, centre registers and engines
    # ------------------------------------------------------------------------

    def _step_controller(self, rx_valid, rx_mark, core_reset):
        registers = self.registers
        since_reset = self.since_reset
        frame = self.frame

        # register writes land on this edge
        writes = self.pending_writes.pop(self.cycle, ())

        if core_reset:
            # The engine still takes a word at the first edge of R, and writes
            # it only if it completes a pair.
            if self.capture_busy and not self.capture_settle and self.capture_count % 2:
                word, valid, _ = self.inputs_sum[0 if registers.capture_lane < self.half else 1][6:]
                if valid:
                    self.capture_ram[self.capture_count] = word
            self._reset_core()
            self.inputs_sum = [self.sum_out[self.lanes_by_hop[half][0]] for half in range(2)]
            return

        pm, qm = broadcast_means(self.power_mean, self.zero_mean)

        # broadcast valid and decision markers, the last pair gated by DEC_EN
        taken = since_reset >= VALID_HOLD_CYCLES
        broadcast = (rx_valid & taken, rx_mark & taken)
        last_valid, last_mark = self.decision_delay[-2]
        enable = registers.decision_enable
        self.decision_delay = ([(self.broadcast_valid, self.broadcast_mark)] + self.decision_delay[:-2]
                               + [(last_valid & enable, last_mark & enable)])

        # C0 inputs, C1 halves
        west, east = self.inputs_sum
        if since_reset < SUM_FLUSH_CYCLES:
            halves = (0, 0, 0, 0, 0, 0)
        else:
            halves = tuple(west[i] + east[i] for i in range(6))
        capture_input = self.inputs_sum[0 if registers.capture_lane < self.half else 1]
        self.inputs_sum = [self.sum_out[self.lanes_by_hop[half][0]] for half in range(2)]

        # C4 flip decision and steering enable
        steer_enable = registers.track_enable and since_reset == SETTLE_CYCLES and self.hold_off == 0
        flip = steer_enable and (self.spread_mean << registers.flip_shift) > (pm << 12)

        # C2 leaky means and steering steps
        count, s0_sum, p_sum, g2_sum, g3_sum, d_sum = self.halves_sum
        if flip:
            next_power = min(max(2 * self.zero_mean - self.power_mean, 0), (1 << 22) - 1)
            next_zero = self.zero_mean
            next_spread = sat(-self.spread_mean, 24)
        elif self.hold_off:
            next_power, next_zero, next_spread = self.power_mean, self.zero_mean, self.spread_mean
        else:
            shift = 4 + registers.averaging
            next_power = self.power_mean + round_shift((p_sum << 12) - count * self.power_mean, shift)
            next_zero = self.zero_mean + round_shift((2 * s0_sum << 12) - count * self.zero_mean, shift)
            next_spread = self.spread_mean + round_shift((d_sum << 12) - count * self.spread_mean, shift)
            next_power = min(max(next_power, 0), (1 << 22) - 1)
            next_zero = min(max(next_zero, 0), (1 << 22) - 1)
            next_spread = sat(next_spread, 24)
        next_steer = (steering_step(g2_sum, pm, qm, registers.tracker_gain),
                      steering_step(g3_sum, pm, qm, registers.tracker_gain))

        # C3 steering products with the bus coefficients
        m = self.bus[0][0]
        phi2, phi3 = self.steer
        next_rotation = tuple(phi2 * m[3 + c] + phi3 * m[6 + c] for c in range(3)) \
            + tuple(-phi2 * m[c] for c in range(3)) + tuple(-phi3 * m[c] for c in range(3))

        # C4 tracker state
        state = self.state
        if flip:
            next_state = tuple(sat(-state[i], 24) if i < 3 or i >= 6 else state[i] for i in range(9))
            next_hold_off = HOLD_OFF_CYCLES
            self.flip_count = (self.flip_count + 1) & 255
        else:
            update = [0] * 9
            if steer_enable:
                update = [round_shift(step, 10) for step in self.rotation_step]
            if frame == FRAME_CYCLES - 1:
                correction = orthonormal_correction(self.snapshot)
                update = [update[i] + correction[i] for i in range(9)]
            next_state = tuple(sat(state[i] + update[i], 24) for i in range(9))
            next_hold_off = self.hold_off - 1 if self.hold_off else 0

        # frame snapshot and reciprocal
        if frame == 0:
            self.snapshot = self.bus[0][0]
            self.snapshot_means = (self.bus[0][2], self.bus[0][3])
        next_reciprocal = self.reciprocal
        if frame == FRAME_CYCLES - 1:
            result = reciprocal_update(*self.snapshot_means)
            if result is not None:
                next_reciprocal = result

        # history engine, sampled from the bus before this edge
        if self.history_count == HISTORY_PERIOD - 1 and registers.history_enable:
            entry = self.history_pointer
            stamp = entry >> 8 & 255
            packed = 0
            for i in range(9):
                packed |= (self.bus[0][0][i] & 0xFFF) << (12 * i)
            packed |= self.bus[0][1] << 108 | stamp << 120
            self.history_ram[entry & 255] = packed
            self.history_pointer = (entry + 1) & 0xFFFF

        # capture engine on C0's capture field, once the new selector's words arrive
        if self.capture_busy and self.capture_settle:
            self.capture_settle -= 1
        elif self.capture_busy:
            word, valid, mark = capture_input[6:]
            if valid and (self.capture_synced or mark):
                self.capture_synced = 1
                self.capture_ram[self.capture_count] = word
                self.capture_count += 1
                if self.capture_count == CAPTURE_WORDS:
                    self.capture_busy = 0
                    self.capture_done = 1

        # C5 coefficient output register
        next_m = tuple(sat(round_shift(value, 12), 12) for value in state)
        lane = registers.capture_lane
        select = (self.capture_busy if lane < self.half else 0, self.capture_busy if lane >= self.half else 0)
        hop = hop_of_lane(lane, self.lanes) & 15
        next_bus = [(next_m, self.reciprocal, pm, qm, registers.phase_gain, registers.phase_enable,
                     registers.quadrant >> (2 * half) & 3, hop if select[half] else 0, select[half])
                    for half in range(2)]

        # register writes
        for address, data in writes:
            self._write_register(address, data)

        # commit
        self.broadcast_valid, self.broadcast_mark = broadcast
        self.halves_sum = halves
        self.power_mean, self.zero_mean, self.spread_mean = next_power, next_zero, next_spread
        self.steer = next_steer
        self.rotation_step = next_rotation
        self.state = next_state
        self.hold_off = next_hold_off
        self.reciprocal = next_reciprocal
        self.bus = next_bus
        self.since_reset = min(since_reset + 1, SETTLE_CYCLES)
        self.frame = (frame + 1) % FRAME_CYCLES
        self.history_count = (self.history_count + 1) % HISTORY_PERIOD
