import numpy as np
import pytest

from model import fir


def test_hand_computed_symbols():
    # NUM_TAPS = 12, so c = 6 and the symbol of smp_sym sample s completes at s + 6
    taps_i = np.zeros(12, dtype=np.int64)
    taps_q = np.zeros(12, dtype=np.int64)
    taps_i[6], taps_q[6] = 8192, 0
    taps_i[5], taps_q[5] = -2048, 1024
    taps_i[7], taps_q[7] = 4096, -512
    sample_i = np.array([100, -50, 128, 3, -511, 0, 10, 0, 0, 0, 0])
    sample_q = np.array([20, 7, 128, -4, 511, 0, -10, 0, 0, 0, 0])
    sym = np.array([1, 0] * 5 + [1])

    completing, symbol_i, symbol_q = fir.filter_samples(sample_i, sample_q, sym, taps_i, taps_q)
    assert list(completing) == [6, 8, 10]

    # n = 6: 8192 (100 + 20j) + (-2048 + 1024j)(-50 + 7j); y[-1] is cleared
    #      = 819200 + 163840j + 95232 - 65536j = 914432 + 98304j
    #      sym = (914432 + 1024) >>> 11 = 447, (98304 + 1024) >>> 11 = 48
    # n = 8: 8192 (128 + 128j) + (-2048 + 1024j)(3 - 4j) + (4096 - 512j)(-50 + 7j)
    #      = 1048576 + 1048576j - 2048 + 11264j - 201216 + 54272j = 845312 + 1114112j
    #      sym = 413, 544
    # n = 10: 8192 (-511 + 511j) + (4096 - 512j)(3 - 4j) = -4175872 + 4168192j
    #      sym = (-4175872 + 1024) >>> 11 = -2039, (4168192 + 1024) >>> 11 = 2035
    assert list(symbol_i) == [447, 413, -2039]
    assert list(symbol_q) == [48, 544, 2035]


def test_rounding_and_saturation():
    assert list(fir.round_symbol(np.array([-1024, -1025, 1023, 1024, 3071, 3072]))) == [0, -1, 0, 1, 1, 2]
    taps_i = np.zeros(16, dtype=np.int64)
    taps_q = np.zeros(16, dtype=np.int64)
    taps_i[8] = 16384
    sample_i = np.array([511, 0, -512, 0, 0, 0, 0, 0, 0, 0, 0, 0])
    _, symbol_i, _ = fir.filter_samples(sample_i, np.zeros(12, dtype=np.int64), [1, 0] * 6, taps_i, taps_q)
    assert list(symbol_i[:2]) == [2047, -2048]


def test_unit_taps_give_four_times_the_input():
    generator = np.random.default_rng(1)
    sample_i = generator.integers(-512, 512, 200)
    sample_q = generator.integers(-512, 512, 200)
    sym = np.tile([1, 0], 100)
    taps_i, taps_q = fir.unit_impulse(16)
    completing, symbol_i, symbol_q = fir.filter_samples(sample_i, sample_q, sym, taps_i, taps_q)
    starts = completing - 8
    assert np.array_equal(symbol_i, 4 * sample_i[starts]) and np.array_equal(symbol_q, 4 * sample_q[starts])


@pytest.mark.parametrize("num_taps, second_of_pair", [(12, False), (14, True), (16, False), (18, True), (20, False)])
def test_completing_sample(num_taps, second_of_pair):
    sym = np.tile([1, 0], 40)
    completing = fir.completing_indices(sym, num_taps)
    assert completing[0] == num_taps // 2
    assert all(bool(sym[index]) != second_of_pair for index in completing)
