#!/usr/bin/env python3
"""Steady zero-Doppler clutter with a weak target in bin 6: the lane must whiten and detect it."""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_lane_cases  # noqa: E402
import lane  # noqa: E402
import reference  # noqa: E402

# The statistic must reach this share of the loaded sample-covariance detector's
SHARE = 0.5


def sample_covariance_statistic(cells, cut):
    """Full sample covariance with the front end's loading and floor, then the GLRT statistic of bin 6."""
    secondary = cells.T
    count = secondary.shape[0]
    matrix = reference.sample_covariance(secondary)
    lag0 = np.trace(matrix).real / reference.PULSES
    matrix = matrix + (lag0 * reference.LOADING + gen_lane_cases.FLOOR) * np.eye(reference.PULSES)
    power, steer_power, cross = reference.quadratic_terms(np.linalg.inv(matrix), cut)
    return reference.statistic(power, steer_power, cross, count)[gen_lane_cases.TARGET_BIN]


def fixed_statistic(load, trace):
    q, r = trace["half_shift"]
    u = complex(*trace["u"][gen_lane_cases.TARGET_BIN])
    steer = trace["q"][gen_lane_cases.TARGET_BIN]
    return load["k"] * abs(u) ** 2 / (steer * 2 ** r * (2 ** lane.ACC_FRACTION + trace["x"]))


def main():
    passed = failed = 0
    target = gen_lane_cases.TARGET_BIN
    threshold = gen_lane_cases.STEADY_ETA / 1024.0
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
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
