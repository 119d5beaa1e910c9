"""Capture: window opening, capture words, phase sum, CORDIC and FFT stage-0 words."""

from dataclasses import dataclass

import numpy as np

from model.fixedpoint import wrap

WINDOW_LENGTH = 256
PHASE_SUM_BITS = 20
CORDIC_BITS = 22
PHASOR_BITS = 16
CORDIC_STEPS = 16
PHASOR_START = 4975
RECEIVED_SHIFT = 5


@dataclass
class Window:
    """One captured window of 256 valid samples."""

    start: int
    sample_i: np.ndarray
    sample_q: np.ndarray
    known: np.ndarray
    reference: np.ndarray


def run_starts(symbol_flags, known_flags, first=0):
    """Valid-sample indices where a known run begins, from index first on.

    A run begins on a smp_sym sample with smp_known high whose previous
    smp_sym sample had smp_known low, or on the first smp_sym sample at or
    after first (the first since reset or since adaptation was enabled).
    """
    symbol_flags = np.asarray(symbol_flags, dtype=bool)
    known_flags = np.asarray(known_flags, dtype=bool)
    starts = []
    previous_known = False
    for index in np.flatnonzero(symbol_flags):
        if index < first:
            continue
        if known_flags[index] and not previous_known:
            starts.append(int(index))
        previous_known = bool(known_flags[index])
    return starts


def capture_window(sample_i, sample_q, symbol_flags, known_flags, reference_codes, start):
    """The window that opens at valid-sample index start.

    The reference point is kept only where smp_sym and smp_known are both
    high. Indices past the end of the arrays wrap around, for periodic streams.
    """
    positions = (start + np.arange(WINDOW_LENGTH)) % len(sample_i)
    known = np.asarray(symbol_flags, dtype=bool)[positions] & np.asarray(known_flags, dtype=bool)[positions]
    reference = np.where(known, np.asarray(reference_codes, dtype=np.int64)[positions], 0)
    return Window(
        start=start,
        sample_i=np.asarray(sample_i, dtype=np.int64)[positions],
        sample_q=np.asarray(sample_q, dtype=np.int64)[positions],
        known=known,
        reference=reference,
    )


def capture_words(window):
    """The 32-bit words written to the capture buffer: {9'b0, known, ref, q, i}."""
    words = (window.known.astype(np.int64) << 22) | (window.reference << 20)
    words |= (window.sample_q & 0x3FF) << 10
    words |= window.sample_i & 0x3FF
    return words


def reference_parts(window):
    """xr and xi of each word: +1 or -1 where known, zero elsewhere."""
    known = window.known.astype(np.int64)
    real = known * (1 - 2 * (window.reference & 1))
    imaginary = known * (1 - 2 * ((window.reference >> 1) & 1))
    return real, imaginary


def phase_sum(window):
    """r = sum of y * conj(x) over the window, in 20-bit registers."""
    real, imaginary = reference_parts(window)
    sum_i = int(np.sum(window.sample_i * real + window.sample_q * imaginary))
    sum_q = int(np.sum(window.sample_q * real - window.sample_i * imaginary))
    return wrap(sum_i, PHASE_SUM_BITS), wrap(sum_q, PHASE_SUM_BITS)


def cordic_phasor(sum_i, sum_q):
    """Unit phasor of magnitude 8192 in the direction of r, bit-exact."""
    x = wrap(sum_i, CORDIC_BITS)
    y = wrap(sum_q, CORDIC_BITS)
    phasor_x = PHASOR_START
    phasor_y = 0

    # left half plane
    if sum_i < 0:
        x = wrap(-x, CORDIC_BITS)
        y = wrap(-y, CORDIC_BITS)
        phasor_x = -PHASOR_START

    for step in range(CORDIC_STEPS):
        direction = 1 if y >= 0 else -1
        next_x = x + direction * (y >> step)
        next_y = y - direction * (x >> step)
        next_phasor_x = phasor_x - direction * (phasor_y >> step)
        next_phasor_y = phasor_y + direction * (phasor_x >> step)
        x = wrap(next_x, CORDIC_BITS)
        y = wrap(next_y, CORDIC_BITS)
        phasor_x = wrap(next_phasor_x, PHASOR_BITS)
        phasor_y = wrap(next_phasor_y, PHASOR_BITS)
    return phasor_x, phasor_y


def received_words(window):
    """Stage-0 words of the received transform: y << 5."""
    return window.sample_i << RECEIVED_SHIFT, window.sample_q << RECEIVED_SHIFT


def reference_words(window, phasor_x, phasor_y):
    """Stage-0 words of the reference transform: x * u, zero where no point."""
    real, imaginary = reference_parts(window)
    word_re = real * phasor_x - imaginary * phasor_y
    word_im = real * phasor_y + imaginary * phasor_x
    return word_re, word_im
