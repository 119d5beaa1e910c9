"""Solver: per-bin regularized inverse of the channel, inverse FFT and tap targets."""

import math

import numpy as np

from model.fixedpoint import saturate
from model.fir import centre_index
from model.transform import POINTS, fft

INVERSE_ONE = 1 << 18
INVERSE_LIMIT = 1 << 22
INVERSE_BITS = 24
LAMBDA_ONE = 1 << 16
WEIGHT_ONE = 1 << 14
ROLL_OFF = 0.05
BAND_EDGE = 0.5 - ROLL_OFF / 2
TARGET_SHIFT = 5
TARGET_ROUNDING = 1 << (TARGET_SHIFT - 1)
TAP_BITS = 16

# Precision the specification allows the per-bin arithmetic, per part
PRECISION = 2.0 ** -14


def symbol_rate_frequency(k):
    """Bin k in units of the symbol rate, folded to 0..1 (f = k/128 or (256 - k)/128)."""
    return k / 128 if k <= POINTS // 2 else (POINTS - k) / 128


def raised_cosine_response(k):
    """R(k) of the 0.05 roll-off at T/2, 2 in band, so that R(k) + R(k + 128) = 2."""
    f = symbol_rate_frequency(k)
    if f <= BAND_EDGE:
        return 2.0
    if f >= BAND_EDGE + ROLL_OFF:
        return 0.0
    return 1.0 + math.cos(math.pi * (f - BAND_EDGE) / ROLL_OFF)


BINS = np.arange(POINTS)
DIVIDED = (BINS <= 64) | (BINS >= 192)
RESPONSE = np.array([raised_cosine_response(k) for k in range(POINTS)])
WEIGHT = np.array(
    [int(math.floor(WEIGHT_ONE * 2.0 / RESPONSE[k] + 0.5)) if DIVIDED[k] else 0 for k in range(POINTS)],
    dtype=np.int64,
)


def default_inverse(lambda_code):
    """G* = 1/(1 + lambda) on the 2^-18 grid, for bins that are not divided."""
    return int(math.floor(INVERSE_ONE * LAMBDA_ONE / (LAMBDA_ONE + lambda_code) + 0.5))


def exact_inverse(cross_re, cross_im, power, lambda_code):
    """G* = H / (|H|^2 + lambda) with H = C w(k) / P, in floating point.

    Returns G* and the mask of bins that were divided; the others hold 1/(1 + lambda).
    """
    regularization = lambda_code / LAMBDA_ONE
    cross = np.asarray(cross_re, dtype=float) + 1j * np.asarray(cross_im, dtype=float)
    power = np.asarray(power, dtype=float)
    divided = DIVIDED & (power > 0)
    response = np.zeros(POINTS, dtype=complex)
    response[divided] = cross[divided] * (WEIGHT[divided] / WEIGHT_ONE) / power[divided]
    inverse = np.full(POINTS, 1.0 / (1.0 + regularization), dtype=complex)
    denominator = np.abs(response[divided]) ** 2 + regularization
    quotient = np.zeros(int(np.count_nonzero(divided)), dtype=complex)
    finite = denominator > 0
    quotient[finite] = response[divided][finite] / denominator[finite]
    inverse[divided] = quotient
    return inverse, divided


def quantize_inverse(inverse, divided, lambda_code):
    """Round each part of G* to the 2^-18 grid and clamp it to +-2^22."""
    scaled_re = np.floor(inverse.real * INVERSE_ONE + 0.5).astype(np.int64)
    scaled_im = np.floor(inverse.imag * INVERSE_ONE + 0.5).astype(np.int64)
    scaled_re[~divided] = default_inverse(lambda_code)
    scaled_im[~divided] = 0
    return np.clip(scaled_re, -INVERSE_LIMIT, INVERSE_LIMIT), np.clip(scaled_im, -INVERSE_LIMIT, INVERSE_LIMIT)


def inverse_taps(inverse_re, inverse_im):
    """FFT(G*)/256 on the butterfly with 24-bit words; the targets take its conjugate."""
    return fft(inverse_re, inverse_im, word_bits=INVERSE_BITS)


def tap_targets(transform_re, transform_im, num_taps):
    """Targets for taps 0 to NUM_TAPS - 1 from positions (i - c) mod 256."""
    positions = (np.arange(num_taps) - centre_index(num_taps)) % POINTS
    target_i = saturate((transform_re[positions] + TARGET_ROUNDING) >> TARGET_SHIFT, TAP_BITS)
    target_q = saturate((TARGET_ROUNDING - transform_im[positions]) >> TARGET_SHIFT, TAP_BITS)
    return target_i, target_q


def solve(bank, lambda_code, num_taps):
    """Targets from one closed bank."""
    inverse, divided = exact_inverse(bank.cross_re, bank.cross_im, bank.power, lambda_code)
    inverse_re, inverse_im = quantize_inverse(inverse, divided, lambda_code)
    transform_re, transform_im = inverse_taps(inverse_re, inverse_im)
    return tap_targets(transform_re, transform_im, num_taps)


def precision_bound_lsb(inverse):
    """Largest difference, in tap LSBs per part, that the allowed G* error can cause.

    Each part of G* may be off by 2^-14, or 2^-14 relative to |G*|, and the
    model's own rounding adds half a 2^-18 step. The FFT spreads the error of
    every bin over every tap with weight 1/256, each rounding path of the
    eight stages adds up to half a step per part, and the final shift by 5
    can turn the difference into one more LSB.
    """
    allowed = PRECISION * INVERSE_ONE * np.maximum(1.0, np.abs(inverse)) + 0.5
    spread = math.sqrt(2.0) * float(np.mean(allowed))
    rounding_paths = 8 * 0.5 * math.sqrt(2.0)
    return (spread + rounding_paths) / (1 << TARGET_SHIFT) + 1.0
