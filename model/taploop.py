"""Tap loop: each tap moves toward its target by a power-of-two step."""

import numpy as np

from model.fixedpoint import wrap

DIFFERENCE_BITS = 17
TAP_BITS = 16


def update(taps, targets, step):
    """tap + ((target - tap) >>> STEP), with a 17-bit difference."""
    taps = np.asarray(taps, dtype=np.int64)
    difference = wrap(np.asarray(targets, dtype=np.int64) - taps, DIFFERENCE_BITS)
    return wrap(taps + (difference >> step), TAP_BITS)
