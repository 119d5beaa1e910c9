"""Residual intersymbol interference of a tap set on a transponder."""

import numpy as np

from model import fir, stimulus


def symbol_response(tap_i, tap_q, transponder, span_symbols=stimulus.PULSE_SPAN_SYMBOLS):
    """Response at the symbol instants of pulse, transponder and taps, by lag in symbols."""
    first_lag, response = transponder
    chain = np.convolve(stimulus.raised_cosine_pulse(span_symbols), response)
    chain_first = -2 * span_symbols + first_lag
    taps = (np.asarray(tap_i) + 1j * np.asarray(tap_q)) / fir.TAP_ONE
    combined = np.convolve(taps, chain)
    lags = np.arange(len(combined)) + chain_first - fir.centre_index(len(taps))
    even = lags % 2 == 0
    return lags[even] // 2, combined[even]


def signal_to_interference_db(tap_i, tap_q, transponder):
    """Power of the lag-0 term over the sum of all other symbol-spaced terms, in dB."""
    lags, values = symbol_response(tap_i, tap_q, transponder)
    main = values[lags == 0][0]
    interference = np.sum(np.abs(values[lags != 0]) ** 2)
    return float(10 * np.log10(np.abs(main) ** 2 / interference))
