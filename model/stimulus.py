"""Sample streams: pulse shaping, transponder, carrier offset, noise and the sample bus."""

from dataclasses import dataclass

import numpy as np

from model.fixedpoint import saturate, to_unsigned_field

SAMPLE_RATE = 137.5e6
ROLL_OFF = 0.05
UNIT = 128
SAMPLE_BITS = 10
PULSE_SPAN_SYMBOLS = 64


@dataclass
class SampleStream:
    """The sample bus, one entry per clk_core cycle."""

    valid: np.ndarray
    sym: np.ndarray
    known: np.ndarray
    reference: np.ndarray
    sample_i: np.ndarray
    sample_q: np.ndarray

    def __len__(self):
        return len(self.valid)

    def valid_only(self):
        """The valid samples and the cycle of each."""
        cycles = np.flatnonzero(self.valid)
        stream = SampleStream(
            valid=self.valid[cycles],
            sym=self.sym[cycles],
            known=self.known[cycles],
            reference=self.reference[cycles],
            sample_i=self.sample_i[cycles],
            sample_q=self.sample_q[cycles],
        )
        return stream, cycles

    def words(self):
        """{valid[24], sym[23], known[22], ref[21:20], q[19:10], i[9:0]} of every cycle."""
        words = []
        for cycle in range(len(self)):
            word = int(self.valid[cycle]) << 24
            word |= int(self.sym[cycle]) << 23
            word |= int(self.known[cycle]) << 22
            word |= int(self.reference[cycle]) << 20
            word |= to_unsigned_field(self.sample_q[cycle], SAMPLE_BITS) << 10
            word |= to_unsigned_field(self.sample_i[cycle], SAMPLE_BITS)
            words.append(word)
        return words


def raised_cosine_pulse(span_symbols=PULSE_SPAN_SYMBOLS, roll_off=ROLL_OFF):
    """Raised-cosine pulse at T/2, peak 1, truncated to +-span_symbols."""
    t = np.arange(-2 * span_symbols, 2 * span_symbols + 1) / 2.0
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * roll_off * t) ** 2
    singular = np.isclose(denominator, 0.0)
    pulse[~singular] *= np.cos(np.pi * roll_off * t[~singular]) / denominator[~singular]
    pulse[singular] = np.pi / 4 * np.sinc(1.0 / (2.0 * roll_off))
    return pulse


def reference_point(codes):
    """smp_ref to the point: bit 0 makes I negative, bit 1 makes Q negative."""
    codes = np.asarray(codes, dtype=np.int64)
    return (1 - 2 * (codes & 1)) + 1j * (1 - 2 * ((codes >> 1) & 1))


def circular_convolve(signal, response, first_lag):
    """Circular convolution with a response whose first entry is at lag first_lag."""
    kernel = np.zeros(len(signal), dtype=complex)
    for index, value in enumerate(response):
        kernel[(first_lag + index) % len(signal)] += value
    return np.fft.ifft(np.fft.fft(signal) * np.fft.fft(kernel))


def shape(symbols, span_symbols=PULSE_SPAN_SYMBOLS):
    """Periodic T/2 signal of a periodic symbol sequence, in units of a reference point."""
    upsampled = np.zeros(2 * len(symbols), dtype=complex)
    upsampled[0::2] = symbols
    pulse = raised_cosine_pulse(span_symbols)
    return circular_convolve(upsampled, pulse, -2 * span_symbols)


def rotate(signal, offset_hz, first_sample=0):
    """Carrier offset, one T/2 sample per clk_core cycle."""
    n = first_sample + np.arange(len(signal))
    return signal * np.exp(2j * np.pi * offset_hz * n / SAMPLE_RATE)


def add_noise(signal, deviation, generator):
    """Complex white noise of the given deviation per part, in units of a reference point."""
    noise = generator.normal(0.0, deviation, len(signal)) + 1j * generator.normal(0.0, deviation, len(signal))
    return signal + noise


def quantize(signal):
    """A unit reference point arrives as 128 + 128j; round and saturate to 10 bits."""
    sample_i = saturate(np.floor(UNIT * signal.real + 0.5).astype(np.int64), SAMPLE_BITS)
    sample_q = saturate(np.floor(UNIT * signal.imag + 0.5).astype(np.int64), SAMPLE_BITS)
    return sample_i, sample_q


def sample_stream(signal, known_symbols, codes):
    """Sample bus of a continuous stream; sample 2m carries symbol m's flags."""
    length = len(signal)
    sym = np.zeros(length, dtype=np.int64)
    sym[0::2] = 1
    known = np.zeros(length, dtype=np.int64)
    known[0::2] = known_symbols
    reference = np.zeros(length, dtype=np.int64)
    reference[0::2] = np.where(known_symbols, codes, 0)
    sample_i, sample_q = quantize(signal)
    return SampleStream(np.ones(length, dtype=np.int64), sym, known, reference, sample_i, sample_q)


def insert_gaps(stream, gap_after, generator):
    """Cycles with smp_valid low after the given valid samples (sample index: gap length).

    The other fields of an idle cycle carry random values, which the block must ignore.
    """
    fields = {name: [] for name in ("valid", "sym", "known", "reference", "sample_i", "sample_q")}
    for index in range(len(stream)):
        for name in fields:
            fields[name].append(int(getattr(stream, name)[index]))
        for _ in range(gap_after.get(index, 0)):
            fields["valid"].append(0)
            fields["sym"].append(int(generator.integers(0, 2)))
            fields["known"].append(int(generator.integers(0, 2)))
            fields["reference"].append(int(generator.integers(0, 4)))
            fields["sample_i"].append(int(generator.integers(-512, 512)))
            fields["sample_q"].append(int(generator.integers(-512, 512)))
    return SampleStream(**{name: np.array(values, dtype=np.int64) for name, values in fields.items()})


def random_codes(count, generator):
    return generator.integers(0, 4, count)


def block_symbols(generator, length=128):
    """One 128-symbol block: 127 known QPSK points, then one silent unknown symbol.

    Repeated, it fills every 256-sample window with one period, so the window's
    DFT relation holds exactly and each window sees the same content.
    """
    codes = random_codes(length, generator)
    known = np.ones(length, dtype=bool)
    known[-1] = False
    symbols = np.where(known, reference_point(codes), 0)
    return symbols, known, codes


def pilot_frame_symbols(generator, data_symbols=8100, header=90, pilot=36, pilot_spacing=1440):
    """A frame with a 90-symbol header and a 36-symbol pilot block after every 1,440 data symbols.

    Header and pilot points are random QPSK points, as after scrambling; the
    data are 8PSK of the same power. 8,100 data symbols make a short QPSK frame.
    """
    codes = []
    known = []
    symbols = []

    def append_known(count):
        block = random_codes(count, generator)
        codes.extend(block)
        known.extend([True] * count)
        symbols.extend(reference_point(block))

    def append_data(count):
        phases = generator.integers(0, 8, count)
        codes.extend([0] * count)
        known.extend([False] * count)
        symbols.extend(np.sqrt(2.0) * np.exp(1j * np.pi * phases / 4))

    append_known(header)
    remaining = data_symbols
    while remaining > 0:
        count = min(pilot_spacing, remaining)
        append_data(count)
        remaining -= count
        if remaining > 0:
            append_known(pilot)
    return np.array(symbols), np.array(known, dtype=bool), np.array(codes, dtype=np.int64)
