#!/usr/bin/env python3
"""Steady zero-Doppler clutter with a weak target: the lane must whiten and detect it."""

import os
import sys
import traceback


# Status 1 means a measured miss, but Python ends with 1 on any uncaught
# error, also while it loads the model, so such an error ends with 2 here
def stopped(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    sys.stderr.flush()
    print("steady clutter: stopped before a verdict", flush=True)
    os._exit(2)


sys.excepthook = stopped

import numpy as np  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_lane_cases  # noqa: E402
import lane  # noqa: E402
import estimator  # noqa: E402
import reference  # noqa: E402

PULSES = gen_lane_cases.PULSES
STEADY_CELLS = gen_lane_cases.STEADY_CELLS

# The statistic must reach this share of the loaded sample-covariance detector's
SHARE = 0.5

# Noisy case: 8 LSB rms on I and on Q, clutter 50 dB above that noise
NOISE_SIGMA = 8.0
NOISY_CNR_DB = 50
NOISY_TARGETS = [(1, -30), (1, -20), (1, -10), (3, -30), (3, -20), (3, -10), (6, -30), (6, -20), (6, -10)]
NOISY_CUTS = 4


def sample_covariance_statistic(cells, cut, target=gen_lane_cases.TARGET_BIN):
    """Full sample covariance with the front end's loading and floor, then the GLRT statistic of the target bin."""
    secondary = cells.T
    count = secondary.shape[0]
    matrix = reference.sample_covariance(secondary)
    lag0 = np.trace(matrix).real / reference.PULSES
    matrix = matrix + (lag0 * reference.LOADING + gen_lane_cases.FLOOR) * np.eye(reference.PULSES)
    power, steer_power, cross = reference.quadratic_terms(np.linalg.inv(matrix), cut)
    return reference.statistic(power, steer_power, cross, count)[target]


def fixed_statistic(load, trace, target=gen_lane_cases.TARGET_BIN):
    q, r = trace["half_shift"]
    u = complex(*trace["u"][target])
    steer = trace["q"][target]
    return load["k"] * abs(u) ** 2 / (steer * 2 ** r * (2 ** lane.ACC_FRACTION + trace["x"]))


def noisy_loads(target, tcr_db, rng):
    """Steady clutter with amplitudes of 0.5 to 1.5 of its level, receiver noise and a target tcr_db under the clutter."""
    level = np.sqrt(2 * NOISE_SIGMA ** 2 * 10 ** (NOISY_CNR_DB / 10))
    loads = []
    for _ in range(NOISY_CUTS):
        amplitudes = level * rng.uniform(0.5, 1.5, STEADY_CELLS) * np.exp(2j * np.pi * rng.uniform(0, 1, STEADY_CELLS))
        noise = NOISE_SIGMA * (rng.standard_normal((STEADY_CELLS + 1, PULSES)) + 1j * rng.standard_normal((STEADY_CELLS + 1, PULSES)))
        cells = np.round(np.outer(amplitudes, np.ones(PULSES)) + noise[:STEADY_CELLS])
        rms = np.sqrt(np.mean(np.abs(amplitudes) ** 2))
        echo = rms * 10 ** (tcr_db / 20) * reference.STEERING[:, target] * np.exp(2j * np.pi * rng.uniform())
        cut = np.round(rms * np.exp(2j * np.pi * rng.uniform()) + noise[STEADY_CELLS] + echo)
        sums = [[0, 0] for _ in range(PULSES)]
        for cell in cells:
            words = [estimator.pack(int(v.real), int(v.imag)) for v in cell]
            for lag, (re, im) in enumerate(estimator.cell_lags(words)):
                sums[lag][0] += re
                sums[lag][1] += im
        lags_re, lags_im, exp, blank = estimator.normalize([tuple(pair) for pair in sums], STEADY_CELLS, gen_lane_cases.FLOOR)
        load = dict(lags_re=lags_re, lags_im=lags_im, exp=exp, k=STEADY_CELLS, smp=[(int(v.real), int(v.imag)) for v in cut],
                    eta=[gen_lane_cases.DEFAULT_ETA] * PULSES, blank=blank)
        loads.append((load, cells.T, cut))
    return loads


def check_group(name, loads, target, threshold):
    """True when every CUT completes order 1, hits the target bin and reaches SHARE of the reference."""
    misses = []
    for index, (load, cells, cut) in enumerate(loads):
        arguments = (load["lags_re"], load["lags_im"], load["exp"], load["k"], load["smp"], load["eta"], load["blank"])
        trace = {}
        hits, _ = lane.lane_result(*arguments, trace=trace)
        _, _, ratio = lane.lane_float(*arguments)
        k1 = complex(*trace["levinson"][0]["k"]) / 2.0 ** lane.K_FRACTION
        statistic = fixed_statistic(load, trace, target)
        expected = sample_covariance_statistic(cells, cut, target)
        hit = (hits >> target) & 1
        print("%s, CUT %d: |k_1| %.7f, order %d, hits 0x%03x, statistic %.4f (double %.4f, sample covariance %.3f, "
              "threshold %.3f), bin %d %s" % (name, index, abs(k1), trace["last_good"], hits, statistic, ratio[target],
                                              expected, threshold, target, "hit" if hit else "miss"))
        if trace["last_good"] < 1 or not hit or statistic < SHARE * expected:
            misses.append(index)
    if misses:
        print("FAIL %s: CUTs %s stop at order 0, miss bin %d or fall under %.1f of the reference"
              % (name, misses, target, SHARE))
    return not misses


def main():
    passed = failed = 0
    target = gen_lane_cases.TARGET_BIN
    threshold = gen_lane_cases.DEFAULT_ETA / 1024.0
    for edge in (1.0, 0.9):
        misses = []
        for index, (load, cells, cut) in enumerate(gen_lane_cases.steady_clutter_loads(edge, 5, 8)):
            arguments = (load["lags_re"], load["lags_im"], load["exp"], load["k"], load["smp"], load["eta"], load["blank"])
            trace = {}
            hits, _ = lane.lane_result(*arguments, trace=trace)
            _, _, ratio = lane.lane_float(*arguments)
            k1 = complex(*trace["levinson"][0]["k"]) / 2.0 ** lane.K_FRACTION
            statistic = fixed_statistic(load, trace)
            expected = sample_covariance_statistic(cells, cut)
            hit = (hits >> target) & 1
            print("end pulses %.1f, CUT %d: |k_1| %.7f, order %d, statistic %.4f (double %.4f, sample covariance %.3f, "
                  "threshold %.3f), bin %d %s" % (edge, index, abs(k1), trace["last_good"], statistic, ratio[target],
                                                  expected, threshold, target, "hit" if hit else "miss"))
            if trace["last_good"] < 1 or not hit or statistic < SHARE * expected:
                misses.append(index)
        if misses:
            print("FAIL end pulses %.1f: CUTs %s stop at order 0, miss bin %d or fall under %.1f of the reference"
                  % (edge, misses, target, SHARE))
            failed += 1
        else:
            passed += 1

    # Same clutter with noise, as the receiver delivers it
    rng = np.random.default_rng(9)
    for bin_index, tcr_db in NOISY_TARGETS:
        name = "noise, CNR %d dB, bin %d at %d dB" % (NOISY_CNR_DB, bin_index, tcr_db)
        if check_group(name, noisy_loads(bin_index, tcr_db, rng), bin_index, threshold):
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
