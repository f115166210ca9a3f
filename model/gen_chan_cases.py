#!/usr/bin/env python3
"""Writes the hbe_chan bench vectors into tests/cases/chan/."""

import argparse
import copy
import itertools
import math
import random
import re
import sys
from pathlib import Path

from hbe_chan_model import ChannelModel, make_word

RX_PERIOD_PS = 1600
RX_CAPTURE_PS = 800
FULL_SCALE = 16383

# Every line of both files is an op (8 bits), an argument (24 bits) and data (64 bits)
# in hex. A segment of the expected file lists the output sequences that the model
# allows, one for each way an uncertain event can fall.

# Stimulus opcodes
OP_END = 0x00
OP_WORD = 0x01
OP_IDLE = 0x02
OP_CONFIG = 0x03
OP_REACQUIRE = 0x04
OP_SEGMENT_END = 0x05
OP_RX_RESET = 0x06
OP_CORE_RESET = 0x07
OP_BOTH_RESET = 0x08
OP_CORE_CLOCK = 0x09
OP_LATENCY = 0x0A
OP_RELEASE = 0x0B

# Expectation opcodes
EXP_SEGMENT = 0x10
EXP_ALTERNATIVE = 0x11
EXP_OUTPUT = 0x12

MAX_ALTERNATIVES = 64
MAX_FILE_BYTES = 200_000

# Timing margins of the bench, in ps. A word read by the core side this long before
# a core reset has left on ch_* before it, and a word captured this long before an
# rx reset has been read. After a core reset the write side may drop the words of
# this many rx cycles, because the specification gives no figure for it.
CORE_CUT_MARGIN_PS = 20_000
RX_FLUSH_MARGIN_PS = 6_000
RX_RELEASE_EDGES = 4
CORE_RELEASE_EDGES = 8
REACQUIRE_BEFORE_PS = 12_000
REACQUIRE_AFTER_PS = 4_000
PIPELINE_WORDS = 6
EDGE_CLEARANCE_PS = 50
CONFIG_DRAIN_CYCLES = 16


def line(op, arg, data):
    return f"{op:02x}{arg & 0xFFFFFF:06x}{data & (2**64 - 1):016x}"


def config_word(enable, threshold, guard, max_defect, rank):
    return (int(enable) | (threshold & FULL_SCALE) << 1 | (guard & 7) << 15
            | (max_defect & 0xFF) << 18 | (rank & 0x1F) << 26)


def capture_time(cycle):
    return cycle * RX_PERIOD_PS + RX_CAPTURE_PS


def edges_after(time_ps, capture_ps):
    """Number of the capture edge at capture_ps counted from the first edge after time_ps."""
    first = math.floor((time_ps - RX_CAPTURE_PS) / RX_PERIOD_PS) + 1
    return (capture_ps - RX_CAPTURE_PS) // RX_PERIOD_PS - first + 1


def clear_length(start_ps, length_ps):
    """Lengthens a reset so that its release keeps clear of every rx_clk edge."""
    offset = (start_ps + length_ps - RX_CAPTURE_PS) % RX_PERIOD_PS
    if offset < EDGE_CLEARANCE_PS:
        return length_ps + EDGE_CLEARANCE_PS
    if RX_PERIOD_PS - offset < EDGE_CLEARANCE_PS:
        return length_ps + 2 * EDGE_CLEARANCE_PS
    return length_ps


def check_clearance(time_ps):
    offset = (time_ps - RX_CAPTURE_PS) % RX_PERIOD_PS
    if min(offset, RX_PERIOD_PS - offset) < EDGE_CLEARANCE_PS:
        raise ValueError(f"event at {time_ps} ps is too close to an rx_clk edge")


class Segment:
    def __init__(self, number):
        self.number = number
        self.words = []
        self.actions = []
        self.rx_resets = []
        self.core_release = None
        self.cut_time = None


class Scenario:
    def __init__(self, name, rank_depth, seed):
        self.name = name
        self.random = random.Random(seed)
        self.stim = []
        self.expect = []
        self.cycle = 0
        self.tag = 0
        self.offered = 0
        self.drops = 0
        self.model = ChannelModel(rank_depth, enable=False)
        self.diverged = None
        self.segment_count = 0
        self.segment = Segment(0)
        self.last_word_cycle = -CONFIG_DRAIN_CYCLES
        self.shadow_config = dict(enable=False, threshold=256, guard=2, max_defect=32, rank=3)

    # Stimulus

    def now(self):
        return self.cycle * RX_PERIOD_PS

    def word(self, samples, fate="keep"):
        word = make_word(self.tag, samples)
        self.stim.append(line(OP_WORD, 0, word))
        self.segment.words.append((word, capture_time(self.cycle), fate))
        self.tag = (self.tag + 1) & 0xFF
        self.last_word_cycle = self.cycle
        self.cycle += 1
        self.offered += 1

    def words(self, samples_list):
        for samples in samples_list:
            self.word(samples)

    def idle(self, cycles):
        if cycles <= 0:
            return
        junk = self.random.getrandbits(64)
        self.stim.append(line(OP_IDLE, cycles, junk))
        self.cycle += cycles

    def latency_check(self, enabled):
        self.stim.append(line(OP_LATENCY, int(enabled), 0))

    def core_clock(self, running, period_ps=0):
        self.stim.append(line(OP_CORE_CLOCK, int(running), period_ps))

    def configure(self, enable=None, threshold=None, guard=None, max_defect=None, rank=None,
                  reacquire=False, settle=8):
        # Words still in the pipeline may be processed with either value, so drain first.
        self.idle(self.last_word_cycle + CONFIG_DRAIN_CYCLES - self.cycle)
        given = dict(enable=enable, threshold=threshold, guard=guard, max_defect=max_defect,
                     rank=rank)
        values = {key: self.shadow_config[key] if value is None else value
                  for key, value in given.items()}
        self.stim.append(line(OP_CONFIG, 0, config_word(**values)))
        self.segment.actions.append(("configure", values, self.now()))
        self.shadow_config = values
        if reacquire:
            self.stim.append(line(OP_REACQUIRE, 0, 0))
            self.segment.actions.append(("reacquire", None, self.now()))
        self.idle(settle)

    def reacquire_in_traffic(self):
        self.stim.append(line(OP_REACQUIRE, 0, 0))
        self.segment.actions.append(("reacquire", "uncertain", self.now()))

    def configure_in_traffic(self, reacquire=False, **given):
        """Changes fields with words in flight, each field switching at its own word."""
        values = dict(self.shadow_config, **given)
        if values["guard"] != self.shadow_config["guard"] and not reacquire and values["enable"]:
            raise ValueError("a guard change in traffic needs a re-acquire")
        self.stim.append(line(OP_CONFIG, 0, config_word(**values)))
        for key, value in given.items():
            if value != self.shadow_config[key]:
                field = {key: value, "uncertain": True, "with_reacquire": reacquire}
                self.segment.actions.append(("configure", field, self.now()))
        self.shadow_config = values
        if reacquire:
            self.reacquire_in_traffic()

    def enable_in_traffic(self, enable):
        values = dict(self.shadow_config, enable=enable)
        self.stim.append(line(OP_CONFIG, 0, config_word(**values)))
        self.segment.actions.append(("configure", dict(values, uncertain=True), self.now()))
        self.shadow_config = values

    def rx_reset(self, delay_ps, length_ps=64_000):
        assert length_ps >= 64_000
        start = self.now() + delay_ps
        length_ps = clear_length(start, length_ps)
        release = start + length_ps
        check_clearance(start)
        check_clearance(release)
        self.stim.append(line(OP_RX_RESET, delay_ps, length_ps))
        self.segment.rx_resets.append((start, release))
        self.drops = 0

    def core_reset(self, delay_ps, length_ps=128_000, with_rx=False):
        assert length_ps >= 128_000 and delay_ps < RX_CAPTURE_PS
        start = self.now() + delay_ps
        length_ps = clear_length(start, length_ps)
        release = start + length_ps
        check_clearance(release)
        self.stim.append(line(OP_BOTH_RESET if with_rx else OP_CORE_RESET, delay_ps, length_ps))
        self.segment.cut_time = start
        self.close_segment()
        self.segment.actions.append(("core_reset", None, None))
        self.segment.core_release = (start, release)
        if with_rx:
            self.segment.rx_resets.append((start, release))
            self.drops = 0

    def initial_reset(self, cycles=90, release_delay_ps=300):
        # Both resets are low from time 0 in the bench; this op lets them go.
        self.idle(cycles)
        release = self.now() + release_delay_ps
        check_clearance(release)
        self.stim.append(line(OP_RELEASE, release_delay_ps, 0))
        self.segment.actions.append(("core_reset", None, None))
        self.segment.core_release = (0, release)
        self.drops = 0

    def end_segment(self, drain=40):
        self.stim.append(line(OP_SEGMENT_END, drain, 0))
        self.cycle += drain
        self.close_segment()

    def finish(self):
        self.stim.append(line(OP_END, 0, 0))
        self.expect.append(line(0, 0, 0))

    # Expected outputs

    def word_losses(self, segment):
        """Per word: 'keep', 'drop' or 'optional', and the uncertain choices."""
        fates = [fate for _, _, fate in segment.words]
        times = [time for _, time, _ in segment.words]
        choices = []
        for start, release in segment.rx_resets:
            for index, time in enumerate(times):
                if start <= time <= release:
                    fates[index] = "drop"
                elif time > release and edges_after(release, time) <= RX_RELEASE_EDGES:
                    fates[index] = "optional"
                elif start - RX_FLUSH_MARGIN_PS <= time < start:
                    fates[index] = "optional"
        if segment.core_release:
            start, release = segment.core_release
            uncertain = []
            for index, time in enumerate(times):
                if time <= release:
                    fates[index] = "drop"
                elif edges_after(release, time) <= CORE_RELEASE_EDGES:
                    uncertain.append(index)
                    fates[index] = "keep"
            if uncertain:
                choices.append([("first_word", uncertain[:count]) for count in range(len(uncertain) + 1)])
        if segment.cut_time is not None:
            for index, time in enumerate(times):
                if time >= segment.cut_time:
                    raise ValueError("word after a cut in the same segment")
                if time >= segment.cut_time - CORE_CUT_MARGIN_PS:
                    fates[index] = "tail"
        for number, (kind, values, time) in enumerate(segment.actions):
            uncertain = kind == "reacquire" and values == "uncertain"
            uncertain = uncertain or (kind == "configure" and values.get("uncertain"))
            if uncertain:
                positions = [index for index, word_time in enumerate(times)
                             if time - REACQUIRE_BEFORE_PS <= word_time <= time + REACQUIRE_AFTER_PS]
                positions.append(positions[-1] + 1 if positions else
                                 next((i for i, t in enumerate(times) if t > time), len(times)))
                choices.append([("action_at", number, position) for position in positions])
        return fates, choices

    def option_sets(self, segment, choices):
        """Every consistent way for the uncertain events of a segment to fall."""
        for options in itertools.product(*choices) if choices else [()]:
            positions = {option[1]: option[2] for option in options if option[0] == "action_at"}
            reacquire_at = {segment.actions[number][2]: position
                            for number, position in positions.items()
                            if segment.actions[number][0] == "reacquire"}
            consistent = True
            free_words = []
            for number, position in positions.items():
                kind, values, time = segment.actions[number]
                if kind != "configure" or not values.get("with_reacquire"):
                    continue
                # Every word of the new epoch takes the new value. Of the old epoch,
                # only the words still in the pipeline may take it.
                epoch = reacquire_at[time]
                if not epoch - PIPELINE_WORDS <= position <= epoch:
                    consistent = False
                if "guard" in values:
                    free_words.extend(range(position, epoch))
            if not consistent:
                continue
            free_words = sorted(set(free_words))
            for size in range(len(free_words) + 1):
                for skipped in itertools.combinations(free_words, size):
                    yield options + (("skip_updates", frozenset(skipped)),)

    def action_position(self, segment, number, overrides):
        kind, values, time = segment.actions[number]
        if number in overrides:
            return overrides[number]
        if time is None:
            return 0
        return next((index for index, (_, word_time, _) in enumerate(segment.words)
                     if word_time > time), len(segment.words))

    def run_alternative(self, segment, fates, options, lose_optional):
        model = copy.deepcopy(self.model)
        overrides = {}
        lost_first = set()
        skipped = set()
        for option in options:
            if option[0] == "action_at":
                overrides[option[1]] = option[2]
            elif option[0] == "first_word":
                lost_first.update(option[1])
            elif option[0] == "skip_updates":
                skipped.update(option[1])
        schedule = {}
        for number in range(len(segment.actions)):
            schedule.setdefault(self.action_position(segment, number, overrides), []).append(number)

        haze_before = model.haze_steps
        outputs = []
        for index in range(len(segment.words) + 1):
            for number in schedule.get(index, []):
                self.apply_action(model, segment.actions[number])
            if index == len(segment.words):
                break
            word, _, _ = segment.words[index]
            fate = fates[index]
            if fate == "drop" or index in lost_first:
                continue
            if fate in ("optional", "lossy") and index in lose_optional:
                continue
            output = model.push_word(word, update=index not in skipped)
            if output is not None:
                outputs.append((output, fate, index))
        return model, outputs, model.haze_steps - haze_before

    @staticmethod
    def apply_action(model, action):
        kind, values, _ = action
        if kind == "core_reset":
            model.core_reset()
        elif kind == "reacquire":
            model.reacquire()
        else:
            settings = {key: value for key, value in values.items()
                        if key not in ("uncertain", "with_reacquire")}
            model.configure(**settings)

    @staticmethod
    def signature(model):
        pixels = []
        for pixel in model.pixels:
            ring = [pixel.values[(pixel.pointer + i) % pixel.depth] for i in range(pixel.depth)]
            pixels.append((tuple(ring), pixel.fill))
        recent = []
        for back in range(1, 16):
            number = model.count - back
            recent.append(tuple((model.raw[p].get(number), model.report_history[p].get(number),
                                 model.settled_history[p].get(number), model.defects[p].get(number))
                                for p in range(4)))
            recent.append(tuple(model.samples.get(number, ())))
        return (tuple(pixels), tuple(model.run_count), tuple(model.reported), tuple(recent),
                model.count >= 16, model.enable)

    def close_segment(self):
        segment = self.segment
        if self.diverged:
            first = segment.actions[0][0] if segment.actions else None
            first_time = segment.actions[0][2] if segment.actions else None
            words_before = [w for w in segment.words if first_time is None or w[1] < first_time]
            with_reacquire = (len(segment.actions) > 1 and segment.actions[1][0] == "reacquire"
                              and segment.actions[1][2] == first_time)
            restart = first == "core_reset" or (
                self.diverged == "reported" and not words_before
                and (first == "reacquire" or with_reacquire
                     or (first == "configure" and segment.actions[0][1]["enable"]
                         and not self.model.enable)))
            if not restart:
                raise ValueError(f"{self.name}: segment {segment.number} continues a diverged state")
        fates, choices = self.word_losses(segment)
        optional = [index for index, fate in enumerate(fates) if fate == "optional"]
        lossy = [index for index, fate in enumerate(fates) if fate == "lossy"]

        alternatives = []
        ends = set()
        for options in self.option_sets(segment, choices):
            model, outputs, haze = self.run_alternative(segment, fates, options, set())
            entries = [(output, fate in ("optional", "tail", "lossy")) for output, fate, _ in outputs]
            finals = [model]
            # Words lost at a full FIFO may be any subset of the lossy ones; a sample of
            # subsets stands in for all of them.
            runs = self.optional_runs(optional)
            for _ in range(12 if lossy else 0):
                runs.append(set(self.random.sample(lossy, self.random.randint(1, len(lossy)))))
            # Every contiguous run of optional words may be lost; each must leave the
            # other outputs unchanged, so the bench can skip optional entries.
            for run in runs:
                lost_model, lost_outputs, lost_haze = self.run_alternative(segment, fates, options, run)
                kept = [output for output, _, index in outputs if index not in run]
                if [output for output, _, _ in lost_outputs] != kept or lost_haze != haze:
                    raise ValueError(f"{self.name}: segment {segment.number}: a lost optional word "
                                     "changes later outputs")
                finals.append(lost_model)
            signatures = {self.signature(final) for final in finals}
            if len(signatures) != 1:
                raise ValueError(f"{self.name}: segment {segment.number}: optional words change the state")
            ends.add((signatures.pop(), tuple(model.reported)))
            key = tuple(entries)
            if all(key != tuple(other[0]) or haze != other[1] for other in alternatives):
                alternatives.append((entries, haze, model))
        if len(alternatives) > MAX_ALTERNATIVES:
            raise ValueError(f"{self.name}: segment {segment.number} has {len(alternatives)} alternatives")

        if len(ends) == 1:
            self.diverged = None
        elif len({reported for _, reported in ends}) == 1:
            self.diverged = "reported"
        else:
            self.diverged = "all"
        self.model = alternatives[0][2]

        cut = segment.cut_time is not None
        self.expect.append(line(EXP_SEGMENT, len(alternatives), segment.number))
        first_entries = alternatives[0][0]
        for entries, haze, _ in alternatives:
            prefix = 0
            while (prefix < min(len(entries), len(first_entries))
                   and entries[prefix] == first_entries[prefix] and entries is not first_entries):
                prefix += 1
            flags = 0 if cut else 0b11 | int(bool(lossy)) << 2
            data = prefix | (haze & 0xFFFF) << 32 | (self.drops & 0xFF) << 48 | flags << 56
            own = entries[prefix:]
            self.expect.append(line(EXP_ALTERNATIVE, len(own), data))
            for output, optional_entry in own:
                arg = int(output.settled) | int(optional_entry) << 1
                self.expect.append(line(EXP_OUTPUT, arg, output.tag << 56 | output.baseline))

        self.segment_count += 1
        self.segment = Segment(self.segment_count)

    @staticmethod
    def optional_runs(optional):
        runs = []
        for first in range(len(optional)):
            for last in range(first, len(optional)):
                run = optional[first:last + 1]
                if run[-1] - run[0] == len(run) - 1:
                    runs.append(set(run))
        return runs

    def write(self, folder, command):
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by {command}; do not edit"
        for suffix, lines in (("stim", self.stim), ("expect", self.expect)):
            text = "\n".join([header] + lines) + "\n"
            if len(text) > MAX_FILE_BYTES:
                raise ValueError(f"{self.name}.{suffix}.hex is {len(text)} bytes")
            (folder / f"{self.name}.{suffix}.hex").write_text(text)


# Sample sources

class Haze:
    def __init__(self, rng, level=1000, noise=12):
        self.rng = rng
        self.level = [level] * 4
        self.noise = noise

    def sample(self, pixel, extra=0):
        value = self.level[pixel] + self.rng.randint(-self.noise, self.noise) + extra
        return max(0, min(FULL_SCALE, value))

    def samples(self, extras=(0, 0, 0, 0)):
        return [self.sample(pixel, extras[pixel]) for pixel in range(4)]

    def constant(self):
        return list(self.level)


def defect_samples(haze, rng, rate):
    extras = [0, 0, 0, 0]
    for pixel in range(4):
        if rng.random() < rate:
            extras[pixel] = rng.choice([250, 400, 1500, 6000, FULL_SCALE])
    return haze.samples(extras)


def settle_constant(scenario, haze, words=30):
    scenario.words([haze.constant() for _ in range(words)])


# Runs

def run_workload(scenario):
    rng = scenario.random
    scenario.initial_reset()
    scenario.configure(enable=True, threshold=200, guard=2, max_defect=32, rank=3)
    haze = Haze(rng, level=1000, noise=16)
    for number in range(4000):
        drift = int(60 * math.sin(2 * math.pi * number / 1500))
        haze.level = [1000 + drift + 40 * pixel for pixel in range(4)]
        samples = defect_samples(haze, rng, 0.01)
        if rng.random() < 0.004:
            samples[rng.randrange(4)] = rng.randint(1400, 3000)
        scenario.word(samples)
    scenario.end_segment()


def run_guard_gap(scenario):
    rng = scenario.random
    scenario.initial_reset()
    scenario.configure(enable=True, threshold=150, guard=0, max_defect=20, rank=2)
    haze = Haze(rng, level=900, noise=10)
    for guard in range(8):
        scenario.configure(guard=guard, rank=rng.choice([0, 2, 5]), reacquire=True)
        # defects in the first words of the epoch, before the window has real samples
        scenario.words([haze.samples((600, 0, 0, 0)) for _ in range(2)])
        scenario.words([haze.samples() for _ in range(24)])
        for burst in range(6):
            spacing = rng.choice([guard, guard + 1, 2 * guard, 2 * guard + 1, 2 * guard + 2])
            pixel = rng.randrange(4)
            extras = [0, 0, 0, 0]
            extras[pixel] = rng.choice([300, 2000])
            scenario.word(haze.samples(extras))
            scenario.words([haze.samples() for _ in range(spacing)])
            scenario.word(haze.samples(extras))
            # gap in rx_valid right after a defect, then a defect right after the gap
            scenario.words([haze.samples() for _ in range(rng.randint(0, guard))])
            scenario.idle(rng.choice([1, 3, 17, 60]))
            scenario.word(haze.samples([2500, 0, 0, 2500]))
            scenario.words([haze.samples() for _ in range(rng.randint(guard + 4, 20))])
            scenario.idle(rng.choice([1, 2, 9]))
        # defect in the last word before a long gap and a quiet word after it
        scenario.words([haze.samples() for _ in range(10)])
        scenario.word(haze.samples((0, 900, 0, 0)))
        scenario.idle(200)
        scenario.words([haze.samples() for _ in range(guard + 6)])
        scenario.end_segment()


def run_startup(scenario):
    rng = scenario.random
    scenario.initial_reset()
    # words offered in the first cycles after both resets end
    scenario.configure(enable=True, threshold=200, guard=2, max_defect=32, rank=3, settle=2)
    haze = Haze(rng, level=1000, noise=0)
    settle_constant(scenario, haze, 30)
    haze.noise = 20
    scenario.words([haze.samples() for _ in range(40)])
    scenario.end_segment()
    depth = scenario.model.rank_depth
    for rank in (0, depth - 1, depth, 31, 7):
        haze.level = [rng.randint(200, 3000) for _ in range(4)]
        scenario.configure(rank=rank, threshold=rng.choice([0, 200, 1000]), reacquire=True)
        scenario.words([haze.samples() for _ in range(depth + 12)])
        scenario.words([haze.samples((0, 0, 500, 0)) for _ in range(2)])
        scenario.words([haze.samples() for _ in range(12)])
        scenario.end_segment()


def run_haze_step(scenario):
    rng = scenario.random
    scenario.initial_reset()
    scenario.configure(enable=True, threshold=300, guard=1, max_defect=4, rank=3)
    haze = Haze(rng, level=1000, noise=15)
    scenario.words([haze.samples() for _ in range(40)])
    for max_defect, pixels, step in ((4, (0, 1, 2, 3), 500), (0, (2,), 400), (32, (0, 3), 1200),
                                     (255, (1,), 2000), (9, (0, 1, 2, 3), -600)):
        scenario.configure(max_defect=max_defect, guard=rng.randint(0, 3), reacquire=True)
        scenario.words([haze.samples() for _ in range(30)])
        for pixel in pixels:
            haze.level[pixel] = max(100, haze.level[pixel] + step)
        scenario.words([haze.samples() for _ in range(max_defect + 40)])
        scenario.end_segment()
    # a run of exactly max_defect drops is a defect, one more is a haze step
    scenario.configure(max_defect=6, guard=0, threshold=300, reacquire=True)
    haze.level = [1000] * 4
    scenario.words([haze.samples() for _ in range(30)])
    for length in (6, 7, 5, 8):
        scenario.words([haze.samples((800, 800, 0, 0)) for _ in range(length)])
        scenario.words([haze.samples() for _ in range(25)])
    scenario.end_segment()


def run_fifo_full(scenario):
    rng = scenario.random
    scenario.initial_reset()
    scenario.configure(enable=True, threshold=250, guard=3, max_defect=40, rank=4)
    haze = Haze(rng, level=1200, noise=25)
    scenario.words([defect_samples(haze, rng, 0.02) for _ in range(60)])
    scenario.end_segment()

    # With core_clk stopped the FIFO takes exactly 64 words and drops the rest.
    scenario.latency_check(False)
    scenario.idle(20)
    scenario.core_clock(False)
    scenario.idle(4)
    for number in range(64 + 300):
        samples = defect_samples(haze, rng, 0.02)
        scenario.word(samples)
        if number >= 64:
            word, time, _ = scenario.segment.words[-1]
            scenario.segment.words[-1] = (word, time, "drop")
    scenario.drops = 300 % 256
    scenario.idle(10)
    scenario.core_clock(True)
    scenario.idle(120)
    scenario.words([defect_samples(haze, rng, 0.02) for _ in range(40)])
    scenario.end_segment(drain=60)

    # With core_clk slowed the FIFO fills, and st_fifo_drops must count exactly the
    # words that never leave. Constant samples make the outputs independent of which.
    haze.noise = 0
    settle_constant(scenario, haze, 30)
    scenario.core_clock(True, 2500)
    for _ in range(420):
        scenario.word(haze.constant(), fate="lossy")
    scenario.core_clock(True)
    scenario.idle(100)
    settle_constant(scenario, haze, 30)
    haze.noise = 25
    scenario.words([defect_samples(haze, rng, 0.02) for _ in range(30)])
    scenario.end_segment(drain=60)
    scenario.latency_check(True)

    # An rx reset in an idle lane clears the count.
    scenario.idle(20)
    scenario.rx_reset(300)
    scenario.idle(60)
    scenario.words([defect_samples(haze, rng, 0.02) for _ in range(30)])
    scenario.end_segment()


def run_resets(scenario):
    rng = scenario.random
    scenario.initial_reset(release_delay_ps=rng.choice([300, 700, 1100]))
    scenario.configure(enable=True, threshold=200, guard=2, max_defect=32, rank=3, settle=0)
    haze = Haze(rng, level=1100, noise=0)
    settle_constant(scenario, haze, 40)
    haze.noise = 15
    scenario.words([haze.samples() for _ in range(40)])

    # rx reset alone at its minimum length, in traffic
    settle_constant(scenario, haze, 24)
    scenario.rx_reset(rng.choice([200, 500, 1000, 1400]))
    settle_constant(scenario, haze, 70)
    scenario.words([haze.samples() for _ in range(30)])
    scenario.end_segment()

    # core reset alone, in traffic
    scenario.words([haze.samples() for _ in range(30)])
    # A window that missed its full-scale load would keep the old level and take every
    # sample after a rise of more than the threshold as a defect.
    scenario.core_reset(rng.choice([100, 400, 700]))
    haze.level = [1500, 1450, 1600, 1700]
    settle_constant(scenario, haze, 120)
    haze.noise = 15
    scenario.words([haze.samples() for _ in range(40)])
    scenario.end_segment()

    # both resets together
    scenario.words([haze.samples() for _ in range(30)])
    scenario.core_reset(rng.choice([100, 400, 700]), with_rx=True)
    haze.level = [level + 400 for level in haze.level]
    haze.noise = 0
    settle_constant(scenario, haze, 120)
    haze.noise = 15
    scenario.words([haze.samples() for _ in range(40)])
    scenario.end_segment()

    # core reset in an idle lane, then a word in the first cycle after it
    scenario.idle(10)
    scenario.core_reset(300)
    scenario.idle(80)
    haze.noise = 0
    settle_constant(scenario, haze, 30)
    haze.noise = 15
    scenario.words([haze.samples() for _ in range(20)])
    scenario.end_segment()


def run_reset_phase(scenario):
    rng = scenario.random
    scenario.initial_reset()
    scenario.configure(enable=True, threshold=200, guard=1, max_defect=32, rank=2, settle=0)
    haze = Haze(rng, level=1000, noise=0)
    settle_constant(scenario, haze, 30)
    scenario.end_segment()

    # rx reset edge swept over two rx cycles, release edge over one
    steps = 12
    for step in range(steps):
        haze.level = [rng.randint(500, 2000) for _ in range(4)]
        scenario.configure(reacquire=True, settle=4)
        settle_constant(scenario, haze, 26)
        delay = 100 + step * (2 * RX_PERIOD_PS - 200) // steps
        length = 64_000 + (step * 137) % RX_PERIOD_PS
        if abs((delay - RX_CAPTURE_PS) % RX_PERIOD_PS) < EDGE_CLEARANCE_PS:
            delay += 2 * EDGE_CLEARANCE_PS
        scenario.rx_reset(delay, length)
        settle_constant(scenario, haze, 56)
        scenario.end_segment(drain=20)

    # core reset edge swept over one rx cycle
    for step in range(6):
        settle_constant(scenario, haze, 12)
        delay = 60 + step * 120
        scenario.core_reset(delay, 128_000 + step * 263)
        haze.level = [level + 400 if level < 2400 else 500 for level in haze.level]
        settle_constant(scenario, haze, 110)
        scenario.end_segment(drain=20)


def run_config(scenario):
    rng = scenario.random
    scenario.initial_reset()
    scenario.configure(enable=False, threshold=200, guard=2, max_defect=32, rank=3)
    haze = Haze(rng, level=1000, noise=15)

    # words of a disabled lane never appear
    scenario.words([haze.samples() for _ in range(20)])
    scenario.end_segment()
    scenario.configure(enable=True)
    scenario.words([defect_samples(haze, rng, 0.03) for _ in range(50)])
    scenario.configure(enable=False)
    scenario.words([haze.samples() for _ in range(15)])
    scenario.configure(enable=True)
    scenario.words([defect_samples(haze, rng, 0.03) for _ in range(50)])

    # threshold changed in an idle lane
    scenario.configure(threshold=40)
    scenario.words([defect_samples(haze, rng, 0.05) for _ in range(40)])
    scenario.end_segment()

    # rank and guard changed with a re-acquire
    for guard, rank in ((5, 0), (0, 9), (7, 12), (3, 3)):
        haze.level = [rng.randint(400, 2500) for _ in range(4)]
        scenario.configure(guard=guard, rank=rank, threshold=rng.choice([100, 300]), reacquire=True)
        scenario.words([defect_samples(haze, rng, 0.03) for _ in range(45)])
        scenario.end_segment()

    # re-acquire alone, and the window keeps no old samples
    # thresholds at both ends, and samples at zero and full scale
    haze.level = [0, 14, 16000, 8191]
    for threshold in (FULL_SCALE, 0, 1):
        scenario.configure(guard=1, rank=5, threshold=threshold, max_defect=3, reacquire=True)
        scenario.words([defect_samples(haze, rng, 0.1) for _ in range(40)])
        scenario.end_segment()

    haze.level = [1000] * 4
    scenario.configure(guard=2, rank=3, threshold=200, max_defect=32, reacquire=True)
    scenario.words([haze.samples() for _ in range(30)])
    haze.level = [2200] * 4
    scenario.configure(reacquire=True)
    scenario.words([haze.samples() for _ in range(30)])
    scenario.end_segment()

    # re-acquire and enable in traffic; the constant runs keep the outcome defined
    haze.noise = 0
    settle_constant(scenario, haze, 30)
    scenario.reacquire_in_traffic()
    settle_constant(scenario, haze, 40)
    scenario.end_segment()
    settle_constant(scenario, haze, 10)
    scenario.enable_in_traffic(False)
    settle_constant(scenario, haze, 20)
    scenario.end_segment()
    haze.level = [1700, 1600, 1500, 1400]
    scenario.words([haze.constant() for _ in range(10)])
    scenario.enable_in_traffic(True)
    settle_constant(scenario, haze, 40)
    scenario.end_segment()


def run_config_in_traffic(scenario):
    rng = scenario.random
    scenario.initial_reset()
    scenario.configure(enable=True, threshold=FULL_SCALE, guard=3, max_defect=40, rank=0)
    haze = Haze(rng, noise=0)
    haze.level = [1545, 1560, 1572, 1588]
    settle_constant(scenario, haze, 40)
    scenario.end_segment()

    # Rank changed with a re-acquire 8 to 15 core cycles after the first word of an epoch.
    # Every sample stays at the level of the last reported baseline, so a full-scale
    # value on ch_baseline can only come from a window entry that holds no sample.
    for words, old, new in ((5, 0, 11), (6, 0, 11), (7, 0, 11), (8, 0, 11), (9, 0, 11), (7, 11, 0)):
        scenario.configure(rank=old, reacquire=True)
        settle_constant(scenario, haze, words)
        scenario.configure_in_traffic(rank=new, reacquire=True)
        settle_constant(scenario, haze, 24)
        scenario.end_segment()

    # rank changed inside an epoch while the window fills
    for words, old, new in ((7, 0, 11), (9, 0, 11), (11, 0, 11), (6, 11, 0), (9, 11, 0)):
        scenario.configure(rank=old, reacquire=True)
        settle_constant(scenario, haze, words)
        scenario.configure_in_traffic(rank=new)
        settle_constant(scenario, haze, 24)
        scenario.end_segment()

    # guard changed with a re-acquire, after a full window and early in an epoch
    for words, rank, old, new in ((30, 0, 3, 1), (30, 0, 1, 5), (7, 11, 2, 0), (6, 11, 0, 4)):
        scenario.configure(rank=rank, guard=old, reacquire=True)
        settle_constant(scenario, haze, words)
        scenario.configure_in_traffic(guard=new, reacquire=True)
        settle_constant(scenario, haze, 24)
        scenario.end_segment()


def run_max_defect_lower(scenario):
    rng = scenario.random
    scenario.initial_reset()
    scenario.configure(enable=True, threshold=100, guard=0, max_defect=200, rank=0)
    haze = Haze(rng, level=1000, noise=12)

    # M lowered below a running count of drops, with words in flight and then with none.
    # A core reset between the trials clears R, so that each trial stands alone.
    trials = ((100, True), (96, True), (103, True), (107, True), (110, False))
    for number, (drops, in_traffic) in enumerate(trials):
        if number:
            scenario.idle(10)
            scenario.core_reset(300)
            scenario.idle(100)
        haze.level = [1000] * 4
        haze.noise = 12
        scenario.configure(max_defect=200, reacquire=True)
        scenario.words([haze.samples() for _ in range(60)])
        haze.level = [3000] * 4
        haze.noise = 0
        scenario.words([haze.constant() for _ in range(drops)])
        if in_traffic:
            scenario.configure_in_traffic(max_defect=20)
        else:
            scenario.configure(max_defect=20, settle=2)
        scenario.words([haze.constant() for _ in range(30)])
        scenario.end_segment()


RUNS = {
    "workload": run_workload,
    "guard_gap": run_guard_gap,
    "startup": run_startup,
    "haze_step": run_haze_step,
    "fifo_full": run_fifo_full,
    "resets": run_resets,
    "reset_phase": run_reset_phase,
    "config": run_config,
    "config_in_traffic": run_config_in_traffic,
    "max_defect_lower": run_max_defect_lower,
}


# Each run's seed follows its place in this list, so new runs go at the end.
RUN_ORDER = ["config", "fifo_full", "guard_gap", "haze_step", "reset_phase", "resets", "startup",
             "workload", "config_in_traffic", "max_defect_lower"]


def rank_depth_from_rtl():
    source = Path(__file__).resolve().parent.parent / "rtl" / "hbe_chan.sv"
    found = re.search(r"parameter\s+(?:int\s+)?RANK_DEPTH\s*=\s*(\d+)", source.read_text())
    if not found:
        sys.exit(f"no RANK_DEPTH parameter in {source}; give --rank-depth")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/chan")
    parser.add_argument("--rank-depth", type=int, help="RANK_DEPTH of hbe_chan (default: from rtl/hbe_chan.sv)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("runs", nargs="*", default=RUN_ORDER)
    args = parser.parse_args()
    args.rank_depth = args.rank_depth or rank_depth_from_rtl()
    command = "python3 model/gen_chan_cases.py" + "".join(
        f" {flag}" for flag in sys.argv[1:])
    for name in args.runs:
        number = RUN_ORDER.index(name)
        scenario = Scenario(name, args.rank_depth, args.seed * 1000 + number)
        RUNS[name](scenario)
        scenario.finish()
        scenario.write(Path(args.out), command)
        print(f"{name}: {scenario.offered} words, {scenario.segment_count} segments, "
              f"{len(scenario.expect)} expected lines")


if __name__ == "__main__":
    main()
