"""Hand-worked cases of the channel model."""

import pytest

import gen_chan_cases
from hbe_chan_model import (FULL_SCALE, ChannelModel, LaneFifo, PixelFilter, make_word,
                            unpack_baseline)


def feed(model, samples_per_word, first_tag=0):
    outputs = []
    for offset, samples in enumerate(samples_per_word):
        outputs.append(model.push_word(make_word(first_tag + offset, samples)))
    return outputs


def ramp_window(model, words):
    # Samples 1001 to 1016 in turn, so a full window of 16 sorts to 1001..1016.
    return feed(model, [[1001 + number % 16] * 4 for number in range(words)])


# Specification example: G = 2, T = 200, r = 3

def test_defect_example():
    model = ChannelModel(16, threshold=200, guard=2, rank=3)
    ramp_window(model, 40)
    assert model.raw_baseline(0, 34) == 1004
    window_before = model.pixels[0].sorted_values()

    outputs = feed(model, [[1350, 1001, 1002, 1003], [1001] * 4, [1002] * 4, [1003] * 4],
                   first_tag=40)
    assert model.is_defect(0, 40)
    assert not any(model.is_defect(pixel, 40) for pixel in (1, 2, 3))

    # words 38 to 41 have been updated by now, and pixel 0 is unchanged
    assert model.pixels[0].sorted_values() == window_before
    assert model.run_count[0] == 4

    reported_37 = model.reported_baseline(0, 37)
    for output in outputs[1:]:
        assert unpack_baseline(output.baseline)[0] == reported_37


@pytest.mark.parametrize("sample, defect", [(1204, False), (1205, True)])
def test_word_43_uses_b37(sample, defect):
    model = ChannelModel(16, threshold=200, guard=2, rank=3)
    ramp_window(model, 40)
    feed(model, [[1350] * 4, [1001] * 4, [1002] * 4, [sample] * 4], first_tag=40)
    assert model.raw_baseline(0, 37) == 1004
    assert model.is_defect(0, 43) is defect


def test_sum_does_not_wrap():
    model = ChannelModel(16, threshold=FULL_SCALE, guard=0, rank=0)
    feed(model, [[0] * 4] * 20 + [[FULL_SCALE] * 4] * 4)
    assert not any(model.is_defect(0, word) for word in range(24))


# Tie order

def test_tie_ranks_newer_above_older():
    pixel = PixelFilter(12)
    pixel.insert(5)
    pixel.insert(5)
    assert pixel.ranks[:2] == [0, 1]
    pixel.insert(3)
    assert pixel.ranks[:3] == [1, 2, 0]
    assert sorted(pixel.ranks) == list(range(12))


def test_tie_after_wrap():
    pixel = PixelFilter(12)
    for _ in range(12):
        pixel.insert(7)
    assert pixel.ranks == list(range(12))
    pixel.insert(7)
    assert pixel.ranks[0] == 11
    assert pixel.ranks[1:] == list(range(11))
    assert pixel.pointer == 1


def test_eviction_keeps_permutation():
    pixel = PixelFilter(16)
    values = [900, 1200, 1000, 1000, 800, 1500, 1000, 700] * 5
    for number, value in enumerate(values):
        pixel.insert(value)
        assert sorted(pixel.ranks) == list(range(16))
        window = values[max(0, number - 15):number + 1]
        expected = sorted(window + [FULL_SCALE] * (16 - len(window)))
        assert pixel.sorted_values() == expected


# Rank clamp

def test_rank_clamped_to_depth():
    model = ChannelModel(16, threshold=300, guard=0, rank=31)
    assert model.effective_rank == 15
    samples = [[1000 + number] * 4 for number in range(20)]
    outputs = feed(model, samples)
    # settled after word 15 (fill 16), reported on the next word
    assert [output.settled for output in outputs].index(True) == 16
    assert unpack_baseline(outputs[16].baseline)[0] == 1015


# Start-up and settling

def test_startup_settles_after_rank_plus_one():
    model = ChannelModel(16, threshold=200, guard=2, rank=3)
    outputs = feed(model, [[1000] * 4, [1010] * 4, [990] * 4, [1005] * 4] + [[1000] * 4] * 4)
    assert all(not output.settled and output.baseline == 0 for output in outputs[:6])
    assert outputs[6].settled
    assert unpack_baseline(outputs[6].baseline) == [1010] * 4


def test_full_scale_window_keeps_every_start_sample():
    model = ChannelModel(16, threshold=0, guard=0, rank=3)
    feed(model, [[1000] * 4] * 4)
    assert not any(model.is_defect(0, word) for word in range(4))
    assert model.pixels[0].fill == 4


def test_reacquire_keeps_reported_baseline():
    model = ChannelModel(16, threshold=200, guard=1, rank=3)
    feed(model, [[1000] * 4] * 30)
    model.reacquire()
    outputs = feed(model, [[2000] * 4] * 8)
    for output in outputs[:5]:
        assert not output.settled
        assert unpack_baseline(output.baseline) == [1000] * 4
    assert outputs[6].settled
    assert unpack_baseline(outputs[6].baseline) == [2000] * 4


# Haze step with G = 0, M = 4, T = 300

def test_haze_step_reacquires_window():
    model = ChannelModel(16, threshold=300, guard=0, max_defect=4, rank=3)
    feed(model, [[1000] * 4] * 30)
    step = 30
    outputs = feed(model, [[1500] * 4] * 16, first_tag=step)

    assert model.haze_steps == 1
    assert model.haze_step_words == [(1, step + 4)]
    for word in range(step, step + 8):
        assert model.is_defect(0, word)
    assert not model.is_defect(0, step + 8)

    # outputs[i] is word step + i and reports R(step + i - 1)
    for index in range(1, 5):
        assert outputs[index].settled
        assert unpack_baseline(outputs[index].baseline) == [1000] * 4
    for index in range(5, 12):
        assert not outputs[index].settled
        assert unpack_baseline(outputs[index].baseline) == [1000] * 4
    assert outputs[12].settled
    assert unpack_baseline(outputs[12].baseline) == [1500] * 4


def test_haze_step_in_one_pixel_counts_once_per_word():
    model = ChannelModel(16, threshold=300, guard=0, max_defect=0, rank=3)
    feed(model, [[1000] * 4] * 30)
    feed(model, [[1500, 1500, 1000, 1000]])
    assert model.haze_steps == 1


# Lowered max_defect, G = 0, T = 100, r = 0

def drop_run(drops, max_defect=200):
    model = ChannelModel(20, threshold=100, guard=0, max_defect=max_defect, rank=0)
    feed(model, [[1000] * 4] * 60)
    feed(model, [[3000] * 4] * drops, first_tag=60)
    return model


def test_lowered_max_defect_steps_at_next_drop():
    model = drop_run(100)
    assert model.haze_steps == 0 and model.run_count == [100] * 4
    model.configure(max_defect=20)
    feed(model, [[3000] * 4], first_tag=160)
    assert model.haze_step_words == [(1, 160)]
    assert model.run_count == [0] * 4 and model.pixels[0].fill == 0

    # words 161 to 163 still compare with baselines from before the step
    outputs = feed(model, [[3000] * 4] * 6, first_tag=161)
    assert model.haze_steps == 1
    assert [output.settled for output in outputs] == [False] * 4 + [True] * 2
    assert unpack_baseline(outputs[5].baseline) == [3000] * 4


def test_raised_max_defect_delays_step():
    model = drop_run(10, max_defect=12)
    model.configure(max_defect=30)
    feed(model, [[3000] * 4] * 20, first_tag=70)
    assert model.haze_steps == 0
    feed(model, [[3000] * 4], first_tag=90)
    assert model.haze_step_words == [(1, 90)]


# Per-word settings at a configuration change

def test_rank_switch_word_uses_one_rank():
    # Three samples in a window of 20: settled under rank 0, not under rank 11.
    model = ChannelModel(20, threshold=FULL_SCALE, guard=0, rank=0)
    outputs = feed(model, [[1560] * 4] * 3)
    model.configure(rank=11)
    outputs += feed(model, [[1560] * 4] * 12, first_tag=3)
    assert [output.settled for output in outputs[1:4]] == [True] * 3
    assert not any(output.settled for output in outputs[4:12])
    assert outputs[12].settled
    assert all(unpack_baseline(output.baseline) == [1560] * 4 for output in outputs[1:])


def test_word_without_update_keeps_window_and_report():
    model = ChannelModel(20, threshold=300, guard=1, rank=0)
    feed(model, [[1000] * 4] * 10)
    fill = model.pixels[0].fill
    model.push_word(make_word(10, [1200] * 4), update=False)
    assert model.pixels[0].fill == fill and model.updated == 8
    output = model.push_word(make_word(11, [1200] * 4))
    assert model.pixels[0].fill == fill + 1
    assert unpack_baseline(output.baseline) == [1000] * 4


def test_lower_guard_skips_pending_updates():
    model = ChannelModel(20, threshold=300, guard=3, rank=0)
    feed(model, [[1000] * 4] * 10)
    assert model.updated == 6 and model.pixels[0].fill == 7
    model.configure(guard=0)
    feed(model, [[1000] * 4], first_tag=10)
    # words 7 to 9 are left without an update
    assert model.updated == 10 and model.pixels[0].fill == 8
    assert model.report_history[0][8] == model.report_history[0][6]


def test_higher_guard_repeats_update():
    model = ChannelModel(20, threshold=300, guard=0, rank=0)
    feed(model, [[1000 + number] * 4 for number in range(10)])
    model.configure(guard=2)
    feed(model, [[1010] * 4], first_tag=10)
    # word 10 points back at word 8, which is inserted a second time
    assert model.updated == 9 and model.pixels[0].fill == 11
    assert model.pixels[0].sorted_values()[:11] == sorted(list(range(1000, 1010)) + [1008])


# Expected outputs at a change in traffic

def in_traffic_segment(words, **change):
    scenario = gen_chan_cases.Scenario("probe", 20, 5)
    scenario.initial_reset()
    scenario.configure(enable=True, threshold=FULL_SCALE, guard=3, max_defect=40, rank=0)
    level = [1545, 1560, 1572, 1588]
    scenario.words([level] * 40)
    scenario.end_segment()
    start = len(scenario.expect)
    scenario.configure(rank=0, reacquire=True)
    scenario.words([level] * words)
    scenario.configure_in_traffic(**change)
    scenario.words([level] * 24)
    segment = scenario.segment
    _, choices = scenario.word_losses(segment)
    options = list(scenario.option_sets(segment, choices))
    scenario.end_segment()
    outputs = [int(entry[8:], 16) for entry in scenario.expect[start:]
               if int(entry[:2], 16) == gen_chan_cases.EXP_OUTPUT]
    return segment, options, outputs


def test_rank_with_reacquire_keeps_pipeline_order():
    segment, options, outputs = in_traffic_segment(7, rank=11, reacquire=True)
    kinds = [action[0] for action in segment.actions]
    rank_action = kinds.index("configure", 2)
    reacquire_action = kinds.index("reacquire", 2)
    pairs = set()
    for option in options:
        positions = {item[1]: item[2] for item in option if item[0] == "action_at"}
        epoch, switch = positions[reacquire_action], positions[rank_action]
        assert epoch - gen_chan_cases.PIPELINE_WORDS <= switch <= epoch
        pairs.add((epoch, switch))
    assert any(switch < epoch for epoch, switch in pairs)
    assert all(unpack_baseline(output) == [1545, 1560, 1572, 1588] for output in outputs)


def test_guard_with_reacquire_frees_old_epoch_updates():
    _, options, outputs = in_traffic_segment(30, guard=1, reacquire=True)
    skips = {item[1] for option in options for item in option if item[0] == "skip_updates"}
    assert frozenset() in skips and max(len(skip) for skip in skips) > 1
    assert all(unpack_baseline(output) == [1545, 1560, 1572, 1588] for output in outputs)


def test_guard_change_in_traffic_needs_reacquire():
    scenario = gen_chan_cases.Scenario("probe", 20, 5)
    scenario.configure(enable=True)
    with pytest.raises(ValueError):
        scenario.configure_in_traffic(guard=4)


def test_disabled_lane_discards_words():
    model = ChannelModel(16, enable=False)
    assert model.push_word(make_word(0, [1000] * 4)) is None
    model.configure(enable=True)
    assert model.count == 0
    assert model.push_word(make_word(1, [1000] * 4)).tag == 1


# FIFO drop rule

def test_fifo_drops_modulo_256():
    fifo = LaneFifo()
    accepted = [fifo.offer(word) for word in range(64 + 300)]
    assert accepted.count(True) == 64
    assert fifo.drops == 300 % 256
    assert fifo.take() == 0
    assert fifo.offer(999)
    fifo.rx_reset()
    assert len(fifo) == 0 and fifo.drops == 0
