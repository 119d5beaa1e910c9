import numpy as np

from model import cases, fir, quality
from model.rumilly_eq_model import (
    Configuration,
    approximate_schedule,
    every_window_schedule,
    periodic_openings,
    run_updates,
)


def test_taps_follow_the_solution_over_epochs():
    stream = cases.block_stream(np.random.default_rng(5), cases.RIPPLE)
    samples, cycles = stream.valid_only()
    openings = periodic_openings(samples, cycles, len(stream), 80)

    direct = Configuration(step=0, epoch_length=2)
    target = run_updates(samples, direct, every_window_schedule(openings, direct, 1).epochs)[-1]

    stepped = Configuration(step=2, epoch_length=2)
    updates = run_updates(samples, stepped, every_window_schedule(openings, stepped, 40).epochs)
    initial = np.max(np.abs(fir.unit_impulse(16)[0] - target.tap_i))
    first = np.max(np.abs(updates[0].tap_i - target.tap_i))
    last = np.max(np.abs(updates[-1].tap_i - target.tap_i))
    assert 0.7 * initial <= first <= 0.8 * initial
    assert last < 4 and np.max(np.abs(updates[-1].tap_q - target.tap_q)) < 4
    assert quality.signal_to_interference_db(updates[-1].tap_i, updates[-1].tap_q, cases.RIPPLE) > 30.0


def test_approximate_schedule_counts_windows():
    stream = cases.block_stream(np.random.default_rng(5), cases.FLAT)
    samples, cycles = stream.valid_only()
    openings = periodic_openings(samples, cycles, len(stream), 400)
    configuration = Configuration(step=0, epoch_length=2)
    schedule = approximate_schedule(openings, configuration, 4)
    counters = schedule.counters
    assert counters.arrived == counters.accepted + counters.dropped
    assert counters.dropped > 0 and counters.extended > 0
    accepted = sum(len(epoch) for epoch in schedule.epochs)
    assert all(len(epoch) >= 2 for epoch in schedule.epochs)
    assert accepted - 2 * len(schedule.epochs) <= counters.extended
    # windows one period apart: the second buffer takes the window after the first
    assert schedule.epochs[0][:2] == [0, 256]
