"""Transform: 256-point radix-2 DIT FFT on the butterfly, and the cross-spectrum pass."""

import math

import numpy as np

from model.fixedpoint import wrap

POINTS = 256
STAGES = 8
TWIDDLE_ONE = 1 << 14
WORD_BITS = 16
BUTTERFLY_BITS = 24
PRODUCT_BITS = 41
PRODUCT_SHIFT = 6
ACCUMULATE_BITS = 32


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BIT_REVERSED = np.array([bit_reverse(n, STAGES) for n in range(POINTS)], dtype=np.int64)


def _round_half_up(value):
    return int(math.floor(value + 0.5))


def twiddle_table():
    """The 128 twiddles W = e^(-2 pi i t / 256) in units of 2^14."""
    real = [_round_half_up(TWIDDLE_ONE * math.cos(2 * math.pi * t / POINTS)) for t in range(POINTS // 2)]
    imaginary = [_round_half_up(-TWIDDLE_ONE * math.sin(2 * math.pi * t / POINTS)) for t in range(POINTS // 2)]
    return np.array(real, dtype=np.int64), np.array(imaginary, dtype=np.int64)


TWIDDLE_RE, TWIDDLE_IM = twiddle_table()


def complex_product(b_re, b_im, w_re, w_im):
    """v = b * W, exact."""
    return b_re * w_re - b_im * w_im, b_re * w_im + b_im * w_re


def butterfly(a_re, a_im, b_re, b_im, w_re, w_im):
    """a' = (a 2^14 + v + 2^14) >>> 15 and b' = (a 2^14 - v + 2^14) >>> 15."""
    v_re, v_im = complex_product(b_re, b_im, w_re, w_im)
    sum_re = (a_re * TWIDDLE_ONE + v_re + TWIDDLE_ONE) >> 15
    sum_im = (a_im * TWIDDLE_ONE + v_im + TWIDDLE_ONE) >> 15
    difference_re = (a_re * TWIDDLE_ONE - v_re + TWIDDLE_ONE) >> 15
    difference_im = (a_im * TWIDDLE_ONE - v_im + TWIDDLE_ONE) >> 15
    return (
        wrap(sum_re, BUTTERFLY_BITS),
        wrap(sum_im, BUTTERFLY_BITS),
        wrap(difference_re, BUTTERFLY_BITS),
        wrap(difference_im, BUTTERFLY_BITS),
    )


def stage_pairs(stage):
    """Positions p with bit s clear, their partners p + 2^s and the twiddle index t."""
    positions = np.arange(POINTS, dtype=np.int64)
    upper = positions[((positions >> stage) & 1) == 0]
    lower = upper + (1 << stage)
    twiddle_index = (upper % (1 << stage)) << (STAGES - 1 - stage)
    return upper, lower, twiddle_index


STAGE_PAIRS = [stage_pairs(stage) for stage in range(STAGES)]


def fft(real, imaginary, word_bits=WORD_BITS):
    """DFT/256 in natural order, bit-exact, with the working words wrapped to word_bits.

    The forward transforms keep 16-bit words; the solver's inverse FFT keeps
    24-bit words in sol_g and sol_h.
    """
    data_re = wrap(np.asarray(real, dtype=np.int64)[BIT_REVERSED], word_bits)
    data_im = wrap(np.asarray(imaginary, dtype=np.int64)[BIT_REVERSED], word_bits)
    for upper, lower, twiddle_index in STAGE_PAIRS:
        sum_re, sum_im, difference_re, difference_im = butterfly(
            data_re[upper],
            data_im[upper],
            data_re[lower],
            data_im[lower],
            TWIDDLE_RE[twiddle_index],
            TWIDDLE_IM[twiddle_index],
        )
        data_re[upper] = wrap(sum_re, word_bits)
        data_im[upper] = wrap(sum_im, word_bits)
        data_re[lower] = wrap(difference_re, word_bits)
        data_im[lower] = wrap(difference_im, word_bits)
    return data_re, data_im


def accumulator_products(received_re, received_im, reference_re, reference_im):
    """Cross-spectrum Y X* and reference power |X|^2 of every bin, each product >>> 6.

    Both are butterfly products with W = conj(X), so X's imaginary part is
    negated in its 16-bit word.
    """
    conjugate_re = wrap(reference_re, WORD_BITS)
    conjugate_im = wrap(-reference_im, WORD_BITS)
    cross_re, cross_im = complex_product(received_re, received_im, conjugate_re, conjugate_im)
    power, _ = complex_product(reference_re, reference_im, conjugate_re, conjugate_im)
    cross_re = wrap(wrap(cross_re, PRODUCT_BITS) >> PRODUCT_SHIFT, ACCUMULATE_BITS)
    cross_im = wrap(wrap(cross_im, PRODUCT_BITS) >> PRODUCT_SHIFT, ACCUMULATE_BITS)
    power = wrap(wrap(power, PRODUCT_BITS) >> PRODUCT_SHIFT, ACCUMULATE_BITS)
    return cross_re, cross_im, power
