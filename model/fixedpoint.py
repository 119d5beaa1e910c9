"""Two's complement arithmetic used by every stage."""

import numpy as np


def wrap(value, bits):
    """Keep the low bits of an integer or integer array as a signed value."""
    modulus = 1 << bits
    half = 1 << (bits - 1)
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
        return ((value + half) & (modulus - 1)) - half
    return ((int(value) + half) & (modulus - 1)) - half


def wrap_unsigned(value, bits):
    """Keep the low bits of an integer or integer array as an unsigned value."""
    mask = (1 << bits) - 1
    if isinstance(value, np.ndarray):
        return value.astype(np.int64) & mask
    return int(value) & mask


def saturate(value, bits):
    """Clamp to the range of a signed value of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value.astype(np.int64), low, high)
    return max(low, min(high, int(value)))


def to_unsigned_field(value, bits):
    """The bit pattern of a signed value, for hex files."""
    return int(value) & ((1 << bits) - 1)
