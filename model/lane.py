#!/usr/bin/env python3
"""Bit-accurate model of one detector lane, with a double-precision twin of the same algorithm."""

import numpy as np

try:
    from . import recip as recip_model
except ImportError:
    import recip as recip_model

ORDERS = 12
LAG_BITS = 24
SAMPLE_BITS = 16

# Lag 0 lies in [2^20, 2^21), so E_0 has the fixed exponent 20
LAG0_EXP = 20

# Predictor coefficients: 18-bit signed, 13 fraction bits
COEF_BITS = 18
COEF_FRACTION = 13

# Reflection coefficients: 18-bit signed, 16 fraction bits
K_BITS = 18
K_FRACTION = 16

# Scaled Delta fed to the reciprocal multiply: 20-bit signed
DELTA_BITS = 20

# An order is bad once |k|^2 reaches (1 - 2^-10)^2 or E falls below 2^(LAG0_EXP - 18)
K_LIMIT_SQUARED = ((1 << K_FRACTION) - (1 << (K_FRACTION - 10))) ** 2
E_EXP_FLOOR = LAG0_EXP - 18

# Block-floating mantissas of z, w, the whitened steering terms and the accumulators
MAN_BITS = 18
POWER_MAN_BITS = 17

# Steering terms t: 18-bit signed, 12 fraction bits. The transform works on
# products at 2^-15 with sqrt(3)/2 at 2^-14, the sqrt(3)/2 products truncated.
T_BITS = 18
T_FRACTION = 12
TERM_FRACTION = 15
ROOT3_HALF = 14189
ROOT3_FRACTION = 14
DFT_ACC_BITS = 24

# Accumulators X, Q_d, U_d: 48 bits, 16 fraction bits, saturating
ACC_BITS = 48
ACC_FRACTION = 16

# x_power float
XPOW_EXP_BITS = 5
XPOW_MAN_BITS = 10


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def shift(value, amount):
    """value * 2^amount, floor for right shifts."""
    return value << amount if amount >= 0 else value >> -amount


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def block_float(re, im, bits=MAN_BITS):
    """Smallest shift s >= 0 that brings both parts into bits-wide signed fields."""
    s = 0
    while not (signed_fits(re >> s, bits) and signed_fits(im >> s, bits)):
        s += 1
    return re >> s, im >> s, s


def unsigned_float(value, bits):
    s = max(0, value.bit_length() - bits)
    return value >> s, s


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotated(v_re, v_im, q):
    """v exp(j 30q degrees) at 2^-TERM_FRACTION from the common products of v."""
    up = TERM_FRACTION - COEF_FRACTION
    f_re, f_im = v_re << up, v_im << up
    h_re, h_im = v_re << (up - 1), v_im << (up - 1)
    c_re = (v_re * ROOT3_HALF) >> (COEF_FRACTION + ROOT3_FRACTION - TERM_FRACTION)
    c_im = (v_im * ROOT3_HALF) >> (COEF_FRACTION + ROOT3_FRACTION - TERM_FRACTION)
    table = [
        (f_re, f_im),
        (c_re - h_im, h_re + c_im),
        (h_re - c_im, c_re + h_im),
        (-f_im, f_re),
        (-h_re - c_im, c_re - h_im),
        (-c_re - h_im, h_re - c_im),
    ]
    re, im = table[q % 6]
    if q % 12 >= 6:
        re, im = -re, -im
    return re, im


# Reflection coefficient and error power

def e_from_lag0(lag0):
    return lag0 >> (LAG0_EXP - 15), LAG0_EXP


def scale_delta(d_re, d_im, e_exp):
    amount = K_FRACTION - COEF_FRACTION - e_exp
    return (saturate(shift(d_re, amount), DELTA_BITS), saturate(shift(d_im, amount), DELTA_BITS))


def reflection(ds_re, ds_im, y):
    half = 1 << 15
    k_re = saturate((-ds_re * y + half) >> 16, K_BITS)
    k_im = saturate((-ds_im * y + half) >> 16, K_BITS)
    return k_re, k_im


def update_power(e_man, e_exp, k_re, k_im):
    """E (1 - |k|^2) as (mantissa, exponent), and whether the order is bad."""
    square = k_re * k_re + k_im * k_im
    if square >= K_LIMIT_SQUARED:
        return e_man, e_exp, True
    g = (1 << (2 * K_FRACTION)) - square
    top = g.bit_length() - 1
    # The floor is judged before the mantissa product, on E 2^(top - 32)
    if e_exp + top - 2 * K_FRACTION < E_EXP_FLOOR:
        return e_man, e_exp, True
    g_man = g >> (top - 15)
    product = e_man * g_man
    if product >> 31:
        new_man, adjust = product >> 16, 1
    else:
        new_man, adjust = product >> 15, 0
    return new_man, e_exp + top - 2 * K_FRACTION + adjust, False


def update_coefficients(coef, m, k_re, k_im):
    """Order-m predictor from order m-1; coef[0] is 1.0 and is not stored."""
    half = 1 << (K_FRACTION - 1)
    new = list(coef)
    for i in range(1, m):
        j_re, j_im = coef[m - i]
        p_re = (k_re * j_re + k_im * j_im + half) >> K_FRACTION
        p_im = (k_im * j_re - k_re * j_im + half) >> K_FRACTION
        new[i] = (saturate(coef[i][0] + p_re, COEF_BITS), saturate(coef[i][1] + p_im, COEF_BITS))
    last = K_FRACTION - COEF_FRACTION
    new[m] = ((k_re + (1 << (last - 1))) >> last, (k_im + (1 << (last - 1))) >> last)
    return new


def delta(coef, m, lags_re, lags_im):
    """Exact sum over i = 0..m-1 of a[i] r(m - i), at 2^-COEF_FRACTION."""
    d_re = lags_re[m] << COEF_FRACTION
    d_im = lags_im[m] << COEF_FRACTION
    for i in range(1, m):
        a_re, a_im = coef[i]
        r_re, r_im = lags_re[m - i], lags_im[m - i]
        d_re += a_re * r_re - a_im * r_im
        d_im += a_re * r_im + a_im * r_re
    return d_re, d_im


def levinson(lags_re, lags_im, trace=None):
    """Predictors of orders 0..11 with the reciprocal of their error power."""
    coef = [(1 << COEF_FRACTION, 0)] + [(0, 0)] * (ORDERS - 1)
    e_man, e_exp = e_from_lag0(lags_re[0])
    y = recip_model.recip(e_man)
    orders = [(list(coef), y, e_exp)]
    bad = False
    last_good = 0
    for m in range(1, ORDERS):
        d_re, d_im = delta(coef, m, lags_re, lags_im)
        ds_re, ds_im = scale_delta(d_re, d_im, e_exp)
        k_re, k_im = reflection(ds_re, ds_im, y)
        if not bad:
            new_man, new_exp, bad = update_power(e_man, e_exp, k_re, k_im)
        if trace is not None:
            trace.append(dict(order=m, delta=(d_re, d_im), ds=(ds_re, ds_im), k=(k_re, k_im), bad=bad))
        if not bad:
            coef = update_coefficients(coef, m, k_re, k_im)
            e_man, e_exp = new_man, new_exp
            y = recip_model.recip(e_man)
            last_good = m
        orders.append((list(coef), y, e_exp))
    return orders, last_good


# Whitening

def steering_terms(coef, m):
    """t_(d,m) = sum_n v[n] exp(j 2 pi d n / 12) with v[n] = a[m - n], rounded to T_BITS."""
    drop = TERM_FRACTION - T_FRACTION
    terms = []
    for d in range(ORDERS):
        s_re = s_im = 0
        for n in range(m + 1):
            v_re, v_im = coef[m - n]
            re, im = rotated(v_re, v_im, d * n)
            s_re += re
            s_im += im
        assert signed_fits(s_re, DFT_ACC_BITS) and signed_fits(s_im, DFT_ACC_BITS)
        rounding = 1 << (drop - 1)
        terms.append((saturate((s_re + rounding) >> drop, T_BITS), saturate((s_im + rounding) >> drop, T_BITS)))
    return terms


def accumulate(acc, term, amount, signed=True):
    value = acc + shift(term, amount)
    if signed:
        return saturate(value, ACC_BITS)
    return saturate_unsigned(value, ACC_BITS)


def whiten(orders, samples, half_shift, trace=None):
    """Accumulators X (unsigned), Q_d (unsigned) and U_d (complex) at 2^-ACC_FRACTION."""
    q, r = half_shift
    x_acc = 0
    q_acc = [0] * ORDERS
    u_acc = [(0, 0)] * ORDERS
    half = 1 << 15
    for m, (coef, y, e_exp) in enumerate(orders):
        sigma = LAG0_EXP - e_exp

        # whitened sample z_m
        z_re = z_im = 0
        for i in range(m + 1):
            a_re, a_im = coef[i]
            x_re, x_im = samples[m - i]
            z_re += a_re * x_re - a_im * x_im
            z_im += a_re * x_im + a_im * x_re
        zm_re, zm_im, z_exp = block_float(z_re, z_im)

        # w = z / E_m
        wm_re = (zm_re * y + half) >> 16
        wm_im = (zm_im * y + half) >> 16
        w_exp = z_exp + sigma - q - COEF_FRACTION

        x_term = zm_re * wm_re + zm_im * wm_im
        x_acc = accumulate(x_acc, x_term, z_exp + w_exp - q - r + ACC_FRACTION - COEF_FRACTION, signed=False)

        terms = steering_terms(coef, m)
        for d, (t_re, t_im) in enumerate(terms):
            power = t_re * t_re + t_im * t_im
            p_man, p_shift = unsigned_float(power, POWER_MAN_BITS)
            q_term = p_man * y
            q_acc[d] = accumulate(q_acc[d], q_term, p_shift + sigma - 2 * T_FRACTION, signed=False)
            u_re = t_re * wm_re + t_im * wm_im
            u_im = t_re * wm_im - t_im * wm_re
            u_amount = w_exp - T_FRACTION + ACC_FRACTION
            u_acc[d] = (accumulate(u_acc[d][0], u_re, u_amount), accumulate(u_acc[d][1], u_im, u_amount))
        if trace is not None:
            trace.append(dict(order=m, z=(z_re, z_im), zm=(zm_re, zm_im, z_exp), w=(wm_re, wm_im, w_exp),
                              t=terms, x=x_acc, q=list(q_acc), u=list(u_acc)))
    return x_acc, q_acc, u_acc


# Threshold test and x_power

def compare(k, eta, x_acc, q_acc, u_acc, r):
    """Hit mask of K |U|^2 > eta Q 2^r (1 + X), on 17-bit mantissas."""
    hits = 0
    x_man, x_shift = unsigned_float(x_acc + (1 << ACC_FRACTION), POWER_MAN_BITS)
    for d in range(ORDERS):
        um_re, um_im, u_shift = block_float(u_acc[d][0], u_acc[d][1])
        a_man, a_shift = unsigned_float(um_re * um_re + um_im * um_im, POWER_MAN_BITS)
        left = a_man * k
        s_man, s_shift = unsigned_float(x_man * eta[d], POWER_MAN_BITS)
        q_man, q_shift = unsigned_float(q_acc[d], POWER_MAN_BITS)
        right = q_man * s_man
        # left 2^(a_shift + 2 u_shift - 32) against right 2^(q_shift + s_shift + x_shift + r - 42)
        left_exp = a_shift + 2 * u_shift + 10
        right_exp = q_shift + s_shift + x_shift + r
        common = min(left_exp, right_exp)
        if (left << (left_exp - common)) > (right << (right_exp - common)):
            hits |= 1 << d
    return hits


def x_power(k, x_acc):
    x_man, x_shift = unsigned_float(x_acc, POWER_MAN_BITS)
    product = k * x_man
    if product == 0:
        return 0
    length = product.bit_length() + x_shift
    exponent = length - 7
    if exponent <= 0:
        return 0
    if exponent >= 1 << XPOW_EXP_BITS:
        return (1 << (XPOW_EXP_BITS + XPOW_MAN_BITS)) - 1
    top = product.bit_length() - 1 - XPOW_MAN_BITS
    mantissa = shift(product, -top) & ((1 << XPOW_MAN_BITS) - 1)
    return (exponent << XPOW_MAN_BITS) | mantissa


def half_shift(exp):
    g = exp + LAG0_EXP
    q = g >> 1
    return q, g - 2 * q


def parse_samples(smp):
    out = []
    for value in smp:
        if isinstance(value, complex):
            out.append((int(value.real), int(value.imag)))
        elif isinstance(value, int):
            out.append((to_signed(value, 16), to_signed(value >> 16, 16)))
        else:
            out.append((int(value[0]), int(value[1])))
    return out


def lane_result(lags_re, lags_im, exp, k, smp, eta, blank, trace=None):
    """One CUT load to (hit mask, x_power word)."""
    if exp >= 32:
        exp -= 64
    lags_re = [to_signed(v, LAG_BITS) for v in lags_re]
    lags_im = [to_signed(v, LAG_BITS) for v in lags_im]
    if blank or k == 0 or not (1 << LAG0_EXP) <= lags_re[0] < (1 << (LAG0_EXP + 1)):
        return 0, 0
    samples = parse_samples(smp)
    levinson_trace = [] if trace is not None else None
    whiten_trace = [] if trace is not None else None
    orders, last_good = levinson(lags_re, lags_im, levinson_trace)
    q, r = half_shift(exp)
    x_acc, q_acc, u_acc = whiten(orders, samples, (q, r), whiten_trace)
    hits = compare(k, eta, x_acc, q_acc, u_acc, r)
    if trace is not None:
        trace.update(levinson=levinson_trace, whiten=whiten_trace, orders=orders, last_good=last_good,
                     x=x_acc, q=q_acc, u=u_acc, half_shift=(q, r))
    return hits, x_power(k, x_acc)


# Double-precision twin

def lane_float(lags_re, lags_im, exp, k, smp, eta, blank, detail=None):
    """The same algorithm in double precision: (hit mask, X, statistic per bin)."""
    if exp >= 32:
        exp -= 64
    lags_re = [to_signed(v, LAG_BITS) for v in lags_re]
    lags_im = [to_signed(v, LAG_BITS) for v in lags_im]
    if blank or k == 0 or not (1 << LAG0_EXP) <= lags_re[0] < (1 << (LAG0_EXP + 1)):
        return 0, 0.0, [0.0] * ORDERS
    lags = np.array(lags_re, float) + 1j * np.array(lags_im, float)
    lags[0] = lags_re[0]
    x = np.array([complex(a, b) for a, b in parse_samples(smp)])

    a = np.array([1 + 0j])
    power = lags[0].real
    rows = [a.copy()]
    powers = [power]
    bad = False
    for m in range(1, ORDERS):
        d = np.sum(a * lags[m:0:-1])
        kk = -d / power
        if not bad:
            new_power = power * (1 - abs(kk) ** 2)
            if abs(kk) >= 1 - 2.0 ** -10 or new_power < 2.0 ** E_EXP_FLOOR:
                bad = True
        if not bad:
            grown = np.zeros(m + 1, complex)
            grown[:m] = a
            grown[1:] += kk * np.conj(a[::-1])
            a = grown
            power = new_power
        else:
            a = np.append(a, 0)
        rows.append(a.copy())
        powers.append(power)

    steering = np.exp(2j * np.pi * np.outer(np.arange(ORDERS), np.arange(ORDERS)) / ORDERS)
    x2 = 0.0
    q2 = np.zeros(ORDERS)
    u2 = np.zeros(ORDERS, complex)
    for m in range(ORDERS):
        v = np.zeros(ORDERS, complex)
        v[:m + 1] = rows[m][::-1]
        z = np.sum(v * x)
        t = steering @ v
        x2 += abs(z) ** 2 / powers[m]
        q2 += np.abs(t) ** 2 / powers[m]
        u2 += np.conj(t) * z / powers[m]
    threshold = np.array(eta, float) / 1024.0 * q2 * (2.0 ** exp + x2)
    statistic = k * np.abs(u2) ** 2
    hits = 0
    for d in range(ORDERS):
        if statistic[d] > threshold[d]:
            hits |= 1 << d
    ratio = [statistic[d] / (q2[d] * (2.0 ** exp + x2)) if q2[d] > 0 else 0.0 for d in range(ORDERS)]
    if detail is not None:
        detail.update(x2=x2, q2=q2, u2=u2, powers=powers, rows=rows)
    return hits, k * x2 * 2.0 ** -exp, ratio

