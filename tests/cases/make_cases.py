#!/usr/bin/env python3
# Bench case generator
#
# This script generates the stimulus and expected-output files of every
# testbench run from the reference model: tests/cases/*.hex for duc at two
# lanes and tests/cases/duc4/*.hex for duc4. The files are committed, so rerun
# it after a change to the model or to a run below, once for each lane count.
# The output is deterministic: every seed is fixed here.
#
#   tests/cases/make_cases.py                write every two-lane case
#   tests/cases/make_cases.py --lanes 4      write every duc4 case
#   tests/cases/make_cases.py --show RUN N   print the expected words near East index N

import argparse
import math
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import duc_model as dm  # noqa: E402

# bench timing assumptions
JESD_NS = 4.069
RING_NS = 10.0
FRAME_GAP = 16
WRITE_NS = FRAME_GAP * RING_NS
READ_NS = 24 * RING_NS
TIMER_LEAD = 96
START_LEAD = 64
RESUME_WINDOW = 256
GAP_SLACK = 80
RESET_GAP_NS = 300
POWER_UP_CORE_NS = 21

# event opcodes
OP_WRITE, OP_READ, OP_RAW, OP_WORD, OP_SEGMENT, OP_PAUSE, OP_RESUME, OP_RESET, \
    OP_TABLE, OP_FIGURE, OP_END, OP_HELD, OP_CLOCK, OP_START, OP_GAPS, OP_RESTART = range(1, 17)

# triggers
T_NOW, T_EAST, T_DELAY, T_SENT, T_READY, T_RING_CYCLE, T_RELEASE, T_TIME = range(8)

# write expectations, and the flag for a value added to the last FRAME_TIMER read
ACCEPT, REFUSE, EITHER, NOWAIT = range(4)
FROM_TIMER = 0x10

# read checks
R_EXACT, R_REFUSED, R_EITHER, R_SAME, R_TIMER, R_UNDERFLOW, R_BUSY, R_AFTER_BUSY, \
    R_ANY, R_REPEAT, R_MATCH, R_STEP = range(12)
RETRY = 0x100
READ_NOWAIT = 0x200

# tables for OP_TABLE
TABLE_MAIN, TABLE_SECOND, TABLE_RISE, TABLE_FALL = range(4)
TABLE_WRITE, TABLE_CHECK = range(2)

# reset mask bits and phase clocks
CORE, FH, JESD, RING = 1, 2, 4, 8
CLOCK_CORE, CLOCK_FH, CLOCK_JESD, CLOCK_RING = range(4)

EVENT_WORDS = 10
SEGMENT_WORDS = 16
UNBOUNDED = 0xFFFFFFFF
STIM_MAGIC = 0xD0C50001
EXPECT_MAGIC = 0xD0C50002
ZERO_RUN = 96
LANES_DUC = 2
LANES = LANES_DUC
RAMP_START = True

# first line of every file written here
GENERATED = "// Written by tests/cases/make_cases.py from the reference model, do not edit\n"


def lane_reg(lane, offset):
    return dm.LANE_REG_BASE + 16 * lane + offset


def lane_table(lane, offset):
    return dm.TABLE_BASE + dm.TABLE_LANE_STRIDE * lane + offset


# table contents

def pulse_tables():
    """Smooth main and second pulses, scaled to leave headroom in the sum."""
    main = []
    second = []
    for p in range(256):
        word = 0
        for s in range(4):
            t = s + p / 256.0
            value = round(9000 * math.exp(-((t - 2.0) / 0.85) ** 2))
            word |= (value & 0xFFFF) << (16 * s)
        main.append(word)
        word = 0
        for s in range(2):
            t = s + p / 256.0
            value = round(-1800 * math.sin(math.pi * t / 2.0) ** 2)
            word |= (value & 0xFFFF) << (16 * s)
        second.append(word)
    return main, second


def ramp_tables():
    rise = []
    fall = []
    for w in range(256):
        pair_rise = 0
        pair_fall = 0
        for half in range(2):
            r = 2 * w + half
            gain_rise = round(0x8000 * math.sin(math.pi * (r + 0.5) / 1024) ** 2)
            gain_fall = round(0x8000 * math.cos(math.pi * (r + 0.5) / 1024) ** 2)
            pair_rise |= gain_rise << (16 * half)
            pair_fall |= gain_fall << (16 * half)
        rise.append(pair_rise)
        fall.append(pair_fall)
    return rise, fall


MAIN, SECOND = pulse_tables()
RISE, FALL = ramp_tables()


def table_words():
    words = []
    for entry in MAIN:
        words += [entry & dm.MASK32, entry >> 32]
    return words + SECOND + RISE + FALL


def burst_length(bit_count, start_phase):
    fall_start = -(-(bit_count * dm.PHASE_WRAP - start_phase) // dm.PHASE_STEP)
    return fall_start + dm.RAMP_LENGTH


class Segment:
    """OFDM words of one lane's four streams, sent by the bench in sample-time order."""

    def __init__(self, lane, start, seeds, shifts, stop=None, zero_from=None,
                 zero_to=None, reserved_every=0):
        self.lane = lane
        self.start = start
        self.stop = stop
        self.seeds = seeds
        self.shifts = shifts
        self.zero_from = zero_from
        self.zero_to = zero_to
        self.reserved_every = reserved_every

    def record(self):
        return [self.lane, self.start, UNBOUNDED if self.stop is None else self.stop,
                UNBOUNDED if self.zero_from is None else self.zero_from,
                UNBOUNDED if self.zero_to is None else self.zero_to,
                self.reserved_every] + list(self.seeds) + list(self.shifts) + [0, 0]

    def words(self, stream, k_end):
        """Words of one stream whose first sample is due below k_end."""
        bound = k_end if self.stop is None else min(k_end, self.stop)
        count = max(0, -(-(bound - self.start) // 4))
        source = dm.ofdm_word_stream(self.seeds[stream], self.shifts[stream],
                                     self.zero_from, self.zero_to)
        return [next(source) for _ in range(count)]


class Case:
    """One bench run: its events for the bench and its inputs to the model."""

    def __init__(self, name, lanes=None):
        self.name = name
        self.lanes = lanes or LANES
        self.tables = dm.Tables(self.lanes)
        self.models = [dm.DucModel(self.lanes, self.tables)]
        self.epoch_feeds = [[]]
        self.epoch_reads = [[]]
        self.epoch_length = []
        self.events = []
        self.segments = []
        self.trigger = None
        self.n = 0.0
        self.enabled_at = {}
        self.skipped = 0
        self.origin = 0
        self.rng = random.Random(zlib.crc32(name.encode()))

    # planning helpers

    @property
    def model(self):
        return self.models[-1]

    @property
    def added_lanes(self):
        """Lanes beyond the two of duc, each of which needs more ring writes at a start."""
        return self.lanes - LANES_DUC

    def k(self):
        return int(self.n / 8) + TIMER_LEAD // 2

    def k_max(self):
        return int(self.n / 8) + TIMER_LEAD

    def switch_index(self, margin=40):
        """A switch index safely past the timer for a write issued now."""
        return self.k_max() + START_LEAD + int(3 * WRITE_NS / JESD_NS / 8) + margin

    def at_east(self, n):
        self.trigger = (T_EAST, int(n))
        self.n = max(self.n, n)

    def after(self, ns):
        self.trigger = (T_DELAY, int(ns * 1000))
        self.n += ns / JESD_NS

    def on(self, kind, value=0):
        self.trigger = (kind, value)

    def at_time(self, ns):
        # The bench counts run time from power-up, and the epoch's n from its core reset
        assert self.origin is not None, "fixed time in an epoch that began at an East index"
        self.trigger = (T_TIME, int(self.origin + ns))
        # East flushes skip indices, so allow for each one in this epoch
        self.n = max(self.n, ns / JESD_NS + self.skipped)

    def _event(self, op, args, deadline=0, duration_ns=0.0):
        kind, value = self.trigger or (T_NOW, 0)
        self.trigger = None
        record = [op, kind, value, deadline] + list(args)
        record += [0] * (EVENT_WORDS - len(record))
        assert len(record) == EVENT_WORDS
        self.events.append([v & dm.MASK32 for v in record])
        self.n += duration_ns / JESD_NS

    def deadline_for(self, start):
        return 8 * (start - START_LEAD - TIMER_LEAD)

    # ring

    def write(self, address, value, expect=ACCEPT, gap=0, deadline=0):
        self._event(OP_WRITE, [address, value, expect, gap], deadline, WRITE_NS)
        if expect == ACCEPT:
            self.model.write(self.k(), address, value)

    def read(self, address, mode=R_EXACT, value=None, value2=0, gap=0):
        if value is None and mode == R_EXACT:
            assert self.model.exists(address)
            if self.tables.read(address) is not None:
                value = self.tables.read(address)
            else:
                self.epoch_reads[-1].append((self.k(), len(self.events), address))
        self._event(OP_READ, [address, mode, value or 0, value2, gap], 0, READ_NS)

    def check(self, address):
        """Read a register; the model gives the expected value as of now."""
        self.read(address)

    def refused(self, address, write=False):
        assert not self.model.exists(address)
        if write:
            self.write(address, 0x5A5A5A5A, REFUSE)
        else:
            self.read(address, R_REFUSED)

    def raw(self, command, address, value):
        self._event(OP_RAW, [command, address, value], 0, WRITE_NS)

    def load(self, table, base, first, count):
        self._event(OP_TABLE, [table, base, first, count, TABLE_WRITE], 0,
                    count * WRITE_NS * (2 if table == TABLE_MAIN else 1))
        source = {TABLE_SECOND: SECOND, TABLE_RISE: RISE, TABLE_FALL: FALL}
        k = self.k()
        for entry in range(first, first + count):
            if table == TABLE_MAIN:
                self.model.write(k, base + 2 * entry, MAIN[entry] & dm.MASK32)
                self.model.write(k, base + 2 * entry + 1, MAIN[entry] >> 32)
            else:
                self.model.write(k, base + entry, source[table][entry])

    def verify(self, table, base, first, count):
        self._event(OP_TABLE, [table, base, first, count, TABLE_CHECK], 0,
                    count * READ_NS * (2 if table == TABLE_MAIN else 1))

    def load_ramp_start(self):
        """Write the first ramp words, which an idle GSM stream reads."""
        if not RAMP_START:
            return
        self.load(TABLE_RISE, dm.RISE_BASE, 0, 2)
        self.load(TABLE_FALL, dm.FALL_BASE, 0, 2)

    def load_gsm_tables(self):
        window = dm.ALL_LANES_BASE
        self.load(TABLE_MAIN, window, 0, 256)
        self.load(TABLE_SECOND, window + dm.SECOND_OFFSET, 0, 256)
        self.load(TABLE_RISE, dm.RISE_BASE, 0, 256)
        self.load(TABLE_FALL, dm.FALL_BASE, 0, 256)

    # fronthaul

    def word(self, tag, data):
        # Refuse words that would reach a lane during its lane reset
        lane = (tag >> 3) & 7
        if lane in self.enabled_at:
            assert self.n - self.enabled_at[lane] >= RESET_GAP_NS / JESD_NS - 1e-6, \
                "word sent during the lane reset"
        self._event(OP_WORD, [tag] + [(data >> (32 * i)) & dm.MASK32 for i in range(4)])
        self.model.fronthaul(self.k(), tag, data)

    def send_descriptor(self, lane, stream, value):
        tag = (lane << 3) | stream
        self.word((dm.KIND_LOW << 6) | tag, value & ((1 << 128) - 1))
        self.word((dm.KIND_HIGH << 6) | tag, value >> 128)

    def burst(self, lane, stream, start, bit_count, hop, power, start_phase=None):
        """Send one burst descriptor; returns the index after the burst."""
        if start_phase is None:
            start_phase = self.rng.randrange(dm.PHASE_WRAP)
        bits = self.rng.getrandbits(bit_count)
        assert start >= self.k_max() + START_LEAD, "descriptor sent too late"
        self.send_descriptor(lane, stream, dm.descriptor(bits, bit_count, hop, power,
                                                        start, start_phase))
        return start + burst_length(bit_count, start_phase)

    def segment(self, lane, start, deadline=True, **options):
        seeds = options.pop("seeds", None) or [self.rng.getrandbits(32) | 1 for _ in range(4)]
        shifts = options.pop("shifts", [self.rng.choice((2, 3)) for _ in range(4)])
        segment = Segment(lane, start, seeds, shifts, **options)
        index = len(self.segments)
        self.segments.append(segment)
        self._event(OP_SEGMENT, [index],
                    8 * max(1, start - TIMER_LEAD - 8) if deadline else 0)
        self.epoch_feeds[-1].append((self.k(), segment))
        return index

    def pause(self, due, streams=0xF):
        self._event(OP_PAUSE, [due, streams])

    def held(self, segment, stream, least, most):
        self._event(OP_HELD, [segment, stream, least, most])

    def resume(self):
        self._event(OP_RESUME, [])

    # lanes

    def ofdm_lane(self, lane, start=None, freqs=None, **options):
        if start is None:
            start = self.switch_index()
        freqs = freqs or [self.rng.getrandbits(32) for _ in range(4)]
        for stream in range(4):
            self.write(lane_reg(lane, dm.STREAM_FREQ + stream), freqs[stream])
        self.write(lane_reg(lane, dm.LANE_SWITCH), start)
        self.write(lane_reg(lane, dm.LANE_CTRL), 1, deadline=self.deadline_for(start))
        self.enabled_at[lane] = self.n
        return start

    def gsm_lane(self, lane, start=None, deadline=True):
        if start is None:
            start = self.switch_index()
        self.write(lane_reg(lane, dm.LANE_SWITCH), start)
        self.write(lane_reg(lane, dm.LANE_CTRL), 3,
                   deadline=self.deadline_for(start) if deadline else 0)
        self.enabled_at[lane] = self.n
        return start

    def restart_passed(self, lane, back):
        """Write LANE_SWITCH back indices before the FRAME_TIMER just read; returns the model's restart."""
        # The index has passed when the write is taken, so the streams restart
        # at once. The model restarts them at the write's index, and the bench
        # finds the real one from East.
        restart = self.k()
        address = lane_reg(lane, dm.LANE_SWITCH)
        self._event(OP_WRITE, [address, -back & dm.MASK32, ACCEPT | FROM_TIMER, 0], 0, WRITE_NS)
        self.model.write(restart, address, restart - back)
        return restart

    def restart_seen(self, restart):
        """Check East from the restart on, with the index between the last two FRAME_TIMER reads."""
        self._event(OP_RESTART, [restart])

    def hop_words(self, lane, count=4):
        words = {}
        for stream in range(4):
            for hop in range(count):
                value = self.rng.getrandbits(32)
                words[(stream, hop)] = value
                self.write(lane_table(lane, dm.HOP_OFFSET + 64 * stream + hop), value)
        return words

    # resets

    def reset(self, mask, clock, offset_ps, lengths=None):
        """Assert the resets in mask at a phase of a clock; lengths in ns, 0 for the minimum."""
        packed = 0
        for position, value in enumerate(lengths or (0, 0, 0, 0)):
            packed |= value << (8 * position)
        self._event(OP_RESET, [mask, clock, offset_ps, packed], 0, 80.0)
        if mask & CORE:
            self.epoch_length.append(int(self.n) + 64)
            self.models.append(dm.DucModel(self.lanes, self.tables))
            self.epoch_feeds.append([])
            self.epoch_reads.append([])
            self.n = 0.0
            self.enabled_at = {}
            self.skipped = 0
            self.origin = None
        elif mask & FH:
            self.model.flush(self.k())
        if mask & JESD and not mask & CORE:
            self.n += RESUME_WINDOW
            self.skipped += RESUME_WINDOW

    def reset_core_at(self, ns):
        """Core reset at a fixed time, as long as at power-up, from which the new epoch's times count."""
        self.at_time(ns)
        origin = self.origin + ns
        self.reset(CORE, CLOCK_CORE, 0, (POWER_UP_CORE_NS, 0, 0, 0))
        self.origin = origin

    # run control

    def figure(self, stop):
        self._event(OP_FIGURE, [1 if stop else 0])

    def jesd_clock(self, period_ps):
        """Change the clk_jesd period; plan later events by East index alone."""
        self._event(OP_CLOCK, [period_ps])

    def east_start(self, edge, lost):
        """Check the clk_jesd edge of the first sample after the last release, and the samples lost."""
        self._event(OP_START, [edge, lost])

    def east_gaps(self, first, count, gaps):
        """Check the clk_jesd cycles without a sample while East samples first to first + count - 1 leave."""
        self._event(OP_GAPS, [first, first + count, gaps])
        self.n = max(self.n, first + count)

    def end(self, margin=512):
        self._event(OP_END, [])
        self.epoch_length.append(int(self.n) + margin)

    # output

    def expected(self):
        """East words of every epoch, from the model."""
        result = []
        for model, feeds, reads, length in zip(self.models, self.epoch_feeds,
                                               self.epoch_reads, self.epoch_length):
            k_end = length // 8 + 8
            for k, segment in feeds:
                for stream in range(4):
                    reserved = 0
                    words = segment.words(stream, k_end)
                    for index, word in enumerate(words):
                        if segment.reserved_every:
                            reserved = int(index % segment.reserved_every
                                           == segment.reserved_every - 1)
                        model.fronthaul(k, (segment.lane << 3) | (reserved << 2) | stream,
                                        word)
            for k, index, address in sorted(reads):
                model.advance(k)
                self.events[index][6] = model.read(address) & dm.MASK32
            result.append(model.east(length))
        return result

    def write_files(self, directory):
        epochs = self.expected()
        # The cases of duc's folder leave the lane count word at 0
        lane_word = 0 if LANES == LANES_DUC else self.lanes
        stim = [STIM_MAGIC, len(self.segments), len(self.events), lane_word]
        for segment in self.segments:
            stim += segment.record()
        for event in self.events:
            stim += event
        path = os.path.join(directory, f"{self.name}.stim.hex")
        with open(path, "w") as handle:
            handle.write(GENERATED + "".join(f"{v:x}\n" for v in stim))

        expect = [EXPECT_MAGIC, len(epochs)]
        nonzero = 0
        for words in epochs:
            hashes = [dm.crc16(dm.east_word(row)) for row in words]
            active = [bool(row.any()) for row in words]
            runs = []
            n = 0
            length = len(words)
            while n < length:
                if not active[n]:
                    n += 1
                    continue
                first = last = n
                while n < length and n - last <= ZERO_RUN:
                    if active[n]:
                        last = n
                    n += 1
                runs.append((first, last + 1))
            expect += [length, len(runs)]
            for first, stop in runs:
                count = stop - first
                nonzero += count
                expect += [first, count]
                for index in range(first, stop, 2):
                    low = hashes[index]
                    high = hashes[index + 1] if index + 1 < stop else 0
                    expect.append(low | (high << 16))
        path = os.path.join(directory, f"{self.name}.expect.hex")
        with open(path, "w") as handle:
            handle.write(GENERATED + "".join(f"{v:x}\n" for v in expect))
        print(f"case {self.name}: {len(self.events)} events, {len(self.segments)} segments, "
              f"{len(epochs)} epochs, {sum(len(e) for e in epochs)} East samples "
              f"({nonzero} non-zero)")
        return epochs


# runs

def workload():
    case = Case("workload")
    case.load_gsm_tables()
    hops = case.hop_words(0, 3)
    # even lanes GSM and odd lanes OFDM
    gsm_lanes = range(0, case.lanes, 2)
    ofdm_lanes = range(1, case.lanes, 2)
    for lane in gsm_lanes[1:]:
        case.hop_words(lane, 3)

    # lane 0 GSM and lane 1 OFDM on every antenna
    start = case.switch_index(margin=200 + 30 * case.added_lanes)
    for lane in range(case.lanes):
        if lane in gsm_lanes:
            case.gsm_lane(lane, start)
        else:
            case.ofdm_lane(lane, start)
    case.after(300)
    for lane in ofdm_lanes:
        case.segment(lane, start)

    # back-to-back bursts on every GSM stream
    end = start + 1200
    powers = (0x8000, 0x6000, 0xFFFF, 0x4800)
    for lane in gsm_lanes:
        for stream in range(4):
            k = start + 8 + 29 * stream + 13 * lane
            number = 0
            while k < end:
                bits = (5, 3, 7, 2, 4)[(number + stream + lane) % 5]
                k = case.burst(lane, stream, k, bits, number % 3,
                               powers[(stream + number + lane // 2) % 4]) + 1 + number % 3
                number += 1

    # measured window with table traffic beside the bursts
    case.at_east(8 * (start + 40))
    case.figure(False)
    case.read(dm.REG_FRAME_TIMER, R_TIMER, TIMER_LEAD + 8)
    case.read(lane_table(0, dm.HOP_OFFSET + 64 * 2 + 1), R_EXACT, hops[(2, 1)])
    for lane in range(case.lanes):
        case.write(lane_table(lane, dm.HOP_OFFSET + 64 * 3 + 40), 0x13572468 + lane)
        case.read(lane_table(lane, dm.HOP_OFFSET + 64 * 3 + 40), R_EXACT, 0x13572468 + lane)
        case.read(lane_table(lane, 2 * 77 + 1), R_EXACT, MAIN[77] >> 32)
        case.read(lane_table(lane, dm.SECOND_OFFSET + 200), R_EXACT, SECOND[200])
    case.read(dm.RISE_BASE + 31, R_EXACT, RISE[31])
    case.write(dm.FALL_BASE + 77, FALL[77])
    for lane in range(case.lanes):
        case.read(lane_reg(lane, dm.LANE_STATUS), R_EXACT, 1)

    # counters at the end of the window
    case.at_east(8 * (end - 60))
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
        case.check(lane_reg(lane, dm.DROPPED_WORDS))
        case.check(lane_reg(lane, dm.LATE_DESCRIPTORS))
    case.check(dm.REG_FH_ABSENT_DROPS)
    case.at_east(8 * end)
    case.figure(True)
    case.end()
    return case


def lanes():
    case = Case("lanes")
    case.load_gsm_tables()
    for lane in (0, 1):
        case.hop_words(lane, 2)
    # Lanes 2 and 3, where present, follow lanes 0 and 1 at the same indices:
    # lane 2 plays OFDM throughout, and lane 3 joins and leaves with lane 1.
    four = case.lanes > LANES_DUC
    if four:
        case.hop_words(3, 2)

    # lane 0 OFDM starts alone
    start = case.switch_index(margin=100 + 30 * case.added_lanes)
    case.ofdm_lane(0, start)
    if four:
        case.ofdm_lane(2, start)
    case.after(300)
    case.segment(0, start, stop=start + 600)
    if four:
        case.segment(2, start)

    # GSM lane 1 joins while lane 0 runs
    case.at_east(8 * (start + 60))
    start1 = case.gsm_lane(1)
    if four:
        case.gsm_lane(3, start1)
    case.after(RESET_GAP_NS)
    for stream in range(4):
        case.burst(1, stream, start1 + 30 + 11 * stream, 2, stream % 2,
                   0x5000 + 0x800 * stream)
    if four:
        for stream in range(4):
            case.burst(3, stream, start1 + 34 + 11 * stream, 2, (stream + 1) % 2,
                       0x4000 + 0x900 * stream)
    stop1 = start1 + 30 + 33 + burst_length(2, 0) + 12

    # lane 0 OFDM to GSM, enable held until the disable has passed
    switch1 = start + 600
    switch2 = switch1 + 130
    case.write(lane_reg(0, dm.LANE_SWITCH), switch1)
    case.write(lane_reg(0, dm.LANE_CTRL), 0, deadline=case.deadline_for(switch1))
    case.write(lane_reg(0, dm.LANE_CTRL), 2)
    case.write(lane_reg(0, dm.LANE_SWITCH), switch2)
    case.write(lane_reg(0, dm.LANE_CTRL), 3, deadline=8 * (switch1 - 8))
    case.read(lane_reg(0, dm.LANE_CTRL), R_EXACT, 3)

    # bursts of lane 0 once its GSM lane reset has run
    case.at_east(8 * (switch1 + 24))
    case.read(lane_reg(0, dm.LANE_STATUS), R_EXACT, 1)
    case.read(lane_reg(1, dm.LANE_STATUS), R_EXACT, 1)
    k = switch2 + 80
    assert k >= case.k_max() + START_LEAD
    case.burst(0, 1, k, 2, 1, 0x8000)
    case.burst(0, 3, k + 40, 1, 0, 0xA000)

    # late descriptors on one stream pass through its region and queue
    for number in range(14):
        case.send_descriptor(0, 2, dm.descriptor(0x1, 1, 0, 0x8000, 7 + number, 0))

    # lane 1 GSM to OFDM after its bursts, enable after the stop
    for lane in (1, 3) if four else (1,):
        case.write(lane_reg(lane, dm.LANE_SWITCH), stop1)
        case.write(lane_reg(lane, dm.LANE_CTRL), 2, deadline=case.deadline_for(stop1))
        case.write(lane_reg(lane, dm.LANE_CTRL), 0)

    # lane 1 as OFDM while lane 0 plays its bursts
    case.at_east(8 * (stop1 + 24))
    case.read(lane_reg(1, dm.LANE_STATUS), R_EXACT, 0)
    if four:
        case.read(lane_reg(2, dm.LANE_STATUS), R_EXACT, 1)
        case.read(lane_reg(3, dm.LANE_STATUS), R_EXACT, 0)
    # Send the rest of the late descriptors once lane 0 examines its queue,
    # so that no more than 16 wait there.
    assert stop1 > switch2
    for number in range(10):
        case.send_descriptor(0, 2, dm.descriptor(0x1, 1, 0, 0x8000, 21 + number, 0))
    restart1 = case.ofdm_lane(1, case.switch_index(margin=40 + 30 * case.added_lanes))
    if four:
        case.ofdm_lane(3, restart1)
    stop2 = restart1 + 200
    case.after(300)
    case.segment(1, restart1, stop=stop2)
    if four:
        case.segment(3, restart1)

    # lane 1 off and on again with new frequencies
    # The segment waits until East is 24 indices past stop2, and its words
    # must be sent TIMER_LEAD + 8 indices before again2.
    again2 = stop2 + 24 + TIMER_LEAD + 8 + 12
    case.write(lane_reg(1, dm.LANE_SWITCH), stop2)
    case.write(lane_reg(1, dm.LANE_CTRL), 0, deadline=case.deadline_for(stop2))
    for stream in range(4):
        case.write(lane_reg(1, dm.STREAM_FREQ + stream), case.rng.getrandbits(32))
    case.write(lane_reg(1, dm.LANE_SWITCH), again2)
    case.write(lane_reg(1, dm.LANE_CTRL), 1, deadline=8 * (stop2 - 8))
    case.at_east(8 * (stop2 + 24))
    case.segment(1, again2)

    end = max(k + burst_length(2, dm.PHASE_WRAP - 1), again2 + 120)
    case.at_east(8 * (end - 40))
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
        case.check(lane_reg(lane, dm.DROPPED_WORDS))
        case.check(lane_reg(lane, dm.LATE_DESCRIPTORS))
        case.check(lane_reg(lane, dm.LANE_STATUS))
    case.at_east(8 * end)
    case.end()
    return case


def tables():
    case = Case("tables")

    # identity, timer and reset values
    case.read(dm.REG_DUC_ID, R_EXACT, dm.DUC_ID_BASE + case.lanes)
    case.read(dm.REG_FRAME_TIMER, R_TIMER, TIMER_LEAD + 8)
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.LANE_CTRL))
        case.check(lane_reg(lane, dm.LANE_STATUS))

    # addresses with no register or table
    absent = (0x0002, 0x0004, 0x000F, 0x001A, 0x001F, 0x0030, 0x004F, 0x0050, 0x005F,
              0x0400, 0x1800, 0x1FFF, 0x2000, 0x2BFF, 0x3200, 0x4000, 0xFFFF)
    if case.lanes == 4:
        absent = (0x0002, 0x0004, 0x000F, 0x001A, 0x002F, 0x003A, 0x004F, 0x0050, 0x005F,
                  0x0070, 0x0400, 0x2000, 0x23FF, 0x2BFF, 0x3200, 0x4000, 0xFFFF)
    for address in absent:
        case.refused(address)
    case.refused(0x0002, write=True)
    case.refused(0x2000, write=True)

    # read-only registers and reserved bits
    case.write(dm.REG_DUC_ID, 0x12345678)
    case.read(dm.REG_DUC_ID, R_EXACT, dm.DUC_ID_BASE + case.lanes)
    last = case.lanes - 1
    case.write(lane_reg(last, dm.UNDERFLOWS), 0xFFFF)
    case.check(lane_reg(last, dm.UNDERFLOWS))
    case.write(lane_reg(last, dm.LANE_CTRL), 0xFFFFFFFE)
    case.read(lane_reg(last, dm.LANE_CTRL), R_EXACT, 2)
    case.write(lane_reg(last, dm.LANE_CTRL), 0)

    # lane registers read back
    for lane in range(case.lanes):
        case.write(lane_reg(lane, dm.LANE_SWITCH), case.rng.getrandbits(32))
        for stream in range(4):
            case.write(lane_reg(lane, dm.STREAM_FREQ + stream), case.rng.getrandbits(32))
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.LANE_SWITCH))
        for stream in range(4):
            case.check(lane_reg(lane, dm.STREAM_FREQ + stream))

    # every table of every lane, entries at both ends
    entries = {}
    for lane in range(case.lanes):
        for entry in (0, 1, 128, 255):
            value = case.rng.getrandbits(64)
            case.write(lane_table(lane, 2 * entry), value & dm.MASK32)
            case.write(lane_table(lane, 2 * entry + 1), value >> 32)
            entries[(lane, 2 * entry)] = value & dm.MASK32
            entries[(lane, 2 * entry + 1)] = value >> 32
        for entry in (0, 77, 255):
            address = dm.SECOND_OFFSET + entry
            entries[(lane, address)] = case.rng.getrandbits(32)
            case.write(lane_table(lane, address), entries[(lane, address)])
        for entry in (0, 63, 64, 255):
            address = dm.HOP_OFFSET + entry
            entries[(lane, address)] = case.rng.getrandbits(32)
            case.write(lane_table(lane, address), entries[(lane, address)])
    for (lane, address), value in entries.items():
        case.read(lane_table(lane, address), R_EXACT, value)

    # all-lanes window
    window = dm.ALL_LANES_BASE
    for offset in (2 * 5, 2 * 5 + 1, 2 * 200, 2 * 200 + 1, dm.SECOND_OFFSET + 9,
                   dm.HOP_OFFSET + 130):
        case.write(window + offset, case.rng.getrandbits(32))
    for lane in range(case.lanes):
        for offset in (2 * 5, 2 * 5 + 1, 2 * 200 + 1, dm.SECOND_OFFSET + 9,
                       dm.HOP_OFFSET + 130):
            case.check(lane_table(lane, offset))
    for offset in (2 * 5, 2 * 5 + 1, dm.SECOND_OFFSET + 9, dm.HOP_OFFSET + 130, 0x3FF):
        case.read(window + offset, R_EXACT, 0)

    # main-pulse low half is held until the high half
    old = case.model.read(lane_table(0, 2 * 128))
    case.write(lane_table(0, 2 * 128), 0xCAFE0001)
    case.read(lane_table(0, 2 * 128), R_EXACT, old)
    case.write(lane_table(0, 2 * 128), 0xCAFE0002)
    case.write(lane_table(0, 2 * 128 + 1), 0xBEEF0003)
    case.read(lane_table(0, 2 * 128), R_EXACT, 0xCAFE0002)
    case.read(lane_table(0, 2 * 128 + 1), R_EXACT, 0xBEEF0003)

    # ramp tables
    for base in (dm.RISE_BASE, dm.FALL_BASE):
        for entry in (0, 100, 255):
            case.write(base + entry, case.rng.getrandbits(32))
        for entry in (0, 100, 255):
            case.check(base + entry)

    # frames for other nodes and frames too close together
    for command in (0x00, 0x03, 0x81, 0x42, 0xC2, 0xFF):
        case.raw(command, 0x0011, 0x01020304)
    case.write(lane_reg(0, dm.LANE_SWITCH), 0x11111111)
    case.read(dm.REG_DUC_ID, R_BUSY, dm.DUC_ID_BASE + case.lanes, gap=8)
    case.write(lane_reg(0, dm.LANE_SWITCH), 0x22222222)
    case.write(lane_reg(0, dm.LANE_SWITCH), 0x33333333, EITHER, gap=8)
    case.read(lane_reg(0, dm.LANE_SWITCH), R_AFTER_BUSY, 0x33333333, 0x22222222)
    case.write(lane_reg(0, dm.LANE_SWITCH), 0)

    # GSM last lane stopped in mid-burst, then every table it reads reloaded
    case.load_gsm_tables()
    case.hop_words(last, 4)
    start = case.gsm_lane(last)
    case.after(300)
    case.burst(last, 0, start + 30, 12, 3, 0)
    case.burst(last, 1, start + 50, 12, 3, 0)
    stop = start + 400
    case.write(lane_reg(last, dm.LANE_SWITCH), stop)
    case.write(lane_reg(last, dm.LANE_CTRL), 2, deadline=case.deadline_for(stop))
    case.at_east(8 * (stop + 24))
    case.read(lane_reg(last, dm.LANE_STATUS), R_EXACT, 0)
    case.load(TABLE_MAIN, lane_table(last, 0), 120, 8)
    case.load(TABLE_SECOND, lane_table(last, dm.SECOND_OFFSET), 120, 8)
    for entry in (0, 3, 67, 255):
        case.write(lane_table(last, dm.HOP_OFFSET + entry), entry * 0x01010101)
    case.load(TABLE_RISE, dm.RISE_BASE, 120, 8)
    case.load(TABLE_FALL, dm.FALL_BASE, 120, 8)
    case.verify(TABLE_MAIN, lane_table(last, 0), 120, 8)
    case.verify(TABLE_SECOND, lane_table(last, dm.SECOND_OFFSET), 120, 8)
    case.verify(TABLE_RISE, dm.RISE_BASE, 120, 8)
    case.verify(TABLE_FALL, dm.FALL_BASE, 120, 8)
    for entry in (0, 3, 67, 255):
        case.check(lane_table(last, dm.HOP_OFFSET + entry))
    case.end()
    return case


def drops():
    case = Case("drops")
    case.load_gsm_tables()
    case.hop_words(1, 4)
    four = case.lanes > LANES_DUC
    if four:
        case.hop_words(2, 4)
        case.hop_words(3, 4)

    # words for both lanes before they are enabled
    start = case.switch_index(margin=60 + 15 * case.added_lanes)
    for number in range(20):
        case.word((dm.KIND_SAMPLES << 6) | (number & 3), 0x1000 + number)
    case.word((dm.KIND_SAMPLES << 6) | (1 << 3), 0x4444)
    case.send_descriptor(1, 1, dm.descriptor(5, 4, 0, 0x8000, start + 500, 0))
    if four:
        case.send_descriptor(3, 0, dm.descriptor(5, 4, 0, 0x8000, start + 500, 0))

    # lane 0 OFDM, lane 1 GSM with a passed switch index
    case.ofdm_lane(0, start)
    case.gsm_lane(1, 3, deadline=False)
    if four:
        case.gsm_lane(2, start)
        case.gsm_lane(3, start)
    case.after(300)

    # Late descriptors wait in lanes 2 and 3 until their start, so that every
    # stream's queue is popped from ten entries down, one per index.
    if four:
        for number in range(10):
            for lane in (2, 3):
                for stream in range(4):
                    case.send_descriptor(lane, stream, dm.descriptor(
                        0x1, 1, 0, 0x8000, start - 40 + number, 0))
    case.segment(0, start, reserved_every=3)
    case.read(lane_reg(1, dm.LANE_STATUS), R_EXACT, 0b101)
    case.read(lane_reg(0, dm.LANE_STATUS), R_EXACT, 0b001)

    # absent lanes and the reserved kind
    case.word((dm.KIND_SAMPLES << 6) | (2 << 3), 0x1111)
    case.word((dm.KIND_LOW << 6) | (7 << 3) | 2, 0x2222)
    case.word((dm.KIND_RESERVED << 6) | (0 << 3) | 1, 0x3333)

    # wrong kinds
    case.word((dm.KIND_SAMPLES << 6) | (1 << 3) | 2, 0x5555)
    case.send_descriptor(0, 3, dm.descriptor(5, 4, 0, 0x8000, start + 500, 0))

    # broken descriptor sequences on the GSM lane
    late = dm.descriptor(0x3, 2, 1, 0x8000, 10, 0)
    case.word((dm.KIND_LOW << 6) | (1 << 3) | 0, 0x6666)
    case.send_descriptor(1, 1, late)
    case.word((dm.KIND_HIGH << 6) | (1 << 3) | 2, 0x7777)
    case.word((dm.KIND_LOW << 6) | (1 << 3) | 3, 0x8888)
    case.word((dm.KIND_SAMPLES << 6) | (1 << 3) | 3, 0x9999)

    # words of other lanes between the halves of a descriptor, which then plays
    if four:
        case.word((dm.KIND_SAMPLES << 6) | (4 << 3) | 1, 0xAAAA)
        value = dm.descriptor(case.rng.getrandbits(6), 6, 2, 0x7000, start + 90,
                              case.rng.randrange(dm.PHASE_WRAP))
        case.word((dm.KIND_LOW << 6) | (3 << 3) | 2, value & ((1 << 128) - 1))
        case.word((dm.KIND_SAMPLES << 6) | (1 << 3) | 2, 0xBBBB)
        case.word((dm.KIND_HIGH << 6) | (5 << 3) | 2, 0xCCCC)
        case.word((dm.KIND_LOW << 6) | (6 << 3) | 2, 0xDDDD)
        case.word((dm.KIND_HIGH << 6) | (3 << 3) | 2, value >> 128)

    # late descriptors: just passed, and negative only as a signed difference
    now = int(case.n / 8)
    case.send_descriptor(1, 0, dm.descriptor(0x1, 1, 0, 0x8000, now - 40, 0))
    # Leave room for a late arrival, because the port can stall until lane 0 starts
    wrapped = (case.k_max() + 0x80001000) & dm.MASK32
    case.send_descriptor(1, 2, dm.descriptor(0x1, 1, 0, 0x8000, wrapped, 0))

    # a silent burst and a descriptor that starts inside it
    burst = start + 70
    after = case.burst(1, 1, burst, 1, 2, 0)
    case.send_descriptor(1, 1, dm.descriptor(0x1, 1, 0, 0x8000, burst + 100, 0))
    case.send_descriptor(1, 3, dm.descriptor(0x1, 1, 0, 0x8000,
                                             (case.k_max() + 0x40000000) & dm.MASK32, 0))

    # Lanes 2 and 3 run GSM a second time, from queues whose heads have
    # moved, again with a descriptor that starts inside a burst.
    if four:
        case.at_east(8 * (start + 100))
        stop = start + 340
        again = stop + 200
        for lane in (2, 3):
            case.write(lane_reg(lane, dm.LANE_SWITCH), stop)
            case.write(lane_reg(lane, dm.LANE_CTRL), 2, deadline=case.deadline_for(stop))
            case.write(lane_reg(lane, dm.LANE_SWITCH), again)
            case.write(lane_reg(lane, dm.LANE_CTRL), 3, deadline=8 * (stop - 8))
        case.at_east(8 * (stop + 24))
        for lane in (2, 3):
            finish = case.burst(lane, lane - 2, again + 30, 1, 1, 0x9000)
            case.send_descriptor(lane, lane - 2, dm.descriptor(0x1, 1, 0, 0x8000,
                                                               again + 130, 0))
        after = max(after, finish)

    # counters once the inside descriptor has been examined
    case.at_east(8 * (after + 30))
    case.check(dm.REG_FH_ABSENT_DROPS)
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.DROPPED_WORDS))
        case.check(lane_reg(lane, dm.LATE_DESCRIPTORS))
        case.check(lane_reg(lane, dm.UNDERFLOWS))
    case.at_east(8 * (after + 60))

    # drops just before a fronthaul reset, from a core reset that disables every lane
    case.reset(CORE, CLOCK_CORE, 0)
    after_core_reset(case)
    drop_tries(case)
    case.end()
    return case


def underflow():
    case = Case("underflow")
    start = case.switch_index(margin=60 + 30 * case.added_lanes)
    pause = start + 200
    release = pause + 60
    zero_to = release + TIMER_LEAD + 16 + GAP_SLACK + 8
    for lane in range(case.lanes):
        case.ofdm_lane(lane, start)
    case.after(300)

    # hold every word due from the pause on; the gap words carry zeros
    case.pause(pause)
    zero = dict(zero_from=(pause - start) // 4, zero_to=-(-(zero_to - start) // 4))
    for lane in range(case.lanes):
        case.segment(lane, start, **zero)

    # release once the gap has run for 60 indices
    case.at_east(8 * release)
    case.read(dm.REG_FRAME_TIMER, R_TIMER, TIMER_LEAD + 16)
    case.resume()

    # the count lies between the timer at the release and the catch-up
    case.at_east(8 * (zero_to + 40))
    for lane in range(case.lanes):
        case.read(lane_reg(lane, dm.UNDERFLOWS), R_UNDERFLOW, pause, GAP_SLACK)
        case.check(lane_reg(lane, dm.DROPPED_WORDS))
    case.at_east(8 * (zero_to + 300))
    for lane in range(case.lanes):
        case.read(lane_reg(lane, dm.UNDERFLOWS), R_REPEAT, 0)

    # then starve both lanes again and reset the fronthaul port
    starved_resets(case, zero_to + 460)
    case.end()
    return case


def starved_resets(case, stop):
    """Fronthaul resets while both lanes starve, with live samples before."""
    # The region words from before each reset must not play again: East
    # carries zeros from the starved index on, through the reset and flush.
    for segment in case.segments:
        if segment.stop is None:
            segment.stop = stop
    case.at_east(8 * (stop + 40))
    case.reset(FH, CLOCK_CORE, 0)
    case.at_east(8 * (stop + 240))

    # Sixteen streams resume over more than one index, so at four lanes the
    # first gap can leave the lanes one index apart. Their counts are then
    # compared by how far they move from here on.
    four = case.lanes > LANES_DUC
    if four:
        for lane in range(case.lanes):
            case.read(lane_reg(lane, dm.UNDERFLOWS), R_ANY)

    # Restart both lanes, starve them again and hold the reset for 200 ns,
    # so that the read sides wait on the flush request through the reset.
    restart = case.switch_index(margin=60 + 10 * case.added_lanes)
    for lane in range(case.lanes):
        case.segment(lane, restart, stop=restart + 160)
    case.on(T_READY)
    case.after(100)
    for lane in range(case.lanes):
        case.write(lane_reg(lane, dm.LANE_SWITCH), restart,
                   deadline=case.deadline_for(restart))
    case.at_east(8 * (restart + 200))
    case.reset(FH, CLOCK_FH, 1280, (0, 200, 0, 0))

    # Both lanes starved alike, so their counts stop at one value, and the
    # flush keeps them there. The model's flush index is only near the
    # reset's, so the counts are compared and not predicted.
    case.read(lane_reg(0, dm.UNDERFLOWS), R_ANY)
    for lane in range(1, case.lanes):
        case.read(lane_reg(lane, dm.UNDERFLOWS), R_STEP if four else R_MATCH,
                  lane_reg(0, dm.UNDERFLOWS))
    case.at_east(8 * (restart + 400))
    case.read(lane_reg(0, dm.UNDERFLOWS), R_REPEAT)


# East offsets of the flushes of starved lanes within an index
FLUSH_PHASES = (0, 1, 2, 3, 4, 5, 6, 7)


def starved_flushes(case, due):
    """Flush two lanes that starve alike and compare their underflow counts."""
    for phase in FLUSH_PHASES:
        case.at_east(8 * due + phase)
        case.reset(FH, CLOCK_CORE, 0)
        restart = case.switch_index(margin=20 + 10 * case.added_lanes)
        case.on(T_READY)
        case.after(100)
        for lane in range(case.lanes):
            case.write(lane_reg(lane, dm.LANE_SWITCH), restart,
                       deadline=case.deadline_for(restart))
        due = restart + 8
    case.at_east(8 * due + 3)
    case.reset(FH, CLOCK_CORE, 0)
    case.on(T_READY)
    case.after(100)
    case.read(lane_reg(0, dm.UNDERFLOWS), R_ANY)
    for lane in range(1, case.lanes):
        case.read(lane_reg(lane, dm.UNDERFLOWS), R_MATCH, lane_reg(0, dm.UNDERFLOWS))


def regions():
    case = Case("regions")

    # one stream runs 24 words ahead until its region stops the port
    start = case.switch_index(margin=120)
    case.ofdm_lane(0, start)
    case.after(300)
    case.pause(start + 32, 0b1101)
    ahead = case.segment(0, start)
    case.after(1500)
    case.held(ahead, 1, 29, 32)
    case.resume()
    case.at_east(8 * (start + 100))
    case.check(lane_reg(0, dm.UNDERFLOWS))
    case.check(lane_reg(0, dm.DROPPED_WORDS))

    # both lanes through a flush and a restart
    start1 = case.ofdm_lane(1, case.switch_index(margin=40 + 30 * case.added_lanes))
    for lane in range(2, case.lanes):
        case.ofdm_lane(lane, start1)
    case.after(300)
    for lane in range(1, case.lanes):
        case.segment(lane, start1)
    # flush with the old words from just before the reset as zeros
    case.at_east(8 * (start1 + 120))
    flush = int(case.n / 8) - 4
    for segment in case.segments:
        segment.zero_from = max(0, (flush - segment.start) // 4)
        segment.zero_to = UNBOUNDED
    case.reset(FH, CLOCK_FH, 1900)

    # restart both lanes after fh_ready has risen, with zeros before they starve
    restart = case.switch_index(margin=80 + 10 * case.added_lanes)
    starve = restart + 400
    for lane in range(case.lanes):
        case.segment(lane, restart, stop=starve, zero_from=(starve - restart) // 4 - 40,
                     zero_to=UNBOUNDED)
    case.on(T_READY)
    case.after(100)
    for lane in range(case.lanes):
        case.write(lane_reg(lane, dm.LANE_SWITCH), restart,
                   deadline=case.deadline_for(restart))

    # a second write before the restart index leaves the restart in place
    case.write(lane_reg(1, dm.LANE_SWITCH), restart + 300,
               deadline=case.deadline_for(restart))
    case.at_east(8 * (restart + 160))
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
        case.check(lane_reg(lane, dm.DROPPED_WORDS))

    # Starve both lanes alike and flush them at several phases of the index.
    # Every flush must stop both counts at one value, also when a due sample
    # meets the first cycle of the flush.
    starved_flushes(case, starve + 24)
    case.end()
    return case


# Restarts at a passed index. The tries stand 436 ring cycles apart, so each
# moves the ring frames by 1.97 ns against the 32.55 ns index period, and the
# 16 tries cover the whole period. Each try writes LANE_SWITCH some indices back
# from FRAME_TIMER after rst_fh_n was low for some ns, from an offset in ps after
# a clk_fh transfer.
RESTART_SPACING_NS = 436 * RING_NS
RESTART_TRIES = ((0, 6, 0), (40, 56, 900), (7, 20, 1700), (23, 11, 2400), (3, 35, 400),
                 (31, 8, 1300), (15, 44, 2100), (1, 14, 600), (36, 27, 1900),
                 (11, 50, 300), (27, 6, 1100), (19, 40, 2500), (5, 17, 800),
                 (38, 30, 1500), (13, 9, 2200), (33, 52, 100))


def restart_passed():
    case = Case("restart_passed")
    restart_tries(case)
    case.end()
    return case


def restart_tries(case):
    """Restarts of lane 0 at passed indices after fronthaul resets, from every lane disabled."""
    # lane 0 alone, at quarter turns, so that a later restart only delays East
    start = case.switch_index(margin=60)
    freqs = [case.rng.randrange(4) << 30 for _ in range(4)]
    case.ofdm_lane(0, start, freqs)
    case.after(300)
    case.segment(0, start)
    first = int(8 * (start + 80) * JESD_NS / RING_NS) * RING_NS + 5

    for number, (back, length, offset) in enumerate(RESTART_TRIES):
        read_at = first + number * RESTART_SPACING_NS

        # the old words from just before the reset carry zeros
        case.at_time(read_at - 1500)
        flush = int(case.n / 8) - 4
        segment = case.segments[-1]
        segment.zero_from = max(0, (flush - segment.start) // 4)
        segment.zero_to = UNBOUNDED
        case.reset(FH, CLOCK_FH, offset, (0, length, 0, 0))

        # Offer the new words before the restart, because a restart at once
        # would find the regions empty. They wait in the regions.
        case.on(T_READY)
        index = case.segment(0, 0, deadline=False)
        case.at_time(read_at)
        case.read(dm.REG_FRAME_TIMER, R_TIMER, TIMER_LEAD + 8)
        restart = case.restart_passed(0, back)
        case.segments[index].start = restart
        case.read(dm.REG_FRAME_TIMER, R_TIMER, TIMER_LEAD + 8)
        case.restart_seen(restart)

    case.at_time(first + len(RESTART_TRIES) * RESTART_SPACING_NS)
    case.check(lane_reg(0, dm.UNDERFLOWS))
    case.check(lane_reg(0, dm.DROPPED_WORDS))


# rst_fh_n low times in ns, 0 for the minimum of 6 ns
DROP_RESET_LENGTHS = (0, 11, 16)


def drops_reset_fh():
    case = Case("drops_reset_fh")
    drop_tries(case)
    case.end()
    return case


def drop_tries(case):
    """Words dropped 0 to 8 ns before rst_fh_n falls, with every lane disabled."""
    counters = (lane_reg(0, dm.DROPPED_WORDS), dm.REG_FH_ABSENT_DROPS)
    tags = ((dm.KIND_SAMPLES << 6) | 1, (dm.KIND_RESERVED << 6) | 2)
    for address in counters:
        case.check(address)

    # one word to a disabled lane or of kind 3, then rst_fh_n 0 to 8 ns after its transfer
    for length in DROP_RESET_LENGTHS:
        for offset in range(0, 8001, 500):
            for tag in tags:
                case.word(tag, case.rng.getrandbits(128))
                case.reset(FH, CLOCK_FH, offset, (0, length, 0, 0))
                case.after(300)
                for address in counters:
                    case.check(address)


def traffic(case, lanes=None, gsm=()):
    lanes = range(case.lanes) if lanes is None else lanes
    start = case.switch_index(margin=40 + 30 * max(0, len(lanes) + len(gsm) - LANES_DUC))
    for lane in lanes:
        case.ofdm_lane(lane, start)
    for lane in gsm:
        case.gsm_lane(lane, start)
    case.after(300)
    for lane in lanes:
        case.segment(lane, start)
    return start


def after_core_reset(case, lane=0):
    """Checks for the fronthaul word and the ring frame taken first after a core reset."""
    case.word((dm.KIND_SAMPLES << 6) | (lane << 3), 0xABCD)
    case.on(T_RELEASE)
    case.read(dm.REG_DUC_ID, R_EXACT, dm.DUC_ID_BASE + case.lanes)
    case.read(dm.REG_FRAME_TIMER, R_TIMER, TIMER_LEAD + 8)
    for number in range(case.lanes):
        case.check(lane_reg(number, dm.LANE_CTRL))
        case.check(lane_reg(number, dm.UNDERFLOWS))
    case.after(200)
    case.check(lane_reg(lane, dm.DROPPED_WORDS))


def reset_core():
    case = Case("reset_core")
    four = case.lanes > LANES_DUC
    case.load_gsm_tables()
    for lane in range(case.lanes):
        case.hop_words(lane, 1)

    # Even lanes play bursts across the first reset and odd lanes across the
    # second, every stream in its falling ramp, and all lanes again at the end.
    even = range(0, case.lanes, 2)
    odd = range(1, case.lanes, 2)
    phases = ((CLOCK_FH, 800, even), (CLOCK_CORE, 200, odd), (CLOCK_JESD, 3900, ()))
    for clock, offset, gsm in phases:
        ofdm = [lane for lane in range(case.lanes) if lane not in gsm]
        start = traffic(case, ofdm, gsm=gsm)
        if four and 2 in gsm:
            queue_heads(case, start)
        due = start + 120
        for lane in gsm:
            due = max(due, falling_bursts(case, lane, start))
        case.at_east(8 * due)
        case.reset(CORE, clock, offset)
        after_core_reset(case)

    start = traffic(case, [], gsm=range(case.lanes))
    end = start
    for lane in range(case.lanes):
        end = max(end, ramp_bursts(case, lane, start, 3)[1])
    if four:
        waiting_descriptors(case, start)
    case.at_east(8 * max(start + 150, end + 8))
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
        case.check(lane_reg(lane, dm.LATE_DESCRIPTORS))
    case.end()
    return case


def ramp_bursts(case, lane, start, bit_count, fall_within=None):
    """Send a burst on each stream of a GSM lane; returns the last fall start and the end."""
    first = max(start + 8, case.k_max() + START_LEAD)
    fall = end = first
    for stream in range(4):
        phase = case.rng.randrange(dm.PHASE_WRAP)
        if fall_within is not None:
            phase = case.rng.randrange(dm.PHASE_WRAP - fall_within * dm.PHASE_STEP,
                                       dm.PHASE_WRAP)
        burst_end = case.burst(lane, stream, first + 5 * stream, bit_count, 0,
                               0x6000 + 0x1800 * stream, phase)
        fall = max(fall, burst_end - dm.RAMP_LENGTH)
        end = max(end, burst_end)
    return fall, end


def falling_bursts(case, lane, start):
    """Start a two-bit burst on each stream of a GSM lane; returns an index at which all fall."""
    # The falling ramps start 114 to 154 samples into their bursts and last 512,
    # so a core reset 16 indices after the last start finds both ramp
    # positions of every stream well away from their reset values.
    fall, _ = ramp_bursts(case, lane, start, 2, fall_within=40)
    return fall + 16


def queue_heads(case, start):
    """Move lane 2's queue heads with late descriptors before a core reset."""
    for number in range(3):
        for stream in range(4):
            case.send_descriptor(2, stream, dm.descriptor(0x1, 1, 0, 0x8000,
                                                          start - 40 + number, 0))


def waiting_descriptors(case, start):
    """Queue one descriptor a stream on lane 2 that waits past the end of the run."""
    # After the core reset each queue must read from its first entry again.
    # A head left where the late descriptors moved it reads an entry that was
    # never written, and counts it as late.
    for stream in range(4):
        case.send_descriptor(2, stream, dm.descriptor(0x1, 1, 0, 0x8000, start + 100000, 0))


def reset_fh():
    case = Case("reset_fh")
    case.load_ramp_start()
    ofdm_lanes = range(0, case.lanes, 2)
    start = traffic(case, ofdm_lanes)
    for lane in range(1, case.lanes, 2):
        case.gsm_lane(lane)
    phases = ((0, 0), (1280, 0), (2500, 0), (600, 24))
    for number, (offset, length) in enumerate(phases):
        # the old words from just before the reset carry zeros
        case.at_east(8 * (start + 160))
        flush = int(case.n / 8) - 4
        for index in range(len(case.segments)):
            segment = case.segments[index]
            if segment.lane in ofdm_lanes and segment.zero_from is None:
                segment.zero_from = max(0, (flush - segment.start) // 4)
                segment.zero_to = UNBOUNDED
        case.reset(FH, CLOCK_FH, offset, (0, length, 0, 0))

        # new words are offered before fh_ready rises, restart after it
        restart = case.switch_index(margin=60 + 10 * case.added_lanes)
        for lane in ofdm_lanes:
            case.segment(lane, restart)
        case.on(T_READY)
        case.after(100)
        for lane in ofdm_lanes:
            case.write(lane_reg(lane, dm.LANE_SWITCH), restart,
                       deadline=case.deadline_for(restart))
        start = restart
    case.at_east(8 * (start + 160))
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
        case.check(lane_reg(lane, dm.DROPPED_WORDS))

    # Restart lane 0 at passed indices after a core reset at a whole microsecond,
    # because the tries are timed against clk_ring, which runs on from power-up.
    case.reset_core_at(1000 * (int(case.n * JESD_NS) // 1000 + 2))
    after_core_reset(case)
    restart_tries(case)
    case.end()
    return case


def reset_jesd():
    case = Case("reset_jesd")
    four = case.lanes > LANES_DUC
    start = full_scale_traffic(case) if four else traffic(case)
    case.at_east(8 * (start + 20))
    for offset in (300, 2000, 3900):
        case.at_east(case.n + 8 * 60)
        case.reset(JESD, CLOCK_JESD, offset)
        case.on(T_RELEASE)
        case.read(dm.REG_DUC_ID, R_EXACT, dm.DUC_ID_BASE + case.lanes)
    if four:
        window_edges(case)
    case.at_east(case.n + 8 * 100)
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
        case.check(lane_reg(lane, dm.DROPPED_WORDS))
    if four:
        east_timing(case)
    case.end()
    return case


def east_latency():
    case = Case("east_latency")
    east_timing(case)
    case.end()
    return case


# East timing of lanes 0 and 1 from a core reset at a fixed time
TIMING_RESET_NS = 42000
TIMING_JESD_PS = 913
TIMING_FLUSHES = (300, 520, 770)

# Figures of duc at two lanes on the same stimulus (run bench-3): the clk_jesd
# edge of the first sample after each release (the core reset, then each East
# flush), the samples lost at each flush, and the cycles without a sample in
# each window while the port outruns the pipeline.
TIMING_STARTS = ((32, 0), (207, 7), (201, 3), (207, 7))
TIMING_GAPS = (2299, 2299)


def east_timing(case):
    """The East start and latency of lanes 0 and 1, the same at every lane count."""
    # The phase starts at one time in every run, so that every clock meets the
    # core reset at the same phase, and draws from its own seed, so that duc4
    # sees exactly the stimulus of duc. Lanes 2 and 3 stay disabled.
    case.rng = random.Random(TIMING_RESET_NS)
    case.at_time(TIMING_RESET_NS)
    case.reset(CORE, CLOCK_CORE, 0)
    case.east_start(*TIMING_STARTS[0])
    start = traffic(case, range(2))

    # Above the pipeline's rate the port runs the buffers empty, so every
    # sample leaves as soon as it crosses and the gaps show the latency.
    case.at_east(8 * (start + 40))
    case.jesd_clock(TIMING_JESD_PS)
    case.east_gaps(int(case.n) + 400, 1024, TIMING_GAPS[0])
    for number, offset in enumerate(TIMING_FLUSHES):
        case.at_east(case.n + 200)
        case.reset(JESD, CLOCK_JESD, offset)
        case.east_start(*TIMING_STARTS[1 + number])
    case.east_gaps(int(case.n) + 400, 1024, TIMING_GAPS[1])
    case.jesd_clock(int(JESD_NS * 1000))
    case.at_east(case.n + 8 * 40)
    for lane in range(2):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
        case.check(lane_reg(lane, dm.DROPPED_WORDS))


def full_scale_traffic(case):
    """Every lane at full scale from one index, for the carry stage of the combiner."""
    # All lanes start at one index, so their words of one index reach the
    # combiner in adjacent cycles, and after each East flush the combiner
    # runs at its own rate, with every release right after its last take.
    # Lane 2 repeats lane 0, so that the sums often leave 18 bits.
    start = case.switch_index(margin=40 + 30 * case.added_lanes)
    freqs = [[case.rng.getrandbits(32) for _ in range(4)] for _ in range(case.lanes)]
    seeds = [[case.rng.getrandbits(32) | 1 for _ in range(4)] for _ in range(case.lanes)]
    freqs[2], seeds[2] = freqs[0], seeds[0]
    for lane in range(case.lanes):
        case.ofdm_lane(lane, start, freqs[lane])
    case.after(300)

    # every lane opens with impulses on the first halfband's rounding boundary
    streams = boundary_words()
    for lane in range(case.lanes):
        for stream, words in enumerate(streams):
            for word in words:
                case.word((dm.KIND_SAMPLES << 6) | (lane << 3) | stream, word)
    for lane in range(case.lanes):
        case.segment(lane, start + 4 * len(streams[0]), seeds=seeds[lane],
                     shifts=[0, 0, 0, 0])
    return start


def boundary_words(count=24, spacing=16):
    """Words of four streams with impulses on the rounding boundary of halfband1."""
    # An impulse v meets tap c when c * v + 2^14 is one below a multiple of
    # 2^15, so a rounding constant one too large moves that output by one.
    _, shift, taps = dm.HALFBAND1
    modulus = 1 << shift
    values = [dm.signed((modulus // 2 - 1) * pow(tap, -1, modulus), 16)
              for tap in taps if tap % 2]
    streams = []
    for stream in range(4):
        samples = [(0, 0)] * (4 * count)
        for number, position in enumerate(range(spacing // 2, 4 * count, spacing)):
            i = values[(number + stream) % len(values)]
            q = values[(number + stream + 1) % len(values)]
            samples[position] = (i, q)
        streams.append([sum(dm.pack_iq(*samples[4 * w + k]) << (32 * k) for k in range(4))
                        for w in range(count)])
    return streams


def window_edges(case):
    """Lane 3 leaves and joins again while the others run, with an East flush after."""
    stop = case.switch_index(margin=20)
    for segment in case.segments:
        if segment.lane == 3:
            segment.stop = stop
    case.write(lane_reg(3, dm.LANE_SWITCH), stop)
    case.write(lane_reg(3, dm.LANE_CTRL), 0, deadline=case.deadline_for(stop))

    # The enable is held until the disable has passed, and the new words are
    # sent once the lane reset has run. They carry impulses on the rounding
    # boundary of the first halfband, at zero frequency.
    again = stop + 24 + TIMER_LEAD + 8 + 12
    case.ofdm_lane(3, again, [0, 0, 0, 0])
    case.at_east(8 * (stop + 24))
    streams = boundary_words()
    for stream, words in enumerate(streams):
        for word in words:
            case.word((dm.KIND_SAMPLES << 6) | (3 << 3) | stream, word)
    case.segment(3, again + 4 * len(streams[0]), shifts=[0, 0, 0, 0])
    case.at_east(8 * (again + 40))
    case.read(lane_reg(3, dm.LANE_STATUS), R_EXACT, 1)
    case.reset(JESD, CLOCK_JESD, 1100)
    case.on(T_RELEASE)
    case.read(lane_reg(3, dm.LANE_SWITCH), R_EXACT, again)


def reset_ring():
    case = Case("reset_ring")
    start = traffic(case)
    case.at_east(8 * (start + 40))

    # in the data bytes of a read
    case.read(lane_reg(0, dm.LANE_SWITCH), R_ANY | READ_NOWAIT, 0)
    case.on(T_RING_CYCLE, 4)
    case.reset(RING, CLOCK_RING, 2300)
    case.on(T_RELEASE)
    case.read(lane_reg(0, dm.LANE_SWITCH), R_EXACT, start)

    # in the handshake of a table write
    last = case.lanes - 1
    case.write(lane_table(last, dm.HOP_OFFSET + 9), 0x11112222)
    case.write(lane_table(last, dm.HOP_OFFSET + 9), 0x33334444, NOWAIT)
    case.on(T_RING_CYCLE, 9)
    case.reset(RING, CLOCK_RING, 7100)
    case.on(T_RELEASE)
    case.read(lane_table(last, dm.HOP_OFFSET + 9), R_EITHER | RETRY, 0x11112222, 0x33334444)

    # between frames
    case.after(500)
    case.reset(RING, CLOCK_RING, 9900)
    case.on(T_RELEASE)
    case.read(dm.REG_DUC_ID, R_EXACT, dm.DUC_ID_BASE + case.lanes)
    case.at_east(8 * (start + 250))
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
    case.end()
    return case


def reset_all():
    case = Case("reset_all")
    everything = CORE | FH | JESD | RING
    start = traffic(case)
    case.at_east(8 * (start + 100))
    case.reset(everything, CLOCK_FH, 1500)
    after_core_reset(case)
    start = traffic(case)
    case.at_east(8 * (start + 100))
    case.reset(everything, CLOCK_JESD, 2100, (0, 30, 0, 0))
    after_core_reset(case, lane=case.lanes - 1)
    start = traffic(case)
    case.at_east(8 * (start + 120))
    for lane in range(case.lanes):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
    case.end()
    return case


def ring_reset_write():
    case = Case("ring_reset_write")
    targets = (
        ("hop", lambda e: lane_table(case.lanes - 1, dm.HOP_OFFSET + e)),
        ("rise", lambda e: dm.RISE_BASE + e),
    )
    cycles = range(0, 26)

    # known contents around the trial entries
    for _, address in targets:
        for entry in range(0, 32):
            case.write(address(entry), case.rng.getrandbits(32) | 1)
    for entry in range(0, 32):
        value = case.rng.getrandbits(64) | 1
        case.write(lane_table(0, 2 * entry), value & dm.MASK32)
        case.write(lane_table(0, 2 * entry + 1), value >> 32)

    # one pending write per cycle, ring reset in that cycle
    for cycle in cycles:
        entry = cycle % 24 + 1
        offset = (cycle * 1370 + 450) % 10000
        for _, address in targets:
            old = case.model.read(address(entry))
            new = case.rng.getrandbits(32) | 2
            case.write(address(entry), new, NOWAIT)
            case.on(T_RING_CYCLE, cycle)
            case.reset(RING, CLOCK_RING, offset)
            case.on(T_RELEASE)
            case.read(address(entry), R_EITHER | RETRY, old, new)
            case.write(address(entry), old)

        old_low = case.model.read(lane_table(0, 2 * entry))
        old_high = case.model.read(lane_table(0, 2 * entry + 1))
        new = case.rng.getrandbits(64) | 3
        case.write(lane_table(0, 2 * entry), new & dm.MASK32)
        case.write(lane_table(0, 2 * entry + 1), new >> 32, NOWAIT)
        case.on(T_RING_CYCLE, cycle)
        case.reset(RING, CLOCK_RING, offset)
        case.on(T_RELEASE)
        case.read(lane_table(0, 2 * entry), R_EITHER | RETRY, old_low, new & dm.MASK32)
        case.read(lane_table(0, 2 * entry + 1), R_SAME, old_high, new >> 32)
        case.write(lane_table(0, 2 * entry), old_low)
        case.write(lane_table(0, 2 * entry + 1), old_high)

    # nothing else written
    for _, address in targets:
        for entry in range(0, 32):
            case.check(address(entry))
    for entry in (0, 1, 12, 24, 25, 31):
        case.check(lane_table(0, 2 * entry))
        case.check(lane_table(0, 2 * entry + 1))
    case.end()
    return case


def lanes_case(count):
    """Short OFDM run on every lane, for the bench built with NUM_LANES = count."""
    case = Case(f"lanes{count}", lanes=count)
    case.read(dm.REG_DUC_ID, R_EXACT, dm.DUC_ID_BASE + count)
    start = case.switch_index(margin=40 + 40 * count)
    for lane in range(count):
        case.ofdm_lane(lane, start)
    case.after(300)
    for lane in range(count):
        case.segment(lane, start)
    case.write(lane_table(count - 1, dm.HOP_OFFSET + 5), 0x0BADCAFE)
    case.read(lane_table(count - 1, dm.HOP_OFFSET + 5), R_EXACT, 0x0BADCAFE)
    case.refused(lane_reg(count, dm.LANE_CTRL))
    case.refused(lane_table(count, 0))
    case.word((dm.KIND_SAMPLES << 6) | (count << 3), 0x77)
    case.at_east(8 * (start + 200))
    case.check(dm.REG_FH_ABSENT_DROPS)
    for lane in range(count):
        case.check(lane_reg(lane, dm.UNDERFLOWS))
        case.check(lane_reg(lane, dm.DROPPED_WORDS))
    case.end()
    return case


# the runs of the sign-off bench
SIGNOFF_RUNS = ("workload", "lanes", "tables", "drops", "underflow", "reset_core",
                "reset_fh", "reset_jesd", "reset_ring", "reset_all", "ring_reset_write",
                "regions")

# The runs written for duc4 add the stand-alone tries that drops and reset_fh
# repeat after a core reset, so that a failure can be run on its own.
DUC4_RUNS = SIGNOFF_RUNS + ("restart_passed", "drops_reset_fh")

RUNS = {
    "workload": workload,
    "lanes": lanes,
    "tables": tables,
    "drops": drops,
    "underflow": underflow,
    "reset_core": reset_core,
    "reset_fh": reset_fh,
    "reset_jesd": reset_jesd,
    "reset_ring": reset_ring,
    "reset_all": reset_all,
    "ring_reset_write": ring_reset_write,
    "regions": regions,
    "restart_passed": restart_passed,
    "drops_reset_fh": drops_reset_fh,
    "east_latency": east_latency,
    "lanes4": lambda: lanes_case(4),
    "lanes5": lambda: lanes_case(5),
}


def show(name, index):
    case = RUNS[name]()
    epochs = case.expected()
    for epoch, words in enumerate(epochs):
        for n in range(max(0, index - 4), min(len(words), index + 12)):
            row = words[n]
            text = " ".join(f"{int(row[a]):08x}" for a in (3, 2, 1, 0))
            print(f"epoch {epoch} n {n}: {text} crc {dm.crc16(dm.east_word(row)):04x}")


def main():
    global LANES, RAMP_START
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--show", nargs=2, metavar=("RUN", "N"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--lanes", type=int, default=LANES_DUC, choices=(2, 4),
                        help="lane count of the design: 2 for duc, 4 for duc4")
    parser.add_argument("--out", help="output folder (default tests/cases, or "
                        "tests/cases/duc4 for four lanes)")
    parser.add_argument("--without-ramp-start", action="store_true",
                        help="leave out the first ramp words, for the four-state selftest")
    args = parser.parse_args()
    LANES = args.lanes
    RAMP_START = not args.without_ramp_start
    runs = RUNS if LANES == LANES_DUC else {name: RUNS[name] for name in DUC4_RUNS}
    if args.show:
        show(args.show[0], int(args.show[1]))
        return 0

    out = args.out or (HERE if LANES == LANES_DUC else os.path.join(HERE, f"duc{LANES}"))
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "tables.hex"), "w") as handle:
        handle.write(GENERATED + "".join(f"{v:08x}\n" for v in table_words()))
    for name, build in runs.items():
        if args.only and name not in args.only:
            continue
        print(f"generating {name} for {LANES} lanes")
        build().write_files(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
