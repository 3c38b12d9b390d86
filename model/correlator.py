from dataclasses import dataclass

from pn import PN511_SIGNS

STORE_SAMPLES = 1280
LAGS = 256
WINDOW_TAPS = 24
RESULT_FIRST_WORD = 64
SUMMARY_WORD = 192
NOISE_SATURATION = 65535
DEFAULT_NOISE_MARGIN = 5
DEFAULT_WINDOW_THRESHOLD = 5

# the window search covers exactly P-32 to P+32
WINDOW_RANGE = 32

# lags from a path's peak to the first null of its main lobe, kept inside the window after the strongest path and
# before an earlier path that the window takes in
PATH_MARGIN = 4

# lags on each side of a path lag that never count as noise, since the pulse's skirts lie there
NOISE_GUARD = 8

# PN sidelobe power per noise lag as 2^-12 - 2^-14 of the path energy, and the noise floor at 2^-15 of it
SIDELOBE_SHIFTS = (12, 14)
FLOOR_SHIFT = 15

# cycles from the accepted pair to estimate_ready, indexed by delta // 2
ESTIMATE_CYCLES = (9759, 9795)

# A slot lasts 12 cycles or more, so an estimate spans at most FROZEN_SLOTS slot ends after its accepted slot. A
# freeze needs REFILL_SLOTS slot ends since the last accepted one, so that 640 pairs have been stored since the store
# resumed, or 640 since reset.
FROZEN_SLOTS = (max(ESTIMATE_CYCLES) + 11) // 12 - 1
REFILL_SLOTS = FROZEN_SLOTS + STORE_SAMPLES // 2 - 1
RESET_SLOTS = REFILL_SLOTS - STORE_SAMPLES // 2


def round_sample(value):
    rounded = (value + 2) >> 2
    return min(rounded, 127)


def round_power(value):
    return (value + 8) >> 4


def lag_power(component):
    real = round_power(component[0])
    imaginary = round_power(component[1])
    return real * real + imaginary * imaginary


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


@dataclass
class Estimate:
    c: list
    peak_lag: int
    peak_power: int
    noise_power: int
    noise_lags: int
    lag_powers: list
    path_energy: int
    window_offset: int = 0
    window_clamped: bool = False
    path_offset: int = 0


def sidelobe_power(energy):
    return (energy >> SIDELOBE_SHIFTS[0]) - (energy >> SIDELOBE_SHIFTS[1])


def correlate(samples, lag):
    real = 1
    imaginary = 1
    for chip, sign in enumerate(PN511_SIGNS):
        sample = samples[lag + 2 * chip]
        real += sign * sample[0]
        imaginary += sign * sample[1]
    return (real >> 1, imaginary >> 1)


def signed_lag(value):
    value %= LAGS
    return value - LAGS if value >= LAGS // 2 else value


def even(value):
    return value - (value % 2)


def window_offset(powers, peak_lag, config):
    # (offset, clamped, path) of the branch's window, placed on the strongest lag P + k in the range unless an
    # earlier lag above the range's peak shifted right by the threshold can join it. The path offset is that of the
    # strongest even lag P + 2n in the range, n symbols, whose on-time samples carry the path's segment sync.
    reference = config["reference_lag"] % LAGS
    lead = config["window_lead"]
    in_range = [(lag - reference + WINDOW_RANGE) % LAGS <= 2 * WINDOW_RANGE for lag in range(LAGS)]
    range_peak = 0
    range_lag = reference
    even_peak = 0
    even_lag = reference
    for lag in range(LAGS):
        if in_range[lag] and powers[lag] > range_peak:
            range_peak = powers[lag]
            range_lag = lag
        if in_range[lag] and (lag - reference) % 2 == 0 and powers[lag] > even_peak:
            even_peak = powers[lag]
            even_lag = lag
    level = range_peak >> config.get("window_threshold", DEFAULT_WINDOW_THRESHOLD)
    strongest = signed_lag(range_lag - reference)
    offset = even(strongest)

    # the earliest lag ahead of that window whose own margin still leaves the strongest lag its margin
    lowest = strongest + lead + PATH_MARGIN - (WINDOW_TAPS - 1)
    for k in range(-WINDOW_RANGE, offset - lead):
        candidate = even(k + lead - PATH_MARGIN)
        if candidate >= lowest and powers[(reference + k) % LAGS] > level:
            offset = max(candidate, -WINDOW_RANGE)
            break
    return offset, not in_range[peak_lag], signed_lag(even_lag - reference) // 2


def window_start(config, offset=0):
    return (config["reference_lag"] - config["window_lead"] + offset) % LAGS


def estimate(samples, config):
    # samples are the 1,280 stored samples from the oldest, as (I, Q) integers of 8 bits
    c = [correlate(samples, lag) for lag in range(LAGS)]
    powers = [lag_power(component) for component in c]

    peak_lag = 0
    for lag in range(LAGS):
        if powers[lag] > powers[peak_lag]:
            peak_lag = lag
    peak = powers[peak_lag]

    offset, clamped, path = window_offset(powers, peak_lag, config)
    threshold = peak >> config.get("noise_margin", DEFAULT_NOISE_MARGIN)
    first = window_start(config, offset)
    paths = [power >= threshold for power in powers]
    total = 0
    count = 0
    energy = 0
    for lag in range(LAGS):
        inside = (lag - first) % LAGS < WINDOW_TAPS
        near = any(paths[(lag + distance) % LAGS] for distance in range(-NOISE_GUARD, NOISE_GUARD + 1))
        if not inside and not near:
            total += powers[lag]
            count += 1
        else:
            energy += powers[lag]

    # the sidelobes of the branch's own paths are taken off the mean, down to a floor set by the same paths
    if count == 0:
        noise = NOISE_SATURATION
    else:
        sidelobes = sidelobe_power(energy)
        floor = energy >> FLOOR_SHIFT
        noise = min(NOISE_SATURATION, max(total // count - sidelobes, floor))

    return Estimate(c, peak_lag, peak >> 7, noise, count, powers, energy, offset, clamped, path)


def lag_words(result):
    # lag memory words 64 to 192 as the correlator writes them
    words = {}
    for pair in range(LAGS // 2):
        word = 0
        for component in result.c[2 * pair], result.c[2 * pair + 1]:
            word = (word << 16) | to_unsigned(component[0], 16)
            word = (word << 16) | to_unsigned(component[1], 16)
        words[RESULT_FIRST_WORD + pair] = word
    words[SUMMARY_WORD] = (
        (result.peak_power << 48) | (result.noise_power << 32) | (result.peak_lag << 24) | (result.noise_lags << 16)
        | (to_unsigned(result.window_offset, 8) << 8) | int(result.window_clamped)
    )
    return words


class SampleStore:
    def __init__(self):
        self.samples = [(0, 0)] * STORE_SAMPLES
        self.position = 0
        self.slots = RESET_SLOTS
        self.frozen = False
        self.oldest = 0
        self.config = None

    def capture(self, pair, store_freeze, reestimation_busy, config):
        # called for every slot, frozen or not; pair is ((i0, q0), (i1, q1)) of 10-bit integers; returns True when a
        # freeze is accepted
        refilled = self.slots == REFILL_SLOTS
        self.slots = min(self.slots + 1, REFILL_SLOTS)
        if self.frozen:
            return False
        for offset in range(2):
            sample = pair[offset]
            self.samples[self.position + offset] = (round_sample(sample[0]), round_sample(sample[1]))
        self.position = (self.position + 2) % STORE_SAMPLES
        if store_freeze and not reestimation_busy and refilled:
            self.frozen = True
            self.oldest = self.position
            self.config = dict(config)
            self.slots = 0
            return True
        return False

    def resume(self):
        self.frozen = False

    def delta(self):
        return self.oldest % 4

    def ordered(self):
        return [self.samples[(self.oldest + index) % STORE_SAMPLES] for index in range(STORE_SAMPLES)]


class SyncCorrelator:
    # one branch: the store, the frozen estimate and the summary outputs
    def __init__(self):
        self.store = SampleStore()
        self.result = None
        self.estimate_ready = False
        self.clamp_count = 0

    def capture(self, pair, store_freeze, reestimation_busy, config):
        accepted = self.store.capture(pair, store_freeze, reestimation_busy, config)
        if accepted:
            self.estimate_ready = False
        return accepted

    def estimate_cycles(self):
        return ESTIMATE_CYCLES[self.store.delta() // 2]

    def complete(self):
        # call when estimate_cycles() have passed since the accepted pair
        self.result = estimate(self.store.ordered(), self.store.config)
        if self.result.window_clamped:
            self.clamp_count = min(self.clamp_count + 1, 255)
        self.estimate_ready = True
        self.store.resume()
        return self.result
