import numpy as np
import pytest

from model import fir, taploop


@pytest.mark.parametrize("step", [0, 1, 2, 4, 7])
def test_taps_converge_to_the_target(step):
    generator = np.random.default_rng(step)
    target = generator.integers(-32768, 32768, 16)
    taps, _ = fir.unit_impulse(16)
    distance = np.abs(target - taps)
    for _ in range(17 * 2 ** step):
        taps = taploop.update(taps, target, step)
        remaining = np.abs(target - taps)
        assert np.all(remaining <= distance)
        distance = remaining
    # the arithmetic shift stops short below the target, never above it
    assert np.all(target - taps >= 0) and np.all(target - taps < 2 ** step)


def test_update_uses_an_arithmetic_shift_of_a_17_bit_difference():
    taps = np.array([-32768, 32767, 100, 100])
    target = np.array([32767, -32768, 99, 101])
    # 65535 >>> 1 = 32767 and -65535 >>> 1 = -32768; -1 >>> 1 stays -1 and 1 >>> 1 is 0
    assert list(taploop.update(taps, target, 1)) == [-1, -1, 99, 100]
    assert list(taploop.update(taps, target, 0)) == [32767, -32768, 99, 101]
