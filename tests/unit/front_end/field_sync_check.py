#!/usr/bin/env python3
import argparse
import cmath
import math
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np

import chip
import front_end
import stimulus
from front_end import FieldSyncDetector, FrontEnd
from pn import PN511_BITS, PN511_SIGNS, SEGMENT_SYNC
from stimulus import Antenna, Path, Stimulus, SEGMENT_SYMBOLS

# synthetic streams: pilot level and symbol level 1 in counts, as the front end sees them at the usual input level
PILOT_LEVEL = 25
SYMBOL_LEVEL = 20
FIELD_SEGMENTS = 2
PN511_FIRST = 4
DATA_LEVELS = (-7, -5, -3, -1, 1, 3, 5, 7)

# a PN511 end declared with a score of exactly the threshold, and one with two less
EDGE_CHIPS = 24


class Stream:
    def __init__(self, name, threshold, on_time, levels, restarts=(), expected=None, limit=None):
        self.name = name
        self.threshold = threshold
        self.on_time = on_time
        self.levels = levels
        self.restarts = set(restarts)
        # slots that must declare, and the most declarations allowed elsewhere
        self.expected = expected
        self.limit = limit


class Recorder(FieldSyncDetector):
    def __init__(self, threshold):
        super().__init__(threshold)
        self.inputs = []

    def step(self, on_time, pilot_level):
        self.inputs.append((on_time, pilot_level))
        return super().step(on_time, pilot_level)


def polar(magnitude, degrees):
    return cmath.rect(magnitude, math.radians(degrees))


def pn511_ends(on_time, levels):
    # the last chip of every PN511 in a stream, found by correlation with its signs
    signs = np.where(np.array(on_time) - np.array(levels) >= 0, 1, -1)
    correlation = np.correlate(signs, np.array(PN511_SIGNS), mode="valid")
    return [int(start) + 510 for start in np.flatnonzero(correlation > 255)]


def echo_stream(seed):
    # Branch A with an echo of 0.4 30 symbols after its path at -78 degrees, sampled three quarters of a half
    # symbol early, so that the on-time samples come on the odd lines. About 13% of the chips of every PN511 are
    # wrong, the same ones in every field.
    first_sync = 300 + 2 * SEGMENT_SYMBOLS
    plan = Stimulus(
        2 * (first_sync + 8 * 4 * SEGMENT_SYMBOLS) + 130,
        (Antenna([Path(0, polar(1.0, 0)), Path(60, polar(0.4, -78))], snr_db=36),
         Antenna([Path(0, polar(0.3, 0))], snr_db=24)),
        first_sync, field_segments=4, level=20.0, timing_offset=-0.75, seed=seed)
    samples = stimulus.generate(plan)["samples"]
    model = FrontEnd({"field_segments": 4})
    model.field_sync = Recorder(model.field_threshold)
    branch_a, branch_b = chip.sample_lists(samples)
    for _ in model.slots(branch_a, branch_b):
        pass
    on_time = [value for value, _ in model.field_sync.inputs]
    levels = [level for _, level in model.field_sync.inputs]
    ends = pn511_ends(on_time, levels)
    wrong = 0
    for end in ends:
        for index in range(511):
            wrong += int(on_time[end - 510 + index] - levels[end - 510 + index] >= 0) != PN511_BITS[index]
    print("echo {}: {} PN511 ends, {:.1%} of their chips wrong".format(seed, len(ends), wrong / (511 * len(ends))))
    return Stream("echo {}".format(seed), 48, on_time, levels, expected=ends, limit=1)


def symbols_stream(rng, fields, copies=()):
    # field-sync segments and data segments of random levels, with PN511 chips copied into data segments
    symbols = []
    ends = []
    for segment in range(fields * FIELD_SEGMENTS):
        values = [int(value) for value in rng.choice(DATA_LEVELS, SEGMENT_SYMBOLS)]
        values[0:4] = SEGMENT_SYNC
        if segment % FIELD_SEGMENTS == 0:
            values[PN511_FIRST:PN511_FIRST + 511] = [5 * sign for sign in PN511_SIGNS]
            ends.append(len(symbols) + PN511_FIRST + 510)
        for copy_segment, last, count in copies:
            if copy_segment == segment:
                values[last + 1 - count:last + 1] = [5 * sign for sign in PN511_SIGNS[-count:]]
        symbols += values
    return symbols, ends


def synthetic(name, seed, fields, threshold=48, copies=(), inverted=(), restarts=(), skip=()):
    rng = np.random.default_rng(seed)
    symbols, ends = symbols_stream(rng, fields, copies)
    noise = rng.normal(0.0, 2.0, len(symbols))
    on_time = [int(round(PILOT_LEVEL + SYMBOL_LEVEL * symbol + extra)) for symbol, extra in zip(symbols, noise)]
    for first, count in inverted:
        for index in range(first, first + count):
            on_time[index] = 2 * PILOT_LEVEL - on_time[index]
    levels = [PILOT_LEVEL] * len(symbols)
    expected = [end for number, end in enumerate(ends) if number not in skip]
    expected += [segment * SEGMENT_SYMBOLS + last for segment, last, _ in copies]
    return Stream(name, threshold, on_time, levels, restarts, sorted(expected), limit=0), ends


def streams():
    result = [echo_stream(2), echo_stream(4)]

    # eight wrong chips in a row near the end of the third PN511, which its tracker must give up
    clean, ends = synthetic("clean", 3, 6)
    result.append(clean)
    burst_first = ends[2] - 510 + 495
    burst, _ = synthetic("burst", 3, 6, inverted=((burst_first, 8),), skip=(2,))
    result.append(burst)

    # the last 64 chips of a PN511 at symbols 428 to 491 of a data segment, declared there
    copied, _ = synthetic("copied", 5, 4, copies=((3, 491, 64),))
    result.append(copied)

    # restarts that leave the tracker exactly the threshold's worth of chips to the end of one PN511, and one chip
    # less before the next
    restarts = (ends[1] - EDGE_CHIPS - 1, ends[3] - EDGE_CHIPS)
    edge, _ = synthetic("edge", 3, 6, restarts=restarts, skip=(3,))
    result.append(edge)

    # data only, where declarations are rare, and the same with a threshold of 0 and one above the score's range
    rng = np.random.default_rng(7)
    data = []
    for _ in range(2000):
        data += list(SEGMENT_SYNC) + [int(value) for value in rng.choice(DATA_LEVELS, SEGMENT_SYMBOLS - 4)]
    on_time = [PILOT_LEVEL + SYMBOL_LEVEL * symbol for symbol in data]
    levels = [PILOT_LEVEL] * len(data)
    result.append(Stream("data", 48, on_time, levels, limit=2))
    result.append(Stream("data, threshold 0", 0, on_time, levels))
    echo = result[0]
    result.append(Stream("echo, threshold 256", 256, echo.on_time, echo.levels, expected=[], limit=0))
    return result


def model_declarations(stream):
    detector = FieldSyncDetector(stream.threshold)
    found = []
    for slot, (value, level) in enumerate(zip(stream.on_time, stream.levels)):
        if detector.step(value, level):
            found.append(slot)
        if slot in stream.restarts:
            detector.restart()
    return found


def build(folder, threads):
    binary = folder / "obj" / "field_sync_detector_tb"
    command = ["verilator", "--binary", "-j", str(threads), "--top-module", "field_sync_detector_tb",
               "--Mdir", str(folder / "obj"), "-o", "field_sync_detector_tb",
               str(ROOT / "rtl" / "field_sync_detector.sv"),
               str(ROOT / "tests" / "unit" / "front_end" / "field_sync_detector_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not binary.exists():
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        return None
    return binary


def rtl_declarations(binary, folder, number, stream):
    input_path = folder / "inputs_{}.hex".format(number)
    log_path = folder / "declared_{}.txt".format(number)
    words = []
    for slot, (value, level) in enumerate(zip(stream.on_time, stream.levels)):
        restart = int(slot in stream.restarts)
        words.append("{:06x}".format((restart << 21) | ((level & 0x7FF) << 10) | (value & 0x3FF)))
    input_path.write_text("\n".join(words) + "\n")
    if log_path.exists():
        log_path.unlink()
    arguments = [str(binary), "+inputs=" + str(input_path), "+log=" + str(log_path),
                 "+slots={}".format(len(words)), "+threshold={}".format(stream.threshold)]
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not log_path.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        return None
    found = []
    complete = False
    for line in log_path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "declared":
            found.append(int(fields[1]))
        elif fields[0] == "slots":
            complete = int(fields[1]) == len(words)
    return found if complete else None


def compare(stream, rtl, model):
    errors = []
    if rtl != model:
        differing = sorted(set(rtl) ^ set(model))
        errors.append("{}: rtl and model differ at slots {}".format(stream.name, differing[:10]))
    if stream.expected is not None:
        missed = sorted(set(stream.expected) - set(model))
        if missed:
            errors.append("{}: no declaration at slots {}".format(stream.name, missed))
    if stream.limit is not None:
        extra = sorted(set(model) - set(stream.expected or ()))
        if len(extra) > stream.limit:
            errors.append("{}: {} declarations elsewhere, at most {} allowed".format(stream.name, len(extra),
                                                                                  stream.limit))
    return errors


# Each planted fault changes one rule of the model by one step, and the comparison with the RTL must fail.
PLANTED = (
    ("PN_MISMATCH_LIMIT", 1),
    ("PN_AGREE_STEP", -1),
    ("PN_DIFFER_STEP", -1),
)


def check_planted(cases, rtl_results):
    errors = []
    for name, change in PLANTED:
        value = getattr(front_end, name)
        setattr(front_end, name, value + change)
        try:
            reported = [stream.name for stream, rtl in zip(cases, rtl_results)
                        if compare(stream, rtl, model_declarations(stream))]
        finally:
            setattr(front_end, name, value)
        if reported:
            print("planted {} {}: reported in {}".format(name, value + change, ", ".join(reported)))
        else:
            errors.append("planted {} {} not reported".format(name, value + change))
    return errors


def main():
    parser = argparse.ArgumentParser(description="field-sync detector rtl against model/front_end.py")
    parser.add_argument("--build", default=str(ROOT / "build" / "fe" / "field_sync"))
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)

    binary = build(folder, arguments.threads)
    if binary is None:
        print("FAIL field sync detector: the bench does not build")
        return 1
    cases = streams()
    errors = []
    rtl_results = []
    for number, stream in enumerate(cases):
        rtl = rtl_declarations(binary, folder, number, stream)
        if rtl is None:
            errors.append("{}: simulation failed".format(stream.name))
            rtl = []
        model = model_declarations(stream)
        rtl_results.append(rtl)
        errors += compare(stream, rtl, model)
        print("{:20s} {:8d} slots, threshold {:3d}, {} declared, {} expected".format(
            stream.name, len(stream.on_time), stream.threshold, len(model),
            "-" if stream.expected is None else len(stream.expected)))
    errors += check_planted(cases, rtl_results)
    for error in errors[:40]:
        print(error)
    if errors:
        print("FAIL field sync detector: {} errors".format(len(errors)))
        return 1
    print("PASS field sync detector")
    return 0


if __name__ == "__main__":
    sys.exit(main())
