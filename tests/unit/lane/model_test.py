#!/usr/bin/env python3
"""Checks of the lane model against its double-precision twin."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_lane_cases  # noqa: E402
import lane  # noqa: E402

MARGIN = 2.0 ** -10


def run(load, trace=None, detail=None):
    args = (load["lags_re"], load["lags_im"], load["exp"], load["k"], load["smp"], load["eta"], load["blank"])
    fixed = lane.lane_result(*args, trace=trace)
    double = lane.lane_float(*args, detail=detail)
    return fixed, double


def float_last_good(detail):
    powers = detail["powers"]
    return max(m for m in range(lane.ORDERS) if m == 0 or powers[m] != powers[m - 1])


def identity_case():
    """R'' = 2^20 I: every Q_d is 12 in units of 1/L(0), with order 0 in the sum."""
    rng = np.random.default_rng(7)
    smp = [(int(a), int(b)) for a, b in rng.integers(-3000, 3000, (12, 2))]
    load = dict(lags_re=[1 << 20] + [0] * 11, lags_im=[0] * 12, exp=0, k=32, smp=smp,
                eta=[4096] * 12, blank=0)
    trace = {}
    detail = {}
    run(load, trace, detail)
    fixed_q = [value / 2.0 ** lane.ACC_FRACTION for value in trace["q"]]
    double_q = [value * (1 << 20) for value in detail["q2"]]
    failures = []
    if any(abs(value - 12.0) > 12.0 * MARGIN for value in fixed_q):
        failures.append("fixed Q_d %s" % fixed_q)
    if any(abs(value - 12.0) > 1e-9 for value in double_q):
        failures.append("double Q_d %s" % double_q)
    return failures, min(fixed_q), max(fixed_q)


def near_threshold_loads(seed, count):
    """White-noise CUTs with each threshold placed close to the double-precision statistic."""
    rng = np.random.default_rng(seed)
    loads = []
    for _ in range(count):
        cells, cut = gen_lane_cases.scenario(rng, "white", int(rng.integers(16, 35)))
        load = gen_lane_cases.make_load(cells, cut, [1024] * 12)
        if load["blank"]:
            continue
        _, (_, _, ratio) = run(load)
        eta = []
        for d in range(12):
            if ratio[d] < 1:
                eta.append(int(rng.integers(1024, 8192)))
                continue
            offset = rng.choice([-1, 1]) * 2.0 ** rng.uniform(-12, -4)
            eta.append(int(min(65535, max(1024, round(ratio[d] * (1 + offset) * 1024)))))
        load["eta"] = eta
        loads.append(load)
    return loads


def decision_check(loads, margin):
    """Counts of decisions compared, of disagreements, and of disagreements outside the margin."""
    compared = disagreed = outside = 0
    worst = 0.0
    for load in loads:
        (hits, _), (double_hits, _, ratio) = run(load)
        for d in range(12):
            compared += 1
            if (hits >> d) & 1 == (double_hits >> d) & 1:
                continue
            disagreed += 1
            distance = abs(ratio[d] / (load["eta"][d] / 1024.0) - 1)
            worst = max(worst, distance)
            if distance > margin:
                outside += 1
    return compared, disagreed, outside, worst


def survey(seed, per_kind):
    """Relative error of X and of the statistic per scenario, for the record."""
    lines = []
    for kind in ["white", "random", "clutter30", "clutter60", "tones", "tone"]:
        rng = np.random.default_rng(seed)
        x_error = []
        statistic_error = []
        frozen_apart = 0
        for _ in range(per_kind):
            cells, cut = gen_lane_cases.scenario(rng, kind, int(rng.integers(16, 35)))
            load = gen_lane_cases.front_end_load(cells, cut, [4096] * 12)
            if load["blank"]:
                continue
            trace = {}
            detail = {}
            _, (_, x_double, ratio) = run(load, trace, detail)
            if float_last_good(detail) != trace["last_good"]:
                frozen_apart += 1
                continue
            x_fixed = trace["x"] / 2.0 ** lane.ACC_FRACTION * load["k"]
            x_error.append(abs(x_fixed / x_double - 1))
            q, r = trace["half_shift"]
            for d in range(12):
                u = complex(*trace["u"][d])
                qd = trace["q"][d]
                if qd and 1 < ratio[d] < 50:
                    fixed = load["k"] * abs(u) ** 2 / (qd * 2 ** r * (2 ** lane.ACC_FRACTION + trace["x"]))
                    statistic_error.append(abs(fixed / ratio[d] - 1))
        if not statistic_error:
            statistic_error = [0.0]
        lines.append("%-10s X error median %.1e max %.1e, statistic error median %.1e 90%% %.1e, "
                     "stopped at another order %d" % (
                         kind, np.median(x_error), max(x_error), np.median(statistic_error),
                         np.percentile(statistic_error, 90), frozen_apart))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=150)
    parser.add_argument("--survey", action="store_true", help="print the error survey per scenario")
    parser.add_argument("--without-order0", action="store_true",
                        help="leave order 0 out of the steering sums (the check must then fail)")
    args = parser.parse_args()

    if args.without_order0:
        steering_terms = lane.steering_terms

        def steering_without_order0(coef, m):
            terms = steering_terms(coef, m)
            return [(0, 0)] * len(terms) if m == 0 else terms
        lane.steering_terms = steering_without_order0

    passed = failed = 0
    failures, low, high = identity_case()
    print("identity covariance: Q_d from %.6f to %.6f%s" % (low, high, "" if not failures else ": " + "; ".join(failures)))
    passed, failed = (passed + 1, failed) if not failures else (passed, failed + 1)

    loads = near_threshold_loads(11, args.count)
    compared, disagreed, outside, worst = decision_check(loads, MARGIN)
    print("white noise near threshold: %d decisions, %d differ, %d of them farther than 2^-10 (worst %.2e)" % (
        compared, disagreed, outside, worst))
    passed, failed = (passed + 1, failed) if outside == 0 else (passed, failed + 1)

    loads = [load for load in gen_lane_cases.cases(3, 20) if load["kind"] in ("white", "blank", "floor")]
    compared, disagreed, outside, worst = decision_check(loads, MARGIN)
    print("white noise and blank windows, random thresholds: %d decisions, %d differ, %d farther than 2^-10" % (
        compared, disagreed, outside))
    passed, failed = (passed + 1, failed) if outside == 0 else (passed, failed + 1)

    if args.survey:
        for line in survey(5, 60):
            print(line)

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
