"""Accumulator: per-bin sums of cross-spectrum and reference power over an epoch."""

from dataclasses import dataclass, field

import numpy as np

from model.fixedpoint import wrap, wrap_unsigned
from model.transform import ACCUMULATE_BITS, POINTS


@dataclass
class Bank:
    """One epoch's bank: acc_x (C, signed 32-bit I and Q) and acc_p (P, unsigned 32-bit)."""

    cross_re: np.ndarray = field(default_factory=lambda: np.zeros(POINTS, dtype=np.int64))
    cross_im: np.ndarray = field(default_factory=lambda: np.zeros(POINTS, dtype=np.int64))
    power: np.ndarray = field(default_factory=lambda: np.zeros(POINTS, dtype=np.int64))
    windows: int = 0

    def add(self, cross_re, cross_im, power):
        """Add one window's products; the first window of an epoch writes them instead.

        The sums wrap in 32 bits in this revision.
        """
        if self.windows == 0:
            self.cross_re = wrap(np.asarray(cross_re, dtype=np.int64), ACCUMULATE_BITS)
            self.cross_im = wrap(np.asarray(cross_im, dtype=np.int64), ACCUMULATE_BITS)
            self.power = wrap_unsigned(np.asarray(power, dtype=np.int64), ACCUMULATE_BITS)
        else:
            self.cross_re = wrap(self.cross_re + cross_re, ACCUMULATE_BITS)
            self.cross_im = wrap(self.cross_im + cross_im, ACCUMULATE_BITS)
            power = wrap_unsigned(np.asarray(power, dtype=np.int64), ACCUMULATE_BITS)
            self.power = wrap_unsigned(self.power + power, ACCUMULATE_BITS)
        self.windows += 1
