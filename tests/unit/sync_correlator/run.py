#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import correlator
from pn import PN511_BITS, PN511_LEVELS, SEGMENT_SYNC

RTL_FILES = [
    "sync_correlator.sv",
    "sample_store.sv",
    "correlation_engine.sv",
    "lag_accumulator.sv",
    "estimate_statistics.sv",
    "pn_sequence.sv",
    "clock_gate.sv",
    "sram_1p_256x64.sv",
    "sram_collar.sv",
]

SRAM_MODELS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# first chips of the PN511 as printed in ATSC A/53 Part 2, section 5.3.2
PN511_FIRST_CHIPS = "0000000101111111110010101010111"

UNIT = 24
SAMPLE_LIMIT = 512
DATA_LEVELS = (-7, -5, -3, -1, 1, 3, 5, 7)
PILOT = 1.25


class Plan:
    # one estimate: where the reference path's PN starts and the configuration in force at its freeze
    def __init__(self, name, config, paths, noise, full_scale=False):
        self.name = name
        self.config = config
        self.paths = paths
        self.noise = noise
        self.full_scale = full_scale


DEFAULT = {"reference_lag": 64, "window_lead": 8, "noise_margin": 5, "window_threshold": 5}
ECHOES = [(0, 1.0, 0.0), (6, 0.3, -0.2), (150, 0.35, 0.25), (40, 0.05, 0.0)]

PLANS = [
    Plan("echoes", DEFAULT, ECHOES, 0.08),
    Plan("early", {"reference_lag": 100, "window_lead": 20, "noise_margin": 2, "window_threshold": 7},
         [(0, 0.8, 0.5), (-30, 0.2, 0.0), (9, -0.25, 0.3)], 0.15),
    Plan("wrapped_window", {"reference_lag": 10, "window_lead": 20, "noise_margin": 15, "window_threshold": 7},
         [(0, 0.0, 1.1), (3, 0.4, 0.0)], 0.05),
    Plan("full_scale", {"reference_lag": 64, "window_lead": 8, "noise_margin": 0, "window_threshold": 0}, [], 0.0,
         full_scale=True),
    Plan("noisy", DEFAULT, ECHOES, 0.3),
    # the overall peak outside P-32 to P+32, and an earlier path 24 lags ahead that a threshold of 1/8 leaves out
    Plan("clamped", {"reference_lag": 128, "window_lead": 8, "noise_margin": 5, "window_threshold": 3},
         [(0, 0.4, 0.3), (-24, 0.0, 0.15), (40, -1.0, 0.2)], 0.08),
    # the strongest path 29 lags after P and an earlier one at P, too far ahead to join its window
    Plan("later_strongest", DEFAULT, [(0, 0.12, 0.0), (29, 0.2, -0.9)], 0.08),
    # an earlier path 12 lags ahead that joins the strongest path's window, and one 20 ahead that cannot
    Plan("earlier_joins", DEFAULT, [(0, 1.0, 0.0), (-12, 0.3, 0.1)], 0.08),
    Plan("earlier_too_far", DEFAULT, [(0, 1.0, 0.0), (-20, 0.3, 0.1)], 0.08),
    # the strongest path at P+32, the end of the range, with an earlier path 12 lags ahead of it
    Plan("range_end", DEFAULT, [(32, 0.0, 1.0), (20, 0.3, 0.0), (-30, 0.2, 0.0)], 0.08),
    # Two equal paths 14 lags apart, and a path 248 lags late at lag 254, which the range P-32 to P+32 reaches as
    # k = -8, so that the window wraps over lag 0 and the path's guard wraps to lag 6.
    Plan("equal_paths", {"reference_lag": 6, "window_lead": 8, "noise_margin": 5, "window_threshold": 5},
         [(0, 0.7, 0.0), (14, 0.0, 0.7), (248, 0.4, 0.0)], 0.08),
    # paths every 16 lags, whose guards leave no noise lag, then every 24 lags, which leave a few
    Plan("crowded", DEFAULT, [(16 * k - 64, 0.5 + 0.03 * k, 0.1) for k in range(16)], 0.08),
    Plan("sparse_noise", DEFAULT, [(24 * k - 64, 0.5 + 0.03 * k, 0.1) for k in range(10)], 0.08),
]

# The noise estimate must follow the thermal noise within this ratio once it lies above the PN sidelobes.
NOISE_TOLERANCE = 1.3


def clip(value):
    return max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT - 1, value))


def build_stream(rng, symbols, field_syncs):
    # half-symbol samples of a single branch: symbol levels, linear interpolation between them, multipath and noise
    levels = [rng.choice(DATA_LEVELS) for _ in range(symbols)]
    for start, plan in field_syncs:
        for offset, level in enumerate(SEGMENT_SYNC):
            levels[start - 4 + offset] = level
        for offset, level in enumerate(PN511_LEVELS):
            levels[start + offset] = level
    half = []
    for index in range(symbols):
        following = levels[index + 1] if index + 1 < symbols else 0
        half.append(levels[index])
        half.append((levels[index] + following) / 2)
    samples = [(0, 0)] * len(half)
    regions = []
    for start, plan in field_syncs:
        regions.append((2 * start - 1600, 2 * start + 1600, plan))
    for position in range(len(half)):
        plan = None
        for first, last, candidate in regions:
            if first <= position < last:
                plan = candidate
        if plan is None:
            plan = PLANS[0]
        if plan.full_scale:
            continue
        real = PILOT
        imaginary = 0.0
        for delay, gain_real, gain_imaginary in plan.paths:
            source = position - delay
            if 0 <= source < len(half):
                real += gain_real * half[source]
                imaginary += gain_imaginary * half[source]
        real += rng.gauss(0.0, plan.noise * 7)
        imaginary += rng.gauss(0.0, plan.noise * 7)
        samples[position] = (clip(int(round(real * UNIT))), clip(int(round(imaginary * UNIT))))
    for start, plan in field_syncs:
        if not plan.full_scale:
            continue
        # every sample at full scale, the on-time ones following the PN, so the reference lag reaches its bound
        for position in range(2 * start - 1600, 2 * start + 1600):
            value = rng.choice((SAMPLE_LIMIT - 1, -SAMPLE_LIMIT))
            samples[position] = (value, rng.choice((SAMPLE_LIMIT - 1, -SAMPLE_LIMIT)))
        for offset, level in enumerate(PN511_LEVELS):
            value = SAMPLE_LIMIT - 1 if level > 0 else -SAMPLE_LIMIT
            samples[2 * (start + offset)] = (value, value)
    return samples


def build_slots(seed):
    rng = random.Random(seed)

    # Reference path PN starts, spaced so that each freeze comes a few dozen slots after the store has refilled,
    # except the one that comes exactly when it has.
    pn_starts = []
    previous = None
    for plan in PLANS:
        if previous is None:
            start = 1500
        elif plan.name == "noisy":
            start = previous[0] + correlator.REFILL_SLOTS + 1 + (plan.config["reference_lag"] - previous[1]) // 2
        else:
            start = previous[0] + 1540
        pn_starts.append(start)
        previous = (start, plan.config["reference_lag"])
    field_syncs = list(zip(pn_starts, PLANS))
    symbols = pn_starts[-1] + 2000
    samples = build_stream(rng, symbols, field_syncs)

    freeze = {}
    for start, plan in field_syncs:
        # the oldest stored sample is P samples before the PN start
        last_sample = 2 * start - plan.config["reference_lag"] + correlator.STORE_SAMPLES - 1
        freeze[(last_sample - 1) // 2] = plan
    order = sorted(freeze)
    noisy = [plan.name for plan in PLANS].index("noisy")
    refused = [
        # before the store is full, during the first estimate, one slot before the store has refilled, and after
        # it has refilled while the weight generator is busy
        200,
        order[0] + 100,
        order[noisy - 1] + correlator.REFILL_SLOTS,
        order[0] + correlator.REFILL_SLOTS + 10,
    ]
    slots = []
    config = dict(PLANS[0].config)
    for index in range(symbols):
        flags = {"freeze": False, "busy": False}
        if index in freeze:
            config = dict(freeze[index].config)
            flags["freeze"] = True
        if index in refused:
            flags["freeze"] = True
            flags["busy"] = index == refused[-1]
        idle = rng.choice((0, 0, 1, 1, 2, 3))
        slots.append((samples[2 * index], samples[2 * index + 1], flags, idle, dict(config)))
    return slots


def write_slots(slots, path):
    with open(path, "w") as handle:
        for first, second, flags, idle, config in slots:
            word = config["reference_lag"] << 64
            word |= config["window_lead"] << 56
            word |= config["window_threshold"] << 52
            word |= config["noise_margin"] << 48
            word |= int(flags["freeze"]) << 45
            word |= int(flags["busy"]) << 44
            word |= idle << 40
            word |= (first[0] & 0x3FF) << 30
            word |= (first[1] & 0x3FF) << 20
            word |= (second[0] & 0x3FF) << 10
            word |= second[1] & 0x3FF
            handle.write(f"{word:018x}\n")


def expected_events(slots):
    # step the model slot by slot with the cycle of each capture, resuming the store when the estimate completes
    unit = correlator.SyncCorrelator()
    cycle = 0
    accepted = None
    events = []
    for first, second, flags, idle, config in slots:
        capture_cycle = cycle + 11
        if accepted is not None and capture_cycle >= accepted[0] + accepted[1]:
            result = unit.complete()
            events.append((accepted[0], accepted[1], accepted[2], result))
            accepted = None
        if unit.capture((first, second), flags["freeze"], flags["busy"], config):
            accepted = (capture_cycle, unit.estimate_cycles(), unit.store.delta())
        cycle += 12 + idle
    return events


def simulate(build, slot_path, slot_count, output_path, threads):
    sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [str(ROOT / "rtl" / name) for name in RTL_FILES]
    sources += [str(sram / name) for name in SRAM_MODELS]
    sources.append(str(pathlib.Path(__file__).parent / "sg13g2_slgcp_1.sv"))
    sources.append(str(pathlib.Path(__file__).parent / "sync_correlator_tb.sv"))
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "sync_correlator_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
        "--Mdir", str(build / "obj"), "-o", "sync_correlator_tb",
    ] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=600)
    subprocess.run([str(build / "obj" / "sync_correlator_tb"), f"+slots={slot_path}", f"+count={slot_count}",
                    f"+output={output_path}"],
                   check=True, stdout=subprocess.DEVNULL, timeout=600)


def check_pn(build, threads):
    failures = []
    reference = "".join(str(bit) for bit in PN511_BITS)
    if not reference.startswith(PN511_FIRST_CHIPS) or reference.count("1") != 256:
        failures.append("model PN511 differs from the standard's first chips or balance")
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "pn_sequence_tb",
        "--Mdir", str(build / "pn_obj"), "-o", "pn_sequence_tb",
        str(ROOT / "rtl" / "pn_sequence.sv"), str(pathlib.Path(__file__).parent / "pn_sequence_tb.sv"),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, timeout=600)
    output_path = build / "pn.txt"
    subprocess.run([str(build / "pn_obj" / "pn_sequence_tb"), f"+output={output_path}"],
                   check=True, stdout=subprocess.DEVNULL, timeout=600)
    steps = [line.split() for line in open(output_path)]
    for step, (chip, first, second) in enumerate(steps):
        # the restart in step 600 takes effect from step 601
        since = step if step <= 600 else step - 601
        if int(chip) != PN511_BITS[since % 511]:
            failures.append(f"pn_sequence chip {step} wrong")
            break
        if (int(first), int(second)) != (PN511_BITS[2 * since % 511], PN511_BITS[(2 * since + 1) % 511]):
            failures.append(f"pn_sequence double step {step} wrong")
            break
    return failures


def parse(output_path):
    readies = []
    busies = []
    reads = []
    finished = False
    with open(output_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "ready":
                readies.append(tuple(int(value) for value in fields[1:]))
            elif fields[0] == "busy":
                busies.append(int(fields[1]))
            elif fields[0] == "read":
                reads.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif fields[0] == "end":
                finished = True
    return readies, busies, reads, finished


def thermal_power(plan):
    # noise in Q units: each stored component has variance (7 x noise x UNIT / 4)^2, and c sums 511 of them over 2
    deviation = 7 * plan.noise * UNIT / 4
    return 2 * 511 * deviation * deviation / 4 / 256


def check_noise(events):
    # outcomes of the sidelobe subtraction, and the estimate against the thermal noise of the noisy plan
    failures = []
    outcomes = set()
    for number, event in enumerate(events):
        result = event[3]
        plan = PLANS[number]
        sidelobes = correlator.sidelobe_power(result.path_energy)
        floor = result.path_energy >> correlator.FLOOR_SHIFT
        if result.noise_power == floor:
            outcomes.add("floor")
        else:
            outcomes.add("subtracted")
        print(f"{plan.name}: path energy {result.path_energy} sidelobes {sidelobes} floor {floor} "
              f"thermal {thermal_power(plan):.1f} noise {result.noise_power}")
        if plan.name == "noisy":
            ratio = result.noise_power / thermal_power(plan)
            if not 1 / NOISE_TOLERANCE <= ratio <= NOISE_TOLERANCE:
                failures.append(f"noisy: noise {result.noise_power} against thermal {thermal_power(plan):.1f}")
    if outcomes != {"floor", "subtracted"}:
        failures.append(f"noise outcomes seen: {sorted(outcomes)}, both the floor and the subtraction needed")
    return failures


def check(events, readies, busies, reads, finished):
    failures = []
    if not finished:
        failures.append("simulation did not reach the end of the slot file")
    if len(readies) != len(events):
        failures.append(f"{len(readies)} estimates seen, {len(events)} expected")
    for number, (event, ready) in enumerate(zip(events, readies)):
        accept_cycle, latency, delta, result = event
        ready_cycle, peak_lag, peak_power, noise_power, window_offset, window_clamps, path_offset = ready
        name = PLANS[number].name
        if ready_cycle - accept_cycle != latency:
            failures.append(f"{name}: estimate took {ready_cycle - accept_cycle} cycles, expected {latency}")
        clamps = sum(1 for earlier in events[:number + 1] if earlier[3].window_clamped)
        if (window_offset, window_clamps) != (result.window_offset, clamps):
            failures.append(f"{name}: window offset {window_offset} and {window_clamps} clamps, expected "
                            f"{result.window_offset} and {clamps}")
        if path_offset != result.path_offset:
            failures.append(f"{name}: path offset {path_offset}, expected {result.path_offset}")
        if number > 0 and accept_cycle + 1 not in busies:
            failures.append(f"{name}: estimate_ready did not fall in the cycle after the accepted pair")
        summary = (result.peak_lag, result.peak_power, result.noise_power)
        if (peak_lag, peak_power, noise_power) != summary:
            failures.append(f"{name}: outputs {(peak_lag, peak_power, noise_power)}, expected {summary}")
        words = correlator.lag_words(result)
        following = readies[number + 1][0] if number + 1 < len(readies) else None
        seen = set()
        for read_cycle, address, data in reads:
            if read_cycle < ready_cycle or (following is not None and read_cycle >= following):
                continue
            if address in words:
                seen.add(address)
                if data != words[address]:
                    failures.append(f"{name}: word {address} read {data:016x}, expected {words[address]:016x}")
        if seen != set(words):
            failures.append(f"{name}: {len(words) - len(seen)} result words never read back")
        print(f"{name}: delta {delta} cycles {ready_cycle - accept_cycle} "
              f"peak lag {peak_lag} power {peak_power} noise {noise_power} lags {result.noise_lags} "
              f"window offset {window_offset} clamped {int(result.window_clamped)} path offset {path_offset} "
              f"c[peak] {result.c[result.peak_lag]}")
    return failures


# Each planted fault changes one rule of the model by one step, and the comparison with the RTL must fail.
PLANTED = (
    ("REFILL_SLOTS", -1),
    ("NOISE_GUARD", -1),
    ("PATH_MARGIN", -1),
)


def check_planted(slots, outputs):
    failures = []
    for name, change in PLANTED:
        value = getattr(correlator, name)
        setattr(correlator, name, value + change)
        try:
            planted = expected_events(slots)
            with open(os.devnull, "w") as quiet:
                standard = sys.stdout
                sys.stdout = quiet
                try:
                    found = check(planted, *outputs)
                finally:
                    sys.stdout = standard
        finally:
            setattr(correlator, name, value)
        if found:
            print(f"planted {name} {value + change}: reported, {found[0]}")
        else:
            failures.append(f"planted {name} {value + change} not reported")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/unit/sync_correlator"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    slots = build_slots(arguments.seed)
    slot_path = build / "slots.hex"
    output_path = build / "events.txt"
    write_slots(slots, slot_path)
    if output_path.exists():
        output_path.unlink()

    events = expected_events(slots)
    simulate(build, slot_path, len(slots), output_path, arguments.threads)
    failures = check_pn(build, arguments.threads)
    failures += check(events, *parse(output_path))
    failures += check_noise(events)
    failures += check_planted(slots, parse(output_path))

    for failure in failures:
        print("FAIL", failure)
    if failures:
        print("sync_correlator: FAIL")
        return 1
    print("sync_correlator: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
