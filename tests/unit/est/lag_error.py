#!/usr/bin/env python3
"""Error of the normalized lags against r'(k) 2^-e, in exact fractions."""

import argparse
import os
import random
import sys
from fractions import Fraction

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import estimator  # noqa: E402

LAG_BOUND = Fraction(1)
LAG0_BOUND = 1 + Fraction(1, 1024)
R0_LIMIT = 432 << 31

# r(0), K and FLOOR whose L(0) error passes 1 LSB
KNOWN_CASES = [(100_432_899_835, 6, 0)]


def errors(sums, count, floor):
    """Largest error of L(0) and of lags 1 to 11, in LSB, and the exponent."""
    lags_re, lags_im, exp, blank = estimator.normalize(sums, count, floor)
    if blank:
        return None
    scale = Fraction(2) ** -exp
    exact0 = (Fraction(sums[0][0], 12) * (1 + Fraction(1, 1024)) + count * floor) * scale
    lag0_error = abs(exact0 - lags_re[0])
    lag_error = Fraction(0)
    for lag in range(1, estimator.LAGS):
        for value, fixed in zip(sums[lag], (lags_re[lag], lags_im[lag])):
            lag_error = max(lag_error, abs(Fraction(value, 12) * scale - fixed))
    return lag0_error, lag_error, exp


def random_sums(rng, r0):
    """Lag sums with every part bounded by r(0), as the Cauchy-Schwarz bound allows."""
    sums = [(r0, 0)]
    for _ in range(1, estimator.LAGS):
        sums.append((rng.randint(-r0, r0), rng.randint(-r0, r0)))
    return sums


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=20000)
    parser.add_argument("--lag0-bound", type=float, default=float(LAG0_BOUND),
                        help="bound on the L(0) error in LSB for e >= -16")
    args = parser.parse_args(argv)
    lag0_bound = Fraction(args.lag0_bound)

    rng = random.Random(1)
    windows = [[(r0, 0)] + [(0, 0)] * 11 for r0, _, _ in KNOWN_CASES]
    settings = [(count, floor) for _, count, floor in KNOWN_CASES]
    for _ in range(args.trials):
        count = rng.randint(1, 36)
        floor = rng.choice([0, 1, 16, 65535])
        low = max(1, 12 * count * floor)
        r0 = rng.randint(low, R0_LIMIT) if rng.random() < 0.5 else rng.randint(low, 4 * low + 100)
        windows.append(random_sums(rng, r0))
        settings.append((count, floor))

    worst0 = (Fraction(0), None)
    worst = (Fraction(0), None)
    for sums, (count, floor) in zip(windows, settings):
        result = errors(sums, count, floor)
        if result is None:
            continue
        lag0_error, lag_error, exp = result
        if exp >= -16 and lag0_error > worst0[0]:
            worst0 = (lag0_error, (sums[0][0], count, floor, exp))
        if lag_error > worst[0]:
            worst = (lag_error, (sums[0][0], count, floor, exp))

    failures = 0
    good = worst0[0] < lag0_bound
    print("L(0), e >= -16: worst %.6f LSB at r(0) %d, K %d, FLOOR %d, e %d, bound %.6f, %s"
          % ((float(worst0[0]),) + worst0[1] + (float(lag0_bound), "pass" if good else "FAIL")))
    failures += not good
    good = worst[0] < LAG_BOUND
    print("lags 1 to 11: worst %.6f LSB at r(0) %d, K %d, FLOOR %d, e %d, bound 1, %s"
          % ((float(worst[0]),) + worst[1] + ("pass" if good else "FAIL",)))
    failures += not good
    print("lag error: %s over %d windows" % ("pass" if not failures else "FAIL", len(windows)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
