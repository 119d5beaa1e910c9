import numpy as np
import pytest

from model import cases, fir, quality, solver, stimulus
from model.accumulator import Bank
from model.tests.test_transform import rounding_bound
from model.rumilly_eq_model import (
    Configuration,
    WindowProcessor,
    every_window_schedule,
    periodic_openings,
    run_updates,
)

IN_BAND = list(range(0, 61)) + list(range(196, 256))


def converged_taps(transponder, num_taps, lambda_code=655, seed=5):
    """Taps after one epoch of two windows of the periodic block stream, STEP = 0."""
    stream = cases.block_stream(np.random.default_rng(seed), transponder)
    samples, cycles = stream.valid_only()
    configuration = Configuration(num_taps=num_taps, step=0, epoch_length=2, lambda_code=lambda_code)
    openings = periodic_openings(samples, cycles, len(stream), 4)
    epochs = every_window_schedule(openings, configuration, 1).epochs
    update = run_updates(samples, configuration, epochs)[-1]
    return update.tap_i, update.tap_q


def test_raised_cosine_response():
    response = solver.RESPONSE
    assert all(response[k] == 2.0 for k in IN_BAND)
    assert np.allclose(response[:128] + response[128:], 2.0)
    # R(64) is exactly 1, which floating point misses by an ulp or two
    assert list(np.flatnonzero(response >= 1.0 - 1e-12)) == list(np.flatnonzero(solver.DIVIDED))
    assert list(np.flatnonzero(solver.DIVIDED)) == list(range(0, 65)) + list(range(192, 256))
    assert all(solver.WEIGHT[k] == 16384 for k in IN_BAND)
    assert list(solver.WEIGHT[61:65]) == [16424, 17892, 22270, 32768]
    assert list(solver.WEIGHT[192:196]) == [32768, 22270, 17892, 16424]


def test_pulse_spectrum_is_two_in_band():
    # design review, flat transponder: the T/2 pulse of the stimulus has R(k) = 2 in band
    pulse = stimulus.raised_cosine_pulse()
    periodic = np.zeros(256)
    for index, value in enumerate(pulse):
        periodic[(index - 2 * stimulus.PULSE_SPAN_SYMBOLS) % 256] += value
    spectrum = np.fft.fft(periodic)
    assert np.max(np.abs(spectrum - solver.RESPONSE)) < 0.01
    assert np.max(np.abs(spectrum[IN_BAND] - 2.0)) < 0.002


def test_flat_transponder_gives_unit_response():
    # a unit point received as 128 + 128j gives H(k) = 1 in every divided bin,
    # up to the rounding of the samples and products, which counts most where
    # the reference has little power
    stream = cases.block_stream(np.random.default_rng(5), cases.FLAT)
    samples, _ = stream.valid_only()
    bank = Bank()
    bank.add(*WindowProcessor(samples).products(0))
    divided = solver.DIVIDED
    power = bank.power[divided]
    response = (bank.cross_re + 1j * bank.cross_im)[divided] * solver.WEIGHT[divided] / 16384 / power
    assert np.sum(np.abs(response - 1.0) * power) / np.sum(power) < 0.005
    assert np.max(np.abs(response - 1.0)) < 0.05


def test_bins_without_division_or_power_take_one_over_one_plus_lambda():
    bank = Bank()
    bank.add(np.full(256, 5000), np.full(256, -3000), np.where(np.arange(256) == 7, 0, 5000))
    inverse, divided = solver.exact_inverse(bank.cross_re, bank.cross_im, bank.power, 655)
    inverse_re, inverse_im = solver.quantize_inverse(inverse, divided, 655)
    assert solver.default_inverse(655) == 259550
    for k in (7, 65, 128, 191):
        assert (inverse_re[k], inverse_im[k]) == (259550, 0)
    # H = 1 - 0.6j in bin 0: G* = H / (1.36 + 0.01)
    assert (inverse_re[0], inverse_im[0]) == (191347, -114808)


def test_inverse_is_clamped():
    bank = Bank()
    bank.add(np.full(256, 1), np.full(256, -1), np.full(256, 1 << 20))
    inverse, divided = solver.exact_inverse(bank.cross_re, bank.cross_im, bank.power, 0)
    inverse_re, inverse_im = solver.quantize_inverse(inverse, divided, 0)
    assert inverse_re[3] == 1 << 22 and inverse_im[3] == -(1 << 22)


def test_flat_inverse_gives_a_unit_impulse():
    inverse_re = np.full(256, solver.default_inverse(655))
    transform_re, transform_im = solver.inverse_taps(inverse_re, np.zeros(256, dtype=np.int64))
    target_i, target_q = solver.tap_targets(transform_re, transform_im, 16)
    assert target_i[8] == 8111 and not np.any(np.delete(target_i, 8)) and not np.any(target_q)


def test_targets_are_the_inverse_transform_of_g():
    # e = conj(FFT(G*)/256) is the inverse DFT of G; a target is e / 32 at lag i - c
    generator = np.random.default_rng(2)
    inverse_re = generator.integers(-(1 << 19), (1 << 19) + 1, 256)
    inverse_im = generator.integers(-(1 << 19), (1 << 19) + 1, 256)
    transform_re, transform_im = solver.inverse_taps(inverse_re, inverse_im)
    for num_taps in (12, 16, 20):
        target_i, target_q = solver.tap_targets(transform_re, transform_im, num_taps)
        exact = np.fft.ifft(inverse_re - 1j * inverse_im) / 32
        lags = np.arange(num_taps) - num_taps // 2
        error = np.abs(target_i + 1j * target_q - exact[lags % 256])
        bound = rounding_bound(np.max(np.abs(inverse_re + 1j * inverse_im))) / 32 + 1.0
        assert np.max(error) <= bound


@pytest.mark.parametrize("lambda_code", [66, 655, 6554])
def test_flat_transponder_gives_scaled_unit_impulse(lambda_code):
    # design review DR3: the pulse is divided out, so a flat transponder gives
    # a unit impulse at tap c scaled by 1/(1 + lambda), within 8 LSBs a tap
    tap_i, tap_q = converged_taps(cases.FLAT, 16, lambda_code)
    ideal = np.zeros(16)
    ideal[8] = fir.TAP_ONE / (1 + lambda_code / 65536)
    assert np.max(np.abs(tap_i - ideal)) <= 8 and np.max(np.abs(tap_q)) <= 8


@pytest.mark.parametrize("transponder", [cases.RIPPLE, cases.TRANSPONDER], ids=["ripple", "transponder"])
@pytest.mark.parametrize("num_taps", [12, 16, 20])
def test_known_transponder_is_equalized(transponder, num_taps):
    before = quality.signal_to_interference_db(*fir.unit_impulse(num_taps), transponder)
    after = quality.signal_to_interference_db(*converged_taps(transponder, num_taps), transponder)
    assert before < 18.0
    assert after >= 30.0


def test_precision_bound_of_a_flat_inverse():
    # half an LSB from G*, a fifth from the FFT's rounding paths, one from the final shift
    assert solver.precision_bound_lsb(np.full(256, 1.0)) == pytest.approx(1.9, abs=0.05)
