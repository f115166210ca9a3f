"""Word-level reference model of the channel partition hbe_chan.

The model follows the interface specification, sections "Receive lane and FIFO" and
"Defect gate and rank filter". Time is counted in words, never in clock cycles, so
the model says nothing about when a ch_* word leaves, only what it holds and in
which order the words leave.

API

    from hbe_chan_model import ChannelModel, ChannelOutput, LaneFifo, make_word

    chan = ChannelModel(rank_depth=16, threshold=200, guard=2, max_defect=32, rank=3)
    out = chan.push_word(word)      # word as read from the FIFO by the core side
    # out is None while the lane is disabled, else ChannelOutput(tag, baseline, settled)
    # with baseline packed as on ch_baseline (pixel p in bits 14p+13:14p)

    chan.configure(threshold=..., guard=..., max_defect=..., rank=..., enable=...)
    chan.reacquire()                # cfg_reacquire pulse: a new epoch
    chan.core_reset()               # core_rst_n: a new epoch and R = 0 (cfg_* kept)
    chan.haze_steps                 # words so far whose update was a haze step
    chan.pixels[p]                  # PixelFilter: window values, ranks, pointer, fill

A rising enable starts an epoch, as does reacquire() and core_reset(). Every
configuration value is taken from the moment of the call, and the next word uses it
in every step. Words in flight at a configuration change may take either value, and
each field may switch at a different word, so a caller describes one such outcome by
calling configure() for each field just before the word at which it switches. The
hardware only gives a defined result for a change of guard or rank made together
with a re-acquire or while the lane is disabled, so callers should do the same.

    chan.push_word(word, update=False)   # the word makes no window update

After a guard change, which of the old epoch's last window updates are made is free.
A word makes the update that its own guard points at, even one already made, or with
update=False none at all. A word that no guard points at gets no update. Each word
reports R and the settled flag as the last update before its own left them, which is
R(w-G-1) whenever the updates follow the word order.

LaneFifo is the word-level drop rule of the 64-word FIFO: offer() on the receive
side, take() on the core side, drops modulo 256 as on st_fifo_drops.
"""

from collections import deque
from typing import NamedTuple, Optional

FULL_SCALE = 16383
SAMPLE_BITS = 14
PIXELS = 4
FIFO_DEPTH = 64


class ChannelOutput(NamedTuple):
    tag: int
    baseline: int
    settled: bool


def make_word(tag, samples):
    word = (tag & 0xFF) << 56
    for pixel, sample in enumerate(samples):
        word |= (sample & FULL_SCALE) << (SAMPLE_BITS * pixel)
    return word


def split_word(word):
    tag = (word >> 56) & 0xFF
    samples = [(word >> (SAMPLE_BITS * pixel)) & FULL_SCALE for pixel in range(PIXELS)]
    return tag, samples


def pack_baseline(values):
    packed = 0
    for pixel, value in enumerate(values):
        packed |= (value & FULL_SCALE) << (SAMPLE_BITS * pixel)
    return packed


def unpack_baseline(packed):
    return [(packed >> (SAMPLE_BITS * pixel)) & FULL_SCALE for pixel in range(PIXELS)]


class PixelFilter:
    """Rank window of one pixel: N entries of (value, rank) and a ring pointer."""

    def __init__(self, depth):
        self.depth = depth
        self.load_full_scale()

    def load_full_scale(self):
        self.values = [FULL_SCALE] * self.depth
        self.ranks = list(range(self.depth))
        self.pointer = 0
        self.fill = 0

    def value_at_rank(self, rank):
        return self.values[self.ranks.index(rank)]

    def insert(self, sample):
        evicted = self.pointer
        evicted_rank = self.ranks[evicted]
        new_rank = 0
        for entry in range(self.depth):
            if entry == evicted:
                continue
            value = self.values[entry]
            rank = self.ranks[entry]
            if value <= sample:
                new_rank += 1
            if rank > evicted_rank:
                rank -= 1
            if value > sample:
                rank += 1
            self.ranks[entry] = rank
        self.values[evicted] = sample
        self.ranks[evicted] = new_rank
        self.pointer = (self.pointer + 1) % self.depth
        self.fill = min(self.fill + 1, self.depth)

    def sorted_values(self):
        order = sorted(range(self.depth), key=lambda entry: self.ranks[entry])
        return [self.values[entry] for entry in order]


class ChannelModel:
    """One hbe_chan partition at word level. See the module docstring for the API."""

    HISTORY = 40

    def __init__(self, rank_depth=16, *, enable=True, threshold=256, guard=2,
                 max_defect=32, rank=3):
        if not 12 <= rank_depth <= 20:
            raise ValueError("RANK_DEPTH must be 12 to 20")
        self.rank_depth = rank_depth
        self.enable = bool(enable)
        self.threshold = threshold & FULL_SCALE
        self.guard = guard & 7
        self.max_defect = max_defect & 0xFF
        self.rank = rank & 0x1F
        self.pixels = [PixelFilter(rank_depth) for _ in range(PIXELS)]
        self.reported = [0] * PIXELS
        self.haze_steps = 0
        self.haze_step_words = []
        self.epochs = 0
        self.start_epoch()

    # Configuration and epochs

    @property
    def effective_rank(self):
        return min(self.rank, self.rank_depth - 1)

    def configure(self, *, enable=None, threshold=None, guard=None, max_defect=None,
                  rank=None):
        if threshold is not None:
            self.threshold = threshold & FULL_SCALE
        if guard is not None:
            self.guard = guard & 7
        if max_defect is not None:
            self.max_defect = max_defect & 0xFF
        if rank is not None:
            self.rank = rank & 0x1F
        if enable is not None:
            rising = bool(enable) and not self.enable
            self.enable = bool(enable)
            if rising:
                self.start_epoch()

    def reacquire(self):
        self.start_epoch()

    def core_reset(self):
        self.reported = [0] * PIXELS
        self.start_epoch()

    def start_epoch(self):
        for pixel in self.pixels:
            pixel.load_full_scale()
        self.count = 0
        self.samples = {}
        self.defects = [dict() for _ in range(PIXELS)]
        self.raw = [dict() for _ in range(PIXELS)]
        self.report_history = [dict() for _ in range(PIXELS)]
        self.settled_history = [dict() for _ in range(PIXELS)]
        self.run_count = [0] * PIXELS
        self.settled = [False] * PIXELS
        self.updated = -1
        self.start_reported = list(self.reported)
        self.epochs += 1

    # Per-word histories

    def raw_baseline(self, pixel, word):
        if word < 0:
            return FULL_SCALE
        if word > self.updated:
            return self.pixels[pixel].value_at_rank(self.effective_rank)
        return self.raw[pixel][word]

    def reported_baseline(self, pixel, word):
        if word < 0:
            return self.start_reported[pixel]
        return self.report_history[pixel][word]

    def settled_after(self, pixel, word):
        if word < 0:
            return False
        return self.settled_history[pixel][word]

    def is_defect(self, pixel, word):
        return word >= 0 and self.defects[pixel][word]

    # Word processing

    def push_word(self, word, update=True) -> Optional[ChannelOutput]:
        if not self.enable:
            return None
        tag, samples = split_word(word)
        number = self.count
        self.count += 1
        self.samples[number] = samples
        lag = self.guard

        for pixel in range(PIXELS):
            limit = self.raw_baseline(pixel, number - lag - 4) + self.threshold
            self.defects[pixel][number] = samples[pixel] > limit

        baselines = list(self.reported)
        settled = all(self.settled)
        if update:
            self.update(number - lag)
        self.trim(number)
        return ChannelOutput(tag, pack_baseline(baselines), settled)

    def update(self, number):
        if number < 0:
            return

        # words that no guard pointed at
        for skipped in range(self.updated + 1, number):
            for index, pixel in enumerate(self.pixels):
                self.raw[index][skipped] = pixel.value_at_rank(self.effective_rank)
                self.settled_history[index][skipped] = self.settled[index]
                self.report_history[index][skipped] = self.reported[index]
        self.updated = max(self.updated, number)

        lag = self.guard
        rank = self.effective_rank
        haze_step = False
        for index, pixel in enumerate(self.pixels):
            dropped = any(self.is_defect(index, other)
                          for other in range(number - lag, number + lag + 1))
            if dropped:
                self.run_count[index] += 1
                if self.run_count[index] >= self.max_defect + 1:
                    pixel.load_full_scale()
                    self.run_count[index] = 0
                    haze_step = True
            else:
                pixel.insert(self.samples[number][index])
                self.run_count[index] = 0

            raw = pixel.value_at_rank(rank)
            settled = pixel.fill >= rank + 1
            self.raw[index][number] = raw
            self.settled_history[index][number] = settled
            self.settled[index] = settled
            if settled:
                self.reported[index] = raw
            self.report_history[index][number] = self.reported[index]
        if haze_step:
            self.haze_steps += 1
            self.haze_step_words.append((self.epochs, number))

    def trim(self, number):
        old = number - self.HISTORY
        if old < 0:
            return
        self.samples.pop(old, None)
        for pixel in range(PIXELS):
            self.defects[pixel].pop(old, None)
            self.raw[pixel].pop(old, None)
            self.report_history[pixel].pop(old, None)
            self.settled_history[pixel].pop(old, None)


class LaneFifo:
    """Word-level drop rule of the 64-word receive FIFO."""

    def __init__(self, depth=FIFO_DEPTH):
        self.depth = depth
        self.words = deque()
        self.drop_count = 0

    @property
    def drops(self):
        return self.drop_count % 256

    def offer(self, word):
        if len(self.words) >= self.depth:
            self.drop_count += 1
            return False
        self.words.append(word)
        return True

    def take(self):
        if not self.words:
            return None
        return self.words.popleft()

    def rx_reset(self):
        self.words.clear()
        self.drop_count = 0

    def __len__(self):
        return len(self.words)
