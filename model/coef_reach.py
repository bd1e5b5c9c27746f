#!/usr/bin/env python3
"""How large a predictor coefficient the lane can form: the bound from the loading of lag 0, and a search."""

import argparse
import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import estimator as est  # noqa: E402
import lane  # noqa: E402

CELLS = 32
SCALE = 1 << lane.COEF_FRACTION

# The estimator loads lag 0 by 2^-10 of itself, and lag 0 reaches the lane at 2^20 or more
LOADING = 2.0 ** -10
LAG0_LOW = 1 << lane.LAG0_EXP

# Rounding of the lags on their way to the lane, in LSB of the lane's lags. Lag 0 is
# off by at most 2 and each part of lags 1 to 11 by 0.51, because the chain for 1/3
# adds a little to the half LSB of rounding. The Toeplitz matrix of the errors then
# has a spectral norm of at most ROUNDING.
LAG0_ERROR = 2
PART_ERROR = 0.51
ROUNDING = LAG0_ERROR + 2 * 11 * PART_ERROR * math.sqrt(2)


def bound(loading, others):
    """Largest |a_i| of an exact predictor with i below its order, for a given relative loading."""
    limit = 1.0 / (4.0 * loading)
    # c^2 + (c - 1)^2 / others <= limit
    a = 1.0 + 1.0 / others
    b = -2.0 / others
    c = 1.0 / others - limit
    return (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)


def window_lags(sequences, floor):
    sums = [[0, 0] for _ in range(est.LAGS)]
    for cell in range(CELLS):
        words = [est.pack(int(v.real), int(v.imag)) for v in sequences[cell % len(sequences)]]
        for lag, (re, im) in enumerate(est.cell_lags(words)):
            sums[lag][0] += re
            sums[lag][1] += im
    return est.normalize([tuple(pair) for pair in sums], CELLS, floor)


def updates(lags_re, lags_im):
    """Every coefficient update of the good orders, before the 18-bit clamp, as (order, index, value)."""
    coef = [(SCALE, 0)] + [(0, 0)] * (lane.ORDERS - 1)
    e_man, e_exp = lane.e_from_lag0(lags_re[0])
    y = lane.recip_model.recip(e_man)
    found = []
    half = 1 << (lane.K_FRACTION - 1)
    for m in range(1, lane.ORDERS):
        d_re, d_im = lane.delta(coef, m, lags_re, lags_im)
        k_re, k_im = lane.reflection(*lane.scale_delta(d_re, d_im, e_exp), y)
        new_man, new_exp, bad = lane.update_power(e_man, e_exp, k_re, k_im)
        if bad:
            break
        for i in range(1, m):
            j_re, j_im = coef[m - i]
            p_re = (k_re * j_re + k_im * j_im + half) >> lane.K_FRACTION
            p_im = (k_im * j_re - k_re * j_im + half) >> lane.K_FRACTION
            found.append((m, i, complex(coef[i][0] + p_re, coef[i][1] + p_im)))
        coef = lane.update_coefficients(coef, m, k_re, k_im)
        e_man, e_exp = new_man, new_exp
        y = lane.recip_model.recip(e_man)
    return found


def exact_predictor(lags_re, lags_im, m):
    lags = np.array(lags_re, float) + 1j * np.array(lags_im, float)
    lags[0] = lags_re[0]
    index = np.arange(1, m + 1)
    lag = index[:, None] - index[None, :]
    matrix = np.where(lag >= 0, lags[np.abs(lag)], np.conj(lags[np.abs(lag)]))
    return np.linalg.solve(matrix, -lags[1:m + 1])


def score(sequences, objective):
    lags_re, lags_im, _, blank = window_lags(sequences, floor=0)
    if blank:
        return 0.0, None
    found = updates(lags_re, lags_im)
    if not found:
        return 0.0, None
    if objective == "update":
        m, i, value = max(found, key=lambda item: abs(item[2]))
        return abs(value) / SCALE, (m, i, value / SCALE)

    # deviation of the lane's coefficients from the exact predictor of the same lags
    orders, last = lane.levinson(lags_re, lags_im)
    worst, where = 0.0, None
    for m in range(1, last + 1):
        coef = orders[m][0]
        fixed = np.array([complex(*coef[i]) for i in range(1, m + 1)]) / SCALE
        error = np.abs(fixed - exact_predictor(lags_re, lags_im, m))
        if error.max() > worst:
            worst, where = float(error.max()), (m, int(error.argmax()) + 1)
    return worst, where


def clipped(values):
    return np.clip(np.round(values.real), -32768, 32767) + 1j * np.clip(np.round(values.imag), -32768, 32767)


def climb(seed, steps, objective):
    """One hill climb over a window of one to four distinct 12-pulse sequences, repeated over its cells."""
    rng = np.random.default_rng(seed)
    count = int(rng.integers(1, 5))
    if rng.integers(2):
        # binomial sequences, whose spectra have a zero of that order
        power = int(rng.integers(2, est.PULSES))
        base = np.array([math.comb(power, n) * (-1) ** n for n in range(power + 1)] + [0] * (11 - power), complex)
        start = np.array([base * 30000 / np.abs(base).max() * np.exp(1j * rng.uniform(0, 2 * np.pi)) for _ in range(count)])
        start += 300 * rng.standard_normal(start.shape)
    else:
        start = 10000 * (rng.standard_normal((count, est.PULSES)) + 1j * rng.standard_normal((count, est.PULSES)))
    best = clipped(start)
    value, detail = score(best, objective)
    size = 3000.0
    for _ in range(steps):
        trial = best.copy()
        row = int(rng.integers(count))
        mask = rng.random(est.PULSES) < 0.4
        trial[row] += size * mask * (rng.standard_normal(est.PULSES) + 1j * rng.standard_normal(est.PULSES))
        trial = clipped(trial)
        trial_value, trial_detail = score(trial, objective)
        if trial_value >= value:
            best, value, detail = trial, trial_value, trial_detail
        else:
            size = max(0.995 * size, 20.0)
    return value, detail, seed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--objective", choices=["update", "deviation"], default="update")
    parser.add_argument("--restarts", type=int, default=48)
    parser.add_argument("--steps", type=int, default=1500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # Bound in exact arithmetic, then with the lags' rounding taken off the loading
    others = lane.ORDERS - 2
    data_lag0 = LAG0_LOW / (1 + LOADING) - LAG0_ERROR
    low_loading = (data_lag0 * LOADING - ROUNDING) / (data_lag0 + 2 * ROUNDING)
    print(f"norm bound: |a| <= {math.sqrt(1 / (4 * LOADING)):.3f}")
    print(f"coefficient bound: |a_i| <= {bound(LOADING, others):.3f} exact, {bound(low_loading, others):.3f} with rounding")
    print(f"mutant range: [{-SCALE * 16 + 1}, {-SCALE * 16 + 63}] / 2^13, |a_i| >= {(SCALE * 16 - 63) / SCALE:.4f}")

    seeds = [arguments.seed * 100000 + index for index in range(arguments.restarts)]
    with ProcessPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(climb, seeds, [arguments.steps] * len(seeds), [arguments.objective] * len(seeds)))
    value, detail, seed = max(results, key=lambda item: item[0])
    if arguments.objective == "update":
        label = "largest update |a_i|, at (order, index, value)"
    else:
        label = "largest deviation from the exact predictor, at (order, index)"
    print(f"{label}: {value:.4f} {detail}, climb seed {seed}, {arguments.restarts} climbs of {arguments.steps} steps")


if __name__ == "__main__":
    main()
