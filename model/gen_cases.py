#!/usr/bin/env python3
"""Writes the top-level testbench cases (tests/cases/bench/) from the detector model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import estimator as est  # noqa: E402
import glrt_model as gm  # noqa: E402
import lane  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases", "bench")
COMMAND = "python3 model/gen_cases.py"

# Operation codes shared with the testbench
OP_HEADER = 0x00
OP_BEAT = 0x01
OP_REG_WRITE = 0x02
OP_REG_READ = 0x03
OP_WAIT_CORE = 0x04
OP_WAIT_REG = 0x05
OP_WAIT_BEATS = 0x06
OP_WAIT_WORDS = 0x07
OP_WAIT_REG_IDLE = 0x08
OP_WAIT_STREAM_IDLE = 0x09
OP_RESET_ASSERT = 0x0A
OP_RESET_RELEASE = 0x0B
OP_DET_READY = 0x0C
OP_POLL = 0x0D
OP_MARK = 0x0E
OP_END = 0x0F
OP_REPLAY = 0x10
OP_WAIT_PS = 0x11
OP_TEST_MODE = 0x12

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

CORE = 1
REGISTER = 2
BOTH = 3

# Minimum length of either reset
RESET_PS = 80000

# Release of a reset after a core edge, past the testbench's 1 ns drive delay
EDGE_OFFSET_PS = 2000

# Bound on SET_CURRENT after a commit's acknowledge, in microseconds
PULL_LIMIT_US = 8

ALL_BITS = 0xFFFFFFFF


class Case:
    """Operations for the testbench and the model's view of them, built side by side."""

    def __init__(self, name, limit_us):
        self.name = name
        self.limit_us = limit_us
        self.ops = []
        self.detector = gm.Detector()
        self.staging = gm.reset_words()
        self.step = 0
        self.sent = {}

    # Operation list
    def op(self, code, argument=0, flags=0, data=0):
        self.ops.append((code, argument, flags, data))

    def mark(self):
        self.step += 1
        self.op(OP_MARK, data=self.step)

    # Stream
    def beat(self, first, last, data, gap=0):
        self.op(OP_BEAT, gap, (first << 1) | last, data)
        self.detector.apply(gm.Event("beat", first=first, last=last, data=data, gap=gap))

    def send(self, beats, gaps=None):
        """Queues beats; a list sent before without gaps is replayed from its first copy."""
        key = id(beats)
        if gaps is None and key in self.sent and self.sent[key][2] is beats:
            start, count, _ = self.sent[key]
            self.op(OP_REPLAY, data=(count << 32) | start)
            for beat in beats:
                self.detector.apply(gm.Event("beat", first=beat.first, last=beat.last, data=beat.data))
            return
        if gaps is None:
            # the list is kept so that its id cannot be taken by a later one
            self.sent[key] = (len(self.ops) + 1, len(beats), beats)
        for index, beat in enumerate(beats):
            self.beat(beat.first, beat.last, beat.data, gaps[index] if gaps is not None else 0)

    # Register port
    def write(self, address, data, wait=True, persist=False, held=0):
        """A persistent access may start in a register reset and holds its request through it.

        held is the least number of register clock edges to the acknowledge, for a
        commit that must wait for a pull in progress.
        """
        self.op(OP_REG_WRITE, address, (0 if wait else 1) | (2 if persist else 0), (held << 32) | data)
        self.detector.apply(gm.Event("write", address=address, data=data))

    def read(self, address, mask=ALL_BITS, wait=True, persist=False):
        event = gm.Event("read", address=address)
        self.detector.apply(event)
        self.op(OP_REG_READ, address, (0 if wait else 1) | (2 if persist else 0), (mask << 32) | event.result)
        return event.result

    def poll(self, address, value, mask, limit_us=0):
        self.op(OP_POLL, address, limit_us, (mask << 32) | value)

    def settle(self, limit_us=0):
        """Waits until SET_CURRENT reads 1, so the next smp_first latches the committed set."""
        self.poll(gm.ADDR_STATUS, gm.STATUS_SET_CURRENT, gm.STATUS_SET_CURRENT, limit_us)
        self.detector.apply(gm.Event("pull"))

    def commit(self):
        self.write(gm.ADDR_CONTROL, 1)
        self.settle(PULL_LIMIT_US)

    def configure(self, cfg, commit=True):
        for index, word in enumerate(gm.config_words(cfg)):
            address = [gm.ADDR_WINDOW, gm.ADDR_SWEEP_CELLS, gm.ADDR_FLOOR][index] if index < 3 else gm.ADDR_ETA + index - 3
            self.write(address, word)
        if commit:
            self.commit()

    # Waits
    def wait_core(self, cycles):
        while cycles > 0:
            self.op(OP_WAIT_CORE, min(cycles, 0xFFFF))
            cycles -= 0xFFFF

    def wait_reg(self, cycles):
        while cycles > 0:
            self.op(OP_WAIT_REG, min(cycles, 0xFFFF))
            cycles -= 0xFFFF

    def wait_ps(self, picoseconds):
        self.op(OP_WAIT_PS, data=picoseconds)

    def wait_beats(self, count):
        self.op(OP_WAIT_BEATS, data=count)

    def wait_words(self):
        self.op(OP_WAIT_WORDS, data=self.detector.count_words())

    def wait_stream(self):
        self.op(OP_WAIT_STREAM_IDLE)

    def wait_registers(self):
        self.op(OP_WAIT_REG_IDLE)

    def det_ready(self, mode, percent=100):
        self.op(OP_DET_READY, percent, mode)

    def test_mode(self, value):
        self.op(OP_TEST_MODE, 0, value)

    # Resets
    def reset_assert(self, which):
        resume = 0
        if which & CORE:
            self.detector.apply(gm.Event("core_reset"))
            resume = self.detector.outcome.resume[-1]
        if which & REGISTER:
            self.detector.apply(gm.Event("reg_reset"))
            self.staging = gm.reset_words()
        self.op(OP_RESET_ASSERT, 0, which, resume)

    def reset_release(self, which):
        self.op(OP_RESET_RELEASE, 0, which)

    def reset_pulse(self, which):
        self.reset_assert(which)
        self.wait_ps(RESET_PS)
        self.reset_release(which)

    # Output
    def write_files(self):
        outcome = self.detector.finish()
        self.op(OP_END)
        words = outcome.words
        header = (OP_HEADER, self.limit_us, 0, (len(words) << 32) | (len(self.ops) + 1))
        os.makedirs(OUTPUT, exist_ok=True)
        with open(os.path.join(OUTPUT, f"{self.name}.ops.hex"), "w") as handle:
            handle.write(f"// Generated by {COMMAND}; do not edit\n")
            for code, argument, flags, data in [header] + self.ops:
                handle.write(f"{code:02x}{argument:04x}{flags:02x}{data:016x}\n")
        with open(os.path.join(OUTPUT, f"{self.name}.words.hex"), "w") as handle:
            handle.write(f"// Generated by {COMMAND}; do not edit\n")
            for word in words:
                handle.write(f"{word:010x}\n")
        return outcome


# Sample fields
class Field:
    """Complex samples of pulses 0 to 11 over sweep cells first_cell onward."""

    def __init__(self, cells, first_cell=-est.TILE_MARGIN):
        self.first_cell = first_cell
        self.values = np.zeros((est.PULSES, cells), complex)

    def cells(self):
        return np.arange(self.values.shape[1]) + self.first_cell

    def add_noise(self, rng, sigma):
        shape = self.values.shape
        self.values += sigma * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))

    def add_clutter(self, rng, power, width, doppler, shape=None, correlation_cells=6):
        """Gaussian-spectrum clutter of the given mean power, with an optional gamma texture over range."""
        n = np.arange(est.PULSES)
        spacing = n[:, None] - n[None, :]
        correlation = np.exp(-2.0 * (np.pi * width * spacing) ** 2) * np.exp(2j * np.pi * doppler * spacing)
        factor = np.linalg.cholesky(correlation + 1e-9 * np.eye(est.PULSES))
        count = self.values.shape[1]
        white = (rng.standard_normal((est.PULSES, count)) + 1j * rng.standard_normal((est.PULSES, count))) / np.sqrt(2.0)
        clutter = factor @ white
        if shape is not None:
            texture = rng.gamma(shape, 1.0 / shape, count)
            kernel = np.ones(correlation_cells) / correlation_cells
            texture = np.convolve(texture, kernel, mode="same")
            clutter = clutter * np.sqrt(texture / texture.mean())
        self.values += np.sqrt(power) * clutter

    def add_target(self, cell, doppler_bin, amplitude, phase=0.0):
        n = np.arange(est.PULSES)
        self.values[:, cell - self.first_cell] += amplitude * np.exp(1j * (2.0 * np.pi * doppler_bin * n / est.PULSES + phase))

    def word(self, pulse, cell):
        value = self.values[pulse, cell - self.first_cell]
        i_part = int(np.clip(np.round(value.real), -32768, 32767))
        q_part = int(np.clip(np.round(value.imag), -32768, 32767))
        return est.pack(i_part, q_part)


def field_for(cells):
    tiles = est.tiles_per_sweep(cells)
    return Field(est.TILE_CUTS * tiles + 2 * est.TILE_MARGIN)


def sweep(field, cells):
    return est.sweep_beats(field.word, gm.config_with(sweep_cells=cells))


def thresholds(low, high):
    """ETA per bin, a ramp from low to high (values of eta, not register codes)."""
    return [int(round(1024 * value)) for value in np.linspace(low, high, est.PULSES)]


# Threshold edges
def lane_sums(load):
    """X, Q and U of one CUT load as the lane forms them, or None for a skipped load."""
    lags_re = [lane.to_signed(v, lane.LAG_BITS) for v in load.lag_re]
    lags_im = [lane.to_signed(v, lane.LAG_BITS) for v in load.lag_im]
    exp = load.exp - 64 if load.exp >= 32 else load.exp
    if load.blank or load.k == 0 or not (1 << lane.LAG0_EXP) <= lags_re[0] < (1 << (lane.LAG0_EXP + 1)):
        return None
    orders, _ = lane.levinson(lags_re, lags_im)
    q, r = lane.half_shift(exp)
    x_acc, q_acc, u_acc = lane.whiten(orders, lane.parse_samples(load.smp), (q, r))
    return x_acc, q_acc, u_acc, r


def bin_hit(load, sums, d, eta, left_flip=0):
    """The lane's decision in bin d, as lane.compare takes it, with left_flip XORed into its left operand.

    The flip only applies when the left side has the larger exponent, because that is
    the side the lane shifts.
    """
    x_acc, q_acc, u_acc, r = sums
    x_man, x_shift = lane.unsigned_float(x_acc + (1 << lane.ACC_FRACTION), lane.POWER_MAN_BITS)
    um_re, um_im, u_shift = lane.block_float(u_acc[d][0], u_acc[d][1])
    a_man, a_shift = lane.unsigned_float(um_re * um_re + um_im * um_im, lane.POWER_MAN_BITS)
    s_man, s_shift = lane.unsigned_float(x_man * eta, lane.POWER_MAN_BITS)
    q_man, q_shift = lane.unsigned_float(q_acc[d], lane.POWER_MAN_BITS)
    left = a_man * load.k
    right = q_man * s_man
    difference = (a_shift + 2 * u_shift + 10) - (q_shift + s_shift + x_shift + r)
    if difference >= 0:
        return ((left ^ left_flip) << difference) > right
    return left > (right << -difference)


def edge_eta(load, sums, d, left_flip=0):
    """Largest eta that still gives a hit in bin d (0 when none does)."""
    low, high = 0, 0xFFFF
    while low < high:
        middle = (low + high + 1) // 2
        if bin_hit(load, sums, d, middle, left_flip):
            low = middle
        else:
            high = middle - 1
    return low


def median_edges(loads):
    """Per bin, the eta that splits the CUTs' decisions in half."""
    edges = [[] for _ in range(est.PULSES)]
    for load in loads:
        sums = lane_sums(load)
        if sums is not None:
            for d in range(est.PULSES):
                edges[d].append(edge_eta(load, sums, d))
    return [int(np.median(values)) for values in edges]


def fine_edges(loads, base, flip, skip=0):
    """Per bin, an eta at which the first CUT whose decision depends on bits flip of the
    left operand sits right at the edge, passing over the first skip such CUTs. Bins with
    no such CUT keep their base value."""
    eta = list(base)
    picked = {}
    passed = [0] * est.PULSES
    for index, load in enumerate(loads):
        sums = lane_sums(load)
        if sums is None:
            continue
        for d in range(est.PULSES):
            if d in picked:
                continue
            exact = edge_eta(load, sums, d)
            changed = edge_eta(load, sums, d, flip)
            if exact != changed and 0 < exact < 0xFFFF:
                if passed[d] < skip:
                    passed[d] += 1
                    continue
                picked[d] = index
                eta[d] = max(exact, changed)

    # bin_hit repeats the lane's compare, so check it against the model itself
    for d, index in picked.items():
        load = loads[index]
        x_acc, q_acc, u_acc, r = lane_sums(load)
        hits = lane.compare(load.k, eta, x_acc, q_acc, u_acc, r)
        assert bool(hits >> d & 1) == bin_hit(load, lane_sums(load), d, eta[d]), f"bin {d}: edge search and model disagree"
    return eta


def cut_edges(load, above=False):
    """Per bin, the largest eta at which the CUT still hits, or with above the smallest
    at which it no longer does. Bins with no edge in range keep 0xFFFF."""
    eta = [0xFFFF] * est.PULSES
    sums = lane_sums(load)
    if sums is not None:
        for d in range(est.PULSES):
            edge = edge_eta(load, sums, d)
            if 0 < edge < 0xFFFE:
                eta[d] = edge + 1 if above else edge
    return eta


def lane_edges(loads, lane_index, lanes=4, above=False):
    """cut_edges over the CUTs of one lane, each bin from the first CUT with an edge.
    The CUTs go to the lanes in turn, the first to lane 0."""
    eta = [0xFFFF] * est.PULSES
    for index, load in enumerate(loads):
        if index % lanes == lane_index:
            for d, value in enumerate(cut_edges(load, above)):
                if eta[d] == 0xFFFF:
                    eta[d] = value
    return eta


def floor_for_mantissa(field, cfg, cut, mantissa):
    """Smallest floor that gives the loaded lag 0 of the CUT the error power mantissa
    (lag 0 bits 20 to 5) that the lane starts from, when its exponent stays the same."""
    members = est.window_cells(cut, cfg.guard, cfg.train, cfg.sweep_cells)
    r0 = sum(est.cell_lags([field.word(p, cell) for p in range(est.PULSES)])[0][0] for cell in members)
    base = est.lag0_fixed(r0, len(members), 0)
    low = (mantissa << 5) << (base.bit_length() - 21)
    return max(0, -(-(low - base) // (len(members) << est.LAG0_FRACTION)))


def bursty_gaps(rng, count, idle_share):
    gaps = []
    while len(gaps) < count:
        burst = int(rng.integers(1, 64))
        gaps.extend([0] * burst)
        if rng.random() < idle_share:
            gaps[-1] = int(rng.integers(1, 40))
    return gaps[:count]


# Cases
def case_workload():
    rng = np.random.default_rng(101)
    cells = 4 * est.TILE_CUTS
    case = Case("workload", 4000)
    case.write(gm.ADDR_SWEEP_CELLS, cells)
    case.commit()
    field = field_for(cells)
    field.add_noise(rng, 8.0)
    field.add_clutter(rng, 128.0 * 10 ** 4.0, 0.02, 0.03, shape=1.5)
    for cell, doppler_bin, amplitude in [(25, 3, 60.0), (240, 6, 40.0), (470, 9, 50.0), (700, 1, 80.0), (860, 11, 45.0)]:
        field.add_target(cell, doppler_bin, amplitude)
    case.send(sweep(field, cells))
    case.wait_words()
    return case


def case_regport():
    rng = np.random.default_rng(202)
    case = Case("regport", 2000)
    case.settle()

    # reset values, identity and unused addresses
    case.read(gm.ADDR_ID)
    for address in [gm.ADDR_CONTROL, gm.ADDR_STATUS, gm.ADDR_WINDOW, gm.ADDR_SWEEP_CELLS, gm.ADDR_FLOOR]:
        case.read(address)
    for address in range(gm.ADDR_ETA, gm.ADDR_ETA + 12):
        case.read(address)
    for address in range(gm.ADDR_COMMITTED, gm.ADDR_COMMITTED + gm.CONFIG_WORDS):
        case.read(address)
    unused = [0x06, 0x0F, 0x1C, 0x1F, 0x2F, 0x30, 0x7F, 0x80, 0xC3, 0xFF]
    for address in unused:
        case.read(address)

    # writes to read-only and unused addresses change nothing
    for address in unused + [gm.ADDR_ID, gm.ADDR_COMMITTED, gm.ADDR_COMMITTED + 14]:
        case.write(address, int(rng.integers(0, 1 << 32)))
    for address in unused + [gm.ADDR_ID, gm.ADDR_COMMITTED, gm.ADDR_COMMITTED + 14, gm.ADDR_WINDOW, gm.ADDR_FLOOR]:
        case.read(address)

    # every field, with its unused bits set
    case.write(gm.ADDR_WINDOW, 0xFFFFE0E0 | (3 << 8) | 5)
    case.write(gm.ADDR_FLOOR, 0xABCD1234)
    for index in range(12):
        case.write(gm.ADDR_ETA + index, (0x5A5A0000 | (0x1111 * (index + 1))) & ALL_BITS)
    case.write(gm.ADDR_SWEEP_CELLS, 100)
    for address in [gm.ADDR_WINDOW, gm.ADDR_SWEEP_CELLS, gm.ADDR_FLOOR] + list(range(gm.ADDR_ETA, gm.ADDR_ETA + 12)):
        case.read(address)
    case.read(gm.ADDR_COMMITTED)
    case.read(gm.ADDR_STATUS)

    # illegal window and sweep writes, and W1C of the sticky bits
    illegal = [(gm.ADDR_WINDOW, 0x0000_0200), (gm.ADDR_WINDOW, 0x0000_0211), (gm.ADDR_WINDOW, 0x0000_1F01),
               (gm.ADDR_SWEEP_CELLS, 0), (gm.ADDR_SWEEP_CELLS, 4097), (gm.ADDR_SWEEP_CELLS, 0x1FFF)]
    for address, data in illegal:
        case.write(address, data)
        case.read(address)
        case.read(gm.ADDR_STATUS)
        case.write(gm.ADDR_STATUS, 0)
        case.read(gm.ADDR_STATUS)
        case.write(gm.ADDR_STATUS, gm.STATUS_WINDOW_ERR)
        case.read(gm.ADDR_STATUS)
    for address, data in [(gm.ADDR_WINDOW, 0x0000_0012), (gm.ADDR_WINDOW, 0x0000_1101), (gm.ADDR_WINDOW, 0x0000_0001),
                          (gm.ADDR_SWEEP_CELLS, 1), (gm.ADDR_SWEEP_CELLS, 4096)]:
        case.write(address, data)
        case.read(address)
    case.read(gm.ADDR_STATUS)

    # SET_CURRENT drops from the commit until the core holds the new set
    case.write(gm.ADDR_CONTROL, 1)
    case.op(OP_REG_READ, gm.ADDR_STATUS, 0, (gm.STATUS_SET_CURRENT << 32) | 0)
    case.settle(PULL_LIMIT_US)
    case.read(gm.ADDR_STATUS)

    # extreme legal windows against the model
    field = field_for(48)
    field.add_noise(rng, 8.0)
    field.add_clutter(rng, 128.0 * 10 ** 3.0, 0.03, -0.1)
    field.add_target(20, 4, 60.0)
    field.add_target(22, 8, 30.0)
    beats = sweep(field, 48)
    for train, guard in [(1, 0), (18, 0), (1, 17)]:
        cfg = gm.config_with(train=train, guard=guard, sweep_cells=48, floor=4, eta=thresholds(3.0, 6.0))
        case.configure(cfg)
        for address in range(gm.ADDR_COMMITTED, gm.ADDR_COMMITTED + gm.CONFIG_WORDS):
            case.read(address)
        case.send(beats)
        case.wait_words()
        case.mark()

    # commits while the core pulls the previous one: the last set wins
    first = gm.config_with(train=8, guard=4, sweep_cells=40, floor=40, eta=thresholds(2.0, 3.0))
    second = gm.config_with(train=12, guard=1, sweep_cells=44, floor=8, eta=thresholds(5.0, 8.0))
    # A commit 0.5 us after the last one lands in its pull, which takes about 2 us,
    # so its acknowledge must wait at least 40 edges (0.8 us).
    case.configure(first, commit=False)
    case.write(gm.ADDR_CONTROL, 1)
    case.write(gm.ADDR_CONTROL, 1)
    case.configure(second, commit=False)
    case.write(gm.ADDR_CONTROL, 1)
    case.wait_ps(500000)
    case.write(gm.ADDR_ETA + 5, 0x3000)
    case.write(gm.ADDR_CONTROL, 1, held=40)
    case.settle()
    case.read(gm.ADDR_CONTROL)
    for address in range(gm.ADDR_COMMITTED, gm.ADDR_COMMITTED + gm.CONFIG_WORDS):
        case.read(address)
    case.send(beats)
    case.wait_words()
    return case


def case_backpressure():
    rng = np.random.default_rng(303)
    cells = 300
    case = Case("backpressure", 4000)
    case.configure(gm.config_with(sweep_cells=cells, eta=thresholds(3.0, 6.0)))
    field = field_for(cells)
    field.add_noise(rng, 8.0)
    field.add_clutter(rng, 128.0 * 10 ** 3.5, 0.02, 0.1, shape=2.0)
    for cell, doppler_bin, amplitude in [(30, 5, 50.0), (131, 2, 40.0), (219, 7, 60.0), (220, 7, 60.0), (280, 10, 45.0)]:
        field.add_target(cell, doppler_bin, amplitude)
    beats = sweep(field, cells)
    case.det_ready(READY_RANDOM, 30)
    case.send(beats, bursty_gaps(rng, len(beats), 0.5))
    case.op(OP_WAIT_WORDS, data=40)
    case.det_ready(READY_LOW)
    case.wait_core(30000)
    case.det_ready(READY_RANDOM, 5)
    case.op(OP_WAIT_WORDS, data=60)
    case.det_ready(READY_HIGH)
    case.op(OP_WAIT_WORDS, data=200)
    case.det_ready(READY_LOW)
    case.wait_core(2000)
    case.det_ready(READY_RANDOM, 50)
    case.wait_words()
    return case


def case_framing():
    rng = np.random.default_rng(404)
    case = Case("framing", 3000)
    cfg = gm.config_with(sweep_cells=40, eta=thresholds(3.0, 6.0))
    case.configure(cfg)
    field = field_for(300)
    field.add_noise(rng, 8.0)
    field.add_clutter(rng, 128.0 * 10 ** 3.0, 0.02, 0.2)
    field.add_target(10, 3, 60.0)
    field.add_target(230, 6, 60.0)
    short = sweep(field, 40)

    # beats before the first smp_first are dropped without error
    case.send([est.Beat(0, int(b == 127), int(rng.integers(0, 1 << 63)) * 2) for b in range(100, 128)])
    case.wait_stream()
    case.wait_core(50)
    case.read(gm.ADDR_STATUS)

    # a short pulse line: smp_last on beat 126 of pulse 4
    broken = [est.Beat(b.first, b.last, b.data) for b in short]
    line = 4 * est.BEATS_PER_LINE
    broken = broken[:line + 126] + [est.Beat(0, 1, broken[line + 126].data)] + broken[line + 128:]
    case.send(broken)
    case.wait_stream()
    case.wait_core(50)
    case.read(gm.ADDR_STATUS)
    case.write(gm.ADDR_STATUS, gm.STATUS_FRAME_ERR)
    case.read(gm.ADDR_STATUS)
    case.mark()

    # a complete sweep, then beats without smp_first after it
    case.send(short)
    case.send([est.Beat(0, int(b == 127), b) for b in range(128)])
    case.wait_stream()
    case.wait_words()
    case.wait_core(50)
    case.read(gm.ADDR_STATUS)
    case.write(gm.ADDR_STATUS, gm.STATUS_FRAME_ERR)
    case.mark()

    # a misplaced smp_first in pulse 6 starts the next sweep at once
    case.send(short[:6 * est.BEATS_PER_LINE + 37])
    case.send(short)
    case.wait_words()
    case.wait_core(50)
    case.read(gm.ADDR_STATUS)
    case.write(gm.ADDR_STATUS, gm.STATUS_FRAME_ERR)
    case.mark()

    # two tiles, smp_last missing on beat 127 of pulse 9 of the second: only the first tile's words
    cfg = gm.config_with(sweep_cells=222, eta=thresholds(3.0, 6.0))
    case.configure(cfg)
    long = sweep(field, 222)
    cut = est.PULSES * est.BEATS_PER_LINE + 9 * est.BEATS_PER_LINE + 127
    broken = long[:cut] + [est.Beat(0, 0, long[cut].data)] + long[cut + 1:]
    case.send(broken)
    case.wait_stream()
    case.wait_words()
    case.read(gm.ADDR_STATUS)
    case.write(gm.ADDR_STATUS, gm.STATUS_FRAME_ERR)
    case.mark()

    # a clean sweep afterwards starts with sweep_start
    case.configure(gm.config_with(sweep_cells=24, eta=thresholds(3.0, 6.0)))
    case.send(sweep(field, 24))
    case.wait_words()
    case.read(gm.ADDR_STATUS)
    case.mark()

    # A framing error at the first core edge after reg_rst_n rises finds the error
    # report still in reset and is lost, one at the second edge is reported.
    for edge in [1, 2]:
        error_beat = est.Beat(1, 1, int(rng.integers(0, 1 << 63)))
        if edge == 1:
            # the model takes the lost error before the register reset that clears it
            case.detector.apply(gm.Event("beat", first=1, last=1, data=error_beat.data))
            case.detector.flush_pending_errors()
        case.reset_assert(REGISTER)
        case.wait_ps(RESET_PS)
        case.wait_core(1)
        if edge == 1:
            case.op(OP_BEAT, 0, 3, error_beat.data)
        case.wait_ps(EDGE_OFFSET_PS)
        case.reset_release(REGISTER)
        if edge == 2:
            case.wait_core(1)
            case.beat(1, 1, error_beat.data)
        case.wait_stream()
        case.wait_registers()
        case.settle()
        case.read(gm.ADDR_STATUS)
        case.mark()
    return case


def case_blanked():
    rng = np.random.default_rng(505)
    cells = 60
    case = Case("blanked", 2000)
    case.configure(gm.config_with(sweep_cells=cells, eta=thresholds(3.0, 6.0)))

    # a blanked sector
    zeros = field_for(cells)
    case.send(sweep(zeros, cells))
    case.mark()

    # one strong cell in a blanked window, and its neighbours that see it in their windows
    strong = field_for(cells)
    strong.add_target(30, 3, 20000.0)
    strong.add_target(50, 7, 3.0)
    case.send(sweep(strong, cells))
    case.mark()

    # weak noise around the floor
    weak = field_for(cells)
    weak.add_noise(rng, 2.9)
    weak.add_target(12, 5, 40.0)
    case.send(sweep(weak, cells))
    case.wait_words()
    return case


def case_clutter60():
    rng = np.random.default_rng(606)
    cells = 120
    case = Case("clutter60", 2000)
    noise_sigma = 4.0
    case.configure(gm.config_with(sweep_cells=cells, floor=2, eta=thresholds(3.5, 5.5)))
    field = field_for(cells)
    field.add_noise(rng, noise_sigma)
    field.add_clutter(rng, 2.0 * noise_sigma ** 2 * 10 ** 6.0, 0.005, 0.02)
    for cell, doppler_bin, amplitude in [(8, 3, 30.0), (40, 6, 20.0), (41, 9, 25.0), (77, 1, 200.0), (100, 4, 15.0), (115, 11, 60.0)]:
        field.add_target(cell, doppler_bin, amplitude, phase=rng.uniform(0, 2 * np.pi))
    beats = sweep(field, cells)
    case.send(beats)
    case.wait_words()
    case.mark()

    # Thresholds at each bin's median and then at single CUTs' edges, because at the
    # first thresholds no CUT of this sweep hits. In clutter every predictor coefficient
    # is large, so a fault in any rotation of the steering transform moves a decision.
    loads, _ = est.run(beats, gm.config_with(sweep_cells=cells, floor=2))
    middle = median_edges(loads)
    case.configure(gm.config_with(sweep_cells=cells, floor=2, eta=middle))
    case.send(beats)
    case.wait_words()
    case.mark()

    # Two sets of edges, each on other CUTs
    for skip in range(2):
        fine = fine_edges(loads, middle, 16, skip)
        case.configure(gm.config_with(sweep_cells=cells, floor=2, eta=fine))
        case.send(beats)
        case.wait_words()
        case.mark()
    return case


def case_noise():
    rng = np.random.default_rng(707)
    cells = 120
    case = Case("noise", 2000)
    case.configure(gm.config_with(sweep_cells=cells, eta=thresholds(1.5, 6.0)))
    field = field_for(cells)
    field.add_noise(rng, 8.0)
    beats = sweep(field, cells)
    case.send(beats)
    case.wait_words()
    case.mark()

    # thresholds at the median of each bin, so that any error in a statistic flips decisions
    loads, _ = est.run(beats, gm.config_with(sweep_cells=cells))
    middle = median_edges(loads)
    case.configure(gm.config_with(sweep_cells=cells, eta=middle))
    case.send(beats)
    case.wait_words()
    case.mark()

    # thresholds within 16 LSBs of the left operand of one CUT's compare
    fine = fine_edges(loads, middle, 16)
    case.configure(gm.config_with(sweep_cells=cells, eta=fine))
    case.send(beats)
    case.wait_words()
    case.mark()

    # Every bin at the edge of a CUT of lane 0, first on the side where it still hits
    # and then where it just misses, so that a small error of either sign in that
    # lane's Q, U or X moves a decision
    for above in [False, True]:
        case.configure(gm.config_with(sweep_cells=cells, eta=lane_edges(loads, 0, above=above)))
        case.send(beats)
        case.wait_words()
        case.mark()
    return case


def case_commit_sweep():
    rng = np.random.default_rng(808)
    cells = 100
    case = Case("commit_sweep", 3000)
    old = gm.config_with(train=16, guard=2, sweep_cells=cells, eta=thresholds(2.5, 4.0))
    new = gm.config_with(train=14, guard=3, sweep_cells=cells, eta=thresholds(5.0, 3.0))
    case.configure(old)
    field = field_for(cells)
    field.add_noise(rng, 8.0)
    field.add_clutter(rng, 128.0 * 10 ** 3.0, 0.03, 0.0, shape=2.0)
    for cell, doppler_bin, amplitude in [(5, 2, 35.0), (50, 6, 30.0), (51, 6, 30.0), (96, 10, 40.0)]:
        field.add_target(cell, doppler_bin, amplitude)
    beats = sweep(field, cells)

    # the commit lands while the old sweep streams, and the new sweep follows at once
    case.send(beats)
    case.wait_beats(700)
    case.configure(new)
    case.read(gm.ADDR_COMMITTED)
    case.send(beats)
    case.wait_words()
    return case


def case_sweep_ends():
    rng = np.random.default_rng(909)
    case = Case("sweep_ends", 3000)
    field = field_for(460)
    field.add_noise(rng, 8.0)
    field.add_clutter(rng, 128.0 * 10 ** 3.0, 0.02, 0.15, shape=1.0)
    for cell, doppler_bin, amplitude in [(0, 4, 50.0), (3, 8, 40.0), (219, 2, 50.0), (220, 2, 50.0), (229, 6, 60.0), (232, 6, 500.0)]:
        field.add_target(cell, doppler_bin, amplitude)

    # first and last tiles of a two-tile sweep
    case.configure(gm.config_with(sweep_cells=230, eta=thresholds(3.0, 5.0)))
    case.send(sweep(field, 230))
    case.mark()

    # Sweeps shorter than one tile, down to one cell. The dispatcher's lane pointer
    # runs on from sweep to sweep, so with four lanes the last sweep starts in lane 1
    # (230 + 5 + 1 + 37 cells before it) and its sweep_start comes from that lane.
    beats = sweep(field, 1)
    for cells in [5, 1, 37, 2]:
        case.configure(gm.config_with(sweep_cells=cells, eta=thresholds(3.0, 5.0)))
        case.send(beats)
        case.wait_words()
        case.mark()
    return case


# One word of a pull, seen from the commit's acknowledge: where it starts and how long it takes
WORD_START_PS = 950000
WORD_PS = 150000
CORE_PERIOD_PS = 7692


def case_resets():
    rng = np.random.default_rng(1010)
    case = Case("resets", 8000)
    field = field_for(100)
    field.add_noise(rng, 8.0)
    field.add_clutter(rng, 128.0 * 10 ** 3.0, 0.02, -0.2, shape=1.5)
    field.add_target(3, 5, 50.0)
    field.add_target(30, 8, 40.0)
    field.add_target(90, 2, 45.0)
    base = gm.config_with(sweep_cells=100, eta=thresholds(3.0, 6.0))
    short = gm.config_with(sweep_cells=20, eta=thresholds(3.0, 6.0))
    every_bin = gm.config_with(train=16, guard=2, sweep_cells=8, floor=16, eta=[1] * 12)
    no_bin = gm.config_with(train=10, guard=4, sweep_cells=6, floor=30, eta=[0xFFFF] * 12)
    beats = sweep(field, 100)
    stray = [est.Beat(0, int(b == 127), int(rng.integers(0, 1 << 62))) for b in range(100, 128)]
    case.configure(base)

    # core reset alone in mid-traffic, with the next sweep offered through it
    case.send(beats)
    case.op(OP_WAIT_WORDS, data=10)
    case.det_ready(READY_LOW)
    case.wait_core(1200)
    case.reset_assert(CORE)
    case.send(beats)
    case.read(gm.ADDR_ID)
    case.read(gm.ADDR_WINDOW)
    case.read(gm.ADDR_COMMITTED + 1)
    case.op(OP_REG_READ, gm.ADDR_STATUS, 0, (gm.STATUS_SET_CURRENT << 32) | 0)
    case.reset_release(CORE)
    case.det_ready(READY_HIGH)
    case.wait_words()
    case.read(gm.ADDR_STATUS)
    case.mark()

    # more core resets in mid-traffic: while the stream fills, while words flow and
    # while every stage stalls behind det_ready
    for words, stall, delay in [(0, False, 900), (37, False, 1), (55, True, 3000), (81, False, 200)]:
        case.send(beats)
        case.op(OP_WAIT_WORDS, data=case.detector.count_words() - 100 + words)
        if stall:
            case.det_ready(READY_LOW)
        case.wait_core(delay)
        case.reset_pulse(CORE)
        case.det_ready(READY_HIGH)
    case.send(beats)
    case.wait_words()
    case.mark()

    # register reset alone in mid-traffic: the sweep goes on with the set it latched
    case.det_ready(READY_RANDOM, 60)
    case.send(beats)
    case.wait_beats(900)
    case.read(gm.ADDR_FLOOR, wait=False)
    case.wait_reg(1)
    case.reset_assert(REGISTER)
    case.read(gm.ADDR_WINDOW, wait=False, persist=True)
    case.wait_ps(RESET_PS)
    case.reset_release(REGISTER)
    case.wait_registers()
    for address in [gm.ADDR_ID, gm.ADDR_WINDOW, gm.ADDR_SWEEP_CELLS, gm.ADDR_FLOOR, gm.ADDR_ETA + 11, gm.ADDR_COMMITTED, gm.ADDR_COMMITTED + 1]:
        case.read(address)
    case.read(gm.ADDR_STATUS, mask=ALL_BITS & ~gm.STATUS_SET_CURRENT)
    case.wait_words()
    case.det_ready(READY_HIGH)
    case.settle()
    case.mark()

    # both resets together in mid-traffic; stray beats before smp_first are dropped
    case.configure(base)
    case.send(beats)
    case.op(OP_WAIT_WORDS, data=case.detector.count_words() - 70)
    case.reset_assert(BOTH)
    case.send(stray)
    case.read(gm.ADDR_ID, wait=False, persist=True)
    case.wait_ps(RESET_PS)
    case.reset_release(BOTH)
    case.wait_registers()
    case.settle()
    case.read(gm.ADDR_STATUS)
    case.mark()

    # The core now holds the reset-value set, so tile 0 of a 4,096-cell sweep shows
    # it whole. A new sweep then cuts that sweep short with a framing error.
    case.send(beats)
    case.wait_words()
    case.configure(short)
    case.send(beats)
    case.wait_words()
    case.read(gm.ADDR_STATUS)
    case.write(gm.ADDR_STATUS, gm.STATUS_FRAME_ERR)
    case.mark()

    # resets at their minimum length in each core cycle of one word of a pull, and
    # at coarser steps over the whole pull
    offsets = [WORD_START_PS + step * CORE_PERIOD_PS for step in range(WORD_PS // CORE_PERIOD_PS + 1)]
    offsets += [0, 20000, 150000, 300000, 500000, 700000, 1300000, 1600000, 1900000, 2100000, 2300000]
    for which in [CORE, REGISTER, BOTH]:
        for step, offset in enumerate(offsets):
            target = every_bin if step % 2 == 0 else no_bin
            check = which == CORE and step % 3 == 0
            case.configure(target, commit=False)
            case.write(gm.ADDR_CONTROL, 1)
            case.wait_ps(offset)
            case.reset_assert(which)
            if which & CORE:
                case.send(beats if check else stray)
            if which & REGISTER:
                case.read(gm.ADDR_WINDOW, wait=False, persist=True)
            case.wait_ps(RESET_PS)
            case.reset_release(which)
            case.wait_registers()
            case.settle()
            case.read(gm.ADDR_COMMITTED + 3)
            if check:
                case.wait_words()
        case.mark()

    # the set after the last register reset in a pull is the reset-value set, whole
    case.send(beats)
    case.wait_words()
    case.configure(short)
    case.send(beats)
    case.wait_words()
    case.read(gm.ADDR_STATUS)
    return case


def case_corners():
    rng = np.random.default_rng(1111)
    case = Case("corners", 3000)
    cells = 48

    # Test mode takes both resets straight from their pins. It is dropped only
    # after some register clocks, once the synchronizers already hold the release.
    case.test_mode(1)
    case.reset_pulse(BOTH)
    case.read(gm.ADDR_ID)
    case.settle()

    # Every sample power in pulses 0 and 11, in phase in the first half of the
    # sweep and in opposition in the second, so lag 11 reaches its bound of half
    # of lag 0 both ways.
    field = field_for(cells)
    for cell in range(cells):
        sign = 1.0 if cell < cells // 2 else -1.0
        field.values[0, cell - field.first_cell] = 20000.0
        field.values[11, cell - field.first_cell] = sign * 20000.0
    cfg = gm.config_with(sweep_cells=cells, floor=0, eta=thresholds(3.0, 6.0))
    loads, _ = est.run(est.sweep_beats(field.word, cfg), cfg)
    ratios = [load.lag_re[11] / load.lag_re[0] for load in loads]
    assert max(ratios) > 0.499 and min(ratios) < -0.499, "lag 11 stays short of its bound"
    case.configure(cfg)
    case.send(sweep(field, cells))
    case.wait_words()
    case.test_mode(0)
    case.mark()

    # Full-scale tones in windows of a single weak sample: x_power saturates and
    # the compare caps its shift, while X stays well below its own limit
    field = sparse_window_field(cells, 30.0)
    case.configure(gm.config_with(sweep_cells=cells, floor=0, eta=thresholds(3.0, 6.0)))
    case.send(sweep(field, cells))
    case.wait_words()
    case.mark()

    # X saturates with a tone exactly on bin 3, whose U is zero in every other bin.
    # The x_saturation case shows what goes wrong when it is not.
    field = sparse_window_field(cells, 1.0, [(12, 3, 0.0)])
    case.send(sweep(field, cells))
    case.wait_words()
    case.mark()

    # Near full-scale noise puts the leading one of the loaded lag 0 at bit 48 of
    # the estimator's sum (exponent 12). Weak cells in lane 0 give x_power words
    # with exponents 1 and 2, whose products K X are under 2^9.
    weak_rng = np.random.default_rng(1112)
    field = field_for(cells)
    field.add_noise(weak_rng, 9500.0)
    for cell, amplitude in [(4, 150.0), (12, 170.0), (20, 190.0), (28, 210.0), (36, 230.0), (44, 250.0)]:
        field.values[:, cell - field.first_cell] = amplitude * (weak_rng.standard_normal(est.PULSES) + 1j * weak_rng.standard_normal(est.PULSES))
    cfg = gm.config_with(sweep_cells=cells, floor=0, eta=thresholds(3.0, 6.0))
    loads, _ = est.run(est.sweep_beats(field.word, cfg), cfg)
    assert any(load.exp == 12 for load in loads), "no lag 0 reaches exponent 12"
    exponents = {gm.unpack_word(gm.lane_word(load))[3] >> 10 for load in loads}
    assert {1, 2} <= exponents, "no x_power word with exponent 1 and 2"
    case.configure(cfg)
    case.send(sweep(field, cells))
    case.wait_words()
    case.mark()

    # The floor brings the error power of CUT 28 at order 0 to a mantissa of 38,056,
    # the one mantissa at which a slip of 2^6 in the reciprocal's truncated square
    # changes the result (56,429). Every bin then sits at that CUT's edge, on either side.
    edge_rng = np.random.default_rng(270000)
    field = field_for(cells)
    field.add_noise(edge_rng, 270.0)
    for cell in [4, 28]:
        field.add_target(cell, 3 + cell % 7, 675.0)
    cfg = gm.config_with(sweep_cells=cells)
    cfg = gm.config_with(cfg, floor=floor_for_mantissa(field, cfg, 28, 38056))
    loads, _ = est.run(est.sweep_beats(field.word, cfg), cfg)
    assert loads[28].lag_re[0] >> 5 == 38056, "lag 0 of CUT 28 misses its mantissa"
    beats = sweep(field, cells)
    for above in [False, True]:
        case.configure(gm.config_with(cfg, eta=cut_edges(loads[28], above)))
        case.send(beats)
        case.wait_words()
        case.mark()

    # Core resets a cycle apart around the point where lane 0 takes the last beat
    # of CUT 2 (19 cycles after word 0 leaves), so one of them finds that beat
    # still in the dispatcher's group register
    cells = 8
    field = field_for(cells)
    field.add_noise(rng, 8.0)
    field.add_target(2, 5, 60.0)
    beats = sweep(field, cells)
    case.configure(gm.config_with(sweep_cells=cells, eta=thresholds(3.0, 6.0)))
    for delay in range(14, 26):
        case.send(beats)
        case.op(OP_WAIT_WORDS, data=case.detector.count_words() - cells + 1)
        case.wait_core(delay)
        case.wait_ps(EDGE_OFFSET_PS)
        case.reset_pulse(CORE)
        case.settle()
    case.send(beats)
    case.wait_words()
    return case


def sparse_window_field(cells, weak, tones=((12, 3, 0.0), (40, 8, 1.0))):
    field = field_for(cells)
    field.values[0, 5 - field.first_cell] = weak
    field.values[0, 36 - field.first_cell] = weak * 1j
    for cell, doppler_bin, phase in tones:
        field.add_target(cell, doppler_bin, 30000.0, phase=phase)
    return field


def case_x_saturation():
    """Listed miss: the lane's X accumulator saturates at 2^48 - 1, and 1 + X then
    needs a normalizer shift of 32, which wraps in its 5-bit field in the RTL."""
    case = Case("x_saturation", 500)
    cells = 48
    case.configure(gm.config_with(sweep_cells=cells, floor=0, eta=thresholds(3.0, 6.0)))
    case.send(sweep(sparse_window_field(cells, 1.0), cells))
    case.wait_words()
    return case


CASES = {
    "workload": case_workload,
    "regport": case_regport,
    "backpressure": case_backpressure,
    "framing": case_framing,
    "blanked": case_blanked,
    "clutter60": case_clutter60,
    "noise": case_noise,
    "commit_sweep": case_commit_sweep,
    "sweep_ends": case_sweep_ends,
    "resets": case_resets,
    "corners": case_corners,
    "x_saturation": case_x_saturation,
}


def main():
    global OUTPUT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=OUTPUT, help="folder of the case files")
    arguments = parser.parse_args()
    OUTPUT = arguments.output
    for name in arguments.names or list(CASES):
        case = CASES[name]()
        outcome = case.write_files()
        hits = sum(1 for word in outcome.words if gm.unpack_word(word)[1])
        print(f"{name}: {len(case.ops) + 1} operations, {len(outcome.words)} words, {hits} with hits, {outcome.frame_errors} framing errors")


if __name__ == "__main__":
    main()
