#!/usr/bin/env python3
"""A window under FLOOR gives no hits and x_power 0, also with a strong target in the CUT."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import estimator  # noqa: E402
import gen_lane_cases  # noqa: E402
import lane  # noqa: E402
import reference  # noqa: E402

CELLS = 32
FLOOR = 16
TARGET_BIN = 6


def noise_cells(rng, power, count):
    sigma = np.sqrt(power / 2)
    values = sigma * (rng.standard_normal((count, reference.PULSES)) + 1j * rng.standard_normal((count, reference.PULSES)))
    return np.round(values)


def target(amplitude, rng):
    return amplitude * reference.STEERING[:, TARGET_BIN] * np.exp(2j * np.pi * rng.uniform())


def lane_word(cells, cut):
    """Hits and x_power of the bit-accurate front end and lane, and the blank flag."""
    sums = [[0, 0] for _ in range(reference.PULSES)]
    for cell in cells:
        words = [estimator.pack(int(v.real), int(v.imag)) for v in cell]
        for lag, (re, im) in enumerate(estimator.cell_lags(words)):
            sums[lag][0] += re
            sums[lag][1] += im
    lags_re, lags_im, exp, blank = estimator.normalize([tuple(pair) for pair in sums], len(cells), FLOOR)
    smp = [(int(v.real), int(v.imag)) for v in cut]
    hits, xpow = lane.lane_result(lags_re, lags_im, exp, len(cells), smp, [gen_lane_cases.DEFAULT_ETA] * 12, blank)
    return hits, xpow, blank


def double_statistic(cells, cut):
    """Statistic of bin 6 in double precision with FLOOR as loading and no blank."""
    power, steer_power, cross, _ = reference.toeplitz_terms(cells, cut, floor=FLOOR)
    return reference.statistic(power, steer_power, cross, len(cells))[TARGET_BIN]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--without-floor-blank", action="store_true",
                        help="blank only an empty window, or r(0) = 0 with FLOOR = 0, which the test must reject")
    args = parser.parse_args(argv)
    if args.without_floor_blank:
        estimator.blank_rule = lambda r0, k, floor: int(k == 0 or (r0 == 0 and floor == 0))

    rng = np.random.default_rng(3)
    eta = gen_lane_cases.DEFAULT_ETA / 1024.0
    quiet = noise_cells(rng, 8, CELLS)
    above = noise_cells(rng, 2 * FLOOR, CELLS)
    cases = [
        ("window at 8 LSB^2, bin-6 target of amplitude 40", quiet,
         noise_cells(rng, 8, 1)[0] + target(40, rng), False),
        ("all-zero window, full-scale bin-6 target", np.zeros((CELLS, 12)),
         np.round(target(32000, rng)), False),
        ("window at 32 LSB^2, bin-6 target of amplitude 40", above,
         noise_cells(rng, 2 * FLOOR, 1)[0] + target(40, rng), True),
    ]

    failures = 0
    for name, cells, cut, expect_hit in cases:
        hits, xpow, blank = lane_word(cells, cut)
        power = np.mean(np.abs(cells) ** 2)
        statistic = double_statistic(cells, cut)
        if expect_hit:
            good = not blank and (hits >> TARGET_BIN) & 1 and xpow != 0
        else:
            good = blank and hits == 0 and xpow == 0
        print("%s: mean power %.2f, blank %d, hits 0x%03x, x_power 0x%04x, double statistic %.2f against %.3f, %s"
              % (name, power, blank, hits, xpow, statistic, eta, "pass" if good else "FAIL"))
        failures += not good

    # Edge of the rule: r(0) = 12 K FLOOR is kept, one LSB squared less is blanked
    edge = reference.PULSES * CELLS * FLOOR
    for r0, expect_blank in ((edge - 1, 1), (edge, 0)):
        blank = estimator.normalize([(r0, 0)] + [(0, 0)] * 11, CELLS, FLOOR)[3]
        good = blank == expect_blank
        print("r(0) = %d: blank %d, %s" % (r0, blank, "pass" if good else "FAIL"))
        failures += not good

    print("floor blank rule: %s" % ("pass" if not failures else "FAIL (%d cases)" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
