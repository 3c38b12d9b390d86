import math

from pn import PN511_BITS

SEGMENT_SYMBOLS = 832

DEFAULT_CONFIG = {
    "reference_lag": 64,
    "field_segments": 313,
    "segment_threshold": 400,
    "field_threshold": 48,
    "lock_count": 4,
    "loop_gains": 0x86F4,
}

# quarter-wave sine of amplitude 511, sampled half a step off the axes so that the quadrants mirror exactly
SINE_TABLE = tuple(round(511 * math.sin(2 * math.pi * (index + 0.5) / 1024)) for index in range(256))

FREQUENCY_BITS = 28
INTEGRATOR_BITS = 28
TIMING_BITS = 24
PAIRING_WINDOW = 1024

# PN511 recurrence c[n] = c[n-2] ^ c[n-3] ^ c[n-5] ^ c[n-6] ^ c[n-8] ^ c[n-9]
PN_CHECK_TAPS = (0, 2, 3, 5, 6, 8, 9)
PN_PREDICT_TAPS = (1, 2, 4, 5, 7, 8)
PN_SCORE_LIMIT = 255
PN_AGREE_STEP = 2
PN_DIFFER_STEP = 3
PN_MISMATCH_STEP = 4
PN_MATCH_STEP = 1
PN_MISMATCH_LIMIT = 32
# bit i of the pattern is chip 510 - i: the last nine chips of the PN511, seen when chip 510 (symbol 514) arrives
PN_END_PATTERN = sum(PN511_BITS[510 - i] << i for i in range(9))
PN_END_SYMBOL = 514

# the pair of this symbol is the last one stored, so the reference path starts P samples after the oldest
FREEZE_SYMBOL = 643

SEGMENT_AVERAGE_SHIFT = 2

# carrier lock: windows of 256 slots, a mean phase error within about 7 degrees in three windows in a row to lock,
# and one beyond about 14 degrees to unlock
CARRIER_WINDOW = 256
CARRIER_LOCK_SHIFT = 2
CARRIER_HOLD_SHIFT = 1
CARRIER_LOCK_WINDOWS = 3

# Each branch's pilot is also averaged over 2^REFERENCE_SHIFT slots, the other branch's in slots in which neither
# branch is faded and the acquisition branch's only while the carrier loop locks it directly. A locked slot in
# which the acquisition branch's pilot magnitude is below 2^-FADE_SHIFT of the other reference's, while the other
# branch's is not, counts the fade count up, and any other slot counts it down. At FADE_COUNT, with the carrier
# locked and the other branch present, the acquisition branch is faded for one slot and then handed over: the
# other branch becomes the acquisition branch, the loop holds its pilot at the direction of its reference, and the
# faded branch keeps a count of OTHER_FADE_LIMIT, so it stays faded until its pilot returns. Field syncs are
# refused from FADE_GUARD. The other branch is faded from an other-fade count of FADE_COUNT, which counts locked
# slots with that branch's pilot below 2^-FADE_SHIFT of the reference and the acquisition branch's not.
REFERENCE_SHIFT = 8
ERROR_BITS = 11
VIEW_BITS = 10
FADE_SHIFT = 3
BACK_SHIFT = 1
FADE_LIMIT = 1023
FADE_COUNT = 32
FADE_GUARD = 16
OTHER_FADE_LIMIT = 127

# h, the direction of a reference at a magnitude of 2^DIRECTION_SCALE, from DIRECTION_ITERATIONS vectoring steps on
# the reference cut to DIRECTION_INPUT_BITS, which turn a constant of 2^DIRECTION_SCALE over their gain (1.64676),
# kept to DIRECTION_FRACTION more bits
DIRECTION_SCALE = 7
DIRECTION_INPUT_BITS = 11
DIRECTION_BITS = 8
DIRECTION_ITERATIONS = 8
DIRECTION_FRACTION = 5
DIRECTION_START = 2487

# Each branch's frame record m maps its pilot onto the frame level L, the acquisition branch's reference level at
# the last accepted freeze in direct mode: m = 128 (Q / |Q|) (L / |Q|), parts of RECORD_BITS, the gain G = 256 L / |Q|
# from a restoring division on the vectoring's x = 1.64676 |Q|, limited to GAIN_UNIT..GAIN_LIMIT (1 to below 8).
RECORD_BITS = 11
RECORD_UNIT = 1 << DIRECTION_SCALE
GAIN_BITS = 11
GAIN_LIMIT = (1 << GAIN_BITS) - 1
GAIN_FRACTION = 8
# G = 2^8 L / |Q >> 8| = 2^16 1.64676 L / (x 2^cut), at least 1, so that a branch above the frame level keeps its own
GAIN_SHIFT = 16
GAIN_UNIT = 1 << GAIN_FRACTION
VECTOR_GAIN = 1686
VECTOR_GAIN_SHIFT = 10
LEVEL_BITS = 12
# a hand back at a swap needs the other branch's reference level above twice the acquisition branch's
HAND_BACK_SHIFT = 1
# angles in 1,024ths of a turn, the NCO table's phase, with the steps' arctangents rounded
ANGLE_MASK = 1023
HALF_TURN = 512
QUARTER_TURN = 256
ARCTANGENTS = (128, 76, 40, 20, 10, 5, 3, 1)
# Q is loaded from the other branch's pilot average when that branch's fade flag clears, unless it is trusted
# already. One 16-slot average can lie more than 45 degrees off the pilot on data, and Q's own averaging keeps the
# weight of that load for hundreds of slots, so a handover and a hand back wait for a trusted Q. Q is trusted when it
# is loaded from the sum of the other branch's pilot pairs over REFERENCE_WINDOW slots in which that pilot was
# present in the slot before, which starts while the flag is still set.
REFERENCE_WINDOW = 128
WINDOW_SHIFT = 1
REFERENCE_SETTLED = REFERENCE_WINDOW
AVERAGE_BITS = 18
REFERENCE_BITS = 19


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sine(phase):
    quadrant = (phase >> 8) & 3
    index = phase & 255
    if quadrant & 1:
        index = 255 - index
    value = SINE_TABLE[index]
    return -value if quadrant & 2 else value


def cosine(phase):
    return sine((phase + 256) & 1023)


def derotate(sample, phase):
    # sample is (i, q); phase is the 10-bit table phase
    i, q = sample
    c = cosine(phase)
    s = sine(phase)
    real = (i * c + q * s + 256) >> 9
    imag = (q * c - i * s + 256) >> 9
    return saturate(real, 10), saturate(imag, 10)


def parity(value, taps):
    result = 0
    for tap in taps:
        result ^= (value >> tap) & 1
    return result


def empty_tag():
    return {
        "segment_locked": 0,
        "symbol_index": 0,
        "field_sync_segment": 0,
        "store_freeze": 0,
        "relock": 0,
    }


NO_WEIGHT_EVENTS = {"accept": 0, "swap": 0, "path_a": 0, "path_b": 0}


def empty_outputs():
    outputs = {name: 0 for name in (
        "derot_a_i0", "derot_a_q0", "derot_a_i1", "derot_a_q1",
        "derot_b_i0", "derot_b_q0", "derot_b_i1", "derot_b_q1")}
    outputs.update(empty_tag())
    outputs["pairing_slip"] = 0
    outputs["faded_a"] = 0
    outputs["faded_b"] = 0
    outputs["acquisition_branch"] = 0
    outputs["frame_turned"] = 0
    return outputs


class FrontEnd:
    def __init__(self, config=None):
        settings = dict(DEFAULT_CONFIG)
        if config:
            settings.update({key: value for key, value in config.items() if key in DEFAULT_CONFIG})
        self.reference_lag = settings["reference_lag"] & 0xFF
        self.field_segments = settings["field_segments"] & 0x1FF
        self.segment_threshold = settings["segment_threshold"] & 0xFFFF
        self.field_threshold = settings["field_threshold"] & 0xFFFF
        self.lock_count = settings["lock_count"] & 0xF
        gains = settings["loop_gains"] & 0xFFFF
        self.pilot_shift = gains & 7
        self.proportional_shift = (gains >> 4) & 15
        self.integral_shift = (gains >> 8) & 15
        self.timing_shift = (gains >> 12) & 15

        # carrier, with the pilot averages of the acquisition branch and of the other branch
        self.phase = 0
        self.frequency = 0
        self.integrator = 0
        self.pilot_re = 0
        self.pilot_im = 0
        self.other_re = 0
        self.other_im = 0
        self.error_sum = 0
        self.level_sum = 0
        self.carrier_windows = 0
        self.carrier_locked = 0

        # Both branches' pilots averaged over 2^REFERENCE_SHIFT slots, the fades, and the direction h at which a
        # handover holds the new acquisition branch's pilot.
        self.reference = (0, 0)
        self.own_reference = (0, 0)
        self.referenced = 0
        self.direction = (0, 0)
        self.fade_count = 0
        self.faded = 0
        self.other_fade_count = 0
        self.other_faded = 0
        self.other_seen = 0

        # frame records of branches a and b in service and pending, the frame level, and the weight generator's
        # strobes and the correlators' path offsets of the slot before
        self.records = [(0, 0), (0, 0)]
        self.pending = [(0, 0), (0, 0)]
        self.record_angles = [0, 0]
        self.pending_angles = [0, 0]
        self.direction_angle = 0
        self.reference_slots = 0
        self.window = (0, 0)
        self.pending_valid = 0
        self.framed = 0
        self.frame_level = 0
        self.weight_events = dict(NO_WEIGHT_EVENTS)

        # Sync offset d of the acquisition branch's path from the tag timing, which the timing branch set at its
        # last relock. Each branch's path offset goes in service at the swap of an estimate, except that a branch
        # flagged at the accepted freeze keeps its own. last_flags are the flags presented in the slot before.
        self.offset = 0
        self.timing_branch = 0
        self.paths = [0, 0]
        self.freeze_flags = (0, 0)
        self.last_flags = (0, 0)

        # acquisition branch, 0 for a and 1 for b, and the pilot magnitudes that choose it
        self.branch = 0
        self.main_strength = 0
        self.other_strength = 0

        # pairing
        self.pairing_difference = 0
        self.pairing_sum = 0
        self.pairing_count = 0
        self.pairing_settled = 0

        self.field_sync = FieldSyncDetector(self.field_threshold)

        # lock
        self.locked = 0
        self.field_locked = 0
        self.field_counter = 0
        self.field_miss = 0
        self.field_seen = 0
        self.freeze_armed = 0
        self.relock_count = 0
        self.candidate_valid = 0
        self.candidate_index = 0
        self.candidate_segment = 0
        self.low_segments = 0
        self.segment_fresh = 0
        self.segment_sum = 0
        self.segment_average = 0

        # timing loop
        self.previous_on_time = 0
        self.previous_mid = 0
        self.timing_integrator = 0
        self.timing_average = 0
        self.duty = 2048

        self.outputs = empty_outputs()

    def reset_outputs(self):
        return dict(empty_outputs())

    def status(self):
        return {
            "segment_locked": self.locked,
            "field_locked": self.field_locked,
            "relock_count": self.relock_count,
            "nco_frequency": (self.integrator >> 12) & 0xFFFF,
            "pwm_duty": self.duty,
            "carrier_locked": self.carrier_locked,
            "acquisition_branch": self.branch,
        }

    def fades(self):
        # Fade flags of the acquisition branch and of the other branch, registered at the start of a slot. The
        # acquisition branch is faded only in the slot before its handover, which waits for a trusted Q. The other
        # branch's flag needs the lock and the carrier lock to be set, and is kept without either once it is set,
        # also when it was set as the acquisition branch's.
        # In referenced mode the handover also goes without the carrier lock while the other branch was present in
        # the slot before, since the loop can lose it on the faded pilot.
        faded = int(bool(self.locked) and (bool(self.carrier_locked) or (bool(self.referenced) and
                                                                          bool(self.other_seen))) and
                    self.fade_count >= FADE_COUNT and self.other_fade_count < FADE_COUNT and
                    self.reference_slots == REFERENCE_SETTLED)
        other_faded = int(self.other_fade_count >= FADE_COUNT and
                          (bool(self.other_faded) or (bool(self.locked) and (bool(self.carrier_locked) or
                                                                             bool(self.faded)))))
        return faded, other_faded

    def frame_error(self, pilot):
        # phase error and slicing level of the acquisition branch's pilot against h
        real_ref, imag_ref = self.direction
        imag = pilot[1] * real_ref - pilot[0] * imag_ref
        real = pilot[0] * real_ref + pilot[1] * imag_ref
        return (saturate(imag >> DIRECTION_SCALE, ERROR_BITS),
                saturate(real >> (DIRECTION_SCALE + 1), ERROR_BITS))

    def project(self, real, imag):
        # Re(c conj h), the part of a sample along h
        real_ref, imag_ref = self.direction
        product = real * real_ref + imag * imag_ref + (1 << (DIRECTION_SCALE - 1))
        return saturate(product >> DIRECTION_SCALE, VIEW_BITS)

    def slots(self, branch_a, branch_b, force_relock=()):
        # branch_a, branch_b: samples from the first accepted one, each (i, q) or complex; force_relock: slot numbers
        samples_a = [as_pair(value) for value in branch_a]
        samples_b = [as_pair(value) for value in branch_b]
        count = min(len(samples_a), len(samples_b))
        forced = set(force_relock)
        position = 0
        slot = 0
        while True:
            if self.outputs["pairing_slip"]:
                position += 1
            if position + 2 > count:
                return
            raw_a = samples_a[position:position + 2]
            raw_b = samples_b[position:position + 2]
            position += 2
            self.outputs = self.step(raw_a, raw_b, slot in forced)
            slot += 1
            yield dict(self.outputs)

    def step(self, raw_a, raw_b, force_relock=False):
        presented = self.outputs
        following = empty_outputs()

        # derotation of this slot's raw pair
        phase_0 = (self.phase >> 22) & 1023
        phase_1 = ((self.phase + self.frequency) >> 22) & 1023
        for branch, raw in (("a", raw_a), ("b", raw_b)):
            for index, phase in ((0, phase_0), (1, phase_1)):
                real, imag = derotate(raw[index], phase)
                following["derot_{}_i{}".format(branch, index)] = real
                following["derot_{}_q{}".format(branch, index)] = imag

        # the loops and detectors take the acquisition branch, the pilot average also the other branch
        chosen, other = ("b", "a") if self.branch else ("a", "b")
        c_i0, c_q0, c_i1, c_q1 = (presented["derot_{}_{}".format(chosen, name)] for name in ("i0", "q0", "i1", "q1"))
        o_i0, o_q0, o_i1, o_q1 = (presented["derot_{}_{}".format(other, name)] for name in ("i0", "q0", "i1", "q1"))

        # After a handover the loops and detectors see the acquisition branch along h, where its pilot is held.
        if self.referenced:
            view_i0, view_i1 = self.project(c_i0, c_q0), self.project(c_i1, c_q1)
        else:
            view_i0, view_i1 = c_i0, c_i1

        # carrier loop, on the pilot directly or against h
        pilot_shift = self.pilot_shift
        pilot = (self.pilot_re >> pilot_shift, self.pilot_im >> pilot_shift)
        other = (self.other_re >> pilot_shift, self.other_im >> pilot_shift)
        if self.referenced:
            error, pilot_level = self.frame_error(pilot)
        else:
            error, pilot_level = pilot[1], self.pilot_re >> (pilot_shift + 1)
        faded, other_faded = self.fades()
        returned = int(bool(self.other_faded) and not other_faded)
        settled = self.reference_slots == REFERENCE_SETTLED
        self.faded = faded
        self.other_faded = other_faded

        # The records of an accepted freeze go in service at the swap of its estimate. A swap in referenced mode
        # with neither branch faded and Q trusted hands the acquisition back to the other branch when its reference is
        # more than twice as strong, with h from the record that has just gone in service.
        events = self.weight_events
        reference_level = sum(ones_magnitude(value >> REFERENCE_SHIFT) for value in self.reference)
        own_level = sum(ones_magnitude(value >> REFERENCE_SHIFT) for value in self.own_reference)
        if events["swap"]:
            self.take_paths((events["path_a"], events["path_b"]))
        if events["accept"]:
            self.freeze_flags = self.last_flags
        if events["swap"] and self.pending_valid:
            self.records = list(self.pending)
            self.record_angles = list(self.pending_angles)
            self.framed = 1
            self.pending_valid = 0
        turns = 0
        hand_back = int(bool(events["swap"]) and bool(self.referenced) and bool(self.framed) and settled and
                        not faded and not other_faded and reference_level > (own_level << HAND_BACK_SHIFT))
        accept = events["accept"]
        if accept:
            self.pending[self.branch] = self.direction if self.referenced else (RECORD_UNIT, 0)
            self.pending_angles[self.branch] = self.direction_angle if self.referenced else 0
            if not self.referenced:
                self.frame_level = own_level
        if faded or hand_back:
            # h for the handover at the end of this slot: the new branch's record, or without one the direction of
            # its reference, which holds in a faded slot
            # With a record the NCO also turns by the quarter turns nearest to the angle from the record to the
            # reference, so that the loop pulls the rest from within 45 degrees.
            reference_angle = vectoring(self.reference)[3]
            if self.framed:
                self.direction = self.records[self.branch ^ 1]
                self.direction_angle = self.record_angles[self.branch ^ 1]
                if settled:
                    turns = (((reference_angle - self.direction_angle) & ANGLE_MASK) + QUARTER_TURN // 2) >> 8 & 3
            else:
                self.direction = direction(self.reference)
                self.direction_angle = reference_angle

        # the references follow the pilots while neither branch is faded
        present = (magnitude(*pilot) << FADE_SHIFT) >= reference_level
        other_present = (magnitude(*other) << FADE_SHIFT) >= reference_level
        low = self.locked and not present and other_present
        other_low = self.locked and not other_present and present
        absent = self.locked and not present and not other_present
        back = (magnitude(*other) << BACK_SHIFT) >= reference_level
        # The window counts the slots in which the other branch's pilot was present in the slot before, also while
        # its flag is still set, and restarts while that flag's count is at its limit.
        counted = not faded and (not other_faded or bool(self.other_seen))
        window_restart = faded or (other_faded and self.other_fade_count == OTHER_FADE_LIMIT)
        self.other_seen = int(other_present)
        guarded = self.fade_count >= FADE_GUARD
        # A returned other branch's reference starts from its pilot average, unless the window has loaded it already,
        # so that Q holds that antenna alone.
        if returned and not settled:
            self.reference = tuple(wrap(part << REFERENCE_SHIFT, REFERENCE_BITS) for part in other)
        elif not faded and not other_faded:
            self.reference = tuple(value + part - (value >> REFERENCE_SHIFT)
                                   for value, part in zip(self.reference, other))
        if not faded and not other_faded:
            self.own_reference = tuple(value + part - (value >> REFERENCE_SHIFT)
                                       for value, part in zip(self.own_reference, pilot))
        if counted:
            if self.reference_slots < REFERENCE_WINDOW:
                pair = (o_i0 + o_i1, o_q0 + o_q1)
                if self.reference_slots == 0:
                    self.window = pair
                else:
                    self.window = tuple(value + part for value, part in zip(self.window, pair))
                self.reference_slots += 1
            if self.reference_slots == REFERENCE_WINDOW and not settled:
                self.reference = tuple(wrap(value << WINDOW_SHIFT, REFERENCE_BITS) for value in self.window)
        elif window_restart:
            self.reference_slots = 0

        if accept:
            self.take_other_record(other_faded or not settled)

        # pilot magnitudes of both branches summed over the pairing window
        restart = self.pairing_count == 0
        self.main_strength = (0 if restart else self.main_strength) + magnitude(*pilot)
        self.other_strength = (0 if restart else self.other_strength) + magnitude(*other)

        self.pilot_re = self.pilot_re + c_i0 + c_i1 - (self.pilot_re >> pilot_shift)
        self.pilot_im = self.pilot_im + c_q0 + c_q1 - (self.pilot_im >> pilot_shift)
        self.other_re = self.other_re + o_i0 + o_i1 - (self.other_re >> pilot_shift)
        self.other_im = self.other_im + o_q0 + o_q1 - (self.other_im >> pilot_shift)
        self.phase = (self.phase + 2 * self.frequency) & 0xFFFFFFFF
        self.integrator = saturate(self.integrator + (error << self.integral_shift), INTEGRATOR_BITS)
        self.frequency = saturate(self.integrator + (error << self.proportional_shift), FREQUENCY_BITS)

        # carrier lock from the mean phase error over a window against the mean pilot level
        first = (self.pairing_count % CARRIER_WINDOW) == 0
        self.error_sum = (0 if first else self.error_sum) + error
        self.level_sum = (0 if first else self.level_sum) + pilot_level
        if self.pairing_count % CARRIER_WINDOW == CARRIER_WINDOW - 1:
            positive = self.level_sum > 0
            close = positive and abs(self.error_sum) <= (self.level_sum >> CARRIER_LOCK_SHIFT)
            near = positive and abs(self.error_sum) <= (self.level_sum >> CARRIER_HOLD_SHIFT)
            if self.carrier_locked:
                if not near:
                    self.carrier_locked = 0
                    self.carrier_windows = 0
            else:
                self.carrier_windows = self.carrier_windows + 1 if close else 0
                if self.carrier_windows == CARRIER_LOCK_WINDOWS:
                    self.carrier_locked = 1
                    self.carrier_windows = 0

        # pairing decision, and the choice of branch while unlocked
        slip = 0
        switch = 0
        self.pairing_difference += abs(view_i1) - abs(view_i0)
        self.pairing_sum += abs(view_i0) + abs(view_i1)
        if self.pairing_count == PAIRING_WINDOW - 1:
            if not self.locked:
                switch = int(self.other_strength > 2 * self.main_strength)
                slip = int(self.pairing_difference > (self.pairing_sum >> 6)) & (1 - switch)
                self.pairing_settled = int(not slip and not switch)
            self.pairing_difference = 0
            self.pairing_sum = 0
            self.pairing_count = 0
        else:
            self.pairing_count += 1

        # field sync detector on the on-time real part of the acquisition branch
        declared = self.field_sync.step(view_i0, pilot_level)

        # segment sync at symbols 0 to 3 of the locked timing, on the real part of the acquisition branch
        # After a handover the sync lies offset symbols from the tag's index 0.
        locked = self.locked
        index = presented["symbol_index"]
        position = (index - self.offset) % SEGMENT_SYMBOLS
        if presented["segment_locked"] and position < 4:
            sign = 1 if position in (0, 3) else -1
            start = 0 if position == 0 else self.segment_sum
            self.segment_sum = start + sign * view_i0
            if position == 3:
                if self.segment_fresh:
                    self.segment_average = self.segment_sum << SEGMENT_AVERAGE_SHIFT
                else:
                    average = self.segment_average
                    self.segment_average = average + self.segment_sum - (average >> SEGMENT_AVERAGE_SHIFT)
                self.segment_fresh = 0
                metric = abs(self.segment_average) >> 1
                if metric < self.segment_threshold:
                    self.low_segments = min(self.low_segments + 1, 15)
                    if self.low_segments >= self.lock_count:
                        locked = 0
                else:
                    self.low_segments = 0

        # timing loop on the acquisition branch
        if presented["segment_locked"]:
            difference = view_i0 - self.previous_on_time
            step = self.previous_mid if difference > 0 else -self.previous_mid if difference < 0 else 0
            self.timing_integrator = saturate(self.timing_integrator + step, TIMING_BITS)
            self.timing_average = self.timing_average + step - (self.timing_average >> 6)
            control = (self.timing_integrator + (self.timing_average << 4)) >> self.timing_shift
            self.duty = max(0, min(4095, 2048 + control))
        self.previous_on_time = view_i0
        self.previous_mid = view_i1

        # lock and tag of the next pair
        relock = 0
        if slip or force_relock:
            locked = 0
        if slip or force_relock or switch:
            self.field_sync.restart()
        if not locked:
            self.field_locked = 0

        # A declaration off the current timing replaces a held lock only when the field syncs have stopped, when
        # the predicted one was missed in its segment, or when one field earlier a declaration came at the same
        # position.
        predicted = presented["field_sync_segment"]
        pn_end = PN_END_SYMBOL + self.offset
        consistent = (locked and presented["segment_locked"] and index == pn_end and
                      (predicted or not self.field_locked))
        overdue = predicted and not self.field_seen and index > pn_end
        confirmed = (self.candidate_valid and self.candidate_index == index and
                     self.candidate_segment == self.field_counter)
        replace = not locked or not self.field_locked or overdue or confirmed
        valid = (declared and self.pairing_settled and self.carrier_locked and not guarded and not slip and
                 not force_relock)
        accepted = valid and (consistent or replace)
        if valid and not accepted:
            self.candidate_valid = 1
            self.candidate_index = index
            self.candidate_segment = self.field_counter
        if accepted:
            self.candidate_valid = 0
            if not consistent:
                relock = 1
                self.offset = 0
                self.timing_branch = self.branch
                self.relock_count = min(self.relock_count + 1, 255)
                self.segment_fresh = 1
                self.low_segments = 0
            locked = 1
            self.field_locked = 1
            self.field_counter = 0
            self.field_miss = 0
            self.field_seen = 1
            self.freeze_armed = 1
        self.locked = locked

        if locked:
            next_index = PN_END_SYMBOL + 1 if relock else (index + 1) % SEGMENT_SYMBOLS
            field_sync_segment = presented["field_sync_segment"]
            if next_index == 0:
                if presented["field_sync_segment"] and not self.field_seen:
                    self.field_miss = min(self.field_miss + 1, 15)
                    if self.field_miss >= self.lock_count:
                        self.field_locked = 0
                self.field_seen = 0
                self.freeze_armed = 0
                if self.field_counter == (self.field_segments - 1) & 0x1FF:
                    self.field_counter = 0
                    field_sync_segment = self.field_locked
                else:
                    self.field_counter = (self.field_counter + 1) & 0x1FF
                    field_sync_segment = 0
            if relock:
                field_sync_segment = 0
            freeze = 0
            if self.freeze_armed and next_index == FREEZE_SYMBOL - (self.reference_lag >> 1):
                freeze = 1
                self.freeze_armed = 0
            following["segment_locked"] = 1
            following["symbol_index"] = next_index
            following["field_sync_segment"] = field_sync_segment
            following["store_freeze"] = freeze
            following["relock"] = relock
        following["pairing_slip"] = slip

        # The other branch's count holds while neither pilot is present, and while it is faded until its pilot is back
        # at half of r, so that a slow return does not clear the flag early.
        self.fade_count = min(self.fade_count + 1, FADE_LIMIT) if low else max(self.fade_count - 1, 0)
        if other_low:
            self.other_fade_count = min(self.other_fade_count + 1, OTHER_FADE_LIMIT)
        elif not absent and (back or not self.other_faded):
            self.other_fade_count = max(self.other_fade_count - 1, 0)

        # A new acquisition branch takes over the pilot averages. While unlocked it locks the carrier again. A
        # handover keeps the carrier lock and the frame, and the faded branch stays faded until its pilot returns.
        # When the lock drops, the frame of h is given up and the loop turns the pilot to the real axis, so the
        # carrier lock restarts.
        # A handover also puts the monitor's sync position on the new branch's path, the difference of its path
        # offset from the timing branch's, or on the tag timing when it hands back to the timing branch, and restarts
        # the monitor. After a fade both references start from the other branch's, so that the faded branch is
        # tested against the level that declared its fade.
        handover = faded or hand_back
        leaving = (bool(self.referenced) or bool(handover)) and not self.locked
        self.referenced = int(bool(self.locked) and (bool(self.referenced) or bool(handover)))
        if switch or handover:
            self.branch ^= 1
            self.pilot_re, self.other_re = self.other_re, self.pilot_re
            self.pilot_im, self.other_im = self.other_im, self.pilot_im
        if switch:
            # the other branch's flag is kept while unlocked, and a change of branch leaves it with the other antenna
            self.other_fade_count = 0
            self.reference_slots = 0
        if switch or leaving:
            self.carrier_locked = 0
            self.carrier_windows = 0
        if handover and self.locked:
            self.offset = self.handover_offset()
            self.segment_fresh = 1
            self.low_segments = 0
        if faded:
            self.own_reference = self.reference
            self.fade_count = self.other_fade_count
            self.other_fade_count = OTHER_FADE_LIMIT
        elif hand_back:
            self.reference, self.own_reference = self.own_reference, self.reference
            self.fade_count, self.other_fade_count = self.other_fade_count, min(self.fade_count, OTHER_FADE_LIMIT)
        if turns:
            self.turn_frame(turns)
        if not self.locked:
            self.offset = 0
            self.framed = 0
            self.pending_valid = 0

        # the fade flags of the next slot go with its pair to the combiner
        faded, other_faded = self.fades()
        following["faded_b" if self.branch else "faded_a"] = faded
        following["faded_a" if self.branch else "faded_b"] = other_faded
        following["acquisition_branch"] = self.branch
        following["frame_turned"] = int(turns != 0)
        self.last_flags = (presented["faded_a"], presented["faded_b"])
        return following

    def take_paths(self, reported):
        # a branch flagged at the accepted freeze keeps its path offset, since its estimate holds only noise
        self.paths = [kept if flagged else new for kept, new, flagged in zip(self.paths, reported, self.freeze_flags)]

    def handover_offset(self):
        # the new acquisition branch's path against the timing branch's, 0 when it is the timing branch
        if self.branch == self.timing_branch:
            return 0
        return self.paths[self.branch] - self.paths[self.timing_branch]

    def take_other_record(self, kept):
        # The other branch's record is taken from Q only while that branch is present and Q has settled on it, and
        # otherwise stays the one in service. Without records in service the swap then puts none in service.
        other = self.branch ^ 1
        if kept:
            self.pending[other] = self.records[other]
            self.pending_angles[other] = self.record_angles[other]
            self.pending_valid = self.framed
        else:
            self.pending[other] = record(self.reference, self.frame_level)
            self.pending_angles[other] = vectoring(self.reference)[3]
            self.pending_valid = 1

    def turn_frame(self, turns):
        # The NCO and every average and reference turn by -j raised to turns. The records of an estimate taken
        # before the turn are void, and the weight generator drops that estimate.
        self.pending_valid = 0
        self.phase = (self.phase + (turns << 30)) & 0xFFFFFFFF
        self.pilot_re, self.pilot_im = quarter_turn((self.pilot_re, self.pilot_im), turns, AVERAGE_BITS)
        self.other_re, self.other_im = quarter_turn((self.other_re, self.other_im), turns, AVERAGE_BITS)
        self.reference = quarter_turn(self.reference, turns, REFERENCE_BITS)
        self.own_reference = quarter_turn(self.own_reference, turns, REFERENCE_BITS)


class FieldSyncDetector:
    def __init__(self, threshold):
        self.threshold = threshold
        self.history = 0
        self.tracking = 0
        self.local = 0
        self.mismatch = 0
        self.score = 0

    def restart(self):
        self.tracking = 0
        self.score = 0

    def step(self, on_time, pilot_level):
        # one chip a slot, sliced against the pilot level; 1 when it is the last chip of a PN511
        chip = int(on_time - pilot_level >= 0)
        self.history = ((self.history << 1) | chip) & 0x3FF
        if not self.tracking:
            # A check spans seven chips and fails almost as often inside a PN511 with a tenth of its chips wrong as
            # on data, so any passing one loads the tracker, and the score counts the tracked chips instead.
            if parity(self.history, PN_CHECK_TAPS) == 0:
                self.tracking = 1
                self.local = self.history & 0x1FF
                self.mismatch = 0
            return 0

        predicted = parity(self.local, PN_PREDICT_TAPS)
        self.local = ((self.local << 1) | predicted) & 0x1FF
        if predicted != chip:
            self.mismatch = min(self.mismatch + PN_MISMATCH_STEP, 63)
            self.score = max(self.score - PN_DIFFER_STEP, 0)
        else:
            self.mismatch = max(self.mismatch - PN_MATCH_STEP, 0)
            self.score = min(self.score + PN_AGREE_STEP, PN_SCORE_LIMIT)
        if self.mismatch >= PN_MISMATCH_LIMIT:
            self.restart()
            return 0
        if self.local == PN_END_PATTERN:
            declared = int(self.score >= self.threshold)
            self.restart()
            return declared
        return 0


def magnitude(real, imag):
    return abs(real) + abs(imag)


def ones_magnitude(value):
    # the magnitude as the hardware takes it, one less for a negative value
    return value if value >= 0 else ~value


def direction(reference):
    return vectoring(reference)[1]


def record(reference, level):
    # m = 128 (Q / |Q|) (L / |Q|) from the vectoring's direction and x, G = floor(2^(16 - cut) N / x) with
    # N = (1686 L) >> 10 and G at most 2,047
    x, unit, cut, _ = vectoring(reference)
    numerator = ((level * VECTOR_GAIN) >> VECTOR_GAIN_SHIFT) << (GAIN_SHIFT - cut)
    gain = GAIN_LIMIT if x <= 0 else max(GAIN_UNIT, min(GAIN_LIMIT, numerator // x))
    half = 1 << (GAIN_FRACTION - 1)
    return tuple(saturate((part * gain + half) >> GAIN_FRACTION, RECORD_BITS) for part in unit)


def vectoring(reference):
    # vectoring on the reference, a negative real part folded over by inverting both parts, while the constant
    # turns the opposite way and the angle sums the steps; returns x, h, the cut and the angle
    x, y = reference
    start = DIRECTION_START
    angle = 0
    if x < 0:
        x, y, start, angle = ~x, ~y, -start, HALF_TURN
    cut = max(max(ones_magnitude(value) for value in reference).bit_length() - DIRECTION_INPUT_BITS, 0)
    x, y = x >> cut, y >> cut
    real, imag = start, 0
    for shift in range(DIRECTION_ITERATIONS):
        if y < 0:
            x, y = x - (y >> shift), y + (x >> shift)
            real, imag = real + (imag >> shift), imag - (real >> shift)
            angle -= ARCTANGENTS[shift]
        else:
            x, y = x + (y >> shift), y - (x >> shift)
            real, imag = real - (imag >> shift), imag + (real >> shift)
            angle += ARCTANGENTS[shift]
    half = 1 << (DIRECTION_FRACTION - 1)
    return (x, (saturate((real + half) >> DIRECTION_FRACTION, DIRECTION_BITS),
                saturate((imag + half) >> DIRECTION_FRACTION, DIRECTION_BITS)), cut, angle & ANGLE_MASK)


def quarter_turn(pair, turns, bits):
    # the pair times -j raised to turns, each part wrapped to its register
    real, imag = pair
    for _ in range(turns):
        real, imag = imag, wrap(-real, bits)
    return real, imag


def wrap(value, bits):
    return ((value + (1 << (bits - 1))) & ((1 << bits) - 1)) - (1 << (bits - 1))


def as_pair(value):
    if isinstance(value, complex):
        return int(value.real), int(value.imag)
    return int(value[0]), int(value[1])
