import numpy as np
import pytest

from model import duc

import harness as h
import ramp_harness as rh
import ramp_reference as rr
import reference as ref

TURNS = 4 * rh.FRAME_TURNS + 48
COMMITS = (1, 2, 3)
NONE = (0, 0)

# Gain rounding of (g_eff * f) >> k and of the gain product, and the rotator's
# own error in both runs, in LSB of the antenna sum
RAMP_TOLERANCE = 8


def only(run):
    assert len(run.acquisitions) == 1
    return run.acquisitions[0]


def plan_of(*sets):
    """ARMs at word 0 and a few words after each earlier commit."""
    words = [0] + [rh.frame_word(frame) + 8 for frame in COMMITS]
    return [(words[k], settings, ramp, NONE) for k, (settings, ramp) in enumerate(sets)]


def sums(acquisition, antenna=0):
    return h.antenna_sum(acquisition, antenna)


def check_ramp_shape(ramped, plain, start, length, rising):
    """ramped is plain scaled by f / R over the ramp, f = b - B_on or B_off - b."""
    size = 1 << length
    for j in range(size + 1):
        b = start + j if rising else start - j
        expected = plain[b] * j / size
        assert abs(ramped[b] - expected) <= RAMP_TOLERANCE, (b, ramped[b], expected)


def check_only_ramps_differ(ramped, plain, spans):
    allowed = np.zeros(len(ramped), bool)
    for low, high in spans:
        allowed[low:high] = True
    differ = np.flatnonzero(ramped != plain)
    assert not np.any(~allowed[differ]), f"outside the ramps at {differ[~allowed[differ]][:5]}"


# ADD AND REMOVE
@pytest.mark.parametrize("bandwidth", [5, 10, 20])
@pytest.mark.parametrize("length", [3, 4, 5, 6])
def test_ramp_on_add_and_remove(bandwidth, length):
    on = {0: ref.Setting(True, bandwidth, 0, frequency=150_000_000, phase=0x2000, gain=0x9000)}
    i, q, valid = rh.segments([(0, bandwidth, 0, TURNS, 40 + length)], TURNS)
    plan = plan_of((on, length), ({}, length))
    acquisition = only(rh.run(plan, i, q, valid, COMMITS[:2]))
    h.assert_live_matches(acquisition, rr.expected_dac(rh.steps(plan, COMMITS[:2]), i, q))

    # Against the same run without a ramp, from the specification's formula
    plain = only(rh.run(rh.without_ramps(plan), i, q, valid, COMMITS[:2]))
    ramped, flat = sums(acquisition), sums(plain)
    size = 1 << length
    b_on = rh.switch_index(1)
    b_off = 4 * 2 * rh.FRAME_TURNS + ref.OFFSETS[bandwidth]
    check_only_ramps_differ(ramped, flat, [(b_on, b_on + size), (b_off - size + 1, b_off)])
    assert ramped[b_on] == 0 and flat[b_on] != 0
    assert not ramped[b_off:rh.switch_index(2) + 40].any()
    check_ramp_shape(ramped, flat, b_on, length, rising=True)
    check_ramp_shape(ramped, flat, b_off, length, rising=False)


# BANDWIDTH CHANGES
@pytest.mark.parametrize("old, new", [(5, 10), (10, 5), (10, 20), (20, 10), (5, 20), (20, 5)])
@pytest.mark.parametrize("length", [3, 4, 5, 6])
def test_ramp_on_bandwidth_change(old, new, length):
    tc = 2 * rh.FRAME_TURNS
    before = {0: ref.Setting(True, old, 0, frequency=-200_000_000, gain=0x7000)}
    after = {0: ref.Setting(True, new, 0, frequency=-200_000_000, gain=0xA000)}
    i, q, valid = rh.segments([(0, old, 0, tc, 50), (0, new, tc, TURNS, 51)], TURNS)
    plan = plan_of((before, length), (after, length))
    acquisition = only(rh.run(plan, i, q, valid, COMMITS[:2]))
    h.assert_live_matches(acquisition, rr.expected_dac(rh.steps(plan, COMMITS[:2]), i, q))
    assert np.all(acquisition.state == duc.LIVE)

    plain = only(rh.run(rh.without_ramps(plan), i, q, valid, COMMITS[:2]))
    ramped, flat = sums(acquisition), sums(plain)
    size = 1 << length
    b_off = 4 * tc + min(ref.OFFSETS[old], ref.OFFSETS[new])
    b_on = rh.switch_index(2)
    first_ramp = rh.switch_index(1)
    check_only_ramps_differ(ramped, flat, [(first_ramp, first_ramp + size),
                                           (b_off - size + 1, b_on + size)])
    assert not ramped[b_off:b_on + 1].any()
    check_ramp_shape(ramped, flat, b_off, length, rising=False)
    check_ramp_shape(ramped, flat, b_on, length, rising=True)

    # Without a ramp the new chain's first entries play with the old settings
    new_chain = 4 * tc + ref.OFFSETS[new]
    assert flat[max(new_chain, b_off):b_on].any()


# 20 MHZ PAIR
def test_twenty_mhz_carrier_takes_and_frees_the_odd_slot():
    length = 5
    t2, t3 = 2 * rh.FRAME_TURNS, 3 * rh.FRAME_TURNS
    first = {2: ref.Setting(True, 10, 0, frequency=100_000_000),
             3: ref.Setting(True, 5, 1, frequency=-400_000_000, gain=0xC000)}
    second = dict(first)
    second[2] = ref.Setting(True, 20, 0, frequency=100_000_000)
    i, q, valid = rh.segments([(2, 10, 0, t2, 60), (3, 5, 0, t2, 61), (2, 20, t2, t3, 62),
                               (2, 10, t3, TURNS, 63), (3, 5, t3, TURNS, 64)], TURNS)
    plan = plan_of((first, length), (second, length), (first, length))
    acquisition = only(rh.run(plan, i, q, valid, COMMITS))
    h.assert_live_matches(acquisition, rr.expected_dac(rh.steps(plan, COMMITS), i, q))

    plain = only(rh.run(rh.without_ramps(plan), i, q, valid, COMMITS))
    size = 1 << length

    # Slot 3 on antenna B stops at 4 T2 + 0 and starts again at the third Sw
    odd, odd_flat = sums(acquisition, 1), sums(plain, 1)
    odd_off, odd_on = 4 * t2, rh.switch_index(3)
    assert not odd[odd_off:odd_on + 1].any()
    check_ramp_shape(odd, odd_flat, odd_off, length, rising=False)
    check_ramp_shape(odd, odd_flat, odd_on, length, rising=True)

    # Slot 2 on antenna A changes bandwidth twice
    even, even_flat = sums(acquisition, 0), sums(plain, 0)
    for turn, old, new, frame in [(t2, 10, 20, 2), (t3, 20, 10, 3)]:
        b_off = 4 * turn + min(ref.OFFSETS[old], ref.OFFSETS[new])
        b_on = rh.switch_index(frame)
        assert not even[b_off:b_on + 1].any()
        check_ramp_shape(even, even_flat, b_off, length, rising=False)
        check_ramp_shape(even, even_flat, b_on, length, rising=True)


# RESTART
def test_restart_ramps_every_slot_up_from_83():
    length = 5
    settings = {0: ref.Setting(True, 10, 0, frequency=300_000_000),
                4: ref.Setting(True, 5, 1, frequency=-100_000_000, gain=0x6000),
                6: ref.Setting(True, 20, 0, frequency=-600_000_000)}
    turns = 3 * rh.FRAME_TURNS + 200
    i, q, valid = rh.segments([(0, 10, 0, turns, 70), (4, 5, 0, turns, 71),
                               (6, 20, 0, turns, 72)], turns)
    plan = plan_of((settings, length))
    loss = rh.frame_word(2) + 300
    run = rh.run(plan, i, q, valid, (1,), resets=[("rx", loss)])
    assert len(run.acquisitions) == 2
    first, second = run.acquisitions
    h.assert_live_matches(first, rr.expected_dac(rh.steps(plan, (1,)), i, q),
                          minimum=loss - h.LEAD - duc.DEFAULT_LATENCY - 20)

    # The committed set, ramp included, restarts every slot at 83
    assert second.restart_output == duc.Output(ramp=length, trim=(0, 0))
    turn = (second.anchor - h.LEAD) // 8
    restart = [rr.Step(0, h.config(settings), length)]
    h.assert_live_matches(second, rr.expected_dac(restart, i[turn:], q[turn:]))

    plain_run = rh.run(rh.without_ramps(plan), i, q, valid, (1,), resets=[("rx", loss)])
    for antenna in range(2):
        ramped, flat = sums(second, antenna), sums(plain_run.acquisitions[1], antenna)
        assert ramped[ref.SWITCH_DELAY] == 0 and flat[ref.SWITCH_DELAY] != 0
        check_only_ramps_differ(ramped, flat, [(83, 83 + (1 << length))])
        check_ramp_shape(ramped, flat, ref.SWITCH_DELAY, length, rising=True)


# STALE ACCUMULATOR
def test_gain_change_between_a_ramped_start_and_a_ramped_stop():
    start = {0: ref.Setting(True, 10, 0, frequency=50_000_000, gain=0x8000)}
    halved = {0: ref.Setting(True, 10, 0, frequency=50_000_000, gain=0x4000)}
    i, q, valid = rh.segments([(0, 10, 0, TURNS, 80)], TURNS)
    plan = plan_of((start, 6), (halved, 0), ({}, 6))
    acquisition = only(rh.run(plan, i, q, valid, COMMITS))
    steps = rh.steps(plan, COMMITS)
    h.assert_live_matches(acquisition, rr.expected_dac(steps, i, q))

    b_off = 4 * 3 * rh.FRAME_TURNS + 44
    total = sums(acquisition)
    assert total[b_off - 1] != 0 and not total[b_off:rh.switch_index(3) + 40].any()

    # g_eff 19,899 and 9,949, and the accumulator's bits 21:6 equal the formula
    assert (ref.effective_gain(0x8000), ref.effective_gain(0x4000)) == (19899, 9949)
    indices = 4 * TURNS
    enable = ref.output_schedule(0, rr.configs(steps), indices)[0]
    formula = rr.ramp_gains(0, steps, indices)
    assert np.array_equal(rr.accumulator_gains(0, steps, indices)[enable], formula[enable])
    assert formula[b_off - 1] == 9949 >> 6 and formula[b_off] == 0

    # Without the difference at Sw the accumulator leaves a gain of 9,950 at B_off
    stale = rr.accumulator_gains(0, steps, indices, differences=False)
    assert stale[b_off] == 9950
    assert not np.array_equal(stale[enable], formula[enable])


def test_start_without_a_ramp_then_a_ramped_stop_reaches_zero():
    start = {0: ref.Setting(True, 5, 0, frequency=-70_000_000, gain=0x6000)}
    i, q, valid = rh.segments([(0, 5, 0, TURNS, 81)], TURNS)
    plan = plan_of((start, 0), ({}, 6))
    acquisition = only(rh.run(plan, i, q, valid, COMMITS[:2]))
    steps = rh.steps(plan, COMMITS[:2])
    h.assert_live_matches(acquisition, rr.expected_dac(steps, i, q))

    b_off = 4 * 2 * rh.FRAME_TURNS
    total = sums(acquisition)
    assert total[rh.switch_index(1)] != 0
    assert total[b_off - 1] != 0 and not total[b_off:rh.switch_index(2) + 40].any()

    indices = 4 * TURNS
    enable = ref.output_schedule(0, rr.configs(steps), indices)[0]
    formula = rr.ramp_gains(0, steps, indices)
    assert formula[b_off] == 0
    assert np.array_equal(rr.accumulator_gains(0, steps, indices)[enable], formula[enable])
    stale = rr.accumulator_gains(0, steps, indices, differences=False)
    assert stale[b_off] != 0


def test_ramp_down_steps_by_the_committed_gain():
    # The removing set leaves GAIN 0x4000 in the slot's registers
    start = {0: ref.Setting(True, 10, 0, gain=0x8000)}
    removed = {0: ref.Setting(False, 10, 0, gain=0x4000)}
    i, q, valid = rh.segments([(0, 10, 0, TURNS, 87)], TURNS)
    plan = plan_of((start, 6), (removed, 6))
    acquisition = only(rh.run(plan, i, q, valid, COMMITS[:2]))
    steps = rh.steps(plan, COMMITS[:2])
    h.assert_live_matches(acquisition, rr.expected_dac(steps, i, q))

    indices = 4 * TURNS
    b_off = 4 * 2 * rh.FRAME_TURNS + 44
    enable = ref.output_schedule(0, rr.configs(steps), indices)[0]
    formula = rr.ramp_gains(0, steps, indices)
    assert np.array_equal(rr.accumulator_gains(0, steps, indices)[enable], formula[enable])
    armed = rr.accumulator_gains(0, steps, indices, down_from_armed=True)
    assert armed[b_off] == 9950 and formula[b_off] == 0


# ARM CHECKS
@pytest.mark.parametrize("frame_length, length, refused", [
    (1008, 6, True), (1008, 3, True), (1024, 6, False), (1024, 3, False), (256, 0, False),
    (1024, 1, True), (1024, 2, True), (1024, 7, True),
])
def test_arm_checks_of_the_ramp(frame_length, length, refused):
    settings = {0: ref.Setting(True, 10, 0)}
    turns = 2 * frame_length // 8 + 16
    i, q, valid = rh.segments([(0, 10, 0, turns, 82)], turns)
    run = rh.run([(0, settings, length, NONE)], i, q, valid, (1,), frame_length=frame_length)
    assert (run.counters["commits"] == 0) == refused
    assert any(event["event"] == "arm refused" for event in run.events) == refused


def test_ramp_register_keeps_three_bits():
    settings = {0: ref.Setting(True, 10, 0)}
    turns = 2 * rh.FRAME_TURNS + 16
    i, q, valid = rh.segments([(0, 10, 0, turns, 83)], turns)
    accepted = rh.run([(0, settings, 0xF8 | 4, NONE)], i, q, valid, (1,))
    assert accepted.acquisitions[0].commits[0].output.ramp == 4


def test_ramps_that_overlap_are_not_modelled():
    # FRAME_LENGTH lowered after an accepted ARM puts the stop inside the start's ramp
    on = {0: ref.Setting(True, 10, 0)}
    frame = h.FRAME
    turns = 4 * frame // 8
    i, q, valid = rh.segments([(0, 10, 0, turns, 84)], turns)
    up = rh.upconverter([(0, on, 6, NONE)])
    up.write(1, duc.FRAME_LENGTH, frame)
    up.write(h.LEAD + frame + 4, duc.FRAME_LENGTH, rh.FRAME)
    h.configure(up, h.LEAD + frame + 8, {})
    up.write(h.LEAD + frame + 8, duc.RAMP, 6)
    up.arm(h.LEAD + frame + 8)
    with pytest.raises(ValueError, match="ramps down"):
        h.run(up, ref.encode(i, q, valid, frame, commit_frames=(1, 2)))


# RELEASE 1.0
def test_ramp_and_trims_at_zero_give_the_release_output():
    settings = {1: ref.Setting(True, 10, 0, frequency=10_000_000),
                2: ref.Setting(True, 5, 1, frequency=-10_000_000)}
    i, q, valid = rh.segments([(1, 10, 0, TURNS, 85), (2, 5, 0, TURNS, 86)], TURNS)
    plan = plan_of((settings, 0), ({1: settings[1]}, 0))
    written = only(rh.run(plan, i, q, valid, COMMITS[:2]))

    up = h.upconverter(rh.FRAME)
    h.configure(up, 0, settings)
    up.arm(0)
    h.configure(up, plan[1][0], {1: settings[1]})
    up.arm(plan[1][0])
    default = only(h.run(up, ref.encode(i, q, valid, rh.FRAME, commit_frames=COMMITS[:2])))
    assert np.array_equal(h.dac(written), h.dac(default))
    steps = [rr.Step(0, h.config({})), rr.Step(rh.FRAME_TURNS, h.config(settings)),
             rr.Step(2 * rh.FRAME_TURNS, h.config({1: settings[1]}))]
    assert np.array_equal(rr.expected_dac(steps, i, q), ref.expected_dac(rr.configs(steps), i, q))
