import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import branches  # noqa: E402
from branches import Branches, LAGS, NOMINAL_GAIN, combined_gain  # noqa: E402
from correlator import REFILL_SLOTS, RESET_SLOTS  # noqa: E402

ESTIMATE_LATENCY = 300

# A run: configuration, segment length in test slots, slots with a relock tag, slots with a turn of the NCO, slot
# ranges without idle cycles, and re-estimations as (freeze slot, boundary of the swap, estimate maker, window offsets
# found, starve) where starve leaves no idle cycle from the freeze until that boundary. Every fourth segment is a
# field-sync segment. Fades flag a branch over slot ranges: across a freeze and its swap, within a field, both
# branches at once, and the other branch straight after. After each fade the acquisition branch (B in odd_window, A
# in the others) passes alone until the swap of an estimate accepted after the fade's end.
#
# In even_window the first estimate places A's window while B, flagged, keeps its window, delay, factor and zero taps.
# The second, exactly when the correlators' stores have refilled, asks for a move that the third freeze cancels. The
# fourth, with A flagged, keeps A's window, factor and taps, which then pass alone in the hold, and moves B (its delay
# falling). The fifth moves A (its delay rising) and B at a field-sync segment, and after a relock the sixth places
# both windows again. The extra freezes are refused: before the stores are full, while a re-estimation runs, one slot
# before the stores have refilled, and 600 slots after a fade ends.
#
# In frame_turns the NCO turns 639 slots before a freeze, which is refused, and 640 before the first run's freeze,
# after the first swap, during the second run's arithmetic, while the third run writes its tap words, and in the
# switch of the fourth after filter B has changed bank and before filter A has, each turn but the first two with a fade
# of A. The next turn comes with a freeze that the stores would take, and the freeze of the next slot is refused too.
# Then A, the acquisition branch, is flagged in slot T + 31 of the fifth run's switch, whose swap waits a slot and is
# kept, the sixth run is cancelled by a turn in its slot T + 31, and the seventh by the turn of a handover in its
# slot T + 31, which comes in T + 32. The eighth runs to its swap.
RUNS = {
    "even_window": {
        "config": {"reference_lag": 64, "window_lead": 8, "swap_boundary": 2},
        "segment": 480,
        "extra_freezes": (600, 1900, 2700, 1680 + REFILL_SLOTS, 9450),
        "relocks": (9400,),
        "turns": (),
        "acquisition_branch": 0,
        "fades": ((1500, 2400, "b"), (3300, 3900, "a"), (6100, 6500, "a"), (8000, 8100, "ab"), (8100, 8300, "b"),
                  (8700, 8850, "b")),
        "reestimations": (
            (1680, 2, "paths", (0, 6), False),
            (1681 + REFILL_SLOTS, 2, "faded", (8, 6), False),
            (4700, 3, "weak", (2, 6), True),
            (6200, 2, "strong", (-12, 6), False),
            (7700, 2, "inverted", (-12, 30), False),
            (9650, 2, "boosted", (-4, 20), False),
        ),
        "slots": 10800,
    },
    "odd_window": {
        "config": {"reference_lag": 4, "window_lead": 9, "swap_boundary": 3},
        "segment": 200,
        "extra_freezes": (1050, 1800),
        "relocks": (),
        "turns": (),
        "acquisition_branch": 1,
        "fades": ((850, 1300, "a"), (2400, 3000, "b")),
        "reestimations": (
            (900, 3, "paths", (0, -8), False),
            (2500, 4, "extremes", (-32, 32), True),
        ),
        "slots": 3700,
    },
    "frame_turns": {
        "config": {"reference_lag": 64, "window_lead": 8, "swap_boundary": 2},
        "segment": 200,
        "extra_freezes": (840, 6816, 6817),
        "relocks": (),
        "turns": (200, 1300, 2440, 4120, 5614, 6816, 9231, 10632),
        "starves": ((3900, 4110),),
        "acquisition_branch": 0,
        "fades": ((2440, 2470, "a"), (4120, 4150, "a"), (5614, 5650, "a"), (7831, 7860, "a"), (10631, 10660, "a")),
        "reestimations": (
            (841, 2, "paths", (0, -8), False),
            (2400, 2, "strong", (2, -6), False),
            (3900, 2, "paths", (0, -8), False),
            (5360, 2, "faded", (0, -8), False),
            (7457, 2, "inverted", (0, -8), False),
            (8913, 2, "paths", (0, -8), False),
            (10369, 2, "strong", (2, -6), False),
            (11825, 2, "paths", (0, -8), False),
        ),
        "slots": 12400,
    },
}


def pulse(offset):
    # a short complex pulse standing in for the VSB pulse at half-symbol lags
    return math.exp(-(offset / 1.6) ** 2) * complex(math.cos(math.pi * offset / 4), math.sin(math.pi * offset / 4))


def clamp(value):
    return max(-32704, min(32704, int(round(value))))


def channel(rng, config, paths, level, noise):
    lag_of_reference = config["reference_lag"]
    estimate = []
    for lag in range(LAGS):
        value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
        for delay, gain in paths:
            offset = (lag - lag_of_reference - delay + 128) % LAGS - 128
            if abs(offset) < 8:
                value += 2555 / 8 * level * gain * pulse(offset)
        estimate.append((clamp(value.real), clamp(value.imag)))
    return estimate


def estimates(rng, kind, config):
    if kind == "paths":
        c_a = channel(rng, config, ((0, 1.0), (5, 0.4j), (-3, -0.2)), 24, 40)
        c_b = channel(rng, config, ((0, 0.6 - 0.5j), (9, 0.3)), 24, 60)
        return c_a, c_b, 750, 1400
    if kind == "faded":
        c_a = channel(rng, config, ((0, 0.7), (5, 0.3j)), 24, 40)
        c_b = channel(rng, config, ((0, 1.1 + 0.2j), (12, -0.25)), 24, 30)
        return c_a, c_b, 0, 2300
    if kind in ("strong", "inverted", "boosted"):
        # Against the taps of the channel before, "strong" gives an old gain between 2^28 and 2^29, "inverted" a
        # negative one and "boosted" about five times the nominal, which covers each limit of ff_rescale.
        factor = {"strong": 1, "inverted": -1, "boosted": -5}[kind]
        c_a = channel(rng, config, ((0, 0.3 * factor), (5, 0.06j * factor)), 24, 40)
        c_b = channel(rng, config, ((1, 0.18j * factor),), 24, 40)
        return c_a, c_b, 900, 900
    if kind == "weak":
        c_a = channel(rng, config, ((0, 0.02),), 24, 3)
        c_b = channel(rng, config, ((1, 0.01j),), 24, 3)
        return c_a, c_b, 3, 5
    # a full-scale path on one branch, an echo at the window's edge and the largest noise on the other
    c_a = channel(rng, config, ((0, 4.2), (14, -1.5)), 24, 200)
    c_b = channel(rng, config, ((-8, 0.5j), (15, 0.8)), 24, 500)
    return c_a, c_b, 65535, 40000


class InjectedBranches(Branches):
    # The estimates made up here reach the RTL through a stand-in of the correlator read port, so the model takes
    # them directly instead of correlating.
    def __init__(self, config, injected, boundaries):
        super().__init__(config, clear_lead=config["window_lead"])
        self.refill = RESET_SLOTS
        self.refill_slots = REFILL_SLOTS
        self.injected = list(injected)
        self.boundaries_planned = list(boundaries)
        self.current = None
        self.gains = []

    def capture(self, pair_a, pair_b, freeze):
        # the correlators' rule: slot ends since the last accepted freeze
        refilled = self.refill == self.refill_slots
        self.refill = min(self.refill + 1, self.refill_slots)
        if freeze and not self.busy and refilled:
            self.refill = 0
            return True
        return False

    def estimates_at_freeze(self):
        c_a, c_b, noise_a, noise_b, offsets = self.injected.pop(0)
        self.current = self.boundaries_planned.pop(0)
        return c_a, c_b, noise_a, noise_b, offsets, self.config

    def load(self, offsets):
        # combined gain of each set of new taps on its own estimate, 1 unless weights saturate
        ff_rescale = super().load(offsets)
        c_a, c_b, _, _, config = self.estimate
        gain = combined_gain(self.filter_a.banks[1 - self.filter_a.active], self.filter_b.banks[1 - self.filter_b.active],
                             c_a, c_b, config, offsets)
        self.gains.append(f"{gain / NOMINAL_GAIN:.4f}")
        return ff_rescale

    def in_time(self, number):
        return number >= self.current


def sample(rng, scale):
    return max(-512, min(511, int(rng.gauss(0, scale))))


def halfway_pair(matched_filter, rng, scale):
    # a pair for which the filter's sum lies exactly halfway between two outputs, so its rounding is seen
    taps = matched_filter.taps()
    older = matched_filter.history[2:]
    fixed = sum(wr * xr - wi * xi for (wr, wi), (xr, xi) in zip(taps, older))
    for _ in range(20000):
        values = [sample(rng, scale) for _ in range(4)]
        pair = ((values[0], values[1]), (values[2], values[3]))
        total = fixed
        for (wr, wi), (xr, xi) in zip(taps[22:], pair):
            total += wr * xr - wi * xi
        if total % 2048 == 1024:
            return values
    return None


def hex_value(value, bits):
    return value & ((1 << bits) - 1)


def fade_flags(run, slot):
    flags = [0, 0]
    for first, last, branches in run["fades"]:
        if first <= slot < last:
            for branch in branches:
                flags["ab".index(branch)] = 1
    return flags


def no_hold(model):
    stepped = model.step

    def step(slot):
        outputs = stepped(slot)
        model.fade_hold = 0
        return outputs
    return step


def no_absent(model):
    started = model.reestimation

    def reestimation():
        model.freeze_absent = (0, 0)
        started()
    return reestimation


def turn_open(model):
    stepped = model.step

    def step(slot):
        outputs = stepped(slot)
        model.turn_slots = branches.QUIET_SLOTS
        return outputs
    return step


def make(run_name, out_dir, planted=None):
    run = RUNS[run_name]
    rng = random.Random(run_name)
    config = dict(run["config"])
    segment = run["segment"]
    total = run["slots"]

    injected = []
    planned = []
    freezes = set(run["extra_freezes"])
    starved = []
    for freeze_slot, boundary, kind, offsets, starve in run["reestimations"]:
        injected.append(estimates(rng, kind, config) + (offsets,))
        planned.append(boundary)
        freezes.add(freeze_slot)
        if starve:
            # the boundary slot of the planned swap minus one segment: no idle cycle before it
            first_boundary = (freeze_slot // segment + 1) * segment
            starved.append((freeze_slot, first_boundary + (boundary - 2) * segment))
    starved += run.get("starves", ())

    model = InjectedBranches(config, injected, planned)
    if planted == "early_refill":
        # a freeze one slot before the stores have refilled accepted, which the RTL must refuse
        model.refill_slots = REFILL_SLOTS - 1
    if planted == "no_quiet":
        # a freeze over the end of a fade accepted, which the RTL must refuse
        branches.QUIET_SLOTS = 0
    if planted == "no_hold":
        # both branches combined again as soon as a fade ends, which the RTL must not do
        model.step = no_hold(model)
    if planted == "turn_open":
        # a freeze over pairs from before a turn of the NCO accepted, which the RTL must refuse
        model.step = turn_open(model)
    if planted == "swap_at_end":
        # the swap made final only at the end of the switch, which the RTL must not do
        branches.RELEASE_SLOT = branches.SWITCH_SLOTS
    if planted == "no_absent":
        # a branch flagged at the freeze re-estimated like a present one, which the RTL must not do
        model.reestimation = no_absent(model)
    slot_lines = []
    expect_lines = []
    for slot in range(total):
        locked = 1 if slot >= 100 else 0
        index = slot % segment if locked else rng.randrange(1024) % 832
        scale = (60, 150, 400)[(slot // segment) % 3]
        values = [sample(rng, scale) for _ in range(8)]
        if slot % 23 == 5 and not (locked and index == 0):
            halfway = halfway_pair(model.filter_a, rng, scale)
            if halfway:
                values[:4] = halfway
        tag = {
            "segment_locked": locked,
            "symbol_index": index,
            "field_sync_segment": 1 if locked and (slot // segment) % 4 == 3 else 0,
            "store_freeze": 1 if slot in freezes else 0,
            "relock": 1 if slot in run["relocks"] else 0,
        }
        inputs = dict(zip(("derot_a_i0", "derot_a_q0", "derot_a_i1", "derot_a_q1",
                           "derot_b_i0", "derot_b_q0", "derot_b_i1", "derot_b_q1"), values))
        inputs.update(tag)
        faded = fade_flags(run, slot)
        inputs["faded_a"], inputs["faded_b"] = faded
        inputs["acquisition_branch"] = run["acquisition_branch"]
        if planted == "swapped_fade":
            # the model keeps the faded branch, which the RTL must not
            inputs["faded_a"], inputs["faded_b"] = faded[1], faded[0]

        if any(first <= slot <= last for first, last in starved):
            idle = 0
        else:
            idle = 0 if rng.random() < 0.5 else rng.randrange(1, 4)

        turned = 1 if slot in run["turns"] else 0
        # the model without the turn's rule, which the RTL must not match
        inputs["frame_turned"] = 0 if planted == "no_turn" else turned
        word = (turned << 3 | run["acquisition_branch"] << 2 | faded[0] << 1 | faded[1]) << 8 | idle
        for value in values:
            word = (word << 10) | hex_value(value, 10)
        for name, bits in (("segment_locked", 1), ("symbol_index", 10), ("field_sync_segment", 1),
                           ("store_freeze", 1), ("relock", 1)):
            word = (word << bits) | tag[name]
        slot_lines.append(f"{word:027x}")

        outputs = model.step(inputs)
        word = model.filter_a.active << 1 | model.filter_b.active
        word = (word << 12) | hex_value(outputs["u"], 12)
        for name, bits in (("segment_locked", 1), ("symbol_index", 10), ("field_sync_segment", 1),
                           ("relock", 1), ("taps_swapped", 1)):
            word = (word << bits) | outputs[name]
        word = (word << 1) | model.busy
        word = (word << 16) | outputs["ff_rescale"]
        word |= model.estimate_swapped << 45
        expect_lines.append(f"{word:012x}")

    os.makedirs(out_dir, exist_ok=True)
    header = f"// generated by tests/unit/branches/make_vectors.py ({run_name}), do not edit\n"

    def write(name, lines):
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")

    write("slots.hex", slot_lines)
    write("expect.hex", expect_lines)

    lag_a = []
    lag_b = []
    noise = []
    for c_a, c_b, noise_a, noise_b, offsets in injected:
        for c, lines in ((c_a, lag_a), (c_b, lag_b)):
            for pair in range(LAGS // 2):
                word = 0
                for re, im in c[2 * pair], c[2 * pair + 1]:
                    word = (word << 32) | (hex_value(re, 16) << 16) | hex_value(im, 16)
                lines.append(f"{word:016x}")
        noise.append(f"{noise_a:04x}{noise_b:04x}{hex_value(offsets[0], 8):02x}{hex_value(offsets[1], 8):02x}")
    write("lag_a.hex", lag_a)
    write("lag_b.hex", lag_b)
    write("noise.hex", noise)

    status = model.status()
    write("status.hex", [
        f"{config['reference_lag']:08x}", f"{config['window_lead']:08x}", f"{config['swap_boundary']:08x}",
        f"{total:08x}", f"{ESTIMATE_LATENCY:08x}",
        f"{status['swap_count']:08x}", f"{status['swap_late_count']:08x}", f"{status['swap_boundary_last']:08x}",
        f"{status['swap_boundary_worst']:08x}", f"{status['skipped_field_syncs']:08x}",
        f"{status['window_offsets']:08x}", f"{status['window_moves']:08x}",
        f"{status['factor_a'] << 10 | status['factor_b']:08x}",
    ])
    swaps = sum(1 for line in expect_lines if (int(line, 16) >> 17) & 1)
    print(f"{run_name}: {total} slots, {swaps} swaps, status {status['swap_count']} swaps, "
          f"{status['swap_late_count']} late, worst boundary {status['swap_boundary_worst']}, "
          f"{status['skipped_field_syncs']} skipped, {status['window_moves']} moves, offsets "
          f"{status['window_offsets']:04x}, factors {status['factor_a']} {status['factor_b']}, gains "
          f"{' '.join(model.gains)}")


if __name__ == "__main__":
    plants = ([], ["early_refill"], ["swapped_fade"], ["no_quiet"], ["no_hold"], ["no_absent"], ["no_turn"],
              ["turn_open"], ["swap_at_end"])
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in RUNS or sys.argv[3:] not in plants:
        sys.exit("usage: make_vectors.py {" + ",".join(RUNS) + "} OUT_DIR "
                 "[early_refill|swapped_fade|no_quiet|no_hold|no_absent|no_turn|turn_open|swap_at_end]")
    make(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else None)
