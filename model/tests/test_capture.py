import math

import numpy as np
import pytest

from model import capture

# CORDIC bounds for |r| of at least 2^12: sixteen steps each truncate the
# phasor by up to one LSB per part at a magnitude of 8192, and the vectoring
# leaves a few LSBs of y against x
ANGLE_BOUND = 3.0e-3
MAGNITUDE_BOUND = 16


def window_of(sample_i, sample_q, known, reference):
    length = len(sample_i)
    padding = capture.WINDOW_LENGTH - length
    return capture.Window(
        start=0,
        sample_i=np.concatenate([sample_i, np.zeros(padding, dtype=np.int64)]),
        sample_q=np.concatenate([sample_q, np.zeros(padding, dtype=np.int64)]),
        known=np.concatenate([np.asarray(known, dtype=bool), np.zeros(padding, dtype=bool)]),
        reference=np.concatenate([reference, np.zeros(padding, dtype=np.int64)]),
    )


def test_run_starts_follow_the_opening_rule():
    # pairs:         0  1  2  3  4  5  6  7  8
    known_symbols = [1, 1, 0, 1, 1, 1, 0, 0, 1]
    sym = np.zeros(18, dtype=np.int64)
    sym[0::2] = 1
    known = np.zeros(18, dtype=np.int64)
    known[0::2] = known_symbols
    known[5] = 1  # read only with smp_sym, so it opens nothing
    assert capture.run_starts(sym, known) == [0, 6, 16]
    # enabled in the middle of a run: its next smp_sym sample opens a window
    assert capture.run_starts(sym, known, first=8) == [8, 16]


def test_capture_window_keeps_reference_only_on_known_symbols():
    sym = np.array([1, 0, 1, 0] * 64)
    known = np.array([1, 1, 0, 0] * 64)
    codes = np.array([2, 3, 1, 1] * 64)
    values = np.arange(256)
    window = capture.capture_window(values, -values, sym, known, codes, 0)
    assert list(window.known[:4]) == [True, False, False, False]
    assert list(window.reference[:4]) == [2, 0, 0, 0]
    words = capture.capture_words(window)
    # {9'b0, known, ref[1:0], q, i} with q = -1 and i = 1 on the second word
    assert words[0] == (1 << 22) | (2 << 20)
    assert words[1] == (0x3FF << 10) | 1


def test_phase_sum_and_reference_words():
    # x = 1 - j (ref 2), y = 100 + 30j; x = -1 + j (ref 1), y = -7 - 9j
    window = window_of(np.array([100, 55, -7]), np.array([30, 66, -9]), [True, False, True], np.array([2, 0, 1]))
    sum_i, sum_q = capture.phase_sum(window)
    # y conj(x): (100 + 30j)(1 + j) = 70 + 130j, (-7 - 9j)(-1 - j) = -2 + 16j
    assert (sum_i, sum_q) == (68, 146)
    word_re, word_im = capture.reference_words(window, 1000, -200)
    # x u: (1 - j)(1000 - 200j) = 800 - 1200j, (-1 + j)(1000 - 200j) = -800 + 1200j
    assert (word_re[0], word_im[0]) == (800, -1200)
    assert (word_re[1], word_im[1]) == (0, 0)
    assert (word_re[2], word_im[2]) == (-800, 1200)
    received_re, received_im = capture.received_words(window)
    assert (received_re[0], received_im[0], received_re[2]) == (3200, 960, -224)


def test_cordic_bit_exact_on_the_real_axis():
    # r on the positive real axis: d = +1 while y >= 0, and the phasor follows
    # the same rotations as the vector it undoes
    assert capture.cordic_phasor(4096, 0) == (8194, 2)
    assert capture.cordic_phasor(-4096, 1) == (-8194, 2)


@pytest.mark.parametrize("seed", range(4))
def test_cordic_angle_and_magnitude(seed):
    generator = np.random.default_rng(seed)
    for _ in range(2500):
        magnitude = generator.uniform(2 ** 12, 2 ** 19 - 1)
        angle = generator.uniform(-math.pi, math.pi)
        sum_i = int(np.clip(round(magnitude * math.cos(angle)), -(2 ** 19), 2 ** 19 - 1))
        sum_q = int(np.clip(round(magnitude * math.sin(angle)), -(2 ** 19), 2 ** 19 - 1))
        phasor_x, phasor_y = capture.cordic_phasor(sum_i, sum_q)
        error = math.remainder(math.atan2(phasor_y, phasor_x) - math.atan2(sum_q, sum_i), 2 * math.pi)
        assert abs(error) <= ANGLE_BOUND
        assert abs(math.hypot(phasor_x, phasor_y) - 8192) <= MAGNITUDE_BOUND


@pytest.mark.parametrize(
    "sum_i, sum_q",
    [(524287, 0), (-524288, 0), (0, 524287), (0, -524288), (-524288, -524288), (-524288, 524287), (4096, -4096)],
)
def test_cordic_at_the_axes_and_corners(sum_i, sum_q):
    phasor_x, phasor_y = capture.cordic_phasor(sum_i, sum_q)
    error = math.remainder(math.atan2(phasor_y, phasor_x) - math.atan2(sum_q, sum_i), 2 * math.pi)
    assert abs(error) <= ANGLE_BOUND
    assert abs(math.hypot(phasor_x, phasor_y) - 8192) <= MAGNITUDE_BOUND
