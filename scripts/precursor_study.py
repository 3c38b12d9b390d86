#!/usr/bin/env python3
"""Adaptation candidates for the equalizer on precursor channels, run in the chip model.

Each channel is played once through the front end and the branches, whose slots do not depend on the equalizer, and
the combined output u with its tags is kept under build/precursor_study. Every candidate equalizer then runs on the
same slots. The valid symbols start after the first PN511 trained after the restart, as the interface specification
defines them, and each whole segment of 832 valid symbols is judged against the transmitted levels. The least-squares
row fits fixed coefficients to the equalizer's own inputs over the valid symbols and runs them from the point of
validity on their own decisions, which is what the taps allow.
"""
import argparse
import copy
import multiprocessing
import os
import pathlib
import pickle
import sys
import time

# one thread per process, so that the two processes take two cores
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import chip  # noqa: E402
import equalizer  # noqa: E402
import make_cases  # noqa: E402
import stimulus  # noqa: E402
from pn import PN63_LEVELS  # noqa: E402
from stimulus import Antenna, Path, SEGMENT_SYMBOLS  # noqa: E402

BUILD = ROOT / "build" / "precursor_study"
SLOT_FIELDS = ("u", "segment_locked", "symbol_index", "field_sync_segment", "relock", "taps_swapped", "ff_rescale")

# bars of the testbench: wrong decisions in a valid segment, and the mean square slicer error of a valid segment in
# far_precursor and near_precursor
WRONG_DECISIONS_MAX = 20
SLICER_MEAN_SQUARE_MAX = 54.0


# channels

def open_precursor(delay, gain, seed, segments, snr_db):
    # the same earlier path on both antennas, main paths 1.0 and 0.8, fields of four
    fields = 4
    branch_a = Antenna([Path(-delay, make_cases.polar(gain, 0)), Path(0, make_cases.polar(1.0, 0))], snr_db=snr_db)
    branch_b = Antenna([Path(-delay, make_cases.polar(gain, 40)), Path(0, make_cases.polar(0.8, 40))], snr_db=snr_db)
    settings = make_cases.make_stimulus(segments, (branch_a, branch_b), seed, -0.6, field_segments=fields)
    return settings, {"field_segments": fields}


def bench_case(name):
    case = make_cases.CASES[name]()
    return case.stimulus, case.config


CHANNELS = {
    # the open channels, 0.3 five symbols ahead for 24 segments and 0.1 twelve symbols ahead for 16, at 32 dB
    "a_119": lambda: open_precursor(10, 0.3, 119, 24, 32),
    "a_7": lambda: open_precursor(10, 0.3, 7, 24, 32),
    "b_109": lambda: open_precursor(24, 0.1, 109, 16, 32),
    "b_7": lambda: open_precursor(24, 0.1, 7, 16, 32),
    "near_precursor": lambda: bench_case("near_precursor"),
    "far_precursor": lambda: bench_case("far_precursor"),
    "equal_near_precursor": lambda: bench_case("equal_near_precursor"),
    "equal_far_precursor": lambda: bench_case("equal_far_precursor"),
}

# the two bench cases judged on the slicer error, the others on wrong decisions
SLICER_JUDGED = ("near_precursor", "far_precursor")


def stream(name):
    # slots presented to the equalizer and the transmitted symbols, kept between runs
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / (name + ".pickle")
    if path.exists():
        return pickle.loads(path.read_bytes())
    settings, config = CHANNELS[name]()
    generated = stimulus.generate(settings)
    model = chip.Chip(config)
    branch_a, branch_b = chip.sample_lists(generated["samples"])
    front_end_out = model.front_end.reset_outputs()
    branches_out = model.branches.reset_outputs()
    slots = []
    for front_end_next in model.front_end.slots(branch_a, branch_b):
        branches_next = model.branches.step(front_end_out)
        model.front_end.weight_events = model.branches.events()
        slots.append(tuple(branches_out.get(key, 0) for key in SLOT_FIELDS))
        for soft, sync in model.equalizer.step(branches_out):
            model.symbols.append((int(sync), soft))
        front_end_out = front_end_next
        branches_out = branches_next

    # the sent level of every symbol on the bus, aligned as the bench's levels.hex
    codes, _ = make_cases.transmitted_levels(model.symbols, generated["symbols"], settings.first_field_sync)
    result = {"slots": slots, "config": model.config, "codes": [int(code) for code in codes],
              "symbols": model.symbols, "relocks": model.status()["relock_count"]}
    path.write_bytes(pickle.dumps(result))
    return result


def prepare(name):
    stream(name)


# candidates

class Tagged(equalizer.Equalizer):
    # the model's equalizer, recording the tag of every symbol that it sends

    def __init__(self, config, feedback_taps):
        super().__init__(config, feedback_taps)
        self.indices = [(0, False, False)] * equalizer.MAIN_TAP
        self.sent_tags = []
        self.swapped_once = False
        self.slot_index = 0

    def step(self, slot):
        delayed = self.indices[equalizer.MAIN_TAP - 1]
        locked = self.tags[equalizer.MAIN_TAP - 1][0]
        emitted = super().step(slot)
        self.after_step(slot)
        if locked:
            self.sent_tags.append(delayed)
        swapped = bool(slot.get("taps_swapped", 0))
        self.swapped_once = self.swapped_once or swapped
        trained = self.tags[0][2]
        self.indices = [(slot["symbol_index"], trained, self.swapped_once)] + self.indices[:-1]
        self.slot_index += 1
        return emitted

    def after_step(self, slot):
        pass


class Gated(Tagged):
    # Decided symbols adapt only when the slicer error lies within a limit, since a wrong decision shows an error
    # near the decision boundary of 128 (quarter units of u).
    def __init__(self, config, feedback_taps, limit):
        super().__init__(config, feedback_taps)
        self.limit = limit
        self.train_now = False

    def step(self, slot):
        self.train_now = self.tags[equalizer.MAIN_TAP - 1][2]
        return super().step(slot)

    def after_step(self, slot):
        if not self.train_now and abs(self.error) > self.limit and not self.initial_steps:
            self.error_adapt = False


class Geared(Tagged):
    # tracking steps from a schedule of one pair per segment after the first training, the last pair kept
    def __init__(self, config, feedback_taps, schedule):
        super().__init__(config, feedback_taps)
        self.schedule = schedule
        self.tracking_slots = 0

    def steps(self):
        if self.initial_steps:
            self.tracking_slots = 0
            return super().steps()
        self.tracking_slots += 1
        return self.schedule[min(self.tracking_slots // SEGMENT_SYMBOLS, len(self.schedule) - 1)]


class GradedTraining(Tagged):
    # steps graded over the first PN511 after the restart by the index of the tag that enters, and optionally the
    # first and last PN63 of the field sync trained as well
    def __init__(self, config, feedback_taps, grades, pn63=False):
        super().__init__(config, feedback_taps)
        self.grades = grades
        self.pn63 = pn63
        self.entering = 0
        self.entering_field_sync = False

    def steps(self):
        if self.initial_steps and self.entering_field_sync:
            for last, pair in self.grades:
                if self.entering <= last:
                    return pair
        return super().steps()

    def step(self, slot):
        self.entering = slot["symbol_index"]
        self.entering_field_sync = bool(slot["field_sync_segment"])
        return super().step(slot)

    def known_symbol(self, locked, index, field_sync, relock):
        train, level = super().known_symbol(locked, index, field_sync, relock)
        first = equalizer.PN_LAST + 1
        if self.pn63 and locked and field_sync and not relock and self.training_enable:
            offset = index - first
            if 0 <= offset < 63 or 126 <= offset < 189:
                return True, PN63_LEVELS[offset % 63]
        return train, level


class Split(Tagged):
    # Feedback taps past the first near_taps adapt with their step plus far_extra, and optionally every trained
    # symbol's update takes the initial steps, in every later PN511 as well as in the first.
    def __init__(self, config, feedback_taps, near_taps, far_extra, train_steps=False):
        super().__init__(config, feedback_taps)
        self.near_taps = near_taps
        self.far_extra = far_extra
        self.train_steps = train_steps
        self.train_line = [False, False]

    def steps(self):
        # train_line[1] belongs to the error of slot n - 2, which this slot's updates use
        if self.train_steps and self.train_line[1]:
            initial = self.initial_steps
            self.initial_steps = True
            pair = super().steps()
            self.initial_steps = initial
        else:
            pair = super().steps()
        self.fb_in_use = pair[1]
        return pair

    def step(self, slot):
        before = list(self.feedback)
        history = list(self.history)
        error = self.error_older
        adapt = self.error_older_adapt
        restart = bool(slot.get("taps_swapped", 0)) and self.restart_armed
        train = self.tags[equalizer.MAIN_TAP - 1][2]
        emitted = super().step(slot)
        if adapt and not restart and self.far_extra:
            step = self.fb_in_use + self.far_extra
            for j in range(self.near_taps + 1, self.feedback_taps + 1):
                delta = equalizer.feedback_delta(error, history[j], step)
                self.feedback[j] = equalizer.saturate(before[j] + delta, 16)
        self.train_line = [train, self.train_line[0]]
        return emitted


class SplitGraded(Split, GradedTraining):
    # slower far taps with the graded first training and the PN63s
    def __init__(self, config, feedback_taps, near_taps, far_extra, grades, pn63):
        GradedTraining.__init__(self, config, feedback_taps, grades, pn63)
        self.near_taps = near_taps
        self.far_extra = far_extra
        self.train_steps = False
        self.train_line = [False, False]


class Genie(Tagged):
    # Not a design: from the first valid symbol on every symbol is trained with its sent level, which separates the
    # LMS's own misadjustment from the bias of its wrong decisions.
    def __init__(self, config, feedback_taps, known):
        super().__init__(config, feedback_taps)
        self.known = known

    def known_symbol(self, locked, index, field_sync, relock):
        level = self.known.get(self.slot_index)
        if level is not None and locked:
            return True, level
        return super().known_symbol(locked, index, field_sync, relock)


def make_candidate(spec, config, taps):
    kind = spec[0]
    settings = dict(config)
    if kind == "registers":
        settings["ff_step"], settings["fb_step"] = spec[1], spec[2]
        return Tagged(settings, taps)
    if kind == "frozen":
        settings["adapt_enable"] = 0
        return Tagged(settings, taps)
    if kind == "gated":
        return Gated(settings, taps, spec[1])
    if kind == "geared":
        return Geared(settings, taps, spec[1])
    if kind in ("replay", "started"):
        return make_candidate(spec[2], config, taps)
    if kind == "split":
        if len(spec) > 4:
            settings["ff_step"], settings["fb_step"] = spec[4], spec[5]
        return Split(settings, taps, spec[1], spec[2], spec[3])
    if kind == "split graded":
        return SplitGraded(settings, taps, spec[1], spec[2], spec[3], spec[4])
    if kind == "graded":
        return GradedTraining(settings, taps, spec[1], spec[2])
    raise ValueError(kind)


# judging

def run_equalizer(model, slots):
    # soft symbols, the slot of each, and the centred input x of every slot
    soft = []
    slot_of = []
    inputs = []
    for number, values in enumerate(slots):
        slot = dict(zip(SLOT_FIELDS, values))
        for value, _ in model.step(slot):
            soft.append(value)
            slot_of.append(number)
        inputs.append(model.inputs[0])
    return soft, slot_of, inputs


def run_replayed(model, slots, passes):
    # The first trained field-sync segment after the restart is played again passes - 1 times at the end of its
    # PN511, from the state at its start with the coefficients reached, as a replay of stored inputs would train.
    soft = []
    slot_of = []
    inputs = []
    snapshot = None
    start = None
    replayed = False
    for number, values in enumerate(slots):
        slot = dict(zip(SLOT_FIELDS, values))
        if (not replayed and snapshot is None and model.swapped_once and model.initial_steps
                and slot["field_sync_segment"] and slot["symbol_index"] == 0):
            snapshot = copy.deepcopy(model)
            start = number
        for value, _ in model.step(slot):
            soft.append(value)
            slot_of.append(number)
        inputs.append(model.inputs[0])
        if snapshot is not None and not replayed and not model.initial_steps:
            for _ in range(passes - 1):
                again = copy.deepcopy(snapshot)
                again.feedforward = list(model.feedforward)
                again.feedback = list(model.feedback)
                again.dc_trim = model.dc_trim
                again.restart_armed = False
                for values_again in slots[start:number + 1]:
                    again.step(dict(zip(SLOT_FIELDS, values_again)))
                model.feedforward = list(again.feedforward)
                model.feedback = list(again.feedback)
                model.dc_trim = again.dc_trim
            replayed = True
    return soft, slot_of, inputs


def run_started(model, slots, start_slot, coefficients):
    # the fitted coefficients loaded, in the equalizer's formats, before the slot that decides the first valid
    # symbol, and adapted from there as the model does
    forward, backward, offset = coefficients
    soft = []
    slot_of = []
    inputs = []
    for number, values in enumerate(slots):
        if number == start_slot:
            model.feedforward = [equalizer.saturate(int(round(equalizer.FEEDFORWARD_UNIT * value)), 16)
                                 for value in forward]
            model.feedback = [0] + [equalizer.saturate(int(round(256 * value)), 16) for value in backward]
            model.dc_trim = equalizer.saturate(int(round(-256 * offset)), equalizer.DC_TRIM_BITS)
        slot = dict(zip(SLOT_FIELDS, values))
        for value, _ in model.step(slot):
            soft.append(value)
            slot_of.append(number)
        inputs.append(model.inputs[0])
    return soft, slot_of, inputs


def validity(tags):
    # first symbol after the last PN511 chip trained after the restart
    for number, (index, trained, swapped) in enumerate(tags):
        if trained and swapped and index == equalizer.PN_LAST:
            return number + 1
    return None


def judge(decided, soft, codes, first):
    # (wrong decisions, mean square slicer error) of every whole segment from the first valid symbol
    segments = []
    number = first
    while number + SEGMENT_SYMBOLS <= len(decided):
        span = range(number, number + SEGMENT_SYMBOLS)
        wrong = sum(1 for n in span if decided[n] != codes[n])
        mean_square = sum(make_cases.slicer_error(soft[n]) ** 2 for n in span) / SEGMENT_SYMBOLS
        segments.append((wrong, mean_square))
        number += SEGMENT_SYMBOLS
    return segments


def fit(data, taps, inputs, slot_of, symbols):
    # feedforward and feedback coefficients and an offset, in units of u, fitted to x and the sent levels over the
    # given symbols
    level = 2 * np.array(data["codes"], dtype=float) - 7
    x = np.array(inputs, dtype=float)
    rows = []
    targets = []
    for n in symbols:
        s = slot_of[n]
        past = level[n - taps:n][::-1]
        rows.append(np.concatenate([x[s - np.arange(equalizer.FEEDFORWARD_TAPS)], -past, [1.0]]))
        targets.append(32.0 * level[n])
    weights = np.linalg.lstsq(np.array(rows), np.array(targets), rcond=None)[0]
    return weights[:equalizer.FEEDFORWARD_TAPS], weights[equalizer.FEEDFORWARD_TAPS:-1], weights[-1]


def least_squares(data, taps, inputs, slot_of, tags, first):
    # the fitted coefficients run from the first valid symbol with their own decisions fed back, trained symbols
    # excepted
    level = 2 * np.array(data["codes"], dtype=float) - 7
    x = np.array(inputs, dtype=float)
    count = len(slot_of)
    forward, backward, offset = fit(data, taps, inputs, slot_of, range(max(first, taps), count))
    fed = list(level[:first])
    decided = []
    soft = []
    for n in range(first, count):
        s = slot_of[n]
        y = forward @ x[s - np.arange(equalizer.FEEDFORWARD_TAPS)] - backward @ np.array(fed[-1:-taps - 1:-1]) + offset
        value = 2 * min(3, max(-4, int(np.floor(y / 64.0)))) + 1
        index, trained, _ = tags[n]
        fed.append(level[n] if trained else value)
        decided.append((7 + value) // 2)
        soft.append(int(np.floor(y / 2.0)))
    return [None] * first + decided, [0] * first + soft


def genie_levels(data, taps):
    # sent level of the symbol whose tag enters in each slot from the point of validity on
    model = Tagged(data["config"], taps)
    _, slot_of, _ = run_equalizer(model, data["slots"])
    first = validity(model.sent_tags)
    known = {}
    for n in range(first, len(slot_of)):
        known[slot_of[n] - equalizer.MAIN_TAP] = 2 * data["codes"][n] - 7
    return known


def evaluate(job):
    name, label, spec, taps = job
    data = stream(name)
    start = time.time()
    if spec[0] == "least squares":
        model = Tagged(data["config"], taps)
    elif spec[0] == "genie":
        model = Genie(data["config"], taps, genie_levels(data, taps))
    else:
        model = make_candidate(spec, data["config"], taps)
    if spec[0] == "replay":
        soft, slot_of, inputs = run_replayed(model, data["slots"], spec[1])
    elif spec[0] == "started":
        reference = Tagged(data["config"], taps)
        _, slot_of, inputs = run_equalizer(reference, data["slots"])
        first = validity(reference.sent_tags)
        if spec[1] == "pn511":
            # the first trained PN511 alone, as any training on it could learn at best
            symbols = range(first - (equalizer.PN_LAST + 1 - equalizer.PN_FIRST), first)
        else:
            symbols = range(max(first, taps), len(slot_of))
        coefficients = fit(data, taps, inputs, slot_of, symbols)
        soft, slot_of, inputs = run_started(model, data["slots"], slot_of[first], coefficients)
    else:
        soft, slot_of, inputs = run_equalizer(model, data["slots"])
    first = validity(model.sent_tags)
    segments = []
    if first is not None:
        if spec[0] == "least squares":
            decided, soft = least_squares(data, taps, inputs, slot_of, model.sent_tags, first)
        else:
            decided = [make_cases.decision(value) for value in soft]
        segments = judge(decided, soft, data["codes"], first)
    return {"channel": name, "label": label, "taps": taps, "first": first, "segments": segments,
            "soft": soft if spec == CANDIDATES["reset steps"] else None, "seconds": time.time() - start}


def expected_soft(folder, name):
    # soft symbols of a bench case's symbols.hex, as signed bytes
    words = [int(line, 16) for line in (folder / name / "symbols.hex").read_text().split("\n")[1:] if line]
    return [(word & 0xFF) - ((word & 0x80) << 1) for word in words]


CANDIDATES = {
    # the design, and what its taps allow
    "reset steps": ("registers", 0x8A, 0x8A),
    "least squares": ("least squares",),
    "fitted start, no adaptation": ("started", "valid", ("frozen",)),

    # bounds: no wrong decision fed back, the fit as a start, the fit to the first PN511 as a start
    "sent levels fed back": ("genie",),
    "fitted start, reset steps": ("started", "valid", ("registers", 0x8A, 0x8A)),
    "fitted start, track 11/11": ("started", "valid", ("registers", 0x8B, 0x8B)),
    "fitted start, track 12/12": ("started", "valid", ("registers", 0x8C, 0x8C)),
    "PN511 fitted start, no adaptation": ("started", "pn511", ("frozen",)),
    "PN511 fitted start, track 11/11": ("started", "pn511", ("registers", 0x8B, 0x8B)),
    "PN511 fitted start, track 12/12": ("started", "pn511", ("registers", 0x8C, 0x8C)),

    # step registers alone
    "track 9/10": ("registers", 0x89, 0x8A),
    "track 10/11": ("registers", 0x8A, 0x8B),
    "track 11/11": ("registers", 0x8B, 0x8B),
    "track 11/12": ("registers", 0x8B, 0x8C),
    "initial 7/7": ("registers", 0x7A, 0x7A),
    "initial 9/8": ("registers", 0x9A, 0x8A),
    "initial 8/9": ("registers", 0x8A, 0x9A),

    # small changes of the adaptation logic
    "gate 64": ("gated", 64),
    "gate 96": ("gated", 96),
    "gear 10 to 12": ("geared", [(10, 10), (10, 10), (11, 11), (11, 11), (12, 12)]),
    "training steps": ("split", 0, 0, True),
    "far taps +1": ("split", 24, 1, False),
    "far taps +2": ("split", 24, 2, False),
    "far taps past 12 +2": ("split", 12, 2, False),
    "far taps past 12 +3": ("split", 12, 3, False),
    "far taps past 12 +2, track 11/11": ("split", 12, 2, False, 0x8B, 0x8B),
    "graded 7/8/9": ("graded", [(170, (7, 7)), (340, (8, 8)), (514, (9, 9))], False),
    "graded 7/8/9, PN63": ("graded", [(170, (7, 7)), (340, (8, 8)), (514, (9, 9))], True),
    "graded, PN63, far taps past 12 +2": ("split graded", 12, 2, [(170, (7, 7)), (340, (8, 8)), (514, (9, 9))], True),

    # replay of the first trained field-sync segment
    "replay 2": ("replay", 2, ("registers", 0x8A, 0x8A)),
    "replay 4": ("replay", 4, ("registers", 0x8A, 0x8A)),
    "replay 8": ("replay", 8, ("registers", 0x8A, 0x8A)),
    "replay 4, track 11/11": ("replay", 4, ("registers", 0x8B, 0x8B)),
    "replay 4, far taps +2": ("replay", 4, ("split", 24, 2, False)),
    "replay 8, track 12/12": ("replay", 8, ("registers", 0x8C, 0x8C)),
    "replay 16, track 12/12": ("replay", 16, ("registers", 0x8C, 0x8C)),
}


def table(results, channels, labels, taps_list):
    by_key = {(r["channel"], r["label"], r["taps"]): r for r in results}
    print("{:36s} {:>4s}".format("candidate", "taps") + "".join(" {:>21s}".format(name) for name in channels)
          + " under the bars")
    for label in labels:
        for taps in taps_list:
            cells = []
            met = 0
            for name in channels:
                result = by_key[(name, label, taps)]
                segments = result["segments"]
                wrong = sum(w for w, _ in segments)
                judged = len(segments) * SEGMENT_SYMBOLS
                worst = max(w for w, _ in segments)
                worst_square = max(m for _, m in segments)
                if name in SLICER_JUDGED:
                    met += worst_square <= SLICER_MEAN_SQUARE_MAX
                else:
                    met += worst <= WRONG_DECISIONS_MAX
                if name in SLICER_JUDGED:
                    cells.append("{:5.2f}% {:3d} {:6.1f}".format(100.0 * wrong / judged, worst, worst_square))
                else:
                    cells.append("{:5.2f}% {:3d}".format(100.0 * wrong / judged, worst))
            print("{:36s} {:4d}".format(label, taps) + "".join(" {:>21s}".format(cell) for cell in cells)
                  + " {:>5d} of {}".format(met, len(channels)))


def rst_table(results, channels, labels, taps):
    # the same figures as a list-table for the run record
    by_key = {(r["channel"], r["label"], r["taps"]): r for r in results}
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - candidate ({} taps)".format(taps))
    for name in channels:
        print("     - ``{}``".format(name))
    for label in labels:
        print("   * - {}".format(label))
        for name in channels:
            segments = by_key[(name, label, taps)]["segments"]
            wrong = sum(w for w, _ in segments)
            rate = 100.0 * wrong / (len(segments) * SEGMENT_SYMBOLS)
            worst = max(w for w, _ in segments)
            if name in SLICER_JUDGED:
                print("     - {:.2f}%, {}, {:.1f}".format(rate, worst, max(m for _, m in segments)))
            else:
                print("     - {:.2f}%, {}".format(rate, worst))
    print()


def main():
    parser = argparse.ArgumentParser(description="adaptation candidates on precursor channels in the chip model")
    parser.add_argument("--candidates", nargs="*", default=list(CANDIDATES), help="candidate names")
    parser.add_argument("--channels", nargs="*", default=list(CHANNELS), help="channel names")
    parser.add_argument("--taps", nargs="*", type=int, default=[96, 120], help="feedback taps")
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--rst", action="store_true", help="also print the tables as list-tables")
    parser.add_argument("--segments", action="store_true", help="also print the wrong decisions of every segment")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of the bench's case folders")
    arguments = parser.parse_args()
    with multiprocessing.Pool(arguments.processes) as pool:
        pool.map(prepare, arguments.channels)
    jobs = [(name, label, CANDIDATES[label], taps) for label in arguments.candidates for taps in arguments.taps
            for name in arguments.channels]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(evaluate, jobs)
    for result in results:
        if result["first"] is None:
            sys.exit("{} has no trained PN511 after the restart".format(result["channel"]))
    table(results, arguments.channels, arguments.candidates, arguments.taps)
    if arguments.segments:
        for result in results:
            print("{} {} {} taps: {}".format(result["channel"], result["label"], result["taps"],
                                             " ".join(str(wrong) for wrong, _ in result["segments"])))
    if arguments.rst:
        for taps in arguments.taps:
            rst_table(results, arguments.channels, arguments.candidates, taps)

    # The reset steps with 96 taps are the design that the bench's cases were written from, so the study's
    # equalizer must give their symbols exactly.
    cases = pathlib.Path(arguments.cases)
    for result in results:
        if result["soft"] is not None and result["taps"] == 96 and result["channel"] in make_cases.CASES:
            if result["soft"] != expected_soft(cases, result["channel"]):
                sys.exit("{}: the reset steps do not give the symbols of {}".format(result["channel"], cases))
            print("{}: reset steps, 96 taps, give the symbols of {}".format(result["channel"], cases))


if __name__ == "__main__":
    main()
