from pn import PN511_BITS, SEGMENT_SYNC, CHIP_LEVEL

FEEDFORWARD_TAPS = 12
MAIN_TAP = 9
FEEDFORWARD_UNIT = 8192
FEEDFORWARD_SHIFT = 5
FEEDFORWARD_STEP_OFFSET = 2
FEEDBACK_SCALE = 1
RESCALE_SHIFT = 10
DC_SHIFT = 11
DC_TRIM_BITS = 12
ERROR_LIMIT = 511
ERROR_POWER_SHIFT = 8
ERROR_POWER_OUTPUT_SHIFT = 12
HOLD_RELEASE = 128
HOLD_POWER = 256
PN_FIRST = 4
PN_LAST = PN_FIRST + len(PN511_BITS) - 1
# step fields: tracking [3:0], initial [7:4]
STEP_FIELD = 4
STEP_MASK = 0xF
FF_STEP_RESET = 0x8A
FB_STEP_RESET = 0x8A


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def slice_level(slicer_input):
    index = max(-4, min(3, slicer_input >> 8))
    return 2 * index + 1


def feedback_delta(error, level, shift):
    # magnitudes are rounded, the sign of the level is applied afterwards
    magnitude = round_shift((error * abs(level)) << FEEDBACK_SCALE, shift)
    return magnitude if level > 0 else -magnitude


class Equalizer:
    def __init__(self, config, feedback_taps=96):
        self.feedback_taps = feedback_taps
        self.ff_steps = config.get("ff_step", FF_STEP_RESET)
        self.fb_steps = config.get("fb_step", FB_STEP_RESET)
        self.adapt_enable = config.get("adapt_enable", 1)
        self.training_enable = config.get("training_enable", 1)
        self.reset()

    def reset(self):
        taps = self.feedback_taps
        self.inputs = [0] * (FEEDFORWARD_TAPS + 1)
        self.feedforward = [0] * FEEDFORWARD_TAPS
        self.feedforward[MAIN_TAP] = FEEDFORWARD_UNIT
        self.dc_sum = 0
        self.dc_trim = 0
        self.restart_armed = True
        self.initial_steps = True
        self.hold_armed = False
        self.feedback = [0] * (taps + 1)
        # history[i] is the decision i + 2 symbols before the one being summed
        self.history = [1] * (taps + 1)
        self.newest = 1
        self.error = 0
        self.error_adapt = False
        self.error_older = 0
        self.error_older_adapt = False
        self.tags = [(False, False, False, 1)] * MAIN_TAP
        self.pn_index = 0
        self.pn_chain = False
        self.error_power_sum = 0

    def known_symbol(self, locked, index, field_sync, relock):
        # (train, level) of one input tag
        train = False
        level = 1
        if index < len(SEGMENT_SYNC):
            train = True
            level = SEGMENT_SYNC[index]
        elif field_sync and self.pn_chain and not relock and PN_FIRST <= index <= PN_LAST:
            train = True
            level = CHIP_LEVEL if PN511_BITS[index - PN_FIRST] else -CHIP_LEVEL
        return locked and self.training_enable and train, level

    def advance_pn(self, locked, index, relock):
        chain_next = locked and (index == PN_FIRST - 1 or
                                 (self.pn_chain and not relock and PN_FIRST <= index < PN_LAST))
        self.pn_chain = chain_next

    def steps(self):
        # (feedforward, feedback) step shifts of this slot's updates
        return self.select_step(self.ff_steps), self.select_step(self.fb_steps)

    def select_step(self, steps):
        # an initial step of 0 selects the tracking step
        initial = (steps >> STEP_FIELD) & STEP_MASK
        if self.initial_steps and initial != 0:
            return initial
        return steps & STEP_MASK

    def step(self, slot):
        u = slot["u"]
        locked = bool(slot["segment_locked"])
        index = slot["symbol_index"]
        field_sync = bool(slot["field_sync_segment"])
        relock = bool(slot.get("relock", 0))
        swapped = bool(slot.get("taps_swapped", 0))
        rescale = slot.get("ff_rescale", 1 << 14) >> 4
        taps = self.feedback_taps

        # the first swap after a reset or a relock restarts the coefficients instead of rescaling them
        restart = swapped and self.restart_armed
        self.restart_armed = (self.restart_armed and not swapped) or relock
        ff_step, fb_step = self.steps()

        # pilot removed as the running mean of u, since the data are zero-mean
        centred = u - (self.dc_sum >> DC_SHIFT)
        self.dc_sum += centred
        centred = saturate(centred, 12)

        # feedforward sum and update, with the error of two symbols back
        x = [centred] + self.inputs
        feedforward_sum = 0
        for k in range(FEEDFORWARD_TAPS):
            feedforward_sum += (self.feedforward[k] * x[k]) >> FEEDFORWARD_SHIFT
        partial = feedforward_sum + 32 - self.dc_trim
        shift = ff_step + FEEDFORWARD_STEP_OFFSET
        for k in range(FEEDFORWARD_TAPS):
            if restart:
                self.feedforward[k] = FEEDFORWARD_UNIT if k == MAIN_TAP else 0
            elif swapped:
                self.feedforward[k] = saturate(round_shift(self.feedforward[k] * rescale, RESCALE_SHIFT), 16)
            elif self.error_older_adapt:
                delta = round_shift(self.error_older * x[k + 2], shift)
                self.feedforward[k] = saturate(self.feedforward[k] - delta, 16)

        # residual DC, from the error, after the sums of this slot
        if restart:
            self.dc_trim = 0
        elif self.error_older_adapt:
            self.dc_trim = saturate(self.dc_trim + self.error_older, DC_TRIM_BITS)

        # feedback sum over taps 2 and up, and the update of every tap
        feedback_sum = 0
        for j in range(2, taps + 1):
            feedback_sum += self.feedback[j] * self.history[j - 2]
        tap_one = self.feedback[1]
        if restart:
            self.feedback = [0] * (taps + 1)
        elif self.error_older_adapt:
            for j in range(1, taps + 1):
                delta = feedback_delta(self.error_older, self.history[j], fb_step)
                self.feedback[j] = saturate(self.feedback[j] + delta, 16)
        self.history = [self.newest] + self.history[:-1]

        # tap one with the newest decision, then the slicer
        total = saturate(partial - feedback_sum, 21)
        slicer_input = saturate((total - tap_one * self.newest) >> 6, 14)
        symbol_locked, symbol_sync, train, known = self.tags[MAIN_TAP - 1]
        level = known if train else slice_level(slicer_input)
        error = max(-ERROR_LIMIT, min(ERROR_LIMIT, slicer_input - 128 * level))

        self.error_older = self.error
        self.error_older_adapt = self.error_adapt
        self.error = error
        # decisions of a closed eye stop adapting once the eye has been open since the last swap or relock
        power = self.error_power()
        hold = self.hold_armed and power >= HOLD_POWER
        self.error_adapt = symbol_locked and bool(self.adapt_enable) and (train or not hold)
        if swapped or relock:
            self.hold_armed = False
        elif power < HOLD_RELEASE:
            self.hold_armed = True
        self.newest = level

        emitted = []
        if symbol_locked:
            emitted.append((saturate((slicer_input + 4) >> 3, 8), symbol_sync))
            self.error_power_sum += error * error - (self.error_power_sum >> ERROR_POWER_SHIFT)

        # input side: known symbols, delay lines
        train_in, known_in = self.known_symbol(locked, index, field_sync, relock)
        self.advance_pn(locked, index, relock)

        # initial steps up to the first training after a restart
        last_chip = train_in and index == PN_LAST
        self.initial_steps = self.restart_armed or (self.initial_steps and not last_chip)
        self.tags = [(locked, locked and index == 0, train_in, known_in)] + self.tags[:-1]
        self.inputs = [centred] + self.inputs[:-1]
        return emitted

    def error_power(self):
        return self.error_power_sum >> ERROR_POWER_OUTPUT_SHIFT

    def status(self):
        return {"error_power": self.error_power()}
