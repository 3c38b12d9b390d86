from correlator import LAGS, SyncCorrelator, window_start

TAPS = 24
UNIT_WEIGHT = 4096

# combined gain on the reference path that puts one symbol level at 32 in u: 32 x 4096 x 2555 / 8
NOMINAL_GAIN = 2555 << 14
RECIPROCAL_NUMERATOR = 20440
SHIFT_OFFSET = 25
RESCALE_SHIFT = 13
RESCALE_FACTOR = 26266
RESCALE_UNIT = 1 << 14

# a branch's factor N / N_b, unsigned Q4.6, taken for N_b = r 2^(36 - t) with t = j + s_b + h_b
FACTOR_UNIT = 64
FACTOR_LIMIT = 1023
FACTOR_SHIFT = 34

# Each branch's filter output is delayed by D = 16 - o/2 slots for a window offset o of -32 to +32, so the
# combined output always lags 16 slots more than a window at offset 0 alone would.
DELAY_STAGES = 32
DELAY_CENTRE = 16
TAG_LINE = 28

# After the boundary slot T of a swap, filter b changes bank in slot T + 32 - min(D_old, D_new) and both delay
# selects change for the combined output of slot T + 33.
SWITCH_SLOTS = 32

# a window moves only when its new offset differs from the one in service by more than this
MOVE_TOLERANCE = 4

BOUNDARY_LIMIT = 7
COUNT_LIMIT = 255

# boundary 1 comes at most 315 symbols after the freeze, well before an estimate can finish
EARLIEST_BOUNDARY = 2

# A freeze is refused until the store's 640 pairs all come after the last slot with a fade flag and after the last
# turn of the NCO, so no estimate spans the end of a fade or two frames. While one flag is set the freeze is taken,
# with the old gain of the kept branch, and the flagged branch keeps everything in service. With both flags set it is
# refused.
QUIET_SLOTS = 640

# The swap of a new estimate is final at the end of slot T + 31, when the front end learns of it, or of T + 32 after a
# handover in T + 31, whose turn reaches the generator a slot late.
RELEASE_SLOT = SWITCH_SLOTS - 1

# a swap point has 6 bits
POINT_MASK = 63

# the clear sequence after rst_n runs before the host can write the window lead, so it uses the reset value
RESET_WINDOW_LEAD = 8


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def unit_taps(lead):
    taps = [(0, 0)] * TAPS
    if lead < TAPS:
        taps[lead] = (UNIT_WEIGHT, 0)
    return taps


def tag_delay(lead):
    # slots from a pair's tag to the combined output that carries its symbol: one in the filter, (22 - lead) / 2
    # until the pair reaches the reference tap of a window at offset 0, and the delay line's centre
    pairs = lead >> 1
    return 1 + DELAY_CENTRE + (11 - pairs if pairs <= 11 else 0)


def branch_delay(offset):
    return DELAY_CENTRE - offset // 2


def window(c, start):
    return [c[(start + tap) % LAGS] for tap in range(TAPS)]


def normalized_noise(noise_a, noise_b):
    # both noise powers shifted alike until the larger lies in [2^14, 2^15)
    noise_a = max(noise_a, 1)
    noise_b = max(noise_b, 1)
    larger = max(noise_a, noise_b)
    if larger >= 1 << 15:
        return noise_a >> 1, noise_b >> 1
    shift = 15 - larger.bit_length()
    return noise_a << shift, noise_b << shift


def energy(estimate):
    return sum(re * re + im * im for re, im in estimate)


def normalize(value, top, limit):
    # shift left until bit top is set, at most limit times; returns the shifted value and the count
    shifts = 0
    while shifts < limit and not (value >> top) & 1:
        value <<= 1
        shifts += 1
    return value, shifts


def branch_scales(window_a, window_b, noise_a, noise_b):
    # returns ((g_a, h_a), (g_b, h_b)): weight = round_shift(c * g, h)
    scaled_a, scaled_b = normalized_noise(noise_a, noise_b)

    # window energies as 15-bit mantissas e with exponents s: E is about e * 2^(21 - s)
    energy_a, exponent_a = normalize(energy(window_a), 35, 35)
    energy_b, exponent_b = normalize(energy(window_b), 35, 35)
    term_a = (energy_a >> 21) * scaled_b
    term_b = (energy_b >> 21) * scaled_a

    # the term with the larger energy sets the scale, the other is aligned to it
    if exponent_a <= exponent_b:
        total = term_a + (term_b >> (exponent_b - exponent_a))
        exponent = exponent_a
    else:
        total = term_b + (term_a >> (exponent_a - exponent_b))
        exponent = exponent_b
    total, shifts = normalize(total, 30, 30)
    shifts += exponent
    reciprocal = divide(total >> 15)
    scales = []
    for other in scaled_b, scaled_a:
        product, extra = normalize(reciprocal * other, 29, 29)
        shift = min(max(SHIFT_OFFSET + extra - shifts, 0), 31)
        scales.append((product >> 15, shift))
    factors = tuple(branch_factor(mantissa, exponent, *scale)
                    for mantissa, exponent, scale in ((energy_a, exponent_a, scales[0]), (energy_b, exponent_b, scales[1])))
    return scales, factors


def divide(denominator):
    # the weight generator's reciprocal, by a 15-step restoring division
    if denominator == 0:
        return (1 << 15) - 1
    return (RECIPROCAL_NUMERATOR << 15) // denominator


def branch_factor(energy, exponent, scale, shift):
    # The branch's share of the combined gain is N_b = sum Re(w c) ~ e g 2^(21 - s - h), e and s the window energy's
    # mantissa and exponent. With e g normalized to bit 30 by j shifts and d its bits [30:15], N / N_b is
    # divide(d) 2^(t - 40) for t = j + s + h, which is returned as Q4.6, saturated.
    product, shifts = normalize((energy >> 21) * scale, 30, 30)
    reciprocal = divide(product >> 15)
    total = shifts + exponent + shift
    if total >= FACTOR_SHIFT:
        return FACTOR_LIMIT
    return min(reciprocal >> (FACTOR_SHIFT - total), FACTOR_LIMIT)


def branch_weights(estimate, scale, shift):
    return [
        (saturate(round_shift(re * scale, shift), 16), saturate(round_shift(-im * scale, shift), 16))
        for re, im in estimate
    ]


def old_gain(taps, estimate):
    return sum(vr * cr + vi * -ci for (vr, vi), (cr, ci) in zip(taps, estimate))


def rescale(gain):
    if gain <= 0:
        return 0
    coarse = gain >> RESCALE_SHIFT
    if coarse > (1 << 15) - 1:
        return 0xFFFF
    return min(0xFFFF, (coarse * RESCALE_FACTOR) >> RESCALE_SHIFT)


def faded_rescale(value, factor):
    # ff_rescale of the branch kept while the other is faded, times its factor in service
    if value == 0 or value == 0xFFFF:
        return value
    return min(0xFFFF, ((value >> 1) * factor) >> 5)


def reestimate(c_a, c_b, noise_a, noise_b, taps_a, taps_b, config, offsets=(0, 0), served=(0, 0), faded=(0, 0),
               factors=(FACTOR_UNIT, FACTOR_UNIT), absent=(0, 0)):
    # new taps of both branches in the windows at offsets, and ff_rescale from the taps in service, whose windows
    # are at the offsets served. While one branch was faded at the freeze, the combiner passes the other alone,
    # scaled by its factor, so the old gain is that branch's times its factor. A branch absent at the freeze counts
    # with a window energy of 0, so the other one alone carries the combined gain.
    window_a = window(c_a, window_start(config, offsets[0]))
    window_b = window(c_b, window_start(config, offsets[1]))
    silent = [(0, 0)] * TAPS
    (scale_a, scale_b), new_factors = branch_scales(silent if absent[0] else window_a,
                                                    silent if absent[1] else window_b, noise_a, noise_b)
    weights_a = branch_weights(window_a, *scale_a)
    weights_b = branch_weights(window_b, *scale_b)
    gains = (old_gain(taps_a, window(c_a, window_start(config, served[0]))),
             old_gain(taps_b, window(c_b, window_start(config, served[1]))))
    if faded[0] != faded[1]:
        kept = 1 if faded[0] else 0
        return weights_a, weights_b, faded_rescale(rescale(gains[kept]), factors[kept]), new_factors
    return weights_a, weights_b, rescale(gains[0] + gains[1]), new_factors


def combined_gain(weights_a, weights_b, c_a, c_b, config, offsets=(0, 0)):
    # sum of Re(w c) over both branches, NOMINAL_GAIN when the taps are exact
    total = 0
    for weights, c, offset in ((weights_a, c_a, offsets[0]), (weights_b, c_b, offsets[1])):
        for (wr, wi), (cr, ci) in zip(weights, window(c, window_start(config, offset))):
            total += wr * cr - wi * ci
    return total


class MatchedFilter:
    def __init__(self, taps):
        self.banks = [list(taps), list(taps)]
        self.active = 0
        self.history = [(0, 0)] * TAPS

    def taps(self):
        return self.banks[self.active]

    def load_idle(self, taps):
        self.banks[1 - self.active] = list(taps)

    def swap(self):
        self.active = 1 - self.active

    def step(self, pair):
        # pair: ((i0, q0), (i1, q1)); returns mf_out of this slot
        self.history = self.history[2:] + [pair[0], pair[1]]
        total = 0
        for (wr, wi), (xr, xi) in zip(self.banks[self.active], self.history):
            total += wr * xr - wi * xi
        return saturate((total + 1024) >> 11, 14)


def combine(mf_a, mf_b, faded=(0, 0), factors=(FACTOR_UNIT, FACTOR_UNIT)):
    # half the sum, or while one branch is faded the other alone, scaled by its factor to the combined gain
    if faded[0] != faded[1]:
        kept = 1 if faded[0] else 0
        value = (mf_a, mf_b)[kept] * factors[kept]
        return saturate((value + FACTOR_UNIT) >> 7, 12)
    return saturate((mf_a + mf_b + 1) >> 1, 12)


def empty_tag():
    return {"segment_locked": 0, "symbol_index": 0, "field_sync_segment": 0, "relock": 0}


class Branches:
    # correlators, weight generator, both matched filters, their delay lines and the combiner, stepped once per slot
    def __init__(self, config, clear_lead=None):
        self.config = dict(config)
        lead = RESET_WINDOW_LEAD if clear_lead is None else clear_lead
        self.correlator_a = SyncCorrelator()
        self.correlator_b = SyncCorrelator()
        # Branch b starts from zero taps, because its carrier phase is arbitrary until its first estimate and a unit
        # tap could cancel branch a.
        self.filters = (MatchedFilter(unit_taps(lead)), MatchedFilter([(0, 0)] * TAPS))
        self.filter_a, self.filter_b = self.filters

        self.slots = 0
        self.busy = 0
        self.pending = False
        self.boundaries = 0
        self.ff_rescale = RESCALE_UNIT
        self.swap_count = 0
        # the accepted freeze and the swap of an estimate of the last slot, to the front end
        self.accepted = 0
        self.estimate_swapped = 0
        self.swap_late_count = 0
        self.swap_boundary_last = 0
        self.swap_boundary_worst = 0
        self.skipped_field_syncs = 0
        self.window_moves = 0
        self.quiet_slots = QUIET_SLOTS
        self.turn_slots = QUIET_SLOTS
        self.release_deferred = False
        # after a fade the acquisition branch passes alone until a swap of taps estimated after the fade's end
        self.fade_hold = 0
        self.hold_estimated = 0

        # windows: offsets and delays in service, the next re-estimation free to place them after a reset or relock
        self.offsets = (0, 0)
        self.delays = (DELAY_CENTRE, DELAY_CENTRE)
        self.free = True
        self.target = (0, 0)
        self.move = None
        self.move_ready = False
        self.move_rescale = RESCALE_UNIT
        self.switch = None
        # each branch's factor for the taps in service, and for the taps of the last run
        self.factors = (FACTOR_UNIT, FACTOR_UNIT)
        self.pending_factors = (FACTOR_UNIT, FACTOR_UNIT)
        self.freeze_faded = (0, 0)
        # branches flagged at the accepted freeze, which keep window, delay, factor and taps in service
        self.freeze_absent = (0, 0)
        # swap points of filters that go back to the bank in service after a cancelled switch
        self.revert = [None, None]
        self.estimate = None

        # registers between the stages
        self.mf = [0, 0]
        self.lines = [[0] * DELAY_STAGES, [0] * DELAY_STAGES]
        self.swapped = 0
        self.tags = [empty_tag()] * TAG_LINE

    def reset_outputs(self):
        outputs = {"u": 0, "taps_swapped": 0, "ff_rescale": RESCALE_UNIT}
        outputs.update(empty_tag())
        return outputs

    def events(self):
        # the strobes and the correlators' path offsets that the front end takes in the next slot
        return {"accept": self.accepted, "swap": self.estimate_swapped,
                "path_a": self.summary(self.correlator_a, "path_offset"),
                "path_b": self.summary(self.correlator_b, "path_offset")}

    def swap_boundary(self):
        setting = self.config["swap_boundary"] & 3
        return max(setting, 1)

    def in_time(self, number):
        # the model takes the taps as written in time for the configured boundary
        return number >= max(self.swap_boundary(), EARLIEST_BOUNDARY)

    def status(self):
        return {
            "reestimation_busy": self.busy,
            "swap_count": self.swap_count,
            "swap_late_count": self.swap_late_count,
            "swap_boundary_last": self.swap_boundary_last,
            "swap_boundary_worst": self.swap_boundary_worst,
            "skipped_field_syncs": self.skipped_field_syncs,
            "ff_rescale": self.ff_rescale,
            "peak_a_lag": self.summary(self.correlator_a, "peak_lag"),
            "peak_a_power": self.summary(self.correlator_a, "peak_power"),
            "noise_a_power": self.summary(self.correlator_a, "noise_power"),
            "peak_b_lag": self.summary(self.correlator_b, "peak_lag"),
            "peak_b_power": self.summary(self.correlator_b, "peak_power"),
            "noise_b_power": self.summary(self.correlator_b, "noise_power"),
            "window_offsets": (self.offsets[0] & 0xFF) | ((self.offsets[1] & 0xFF) << 8),
            "window_clamps": self.correlator_a.clamp_count | (self.correlator_b.clamp_count << 8),
            "window_moves": self.window_moves,
            "factor_a": self.factors[0],
            "factor_b": self.factors[1],
        }

    @staticmethod
    def summary(correlator, name):
        return getattr(correlator.result, name) if correlator.result else 0

    def commit(self, offsets, move):
        # a swap committed in its boundary slot: filter b changes bank min(D_old, D_new) slots before slot 32
        delays = tuple(branch_delay(offset) for offset in offsets)
        points = tuple(SWITCH_SLOTS - min(old, new) for old, new in zip(self.delays, delays))
        self.switch = {"count": 0, "points": points, "done": [False, False], "delays": delays, "offsets": offsets,
                       "move": move, "factors": self.pending_factors}

    def step(self, slot):
        # slot: the front end's outputs presented during this slot; returns what the combiner presents next slot
        pairs = (((slot["derot_a_i0"], slot["derot_a_q0"]), (slot["derot_a_i1"], slot["derot_a_q1"])),
                 ((slot["derot_b_i0"], slot["derot_b_q0"]), (slot["derot_b_i1"], slot["derot_b_q1"])))
        locked = slot["segment_locked"]
        index = slot["symbol_index"]
        boundary = locked and index == 0
        freeze = slot["store_freeze"]

        # swap committed at cycle 0 of a boundary slot: new estimate at the configured boundary, a window move at
        # the start of a field-sync segment
        for branch in range(2):
            if self.revert[branch] is not None and locked and index == self.revert[branch]:
                self.filters[branch].swap()
                self.revert[branch] = None

        if boundary and self.switch is None and self.revert == [None, None]:
            if self.busy and self.pending:
                number = min(self.boundaries + 1, BOUNDARY_LIMIT)
                if self.in_time(number):
                    self.commit(self.target, False)
                    self.pending = False
                    self.swap_count = min(self.swap_count + 1, COUNT_LIMIT)
                    if number > self.swap_boundary():
                        self.swap_late_count = min(self.swap_late_count + 1, COUNT_LIMIT)
                    self.swap_boundary_last = number
                    self.swap_boundary_worst = max(self.swap_boundary_worst, number)
            elif self.move_ready and slot["field_sync_segment"]:
                self.ff_rescale = self.move_rescale
                self.commit(self.move, True)
                self.move_ready = False
                self.move = None
                self.window_moves = min(self.window_moves + 1, COUNT_LIMIT)

        # each filter changes bank at its own point after the boundary
        if self.switch is not None:
            for branch in range(2):
                if (not self.switch["done"][branch] and not self.freeze_absent[branch] and locked
                        and index == self.switch["points"][branch]):
                    self.filters[branch].swap()
                    self.switch["done"][branch] = True

        # matched filters on this slot's pair
        mf = [self.filters[branch].step(pairs[branch]) for branch in range(2)]

        # branches left out by the combiner: the faded one, or during a hold the one that is not the acquisition branch
        hold_b = self.fade_hold and slot["acquisition_branch"]
        hold_a = self.fade_hold and not slot["acquisition_branch"]
        passed = (int(bool(slot["faded_a"] or (hold_b and not slot["faded_b"]))),
                  int(bool(slot["faded_b"] or (hold_a and not slot["faded_a"]))))

        # correlator stores take the pair in cycle 11, and no freeze is taken in the slot of a turn of the NCO
        turned = slot.get("frame_turned", 0)
        faded = slot["faded_a"] or slot["faded_b"]
        both = slot["faded_a"] and slot["faded_b"]
        freeze_open = (not turned and not both and self.turn_slots == QUIET_SLOTS and
                       (faded or self.quiet_slots == QUIET_SLOTS))
        accepted = self.capture(pairs[0], pairs[1], freeze and freeze_open)
        if accepted:
            self.freeze_faded = passed
            self.freeze_absent = (slot["faded_a"], slot["faded_b"])
            self.move = None
            self.move_ready = False
            self.reestimation()

        # combiner on the previous slot's filter outputs, each delayed by its branch's select, and the tag
        delayed = [self.mf[branch] if self.delays[branch] == 0 else self.lines[branch][self.delays[branch] - 1]
                   for branch in range(2)]
        outputs = {
            "u": combine(delayed[0], delayed[1], passed, self.factors),
            "taps_swapped": self.swapped,
            "ff_rescale": self.ff_rescale,
        }
        outputs.update(self.tags[tag_delay(self.config["window_lead"]) - 1])

        # A turn of the NCO cancels a running re-estimation, whose estimate is in the frame before the turn. Filters
        # that have changed bank in its switch go back in the next slot.
        cancel = turned and self.busy
        if cancel:
            self.pending = False
            self.move = None
            self.move_ready = False
            if self.switch is not None and not self.switch["move"]:
                for branch in range(2):
                    if self.switch["done"][branch]:
                        self.revert[branch] = ((index & POINT_MASK) + 1) & POINT_MASK
                self.switch = None

        # busy, boundary count, switch and relock change at the end of the slot
        skipped = int(bool(freeze and not accepted)) + int(bool(cancel))
        self.skipped_field_syncs = min(self.skipped_field_syncs + skipped, COUNT_LIMIT)
        self.quiet_slots = 0 if faded else min(self.quiet_slots + 1, QUIET_SLOTS)
        self.turn_slots = 0 if turned else min(self.turn_slots + 1, QUIET_SLOTS)
        release = False
        swapped = False
        self.swapped = 0
        if self.switch is not None and not self.switch["move"]:
            # the front end hands over in this slot, and its turn would come in the next
            handing = slot["faded_b"] if slot["acquisition_branch"] else slot["faded_a"]
            if self.switch["count"] == RELEASE_SLOT:
                self.release_deferred = bool(handing)
                swapped = not handing
            elif self.switch["count"] == SWITCH_SLOTS:
                swapped = self.release_deferred
        if self.switch is not None:
            if self.switch["count"] == SWITCH_SLOTS:
                self.offsets = self.switch["offsets"]
                self.delays = self.switch["delays"]
                self.factors = tuple(kept if gone else new for kept, new, gone in
                                     zip(self.factors, self.switch["factors"], self.freeze_absent))
                self.swapped = 1
                release = not self.switch["move"]
                self.switch = None
                if release and self.move is not None:
                    self.move_taps()
            else:
                self.switch["count"] += 1
        if not locked or slot["relock"]:
            self.fade_hold = 0
            self.hold_estimated = 0
        elif faded:
            self.fade_hold = 1
            self.hold_estimated = 0
        elif release and self.hold_estimated:
            self.fade_hold = 0
        elif accepted and self.fade_hold:
            self.hold_estimated = 1
        self.accepted = int(bool(accepted))
        self.estimate_swapped = int(swapped)
        if release or cancel:
            self.busy = 0
        elif self.busy and boundary:
            self.boundaries = min(self.boundaries + 1, BOUNDARY_LIMIT)
        if accepted:
            self.busy = 1
            self.boundaries = 0
        if slot["relock"]:
            self.free = True
        self.slots += 1

        for branch in range(2):
            self.lines[branch] = [self.mf[branch]] + self.lines[branch][:-1]
        self.mf = mf
        self.tags = [{name: slot[name] for name in empty_tag()}] + self.tags[:-1]
        return outputs

    def capture(self, pair_a, pair_b, freeze):
        accepted = self.correlator_a.capture(pair_a, freeze, self.busy, self.config)
        accepted_b = self.correlator_b.capture(pair_b, freeze, self.busy, self.config)
        assert accepted == accepted_b
        return accepted

    def estimates_at_freeze(self):
        # (c_a, c_b, noise_a, noise_b, window offsets, config) of the accepted freeze
        result_a = self.correlator_a.complete()
        result_b = self.correlator_b.complete()
        offsets = (result_a.window_offset, result_b.window_offset)
        return result_a.c, result_b.c, result_a.noise_power, result_b.noise_power, offsets, self.correlator_a.store.config

    def load(self, offsets):
        # returns ff_rescale of the new taps
        c_a, c_b, noise_a, noise_b, config = self.estimate
        weights_a, weights_b, ff_rescale, self.pending_factors = reestimate(
            c_a, c_b, noise_a, noise_b, self.filter_a.taps(), self.filter_b.taps(), config, offsets, self.offsets,
            self.freeze_faded, self.factors, self.freeze_absent)
        for branch, weights in enumerate((weights_a, weights_b)):
            if not self.freeze_absent[branch]:
                self.filters[branch].load_idle(weights)
        return ff_rescale

    def reestimation(self):
        # The whole re-estimation is done at the freeze because nothing it reads changes before the swap: the
        # estimates are fixed, and the taps in service stay until the swap that ends it. The stores resume at once,
        # while the hardware's stay frozen for up to FROZEN_SLOTS slots. A freeze is accepted only REFILL_SLOTS
        # slots after the last one, when both stores hold the same 640 pairs again, so only the store positions
        # differ, which the estimate does not depend on.
        c_a, c_b, noise_a, noise_b, found, config = self.estimates_at_freeze()
        self.estimate = (c_a, c_b, noise_a, noise_b, config)
        # an absent branch's offset found on noise is never used
        absent = self.freeze_absent
        if self.free:
            # after a reset or a relock the equalizer starts again at this swap, so the windows go where they are found
            self.target = tuple(old if gone else new for new, old, gone in zip(found, self.offsets, absent))
            self.move = None
        else:
            # otherwise the new estimate enters service in the windows in service, and a window that has to move
            # follows at the next field-sync segment
            self.target = self.offsets
            moved = tuple(new if abs(new - old) > MOVE_TOLERANCE and not gone else old
                          for new, old, gone in zip(found, self.offsets, absent))
            self.move = moved if moved != self.offsets else None
        self.free = False
        self.ff_rescale = self.load(self.target)
        self.pending = True

    def move_taps(self):
        # The moved windows' taps from the same estimate, written after the swap and switched in at the start of the
        # next field-sync segment, where the equalizer trains. The hardware's ff_rescale changes while they are
        # computed, and is read only at a swap.
        self.move_rescale = self.load(self.move)
        self.move_ready = True
