from front_end import FrontEnd
from branches import Branches
from equalizer import Equalizer

# The capture side accepts samples from the 514th rising edge of adc_clk after reset, and line 0 of a bench stream
# is edge 1, so the first processed sample is line 513.
PORT_OPEN_LINE = 513

# configuration as the register file presents it after reset, keyed by the cfg_ names without the prefix
DEFAULT_CONFIG = {
    "reference_lag": 64,
    "window_lead": 8,
    "swap_boundary": 2,
    "field_segments": 313,
    "segment_threshold": 400,
    "field_threshold": 48,
    "lock_count": 4,
    "loop_gains": 0x86F4,
    "ff_step": 0x8A,
    "fb_step": 0x8A,
    "adapt_enable": 1,
    "training_enable": 1,
    "noise_margin": 5,
    "window_threshold": 5,
}


def configuration(overrides=None):
    settings = dict(DEFAULT_CONFIG)
    if overrides:
        for name in overrides:
            if name not in DEFAULT_CONFIG:
                raise KeyError("unknown configuration field {}".format(name))
        settings.update(overrides)
    return settings


def sample_lists(samples):
    # samples: rows of (a_i, a_q, b_i, b_q) from line 0
    accepted = [tuple(int(value) for value in row) for row in samples[PORT_OPEN_LINE:]]
    branch_a = [(row[0], row[1]) for row in accepted]
    branch_b = [(row[2], row[3]) for row in accepted]
    return branch_a, branch_b


class Chip:
    def __init__(self, config=None):
        self.config = configuration(config)
        self.front_end = FrontEnd(self.config)
        self.branches = Branches(self.config)
        self.equalizer = Equalizer(self.config)
        self.symbols = []
        # (segment_locked, field_sync_segment, symbol_index) of the equalizer's input in each slot
        self.equalizer_tags = []
        self.slots = 0
        self.lines = 0

    def run(self, samples, after_first_swap=None, writes=None):
        # Each unit sees during slot n what the unit before it presented for slot n, and returns what it presents
        # for slot n + 1. after_first_swap holds configuration fields that the host writes once the first swap has
        # happened and before the next freeze. writes maps a slot to the configuration fields of the combiner and
        # the weight generator that the host's writes change before the end of that slot.
        self.lines = len(samples)
        branch_a, branch_b = sample_lists(samples)
        front_end_out = self.front_end.reset_outputs()
        branches_out = self.branches.reset_outputs()
        for front_end_next in self.front_end.slots(branch_a, branch_b):
            if writes and self.slots in writes:
                # the window settings must not change during a re-estimation or while a move is pending
                if self.branches.busy or self.branches.move is not None:
                    raise ValueError("configuration written in slot {} during a re-estimation".format(self.slots))
                self.branches.config.update(writes[self.slots])
            branches_next = self.branches.step(front_end_out)
            self.front_end.weight_events = self.branches.events()
            if after_first_swap and self.branches.swap_count == 1:
                self.branches.config.update(after_first_swap)
            for soft, sync in self.equalizer.step(branches_out):
                self.symbols.append((int(sync), soft))
            self.equalizer_tags.append((branches_out["segment_locked"], branches_out["field_sync_segment"],
                                        branches_out["symbol_index"]))
            front_end_out = front_end_next
            branches_out = branches_next
            self.slots += 1
        return self.symbols

    def status(self):
        result = {}
        result.update(self.front_end.status())
        result.update(self.branches.status())
        result.update(self.equalizer.status())
        return result


def run(samples, config=None, after_first_swap=None, writes=None):
    chip = Chip(config)
    chip.run(samples, after_first_swap, writes)
    return chip
