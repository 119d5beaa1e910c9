"""Reference model of Rumilly-EQ: windows, epochs, solves and tap updates."""

from dataclasses import dataclass, field

import numpy as np

from model import capture, fir, solver, taploop, transform
from model.accumulator import Bank

# Cycle counts of the plan's schedule, used only by the approximate scheduler
CORDIC_CYCLES = 16
WINDOW_JOB_CYCLES = 2750
BUFFER_RELEASE_CYCLES = 1250
PER_BIN_CYCLES = 11000
INVERSE_JOB_CYCLES = 2150


@dataclass
class Configuration:
    num_taps: int = 16
    step: int = 2
    epoch_length: int = 8
    lambda_code: int = 655


@dataclass
class Update:
    """One tap update: the windows of its epoch, the targets and the taps after it."""

    windows: list
    target_i: np.ndarray
    target_q: np.ndarray
    tap_i: np.ndarray
    tap_q: np.ndarray


@dataclass
class Counters:
    arrived: int = 0
    accepted: int = 0
    dropped: int = 0
    extended: int = 0


@dataclass
class Schedule:
    """Windows accepted into each closed epoch, by valid-sample start index."""

    epochs: list = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)


class WindowProcessor:
    """Capture, both transforms and the cross-spectrum pass of one window.

    Results are kept by start index, because periodic streams repeat them.
    """

    def __init__(self, samples, rotate=True):
        self.samples = samples
        self.rotate = rotate
        self.cache = {}

    def window(self, start):
        samples = self.samples
        return capture.capture_window(
            samples.sample_i, samples.sample_q, samples.sym, samples.known, samples.reference, start
        )

    def phasor(self, window):
        # a fixed phasor of 8192 keeps the scale and leaves out the rotation
        if not self.rotate:
            return 1 << 13, 0
        sum_i, sum_q = capture.phase_sum(window)
        return capture.cordic_phasor(sum_i, sum_q)

    def products(self, start):
        key = start % len(self.samples)
        if key not in self.cache:
            window = self.window(start)
            phasor_x, phasor_y = self.phasor(window)
            received_re, received_im = transform.fft(*capture.received_words(window))
            reference_re, reference_im = transform.fft(*capture.reference_words(window, phasor_x, phasor_y))
            self.cache[key] = transform.accumulator_products(received_re, received_im, reference_re, reference_im)
        return self.cache[key]


def accumulate(processor, starts):
    bank = Bank()
    for start in starts:
        bank.add(*processor.products(start))
    return bank


def run_updates(samples, configuration, epochs, rotate=True):
    """Solve each epoch in turn and move the taps, starting from the unit impulse."""
    processor = WindowProcessor(samples, rotate)
    tap_i, tap_q = fir.unit_impulse(configuration.num_taps)
    updates = []
    for starts in epochs:
        bank = accumulate(processor, starts)
        target_i, target_q = solver.solve(bank, configuration.lambda_code, configuration.num_taps)
        tap_i = taploop.update(tap_i, target_i, configuration.step)
        tap_q = taploop.update(tap_q, target_q, configuration.step)
        updates.append(Update(list(starts), target_i, target_q, tap_i, tap_q))
    return updates


def periodic_openings(samples, cycles, period_cycles, repetitions):
    """Window openings of a stream played cyclically.

    Returns (opening cycle, cycle of the window's last sample, start) for
    each run start, with starts counted in valid samples from the first
    cycle; WindowProcessor wraps them into the period. Adaptation is taken as
    enabled before the first sample, so the first smp_sym sample may open a
    window.
    """
    openings = []
    count = len(samples)
    doubled_sym = np.concatenate([samples.sym, samples.sym])
    doubled_known = np.concatenate([samples.known, samples.known])
    first_period = capture.run_starts(samples.sym, samples.known)
    later_periods = [start - count for start in capture.run_starts(doubled_sym, doubled_known, first=count)]
    for repetition in range(repetitions):
        for start in first_period if repetition == 0 else later_periods:
            last = start + capture.WINDOW_LENGTH - 1
            opening_cycle = repetition * period_cycles + int(cycles[start])
            last_cycle = (repetition + last // count) * period_cycles + int(cycles[last % count])
            openings.append((opening_cycle, last_cycle, repetition * count + start))
    return openings


def every_window_schedule(openings, configuration, epoch_count):
    """Every run start is accepted, and epochs are consecutive groups of EPOCH_LEN."""
    starts = [start for _, _, start in openings]
    length = configuration.epoch_length
    if len(starts) < length * epoch_count:
        raise ValueError("stream too short for the epochs asked for")
    epochs = [starts[index * length:(index + 1) * length] for index in range(epoch_count)]
    counters = Counters(arrived=len(starts), accepted=len(starts))
    return Schedule(epochs, counters)


def approximate_schedule(openings, configuration, epoch_count):
    """Windows per epoch under fixed cycle counts.

    The butterfly takes 2,750 cycles a window and 2,150 an inverse FFT, the
    solver is served first, a capture buffer is freed 1,250 cycles into its
    job, and the per-bin pass takes 11,000 cycles. The RTL's counts differ
    (its per-bin pass depends on the data, see the design plan's Solver
    section), so this gives a plausible drop pattern, not the RTL's own.
    """
    schedule = Schedule()
    counters = schedule.counters
    buffer_free_at = [0, 0]
    filling_until = -1
    ready = []
    butterfly_free_at = 0
    solver_request_at = None
    solver_idle_at = 0
    open_epoch = []

    def run_butterfly(until):
        nonlocal butterfly_free_at, solver_request_at, solver_idle_at, open_epoch
        while True:
            solver_begin = None if solver_request_at is None else max(butterfly_free_at, solver_request_at)
            window_begin = None if not ready else max(butterfly_free_at, ready[0][0])
            solver_first = window_begin is None or (solver_begin is not None and solver_begin <= window_begin)
            if solver_begin is not None and solver_begin <= until and solver_first:
                butterfly_free_at = solver_begin + INVERSE_JOB_CYCLES
                solver_idle_at = butterfly_free_at + configuration.num_taps
                solver_request_at = None
                continue
            if window_begin is None or window_begin > until:
                return
            _, buffer, window_start = ready.pop(0)
            buffer_free_at[buffer] = window_begin + BUFFER_RELEASE_CYCLES
            butterfly_free_at = window_begin + WINDOW_JOB_CYCLES
            open_epoch.append(window_start)
            if len(open_epoch) > configuration.epoch_length:
                counters.extended += 1
            solver_idle = solver_request_at is None and solver_idle_at <= butterfly_free_at
            if len(open_epoch) >= configuration.epoch_length and solver_idle:
                schedule.epochs.append(open_epoch)
                open_epoch = []
                solver_request_at = butterfly_free_at + PER_BIN_CYCLES
                solver_idle_at = float("inf")

    for opening_cycle, last_cycle, start in openings:
        if len(schedule.epochs) >= epoch_count:
            break
        run_butterfly(opening_cycle)
        if opening_cycle <= filling_until:
            continue
        counters.arrived += 1
        free = [index for index in range(2) if buffer_free_at[index] <= opening_cycle]
        if not free:
            counters.dropped += 1
            continue
        counters.accepted += 1
        buffer_free_at[free[0]] = float("inf")
        filling_until = last_cycle
        ready.append((last_cycle + CORDIC_CYCLES, free[0], start))
    if len(schedule.epochs) < epoch_count:
        raise ValueError("stream too short for the epochs asked for")
    schedule.epochs = schedule.epochs[:epoch_count]
    return schedule
