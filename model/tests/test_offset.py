import numpy as np
import pytest

from model import capture, cases, stimulus
from model.rumilly_eq_model import Configuration, run_updates

OFFSET_HZ = 5.0e3
SEGMENT_SYMBOLS = 1476
PILOT_SYMBOLS = 36
EPOCH_LENGTH = 16

# Taps with the offset stay within this many LSBs per part of those without it;
# the rest is the phase turning within each window and the CORDIC's error
OFFSET_ERROR = 24


def pilot_stream(offset_hz):
    """36 known symbols every 2,952 samples, random QPSK data between, ripple transponder."""
    generator = np.random.default_rng(3)
    segments = EPOCH_LENGTH + 3
    codes = generator.integers(0, 4, segments * SEGMENT_SYMBOLS)
    known = np.zeros(segments * SEGMENT_SYMBOLS, dtype=bool)
    for segment in range(segments):
        known[segment * SEGMENT_SYMBOLS:segment * SEGMENT_SYMBOLS + PILOT_SYMBOLS] = True
    first_lag, response = cases.RIPPLE
    signal = stimulus.circular_convolve(stimulus.shape(stimulus.reference_point(codes)), response, first_lag)
    return stimulus.sample_stream(stimulus.rotate(signal, offset_hz), known, codes)


def converged(offset_hz, rotate=True):
    samples, _ = pilot_stream(offset_hz).valid_only()
    starts = capture.run_starts(samples.sym, samples.known)
    assert np.all(np.diff(starts) == 2 * SEGMENT_SYMBOLS)
    configuration = Configuration(num_taps=16, step=0, epoch_length=EPOCH_LENGTH)
    update = run_updates(samples, configuration, [starts[2:2 + EPOCH_LENGTH]], rotate=rotate)[-1]
    return update.tap_i, update.tap_q


@pytest.fixture(scope="module")
def without_offset():
    return converged(0.0)


def test_offset_converges_to_the_taps_without_offset(without_offset):
    # design review DR1: the phase turns 0.67 rad between windows
    tap_i, tap_q = converged(OFFSET_HZ)
    assert np.max(np.abs(tap_i - without_offset[0])) <= OFFSET_ERROR
    assert np.max(np.abs(tap_q - without_offset[1])) <= OFFSET_ERROR


def test_offset_without_phase_rotation_fails(without_offset):
    # the cross-spectra of the 16 windows cancel to about 0.15 of their sum
    tap_i, tap_q = converged(OFFSET_HZ, rotate=False)
    centre = complex(tap_i[8], tap_q[8])
    expected = complex(without_offset[0][8], without_offset[1][8])
    assert abs(centre - expected) > 4096
