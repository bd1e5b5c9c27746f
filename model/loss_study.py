"""Detection loss of the candidate covariance estimates in sea clutter, and the default threshold."""

import argparse
import os
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np  # noqa: E402

import reference  # noqa: E402

CLUTTER_RATIOS_DB = (20, 30, 40, 50, 60)
SPECTRAL_WIDTHS = (0.005, 0.02)
BINS = (1, 3, 6)
CELLS = 32
CLUTTER_FALSE_ALARM = 1e-3
NOISE_FALSE_ALARM = 1e-4
NOISE_SIGMA = 256.0
NOISE_FLOOR = 16

# Weights of r(k) / (12 K) for each candidate estimate
LAG = np.arange(reference.PULSES)
# (1 - 2^-4)^k within 0.6%, as codes of at most four signed digits, in units of 2^-10
EXPONENTIAL_CODES = (1024, 960, 900, 840, 792, 740, 696, 648, 608, 572, 536, 503)
CANDIDATES = {
    "diagonal": reference.PULSES / (reference.PULSES - LAG),
    "tapered": np.ones(reference.PULSES),
    "triangle": (reference.PULSES - LAG) / reference.PULSES,
    "exponential": np.array(EXPONENTIAL_CODES) / 1024.0,
}
CHOSEN = "tapered"
DETECTORS = tuple(CANDIDATES) + ("sample",)


def toeplitz_matrix(lags):
    index = np.arange(reference.PULSES)
    lag = index[:, None] - index[None, :]
    return np.where(lag >= 0, lags[..., np.abs(lag)], np.conj(lags[..., np.abs(lag)]))


def weight_eigenvalue(weights):
    """Smallest eigenvalue of the weights' own Toeplitz matrix.

    At or above zero, the Schur product theorem keeps every estimate positive semidefinite.
    The flat weighting gives a rank-one matrix, whose zero eigenvalues come out near -1e-15.
    """
    return np.linalg.eigvalsh(toeplitz_matrix(np.asarray(weights, complex)))[0]


def clutter_covariance(ratio_db, width):
    """Gaussian clutter spectrum of standard deviation `width` (fraction of the PRF) at zero Doppler, plus unit noise."""
    index = np.arange(reference.PULSES)
    lag = index[:, None] - index[None, :]
    correlation = np.exp(-2.0 * (np.pi * width * lag) ** 2)
    return 10.0 ** (ratio_db / 10.0) * correlation + np.eye(reference.PULSES)


def draw(rng, root, shape):
    """Complex Gaussian vectors with covariance root root^H, shape (..., 12)."""
    white = (rng.standard_normal(shape + (reference.PULSES,))
             + 1j * rng.standard_normal(shape + (reference.PULSES,))) / np.sqrt(2.0)
    return white @ root.T


def estimated_inverses(secondary):
    """Inverse covariance estimates of every detector for windows (n, K, 12)."""
    count = np.full(secondary.shape[0], secondary.shape[1])
    sums = reference.window_lag_sums(secondary)
    inverses = {}
    for name, weights in CANDIDATES.items():
        lags, _ = reference.toeplitz_lags(sums, count, weights=weights)
        predictors = reference.levinson(lags, floor=reference.energy_floor(lags, count))
        inverses[name] = reference.inverse_from_predictors(*predictors)
    inverses["sample"] = np.linalg.inv(reference.sample_covariance(secondary))
    return inverses


def smallest_eigenvalue(secondary, weights):
    """Smallest eigenvalue of a loaded estimate, before the recursion's keep rule."""
    count = np.full(secondary.shape[0], secondary.shape[1])
    lags, _ = reference.toeplitz_lags(reference.window_lag_sums(secondary), count, weights=weights)
    return np.linalg.eigvalsh(toeplitz_matrix(lags))[:, 0]


def sinr_loss(inverse, covariance, steering):
    """Output SINR of w = R-hat^-1 s against the clairvoyant filter, per trial (dB)."""
    weights = inverse @ steering
    gain = np.abs(np.conj(weights) @ steering) ** 2
    output_power = np.einsum("...i,ij,...j->...", np.conj(weights), covariance, weights).real
    optimum = (np.conj(steering) @ np.linalg.solve(covariance, steering)).real
    return -10.0 * np.log10(gain / (output_power * optimum))


def required_sinr(terms, eta, phase, optimum, count=CELLS):
    """Clairvoyant SINR (dB) at which each trial's target of the given phase first crosses the threshold."""
    power, steer_power, cross = terms
    projection = (np.conj(phase) * cross).real
    margin = count - eta
    quadratic = margin * steer_power ** 2
    linear = 2.0 * margin * steer_power * projection
    constant = count * np.abs(cross) ** 2 - eta * steer_power * (count + power)
    discriminant = np.maximum(linear ** 2 - 4.0 * quadratic * constant, 0.0)
    amplitude = np.maximum((-linear + np.sqrt(discriminant)) / (2.0 * quadratic), 1e-12)
    return 10.0 * np.log10(amplitude ** 2 * optimum)


def clutter_study(rng, threshold_trials, detection_trials, default_etas):
    rows = []
    for ratio_db in CLUTTER_RATIOS_DB:
        for width in SPECTRAL_WIDTHS:
            covariance = clutter_covariance(ratio_db, width)
            root = np.linalg.cholesky(covariance)

            reference_set = draw(rng, root, (threshold_trials, CELLS + 1))
            reference_inverses = estimated_inverses(reference_set[:, 1:])
            trial_set = draw(rng, root, (detection_trials, CELLS + 1))
            trial_inverses = estimated_inverses(trial_set[:, 1:])
            indefinite = {name: np.mean(smallest_eigenvalue(trial_set[:, 1:], weights) < 0.0)
                          for name, weights in CANDIDATES.items()}

            for bin_index in BINS:
                steering = reference.STEERING[:, bin_index]
                optimum = (np.conj(steering) @ np.linalg.solve(covariance, steering)).real
                phase = np.exp(2j * np.pi * rng.random(detection_trials))
                row = {"ratio": ratio_db, "width": width, "bin": bin_index, "indefinite": indefinite,
                       "sinr": {}, "false_alarm": {}, "detect": {}}
                required = {}
                for name in DETECTORS:
                    row["sinr"][name] = np.median(sinr_loss(trial_inverses[name], covariance, steering))

                    power, steer_power, cross = reference.quadratic_terms(reference_inverses[name], reference_set[:, 0])
                    noise_statistic = reference.statistic(power, steer_power, cross, CELLS)[:, bin_index]
                    eta = np.quantile(noise_statistic, 1.0 - CLUTTER_FALSE_ALARM)
                    row["false_alarm"][name] = np.mean(noise_statistic > default_etas[name])

                    power, steer_power, cross = reference.quadratic_terms(trial_inverses[name], trial_set[:, 0])
                    terms = (power, steer_power[:, bin_index], cross[:, bin_index])
                    required[name] = np.median(required_sinr(terms, eta, phase, optimum))
                for name in CANDIDATES:
                    row["detect"][name] = required[name] - required["sample"]
                rows.append(row)
    return rows


def noise_window(rng, size, count):
    return np.round(NOISE_SIGMA * (rng.standard_normal((size, count + 1, reference.PULSES))
                                   + 1j * rng.standard_normal((size, count + 1, reference.PULSES))))


def noise_thresholds(rng, trials, chunk=20000):
    """Threshold of every detector for the noise-alone false-alarm rate, pooled over the twelve bins."""
    statistics = {name: [] for name in DETECTORS}
    for start in range(0, trials, chunk):
        size = min(chunk, trials - start)
        window = noise_window(rng, size, CELLS)
        for name, weights in CANDIDATES.items():
            power, steer_power, cross, blank = reference.toeplitz_terms(window[:, 1:], window[:, 0],
                                                                        floor=NOISE_FLOOR, weights=weights)
            if blank.any():
                raise RuntimeError("noise window below the floor")
            statistics[name].append(reference.statistic(power, steer_power, cross, CELLS).ravel())
        terms = reference.sample_covariance_terms(window[:, 1:], window[:, 0])
        statistics["sample"].append(reference.statistic(*terms, CELLS).ravel())
    thresholds = {}
    for name in DETECTORS:
        values = np.concatenate(statistics[name])
        eta = np.quantile(values, 1.0 - NOISE_FALSE_ALARM)
        code = int(round(eta * 1024))
        thresholds[name] = {"eta": eta, "code": code, "achieved": np.mean(values > code / 1024.0),
                            "tests": values.size}
    dof = CELLS - reference.PULSES + 1
    thresholds["sample"]["theory"] = CELLS * (1.0 - NOISE_FALSE_ALARM ** (1.0 / dof))
    return thresholds


def sweep_end_false_alarms(rng, eta, counts=(16, 24), trials=50000, chunk=25000):
    """False-alarm probability of the chosen estimate at the default threshold for the shorter windows near the sweep ends."""
    rates = {}
    for count in counts:
        exceeded = 0
        for start in range(0, trials, chunk):
            size = min(chunk, trials - start)
            window = noise_window(rng, size, count)
            power, steer_power, cross, _ = reference.toeplitz_terms(window[:, 1:], window[:, 0], floor=NOISE_FLOOR,
                                                                    weights=CANDIDATES[CHOSEN])
            exceeded += np.count_nonzero(reference.statistic(power, steer_power, cross, count) > eta)
        rates[count] = exceeded / (trials * reference.PULSES)
    return rates


def sweep_end_detection(rng, eta, counts=(32, 16), bin_index=3, trials=20000, noise_trials=50000):
    """SNR a pulse (dB) that gives a detection probability of 0.5 in white noise, at ETA and at each count's own threshold."""
    steering = reference.STEERING[:, bin_index]
    optimum = float(reference.PULSES)
    root = np.eye(reference.PULSES)
    results = {}
    for count in counts:
        window = draw(rng, root, (noise_trials, count + 1))
        power, steer_power, cross, _ = reference.toeplitz_terms(window[:, 1:], window[:, 0], weights=CANDIDATES[CHOSEN])
        own = np.quantile(reference.statistic(power, steer_power, cross, count).ravel(), 1.0 - NOISE_FALSE_ALARM)

        window = draw(rng, root, (trials, count + 1))
        power, steer_power, cross, _ = reference.toeplitz_terms(window[:, 1:], window[:, 0], weights=CANDIDATES[CHOSEN])
        terms = (power, steer_power[:, bin_index], cross[:, bin_index])
        phase = np.exp(2j * np.pi * rng.random(trials))
        per_pulse = 10.0 * np.log10(reference.PULSES)
        results[count] = {
            "own": own,
            "at_eta": np.median(required_sinr(terms, eta, phase, optimum, count)) - per_pulse,
            "at_own": np.median(required_sinr(terms, own, phase, optimum, count)) - per_pulse,
        }
    return results


def grid_table(title, groups, rows):
    """RST grid table with a row of column groups over a row of column names.

    groups is a list of (group title, column names), where an empty title lets the
    names span both header rows; rows hold one string a column.
    """
    names = [name for _, columns in groups for name in columns]
    widths = [max(len(name), *(len(row[index]) for row in rows)) + 2 for index, name in enumerate(names)]
    spans = []
    first = 0
    for group, columns in groups:
        last = first + len(columns)
        shortfall = len(group) + 2 - (sum(widths[first:last]) + last - first - 1)
        if shortfall > 0:
            widths[last - 1] += shortfall
        spans.append((group, first, last))
        first = last
    titled = [bool(group) for group, begin, end in spans for _ in range(begin, end)]

    def rule(character):
        return "+" + "+".join(character * width for width in widths) + "+"

    def cells(values):
        return "|" + "|".join(f" {value:<{width - 1}}" for value, width in zip(values, widths)) + "|"

    group_cells = []
    for group, begin, end in spans:
        if group:
            group_cells.append(f" {group:<{sum(widths[begin:end]) + end - begin - 2}}")
        else:
            group_cells.extend(f" {names[index]:<{widths[index] - 1}}" for index in range(begin, end))
    middle = ""
    for index, width in enumerate(widths):
        line_near = titled[index] or (index > 0 and titled[index - 1])
        middle += ("+" if line_near else "|") + ("-" if titled[index] else " ") * width
    middle += "+" if titled[-1] else "|"
    lower = cells([name if named else "" for name, named in zip(names, titled)])

    lines = [f".. table:: {title}", "", "   " + rule("-"), "   |" + "|".join(group_cells) + "|", "   " + middle,
             "   " + lower, "   " + rule("=")]
    for row in rows:
        lines.append("   " + cells(row))
        lines.append("   " + rule("-"))
    return "\n".join(lines)


def print_tables(rows):
    keys = [[str(row["ratio"]), f"{row['width']:g}", str(row["bin"])] for row in rows]
    setting = ("", ["CNR (dB)", "width", "bin"])
    print(grid_table("False alarms at the default threshold and detection loss", [
        setting,
        ("false alarms at the default ETA", list(DETECTORS)),
        ("detection loss (dB)", list(CANDIDATES)),
    ], [key + [f"{row['false_alarm'][name]:.1e}" for name in DETECTORS]
        + [f"{row['detect'][name]:.1f}" for name in CANDIDATES] for key, row in zip(keys, rows)]))
    print()
    print(grid_table("Median SINR loss and indefinite estimates", [
        setting,
        ("median SINR loss (dB)", list(DETECTORS)),
        ("indefinite estimates", list(CANDIDATES)),
    ], [key + [f"{row['sinr'][name]:.1f}" for name in DETECTORS]
        + [f"{100 * row['indefinite'][name]:.0f}%" for name in CANDIDATES] for key, row in zip(keys, rows)]))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--threshold-trials", type=int, default=12000)
    parser.add_argument("--detection-trials", type=int, default=3000)
    parser.add_argument("--noise-trials", type=int, default=150000)
    args = parser.parse_args(argv)

    started = time.time()
    failures = []
    print("smallest eigenvalue of each weighting's own Toeplitz matrix:")
    for name, weights in CANDIDATES.items():
        smallest = weight_eigenvalue(weights)
        print(f"  {name}: {smallest:.4f}")
        if name != "diagonal" and smallest < -1e-12:
            failures.append(f"the {name} weighting is not positive semidefinite")
    print()

    thresholds = noise_thresholds(np.random.default_rng(args.seed), args.noise_trials)
    default_etas = {name: threshold["code"] / 1024.0 for name, threshold in thresholds.items()}
    rows = clutter_study(np.random.default_rng(args.seed + 1), args.threshold_trials, args.detection_trials,
                         default_etas)
    print_tables(rows)
    print()

    chosen = thresholds[CHOSEN]
    print(f"noise alone, K = {CELLS}, {chosen['tests']} bin tests, false-alarm probability {NOISE_FALSE_ALARM:g}:")
    for name in CANDIDATES:
        threshold = thresholds[name]
        print(f"  {name} estimate: eta = {threshold['eta']:.3f}, ETA = {threshold['code']}, "
              f"measured false-alarm probability at ETA {threshold['achieved']:.2e}")
    print(f"  sample covariance eta = {thresholds['sample']['eta']:.3f} "
          f"(closed form {thresholds['sample']['theory']:.3f})")
    end_rates = sweep_end_false_alarms(np.random.default_rng(args.seed + 2), chosen["code"] / 1024.0)
    for count, rate in end_rates.items():
        print(f"  {CHOSEN} estimate at ETA with K = {count} (sweep ends): false-alarm probability {rate:.1e}")
    detection = sweep_end_detection(np.random.default_rng(args.seed + 3), chosen["code"] / 1024.0)
    print(f"  {CHOSEN} estimate, white noise, bin 3, SNR a pulse for a detection probability of 0.5:")
    for count, result in detection.items():
        print(f"    K = {count}: {result['at_eta']:.2f} dB at ETA, {result['at_own']:.2f} dB at its own "
              f"threshold for {NOISE_FALSE_ALARM:g} (eta = {result['own']:.3f})")
    if chosen["code"] != reference.DEFAULT_ETA:
        failures.append(f"the reference's default ETA is {reference.DEFAULT_ETA}, the study gives {chosen['code']}")
    for name in CANDIDATES:
        if name != "diagonal" and any(row["indefinite"][name] > 0.0 for row in rows):
            failures.append(f"the {name} estimate was indefinite in a clutter window")

    failures += reference.check_white_noise()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"white noise Q_d = 12, chosen ETA, weightings: {'pass' if not failures else 'FAIL'}")
    print(f"run time {time.time() - started:.0f} s, seed {args.seed}")
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
