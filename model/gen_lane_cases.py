#!/usr/bin/env python3
"""Writes the lane's unit-test vectors (tests/cases/lane/) from model/lane.py."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import estimator  # noqa: E402
import lane  # noqa: E402

PULSES = 12
FLOOR = 16


def window_lags(cells):
    """Exact window sums r(k) over cells (PULSES x K complex integers)."""
    sums = []
    for k in range(PULSES):
        total = np.sum(cells[k:, :] * np.conj(cells[:PULSES - k, :]))
        sums.append((int(round(total.real)), int(round(total.imag))))
    return sums


def make_load(cells, cut, eta, floor=FLOOR):
    """One CUT load after the lag contract: normalized lags, common exponent and blank."""
    count = cells.shape[1]
    sums = window_lags(cells) if count else [(0, 0)] * PULSES
    r0 = sums[0][0]
    blank = int(count == 0 or r0 == 0 or r0 < PULSES * count * floor)
    loaded = [r0 / 12.0 * (1 + 2.0 ** -10) + count * floor]
    for k in range(1, PULSES):
        loaded.append(complex(sums[k][0], sums[k][1]) / (PULSES - k))
    lags_re = [0] * PULSES
    lags_im = [0] * PULSES
    exp = 0
    if not blank:
        exp = int(np.floor(np.log2(loaded[0]))) - 20
        exp = max(-32, min(31, exp))
        scale = 2.0 ** -exp
        lags_re[0] = int(np.floor(loaded[0] * scale))
        if not (1 << 20) <= lags_re[0] < (1 << 21):
            blank = 1
        limit = (1 << 23) - 1
        for k in range(1, PULSES):
            lags_re[k] = max(-limit, min(limit, int(np.round(loaded[k].real * scale))))
            lags_im[k] = max(-limit, min(limit, int(np.round(loaded[k].imag * scale))))
    smp = [(int(v.real), int(v.imag)) for v in cut]
    return dict(lags_re=lags_re, lags_im=lags_im, exp=exp, k=count, smp=smp, eta=list(eta), blank=blank)


def front_end_load(cells, cut, eta, floor=FLOOR):
    """One CUT load from the front end's model, with the lag-tapered estimate."""
    count = cells.shape[1]
    sums = [[0, 0] for _ in range(PULSES)]
    for column in cells.T:
        words = [estimator.pack(int(v.real), int(v.imag)) for v in column]
        for lag, (re, im) in enumerate(estimator.cell_lags(words)):
            sums[lag][0] += re
            sums[lag][1] += im
    lags_re, lags_im, exp, blank = estimator.normalize([tuple(pair) for pair in sums], count, floor)
    smp = [(int(v.real), int(v.imag)) for v in cut]
    return dict(lags_re=lags_re, lags_im=lags_im, exp=exp, k=count, smp=smp, eta=list(eta), blank=blank)


def gaussian(rng, covariance, count, scale):
    root = np.linalg.cholesky(covariance)
    noise = (rng.standard_normal((PULSES, count)) + 1j * rng.standard_normal((PULSES, count))) / np.sqrt(2)
    values = root @ noise * scale
    limit = (1 << 15) - 1
    return np.clip(np.round(values.real), -limit, limit) + 1j * np.clip(np.round(values.imag), -limit, limit)


def clutter_covariance(cnr_db, width, doppler):
    n = np.arange(PULSES)
    lag = n[:, None] - n[None, :]
    clutter = 10 ** (cnr_db / 10) * np.exp(-2 * (np.pi * width * lag) ** 2) * np.exp(2j * np.pi * doppler * lag)
    return clutter + np.eye(PULSES)


def random_covariance(rng):
    basis = rng.standard_normal((PULSES, PULSES)) + 1j * rng.standard_normal((PULSES, PULSES))
    weights = 10 ** (rng.uniform(-3, 0, PULSES))
    return basis @ np.diag(weights) @ basis.conj().T / PULSES + 1e-3 * np.eye(PULSES)


def steering(d):
    return np.exp(2j * np.pi * d * np.arange(PULSES) / PULSES)


def random_eta(rng):
    return [int(v) for v in rng.integers(100, 40000, PULSES)]


def scenario(rng, kind, count):
    """Secondary cells and CUT of one named scenario."""
    scale = 10 ** rng.uniform(0.3, 3.5)
    if kind == "white":
        cov = np.eye(PULSES)
    elif kind == "random":
        cov = random_covariance(rng)
    elif kind == "clutter60":
        cov = clutter_covariance(60, rng.uniform(0.003, 0.02), rng.uniform(-0.5, 0.5))
        scale = 10 ** rng.uniform(-0.3, 0.2)
    elif kind == "clutter30":
        cov = clutter_covariance(30, rng.uniform(0.005, 0.05), rng.uniform(-0.5, 0.5))
        scale = 10 ** rng.uniform(0.0, 1.5)
    elif kind == "quiet":
        cov = np.eye(PULSES)
        scale = 10 ** rng.uniform(0.7, 1.0)
    elif kind == "spike":
        # a strong target over a weak window saturates x_power
        cells = gaussian(rng, np.eye(PULSES), count, 10 ** rng.uniform(0.7, 1.0))
        cut = np.round(steering(rng.integers(0, 12)) * 10 ** rng.uniform(3.5, 4.3))
        return cells, cut
    elif kind == "loud":
        cov = random_covariance(rng)
        scale = 10 ** rng.uniform(3.8, 4.2)
    elif kind == "tone":
        # One pure tone in every cell drives |k_1| to 1 - 2^-10
        f = rng.uniform(-0.5, 0.5)
        cells = np.outer(np.exp(2j * np.pi * f * np.arange(PULSES)), np.ones(count)) * 3000
        cells = np.round(cells.real) + 1j * np.round(cells.imag)
        cut = np.round(steering(rng.integers(0, 12)) * 200)
        return cells, cut
    elif kind == "tones":
        # Two tones: the recursion stops at a later order
        f = rng.uniform(-0.5, 0.5, 2)
        n = np.arange(PULSES)[:, None]
        phases = rng.uniform(0, 2 * np.pi, (2, count))
        cells = 2000 * np.exp(1j * (2 * np.pi * f[0] * n + phases[0])) + 1500 * np.exp(1j * (2 * np.pi * f[1] * n + phases[1]))
        cells = np.round(cells.real) + 1j * np.round(cells.imag)
        cut = np.round(steering(rng.integers(0, 12)) * 100) + cells[:, 0]
        return cells, cut
    else:
        raise ValueError(kind)
    cells = gaussian(rng, cov, count + 1, scale)
    cut = cells[:, count]
    cells = cells[:, :count]
    if rng.random() < 0.5:
        d = rng.integers(0, 12)
        amplitude = scale * 10 ** rng.uniform(0, 1.5)
        cut = cut + np.round(steering(d) * amplitude)
    cut = np.clip(cut.real, -32767, 32767) + 1j * np.clip(cut.imag, -32767, 32767)
    return cells, cut


def cases(seed, count_per_kind):
    rng = np.random.default_rng(seed)
    loads = []
    kinds = ["white", "random", "clutter60", "clutter30", "tone", "tones", "quiet", "loud", "spike"]
    for kind in kinds:
        for _ in range(count_per_kind):
            count = int(rng.integers(16, 35))
            cells, cut = scenario(rng, kind, count)
            load = make_load(cells, cut, random_eta(rng))
            load["kind"] = kind
            loads.append(load)
    # blank windows: an all-zero window and one below the floor
    for cut_amplitude in (0, 5000):
        cells = np.zeros((PULSES, 32), complex)
        cut = np.round(steering(3) * cut_amplitude)
        load = make_load(cells, cut, random_eta(rng))
        load["kind"] = "blank"
        loads.append(load)
    cells = np.ones((PULSES, 20), complex)
    load = make_load(cells, np.round(steering(5) * 1000), random_eta(rng))
    load["kind"] = "floor"
    loads.append(load)
    return loads


# Steady clutter: the secondary cells hold one zero-Doppler return each, constant over the
# burst apart from the beam shape, so the averaged r(1) equals r(0) before loading.
STEADY_CELLS = 32
DEFAULT_ETA = 6320
TARGET_BIN = 6
TARGET_DB = -30


def steady_clutter_loads(edge, seed, cuts):
    """CUT loads from the front end's model for steady clutter with end pulses at edge amplitude.

    The CUT holds clutter at the rms level of its window and a target in bin 6, 30 dB below it.
    Also returns the secondary cells and the CUT for the reference.
    """
    rng = np.random.default_rng(seed)
    shape = np.ones(PULSES)
    shape[0] = shape[-1] = edge
    loads = []
    for _ in range(cuts):
        amplitudes = rng.uniform(15000, 25000, STEADY_CELLS) * np.exp(2j * np.pi * rng.uniform(0, 1, STEADY_CELLS))
        cells = np.round(np.outer(shape, amplitudes))
        sums = [[0, 0] for _ in range(PULSES)]
        for column in cells.T:
            words = [estimator.pack(int(v.real), int(v.imag)) for v in column]
            for lag, (re, im) in enumerate(estimator.cell_lags(words)):
                sums[lag][0] += re
                sums[lag][1] += im
        lag_re, lag_im, exp, blank = estimator.normalize([tuple(pair) for pair in sums], STEADY_CELLS, FLOOR)
        level = np.sqrt(np.mean(np.abs(amplitudes) ** 2))
        clutter = level * np.exp(2j * np.pi * rng.uniform()) * shape
        target = level * 10 ** (TARGET_DB / 20) * steering(TARGET_BIN) * np.exp(2j * np.pi * rng.uniform())
        cut = np.round(clutter + target)
        load = dict(lags_re=lag_re, lags_im=lag_im, exp=exp, k=STEADY_CELLS, smp=[(int(v.real), int(v.imag)) for v in cut],
                    eta=[DEFAULT_ETA] * PULSES, blank=blank, kind="steady%.1f" % edge)
        loads.append((load, cells, cut))
    return loads


def steady_cases(seed=5, cuts=8):
    loads = []
    for edge in (1.0, 0.9):
        loads.extend(load for load, _, _ in steady_clutter_loads(edge, seed, cuts))
    return loads


# Chain case: lags built backwards from chosen reflection coefficients, with |k_4| = 1.05 beyond
# the limit, so the lag set is not positive definite and order 4 reaches the limit.
CHAIN_REFLECTIONS = [0.6, -0.45j, 0.3 + 0.2j, 1.05 * np.exp(0.7j), 0.2, -0.1, 0.1j, 0.05, 0.1, -0.2, 0.1]
CHAIN_LIMIT_ORDER = 4


def lags_from_reflections(reflections, power):
    """Lags r(0..11) whose recursion, in double precision, gives the reflection coefficients."""
    lags = [complex(power)]
    forward = np.array([1 + 0j])
    for m, k in enumerate(reflections, 1):
        lags.append(-np.sum(forward[1:] * np.array(lags[m - 1:0:-1])) - k * power)
        grown = np.zeros(m + 1, complex)
        grown[:m] = forward
        grown[1:] += k * np.conj(forward[::-1])
        forward = grown
        power *= 1 - abs(k) ** 2
    return lags


def chain_cases():
    lags = lags_from_reflections(CHAIN_REFLECTIONS, 1.5 * 2 ** 20)
    lags_re = [int(round(value.real)) for value in lags]
    lags_im = [0] + [int(round(value.imag)) for value in lags[1:]]
    smp = [(1000 * (n % 3), -500 * (n % 5)) for n in range(PULSES)]
    load = dict(lags_re=lags_re, lags_im=lags_im, exp=0, k=32, smp=smp, eta=[DEFAULT_ETA] * PULSES, blank=0,
                kind="chain")
    trace = {}
    lane.lane_result(lags_re, lags_im, 0, 32, smp, load["eta"], 0, trace=trace)
    first = next(step["order"] for step in trace["levinson"] if step["bad"])
    if first != CHAIN_LIMIT_ORDER or trace["last_good"] != CHAIN_LIMIT_ORDER - 1:
        raise SystemExit("chain case: the model stops at order %d, not at order %d" % (first, CHAIN_LIMIT_ORDER))
    return [load]


def word(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def write_cases(path, loads):
    """One line per beat: lag_re lag_im smp eta exp k blank, then one result line per CUT."""
    with open(path, "w") as handle:
        handle.write("# Generated by model/gen_lane_cases.py from model/lane.py; do not edit.\n")
        handle.write("# Per CUT: 12 beat lines 'B lag_re lag_im smp eta exp k blank range' and 'R hit xpow'.\n")
        for index, load in enumerate(loads):
            hits, xpow = lane.lane_result(load["lags_re"], load["lags_im"], load["exp"], load["k"],
                                          load["smp"], load["eta"], load["blank"])
            for beat in range(PULSES):
                re, im = load["smp"][beat]
                sample = (re & 0xFFFF) | ((im & 0xFFFF) << 16)
                handle.write("B %s %s %s %s %s %s %d %s\n" % (
                    word(load["lags_re"][beat], 24), word(load["lags_im"][beat], 24), word(sample, 32),
                    word(load["eta"][beat], 16), word(load["exp"], 6), word(load["k"], 6), load["blank"],
                    word(index, 12)))
            handle.write("R %s %s\n" % (word(hits, 12), word(xpow, 15)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "lane"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--per-kind", type=int, default=20)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    loads = cases(args.seed, args.per_kind)
    write_cases(os.path.join(args.out, "loads.txt"), loads)
    print("wrote %d CUT loads" % len(loads))
    steady = steady_cases()
    write_cases(os.path.join(args.out, "steady_clutter.txt"), steady)
    print("wrote %d steady clutter CUT loads" % len(steady))
    chain = chain_cases()
    write_cases(os.path.join(args.out, "chain_limit.txt"), chain)
    print("wrote %d chain CUT load" % len(chain))


if __name__ == "__main__":
    main()
