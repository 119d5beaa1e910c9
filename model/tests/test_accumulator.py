import numpy as np

from model.accumulator import Bank


def test_first_window_writes_and_later_windows_add():
    bank = Bank()
    # contents from before reset must not reach the sums
    bank.cross_re[:] = 12345
    bank.power[:] = 999
    bank.add(np.full(256, 10), np.full(256, -20), np.full(256, 30))
    bank.add(np.full(256, 1), np.full(256, 2), np.full(256, 3))
    assert np.all(bank.cross_re == 11) and np.all(bank.cross_im == -18) and np.all(bank.power == 33)
    assert bank.windows == 2


def test_sums_wrap_in_32_bits():
    bank = Bank()
    bank.add(np.full(256, 2 ** 31 - 1), np.full(256, -(2 ** 31)), np.full(256, 2 ** 31))
    bank.add(np.full(256, 1), np.full(256, -1), np.full(256, 2 ** 31))
    assert np.all(bank.cross_re == -(2 ** 31))
    assert np.all(bank.cross_im == 2 ** 31 - 1)
    # reference power is unsigned
    assert np.all(bank.power == 0)
    bank.add(np.zeros(256), np.zeros(256), np.full(256, 2 ** 31 + 5))
    assert np.all(bank.power == 2 ** 31 + 5)
