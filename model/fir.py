"""FIR: NUM_TAPS complex taps at T/2 spacing, one symbol per smp_sym sample."""

import numpy as np

from model.fixedpoint import saturate

TAP_ONE = 1 << 13
ROUNDING = 1 << 10
OUTPUT_SHIFT = 11
OUTPUT_BITS = 12


def centre_index(num_taps):
    return num_taps // 2


def unit_impulse(num_taps):
    """The reset taps: 1.0 at the centre tap."""
    taps_i = np.zeros(num_taps, dtype=np.int64)
    taps_q = np.zeros(num_taps, dtype=np.int64)
    taps_i[centre_index(num_taps)] = TAP_ONE
    return taps_i, taps_q


def completing_indices(symbol_flags, num_taps):
    """Valid-sample index of the sample that completes each symbol.

    The symbol whose smp_sym sample has index s completes at s + c, so a
    symbol leaves only once c further samples have arrived.
    """
    flags = np.asarray(symbol_flags, dtype=bool)
    starts = np.flatnonzero(flags)
    completing = starts + centre_index(num_taps)
    return completing[completing < len(flags)]


def round_symbol(z):
    """sym = sat12((z + 2^10) >>> 11) for one part."""
    return saturate((np.asarray(z, dtype=np.int64) + ROUNDING) >> OUTPUT_SHIFT, OUTPUT_BITS)


def exact_sums(sample_i, sample_q, taps_i, taps_q, completing):
    """z = sum of tap[i] * y[n - i] at each completing index n, exactly.

    The delay line starts cleared, so samples before the first one are zero.
    """
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    completing = np.asarray(completing, dtype=np.int64)
    sum_i = np.zeros(len(completing), dtype=np.int64)
    sum_q = np.zeros(len(completing), dtype=np.int64)
    for index in range(len(taps_i)):
        position = completing - index
        present = position >= 0
        y_i = np.where(present, sample_i[np.maximum(position, 0)], 0)
        y_q = np.where(present, sample_q[np.maximum(position, 0)], 0)
        sum_i += int(taps_i[index]) * y_i - int(taps_q[index]) * y_q
        sum_q += int(taps_i[index]) * y_q + int(taps_q[index]) * y_i
    return sum_i, sum_q


def filter_samples(sample_i, sample_q, symbol_flags, taps_i, taps_q):
    """Symbols of a stream of valid samples under one tap set.

    Returns the completing indices and the 12-bit I and Q of each symbol.
    """
    completing = completing_indices(symbol_flags, len(taps_i))
    sum_i, sum_q = exact_sums(sample_i, sample_q, taps_i, taps_q, completing)
    return completing, round_symbol(sum_i), round_symbol(sum_q)
