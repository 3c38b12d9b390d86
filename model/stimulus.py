from dataclasses import dataclass

import numpy as np

from pn import PN511_LEVELS, PN63_LEVELS, SEGMENT_SYNC, CHIP_LEVEL

SEGMENT_SYMBOLS = 832
FIELD_SEGMENTS = 313
ROLL_OFF = 0.1152
PILOT = 1.25
DATA_LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7])
ADC_BITS = 10

# pulse span each side of its centre, in symbols
PULSE_SPAN = 32

# PN511 chips copied into a data segment for a false field sync
FALSE_SYNC_CHIPS = 64

PN511_FIRST = 4
PN63_FIRST = PN511_FIRST + len(PN511_LEVELS)
MODE_FIRST = PN63_FIRST + 3 * len(PN63_LEVELS)
MODE_SYMBOLS = 24
RESERVED_SYMBOLS = 92
PRECODE_SYMBOLS = 12


@dataclass
class Path:
    delay: float
    gain: complex
    fade: tuple = ()


@dataclass
class Antenna:
    paths: list
    snr_db: float = None
    snr_steps: tuple = ()
    noise_reference: list = None
    outages: tuple = ()


@dataclass
class Stimulus:
    lines: int
    antennas: tuple
    first_field_sync: int
    field_segments: int = FIELD_SEGMENTS
    level: float = 20.0
    carrier_offset: float = 0.0
    carrier_phase: float = 0.0
    timing_offset: float = 0.0
    jumps: tuple = ()
    seed: int = 1
    field_parity: int = 0
    false_syncs: tuple = ()


def root_raised_cosine(u, alpha):
    # u in units of the pulse's own symbol period; value 1 - alpha + 4 alpha / pi at u = 0
    u = np.asarray(u, dtype=float)
    result = np.empty_like(u)
    centre = np.abs(u) < 1e-12
    edge = np.abs(np.abs(u) - 1.0 / (4.0 * alpha)) < 1e-9
    other = ~(centre | edge)
    result[centre] = 1.0 - alpha + 4.0 * alpha / np.pi
    quarter = np.pi / (4.0 * alpha)
    result[edge] = alpha / np.sqrt(2.0) * ((1 + 2 / np.pi) * np.sin(quarter) + (1 - 2 / np.pi) * np.cos(quarter))
    x = u[other]
    numerator = np.sin(np.pi * x * (1 - alpha)) + 4 * alpha * x * np.cos(np.pi * x * (1 + alpha))
    denominator = np.pi * x * (1 - (4 * alpha * x) ** 2)
    result[other] = numerator / denominator
    return result


def vsb_pulse(half_symbols):
    # The VSB pulse is a root raised cosine at half the symbol rate, shifted up by a quarter of the symbol rate, so
    # the spectrum spans the pilot (0 Hz) to half the symbol rate. Time is in half symbols, peak value 1.
    t = np.asarray(half_symbols, dtype=float)
    envelope = root_raised_cosine(t / 4.0, ROLL_OFF) / root_raised_cosine(np.zeros(1), ROLL_OFF)[0]
    return envelope * np.exp(1j * np.pi * t / 4.0)


def field_sync_segment(previous_data, field_index, rng):
    symbols = np.zeros(SEGMENT_SYMBOLS)
    symbols[0:4] = SEGMENT_SYNC
    symbols[PN511_FIRST:PN63_FIRST] = PN511_LEVELS
    pn63 = np.array(PN63_LEVELS, dtype=float)

    # the middle PN63 is inverted on every other field
    middle = -pn63 if field_index % 2 else pn63
    symbols[PN63_FIRST:PN63_FIRST + 63] = pn63
    symbols[PN63_FIRST + 63:PN63_FIRST + 126] = middle
    symbols[PN63_FIRST + 126:MODE_FIRST] = pn63

    # mode and reserved symbols carry no information the design uses, so a binary pattern stands in
    binary = MODE_SYMBOLS + RESERVED_SYMBOLS
    symbols[MODE_FIRST:MODE_FIRST + binary] = CHIP_LEVEL * (2 * rng.integers(0, 2, binary) - 1)
    symbols[SEGMENT_SYMBOLS - PRECODE_SYMBOLS:] = previous_data[-PRECODE_SYMBOLS:]
    return symbols


def symbol_stream(stimulus, first, count, rng):
    # stream symbol n lies at offset n - first_field_sync from the start of a field-sync segment
    start = stimulus.first_field_sync - first
    first_segment = -((start + SEGMENT_SYMBOLS - 1) // SEGMENT_SYMBOLS)
    last_segment = (count - start + SEGMENT_SYMBOLS - 1) // SEGMENT_SYMBOLS
    segments = []
    data = DATA_LEVELS[rng.integers(0, 8, SEGMENT_SYMBOLS)].astype(float)
    for segment in range(first_segment, last_segment + 1):
        if segment % stimulus.field_segments == 0:
            field_index = segment // stimulus.field_segments + stimulus.field_parity
            segments.append(field_sync_segment(data, field_index, rng))
        else:
            data = DATA_LEVELS[rng.integers(0, 8, SEGMENT_SYMBOLS)].astype(float)
            data[0:4] = SEGMENT_SYNC
            for number, last in stimulus.false_syncs:
                if segment == number:
                    data[last + 1 - FALSE_SYNC_CHIPS:last + 1] = PN511_LEVELS[-FALSE_SYNC_CHIPS:]
            segments.append(data)

    # the first segment starts at or before the first symbol wanted
    skip = -(first_segment * SEGMENT_SYMBOLS + start)
    return np.concatenate(segments)[skip:skip + count]


def profile(points, positions):
    # piecewise linear factor over positions from (position, value) points; 1 before the first point
    if not points:
        return np.ones(len(positions))
    x = np.array([point[0] for point in points], dtype=float)
    y = np.array([point[1] for point in points], dtype=float)
    return np.interp(positions, x, y, left=y[0], right=y[-1])


def received(stimulus, antenna, symbols, first):
    # clean received signal on the half-symbol grid of the transmitter, before any timing jump; symbols[0] is
    # stream symbol first
    upsampled = np.zeros(2 * len(symbols))
    upsampled[0::2] = symbols + PILOT
    positions = np.arange(len(upsampled)) / 2.0 + first
    signal = np.zeros(len(upsampled), dtype=complex)
    for path in antenna.paths:
        shift = path.delay - stimulus.timing_offset
        first = int(np.floor(shift)) - 2 * PULSE_SPAN
        last = int(np.ceil(shift)) + 2 * PULSE_SPAN
        taps = np.arange(first, last + 1)
        kernel = vsb_pulse(taps - shift)
        full = np.convolve(upsampled, kernel)
        if first >= 0:
            part = np.concatenate([np.zeros(first, dtype=complex), full])[:len(upsampled)]
        else:
            part = full[-first:-first + len(upsampled)]
        gain = path.gain * profile(path.fade, positions)
        signal += gain * part
    return signal


def generate(stimulus):
    rng = np.random.default_rng(stimulus.seed)
    lines = stimulus.lines
    jump_total = sum(max(jump[1], 0) for jump in stimulus.jumps)
    guard = 2 * PULSE_SPAN
    count = (lines + jump_total + 2 * guard) // 2 + 1

    # transmitter symbols from PULSE_SPAN symbols before stream symbol 0, so the pulse tails are filled
    symbols = symbol_stream(stimulus, -PULSE_SPAN, count + PULSE_SPAN, rng)

    # sample index in the transmitter grid for each ADC line
    index = np.arange(lines) + guard
    for line, shift in stimulus.jumps:
        index[line:] += shift
    if index.min() < 0 or index.max() >= 2 * (count + PULSE_SPAN):
        raise ValueError("timing jumps leave the generated stream")

    # carrier offset in cycles per symbol, common to both antennas
    time = np.arange(lines) / 2.0
    rotation = np.exp(1j * (2 * np.pi * stimulus.carrier_offset * time + stimulus.carrier_phase))

    result = np.zeros((lines, 4), dtype=np.int64)
    for branch, antenna in enumerate(stimulus.antennas):
        clean = received(stimulus, antenna, symbols, -PULSE_SPAN)[index] * rotation
        power = np.mean(np.abs(clean) ** 2)
        if antenna.noise_reference is not None:
            reference = Antenna(antenna.noise_reference)
            power = np.mean(np.abs(received(stimulus, reference, symbols, -PULSE_SPAN)[index]) ** 2)

        # The SNR is taken in the signal's band of half the symbol rate against the mean signal power of the case,
        # while the noise is white over the sample rate of twice the symbol rate, so its power is four times the
        # in-band figure.
        noise = rng.standard_normal((2, lines))
        if antenna.snr_db is None:
            sigma = np.zeros(lines)
        else:
            steps = [(0, antenna.snr_db)] + [(2 * symbol, snr) for symbol, snr in antenna.snr_steps]
            snr = np.full(lines, float(antenna.snr_db))
            for start, value in steps:
                snr[start:] = value
            sigma = np.sqrt(4.0 * power / 10 ** (snr / 10.0) / 2.0)

        # an outage leaves the antenna its own noise alone, at the level that the signal set
        for first, end in antenna.outages:
            position = (index - guard) / 2.0
            clean[(position >= first) & (position < end)] = 0.0
        noisy = clean + sigma * (noise[0] + 1j * noise[1])

        scaled = noisy * stimulus.level
        limit = 2 ** (ADC_BITS - 1)
        real = np.clip(np.floor(scaled.real + 0.5), -limit, limit - 1).astype(np.int64)
        imag = np.clip(np.floor(scaled.imag + 0.5), -limit, limit - 1).astype(np.int64)
        result[:, 2 * branch] = real
        result[:, 2 * branch + 1] = imag
    return {"samples": result, "symbols": symbols[PULSE_SPAN:]}


def adc_words(samples):
    mask = (1 << ADC_BITS) - 1
    words = np.zeros(len(samples), dtype=np.int64)
    for column in range(4):
        words = (words << ADC_BITS) | (samples[:, column] & mask)
    return words
