"""Double-precision reference of the detector, with a full sample-covariance variant."""

import argparse
import sys

import numpy as np

PULSES = 12
LOADING = 2.0 ** -10
KEEP_LIMIT = 1.0 - 2.0 ** -10
ENERGY_RANGE = 18


def steering_vectors():
    samples = np.arange(PULSES)
    return np.exp(2j * np.pi * np.outer(samples, samples) / PULSES)


STEERING = steering_vectors()


def cell_lag_products(cells):
    """Lag products x[n+k] conj(x[n]) summed over n, for each cell (..., 12) -> (..., 12)."""
    cells = np.asarray(cells, complex)
    lags = np.empty(cells.shape, complex)
    for lag in range(PULSES):
        lags[..., lag] = np.sum(cells[..., lag:] * np.conj(cells[..., :PULSES - lag]), axis=-1)
    return lags


def window_lag_sums(cells):
    """r(k) of a window of cells (..., K, 12) -> (..., 12)."""
    return np.sum(cell_lag_products(cells), axis=-2)


def toeplitz_lags(sums, count, floor=0.0, loading=LOADING, weights=None):
    """Lag-tapered Toeplitz estimate with loading and floor, and the blank flag.

    Every lag is r(k) / (12 K), the mean of the cells' own biased autocorrelations,
    times weights[k] where given (weights[0] must be 1). Returns r-hat(k) in input
    LSB^2 and a flag that is true where the window gives no hits.
    """
    sums = np.asarray(sums, complex)
    count = np.asarray(count, float)
    power = sums[..., 0].real
    blank = (count == 0) | (power == 0) | (power < PULSES * count * floor)
    safe_count = np.where(count == 0, 1.0, count)
    lags = sums / (PULSES * safe_count[..., None])
    if weights is not None:
        lags = lags * np.asarray(weights, float)
    lags[..., 0] = power / (PULSES * safe_count) * (1.0 + loading) + floor
    return lags, blank


def energy_floor(lags, count):
    """Smallest error power the lane keeps: 2^-18 of lag 0 rounded down to a power of two.

    The lane sees r'(0) = K r-hat(0) scaled into [2^20, 2^21) and stops at an error
    power below 2^2 of that scale, so the floor is 2^(floor(log2 r'(0)) - 18) / K.
    """
    count = np.maximum(np.asarray(count, float), 1.0)
    scaled = np.maximum(np.asarray(lags)[..., 0].real * count, np.finfo(float).tiny)
    return 2.0 ** (np.floor(np.log2(scaled)) - ENERGY_RANGE) / count


def levinson(lags, keep_limit=KEEP_LIMIT, floor=0.0):
    """Order-11 Levinson-Durbin recursion on the lags r(0..11).

    Returns the backward predictors b (..., m, n), with b_m in row m and b_m[m] = 1,
    and the error powers E (..., m), so that R^-1 = sum_m b_m b_m^H / E_m.
    Once |k_m| reaches keep_limit, or E_m would fall below floor, k is zero from
    that order on, which keeps the predictor of the last good order.
    """
    lags = np.asarray(lags, complex)
    shape = lags.shape[:-1]
    forward = np.zeros(shape + (PULSES,), complex)
    forward[..., 0] = 1.0
    backward = np.zeros(shape + (PULSES, PULSES), complex)
    backward[..., 0, 0] = 1.0
    energies = np.zeros(shape + (PULSES,))
    energy = lags[..., 0].real.copy()
    energies[..., 0] = energy
    frozen = np.zeros(shape, bool)

    for order in range(1, PULSES):
        delta = np.sum(forward[..., :order] * lags[..., order:0:-1], axis=-1)
        reflection = -delta / energy
        frozen |= np.abs(reflection) >= keep_limit
        frozen |= energy * (1.0 - np.abs(reflection) ** 2) < floor
        reflection = np.where(frozen, 0.0, reflection)

        previous = np.conj(forward[..., :order][..., ::-1])
        forward[..., 1:order + 1] += reflection[..., None] * previous
        energy = energy * (1.0 - np.abs(reflection) ** 2)

        backward[..., order, :order + 1] = np.conj(forward[..., :order + 1][..., ::-1])
        energies[..., order] = energy

    return backward, energies


def whitened_terms(backward, energies, cut, first_order=0):
    """X, Q_d and u_d from the predictors, summed over orders first_order to 11."""
    conj_backward = np.conj(backward[..., first_order:, :])
    weights = 1.0 / energies[..., first_order:]
    cut_terms = np.einsum("...mn,...n->...m", conj_backward, cut)
    steer_terms = np.einsum("...mn,nd->...dm", conj_backward, STEERING)
    power = np.sum(np.abs(cut_terms) ** 2 * weights, axis=-1)
    steer_power = np.sum(np.abs(steer_terms) ** 2 * weights[..., None, :], axis=-1)
    cross = np.sum(np.conj(steer_terms) * (cut_terms * weights)[..., None, :], axis=-1)
    return power, steer_power, cross


def inverse_from_predictors(backward, energies):
    return np.einsum("...mi,...mj,...m->...ij", backward, np.conj(backward), 1.0 / energies)


def detect(power, steer_power, cross, count, eta):
    """Bin d detects when K |u_d|^2 > eta_d Q_d (K + X)."""
    count = np.asarray(count, float)[..., None]
    return count * np.abs(cross) ** 2 > np.asarray(eta) * steer_power * (count + power[..., None])


def statistic(power, steer_power, cross, count):
    """The GLRT statistic K |u_d|^2 / (Q_d (K + X)), which the test compares with eta_d."""
    count = np.asarray(count, float)[..., None]
    return count * np.abs(cross) ** 2 / (steer_power * (count + power[..., None]))


def toeplitz_terms(secondary, cut, count=None, floor=0.0, loading=LOADING, weights=None):
    """X, Q_d, u_d and blank of the Toeplitz detector for windows (..., K, 12)."""
    secondary = np.asarray(secondary, complex)
    if count is None:
        count = np.full(secondary.shape[:-2], secondary.shape[-2])
    lags, blank = toeplitz_lags(window_lag_sums(secondary), count, floor, loading, weights)
    backward, energies = levinson(lags, floor=energy_floor(lags, count))
    power, steer_power, cross = whitened_terms(backward, energies, cut)
    return power, steer_power, cross, blank


def sample_covariance(secondary):
    """Full sample covariance R[i, j] = mean of x[i] conj(x[j]) over the K cells."""
    secondary = np.asarray(secondary, complex)
    count = secondary.shape[-2]
    return np.einsum("...ki,...kj->...ij", secondary, np.conj(secondary)) / count


def quadratic_terms(inverse, cut):
    """X, Q_d and u_d for an explicit inverse covariance."""
    whitened_cut = np.einsum("...ij,...j->...i", inverse, cut)
    whitened_steer = np.einsum("...ij,jd->...id", inverse, STEERING)
    power = np.einsum("...i,...i->...", np.conj(cut), whitened_cut).real
    steer_power = np.einsum("id,...id->...d", np.conj(STEERING), whitened_steer).real
    cross = np.einsum("id,...i->...d", np.conj(STEERING), whitened_cut)
    return power, steer_power, cross


def sample_covariance_terms(secondary, cut):
    inverse = np.linalg.inv(sample_covariance(secondary))
    return quadratic_terms(inverse, cut)


def detect_sweep(sweep, train=16, guard=2, floor=16, eta=None):
    """Reference of one sweep given as samples (12, SWEEP_CELLS).

    Returns per cell: hits (cells, 12), X (zero where blank), K and blank.
    Cells outside the sweep never enter a window, so K falls near the sweep ends.
    """
    sweep = np.asarray(sweep, complex)
    cells = sweep.shape[1]
    if eta is None:
        eta = np.full(PULSES, DEFAULT_ETA / 1024.0)
    products = cell_lag_products(sweep.T)
    running = np.vstack([np.zeros((1, PULSES), complex), np.cumsum(products, axis=0)])

    def span_sum(first, last):
        first = np.clip(first, 0, cells)
        last = np.clip(last, 0, cells)
        last = np.maximum(first, last)
        return running[last] - running[first], last - first

    cut_index = np.arange(cells)
    left_sums, left_count = span_sum(cut_index - guard - train, cut_index - guard)
    right_sums, right_count = span_sum(cut_index + guard + 1, cut_index + guard + train + 1)
    sums = left_sums + right_sums
    count = left_count + right_count

    lags, blank = toeplitz_lags(sums, count, floor)
    lags[blank] = np.eye(1, PULSES)[0]
    backward, energies = levinson(lags, floor=energy_floor(lags, count))
    power, steer_power, cross = whitened_terms(backward, energies, sweep.T)
    hits = detect(power, steer_power, cross, count, eta) & ~blank[:, None]
    reported = np.where(blank, 0.0, power)
    return hits, reported, count, blank


# Default threshold of every bin, in units of 2^-10, for a false-alarm
# probability of 1e-4 a bin with K = 32 in noise alone (loss study).
DEFAULT_ETA = 6320


def check_white_noise(first_order=0):
    """R = I must give Q_d = 12 in every bin, and X = |x|^2."""
    lags = np.zeros(PULSES, complex)
    lags[0] = 1.0
    backward, energies = levinson(lags)
    cut = np.exp(1j * np.arange(PULSES))
    power, steer_power, cross = whitened_terms(backward, energies, cut, first_order)
    failures = []
    if not np.allclose(steer_power, PULSES, rtol=0, atol=1e-12):
        failures.append(f"Q_d = {steer_power.min():.3f} .. {steer_power.max():.3f}, expected 12")
    if not np.isclose(power, np.sum(np.abs(cut) ** 2), rtol=0, atol=1e-12):
        failures.append(f"X = {power:.3f}, expected {np.sum(np.abs(cut) ** 2):.3f}")
    if not np.allclose(cross, STEERING.conj().T @ cut, rtol=0, atol=1e-12):
        failures.append("u_d differs from s_d^H x")
    return failures


def check_inverse(seed=1, first_order=0):
    """The predictor sum must equal the inverse of a random Toeplitz covariance."""
    rng = np.random.default_rng(seed)
    spectrum = rng.exponential(size=64) + 0.01
    lags = np.fft.ifft(spectrum)[:PULSES]
    index = np.arange(PULSES)
    lag_index = index[:, None] - index[None, :]
    matrix = np.where(lag_index >= 0, lags[np.abs(lag_index)], np.conj(lags[np.abs(lag_index)]))
    backward, energies = levinson(lags)
    cut = rng.normal(size=PULSES) + 1j * rng.normal(size=PULSES)
    direct = quadratic_terms(np.linalg.inv(matrix), cut)
    recursion = whitened_terms(backward, energies, cut, first_order)
    failures = []
    for name, expected, got in zip(("X", "Q_d", "u_d"), direct, recursion):
        error = np.max(np.abs(np.asarray(got) - expected) / np.maximum(np.abs(expected), 1e-30))
        if error > 1e-9:
            failures.append(f"{name} differs from the direct inverse by {error:.2e}")
    return failures


def clutter_sweep(seed=11, cells=700):
    """Noise of 60 LSB rms with a 30 dB clutter patch (width 0.02 of the PRF) over cells 282 to 581."""
    rng = np.random.default_rng(seed)
    margin = 18
    sweep = np.round(60 * (rng.standard_normal((PULSES, cells + 400)) + 1j * rng.standard_normal((PULSES, cells + 400))))
    index = np.arange(PULSES)
    covariance = 1000 * np.exp(-2 * (np.pi * 0.02 * (index[:, None] - index[None, :])) ** 2) + np.eye(PULSES)
    root = np.linalg.cholesky(covariance)
    clutter = (rng.standard_normal((cells + 400, PULSES)) + 1j * rng.standard_normal((cells + 400, PULSES))) / np.sqrt(2)
    sweep[:, 300:600] = np.round(60 * (clutter @ root.T)[300:600].T)
    return sweep, margin


def check_against_model(eta_code=DEFAULT_ETA):
    """Decisions of the bit-accurate front end and lane against this reference on one sweep.

    The lane's double-precision twin must agree in every bin, and the bit-accurate lane
    wherever the statistic lies more than 2^-10 from the threshold. Also returns the
    count of bin decisions and of those where the bit-accurate lane differs from the reference.
    """
    import estimator
    import lane

    sweep, margin = clutter_sweep()
    cells = 700
    eta = [eta_code] * PULSES
    config = estimator.Config(train=16, guard=2, sweep_cells=cells, floor=16, eta=eta)

    def word_of(pulse, cell):
        value = sweep[pulse, cell + margin]
        return estimator.pack(int(value.real), int(value.imag))

    loads, _ = estimator.run(estimator.sweep_beats(word_of, config), config)
    hits, _, _, _ = detect_sweep(sweep[:, margin:margin + cells], eta=np.array(eta) / 1024.0)
    twin_differ = 0
    fixed_differ = 0
    reference_differ = 0
    decisions = 0
    for load in loads:
        arguments = (load.lag_re, load.lag_im, load.exp, load.k, load.smp, load.eta, load.blank)
        fixed_hits, _ = lane.lane_result(*arguments)
        twin_hits, _, ratio = lane.lane_float(*arguments)
        expected = sum(int(hit) << bin_index for bin_index, hit in enumerate(hits[load.range]))
        if twin_hits != expected:
            twin_differ += 1
        decisions += PULSES
        reference_differ += bin(fixed_hits ^ expected).count("1")
        for bin_index in range(PULSES):
            if (fixed_hits ^ twin_hits) >> bin_index & 1:
                distance = abs(np.log2(max(ratio[bin_index], 1e-300) * 1024.0 / eta[bin_index]))
                if distance > 2.0 ** -10:
                    fixed_differ += 1
    failures = []
    if twin_differ:
        failures.append(f"the lane's double-precision twin differs in {twin_differ} of {len(loads)} cells")
    if fixed_differ:
        failures.append(f"the bit-accurate lane differs in {fixed_differ} bin decisions farther than 2^-10 "
                        f"from the threshold, of {len(loads)} cells")
    summary = (f"ETA {eta_code}: {decisions} bin decisions, {int(hits.sum())} reference hits, "
               f"{reference_differ} bit-accurate decisions differ from the reference, "
               f"{fixed_differ} decisions differ from the twin farther than 2^-10 from the threshold")
    return failures, summary


def check_edges(eta_code=DEFAULT_ETA):
    """Threshold edges of the bit-accurate lane against its twin on the clutter sweep.

    For every cell and bin, the ETA codes at which the bit-accurate decision differs
    from the twin's must all lie within 2^-10 of the twin's statistic. Returns the
    failures and a summary of the codes that break this, in all and from 1024 up.
    """
    import estimator
    import lane

    sweep, margin = clutter_sweep()
    config = estimator.Config(train=16, guard=2, sweep_cells=700, floor=16, eta=[eta_code] * PULSES)

    def word_of(pulse, cell):
        value = sweep[pulse, cell + margin]
        return estimator.pack(int(value.real), int(value.imag))

    loads, _ = estimator.run(estimator.sweep_beats(word_of, config), config)
    broken = []
    for load in loads:
        arguments = (load.lag_re, load.lag_im, load.exp, load.k, load.smp, load.eta, load.blank)
        trace = {}
        lane.lane_result(*arguments, trace=trace)
        if "x" not in trace:
            continue
        _, _, ratio = lane.lane_float(*arguments)
        _, r = trace["half_shift"]
        for bin_index in range(PULSES):

            def fixed_hit(code):
                codes = [0] * PULSES
                codes[bin_index] = code
                return lane.compare(load.k, codes, trace["x"], trace["q"], trace["u"], r) >> bin_index & 1

            # largest code that still hits, in the lane and in its twin
            low, high = 0, 0xFFFF
            while low < high:
                middle = (low + high + 1) // 2
                if fixed_hit(middle):
                    low = middle
                else:
                    high = middle - 1
            statistic = ratio[bin_index] * 1024.0
            twin_edge = min(0xFFFF, int(np.ceil(statistic)) - 1)
            for code in range(min(low, twin_edge) + 1, max(low, twin_edge) + 1):
                distance = abs(np.log2(statistic / code))
                if distance > 2.0 ** -10:
                    broken.append((load.range, bin_index, code, distance))
    failures = []
    pairs = {(cell, bin_index) for cell, bin_index, _, _ in broken}
    upper = {(cell, bin_index) for cell, bin_index, code, _ in broken if code >= 1024}
    if broken:
        worst = max(distance for _, _, _, distance in broken)
        failures.append(f"{len(pairs)} cell and bin pairs have ETA codes whose decision differs from the twin "
                        f"farther than 2^-10 from the threshold, {len(upper)} of them from code 1024 up, "
                        f"worst 2^{np.log2(worst):.2f}")
    summary = f"threshold edges: {len(loads)} cells, {len(pairs)} cell and bin pairs break the 2^-10 rule"
    return failures, summary


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first-order", type=int, default=0,
                        help="first order of the whitening sums (1 reproduces the omission of order 0)")
    parser.add_argument("--against-model", action="store_true",
                        help="also compare decisions with the bit-accurate model on a sweep with clutter")
    parser.add_argument("--edges", action="store_true",
                        help="also find every threshold at which the bit-accurate lane and its twin differ")
    parser.add_argument("--eta", type=int, nargs="+", default=[1024, 2048, 4096, DEFAULT_ETA],
                        help="threshold codes of the comparison with the model (default %(default)s)")
    args = parser.parse_args(argv)

    checks = {
        "white noise": check_white_noise(args.first_order),
        "inverse": check_inverse(first_order=args.first_order),
    }
    if args.against_model:
        for eta_code in args.eta:
            failures, summary = check_against_model(eta_code)
            print(summary)
            checks[f"bit-accurate model, ETA {eta_code}"] = failures
    if args.edges:
        failures, summary = check_edges()
        print(summary)
        checks["threshold edges"] = failures
    for name, failures in checks.items():
        for failure in failures:
            print(f"FAIL {name}: {failure}")
    failed = sum(1 for failures in checks.values() if failures)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
