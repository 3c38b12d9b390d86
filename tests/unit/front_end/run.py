#!/usr/bin/env python3
import argparse
import cmath
import concurrent.futures
import dataclasses
import math
import multiprocessing
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np

import stimulus
import front_end
from front_end import FrontEnd
from stimulus import Antenna, Path, Stimulus, SEGMENT_SYMBOLS

RTL_FILES = [
    "gray_fifo.sv",
    "adc_capture.sv",
    "slot_sequencer.sv",
    "sine_table.sv",
    "carrier_nco.sv",
    "derotator.sv",
    "pilot_loop.sv",
    "pairing_detector.sv",
    "field_sync_detector.sv",
    "segment_sync_monitor.sv",
    "lock_control.sv",
    "timing_loop.sv",
    "pwm_generator.sv",
    "acquisition.sv",
    "synchronizer.sv",
    "reset_synchronizer.sv",
]

# the capture opens at line 513, stream symbol 256.5
PORT_OPEN_LINE = 513
LEVEL = 20.0

TAG_FIELDS = ("segment_locked", "symbol_index", "field_sync_segment", "store_freeze", "relock")
SAMPLE_FIELDS = ("derot_a_i0", "derot_a_q0", "derot_a_i1", "derot_a_q1",
                 "derot_b_i0", "derot_b_q0", "derot_b_i1", "derot_b_q1")
STATUS_FIELDS = ("segment_locked", "field_locked", "relock_count", "nco_frequency", "pwm_duty", "carrier_locked",
                 "acquisition_branch")


def polar(magnitude, degrees):
    return cmath.rect(magnitude, math.radians(degrees))


class Check:
    def __init__(self, name, stimulus_plan, config, force_slot=None, adc_period=None, edits=(), expect=None,
                 paths=((0, 0),), flagged_path=None, cancels=True):
        self.name = name
        # The correlators' path offsets in symbols at each accepted freeze, the last pair repeated, the offset that a
        # branch flagged at the freeze reports instead (its estimate holds noise), and whether a turn of the NCO
        # cancels a run.
        self.paths = paths
        self.flagged_path = flagged_path
        self.cancels = cancels
        self.stimulus = stimulus_plan
        self.config = config
        self.force_slot = force_slot
        self.adc_period = adc_period
        # functions that change the generated samples in place, and a judgement of the model's lock events
        self.edits = edits
        self.expect = expect


# the span of the correlators' stores in slots
STORE_SLOTS = 640

# the weight generator's slot of the final swap after T, the wait after a handover in that slot, and the slots after a
# turn of the NCO before a freeze is taken
RELEASE_SLOT = 31
RELEASE_WAITS = True
TURN_QUIET_SLOTS = 640


class WeightEvents:
    # The weight generator's accepted freezes and estimate swaps as its rules place them on the front end's tags: a
    # freeze is accepted while no re-estimation runs, 1,455 slots after the last one, with one fade flag set or none
    # for 640 slots and 640 slots after the last frame_turned. Its estimate swaps in slot T + 31 after the second
    # segment boundary T, or in T + 32 after a handover in T + 31, unless frame_turned cancels it first. The
    # correlators report the path offsets of the last accepted freeze. Without cancels the turn has none of these
    # effects.
    def __init__(self, paths, flagged_path=None, cancels=True):
        self.paths = paths
        self.flagged_path = flagged_path
        self.cancels = cancels
        self.freezes = 0
        self.reported = (0, 0)
        self.busy = False
        self.refill = 640
        self.quiet = 640
        self.turn_quiet = 640
        self.boundaries = 0
        self.switch = None
        self.deferred = False
        self.slot = 0
        self.accepts = []
        self.swaps = []
        self.cancelled = []

    def step(self, presented):
        accept = 0
        swap = 0
        faded = presented["faded_a"] or presented["faded_b"]
        both = presented["faded_a"] and presented["faded_b"]
        turned = presented["frame_turned"] and self.cancels
        boundary = presented["segment_locked"] and presented["symbol_index"] == 0
        handing = presented["faded_b"] if presented["acquisition_branch"] else presented["faded_a"]
        if (presented["store_freeze"] and not self.busy and self.refill >= 1455 and not both and not turned and
                self.turn_quiet >= TURN_QUIET_SLOTS and (faded or self.quiet >= 640)):
            accept = 1
        if turned and self.busy:
            self.cancelled.append((self.slot, None if self.switch is None else self.switch + 1))
            self.busy = False
            self.switch = None
        elif self.switch is not None:
            self.switch += 1
            if self.switch == RELEASE_SLOT:
                self.deferred = handing and RELEASE_WAITS
                swap = int(not self.deferred)
            if self.switch == 32:
                swap = max(swap, int(self.deferred))
                self.switch = None
                self.busy = False
        elif self.busy and boundary:
            self.boundaries += 1
            if self.boundaries == 2:
                self.switch = 0
        if accept:
            self.busy = True
            self.boundaries = 0
            self.refill = 0
            found = self.paths[min(self.freezes, len(self.paths) - 1)]
            flags = (presented["faded_a"], presented["faded_b"])
            self.reported = tuple(self.flagged_path if flag and self.flagged_path is not None else path
                                  for path, flag in zip(found, flags))
            self.freezes += 1
        else:
            self.refill = min(self.refill + 1, 1455)
        self.quiet = 0 if faded else min(self.quiet + 1, 640)
        self.turn_quiet = 0 if turned else min(self.turn_quiet + 1, TURN_QUIET_SLOTS)
        if accept:
            self.accepts.append(self.slot)
        if swap:
            self.swaps.append(self.slot)
        self.slot += 1
        return {"accept": accept, "swap": swap, "path_a": self.reported[0], "path_b": self.reported[1]}


def event_line(events):
    word = (events["accept"] << 13) | (events["swap"] << 12) | ((events["path_a"] & 63) << 6) | (events["path_b"] & 63)
    return "{:04x}".format(word)


def plant_field_sync_end(plan, segment, offset):
    # The last 136 chips of a PN511 in another stream, whose first field sync lies in the given segment of this one
    # and offset symbols later, over the same symbols of this one. The detector declares at symbol offset + 514.
    def edit(samples):
        moved = plan.first_field_sync + segment * SEGMENT_SYMBOLS + offset
        shifted = dataclasses.replace(plan, first_field_sync=moved)
        other = stimulus.generate(shifted)["samples"]
        start = 2 * (plan.first_field_sync + segment * SEGMENT_SYMBOLS + offset + 380)
        end = 2 * (plan.first_field_sync + segment * SEGMENT_SYMBOLS + offset + 516)
        samples[start:end] = other[start:end]
    return edit


def miss_field_sync(plan, segment):
    # eight chips near the end of the PN511 of branch a inverted, which makes the detector give up
    def edit(samples):
        start = 2 * (plan.first_field_sync + segment * SEGMENT_SYMBOLS + 4 + 495) + 1
        samples[start:start + 16, 0:2] = -samples[start:start + 16, 0:2]
    return edit


def noise_only(columns, sigma, seed):
    def edit(samples):
        rng = np.random.default_rng(seed)
        noise = np.round(rng.standard_normal((len(samples), 2)) * sigma).astype(samples.dtype)
        samples[:, columns] = noise
    return edit


def carrier_step(plan, segment, hertz):
    # both antennas' carrier stepped by hertz from the start of the given segment, rounded and clipped to 10 bits
    def edit(samples):
        start = 2 * (plan.first_field_sync + segment * SEGMENT_SYMBOLS)
        turns = np.exp(2j * np.pi * hertz / 21.52e6 * np.arange(len(samples) - start))
        for column in (0, 2):
            value = (samples[start:, column] + 1j * samples[start:, column + 1]) * turns
            samples[start:, column] = np.clip(np.floor(value.real + 0.5), -512, 511)
            samples[start:, column + 1] = np.clip(np.floor(value.imag + 0.5), -512, 511)
    return edit


def turn_branch(plan, segment, symbol, degrees):
    # branch a's samples turned by the given angle from a symbol of a segment on, rounded and clipped to 10 bits
    def edit(samples):
        start = 2 * (plan.first_field_sync + segment * SEGMENT_SYMBOLS + symbol)
        value = (samples[start:, 0] + 1j * samples[start:, 1]) * cmath.exp(1j * math.radians(degrees))
        samples[start:, 0] = np.clip(np.floor(value.real + 0.5), -512, 511)
        samples[start:, 1] = np.clip(np.floor(value.imag + 0.5), -512, 511)
    return edit


def slot_of(plan, segment, symbol):
    # first slot whose pair lies at or after a symbol of a segment counted from the first field sync
    return plan.first_field_sync + segment * SEGMENT_SYMBOLS + symbol - PORT_OPEN_LINE // 2 - 1


def segment_number(plan, slot):
    # segment of the stream, counted from the first field sync, in which a slot's pair lies
    return (slot + PORT_OPEN_LINE // 2 + 1 - plan.first_field_sync) // SEGMENT_SYMBOLS


def relock_segments(expected_segments, quiet=()):
    # relocks exactly in the given segments, and neither a relock nor a freeze in the quiet ones
    def judge(plan, events, status):
        errors = []
        found = [segment_number(plan, slot) for kind, slot in events if kind == "relock"]
        if found != expected_segments:
            errors.append("relocks in segments {}, expected {}".format(found, expected_segments))
        frozen = [segment_number(plan, slot) for kind, slot in events if kind == "freeze"]
        if any(segment in quiet for segment in frozen):
            errors.append("freezes in segments {}, none expected in {}".format(frozen, list(quiet)))
        return errors
    return judge


def first_relock_segment(expected_segment):
    def judge(plan, events, status):
        found = [segment_number(plan, slot) for kind, slot in events if kind == "relock"]
        if not found or found[0] != expected_segment:
            return ["first relock in segment {}, expected {}".format(found[:1], expected_segment)]
        return []
    return judge


def one_branch(branch, drops, changes):
    def judge(plan, events, status):
        errors = []
        kinds = [kind for kind, slot in events]
        if "relock" not in kinds or not status["segment_locked"]:
            errors.append("no segment lock at the end")
        if kinds.count("drop") != drops:
            errors.append("{} losses of lock, expected {}".format(kinds.count("drop"), drops))
        if kinds.count("branch") != changes:
            errors.append("{} changes of branch, expected {}".format(kinds.count("branch"), changes))
        if status.get("acquisition_branch") != branch:
            errors.append("acquisition branch {}, expected {}".format(status.get("acquisition_branch"), branch))
        return errors
    return judge


def held_through_fade(fades, quiet):
    # the lock held with one relock, the fade taken and released the given number of times, and no freeze in the
    # quiet segments
    def judge(plan, events, status):
        errors = relock_segments([0], quiet=quiet)(plan, events, status)
        kinds = [kind for kind, slot in events]
        for kind in ("drop", "branch"):
            if kind in kinds:
                errors.append("{} in slots {}".format(kind, [slot for name, slot in events if name == kind]))
        for kind in ("fade", "clear"):
            if kinds.count(kind) != fades:
                errors.append("{} {} events, expected {}".format(kinds.count(kind), kind, fades))
        return errors
    return judge


def handed_over(handovers, freezes=(), returns=(), keep_carrier=True):
    # The lock held with one relock and the given number of handovers. At each handover the faded antenna's flag was
    # set in the slot before and stays set until that antenna returns (a segment and symbol in returns, one per
    # handover), and the other antenna is not flagged meanwhile. Field syncs were accepted in the given segments,
    # and with keep_carrier the carrier lock never dropped.
    def judge(plan, events, status):
        errors = relock_segments([0])(plan, events, status)
        kinds = [kind for kind, slot in events]
        if "drop" in kinds:
            errors.append("drop in slots {}".format([slot for kind, slot in events if kind == "drop"]))
        if keep_carrier and "unlock" in kinds:
            errors.append("carrier unlocked in slots {}".format([slot for kind, slot in events if kind == "unlock"]))
        changes = [slot for kind, slot in events if kind == "branch"]
        if len(changes) != handovers:
            errors.append("{} handovers, expected {}".format(len(changes), handovers))
        for number, change in enumerate(changes):
            rises = [(kind[0], slot) for kind, slot in events if kind in ("a+", "b+") and slot == change - 1]
            if len(rises) != 1:
                errors.append("handover in slot {} without one flag rising in the slot before".format(change))
                continue
            antenna = rises[0][0]
            ends = [slot for kind, slot in events if kind in ("a-", "b-") and slot >= change - 1]
            clears = [slot for kind, slot in events if kind == antenna + "-" and slot >= change - 1]
            if not clears or ends[0] != clears[0]:
                errors.append("flag of {} not continuous after the handover in slot {}".format(antenna, change))
            elif number < len(returns) and clears[0] < slot_of(plan, *returns[number]):
                errors.append("flag of {} cleared in slot {}, before its return".format(antenna, clears[0]))
            others = [slot for kind, slot in events if kind == ("b+" if antenna == "a" else "a+") and
                      change <= slot < (clears[0] if clears else change)]
            if others:
                errors.append("both antennas flagged in slots {}".format(others))
        frozen = [segment_number(plan, slot) for kind, slot in events if kind == "freeze"]
        missing = [segment for segment in freezes if segment not in frozen]
        if missing:
            errors.append("no field sync accepted in segments {}".format(missing))
        return errors
    return judge


def dropped_after(segment, within):
    # A lock lost within the given number of segments from a segment on, with the carrier lock restarted in the same
    # slot since the loop leaves h, and regained by the end.
    def judge(plan, events, status):
        drops = [slot for kind, slot in events if kind == "drop" and segment_number(plan, slot) >= segment]
        if not drops or segment_number(plan, drops[0]) >= segment + within:
            return ["lock lost in slots {}, expected once before segment {}".format(drops, segment + within)]
        if ("unlock", drops[0]) not in events:
            return ["carrier lock kept at the loss of lock in slot {}".format(drops[0])]
        if not status["segment_locked"]:
            return ["no segment lock at the end"]
        return []
    return judge


def lost_and_found(plan, events, status):
    # both antennas lost: the lock drops, and returns with them
    kinds = [kind for kind, slot in events]
    errors = []
    if kinds.count("drop") != 1 or kinds.count("relock") != 2:
        errors.append("{} drops and {} relocks, expected 1 and 2".format(kinds.count("drop"), kinds.count("relock")))
    if not status["segment_locked"]:
        errors.append("no segment lock at the end")
    return errors


def returned_frame(plan, events, status):
    # two handovers, the second into the returning antenna's frame record, which holds it at the real axis of the
    # freeze before its fade, and the lock held through both
    errors = relock_segments([0])(plan, events, status)
    if "drop" in [kind for kind, slot in events]:
        errors.append("lock lost")
    changes = [slot for kind, slot in events if kind == "branch"]
    if len(changes) != 2:
        errors.append("{} handovers, expected 2".format(len(changes)))
    elif status["h_at"].get(changes[1]) != ((128, 0), (128, 0)):
        errors.append("h, record of A at the second handover {}, expected (128, 0)".format(
            status["h_at"].get(changes[1])))
    return errors


def handed_back(segment):
    # a handover to the weak antenna, the lock held, and the acquisition handed back at a swap in the given segment
    def judge(plan, events, status):
        errors = relock_segments([0])(plan, events, status)
        changes = [slot for kind, slot in events if kind == "branch"]
        if "drop" in [kind for kind, slot in events]:
            errors.append("lock lost")
        if len(changes) != 2 or segment_number(plan, changes[1]) != segment:
            errors.append("changes of branch in segments {}, expected two, the second in segment {}".format(
                [segment_number(plan, slot) for slot in changes], segment))
        if status["acquisition_branch"] != 0:
            errors.append("acquisition branch {} at the end".format(status["acquisition_branch"]))
        return errors
    return judge


def held_handover(plan, events, status):
    # one handover and the lock held through it with the acquisition's first relock only
    errors = relock_segments([0])(plan, events, status)
    changes = [slot for kind, slot in events if kind == "branch"]
    if "drop" in [kind for kind, slot in events]:
        errors.append("lock lost")
    if len(changes) != 1:
        errors.append("{} handovers, expected 1".format(len(changes)))
    return errors


def offsets_after(expected):
    # the lock held through the handovers and hand backs, with the sync offset given after each of them
    def judge(plan, events, status):
        errors = relock_segments([0])(plan, events, status)
        if "drop" in [kind for kind, slot in events]:
            errors.append("lock lost")
        changes = [slot for kind, slot in events if kind == "branch"]
        if len(changes) != len(expected):
            errors.append("{} changes of branch, expected {}".format(len(changes), len(expected)))
        found = [status["offset_at"].get(slot) for slot in changes]
        if found != list(expected):
            errors.append("sync offsets {} after the changes of branch, expected {}".format(found, list(expected)))
        return errors
    return judge


def jump_relocked(jump_segment):
    # A timing jump after the handover: no field sync accepted in the field-sync segment after the jump, since its
    # PN511 ends a symbol off 514 + d, the sync offset left at 0, and the chip locked again by a relock.
    def judge(plan, events, status):
        errors = []
        frozen = [segment_number(plan, slot) for kind, slot in events if kind == "freeze"]
        following = (jump_segment // 4 + 1) * 4
        if following in frozen:
            errors.append("field sync of segment {} accepted a symbol off".format(following))
        moved = sorted(set(value for value in status["offset_at"].values() if value != 0))
        if moved:
            errors.append("sync offset moved to {}".format(moved))
        relocks = [segment_number(plan, slot) for kind, slot in events if kind == "relock"]
        if not [segment for segment in relocks if segment > jump_segment] or not status["segment_locked"]:
            errors.append("relocks in segments {}, none after the jump that holds".format(relocks))
        return errors
    return judge


def relocked_after_handover(plan, events, status):
    # a sync offset a symbol off B's path: the field syncs on B do not lie at 514 + d, and the chip relocks
    errors = []
    changes = [slot for kind, slot in events if kind == "branch"]
    relocks = [slot for kind, slot in events if kind == "relock"]
    if len(changes) != 1 or not [slot for slot in relocks if slot > changes[0]]:
        errors.append("changes of branch in slots {}, relocks in slots {}, expected a relock after one".format(
            changes, relocks))
    if changes and status["offset_at"].get(changes[0]) != 1:
        errors.append("sync offset {} after the handover, expected 1".format(status["offset_at"].get(changes[0])))
    if not status["segment_locked"]:
        errors.append("no segment lock at the end")
    return errors


def overlapped(plan, events, status):
    # A's flag kept while B is out too, until A returns at symbol 300 of segment 11, and the lock held
    errors = relock_segments([0])(plan, events, status)
    clears = [slot for kind, slot in events if kind == "a-"]
    if not clears or clears[0] < slot_of(plan, 11, 300):
        errors.append("flag of a cleared in slots {}, before its return".format(clears))
    if "drop" in [kind for kind, slot in events]:
        errors.append("lock lost")
    return errors


def two_handovers(plan, events, status):
    # the lock held with one relock, a handover and one back, with the carrier lock kept
    errors = relock_segments([0])(plan, events, status)
    kinds = [kind for kind, slot in events]
    for kind in ("drop", "unlock"):
        if kind in kinds:
            errors.append("{} in slots {}".format(kind, [slot for name, slot in events if name == kind]))
    changes = [slot for kind, slot in events if kind == "branch"]
    if len(changes) != 2:
        errors.append("{} handovers, expected 2".format(len(changes)))
    return errors, changes, [slot for kind, slot in events if kind == "turn"]


def turn_dropped(plan, events, status):
    # The handover back into the returned antenna's record turns the NCO, with frame_turned in its slot, and the
    # records of the estimate accepted before the turn never go in service, although its swap comes after it.
    errors, changes, turns = two_handovers(plan, events, status)
    if len(changes) == 2 and turns != changes[1:]:
        errors.append("frame turned in slots {}, expected {}".format(turns, changes[1:]))
    freezes = [slot for kind, slot in events if kind == "freeze" and turns and slot > turns[0]]
    if turns and freezes:
        kept = status["records_at"][turns[0]]
        later = status["records_at"][freezes[0]]
        if later != kept:
            errors.append("records {} in service before the next freeze, {} at the turn".format(later, kept))
    return errors


def record_kept(plan, events, status):
    # A's record in service stays (128, 0) through the freeze taken while it was flagged, so that the handover
    # back to it holds it at its own direction without a turn.
    errors, changes, turns = two_handovers(plan, events, status)
    if turns:
        errors.append("frame turned in slots {}".format(turns))
    if len(changes) == 2 and status["h_at"].get(changes[1]) != ((128, 0), (128, 0)):
        errors.append("h, record of A at the second handover {}, expected (128, 0)".format(
            status["h_at"].get(changes[1])))
    return errors


def turned_soon(plan, events, status):
    # The handover back to A a few hundred slots after its flag clears turns the NCO into A's record from a Q that
    # holds A alone, so the carrier lock holds.
    errors, changes, turns = two_handovers(plan, events, status)
    if len(changes) == 2 and turns != changes[1:]:
        errors.append("frame turned in slots {}, expected {}".format(turns, changes[1:]))
    return errors


def estimates_in_frame(plan, events, status):
    # No estimate goes in service in the frame before a turn of the NCO: a handover in or before the slot of a swap
    # turns into the records in service before it, so its turn must cancel the swap. No freeze is accepted over pairs
    # from before a turn.
    errors = []
    turns = [slot for kind, slot in events if kind == "turn"]
    for swap in status["swaps"]:
        freeze = max(slot for slot in status["accepts"] if slot < swap)
        late = [slot for slot in turns if freeze < slot <= swap + 1]
        if late:
            errors.append("estimate of the freeze in slot {} swapped in slot {}, after the turn in slot {}".format(
                freeze, swap, late[0]))
    for accept in status["accepts"]:
        early = [slot for slot in turns if accept - STORE_SLOTS <= slot <= accept]
        if early:
            errors.append("freeze accepted in slot {}, {} slots after the turn in slot {}".format(
                accept, accept - early[-1], early[-1]))
    return errors


def swap_then_turn(plan, events, status):
    # B's handover in slot T + 32 of the swap, after the front end has the swap's records, which hold A at its new
    # phase, so it hands over without a turn
    errors = estimates_in_frame(plan, events, status) + two_handovers(plan, events, status)[0]
    changes = [slot for kind, slot in events if kind == "branch"]
    if len(changes) == 2 and changes[1] - 2 not in status["swaps"]:
        errors.append("second handover in slot {}, not in slot T + 32 of a swap {}".format(changes[1],
                                                                                      status["swaps"]))
    return errors


def turn_at_release(plan, events, status):
    # B's handover in slot T + 31 turns the NCO, and its turn cancels the run in T + 32
    errors = estimates_in_frame(plan, events, status) + turned_soon(plan, events, status)
    if not any(count == 32 for slot, count in status["cancelled"]):
        errors.append("no run cancelled in slot T + 32, cancels (slot, slots after T) {}".format(status["cancelled"]))
    return errors


def turn_before_freeze(plan, events, status):
    # B's handover turns the NCO a few hundred slots before a field sync, whose freeze is refused
    errors = estimates_in_frame(plan, events, status) + turned_soon(plan, events, status)
    turns = [slot for kind, slot in events if kind == "turn"]
    freezes = [slot for kind, slot in events if kind == "freeze"]
    if not any(0 < freeze - turn < STORE_SLOTS for turn in turns for freeze in freezes):
        errors.append("no field sync within {} slots after the turns in slots {}".format(STORE_SLOTS, turns))
    return errors
def held_until_trusted(plan, events, status):
    # The handover back to A waits for a trusted Q and then turns the NCO into A's record, so the lock and the
    # carrier lock hold.
    errors = relock_segments([0])(plan, events, status)
    for kind in ("drop", "unlock"):
        if kind in [name for name, slot in events]:
            errors.append("{} in slots {}".format(kind, [slot for name, slot in events if name == kind]))
    turns = [slot for kind, slot in events if kind == "turn"]
    changes = [slot for kind, slot in events if kind == "branch"]
    if len(changes) != 2:
        errors.append("{} handovers, expected 2".format(len(changes)))
    elif turns != changes[1:]:
        errors.append("frame turned in slots {}, expected {}".format(turns, changes[1:]))
    return errors


def trusted_hand_back(segment):
    # no hand back at a swap soon after A's flag clears, and the carrier lock held to the one at a later swap
    def judge(plan, events, status):
        errors = handed_back(segment)(plan, events, status)
        unlocks = [slot for kind, slot in events if kind == "unlock"]
        if unlocks:
            errors.append("carrier unlocked in slots {}".format(unlocks))
        return errors
    return judge


def flag_through_relock(returned_at, faded_at):
    # B's flag is set once and kept through the forced loss of lock and the relock until B returns, and the later
    # fade of A is handed over to B with the lock held
    def judge(plan, events, status):
        errors = relock_segments([0, 12])(plan, events, status)
        kinds = [kind for kind, slot in events]
        if kinds.count("drop") != 1:
            errors.append("losses of lock in slots {}, expected the forced one".format(
                [slot for kind, slot in events if kind == "drop"]))
        sets = [slot for kind, slot in events if kind == "b+"]
        clears = [slot for kind, slot in events if kind == "b-"]
        if len(sets) != 1 or not clears or clears[0] < slot_of(plan, *returned_at):
            errors.append("flag of b set in slots {} and cleared in slots {}, expected once until its return".format(
                sets, clears))
        changes = [slot for kind, slot in events if kind == "branch"]
        if len(changes) != 1 or changes[0] < slot_of(plan, *faded_at):
            errors.append("changes of branch in slots {}, expected one after the fade of a".format(changes))
        return errors
    return judge


def no_branch_change(plan, events, status):
    changes = [slot for kind, slot in events if kind == "branch"]
    return ["acquisition branch changed in slots {}".format(changes)] if changes else []


DIPS_PHASE = 150
DIPS_SEED = 4
LATE_RETURN = 750
FORCED_RELOCK_SLOT = 10600


def checks():
    # acquisition through several short fields, two paths per branch, then a forced relock
    first_sync = 300 + 3 * SEGMENT_SYMBOLS
    acquire = Stimulus(
        2 * (first_sync + 12 * SEGMENT_SYMBOLS),
        (Antenna([Path(0, polar(1.0, 0)), Path(10, polar(0.35, 120))], snr_db=24),
         Antenna([Path(-6, polar(0.2, -70)), Path(0, polar(0.8, 75))], snr_db=21)),
        first_sync, field_segments=3, level=LEVEL, carrier_offset=4.0e-5, carrier_phase=0.6, timing_offset=0.25,
        seed=5)

    # a timing jump of an odd number of half symbols while locked, another reference lag
    first_sync = 300 + 3 * SEGMENT_SYMBOLS
    jump = Stimulus(
        2 * (first_sync + 12 * SEGMENT_SYMBOLS),
        (Antenna([Path(0, polar(1.0, 0))], snr_db=25),
         Antenna([Path(2, polar(0.7, 45))], snr_db=23)),
        first_sync, field_segments=4, level=LEVEL, carrier_offset=-3.0e-5, carrier_phase=-1.3, timing_offset=0.25,
        jumps=((2 * (first_sync + 5 * SEGMENT_SYMBOLS), 301),), seed=7)
    # PN511 ends planted in data segments, none of which may relock or freeze: at symbol 814 of segment 1, at symbol
    # 514 of segment 2, which is not predicted, and at symbol 814 of segment 3. After the field sync of segment 4 is
    # missed, the same position one field later, in segment 7, confirms the one of segment 3.
    first_sync = 300 + 3 * SEGMENT_SYMBOLS
    planted = Stimulus(
        2 * (first_sync + 9 * SEGMENT_SYMBOLS),
        (Antenna([Path(0, polar(1.0, 0))], snr_db=30),
         Antenna([Path(0, polar(0.8, 60))], snr_db=28)),
        first_sync, field_segments=4, level=LEVEL, carrier_offset=2.0e-5, carrier_phase=0.3, timing_offset=0.25,
        seed=9)
    confirm_edits = (plant_field_sync_end(planted, 1, 300), plant_field_sync_end(planted, 2, 0),
                     plant_field_sync_end(planted, 3, 300), miss_field_sync(planted, 4),
                     plant_field_sync_end(planted, 7, 300))

    # a PN511 end 60 symbols late in a predicted field-sync segment, over the end of the real one
    overdue_edits = (plant_field_sync_end(planted, 4, 60),)

    # the first field sync 700 symbols after the first accepted sample, with the carrier 170 degrees off
    pulling = Stimulus(
        2 * (957 + 10 * SEGMENT_SYMBOLS),
        (Antenna([Path(0, polar(1.0, 0))], snr_db=41),
         Antenna([Path(0, polar(0.8, 40))], snr_db=41)),
        957, field_segments=4, level=LEVEL, carrier_phase=math.radians(170), seed=3)

    # one antenna with noise only, the other with paths 2 symbols and half a symbol ahead of the main path
    first_sync = 300 + 3 * SEGMENT_SYMBOLS
    paths = [Path(-4, polar(0.19, 90)), Path(-1, polar(0.15, 90)), Path(0, polar(1.0, 0))]
    alone_a = Stimulus(
        2 * (first_sync + 16 * SEGMENT_SYMBOLS), (Antenna(paths, snr_db=38), Antenna([Path(0, 0.0)])),
        first_sync, field_segments=4, level=LEVEL, carrier_offset=3.0e-5, carrier_phase=0.5, timing_offset=0.25,
        seed=13)
    alone_b = dataclasses.replace(alone_a, antennas=(Antenna([Path(0, 0.0)]), Antenna(paths, snr_db=38)))

    # both antennas alike and no field sync, so 22 pairing windows end unlocked, none of which may change the branch
    # (a comparison of the 16-slot averages alone changes it at slot 7,167)
    alike = Stimulus(
        46000,
        (Antenna([Path(0, polar(1.0, 0)), Path(7, polar(0.5, 60))], snr_db=24),
         Antenna([Path(0, polar(1.0, 90)), Path(-3, polar(0.6, 10))], snr_db=24)),
        1000000, level=LEVEL, carrier_offset=3.0e-5, carrier_phase=0.5, timing_offset=0.25, seed=21)

    # branch a fades out six segments after lock and stays lost, and branch b takes over
    fade = ((first_sync + 6 * SEGMENT_SYMBOLS, 1.0), (first_sync + 6 * SEGMENT_SYMBOLS + 50, 0.0))
    lost = Stimulus(
        2 * (first_sync + 26 * SEGMENT_SYMBOLS),
        (Antenna([Path(0, polar(1.0, 0), fade)], snr_db=38),
         Antenna([Path(0, polar(0.7, 100))], snr_db=30)),
        first_sync, field_segments=4, level=LEVEL, carrier_offset=3.0e-5, carrier_phase=0.5, timing_offset=0.25,
        seed=13)

    # Two fields after lock, from symbol 300 of segment 8, one antenna's signal is replaced by its noise for eight
    # segments. The return falls inside the PN511 of segment 16, whose field sync is refused.
    start = first_sync + 8 * SEGMENT_SYMBOLS + 300
    end = start + 8 * SEGMENT_SYMBOLS
    gap = ((start - 0.5, 1.0), (start, 0.0), (end - 0.5, 0.0), (end, 1.0))
    clean = (Path(0, polar(1.0, 0)), Path(0, polar(0.8, 100)))
    fading = Stimulus(
        2 * (first_sync + 20 * SEGMENT_SYMBOLS),
        (Antenna([Path(0, polar(1.0, 0), gap)], snr_db=36, noise_reference=[clean[0]]),
         Antenna([clean[1]], snr_db=36)),
        first_sync, field_segments=4, level=LEVEL, carrier_phase=0.3, timing_offset=0.25, seed=17)
    fading_b = dataclasses.replace(
        fading, antennas=(Antenna([clean[0]], snr_db=36),
                          Antenna([Path(0, polar(0.8, 100), gap)], snr_db=36, noise_reference=[clean[1]])),
        carrier_offset=3.0e-5)
    gone = dataclasses.replace(
        fading, lines=2 * (first_sync + 26 * SEGMENT_SYMBOLS), antennas=(Antenna([Path(0, polar(1.0, 0), gap)], snr_db=36, noise_reference=[clean[0]]),
                          Antenna([Path(0, polar(0.8, 100), gap)], snr_db=36, noise_reference=[clean[1]])))

    # A's signal replaced by its noise at 30 dB: for eight segments from symbol 249 of segment 9, where B's 16-slot
    # pilot average dips below half of its reference on data; for two segments from symbol 300 of segment 9, back at
    # 180 degrees; and for 24 segments, six fields.
    def outage(segment, symbol, segments):
        begin = first_sync + segment * SEGMENT_SYMBOLS + symbol
        end = begin + segments * SEGMENT_SYMBOLS
        return ((begin - 0.5, 1.0), (begin, 0.0), (end - 0.5, 0.0), (end, 1.0))

    def faded_a(segments, gap_a, phase_b, seed, gap_b=(), snr=30):
        path_a = Path(0, polar(1.0, 0))
        path_b = Path(0, polar(0.8, phase_b))
        return Stimulus(
            2 * (first_sync + segments * SEGMENT_SYMBOLS),
            (Antenna([dataclasses.replace(path_a, fade=gap_a)], snr_db=snr, noise_reference=[path_a]),
             Antenna([dataclasses.replace(path_b, fade=gap_b)], snr_db=snr, noise_reference=[path_b])),
            first_sync, field_segments=4, level=LEVEL, carrier_phase=0.3, timing_offset=0.25, seed=seed)

    dips = faded_a(19, outage(9, 249, 8), DIPS_PHASE, DIPS_SEED)
    turned = faded_a(20, outage(9, 300, 2), 50, 130)
    fields_out = faded_a(36, outage(9, 300, 24), 50, 130)

    # A lost for good two fields of eight after lock, and the sampling jumps by 41 samples two segments later
    lost_at = first_sync + 16 * SEGMENT_SYMBOLS + 300
    lost_jump = dataclasses.replace(
        faded_a(38, ((lost_at - 0.5, 1.0), (lost_at, 0.0)), 50, 130), field_segments=8,
        jumps=((2 * (first_sync + 18 * SEGMENT_SYMBOLS + 100), 41),))

    # A out for three segments and then B, so that the branch hands over and back
    both_ways = faded_a(20, outage(9, 300, 3), 100, 17, gap_b=outage(14, 300, 3), snr=36)

    # A back at 180 degrees and then B out one segment later, B at 0.3 of A, B's path 2 symbols later or earlier
    # than A's, slow fades of A, and fades of both antennas that overlap
    returned = faded_a(20, outage(9, 300, 2), 50, 130, gap_b=outage(12, 300, 2))

    def other_path(delay, gain, snr=30):
        return dataclasses.replace(turned, antennas=(
            turned.antennas[0], Antenna([Path(delay, polar(gain, 50))], snr_db=snr,
                                        noise_reference=[Path(delay, polar(gain, 50))])))

    weak_b = other_path(0, 0.3)
    weak_late_b = other_path(2, 0.3)
    late_b = other_path(4, 0.8)
    early_b = other_path(-4, 0.8)
    later_b = other_path(8, 0.8)
    earlier_b = other_path(-8, 0.8)

    # the sampling jumps back by 4 samples in referenced mode, before the first field sync after the handover; A
    # lost for good and the sampling 2 samples ahead at the same point
    shifted = dataclasses.replace(turned, jumps=((2 * (first_sync + 11 * SEGMENT_SYMBOLS + 100), -4),))
    lost_nine = first_sync + 9 * SEGMENT_SYMBOLS + 300
    jumped = dataclasses.replace(
        faded_a(24, ((lost_nine - 0.5, 1.0), (lost_nine, 0.0)), 50, 130),
        jumps=((2 * (first_sync + 11 * SEGMENT_SYMBOLS + 100), 2),))

    def ramp(segment, symbol, length, back=None):
        begin = first_sync + segment * SEGMENT_SYMBOLS + symbol
        points = [(begin, 1.0), (begin + length, 0.0)]
        if back is not None:
            again = first_sync + back[0] * SEGMENT_SYMBOLS + back[1]
            points += [(again, 0.0), (again + length, 1.0)]
        return tuple(points)

    slow_lost = faded_a(26, ramp(9, 300, 10000), 50, 130, snr=36)
    slow_fade = faded_a(22, ramp(9, 300, 2000, (14, 300)), 50, 130, snr=24)
    overlap = faded_a(20, outage(9, 300, 2), 50, 130, gap_b=outage(10, 500, 2), snr=36)

    # A back at 180 degrees and B out after the freeze of segment 12 and before its swap; A out across the freeze
    # of segment 12 and back at its phase, then B out; A back at 170 degrees and B out 249 symbols later
    turn_pending = faded_a(20, outage(9, 300, 2), 50, 130, gap_b=outage(12, 700, 2))
    flagged_freeze = faded_a(20, outage(9, 300, 4), 50, 130, gap_b=outage(15, 400, 2))
    soon_b = faded_a(20, outage(9, 300, 2), 50, 130, gap_b=outage(11, 549, 2))

    # B's path 2 symbols after A's, B out across the freeze of segment 12, then A out
    path_a = Path(0, polar(1.0, 0))
    path_b = Path(4, polar(0.8, 50))
    kept_path = Stimulus(
        2 * (first_sync + 22 * SEGMENT_SYMBOLS),
        (Antenna([dataclasses.replace(path_a, fade=outage(15, 400, 2))], snr_db=30, noise_reference=[path_a]),
         Antenna([dataclasses.replace(path_b, fade=outage(9, 300, 4))], snr_db=30, noise_reference=[path_b])),
        first_sync, field_segments=4, level=LEVEL, carrier_phase=0.3, timing_offset=0.25, seed=130)
    # A back at 180 degrees and an estimate of A's new phase, then B out so that its handover falls in slot T + 32 of
    # that estimate's swap, or in T + 31; A out across the freeze of segment 12 and back at 180 degrees, then B out
    # from symbol 329 of segment 16, whose field sync comes after the turn
    turn_swap = faded_a(20, outage(9, 300, 2), 50, 130, gap_b=outage(13, 814, 2))
    turn_release = faded_a(20, outage(9, 300, 2), 50, 130, gap_b=outage(13, 795.5, 2))
    turn_then_freeze = faded_a(21, outage(11, 250, 2), 50, 130, gap_b=outage(16, 329, 2))
    # A back at 180 degrees and B out 25 symbols later; A back at 180 degrees with B at 0.3 as in weak_b, its flag
    # clearing a few slots before the swap of segment 14; B out for five segments and a relock forced 200 slots after
    # its flag, then A out after B's return
    clear_turn = faded_a(20, outage(9, 300, 2), 50, 130, gap_b=outage(11, 325, 2))
    late_begin = first_sync + 9 * SEGMENT_SYMBOLS + 300
    late_end = first_sync + 13 * SEGMENT_SYMBOLS + LATE_RETURN
    late_gap = ((late_begin - 0.5, 1.0), (late_begin, 0.0), (late_end - 0.5, 0.0), (late_end, 1.0))
    late_return = faded_a(20, late_gap, 50, 130)
    late_return = dataclasses.replace(late_return, antennas=(late_return.antennas[0], weak_b.antennas[1]))
    forced_relock = faded_a(24, outage(17, 300, 2), 50, 130, gap_b=outage(9, 300, 5))

    # The ADC clock 6% fast: the slots run back to back and the same pairs come out. Then a field length that
    # predicts field syncs where there are none, with other loop gains.
    return [
        Check("acquire", acquire, {"field_segments": 3}, force_slot=10500),
        Check("jump", jump, {"field_segments": 4, "reference_lag": 100}),
        Check("headroom", acquire, {"field_segments": 3}, adc_period=43838),
        Check("fields", acquire, {"field_segments": 2, "lock_count": 1, "loop_gains": 0x75E3}),
        Check("confirm", planted, {"field_segments": 4}, edits=confirm_edits,
              expect=relock_segments([0, 7], quiet=range(1, 7))),
        Check("overdue", planted, {"field_segments": 4}, edits=overdue_edits, expect=relock_segments([0, 4])),
        Check("pulling", pulling, {"field_segments": 4}, expect=first_relock_segment(4)),
        Check("alone_a", alone_a, {"field_segments": 4}, edits=(noise_only([2, 3], 2.0, 3),),
              expect=one_branch(0, 0, 0)),
        Check("alone_b", alone_b, {"field_segments": 4}, edits=(noise_only([0, 1], 2.0, 3),),
              expect=one_branch(1, 0, 1)),
        Check("alike", alike, {}, expect=no_branch_change),
        Check("lost", lost, {"field_segments": 4}, expect=one_branch(1, 0, 1)),
        Check("fade", fading, {"field_segments": 4},
              expect=handed_over(1, freezes=(8, 12, 16), returns=((16, 300),))),
        Check("fade_step", fading, {"field_segments": 4}, edits=(carrier_step(fading, 9, 6000.0),),
              expect=handed_over(1, freezes=(8, 12, 16), returns=((16, 300),), keep_carrier=False)),
        Check("fade_b", fading_b, {"field_segments": 4}, expect=held_through_fade(1, quiet=())),
        Check("gone", gone, {"field_segments": 4}, expect=lost_and_found),
        Check("dips", dips, {"field_segments": 4}, expect=handed_over(1, freezes=(12, 16), returns=((17, 249),))),
        Check("turned", turned, {"field_segments": 4}, edits=(turn_branch(turned, 11, 300, 180),),
              expect=handed_over(1, freezes=(12, 16), returns=((11, 300),))),
        Check("six_fields", fields_out, {"field_segments": 4},
              expect=handed_over(1, freezes=(12, 16, 20, 24, 28, 32), returns=((33, 300),))),
        Check("lost_jump", lost_jump, {"field_segments": 8}, expect=dropped_after(18, 12)),
        Check("both_ways", both_ways, {"field_segments": 4},
              expect=handed_over(2, freezes=(16,), returns=((12, 300), (17, 300)))),
        Check("returned", returned, {"field_segments": 4}, edits=(turn_branch(returned, 11, 300, 180),),
              expect=returned_frame),
        Check("weak_b", weak_b, {"field_segments": 4}, expect=handed_back(14)),
        Check("late_b", late_b, {"field_segments": 4}, paths=((0, 2),), expect=offsets_after((2,))),
        Check("early_b", early_b, {"field_segments": 4}, paths=((0, -2),), expect=offsets_after((-2,))),
        Check("later_b", later_b, {"field_segments": 4}, paths=((0, 4),), expect=offsets_after((4,))),
        Check("earlier_b", earlier_b, {"field_segments": 4}, paths=((0, -4),), expect=offsets_after((-4,))),
        Check("shifted", shifted, {"field_segments": 4}, expect=relock_segments([0, 12])),
        Check("jumped", jumped, {"field_segments": 4}, expect=jump_relocked(11)),
        Check("path_off", turned, {"field_segments": 4}, edits=(turn_branch(turned, 11, 300, 180),),
              paths=((0, 1),), expect=relocked_after_handover),
        Check("weak_return", weak_late_b, {"field_segments": 4}, paths=((0, 1), (0, 1), (0, 1), (0, 2)),
              expect=offsets_after((1, 0))),
        Check("kept_path", kept_path, {"field_segments": 4}, paths=((0, 2),), flagged_path=-12,
              expect=offsets_after((2,))),
        Check("slow_lost", slow_lost, {"field_segments": 4}, expect=held_handover),
        Check("slow_fade", slow_fade, {"field_segments": 4},
              expect=handed_over(1, returns=((14, 300),), keep_carrier=False)),
        Check("overlap", overlap, {"field_segments": 4}, expect=overlapped),
        Check("turn_pending", turn_pending, {"field_segments": 4}, edits=(turn_branch(turn_pending, 11, 300, 180),),
              expect=turn_dropped, cancels=False),
        Check("flagged_freeze", flagged_freeze, {"field_segments": 4}, expect=record_kept),
        Check("soon_b", soon_b, {"field_segments": 4}, edits=(turn_branch(soon_b, 11, 300, 170),),
              expect=turned_soon),
        Check("turn_swap", turn_swap, {"field_segments": 4}, edits=(turn_branch(turn_swap, 11, 300, 180),),
              expect=swap_then_turn),
        Check("turn_release", turn_release, {"field_segments": 4},
              edits=(turn_branch(turn_release, 11, 300, 180),), expect=turn_at_release),
        Check("turn_then_freeze", turn_then_freeze, {"field_segments": 4},
              edits=(turn_branch(turn_then_freeze, 13, 250, 180),), expect=turn_before_freeze),
        Check("clear_turn", clear_turn, {"field_segments": 4}, edits=(turn_branch(clear_turn, 11, 300, 180),),
              expect=held_until_trusted),
        Check("late_return", late_return, {"field_segments": 4},
              edits=(turn_branch(late_return, 13, LATE_RETURN, 180),), expect=trusted_hand_back(18)),
        Check("forced_relock", forced_relock, {"field_segments": 4}, force_slot=FORCED_RELOCK_SLOT,
              expect=flag_through_relock((14, 300), (17, 300))),
    ]


def adc_lines(samples):
    mask = 0x3FF
    words = []
    for a_i, a_q, b_i, b_q in samples.tolist():
        words.append(((a_i & mask) << 30) | ((a_q & mask) << 20) | ((b_i & mask) << 10) | (b_q & mask))
    return ["{:010x}".format(word) for word in words]


def signed10(text):
    value = int(text, 16)
    return value - 1024 if value & 512 else value


def read_log(path):
    presented = {}
    slips = {}
    fades = {}
    turns = {}
    flag_changes = []
    status = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "slot":
            slot = int(fields[1])
            samples = [signed10(text) for text in fields[2:10]]
            tag = [int(text) for text in fields[10:15]]
            presented[slot] = dict(zip(SAMPLE_FIELDS + TAG_FIELDS, samples + tag))
        elif fields[0] == "slip":
            slips[int(fields[1])] = int(fields[2])
            fades[int(fields[1])] = (int(fields[3]), int(fields[4]))
            turns[int(fields[1])] = int(fields[5])
        elif fields[0] == "flags":
            flag_changes.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "status":
            status = dict(zip(STATUS_FIELDS, [int(text) for text in fields[1:8]]))
            status["pwm_high"] = int(fields[8])
            status["pwm_cycles"] = int(fields[9])
    return presented, slips, fades, turns, status, flag_changes


def build(folder):
    binary = folder / "obj" / "Vfront_end_tb"
    sources = [str(ROOT / "rtl" / name) for name in RTL_FILES]
    sources.append(str(ROOT / "tests" / "unit" / "front_end" / "front_end_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "front_end_tb", "--Mdir", str(folder / "obj")] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not binary.exists():
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        return None
    return binary


def reference_run(check, samples, corrupt=False):
    # the model with the weight generator's strobes and the path offsets of each slot, which the bench plays too
    model_samples = samples[PORT_OPEN_LINE:]
    branch_a = [(int(i), int(q)) for i, q in model_samples[:, 0:2].tolist()]
    branch_b = [(int(i), int(q)) for i, q in model_samples[:, 2:4].tolist()]
    if corrupt:
        # a one-count error in one sample of branch b, to show that the comparison catches it
        index = len(branch_b) // 2
        branch_b[index] = (branch_b[index][0] + 1, branch_b[index][1])
    model = FrontEnd(check.config)
    weights = WeightEvents(check.paths, check.flagged_path, check.cancels)
    forced = [check.force_slot] if check.force_slot is not None else []
    expected = [model.reset_outputs()]
    branches = [0]
    carrier = [0]
    event_lines = []
    directions = {}
    records = {}
    offsets = {}
    for outputs in model.slots(branch_a, branch_b, force_relock=forced):
        events = weights.step(expected[-1])
        model.weight_events = events
        event_lines.append(event_line(events))
        directions[len(expected)] = (tuple(model.direction), tuple(model.records[0]))
        records[len(expected)] = tuple(model.records)
        offsets[len(expected)] = model.offset
        expected.append(outputs)
        branches.append(model.status().get("acquisition_branch", 0))
        carrier.append(model.status().get("carrier_locked", 0))
    model_status = model.status()
    model_status["h_at"] = directions
    model_status["records_at"] = records
    model_status["offset_at"] = offsets
    model_status["accepts"] = weights.accepts
    model_status["swaps"] = weights.swaps
    model_status["cancelled"] = weights.cancelled
    return expected, branches, carrier, event_lines, model_status


def lock_events(expected, branches, carrier):
    events = []
    for slot in range(1, len(expected)):
        if expected[slot]["relock"]:
            events.append(("relock", slot))
        if expected[slot]["store_freeze"]:
            events.append(("freeze", slot))
        if expected[slot - 1]["segment_locked"] and not expected[slot]["segment_locked"]:
            events.append(("drop", slot))
        if branches[slot] != branches[slot - 1]:
            events.append(("branch", slot))
        if carrier[slot - 1] and not carrier[slot]:
            events.append(("unlock", slot))
        if expected[slot]["frame_turned"]:
            events.append(("turn", slot))
        for name in ("faded_a", "faded_b"):
            if expected[slot][name] != expected[slot - 1][name]:
                events.append(("fade" if expected[slot][name] else "clear", slot))
                events.append((name[-1] + ("+" if expected[slot][name] else "-"), slot))
    return events


def judged(check):
    # the model alone, judged against what the check was made for
    samples = stimulus.generate(check.stimulus)["samples"]
    for edit in check.edits:
        edit(samples)
    expected, branches, carrier, event_lines, model_status = reference_run(check, samples)
    return check.expect(check.stimulus, lock_events(expected, branches, carrier), model_status)


def run_check(check, binary, folder, corrupt):
    generated = stimulus.generate(check.stimulus)
    samples = generated["samples"]
    for edit in check.edits:
        edit(samples)
    case_folder = folder / check.name
    case_folder.mkdir(parents=True, exist_ok=True)
    adc_path = case_folder / "adc.hex"
    adc_path.write_text("// generated by tests/unit/front_end/run.py, do not edit\n" +
                        "\n".join(adc_lines(samples)) + "\n")
    log_path = case_folder / "slots.log"
    if log_path.exists():
        log_path.unlink()

    expected, branches, carrier, event_lines, model_status = reference_run(check, samples, corrupt)
    events_path = case_folder / "events.hex"
    events_path.write_text("// generated by tests/unit/front_end/run.py, do not edit\n" + "\n".join(event_lines) + "\n")

    arguments = [str(binary), "+adc=" + str(adc_path), "+log=" + str(log_path), "+lines=" + str(len(samples)),
                 "+events=" + str(events_path)]
    for name in ("field_segments", "reference_lag", "segment_threshold", "field_threshold", "lock_count", "loop_gains"):
        if name in check.config:
            arguments.append("+{}={}".format(name, check.config[name]))
    if check.force_slot is not None:
        arguments.append("+force_slot={}".format(check.force_slot))
    if check.adc_period is not None:
        arguments.append("+adc_period={}".format(check.adc_period))
    started = time.time()
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=300)
    seconds = time.time() - started
    if result.returncode != 0 or not log_path.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        return ["simulation of {} failed".format(check.name)]
    presented, slips, fades, turns, status, flag_changes = read_log(log_path)

    errors = []
    model_slots = len(expected) - 1
    rtl_slots = len(slips)
    if rtl_slots != model_slots:
        errors.append("{}: {} slots in the rtl, {} in the model".format(check.name, rtl_slots, model_slots))
    for slot in range(min(rtl_slots, model_slots)):
        for name in SAMPLE_FIELDS + TAG_FIELDS:
            if presented[slot][name] != expected[slot][name]:
                errors.append("{}: slot {} {} rtl {} model {}".format(
                    check.name, slot, name, presented[slot][name], expected[slot][name]))
        if slips[slot] != expected[slot + 1]["pairing_slip"]:
            errors.append("{}: slot {} pairing_slip rtl {} model {}".format(
                check.name, slot, slips[slot], expected[slot + 1]["pairing_slip"]))
        if turns[slot] != expected[slot]["frame_turned"]:
            errors.append("{}: slot {} frame_turned rtl {} model {}".format(
                check.name, slot, turns[slot], expected[slot]["frame_turned"]))
        if fades[slot] != (expected[slot]["faded_a"], expected[slot]["faded_b"]):
            errors.append("{}: slot {} faded_a, faded_b rtl {} model {}".format(
                check.name, slot, fades[slot], (expected[slot]["faded_a"], expected[slot]["faded_b"])))
        if len(errors) > 20:
            break
    if flag_changes:
        errors.append("{}: fade flags changed outside cycle 1 (slot, cycle) {}".format(check.name, flag_changes[:4]))
    if status is None:
        errors.append("{}: no status line".format(check.name))
    elif rtl_slots == model_slots:
        for name in STATUS_FIELDS:
            if status[name] != model_status[name]:
                errors.append("{}: status {} rtl {} model {}".format(check.name, name, status[name],
                                                                      model_status[name]))

    # lock events of the model, judged against what the check was made for
    events = lock_events(expected, branches, carrier)
    if check.expect is not None:
        errors += ["{}: {}".format(check.name, error) for error in check.expect(check.stimulus, events, model_status)]

    tags = [slot for slot in range(1, len(expected)) if expected[slot]["relock"] or expected[slot]["store_freeze"]]
    marks = ["{}{}".format("relock " if expected[slot]["relock"] else "freeze ", slot) for slot in tags]
    marks += ["{} {}".format(kind, slot) for kind, slot in events if kind in ("drop", "fade", "clear")]
    duty = status["pwm_high"] / max(status["pwm_cycles"], 1) * 4096 if status else 0
    print("{:8s} {:6d} lines {:6d} slots {:5.1f} s  {}  relocks {} branch {} duty {} (pin {:.0f})".format(
        check.name, len(samples), rtl_slots, seconds, " ".join(marks), model_status["relock_count"],
        model_status["acquisition_branch"], model_status["pwm_duty"], duty), flush=True)
    return errors


def fifo_check(folder):
    # The bench runs twice: on the FIFO as designed, where it must pass, and with the unit reset cut to the write
    # side, where it must find stale data.
    binary = folder / "gray_fifo_tb.vvp"
    sources = [str(ROOT / "tests" / "unit" / "front_end" / "gray_fifo_tb.sv")]
    sources += [str(ROOT / "rtl" / name) for name in ("gray_fifo.sv", "synchronizer.sv", "reset_synchronizer.sv")]
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "gray_fifo_tb"] + sources,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-2000:])
        return ["gray_fifo bench does not compile"]
    errors = []
    for plusargs, verdict in (([], "PASS gray_fifo"), (["+mutant"], "FAIL gray_fifo")):
        result = subprocess.run(["vvp", "-n", str(binary)] + plusargs, capture_output=True, text=True, timeout=120)
        lines = [line for line in result.stdout.splitlines() if "gray_fifo" in line and line[:4] in ("PASS", "FAIL")]
        outcome = lines[-1] if lines else "no verdict"
        print("gray_fifo {:8s} {}".format("mutant" if plusargs else "design", outcome))
        if not outcome.startswith(verdict):
            errors.append("gray_fifo {}: expected {}".format("mutant" if plusargs else "design", verdict))
    return errors


def planted_check(binary, folder):
    # The fade case again, against a model whose fade takes one slot less to be declared. The comparison must
    # report it.
    fade = [check for check in checks() if check.name == "fade"][0]
    fade.name = "planted"
    kept = front_end.FADE_COUNT
    front_end.FADE_COUNT = kept - 1
    try:
        found = run_check(fade, binary, folder, False)
    finally:
        front_end.FADE_COUNT = kept
    print("planted  fade count {} in the model: {} mismatches".format(kept - 1, len(found)))
    errors = [] if found else ["planted: a fade count of {} was not reported".format(kept - 1)]

    # The carrier step during a fade again, against a model that needs the carrier lock to keep the faded antenna's
    # flag after the handover as well as to set it. Both the comparison and the judgement must report it.
    stepped = [check for check in checks() if check.name == "fade_step"][0]
    stepped.name = "planted_step"
    kept_rule = FrontEnd.fades

    def fades_while_carrier_locked(model):
        faded = int(bool(model.locked) and (bool(model.carrier_locked) or (bool(model.referenced) and
                                                                            bool(model.other_seen))) and
                    model.fade_count >= front_end.FADE_COUNT and model.other_fade_count < front_end.FADE_COUNT and
                    model.reference_slots == front_end.REFERENCE_SETTLED)
        other_faded = int(bool(model.locked) and bool(model.carrier_locked) and
                          model.other_fade_count >= front_end.FADE_COUNT)
        return faded, other_faded

    FrontEnd.fades = fades_while_carrier_locked
    try:
        found = run_check(stepped, binary, folder, False)
    finally:
        FrontEnd.fades = kept_rule
    judged = [error for error in found if "before its return" in error or "continuous" in error]
    print("planted  fade kept only while the carrier is locked: {} mismatches, {} judged".format(
        len(found) - len(judged), len(judged)))
    if len(found) == len(judged) or not judged:
        errors.append("planted_step: a fade that needs the carrier lock to stay was not reported")
    return errors


def planted_rules():
    # The model without one rule of the handover at a time, judged alone on the check made for that rule, which must
    # report it.
    def turn_keeping_records(model, turns):
        valid = model.pending_valid
        kept_turn(model, turns)
        model.pending_valid = valid

    def record_from_reference(model, kept):
        kept_record(model, False)

    def paths_from_noise(model, reported):
        model.paths = list(reported)

    def offset_moved(model):
        return model.offset + model.paths[model.branch] - model.paths[model.branch ^ 1]

    kept_turn = FrontEnd.turn_frame
    kept_record = FrontEnd.take_other_record
    kept_paths = FrontEnd.take_paths
    kept_offset = FrontEnd.handover_offset
    def fades_untrusted(model):
        settled = model.reference_slots
        model.reference_slots = front_end.REFERENCE_SETTLED
        try:
            return kept_fades(model)
        finally:
            model.reference_slots = settled

    def fades_locked(model):
        faded, other_faded = kept_fades(model)
        return faded, other_faded & int(bool(model.locked))

    kept_fades = FrontEnd.fades
    plants = (
        ("turn_pending", "records of an estimate from before a turn go in service",
         lambda: setattr(FrontEnd, "turn_frame", turn_keeping_records)),
        ("flagged_freeze", "the other branch's record taken from Q while it is flagged",
         lambda: setattr(FrontEnd, "take_other_record", record_from_reference)),
        ("kept_path", "the path offset of a branch flagged at the freeze taken from its estimate",
         lambda: setattr(FrontEnd, "take_paths", paths_from_noise)),
        ("weak_return", "the sync offset moved by the difference of the path offsets at a return",
         lambda: setattr(FrontEnd, "handover_offset", offset_moved)),
        ("clear_turn", "a handover that does not wait for a trusted Q",
         lambda: setattr(FrontEnd, "fades", fades_untrusted)),
        ("forced_relock", "the other branch's flag cleared by a loss of lock",
         lambda: setattr(FrontEnd, "fades", fades_locked)),
    )
    module = sys.modules[__name__]
    plants += (
        ("turn_swap", "the swap final only in T + 32",
         lambda: setattr(module, "RELEASE_SLOT", 32)),
        ("turn_release", "the swap final in T + 31 after a handover in that slot",
         lambda: setattr(module, "RELEASE_WAITS", False)),
        ("turn_then_freeze", "a freeze taken within 640 slots after a turn",
         lambda: setattr(module, "TURN_QUIET_SLOTS", 0)),
    )
    errors = []
    for name, rule, plant in plants:
        check = [check for check in checks() if check.name == name][0]
        plant()
        try:
            found = judged(check)
        finally:
            FrontEnd.turn_frame = kept_turn
            FrontEnd.take_other_record = kept_record
            FrontEnd.take_paths = kept_paths
            FrontEnd.handover_offset = kept_offset
            module.RELEASE_SLOT = 31
            module.RELEASE_WAITS = True
            module.TURN_QUIET_SLOTS = 640
            FrontEnd.fades = kept_fades
        print("planted  {}: {}".format(rule, found[:1] if found else "not reported"))
        if not found:
            errors.append("planted {}: {} was not reported".format(name, rule))
    return errors


def run_named(name, binary, folder, corrupt):
    check = [check for check in checks() if check.name == name][0]
    return run_check(check, binary, folder, corrupt)


def main():
    parser = argparse.ArgumentParser(description="front end rtl against model/front_end.py, slot by slot")
    parser.add_argument("--build", default=str(ROOT / "build" / "fe" / "unit"))
    parser.add_argument("--corrupt", action="store_true", help="disturb one model input sample")
    parser.add_argument("--only", nargs="+", metavar="CHECK", help="run only these checks (and no planted ones)")
    parser.add_argument("--jobs", type=int, default=1, help="checks run at once, one process each")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)

    binary = build(folder)
    if binary is None:
        print("FAIL front end: the bench does not build")
        return 1
    names = [check.name for check in checks()]
    if arguments.only:
        unknown = [name for name in arguments.only if name not in names]
        if unknown:
            print("unknown checks {}".format(unknown))
            return 1
        names = [name for name in names if name in arguments.only]
    errors = [] if arguments.only else fifo_check(folder)
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max(1, arguments.jobs), mp_context=context) as pool:
        futures = [pool.submit(run_named, name, binary, folder, arguments.corrupt) for name in names]
        for future in futures:
            errors += future.result()
    if not arguments.only:
        errors += planted_check(binary, folder)
        errors += planted_rules()
    for error in errors[:40]:
        print(error)
    if errors:
        print("FAIL front end: {} mismatches".format(len(errors)))
        return 1
    print("PASS front end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
