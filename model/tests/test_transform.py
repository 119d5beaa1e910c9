import math

import numpy as np
import pytest

from model import transform


def rounding_bound(largest_magnitude):
    """Error of the fixed-point DFT/256 against the exact one, as a complex magnitude.

    Each of the eight stages adds at most half an LSB per part from its
    rounding, and the twiddle table's rounding of half an LSB per part in
    2^14 acts on data no larger than the input; errors already present are
    halved with the data, so they do not grow.
    """
    twiddle = largest_magnitude * math.sqrt(2.0) * 0.5 / transform.TWIDDLE_ONE / 2
    return transform.STAGES * (0.5 * math.sqrt(2.0) + twiddle)


def test_twiddle_table():
    assert (transform.TWIDDLE_RE[0], transform.TWIDDLE_IM[0]) == (16384, 0)
    assert (transform.TWIDDLE_RE[32], transform.TWIDDLE_IM[32]) == (11585, -11585)
    assert (transform.TWIDDLE_RE[64], transform.TWIDDLE_IM[64]) == (0, -16384)
    assert (transform.TWIDDLE_RE[127], transform.TWIDDLE_IM[127]) == (-16379, -402)


def test_stage_pairs():
    upper, lower, twiddle_index = transform.stage_pairs(0)
    assert list(upper[:3]) == [0, 2, 4] and list(lower[:3]) == [1, 3, 5]
    assert not twiddle_index.any()
    upper, lower, twiddle_index = transform.stage_pairs(1)
    assert list(upper[:4]) == [0, 1, 4, 5] and list(twiddle_index[:4]) == [0, 64, 0, 64]
    upper, lower, twiddle_index = transform.stage_pairs(7)
    assert list(upper) == list(range(128)) and list(lower) == list(range(128, 256))
    assert list(twiddle_index) == list(range(128))


@pytest.mark.parametrize("seed", range(8))
def test_fft_matches_numpy(seed):
    generator = np.random.default_rng(seed)
    real = generator.integers(-16383, 16384, transform.POINTS)
    imaginary = generator.integers(-16383, 16384, transform.POINTS)
    result_re, result_im = transform.fft(real, imaginary)
    exact = np.fft.fft(real + 1j * imaginary) / transform.POINTS
    error = np.max(np.abs(result_re + 1j * result_im - exact))
    assert error <= rounding_bound(np.max(np.abs(real + 1j * imaginary)))


def test_fft_of_impulse_and_tone_is_exact():
    impulse = np.zeros(transform.POINTS, dtype=np.int64)
    impulse[0] = 256 * 64
    result_re, result_im = transform.fft(impulse, np.zeros_like(impulse))
    assert np.all(result_re == 64) and np.all(result_im == 0)

    constant = np.full(transform.POINTS, 20000, dtype=np.int64)
    result_re, result_im = transform.fft(constant, -constant)
    assert result_re[0] == 20000 and result_im[0] == -20000
    assert np.all(result_re[1:] == 0) and np.all(result_im[1:] == 0)


def test_fft_never_overflows_at_the_stated_input_bound():
    generator = np.random.default_rng(11)
    for _ in range(20):
        angle = generator.uniform(-np.pi, np.pi, transform.POINTS)
        value = 23170 * np.exp(1j * angle)
        real = np.trunc(value.real).astype(np.int64)
        imaginary = np.trunc(value.imag).astype(np.int64)
        wide_re, wide_im = transform.fft(real, imaginary, word_bits=40)
        assert np.max(np.abs(wide_re)) <= 32767 and np.max(np.abs(wide_im)) <= 32767


def test_butterfly_rounding():
    # a = 3, b = 1, W = 1: (3 * 2^14 + 2^14 + 2^14) >>> 15 = 2, (3 * 2^14 - 2^14 + 2^14) >>> 15 = 1
    result = transform.butterfly(3, 0, 1, 0, 16384, 0)
    assert result == (2, 0, 1, 0)
    # a = -3, b = 0: (-3 * 2^14 + 2^14) >>> 15 = -1
    assert transform.butterfly(-3, -3, 0, 0, 16384, 0) == (-1, -1, -1, -1)


def test_accumulator_products():
    received_re = np.array([1000, -7])
    received_im = np.array([-2000, 3])
    reference_re = np.array([300, 0])
    reference_im = np.array([400, -32767])
    cross_re, cross_im, power = transform.accumulator_products(received_re, received_im, reference_re, reference_im)
    # (1000 - 2000j)(300 - 400j) = -500000 - 1000000j, >>> 6 rounds toward minus infinity
    assert cross_re[0] == -500000 >> 6 and cross_im[0] == -1000000 >> 6
    assert power[0] == (300 * 300 + 400 * 400) >> 6
    # (-7 + 3j)(0 + 32767j) = -98301 - 229369j
    assert cross_re[1] == -98301 >> 6 and cross_im[1] == -229369 >> 6
    assert power[1] == (32767 * 32767) >> 6
