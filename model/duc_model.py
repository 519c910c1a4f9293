#!/usr/bin/env python3
# Apurimac-DUC reference model

import argparse
import sys

import numpy as np

MASK32 = 0xFFFFFFFF

# filter and rotator constants
HALFBAND1 = (6, 15, (-11, 159, -689, 2062, -5440, 20303))
HALFBAND2 = (3, 10, (27, -136, 621))
HALFBAND3 = (2, 4, (-1, 9))
CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81,
                 41, 20, 10, 5)
CORDIC_SCALE = 19898

# GMSK synthesis constants
PHASE_STEP = 325
PHASE_WRAP = 36864
PHASE_PER_ENTRY = 144
RAMP_LENGTH = 512
UNITY_GAIN = 0x8000

# register map
DUC_ID_BASE = 0xD0C10000
REG_DUC_ID = 0x0000
REG_FRAME_TIMER = 0x0001
REG_FH_ABSENT_DROPS = 0x0003
LANE_REG_BASE = 0x0010
LANE_CTRL = 0x0
LANE_SWITCH = 0x1
STREAM_FREQ = 0x2
UNDERFLOWS = 0x6
DROPPED_WORDS = 0x7
LATE_DESCRIPTORS = 0x8
LANE_STATUS = 0x9
TABLE_BASE = 0x1000
TABLE_LANE_STRIDE = 0x400
ALL_LANES_BASE = 0x2C00
SECOND_OFFSET = 0x200
HOP_OFFSET = 0x300
RISE_BASE = 0x3000
FALL_BASE = 0x3100

# fronthaul tag kinds
KIND_SAMPLES = 0
KIND_LOW = 1
KIND_HIGH = 2
KIND_RESERVED = 3


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat_array(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def halfband(x, spec, out_bits):
    """Interpolate x by two, zero history before x[0]."""
    half, shift, taps = spec
    coeffs = list(taps) + list(reversed(taps))
    x = np.asarray(x, dtype=np.int64)
    count = len(x)
    padded = np.concatenate([np.zeros(2 * half, np.int64), x])
    acc = np.zeros(count, np.int64)
    for t, c in enumerate(coeffs):
        acc += c * padded[2 * half - t:2 * half - t + count]
    out = np.empty(2 * count, np.int64)
    out[0::2] = sat_array(padded[half:half + count], out_bits)
    out[1::2] = sat_array((acc + (1 << (shift - 1))) >> shift, out_bits)
    return out


def nco_rotate(i, q, phase):
    """CORDIC rotation of (i, q) by the 32-bit phase, 18-bit result."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    phase = np.asarray(phase, dtype=np.int64) & MASK32
    quadrant = (phase >> 30) & 3
    x = np.choose(quadrant, [i, -q, -i, q])
    y = np.choose(quadrant, [q, i, -q, -i])
    z = (phase >> 14) & 0xFFFF
    for step, angle in enumerate(CORDIC_ANGLES):
        dx = y >> step
        dy = x >> step
        up = z >= 0
        x = np.where(up, x - dx, x + dx)
        y = np.where(up, y + dy, y - dy)
        z = np.where(up, z - angle, z + angle)
    assert np.all(np.abs(x) < (1 << 19)) and np.all(np.abs(y) < (1 << 19))
    out_i = sat_array((x * CORDIC_SCALE + 0x4000) >> 15, 18)
    out_q = sat_array((y * CORDIC_SCALE + 0x4000) >> 15, 18)
    return out_i, out_q


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def ofdm_word_stream(seed, shift, zero_from=None, zero_to=None):
    """Yield the 128-bit sample words of a synthetic OFDM stream."""
    state = seed & MASK32 or 1
    index = 0
    while True:
        word = 0
        for s in range(4):
            state = xorshift32(state)
            i = signed(state >> 16, 16) >> shift
            q = signed(state, 16) >> shift
            word |= pack_iq(i, q) << (32 * s)
        if zero_from is not None and zero_from <= index < zero_to:
            word = 0
        yield word
        index += 1


def descriptor(bits, bit_count, hop, power, start, start_phase):
    return (bits & ((1 << 160) - 1)) | (bit_count << 160) | (hop << 168) \
        | (power << 176) | ((start & MASK32) << 192) | (start_phase << 224)


def decode_descriptor(value):
    return {
        "bits": value & ((1 << 160) - 1),
        "bit_count": (value >> 160) & 0xFF,
        "hop": (value >> 168) & 0x3F,
        "power": (value >> 176) & 0xFFFF,
        "start": (value >> 192) & MASK32,
        "start_phase": (value >> 224) & 0xFFFF,
    }


def gmsk_quadrants(bits, count):
    q0 = []
    q1 = []
    previous_bit = 1
    for k in range(count):
        bit = (bits >> k) & 1
        d = 3 if bit ^ previous_bit else 1
        previous_bit = bit
        last = q0[k - 1] if k >= 1 else 0
        before = q0[k - 2] if k >= 2 else 0
        q0.append((last + d) % 4)
        q1.append((before + d) % 4)
    return q0, q1


def rotate_quadrant(quadrant, c):
    return ((c, 0), (0, c), (-c, 0), (0, -c))[quadrant]


def ramp_entry(table, index):
    return (table[index >> 1] >> (16 * (index & 1))) & 0xFFFF


def gmsk_burst(fields, main, second, rise, fall):
    """Samples (I, Q) of one burst after the ramp and the power gain."""
    count = fields["bit_count"]
    q0, q1 = gmsk_quadrants(fields["bits"], count)
    acc = fields["start_phase"]
    symbol = 0
    fall_start = None
    samples = []
    r = 0
    while True:
        if fall_start is None and symbol == count:
            fall_start = r
        if fall_start is not None and r - fall_start >= RAMP_LENGTH:
            break

        # pulse sum
        p = acc // PHASE_PER_ENTRY
        i_sum = 0
        q_sum = 0
        for s in range(4):
            j = symbol - s
            if 0 <= j < count:
                c = signed(main[p] >> (16 * s), 16)
                di, dq = rotate_quadrant(q0[j], c)
                i_sum += di
                q_sum += dq
        for s in range(2):
            j = symbol - s
            if 0 <= j < count:
                c = signed(second[p] >> (16 * s), 16)
                di, dq = rotate_quadrant(q1[j], c)
                i_sum += di
                q_sum += dq
        i_sum = sat(i_sum, 16)
        q_sum = sat(q_sum, 16)

        # ramp and power
        if fall_start is not None:
            gain = ramp_entry(fall, r - fall_start)
        elif r < RAMP_LENGTH:
            gain = ramp_entry(rise, r)
        else:
            gain = UNITY_GAIN
        power = fields["power"]
        out = []
        for x in (i_sum, q_sum):
            y1 = sat((x * gain + 0x4000) >> 15, 16)
            out.append(sat((y1 * power + 0x4000) >> 15, 16))
        samples.append(tuple(out))

        acc += PHASE_STEP
        if acc >= PHASE_WRAP:
            acc -= PHASE_WRAP
            symbol += 1
        r += 1
    return samples


def crc16(word, bits=128):
    """CRC-16/CCITT (0x1021, start 0xFFFF) of a word, most significant bit first."""
    crc = 0xFFFF
    for b in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (word >> b)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


class Tables:
    """Table contents, kept across core resets."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.main = [[0] * 256 for _ in range(lanes)]
        self.second = [[0] * 256 for _ in range(lanes)]
        self.hop = [[0] * 256 for _ in range(lanes)]
        self.rise = [0] * 256
        self.fall = [0] * 256
        self.held_low = 0

    def lane_write(self, lane, offset, value):
        if offset < SECOND_OFFSET:
            entry = offset >> 1
            if offset & 1:
                self.main[lane][entry] = (value << 32) | self.held_low
        elif offset < HOP_OFFSET:
            self.second[lane][offset - SECOND_OFFSET] = value
        else:
            self.hop[lane][offset - HOP_OFFSET] = value

    def lane_read(self, lane, offset):
        if offset < SECOND_OFFSET:
            return (self.main[lane][offset >> 1] >> (32 * (offset & 1))) & MASK32
        if offset < HOP_OFFSET:
            return self.second[lane][offset - SECOND_OFFSET]
        return self.hop[lane][offset - HOP_OFFSET]

    def write(self, address, value):
        """Apply a ring write; returns False for an address with no table."""
        value &= MASK32
        if TABLE_BASE <= address < TABLE_BASE + TABLE_LANE_STRIDE * self.lanes:
            offset = (address - TABLE_BASE) % TABLE_LANE_STRIDE
            lane = (address - TABLE_BASE) // TABLE_LANE_STRIDE
            if offset < SECOND_OFFSET and not offset & 1:
                self.held_low = value
            else:
                self.lane_write(lane, offset, value)
            return True
        if ALL_LANES_BASE <= address < ALL_LANES_BASE + TABLE_LANE_STRIDE:
            offset = address - ALL_LANES_BASE
            if offset < SECOND_OFFSET and not offset & 1:
                self.held_low = value
            else:
                for lane in range(self.lanes):
                    self.lane_write(lane, offset, value)
            return True
        if RISE_BASE <= address < RISE_BASE + 256:
            self.rise[address - RISE_BASE] = value
            return True
        if FALL_BASE <= address < FALL_BASE + 256:
            self.fall[address - FALL_BASE] = value
            return True
        return False

    def read(self, address):
        """Table read data, or None for an address with no table."""
        if TABLE_BASE <= address < TABLE_BASE + TABLE_LANE_STRIDE * self.lanes:
            offset = (address - TABLE_BASE) % TABLE_LANE_STRIDE
            return self.lane_read((address - TABLE_BASE) // TABLE_LANE_STRIDE, offset)
        if ALL_LANES_BASE <= address < ALL_LANES_BASE + TABLE_LANE_STRIDE:
            return 0
        if RISE_BASE <= address < RISE_BASE + 256:
            return self.rise[address - RISE_BASE]
        if FALL_BASE <= address < FALL_BASE + 256:
            return self.fall[address - FALL_BASE]
        return None


class Stream:
    def __init__(self):
        self.samples = []
        self.read = 0
        self.debt = 0
        self.parked = False
        self.queue = []
        self.burst = None
        self.burst_index = 0
        self.x = []
        self.hops = []


class Activation:
    """One enabled period of a lane, from its switch index on."""

    def __init__(self, lane, gsm, start, freq, late):
        self.lane = lane
        self.gsm = gsm
        self.start = start
        self.stop = None
        self.freq = list(freq)
        self.late = late
        self.streams = [Stream() for _ in range(4)]


class Lane:
    def __init__(self):
        self.ctrl = 0
        self.switch = 0
        self.freq = [0] * 4
        self.underflows = 0
        self.dropped = 0
        self.late_descriptors = 0
        self.active = None
        self.pending_low = None
        self.restart = False
        self.held_enable = None

    @property
    def enabled(self):
        return bool(self.ctrl & 1)


class DucModel:
    """Transaction-level model of one core-reset epoch.

    Every event carries the input index k at which the design takes it:
    ring writes, fronthaul words (at their arrival) and fronthaul flushes.
    Table contents persist across epochs through the shared Tables object.
    """

    def __init__(self, lanes=4, tables=None):
        self.lanes = lanes
        self.tables = tables or Tables(lanes)
        self.events = []
        self.k = 0
        self.lane = [Lane() for _ in range(lanes)]
        self.absent_drops = 0
        self.activations = []
        self.last_late = [False] * lanes

    # event entry points

    def write(self, k, address, value):
        """Ring write taken at index k. Table writes land at once, so reload a
        table only while the streams that read it are idle."""
        if self.tables.read(address & 0xFFFF) is not None:
            self.tables.write(address & 0xFFFF, value)
            return
        self._event(k, ("write", address, value & MASK32))

    def fronthaul(self, k, tag, data):
        self._event(k, ("word", tag, data))

    def flush(self, k):
        self._event(k, ("flush",))

    def ofdm_words(self, k, lane, stream, words, reserved=0):
        for word in words:
            self.fronthaul(k, (lane << 3) | (reserved << 2) | stream, word)

    def send_descriptor(self, k, lane, stream, value):
        tag = (lane << 3) | stream
        self.fronthaul(k, (KIND_LOW << 6) | tag, value & ((1 << 128) - 1))
        self.fronthaul(k, (KIND_HIGH << 6) | tag, value >> 128)

    def _event(self, k, event):
        assert k >= self.k, "events must be given in index order"
        self.events.append((k, len(self.events), event))

    # register view

    def read(self, address):
        """Register or table contents as of the last processed index."""
        address &= 0xFFFF
        if address == REG_DUC_ID:
            return DUC_ID_BASE + self.lanes
        if address == REG_FRAME_TIMER:
            return self.k
        if address == REG_FH_ABSENT_DROPS:
            return self.absent_drops & 0xFFFF
        if LANE_REG_BASE <= address < LANE_REG_BASE + 16 * self.lanes:
            lane = self.lane[(address - LANE_REG_BASE) >> 4]
            offset = address & 0xF
            if offset == LANE_CTRL:
                return lane.ctrl
            if offset == LANE_SWITCH:
                return lane.switch
            if STREAM_FREQ <= offset < STREAM_FREQ + 4:
                return lane.freq[offset - STREAM_FREQ]
            if offset == UNDERFLOWS:
                return lane.underflows & 0xFFFF
            if offset == DROPPED_WORDS:
                return lane.dropped & 0xFFFF
            if offset == LATE_DESCRIPTORS:
                return lane.late_descriptors & 0xFFFF
            if offset == LANE_STATUS:
                active = lane.active
                late = self.last_late[(address - LANE_REG_BASE) >> 4]
                return int(active is not None) | (int(late) << 2)
            return None
        return self.tables.read(address)

    def exists(self, address):
        """True where the ring finds a register or a table."""
        address &= 0xFFFF
        if address in (REG_DUC_ID, REG_FRAME_TIMER, REG_FH_ABSENT_DROPS):
            return True
        if LANE_REG_BASE <= address < LANE_REG_BASE + 16 * self.lanes:
            return (address & 0xF) <= LANE_STATUS
        return self.tables.read(address) is not None

    # event handling

    def _apply_write(self, address, value):
        if LANE_REG_BASE <= address < LANE_REG_BASE + 16 * self.lanes:
            number = (address - LANE_REG_BASE) >> 4
            lane = self.lane[number]
            offset = address & 0xF
            if offset == LANE_CTRL:
                was_enabled = lane.enabled
                lane.ctrl = value & 3
                if lane.enabled and not was_enabled:
                    if lane.active is None:
                        self._enable(number, lane.switch)
                    else:
                        lane.held_enable = lane.switch
                elif was_enabled and not lane.enabled:
                    assert lane.switch > self.k, "disable index has passed"
                    lane.active.stop = lane.switch
            elif offset == LANE_SWITCH:
                lane.switch = value
                if lane.restart:
                    lane.restart = False
                    for stream in lane.active.streams:
                        stream.parked = False
                    lane.active.restart_at = value
            elif STREAM_FREQ <= offset < STREAM_FREQ + 4:
                lane.freq[offset - STREAM_FREQ] = value
            return
        self.tables.write(address, value)

    def _enable(self, number, start):
        lane = self.lane[number]
        late = start <= self.k
        if late:
            start = self.k + 1
        activation = Activation(number, bool(lane.ctrl & 2), start, lane.freq, late)
        activation.restart_at = None
        lane.active = activation
        lane.pending_low = None
        self.last_late[number] = late
        self.activations.append(activation)

    def _apply_word(self, tag, data):
        kind = tag >> 6
        number = (tag >> 3) & 7
        stream_number = tag & 3
        if kind == KIND_RESERVED or number >= self.lanes:
            self.absent_drops += 1
            return
        lane = self.lane[number]
        active = lane.active
        if active is None:
            lane.dropped += 1
            return
        if lane.pending_low is not None:
            low_stream, low_data = lane.pending_low
            lane.pending_low = None
            if kind == KIND_HIGH and low_stream == stream_number and active.gsm:
                value = low_data | (data << 128)
                active.streams[stream_number].queue.append(value)
                return
            lane.dropped += 1
        if kind == KIND_SAMPLES and not active.gsm:
            stream = active.streams[stream_number]
            for s in range(4):
                word = (data >> (32 * s)) & MASK32
                if stream.debt:
                    stream.debt -= 1
                else:
                    stream.samples.append(unpack_iq(word))
            return
        if kind == KIND_LOW and active.gsm:
            lane.pending_low = (stream_number, data)
            return
        lane.dropped += 1

    def _apply_flush(self):
        for lane in self.lane:
            lane.pending_low = None
            active = lane.active
            if active is None:
                continue
            for stream in active.streams:
                if not active.gsm:
                    stream.samples = []
                    stream.read = 0
                    stream.debt = 0
                    stream.parked = True
            if not active.gsm:
                lane.restart = True

    # per-index input stage

    def _step_ofdm(self, lane, active, stream, k):
        if stream.parked or (active.restart_at is not None and k < active.restart_at):
            stream.x.append((0, 0))
            return
        if stream.read < len(stream.samples):
            stream.x.append(stream.samples[stream.read])
            stream.read += 1
        else:
            stream.x.append((0, 0))
            lane.underflows += 1
            stream.debt += 1

    def _step_gsm(self, lane, active, stream, number, k):
        if stream.burst is None and stream.queue:
            fields = decode_descriptor(stream.queue[0])
            offset = signed(fields["start"] - k, 32)
            if offset < 0:
                stream.queue.pop(0)
                lane.late_descriptors += 1
            elif offset == 0:
                stream.queue.pop(0)
                hop = self.tables.hop[active.lane][64 * number + fields["hop"]]
                stream.burst = gmsk_burst(fields, self.tables.main[active.lane],
                                          self.tables.second[active.lane],
                                          self.tables.rise, self.tables.fall)
                stream.burst_index = 0
                stream.hops.append((k, hop))
        if stream.burst is None:
            stream.x.append((0, 0))
            return
        stream.x.append(stream.burst[stream.burst_index])
        stream.burst_index += 1
        if stream.burst_index == len(stream.burst):
            stream.burst = None

    def _step(self, k):
        for lane in self.lane:
            active = lane.active
            if active is None or k < active.start:
                continue
            if active.stop is not None and k >= active.stop:
                lane.active = None
                lane.pending_low = None
                if lane.held_enable is not None:
                    start, lane.held_enable = lane.held_enable, None
                    self._enable(self.lane.index(lane), start)
                continue
            for number, stream in enumerate(active.streams):
                if active.gsm:
                    self._step_gsm(lane, active, stream, number, k)
                else:
                    self._step_ofdm(lane, active, stream, k)

    def advance(self, k_end):
        """Process every event and input index below k_end."""
        self.events.sort(key=lambda item: (item[0], item[1]))
        position = 0
        while self.k < k_end:
            while position < len(self.events) and self.events[position][0] <= self.k:
                event = self.events[position][2]
                if event[0] == "write":
                    self._apply_write(event[1], event[2])
                elif event[0] == "word":
                    self._apply_word(event[1], event[2])
                else:
                    self._apply_flush()
                position += 1
            self._step(self.k)
            self.k += 1
        self.events = self.events[position:]

    # data path

    def _lane_output(self, activation, m_count):
        """Mixer output of one activation per antenna, over m = 0 .. m_count-1."""
        first_m = 4 * activation.start
        last_m = m_count if activation.stop is None else min(m_count, 4 * activation.stop)
        span = last_m - first_m
        result = []
        for number, stream in enumerate(activation.streams):
            if span <= 0:
                result.append(None)
                continue
            x = np.array(stream.x, dtype=np.int64).reshape(-1, 2)
            stage_i = halfband(halfband(x[:, 0], HALFBAND1, 16), HALFBAND2, 16)[:span]
            stage_q = halfband(halfband(x[:, 1], HALFBAND1, 16), HALFBAND2, 16)[:span]
            assert len(stage_i) == span, "input stage shorter than the window"
            m = np.arange(first_m, last_m, dtype=np.int64)
            if activation.gsm:
                step = np.zeros(span, np.int64)
                for k, hop in stream.hops:
                    if 4 * k < last_m:
                        step[4 * k - first_m:] = hop
                phase = np.concatenate([[0], np.cumsum(step)[:-1]]) & MASK32
            else:
                phase = (activation.freq[number] * (m - first_m)) & MASK32
            out_i, out_q = nco_rotate(stage_i, stage_q, phase)
            result.append((first_m, out_i, out_q))
        return result

    def east(self, n_count):
        """East words (four antennas, I above Q) for n = 0 .. n_count-1."""
        m_count = (n_count + 1) // 2
        self.advance(m_count // 4 + 2)
        total_i = np.zeros((4, m_count), np.int64)
        total_q = np.zeros((4, m_count), np.int64)
        for activation in self.activations:
            for antenna, part in enumerate(self._lane_output(activation, m_count)):
                if part is None:
                    continue
                first_m, out_i, out_q = part
                total_i[antenna, first_m:first_m + len(out_i)] += out_i
                total_q[antenna, first_m:first_m + len(out_q)] += out_q
        words = np.zeros((n_count, 4), np.int64)
        for antenna in range(4):
            out_i = halfband(sat_array(total_i[antenna], 18), HALFBAND3, 16)[:n_count]
            out_q = halfband(sat_array(total_q[antenna], 18), HALFBAND3, 16)[:n_count]
            words[:, antenna] = ((out_i & 0xFFFF) << 16) | (out_q & 0xFFFF)
        return words


def east_word(row):
    value = 0
    for antenna in range(4):
        value |= int(row[antenna]) << (32 * antenna)
    return value


# self-test

def check(name, condition):
    print(f"selftest {name}: {'ok' if condition else 'FAILED'}")
    if not condition:
        raise SystemExit(1)


def selftest():
    # impulse through each halfband
    for name, spec in (("halfband1", HALFBAND1), ("halfband2", HALFBAND2),
                       ("halfband3", HALFBAND3)):
        half, shift, taps = spec
        coeffs = list(taps) + list(reversed(taps))
        scale = 1 << shift
        impulse = np.zeros(4 * half, np.int64)
        impulse[0] = scale
        out = halfband(impulse, spec, 32)
        check(f"{name} odd phase", list(out[1:4 * half:2]) == coeffs)
        even = list(out[0::2])
        check(f"{name} even phase", even[half] == scale and sum(even) == scale)
        check(f"{name} unity DC", sum(coeffs) == scale)

    # saturation of the odd phase
    step = np.full(24, 32767, np.int64)
    step[::2] = -32768
    out = halfband(step, HALFBAND1, 16)
    check("halfband1 saturates", out.max() == 32767 and out.min() == -32768)

    # rotator at 0 and 90 degrees
    i, q = nco_rotate([10000], [0], [0])
    check("cordic 0 deg", abs(int(i[0]) - 10000) <= 2 and abs(int(q[0])) <= 2)
    i, q = nco_rotate([10000], [0], [1 << 30])
    check("cordic 90 deg", abs(int(i[0])) <= 2 and abs(int(q[0]) - 10000) <= 2)
    i, q = nco_rotate([10000], [0], [1 << 29])
    check("cordic 45 deg", abs(int(i[0]) - 7071) <= 3 and abs(int(q[0]) - 7071) <= 3)
    i, q = nco_rotate([-32768], [-32768], [0x60000000])
    check("cordic full scale", abs(int(i[0]) - 46341) <= 4 and abs(int(q[0])) <= 4)

    # quadrant sequence from the bits
    q0, q1 = gmsk_quadrants(0b0110, 4)
    check("gmsk quadrants", q0 == [3, 2, 3, 2] and q1 == [3, 3, 0, 1])

    # short burst against the formula
    main = [sum(((100 * (s + 1) + p) & 0xFFFF) << (16 * s) for s in range(4))
            for p in range(256)]
    second = [sum(((-50 * (s + 1) - p) & 0xFFFF) << (16 * s) for s in range(2))
              for p in range(256)]
    rise = [(UNITY_GAIN << 16) | UNITY_GAIN] * 256
    fall = [0x40004000] * 256
    fields = decode_descriptor(descriptor(0b101, 3, 0, UNITY_GAIN, 0, 1000))
    burst = gmsk_burst(fields, main, second, rise, fall)
    q0, q1 = gmsk_quadrants(0b101, 3)
    acc = 1000 + 200 * PHASE_STEP
    symbol = acc // PHASE_WRAP
    p = (acc % PHASE_WRAP) // PHASE_PER_ENTRY
    expect_i = expect_q = 0
    for s in range(4):
        if 0 <= symbol - s < 3:
            di, dq = rotate_quadrant(q0[symbol - s], 100 * (s + 1) + p)
            expect_i += di
            expect_q += dq
    for s in range(2):
        if 0 <= symbol - s < 3:
            di, dq = rotate_quadrant(q1[symbol - s], -50 * (s + 1) - p)
            expect_i += di
            expect_q += dq
    check("gmsk sample 200", burst[200] == (expect_i, expect_q))
    fall_start = -(-(3 * PHASE_WRAP - 1000) // PHASE_STEP)
    check("gmsk burst length", len(burst) == fall_start + RAMP_LENGTH)
    before = gmsk_burst(fields, main, second, rise, [(UNITY_GAIN << 16) | UNITY_GAIN] * 256)
    half_gain = [((x + 1) >> 1, (y + 1) >> 1) for x, y in before[fall_start:]]
    check("falling ramp gain", burst[fall_start:] == half_gain)

    # DC through one OFDM lane at zero frequency
    model = DucModel()
    model.write(0, LANE_REG_BASE + LANE_SWITCH, 100)
    model.write(1, LANE_REG_BASE + LANE_CTRL, 1)
    word = sum(pack_iq(1000, -500) << (32 * s) for s in range(4))
    model.ofdm_words(2, 0, 0, [word] * 100)
    model.ofdm_words(2, 0, 1, [word] * 100)
    model.ofdm_words(2, 0, 2, [word] * 100)
    model.ofdm_words(2, 0, 3, [word] * 100)
    words = model.east(8 * 300)
    late = [unpack_iq(int(words[n, 0])) for n in range(8 * 200, 8 * 200 + 16)]
    check("ofdm DC level", all(abs(i - 1000) <= 2 and abs(q + 500) <= 2 for i, q in late))
    check("zero before switch", not words[:8 * 100].any())
    check("no underflow", model.read(LANE_REG_BASE + UNDERFLOWS) == 0)

    # stream starves after its words
    model.advance(600)
    check("underflow counted", model.read(LANE_REG_BASE + UNDERFLOWS) > 0)

    # deframer drop rules
    model = DucModel()
    model.write(0, LANE_REG_BASE + 16 + LANE_SWITCH, 100)
    model.write(0, LANE_REG_BASE + 16 + LANE_CTRL, 3)
    model.fronthaul(1, (KIND_RESERVED << 6) | (1 << 3), 0)
    model.fronthaul(1, (KIND_SAMPLES << 6) | (6 << 3), 0)
    model.fronthaul(1, (KIND_SAMPLES << 6) | (2 << 3), 0)
    model.fronthaul(1, (KIND_LOW << 6) | (1 << 3), 0)
    model.fronthaul(1, (KIND_LOW << 6) | (1 << 3) | 1, 0)
    model.fronthaul(1, (KIND_HIGH << 6) | (1 << 3) | 1, 5 << 64)
    model.fronthaul(1, (KIND_HIGH << 6) | (1 << 3) | 2, 0)
    model.fronthaul(1, (KIND_SAMPLES << 6) | (1 << 3), 0)
    model.advance(200)
    check("absent drops", model.read(REG_FH_ABSENT_DROPS) == 2)
    check("lane drops", model.read(LANE_REG_BASE + 16 + DROPPED_WORDS) == 3)
    check("disabled lane drop", model.read(LANE_REG_BASE + 32 + DROPPED_WORDS) == 1)
    check("late descriptor", model.read(LANE_REG_BASE + 16 + LATE_DESCRIPTORS) == 1)

    # CRC of the expected words
    check("crc16 check value", crc16(0x313233343536373839, 72) == 0x29B1)
    print("selftest passed")


def main():
    parser = argparse.ArgumentParser(description="Apurimac-DUC reference model")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
