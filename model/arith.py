"""Bit-exact pair equalizer arithmetic."""

import numpy as np

from . import faults

TAP_FRACTION = 14
TAP_ONE = 1 << TAP_FRACTION
BIN_BITS = 12
TAP_BITS = 16
POWER_MAX = 0xFFFF


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


# Bin words

def unpack_bin(word):
    """Return [XI, XQ, YI, YQ] of a 48-bit bin word."""
    word = int(word)
    fields = [(word >> shift) & 0xFFF for shift in (36, 24, 12, 0)]
    return np.array([f - 4096 if f >= 2048 else f for f in fields], dtype=np.int64)


def pack_bin(components):
    word = 0
    for value in components:
        word = (word << 12) | (int(value) & 0xFFF)
    return word


def pack_complex16(pair):
    return ((int(pair[0]) & 0xFFFF) << 16) | (int(pair[1]) & 0xFFFF)


# Augmented vectors
#
# A bin array has shape (..., 4) holding XI, XQ, YI, YQ. An augmented vector
# has shape (..., 4, 2): four complex components, each as (I, Q).

def augment(lower, upper):
    lower = np.asarray(lower, dtype=np.int64)
    upper = np.asarray(upper, dtype=np.int64)
    vector = np.empty(lower.shape[:-1] + (4, 2), dtype=np.int64)
    vector[..., 0, :] = lower[..., 0:2]
    vector[..., 1, :] = lower[..., 2:4]

    # conjugate at 13 bits, so -2048 becomes +2048
    vector[..., 2, 0] = upper[..., 0]
    vector[..., 2, 1] = -upper[..., 1]
    vector[..., 3, 0] = upper[..., 2]
    vector[..., 3, 1] = -upper[..., 3]
    return vector


# Complex multipliers

def cmul4(a, b, c, d):
    """(a + jb)(c + jd) with four real products."""
    return a * c - b * d, a * d + b * c


def cmul3(a, b, c, d, widths=None):
    """(a + jb)(c + jd) with three real products (Gauss form)."""
    k1 = c * (a + b)
    k2 = a * (d - c)
    k3 = b * (c + d)
    if widths is not None:
        for name, value in (("k1", k1), ("k2", k2), ("k3", k3)):
            widths[name] = max(widths.get(name, 0), signed_width(value))
    if faults.on("cmul3_sign"):
        return k1 + k3, k1 + k2
    return k1 - k3, k1 + k2


def signed_width(value):
    value = np.asarray(value, dtype=np.int64)
    high = int(value.max(initial=0))
    low = int(value.min(initial=0))
    return max(high.bit_length(), (-low - 1).bit_length()) + 1


MULTIPLIERS = {3: cmul3, 4: cmul4}


# Filter

def identity_taps(shape=()):
    taps = np.zeros(tuple(shape) + (4, 4, 2), dtype=np.int64)
    for row in range(4):
        taps[..., row, row, 0] = TAP_ONE
    return taps


def accumulate(taps, vector, multiplier=cmul3):
    """Exact z_r = sum_b H[r][b] v_b, shape (..., 4, 2)."""
    taps = np.asarray(taps, dtype=np.int64)
    vector = np.asarray(vector, dtype=np.int64)[..., np.newaxis, :, :]
    real, imag = multiplier(taps[..., 0], taps[..., 1], vector[..., 0], vector[..., 1])
    return np.stack([real.sum(axis=-1), imag.sum(axis=-1)], axis=-1)


def round_row(value):
    return saturate((value + (1 << (TAP_FRACTION - 1))) >> TAP_FRACTION, BIN_BITS)


def filter_pair(taps, vector, multiplier=cmul3):
    """Equalized (lower, upper) bins, each (..., 4) as XI, XQ, YI, YQ."""
    acc = accumulate(taps, vector, multiplier)
    rows = np.empty_like(acc)
    rows[..., 0:2, :] = round_row(acc[..., 0:2, :])

    # mirror rows: conjugate at accumulator width, then round and saturate
    rows[..., 2:4, 0] = round_row(acc[..., 2:4, 0])
    rows[..., 2:4, 1] = round_row(-acc[..., 2:4, 1])
    if faults.on("saturate_then_conjugate"):
        rows[..., 2:4, 1] = to_signed(-round_row(acc[..., 2:4, 1]), BIN_BITS)

    lower = rows[..., 0:2, :].reshape(rows.shape[:-2] + (4,))
    upper = rows[..., 2:4, :].reshape(rows.shape[:-2] + (4,))
    return lower, upper


# Power tracking

def instant_power(lower, upper):
    lower = np.asarray(lower, dtype=np.int64)
    upper = np.asarray(upper, dtype=np.int64)
    return (lower * lower).sum(axis=-1) + (upper * upper).sum(axis=-1)


def power_update(power, lower, upper, power_shift):
    level = np.minimum(instant_power(lower, upper) >> 10, POWER_MAX)
    power = np.asarray(power, dtype=np.int64)
    if faults.on("power_shift_round") and power_shift > 0:
        return power + ((level - power + (1 << (power_shift - 1))) >> power_shift)
    return power + ((level - power) >> power_shift)


def leading_one(power):
    power = np.asarray(power, dtype=np.int64)
    index = np.zeros_like(power)
    for bit in range(1, 16):
        index = np.where((power >> bit) > 0, bit, index)
    return index


# Gradient and tap update

def gradient_product(vector, error, multiplier=cmul3):
    """Exact G[r][b] = e_r conj(v_b), shape (..., 4, 4, 2)."""
    error = np.asarray(error, dtype=np.int64)[..., :, np.newaxis, :]
    vector = np.asarray(vector, dtype=np.int64)[..., np.newaxis, :, :]
    conjugate = 1 if faults.on("gradient_no_conjugate") else -1
    real, imag = multiplier(error[..., 0], error[..., 1], vector[..., 0], conjugate * vector[..., 1])
    return np.stack([real, imag], axis=-1)


def gradient(vector, error, power, mu_shift, multiplier=cmul3):
    product = gradient_product(vector, error, multiplier)
    shift = mu_shift + leading_one(power)
    shift = np.asarray(shift)[..., np.newaxis, np.newaxis, np.newaxis]
    return saturate((product << 4) >> shift, TAP_BITS)


def tap_update(taps, step):
    return saturate(np.asarray(taps, dtype=np.int64) + step, TAP_BITS)


def gradient_row_word(step, row):
    """128-bit beat {g[r][0], g[r][1], g[r][2], g[r][3]}, each {I, Q}."""
    word = 0
    for column in range(4):
        word = (word << 32) | pack_complex16(step[row, column])
    return word


def tap_matrix_word(taps):
    """512-bit matrix, rows 0..3 and columns 0..3 from the top, each {I, Q}."""
    word = 0
    for row in range(4):
        for column in range(4):
            word = (word << 32) | pack_complex16(taps[row, column])
    return word
